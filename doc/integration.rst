=============================
Retezat-SPH Integration Notes
=============================

1. Design
=========

Retezat-SPH is handed over as the hardened top ``sph_top``, which holds four
placements of the hardened partition ``sph_part`` around the spine. The
accelerator places 16 copies. Each copy's south edge abuts its port on the
on-die network router, and its north, east and west edges abut sibling
subsystems. The subsystem runs on the router's clock domain, ``core_clk`` at
800 MHz, with no clock crossing at its boundary. The ports and protocols are
defined in the Retezat-SPH Interface, and the outline and budgets in the
Retezat-SPH Specification, sections 10 to 12.

2. Hand-off views
=================

The subsystem is handed over as the views of the top below. The partition's
views are needed only to time the top flat or to rebuild it. No single make
target builds the hand-off yet, and no top view has been built in a recorded
run. The table gives each view, the target that writes it where one exists,
and its state.

=========  ============  ============================================  ==============================================
View       Level         Target and file                               State
=========  ============  ============================================  ==============================================
GDS        ``sph_top``   ``make top-gds``,                             not built, because it merges the partition's
                         ``build/flowtop/final.gds``                   GDS, which no target writes yet
LEF        ``sph_part``  ``make part-views``,                          built from the placed database
                         ``build/sph_part/abstract/sph_part.lef``
LEF        ``sph_top``   none                                          not built
Liberty    ``sph_part``  ``make part-views``, ``sph_part_SS.lib``,     built from the placed database, each corner
                         ``sph_part_TT.lib`` and ``sph_part_FF.lib``   in a session of its own
Liberty    ``sph_top``   none                                          not built
Netlist    ``sph_part``  ``make part-route``,                          routed netlist
                         ``build/sph_part/final.v``
Netlist    ``sph_top``   ``make top-route``,                           step exists, no recorded run
                         ``build/flowtop/final.v``
SPEF       ``sph_part``  ``make part-route``, ``final_ss.spef`` and    extracted from the routed layout, one RC rule
                         ``final_ff.spef``                             set for both corners
SPEF       ``sph_top``   ``make top-route``,                           step exists, no recorded run
                         ``build/flowtop/final.spef``
SDC        both          ``constraints/sph_part.sdc``,                 committed, ``func`` and ``shift`` modes
                         ``constraints/sph_top.sdc``
=========  ============  ============================================  ==============================================

The partition's views are taken from the placed database unless
``PART_VIEW_STAGE=4_cts`` names the clock tree step, so by default their arcs
hold no clock latency. The partition's Liberty and LEF are written from an SDC
without the driving-cell lines, so that they do not depend on the cell that
drives them at the top. The SRAM macros have typical-only timing views, so
every Liberty arc through an SRAM and every figure built on one is an
estimate.

3. Make targets
===============

The targets below exist in the ``Makefile`` and in ``flow/sph_top/top.mk``. The
partition builds into ``build/sph_part/`` and the top into ``build/flowtop/``.
A partition stage runs again only when the content of its inputs changes.

=====================  ==================================================================
Target                 Work
=====================  ==================================================================
``part-synth``         partition synthesis at SS
``part-floorplan``     outline, macros, taps, scan cells, pins and grid
``part-place``         global placement, scan stitching and repair
``part-cts``           clock tree, setup repair at SS and hold repair at FF
``part-route``         global and detailed routing and extraction
``part-equiv``         equivalence of the placed netlist with the RTL, scan held off
``part-views``         the partition's LEF and Liberty (section 2)
``part-early``         early sign-off of the placed partition
``part-check``         the project's floorplan check
``part-picture``       picture of the placement
``part-function``,     sign-off's lock, design, testbench and mutant checks at each level
``top-function``
``model-test``         the reference model's tests
``top-synth``          top synthesis with the partition as a black box
``top-floorplan``      die, partition placements, pins, rows and spine guidance
``top-pdn``            the top's grid
``top-place``          placement and global routing
``top-cts``            clock trunk and tree, setup repair at SS and hold repair at FF
``top-route``          detailed routing, fill and extraction
``top-gds``            GDS stream of the routed top, merged with the partition's GDS
``top-image``          picture of the top's placement
``top-bumps``          bump feed points from the grid, written beside the sign-off
                       configuration
``top-pins-check``     the committed pin order against its generator
``top-early``          early sign-off of the placed top
``ci``                 the checks above that run from a clean checkout, in three steps,
                       with a verdict for each
=====================  ==================================================================

No target writes the partition's GDS or the top's LEF and Liberty yet.

4. Pin order
============

Every top pin is on the south edge in the order of the router's port. The
order is written by the generator ``flow/sph_top/write_pins.tcl`` into
``constraints/sph_top.pins``, which is committed with it and never edited by
hand. The file gives each pin's order, side and offset from the die's west
edge. The pins stand on M5 at a 0.72 um pitch with the clock pin on the track
nearest the centre line. The groups are listed below from west to east.

=====================  =========================================================
Group                  Pins
=====================  =========================================================
west braid             for k = 0 to 7: ingress bytes 2k and 2k+1, egress byte k,
                       bit 0 of each byte westmost
centre                 ``scan_in[7:0]``, ``scan_en``, ``core_clk``,
                       ``core_rst_n``, ``scan_out[7:0]``
east braid             the same groups for k = 8 to 15
east end               ``ing_side[4:0]``, ``ing_valid``, ``ing_ready``,
                       ``egr_side[3:0]``, ``egr_valid``, ``egr_ready``
=====================  =========================================================

The committed file is written for the die of the current partition outline,
478 um wide, and the floorplan refuses a file written for another width. The
router team checks the pin order against its hardened layout. That check has not been
made yet, and a change to the die width moves every offset, so the file must
be checked again whenever the outline changes before RTL freeze.

5. Chip scheduler
=================

5.1 Batches and credits
-----------------------

The chip scheduler holds two bank credits for each partition. It sends a batch
to a partition only against a credit, and the batch-end result (header bit 190
on the egress beat with ``egr_side[0]`` = 1, partition in ``egr_side[3:2]``)
returns it. With the credits a batch always finds a free bank, and one
partition never stalls the ingress for the others. A third batch sent to a
partition that holds two stalls the whole ingress stream until a bank frees
(Retezat-SPH Specification, section 7.5). The force pass needs every
neighbour's density, so the scheduler re-streams the j records between the
passes.

5.2 Configuration
-----------------

A configuration record applies to the batches whose commands follow it in the
stream, in all four partitions. It is a barrier, and the subsystem drains every
earlier batch before it takes effect, which costs each partition about one
batch's fill time, some 1,300 cycles with full batches (Retezat-SPH
Specification, section 7.4). Configuration records are best sent between the
density and force passes, where the stream changes anyway. The full
configuration (addresses 0 to 8) must be sent after every reset and before the
first batch, because every register resets to 0.

Any number of configuration records may be sent inside an open batch, and a
later record for an address replaces an earlier one that is still pending.
After them the scheduler must send the remaining records of every open batch
before the next command. A command sent ahead of them stalls the ingress until
a reset (Retezat-SPH Interface, section 6.4).

5.3 Reset
---------

A reset of the subsystem drops every record and result in flight. After it the
scheduler must restore two credits per partition, send the configuration again,
and resend every batch whose batch-end result had not arrived, discarding the
results of those batches that arrived before the reset. The receiver discards a
first egress beat that no second beat follows. ``ing_ready`` stays low until
every partition has left reset, so the router may offer a beat from the first
cycle after ``core_rst_n`` rises. The first beat transfers at the earliest four
edges after the edge that first samples ``core_rst_n`` high, whatever the pulse
width (Retezat-SPH Interface, section 3). A reset of the router alone that cuts
a batch short must be followed by a reset of the subsystem.

6. Abutment
===========

The south edge abuts the router's port, and all 416 pins stand on it. The north,
east and west edges abut sibling subsystems and carry no pins, so no signal
crosses them. Supply enters through bumps at a 40 um pitch on each rail over the
die, on the M8 and M9 mesh, and needs no strap from a neighbour. The clock and
reset enter at the centre of the south edge. The port budgets (560 ps input
and 500 ps output delay, counted from the mean clock arrival at the registers)
assume that the router's port registers stand next to the south edge.

7. Status
=========

The partition has been routed (run ``part-route-gap``), on the RTL of commit
0662db4 from before the datapath was folded to FOLD = 4, and its LEF and
Liberty come from its placed database. The recorded top runs reach global
routing (run ``top-return-144-d050``), with a stand-in partition of the
first-cut outline. The top's clock tree, routing and GDS steps exist, but no
run of them is recorded. No GDS exists at either level, and the top's LEF and
Liberty are not built.

The top's flow derives the die from the partition outline, 478 x 398 um for
the current one, and no top run on that die is recorded yet. The partition
outline will shrink once it is derived from a synthesis at FOLD = 4
(Retezat-SPH Specification, section 10), and the die and the pin offsets with
it. Both are fixed only at RTL freeze, which has not been declared.
