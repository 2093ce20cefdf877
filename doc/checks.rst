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
==============  ================================  ======================================  ===========================

The latency, drop and skew limits and the chain counts (two a partition,
eight at the top) are those of the Retezat-SPH Specification, sections 9.1,
9.3, 11 and 13. The SLVT share is limited to 35% of the standard cells, at each
level and over the whole subsystem.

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
assertion or error.

2.3 Vt mix
----------

The check counts standard cells by threshold flavour from the suffix of the
cell name (``_SL``, ``_L``, ``_R``) in a structural netlist or in the
COMPONENTS section of a DEF. Taps, fill and decaps carry no logic and are left
out, and SRAM macros are counted apart. A hierarchical netlist is flattened
from its top module. The top's own cells are judged alone, and the overall
figure adds the partition's count once for each ``sph_part`` instance in the
top, which must be four. An unread statement, an unknown master or a level
without a single cell fails the check.

2.4 IR sum
----------

The check reads each level's sign-off ``report.json``
(``build/signoff/sph_part/`` and ``build/signoff/sph_top/``). It takes the
drop of every supply net from the items ``drop/NET`` of the ir check and
requires the figure ``ir_drop_pct`` to equal the worst of them. The drops of
the same net at both levels are added and must stay within 3%. A report of the
wrong level, an early run, a missing ir check, a net without a value or a net
found at one level only fails the check.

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
chain's parity. The functional inputs are held at 0.

2.6 Flat timing and skew
------------------------

Both checks run the open static timer once for each mode and corner: the
partition's and the top's final netlists are linked as one design, the top's
SPEF is read, and the partition's SPEF is read into each of the four
instances. The top's SDC sets the mode (``func`` or ``shift``) and the
propagated clock, as in sign-off. The corners are SS with maximum RC and FF
with minimum RC.

``flat_timing`` runs both modes at both corners. It fails on negative setup or
hold slack, on a driver without parasitics whose net has a load, and when
fewer clock sinks are timed than exist. A clock sink is a flip-flop's or an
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
registers, related by a path or not, and must stay within 100 ps.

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
so the check can run before routing.

3. Running
==========

The checks run from the repository root. The timing checks need ``STA``,
``CELL_LIBS_SS``, ``CELL_LIBS_FF`` and ``SRAM_LIBS`` in the environment, which
the make include of ``tools/`` sets. The four-state simulations run through
the hook ``tools/sim_four_state.sh``. Outputs go to ``build/checks/``.

::

    scripts/check_latency.py [--case tests/cases/NAME]
    scripts/check_reset_x.py
    scripts/check_vt_mix.py --part PART.v|PART.def --top TOP.v|TOP.def
    scripts/check_ir_sum.py
    scripts/check_scan_shift.py PART.v --top sph_part --chains 2
    scripts/check_scan_shift.py TOP.v --top sph_top --chains 8 --part PART.v
    scripts/check_levels.sh flat_timing
    scripts/check_levels.sh skew
    scripts/check_pin_order.py TOP.def [--table TABLE.csv] [--pins ORDER.pins]

The timing checks read ``build/sph_part/final.v`` with the SPEF files
``final_ss.spef`` and ``final_ff.spef`` beside it, and ``build/flowtop/final.v``
with ``final.spef``, which serves both corners since the kit has one set of
extraction rules, unless
``PART_NETLIST``, ``TOP_NETLIST``, ``PART_SPEF_SS``, ``PART_SPEF_FF``,
``TOP_SPEF_SS`` and ``TOP_SPEF_FF`` name others.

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
                  wrong levels
scan_shift        one scan enable tied off, one scan cell on no chain, a chain
                  count of 8 for a partition
flat_timing       input hold violations (``tiny_part.v``, ``tiny_top.v``); the same
                  partition with its clock gate's test enable tied high, which
                  stops the clock behind it; the top's SPEF without the loaded
                  net ``rst_delay[2]``; missing inputs
skew              a skew limit of 10 ps on the test netlists (41.8 ps at SS)
pin_order         two pins swapped, a pin moved by 2 nm, a pin on M4, a pin left
                  out, a pin without a placement, a table written from the
                  swapped DEF (caught by the pin order alone), a missing DEF
================  ===============================================================

The run with ``egr_ready`` held low for 40 cycles must pass, because the
results it stalls are counted as obstructed. The pin order's DEFs are written
at run time from the committed pin table by ``tests/checks/pins/make_def.py``,
one with each fault. The DEF without a fault must pass, and so must one with a
pin moved by 0.5 nm, which lies within the tolerance.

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

6. Limits
=========

The latency check measures only the cases it is given, and traffic that meets
backpressure is left out of the bounds. The reset check judges one reset
length from one unknown start. The scan shift runs without delays, so it shows
the chain's logic and not its hold timing, which the timing checks cover. The
IR sum was tested on hand-made reports shaped after the sign-off
report, and ran on the real reports of both levels. The timing and skew checks read the router's SPEF, not the sign-off
command's extraction. Their figures rest on the SRAMs' typical-only views, so
any figure on an SRAM path is an estimate.
