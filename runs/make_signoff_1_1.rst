.. =====================================================================
.. make_signoff_1_1.rst
.. Release 1.1: clean rebuild and sign-off
.. =====================================================================

=========================================
Release 1.1: clean rebuild and sign-off
=========================================

1. Run
======

Run ``signoff-4bae37a`` is one ``make signoff`` on a fresh clone of commit 4bae37a,
with no build folder, an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, and with
``SIGNOFF_FLAGS=--record``, so that the whole sign-off of each level wrote its
figures to the clone's ``runs/signoff.csv`` (the file committed after the
run). It rebuilt the partition from synthesis to GDS and its views from the
routed database, then the top to GDS, ran the whole sign-off of each level
and every own check, and ended::

    SIGNED OFF at 4bae37a: 19 passed, 0 failed, 56 minutes

The layout steps ran with four threads and the whole sign-off runs with
``-j 8``. The RTL is that of commit 616b106, and the testbench, its SRAM
models and its cases equal their locked copies. Every figure on an SRAM path
rests on the kit's typical-only SRAM views and is an estimate.

2. Steps
========

The steps and their times are listed below in the order they ended. The
partition's sign-off ran beside the top's layout, and the own checks, two at a
time, beside the top's sign-off.

=======================  =======  ======  ==================================================
Step                     Verdict  Time    Result
=======================  =======  ======  ==================================================
``part-gds``             PASS     154 s   synthesis to GDS, 67,209 cells, WNS +39.2 ps
``part-views``           PASS     22 s    LEF, Liberty at SS, TT and FF, latency 226.4 ps
``top-gds``              PASS     134 s   synthesis to GDS, 34,656 own cells, WNS +52.1 ps
``part-signoff``         PASS     1405 s  SIGNOFF PASS, 27 passed
``check-skew``           PASS     332 s   83.7 ps at SS, 56.4 ps at FF
``check-vt-mix``         PASS     1 s     SLVT 8.22% of 303,492 cells
``check-scan-shift``     PASS     27 s    2 partition chains, 8 top chains
``check-reset-x``        PASS     1 s     every control output known after reset
``check-latency``        PASS     245 s   3 and 10 cycles in six cases
``part-check``           PASS     2 s     floorplan and scan targets of the partition
``top-pins-check``       PASS     0 s     pin order equals its generator's
``check-pin-order``      PASS     1 s     416 pins equal the pin table and the order
``report-worst-paths``   PASS     283 s   section 4
``check-flat-timing``    PASS     1131 s  setup +42.3 ps, hold +8.5 ps, 83,660 sinks
``report-scan-hold``     PASS     52 s    563 hold buffers on SI in the partition, 247 at
                                          the top
``size-table``           PASS     10 s    303,492 routed cells in the subsystem
``report-port-budgets``  PASS     407 s   every port group met in all four placements
``top-signoff``          PASS     1833 s  SIGNOFF PASS, 28 passed
``check-ir-sum``         PASS     1 s     0.797% VDD, 0.769% VSS
=======================  =======  ======  ==================================================

The last lines of the two whole sign-off runs::

    SIGNOFF PASS sph_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sph_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

In the clone the ``lock`` check had no locked copy beside it and was not
applicable, and the ``record`` check wrote the figures instead of comparing
them. ``signoff lock`` passed in the working checkout (LOCK PASS: the locked
limits, the testbench, its SRAM models and its case files, 21 files, all
equal), and the release runs of section 5 compared every figure with the file
that this run wrote. The ``goals`` check passed at both levels: the outline at
35,104 of 35,104 um2 for the partition and 168,750 of 168,750 um2 for the top,
and the pair rate at 99.55% of at least 98%. The bench passed every run at
both levels with the locked testbench and cases.

3. Figures against the trial layouts
====================================

The trial layouts in the working checkout at the same commit are the same:
the partition's ``final.def``, LEF and Liberty views and the top's
``final.def`` are byte for byte those of the run. The trial top built stage by
stage before commit f7b0df3 had been routed on the partition's
FF view of release 1.0, because make did not list that view as an input of the
top's clock and route stages; the dependency was added and the trial top
rebuilt, and it then equalled the run's. The release 1.0 figures are those of
run ``signoff-05630ca`` (run record "Clean rebuild and sign-off of both
levels").

==================================  ===================  ===================
Figure                              Release 1.0          ``signoff-4bae37a``
==================================  ===================  ===================
Partition setup, SS                 +30.3 ps             +52.6 ps
Partition hold, FF                  +2.5 ps              +9.3 ps
Partition cells, synth. and routed  58,720 and 73,481    58,720 and 67,209
Partition cell area                 12,631.8 um2         12,201.4 um2
Partition wire length               513,861 um           516,267 um
Partition IR drop, VSS              0.233%               0.233%
Partition power, TT                 38.185 mW            38.183 mW
Top setup, SS                       +89.2 ps             +66.2 ps
Top hold, FF                        +8.0 ps              +9.7 ps
Top own cells, synth. and routed    29,849 and 36,640    30,043 and 34,656
Top cell area                       5,599.5 um2          5,430.1 um2
Top wire length                     397,936 um           395,865 um
Top IR drop, VDD and VSS            0.538% and 0.591%    0.575% and 0.536%
Subsystem power, TT                 158.395 mW           158.336 mW
Subsystem cells, routed             330,564              303,492
Flat setup SS and hold FF           +21.8 and +4.8 ps    +42.3 and +8.5 ps
Skew, SS and FF                     85.5 and 53.2 ps     83.7 and 56.4 ps
SLVT share of all cells             9.39%                8.22%
Coverage, top lines and branches    99.44% and 98.57%    99.44% and 98.57%
Mutants, top all and control        28/30 and 17/20      28/30 and 17/20
Mutants, partition all and control  28/30 and 20/20      28/30 and 20/20
==================================  ===================  ===================

The testbench, cases and RTL are unchanged, so coverage, mutants, the
workload's cycle count (69,320) and its pair rate (99.55%) did not move. The
power figures are estimates, because the SRAM power rests on the
typical-only SRAM views.

4. Worst endpoints
==================

The ten worst endpoints of each level alone and of both levels flat come from
``report-worst-paths`` in the same run (``func`` mode, the router's SPEF,
propagated clocks). The first of each list is given below with what limits
it.

==========  ======  =========  ==================================================  ======================================
Level       Check   Slack      Endpoint                                            Limited by
==========  ======  =========  ==================================================  ======================================
Partition   setup   +42.3 ps   ``u_test.inverse[31]/D``                            register to register in ``u_test``
Partition   hold    +9.8 ps    ``u_combiner.u_mass_13...value[2]/SI``              scan path; all ten are scan paths,
                                                                                   up to +10.6 ps
Top         setup   +54.7 ps   ``u_spine.u_eos.ratio_4[20]/D``                     the FP32 reciprocal's output; all
                                                                                   ten in ``u_eos``
Top         hold    +10.0 ps   ``u_spine.u_eos.u_sound_rsqrt.d_3[20]/SI``          scan paths
Flat        setup   +42.3 ps   the partition's path in all four copies             as the partition alone
Flat        hold    +8.5 ps    ``ing_data[221]`` to ``u_ingress.skid_data[221]``   top input port budget
Flat, top   setup   +54.7 ps   as the top alone                                    no path across the levels in the ten
==========  ======  =========  ==================================================  ======================================

The sign-off command's own extraction gives the partition +52.6 ps setup and
+9.3 ps hold, and the top +66.2 ps and +9.7 ps. The partition's SRAM input
paths, whose +2.5 ps set the partition's hold in release 1.0, no longer
limit it; the hold at both levels now sits at the repair's target of +10 ps
on scan paths, as intended.

5. Release runs
===============

After the run, the clone's ``runs/signoff.csv`` was committed (88b9b03) and
the clone moved to that commit, whose other changes since 4bae37a are a
make dependency of the top's clock and route stages on the partition's FF
view (the clean rebuild makes that view first in any case) and documents.
``signoff run --release`` then ran on the same build, one level after the
other with ``-j 10`` and ``-j 12``::

    SIGNOFF PASS sph_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sph_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

in 21 minutes each. The ``record`` check compared 16 figures at each level
with the recorded ones and found them all within its tolerance; the figures
are those of section 3.

``make handoff`` then ran on the same build with the clone at commit
4db55c8. Its first attempt, at 88b9b03, failed the stand-alone SDC check of
the top's ``func`` mode: the stand-alone file named the reference register
``u_spine.u_eos.g_delay[2].stage_payload[65]`` where the constraints as read
for sign-off had used ``stage_payload[75]``, because two registers lay within
rounding of the mean clock arrival and the generator asked for the pick a
second time. The generator now reads the pin back from the applied
constraints (integration notes, section 2.3). The second attempt wrote 20
files and the manifest, all four stand-alone SDC checks passed, and
``make handoff-sdc-selftest`` gave the expected verdict in all 7 runs.
