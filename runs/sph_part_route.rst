.. =====================================================================
.. sph_part_route.rst
.. First routing of the partition and the SRAM gap
.. =====================================================================

==================================
Partition: first routing
==================================

1. Runs
=======

Both runs took the RTL of commit 0662db4 from synthesis through
``make part-route`` in a build folder of their own. Setup is repaired at SS
and hold at FF, and the final timing reads the parasitics extracted from the
routed wires. The SRAMs have a typical view only, so the slacks are estimates.

2. Cause and fix
================

Run ``part-route-abutted`` (flow of commit 631ba81 with the routing step)
left one violation after eight rounds of detailed routing::

    violation type: Metal Spacing
        srcs: inst:u_jbank.g_bank\[0\].u_low.u_macro inst:u_jbank.g_bank\[1\].u_high.u_macro
        bbox = (90.7000, 103.6800) - (90.7200, 187.6800) on Layer M4

The two bank pairs stood back to back, 0.02 um apart after the origin of
the third bank was rounded up to the 0.108 um grid. The M4 obstructions of the
two SRAMs cover their whole outlines, so the sliver between them broke the M4
spacing rule along the full height of the banks. The floorplan now leaves a
gap of 0.2 um (``back_gap``) before rounding, and the floorplan check holds the
pairs to that gap. Run ``part-route-gap`` (commit 16435cf) routed without a
violation.

3. Results
==========

The table below gives the stage figures of run ``part-route-gap``. Cell counts
leave out taps, fill and decap cells.

================  ==========  ==========  ==========  =========  ===========
Stage             WNS (ps)    TNS (ps)    Hold (ps)   Cells      Utilization
================  ==========  ==========  ==========  =========  ===========
Placement         +34.4       0           ideal       94,169     53.6%
Clock tree        +25.8       0           +9.1        101,583    55.5%
Global route      +12.8       0           +10.0       not read   not read
Routed            +16.3       0           +7.9        103,924    56.0%
================  ==========  ==========  ==========  =========  ===========

Global routing reported 14 gcell edges over their adjusted capacity, each
with free tracks left, and no overflow. Detailed routing took 22 s on four
threads. The worst routed path runs inside ``u_rec_prep`` from
``sound_square_1[9]`` to ``u_recip_sound.a_1[13]``.

4. Sign-off timing
==================

``signoff run --only slack,clocks,electrical`` on the routed database of run
``part-route-gap`` passed slack (36 items, setup +24.5 ps and hold +7.9 ps at
the worst corner) and electrical, and failed clocks on the slew at register
clock pins::

    fail slew/func/TT: 120.67 ps (at most 60), u_in_buf.data_array[2][236]$_DFFE_PP_/CLK; 36 of 22323 pins over

The worst pin hangs on the leaf net ``clknet_leaf_159_core_clk`` of the
register tree, not behind a clock gate. The cause (a leaf that also took an
SRAM clock pin, or a long leaf wire) is not diagnosed yet, and the miss stays
open.

5. Not run
==========

The GDS was not written, so neither DRC nor LVS of the kit's decks was run.
The routed netlist was not proved against the RTL, and the views for the top
still come from the placed database. Hold and setup were repaired in one
session with both corners loaded.
