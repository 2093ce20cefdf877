.. =====================================================================
.. make_signoff_1_4.rst
.. Release 1.4: clean rebuild, ECO 2 and sign-off
.. =====================================================================

================================================
Release 1.4: clean rebuild, ECO 2 and sign-off
================================================

1. Run
======

Run ``release-d0261ce`` is one ``make signoff`` on a fresh clone of commit
d0261ce, with no build folder, an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` in the environment, with
``SIGNOFF_FLAGS=--release``, ``SIGNOFF_TOPS_AT_ONCE=2`` and
``SIGNOFF_TOP_JOBS=6``, so each of the eight whole sign-offs was ``signoff
run --release`` on that build. The clone stood where the ``lock`` check finds
the locked limits. The run built the base of both levels, compared it with
the committed digest, made both copies of the sources, built ECO 1's layout
and ECO 2 on the base, signed off eight configurations and ran every own
check on the base and again on the design after ECO 2. It ended::

    800 MHz: SIGNED OFF at d0261ce: 55 passed, 0 failed
    900 MHz: SIGNED OFF at d0261ce: 56 passed, 0 failed
    SIGNED OFF at d0261ce: 67 passed, 0 failed, 154 minutes

The four ECO 2 configurations had been recorded once before, by run
``eco2-record`` (run record "ECO 2: direction of the smoothing-length
fallback", section 8), whose figures are the committed ``runs/signoff.csv``.
The commits after d0261ce change documents, the tools' notes and the output
lines of the flat-timing script, none of them an input of a layout step.
Every figure on an SRAM path rests on the kit's typical-only SRAM views and
is an estimate.

2. Release runs
===============

The eight whole sign-offs are listed below with the sign-off command's last
line and their time. Under the release bars nothing may be open. ``record``
passed in every run, so every recorded figure lies within its bound of the
committed record, and ``lock`` passed 3 of 3 items in each.

=====================  =====  ==================================================================  ======
Configuration          Grade  Verdict                                                             Time
=====================  =====  ==================================================================  ======
``sph_part``           800    SIGNOFF PASS: 29 passed; n/a frozen, antenna, rebuilt, levels,      1924 s
                              faults
``sph_part_900``       900    SIGNOFF PASS: 29 passed; n/a as above                               1948 s
``sph_top``            800    SIGNOFF PASS: 30 passed; n/a frozen, antenna, rebuilt, faults       2712 s
``sph_top_900``        900    SIGNOFF PASS: 30 passed; n/a as above                               2670 s
``sph_part_eco2``      800    SIGNOFF PASS: 30 passed; n/a antenna, rebuilt, levels, faults       1804 s
``sph_part_eco2_900``  900    SIGNOFF PASS: 30 passed; n/a as above                               1823 s
``sph_top_eco2``       800    SIGNOFF PASS: 31 passed; n/a antenna, rebuilt, faults               2589 s
``sph_top_eco2_900``   900    SIGNOFF PASS: 31 passed; n/a as above                               2612 s
=====================  =====  ==================================================================  ======

The ECO 1 configurations, ``sph_top_eco1`` and ``sph_top_eco1_900``, keep
their make targets and are validated by ``make ci``, but were not signed off
again in this release. ECO 1's layout was built again as a step of the run,
because the top after ECO 2 keeps it.

3. Figures
==========

The figures of the run equal those of run ``eco2-record`` and, for the base,
those of run ``release-f031597``. They are listed below.

======================================  ==========================  ==========================
Figure                                  Base                        After ECO 2
======================================  ==========================  ==========================
Setup at SS, partition (800, 900 MHz)   +165.3, +26.3 ps            +165.3, +26.3 ps
Setup at SS, top (800, 900 MHz)         +177.6, +38.6 ps            +177.7, +38.7 ps
Hold at FF, partition and top           +8.9, +9.4 ps               +8.9, +9.3 ps
Flat setup, 800 and 900 MHz             +157.6, +18.6 ps            +157.4, +18.4 ps
Flat hold, every sink timed             +8.5 ps, 83,935 of 83,935   +8.5 ps, 83,935 of 83,935
Skew across both levels, SS and FF      55.1, 36.0 ps               55.8, 36.3 ps
IR drop summed, VDD (800, 900 MHz)      0.882, 0.990%               0.882, 0.990%
SLVT share, all                         18.74%                      18.74%
======================================  ==========================  ==========================

ECO 2's stage wrote the DEF and netlist of run ``eco2-record`` byte for
byte: 82 spares, 154 nets edited and two neighbours routed again, 4,442.4 um
of wire added, and the changed paths at +150.9 ps (800 MHz) and +11.9 ps
(900 MHz) of the router's setup. The base partition's DEF equalled that of
run ``release-f031597``, and the base equalled its digest at both levels.
Every ECO 2 step passed, among them ``eco2-cases-check``, the case runs on
the base, ECO 1 and patched RTL, ``eco2-case-netlist`` (1,208 s),
``eco2-part-equiv`` and both abstract checks.

4. Not run
==========

``make handoff`` was not run on this build. It ran on the build of run
``eco2-record`` with the same ECO'd partition and top, and wrote the 24
files and the manifest, with all eight stand-alone SDC checks passing and
``make handoff-sdc-selftest`` giving the expected verdict in all 8 runs.
