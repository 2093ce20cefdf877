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
functional-mode budget, counted from the mean clock arrival at the registers.
In the ``shift`` mode every port except the clock has a 4.0 ns budget.
Outputs are driven from flip-flops, and a reset value of "not reset" means the
output is meaningful only while its valid is high.

===============  =====  =====  ===============  ==========  ===========================================
Port             Dir    Width  Timing           Reset       Meaning
===============  =====  =====  ===============  ==========  ===========================================
``core_clk``     in     1      1.25 ns period   none        clock, 10 ns in the ``shift`` mode
``core_rst_n``   in     1      0.56 ns input    none        synchronous reset, active low
``ing_data``     in     256    0.56 ns input    none        ingress record
``ing_side``     in     5      0.56 ns input    none        {last, part[1:0], kind[1:0]}
``ing_valid``    in     1      0.56 ns input    none        ingress beat offered
``ing_ready``    out    1      0.50 ns output   0           ingress beat can be taken, from a flip-flop
``egr_data``     out    128    0.50 ns output   not reset   egress beat
``egr_side``     out    4      0.50 ns output   not reset   {part[1:0], kind, beat}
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

The ports of ``sph_part`` are listed below. One budget of 0.70 ns outside the
partition holds for every port, in both modes and in all four placements.
Every functional input goes straight into a flip-flop and every output comes
straight from one, with no logic between the pin and the flip-flop. The
exception is ``scan_en``, which drives the scan cells and the clock gates'
test enables directly and is static in the ``func`` mode.

===============  =====  =====  ===============  ==========  ===========================================
Port             Dir    Width  Timing           Reset       Meaning
===============  =====  =====  ===============  ==========  ===========================================
``core_clk``     in     1      1.25 ns period   none        clock
``core_rst_n``   in     1      0.70 ns input    none        the spine's station copy of the reset
``rec_data``     in     256    0.70 ns input    none        record
``rec_kind``     in     2      0.70 ns input    none        kind, encoded as ``ing_side[1:0]``
``rec_last``     in     1      0.70 ns input    none        last j record of a batch
``rec_valid``    in     1      0.70 ns input    none        record pushed, always taken
``rec_ready``    out    1      0.70 ns output   0           input buffer has room (section 4.2)
``res_data``     out    192    0.70 ns output   not reset   partition result
``res_valid``    out    1      0.70 ns output   0           result on ``res_data`` for one cycle
``res_req``      out    1      0.70 ns output   0           an ungranted result waits
``res_grant``    in     1      0.70 ns input    none        one-cycle grant
``scan_en``      in     1      0.70 ns input    none        scan shift enable, held 0 in the ``func`` mode
``scan_in``      in     2      0.70 ns input    none        scan chain inputs
``scan_out``     out    2      0.70 ns output   not reset   scan chain outputs, tied 0 in the RTL
===============  =====  =====  ===============  ==========  ===========================================

3. Reset
========

``core_rst_n`` is sampled at the rising edge of ``core_clk``. Let cycle r be the
first cycle in which it is low at the top's pin, and cycle p the first cycle in
which a partition's own ``core_rst_n`` input (the spine's station copy) is low.
Each handshake output takes its reset one register stage earlier than the logic
behind it, so it is already inactive in the first cycle in which that logic is
held in reset. A partition input must go straight into a flip-flop, so the
partition's handshake outputs fall one cycle later than the top's, counted from
their own reset input. The behaviour of every handshake port is given below.

===============  =========================================  ===============================================
Port             During reset                               Leaving reset
===============  =========================================  ===============================================
``ing_ready``    low from cycle r+1                         stays low until every partition has left
                                                            reset, then high within 8 cycles of
                                                            ``core_rst_n`` rising
``egr_valid``    low from cycle r+1                         low until a result reaches the egress
``rec_ready``    low from cycle p+2                         high once the partition's logic has left
                                                            reset
``res_req``      low from cycle p+2                         low until a result is released
``res_valid``    low from cycle p+2                         low until a grant is answered
===============  =========================================  ===============================================

A reset drops every record and result in flight, including a beat transferred
at the ingress in cycle r. It returns every configuration register to its
reset value, clears the bank and i-store valid flags, and leaves the SRAM
contents as they were. A grant or record that reaches a partition while it is
in reset is ignored. Any pulse width works, since the spine's internal reset is
stretched until every partition has left reset.

A reset can fall between the two beats of an egress result. The receiver then
holds a first beat (``egr_side[0]`` = 0) that no second beat follows. The
receiver must discard a first beat when the next beat it takes is another first
beat, or when the subsystem is reset before the second beat arrives. The
testbench's first access after a reset may come in the first cycle after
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
cycle 3 as planned, and must be there by cycle 5. Later stalls (a full partition buffer, a held
configuration record) add cycles in the spine, and the limit applies to an
unstalled path. Records keep their order per partition. Records of different
partitions may interleave in any order.

4.2 Partition input
-------------------

The spine pushes records to a partition. The data bus of a pair is shared, and
each partition has its own ``rec_valid``. A beat with ``rec_valid`` high is
always taken, so ``rec_ready`` is a room signal, not a handshake. The spine
forwards a beat only while its registered copy of the partition's ``rec_ready``
is high.

Let cycle t be the first cycle in which ``rec_ready`` is low at the port. Beats
can still arrive in cycles t to t+3, four at most, and no beat arrives from
cycle t+4 until ``rec_ready`` has been high again. The partition's input buffer
holds at least four entries, and ``rec_ready`` is high only while the buffer has
room for every such beat. The example below shows the largest burst after
``rec_ready`` falls.

=====================  =====  =====  =====  =====  =====  =====
Signal                 t-1    t      t+1    t+2    t+3    t+4
=====================  =====  =====  =====  =====  =====  =====
``rec_ready``          1      0      0      0      0      0
``rec_valid``          1      1      1      1      1      0
=====================  =====  =====  =====  =====  =====  =====

A configuration record is pushed to all four partitions in the same cycle, with
``rec_kind`` = 2, and the spine sends it only when all four copies of
``rec_ready`` are high.

4.3 Partition result
--------------------

Results leave a partition by request and grant. ``res_req`` comes from a
flip-flop and is high while the result buffer (at least eight entries) holds a
result that has not been granted. The spine drives ``res_grant`` high for one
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
is ignored, and no ``res_valid`` follows it. Until a grant has passed the
partition, the request that the arbiter sees does not reflect it, so the
arbiter does not grant a partition again while a grant to it is in flight.

The arbiter grants at most one partition every second cycle. It takes the
requesting partitions in round-robin order (0, 1, 2, 3, starting after the last
one granted) and grants only when the equation-of-state unit and the egress have
room for every result in flight. The grant and result paths have equal latency
for all four partitions, so results reach the arbiter in grant order and at
least two cycles apart. A granted result never waits. From ``res_valid`` at a
partition's port in cycle 0, the last beat of its egress result is planned at
the pins in cycle 10 and must be there by cycle 12, while ``egr_ready`` stays
high.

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

5. Registers
============

The registers that a user sees are the configuration registers. They are
written only by configuration records (kind 2), have no read path, and reset to
0. A configuration record carries an address in bits [255:248] and field k in
bits [24k+23:24k]. The register map is listed below, with s the kernel segment.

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

Field 8 of every address, fields 7 and 8 of address 8, and every address above 8
are ignored. The partitions hold every register. The spine holds ``gamma`` and
the two values derived from it when a record of address 8 is applied, gm1 and
ggm1 (Retezat-SPH Specification, section 6.2). After a reset they equal the
values derived from a gamma of 0 (gm1 = -1.0, ggm1 = +0), so the equation of
state always matches its gamma register.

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
half and the next batch in the other. Three kinds of access share it: the fill
write of an i record, the sweep read that loads a context, and the write-back of
an i record with its new h.

* Sweep read against fill write. They address different halves, so no data
  passes between them. When both fall in one cycle the read wins and the write
  waits one cycle in its write register. ``rec_ready`` allows for the extra
  entry that the input buffer holds meanwhile.
* Sweep read against h write-back. Both address the current half. A repeat
  round reads its particles only after the last write-back of the round before
  has been written, so every read sees its own particle's new h. When a
  write-back and a read of another entry fall in one cycle, the read wins and
  the write-back waits one cycle in its register.
* Fill write against h write-back. They address different halves, and their
  order is free.

6.2 J banks
-----------

Each j bank is two single-ported 256x128 macros, read and written together.

* Bank fill against swap. A batch is swept only after its last j record has
  been written, and the sweep then moves to its bank. A new batch fills a bank
  only after the bank's previous batch has read its last j record in its last
  sweep. Its i records wait until the i-store half is free, which is when the
  half's previous batch has released its last result. A batch that arrives
  before its bank or half is free waits in the input buffer with ``rec_ready``
  low (Retezat-SPH Specification, section 7.5).
* Fill write against sweep read. By the rule above they never address the same
  bank. Where a fill write and a sweep read meet on one macro, the read wins
  and the write waits one cycle in its write register, as in the i store.

6.3 Results at the arbiter
--------------------------

Four partitions can request in the same cycle. The arbiter grants one of them
every second cycle at most, in round-robin order, and the equal latency of the
grant and result paths brings their results to the arbiter in grant order,
never in the same cycle. The order in which results of different partitions
leave is therefore set by the arbiter and is free for the receiver.

6.4 Configuration against running batches
-----------------------------------------

A configuration record is a barrier. The spine holds it in its parse stage until
every batch whose command was forwarded before it has returned its batch-end
result through the egress and the return path is empty. It then applies gamma
in the spine and pushes the record to all four partitions. While the record is
held, records of open batches (from a command to its record marked last) pass
it, and the first command behind it stalls the ingress. Every batch therefore
runs wholly under the configuration in force when its command passed the parse
stage, including a batch that was open when the configuration record arrived.
Configuration records take effect in stream order.

6.5 Results of one partition
----------------------------

Two results of one batch may leave in any order, and the index in the header
identifies each one. The last result of the batch to leave carries batch end.
Every result of a batch leaves before any result of the same partition's next
batch.

7. Status
=========

This interface is written from the design, not from the RTL, and no run has
checked it yet. The testbench runs that cover each rule are listed in the
Retezat-SPH Design Review, section 2.
