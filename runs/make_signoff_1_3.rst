.. =====================================================================
.. make_signoff_1_3.rst
.. Release 1.3: clean rebuild, ECO 1 and sign-off
.. =====================================================================

================================================
Release 1.3: clean rebuild, ECO 1 and sign-off
================================================

1. Run
======

Run ``signoff-0da8922`` is one ``make signoff`` on a fresh clone of commit
0da8922, with no build folder, an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, with
``SIGNOFF_FLAGS=--record``, ``SIGNOFF_TOPS_AT_ONCE=2`` and
``SIGNOFF_TOP_JOBS=6``. It built the base of both levels with their spare
cells, compared it with the committed digest, built ECO 1 on the routed top
from the patch in ``eco/``, signed off six configurations and ran every own
check on the base and again on the ECO'd top and the patched RTL. It ended::

    800 MHz: SIGNED OFF at 0da8922: 40 passed, 0 failed
    900 MHz: SIGNED OFF at 0da8922: 41 passed, 0 failed
    SIGNED OFF at 0da8922: 51 passed, 0 failed, 137 minutes

The layout steps ran with four threads. Every figure on an SRAM path rests on
the kit's typical-only SRAM views and is an estimate. The whole sign-off runs
wrote their figures to the clone's ``runs/signoff.csv``, which is committed.

2. Steps
========

The steps and their times are listed below in the order they ended.

==================================  =====  =======  =======
Step                                Grade  Verdict  Time
==================================  =====  =======  =======
``part-gds``                        both   PASS     162 s
``part-views``                      both   PASS     23 s
``top-gds``                         both   PASS     159 s
``part-900-signoff``                900    PASS     1831 s
``part-signoff``                    800    PASS     1869 s
``eco1-source``                     both   PASS     9 s
``eco1-synth``                      both   PASS     7 s
``eco1-cases-check``                both   PASS     8 s
``eco1-route``                      both   PASS     11 s
``eco1-model-test``                 both   PASS     12 s
``eco1-case-base``                  both   PASS     55 s
``eco1-gds``                        both   PASS     68 s
``base-digest-check``               both   PASS     2 s
``spare-report``                    both   PASS     3 s
``eco1-case-rtl``                   both   PASS     45 s
``check-vt-mix``                    both   PASS     2 s
``check-scan-shift``                both   PASS     63 s
``check-reset-x``                   both   PASS     2 s
``check-latency``                   both   PASS     345 s
``part-check``                      both   PASS     3 s
``top-pins-check``                  both   PASS     0 s
``check-pin-order``                 both   PASS     0 s
``check-skew``                      both   PASS     454 s
``size-table``                      both   PASS     13 s
``report-scan-hold``                both   PASS     77 s
``report-worst-paths-800``          800    PASS     524 s
``report-port-budgets-800``         800    PASS     525 s
``check-flat-timing-800``           800    PASS     1544 s
``report-worst-paths-900``          900    PASS     355 s
``report-port-budgets-900``         900    PASS     557 s
``check-flat-timing-900``           900    PASS     1440 s
``eco1-equiv``                      both   PASS     28 s
``top-signoff``                     800    PASS     3180 s
``top-900-signoff``                 900    PASS     3185 s
``report-path-classes-900``         900    PASS     432 s
``eco1.check-vt-mix``               both   PASS     2 s
``eco1.check-scan-shift``           both   PASS     70 s
``eco1.check-reset-x``              both   PASS     1 s
``eco1.check-skew``                 both   PASS     477 s
``eco1.check-pin-order``            both   PASS     2 s
``eco1.check-latency``              both   PASS     326 s
``eco1.report-port-budgets-800``    800    PASS     508 s
``eco1.check-flat-timing-800``      800    PASS     1363 s
``eco1.report-port-budgets-900``    900    PASS     443 s
``eco1.check-flat-timing-900``      900    PASS     1287 s
``top-eco1-signoff``                800    PASS     2897 s
``top-eco1-900-signoff``            900    PASS     2906 s
``check-ir-sum-800``                800    PASS     0 s
``check-ir-sum-900``                900    PASS     1 s
``eco1.check-ir-sum-800``           800    PASS     0 s
``eco1.check-ir-sum-900``           900    PASS     1 s
==================================  =====  =======  =======

3. Figures against release 1.2
==============================

The figures of this run are listed below against those of run
``signoff-fbce337`` (release 1.2).

====================================  ====================  =====================  =====================
Figure                                Release 1.2           Release 1.3, 800 MHz   Release 1.3, 900 MHz
====================================  ====================  =====================  =====================
Spare cells, partition and top        none                  580 (0.99%), 430       same layout
                                                            (1.40%)
Farthest logic cell from a group      none                  19.2 um, 20.3 um       same layout
Setup at SS, partition                +164.9, +25.9 ps      +165.3 ps              +26.3 ps
Setup at SS, top base and ECO'd       +185.5, +46.5 ps      +177.6, +177.7 ps      +38.6, +38.7 ps
Setup at SS, flat base and ECO'd      +156.4, +17.4 ps      +157.6, +157.6 ps      +18.6, +18.6 ps
Hold at FF, partition, top, flat      +8.5, +9.2, +9.4 ps   +8.9, +9.4 (ECO'd      same
                                                            +9.3), +8.5 ps
Clock skew across levels, SS and FF   96.6, 66.8 ps         55.1, 36.0 ps          same
Leakage at TT, partition, top own     0.799, 0.098 mW       0.845, 0.105 mW        same
Workload power at TT, partition       38.474, 43.162 mW     38.621 mW              43.322 mW
Workload power at TT, subsystem       159.675, 179.133 mW   160.287 mW (ECO'd      179.797 mW (ECO'd
                                                            160.287 mW)            179.797 mW)
Routed cells, partition, top, all     68,582, 35,707,       68,956, 35,211,        same layout
                                      310,035               311,035
Wire length, partition and top        522,691, 394,957 um   509,496, 400,933 um    same layout
                                                            (ECO'd 401,003 um)
SLVT share, all                       14.47%                18.74%                 same layout
IR drop summed, VDD and VSS           0.854, 0.895% (800)   0.882, 0.768%          0.990, 0.863%
ECO: spares, nets, wire added         none                  2 spares, 5 nets       same layout
                                                            routed, 69.4 um
ECO: changed paths, setup and hold    none                  +575.8 to +510.3 ps,   +436.8 to +371.3 ps,
                                                            hold +45.6 ps          hold +45.6 ps
====================================  ====================  =====================  =====================

The partition's power rose by its 580 spare cells and the hold buffers on its
inputs, and its wire length fell by 2.5%. The ECO changes no cell, so its
leakage is the base's, and its workload power differs from the base top's only
by the activity of five nets.

4. Failed and stopped attempts
==============================

Three attempts came before this run, and each is given below with its cause.

* A first ``make signoff`` at commit 6540e76 passed ``--release`` together
  with ``--record``, which the sign-off command refuses ("CI and releases
  compare figures with the record"), so every sign-off step failed in a
  second. Its size table also stopped on the spare cells' open outputs,
  which commit 7812033 counts as a row of their own.
* Run ``signoff-7812033`` failed both partition sign-offs on hold at FF:
  194 of 39,122 endpoints missed by up to 5.5 ps, the worst
  ``scan_in[1]`` to an SI pin and the rest input ports to their first
  registers (``rec_data[180]`` to ``rec_data_q[180]``, -4.7 ps). The route
  stage had repaired them with 10 ps of margin on the global route's
  estimate, which read them up to 5.5 ps slower than the sign-off's
  extraction. Commit 7ab0023 repairs the inputs against an input 10 ps
  early, and a trial of the partition alone then gave +8.9 ps at FF. The run
  was stopped.
* The first run at commit 0da8922 lost ``sph_part_900`` to the kernel's
  out-of-memory stop, while the stopped run's own checks were still running
  beside it. It was stopped and started again on a fresh clone with nothing
  else on the machine's memory.

5. Release runs
===============

Run ``release-f031597`` is the same ``make signoff`` on a fresh clone of
commit f031597, whose changes since 0da8922 are the recorded figures, the
documents, the pictures' script and two lines of the hand-off manifest, none
of them an input of a layout step. It ran with an empty build folder, the
same environment and settings, and ``SIGNOFF_FLAGS=--release``, so each of
the six whole sign-off runs was ``signoff run --release`` on that build. The
clone stood where the ``lock`` check finds the locked limits, so that check
ran in every configuration. It ended::

    800 MHz: SIGNED OFF at f031597: 40 passed, 0 failed
    900 MHz: SIGNED OFF at f031597: 41 passed, 0 failed
    SIGNED OFF at f031597: 51 passed, 0 failed, 125 minutes

The six release runs are listed below with the sign-off command's last line
and their time.

====================  ======  ==================================================================================  ======
Configuration         Grade   Verdict                                                                             Time
====================  ======  ==================================================================================  ======
``sph_part``          800     SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   1674 s
``sph_part_900``      900     SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   1815 s
``sph_top``           800     SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults           2709 s
``sph_top_900``       900     SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults           2720 s
``sph_top_eco1``      800     SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults                   2693 s
``sph_top_eco1_900``  900     SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, faults                   2656 s
====================  ======  ==================================================================================  ======

Under the release bars nothing may be open. The ``record`` check compared
each run's figures with the committed ``runs/signoff.csv`` of run
``signoff-0da8922`` and passed 16 of 16 items in each run, and ``lock``
passed 3 of 3 items in each. The 84 recorded figures of the six
configurations were also compared with the runs' reports outside the
sign-off command, and none differs beyond the file's rounding. The base
equalled its committed digest (partition 169,618 and top 123,474
components), ECO 1 again took ``spare_15_inv_0`` and ``spare_15_nand2``
and routed five nets with 69.4 um added, and every own check gave the
figures of section 3, among them skew 55.1 ps at SS and 36.0 ps at FF, flat
setup +157.6 ps (800 MHz) and +18.6 ps (900 MHz) and flat hold +8.5 ps on
83,935 of 83,935 sinks. Every figure of this record therefore stands for
both runs. The partitions' release runs took 28 and 30 minutes side by
side, and the four tops 44 to 46 minutes each, two at a time beside the own
checks.

The partition's timing views are written one corner a session, so that the
fast view is not given the slow corner's delays. In this build the first
clock-to-output arc of the views reads 325.8 ps at SS, 233.4 ps at TT and
180.5 ps at FF (smallest load and slew).

``make handoff`` on the same build wrote the 24 hand-off files and the
manifest, which names ECO 1, the base's digest and commit f031597, and all
eight stand-alone SDC checks passed; ``make handoff-sdc-selftest`` then gave
the expected verdict in all 8 runs.
