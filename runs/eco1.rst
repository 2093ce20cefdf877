.. =====================================================================
.. eco1.rst
.. ECO 1: a density that is not positive
.. =====================================================================

=======================================
ECO 1: a density that is not positive
=======================================

1. Change
=========

From ECO 1 on, a density result whose rho is not positive (a zero exponent
field, or the sign set) returns P = c_s = pr = +0 and sets header bit 180,
"density not positive" (Retezat-SPH Specification, sections 3.4 and 6.2). The
base returned a negative P and pr for a negative rho, which negative masses or
a kernel table with a negative segment can give. In ``sph_eos`` the sign
``last_payload[31]`` joins the zero test ``last_payload[30:23] == 0`` where it
drives bit 180 and the select that clears bits [127:32]. No register or port
is added.

The RTL, model and test change is the patch ``eco/eco1.patch``, which make
applies to a copy under ``build/eco1/source`` (``eco/README.rst``). The layout
change is the stage ``flow/sph_top/eco.tcl`` on the base's routed top. The
partition takes no change. The figures below come from run
``signoff-0da8922``, one ``make signoff`` on a fresh clone of commit
0da8922 with an empty build folder (run record "Release 1.3: clean rebuild,
ECO 1 and sign-off"), unless a section names another run.

2. Function
===========

The patched generator remakes every locked case byte for byte, so no locked
case holds a negative density (``make eco1-cases-check``: 17 of 17 files
equal). The new case ``negative_rho`` is case ``basic``'s traffic with one
more density batch in each partition: 17 negative, 4 zero and 32 positive
densities, at least one negative in every partition. It lives in the copy
and is not locked. The copy's ``design.json`` runs it in place of the plain
``+case=basic`` run, since the bench allows twelve runs, and ``basic`` still
runs with ingress gaps and egress stalls. The runs are listed below.

=================================  ==========================================================
Run                                Result
=================================  ==========================================================
``eco1-case-base``, base RTL       fails as it must: 17 mismatches of 74 results, one for
                                   each negative density, first ``partition nw batch 2
                                   index 3: mismatch``
``eco1-case-rtl``, patched RTL     passes: 74 results in 2,461 cycles
sign-off bench and gatesim of      bench 15 of 15 items, the run ``case=negative_rho``
``sph_top_eco1``                   among them; gatesim 24 of 24, on the patched synthesis
                                   and on the ECO'd netlist
``eco1-model-test``                87 model tests pass in the copy
=================================  ==========================================================

The function checks of the patched copy (bench, gate-level runs of the
patched synthesis and of the ECO'd netlist, coverage and mutants) are those of
the ECO's sign-off runs in section 6. The development of the patch and its
bad-input runs are in the run record "ECO 1 function runs".

3. Search and spares
====================

The stage takes the backward cone of the 97 result registers
(``out_data[127:32]`` and ``out_data[180]``), 1,686 cells, and finds the nets
that the eight exponent registers alone decide and that feed other logic of
the cone. On this base one such net carries the whole zero test:
``_12044_`` from an AND5x2, which is 1 at exponent 0. It enters the result
logic at five loads, an OR2x2 and three cells that the placement's repair
rebuilt (``remap4064``, ``remap4065``, ``remap4074``) for the select of bits
[127:32], and a NAND2x1 for bit 180. At those five loads it is replaced by
``_12044_ | s``, an inverter and a NAND2 with ``~s``, which the sign register
gives on its QN. The spares are listed below.

==================  ===================  ================  ========
Spare               Master               Place (um)        Distance
==================  ===================  ================  ========
``spare_15_inv_0``  INVx1_ASAP7_75t_L    238.437, 68.175   3.4 um
``spare_15_nand2``  NAND2x1_ASAP7_75t_L  238.680, 68.445   3.9 um
==================  ===================  ================  ========

The distance is from the centre of the loads. Three spare inputs left the tie
net ``spare_15_low``, five load pins left ``_12044_``, and two nets were made.
The router routed the five edited nets and added 69.4 um of wire, as listed
below. It also moved one jog of a neighbour, ``_16093_``, by one M4 track
(96 nm) at 223.0, 50.1 um, on the path of the sign net ``_04178_``, with its
length of 7.632 um unchanged.

=========================  ==========  ==========
Net                        Before      After
=========================  ==========  ==========
``_04178_`` (sign, ~s)     1.224 um    54.606 um
``_12044_``                36.925 um   31.752 um
``eco1_zero_0``            0           21.429 um
``eco1_zero_0_inner``      0           0.216 um
``spare_15_low``           6.014 um    5.600 um
=========================  ==========  ==========

Earlier bases of the same release found the test split into three nets, which
took six spares (run record "ECO 1 in metal on the routed top"), and whole
with two loads, which took two (a trial build with the flow of commit
4dc4933). The search is the same, and the equivalence check proved each
result.

4. Frozen
=========

The sign-off's ``frozen`` check compares the ECO'd DEF with the base's routed
DEF. It keeps the base layers (every cell and fill in its place), placement,
clock tree, pins, pin order and outline, and holds the supply mesh layers M8
and M9 with their cuts V7 and V8. The signal layers M1 to M7 and their cuts
carry the rerouted nets. The figures are listed below. The check counts six
rerouted nets: the five edited ones and the neighbour ``_16093_`` of section
3.

A comparison of the base's and the ECO'd DEF net by net, on the build of run
``release-f031597``, found exactly these six nets changed. The stage's own
report had listed five and no neighbour, because it compared each net's
length, shape count and box, and the moved jog changes none of them. Commit
342a14f compares each net's whole wire encoding instead. The stage, run again
with it on the same base, wrote a DEF equal to the signed-off one byte for
byte and reported ``Edited nets 5, neighbours routed again 1, wire added
69.440 um``.

==================  ==========  ==========
Figure              800 MHz     900 MHz
==================  ==========  ==========
cells_added         0           0
cells_removed       0           0
cells_moved         0           0
cells_resized       0           0
nets_rerouted       6           6
==================  ==========  ==========

5. Timing of the changed paths
==============================

The stage times the changed paths before and after, in the functional mode at
SS for setup and FF for hold, on the base's and the changed top's extracted
parasitics. The worst slacks are listed below: through any edited net,
through the moved loads, and from the sign register through them.

=======  =====  ===========  ============  ==========  ===========  ==========
Grade    Check  Nets before  Loads before  Nets after  Loads after  Sign after
=======  =====  ===========  ============  ==========  ===========  ==========
800 MHz  setup  +575.8 ps    +575.8 ps     +510.3 ps   +510.3 ps    +596.3 ps
800 MHz  hold   +20.1 ps     +88.6 ps      +45.6 ps    +96.5 ps     +96.5 ps
900 MHz  setup  +436.8 ps    +436.8 ps     +371.3 ps   +371.3 ps    +457.3 ps
900 MHz  hold   +20.1 ps     +88.6 ps      +45.6 ps    +96.5 ps     +96.5 ps
=======  =====  ===========  ============  ==========  ===========  ==========

The worst setup path runs from the exponent register ``stage_payload[28]`` to
``out_data[95]``, 65.5 ps slower through the two spares and their wires. The
worst hold through an edited net is the sign register's scan hop to
``stage_payload[19]``, which the longer wire of ``_04178_`` delays. The plain
rewire meets both grades with wide margins, so no spare was needed for
timing.

6. Equivalence and sign-off
===========================

``make eco1-equiv`` proves the ECO'd netlist equal to the patched RTL, with
the patched synthesis's stages as hints, scan held off, the scan outputs left
out and the partitions compared at their pins: equivalent, in 28 s
(``eco1-equiv`` of the run). The sign-off's own
``equiv`` check compares the ECO'd netlist with the patched synthesis, and its
``rtl`` check with the patched RTL. The ECO's sign-off runs are listed below.

==========================  ==============================================
Configuration               Verdict
==========================  ==============================================
``sph_top_eco1``            SIGNOFF PASS, 29 passed (frozen 10 of 10)
``sph_top_eco1_900``        SIGNOFF PASS, 29 passed (frozen 10 of 10)
==========================  ==============================================

7. Not run
==========

The ECO was made once, and the retry of detailed routing after a pin-access
failure on an untouched net was not needed, so that path of
``flow/common/eco.tcl`` is untested. The ECO's GDS was read by the sign-off's
DRC and LVS, and not compared with its DEF otherwise.
