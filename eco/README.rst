.. =====================================================================
.. README.rst
.. ECO 1 and ECO 2 sources and make targets
.. =====================================================================

=====
ECO 1
=====

1. Change
=========

ECO 1 changes the equation of state of release 1.3's top. A density result
whose rho is not positive returns P, c_s and P/rho^2 of +0 and sets header
bit 180, now named density not positive. Not positive means an exponent field
of 0, whatever the fraction, or the sign bit set. The base flags a zero rho
alone, so a negative rho from negative masses, or from a kernel table with a
negative segment, returned a negative P and P/rho^2. Force results are
unchanged. The rule is given in the Retezat-SPH Specification, sections 3.4
and 6.2.

In the RTL the change is one OR in the last stage of ``sph_eos``: the sign bit
``last_payload[31]`` joins the zero test that drives bit 180 and the select
that clears result bits [127:32]. It adds no register and no port, so it can
be made on the routed netlist with spare gates and compared register by
register.

The frozen design stays as it is in ``rtl/``, ``model/``, ``tests/``, ``tb/``
and ``design.json``. The change is the single patch ``eco1.patch``, applied
with ``patch -p1`` to a copy of those under ``build/eco1/source``.

2. Patch
========

The patch touches the files below.

==============================  ==========================================================
File                            Change
==============================  ==========================================================
``rtl/sph_eos.sv``              ``rho_zero`` becomes ``rho_not_positive``, with the sign bit
``model/sph_model/spine.py``    the same rule, ``ZERO_DENSITY_BIT`` becomes ``NOT_POSITIVE_BIT``
``model/gen_cases.py``          case ``negative_rho`` and its README paragraph
``model/mutation_check.py``     model mutants follow the new test, one more for the sign
``tests/model/test_model.py``   negative, -0, denormal and positive rho
``tests/model/test_cases.py``   ``negative_rho`` among the cases checked
``tests/bench/runs``            ``negative_rho`` in place of the plain run of ``basic``
``design.json``                 the same run swap
==============================  ==========================================================

Case ``negative_rho`` is the traffic of ``basic`` followed by one density
batch a partition whose j records carry negative masses (sw and se) or masses
of either sign (nw and ne). Each batch also holds an i record with no pair,
whose rho is +0, and on ne one with u = 0 and a negative rho. The case has 17
negative, 4 zero and 32 positive densities. The bench allows twelve runs and
the design already had twelve, so ``negative_rho`` takes the place of the
plain run of ``basic``, whose traffic it holds. The run of ``basic`` with
ingress gaps and egress stalls stays.

3. Copy and bench
=================

``make eco1-source`` copies the sources into ``build/eco1/source``, tries the
patch first and stops on any failure, offset or fuzz, then applies it. It
regenerates every case of the copy with the patched generator, and
``design.py`` rewrites the copy's ``design.json`` to name the copy's RTL and
its case folder. The copy is rebuilt only when the content of the sources, the
patch or ``design.py`` changes.

The locked testbench reads ``tests/cases/`` followed by the case name, from
the project's root. The copy's ``design.json`` therefore names a case that
only the copy holds by its path from that folder
(``+case=../../build/eco1/source/tests/cases/negative_rho``). Cases that the
locked folder holds keep their names, because the testbench reports the pair
rate only for a case named ``workload``. Their locked files equal the copy's,
as ``eco1-cases-check`` shows. A scratch sign-off configuration that names the
copy's ``design.json`` runs the design and bench checks on the copy.

4. Make targets
===============

The targets below are defined in ``eco.mk``.

=====================  =====================================================================
Target                 What it builds or checks
=====================  =====================================================================
``eco1-source``        the patched copy, its cases and its ``design.json``
``eco1-cases-check``   every locked case remade by the patched generator equals its locked
                       files byte for byte, and the cases' README differs by the new case only
``eco1-model-test``    the copy's model tests
``eco1-case-base``     the new case on the base RTL must fail, on one result mismatch for
                       each negative density and nothing else
``eco1-case-rtl``      the new case on the patched RTL must pass
``eco1-synth``         ``build/eco1/flowtop/1_synth.v`` and its synthesis stages, the patched
                       top synthesized as the base top is, on ``$(TOP_PART_LIB)``
=====================  =====================================================================

``ECO1_GENERATOR`` and ``ECO1_BASE_RTL`` point the cases check and the base
run at other inputs, which is how both were seen to fail. ``eco1-synth`` reads
the partition's view and does not build it, so it stops when the view is
missing. The runs and their figures are kept in the run record ECO 1
function runs.

=====
ECO 2
=====

1. Change
=========

ECO 2 changes the fallback of the partition's density test (Retezat-SPH
Specification, section 5.8). When N is zero or D is not negative, the test
leaves the Newton step. Until release 1.3 it then doubled h whatever the
count. From ECO 2 on, h doubles when the sign bit of err is set or N is
zero, and is halved otherwise. err = +0 reaches the fallback only with a
negative tolerance, and gives h/2. A group above the target whose slope is
zero therefore shrinks towards its neighbours instead of growing away from
them.

In the RTL the change is one net and one select in ``sph_hseq_test``:
``grow_up`` is the zero test of the count or the sign bit of the working
register ``miss`` (count_n - ntarget32, loaded at step 6 and held to step
13), and the fallback loads ``h_half`` in place of ``h_double`` when it is
clear. ``h_half`` already feeds the Newton step's clamp, so the change adds
no register and no port, and can be made on the routed partition with spare
gates. The model tests the sign bit of its ``miss`` in the same way.

The frozen design stays as it is. The change is the patch ``eco2.patch``,
applied with ``patch -p1`` after ``eco1.patch`` to a second copy under
``build/eco2/source``, so the copy holds both changes.

2. Patch
========

The patch touches the files below.

================================  ==========================================================
File                              Change
================================  ==========================================================
``rtl/sph_hseq_test.sv``          ``grow_up``, and ``h_half`` in the fallback
``model/sph_model/partition.py``  the same rule in ``DensityTest``
``model/gen_cases.py``            case ``clump``, the test before ECO 2 for the README, and
                                  the README's paragraph and section 5
``model/mutation_check.py``       four model mutants of the new rule
``tests/model/test_model.py``     the update bounds follow the rule; the fallback both ways,
                                  err = +0, a zero count, h/2 of the least normal h, and a
                                  coincident clump
``tests/model/test_cases.py``     ``clump`` among the cases checked
``tests/part/run.sh``, README     run ``clump`` in the partition bench
``tests/bench/runs``              ``clump`` in place of ``negative_rho``
``design.json``                   the same run swap
``designs/sph_part.json``         ``clump`` in place of the plain run of ``basic``
================================  ==========================================================

Case ``clump`` is the traffic of ``negative_rho`` followed by a configuration
whose segment 0 (q^2 below 0.5) has F coefficients of +0, and one density
batch of 18 particles on sw as drawn and on ne mirrored through the origin.
Each batch holds a flat-core group of eight particles whose pairs all lie in
segment 0, a clump of five coincident particles at h = 1 (N = 53.24 against
a target of 50 and a tolerance of 2) and a second such clump at h = 2^-123.
Every one of them misses above the target with D = 0 on its first sweep.
The case takes the place of ``negative_rho`` in the copy's bench, whose
traffic it holds, so ECO 1's test still runs and the bench keeps its twelve
runs. The partition's design file, which ECO 1 did not change, runs it in
place of the plain run of ``basic``, which ``clump`` holds as well.

The cases README that the copy's generator writes lists every result of
the two batches before and after the change (section 5), and the one
result of ``edge`` that moves. In ``edge``, se batch 4 index 1 runs under a
target of zero, so err is positive on every sweep. Before ECO 2 it was
released at h = 1 with N = 14.9; from ECO 2 on at h = 0.0625 with N = 10.6,
its self pair alone, and a rho about 3,100 times as large.

3. Copy and bench
=================

``make eco2-source`` copies ``rtl``, ``model``, ``tests``, ``tb``,
``design.json`` and ``designs`` into ``build/eco2/source``, tries each
patch before it applies it, and stops on any failure, offset or fuzz. It
regenerates every case with the copy's generator. ``design.py --complete``
then rewrites both the copy's ``design.json`` and its
``designs/sph_part.json``: the RTL, the bench files (the spine's RTL and the
testbench in the partition's), the include folders and the model name the
copy's files, and every case that only the copy holds, or whose copy differs
from the locked one, is named by its path from ``tests/cases``. So
``clump`` and ``edge`` run from the copy, and the other cases by name. ECO
1's copy under ``build/eco1/source`` is neither read to build this copy nor
changed, and ``design.py`` without ``--complete`` writes ECO 1's design file
as before. The copy is rebuilt when the content of the sources, either
patch or ``design.py`` changes. It is made in ``build/eco2/source.new`` and
replaces the last copy only once its cases are made, so a patch that fails
leaves the last copy as it was, and a run that reads the copy meanwhile
loses it for a moment alone.

4. Make targets
===============

The targets below are defined in ``eco2.mk``.

=========================  ===================================================================
Target                     What it builds or checks
=========================  ===================================================================
``eco2-source``            the second copy, its cases and both design files
``eco2-cases-check``       every locked case remade by the copy's generator equals its locked
                           files byte for byte, except se batch 4 index 1 of ``edge``, which
                           must change, with its header kept; the README may gain only the
                           new cases and section 5
``eco2-model-test``        the copy's model tests
``eco2-model-mutants``     the copy's model mutation check
``eco2-case-rtl``          ``clump`` on the patched RTL must pass
``eco2-case-base``         ``clump`` on the base RTL must fail on exactly the results in which
                           the base model differs, each received as that model gives it
``eco2-case-eco1``         the same on ECO 1's copy's RTL and model (made by ``eco1-source``)
``eco2-edge-rtl``          the copy's ``edge`` on the patched RTL must pass
``eco2-edge-base``         the copy's ``edge`` on the base RTL must fail on the one result
``eco2-partition-bench``   the copy's partition bench on ``clump`` and ``edge``
``eco2-function-part``     sign-off design, bench, mutants and coverage of ``sph_part_eco2``
``eco2-function-top``      the same of ``sph_top_eco2``
``eco2-case-netlist``      the sign-off's gate-level runs of ``clump`` and ``edge`` on the
                           ECO'd partition (``-part``) and on ECO 1's top beside it (``-top``)
=========================  ===================================================================

``ECO2_GENERATOR``, ``ECO2_PATCH``, ``ECO2_BASE_RTL`` and ``ECO2_ECO1_RTL``
point the checks at other inputs, which is how each was seen to fail.
``expect_mismatch.sh`` takes the folder of the model that the failing RTL
keeps to as a third argument, and then compares every reported result
with that model's; with two arguments it checks ECO 1's negative densities
as before.

``eco2-case-netlist`` runs the sign-off's ``gatesim`` check, as ECO 1's
netlists were run, on configurations written to ``build/eco2/netlist``:
ECO 2's own, with the design file cut to the runs of ``ECO2_NETLIST_CASES``
(``clump`` and ``edge``). At the partition the ECO'd partition's synthesis
and layout stand in the copy's spine RTL. The sign-off runs a partition as
its RTL at the top, so there the top's configuration names the partition
netlist ``build/eco2/sph_part/final.v`` as the partition's model, beside ECO
1's top netlist and synthesis (``ECO2_TOP_BUILD``). ``ECO2_PART_BUILD``,
``ECO2_PART_NETLIST`` and ``ECO2_NETLIST_FLAGS`` (more ``-D`` settings) point
them elsewhere. The runs and their figures are kept in the run record ECO 2
function runs.
