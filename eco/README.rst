.. =====================================================================
.. README.rst
.. ECO 1 to ECO 3 sources and make targets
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

=====
ECO 3
=====

1. Change
=========

ECO 3 corrects the neighbour sum S1 of the density pass for a kernel value
W with the all-ones exponent (Retezat-SPH Specification, sections 4.1, 4.3,
4.5 and 5.6). Such an exponent reads as an ordinary number, and an add with
a zero operand returns the other operand unchanged, so a segment whose
Horner products are all zero gives W = c0 as it was configured. The addend
a1 = to32(W) is wiring and carries it unchanged. Until ECO 3 the combiner
formed a1 as mul(W, ONE) in multiplier lane 0, which saturates an all-ones
exponent to MAXF, so S1 and N came out too small while rho, from
a0 = to32(mul(m_j, W)), was right. a0 and a2 are products, which never
carry the all-ones exponent, so their multiplies by one leave them
unchanged.

In the RTL the change is one hold and one select in ``sph_combiner``:
``value_a_18`` carries W, which the lane already reads in stage 17, on to
stage 18, and ``value_1_18`` feeds it to the output hold of a1 in the
density pass in place of the product of stage 17. At the package's FOLD of
4, and at 2 and 3, the new hold is a wire, because the hold of W to stage
17 keeps its value through stage 18. The change adds a 24-bit select and no
register or port. The model already gives a1 = to32(W), so it is not
changed, and a new model test pins that value.

The frozen design stays as it is. The change is the patch ``eco3.patch``,
applied with ``patch -p1`` after ``eco1.patch`` and ``eco2.patch`` to a
third copy under ``build/eco3/source``, so the copy holds all three
changes.

2. Patch
========

The patch touches the files below.

================================  ==========================================================
File                              Change
================================  ==========================================================
``rtl/sph_combiner.sv``           ``value_a_18`` and ``value_1_18``, a1 past the multiplier
``model/gen_cases.py``            case ``exponent_255`` and its README paragraph
``model/mutation_check.py``       model mutant ``w-through-multiplier``, a1 as
                                  to32(mul(W, ONE))
``tests/model/test_model.py``     the addends and N of the case's pair
``tests/model/test_cases.py``     ``exponent_255`` among the cases checked
``tests/part/run.sh``, README     run ``exponent_255`` in the partition bench
``tests/bench/runs``              ``exponent_255`` in place of the plain run of ``barrier``
``design.json``                   the same run swap
``designs/sph_part.json``         the same run swap
================================  ==========================================================

Case ``exponent_255`` is one density batch on sw of one i and one j
record, with two configuration records and no other traffic. They set W c0
of segment 1 to 0x7FA222, whose exponent field is all ones, gamma to 1.5,
ntol to 0x7FFFFF and nscale to 2^-100, and every other register keeps its
reset value of 0. The pair's q2i lies just below 0.75, in segment 1, so
every Horner product is zero and W = c0. The expected N is 0x4DA222. An RTL
that saturates W gives N = 0x4D7FFF, with rho (0x43A22019) unchanged. The
bench allows twelve runs and the design already had twelve, so the case
takes the place of the plain run of ``barrier`` in both design files. The
run of ``barrier`` with ingress gaps and egress stalls keeps its traffic,
but no run now plays it without gaps. The partition bench runs the case as
well, since its one batch goes to sw.

ECO 3 moves no result of an earlier case. The copy's generator remakes
every locked case as ECO 2's copy does, and every case of ECO 2's copy
byte for byte.

3. Copy and bench
=================

``make eco3-source`` copies the sources into ``build/eco3/source`` as
``eco2-source`` does, tries each of the three patches before it applies
it, and stops on any failure, offset or fuzz. It regenerates every case
with the copy's generator, and ``design.py --complete`` rewrites both of
the copy's design files, so ``exponent_255``, ``clump`` and ``edge`` run
from the copy and the other cases by name. The copies of ECO 1 and ECO 2
are neither read to build this copy nor changed. The copy is rebuilt when
the content of the sources, any patch or ``design.py`` changes, and it
replaces the last copy only once its cases are made.

No model holds the fault, since every model gives a1 = to32(W). A run that
must fail is therefore judged against a fault model, a copy of the model
that the failing RTL keeps to (the base's, or that of ECO 2's copy) in
which a1 is to32(mul(W, ONE)), as that RTL forms it. The copy is written
beside the run's log by one replacement in ``partition.py``, which stops
the target when its text is not found exactly once. ``expect_mismatch.sh``
then takes the fault model as its third argument, as in ECO 2.

The bench has no FOLD option, but it builds the package of the RTL folder
that it is given. Each fold run therefore copies the RTL, sets FOLD in the
copy's ``sph_pkg.sv`` and checks that it was set.

4. Make targets
===============

The targets below are defined in ``eco3.mk``.

==========================  ==================================================================
Target                      What it builds or checks
==========================  ==================================================================
``eco3-source``             the third copy, its cases and both design files
``eco3-cases-check``        every locked case remade by the copy's generator equals its locked
                            files byte for byte, except se batch 4 index 1 of ``edge``, as in
                            ``eco2-cases-check``, and every case of ECO 2's copy equals the
                            copy's, with a README that gains only ``exponent_255``
``eco3-model-test``         the copy's model tests
``eco3-model-mutants``      the copy's model mutation check
``eco3-case-rtl``           ``exponent_255`` on the patched RTL must pass
``eco3-case-base``          ``exponent_255`` on the base RTL must fail on exactly the results
                            in which the base's fault model differs, each received as that
                            model gives it
``eco3-case-eco2``          the same on ECO 2's copy's RTL and its fault model (made by
                            ``eco2-source``)
``eco3-partition-bench``    the copy's partition bench on ``exponent_255``
``eco3-fold-rtl``           ``eco3-fold2-rtl`` and ``eco3-fold3-rtl``, ``exponent_255`` on
                            the patched RTL at FOLD 2 and 3, which must pass
``eco3-fold-base``          ``eco3-fold2-base`` and ``eco3-fold3-base``, the same on the base
                            RTL, which must fail as ``eco3-case-base`` does
``eco3-function-part``      sign-off lock, design and bench of ``sph_part_eco3``
``eco3-function-top``       the same of ``sph_top_eco3``
``eco3-mutants-part``       sign-off mutants and coverage of ``sph_part_eco3``
``eco3-mutants-top``        the same of ``sph_top_eco3``
``eco3-case-netlist``       the sign-off's gate-level runs of ``exponent_255`` on the partition
                            after ECO 3 (``-part``) and on ECO 1's top beside it (``-top``)
==========================  ==================================================================

``ECO3_GENERATOR``, ``ECO3_RTL``, ``ECO3_BASE_RTL`` and ``ECO3_ECO2_MODEL``
point the checks at other inputs, which is how each was seen to fail.
``ECO3_ECO2_CASES``, ``ECO3_BASE_MODEL``, ``ECO3_ECO2_RTL`` and
``ECO3_FOLDS`` can be pointed elsewhere as well. Each sign-off target
writes a folder of its own under ``build/eco3``.

``eco3-case-netlist`` is ``eco2-case-netlist`` on ECO 3's configurations,
with the design files cut to the runs of ``ECO3_NETLIST_CASES``
(``exponent_255``). The partition's run reads ``build/eco3/sph_part``
(``1_synth.v`` and ``final.v``), and the top's the top after ECO 1 in
``build/eco3/flowtop`` with ``build/eco3/sph_part/final.v`` as the
partition's model. ``ECO3_PART_BUILD``, ``ECO3_PART_NETLIST``,
``ECO3_TOP_BUILD`` and ``ECO3_NETLIST_FLAGS`` point them elsewhere. The
target stops when a netlist that it reads is missing.
