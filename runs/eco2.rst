.. =====================================================================
.. eco2.rst
.. ECO 2: direction of the smoothing-length fallback
.. =====================================================================

=====================================================
ECO 2: direction of the smoothing-length fallback
=====================================================

1. Change
=========

From ECO 2 on, the sequencer's fallback, taken where N is zero or the slope D
is not negative, doubles h only when N is zero or the sign of err is set, and
halves it otherwise (Retezat-SPH Specification, section 5.8). The base and
ECO 1 doubled h whatever the count, so a group above the target moved
further from it. In ``sph_hseq_test`` the select of the next-h register
``u_test.h_next`` reads the sign of ``miss`` (err), which the test unit holds
from step 6 to step 13. Both h/2 and 2h are formed for the clamp already, so
no register or port is added.

The RTL, model and test change is the patch ``eco/eco2.patch``, which make
applies after ``eco/eco1.patch`` to a second copy, ``build/eco2/source``
(``eco/README.rst``). ECO 1's copy is left as it is. The layout change is the
stage ``flow/sph_part/eco.tcl`` on the base partition's routed database, made
once on the one master that the top places four times. The top keeps ECO 1's
layout. The layout figures below come from the ECO stage of commit 1ba9137
on the build of run ``release-f031597``, whose base equals its digest, and
from the sign-off runs of section 8 (run ``eco2-record``).

2. Function
===========

The function runs of the second copy are recorded in the run record "ECO 2
function runs", and their results are summed up below. The patched generator
remakes every locked file byte for byte except ``edge``'s expected results,
which differ in one result, and the cases check accepts that result alone.

==============================  ==========================================================
Run                             Result
==============================  ==========================================================
``eco2-cases-check``            16 of 17 locked files equal; ``edge`` differs in se batch 4
                                index 1 alone, as the check requires
``eco2-edge-base``, base RTL    fails the copy's ``edge`` on that one result of 68
``eco2-edge-rtl``               the patched RTL passes, 68 results in 7,881 cycles
``eco2-case-base``, base RTL    fails ``clump`` on 53 of 110 results (ECO 1's 17 negative
                                densities and the 36 results of the clump batches)
``eco2-case-eco1``, ECO 1 RTL   fails ``clump`` on the 36 results of the clump batches
``eco2-case-rtl``               the patched RTL passes, 110 results in 8,621 cycles
``eco2-model-test``             97 model tests pass in the copy
``eco2-case-netlist``           ``clump`` and ``edge`` pass on the ECO'd partition's
                                netlist, at the partition and beside ECO 1's top
==============================  ==========================================================

In ``edge``, se batch 4 index 1 runs under a target of zero, so err is
positive on every sweep. Before ECO 2 it was released after four repeats at
h = 1.0 with N = 14.9 and rho = 0.483, and from ECO 2 on at h = 0.0625 with
N = 10.6 (its self pair alone) and rho = 1509.4. The new case ``clump``
gives the results below in each of sw (as drawn) and ne (mirrored), which
agree. The base and ECO 1's RTL give the same results as each other.

======================  ==========================  ==================================================
Group                   Base and ECO 1              From ECO 2 on
======================  ==========================  ==================================================
Flat core, 8 particles  4 repeats, unconverged,     6 converge after 2 to 4 repeats at h 0.25 to
                        h = 16, N near 85           0.42; indices 0 and 7 reach 4 repeats,
                                                    unconverged, N = 53.82 and 52.01
Clump of 5 at h0 = 1    4 repeats, unconverged,     4 repeats, unconverged, h = 0.0625, rho 4,096
                        h = 16, N = 53.24           times the first sweep's (6422.6 against 1.568)
Clump of 5 at h0 =      4 repeats, unconverged,     4 repeats, unconverged, h = +0 (h/2 of the
2^-123                  h = 2^-119                  smallest normal h), rho saturated
======================  ==========================  ==================================================

The flat-core group converges only in part: with eight particles N moves in
coarse steps, and the Newton step from h = 0.5 stops at its bound of h/2 in
several of them.

Each result of the two clump batches is listed below: its repeats, its
unconverged flag, its h and its N, on the base (and ECO 1) and from ECO 2 on.

====  =====  ============  =========  =========  ===========  ======  =======  =======  ========  =====
part  index  group         base rep.  base unc.  base h       base N  repeats  unconv.  h         N
====  =====  ============  =========  =========  ===========  ======  =======  =======  ========  =====
sw    0      flat core     4          1          16           85.15   4        1        0.374832  53.82
sw    1      flat core     4          1          16           85.15   3        0        0.371353  50.01
sw    2      flat core     4          1          16           85.16   2        0        0.25      50.46
sw    3      flat core     4          1          16           85.14   4        0        0.420235  51.11
sw    4      flat core     4          1          16           85.16   2        0        0.25      48.22
sw    5      flat core     4          1          16           85.16   2        0        0.25      49.14
sw    6      flat core     4          1          16           85.15   3        0        0.382141  50.22
sw    7      flat core     4          1          16           85.15   4        1        0.411629  52.01
sw    8-12   clump         4          1          16           53.24   4        1        0.0625    53.24
sw    13-17  clump 2^-123  4          1          1.50463e-36  53.24   4        1        +0        53.24
ne    0      flat core     4          1          16           85.15   4        1        0.374832  53.82
ne    1      flat core     4          1          16           85.15   3        0        0.371353  50.01
ne    2      flat core     4          1          16           85.16   2        0        0.25      50.46
ne    3      flat core     4          1          16           85.14   4        0        0.420235  51.11
ne    4      flat core     4          1          16           85.16   2        0        0.25      48.22
ne    5      flat core     4          1          16           85.16   2        0        0.25      49.14
ne    6      flat core     4          1          16           85.15   3        0        0.382141  50.22
ne    7      flat core     4          1          16           85.15   4        1        0.411629  52.01
ne    8-12   clump         4          1          16           53.24   4        1        0.0625    53.24
ne    13-17  clump 2^-123  4          1          1.50463e-36  53.24   4        1        +0        53.24
====  =====  ============  =========  =========  ===========  ======  =======  =======  ========  =====

3. Search and patch
===================

The stage finds ``u_test.h_next`` and the registers that its cone reads
(``work_h``, ``h_sum``, ``count_n``, ``slope`` and ``miss``) by their RTL
names. Synthesis named no net of the select, so each net of the register's
cone (405 cells) is identified by its function: the stage simulates the
cone in 2,048 random states with the cells' Liberty functions, drawing h's
exponent often at the ends of its range and the Newton sum often next to
h/2 or 2h, and matches each net against grow, the zero count, h's exponent
flag (at most 1), each bit of 2h and h/2, and the outputs of the clamp's two
compares. It first checks that the base loads 2h in every state where it
grows.

Synthesis has folded the select into each bit's logic (for bit 5 an
AO331x1 whose terms read 2h, grow and the compare's output), so no single
net carries the choice of 2h. The stage changes each bit's 2h where it
enters that logic, on the loads outside the compares, to keep ? 2h : h/2,
where keep = NAND2(grow, NOR2(zero count, sign of err)) is low only where
the fallback shrinks h. The compares keep their own 2h, so their path, the
deepest into the register, takes no extra gate. Each select is a NAND2 and
an OAI21 where h/2 stands in the other polarity, and otherwise an inverter,
a NOR2 and an AOI21. Three fraction bits (3, 6, 7) have no net of h/2 in the
cone, and take it from h's bit and the exponent flag through a NOR2. keep
reaches the 20 spare groups through their own buffers, in two levels. Every
gate that reads a net of the compares (h/2 or the exponent flag) stands next
to that net's driver, and the bits take their spares in the order of the
setup slack through their h/2 at 900 MHz, so the nets of the compares'
deepest paths get the nearest spares. Before routing, the stage simulates
the patched cone in the same 2,048 states: every bit loads h/2 where the
fallback shrinks h and what the base loads elsewhere.

4. Spares
=========

The change takes 82 of the partition's 580 spares, from 20 groups: 17
NAND2, 16 OAI21, 12 NOR2, 8 AOI21, 9 inverters and 20 buffers. The control
(``spare_52_inv_1`` for the sign of err, ``spare_52_nor2`` and
``spare_52_nand2`` for keep) stands within 3.0 um of its loads' centre.
Nineteen buffers copy keep within 2.8 um of their groups' centres but one
(``spare_30_buf``, 27.8 um), and ``spare_43_buf`` buffers h's exponent
flag for the three made bits of h/2, 66.4 um from the flag's driver. The
spares of each bit are listed below with their distance, in um, from the
point they serve: the driver of the h/2 net that the select reads, or the
centre of the loads. The distances average 25.0 um and reach 67.8 um.

=====  ======================================================================
Bit    Spares and their distance from the point they serve, in um
=====  ======================================================================
0      spare_34_nand2 23.7, spare_35_oai21 7.9
1      spare_55_nand2 35.4, spare_28_oai21 27.5
2      spare_28_nand2 28.4, spare_34_oai21 25.6
3      spare_38_nor2 9.5, spare_43_nand2 26.7, spare_43_oai21 25.2
4      spare_35_nand2 8.1, spare_52_oai21 6.8
5      spare_38_nand2 39.6, spare_55_oai21 34.0
6      spare_21_nor2 35.7, spare_21_inv_1 1.0, spare_54_nor2 27.0,
       spare_21_aoi21 0.4
7      spare_2_nor2 28.3, spare_2_inv_1 0.8, spare_1_nor2 23.1,
       spare_2_aoi21 0.4
8      spare_39_nand2 41.6, spare_38_oai21 38.3
9      spare_31_nand2 45.1, spare_39_oai21 40.6
10     spare_27_nand2 36.7, spare_27_oai21 35.0
11     spare_9_nand2 47.1, spare_9_oai21 48.2
12     spare_2_nand2 63.6, spare_2_oai21 62.3
13     spare_21_nand2 58.0, spare_21_oai21 56.4
14     spare_29_nand2 67.8, spare_33_oai21 61.8
15     spare_33_nand2 61.3, spare_6_oai21 58.0
16     spare_35_inv_1 9.1, spare_35_nor2 9.0, spare_35_aoi21 8.3
17     spare_35_inv_0 11.3, spare_28_nor2 24.5, spare_52_aoi21 10.5
18     spare_28_inv_0 26.6, spare_55_nor2 38.4, spare_27_aoi21 37.5
19     spare_6_nand2 53.1, spare_31_oai21 44.6
20     spare_34_inv_0 27.0, spare_31_nor2 42.9, spare_55_aoi21 38.2
21     spare_52_inv_0 11.6, spare_34_nor2 27.6, spare_28_aoi21 24.9
22     spare_28_inv_1 26.4, spare_27_nor2 37.7, spare_34_aoi21 27.5
23     spare_56_nand2 66.1, spare_29_oai21 64.8
=====  ======================================================================

5. Routing and frozen layout
============================

Only the touched nets were unwired and routed again, incrementally, on M2
to M6. The stage's report gives 154 edited nets and two neighbours routed
again (``_019628_``, 73.828 to 73.850 um, and ``_026525_``, 54.321 to
54.728 um), with 4,442.4 um of wire added. Detailed routing ended with no
violation, and no pin lacked access, so the stage's retry after such a
failure was not exercised (as in ECO 1). The cells stand as in the base:
the stage's own comparison found no cell added, removed, moved or
resized. The partition's wire length rose from 509,496 to 513,935 um.

The ``frozen`` check of ``sph_part_eco2`` and ``sph_part_eco2_900``
compared the ECO'd DEF with the base partition's routed DEF and passed 6 of
6 items at both grades: base layers, placement, clock tree, pins, pin
order and outline unchanged, with ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` of 0 and ``nets_rerouted`` of 156.

The abstract written from the ECO'd partition is byte for byte the base's.
``make eco2-part-lef-check`` compares outline, pins and obstructions and
passed (196.992 by 178.2 um, 465 pins of which none differs, 12 obstruction
shapes). ``make eco2-part-lef-selftest`` moves the first pin shape of the
view and the comparison fails as it must, on pin ``core_clk``.

6. Changed paths
================

The stage times the paths through every edited net and into
``u_test.h_next`` before and after the change, on the base's and the ECO'd
extraction, at SS for setup and FF for hold, at both grades, as sign-off
times its functional mode. The worst slacks are listed below in ps. The
router's timing reads these paths slower than the sign-off's and the flat
check's.

==========================================  ==================  ==================
Paths, check, corner                        800 MHz             900 MHz
==========================================  ==================  ==================
Through edited nets, setup at SS            +190.3 to +150.9    +51.3 to +11.9
Into ``u_test.h_next``, setup at SS         +190.3 to +150.9    +51.3 to +11.9
Through keep, setup at SS (after)           +231.0              +92.0
Through edited nets, hold at FF             +18.6 to +29.2      +18.6 to +29.2
Into ``u_test.h_next``, hold at FF          +45.2 to +45.5      +45.2 to +45.5
Through keep, hold at FF (after)            +115.0              +115.0
==========================================  ==================  ==================

The worst setup path runs from ``u_test.work_h[22]`` through h's exponent
flag, both compares and the final select into ``u_test.h_next[12]``, before
and after. It is 39.4 ps slower after the change, because the gates that
read h/2 and the exponent flag load those nets of the compares' path. The
flat check of both levels at 900 MHz (section 8) finds the same path as the
subsystem's worst, +18.4 ps in all four partitions, where the worst before
the change was +18.6 ps on another path.

7. Equivalence
==============

``make eco2-part-equiv`` proved the ECO'd partition's netlist equal to the
second copy's partition RTL and its synthesis, with scan held off and the
scan outputs left out: equivalent. The sign-off's own ``equiv`` check of
``sph_part_eco2`` proved all 19,350 registers' next states, 195 outputs and
821 macro inputs equal to the patched synthesis, and its ``rtl`` check
found no difference from the patched RTL in 64 random runs. As a check on a
bad input, the same proof of the base partition's netlist against the
patched RTL did not pass: it ended inconclusive, with no relation found
between the registers.

8. Sign-off
===========

Run ``eco2-record`` is the first whole sign-off of the four configurations,
``signoff run --record -j 6``, the partitions two at a time and then the
tops two at a time, on the build of run ``release-f031597`` with ECO 2's
steps of commit 1ba9137 and the patch as committed in b743337. It wrote
their figures to ``runs/signoff.csv``. The own checks of the release ran on
the same build with the ECO'd partition's files (``CHECK_PART_BUILD``). The
results are listed below.

==================================  ================================================================
Configuration or check              Result
==================================  ================================================================
``sph_part_eco2``                   SIGNOFF PASS, 29 passed; setup +165.3 ps at SS, hold +8.9 ps
                                    at FF, 78,638 endpoints; ``frozen`` 6 of 6
``sph_part_eco2_900``               SIGNOFF PASS, 29 passed; setup +26.3 ps, hold +8.9 ps
``sph_top_eco2``                    SIGNOFF PASS, 30 passed; setup +177.7 ps, hold +9.3 ps;
                                    ``levels`` on the ECO'd partition's report; ``frozen`` 6 of 6
                                    against the base top, 6 nets rerouted (ECO 1's)
``sph_top_eco2_900``                SIGNOFF PASS, 30 passed; setup +38.7 ps, hold +9.3 ps
Flat timing, 800 MHz                func and shift at SS and FF: setup +157.4 ps, hold +8.5 ps,
                                    83,935 of 83,935 sinks timed
Flat timing, 900 MHz                setup +18.4 ps (``u_test.work_h[22]`` to ``h_next[12]`` in
                                    every partition), hold +8.5 ps, 83,935 of 83,935 sinks
Skew across both levels             55.8 ps at SS, 36.3 ps at FF (base 55.1 and 36.0 ps)
Port budgets, four placements       every group met at both grades; ``scan_out`` of nw and ne
                                    outside its 900 MHz budget as in release 1.2
IR drop summed, VDD                 0.882% (800 MHz), 0.990% (900 MHz)
SLVT share                          18.83% partition, 18.74% overall
Scan shift, reset, latency          2 partition and 8 top chains shift; no unknown control
                                    output; ingress 3 and egress 10 cycles on the copy's cases
==================================  ================================================================

The ECO changes no cell, so the partition's SLVT share and leakage are the
base's. The workload power at TT rose from 38.622 to 38.623 mW in the
partition (run ``eco2-record``), by the activity of the new nets, and the
subsystem's to 160.294 mW at 800 MHz and 179.804 mW at 900 MHz. Power, IR
drop and every figure on an SRAM path rest on the SRAMs' typical-only views
and are estimates. Mutants and coverage are those of the run record "ECO 2
function runs", section 5: the same seven survivors as before, and both arms
of the new select covered.

9. Failed on the way
====================

Eight forms of the patch came before the one above, each run as the whole
stage on the same base. Every one loaded the new fallback in the stage's
2,048 random states; they differed in timing. The slacks below are the
router's, at SS, through the changed paths.

==============================================  ==========  ==========  ==================================================
Form                                            800 MHz     900 MHz     Cause
==============================================  ==========  ==========  ==================================================
Flags of 2h (saturation, zero) changed where    -200.0 ps   -339.0 ps   the change reached the compares through 2h, and
2h is made, and a select on each exponent bit                           keep, one NAND2x1 on 17 loads, took 229 ps
Select on each bit's 2h outside the compares,   +29.5 ps    -109.5 ps   keep drove 17 buffers across 60 um, 347 ps with
keep wired to every group's buffer                                      a 757 ps slew
The same, keep in two levels                    +119.8 ps   -19.2 ps    gates far from the h/2 net ``_032539_`` and the
                                                                        exponent flag slowed the compares' path by 38 ps
Inverters next to each h/2 driver as taps       +99.4 ps    -39.6 ps    no spare stood near most drivers, so the taps
                                                                        added long wires of their own
Readers of h/2 next to its drivers              +120.5 ps   -18.5 ps    the three made bits of h/2 loaded the exponent
                                                                        flag from 27 um
The same, the flag read through a buffer        +138.5 ps   -0.5 ps     h/2 bit 19 (``_032572_``) was read from 69 um
Sign and exponent bits first                    +123.1 ps   -15.9 ps    the fraction bits' h/2 lay on the deep path too
A tap where no reader stands within 12 um       not timed   not timed   no free buffer was left within 90 um
Bits in the order of their h/2's slack (kept)   +150.9 ps   +11.9 ps
==============================================  ==========  ==========  ==================================================

The first run of the per-bit select stopped before timing, with no free
NAND2 within 60 um. It had taken the inverters that make one polarity of 2h
from the other for loads of the select, and found 41 points where there are
24.

10. Not checked and weaknesses
==============================

* The buffer of the exponent flag, ``spare_43_buf``, stands 66.4 um from
  the flag's driver, because the copies of keep had taken the nearer buffers
  first. Its wire loads the flag's net, which lies on the worst path.
* The router's timing reads the changed paths slower than the flat check
  (+11.9 against +18.4 ps at 900 MHz). The sign-off's own extraction and
  timing put the partition's worst setup at 900 MHz on another path, at
  +26.3 ps as in the base, so they read the changed paths with more margin
  than either.
* The stage's retry after a pin-access failure was not exercised, as in
  ECO 1.
* The equivalence proof of the base netlist against the patched RTL, run as
  a bad input, ended inconclusive rather than with a counterexample.
* While the partition's recording runs were reading it, the second copy of
  the sources was removed and made again once, in 25 s, by a bad-input run
  of ``eco2-source``, which now builds the copy aside and swaps it in. Both
  runs passed; the release runs repeat them on a fresh clone.
* DRC runs on the sign-off command's sample of windows, the SRAMs are black
  boxes in the GDS, and one extraction serves both SPEF corners, as for the
  base.
