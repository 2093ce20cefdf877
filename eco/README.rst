.. =====================================================================
.. README.rst
.. ECO 1 sources and make targets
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
