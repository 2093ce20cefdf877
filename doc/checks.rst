=====================
Retezat-SPH Checks
=====================

1. Design
=========

Sign-off judges most of Retezat-SPH. The project's own checks cover the
targets that sign-off does not measure: the latency bounds, a four-state reset
simulation, the Vt mix, the sum of both levels' static drop, a scan shift
through every chain, and timing and clock skew of both levels together. Each
check is a script in ``scripts/`` whose last line is ``CHECK PASS NAME`` or
``CHECK FAIL NAME``, with exit status 0 only on a pass. A check that cannot run
(a missing input, tool or report section, an unread line, a crash or a
time-out) prints the reason and fails.

The checks are listed below with the inputs they read and their limits.

==============  ================================  ======================================  ===========================
Check           Script                            Reads                                   Limit
==============  ================================  ======================================  ===========================
latency         ``check_latency.py``              RTL, SRAM models, a testbench case      ingress 5, egress 12 cycles
reset_x         ``check_reset_x.py``              RTL, SRAM models, kit clock gate        no unknown control output
vt_mix          ``check_vt_mix.py``               netlist or DEF of each level            SLVT at most 35% of cells
ir_sum          ``check_ir_sum.py``               both levels' sign-off reports           3% per rail
scan_shift      ``check_scan_shift.py``           stitched netlist of a level             every chain shifts
flat_timing     ``check_levels.sh flat_timing``   both levels' netlists and SPEF, SDC     no negative slack
skew            ``check_levels.sh skew``          both levels' netlists and SPEF, SDC     100 ps
pin_order       ``check_pin_order.py``            top DEF, pin table, pin order           centres within 1 nm
lef_compare     ``compare_lef.py``                base and changed abstract of a macro    equal outline, pins and
                                                                                          obstructions
==============  ================================  ======================================  ===========================

The latency, drop and skew limits and the chain counts (two a partition,
eight at the top) are those of the Retezat-SPH Specification, sections 9.1,
9.3, 11 and 13. The SLVT share is limited to 35% of the standard cells, at each
level and over the whole subsystem.

One layout serves two speed grades, 800 MHz (period 1250 ps, the
specification's) and 900 MHz (1111 ps). A check whose result depends on the
period or on the SRAMs' power runs at each grade, with ``SPEED_GRADE`` set to
800 or 900, and names the grade in its verdict line and in its outputs.
Every other check runs once and counts for both grades. The timing scripts
never assume a grade, and an unset ``SPEED_GRADE`` fails them, because the
SDC would fall back to 900 MHz without saying so. The grades and the outputs
of each check are listed below, with the outputs under ``build/checks/``.

==============  ===================  ==================================================
Check           Grades               Output
==============  ===================  ==================================================
latency         once, in cycles      ``latency.txt``, ``latency/CASE/``
reset_x         once                 ``reset_x.txt``, ``reset_x/``
vt_mix          once                 ``vt_mix.txt``
ir_sum          800 and 900          ``ir_sum_800.txt``, ``ir_sum_900.txt``
scan_shift      once, 10 ns shift    ``scan_shift_part.txt``, ``scan_shift_top.txt``,
                                     ``scan_shift/LEVEL/``
flat_timing     800 and 900          ``flat_timing_GRADE.txt``, ``flat_timing_GRADE/``
skew            once, SDC at 800     ``skew.txt``, ``skew/``
pin_order       once                 ``pin_order.txt``
lef_compare     once                 ``eco2/lef_compare.txt``
==============  ===================  ==================================================

2. Checks
=========

2.1 Latency
-----------

The testbench ``tests/checks/latency/tb_latency.sv`` instantiates ``sph_top``,
plays a case from ``tests/cases/`` into the ingress with ``egr_ready`` high,
and probes the partitions' ports in place. For every beat and every partition
it receives, the ingress latency runs from the cycle in which the beat is
transferred at the pins to the cycle with ``rec_valid`` at that partition's
port. The egress latency runs from ``res_valid`` at a partition's port to the
transfer of the result's second beat at the egress pins. Beats are matched by
order and content, and results by order within a partition and by header.

The bounds hold for traffic that meets no backpressure. A beat counts as
obstructed, and is reported but not judged, in the cases below.

* ``rec_ready`` of a destination is low during its flight or in the four
  cycles before its transfer, since the spine acts on a registered copy.
* It is a configuration record while a batch of any partition has not
  returned its batch-end result, so the configuration barrier holds it.
* It was transferred while a beat obstructed for one of these reasons was
  still in flight.

A result is obstructed likewise when ``egr_ready`` is low during its flight or
when it leaves behind such a result. The check fails when a partition receives
no unobstructed beat or result, when a beat or result is lost, reordered or
never delivered, or when a maximum exceeds its limit. The testbench is built
with Verilator and runs the case ``basic`` by default.

The bounds are counted in cycles, so the check runs once for both grades.
``make check-latency`` runs the six cases listed in section 5.2 into
``build/checks/latency/CASE/`` and writes their summaries to
``build/checks/latency.txt``.

2.2 Four-state reset
--------------------

``tests/checks/reset/tb_reset_x.sv`` runs ``sph_top`` in the four-state
simulator from an all-unknown start. SRAM words start unknown. The clock gate
cell is the kit's own model, mapped at run time from its RVT flavour. Reset is
held low for 16 cycles and released with idle inputs (``ing_valid``,
``scan_en`` and the data at 0, ``egr_ready`` at 1). The signals below are
judged in each of the 200 cycles after the release and must be 0 or 1.

===============================================  =======================
Signals                                          Where
===============================================  =======================
``ing_ready``, ``egr_valid``, ``egr_side[3:0]``  top pins
any bit of ``scan_out``                          top pins
``rec_ready``, ``res_req``, ``res_valid``        each partition's port
``rec_valid``, ``res_grant``, ``core_rst_n``     each partition's port
===============================================  =======================

The check also fails when no judged signal is unknown before the first edge,
which shows that the run was not four-state, and when the simulator stops on an
assertion or error. It runs once for both grades, in ``build/checks/reset_x/``,
and ``make check-reset-x`` writes its summary to ``build/checks/reset_x.txt``.

2.3 Vt mix
----------

The check counts standard cells by threshold flavour from the suffix of the
cell name (``_SL``, ``_L``, ``_R``) in a structural netlist or in the
COMPONENTS section of a DEF. Taps, fill and decaps carry no logic and are left
out, and SRAM macros are counted apart. A hierarchical netlist is flattened
from its top module. The top's own cells are judged alone, and the overall
figure adds the partition's count once for each ``sph_part`` instance in the
top, which must be four. An unread statement, an unknown master or a level
without a single cell fails the check. The cells are the same at both grades,
so ``make check-vt-mix`` runs once and writes ``build/checks/vt_mix.txt``.

2.4 IR sum
----------

The check reads each level's sign-off ``report.json`` of one grade. The
drop follows the SRAMs' power, which rises with the clock, so the check runs
at both grades, each on its own reports.

=====  ===================================  ================================
Grade  Reports in ``build/signoff/``        Output
=====  ===================================  ================================
800    ``sph_part/``, ``sph_top/``          ``build/checks/ir_sum_800.txt``
900    ``sph_part_900/``, ``sph_top_900/``  ``build/checks/ir_sum_900.txt``
=====  ===================================  ================================

It takes the drop of every supply net from the items ``drop/NET`` of the ir
check and requires the figure ``ir_drop_pct`` to equal the worst of them. The
drops of the same net at both levels are added and must stay within 3%. Each
report's figure ``period_ns`` must be that of the grade (1.25 or 1.111 ns), so
a report of the other grade fails the check. A report of the wrong level, an
early run, a missing ir check, a net without a value or a net found at one
level only fails it too.

2.5 Scan shift
--------------

The check traces every chain of a stitched netlist backwards from
``scan_out[k]`` to ``scan_in[k]``, through buffers, inverters, lockup latches
and scan cells.
At the top it passes through each partition instance, taking the length and
inversion of the partition's own chain from the partition netlist. The kit's
scan cells drive only QN, so each cell inverts, and the parity of the chain is
counted from the netlist. Every scan cell must sit on exactly one chain, and
no plain flip-flop may remain.

The template ``tests/checks/scan/tb_scan_shift.sv`` then holds ``scan_en``
high at the shift period of 10 ns and shifts a pseudo-random pattern through
all chains at once, for twice the longest chain plus 64 cycles, in the
four-state simulator with the kit's cell models. Every bit that reaches a scan
output after the chain's length must equal the bit sent, inverted by the
chain's parity. The functional inputs are held at 0. The shift clock is the
same at both grades, so the check runs once, in ``build/checks/scan_shift/``,
and ``make check-scan-shift`` writes ``build/checks/scan_shift_part.txt`` and
``build/checks/scan_shift_top.txt``.

2.6 Flat timing and skew
------------------------

Both checks run the open static timer once for each mode and corner: the
partition's and the top's final netlists are linked as one design, the top's
SPEF is read, and the partition's SPEF is read into each of the four
instances. The top's SDC sets the mode (``func`` or ``shift``), the period of
the grade in ``SPEED_GRADE`` and the propagated clock, as in sign-off. The
corners are SS with maximum RC and FF with minimum RC.

``flat_timing`` runs both modes at both corners, once for each grade, and
every session prints the period it timed. ``make check-flat-timing-800`` and
``check-flat-timing-900`` write the summary to
``build/checks/flat_timing_GRADE.txt`` and the path and annotation reports to
``build/checks/flat_timing_GRADE/``, and the verdict line reads, for example,
``CHECK PASS flat_timing 900 MHz``. ``make check-flat-timing`` runs both. The
check fails on negative setup or hold slack, on a driver without parasitics
whose net has a load, and when fewer clock sinks are timed than exist. A clock sink is a flip-flop's or an
SRAM's clock pin, and it is timed when the clock reaches it. A driver whose
net has no load, such as an adder's unused carry output, has no wire and is
counted apart; a driver that misses the parasitics of only some of its loads
is not counted.

The open timer passes no clock edge through the kit's clock gate while its
test enable is held at 1, so in the ``shift`` mode the registers behind every
clock gate would drop out of timing. The check therefore replaces the SDC's
case analysis on the ``scan_en`` port, in the ``shift`` mode only, by a value
of 1 on the ``SE`` pin of every scan cell, and leaves the clock gates' test
enables free. A clock that is stopped for another reason still shows in the
count of timed sinks.

``skew`` runs the ``func`` mode at both corners and takes the spread of clock
arrival over every clock sink of both levels. It bounds every pair of
registers, related by a path or not, and must stay within 100 ps. Clock
arrival does not depend on the period, so ``make check-skew`` runs once, with
the SDC at 800 MHz, and writes ``build/checks/skew.txt`` and
``build/checks/skew/``.

2.7 Pin order
-------------

The pin table ``constraints/sph_top_pin_table.csv`` is generated by
``scripts/pin_table.py`` from the routed top's DEF and lists every signal pin
from west to east with its direction, layer, centre and size. Supply pins are
left out. The check reads the signal pins of a placed or routed top DEF and
compares them with the table and with the pin order ``constraints/sph_top.pins``.
Against the table, every pin must be present in the same order, on the same
layer and with the same direction and size, and its centre must lie within
1 nm. Against the pin order, the order must match, every pin must stand on the
pin order's layer and touch its edge, and its centre must lie within 1 nm of
its offset from the die's west edge. The die width must also be the one the
pin order was written for. A pin without exactly one shape and one placement
cannot be read and fails the check. The placed top has the routed top's pins,
so the check can run before routing. It runs once for both grades, and
``make check-pin-order`` writes ``build/checks/pin_order.txt``.

2.8 Spare reach and base digest
-------------------------------

The spare report reads a level's routed DEF and the LEF of its masters. It
counts the spare groups (cells named ``spare_G_C``), requires ten cells in
every group, and gives the spare cells' share of the standard cells, taps and
fill left out. For every logic cell it finds the nearest group centre, and the
check fails when the farthest lies more than 10% beyond the reach of 20 um
(Retezat-SPH Specification, section 10.5). ``make spare-report`` runs both
levels and writes ``build/checks/spares.txt``.

The base digest is a SHA-256 over the sorted lines of every placed component
of a level (name, master, place and orientation), taken from its routed DEF.
``make base-digest-check`` compares both levels of a rebuilt base with the
committed ``flow/base_components.digest`` and fails on any difference, or on
a component section whose count differs from its header. ``make base-digest``
writes the digest anew, which is done only after a deliberate change of the
base.

2.9 Abstract of an ECO'd partition
----------------------------------

A metal-only change of the partition must leave its abstract as the base's,
because the top is not laid out again. ``scripts/compare_lef.py`` reads one
macro from each LEF and compares the outline (class, origin, size, foreign, symmetry
and site), every pin's attributes and shapes, and the obstruction shapes, with
coordinates rounded to 0.1 nm. It prints one line for each group and ends
with a verdict line, ``PASS sph_part abstract is equal to BASE`` or ``FAIL``.
A file without the macro, a base without size or pins, or a shape outside a
pin or obstruction fails it. ``make eco2-part-lef-check`` compares the ECO'd
partition's view with the base's, and ``make eco2-part-lef-selftest`` moves
the first pin shape of the ECO'd view and requires the comparison to fail on
the pins.

3. Running
==========

The checks run from the repository root. The timing checks need ``STA``,
``CELL_LIBS_SS``, ``CELL_LIBS_FF`` and ``SRAM_LIBS`` in the environment, which
the make include of ``tools/`` sets, and ``SPEED_GRADE``, which the make
targets set. The four-state simulations run through the hook
``tools/sim_four_state.sh``. Outputs go to ``build/checks/``.

::

    scripts/check_latency.py [--case tests/cases/NAME]
    scripts/check_reset_x.py
    scripts/check_vt_mix.py --part PART.v|PART.def --top TOP.v|TOP.def
    scripts/check_ir_sum.py --grade 800|900 [--part REPORT.json --top REPORT.json]
    scripts/check_scan_shift.py PART.v --top sph_part --chains 2
    scripts/check_scan_shift.py TOP.v --top sph_top --chains 8 --part PART.v
    SPEED_GRADE=800|900 scripts/check_levels.sh flat_timing
    SPEED_GRADE=800 scripts/check_levels.sh skew
    scripts/check_pin_order.py TOP.def [--table TABLE.csv] [--pins ORDER.pins]

The timing checks read ``build/sph_part/final.v`` with the SPEF files
``final_ss.spef`` and ``final_ff.spef`` beside it, and ``build/flowtop/final.v``
with ``final.spef``, which serves both corners since the kit has one set of
extraction rules, unless
``PART_NETLIST``, ``TOP_NETLIST``, ``PART_SPEF_SS``, ``PART_SPEF_FF``,
``TOP_SPEF_SS`` and ``TOP_SPEF_FF`` name others.

The timing reports of ``make signoff`` read the same netlists and SPEF
through ``scripts/report_timing.sh`` and are no checks: they end with
``REPORT WRITTEN`` and fail only when a session or section is missing. They
run at the grades below and write to ``build/reports/``. Hold does not depend
on the period, so the scan hold report runs once.

=========================  ===========  ==================================================
Target                     Grades       Output
=========================  ===========  ==================================================
``report-worst-paths-G``   800 and 900  ``worst_paths_G.txt``, ``worst_paths_G/``
``report-port-budgets-G``  800 and 900  ``port_budgets_G.txt``,
                                        ``port_budgets_G/port_budgets.rst``
``report-path-classes-G``  900          ``path_classes_900.txt``, ``path_classes_900/``
``report-scan-hold``       once         ``scan_hold.txt``, ``scan_hold/``
=========================  ===========  ==================================================

The port budget table takes the period and the budget of its grade (1250 and
700 ps at 800 MHz, 1111 and 623 ps at 900 MHz, 750 ps at both for
``res_valid`` and ``scan_out``) and fails when a section was timed at another
period, when a group takes more than its budget outside the partition in any
placement, or when any slack in its sections is negative. Its last two lines,
``Outside the budget`` and ``Negative slack``, name what failed, or read
``none``. ``make report-path-classes`` runs both grades, while
``make signoff`` runs only the 900 MHz one, since the layout meets 800 MHz.

4. Self-test
============

``tests/checks/selftest.sh`` runs every check on the bad inputs below, each of
which must fail, and on a good input, which must pass. The hand-made netlists
and reports stand in ``tests/checks/``. The SPEF files of the test netlists are
written at run time by ``tests/checks/timing/lumped_spef.py`` with one lumped
capacitance a net.

================  ===============================================================
Check             Bad inputs
================  ===============================================================
latency           ingress limit of 2 cycles, egress limit of 9, a missing case
reset_x           copy of the RTL without the reset of the egress buffer's count,
                  a missing RTL folder
vt_mix            partition at 40% SLVT, a netlist without cells, an unread
                  statement
ir_sum            VSS at 3.04% in all, a net without a value, reports of the
                  wrong levels, 800 MHz reports read at 900 MHz
scan_shift        one scan enable tied off, one scan cell on no chain, a chain
                  count of 8 for a partition
flat_timing       input hold violations (``tiny_part.v``, ``tiny_top.v``); the same
                  partition with its clock gate's test enable tied high, which
                  stops the clock behind it; the top's SPEF without the loaded
                  net ``rst_delay[2]``; missing inputs; no speed grade
port budgets      sections timed at 1250 ps read as 900 MHz, ``res_data`` 650 ps
                  outside against 623 ps at 900 MHz, a setup slack of -3.5 ps
skew              a skew limit of 10 ps on the test netlists (41.8 ps at SS)
pin_order         two pins swapped, a pin moved by 2 nm, a pin on M4, a pin left
                  out, a pin without a placement, a table written from the
                  swapped DEF (caught by the pin order alone), a missing DEF
base digest       one cell moved, one resized, one flipped, a component
                  section shorter than its header, a level the digest lacks
spares            a logic cell 35 um from its group, a group with a cell short
================  ===============================================================

The IR sum and the flat timing check each have a good input at both grades,
and each flat timing run must print the period of its grade (1250 or
1111 ps). The 900 MHz reports are the good ones with ``period_ns`` set to
1.111, written at run time. The port budget table is run through a wrapper that
turns its exit status into a verdict line. It reads four sections of a
stand-in partition (``tests/checks/budgets/``), written at run time at each
period, whose ``res_data`` takes 650 ps outside, so the table must fail over
the budget at 900 MHz and pass at 800 MHz. Its ``res_valid`` takes 720 ps,
within the 750 ps of that group's own budget at both grades. A third set of
sections, at 1250 ps, gives ``res_data`` a setup slack of -3.5 ps, on which
the table must fail.

The run with ``egr_ready`` held low for 40 cycles must pass, because the
results it stalls are counted as obstructed. The pin order's DEFs are written
at run time from the committed pin table by ``tests/checks/pins/make_def.py``,
one with each fault. The DEF without a fault must pass, and so must one with a
pin moved by 0.5 nm, which lies within the tolerance. The digest and spare
DEFs are written at run time. The unchanged DEF must match its digest, and the
far cell must pass with a reach of 40 um.

5. Results
==========

5.1 Self-test
-------------

``make check-selftest`` at commit b945d77 gave the expected verdict in all 36
runs, nine of them of the pin-order check, in 2.6 minutes, and every failing
run reported its planted reason. The hand-off constraints' check has a
self-test of its own, ``make handoff-sdc-selftest``, whose seven runs (one
good SDC and six bad ones) gave the expected verdicts on commit 05630ca
(Retezat-SPH Integration Notes, section 2.3).

With the cases of both speed grades, ``make check-selftest`` at commit ac2e21e
gave the expected verdict in all 43 runs in 2.8 minutes, and every run with a
planted reason or a period to show reported it. ``make handoff-sdc-selftest``
at the same commit gave the expected verdict in all eight runs, the 800 MHz
file in place of the 900 MHz one failing on its clock period. It read the
hand-off SDCs that ``make handoff`` wrote from copies of the routed levels and
views of release 1.1 (section 5.7). With the budget table's stand-in changed
so that ``res_data`` crosses the 900 MHz share and ``res_valid`` stays within
its own budget, ``make check-selftest`` at commit e0be846 again gave the
expected verdict in all 43 runs. ``make handoff-sdc-selftest`` on the hand-off
folder of release 1.2 (run ``signoff-fbce337``) gave the expected verdict in
all 8 runs, at commit 7861851 and again at commit 6bfbb84 on the run's second
build.

5.2 Simulation checks
---------------------

The simulation checks ran on the RTL of commit 616b106, the RTL of freeze. The
results are listed below.

==========  ==============================================  =====================================  =======
Check       Run                                             Result                                 Verdict
==========  ==============================================  =====================================  =======
latency     cases ``basic``, ``workload``, ``barrier``,     ingress 3 cycles, egress 10 in every   PASS
            ``barrier_open``, ``edge``, ``reset``           case
reset_x     reset held 16 cycles                            30 of 31 signals unknown at the        PASS
                                                            start, every one known after release
==========  ==============================================  =====================================  =======

Every beat and result that met no backpressure took exactly the planned 3 and
10 cycles. In the case ``workload`` 124 of 2,870 ingress beats were obstructed
and left out, and no result was. The case ``repeat_limit`` sends traffic to two
partitions only, so it cannot meet the rule that every partition is
exercised, and it is not one of the check's runs. Earlier, on commit a45d335,
the reset check had failed on an i-store assertion that was judged during
reset, which was corrected before freeze.

5.3 Netlist checks
------------------

The netlist checks ran on the routed netlists of runs ``part-route-316e84d``
and ``top-route-4281e4d``. The results are listed below.

==========  ==============================================  =====================================  =======
Check       Run                                             Result                                 Verdict
==========  ==============================================  =====================================  =======
scan_shift  partition, two chains of 9,652 cells            9,716 bits compared a chain, none      PASS
                                                            wrong or unknown
scan_shift  top, eight chains of 10,452 or 10,453 cells     10,517 or 10,518 bits compared a       PASS
                                                            chain, none wrong or unknown
vt_mix      partition and top                               SLVT 9.24% (partition), 10.55% (top),  PASS
                                                            9.39% overall of 330,564 cells
ir_sum      whole sign-off runs of both levels, RTL         VDD 0.223% + 0.538% = 0.761%, VSS      PASS
            616b106                                         0.233% + 0.591% = 0.824%
==========  ==============================================  =====================================  =======

Each top chain holds an eighth of the spine's 6,404 scan cells followed by one
partition chain, and the chains with an odd number of cells invert. On the
earlier top of run ``top-route-64113c7`` the top's own cells numbered 37,859
with 9.96% SLVT, and vt_mix passed as well.

5.4 Timing checks
-----------------

``flat_timing`` and ``skew`` ran on the same routed runs and are recorded in
the run record "First flat timing and skew of both routed levels". Both
passed. The worst flat setup slack is +21.8 ps at SS and the worst hold slack
+4.8 ps at FF, inside a partition on a bank SRAM's input, which is an
estimate. All 83,660 clock sinks were timed in both modes, and no loaded net
lacks parasitics. The skew across both levels is 85.5 ps at SS and 53.2 ps at
FF.

On the earlier top of run ``top-route-64113c7`` the check failed on hold at
the top's input ports (-8.1 ps at SS, -10.5 ps at FF), on 78 unused adder
outputs counted as unannotated and on the shift mode's stopped clock gates.
The clock balance at the partitions' clock pins removed the first, and the
check was corrected for the other two.

5.5 Clean rebuild
-----------------

Every check above ran again as a step of ``make signoff`` in run
``signoff-05630ca``, a fresh clone of commit 05630ca, on both levels rebuilt
from the RTL, and passed with the same figures: flat timing +21.8 ps at SS and
+4.8 ps at FF with 83,660 sinks timed, skew 85.5 and 53.2 ps, SLVT 9.39%, IR
sum 0.761% and 0.824%, all ten chains, the reset and latency checks, and the
pin order against the pin table (run record "Clean rebuild and sign-off of
both levels").

5.6 Release 1.1
---------------

Run ``signoff-4bae37a``, a fresh clone of commit 4bae37a with the scan chains
stitched again by leaf after the clock tree, ran every check above as a step
of ``make signoff`` on both levels rebuilt from the RTL, and every one passed:
flat timing +42.3 ps at SS and +8.5 ps at FF with 83,660 sinks timed in both
modes, skew 83.7 ps at SS and 56.4 ps at FF, SLVT 8.22% of 303,492 cells, IR
sum 0.797% on VDD and 0.769% on VSS, all ten chains shifted (2 of 9,652 cells
in the partition, 8 of 10,452 or 10,453 at the top), the reset and latency
checks, and the pin order against the pin table (run record "Release 1.1:
clean rebuild and sign-off"). The scan-shift check read the restitched
chains, whose cell order differs from release 1.0's while ports, lengths and
inversions stay.

5.7 Second speed grade
----------------------

The layout of release 1.1 (run ``signoff-4bae37a``) was built with the
800 MHz constraints. The grade-dependent checks and reports were run on its
routed netlists and SPEF with the scripts of commit 09e498b, from the
command line rather than through make, with outputs in a scratch build
folder. The results are listed below.

===================  ====================================================  ===========
Run                  Result                                                Verdict
===================  ====================================================  ===========
flat_timing, 900     func SS setup -96.7 ps (TNS -231,100.2 ps), func FF   FAIL
                     setup +230.8 ps, hold +27.4 ps (SS) and +8.5 ps
                     (FF), shift met, 83,660 of 83,660 sinks timed
skew, SDC at 900     83.7 ps at SS, 56.4 ps at FF, as with the SDC at 800  PASS
path classes, 900    4,848 failing flat endpoints, all register to         written
                     register; 1,100 in the partition alone (worst
                     -96.7 ps) and 448 in the top alone (-84.3 ps)
port budgets, 900    setup slack of every port group positive in every     written
                     placement, least +92.4 ps (``res_valid``,
                     ``u_part_nw``)
port budgets, 800    the table of release 1.1, line for line               written
ir_sum, 800          0.797% on VDD, 0.769% on VSS, as in section 5.6       PASS
ir_sum, 900          no 900 MHz report exists; the 800 MHz reports fail    FAIL
                     on their period of 1.25 ns
===================  ====================================================  ===========

The layout of release 1.1 therefore does not meet 900 MHz, which is expected
of a layout built for 800 MHz. The time outside the partition does not depend
on the period, so the port budget table lists the same spine paths at both
grades: ``res_valid`` of ``u_part_nw`` and ``u_part_ne`` (825.6 and 819.4 ps)
and ``scan_out`` of all four placements (639.1 to 729.9 ps) exceed 623 ps,
and all but the two ``scan_out`` figures below 700 ps exceed 700 ps. The skew run at 900 MHz gave the figures of
the 800 MHz run to the tenth of a ps, which supports running skew once.

5.8 Release 1.2
---------------

Run ``signoff-fbce337``, a fresh clone of commit fbce337 with an empty build
folder, rebuilt both levels at 1.111 ns, the 900 MHz period, and ran every
check as a step of ``make signoff``. The timing checks read the router's SPEF
of that one layout, and the checks that depend on the grade ran at each grade.
Every check passed, with the results listed below.

===========  =====  ====================================================  =======
Check        Grade  Result                                                Verdict
===========  =====  ====================================================  =======
latency      both   ingress 3 cycles, egress 10, in each of the six       PASS
                    cases of section 5.2
reset_x      both   reset held 16 cycles, 30 of 31 signals unknown at     PASS
                    the start, every one known after release
vt_mix       both   SLVT 14.20% (partition, 68,582 cells), 16.55% (top,   PASS
                    35,707 own cells), 14.47% overall of 310,035 cells
scan_shift   both   partition, two chains of 9,652 cells, 9,716 bits      PASS
                    compared a chain, none wrong or unknown
scan_shift   both   top, eight chains of 10,452 or 10,453 cells, 10,517   PASS
                    or 10,518 bits compared a chain, none wrong or
                    unknown
skew         both   96.6 ps at SS, 66.8 ps at FF, SDC at 800 MHz          PASS
pin_order    both   416 pins, no difference from the pin table or the     PASS
                    pin order
flat_timing  800    ``func`` setup +156.4 ps at SS, hold +9.4 ps at FF,   PASS
                    ``shift`` met, 83,660 of 83,660 sinks timed
flat_timing  900    ``func`` setup +17.4 ps at SS, hold +9.4 ps at FF,    PASS
                    ``shift`` met, 83,660 of 83,660 sinks timed
ir_sum       800    VDD 0.264% + 0.590% = 0.854%, VSS 0.287% + 0.609% =   PASS
                    0.895%
ir_sum       900    VDD 0.297% + 0.663% = 0.960%, VSS 0.322% + 0.684% =   PASS
                    1.006%
===========  =====  ====================================================  =======

The worst flat setup path lies inside a partition and the worst hold path in
the spine's ingress. Both run between registers, so neither rests on the
SRAM views. The hold slack is the same at both grades, in both modes. The IR
sums rest on the typical-only SRAM views and are estimates. The skew leaves
3.4 ps of its limit at SS.

The timing reports of the same run read the same netlists and SPEF. Their
results are listed below.

===========================  =====  ==================================================
Report                       Grade  Result
===========================  =====  ==================================================
``report-worst-paths-800``   800    partition alone +156.4 ps setup at SS and +8.9 ps
                                    hold at FF, top alone +179.1 and +9.4 ps
``report-worst-paths-900``   900    partition alone +17.4 ps setup at SS and +8.9 ps
                                    hold at FF, top alone +40.1 and +9.4 ps
``report-port-budgets-800``  800    every group met setup and hold in all four
                                    placements, least setup +276.5 ps (``scan_out``,
                                    budgeted view)
``report-port-budgets-900``  900    every group met setup and hold in all four
                                    placements, least setup +152.6 ps
                                    (``res_valid``, budgeted view)
``report-path-classes-900``  900    no failing endpoint in the partition, the top
                                    or both levels flat
``report-scan-hold``         once   642 hold buffers on scan inputs in the
                                    partition and 218 at the top
===========================  =====  ==================================================

The least hold slack of the port groups is +8.9 ps at both grades, on
``core_rst_n`` in the budgeted view. ``res_valid`` took up to 740.7 ps outside
the partition (``u_part_ne``) of its own budget of 750 ps. ``scan_out`` takes
more than the share of the other groups, up to 708.5 ps (``u_part_nw``),
because the last partition of a chain drives a top ``scan_out`` pin, which is
counted against the top's output budget of 500 ps in the ``func`` mode. That
path shifts only in the ``shift`` mode. The mean clock arrival at the
partitions' registers is listed below, from the same reports.

======  =========  =========  =========  =========
Corner  u_part_sw  u_part_nw  u_part_se  u_part_ne
======  =========  =========  =========  =========
SS      502.2 ps   498.1 ps   501.8 ps   497.9 ps
FF      270.4 ps   267.2 ps   270.2 ps   267.1 ps
======  =========  =========  =========  =========

The scan hold report's counts on scan inputs equal those of the size table of
the same run (Retezat-SPH Specification, section 14.4). Ports, chain lengths
and inversions are those of release 1.1, while the cells within each chain
follow the new layout. The run is recorded in the run record "Release 1.2:
clean rebuild and sign-off of both grades", and the paths at 1.111 ns in "Paths
at 1.111 ns: classes, fixes and result".

6. Limits
=========

The latency check measures only the cases it is given, and traffic that meets
backpressure is left out of the bounds. The reset check judges one reset
length from one unknown start. The scan shift runs without delays, so it shows
the chain's logic and not its hold timing, which the timing checks cover. The
IR sum was tested on hand-made reports shaped after the sign-off report, and
ran on the real reports of both levels at both grades. The timing and skew
checks read the router's SPEF, not the sign-off command's extraction. Their
figures rest on the SRAMs' typical-only views, so any figure on an SRAM path
is an estimate.

Both grades were signed off in run ``signoff-fbce337`` on one layout, built
at the 900 MHz period, and every check ran on it (section 5.8). The layout of release 1.1, built at 800 MHz, did not meet 900 MHz, and
section 5.7 records it. The scan hold report and the skew check run once, on
the reasoning that hold and clock arrival do not depend on the period. For
skew this was confirmed on release 1.1 (section 5.7). The scan hold report
ran only with the 800 MHz constraints. Flat timing of release 1.2 gave the
same hold slack at both grades, which supports the reasoning, but the scan
hold report itself has not been run at 900 MHz.
