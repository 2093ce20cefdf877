.. =====================================================================
.. make_signoff_1_2.rst
.. Release 1.2: clean rebuild and sign-off of both grades
.. =====================================================================

========================================================
Release 1.2: clean rebuild and sign-off of both grades
========================================================

1. Run
======

Run ``signoff-fbce337`` is one ``make signoff`` on a fresh clone of commit
fbce337, with no build folder, an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, and with
``SIGNOFF_FLAGS=--record``, so that the whole sign-off of each of the four
configurations wrote its figures to the clone's ``runs/signoff.csv`` (the file
committed after the run). It was started with ``SIGNOFF_TOPS_AT_ONCE=2`` and
``SIGNOFF_TOP_JOBS=6``, so the two top sign-offs ran side by side with six jobs
each. It built the partition from synthesis to GDS and its views from the
routed database, then the top to GDS, ran the whole sign-off of both levels at
both grades on that one layout of each level, and every own check, and ended::

    800 MHz: SIGNED OFF at fbce337: 19 passed, 0 failed
    900 MHz: SIGNED OFF at fbce337: 20 passed, 0 failed
    SIGNED OFF at fbce337: 26 passed, 0 failed, 76 minutes

The layout steps ran with four threads. The RTL is that of commit fbce337,
whose synthesized netlists equal those of the RTL of commit 616b106 byte for
byte (section 5), and the testbench, its SRAM models and its cases equal their
locked copies. Every figure on an SRAM path rests on the kit's typical-only
SRAM views and is an estimate.

2. Steps
========

The steps and their times are listed below in the order they ended. The two
partition sign-offs ran side by side beside the top's layout, and the own
checks, two at a time, beside the two top sign-offs.

=============================  =====  =======  ======  =================================================
Step                           Grade  Verdict  Time    Result
=============================  =====  =======  ======  =================================================
``part-gds``                   both   PASS     124 s   synthesis to GDS, 68,582 cells
``part-views``                 both   PASS     15 s    LEF, Liberty at SS, TT and FF, each in a session
                                                       of its own
``top-gds``                    both   PASS     122 s   synthesis to GDS, 35,707 own cells
``part-signoff``               800    PASS     1620 s  SIGNOFF PASS, 27 passed
``part-900-signoff``           900    PASS     1642 s  SIGNOFF PASS, 27 passed
``check-vt-mix``               both   PASS     1 s     SLVT 14.47% of 310,035 cells
``check-scan-shift``           both   PASS     36 s    2 partition chains, 8 top chains
``check-reset-x``              both   PASS     1 s     every control output known after reset
``check-latency``              both   PASS     309 s   3 and 10 cycles in six cases
``part-check``                 both   PASS     2 s     floorplan and scan targets of the partition
``top-pins-check``             both   PASS     0 s     pin order equals its generator's
``check-pin-order``            both   PASS     0 s     416 pins equal the pin table and the order
``check-skew``                 both   PASS     408 s   96.6 ps at SS, 66.8 ps at FF
``report-scan-hold``           both   PASS     66 s    642 hold buffers on SI in the partition, 218 at
                                                       the top
``size-table``                 both   PASS     14 s    310,035 routed cells in the subsystem
``report-worst-paths-800``     800    PASS     414 s   section 4
``report-port-budgets-800``    800    PASS     453 s   every port group met in all four placements
``check-flat-timing-800``      800    PASS     1299 s  setup +156.4 ps, hold +9.4 ps, 83,660 sinks
``report-worst-paths-900``     900    PASS     354 s   section 4
``report-port-budgets-900``    900    PASS     432 s   every port group met in all four placements
``check-flat-timing-900``      900    PASS     1237 s  setup +17.4 ps, hold +9.4 ps, 83,660 sinks
``top-signoff``                800    PASS     2611 s  SIGNOFF PASS, 28 passed
``top-900-signoff``            900    PASS     2652 s  SIGNOFF PASS, 28 passed
``report-path-classes-900``    900    PASS     308 s   no failing endpoint at any level
``check-ir-sum-800``           800    PASS     0 s     0.854% VDD, 0.895% VSS
``check-ir-sum-900``           900    PASS     0 s     0.960% VDD, 1.006% VSS
=============================  =====  =======  ======  =================================================

The last lines of the four whole sign-off runs::

    SIGNOFF PASS sph_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sph_part_900: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sph_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS sph_top_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

In the clone the ``lock`` check had no locked copy beside it and was not
applicable, and the ``record`` check wrote the figures instead of comparing
them. ``signoff lock`` passed in the working checkout. The release runs of
section 6 compared every figure with the file that this run wrote.

3. Figures against release 1.1
==============================

The release 1.1 figures are those of run ``signoff-4bae37a``. The 800 and
900 MHz columns of release 1.2 are one layout, signed off twice.

====================================  ================  ================  ================
Figure                                Release 1.1,      Release 1.2,      Release 1.2,
                                      800 MHz           800 MHz           900 MHz
====================================  ================  ================  ================
Partition setup, SS                   +52.6 ps          +164.9 ps         +25.9 ps
Partition hold, FF                    +9.3 ps           +8.5 ps           +8.5 ps
Top setup, SS                         +66.2 ps          +185.5 ps         +46.5 ps
Top hold, FF                          +9.7 ps           +9.2 ps           +9.2 ps
Flat setup SS, hold FF                +42.3, +8.5 ps    +156.4, +9.4 ps   +17.4, +9.4 ps
Skew, SS and FF                       83.7, 56.4 ps     96.6, 66.8 ps     96.6, 66.8 ps
Partition cells, synth. and routed    58,720, 67,209    58,716, 68,582    same layout
Top own cells, synth. and routed      30,043, 34,656    31,143, 35,707    same layout
Subsystem cells, routed               303,492           310,035           same layout
Cell area, partition and top          12,201.4,         12,337.4,         same layout
                                      5,430.1 um2       5,543.9 um2
Wire length, partition and top        516,267,          522,691,          same layout
                                      395,865 um        394,957 um
SLVT share, partition, top, all       8.08, 9.31,       14.20, 16.55,     same layout
                                      8.22%             14.47%
Partition power, TT                   38.183 mW         38.474 mW         43.162 mW
Subsystem power, TT                   158.336 mW        159.675 mW        179.133 mW
Workload energy, subsystem            13,802.0 nJ       13,918.8 nJ       13,891.0 nJ
Energy per pair (66,400 pairs)        207.9 pJ          209.6 pJ          209.2 pJ
Partition IR drop                     0.233%            0.287%            0.322%
Top IR drop                           0.575%            0.609%            0.684%
IR sum, VDD and VSS                   0.797, 0.769%     0.854, 0.895%     0.960, 1.006%
Coverage, top lines and branches      99.44, 98.57%     99.47, 98.69%     99.47, 98.69%
Coverage, partition lines, branches   99.28, 98.14%     99.33, 98.29%     99.33, 98.29%
Mutants, top all and control          28/30, 17/20      28/30, 17/20      28/30, 17/20
Mutants, partition all and control    28/30, 20/20      28/30, 20/20      28/30, 20/20
Pair rate, workload                   99.55%            99.55%            99.55%
====================================  ================  ================  ================

Coverage moved because the assertions' new reset counters add lines and
branches that every run covers. The power, energy and IR figures rest on the
typical-only SRAM views and are
estimates. At 900 MHz the workload runs 11% faster, so its power rises by
12.2% while its energy falls by 0.2%: leakage is the same power over a
shorter run. Against release 1.1 the subsystem draws 0.8% more power at
800 MHz, from 6,543 more cells and more SLVT cells (leakage 0.797 mW in
the partition against 0.748 mW).

4. Worst endpoints
==================

The ten worst endpoints of each level alone and of both levels flat come from
``report-worst-paths-800`` and ``report-worst-paths-900`` of the same run
(``func`` mode, the router's SPEF, propagated clocks). The first of each
list is given below. Hold does not depend on the grade, and the setup
endpoints are the same at both grades, 139 ps apart.

==========  ======  ==================  ======================================================  =================================
Level       Check   Slack, 800 / 900    Endpoint                                                Limited by
==========  ======  ==================  ======================================================  =================================
Partition   setup   +156.4 / +17.4 ps   ``u_pair_front.u_mul_1.g_window[0]...product_q[14]/D``  register to register in
                                                                                                ``u_pair_front``
Partition   hold    +8.9 ps             ``rst_pin_n/D``                                         partition port budget,
                                                                                                ``core_rst_n``
Top         setup   +179.1 / +40.1 ps   ``u_spine.u_eos.pressure_2[5]/D``                       register to register in
                                                                                                ``u_eos``
Top         hold    +9.4 ps             ``u_spine.u_ingress.out_data[42]/SI``                   scan path
Flat        setup   +156.4 / +17.4 ps   the partition's path, in ``u_part_ne`` and              as the partition alone
                                        ``u_part_nw``
Flat        hold    +9.4 ps             ``u_spine.u_ingress.out_data[42]/SI``                   scan path
==========  ======  ==================  ======================================================  =================================

The sign-off command's own extraction gives the partition +164.9 and
+25.9 ps of setup and +8.5 ps of hold, and the top +185.5 and +46.5 ps and
+9.2 ps.

5. First attempt
================

A first ``make signoff`` at commit 6e212bd, with the same flow and constraints,
built the same layouts (the partition's ``final.def`` and the top's
``final.def`` byte for byte those of this run) and passed both partition
sign-offs, but the top's sign-off at 800 MHz failed ``gatesim``: every run of
the top's synthesized netlist failed from one of the random starts::

    fail synth/case=basic: fails from seed2: %Error: sph_fill.sv:195: Assertion
    failed in sph_tb.dut.u_u_part_sw.u_fill: particle record outside a batch

The routed netlist passed from every start. The RTL's assertions armed at the
first cycle that a unit saw its reset. A partition's reset comes through four
registers without reset (two in the spine, two in the partition), whose first
values are arbitrary, so a random start could pass a one-cycle reset pulse to
a unit, arm its checks, and then let the spine's still arbitrary records
through before the real reset arrived. Run from 40 random starts, case
``basic`` failed 7 times on that netlist. Release 1.1's runs had passed from
the same starts on a different synthesized netlist, on which the random
values fall differently, so the weakness was in the checks all along. Commit
fbce337 arms every check only once a reset has been held for four cycles. A
pulse that the pipeline's arbitrary first cycles pass ahead of the real reset
lasts three cycles at most, and the bench's reset lasts 16. The 40 starts then all passed. The
code is not synthesized, and both synthesized netlists were equal to those of
the first attempt byte for byte. The first attempt was stopped, and this run
started from a fresh clone.

6. Release runs
===============

The first build of this run was lost with its machine while its release
runs were under way: the two partition configurations had passed
``signoff run --release`` at commit 7861851 (28 passed each), and the two top
runs had not ended. The same ``make signoff`` at commit fbce337 was therefore
run a second time, on a fresh clone with an empty build folder, the same
environment and the same settings. It ended::

    800 MHz: SIGNED OFF at fbce337: 19 passed, 0 failed
    900 MHz: SIGNED OFF at fbce337: 20 passed, 0 failed
    SIGNED OFF at fbce337: 26 passed, 0 failed, 69 minutes

The ``runs/signoff.csv`` that its four sign-off runs recorded is byte for byte
the file committed from the first build, so every figure of this record
stands for both builds. The clone was then moved to commit 6bfbb84, whose
changes since fbce337 are the recorded figures, the documents, a comment and
the size table's arguments in the ``Makefile``, and one cell of the budget
table's output, none of them an input of a layout step; each configuration was
signed off with ``signoff run --release`` on that second build, the two
partitions side by side with six jobs each and then the two tops in the
same way (run ``release-6bfbb84`` in the run table). The partitions took 26
minutes and the tops 38::

    SIGNOFF PASS sph_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sph_part_900: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sph_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sph_top_900: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Under the release bars nothing may be open, and the ``record`` check compared
each run's figures with ``runs/signoff.csv``, 16 of 16 items passing in each
run. The ``lock``
check was not applicable in the clone, as in section 2, and ``signoff lock``
passed in the working checkout (``LOCK PASS``, 0 of 23 locked files missing
or changed).

``make handoff`` on the second build at commit 6bfbb84 wrote the 24 hand-off
files and the manifest, and all eight stand-alone SDC checks passed;
``make handoff-sdc-selftest`` then gave the expected verdict in all 8 runs.
