.. =====================================================================
.. signoff_excerpts.rst
.. Whole sign-off runs of both levels
.. =====================================================================

==================================
Whole sign-off runs of both levels
==================================

1. Runs
=======

Both runs took the layouts of runs ``part-route-316e84d`` and
``top-route-4281e4d``, the RTL of commit 616b106 and the testbench cases of
commit fa67963. The partition ran first with ``signoff run
signoff/sph_part.toml -j 7 --record``. The top ran after it with the
configuration of commit 0abad43 and ``-j 14``, and took 28 minutes, most of
it in DRC. Both wrote their figures to ``runs/signoff.csv``. Every figure on
an SRAM path rests on the kit's typical-only views and is an estimate.

2. Partition
============

The run ended::

    SIGNOFF PASS sph_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lines below are taken from its report.

::

    pass setup/func/SS : 0.030277 ns (at least 0), u_hseq.pair_j_record[0]$_DFF_P_/QN to u_pair_front.u_distance_1.g_hops.g_hop[0].value[56]$_DFF_P_/D
    pass drop/VSS : 0.23314 % (at most 1), 1.63 mV at sram_clock_3_buffer (110.835, 171.72)
    pass total : 38.18 mW on the run case=workload, mode func, corner TT
    pass lines : 99.105 % (at least 90), 1107 of 1117 covered
    pass branches : 97.912 % (at least 90), 422 of 431 covered
    pass all : 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 2 set aside)
    pass control : 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The worst hold slack is +2.5 ps at FF, and the DRC deck ran on 72 of the
partition's 360 windows with 33,305 markers in 13 rules that stock blocks
break too.

3. Top
======

The run ended::

    SIGNOFF PASS sph_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lines below are taken from its report.

::

    pass setup/func/SS : 0.089202 ns (at least 0), u_spine.u_eos.u_rho_recip.a_1[23]$_DFF_P_/QN to u_spine.u_eos.u_rho_recip.b_2[12]$_DFF_P_/D
    pass port_skew/func/SS/core_clk : 0.0048912 ns (at most 0.0625), 0 of 681 port registers over
    pass drop/VDD : 0.53771 % (at most 2), 3.76 mV at u_part_nw (114.509, 275.783)
    pass drop/VSS : 0.59114 % (at most 2), 4.14 mV at clkbuf_5_2_0_clock_tap_net (248.94, 101.52)
    pass lines : 99.293 % (at least 90), 1405 of 1415 covered
    pass branches : 98.387 % (at least 90), 549 of 558 covered
    pass all : 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    pass control : 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
    pass sph_part : build/signoff/sph_part/report.json says PASS

The worst hold slack is +8.0 ps at FF. Power on the workload at TT is
158.4 mW with the four partitions, and the clock skew among the top's own
registers is 21.8 ps. The DRC deck ran on 342 of the die's 1,710 windows
with 273,032 markers in 14 stock rules.

4. Earlier runs
===============

The table below lists the whole runs of this layout that went before, with
the reason each was repeated.

============================  ===========================  ==========================================
Run                           Verdict                      Repeated because
============================  ===========================  ==========================================
Partition, RTL 64113c7        SIGNOFF PASS                 the RTL's assertions changed (616b106)
Top, ``top-route-64113c7``    SIGNOFF FAIL, 5 checks       first run, see "Top level: first routing,
                                                           full sign-off and clock balance"
Top, RTL 616b106              SIGNOFF OPEN on mutants      the edge case was extended (fa67963)
Partition, cases fa67963      SIGNOFF PASS                 this run
Top, cases fa67963, started   SIGNOFF FAIL on levels       the partition's folder was empty when the
beside the partition                                       top started; its report is now named
============================  ===========================  ==========================================

5. Not run
==========

The project's own checks stand apart from these runs and are listed in the
Retezat-SPH Checks, section 5. No single command yet rebuilds both levels
from a clean checkout and runs the sign-off and those checks in one go.
