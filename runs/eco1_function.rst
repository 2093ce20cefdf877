.. =====================================================================
.. eco1_function.rst
.. ECO 1 function runs on the patched copy
.. =====================================================================

======================
ECO 1 function runs
======================

1. Runs
=======

ECO 1 flags a density result whose rho is not positive and returns P, c_s and
P/rho^2 of +0 for it (Retezat-SPH Specification, section 6.2). The change
lives in one patch applied to a copy of the frozen sources. Every make target
of the change ran on a fresh clone of commit 9c4a431 with an empty build
folder, one after another with ``THREADS=4``, and the partition's view taken
from the build of release 1.2 (``TOP_PART_VIEWS`` set to that build's
``build/sph_part/abstract``). The results are listed below.

=====================  =======  ======  ===================================================
Target                 Verdict  Time    Figures
=====================  =======  ======  ===================================================
``eco1-source``        PASS     10 s    8 files patched with no offset or fuzz, 8 cases
``eco1-cases-check``   PASS     11 s    17 of 17 files equal, README adds ``negative_rho``
``eco1-model-test``    PASS     12 s    87 passed
``eco1-case-base``     PASS     18 s    the base RTL fails on 17 mismatches of 74 results
``eco1-case-rtl``      PASS     22 s    the patched RTL passes, 74 results in 2,461 cycles
``eco1-synth``         PASS     10 s    30,692 cells, 6,404 registers
=====================  =======  ======  ===================================================

The 17 files compared are the ingress and expected files of the seven locked
cases, the reset case's two after files and the cases' README. Every locked
case was remade by the patched generator byte for byte, because no locked
case holds a negative density. The new case has 17 negative densities, one in
nw and the others in sw, se and ne, beside 4 zero and 32 positive ones.

2. New case on both RTLs
========================

On the base RTL the run goes on past the first error, and every one of the 17
negative densities is reported, with no other error. The first line the
testbench printed was::

    %Error: sph_tb.sv:191: Assertion failed in sph_tb.fail: cycle 1529:
        partition nw batch 2 index 3: mismatch
      expected 06104247ea3fc0ef000000000000000000000000bd5e54ed
      received 06004247ea3fc0efc0b8056e3f38a5d8bc8acd29bd5e54ed

For rho = -0.0543 the base returns a negative P and P/rho^2, a c_s of 0.72,
and leaves bit 180 clear. On ne, the record with u = 0 and a negative rho differs in bit
180 alone. On the patched RTL the same case ends ``BENCH PASS`` with 74 of 74
results checked.

3. Sign-off of the copy
=======================

A scratch sign-off configuration that includes the ECO's locked limits and
names the copy's ``design.json`` ran
``signoff run --only design,bench -j 4`` at commit 9c4a431. It ended as
below, with the run ``case=negative_rho`` passing in place of the plain run
of ``basic``. The copy's ``design.json`` names the new case by its path from
``tests/cases``, and the run log shows the case read from the copy
(``tests/cases/../../build/eco1/source/tests/cases/negative_rho/ingress.hex``,
308 beats, 74 results).

::

    PASS  design       14 of 14 items passed, 18 s
    PASS  bench        15 of 15 items passed, 37 s
    figures: bench_cycles=69320 bench_pair_rate_pct=99.55

The pair rate and cycle count equal release 1.2's, since the workload run is
unchanged.

4. Checks on bad inputs
=======================

Each check was run once on an input that must fail, at commit 9c4a431, as
listed below. None of these inputs is committed.

==========================================  ==============================================
Bad input                                   Result
==========================================  ==============================================
patch with one hunk's line numbers moved    ``eco1-source`` stops, "offset -3 lines"
patch with a context line changed           ``eco1-source`` stops, "1 out of 2 hunks FAILED"
model that also flags u = 0                 ``eco1-cases-check`` fails, edge's expected
                                            file and the README differ
base run pointed at the patched RTL         ``eco1-case-base`` fails, "ended on
                                            'BENCH PASS', not on BENCH FAIL"
base model under the new model test         ``test_eos_rho_not_positive[negative]`` fails
==========================================  ==============================================

The model's mutation check, run in the copy at the same commit, killed 46 of
46 mutants, among them a mutant that drops the sign test, which the new test
catches.

5. Synthesis
============

The base top, synthesized by the same recipe on the same view, equals release
1.2's netlist byte for byte. The patched top keeps its 6,404 registers under
the same names, and its cell count moves from 31,147 to 30,692. Synthesis
restructures the combinational logic well beyond the one gate of the change,
while every register keeps its name, which a comparison register by register
needs. The estimate of worst slack before repair moves from -156.4 to
-160.6 ps.

6. Not checked
==============

The synthesis ran on release 1.2's partition view, not on a view of the
current build. The copy's function was checked with design and bench alone.
Coverage, mutants, the gate-level runs and the equivalence check of the
change were not run here.
