.. =====================================================================
.. eco1_route.rst
.. ECO 1 in metal on the routed top
.. =====================================================================

================================
ECO 1 in metal on the routed top
================================

1. Change and base
==================

ECO 1 sets bit 180 and clears result bits [127:32] of a density result whose
rho is not positive, where the base did so for a zero exponent alone
(Retezat-SPH Specification, sections 3.4 and 6.2). In ``sph_eos`` the sign
``last_payload[31]`` joins the zero test ``last_payload[30:23] == 0``, and
``last_payload`` is the register stage ``u_spine.u_eos.g_delay[5].stage_payload``.
The test reaches 97 registers: ``u_spine.u_eos.out_data[127:32]`` and
``out_data[180]``.

The change is made on the top's routed database with spare cells of the base
alone. The base is the rebuilt top in ``build/flowtop`` (``final.def`` with
SHA-256 ``a0a2e9cf04a6...``, written 15:45 UTC), which holds 45 spare groups
of 10 cells each, 450 cells in all. Sections 2 to 5 and 7 give the figures
of that base, and section 6 those of a trial on release 1.2. The stage's
scripts are
``flow/sph_top/eco.tcl`` and the common procedures of ``flow/common/eco.tcl``.
``make eco1-route`` took 10.9 s. The last run was at commit 8c9758d, and the
runs at commits 40f7f89 and 959a13b wrote the same ``final.def`` and
``final.v`` byte for byte.

2. Search
=========

The stage takes the backward combinational cone of the 97 registers' D pins,
stopping at registers, ports and macros. A net is exponent-only if the eight
exponent registers, with constants, alone decide it, and its value at an
exponent of 0 is found from the cells' Liberty functions. A boundary net is an
exponent-only net that feeds a cone cell whose output is not exponent-only.
Since the zero test is 1 only at exponent 0, each boundary net b is replaced,
at those loads only, by b | s where its value there is 1 and by b & ~s where
it is 0. Every load then sees its exponent-0 value when the sign is set and
is unchanged otherwise. The stage stops if a moved load reaches any register
outside the 97.

The base's synthesis split the zero test into three parts, listed below. The
cone holds 1,811 cells, and the sign register gives its complement on QN.

===========  ========================  =========  ===============================================
Net          Driver                    At exp. 0  Loads
===========  ========================  =========  ===============================================
``_12000_``  ``_39333_`` (AND3x1)      1          ``_39334_/A1`` (AO32x1), ``_40654_/D`` (AND4x1)
``_11999_``  ``_39332_`` (AND4x1)      1          ``_39334_/A2`` (AO32x1), ``_40654_/C`` (AND4x1)
``_04171_``  ``stage_payload[24]/QN``  1          ``_39334_/A3`` (AO32x1), ``_40654_/A`` (AND4x1)
===========  ========================  =========  ===============================================

With the sign available as ~s, each b | s is an inverter on b and a NAND2 of
~b and ~s. The same search on release 1.2's top found the single boundary net
that an earlier reading had found there (section 6).

3. Spares and wires
===================

Each gate is the free spare of its kind nearest the centre of the loads, and
the stage stops if none lies within 50 um. The spares used are listed below.

==================  ===================  ===================  ========  ===========
Spare               Master               Place (um)           Distance  For
==================  ===================  ===================  ========  ===========
``spare_17_inv_0``  INVx1_ASAP7_75t_L    238.437, 41.715      19.1 um   ``_12000_``
``spare_17_nand2``  NAND2x1_ASAP7_75t_L  239.004, 41.715      19.7 um   ``_12000_``
``spare_41_inv_0``  INVx1_ASAP7_75t_L    238.599, 41.715      19.3 um   ``_11999_``
``spare_41_nand2``  NAND2x1_ASAP7_75t_L  238.950, 42.255      20.2 um   ``_11999_``
``spare_17_inv_1``  INVx1_ASAP7_75t_L    238.761, 41.715      19.4 um   ``_04171_``
``spare_28_nand2``  NAND2x1_ASAP7_75t_L  248.994, 37.935      25.9 um   ``_04171_``
==================  ===================  ===================  ========  ===========

Nine spare inputs were taken off the tie nets ``spare_17_low``,
``spare_28_low`` and ``spare_41_low``, and six load pins off the three
boundary nets. Six nets were made (``eco1_zero_0`` to ``eco1_zero_2`` and
their ``_inner`` nets). The router routed the 13 edited nets and nothing
else, with no violation left. The wire added is listed below by net.

=========================  ==========  ==========
Net                        Before      After
=========================  ==========  ==========
``_04178_`` (sign)         5.562 um    47.337 um
``_04171_``                6.984 um    27.117 um
``_11999_``                8.733 um    27.812 um
``_12000_``                0.963 um    19.767 um
the three ``eco1_zero``    0           66.672 um
their ``_inner`` nets      0           14.580 um
three tie nets             14.400 um   13.722 um
Total                      36.642 um   217.007 um
=========================  ==========  ==========

The wire added is 180.365 um. No neighbour was routed again, and the stage's
check found every cell of the base with its master, place, orientation and
status unchanged. A comparison of the two DEF files, section by section,
agrees: the components and special nets are equal, and of 39,823 nets exactly
the 13 edited ones differ.

4. Timing
=========

The changed paths were timed in the stage on the base's parasitics and on
those extracted after the change, in the functional mode as sign-off times
it, SS for setup and FF for hold, at both grades. The worst slacks are listed
below: through any edited net, through the moved loads, and from the sign
register through the moved loads.

=======  =====  ===========  ============  ==========  ===========  ==========
Grade    Check  Nets before  Loads before  Nets after  Loads after  Sign after
=======  =====  ===========  ============  ==========  ===========  ==========
800 MHz  setup  +640.3 ps    +640.3 ps     +551.0 ps   +551.0 ps    +583.9 ps
800 MHz  hold   +22.6 ps     +63.4 ps      +36.3 ps    +99.3 ps     +99.3 ps
900 MHz  setup  +501.3 ps    +501.3 ps     +412.0 ps   +412.0 ps    +444.9 ps
900 MHz  hold   +22.6 ps     +63.4 ps      +36.3 ps    +99.3 ps     +99.3 ps
=======  =====  ===========  ============  ==========  ===========  ==========

The worst setup path runs from ``stage_payload[30]`` to ``out_data[93]`` before
and after, 89.3 ps slower through the inverter and NAND2. The worst hold path
through the loads now starts at the sign register and ends at
``out_data[180]``. The hold figure through any edited net is a scan hop from
the sign or an exponent register, which the longer wires delay, so its hold
grows. The
stage's bars (setup 0 ps, hold +2 ps) are met at both grades by over 400 and
34 ps, so no spare buffer or other logic form was needed.

The flat timer of the project's own checks, run alone on the top's netlist
and parasitics with the partition's views, gave through the moved loads
+646.0 and +507.0 ps of setup and +71.0 ps of hold before, and +556.8,
+417.8 and +107.0 ps after. It reads 5 to 6 ps more setup and 7 to 8 ps more
hold than the router's timer.

5. Equivalence
==============

``make eco1-equiv`` compares the changed netlist with the patched RTL, with
the patched synthesis's stages as hints, scan held off, the scan outputs left
out and the partitions as black boxes. In the layout the partitions' scan
inputs come from the ends of the spine's chains, while in the RTL they come
from the scan input ports, so the copy that is compared takes them from the
ports. The runs are listed below.

=============================================  ====================  =================================
Run                                            Result                Figures
=============================================  ====================  =================================
``eco1-equiv``, patched RTL                    equivalent            17.4 s, 134 outputs and
                                                                     1,064 partition pins compared
``eco1-equiv``, base RTL and base stages       not equivalent        23.7 s, first difference at
                                                                     ``egr_data[100]``, 28 cycles in
base layout against base RTL                   equivalent            16.0 s
base netlist against changed netlist,          not equivalent        97 registers differ:
registers paired by name                                             ``out_data[127:32]`` and ``[180]``
=============================================  ====================  =================================

The last run is the clearest view of the expected failure: of the 6,470
registers, exactly the 97 of the change take a different next state, and
nothing else differs. The base RTL's run shows the same change where it first
reaches a port. The patched synthesis was the other change's
``eco1-synth``, made before the partition's views of this base were rebuilt,
and it was not made again here (``make -o build/eco1/flowtop/1_synth.v``).

6. Trial on release 1.2
=======================

Before the base existed, the stage was tried on a copy of release 1.2's
routed top, with 16 groups of stand-in spares (no flip-flop) put where fillers
stood around ``u_spine.u_eos``. The search found one boundary net, ``_11898_``
from an AND5x1, with two loads, an OR2x4 and an AND2x2, as expected. The two
spares lay 14.3 and 14.7 um from the loads, five nets were routed with
36.7 um of wire added, and setup at 900 MHz went from +404.1 to +354.8 ps and
hold from +105.0 to +105.7 ps. The changed netlist was equivalent to the
patched RTL with both the other change's patch and a patch of its own.

7. Failures on the way
======================

The first equivalence check of release 1.2's unchanged top against its own
RTL failed at ``u_part_sw.scan_in[1]``, a partition pin fed by a spine chain.
Constants of the check can hold only top-level inputs, so the compared copy
now takes the partitions' scan inputs from the ports, and the same check then
passed in 20 s.

Against the patched RTL with the base's synthesis stages as hints, the check
found no relation between the registers and gave no answer after 499 s. With
the patched synthesis's stages it passes in under 20 s.

The first ``eco1-equiv`` on the rebuilt base could not read the partition's
view, because the check runs in its own folder and the view was named by a
relative path. It is now passed by absolute path (commit 40f7f89).

The sign-off configuration of the changed top (``sph_top_eco1.toml``) was run
with ``--only frozen,routing`` into ``build/eco1_dev``. Routing passed 6 of 6
items. Frozen passed the base layers, placement, clock tree, pins, pin order
and outline with no change, and failed every metal and via layer from M1 to
M7 on changes of the edited nets, as below. Those layers change in any
metal-only ECO, so the layer list of that configuration, which is not this
stage's, needs a look.

::

    fail layer/M7: 1 changes: _11999_ (VIA67 new at 222.864 37.904)
    PASS  routing      6 of 6 items passed, 255 s

The stage's own stops were each seen once on a bad input in
``build/eco1_dev``: a base without spares, a reach of 5 um (no inverter
within it), the mantissa's bits 22 to 15 in place of the exponent (no
boundary), and a hold bar of 200 ps.

8. Not checked
==============

The whole sign-off of the changed top, with its DRC on the GDS and its slack
at every corner, was not run. The sign-off antenna check is not applicable in
the kit. Timing was read on the changed paths alone. ``make eco1-gds`` wrote
``build/eco1/flowtop/final.gds`` (1,174 cells, 59 s), which was not compared
with the DEF. The common routing procedure's second route, after a pin
without access on an untouched net, has not met that case on this design and
is untested. The base's spare flip-flops came out of repair as SDFHx1 and
SDFHx2 in the R flavour, and none was used.
