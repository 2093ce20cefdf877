=========================
Retezat-SPH Specification
=========================

1. Design
=========

Retezat-SPH computes the density and force sums of smoothed-particle
hydrodynamics (SPH) for one slice of a galaxy-simulation accelerator. Particle
records and configuration packets arrive from the on-die network router on a
256-bit valid/ready ingress stream. A spine parses them and pushes each record
to one of four identical partitions. A partition pairs each of up to 32 i
particles with up to 256 j particles held in SRAM, evaluates the cubic-spline
kernel, and accumulates four FP32 sums for every i particle. In the density
pass it also iterates the smoothing length h until the neighbour number is
within tolerance. Results return through the spine, which converts densities
to pressure and sound speed for an ideal gas, and leave as two beats on a
128-bit valid/ready egress stream.

The subsystem is built in ASAP7 for 800 MHz (1.25 ns) as two levels, and the
same layout is also signed off as a 900 MHz grade (1.111 ns, section 12.2). The
partition ``sph_part`` is hardened once and placed four times, twice as drawn
and twice mirrored about the spine axis. The top ``sph_top`` holds the spine
logic and the four partition instances. The accelerator holds 16 copies of the
subsystem. Each one's south edge abuts its port on the network router and its
other three edges abut sibling subsystems.

2. Levels and names
===================

The names below are fixed, because the locked sign-off limits use them.

=============================  ================================================
Item                           Name
=============================  ================================================
Levels                         ``sph_part``, ``sph_top``
Partition instances            ``u_part_sw``, ``u_part_nw`` (as drawn),
                               ``u_part_se``, ``u_part_ne`` (mirrored, MY)
Spine module and instance      ``sph_spine``, ``u_spine``
Clock (port and SDC clock)     ``core_clk``
Reset                          ``core_rst_n``, active low, synchronous
Modes                          ``func`` (1.25 ns, or 1.111 ns at 900 MHz),
                               ``shift`` (10 ns)
Speed grades                   800 MHz (``sph_part``, ``sph_top``),
                               900 MHz (``sph_part_900``, ``sph_top_900``)
Fold parameter                 ``FOLD`` in package ``sph_pkg``
=============================  ================================================

Partition numbers follow the instance names: 0 is ``sw``, 1 is ``nw``, 2 is
``se`` and 3 is ``ne``. ``FOLD`` is the number of cycles a partition spends
on one pair. It is 4 (section 14). The RTL also works at 2 and 3, and the
value is never overridden per instance.

The RTL holds one module per file in ``rtl/``. The modules fall into five
groups.

======================  =======================================================
Group                   Modules
======================  =======================================================
Shared                  ``sph_pkg``, the floating-point primitives
                        (``sph_fp_mul``, ``sph_fp_add``, ``sph_fp_align``,
                        ``sph_fp_norm``, ``sph_fp_half``, ``sph_fp_cmp``,
                        ``sph_fp_recip``, ``sph_fp_recip_seed``,
                        ``sph_fp_rsqrt``, ``sph_fix_to_fp``)
Partition datapath      ``sph_rec_prep``, ``sph_pair_front``, ``sph_kernel``,
                        ``sph_combiner``, ``sph_accum``, and the operator
                        lanes ``sph_mul_lane``, ``sph_add_lane`` and
                        ``sph_stage_hold``
Partition control       ``sph_part``, ``sph_in_buf``, ``sph_fill``,
                        ``sph_jbank``, ``sph_istore``, ``sph_hseq``,
                        ``sph_hseq_test``, ``sph_res_buf``, ``sph_part_cfg``
Wrappers                ``sph_sram_256x128``, ``sph_sram_64x256``,
                        ``sph_clock_gate``
Top                     ``sph_top``, ``sph_spine``, ``sph_ingress``,
                        ``sph_parse``, ``sph_station``, ``sph_arbiter``,
                        ``sph_return``, ``sph_eos``, ``sph_egress``
======================  =======================================================

3. Records and results
======================

3.1 Particle record
-------------------

A particle record is 256 bits and serves as an i record and as a j record. The
fields are listed below. In a density-pass i record the ``pt`` field carries
the specific internal energy u instead of P/rho^2.

=============  ========  ======  ===================================================
Bits           Field     Format  Meaning
=============  ========  ======  ===================================================
[31:0]         x         FIX32   position
[63:32]        y         FIX32   position
[95:64]        z         FIX32   position
[119:96]       vx        FP24    velocity
[143:120]      vy        FP24    velocity
[167:144]      vz        FP24    velocity
[191:168]      m         FP24    mass
[215:192]      h         FP24    smoothing length, greater than 0
[239:216]      pt        FP24    P/rho^2 (force pass), u (density-pass i record)
[255:240]      c         FP16    sound speed
=============  ========  ======  ===================================================

3.2 Command record and batches
------------------------------

Work is sent in batches. A batch is one command record, then exactly n_i i
records, then exactly n_j j records. The last j record is marked last. The
command record carries the pass, so density and force batches can follow each
other without reconfiguration. Its fields are given below, and every other bit
is 0 and ignored.

=============  ==========  ============================================
Bits           Field       Meaning
=============  ==========  ============================================
[0]            pass        0 density, 1 force
[13:8]         i count     n_i, 1 to 32
[24:16]        j count     n_j, 1 to 256
=============  ==========  ============================================

Batches of one partition arrive in order. Records of different partitions can
interleave freely on the ingress stream. Traffic that breaks these rules
(a wrong count, a missing or misplaced last mark, a count outside its range)
has no defined outcome, and only a reset recovers from it.

3.3 Configuration record
------------------------

A configuration record holds an address in bits [255:248] and nine FP24
fields, field k (k = 0 to 8) in bits [24k+23:24k]. Bits [247:216] are 0 and
ignored. The partition field of its sideband is ignored, because every
configuration record goes to all four partitions and to the spine. Addresses
0 to 7 load kernel segment s = address (fields 0 to 3 are the W coefficients
c0 to c3, fields 4 to 7 the F coefficients c0 to c3). Address 8 loads the
constants gamma, alpha, beta, eta2, ntarget, ntol and nscale in fields 0
to 6. Other addresses and unused fields are ignored. The register map is
given in the Retezat-SPH Interface, section 5. Every configuration register
resets to 0.

The W table holds w(q) and the F table holds dw/d(q^2), both as cubics in
q^2, for a kernel W(r, h) = w(r/h)/h^3 with support q < 2. With F in that
form the force sums use the mean of the two kernel gradients at h_i and h_j,
and the Newton update of section 5.8 uses D = -h dN/dh. nscale is 32 pi/3,
the volume of a sphere of radius 2h over h^3, so N = nscale x sum w(q) is the
smoothed number of neighbours within 2h.

3.4 Partition result
--------------------

A partition returns one 192-bit result for every i particle of a batch on
``res_data``. A density result holds the fields below.

=============  ======  ======================================================
Bits           Field   Format and source
=============  ======  ======================================================
[31:0]         rho     FP32
[63:32]        u       FP32, the i record's ``pt`` field widened by to32
[87:64]        h       FP24, the smoothing length of the sweep that gave rho
[111:88]       N       FP24, to24 of the FP32 neighbour number
[175:112]      zero
[191:176]      header
=============  ======  ======================================================

A force result holds the four sums as FP32 in the order below.

=============  ======  ======================================================
Bits           Field   Format
=============  ======  ======================================================
[31:0]         ax      FP32
[63:32]        ay      FP32
[95:64]        az      FP32
[127:96]       du/dt   FP32
[175:128]      zero
[191:176]      header
=============  ======  ======================================================

The 16-bit header is common to both kinds and is listed below.

=============  ==============  ================================================
Bits           Field           Meaning
=============  ==============  ================================================
[191]          kind            0 density, 1 force
[190]          batch end       set on the last result of the batch
[189:185]      index           position of the i record in its batch, 0 to 31
[184]          unconverged     density only: the fourth repeat missed tolerance
[183:181]      repeats         density only: repeats done, 0 to 4
[180]          density not     set by the spine when rho is not positive
               positive        (section 6.2), driven 0 by the partition
[179:176]      zero
=============  ==============  ================================================

Bits 184 to 180 are 0 in force results. In the base of release 1.3 bit 180 is
named zero density and is set for a zero rho alone. From ECO 1 on, it is set
for a negative rho as well.

3.5 Egress result
-----------------

The spine turns each partition result into the 192-bit egress result below.
Force results keep their sums and header.

=============  ======================  ======================
Bits           Density result          Force result
=============  ======================  ======================
[31:0]         rho, FP32               ax, FP32
[63:32]        P, FP32                 ay, FP32
[95:64]        c_s, FP32               az, FP32
[127:96]       P/rho^2, FP32           du/dt, FP32
[151:128]      h, FP24                 zero
[175:152]      N, FP24                 zero
[191:176]      header                  header
=============  ======================  ======================

The egress result leaves as two beats, bits [127:0] first and bits [191:128]
second. The beat order and sideband are given in the Retezat-SPH Interface,
section 4.4.

4. Arithmetic
=============

4.1 Formats
-----------

Every floating format has a sign, a biased exponent and a fraction with a
hidden one. The formats are listed below.

========  ======  ==========  ======  ==========
Format    Sign    Exponent    Bias    Fraction
========  ======  ==========  ======  ==========
FP32      [31]    [30:23]     127     [22:0]
FP24      [23]    [22:15]     127     [14:0]
FP16      [15]    [14:10]     15      [9:0]
========  ======  ==========  ======  ==========

The formats differ from IEEE 754 in the following rules, which hold for every
unit.

* An exponent field of 0 reads as zero, whatever the fraction. Every
  operator writes zero as all bits 0 (+0 only).
* An input with the all-ones exponent reads as an ordinary number. An
  operator that returns an operand unchanged (an add with a zero operand,
  neg, abs, min, max, to32, to24) keeps an all-ones exponent. No other
  result has one.
* A result whose exponent would exceed EMAX saturates to MAXF, the largest
  finite value of its sign.
* A result whose exponent would be 0 or less flushes to +0.
* Every result is truncated toward zero, exactly as the operators below
  define it. No operator rounds.

The formats therefore have no infinity and no NaN. FIX32 is two's complement
Q16.16 (value = integer/65536). Position differences wrap modulo 2^32, which
makes the volume a periodic box of 65,536 length units on a side.

For a value a in FP(E, F), sa is its sign, ea its exponent field, fa its
fraction and ma = 2^F + fa its significand. BIAS = 2^(E-1) - 1, EMAX = 2^E - 2
and MAXF has exponent EMAX and an all-ones fraction. The constants HALF (0.5),
ONE, TWO, THREEHALF (1.5) and FOUR exist in each format. TWO32 and ONE32 denote
the FP32 ones, and mul32, add32, sub32 and mul24 name the format where it is
not clear from the operands. In the formulas of this document, x == 0 means
that the exponent field of x is 0.

4.2 Multiply
------------

mul(a, b) is computed as follows.

1. If ea = 0 or eb = 0, the result is +0.
2. s = sa xor sb, and P = ma x mb, a product of 2F+2 bits.
3. If bit 2F+1 of P is set, frac = P[2F:F+1] and e = ea + eb - BIAS + 1.
   Otherwise frac = P[2F-1:F] and e = ea + eb - BIAS.
4. If e <= 0 the result is +0, and if e > EMAX it is MAXF with sign s.
   Otherwise it is {s, e, frac}.

4.3 Add and subtract
--------------------

add(a, b) is computed as follows, with G = 3 guard bits.

1. If eb = 0, the result is a, or +0 if ea = 0 as well. Otherwise, if
   ea = 0, the result is b unchanged.
2. A is the operand of larger magnitude, compared as the concatenation
   {e, f}. On a tie A is a. B is the other operand and d = eA - eB.
3. The significands are aligned as MA = mA << G and MB = (mB << G) >> d.
   Bits shifted out are dropped, so d >= F+G+1 gives MB = 0.
4. If sA = sB, m = MA + MB, otherwise m = MA - MB, which is never negative.
5. If m = 0 the result is +0.
6. n is the bit index of the leading one of m (0 to F+G+1), and
   e = eA + n - (F+G). frac is (m >> (n-F)) mod 2^F when n >= F and
   (m << (F-n)) mod 2^F otherwise.
7. If e <= 0 the result is +0, and if e > EMAX it is MAXF with sign sA.
   Otherwise it is {sA, e, frac}.

neg(a) flips the sign of a value whose exponent field is not 0 and returns a
zero unchanged. sub(a, b) = add(a, neg(b)). abs(a) clears the sign.

4.4 Comparison
--------------

Comparisons (lt, le, gt, ge, eq) read both operands as signed magnitudes, with
{e, f} as the magnitude. Every zero compares equal to every other zero, so
-0 and a zero with a nonzero fraction equal +0. max(a, b) is b when gt(b, a)
and a otherwise. min(a, b) is b when lt(b, a) and a otherwise. On a tie both
return their first operand.

4.5 Conversions
---------------

fix_to_fp24(v) turns a Q16.16 word into FP24.

1. If v = 0 the result is +0. s = 1 when v is negative, and mag is the
   magnitude of v as an unsigned 32-bit number (2^31 for -2^31).
2. p is the bit index of the leading one of mag, and e = 127 + p - 16.
3. frac is (mag >> (p-15)) mod 2^15 when p >= 15 and (mag << (15-p)) mod 2^15
   otherwise.

The width changes between the floating formats are listed below. to32 and
to24 are wiring only, so a zero with a nonzero fraction keeps its fraction
bits through them.

==============  ==============================================================
Conversion      Rule
==============  ==============================================================
to32(FP24)      sign and exponent kept, fraction << 8
to24(FP32)      sign and exponent kept, fraction >> 8 (truncated)
fp16_to_24(c)   exponent 0 gives +0, otherwise e = e16 - 15 + 127 and
                fraction << 5
fp24_to_16(x)   e = e24 - 127 + 15, e <= 0 gives +0, e > 30 gives MAXF with
                x's sign, otherwise fraction >> 5
==============  ==============================================================

4.6 Reciprocal
--------------

recip(x) in FP(E, F), F >= 8, uses one table seed and one Newton step.

1. If ex = 0 the result is +MAXF.
2. k = fx[F-1:F-7], the top seven fraction bits, and
   s = floor(2^17 / (256 + 2k + 1)), which lies in 256 to 511.
3. The seed y0 has sign 0, exponent field ey = 2 BIAS - 1 - ex and fraction
   (s - 256) << (F-8). If ey <= 0 the result is +0.
4. a = mul(abs(x), y0), b = sub(TWO, a) and y = mul(y0, b). The result is y
   with x's sign, except that a y of +0 stays +0.

4.7 Reciprocal square root and square root
------------------------------------------

rsqrt(x) in FP(E, F) uses one table seed and one Newton step. The sign of x is
ignored.

1. If ex = 0 the result is +MAXF.
2. t = ex - BIAS (signed), p = t and 1, and j = fx[F-1:F-6], the top six
   fraction bits. M = (128 + 2j + 1) x (2 if p = 1, else 1) and
   s = isqrt(floor(2^25 / M)), the integer square root rounded down, which
   lies in 256 to 511.
3. The seed y0 has sign 0, exponent field BIAS - 1 - (t >>> 1) (arithmetic
   shift) and fraction (s - 256) << (F-8).
4. a = mul(abs(x), y0), b = mul(a, y0), c = mul(b, HALF),
   d = sub(THREEHALF, c), and the result is y = mul(y0, d).

sqrt(x) is +0 when ex = 0 and mul(x, rsqrt(x)) otherwise.

5. Partition
============

5.1 Units
---------

A partition holds the units below, its memories and its port registers. Every
port is registered inside the partition with no logic between the pin and the
flip-flop. The latency of each datapath unit is listed in cycles from its
input to its output.

======================  =======================================================  ========
Unit                    Work                                                     Latency
======================  =======================================================  ========
``sph_rec_prep``        per-record values, once for each record (section 5.3)    6
``sph_pair_front``      position and velocity differences, r^2, v.r              6
                        (section 5.4)
``sph_kernel``          q^2, segment select, W and F as cubics in q^2            9
                        (section 5.5)
``sph_combiner``        density and force addends (section 5.6)                  19
``sph_accum``           eight contexts of four FP32 sums (section 5.7)           2
``sph_hseq``            groups, context loads, j fetches, pair issue, repeat
                        queue (section 5.8)
``sph_hseq_test``       density test, Newton update, i-record write-back,
                        release (section 5.8)
======================  =======================================================  ========

Every floating-point multiplier and adder of the record preparation and of the
three pair units is shared by FOLD neighbouring pipeline stages. Each operator
stands in a lane (``sph_mul_lane``, ``sph_add_lane``) that selects the operands
of the stage it serves in that cycle, and a value that a shared window carries
waits in one clock-gated hold register (``sph_stage_hold``) for every FOLD
stages. The schedules are fixed, so the latencies above hold for every FOLD and
only the number of operators changes. A shared operator serves one token every
FOLD cycles, so the record preparation and the pair units take inputs at least
FOLD cycles apart, and each of them asserts it. The accumulator is not shared.

5.2 Memories
------------

A j bank is two ``sph_sram_256x128`` macros that are read and written together,
one for record bits [127:0] and one for bits [255:128]. There are two banks. The
i store is one ``sph_sram_64x256`` macro split into two halves of 32 entries.
Batch n is swept from one bank and one half while batch n+1 fills the other
bank and half. A batch holds both its bank and its half until its last result
has been released into the result buffer. Every macro is
single-ported and does at most one access a cycle. The 64x256 macro has no
write mask, so every i-store write carries a whole record. The outcome of every
access conflict is given in the Retezat-SPH Interface, section 6.

5.3 Per-record values
---------------------

``sph_rec_prep`` forms the values below in FP24 once for every record, for an
i record when it is loaded into its context and for a j record when it is read
from its bank.

::

    ih   = recip(h)
    ih2  = mul(ih, ih)
    ih5  = mul(mul(ih2, ih2), ih)
    c24  = fp16_to_24(c)
    irho = (c24 == 0) ? +0 : mul(mul(gamma, pt), recip(mul(c24, c24)))

irho estimates 1/rho from fields that the record holds, since
gamma (P/rho^2) / c^2 = 1/rho for an ideal gas.

5.4 Pair values
---------------

``sph_pair_front`` forms the pair values in FP24 with r_ij = r_i - r_j.

::

    dx    = fix_to_fp24((x_i - x_j) mod 2^32)        dy, dz alike
    dvx   = sub(vx_i, vx_j)                          dvy, dvz alike
    r2    = add(add(mul(dx, dx), mul(dy, dy)), mul(dz, dz))
    vdotr = add(add(mul(dvx, dx), mul(dvy, dy)), mul(dvz, dz))

5.5 Kernel
----------

``sph_kernel`` forms q2i = mul(r2, ih2_i) and, in the force pass,
q2j = mul(r2, ih2_j). A pair is inside i's support when lt(q2i, FOUR), and
inside j's support when lt(q2j, FOUR). The segment of a q^2 below 4 comes from
its exponent and top fraction bits, with t = e - 127, as listed below.

=========  ==================  ================================
Segment    q^2                 Selected by
=========  ==================  ================================
0          0 to 0.5            q^2 = 0 or t <= -2
1          0.5 to 1            t = -1
2          1 to 1.5            t = 0, f[14] = 0
3          1.5 to 2            t = 0, f[14] = 1
4          2 to 2.5            t = 1, f[14:13] = 0
5          2.5 to 3            t = 1, f[14:13] = 1
6          3 to 3.5            t = 1, f[14:13] = 2
7          3.5 to 4            t = 1, f[14:13] = 3
=========  ==================  ================================

Each segment has four W and four F coefficients, evaluated in Horner order
((c3 x + c2) x + c1) x + c0 with every operation truncated.

::

    horner(c, x) = add(mul(add(mul(add(mul(c3, x), c2), x), c1), x), c0)

    density:  W  = in_i ? horner(Wc[seg(q2i)], q2i) : +0
              F  = in_i ? horner(Fc[seg(q2i)], q2i) : +0
    force:    Fi = in_i ? horner(Fc[seg(q2i)], q2i) : +0
              Fj = in_j ? horner(Fc[seg(q2j)], q2j) : +0

A pair outside a support gets +0 by selection, not by a multiply, so a pair
outside both supports contributes exactly zero.

5.6 Combiner
------------

``sph_combiner`` forms four FP32 addends for each pair. In the density pass
they are the following.

::

    a0 = to32(mul(m_j, W))
    a1 = to32(W)
    a2 = to32(mul(q2i, F))
    a3 = +0

From ECO 3 on, a1 is W itself, taken past the multiplier that forms a0 and a2.
The base and the designs after ECO 1 and ECO 2 form a1 as the product of W and
one, which saturates a W with the all-ones exponent to MAXF (section 4.1).
Only a kernel coefficient of 2^128 or more gives such a W. The select reads
the pass bit of the stage that reads the product, and W holds its register
through that stage, so the change adds no register and no port.

In the force pass the pressure term and the Monaghan viscosity act along the
mean kernel gradient gs.

::

    gs  = add(mul(Fi, ih5_i), mul(Fj, ih5_j))
    pij = add(pt_i, pt_j)
    if lt(vdotr, +0):
        hij    = mul(HALF, add(h_i, h_j))
        den    = add(r2, mul(eta2, mul(hij, hij)))
        mu     = mul(mul(hij, vdotr), recip(den))
        cij    = mul(HALF, add(c24_i, c24_j))
        irhoij = mul(HALF, add(irho_i, irho_j))
        t1     = mul(mul(alpha, cij), mu)
        t2     = mul(mul(beta, mu), mu)
        visc   = mul(sub(t2, t1), irhoij)
    else:
        visc   = +0
    fs = mul(mul(m_j, add(pij, visc)), gs)
    a0 = to32(neg(mul(fs, dx)))
    a1 = to32(neg(mul(fs, dy)))
    a2 = to32(neg(mul(fs, dz)))
    a3 = to32(mul(mul(mul(m_j, add(pt_i, mul(HALF, visc))), vdotr), gs))

The viscosity's density mean is the mean of irho_i and irho_j, that is the
mean of 1/rho, because a record holds no density.

5.7 Accumulator
---------------

``sph_accum`` holds eight contexts of four FP32 sums. Each addend updates its
context as S_n = add32(S_n, a_n) in issue order. A pair token carries a first
flag, which starts the sum from +0, and a last flag, which sends the four sums
to the sequencer after this add.

The FP32 add is split into two stages, and the first stage reads the context's
sum, so the loop length is L = 2 cycles. A context is touched every k x FOLD
cycles in a group of k live contexts. Because FOLD >= 2 = L, every group runs
at one pair every FOLD cycles, even a group of one particle, with no
forwarding and no splitting of contexts. A longer loop would slow short groups
and repeat sweeps to k x FOLD / L of the pair rate.

5.8 Sequencer
-------------

``sph_hseq`` runs each batch as sweeps over groups of up to eight i particles,
one to a context. The first sweep takes the i records in index order, eight to
a group, and the last group may be partly filled. Pairs are issued j-major, so
one j record serves every live context in turn.

::

    (i0, j0), (i1, j0) ... (ik-1, j0), (i0, j1), (i1, j1) ... (ik-1, jn-1)

A group of k contexts fetches a j record every k x FOLD cycles and issues one
pair every FOLD cycles. Context loads and j fetches share the record
preparation, so each one starts at least FOLD cycles after the one before it.
The running group's loads go ahead of its fetches, and the loads of the group
that waits behind it take the slots that the fetches leave free. The last j
record of a group is fetched only when the test unit has room for the group's
sums, so a full result buffer stalls the sweep and never drops a result. The
next group starts while the previous group's sums drain and are tested.

In the force pass every group is swept once, and each context's four sums are
its result. In the density pass the sums of each context go to the test unit
after the context's last pair. For particle i swept with smoothing length h
and ih = recip(h), the test is as follows.

::

    ih32 = to32(ih)
    rho  = mul32(S0, mul32(mul32(ih32, ih32), ih32))
    N    = mul32(to32(nscale), S1)
    err  = sub32(N, to32(ntarget))
    ok   = le(abs(err), to32(ntol))
    if ok or repeats == 4:
        release {rho, u, h, to24(N)}, unconverged = not ok
    else:
        D = mul32(mul32(TWO32, to32(nscale)), S2)
        if N == 0 or ge(D, +0):
            h' = mul24(h, TWO) if N == 0 or sign(err) else mul24(h, HALF)
        else:
            step = mul32(mul32(err, to32(h)), recip32(D))
            hn   = to24(add32(to32(h), step))
            h'   = min(max(hn, mul24(h, HALF)), mul24(h, TWO))
        write the i record back with h', repeats += 1, join the repeat queue

The Newton step is bounded to h/2 <= h' <= 2h. Where N is zero or dN/dh is
not positive (D >= 0) the step is not taken, and the sign bit of err picks the
direction: h' = 2h when N is zero or the sign is set (N below the target), and
h' = h/2 otherwise. No update divides by zero or changes the sign of h. An
isolated particle whose only pair is its self pair has dN/dh = 0 and N below
the target, so its h doubles until it converges or reaches the repeat limit.

D is not negative when every neighbour in support sits where the gradient
factor is zero. The outcomes of the fallback are as follows.

- A group of exactly coincident particles (q^2 = 0 for every pair) has the
  same N at every h. Above the target it is halved four times and released
  unconverged at h0/16, with rho 4096 times that of its first sweep.
- With a configured kernel whose gradient coefficients are zero in an inner
  segment (a flat core), a group whose neighbours all lie in that segment and
  whose N is above the target is halved until its neighbours reach segments
  with a negative gradient factor, and then takes the Newton step. With few
  neighbours N moves in coarse steps, and such a particle can still reach the
  repeat limit and be released unconverged.
- err = +0 reaches the fallback only with a negative tolerance, and gives h/2.
- h/2 of the smallest normal h (exponent field 1) is +0, as the clamp can give
  already.

From ECO 2 on, the fallback is as above. The base of release 1.3 and the
design after ECO 1 double h in the fallback whatever the sign of err, which
moves N further from the target when it is above it. The select of the next
h reads the sign of err from the test unit's working register, which holds it
from step 6 to the load of the next h at step 13, and both h/2 and 2h are
formed for the clamp already, so the change adds no register and no port.

A particle that misses tolerance joins the repeat queue once its i record has
been written back, in the order in which the tests finish. Groups are formed
one at a time, each as soon as the group before it has started and loaded its
contexts. The first sweep's groups come first, in index order. After them each
group takes up to eight particles from the head of the repeat queue, so a
repeat group holds the particles queued at that moment, from one to eight, and
runs at the full pair rate (section 5.7). A particle is swept at most five
times (the first sweep and four repeats), and one that misses tolerance after
its fourth repeat is released with the h of that sweep and the unconverged
flag. A particle's sums do not depend on the group it is swept in, so the
grouping of repeats affects only the timing and the release order, never a
result.

While a density batch has no group left to form but tests still pending, the
first group of the partition's next loaded batch is swept ahead. Its last j
record is held back until every result of the earlier batch has been released.
A particle of the earlier batch that joins the repeat queue first cancels that
group, whose pairs are discarded, and the group is swept again from its first
j record later. A force batch hands over to the next batch as soon as its last
group has loaded its contexts.

Results are released in the order in which the test unit finishes them, so the
results of one batch can leave in any order and the header's index identifies
each one. Every result of a batch is released before any result of the
partition's next batch, and the last one carries batch end.

6. Spine
========

6.1 Stages
----------

The spine stands in the trunk between the partition columns and in a foot strip
along the south edge. Its ingress stages are listed below.

======  =======================================================  ===============================
Cycle   Stage                                                    Place
======  =======================================================  ===============================
1       ingress capture, skid buffer, ``ing_ready``              trunk, south end
2       parse (kind, partition, pending configuration)           trunk, south end
3       south station, drives ``u_part_sw`` and ``u_part_se``    trunk, south pair's pin height
3       north station, drives ``u_part_nw`` and ``u_part_ne``    trunk, north pair's pin height
======  =======================================================  ===============================

The record bus is shared by the two partitions of a pair, and each partition
has its own valid. The return path is the arbiter, the equation-of-state unit
``sph_eos`` and the egress ``sph_egress``. The arbiter stands in the trunk at the
height of the south pair's result pins. The north pair's results reach it
through a trunk station, and the south pair's pass a matching station beside
it. The return path carries only the header and bits [127:0] of a partition
result, because bits [175:128] are zero in both passes (section 3.4). The
egress buffer holds four results.

6.2 Equation of state
---------------------

``sph_eos`` applies the ideal-gas equation of state to density results in at
most six FP32 stages. Force results pass through it as a delay line of the same
length, so results keep their order. Two constants are derived from gamma when
a configuration record is applied.

::

    gm1  = sub32(to32(gamma), ONE32)
    ggm1 = mul32(to32(gamma), gm1)

For rho = result[31:0] and u = result[63:32] the outputs are the following.
Here rho <= 0 holds when the exponent field of rho is 0, whatever its fraction
and sign, or when its sign bit is set.

::

    if rho <= 0:   P = c_s = pr = +0, header bit 180 set
    elif u == 0:   P = c_s = pr = +0
    else:
        P   = mul32(mul32(gm1, rho), u)
        x   = mul32(ggm1, u)
        c_s = (x == 0) ? +0 : mul32(x, rsqrt32(x))
        pr  = mul32(mul32(gm1, u), recip32(rho))

Gamma must exceed 1, because the sound speed takes the magnitude of x.

From ECO 1 on, the first test is rho <= 0 as above. The base of release 1.3
tests rho == 0 (an exponent field of 0) instead, so a negative rho passes
through the conversions and returns a negative P and pr. Such a rho comes from
negative masses or from a kernel table with a negative segment, and the
specification was changed to return +0 and flag it. The test takes the sign
bit from the stage that already holds rho, so the change adds no register and
no port.

7. Protocols
============

7.1 Ingress and partition input
-------------------------------

The ingress is a standard valid/ready stream with ``ing_ready`` driven from a
flip-flop. The spine pushes records to a partition with no ready in the same
cycle. It forwards a beat to a partition only while its registered copy of
that partition's ``rec_ready`` is high, and a beat that reaches the partition
with ``rec_valid`` high is always taken. After ``rec_ready`` falls at the port,
at most two more beats arrive (Retezat-SPH Interface, section 4.2). The
partition's input buffer holds eight entries, and ``rec_ready`` is high only
while the buffer can take six more beats, so it never overflows and keeps a
margin. A configuration beat goes to all four partitions in the same cycle,
so the spine sends one only when all four copies of ``rec_ready`` are high.

7.2 Results
-----------

Results leave a partition by request and grant. ``res_req`` is high while the
result buffer (eight entries) holds a result that has not been granted. The
spine answers with a one-cycle ``res_grant``, and the partition drives
``res_valid`` and ``res_data`` exactly two cycles after the grant is at its
port. A grant that finds no waiting result is ignored.

The grant and result paths have the same latency for all four partitions,
because the south pair gets registers that match the north pair's trunk
station. Results therefore reach the arbiter in grant order. The arbiter grants
at most one partition every second cycle, round robin, and only while fewer
than four results are reserved between a grant and the egress, because the
egress buffer holds four. A granted result therefore never waits, and egress
backpressure only delays grants. Results that wait, wait inside the partition.
The request that the arbiter sees reflects a grant only four cycles after it,
so the arbiter does not grant the same partition again in those four cycles.

A reservation lasts from the grant to the load of the result's second beat,
13 cycles with ``egr_ready`` high, so the return path carries at most four
results in 13 cycles against one in two at the egress pins. A partition
returns 32 results for a batch of 32,808 cycles at FOLD = 4, so this limit
does not touch the pair rate.

7.3 Batches and bank credits
----------------------------

The chip scheduler holds two bank credits for each partition and sends a batch
only against a credit. The batch-end result returns the credit. With the
credits a batch always finds a free bank and i-store half, so one partition's
records never wait behind another's.

7.4 Configuration barrier
-------------------------

A configuration record is a barrier. The parse stage takes it into a pending
store with one entry for each address from 0 to 8. A later record for an
address replaces the pending one, which leaves the same registers because no
batch runs between them, and a record for an address above 8 is dropped. While
any record is pending, the spine keeps forwarding the records of open batches
and stalls the first command in the parse stage, together with every beat
behind it. A batch is open from its command to its record marked last.

The store is released once every batch already forwarded has returned its
batch-end result through the egress and the return path is empty. The spine
then broadcasts the pending records to all four partitions, lowest address
first and one a cycle, and applies gamma to its own registers as address 8
passes. Configuration therefore never changes under a running batch or a result
in flight, and every batch runs under the configuration in force when its
command passed the parse stage. With n addresses pending, the ingress takes
its next beat n + 3 cycles after the last batch-end beat leaves the egress.

Any number of configuration records may stand inside an open batch, but the
sender must then send the remaining records of every open batch before the
next command. A command sent ahead of them stalls the parse stage in front of
the records that would close the open batch, so the barrier never opens and
the ingress stalls until a reset.

A barrier drains every partition and refills it. Partition p loses C_p cycles
of pair issue.

::

    C_p = (I_max - I_p) + D_res + L_egr + L_cfg + F + S

==========  ===================================================================
Term        Meaning
==========  ===================================================================
I_p         cycle of partition p's last pair issue before the barrier
I_max       the latest I_p of the four partitions
D_res       cycles from a last pair issue to its result at the output port,
            plus about 3.25 cycles for each result still waiting for a grant
            (section 7.2)
L_egr       egress latency, 10 cycles (section 13)
L_cfg       n + 3 cycles for n pending addresses, 1 to 9 (above)
F           ingress cycles that carry p's next batch and every batch sent
            ahead of it, 1 + n_i + n_j for each
S           cycles from p's last record written to its first pair issued
==========  ===================================================================

With equal batches of 32 x 256 that end together, four refilling partitions
give F up to 4 x 289 = 1,156 cycles, and C_p is at most 1,300 cycles, some
4% of the 32,808 cycles of one batch at FOLD = 4. A configuration change is
therefore best placed between the passes, where the chip scheduler re-streams
the j records anyway.

7.5 Head-of-line blocking
-------------------------

A partition that receives a batch while it has no free bank or i-store half
holds the batch in its input buffer and lowers ``rec_ready``. The spine cannot
forward that partition's next beat, so the whole ingress stream stalls until a
bank frees. The result is still correct, but every partition waits. This is a
known limitation, and the bank credits of section 7.3 avoid it.

8. Reset
========

``core_rst_n`` is synchronous and active low. The spine registers it once and
carries it to each partition through the stations, and each partition
registers it twice more before its own fan-out. No flip-flop has an asynchronous
reset, because the kit's scan flip-flops have none. The spine's internal reset
is stretched over the partitions' reset pipeline, so the spine leaves reset
only after every partition has, whatever the pulse width.

Each handshake output register takes its reset from one stage earlier than the
logic behind it. ``ing_ready`` and ``egr_valid`` take it from the pin itself,
and ``rec_ready``, ``res_req`` and ``res_valid`` from the partition's first
reset register. No port therefore accepts or offers a transfer while the logic
behind it is in reset, and ``ing_ready`` stays low until every partition has
left reset. ``egr_side`` resets to 0. The reset values and the exact release of
each port are given in the Retezat-SPH Interface, section 3.

A reset drops every record and result in flight and returns every configuration
register to 0. SRAM contents are not reset, but the bank and i-store valid
flags are. A reset between the two beats of an egress result leaves a first
beat without its second, and the receiver discards a first beat that is not
followed by its second. The subsystem has one clock and one reset, so a reset
of the subsystem alone is a reset of all its logic, and the chip must restore
the bank credits and the configuration after it.

9. Clocking, clock gating and scan
==================================

9.1 Clock
---------

``core_clk`` is the only clock. It enters at the centre of the south edge, runs
up the trunk to a tap at the centre of the plain channel between the partition
rows (section 10.2), and branches with equal lengths to the four partition
clock pins, which sit at the middle of each partition's port edge. The spine's
registers are balanced to the partitions' registers. The tree builder does not
see the partition's own insertion delay behind its clock pin, so the top's
clock step adds buffers ahead of each partition clock pin until the pin's
arrival plus the partition's mean register latency (225.9 ps at SS in run
``part-route-316e84d``) meets the spine registers' mean arrival. The skew
limit is 100 ps across both levels.
The SRAM clock pins join the register tree, not a separate macro tree. SRAM
input hold (50 ps in the typical-only Liberty) is met with as few buffers as
the placement of the driving flip-flops allows.

``core_clk`` may stop, high or low, between any two edges, and the logic keeps
its state, because the subsystem is one synchronous domain with latch-based
clock gates and synchronous SRAMs.

9.2 Clock gating
----------------

``sph_clock_gate`` (ports ``clk``, ``en``, ``test_en``, ``gclk``) wraps the
kit's ICG cell ``ICGx1_ASAP7_75t_L``, and ``test_en`` is ``scan_en``. Gates
cover the accumulator sums, the configuration registers and the spine's
pending configuration, the entries of the input, result and egress buffers,
the bank write data, the hold registers of the shared operators and the
pipeline registers of idle units where the enable is simple. Every
gate's enable includes its register group's reset, so a synchronous reset
reaches the gated registers. Valid bits and control state are never gated.

9.3 Scan
--------

Scan is full. The RTL has the scan ports and ties ``scan_out`` to 0. The flow
swaps every flip-flop to a scan cell after the floorplan, stitches the
chains by location after global placement, and stitches them again leaf by
leaf of the clock tree once the tree stands, so that consecutive cells share a
clock leaf and the scan paths need few hold buffers. Shift runs at 100 MHz in the
``shift`` mode. The chains are listed below.

======================  ========  =============================================
Level                   Chains    Content
======================  ========  =============================================
``sph_part``            2         ``scan_in[k]`` to ``scan_out[k]``, k = 0, 1
``sph_top``             8         chain 2p+k: one eighth of the spine's
                                  flip-flops, then chain k of partition p
======================  ========  =============================================

A lockup latch is placed where a hand-over between the spine and a partition
needs one. The flow's SDC leaves ``scan_en`` free, so shift paths get hold
repair, while sign-off's modes hold it by case analysis. An ICG with its test
enable held at 1 passes no edge in the timer, so the project's shift timing
checks that the number of timed registers equals the register count.

After a shift the register state is arbitrary, and ``core_rst_n`` must be
asserted before functional traffic.

10. Floorplan
=============

The outlines below are derived from the netlists of RTL freeze (section 15).
The partition's comes from the synthesis of run ``part-route-316e84d`` at
FOLD = 4, and the top's die follows from the partition outline.

10.1 Partition
--------------

Utilization is standard cells plus macros over the core area, with the scan
netlist. The outline in ``flow/sph_part/settings.tcl`` and the figures of run
``part-route-316e84d`` are listed below.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Synthesized cells                      58,720 (19,304 registers)
Standard cells, scan netlist           11,272 um^2
Bank macros (``fakeram_256x128``)      4 x 16.72 x 84.0 = 5,618 um^2
I-store macro (``fakeram7_64x256``)    33.25 x 46.8 = 1,556 um^2
Target utilization                     52%
Core needed at 52%                     (11,272 + 7,174) / 0.52 = 35,473 um^2
Outline                                196.992 x 178.2 um (3,648 sites of
                                       0.054 um, 660 rows of 0.27 um)
Utilization                            52.5% at floorplan, 53.7% placed,
                                       56.4% routed
=====================================  ==========================================

The height of 660 rows is 33 pitches of the M6 straps (5.4 um). An odd
number of pitches is needed because the top stacks the partition rows on a
10.8 um grid, and an even one would leave a channel of 10.8 um. The width then
gives the core for 52%, 0.4% short of it, which the first run accepted.

The port edge faces the trunk. It is the east edge as drawn and the west edge
in the mirrored copies. Mirroring about the trunk axis keeps each pin's height,
so one pin plan and one budget serve all four copies. The 463 partition pins
stand on M4 along the port edge in the groups below, with the clock at the
middle of the edge (y = 89.1 um).

==================  ==================  ===============================================
Group               Span of y (um)      Pins
==================  ==================  ===============================================
results             4.0 to 82.5         ``res_data``, ``res_valid``, ``res_req``,
                                        ``res_grant``
controls            84.1 to 94.1        ``core_rst_n``, ``scan_en``, ``scan_in``,
                                        ``scan_out``
records             95.7 to 174.2       ``rec_data``, ``rec_kind``, ``rec_last``,
                                        ``rec_valid``, ``rec_ready``
==================  ==================  ===============================================

The ``res_*`` pins are grouped so that the arbiter can stand at their height.
The macros stand along the north edge. The i store is at the west end with its
pins to the east, and the four bank macros follow in two facing pairs, each
pair's pins on a channel of 12 um between their pin edges. The pairs stand back
to back with a gap of 0.2 um, because M4 spacing between abutted SRAM
obstructions failed in routing (runs ``part-route-abutted`` and
``part-route-gap``). Each channel leaves 8 um of rows inside the 2 um
keep-outs for the banks' port registers and their SRAM hold buffers, about
five BUFx2 cells for each of the pair's 276 data inputs. The datapath fills the
south and east of the partition and flows toward the port edge.

10.2 Die
--------

The die places the partitions in two columns of two around a trunk of at
least 29.64 um, with a foot strip of 12 um along the south edge and a plain channel of
at most 10 um between the partition rows. The rows stand on a 2.16 um grid, so
every partition pin falls on a top M4 track, and a whole number of 10.8 um
apart, so the M6 straps of both rows share one pitch. The trunk is a whole
number of the router's 0.57 um gcells wide, so both port edges fall on gcell
boundaries (run record "sph_top: route overflow at the partitions' port
edges", section 2).

The die is the smallest 1.2:1 die in whole microns that holds these, and the
top's floorplan step derives it from the partition's LEF. For the frozen
partition the height sets the die. The foot, two partition rows and the
channel reach 374.76 um, so the die is 375 um tall and 450 um wide, and the
trunk takes the 53.58 um that the columns leave. The early top runs in
``runs/table.csv`` placed a stand-in abstract of the first-cut partition
outline in a smaller die. The table below gives both.

==============  ======================================  ======================================
Item (um)       Early top runs, first-cut partition     Frozen partition, runs ``top-route-*``
==============  ======================================  ======================================
Partition       156.978 x 134.46                        196.992 x 178.2
West column     x = 0.972 to 157.950                    x = 0.972 to 197.964
Trunk           x = 157.950 to 187.590 (29.64)          x = 197.964 to 251.544 (53.58)
East column     x = 187.590 to 344.568                  x = 251.544 to 448.536
South row       y = 12.96 to 147.42                     y = 12.96 to 191.16
Channel         y = 147.42 to 153.36 (5.94)             y = 191.16 to 196.56 (5.40)
North row       y = 153.36 to 287.82                    y = 196.56 to 374.76
Die             346 x 288, 1.20:1                       450 x 375, 1.20:1
==============  ======================================  ======================================

The channel between the partition rows is plain, and its rows are cut back to
the trunk. The trunk holds the spine's stations and arbiter, so it is not a
plain channel. The spine's own cells take 4,590 um^2 in run
``top-return-144-d050``, more than a third of the 12,400 um^2 of trunk and
foot in the first-cut die. The record stations, the arbiter and the return
stations are each held to a box across the trunk at the height of the pins
they serve, sized to their cells (run record "sph_top: spine guide boxes that
closed the trunk", section 3).

10.3 Pins
---------

Every top pin is on the south edge, in the order of the router's port. From the
west end, groups of ingress byte 2k, ingress byte 2k+1 and egress byte k repeat
for k = 0 to 15, with bit 0 of each byte westmost. Clock, reset and scan stand
at the centre, and the braid continues on their east side. Valid, ready and
sideband stand at the east end. The top has 416 pins (256 + 128 data, 5 + 4
sideband, 4 valid and ready, clock, reset, and 17 scan). They stand on M5 at
a 0.72 um pitch (every 15th track of 48 nm), which takes 299.5 um of the edge,
and the clock pin sits on the track nearest the centre line. The pin order is
generated from the partition's settings into the file
``constraints/sph_top.pins``, now for the 450 um die, so the offsets move
whenever the die changes.

10.4 Trunk wiring
-----------------

The foot strip carries the braided bits to the trunk on M2, M4 and M6. The
buses that cross the trunk's cuts are listed below. A result bus is 144 data
bits with its valid and partition bits.

====================================  =========  ==================================
Cut                                   Wires      Content
====================================  =========  ==================================
foot to arbiter                       about 440  ingress 263 (256 data, 2 kind,
                                                 1 last, 4 valid), one result bus,
                                                 controls and scan
arbiter to north station              about 580  ingress 261 (2 valid), two north
                                                 result buses, controls and scan
above the north station               local      port wiring only
====================================  =========  ==================================

The global route of run ``top-return-144-d050`` counted every net that crosses
a cut, the spine's own nets included, against the free vertical tracks on M3,
M5 and M7 after the supply straps. Its counts are listed below.

==========================  ========  ====  ===========
Cut                         y (um)    Nets  Free tracks
==========================  ========  ====  ===========
foot to arbiter             13.46     799   1,811
arbiter to south station    94.22     880   1,793
channel                     150.39    924   1,786
north return to station     232.89    673   1,811
above the north station     269.76    520   1,811
==========================  ========  ====  ===========

The busiest cut uses about half the free tracks, and the route had no
overflow.

10.5 Spare cells
----------------

From release 1.3 both levels hold groups of spare cells in their base layers,
so that a later logic change can be made in metal only, as ECO 1 is (sections
3.4 and 6.2). A group holds the ten cells listed below, all LVT and of small
drive. The set covers
the usual fixes of a metal-only change: an inversion, any two-input function
in one or two cells, a complex gate of three inputs, a parity or a select
(XOR2), a buffer for a long or late wire, and a register.

===========  =====================  =======================================
Cell         Master                 Connection in the base
===========  =====================  =======================================
``tie``      ``TIELOx1``            drives the inputs of the group
``inv_0``    ``INVx1``              input tied low, output open
``inv_1``    ``INVx1``              input tied low, output open
``nand2``    ``NAND2x1``            inputs tied low, output open
``nor2``     ``NOR2x1``             inputs tied low, output open
``aoi21``    ``AOI21x1``            inputs tied low, output open
``oai21``    ``OAI21x1``            inputs tied low, output open
``xor2``     ``XOR2x1``             inputs tied low, output open
``buf``      ``BUFx2``              input tied low, output open
``flop``     ``SDFHx1``             D tied low, clock from the nearest leaf,
                                    SE on ``scan_en``, SI and QN in the
                                    local scan chain
===========  =====================  =======================================

Instance N of cell C of group G is named ``spare_G_C``, and the group's tie
net ``spare_G_low``. Every spare instance is placed in the group's rows after
global placement, fixed once legalized and held from every repair, resize
and removal. The flip-flop is a scan cell like any other. It is taken into
the clock tree, which clocks it from the nearest leaf, and into the scan
chain that passes it, so that the skew, flat-timing and scan checks take it
like every register and a later change can use it without touching the
tree. It is held once the tree is built, because the tree builder stops on a
held sink.

The groups stand on a grid of 27 um squares, five M6 strap pitches. Each
square that holds logic gets a group at the logic cell nearest its centre,
so no logic cell lies more than about 27 / sqrt(2) = 19.1 um from a group.
The partition's grid starts at its core origin. The top's starts at the west
partitions' east edge, so that two columns of squares span the 53.58 um of
the trunk, and its foot strip takes a row of squares of its own. Changes are
likeliest in control logic and in the spine's return path, so the six squares
of each level with the most registers of the sequencer, the fill and the
configuration (partition) or of the stations' returns, arbiter, equation of
state, egress and parser (top) get a second group. The figures of run
``signoff-0da8922`` are listed below.

==============================  ==============  ==============
Item                            Partition       Top
==============================  ==============  ==============
Groups                          58 (52 + 6)     43 (37 + 6)
Spare cells                     580             430
Share of standard cells         0.99%           1.40%
Farthest logic cell from group  19.2 um         20.3 um
==============================  ==============  ==============

The top's share is above 1% because its logic stands in a narrow trunk and a
foot strip, where 37 squares are needed to keep every cell within reach. The
top's farthest cell is a clock delay buffer beside a partition's clock pin,
placed after the groups. A
spare cell is found by query: the free cells of a master are those whose
output has no net, and the ECO takes the one nearest the point of change
(``flow/common/eco.tcl``). The report ``make spare-report`` gives the share
and reach of both levels, and ``make base-digest-check`` holds the base's
placed components to their committed digest.

11. Power
=========

The partition's grid uses M1 and M2 rails and M5 and M6 straps, and its supply
pins are its M6 straps. M6 and M8 both run east to west, so the top joins the
partitions through vertical M7 straps laid over them, which cross every
partition's M6 pins, with the M8 and M9 mesh above. The partitions are placed
so that the M6 straps of the north and south rows fall on one pitch. The spine's
rows get M5 and M6 straps of their own. Supply enters through bumps at a 40 um
pitch on each rail, with VDD and VSS offset by half a pitch, each a 16 um square
on the M9 straps, 99 on each rail over the 450 x 375 um die. The bumps are the
sources of the top's static analysis, and the partition's own drop is judged
with its feeds where the top's M7 straps cross its M6 pins.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The split and the SRAM loads are listed below.

==============================  =============================================
Item                            Value
==============================  =============================================
Static drop, partition          1.0% per rail
Static drop, top                2.0% per rail
``fakeram_256x128``             3 mW at full load, 12 mW a partition
``fakeram7_64x256``             2 mW at full load, 2 mW a partition
SRAM, whole subsystem           4 x 14 = 56 mW (20 macros)
==============================  =============================================

These SRAM figures are those of the 800 MHz grade. At 900 MHz each SRAM is
accessed 900/800 times as often, and its full-load power is 3.375 and 2.25 mW,
63 mW for the subsystem. The drop limits are the same at both grades.
The SRAM figures rest on the kit's typical-only memory views and are estimates.
The logic's power comes from the workload run's activity and is not estimated
here.

12. Timing budgets
==================

The clock targets are 800 MHz at SS (0.63 V, 100 C) in the ``func`` mode, and
900 MHz for the faster grade of the same layout, with 100 MHz in the ``shift``
mode and hold also closed at FF at both grades. The budgets are listed below.

=====================================  =====================================
Item                                   Value
=====================================  =====================================
Setup uncertainty                      40 ps
Hold uncertainty                       10 ps
Derate, cells and wires                5% OCV
Derate, SRAM paths                     10% (typical-only views)
Skew across both levels                100 ps
Top input delay (ingress, reset)       560 ps
Top output delay (egress)              500 ps
Partition input and output delay       56% of the period, all placements,
                                       0.70 ns at 800 MHz and 0.623 ns at
                                       900 MHz, except 0.75 ns at both for
                                       ``res_valid`` and ``scan_out``
                                       (section 12.1)
First placed timing at SS              within 5% of the period (62.5 ps)
                                       before routing starts
=====================================  =====================================

At FOLD = 4 the partition placed with +59.2 ps at SS and routed with +19.6 ps
at SS and +4.8 ps of hold at FF (run ``part-route-316e84d``). The top placed
with +90.5 ps and routed with +76.0 ps at SS and +8.7 ps of hold at FF (run
``top-route-4281e4d``), timed with the partition's views.

The top's delays are tight because the router is adjacent, and they count from
the mean clock arrival at the registers. They stay in ps at both grades,
because the router's own delays do not scale with the period. A top input
then has 1.25 - 0.56 - 0.04 = 0.65 ns to its capture flip-flop at 800 MHz and
1.111 - 0.56 - 0.04 = 0.511 ns at 900 MHz, and a top output has 0.71 and
0.571 ns from its launch. The partition's budget is one SDC for all four
placements, mirrored ones included. It leaves 1.25 - 0.70 - 0.04 = 0.51 ns
inside the partition for a pin-to-flip-flop or flip-flop-to-pin path at
800 MHz and 1.111 - 0.623 - 0.04 = 0.448 ns at 900 MHz, and 0.70 or 0.623 ns
outside for the trunk wire and the station, at every port but ``res_valid``
and ``scan_out``.

12.1 Port budgets
-----------------

The partition is timed alone with one SDC for all four placements. Every port
except the clock carries a budget for the spine's side of its path, counted
from the mean clock arrival at the partition's registers, and the partition
closes its own side against that budget. Mirroring keeps every pin's height
(section 10.1), so the as-drawn and mirrored placements share one budget. The
port groups are the buses of ``sph_part`` and their budgets are listed below,
at 800 and 900 MHz.

==============  ====  =====  =================  ===========  ==========================================
Group           Dir   Pins   Outside max        Outside min  Spine's side
==============  ====  =====  =================  ===========  ==========================================
``core_rst_n``  in    1      700 / 623 ps       0 ps         station copy of the reset
``rec_data``    in    256    700 / 623 ps       0 ps         record station of the pair
``rec_kind``    in    2      700 / 623 ps       0 ps         record station of the pair
``rec_last``    in    1      700 / 623 ps       0 ps         record station of the pair
``rec_valid``   in    1      700 / 623 ps       0 ps         record station, one valid a partition
``rec_ready``   out   1      700 / 623 ps       0 ps         ready copy in the record station
``res_data``    out   192    700 / 623 ps       0 ps         result register of the pair's return station
``res_valid``   out   1      750 / 750 ps       0 ps         select and enable of that result register
``res_req``     out   1      700 / 623 ps       0 ps         request copy in the return station
``res_grant``   in    1      700 / 623 ps       0 ps         grant register of the return station
``scan_en``     in    1      700 / 623 ps       0 ps         held at 0 in the ``func`` mode
``scan_in``     in    2      700 / 623 ps       0 ps         end of a spine chain
``scan_out``    out   2      750 / 750 ps       0 ps         a top ``scan_out`` pin
==============  ====  =====  =================  ===========  ==========================================

In the budgeted view an input is driven by a BUFx4 cell and an output drives
7 fF. Because the minimum is 0 ps, the partition must hold its own inputs for
hold, and in its routed netlist every functional input pin drives a chain of
hold buffers first (five buffers and 161 ps at SS on ``rec_data[20]``).

12.1.1 Derivation
~~~~~~~~~~~~~~~~~

A port path has the period of 1,250 ps less the setup uncertainty of 40 ps,
which is 1,210 ps. The budget gives 700 ps of it to the spine's side and
leaves 510 ps to the partition's side, as in section 12. At 900 MHz the path
has 1,111 - 40 = 1,071 ps, and the same share of 56% of the period gives
623 ps to the spine's side and leaves 448 ps inside. ``res_valid`` and
``scan_out`` are the exceptions. ``res_valid``'s spine's side selects the west or east result bus and enables
the return station's 145 registers, which took 653.2 ps in ``u_part_sw`` on
the first layout built at 900 MHz, and that time does not shrink with the
period. Inside the partition it leaves a register at the pin, which took
193 ps. It therefore has 750 ps at both grades, which leaves its register
460 ps at 800 MHz and 321 ps at 900 MHz. ``scan_out`` has 750 ps at both
grades as well. The last partition of a chain drives a top ``scan_out`` pin,
whose output budget of 500 ps (the router's) counts in the ``func`` mode, and
the top's wire and buffers from a partition to the centre pins take up to
177 ps beyond it. Inside, the chain's last scan cell drives the pin through a
buffer. The flow closes the layout with the shared budget, which gives that
path more time inside, and sign-off holds it to 750 ps.

The spine's side of an input holds the offset of the station's clock from the partition's mean
arrival, the station register's clock-to-output time and the trunk wire to
the pin. For an output it holds the wire from the pin, any logic in front of
the spine's register and that register's setup time.

The lengths follow from the stations' boxes across the trunk (section 10.2)
and from the pin spans of the routed partition, placed in the rows of the
die. The figures of run ``signoff-05630ca`` are listed below (um, die
coordinates).

====================================  =======================================
Item                                  Value
====================================  =======================================
Trunk                                 x = 197.964 to 251.544 (53.58)
Station boxes                         x = 199.964 to 249.544 (2 um in from
                                      each port edge)
South record station                  y = 146.65 to 152.22
North record station                  y = 330.25 to 335.82
Arbiter (south pair's results)        y = 75.42 to 82.14
North return station                  y = 259.68 to 265.08
Record pins, south pair               y = 136.96 to 161.92
Record pins, north pair               y = 320.56 to 345.52
Result pins, south pair               y = 69.47 to 88.09
Result pins, north pair               y = 253.07 to 271.69
====================================  =======================================

A record bus is shared by the two partitions of a pair, so each of its nets
spans the trunk from one port edge to the other, 53.58 um. Along the trunk a
station register lies at most 161.92 - 146.65 = 15.27 um from the farthest
record pin, in either row. The longest record net is therefore about
53.58 + 15.27 = 68.85 um. A result net runs from one port edge to a register
in the arbiter's box, at most 249.544 - 197.964 = 51.58 um across and
88.09 - 75.42 = 12.67 um along the trunk, 64.25 um in all. The north pair's
results reach the north return station over at most 51.58 + 12.01 = 63.59 um.

The kit's average signal wire has 32.3 ohm and 0.173 fF per um. The longest
net of 68.85 um then has 2.22 kohm and 11.9 fF, and its distributed delay is
0.5 x 2.22 kohm x 11.9 fF = 13.2 ps. The wire takes only about 2% of the
700 ps, so the spine's side is set by its cells and by the offset between the
levels' clocks, which the skew limit of 100 ps bounds.

The slowest record bit of ``u_part_nw`` in flat timing shows the sum. Its
parts are listed below.

======================================================  ========
Part of the path (``rec_data[239]``, SS)                 Time
======================================================  ========
Station's clock ahead of the partition's mean arrival     -8.2 ps
Station register, clock to output                        103.5 ps
Inverter                                                  53.0 ps
Repeater (BUFx2)                                          88.1 ps
Trunk wire to the first cell inside                       15.0 ps
Spine's side                                             251.4 ps
======================================================  ========

A register, one inverter and one repeater take about a third of the budget,
so 700 ps leaves room for a select or enable with a large fanout at the
spine's register. ``res_valid`` is such a signal (section 12.1.3).

12.1.2 Measured slack
~~~~~~~~~~~~~~~~~~~~~

Both levels were timed flat in the ``func`` mode with the router's SPEF, and
the partition was also timed alone with its own SDC (the budgeted view). The
worst setup slack at SS through each port group at 900 MHz, the grade that
binds, is listed below for the budgeted view and for each placement.

==============  ===  ========  =========  =========  =========  =========
Group           Dir  Budgeted  u_part_sw  u_part_nw  u_part_se  u_part_ne
==============  ===  ========  =========  =========  =========  =========
``core_rst_n``  in   +212.3    +606.1     +588.6     +658.7     +622.2
``rec_data``    in   +206.7    +593.2     +606.9     +597.1     +617.7
``rec_kind``    in   +223.7    +652.3     +676.6     +655.0     +680.1
``rec_last``    in   +222.6    +664.2     +670.9     +668.8     +676.6
``rec_valid``   in   +224.9    +680.3     +666.3     +654.3     +701.5
``rec_ready``   out  +265.3    +755.0     +746.7     +779.3     +769.9
``res_data``    out  +230.7    +630.2     +654.8     +630.7     +641.9
``res_valid``   out  +124.2    +332.3     +302.3     +304.5     +375.2
``res_req``     out  +244.6    +727.9     +741.1     +733.2     +740.2
``res_grant``   in   +226.1    +701.2     +698.7     +668.9     +673.3
``scan_en``     in   none      none       none       none       none
``scan_in``     in   +217.2    +600.0     +518.6     +472.7     +472.1
``scan_out``    out  +70.2     +223.0     +165.9     +216.3     +160.2
==============  ===  ========  =========  =========  =========  =========

The worst hold slack at FF is listed below in the same way. It is the same at
both grades.

==============  ===  ========  =========  =========  =========  =========
Group           Dir  Budgeted  u_part_sw  u_part_nw  u_part_se  u_part_ne
==============  ===  ========  =========  =========  =========  =========
``core_rst_n``  in   +32.7     +121.8     +125.3     +101.7     +109.7
``rec_data``    in   +28.4     +95.1      +88.7      +92.8      +88.9
``rec_kind``    in   +32.2     +105.1     +94.2      +104.1     +93.1
``rec_last``    in   +32.6     +104.4     +99.9      +99.9      +94.8
``rec_valid``   in   +31.6     +93.5      +97.0      +101.6     +83.6
``rec_ready``   out  +64.4     +59.8      +70.6      +49.6      +56.4
``res_data``    out  +59.1     +57.7      +57.0      +64.7      +56.1
``res_valid``   out  +69.1     +117.0     +99.1      +89.6      +96.6
``res_req``     out  +69.4     +68.1      +65.9      +66.4      +64.8
``res_grant``   in   +31.8     +82.1      +84.3      +94.9      +94.1
``scan_en``     in   none      none       none       none       none
``scan_in``     in   +28.8     +115.6     +136.7     +165.9     +143.8
``scan_out``    out  +94.9     +142.5     +181.1     +144.0     +182.8
==============  ===  ========  =========  =========  =========  =========

Every group meets setup and hold in every placement at both grades. At
800 MHz each group has more setup slack, and the least is +209.2 ps
(``scan_out``, budgeted). ``scan_en`` is held at 0 by case analysis in the
``func`` mode, so no path runs through it. In flat timing a port path runs
from register to register across the level, and its slack is larger than in
the budgeted view wherever the spine's side takes less than its budget.

12.1.3 Time taken outside
~~~~~~~~~~~~~~~~~~~~~~~~~

The time the spine's side took in flat timing is listed below, from the
placement's mean clock arrival over its registers (468.9, 471.5, 468.4 and
471.8 ps at SS, 245.8, 249.1, 245.5 and 249.4 ps at FF for ``u_part_sw``,
``u_part_nw``, ``u_part_se`` and ``u_part_ne``). An input counts to the first
cell inside the partition, as its latest arrival at SS and its earliest at
FF. An output counts from its driver's required time at SS, so the short
wire inside from the driver to the pin is counted outside as well. The limits
are those of the 900 MHz grade; the times do not depend on the period.

==============  ===  =======  =========  =========  =========  =========
Group           Dir  Limit    u_part_sw  u_part_nw  u_part_se  u_part_ne
==============  ===  =======  =========  =========  =========  =========
``core_rst_n``  in   max 623  216.8      227.0      162.3      185.9
\                    min 0    88.3       92.6       69.4       76.7
``rec_data``    in   max 623  246.7      234.1      224.8      202.9
\                    min 0    66.7       61.3       66.2       59.4
``rec_kind``    in   max 623  177.5      157.1      175.1      154.1
\                    min 0    71.9       64.4       71.2       63.5
``rec_last``    in   max 623  166.7      161.3      162.6      156.5
\                    min 0    71.4       68.4       68.1       64.6
``rec_valid``   in   max 623  152.3      162.7      173.1      134.1
\                    min 0    64.6       66.9       72.5       55.7
``rec_ready``   out  max 623  148.2      129.0      104.4      114.5
``res_data``    out  max 623  275.4      254.4      267.7      255.5
``res_valid``   out  max 750  585.6      614.8      569.5      541.3
``res_req``     out  max 623  146.1      122.9      147.6      129.8
``res_grant``   in   max 623  140.5      142.9      171.5      165.7
\                    min 0    55.5       58.4       68.3       67.3
``scan_in``     in   max 623  236.9      321.7      397.5      400.2
\                    min 0    101.9      121.5      142.0      120.5
``scan_out``    out  max 750  613.5      670.7      621.6      677.0
==============  ===  =======  =========  =========  =========  =========

The functional inputs take 134 to 247 ps of their 623 ps, and every input
arrives at least 55 ps after the mean clock arrival at FF, against a minimum
of 0 ps. ``scan_out`` comes closest to its budget, with 677.0 ps of its 750 ps
in ``u_part_ne``, and ``res_valid`` takes up to 614.8 ps of its 750 ps.

12.1.4 Runs
~~~~~~~~~~~

The figures come from the ``report-port-budgets-900`` step of run
``budgets-a3530c6``, on the base layouts of both levels rebuilt from a clean
checkout and the constraints of commit a3530c6, in the ``func`` mode, with the
router's SPEF of each level. Its ``report-port-budgets-800`` step gave the same
hold and outside times. Both reports exit non-zero on a group over its budget
or a negative slack, and both passed. ECO 2 and ECO 3 change no port path, and
their own reports are steps of ``make signoff``. No port path passes an SRAM,
so none rests on the typical-only SRAM views. The ``shift`` mode and the
sign-off command's extraction were not timed here. The tables are written by
``scripts/port_budget_table.py`` from the sessions of
``scripts/report_port_budgets.tcl``.

12.2 Speed grades
-----------------

One layout of each level serves two speed grades, and each grade is signed
off on it by a configuration of its own. The grades differ only in the
functional period and in what follows from it, as listed below.

=================================  ======================  ======================
Item                               800 MHz                 900 MHz
=================================  ======================  ======================
``func`` period                    1.25 ns                 1.111 ns
Sign-off configurations            ``sph_part``,           ``sph_part_900``,
                                   ``sph_top``             ``sph_top_900``
SRAM power at full load            3.0 and 2.0 mW          3.375 and 2.25 mW
(``fakeram_256x128``,
``fakeram7_64x256``)
Partition port budget              0.70 ns, and 0.75 ns    0.623 ns, and 0.75 ns
                                   for ``res_valid`` and   for ``res_valid`` and
                                   ``scan_out``            ``scan_out``
Workload's clock in the bench      1.25 ns                 1.111 ns (``+period_ns``)
Pair rate at FOLD = 4              8 x 10^8 a second       9 x 10^8 a second
=================================  ======================  ======================

Everything else is the same at both grades: the uncertainty of 40 ps for
setup and 10 ps for hold, the derates, the corners and the hold target, the
router's budgets of 560 and 500 ps, the ``shift`` mode at 100 MHz, the
outlines, places, channels and pin order, FOLD, the latency limits in cycles,
the skew limit of 100 ps, the SLVT ceiling of 35% and the IR drop limits.

The constraints of both levels read the grade from ``SPEED_GRADE``, which each
sign-off configuration sets in each mode. The flow leaves it unset and builds
at the faster grade, so synthesis maps the logic for 1.111 ns and every repair
works to that period. The 800 MHz grade then has the same hold slack and
139 ps more setup slack on every register-to-register path. Power, IR drop and the
port-budget tables are given for each grade at its own period.

13. Throughput and latency
==========================

A partition completes one pair every FOLD cycles, so the subsystem completes
4/FOLD pairs a cycle, one at FOLD = 4 (8 x 10^8 pairs a second at 800 MHz and
9 x 10^8 at 900 MHz). A pair is one live context against one j record, so
padding does not count. The pair rate and the latencies below are counted in
cycles and are the same at both grades.

The workload run of the top testbench prints ``FIGURE pair_rate_pct X``. In
each partition the window runs from the first result of its second batch to
the first result of its last batch, each result timed where it transfers at
the egress pins. The pairs counted are those of the second to the last but
one batch, each batch counting its j count times the sum of
1 + repeats (header bits 183:181) over its results, plus the pairs of the
last batch's first group of up to eight i records, less those of the second
batch's first group, since each first result follows the sweep of its first
group. A partition's rate is
pairs x FOLD / window cycles in percent, and X is the mean of the four rates.
The window includes batch changes and repeat sweeps but no configuration. The
workload uses unequal batch sizes across partitions, partly filled last groups
and a stated fraction of particles that miss tolerance on the first sweep. The
locked goal is at least 98.

The table below gives the figure from ``tests/bench/run.sh`` on commit
76ab51a at FOLD = 4, with the first groups counted as above.

=========  ===========  ==============  ==============
Partition  Pairs        Window cycles   Rate (%)
=========  ===========  ==============  ==============
``sw``     10,928       43,936          99.49
``nw``     11,064       44,504          99.44
``se``     10,480       42,070          99.64
``ne``     11,328       45,488          99.61
Mean                                    99.55
=========  ===========  ==============  ==============

A full batch of 32 x 256 takes 32,808 cycles at FOLD = 4, its 32,768 cycles
of pairs and up to 10 more at each group change. In the density pass a repeat
group waits for tests that are still in the pipeline, 36 cycles from a pair's
issue to its sums and then the test. The first group of the next batch is
swept meanwhile (section 5.8), so a batch change costs no more than a group
change unless a late repeat cancels that group. A full result buffer under
egress backpressure also stalls the sweep. A short group and a repeat
sweep run at the full pair rate (section 5.7).

Ingress latency runs from a beat's transfer at the pins in cycle 0 to
``rec_valid`` at every partition's input port. Egress latency runs from
``res_valid`` at a partition's output port in cycle 0 to the last beat at the
egress pins, with ``egr_ready`` high. The limits and the figures that the
project's latency check measured on commit b5fb64c (case ``basic``) are listed
below. The check gave the same figures in six cases on the RTL of commit
a45d335, at FOLD = 2 (Retezat-SPH Checks, section 5.2).

==================  ========  =========  =======  =====================================
Path                Planned   Measured   Limit    Stages
==================  ========  =========  =======  =====================================
Ingress             3         3          5        capture, parse, station
Egress              10        10         12       station or matching register,
                                                  arbiter, six EOS stages, two beats
==================  ========  =========  =======  =====================================

In time, the measured latencies and their limits are listed below for each
grade.

==========  ====================  ====================
Path        800 MHz (1.25 ns)     900 MHz (1.111 ns)
==========  ====================  ====================
Ingress     3.75 ns, limit 6.25   3.33 ns, limit 5.56
Egress      12.5 ns, limit 15.0   11.1 ns, limit 13.3
==========  ====================  ====================

14. Sizes and fold
==================

14.1 Size against the estimate
------------------------------

The requirements estimate about 27,000 cells a partition, 14,000 for the
spine and 122,000 for the subsystem. The routed subsystem holds 311,035 cells,
2.55 times the estimate, so the size target is missed. It stands in the
pending list of sign-off with its figure and cause. Counts leave out taps,
fill, decap cells and the SRAM macros, and the spine's figures are the top's
own cells. The measured counts are those of release 1.3's base (run
``signoff-0da8922``, repeated by run ``release-d0261ce``), which ECO 1 to ECO 3
leave as they are, since they change no cell.

======================  ========  ========  =====
Item                    Estimate  Measured  Ratio
======================  ========  ========  =====
Partition, synthesized  none      58,716    none
Partition, routed       27,000    68,956    2.55
Spine, synthesized      none      30,625    none
Spine, routed           14,000    35,211    2.52
Subsystem, synthesized  none      265,489   none
Subsystem, routed       122,000   311,035   2.55
======================  ========  ========  =====

The estimate counted placed cells, and the routed count holds the hold
buffers that repair adds until global routing. The design is neither padded
nor cut to reach a size. FOLD = 4 is the largest fold the requirements
accept, which gives the fewest operators, so no setting of the fold brings the
count closer.
Routed counts of earlier releases are kept in the run records (runs
``signoff-05630ca``, ``signoff-4bae37a`` and ``signoff-fbce337``).

The first estimate of 27,000 cells a partition left out most of what a
partition holds. Its 19,304 register bits alone are more than two thirds of
that figure, and 5,751 inverters stand behind them, because the kit's
flip-flop has only an inverted output and synthesis keeps each register's
polarity. The sequencer and its test unit take 14,812 cells, and the input
and result buffers with the fill unit 7,007. The accumulator's eight contexts
of four FP32 sums take 5,051 cells. The datapath is pipelined over 42 stages for 800 MHz at
SS (section 5.1), which puts 5,067 register bits in the record preparation and
the pair units, 4,335 of them in the hold registers of the shared operators.
Scan makes every register a scan cell. In release 1.0 the scan paths took
7,680 of the 9,982 hold buffers of the routed partition; with the chains
stitched by leaf they take 642 of 4,169 in release 1.2 (section 14.4). The
137 clock gates and the registers need a clock tree of 898 buffers. The spine's estimate of
14,000 left out the FP32 equation of state, whose RTL holds seven
multipliers, an adder, a reciprocal and a reciprocal square root, and which
takes 19,007 of the spine's 29,849 cells in release 1.0. It also left out the
2,005 register bits of the parse unit, most of them the pending
configuration.

14.2 Partition
--------------

The tables of sections 14.2 to 14.4 are generated by ``scripts/size_table.py``
(``make size-table``, a step of ``make signoff``) from the netlists of run
``signoff-fbce337``, release 1.2, on the RTL of commit fbce337, whose
synthesized netlists equal those of commit 616b106's RTL. The hold buffer
table also gives release 1.1 (run ``signoff-4bae37a``), from that run's
netlists. The netlists are flat. Registers and clock gates
keep their RTL names, so they are grouped by unit directly. A logic cell is
counted in the unit of the nearest register, clock gate or macro that captures
its output, so an operand multiplexer counts with the operator behind it.

The synthesized cells of the partition (run ``signoff-fbce337``) are listed
below by unit. Registers counts the register vectors of the RTL and Bits their
flip-flops. Buf/inv counts the buffers and inverters among the logic cells.
The last row holds the port registers and the inverters that drive the output
pins.

=============================  =========  ======  ===========  ======  =======  ======
Unit                           Registers    Bits  Clock gates   Logic  Buf/inv   Cells
=============================  =========  ======  ===========  ======  =======  ======
u_accum (sph_accum)                   32   1,421            8   3,622      585   5,051
u_cfg (sph_part_cfg)                  23   1,704            9     218        4   1,931
u_combiner (sph_combiner)             74   1,835           17   8,747    3,001  10,599
u_fill (sph_fill)                     14     318            1   1,291      145   1,610
u_hseq (sph_hseq)                    183   4,292           43   3,111      578   7,446
u_in_buf (sph_in_buf)                 12   2,083            8     319      276   2,410
u_istore (sph_istore)                  0       0            0     299       30     299
u_jbank (sph_jbank)                    1       1            0     294      264     295
u_kernel (sph_kernel)                 26   1,353            7   5,111    1,817   6,471
u_pair_front (sph_pair_front)         27   1,037            5   6,279    1,895   7,321
u_rec_prep (sph_rec_prep)             21     842            4   3,623    1,199   4,469
u_res_buf (sph_res_buf)               14   1,740            8   1,239       82   2,987
u_test (sph_hseq_test)                56   2,415           27   4,924      786   7,366
ports and pins                         7     263            0     198      198     461
Total                                490  19,304          137  39,275   10,860  58,716
=============================  =========  ======  ===========  ======  =======  ======

The shared FP24 operators are counted from the windows of the operator lanes
(section 5.1), one operator to a window. Lane cells are the cells that the
lane's registers capture, the operand selection included, and Hold bits are
the bits of the unit's stage-hold registers. The operators of run
``signoff-fbce337`` are listed below.

=============================  ===========  ======  ==========  =========
Unit                           Multipliers  Adders  Lane cells  Hold bits
=============================  ===========  ======  ==========  =========
u_combiner (sph_combiner)                7       2       7,368      1,563
u_kernel (sph_kernel)                    2       2       3,153      1,140
u_pair_front (sph_pair_front)            2       3       4,252        900
u_rec_prep (sph_rec_prep)                3       1       2,829        732
Total                                   14       8      17,602      4,335
=============================  ===========  ======  ==========  =========

The 22 operators and their lanes take 30% of the partition. The FP32
operators of the accumulator and the test unit have no registers of their own
names and are counted with their units.

14.3 Top
--------

The synthesized own cells of the top (run ``signoff-fbce337``) are listed
below by unit. The two record stations and the four return stations are each
counted together. The last row holds the inverters between flip-flops and the
top's output pins or the partitions' input pins.

===========================  =========  =====  ===========  ======  =======  ======
Unit                         Registers   Bits  Clock gates   Logic  Buf/inv   Cells
===========================  =========  =====  ===========  ======  =======  ======
u_spine (sph_spine)                  3      3            0       3        1       6
u_arbiter (sph_arbiter)              8    169            0     464      135     633
u_egress (sph_egress)               15    917            4     891      328   1,812
u_eos (sph_eos)                     55  1,955            8  18,422    5,097  20,385
u_ingress (sph_ingress)              7    525            0   1,096      307   1,621
u_parse (sph_parse)                 16  2,005            9     682      357   2,696
u_return (4 x sph_return)           10    300            0     890      300   1,190
u_station (2 x sph_station)         12    530            0   1,606       83   2,136
ports and pins                       0      0            0     664      664     664
Total                              126  6,404           21  24,718    7,272  31,143
===========================  =========  =====  ===========  ======  =======  ======

Of the equation of state's cells, 3,085 are in the FP32 reciprocal
(``u_rho_recip``) and 4,472 in the FP32 reciprocal square root
(``u_sound_rsqrt``), the two operators whose registers carry their names.
The generator checks that each synthesized netlist is the one that its layout
started from, cell for cell, and stops otherwise.

14.4 Growth from synthesis to routing
-------------------------------------

The cell classes of both levels, synthesized and routed, are listed below. An
inverter behind a register is driven by a flip-flop's QN.

===========================  =================  =================  ===========  ===========
Class                        Partition, synth.  Partition, routed  Top, synth.  Top, routed
===========================  =================  =================  ===========  ===========
Registers                               19,304             19,304        6,404        6,404
Clock gates                                137                137           21           21
Buffers                                    118              7,128            0        3,907
Inverters behind a register              5,751              5,814        3,552        3,531
Other inverters                          4,991              6,926        3,720        4,276
Other logic                             28,415             29,273       17,446       17,568
Total                                   58,716             68,582       31,143       35,707
===========================  =================  =================  ===========  ===========

The growth from the synthesized netlist to the routed layout is listed below
by cause. Scan swap and resizing change cells but not their number, so their
counts stand in parentheses. The routed DEF of each level holds the same
count.

=======================================================  =========  =======
Cause                                                    Partition      Top
=======================================================  =========  =======
Synthesized netlist                                         58,716   31,143
Registers swapped to scan cells (count kept)              (19,304)  (6,404)
Kept cells resized or changed in threshold (count kept)   (11,439)  (9,134)
Cells removed by repair                                     -1,789     -848
Hold buffers                                                 4,169      295
Clock tree buffers                                             898      408
Repair buffers                                               4,595    3,204
Logic rebuilt by repair                                      1,498    1,470
Tie cells split per load                                       495       35
Routed cells                                                68,582   35,707
Growth factor                                                1.168    1.147
=======================================================  =========  =======

Hold buffers and repair buffers are the largest causes at both levels. The
table below gives the hold buffers by what the end of each chain drives, in
releases 1.1 and 1.2.

=====================  ======================  ======================  ================  ================
Endpoint               Partition, release 1.1  Partition, release 1.2  Top, release 1.1  Top, release 1.2
=====================  ======================  ======================  ================  ================
macro inputs                              822                   1,251                 0                 0
register data (D)                       2,183                   1,979               514                67
scan enables (SE)                           0                       0                 0                 3
scan inputs (SI)                          567                     642               257               218
logic and clock gates                     162                     297                75                 7
Total                                   3,734                   4,169               846               295
=====================  ======================  ======================  ================  ================

The scan paths take 642 buffers in the partition and 218 at the top, with
the chains stitched by leaf (section 9.3). The repair at global routing also
pads ends that already meet its margin of 10 ps. In release 1.1 most of the
partition's buffers on register data came from that padding, on hops with at
least 215 ps of setup slack (run record "Paths at 1.111 ns: classes, fixes and
result", section 4.3). At the top the padding step of run ``signoff-fbce337``
padded 129 ends, against 658 in release 1.1, and the buffers on register data
fell from 514 to 67. The 1,251 buffers on the partition's SRAM inputs rest on
the typical-only SRAM views and are an estimate. The router's log of run
``signoff-fbce337`` shows hold repair adding 2,523 buffers at the clock tree
and 1,646 at global routing in the partition, and 137 and 158 at the top.
The scan hold report counts the buffers on the worst hold path into each pin,
and the table puts each buffer under one end of its chain, in the order of
the table's rows. On scan inputs the two agree (642 and 218). On register
data the report gives 1,996 in the partition and 70 at the top, against
1,979 and 67 here. The table puts a buffer whose chain also drives an SRAM
input or a scan enable under that end, while the report counts it on every
worst path that it lies on.

14.5 Fold
---------

``FOLD`` sets the datapath's size, because every shared operator serves FOLD
stages. It was chosen while the plan was still the first estimate, as the fold
whose placed total comes nearest 122,000 with the growth that the first
clock-tree run measured (run record "Choice of the datapath fold"). Run
``part-cts-0662db4`` grew the partition from 88,487 synthesized cells to
100,199 after the clock tree, a factor of 1.132. The synthesized counts of the
whole partition at each fold and the placed totals estimated with that factor
are listed below.

======  ===================  =====================  ======================
FOLD    Partition, synth.    Partition, placed      Subsystem, placed
======  ===================  =====================  ======================
2       74,234               84,000                 366,000
3       65,540               74,200                 326,000
4       58,793               66,600                 296,000
======  ===================  =====================  ======================

FOLD = 4 gives the total nearest 122,000, and it is the only fold with margin
under the sign-off bar of 81,000 synthesized partition cells (1.5 times
54,000). It is the end of the accepted range of 2 to 4. The placed figures of
the table are estimates, and the routed growth of 1.251 (section 14.4) is
larger than the factor they use.

15. Status
==========

Every measured figure in sections 9 to 14 names the run that made it, and
the others are derived in the text. The runs are listed in ``runs/table.csv``
and their records, and the checks' results in the Retezat-SPH Checks,
section 5. Every figure on an SRAM path rests on the
kit's typical-only SRAM views and is an estimate.

The RTL was frozen at commit 616b106, at FOLD = 4. From there on an RTL change
needs a reason from a report, a review or a failing test. The outlines of
section 10 are derived from the frozen netlists. All 12 runs of the top
testbench pass on that RTL (11.6 s in all), as do the project's latency and
four-state reset checks. The one change since, commit fbce337, arms the
assertions only once a reset has been held for four cycles, after a random
start of the gate-level runs had armed them on an arbitrary pulse. It is not
synthesized, and both synthesized netlists are those of commit 616b106's RTL,
byte for byte.

Both levels are routed to GDS (runs ``part-route-316e84d`` and
``top-route-4281e4d``), and the whole sign-off of each gave SIGNOFF PASS on
the frozen RTL (run record "Whole sign-off runs of both levels"). The top's
first whole run had failed on gate-level simulation, equivalence, port
buffering and the level check, and the fixes are recorded in the run record
"Top level: first routing, full sign-off and clock balance". The project's own
checks, flat timing and skew of both levels among them, pass. Run
``signoff-05630ca`` rebuilt both levels from a fresh clone, reproduced both
layouts byte for byte, gave SIGNOFF PASS at each level and passed every own
check (run record "Clean rebuild and sign-off of both levels"), so release
1.0 was signed off, with the routed subsystem's 330,564 cells above the
estimate of 122,000 (section 14.1).

Release 1.1 changes only the flow: the scan chains are stitched again leaf by
leaf once the clock tree stands (section 9.3), and the partition's route
stage gives setup slack above 30 ps to power (run record "Hold buffers on the
scan paths: cause, fix and result"). Run ``signoff-4bae37a`` rebuilt both
levels from a fresh clone of commit 4bae37a and ended ``SIGNED OFF at
4bae37a: 19 passed, 0 failed, 56 minutes`` (run record
"Release 1.1: clean rebuild and sign-off"). The routed subsystem holds
303,492 cells, above the estimate of 122,000 (section 14.1).

Release 1.2 adds the 900 MHz grade (section 12.2). Both levels are synthesized
and laid out at 1.111 ns, and ``res_valid`` has a port budget of its own
(section 12.1.1). Run ``signoff-fbce337`` rebuilt both levels from a fresh
clone of commit fbce337 and ended ``SIGNED OFF at fbce337: 26 passed,
0 failed, 76 minutes``, with both grades signed off on the one layout of each
level: SIGNOFF PASS for ``sph_part``, ``sph_part_900``, ``sph_top`` and
``sph_top_900`` and every own check passing at each grade (run records
"Release 1.2: clean rebuild and sign-off of both grades" and "Paths at
1.111 ns: classes, fixes and result"). The routed subsystem holds 310,035
cells, above the estimate of 122,000 (section 14.1).

Release 1.3 adds spare cells to the base layers of both levels (section 10.5)
and makes ECO 1, the not-positive density rule of sections 3.4 and 6.2, in
metal only on the top. The frozen RTL stays as it is, and the change is a
patch that make applies to a copy. Run ``signoff-0da8922`` rebuilt the base
of both levels and ECO 1 from a fresh clone of commit 0da8922 and ended
``SIGNED OFF at 0da8922: 51 passed, 0 failed, 137 minutes`` (run record "Release 1.3: clean rebuild, ECO 1 and sign-off"),
with SIGNOFF PASS for ``sph_part``, ``sph_part_900``, ``sph_top`` and
``sph_top_900`` on the base and for ``sph_top_eco1`` and
``sph_top_eco1_900`` on the ECO'd top, and every own check passing on both
tops. The routed subsystem holds 311,035 cells, above the estimate of 122,000
(section 14.1). Run ``release-f031597`` rebuilt the same layouts from a fresh
clone of commit f031597 and passed ``signoff run --release`` in all six
configurations, with every recorded figure unchanged.

Release 1.4 makes ECO 2, the direction of the smoothing-length fallback of
section 5.8, in metal only in the partition, on its one master, beside the
top after ECO 1, whose layout is not changed. The change is a second patch
applied to a second copy of the sources. Run ``release-d0261ce``, one
``make signoff`` on a fresh clone of commit d0261ce with every whole sign-off
run as ``signoff run --release``, ended ``SIGNED OFF at d0261ce: 67 passed,
0 failed, 154 minutes`` (run record "Release 1.4: clean rebuild, ECO 2 and
sign-off"), with SIGNOFF PASS for the base partition and top and for
``sph_part_eco2``, ``sph_part_eco2_900``, ``sph_top_eco2`` and
``sph_top_eco2_900`` at both grades, and every own check passing on the base
and on the ECO'd design. The routed subsystem still holds 311,035 cells, since
the ECO adds none.

Release 1.5 makes ECO 3, a1 of the density pass taken as W itself (section
5.6), in metal only on the partition after ECO 2, beside the top after ECO 1,
whose layout is not changed. The change is a third patch applied to a third
copy of the sources. Run ``signoff-dc65e40``, one ``make signoff`` on a fresh
clone of commit dc65e40 with ``SIGNOFF_FLAGS=--record`` (run record "Release
1.5: clean rebuild, ECO 3 and sign-off"), ended ``NOT SIGNED OFF at dc65e40:
66 passed, 3 failed, 162 minutes``, because the machine ran out of memory and
killed both ECO'd tops' sign-offs, on which the 800 MHz IR sum of the ECO'd
design waits. Those three steps, run again on the same build with nothing beside them,
passed: ``sph_top_eco3`` and ``sph_top_eco3_900`` gave SIGNOFF PASS and the IR
sum 0.882% on VDD. The base partition and top and
``sph_part_eco3`` and ``sph_part_eco3_900`` gave SIGNOFF PASS in the run, and
every own check passed on the base and on the ECO'd design. ``scan_out`` has
a port budget of its own, 750 ps at both grades (section 12.1), and the
subsystem's 311,035 cells miss the estimate of 122,000 (section 14.1).
