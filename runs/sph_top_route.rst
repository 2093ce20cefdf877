.. =====================================================================
.. sph_top_route.rst
.. Top level: first routing, full sign-off and clock balance
.. =====================================================================

=========================================================
Top level: first routing, full sign-off and clock balance
=========================================================

1. Runs
=======

Both runs built ``sph_top`` from synthesis through ``make top-gds`` on the
views of the routed partition (``PART_VIEW_STAGE=final``), each corner
written in a session of its own. The partitions are timed through those
views, so the top's slack leaves out paths inside them. Flat timing of both
levels is recorded in ``runs/flat_timing.rst``.

=====================  ==============  =========  =============================
Run                    Flow commit     RTL        Change
=====================  ==============  =========  =============================
``top-route-64113c7``  316e84d         64113c7    first routed top
``top-route-4281e4d``  4281e4d         616b106    clock pins delayed, port nets held
=====================  ==============  =========  =============================

The table below gives the worst slacks of both runs, at SS for setup and at
FF for hold, with the partitions' views.

================  =====================  =====================
Stage             top-route-64113c7      top-route-4281e4d
================  =====================  =====================
Placement         +76.3 ps, hold ideal   +90.5 ps, hold ideal
Global route      +73.2 ps               +83.0 ps
Clock tree        +29.0 / +10.0 ps       +68.3 / +10.0 ps
Routed            +29.6 / +10.1 ps       +76.0 / +8.7 ps
================  =====================  =====================

Global routing ended with no overflow and detailed routing with no
violation in both runs. The top's own cells numbered 37,859 in the first
run and 36,640 in the second, taps and fill left out (``check_vt_mix.py``),
with 29,849 synthesized.

2. First full sign-off
======================

``signoff run signoff/sph_top.toml`` on run ``top-route-64113c7`` ended::

    SIGNOFF FAIL sph_top (not signed off): 23 passed; failed: gatesim, equiv, rtl, electrical, levels; open: mutants

The failing classes, with their counts, are listed below.

===========  ======================================  ============================================
Check        Failed items                            Cause and fix
===========  ======================================  ============================================
gatesim      24 of 24 (every run, synthesized        the fill unit's assertion fired before the
             netlist, from every start)              partitions' reset; commit 616b106 starts the
                                                     remaining units' assertions at the first reset
equiv        macros: 8 of 1,064 macro inputs         the partitions' scan inputs are rewired by the
                                                     scan stitch; commit 9e7cda3 lists them
rtl          macros as above, and registers: 367     as above; the undecided registers rest on
             of 6,404 undecided                      random runs once nothing else differs
electrical   port_buffers: ``egr_ready``             setup repair removed the port's buffer;
                                                     commit 4281e4d holds the port nets
levels       ``sph_part``: no run of its own has     the partition's whole run wrote to a folder
             judged this GDS                         of another name; it now writes to the default
mutants      all: 24 of 30 caught (80%, at least     open; answered by an extended edge
             85); control 14 of 20 (passes)          case (section 4)
===========  ======================================  ============================================

In the top's gate-level simulation the partitions run as RTL beside the
synthesized spine, from three random starts and from all ones. The fill
unit's check ``configuration record while a batch is held`` fired at 1 ns,
ahead of the first reset, on every run. Its assertions, and those of the
sequencer, the input and result buffers, the i-store, the banks, the record
preparation and the parse, were judged from the first edge. With commit
616b106 the gate-level bench of the synthesized top passed the cases
``basic`` and ``workload`` from seeds 1 to 3 (rerun of the sign-off build
command), before the second full run.

The other checks passed, among them slack (setup +42.2 ps at SS, hold +9.7
ps at FF), clocks (skew 28.4 ps, port skew 11.8 ps, latency 475 ps), drop
(0.316%, 2.21 mV on VDD), power (5.62 mW at TT without the partitions'
own), coverage (99.27% of lines, 98.33% of branches), DRC (0 violations on
342 sampled windows, 271,878 markers in 14 stock rules) and LVS.

3. Clock balance
================

The tree builder takes each partition clock pin for a sink with nothing
behind it. In run ``top-route-64113c7`` the pins were reached at about
196 ps and the spine's registers at about 500 ps, while the partition's own
registers sit 226 ps behind its pin. The partitions' registers were
therefore about 80 ps ahead of the spine's, which flat timing showed as hold
misses at the top's input ports (the budgets' reference register lies in a
partition once both levels are timed together).

Since commit 4281e4d the partition's SS view session writes its mean
register latency, and the top's clock tree step adds buffers ahead of each
partition clock pin until pin arrival plus that latency meets the spine's
mean. The step's report from run ``top-route-4281e4d``::

    spine registers' mean arrival 495.8 ps, partition latency 225.9 ps, pin target 269.9 ps
    u_part_sw  clock pin 207.6 ps, 2 buffers, then 268.1 ps
    u_part_nw  clock pin 204.1 ps, 2 buffers, then 264.8 ps
    u_part_se  clock pin 207.3 ps, 2 buffers, then 268.3 ps
    u_part_ne  clock pin 204.2 ps, 2 buffers, then 265.1 ps

Routed setup slack at the top rose from +29.6 to +76.0 ps. The skew across
both levels moved from 80.8 to 85.5 ps at SS and from 63.3 to 53.2 ps at FF,
because the latest sinks are the partitions' SRAM clock pins.

4. Second full sign-off
=======================

The whole run on ``top-route-4281e4d``, with the RTL of commit 616b106, the
configuration of commit 9b28f96 and the partition's whole run beside it,
ended::

    SIGNOFF OPEN sph_top (not signed off): 28 passed; open: mutants

Every check that failed in the first run passed. The level check found the
partition's own run (SIGNOFF PASS) on the same GDS, so the top's power and
drop now include the four partitions. The figures are listed below.

=========================  ================================================
Figure                     Value
=========================  ================================================
Setup slack, func SS       +89.2 ps (inside ``u_eos``)
Hold slack, func FF        +8.0 ps
Clock skew                 21.8 ps, port skew 9.4 ps, latency 465 ps
Power, workload at TT      158.4 mW, the four partitions included
Static drop                0.591% (4.14 mV, VSS), 0.538% on VDD
Coverage                   99.29% of lines, 98.39% of branches
Mutants                    24 of 30 caught (80%, at least 85), open
DRC                        0 violations; 273,032 markers in 14 stock rules
=========================  ================================================

The mutants that survived were answered by an extended ``edge`` case (commit
fa67963), with which the mutant check caught 26 of 30 at the top and 26 of
30 at the partition. The project's IR sum of both levels' drops is 0.761% on
VDD and 0.824% on VSS, against 3%. The whole runs of both levels on the
extended case gave SIGNOFF PASS and are recorded in
``runs/signoff_excerpts.rst``.
