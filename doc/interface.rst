=====================
Retezat-SPH Interface
=====================

1. Design
=========

Retezat-SPH has two levels with ports of their own. The top ``sph_top`` meets
the network router on its south edge through a 256-bit ingress stream and a
128-bit egress stream. The partition ``sph_part`` meets the spine inside the
top through a record push port and a result port with request and grant.
Every port of both levels is synchronous to ``core_clk``. The record, result
and configuration layouts carried on these ports are defined in the
Retezat-SPH Specification, section 3, and the arithmetic in sections 4 to 6
of that document.

2. Ports
========

2.1 Top
-------

The ports of ``sph_top`` are listed below. The timing reference is the
functional-mode budget, counted from the mean clock arrival at the registers,
and is the same at 800 and 900 MHz. In the ``shift`` mode every port except
the clock has a 4.0 ns budget. Outputs are driven from flip-flops, and a reset
value of "not reset" means the output is meaningful only while its valid is
high.

===============  =====  =====  ===============  ==========  ===========================================
Port             Dir    Width  Timing           Reset       Meaning
===============  =====  =====  ===============  ==========  ===========================================
``core_clk``     in     1      1.25 / 1.111 ns  none        clock period at 800 / 900 MHz, 10 ns in the ``shift`` mode
``core_rst_n``   in     1      0.56 ns input    none        synchronous reset, active low
``ing_data``     in     256    0.56 ns input    none        ingress record
``ing_side``     in     5      0.56 ns input    none        {last, part[1:0], kind[1:0]}
``ing_valid``    in     1      0.56 ns input    none        ingress beat offered
``ing_ready``    out    1      0.50 ns output   0           ingress beat can be taken, from a flip-flop
``egr_data``     out    128    0.50 ns output   not reset   egress beat
``egr_side``     out    4      0.50 ns output   0           {part[1:0], kind, beat}
``egr_valid``    out    1      0.50 ns output   0           egress beat offered, from a flip-flop
``egr_ready``    in     1      0.56 ns input    none        egress beat can be taken
``scan_en``      in     1      0.56 ns input    none        scan shift enable, held 0 in the ``func`` mode
``scan_in``      in     8      0.56 ns input    none        scan chain inputs
``scan_out``     out    8      0.50 ns output   not reset   chain 2p+k ends in chain k of partition p, 0 in the RTL
===============  =====  =====  ===============  ==========  ===========================================

The ingress sideband is encoded as follows.

=============  ========  =================================================
Bits           Field     Values
=============  ========  =================================================
[1:0]          kind      0 j particle, 1 i particle, 2 configuration,
                         3 command
[3:2]          part      0 ``sw``, 1 ``nw``, 2 ``se``, 3 ``ne``, ignored for
                         a configuration record
[4]            last      set on the last j record of a batch, 0 on every
                         other record
=============  ========  =================================================

The egress sideband is encoded as follows.

=============  ========  =================================================
Bits           Field     Values
=============  ========  =================================================
[0]            beat      0 first beat, 1 second (last) beat
[1]            kind      0 density, 1 force
[3:2]          part      partition that computed the result
=============  ========  =================================================

2.2 Partition
-------------

The ports of ``sph_part`` are listed below. The timing column gives each
port's budget outside the partition at 800 and 900 MHz, counted from the mean
clock arrival at the partition's registers (Retezat-SPH Specification,
section 12.1). A budget is 56% of the functional period (700 or 623 ps),
except that ``res_valid`` and ``scan_out`` have 750 ps at both grades. The
budgets hold in both modes and in all four placements. Every functional input
goes straight into a flip-flop and every output comes straight from one, with
no logic between the pin and the flip-flop. The exception is ``scan_en``,
which drives the scan cells and the clock gates' test enables directly and is
static in the ``func`` mode.

===============  =====  =====  ======================  ==========  ===========================================
Port             Dir    Width  Timing                  Reset       Meaning
===============  =====  =====  ======================  ==========  ===========================================
``core_clk``     in     1      1.25 / 1.111 ns         none        clock period at 800 / 900 MHz
``core_rst_n``   in     1      700 / 623 ps input      none        the spine's station copy of the reset
``rec_data``     in     256    700 / 623 ps input      none        record
``rec_kind``     in     2      700 / 623 ps input      none        kind, encoded as ``ing_side[1:0]``
``rec_last``     in     1      700 / 623 ps input      none        last j record of a batch
``rec_valid``    in     1      700 / 623 ps input      none        record pushed, always taken
``rec_ready``    out    1      700 / 623 ps output     0           input buffer has room (section 4.2)
``res_data``     out    192    700 / 623 ps output     not reset   partition result
``res_valid``    out    1      750 / 750 ps output     0           result on ``res_data`` for one cycle
``res_req``      out    1      700 / 623 ps output     0           an ungranted result waits
``res_grant``    in     1      700 / 623 ps input      none        one-cycle grant
``scan_en``      in     1      700 / 623 ps input      none        scan shift enable, held 0 in the ``func`` mode
``scan_in``      in     2      700 / 623 ps input      none        scan chain inputs
``scan_out``     out    2      750 / 750 ps output     not reset   scan chain outputs, tied 0 in the RTL
===============  =====  =====  ======================  ==========  ===========================================

3. Reset
========

``core_rst_n`` is sampled at the rising edge of ``core_clk``. Let edge R be the
first edge at which the top's pin is sampled low, and edge H the first edge
after it at which the pin is sampled high again. Each partition's own
``core_rst_n`` input is the spine's station copy, which follows the pin by two
edges. For a partition, edge P is the first edge at which that input is
sampled low and edge Q the first at which it is sampled high again, so
P = R + 2 and Q = H + 2. Each handshake output takes its reset one register
stage earlier than the logic behind it, so it is already inactive in the first
cycle in which that logic is held in reset. A partition input must go straight
into a flip-flop, so the partition's handshake outputs fall one edge later than
the top's, counted from their own reset input. The behaviour of every
handshake port and of ``egr_side`` is given below. An output that changes
after edge X is sampled with its new value from edge X+1 on.

===============  =========================================  ===============================================
Port             During reset                               Leaving reset
===============  =========================================  ===============================================
``ing_ready``    low after edge R                           high after edge H+3, so the first beat can
                                                            transfer at edge H+4, for every pulse width
``egr_valid``    low after edge R                           low until a result reaches the egress
``egr_side``     0 after edge R+2                           0 until a result is offered
``rec_ready``    low after edge P+1                         high after edge Q+1, when the partition's
                                                            logic leaves reset
``res_req``      low after edge P+1                         low until a result is released
``res_valid``    low after edge P+1                         low until a grant is answered
===============  =========================================  ===============================================

A beat can still transfer at edge R, because ``ing_ready`` was high before it,
and the reset drops it. A reset drops every record and result in flight. It
returns every configuration register to its reset value, empties the spine's
pending configuration, clears the bank and i-store valid flags, and leaves the
SRAM contents as they were. A grant or record that reaches a partition while
it is in reset is ignored. Any pulse width works, including one cycle, since
the spine's internal reset is stretched over every cycle in which a partition
is entering or leaving reset. ``ing_ready`` therefore rises only after every
partition has left reset.

A reset can fall between the two beats of an egress result. The receiver then
holds a first beat (``egr_side[0]`` = 0) that no second beat follows. The
receiver must discard a first beat when the next beat it takes is another first
beat, or when the subsystem is reset before the second beat arrives. The value
of ``egr_side`` is free whenever ``egr_valid`` is low. Between edges R and R+2
it can show the second beat of a result whose first beat the reset dropped.
The testbench's first access after a reset may come in the first cycle after
``core_rst_n`` rises, and it must see no transfer until ``ing_ready`` is high.

The subsystem has one clock and one reset, so its reset is never partial. A
reset of the subsystem alone leaves the chip scheduler holding credits and
configuration that no longer match. The scheduler must restore two bank credits
per partition and send the configuration again before the first batch. A reset
of the router alone, which can cut a batch short, must be followed by a reset of
the subsystem, because an incomplete batch is never finished.

4. Protocols
============

4.1 Ingress
-----------

The ingress is a valid/ready stream. A beat transfers at a rising edge at which
``ing_valid`` and ``ing_ready`` are both high. ``ing_ready`` comes from a
flip-flop and does not depend on ``ing_valid`` in the same cycle. The sender may
raise ``ing_valid`` whenever it has a beat and must then hold the beat stable
until it transfers. The example below follows one beat for the south-west
partition, accepted in cycle 0, to the partition's port.

=====================  =====  =====  =====  =====
Signal                 0      1      2      3
=====================  =====  =====  =====  =====
``ing_valid``          1
``ing_ready``          1
capture register              B
parse register                       B
``rec_valid`` (sw)                          1
``rec_data`` (sw)                           B
=====================  =====  =====  =====  =====

A beat accepted at the pins in cycle 0 is at its partition's input port in
cycle 3, as the project's latency check measured (Retezat-SPH Specification,
section 13), and must be there by cycle 5. Stalls (a full partition buffer, a
command held behind pending configuration) add cycles in the spine, and the
limit applies to an unstalled path. Records keep their order per partition.
Records of different partitions may interleave in any order.

Out of reset, ``ing_ready`` stays high, so a beat transfers at every edge at
which ``ing_valid`` is high, until a beat waits in the parse stage for its
partition's room or for the barrier (section 6.4). The capture and skid
registers then take at most two more beats before ``ing_ready`` falls.

4.2 Partition input
-------------------

The spine pushes records to a partition. The data bus of a pair is shared, and
each partition has its own ``rec_valid``. A beat with ``rec_valid`` high is
always taken, so ``rec_ready`` is a room signal, not a handshake. The spine
forwards a beat only while its registered copy of the partition's ``rec_ready``
is high.

Let cycle t be the first cycle in which ``rec_ready`` is low at the port. The
spine acts on a registered copy of ``rec_ready``, so beats can still arrive in
cycles t and t+1, two at most, and no beat arrives from cycle t+2 until
``rec_ready`` has been high again. The partition's input buffer holds eight
entries, and ``rec_ready`` is high only while the buffer can take six more
beats, which covers those two beats with a margin. The example below shows the
largest burst after ``rec_ready`` falls.

=====================  =====  =====  =====  =====
Signal                 t-1    t      t+1    t+2
=====================  =====  =====  =====  =====
``rec_ready``          1      0      0      0
``rec_valid``          1      1      1      0
=====================  =====  =====  =====  =====

A configuration record is pushed to all four partitions in the same cycle, with
``rec_kind`` = 2, and the spine sends it only when all four copies of
``rec_ready`` are high.

4.3 Partition result
--------------------

Results leave a partition by request and grant. ``res_req`` comes from a
flip-flop and is high while the result buffer (eight entries) holds a result
that has not been granted. The spine drives ``res_grant`` high for one
cycle. A grant at the partition's port in cycle t makes the partition drive
``res_valid`` high and ``res_data`` in cycle t+2, exactly, for one cycle. The
example below shows a single waiting result.

=====================  =====  =====  =====  =====  =====
Signal                 t-1    t      t+1    t+2    t+3
=====================  =====  =====  =====  =====  =====
``res_req``            1      1      1      0      0
``res_grant``          0      1      0      0      0
``res_valid``          0      0      0      1      0
``res_data``                                R
=====================  =====  =====  =====  =====  =====

``res_req`` takes a grant into account from cycle t+2, and stays high if more
results wait. A grant that reaches the partition while no ungranted result waits
is ignored, and no ``res_valid`` follows it. The request that the arbiter sees
reflects a grant only four cycles after the grant, so the arbiter does not
grant the same partition again in those four cycles.

The arbiter grants at most one partition every second cycle. It takes the
requesting partitions in round-robin order (0, 1, 2, 3, starting after the last
one granted) and grants only while fewer than four results are reserved
between a grant and the egress, whose buffer holds four. The grant and result
paths have equal latency for all four partitions, so results reach the arbiter
in grant order and at least two cycles apart. A granted result never waits.
From ``res_valid`` at a partition's port in cycle 0, the last beat of its
egress result is at the pins in cycle 10, as the project's latency check
measured, and must be there by cycle 12, while ``egr_ready`` stays high. The
return path carries only the header and bits [127:0] of ``res_data``. Bits
[175:128] are 0 in both passes (Retezat-SPH Specification, section 3.4) and do
not reach the egress.

4.4 Egress
----------

The egress is a valid/ready stream. ``egr_valid``, ``egr_data`` and
``egr_side`` come from flip-flops, a beat transfers at a rising edge at which
``egr_valid`` and ``egr_ready`` are both high, and an offered beat stays stable
until it transfers. Each 192-bit egress result leaves as two beats, which are
listed below.

======  ==========================  ===================================
Beat    ``egr_data``                ``egr_side``
======  ==========================  ===================================
0       result[127:0]               {part, kind, 0}
1       {64'b0, result[191:128]}    {part, kind, 1}
======  ==========================  ===================================

In beat 1, bits [23:0] carry h and bits [47:24] carry N of a density result
(zero for a force result), and bits [63:48] carry the header. The second beat is
offered in the cycle after the first transfers, so both leave back to back while
``egr_ready`` is high. Beats of different results never interleave. The example
below shows a result whose first beat meets ``egr_ready`` low for one cycle.

=====================  =====  =====  =====  =====
Signal                 e      e+1    e+2    e+3
=====================  =====  =====  =====  =====
``egr_valid``          1      1      1      0
``egr_ready``          0      1      1      1
``egr_side[0]``        0      0      1
=====================  =====  =====  =====  =====

Bit 52 of beat 1 (result bit 180) is set on a density result whose rho is not
positive, and P, c_s and P/rho^2 in beat 0 are then +0. From ECO 1 on, a
negative rho sets it too. The base of release 1.3 sets it for a zero rho alone
(Retezat-SPH Specification, section 6.2).

5. Registers
============

The registers that a user sees are the configuration registers. They are
written only by configuration records (kind 2), have no read path, and reset to
0. A configuration record carries an address in bits [255:248] and field k in
bits [24k+23:24k]. Bits [247:216] are 0 and ignored. The register map is
listed below, with s the kernel segment.

=========  =======  ============  ==================  ======  =============================
Address    Field    Record bits   Register            Reset   Meaning
=========  =======  ============  ==================  ======  =============================
0 to 7     0        [23:0]        ``Wc[s][0]``        0       W coefficient c0, FP24
0 to 7     1        [47:24]       ``Wc[s][1]``        0       W coefficient c1
0 to 7     2        [71:48]       ``Wc[s][2]``        0       W coefficient c2
0 to 7     3        [95:72]       ``Wc[s][3]``        0       W coefficient c3
0 to 7     4        [119:96]      ``Fc[s][0]``        0       F coefficient c0, FP24
0 to 7     5        [143:120]     ``Fc[s][1]``        0       F coefficient c1
0 to 7     6        [167:144]     ``Fc[s][2]``        0       F coefficient c2
0 to 7     7        [191:168]     ``Fc[s][3]``        0       F coefficient c3
8          0        [23:0]        ``gamma``           0       adiabatic index, FP24
8          1        [47:24]       ``alpha``           0       linear viscosity constant
8          2        [71:48]       ``beta``            0       quadratic viscosity constant
8          3        [95:72]       ``eta2``            0       viscosity softening eta^2
8          4        [119:96]      ``ntarget``         0       target neighbour number
8          5        [143:120]     ``ntol``            0       neighbour number tolerance
8          6        [167:144]     ``nscale``          0       neighbour number scale
=========  =======  ============  ==================  ======  =============================

Field 8 of every address and fields 7 and 8 of address 8 are ignored, and the
spine drops a record for an address above 8. The partitions hold every
register. The spine holds ``gamma`` and the two values derived from it when a
record of address 8 is applied, gm1 and ggm1 (Retezat-SPH Specification,
section 6.2). After a reset they equal the values derived from a gamma of 0
(gm1 = -1.0, ggm1 = +0), so the equation of state always matches its gamma
register.

Batches sent before any configuration run with all registers at 0. Their
results are defined and reproducible, but meaningless. The chip must send the
kernel tables and the constants after every reset and before the first batch.

6. Ordering and conflicts
=========================

The places where two requests can meet on one address, memory or resource are
listed below with their outcome, or with a statement that their order is free.

6.1 I store
-----------

The i store is one single-ported 64x256 macro, with the current batch in one
half and the next batch in the other. Three kinds of access share it: the
context load (a read), the h write-back (a read of the i record, then a write
of it with the new h) and the fill write of an i record. In any cycle the
context load goes first, then the write-back, then the fill write.

* Context load against fill write. They address different halves, so no data
  passes between them. The fill write waits in its write register, and the
  input buffer holds the beats that arrive meanwhile within its ``rec_ready``
  rule.
* Context load against h write-back. Both address the current half. A particle
  joins the repeat queue only after its write-back has been written, so its
  next context load reads its new h. When a context load takes the cycle of
  the write-back's write, the write-back starts again from its read.
* H write-back against fill write. They address different halves, and the
  fill write waits.

6.2 J banks
-----------

Each j bank is two single-ported 256x128 macros, read and written together.

* Bank fill against swap. A batch holds its bank and its i-store half until
  its last result has been released into the result buffer, and a new batch
  starts to fill them only then. A batch is swept only after its last j record
  has been written. A batch that arrives before a bank and a half are free
  waits in the input buffer with ``rec_ready`` low (Retezat-SPH Specification,
  section 7.5).
* Fill write against sweep read. By the rule above they never address the same
  bank, which the partition asserts. The two banks are separate macros, so
  neither access waits.

6.3 Results at the arbiter
--------------------------

Four partitions can request in the same cycle. The arbiter grants one of them
every second cycle at most, in round-robin order, and the equal latency of the
grant and result paths brings their results to the arbiter in grant order,
never in the same cycle. The order in which results of different partitions
leave is therefore set by the arbiter and is free for the receiver.

6.4 Configuration against running batches
-----------------------------------------

A configuration record is a barrier. The spine's parse stage takes it into a
pending store with one entry for each address from 0 to 8. A later record for
an address replaces the pending one, and a record for an address above 8 is
dropped. While any record is pending, records of open batches (from a command
to its record marked last) pass it, and the first command stalls the parse
stage and the ingress behind it. Once every batch already forwarded has
returned its batch-end result through the egress and the return path is
empty, the spine pushes the pending records to all four partitions, lowest
address first and one a cycle, and applies gamma in the spine as address 8
passes. Every batch therefore runs wholly under the configuration in force
when its command passed the parse stage, including a batch that was open when
the configuration arrived. The registers end as if the records had been
applied in stream order, because no batch runs between them.

The sender must follow one rule. After a configuration record, the remaining
records of every open batch must come before the next command. A command sent
ahead of them stalls in front of the records that would close the open batch,
so the barrier never opens and the ingress stalls until a reset. Any number of
configuration records may stand inside an open batch.

6.5 Results of one partition
----------------------------

Two results of one batch may leave in any order, and the index in the header
identifies each one. The last result of the batch to leave carries batch end.
Every result of a batch leaves before any result of the same partition's next
batch.

7. Status
=========

The RTL of commit b5fb64c, at FOLD = 4, was checked against this interface in
the runs listed below, the top testbench with its run list of commit 76887b1.
Every run passed.

==================================  ==================================================
Run                                 Rules checked
==================================  ==================================================
top testbench, 12 runs              the top's ports, reset entry and exit within 8
(``tests/bench/run.sh``)            cycles, egress beats and stalls, results against
                                    the reference model
partition testbench, 13 runs        the partition's ports, reset, results against the
(``tests/part/run.sh``)             reference model
spine testbench                     the top's reset release (``ing_ready`` high 4 edges
(``tests/spine/run.sh``)            after edge H for pulse widths of 1, 2, 5 and 8
                                    cycles), grant to arrival, latency, with stand-in
                                    partitions
latency check, case ``basic``       ingress 3 cycles, egress 10 cycles in every
                                    partition
four-state reset check              every handshake output known after reset
==================================  ==================================================

The partition's own assertions guard the input buffer, the result buffer and
the order of its memory accesses in every run. The rules that each finding of
the design review rests on are listed with their runs in the Retezat-SPH Design
Review, section 2.
