.. =====================================================================
.. eco2_function.rst
.. ECO 2 function runs on the second patched copy
.. =====================================================================

======================
ECO 2 function runs
======================

1. Runs
=======

ECO 2 changes the fallback of the partition's density test: when N is zero
or D is not negative, h doubles when the sign bit of err is set or N is
zero, and is halved otherwise (Retezat-SPH Specification, section 5.8).
Until release 1.3 the fallback doubled h whatever the count. The change is
the patch ``eco/eco2.patch``, applied after ``eco/eco1.patch`` to a second
copy of the frozen sources under ``build/eco2/source`` (``eco/README.rst``,
ECO 2). Every make target of ``eco/eco2.mk`` ran in the working tree, with
the patch and ``eco2.mk`` uncommitted, while the tree moved from commit
434b55f to f17c909; none of those commits changed ``rtl``, ``model``,
``tests``, ``tb``, the design files or ``eco``. The targets ran one after
another with at most four threads, beside the sign-off runs of the ECO'd
partition. The results are listed below.

==========================  =======  ======  ================================================
Target                      Verdict  Time    Figures
==========================  =======  ======  ================================================
``eco2-source``             PASS     14 s    8 and 11 files patched with no offset or fuzz,
                                             9 cases, both design files rewritten
``eco2-cases-check``        PASS     13 s    17 files compared: 16 equal, ``edge``'s
                                             expected.hex changed in se batch 4 index 1
                                             alone; the README adds ``negative_rho``,
                                             ``clump`` and section 5
``eco2-model-test``         PASS     14 s    97 passed
``eco2-model-mutants``      PASS     53 s    50 of 50 model mutants killed, 47 tests shown
                                             to fail
``eco2-edge-base``          PASS     26 s    the base RTL fails the copy's ``edge`` on 1
                                             mismatch of 68 results, se batch 4 index 1
``eco2-edge-rtl``           PASS     24 s    the patched RTL passes, 68 results in 7,881
                                             cycles
``eco2-case-base``          PASS     23 s    the base RTL fails ``clump`` on 53 mismatches
                                             of 110 results
``eco2-case-eco1``          PASS     24 s    ECO 1's RTL fails ``clump`` on 36 mismatches
                                             of 110 results
``eco2-case-rtl``           PASS     25 s    the patched RTL passes, 110 results in 8,621
                                             cycles
``eco2-partition-bench``    PASS     17 s    the partition bench passes ``clump`` (38
                                             results on sw) and ``edge``
``eco2-function-part``      PASS     6 min   design 14 of 14, bench 15 of 15, coverage and
                                             mutants (section 5)
``eco2-function-top``       PASS     12 min  design 14 of 14, bench 15 of 15, coverage and
                                             mutants (section 5)
``eco2-case-netlist-part``  PASS     9 min   gatesim 4 of 4: ``clump`` and ``edge`` on the
                                             ECO'd partition's synthesis and layout
``eco2-case-netlist-top``   PASS     13 min  gatesim 4 of 4: ``clump`` and ``edge`` on ECO
                                             1's top synthesis and layout beside the ECO'd
                                             partition's netlist
==========================  =======  ======  ================================================

The 17 files compared are the ingress and expected files of the seven
locked cases, the reset case's two after files and the cases' README. The
``eco2-*-base`` and ``eco2-case-eco1`` runs go on past the first error, and
each mismatch must be one of the results in which the model that the RTL
keeps to (``model`` for the base, ECO 1's copy's model for ECO 1's RTL)
differs from the copy's expected file, received exactly as that model gives
it, and every such result must be reported. The base RTL fails ``clump`` on
the 17 negative densities of ECO 1 and on the 36 results of the two clump
batches, ECO 1's RTL on the 36 alone. Both run ``clump`` in 9,215 cycles
against the patched RTL's 8,621, since every particle of the two clump
batches then takes four repeats.

2. Locked cases
===============

Remade by the copy's generator, every locked file equals its locked copy
byte for byte but ``tests/cases/edge/expected.hex``, which differs in one
line, and the README adds only the rows and paragraphs of the new cases and
section 5. The line is se batch 4 index 1, which runs under a target of
zero, so err is positive on every sweep. Its first Newton step halves h, and
its self pair alone then gives D = 0. The result before and after the
change is listed below; the header (repeats 4, unconverged) is unchanged.

=======================  =================  =================
Figure                   Before ECO 2       From ECO 2 on
=======================  =================  =================
h                        1.0                0.0625
N                        14.9               10.6 (self pair)
rho                      0.483323           1509.43
h at each sweep          1, 0.5, 1, 0.5, 1  1, 0.5, 0.25,
                                            0.125, 0.0625
=======================  =================  =================

On the base RTL the copy's ``edge`` fails on that result alone::

    partition se batch 4 index 1: mismatch
      expected 0380412a5b3d8000391586663f19545743a2725744bcadc9
      received 4380416e7c3f80003ee402dd3f1954573dd50e6f3ef7760e

The received result is the locked one, with batch end set. The copy's design
files name its ``edge`` by path (``+case=../../build/eco2/source/tests/cases/edge``),
in place of the locked one, as they name ``clump``.

3. Case clump
=============

``clump`` is the traffic of ``negative_rho``, then a configuration whose
segment 0 (q^2 below 0.5) has F coefficients of +0, then one density batch
of 18 i and 18 j records on sw as drawn and one on ne mirrored through the
origin. Each batch holds a flat-core group of eight particles in a cube of
side 0.4 at h = 1, whose pairs all lie in segment 0, a clump of five
coincident particles at h = 1, and a second clump at h = 2^-123. All miss
above the target on their first sweep with D = 0. The results are listed
below, as the copy's cases README gives them. The base columns hold for the
base RTL and ECO 1's RTL alike, whose runs returned exactly these results
(``eco2-case-base``, ``eco2-case-eco1``), and the others for the patched RTL,
which passes.

====  =====  ============  =========  =========  ===========  ======  =======  =======  ========  =====
part  index  group         base rep.  base unc.  base h       base N  repeats  unconv.  h         N
====  =====  ============  =========  =========  ===========  ======  =======  =======  ========  =====
sw    0      flat core     4          1          16           85.15   4        1        0.374832  53.82
sw    1      flat core     4          1          16           85.15   3        0        0.371353  50.01
sw    2      flat core     4          1          16           85.16   2        0        0.25      50.46
sw    3      flat core     4          1          16           85.14   4        0        0.420235  51.11
sw    4      flat core     4          1          16           85.16   2        0        0.25      48.22
sw    5      flat core     4          1          16           85.16   2        0        0.25      49.14
sw    6      flat core     4          1          16           85.15   3        0        0.382141  50.22
sw    7      flat core     4          1          16           85.15   4        1        0.411629  52.01
sw    8-12   clump         4          1          16           53.24   4        1        0.0625    53.24
sw    13-17  clump 2^-123  4          1          1.50463e-36  53.24   4        1        +0        53.24
ne    0      flat core     4          1          16           85.15   4        1        0.374832  53.82
ne    1      flat core     4          1          16           85.15   3        0        0.371353  50.01
ne    2      flat core     4          1          16           85.16   2        0        0.25      50.46
ne    3      flat core     4          1          16           85.14   4        0        0.420235  51.11
ne    4      flat core     4          1          16           85.16   2        0        0.25      48.22
ne    5      flat core     4          1          16           85.16   2        0        0.25      49.14
ne    6      flat core     4          1          16           85.15   3        0        0.382141  50.22
ne    7      flat core     4          1          16           85.15   4        1        0.411629  52.01
ne    8-12   clump         4          1          16           53.24   4        1        0.0625    53.24
ne    13-17  clump 2^-123  4          1          1.50463e-36  53.24   4        1        +0        53.24
====  =====  ============  =========  =========  ===========  ======  =======  =======  ========  =====

The flat-core group converges only in part. Its first test halves h, which
moves its neighbours into segments with a negative gradient, and the Newton
step takes over, but with eight particles N is a coarse function of h, and
the step from h = 0.5 overshoots to its lower bound of h/2 in several of
them. Six of the eight results in each partition converge, at two to four
repeats. Indices 0 and 7 reach the repeat limit with N = 53.82 and 52.01,
just outside the tolerance of 2 (index 0: h = 1, 0.5, 0.25, 0.329, 0.375;
index 7: h = 1, 0.5, 0.25, 0.376, 0.412). Index 2 takes the fallback twice,
since its neighbours are still in segment 0 at h = 0.5. Before ECO 2 all
eight grew to h = 16 with N near 85.

The coincident clumps keep N = 53.24 at every h and are released
unconverged after four repeats: from ECO 2 on at h0/16 = 0.0625 with rho
4,096 times the first sweep's (6422.64 against 1.568), before it at 16 with
rho 1/4,096 of it. The clump at 2^-123 reaches the least normal FP24 h,
2^-126, at its third halving, and the fourth gives +0; its last sweep runs
at h = +0, where 1/h is MAXF, and its rho saturates, as it did before ECO 2
at 2^-119. The mirrored batch on ne gives the same results as sw.

4. Checks on bad inputs
=======================

Each check was run once on an input that must fail, as listed below. None
of these inputs is kept.

============================================  ==============================================
Bad input                                     Result
============================================  ==============================================
``eco2.patch`` with one hunk's line numbers   ``eco2-source`` stops, "offset -3 lines"
moved by 3
``eco2.patch`` with a context line changed    ``eco2-source`` stops, "1 out of 2 hunks
                                              FAILED" (run in a scratch ``ECO2_BUILD``)
generator whose fallback drops the sign       ``eco2-cases-check`` fails: ``edge`` differs in
test (halves h whenever N is not zero)        sw batch 0 index 4 and 6 besides se batch 4
                                              index 1, ``repeat_limit``'s expected file and
                                              the README differ
ECO 1's generator                             ``eco2-cases-check`` fails: ``edge`` equal, but
                                              se batch 4 index 1 must change; the README
                                              lacks section 5
base run pointed at the patched RTL           ``eco2-case-base`` fails, "ended on 'BENCH
                                              PASS', not on BENCH FAIL"
ECO 1's run judged by the base model          ``eco2-case-eco1`` fails, "36 mismatches
                                              reported, 53 results differ from the model's
                                              (17 not reported)"
ECO 1's model under the copy's model tests    6 of ``test_model.py``'s tests fail, among
                                              them ``test_fallback_follows_err_sign``,
                                              ``test_half_of_least_normal_h_is_zero`` and
                                              ``test_coincident_clump_halves_to_limit``
ECO 1's RTL in the partition bench            ``clump`` fails on sw batch 3
top netlist run with the base partition       ``eco2-case-netlist-top`` fails (section 6)
netlist as the partition's model
============================================  ==============================================

The model's mutation check in the copy kills 50 of 50 mutants, among them
four of the new rule: the fallback always doubling, always halving, without
the sign test and without the zero count.

5. Sign-off of the copy
=======================

``signoff run signoff/sph_part_eco2.toml --only design,bench,mutants,coverage -j 4
--out build/eco2/try_part_function`` and the same for ``sph_top_eco2``
(``--out build/eco2/try_top_function``) ended ``SIGNOFF PARTIAL`` with the
four checks passing. The layout files that the configurations name were not
read. The figures are listed below against the sign-off of the base
partition and of the top after ECO 1, both from the build of release 1.3.

==========================  ==================  ==================  ==================  ==================
Figure                      Partition, base     Partition, ECO 2    Top, ECO 1          Top, ECO 2
==========================  ==================  ==================  ==================  ==================
Bench runs                  15 of 15            15 of 15            15 of 15            15 of 15
Cycles, pair rate           69,320, 99.55%      69,320, 99.55%      69,320, 99.55%      69,320, 99.55%
Lines covered               99.33%, 1,181 of    99.33%, 1,181 of    99.47%, 1,515 of    99.47%, 1,515 of
                            1,189               1,189               1,523               1,523
Branches covered            98.29%, 459 of 467  98.51%, 462 of 469  98.69%, 604 of 612  98.86%, 607 of 614
Mutants, all                28 of 30            28 of 30            28 of 30            28 of 30
Mutants, control            20 of 20            20 of 20            17 of 20            17 of 20
==========================  ==================  ==================  ==================  ==================

Each level drew the same mutants as before, with the same verdicts: at the
partition survivors 14 (reset term of a record-preparation stage gate) and
24 (reset term of a kernel stage gate), at the top survivors 21, 25, 96, 98
and 100. No mutant fell in the changed lines, and none survived that had not
survived before, so no test was added for one. The change adds two branches,
the arms of the new select in ``sph_hseq_test``, and both are covered.
Coverage also gains the full repeat group of eight (``form_k`` in
``sph_hseq``), which the 18 repeating particles of a clump batch give, at
both levels; the lines and branches left uncovered are otherwise the
base's.

6. Gate-level runs
==================

``make eco2-case-netlist`` runs the sign-off's gate-level check on
configurations written to ``build/eco2/netlist``, ECO 2's own with the
design file cut to the runs of ``clump`` and ``edge``. At the partition the
ECO'd partition (``build/eco2/sph_part``: its synthesis, and the netlist the
sign-off writes from its DEF) stands in the copy's spine RTL, as the
partition's sign-off runs it: 4 of 4 items, each run passing from three
random starts and from all ones. The sign-off simulates a partition as its
RTL at the top, so the top's configuration names the ECO'd partition's
netlist ``build/eco2/sph_part/final.v`` as the partition's model, less its
100,657 decap, filler and tap cells, which have no pins and no simulation
model. Beside it stand ECO 1's top synthesis and layout
(``build/eco1/flowtop``): 4 of 4 items passed. The same top run with the
base partition's netlist (``build/sph_part/final.v``) as the model failed
on both top netlists from every start, ``clump`` at sw batch 3 index 0 and
``edge`` at se batch 4 index 1, the first results that ECO 2 moves, which
shows that the partition's netlist, not its RTL, is simulated there. A
partition netlist's decap, filler and tap cells have no model in the
sign-off's cell set, and a first top run that kept them did not build.

7. Not checked
==============

The sign-off configurations' other checks, the equivalence of the ECO'd
partition and the layout were not run here; they belong to the partition's
ECO. ECO 1's copy was not rebuilt: ``eco/design.py`` is an input of its
stamp, so the next ``eco1-*`` target rebuilds it once. The same recipe with
the new ``design.py``, run in a scratch folder, gave a tree equal to
``build/eco1/source`` file by file, and ``check_cases.py`` and
``expect_mismatch.sh`` gave ECO 1's outputs byte for byte.
