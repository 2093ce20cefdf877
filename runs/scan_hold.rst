.. =====================================================================
.. scan_hold.rst
.. Hold buffers on the scan paths: cause, fix and result
.. =====================================================================

=========================================================
Hold buffers on the scan paths: cause, fix and result
=========================================================

1. Question
===========

Release 1.0 (run ``signoff-05630ca``) routed the partition with 9,982 hold
buffers, 7,680 of them on paths into scan inputs (SI), and the top with 2,918,
of which 2,672 on SI (specification, section 14.4, release 1.0 columns). A
scan hop runs from one scan cell's QN straight to the next one's SI, with no
logic between, so a hold buffer there is needed only where the capture clock
arrives late against the launch clock. This record measures why, fixes the
cause in the flow, and compares the release 1.1 layouts with release 1.0.

2. Method
=========

``make report-scan-hold`` (``scripts/report_scan_hold.tcl``) times each level
alone at FF in the ``func`` mode with the router's SPEF and propagated clocks,
and finds the worst hold path into the SI pin and into the D pin of every
scan cell. For each hop it takes:

- the launch clock at its earliest arrival (derate 0.95) and the capture clock
  at its latest (derate 1.05), as the constraints set them;
- the credit that the timer gives back for the common part of the two clock
  paths (clock reconvergence pessimism removal);
- the cell's hold constraint, the data delay (clock-to-QN, wires and any
  buffers) and the hold buffers on the path;
- where the two clock pins sit in the tree: on one leaf net, on two leaves
  behind one clock gate, on two ungated leaves, from an ungated leaf to a gated
  one or back, or behind two different clock gates.

*Capture - launch* is the capture clock's latest arrival minus the launch
clock's earliest, and *lateness* is that minus the credit: the part of the
clock skew that the data path must cover. The hold uncertainty of 10 ps, the
derates and the repair's hold target of +10 ps are unchanged throughout. A
hold buffer on several hops counts once.

3. Cause, release 1.0
=====================

3.1 Report
----------

The report on the layouts of run ``signoff-05630ca``, SI section of each
level::

    Hold into scan cells, sph_part, ff, func mode
    GROUP SI: 19302 hops from scan cells (2 from ports, macros or other cells), 7677 hold buffers
      clock pins                hops  buffered  buffers
      one leaf                  4649        46       46
      two leaves, one gate       315        11       11
      two ungated leaves         514        68       72
      ungated to gated           532       192      193
      gated to ungated           532       350      400
      two gates                12760      6837     6955
      capture - launch, all:   min 5.1  p5 16.1  median 21.4  p95 25.9  max 34.6 ps
      lateness, all hops:      min -5.9  p5 0.2  median 9.7  p95 18.7  max 31.0 ps
      lateness, buffered hops: min -0.0  p5 9.6  median 14.3  p95 21.0  max 31.0 ps
      lateness, free hops:     min -5.9  p5 0.1  median 5.4  p95 13.2  max 25.2 ps

    Hold into scan cells, sph_top, ff, func mode
    GROUP SI: 6396 hops from scan cells (8 from ports, macros or other cells), 2660 hold buffers
      clock pins                hops  buffered  buffers
      one leaf                  2341        19       19
      two leaves, one gate       146         8        8
      two ungated leaves         789        96      108
      ungated to gated           493       448      873
      gated to ungated           495       121      122
      two gates                 2132      1510     1530
      capture - launch, all:   min 19.1  p5 30.7  median 37.3  p95 45.2  max 57.6 ps
      lateness, all hops:      min -3.3  p5 0.0  median 4.4  p95 19.8  max 35.4 ps
      lateness, buffered hops: min 0.1  p5 8.1  median 13.9  p95 28.0  max 35.4 ps
      lateness, free hops:     min -3.3  p5 -0.0  median 0.6  p95 10.2  max 19.2 ps

The report counts 7,677 hold buffers on the partition's SI paths and 2,660 on
the top's, against 7,680 and 2,672 in the size table. The difference is the
buffers on each chain's first hop, from a ``scan_in`` port (3 in the partition,
``hold12164`` to ``hold12166``, and 12 at the top), which the report left out
with the hop. Since release 1.2 the report counts them beside the hops from
scan cells, and its totals equal the size table's.

3.2 Reading
-----------

- The capture clock arrives 5.1 to 34.6 ps (median 21.4 ps) after the launch
  clock in the partition, and 19.1 to 57.6 ps (median 37.3 ps) at the top,
  derates included. Most of this is the derate on the clock paths' full
  insertion delay of 130 to 160 ps (partition) and up to 300 ps (top), which
  the common-path credit gives back only where the two clock paths are shared.
- On one leaf net the credit takes back nearly all of it: the lateness of the
  partition's free hops has a median of 5.4 ps, and only 46 of 4,649 one-leaf
  hops took a buffer (1.0%).
- The placement bands cut across the leaves of the tree: 14,653 of the
  partition's 19,302 hops (76%) and 4,055 of the top's 6,396 (63%) changed
  leaf. Of these, 7,458 took a buffer in the partition (51%), and 2,183 at the
  top (54%). Hops between two clock gates' subtrees, or from an ungated leaf to
  a gated one, have the least common path (the credit was 3.7 ps on the example
  below) and took 7,148 of the partition's 7,677 buffers and 2,403 of the
  top's 2,660.
- So 7,631 of the partition's 7,677 SI hold buffers (99.4%) and 2,641 of the
  top's 2,660 (99.3%) stand on hops whose two cells sit on different leaves,
  and are explained by the stitch order against the tree, not by the cells.
- The SI hold constraint of the kit's SDFH cells at FF was measured between
  -2.2 and +10.5 ps (median +7.0 ps) on these paths, with the slews that the
  layout gives; it is negative only at the fastest data slews. A one-leaf hop
  meets the target of +10 ps with a median slack of +23 ps, because the cell's
  clock-to-QN at FF is 31.7 to 42.5 ps on the hops read here.

3.3 Two hops of the partition
-----------------------------

A hop from an ungated leaf to a gated one, with one hold buffer (release 1.0,
router's SPEF, FF), trimmed::

    Startpoint: u_kernel.u_mul.g_window[0].g_unit.token_q[3]$_DFF_P_
    Endpoint: u_kernel.u_q2j_operands.g_hops.g_hop[0].value[3]$_DFF_P_
     Delay   Time   Description
      16.6  131.4 ^ clkbuf_leaf_123_core_clk/Y (BUFx8_ASAP7_75t_L)
       0.6  131.9 ^ u_kernel.u_mul...token_q[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      31.7  163.6 v u_kernel.u_mul...token_q[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      18.7  182.4 v hold10266/Y (BUFx2_ASAP7_75t_R)
            182.4   data arrival time
      11.2  100.7 ^ clkbuf_leaf_37_core_clk/Y (BUFx12f_ASAP7_75t_L)
      14.0  114.7 ^ u_kernel.g_stage[0].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_SL)
      32.8  147.5 ^ clkbuf_leaf_7__020183_/Y (BUFx12f_ASAP7_75t_L)
       2.1  149.6 ^ u_kernel.u_q2j_operands...value[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      10.0  159.6   clock uncertainty
      -3.7  156.0   clock reconvergence pessimism
       7.0  163.0   library hold time
            163.0   data required time
            -182.4   data arrival time
              19.4   slack (MET)

The two clock paths part after the root buffer, so the credit is 3.7 ps and
the capture clock is 17.7 ps late. Without ``hold10266`` (18.7 ps) the slack
would be +0.7 ps, under the target of +10 ps.

A hop between two cells of one leaf behind a clock gate, with no buffer::

    Startpoint: u_in_buf.g_entry[1].entry[90]$_DFF_P_
    Endpoint: u_in_buf.g_entry[1].entry[3]$_DFF_P_
      21.8  130.4 ^ clkbuf_leaf_2__020116_/Y (BUFx8_ASAP7_75t_L)
       0.8  131.2 ^ u_in_buf.g_entry[1].entry[90]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      40.9  172.0 v u_in_buf.g_entry[1].entry[90]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       0.1  172.2 v u_in_buf.g_entry[1].entry[3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
            172.2   data arrival time
      25.1  150.2 ^ clkbuf_leaf_2__020116_/Y (BUFx8_ASAP7_75t_L)
       5.1  155.3 ^ u_in_buf.g_entry[1].entry[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      10.0  165.3   clock uncertainty
     -19.9  145.5   clock reconvergence pessimism
       7.2  152.6   library hold time
              19.5   slack (MET)

Here the credit (19.9 ps) takes back the derates up to the shared leaf buffer,
and the hop meets hold with the cell's own clock-to-QN.

4. Fix
======

4.1 In the flow
---------------

``flow/common/scan_restitch.tcl``, called in the clock tree step of both
levels (``flow/sph_part/cts.tcl``, ``flow/sph_top/cts.tcl``) once the tree
stands and before timing repair, rebuilds the chains:

- the scan cells are grouped by the leaf net on their CLK pin;
- the leaves are taken in a nearest-neighbour tour of their cells' centroids
  from the core's south-west corner, and within a leaf the cells nearest
  first, so that a chain changes leaf once a leaf and its hops stay short;
- the tour is cut into equal chains, from the same scan input ports (through
  their port buffers) to the same ends: the partition's scan output port
  buffers, and at the top the same partition chain as before, so the scan
  ports, the chain count, the chain lengths (partition 9,652 and 9,652; spine
  800 and 801) and the top's order of spine chains ahead of partition chains
  stay as the integration notes give them;
- buffers left without a load by the old hops are removed, and ``repair_design``
  runs before timing repair, because the new first and last hops run to the
  scan ports, which can be far from the tour's ends (a trial without it left
  ``u_part_ne/scan_in[0]`` at 0.360 ns of slew against 0.310 ns, in the
  sign-off command's ``electrical`` check).

The placement-stage stitch by bands stays, so that placement and its repair
see connected chains. The uncertainty, derates, hold target and corners are
unchanged.

4.2 Tried and not kept
----------------------

- A tighter skew bound for the partition's tree (``clock_max_skew`` 15 ps
  instead of 30), aimed at the lateness between gated subtrees, doubled the
  tree (1,824 clock buffers against 966) and gave 4,342 hold buffers against
  3,747 with the restitch alone (trial layout in a scratch checkout, not
  signed off). The bound stays at 30 ps.

5. Result
=========

The release 1.1 layouts come from run ``signoff-4bae37a``, one ``make signoff`` on a
fresh clone of commit 4bae37a with an empty build folder (run record "Release 1.1:
clean rebuild and sign-off"). Release 1.0 is run ``signoff-05630ca``. Every
figure on an SRAM path rests on the typical-only SRAM views and is an
estimate.

5.1 Scan hold report
--------------------

The same report on the layouts of run ``signoff-4bae37a``, SI section of each
level::

    Hold into scan cells, sph_part, ff, func mode
    GROUP SI: 19302 hops from scan cells (2 from ports, macros or other cells), 563 hold buffers
      clock pins                hops  buffered  buffers
      one leaf                 18497        39       39
      two leaves, one gate        11         0        0
      two ungated leaves          82         9       10
      ungated to gated            72        30       31
      gated to ungated            73        56       69
      two gates                  567       388      414
      capture - launch, all:   min 6.6  p5 19.6  median 21.3  p95 23.1  max 33.1 ps
      lateness, all hops:      min -3.4  p5 -0.1  median 0.6  p95 1.7  max 29.5 ps
      lateness, buffered hops: min -0.1  p5 0.6  median 13.8  p95 22.0  max 29.5 ps
      lateness, free hops:     min -3.4  p5 -0.1  median 0.6  p95 1.2  max 24.7 ps

    Hold into scan cells, sph_top, ff, func mode
    GROUP SI: 6396 hops from scan cells (8 from ports, macros or other cells), 247 hold buffers
      clock pins                hops  buffered  buffers
      one leaf                  6052        14       14
      two leaves, one gate         6         0        0
      two ungated leaves          91         9       11
      ungated to gated            55        51       65
      gated to ungated            56        27       33
      two gates                  136       118      124
      capture - launch, all:   min 25.8  p5 37.6  median 39.4  p95 41.6  max 53.0 ps
      lateness, all hops:      min -4.4  p5 -0.1  median 0.4  p95 2.5  max 28.0 ps
      lateness, buffered hops: min -0.3  p5 0.6  median 14.1  p95 23.2  max 28.0 ps
      lateness, free hops:     min -4.4  p5 -0.1  median 0.4  p95 0.9  max 24.9 ps

The partition's chains now change leaf at 805 of 19,302 hops (release 1.0:
14,653), and the top's at 344 of 6,396 (4,055). The lateness of all SI hops
has a median of 0.6 ps and a 95th percentile of 1.7 ps in the partition,
against 9.7 and 18.7 ps before. Of the hold buffers left on SI, most stand at
the hops where the tour goes from one leaf to the next.

5.2 Before and after
--------------------

The table compares run ``signoff-05630ca`` (release 1.0) with run
``signoff-4bae37a`` (release 1.1). Cells and hold buffers come from the size
table (``make size-table``), the slacks, power, cell area and wire length
from the whole sign-off of each level, flat timing and skew from the own
checks. Power is the workload's in the ``func`` mode at TT and is an
estimate, as the SRAM power rests on the typical-only views.

=====================================  ===================  ===================
Figure                                 Release 1.0          Release 1.1
=====================================  ===================  ===================
Partition, routed cells                73,481               67,209
Top's own cells, routed                36,640               34,656
Subsystem, routed cells                330,564              303,492 (-27,072)
Partition hold buffers: SI             7,680                567
Partition hold buffers: D              1,420                2,183
Partition hold buffers: SRAM inputs    765                  822
Partition hold buffers: other          117                  162
Partition hold buffers, all            9,982                3,734
Top hold buffers: SI                   2,672                257
Top hold buffers: D                    100                  514
Top hold buffers: other                146                  75
Top hold buffers, all                  2,918                846
Partition cell area                    12,631.8 um2         12,201.4 um2
Top cell area                          5,599.5 um2          5,430.1 um2
Partition power, TT                    38.185 mW            38.183 mW
Subsystem power, TT                    158.395 mW           158.336 mW
Partition setup SS, hold FF            +30.3, +2.5 ps       +52.6, +9.3 ps
Top setup SS, hold FF                  +89.2, +8.0 ps       +66.2, +9.7 ps
Flat setup SS, hold FF                 +21.8, +4.8 ps       +42.3, +8.5 ps
Skew, SS and FF                        85.5, 53.2 ps        83.7, 56.4 ps
Partition wire length                  513,861 um           516,267 um
Top wire length                        397,936 um           395,865 um
=====================================  ===================  ===================

Against the targets of release 1.1:

- SI hold buffers at most a quarter of release 1.0's: 567 of at most 1,920
  in the partition, 257 of at most 668 at the top. Met.
- Routed cells at least 20,000 fewer: 27,072 fewer. Met.
- Power lower than release 1.0: the subsystem's 158.336 mW is 0.059 mW under
  158.395 mW; the partition's 38.1834 mW is 0.0015 mW under 38.1849 mW, a
  change of 0.004%, which is within what a different sizing choice moves.
  Read as the rounded figure of 38.18 mW, the partition's target is missed
  by 0.003 mW (section 5.3).
- SIGNOFF PASS at both levels and every own check passing. Met.
- Setup at SS at least +20 ps and hold at FF at least +2.0 ps at each level
  and flat. Met: the top's setup fell from +89.2 to +66.2 ps, the others rose.

5.3 Power
---------

The hold buffers drew little power in the workload, because a scan path's
buffer switches only when its flip-flop's output does, and most registers
hold their value most of the time. The sign-off command's per-instance power
report gives, for the partition at TT in the ``func`` mode::

    release 1.0: 9,982 hold buffers   0.121 mW of 38.185 mW
    release 1.1: 3,734 hold buffers   0.063 mW of 38.183 mW

So the buffers removed saved 0.058 mW, and changes of sizing elsewhere gave
most of it back: after the restitch alone the partition measured 38.206 mW.
In release 1.0 the route stage's setup repair resized 14,886 cells before
hold repair; in release 1.1 it found no setup to repair and left the cells as
the clock tree stage had sized them. Three attempts were made at the partition's power, each measured by
the sign-off command's power check on a rebuilt partition:

========================================================  =========
Attempt                                                   Power, TT
========================================================  =========
Restitch alone                                            38.206 mW
Restitch and power recovery at global route (kept)        38.183 mW
Restitch and power recovery at clock tree and global      38.205 mW
route
========================================================  =========

A recovery pass with a setup margin of 20 ps instead of 30 was also run; the
router took all its changes back, and the layout equalled the restitch alone.
The largest shares of the partition's power are the SRAMs (11.4 mW of the
instance total of 24.2 mW), the scan cells' clock pins (4.4 mW), logic
(5.2 mW) and the clock tree's buffers (2.6 mW); the remainder of the 38.2 mW
lies outside the per-instance table. None of these depends on the scan
order, so the flow has no larger saving to make here without a change of the
RTL, its clock gating or the clock tree.

6. Register data and SRAM inputs
================================

The scan hold report's D section and the size table give the hold buffers on
the registers' data inputs. In the partition they went from 1,420 to 2,183
(size table), and on the worst paths into scan cells' D pins from 381 to
1,092 (report). The report reads::

    release 1.0 (signoff-05630ca)
    GROUP D: 18545 hops from scan cells (262 from ports, macros or other cells), 381 hold buffers
      two gates                11772       367      365
      lateness, buffered hops: min 9.4  p5 12.7  median 17.1  p95 20.8  max 23.7 ps
    release 1.1 (signoff-4bae37a)
    GROUP D: 18545 hops from scan cells (262 from ports, macros or other cells), 1092 hold buffers
      two gates                11922      1030     1014
      lateness, buffered hops: min 7.1  p5 12.1  median 16.1  p95 23.0  max 29.0 ps

- The cause is the clock tree in the same way as for SI: 1,014 of the 1,092
  buffers stand on hops between two clock gates' subtrees, with a median
  lateness of 16.1 ps. Unlike the scan order, the functional order of the
  registers is fixed by the RTL and cannot follow the tree.
- The tree and the placement are the same in both releases (the same 966
  clock buffers on the same placed cells), and at the clock tree stage the
  hold repair gave the same count on D in both: 1,157 in release 1.0, 1,166 in
  release 1.1. The difference comes at global routing. In release 1.0 the
  setup repair there started from +14.1 ps, under the slack it keeps in hand,
  and resized 14,886 cells (12,006 of them to another threshold) before the
  hold repair, which then added 263 buffers on D. In release 1.1 setup
  started from +29.7 ps and found nothing to repair, the power pass resized
  4,309 cells, and the hold repair added 1,017 buffers on D. The 741 D hops
  that took a buffer only in release 1.1 had a median slack of +16.7 ps
  without one in release 1.0's routed timing: the hold repair at global
  route added them where release 1.0's routed layout needed none. Which part
  of the estimate at global route put these hops under the target was not
  found in release 1.1. It was found for release 1.2 (run record "Paths at
  1.111 ns: classes, fixes and result", section 4.3): the hops did not move,
  and the hold repair pads ends that already meet its margin, which moved from
  the scan hops to register data once the chains were stitched by leaf.
- A tighter skew bound, the clock-tree fix that this lateness would call for,
  cost more than it saved (section 4.2). No other change was made for D.

The SRAM inputs took 822 buffers (release 1.0: 765). The SRAM views give a
flat hold constraint of 50 ps on every input, against the 7 ps of a scan
cell, so each input needs two to three buffers whatever the clock tree does;
each SRAM's clock already comes from the parent of its nearest leaf through a
buffer of its own, so that it is clocked with that leaf's cells. These figures rest on the typical-only SRAM views and are estimates.

Neither count is a sign-off item, and the release 1.1 totals stay far below
release 1.0 (section 5.2).
