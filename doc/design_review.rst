=========================
Retezat-SPH Design Review
=========================

1. Review
=========

The architecture plan was reviewed before any design work, in three
independent passes that read only the requirements and the plan. Each pass
looked for one kind of fault across the whole design (ordinary operation,
limits and mode changes, and the budgets), worked concrete cases through the
plan and recomputed its budgets. Every finding was checked against the plan,
and the plan was fixed. The specification carries the fixes.

2. Findings of the first review
===============================

The findings are listed below with the runs that cover them, all of which passed. The status is
"passed" where every named run has run and passed on the current design,
"partly run" where some have, and "open" where none has. The testbench runs are
those of section 5, and they passed on the RTL of commit 616b106 at
FOLD = 4.

+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ID     | Failing case                                   | Severity  | Fix                                            | Covered by                         | Status     |
+========+================================================+===========+================================================+====================================+============+
| DR-1   | FOLD = 2 and a batch of 32 x 256 in which one  | critical  | Unconverged particles join a repeat queue and  | testbench runs workload (pair rate | passed     |
|        | particle misses tolerance. Sweeping its whole  |           | are swept again in groups of up to eight, each | 99.55, at least 99.44 in every     |            |
|        | group of eight again leaves seven contexts     |           | formed as soon as the group before it has      | partition) and repeat_limit        |            |
|        | idle, so the batch takes 20,480 cycles for     |           | started. The next group starts while the       |                                    |            |
|        | 8,448 pairs, 82.5% of the peak against the 98% |           | previous one drains. The accumulator loop is 2 |                                    |            |
|        | goal. A drain after every sweep costs about 1% |           | cycles, at most FOLD, so short groups run at   |                                    |            |
|        | more.                                          |           | the full pair rate.                            |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-2   | A registered ready on the result port. In      | critical  | Request and grant. The partition raises        | testbench runs backpressure and    | passed     |
|        | cycle 0 result R0 transfers and the partition  |           | res_req, the spine grants at most one          | all-release, and the project's     |            |
|        | loads R1. In cycle 1 the arbiter serves        |           | partition every second cycle and only while    | latency check (egress 10 cycles)   |            |
|        | another partition and ready falls, but the     |           | the four-result egress buffer has room, and    |                                    |            |
|        | partition still sees the old ready, counts R1  |           | the result follows exactly two cycles after    |                                    |            |
|        | as sent and loads R2, so R1 is lost. The       |           | the grant. Waiting results stay in the         |                                    |            |
|        | fourth result of a burst also leaves the       |           | partition's result buffer.                     |                                    |            |
|        | egress at cycle 16, against 12.                |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-3   | Head-of-line blocking. SW gets 256 j records a | major     | The chip scheduler holds two bank credits per  | testbench run workload, with       | passed     |
|        | batch and the other partitions 240. With one   |           | partition and sends a batch only against a     | unequal batch sizes and batches    |            |
|        | batch of slack every round takes SW's batch    |           | credit, and each batch-end result returns one. | that wait for a free bank          |            |
|        | time, and the mean rate falls to 95.3%, or to  |           | The blocking that remains without credits is   |                                    |            |
|        | 62.5% with 128 j records for the others.       |           | stated as a limitation.                        |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-4   | Configuration applied in the middle of a       | critical  | A configuration record is a barrier. It waits  | testbench run barrier, alone and   | passed     |
|        | batch. Each partition runs batch n with n+1    |           | in the spine's pending store until every       | with ingress gaps and egress       |            |
|        | loaded when a packet with a new gamma and      |           | earlier batch has returned its batch-end       | stalls                             |            |
|        | kernel arrives. Partitions take it up at       |           | result and the return path is empty, and is    |                                    |            |
|        | different times, and the spine's gamma changes |           | then applied in the spine and all four         |                                    |            |
|        | thousands of cycles before batch n's last      |           | partitions. The pass travels with each batch   |                                    |            |
|        | results pass the equation of state. The        |           | in its command record.                         |                                    |            |
|        | outcome depends on timing, so no model can     |           |                                                |                                    |            |
|        | match it.                                      |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-5   | Reset staging. ing_ready is reset by the       | critical  | Every handshake output register takes its      | testbench runs reset_mid,          | passed     |
|        | spine's first reset stage, so it is still high |           | reset one stage earlier than the logic behind  | reset_pulse and reset_beats, each  |            |
|        | in the cycle after reset is sampled and a beat |           | it, and the spine's internal reset is          | with an access in the first cycle  |            |
|        | is accepted as the capture register clears.    |           | stretched over the partitions' reset pipeline. | after the reset, the spine         |            |
|        | After a one-cycle pulse the spine restarts two |           | Egress beats carry a beat bit, and the         | testbench's reset release and the  |            |
|        | cycles before the partitions reset and takes   |           | receiver discards a first beat that no second  | four-state reset check             |            |
|        | their stale results. A reset between two       |           | beat follows.                                  |                                    |            |
|        | egress beats leaves an orphan first beat at    |           |                                                |                                    |            |
|        | the router.                                    |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-6   | A pair inside j's support but outside i's.     | major     | In the force pass the kernel unit evaluates F  | testbench run edge (h_i and h_j on | passed     |
|        | With h_i = 1.0, h_j = 1.5 and r = 2.2, q_i^2 = |           | at h_i and at h_j, and the combiner uses their | either side of the support), and   |            |
|        | 4.84 gives i no force from j while q_j^2 =     |           | mean gradient. A pair is masked to zero only   | the model's momentum conservation  |            |
|        | 2.15 gives j a force from i. Action and        |           | when it is outside both supports, and 1/h_j^2  | test                               |            |
|        | reaction differ for almost every pair once h   |           | is formed once per j record.                   |                                    |            |
|        | varies.                                        |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-7   | Division by zero. An isolated particle with    | major     | Each update is bounded to h/2 <= h' <= 2h, and | testbench runs edge (isolated      | passed     |
|        | only its self pair has N = 32/3 for every h    |           | h' = 2h when N = 0 or dN/dh <= 0. Every format | particle, u = 0, self pairs) and   |            |
|        | and dN/dh = 0, so the Newton step is infinite. |           | saturates and flushes, so no unit produces an  | repeat_limit, and the model's      |            |
|        | u = 0 gives an infinite reciprocal square root |           | infinity or a NaN. The equation of state       | tests of the update bounds         |            |
|        | and 0 x inf = NaN, which a re-streamed j       |           | returns exact zeros for u = 0 and a flag for   |                                    |            |
|        | record spreads into every sum of a batch.      |           | rho = 0.                                       |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-8   | Clock gates. A configuration register behind a | major     | Every gate's enable includes its group's       | testbench run reset_mid            | passed     |
|        | gate enabled only by its write strobe is never |           | reset, and valid bits are never gated. The     | (configuration written before the  |            |
|        | clocked during reset and keeps its old value.  |           | flow's SDC leaves scan_en free so shift paths  | reset), the scan shift check       |            |
|        | In the shift mode an ICG with its test enable  |           | get hold repair, and the shift timing checks   | through every chain, and           |            |
|        | held at 1 passes no edge in the timer, so      |           | that every register is timed.                  | shift-mode flat timing with its    |            |
|        | gated registers go untimed and hold misses of  |           |                                                | register count                     |            |
|        | about 20 ps from QN to SI appear only at       |           |                                                |                                    |            |
|        | sign-off.                                      |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-9   | The trunk's busiest cut. With the arbiter at   | major     | The res pins are grouped on the port edge and  | the top-level global route of run  | passed     |
|        | the trunk's south end, about 1,060 wires cross |           | the arbiter stands at the height of the south  | top-route-4281e4d, with its        |            |
|        | the cut above the foot (ingress 263, four      |           | pair's result pins, so one result bus runs     | routed load counted at each cut    |            |
|        | result buses 776, controls), against about 740 |           | below it. The cuts carry about 440 bus wires   |                                    |            |
|        | usable tracks on M5 and M7, so about 320 must  |           | at the bottom and 580 above the arbiter, and   |                                    |            |
|        | use M3 where the spine's densest logic stands. |           | every cut is counted.                          |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-10  | The top's grid misses one row of partitions.   | major     | Vertical M7 straps over the partitions cross   | sign-off grid and IR checks at     | passed     |
|        | M6 and M8 both run east to west, and the north |           | every M6 supply pin, and the rows are placed   | both levels, and the project's IR  |            |
|        | row stands 32.5 M6 strap pitches above the     |           | on one strap pitch. The partition's drop is    | sum of both levels' drops          |            |
|        | south row, so an M8 strap on the south row's   |           | judged with its feeds where the M7 straps      |                                    |            |
|        | VDD straps misses the north row's by half a    |           | cross its pins.                                |                                    |            |
|        | pitch and that row gets no supply join.        |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| DR-11  | FOLD chosen on synthesized cells while the     | major     | FOLD is set on the placed count, with the      | the record of the fold choice,     | passed     |
|        | target counts placed cells. About 5 hold       |           | growth that the first clock-tree run measures. | with the growth and hold buffers   |            |
|        | buffers for each of 816 SRAM inputs a          |           | The bank channels are sized for the hold       | of run part-cts-0662db4, and the   |            |
|        | partition, 0.28 per flip-flop and 8 to 24%     |           | buffers.                                       | routed partition of run            |            |
|        | growth in the tree and repair add about 28,000 |           |                                                | part-route-316e84d                 |            |
|        | cells, so a design that synthesizes to 122,000 |           |                                                |                                    |            |
|        | places at about 150,000, and the choice        |           |                                                |                                    |            |
|        | between FOLD 2 and 3 can flip late.            |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+

DR-8 passed on the routed netlists of runs ``part-route-316e84d`` and
``top-route-4281e4d``. The scan shift passed through every chain of both
levels, and flat timing in the ``shift`` mode timed all 83,660 clock sinks,
because the check holds only the scan cells' ``SE`` pins in that mode
(Retezat-SPH Checks, sections 2.6 and 5.4). DR-9's global route of run
``top-route-4281e4d`` had no overflow, and its busiest cut, at the channel,
carries 1,086 nets against 3,241 free tracks on M3, M5 and M7. DR-10 passed
the sign-off grid and drop checks at both levels, with static drops of
0.233% in the partition and 0.591% at the top, the partitions' power included
(whole sign-off runs of RTL 616b106), and the project's IR sum of 0.824% on
the worse rail. DR-11's choice of FOLD = 4 stands in the
run record "Choice of the datapath fold". At that fold the routed partition
grew by a factor of 1.251 from synthesis, with 9,982 hold buffers over all
repair passes (Retezat-SPH Specification, section 14.4). The subsystem routes
at 330,564 cells, 2.7 times the first estimate of 122,000, and the planned
size is corrected to 333,000 routed cells, derived from the frozen netlists in
the same section.

Three minor corrections from the budget pass were applied to the plan. The
clock tap stands at the centre of the plain channel between the partition
rows, not at the die's mid-height, so the four branches are equal. Partition
pins are on M4 and each placement snaps to the top's tracks. The partition
height is a whole number of rows (660 rows in the frozen outline). The
partition's floorplan check passes on every CI run, and the top's floorplan
places the rows on a grid of whole rows and M4 tracks. The top's clock tree
step places the tap at the channel centre, as in runs ``top-route-64113c7``
and ``top-route-4281e4d``.

3. Findings of the second review
================================

A second review read the plan and the requirements, and nothing was run by it.
It found the four cases below. Their fixes change the architecture, and they
stand in the specification.

+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ID     | Failing case                                   | Severity  | Fix                                            | Covered by                         | Status     |
+========+================================================+===========+================================================+====================================+============+
| SR-1   | North and south results collide. The north     | critical  | The grant and result paths have equal latency  | testbench run all-release, the     | passed     |
|        | pair's grant and result pass one trunk station |           | for all four partitions, because the south     | project's latency check and the    |            |
|        | each way, so a north result takes two cycles   |           | pair gets registers that match the north       | spine testbench's grant-to-arrival |            |
|        | longer from its grant to the arbiter than a    |           | pair's station. Results reach the arbiter in   | figure                             |            |
|        | south result. With a north grant in cycle t    |           | grant order and at least two cycles apart.     |                                    |            |
|        | and a south grant in cycle t+2, both results   |           |                                                |                                    |            |
|        | reach the arbiter in the same cycle and one is |           |                                                |                                    |            |
|        | lost.                                          |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| SR-2   | A configuration packet inside an open batch    | critical  | Configuration records wait in a pending store  | testbench run barrier_open (nine   | passed     |
|        | hangs the subsystem. It arrives after a        |           | with one entry per address, so any number of   | configuration records inside two   |            |
|        | partition's command and i records but before   |           | them can stand inside an open batch while its  | open batches) and the model's      |            |
|        | its j records. The barrier waits for that      |           | records pass. Only the next command stalls.    | open-batch test                    |            |
|        | batch's batch-end result, and the batch waits  |           | The sender must send the remaining records of  |                                    |            |
|        | for j records that stand behind the held       |           | every open batch before the next command.      |                                    |            |
|        | packet.                                        |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| SR-3   | Results leave out of particle order with       | major     | Every result header carries the 5-bit index of | testbench runs basic and           | passed     |
|        | nothing to identify them. Repeat sweeps finish |           | its i record in the batch. Results of one      | repeat_limit, which match every    |            |
|        | particles in an order that depends on their h  |           | batch leave in any order, the last one carries | result by partition, batch and     |            |
|        | iterations, so the receiver cannot tell which  |           | batch end, and batches of one partition stay   | index                              |            |
|        | i particle a result belongs to.                |           | in order.                                      |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| SR-4   | One repeated particle per batch takes          | major     | The accumulator loop is 2 cycles, at most      | testbench runs workload (pair rate | passed     |
|        | throughput below 98%. With an accumulator loop |           | FOLD, so a one-particle group runs at the full | 99.55) and repeat_limit            |            |
|        | of up to 8 cycles, a one-particle repeat group |           | pair rate and no context needs to be split.    |                                    |            |
|        | at FOLD = 2 touches its context every 8        |           |                                                |                                    |            |
|        | cycles, not every 2. A batch of 32 x 256 then  |           |                                                |                                    |            |
|        | takes 16,384 + 2,048 cycles for 8,448 pairs,   |           |                                                |                                    |            |
|        | 91.7% of the peak.                             |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+

The first fix of SR-2 held one configuration record in the parse stage. The
testbench run barrier_open, which sends nine configuration records while two
batches are open, then hung behind the second record, because the open
batches' records stood behind it. The pending store replaced the single
register, and barrier_open passes.

4. Findings of the release 1.3 review
=====================================

The plan of release 1.3, spare cells in both levels and the equation-of-state
change of ECO 1 made in metal only, was reviewed in the same way. The
findings are listed below with the runs that cover them. Two minor points
were applied as well. The Interface has no row of its own for bit 180, so
ECO 1's rule stands in its egress section. The router does the ECO unless it
is seen to fail, and another tool stands in only then. The review also found
that no locked case holds a negative density (the edge case has two +0
densities), and that the rule is defined for every encoding.

+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ID     | Failing case                                   | Severity  | Fix                                            | Covered by                         | Status     |
+========+================================================+===========+================================================+====================================+============+
| ECO-1  | A spare flip-flop with its clock and D tied    | serious   | Each spare flip-flop is a scan cell on the     | the base's sign-off at both grades | passed     |
|        | and off the chains fails the floorplan check   |           | clock net before the tree is built, so the     | and its own checks (scan shift,    |            |
|        | (a flip-flop that is not a scan cell), the     |           | tree clocks it from its nearest leaf, and the  | skew, flat timing) in run          |            |
|        | scan shift check, and the skew and flat-timing |           | stitch takes it into the local chain. D is     | signoff-0da8922                    |            |
|        | checks, which take every register clock pin    |           | tied low. It is held from repair except for    |                                    |            |
|        | and find one without an arrival. A tied clock  |           | the tree and the restitch.                     |                                    |            |
|        | could not be used later either, because the    |           |                                                |                                    |            |
|        | frozen table keeps the clock tree.             |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ECO-2  | The plan edited the RTL in place and rebuilt   | serious   | rtl/, the model and the tests stay at the      | make signoff signing off the base  | passed     |
|        | the base from the history. A clone without the |           | base. The change is one patch in eco/, which   | and the ECO'd top in one run,      |            |
|        | base commit cannot rebuild the base, and the   |           | make applies to a copy under build/. The       | signoff-0da8922                    |            |
|        | main configurations would no longer sign off   |           | configurations sph_top_eco1 and                |                                    |            |
|        | the base.                                      |           | sph_top_eco1_900 have locked limits equal to   |                                    |            |
|        |                                                |           | the top's, a frozen table and the ECO's goals. |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ECO-3  | The frozen table compares the ECO'd layout     | serious   | A digest of the base's placed components       | make base-digest-check in run      | passed     |
|        | with the base rebuilt in the same run, so a    |           | (name, master, place, orientation) is          | signoff-0da8922, and its self-test |            |
|        | layout step that moves one cell between the    |           | committed with its generator, and make         | on a moved, a resized and a        |            |
|        | signed-off base and a later rebuild goes       |           | compares the rebuilt base with it.             | flipped cell                       |            |
|        | unseen.                                        |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ECO-4  | The claim that the partition's GDS stays the   | serious   | The claim is dropped. The partition takes no   | the partition's sign-off at both   | passed     |
|        | same byte for byte cannot hold, because the    |           | ECO, and its layout is the base's by           | grades in run signoff-0da8922      |            |
|        | GDS writer stamps the write time.              |           | construction.                                  |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ECO-5  | The zero test drives bit 180 and the select    | serious   | The ECO stage searches the cone of all 97      | the ECO's equivalence proof, sign- | passed     |
|        | that zeroes bits [127:32], and synthesis may   |           | result registers for every net that depends on | off's equiv check, and the new     |            |
|        | split it. ORing the sign into the flag's net   |           | the exponent alone and enters other logic, and | case negative_rho at RTL and gate  |            |
|        | alone sets bit 180 but leaves P and pr         |           | adds the sign at each. The ECO'd netlist is    | level, in run signoff-0da8922      |            |
|        | negative, and equivalence fails on             |           | proved equal to the patched RTL before sign-   |                                    |            |
|        | out_data[127:32].                              |           | off.                                           |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+

Run ``release-f031597``, the same ``make signoff`` with every whole sign-off
run under the release bars, passed the same checks and tests on a fresh
clone of commit f031597.

5. Findings of the release 1.4 review
=====================================

The plan of release 1.4, the smoothing-length fallback of ECO 2 made in
metal only in the hardened partition, was reviewed against the sequencer's
RTL, model and cases and the records of ECO 1. The findings are listed below
with the runs that cover them. The minor points were applied as well: the
change is made on 2h where it enters each bit's select and never on the
compares' outputs, its paths are timed before and after at both grades,
err = +0 gives h/2 and h/2 of the smallest normal h is +0, the partition's
``[frozen]`` table holds no layer whole, the ECO'd tops wait for the ECO'd
partition's sign-off with no more than two partition sign-offs at once, and
a make target compares the abstract with the base's.

+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| ID     | Failing case                                   | Severity  | Fix                                            | Covered by                         | Status     |
+========+================================================+===========+================================================+====================================+============+
| P2-1   | The change alters a locked case. In ``edge``,  | serious   | The copy remakes ``edge`` and runs it by path  | ``make eco2-cases-check`` and      | passed     |
|        | partition se, batch 4, index 1 runs under a    |           | in place of the locked one. The cases check    | ``make eco2-edge-base``, and the   |            |
|        | target of zero and took a doubling fallback on |           | accepts exactly that one result and fails on   | bench of ``sph_part_eco2`` and     |            |
|        | its way back to its first h, so the patched    |           | any other difference, and the base RTL fails   | ``sph_top_eco2`` in run            |            |
|        | model releases it at h = 0.0625 and a byte for |           | the copy's ``edge`` on that result alone.      | ``eco2-record``                    |            |
|        | byte check of the locked cases fails.          |           |                                                |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| P2-2   | The bench takes twelve runs at most, and ECO   | serious   | The new case ``clump`` holds the traffic of    | the design and bench checks of     | passed     |
|        | 1's copy has twelve, so a thirteenth run for   |           | ``negative_rho`` first and runs in its place,  | the four ECO 2 configurations in   |            |
|        | the new case fails the design check of every   |           | with a flat-core group and a coincident clump  | run ``eco2-record``                |            |
|        | ECO 2 configuration.                           |           | in a partition as drawn and in a mirrored one. |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| P2-3   | Patching ECO 1's copy changes the RTL that     | serious   | A second copy is made from the base with both  | ``levels`` and ``rtl`` of the four | passed     |
|        | ``sph_top_eco1`` names beside the base         |           | patches, with the partition's design file and  | configurations in run              |            |
|        | partition's report, so ``levels`` fails. The   |           | its file lists rewritten, and ECO 1's copy is  | ``eco2-record``, and the own       |            |
|        | copy had no partition design file, so          |           | left alone. The ECO'd top reads the ECO'd      | checks' logs naming the ECO'd      |            |
|        | ``sph_part_eco2`` would judge the base RTL, and|           | partition's report, LEF, Liberty and GDS, and  | partition's files                  |            |
|        | the own checks read the base partition's       |           | every own check reads the ECO'd partition      |                                    |            |
|        | netlist, parasitics and views.                 |           | through ``CHECK_PART_BUILD``.                  |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+
| P2-4   | The rule does not converge the case that       | serious   | The specification states the outcome of each   | case ``clump`` on the base, ECO 1  | passed     |
|        | motivated it. In an exactly coincident clump   |           | case. The new case holds both a coincident     | and patched RTL, and its table in  |            |
|        | every q^2 is 0 at any h, so N does not depend  |           | clump and a flat-core group, and the ECO       | the run record "ECO 2: direction   |            |
|        | on h, and the particle is halved four times    |           | record lists each result's repeats, flag and h | of the smoothing-length fallback"  |            |
|        | and released unconverged at h0/16.             |           | on the base and after the change.              |                                    |            |
+--------+------------------------------------------------+-----------+------------------------------------------------+------------------------------------+------------+

6. Runs
=======

The testbench runs named above are lines of the top testbench's run list of
commit 722d6fe, with the round-robin and workload-window checks and the edge
and reset cases of the testbench commit that followed the corrected plan of
sizes. They are listed below with the cycles of each run on the RTL of commit
616b106 at FOLD = 4, where all 12 lines passed in 11.6 s. The
latency check and the four-state reset check passed on the same RTL. The
model's 80 tests, the partition testbench's 13 runs and the spine testbench
last ran on the RTL of commit b5fb64c.

================  ====  =========  ================================================
Run               Line  Cycles     Traffic
================  ====  =========  ================================================
basic             1     1,097      a few batches of both passes on every partition
workload          2     69,320     sustained traffic with unequal batches, partly
                                   filled groups and a stated first-sweep miss
                                   fraction, which prints the pair rate
backpressure      3     1,163      basic traffic with random ingress gaps and
                                   egress stalls
barrier           4     3,805      a configuration change between batches, with
                                   ingress gaps and egress stalls
all-release       5     7,881      the reset case's traffic without a reset and
                                   with the egress blocked for 6,000 cycles, so
                                   that all four partitions fill their result
                                   buffers and release them together in
                                   round-robin order, with 30% egress stalls
barrier           6     3,754      a configuration change between batches in
                                   mid-traffic
barrier_open      7     2,536      configuration records inside open batches
repeat_limit      8     15,736     h iterations that reach the fourth repeat
                                   without converging
edge              9     7,881      an isolated particle, u = 0, self pairs,
                                   pairs with h_i and h_j on either side of the
                                   support, a saturated pressure, a density
                                   miss that cancels to one adder bit, a
                                   zero-tolerance configuration, an unpaired
                                   particle and a saturating force sum
reset_mid         10    2,462      a reset of 8 cycles in mid-traffic, then
                                   traffic from the first cycle after it
reset_pulse       11    2,412      a reset of one cycle in mid-traffic
reset_beats       12    2,418      a reset that falls between the two beats of an
                                   egress result
================  ====  =========  ================================================
