.. =====================================================================
.. make_signoff.rst
.. Clean rebuild and sign-off of both levels
.. =====================================================================

==============================================
Clean rebuild and sign-off of both levels
==============================================

1. Run
======

Run ``signoff-05630ca`` is one ``make signoff`` on a fresh clone of commit
05630ca, with no build folder, an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment. It rebuilt
the partition from synthesis to GDS and its views from the routed database,
then the top to GDS, ran the whole sign-off of each level and every own check,
and ended::

    SIGNED OFF at 05630ca: 17 passed, 0 failed, 68 minutes

The layout steps ran with four threads and the whole sign-off runs with
``-j 8``. The RTL is that of commit 616b106, and the testbench and cases those
of the testbench commit that preceded the corrected plan of sizes. Every
figure on an SRAM path rests on the kit's typical-only SRAM views and is an
estimate.

2. Steps
========

The steps and their times are listed below in the order they ended. The
partition's sign-off ran beside the top's layout, and the own checks, two at a
time, beside the top's sign-off.

=======================  =======  ======  ==================================================
Step                     Verdict  Time    Result
=======================  =======  ======  ==================================================
``part-gds``             PASS     138 s   synthesis to GDS, 73,481 cells, WNS +19.6 ps
``part-views``           PASS     15 s    LEF, Liberty at SS, TT and FF, latency 225.9 ps
``top-gds``              PASS     144 s   synthesis to GDS, 36,640 own cells, WNS +76.0 ps
``part-signoff``         PASS     1692 s  SIGNOFF PASS, 28 passed
``check-skew``           PASS     420 s   85.5 ps at SS, 53.2 ps at FF
``check-vt-mix``         PASS     2 s     SLVT 9.39% of 330,564 cells
``check-scan-shift``     PASS     38 s    2 partition chains, 8 top chains
``check-reset-x``        PASS     1 s     every control output known after reset
``check-latency``        PASS     327 s   3 and 10 cycles in six cases
``part-check``           PASS     3 s     floorplan and scan targets of the partition
``top-pins-check``       PASS     0 s     pin order equals its generator's
``check-pin-order``      PASS     1 s     416 pins equal the pin table and the order
``report-worst-paths``   PASS     337 s   section 4
``check-flat-timing``    PASS     1390 s  setup +21.8 ps, hold +4.8 ps, 83,660 sinks
``report-port-budgets``  PASS     449 s   every port group met in all four placements
``top-signoff``          PASS     2280 s  SIGNOFF PASS, 29 passed
``check-ir-sum``         PASS     0 s     0.761% VDD, 0.824% VSS
=======================  =======  ======  ==================================================

The ``lock`` check was not applicable in the clone, because no locked copy
stands beside it. ``signoff lock`` passed in the working checkout on the same
limits (LOCK PASS, 2 locked files), and so did the ``lock`` check of the
trial run at commit b965827 in that checkout. The ``goals`` check passed at
both levels: the outline at 35,104 um2 of 35,104 for the partition, 168,750 of
168,750 um2 for the top, and the pair rate at 99.55% of at least 98%.

3. Figures against the stage-by-stage runs
==========================================

The rebuilt ``final.def`` of each level is byte for byte the one in the
working checkout's build: the partition of run ``part-route-316e84d``, and the
top as the trial at commit b965827 routed it again on that partition, with the
figures of run ``top-route-4281e4d``. The partition's LEF, Liberty views and
latency are byte for byte the same as well. The ``record`` check
compared 16 figures at each level with ``runs/signoff.csv`` and found every one
equal. The main figures are listed below.

==================================  ==================  ==================
Figure                              Stage by stage      ``signoff-05630ca``
==================================  ==================  ==================
Partition setup, SS                 +30.3 ps            +30.3 ps
Partition hold, FF                  +2.5 ps             +2.5 ps
Partition cells, synth. and routed  58,720 and 73,481   58,720 and 73,481
Partition IR drop, VSS              0.233%              0.233%
Partition power, TT                 38.2 mW             38.2 mW
Top setup, SS                       +89.2 ps            +89.2 ps
Top hold, FF                        +8.0 ps             +8.0 ps
Top own cells, synth. and routed    29,849 and 36,640   29,849 and 36,640
Top IR drop, VSS                    0.591%              0.591%
Subsystem power, TT                 158.4 mW            158.4 mW
Flat setup SS and hold FF           +21.8 and +4.8 ps   +21.8 and +4.8 ps
Skew, SS and FF                     85.5 and 53.2 ps    85.5 and 53.2 ps
Coverage, top lines and branches    99.29% and 98.39%   99.44% and 98.57%
Mutants, top all and control        26/30 and 14/20     28/30 and 17/20
Mutants, partition all and control  26/30 and 19/20     28/30 and 20/20
==================================  ==================  ==================

Only the coverage and mutant figures moved, because the testbench gained the
round-robin and workload-window checks and the new edge and reset cases
(tb/README.rst). The workload's cycle count and pair rate did not move.

4. Worst endpoints
==================

The ten worst endpoints of each level alone and of both levels flat come from
``report-worst-paths`` in the same run (``func`` mode, the router's SPEF,
propagated clocks). The first of each list is given below with what limits
it, and the full lists are in ``build/reports/worst_paths/``.

==========  ======  =========  ==================================================  =========================================
Level       Check   Slack      Endpoint                                            Limited by
==========  ======  =========  ==================================================  =========================================
Partition   setup   +21.8 ps   ``u_pair_front.u_distance_1...value[12]/D``         register to register from ``u_hseq``;
                                                                                   the next nine are the same path's bits
Partition   hold    +4.8 ps    ``u_jbank.g_bank[0].u_high.u_macro/wd_in[101]``     SRAM write data input, typical-only view
                                                                                   (estimate); 3 of the ten are SRAM inputs,
                                                                                   the others scan paths from +7.9 ps
Top         setup   +76.6 ps   ``u_spine.u_eos.u_sound_rsqrt.y[13]/D``             the FP32 reciprocal square root; all ten
                                                                                   in ``u_eos``
Top         hold    +8.7 ps    ``u_spine.u_eos.u_sound_rsqrt.seed_2[19]/SI``       scan paths; one from the ``scan_in[2]``
                                                                                   port at +9.9 ps
Flat        setup   +21.8 ps   the partition's path in all four copies             as the partition alone
Flat        hold    +4.8 ps    the partition's SRAM input in all four copies       as the partition alone (estimate)
Flat, top   setup   +76.6 ps   as the top alone                                    no path across the levels in the ten
Flat, top   hold    +8.6 ps    ``scan_in[2]`` to a spine scan cell                 top port budget on a scan path
==========  ======  =========  ==================================================  =========================================

The sign-off command's own extraction gives the partition's hold +2.5 ps at
FF on the same SRAM input (``wd_in[101]``), 2.3 ps less than the router's
SPEF, and the top's hold +8.0 ps on the ``scan_in[2]`` path. Both margins are
as in the stage-by-stage runs, so the flow's hold target and the SRAM input
paths were not changed. The SRAM margin rests on the typical-only view, with
its 10% derate.

5. Release runs
===============

After the run, the clone was moved to commit c0dfc27, whose changes since
05630ca are documents, the tools notes and the hand-off scripts, and the
sign-off command ran with ``--release`` on the same build, the partition
first. Both ended in SIGNOFF PASS::

    SIGNOFF PASS sph_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sph_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure equalled those of the ``make signoff`` run, and the ``record``
check passed at both levels. ``make handoff`` on the same build wrote the 20
hand-off files and the manifest, and all four stand-alone SDC checks passed.
A release trial of the partition in the working checkout at commit b965827,
where the lock check applies, also gave SIGNOFF PASS (29 checks).

6. Notes
========

A trial of the same target at commit b965827, in the working checkout with
its earlier build, gave ``SIGNED OFF`` in 70 minutes. The testbench and its
cases were edited while its top sign-off ran, and another session briefly
rewrote the partition's views from placement in that build, so its figures
are not used here. The flat timing check took 27 minutes on a loaded machine
in that trial and 23 minutes here, most of the run's own-check time.

DRC ran on the sign-off command's sample of windows, 72 of 360 for the
partition and 342 of 1,710 for the top, and found no marker outside the rules
that stock blocks break (33,305 and 273,032 markers in those rules). The SRAMs
are black boxes in both GDS files.
