.. =====================================================================
.. eco3.rst
.. ECO 3: a1 of the density pass takes W past the multiplier
.. =====================================================================

=========================================================
ECO 3: a1 of the density pass takes W past the multiplier
=========================================================

1. Change
=========

In the density pass the combiner forms a1 = to32(W) (Retezat-SPH
Specification, section 5.6). The base and the designs after ECO 1 and ECO 2
pass W through the last step of multiplier lane 0 with a factor of one, and
the product of a W with the all-ones exponent saturates to MAXF, while a0
reads the same W unchanged. From ECO 3 on, the stage that reads the product
selects W itself in the density pass, by the pass bit of that stage. W's
register holds its value through stage 18 at FOLD 2 to 4, so no register or
port is added. Only a kernel coefficient of 2^128 or more gives such a W.

The RTL, model test and case change is the patch ``eco/eco3.patch``, applied
after ECO 1's and ECO 2's to a third copy, ``build/eco3/source``
(``eco/README.rst``). The layout change is the stage
``flow/sph_part/eco3.tcl`` on the partition's database after ECO 2, made on
the one master that the top places four times. The top keeps ECO 1's layout.
The layout figures below come from the stage of commit 50bbd6a on the build
rebuilt from a clean checkout of commit ee84417, whose base equals its digest.

2. Function
===========

The new case ``exponent_255`` loads a W coefficient of 0x7FA222 and runs one
density pair on ``sw`` whose Horner products are all zero, so W = c0. Its
runs are listed below.

==============================  ==========================================================
Run                             Result
==============================  ==========================================================
``eco3-cases-check``            every locked case equal byte for byte but ECO 2's one edge
                                result; every case of ECO 2's copy equal
``eco3-model-test``             99 passed, among them the new test of a1 = 0x7FA22200
``eco3-model-mutants``          51 of 51 killed, a1 through a multiply by one among them
``eco3-case-base``              fails on its one result, N 0x4D7FFF for 0x4DA222
``eco3-case-eco2``              fails on the same result
``eco3-case-rtl``               passes
``eco3-fold-base`` (2 and 3)    fails on the same result at each fold
``eco3-fold-rtl`` (2 and 3)     passes at each fold
``eco3-partition-bench``        passes
``eco3-case-netlist``           partition and top netlists pass, 2 of 2 each
==============================  ==========================================================

The case takes the place of the plain run of ``barrier`` in the bench's
twelve runs. The run of ``barrier`` with ingress gaps and egress stalls keeps
that traffic. The function checks of sign-off on the copy kept the mutants of
ECO 2's record: 28 of 30 caught at each level, with the same survivors, and
none in the changed lines. Both arms of the new select are covered.

3. Search and patch
===================

The stage finds the a1 register ``u_combiner.u_out_1`` (first hop), the last
hop of ``u_combiner.u_value_a`` (W) and ``u_combiner.pass_q[17]`` (the pass
bit of stage 18) by their RTL names. Each bit's data pin loads the
multiplier's product today, and that load is moved to a new select of
pass ? product : W. W comes from its register's inverted output, so a NAND2
and an OAI21 make the select, or where none is near, a NOR2, an AOI21 and an
inverter. Each spare is the free one with the least mean distance to the
bit's a1 register, W register and product driver. The pass bit is inverted
once next to its register and copied by the buffer of each spare group that
serves a select. After the edit the stage simulates the changed cone in 1,024
random states and checks that all 24 bits load the select.

4. Spares and routing
=====================

The change takes 81 of the partition's 580 spares (498 were free after ECO 2),
417 stay free. They are 12 NAND2, 12 OAI21, 12 NOR2, 12 AOI21, 23 inverters
and 10 buffers, at a mean of 47.2 um from the points they serve and at most
104.4 um (``spare_33_nor2``). The registers lie along the south edge, W at
x = 110 um and the a1 register at x = 168 um, and ECO 2 used the spares of
several groups nearby, so the selects spread over 16 groups. Five bits whose
gate lies over 80 um from its W register read W through two inverters next
to the register. Routing edited 146 nets and moved 4 neighbours, with
5,680.4 um of wire added, and ended with no violation. No cell was added,
removed, moved or resized. The abstract equals the base's byte for byte
(``eco3-part-lef-check``).

5. Changed paths
================

The stage times the paths into the a1 register and the paths through every
net the change reads or edits (W, the pass bit, the product and the new
nets), as sign-off times the ``func`` mode, on the extracted parasitics
before and after. The worst slacks are listed below (ps).

==========================================  ==================  ==================
Paths                                       Before              After
==========================================  ==================  ==================
Into a1, setup at SS, 800 MHz               +870.8              +504.9
Into a1, setup at SS, 900 MHz               +731.8              +365.9
Into a1, hold at FF                         +37.3               +34.3
Through the nets, setup at SS, 800 MHz      +166.2              +157.7
Through the nets, setup at SS, 900 MHz      +27.2               +18.7
Through the nets, hold at FF                +11.1               +24.9
==========================================  ==================  ==================

The worst path into a1 runs from W's register bit 23 through its relay and
select. The worst path through the nets runs from W's register bit 3 into
the multiplier's product register: W also feeds the multiplier's operand
select in stage 17, and the select's load and wire slow it by 8.5 ps at
900 MHz. Sign-off times the same path at +23.8 ps, the partition's worst at
900 MHz, against +26.3 ps on the base (section 8). The stage stops on a
negative setup slack or a hold slack under 2 ps in either group.

6. Equivalence
==============

``eco3-part-equiv`` proves the ECO'd netlist equivalent to the third copy's
partition RTL, with ``scan_en`` held at 0, as for the base.

7. Failed on the way
====================

Four forms of the stage failed before the one above. Each is listed below
with the point its spares were chosen around and the reach.

=======================================  ==========================================================
Form                                     Result
=======================================  ==========================================================
a1 register, NAND2 first, 60 um          no free NOR2 within 60 um of an a1 register
a1 register, either form, 90 um          no spares for bit 18; at 120 um it closed with spares up
                                         to 117.8 um away and 6,422 um of wire
three registers, either form, 90 um      no spares for bit 23; at 120 um it closed with 5,354 um of
                                         wire
three registers, 120 um, sign-off        ``electrical`` failed: slew 0.3219 ns at
                                         ``spare_33_nor2/B`` against 0.32 ns, since W's register,
                                         of the smallest drive, also loads its scan successor and
                                         an operand select, and the wire to group 33 runs about
                                         130 um
=======================================  ==========================================================

The relay through two inverters for a gate over 80 um from its W register
followed, and ``signoff run --only electrical`` passed 13 of 13 items.
