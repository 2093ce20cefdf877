.. =====================================================================
.. sph_part_first_place.rst
.. First synthesis and placement of the partition
.. =====================================================================

=========================================
Partition: first synthesis and placement
=========================================

1. Run
======

Run ``part-place-0662db4`` took a clean export of commit 0662db4 through
``make part-place part-equiv part-views part-picture`` with the flow of commit
dfb1886, in a build folder of its own. Synthesis is at SS with the LVT, SLVT
and RVT cells, placement is timed at SS with the derates and uncertainty of
the flow's SDC, ideal clocks and wires estimated from placement. The SRAM
timing rests on their typical-only views, so every slack below is an estimate.

2. Size and outline
===================

The first synthesis of the real partition (run ``part-synth-20bc440``, RTL of
the working tree at commit 20bc440) gave three times the planned cell count,
so the first-cut outline of 157 x 134.46 um could not hold it at 52%. The
outline was derived from that synthesis, and run ``part-place-0662db4``
(88,487 cells) was placed in it.

=======================  ===============  =========================================
Figure                   Plan             Run ``part-place-0662db4``
=======================  ===============  =========================================
Synthesized cells        27,000           88,487 (22,323 registers)
Cell area, scan netlist  3,800 um2        14,928 um2
Macro area               7,174 um2        7,174 um2
Outline                  157 x 134.46 um  222.588 x 189.0 um (4122 sites, 700 rows)
Utilization              52%              52.5% at floorplan, 53.3% placed
=======================  ===============  =========================================

The new height is 700 rows, which is 35 pitches of the M6 straps. The width
follows from W = 1.2 H - 4.2 um, which keeps the top at 1.2:1 around a 30 um
trunk, a 6 um channel and a 12 um foot. Each bank channel is 12 um between the pin edges of its pair, which leaves
8 um of rows inside the 2 um keep-outs, 672 um2 along the 84 um banks. The
pair has 276 data inputs, and five hold buffers each (BUFx2, 0.073 um2) take
101 um2, so the rest holds the banks' port registers.

The synthesized count lies above the
limit of 1.5 times the planned 54,000 cells. The RTL is being folded to bring
it down, and the outline will be derived again from that synthesis.

3. Timing at placement
======================

Before timing repair the worst path ended at the test enable of a clock gate
(``u_cfg.u_gate_constants.u_icg/SE``). It is a flow artefact: ``scan_en`` is
left free in the flow so that shift paths get hold repair, and its input budget
then counts against the gate's enable check. Both sign-off modes hold
``scan_en`` constant, so this path is not timed there.

The table below gives the figures before and after the repair in the
placement step.

=======================  =================  ================
Figure                   Before repair      After repair
=======================  =================  ================
WNS at SS                -26.0 ps           +34.3 ps
TNS at SS                -46.2 ps           0
Failing endpoints        2                  0
=======================  =================  ================

The placed netlist holds 93,387 cells, 17.6% of them SLVT.

The worst path after repair runs inside the pair front end::

    Startpoint: u_pair_front.valid[2]$_SDFF_PP0_
    Endpoint:   u_pair_front.out_vdotr[2]$_DFF_P_
    1142.7   data arrival time
      34.3   slack (MET)

Its 38 cells form the dot product's last add behind a valid-gated operand
select. The next twenty paths share the start point and end in ``out_vdotr``
and ``dot_q``, so this stage of the pair front end sets the clock of the
partition. The target before detailed routing, -62 ps, is met.

4. Clock tree
=============

Run ``part-cts-0662db4`` built the clock tree on the same placement with
``make part-cts`` (flow of commit 631ba81). The SRAM clock pins were taken off
the clock before the tree and hung on the nearest leaf buffer after it, the
SDC was read again behind the tree so that port budgets count from the mean
arrival, and setup was repaired at SS and hold at FF with a margin of 10 ps.

The table below gives the figures of the tree step.

=======================  ===========================================
Figure                   Run ``part-cts-0662db4``
=======================  ===========================================
Latency                  272.6 to 290.4 ps, skew 17.8 ps
Clock buffers            815, 10 levels, 660 at the leaves
Hold buffers             6,530 for 4,329 failing endpoints
WNS at SS                +28.1 ps (TNS 0)
Worst hold               +8.6 ps
Cells                    100,199 (12.0% SLVT), utilization 55.3%
=======================  ===========================================

Most hold buffers sit on the short scan paths from QN to SI, which the flow
times because it leaves ``scan_en`` free. The wires are still estimated from
placement, and the FF figures rest on the typical SRAM views.

5. Checks
=========

The placed netlist was proved equal to the RTL with scan held off (mode
replace, 5 SRAMs compared at their pins). The floorplan check passed all six
of its items, and the early sign-off run gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing in both modes.

6. Not run
==========

Routing was not run. The equivalence check, the floorplan check and early
sign-off were run on the placed design, not on the tree step's netlist. The
earlier synthesis of the working tree showed ``scan_en`` left open at
``u_pair_front``, ``u_kernel`` and ``u_combiner``, which breaks the scan chains
there in shift mode. The floorplan check does not see that, because it traces
only the SI to QN connections.
