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

6. SLVT share and leakage
=========================

The review of release 1.3 asked why the SLVT share rose from 14.47% (run
``signoff-fbce337``) to 18.74% (runs ``signoff-0da8922`` and
``release-f031597``) and the partition's leakage at TT from 0.799 to
0.845 mW. The Vt mix was measured on every stage database of both levels of
run ``release-f031597``, with the classification of
``scripts/check_vt_mix.py`` and cell areas from the kit's LEFs. For release
1.2 the partition of commit fbce337 was rebuilt alone with ``make part-route``
and four threads (run ``part-rebuild-fbce337``), which gave the record's
68,582 cells and 14.20% SLVT, with 522,690 um of wire (record 522,691 um).
Both partitions' place, clock-tree and route stages were run again from their
``2_floorplan.odb`` with the cell list written after each repair (runs
``vt-steps-f031597`` and ``vt-steps-fbce337``); they wrote the builds'
``3_place.def``, ``4_cts.def`` and ``final.def`` byte for byte. Leakage is
estimated with each cell at the mean leakage of its master in the sign-off
power runs of run ``release-f031597`` (a master absent there at its Liberty
value times 0.757, the median ratio), plus the SRAMs' 0.645 mW in the
partition. This gives 0.845 mW for release 1.3's routed partition and
0.797 mW for release 1.2's (sign-off 0.845 and 0.799 mW).

The SLVT cells come from the setup repair that follows the global route in
the partition's route stage (``repair_timing -setup`` in
``flow/sph_part/route.tcl``). Before detailed routing, that repair sizes
cells for slack and area together, whichever ends fail, so most of the cells
it changes lie on paths that already met. In
release 1.3 it resized 20,494 cells, 11,492 of them to another threshold, and
took the partition from 9,617 SLVT cells (14.46%) to 12,987 (18.83%). In
release 1.2 the same repair went the other way, from 11,842 (17.69%) to 9,737
(14.20%), with 9,224 threshold changes. In release 1.2 it started with no
failing end (worst +10.1 ps on the global route's estimate), so it gave
slack to area. In release 1.3, six ends of one multiplier window
(``u_rec_prep.u_mul_0.g_window[0]``, ``product_q[15]`` to ``[22]``) started
up to 5.7 ps short, and it sped the whole partition up. Those six ends had
+29.1 ps on the placement estimate. On global routes the data path read
27 ps slower, 15 ps of it at two 15-load nets of the window's partial
products, and the launch clock read 9 ps later.
The cell lists place all of the change in that one repair: the power recovery
after it changed no cell in either release, and the hold repair added no
SLVT cell.

No single change of release 1.3 accounts for the rise. The synthesized
netlist and floorplan of the two releases are equal byte for byte. The
releases part ways at placement, where the spare groups go in, and from
there every repair picks other cells. The placement's repairs after the
spares lowered the share (15.65% after global placement, 14.95% placed), and
the clock-tree stage left it at 14.46%. In two trials (run ``vt-trials``),
release 1.2's flow with the SRAMs' BUFx12f clock buffers and no spares routed
at 16.34% SLVT. Release 1.3's flow with the SRAMs' BUFx4 and the spares
routed at 19.16%. The releases themselves routed at 14.20% and 18.83%. The
hold repair against an input 10 ps early (commit 7ab0023) runs after the
setup repair. It added 2,015 RVT buffers and resized 246 RVT cells, all kept
in RVT. Four copies of the partition's 3,250 give 13,000 of the
subsystem's roughly 13,430 added SLVT cells. The top's own cells give about
430. At the top, the placement stage's setup repair sets the share: it
started from 476 ends failing by up to 338.9 ps after timing-driven global
placement and moved 4,231 cells to SLVT, and later stages move the share by
less than 0.3 points. Release 1.2's top was not rebuilt. Its synthesis reads
the partition's timing view, so its rise from 16.55 to 18.00% is not split
further.

Leakage follows the SLVT cells. In the sign-off power run of run
``release-f031597``, the partition's 0.845 mW is 0.645 mW of SRAMs,
0.175 mW of SLVT cells, 0.018 mW of LVT and 0.007 mW of RVT. By the estimate,
both releases' partitions leak about the same after the clock tree (0.818
and 0.824 mW). The global route's setup repair then adds 0.027 mW in release
1.3 and takes 0.027 mW off in release 1.2, which is the whole difference of
0.048 mW.

The Vt mix of each stage database is listed below, measured on the
databases of runs ``release-f031597`` and ``part-rebuild-fbce337``. Each Vt
column gives the count, then the share of standard cells and of their area
in percent. Leakage is the estimate above, with the SRAMs for the partition
and without them for the top's own cells.

========================================  ======  =====================  =====================  =====================  ========
Level and stage                           Cells   SLVT                   LVT                    RVT                    Leakage
========================================  ======  =====================  =====================  =====================  ========
1.3 partition, 1_synth.v                  58,716  9,868 (16.81, 10.23)   8,595 (14.64, 12.72)   40,253 (68.56, 77.05)  0.746 mW
1.3 partition, 2_floorplan                58,716  9,868 (16.81, 9.09)    8,595 (14.64, 11.38)   40,253 (68.56, 79.53)  0.751 mW
1.3 partition, 3_place                    64,194  9,599 (14.95, 9.12)    14,691 (22.89, 19.76)  39,904 (62.16, 71.12)  0.779 mW
1.3 partition, 4_cts                      66,504  9,617 (14.46, 10.56)   14,963 (22.50, 18.99)  41,924 (63.04, 70.46)  0.818 mW
1.3 partition, 5_global_route and final   68,956  12,987 (18.83, 13.04)  13,290 (19.27, 17.00)  42,679 (61.89, 69.97)  0.845 mW
1.2 partition, 1_synth.v and 2_floorplan  58,716  as release 1.3         as release 1.3         as release 1.3         0.751 mW
1.2 partition, 3_place                    63,594  10,319 (16.23, 10.32)  14,229 (22.37, 19.09)  39,046 (61.40, 70.59)  0.791 mW
1.2 partition, 4_cts                      66,942  11,842 (17.69, 12.23)  13,414 (20.04, 17.24)  41,686 (62.27, 70.53)  0.824 mW
1.2 partition, 5_global_route and final   68,582  9,737 (14.20, 9.15)    13,895 (20.26, 16.48)  44,950 (65.54, 74.37)  0.797 mW
1.3 top, 1_synth.v                        30,625  5,598 (18.28, 12.16)   7,231 (23.61, 24.80)   17,796 (58.11, 63.04)  0.056 mW
1.3 top, 2_1_floorplan and 2_2_pdn        30,625  5,598 (18.28, 11.31)   7,231 (23.61, 22.81)   17,796 (58.11, 65.88)  0.059 mW
1.3 top, 3_1_place_gp                     34,364  2,272 (6.61, 4.54)     6,697 (19.49, 15.14)   25,395 (73.90, 80.32)  0.038 mW
1.3 top, 3_2_place and 3_3_groute         34,535  6,294 (18.22, 13.92)   10,199 (29.53, 25.31)  18,042 (52.24, 60.77)  0.083 mW
1.3 top, 4_cts                            35,019  6,354 (18.14, 14.30)   10,368 (29.61, 25.57)  18,297 (52.25, 60.13)  0.105 mW
1.3 top, 5_1_groute to final              35,211  6,337 (18.00, 14.23)   10,357 (29.41, 25.49)  18,517 (52.59, 60.28)  0.105 mW
========================================  ======  =====================  =====================  =====================  ========

The cells are the arithmetic data paths' own gates, not hold buffers, clock
buffers or spares. The global route's setup repair of release 1.3 did the
following:

* It moved 3,575 cells to SLVT, 3,288 from LVT and 287 from RVT, and 3,327
  of them kept their drive. Most became INVx1 (674), AO32x1 (437), AND2x2
  (215), AO21x1 (196), OR2x2 (163), AO22x1 (139), OA21x2 (131), OA222x2
  (123) or FAx1 (93). 208 of them are the data registers' scan flip-flops,
  201 of which became SDFHx1.
* It added 834 new SLVT cells: 581 ``rebuffer*`` (402 INV, 179 BUF) and
  253 ``remap*`` gates of the 270 cones it rebuilt.
* It took 1,039 cells out of SLVT: 643 moved to LVT or RVT, and 396 were
  removed (209 synthesis gates, 187 ``rebuffer*``).

The first registers that the moved cells reach lie in ``u_pair_front``
(955), ``u_combiner`` (938), ``u_kernel`` (587), ``u_rec_prep`` (500),
``u_test`` (475) and ``u_accum`` (89). On the global route's estimate before
the repair, 40 of them lay on paths with less than 10 ps of setup slack, 673
on paths with 10 to 20 ps, and 2,862 on paths with 20 ps or more. Every hold
buffer of both stages is an RVT BUF: 2,112 from the clock-tree stage, and
2,126 from the route stage (111 within the setup repair, 2,015 in the hold
repair). The 910 ``clkbuf*`` cells, the SRAMs' five BUFx12f and the 580
spares are LVT.

The share can be recovered in a later base by keeping the repairs before
detailed routing to the failing paths (``-few_cells``). The route stage, or the clock-tree and route stages, were
run again from the databases of run ``release-f031597`` (and of run
``part-rebuild-fbce337``) with one change each, in run ``vt-trials`` with four
threads. The setup at SS and hold at FF below are the router's, at 1.111 ns
on its own extraction; no trial was signed off. Every trial routed with no
violation. The power recovery at 15 ps changed no cell's master, as at
30 ps.

====================================================  ==============  ========  ==============
Trial                                                 Partition SLVT  Leakage   Setup, hold
====================================================  ==============  ========  ==============
Release 1.3 as built (same ``final.def``)             18.83%          0.845 mW  +18.0, +8.6 ps
Route's setup repair with ``-few_cells``              14.06%          0.818 mW  +15.6, +9.0 ps
Route's setup repair with SLVT as ``dont_use``        12.88%          0.813 mW  +15.2, +9.1 ps
Route's setup repair with ``-skip_vt_swap``           15.95%,         0.835 mW  +22.7, +9.8 ps
                                                      70,722 cells
Tree's and route's setup repairs with ``-few_cells``  14.21%          0.792 mW  +15.2, +9.4 ps
The same on release 1.2 (built 14.20%, 0.797 mW)      15.29%          0.803 mW  +13.8, +5.4 ps
Power recovery at a 15 ps margin, not 30              18.83%          0.845 mW  +17.2, +8.3 ps
====================================================  ==============  ========  ==============

For a later base, ``-few_cells`` in the clock-tree and route stages, or a
route-stage setup repair that may not add SLVT cells, brings the partition
back to 12.9 to 14.2% SLVT and 0.79 to 0.82 mW. On this layout that costs 2 to
3 ps of the router's setup at 1.111 ns. The release 1.2 trial shows that
``-few_cells`` holds the share near what placement leaves (15.3% there)
rather than always lowering it, and its hold fell to +5.4 ps. Any such
change needs the whole sign-off of both grades, the 900 MHz partition setup
(+26.3 ps in this release) first. The stage figures already show the share
(``slvt_pct`` in ``build/sph_part/*.figures``: 14.5 at ``4_cts``, 18.8 at
``5_global_route``). Release 1.3's base keeps its layers, which are the
tape-out's, and the flow is not changed now.
