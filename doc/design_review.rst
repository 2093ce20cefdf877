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

The findings are listed below. The status is "open" where the test or run
that covers a finding has not been run yet.

+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| ID     | Failing case                                   | Severity  | Fix                                            | Covered by                     | Status  |
+========+================================================+===========+================================================+================================+=========+
| DR-1   | FOLD = 2 and a batch of 32 x 256 in which one  | critical  | Unconverged particles are queued and swept     | testbench runs workload        | open    |
|        | particle misses tolerance. Sweeping its whole  |           | again after the batch's first sweeps, packed   | (FIGURE pair_rate_pct at least |         |
|        | group of eight again leaves seven contexts     |           | into groups of up to eight. The next group     | 98) and repeat_limit           |         |
|        | idle, so the batch takes 20,480 cycles for     |           | starts while the previous one drains. The      |                                |         |
|        | 8,448 pairs, 82.5% of the peak against the 98% |           | accumulator loop is 2 cycles, at most FOLD, so |                                |         |
|        | goal. A drain after every sweep costs about 1% |           | short groups run at the full pair rate.        |                                |         |
|        | more.                                          |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-2   | A registered ready on the result port. In      | critical  | Request and grant. The partition raises        | testbench runs all-release and | open    |
|        | cycle 0 result R0 transfers and the partition  |           | res_req, the spine grants at most one          | backpressure, and the          |         |
|        | loads R1. In cycle 1 the arbiter serves        |           | partition every second cycle and only with     | project's latency script       |         |
|        | another partition and ready falls, but the     |           | room in the equation-of-state unit and the     |                                |         |
|        | partition still sees the old ready, counts R1  |           | egress, and the result follows exactly two     |                                |         |
|        | as sent and loads R2, so R1 is lost. The       |           | cycles after the grant. Waiting results stay   |                                |         |
|        | fourth result of a burst also leaves the       |           | in the partition's result buffer.              |                                |         |
|        | egress at cycle 16, against 12.                |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-3   | Head-of-line blocking. SW gets 256 j records a | major     | The chip scheduler holds two bank credits per  | testbench run workload, with   | open    |
|        | batch and the other partitions 240. With one   |           | partition and sends a batch only against a     | unequal batch sizes            |         |
|        | batch of slack every round takes SW's batch    |           | credit, and each batch-end result returns one. |                                |         |
|        | time, and the mean rate falls to 95.3%, or to  |           | The blocking that remains without credits is   |                                |         |
|        | 62.5% with 128 j records for the others.       |           | stated as a limitation.                        |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-4   | Configuration applied in the middle of a       | critical  | A configuration packet is a barrier. The spine | testbench run barrier, alone   | open    |
|        | batch. Each partition runs batch n with n+1    |           | holds it until every earlier batch has         | and with ingress gaps and      |         |
|        | loaded when a packet with a new gamma and      |           | returned its batch-end result and the return   | egress stalls                  |         |
|        | kernel arrives. Partitions take it up at       |           | path is empty, then applies it in the spine    |                                |         |
|        | different times, and the spine's gamma changes |           | and all four partitions. The pass travels with |                                |         |
|        | thousands of cycles before batch n's last      |           | each batch in its command record.              |                                |         |
|        | results pass the equation of state. The        |           |                                                |                                |         |
|        | outcome depends on timing, so no model can     |           |                                                |                                |         |
|        | match it.                                      |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-5   | Reset staging. ing_ready is reset by the       | critical  | Every handshake output register takes its      | testbench runs reset_mid,      | open    |
|        | spine's first reset stage, so it is still high |           | reset one stage earlier than the logic behind  | reset_pulse and reset_beats,   |         |
|        | in the cycle after reset is sampled and a beat |           | it, and the spine's internal reset is          | each with an access in the     |         |
|        | is accepted as the capture register clears.    |           | stretched over the partitions' reset pipeline. | first cycle after the reset    |         |
|        | After a one-cycle pulse the spine restarts two |           | Egress beats carry a beat bit, and the         |                                |         |
|        | cycles before the partitions reset and takes   |           | receiver discards a first beat that no second  |                                |         |
|        | their stale results. A reset between two       |           | beat follows.                                  |                                |         |
|        | egress beats leaves an orphan first beat at    |           |                                                |                                |         |
|        | the router.                                    |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-6   | A pair inside j's support but outside i's.     | major     | In the force pass the kernel unit evaluates F  | testbench run edge (h_i and    | open    |
|        | With h_i = 1.0, h_j = 1.5 and r = 2.2, q_i^2 = |           | at h_i and at h_j, and the combiner uses their | h_j on either side of the      |         |
|        | 4.84 gives i no force from j while q_j^2 =     |           | mean gradient. A pair is masked to zero only   | support), and the model's      |         |
|        | 2.15 gives j a force from i. Action and        |           | when it is outside both supports, and 1/h_j^2  | momentum conservation test     |         |
|        | reaction differ for almost every pair once h   |           | is formed once per j record.                   |                                |         |
|        | varies.                                        |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-7   | Division by zero. An isolated particle with    | major     | Each update is bounded to h/2 <= h' <= 2h, and | testbench runs edge (isolated  | open    |
|        | only its self pair has N = 32/3 for every h    |           | h' = 2h when N = 0 or dN/dh <= 0. Every format | particle, u = 0, self pairs)   |         |
|        | and dN/dh = 0, so the Newton step is infinite. |           | saturates and flushes, so no unit produces an  | and repeat_limit, and the      |         |
|        | u = 0 gives an infinite reciprocal square root |           | infinity or a NaN. The equation of state       | model's tests of the update    |         |
|        | and 0 x inf = NaN, which a re-streamed j       |           | returns exact zeros for u = 0 and a flag for   | bounds                         |         |
|        | record spreads into every sum of a batch.      |           | rho = 0.                                       |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-8   | Clock gates. A configuration register behind a | major     | Every gate's enable includes its group's       | testbench run reset_mid        | open    |
|        | gate enabled only by its write strobe is never |           | reset, and valid bits are never gated. The     | (configuration written before  |         |
|        | clocked during reset and keeps its old value.  |           | flow's SDC leaves scan_en free so shift paths  | the reset), the scan shift     |         |
|        | In the shift mode an ICG with its test enable  |           | get hold repair, and the shift timing checks   | simulation through every       |         |
|        | held at 1 passes no edge in the timer, so      |           | that every register is timed.                  | chain, and shift-mode flat     |         |
|        | gated registers go untimed and hold misses of  |           |                                                | timing with its register count |         |
|        | about 20 ps from QN to SI appear only at       |           |                                                |                                |         |
|        | sign-off.                                      |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-9   | The trunk's busiest cut. With the arbiter at   | major     | The res pins are grouped on the port edge and  | the first top-level global     | open    |
|        | the trunk's south end, about 1,060 wires cross |           | the arbiter stands at the height of the south  | route, with its congestion map |         |
|        | the cut above the foot (ingress 263, four      |           | pair's result pins, so one result bus runs     | read at each cut               |         |
|        | result buses 776, controls), against about 740 |           | below it. The cuts carry about 490 wires at    |                                |         |
|        | usable tracks on M5 and M7, so about 320 must  |           | the bottom and 680 above the arbiter, and      |                                |         |
|        | use M3 where the spine's densest logic stands. |           | every cut is counted.                          |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-10  | The top's grid misses one row of partitions.   | major     | Vertical M7 straps over the partitions cross   | sign-off grid and IR checks at | open    |
|        | M6 and M8 both run east to west, and the north |           | every M6 supply pin, and the rows are placed   | both levels, and the project's |         |
|        | row stands 32.5 M6 strap pitches above the     |           | on one strap pitch. The partition's drop is    | script that adds both levels'  |         |
|        | south row, so an M8 strap on the south row's   |           | judged with its feeds where the M7 straps      | drops                          |         |
|        | VDD straps misses the north row's by half a    |           | cross its pins.                                |                                |         |
|        | pitch and that row gets no supply join.        |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| DR-11  | FOLD chosen on synthesized cells while the     | major     | FOLD is set on the placed count, with the hold | the cell-count records of the  | open    |
|        | target counts placed cells. About 5 hold       |           | and tree cells that the first clock-tree run   | first placed and first         |         |
|        | buffers for each of 816 SRAM inputs a          |           | measures. The bank channels are sized for the  | clock-tree runs                |         |
|        | partition, 0.28 per flip-flop and 8 to 24%     |           | hold buffers.                                  |                                |         |
|        | growth in the tree and repair add about 28,000 |           |                                                |                                |         |
|        | cells, so a design that synthesizes to 122,000 |           |                                                |                                |         |
|        | places at about 150,000, and the choice        |           |                                                |                                |         |
|        | between FOLD 2 and 3 can flip late.            |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+

Three minor corrections from the budget pass were applied to the plan. The
clock tap stands at the centre of the plain channel between the partition
rows, not at the die's mid-height, so the four branches are equal. Partition
pins are on M4 and each placement snaps to the top's tracks. The partition
height is a whole number of rows (134.46 um). The project's floorplan check
covers them, and it has not been run yet.

3. Findings of the second review
================================

A second review read the plan and the requirements, and nothing was run by it.
It found the four cases below. Their fixes change the architecture, and they
stand in the specification.

+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| ID     | Failing case                                   | Severity  | Fix                                            | Covered by                     | Status  |
+========+================================================+===========+================================================+================================+=========+
| SR-1   | North and south results collide. The north     | critical  | The grant and result paths have equal latency  | testbench run all-release, and | open    |
|        | pair's grant and result pass one trunk station |           | for all four partitions, because the south     | the project's latency script   |         |
|        | each way, so a north result takes two cycles   |           | pair gets registers that match the north       |                                |         |
|        | longer from its grant to the arbiter than a    |           | pair's station. Results reach the arbiter in   |                                |         |
|        | south result. With a north grant in cycle t    |           | grant order and at least two cycles apart.     |                                |         |
|        | and a south grant in cycle t+2, both results   |           |                                                |                                |         |
|        | reach the arbiter in the same cycle and one is |           |                                                |                                |         |
|        | lost.                                          |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| SR-2   | A configuration packet inside an open batch    | critical  | The held configuration lets the records of     | testbench run barrier_open     | open    |
|        | hangs the subsystem. It arrives after a        |           | open batches pass and stalls only the next     |                                |         |
|        | partition's command and i records but before   |           | command. A batch is open from its command to   |                                |         |
|        | its j records. The barrier waits for that      |           | its record marked last.                        |                                |         |
|        | batch's batch-end result, and the batch waits  |           |                                                |                                |         |
|        | for j records that stand behind the held       |           |                                                |                                |         |
|        | packet.                                        |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| SR-3   | Results leave out of particle order with       | major     | Every result header carries the 5-bit index of | testbench runs basic and       | open    |
|        | nothing to identify them. Repeat sweeps finish |           | its i record in the batch. Results of one      | repeat_limit, which match      |         |
|        | particles in an order that depends on their h  |           | batch leave in any order, the last one carries | every result by partition,     |         |
|        | iterations, so the receiver cannot tell which  |           | batch end, and batches of one partition stay   | batch and index                |         |
|        | i particle a result belongs to.                |           | in order.                                      |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+
| SR-4   | One repeated particle per batch takes          | major     | The accumulator loop is 2 cycles, at most      | testbench runs workload        | open    |
|        | throughput below 98%. With an accumulator loop |           | FOLD, so a one-particle group runs at the full | (FIGURE pair_rate_pct at least |         |
|        | of up to 8 cycles, a one-particle repeat group |           | pair rate and no context needs to be split.    | 98) and repeat_limit           |         |
|        | at FOLD = 2 touches its context every 8        |           |                                                |                                |         |
|        | cycles, not every 2. A batch of 32 x 256 then  |           |                                                |                                |         |
|        | takes 16,384 + 2,048 cycles for 8,448 pairs,   |           |                                                |                                |         |
|        | 91.7% of the peak.                             |           |                                                |                                |         |
+--------+------------------------------------------------+-----------+------------------------------------------------+--------------------------------+---------+

4. Runs
=======

The testbench runs named above are those of the top testbench's run list, and
they are described below. None of them has been run on the RTL yet.

================  ================================================================
Run               Traffic
================  ================================================================
basic             a few batches of both passes on every partition
workload          sustained traffic with unequal batches, partly filled groups and
                  a stated first-sweep miss fraction, which prints the pair rate
backpressure      basic traffic with random ingress gaps and egress stalls
all-release       basic traffic with the egress blocked, so that all four
                  partitions hold results and release them together
barrier           a configuration change between batches in mid-traffic
barrier_open      a configuration record inside an open batch
repeat_limit      h iterations that reach the fourth repeat without converging
edge              an isolated particle, u = 0, self pairs, and pairs with h_i and
                  h_j on either side of the support
reset_mid         a reset of 8 cycles in mid-traffic, then traffic from the first
                  cycle after it
reset_pulse       a reset of one cycle in mid-traffic
reset_beats       a reset that falls between the two beats of an egress result
================  ================================================================
