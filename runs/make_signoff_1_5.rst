.. =====================================================================
.. make_signoff_1_5.rst
.. Release 1.5: clean rebuild, ECO 3 and sign-off
.. =====================================================================

================================================
Release 1.5: clean rebuild, ECO 3 and sign-off
================================================

1. Run
======

Run ``signoff-dc65e40`` is one ``make signoff`` on a fresh clone of commit
dc65e40, with no build folder and ``SIGNOFF_FLAGS=--record``, so each of the
eight whole sign-offs wrote its figures to ``runs/signoff.csv``. The run built
the base of both levels, compared it with the committed digest, made the
three copies of the sources, built ECO 1's layout, ECO 2 and ECO 3, signed
off eight configurations and ran every own check on the base and again on
the design after ECO 3. It ended::

    800 MHz: NOT SIGNED OFF at dc65e40: 55 passed, 2 failed
    900 MHz: NOT SIGNED OFF at dc65e40: 57 passed, 1 failed
    NOT SIGNED OFF at dc65e40: 66 passed, 3 failed, 162 minutes

The three failed steps were ``top-eco3-signoff``, ``top-eco3-900-signoff``
and ``eco3.check-ir-sum-800``. The machine ran out of memory while two top
sign-offs ran with two own checks beside them. The kernel killed the sign-off
command of ``sph_top_eco3`` after 273 s, and the timer of ``sph_top_eco3_900``'s
routing rules (8.8 GB), whose check then ended in ``ERROR routing`` with every
other check of that run passing. The IR sum of 800 MHz found no report of the
ECO'd top and failed. Every other step passed, the base's sign-offs and own
checks and ECO 3's function, layout and partition sign-offs among them. The
schedule now runs one own check at a time beside the two tops (commit
a9a4396); no whole run has used it yet.

2. Steps run again
==================

Both ECO'd tops' sign-offs and the 800 MHz IR sum of the ECO'd design were
run again on the run's build, with nothing else running and the two tops side
by side (``make -j 2 top-eco3-signoff top-eco3-900-signoff
SIGNOFF_FLAGS=--record``). They ended as listed below.

==========================  ==============================================================  ======
Step                        Verdict                                                         Time
==========================  ==============================================================  ======
``top-eco3-signoff``        SIGNOFF PASS: 30 passed; n/a antenna, rebuilt, faults, record   2350 s
``top-eco3-900-signoff``    SIGNOFF PASS: 30 passed; n/a as above                           2340 s
``eco3.check-ir-sum-800``   CHECK PASS ir_sum 800 MHz: VDD 0.338% + 0.544% = 0.882%,         1 s
                            VSS 0.768%
==========================  ==============================================================  ======

No single run has therefore passed all 69 steps. The steps that failed did so
for memory, not on the design, and passed on the same build and commit.

3. Whole sign-offs
==================

The eight whole sign-offs are listed below with the sign-off command's last
line and their time, the ECO'd tops' from the steps run again. ``record`` is
not applicable while figures are written, and ``lock`` passed 3 of 3 items in
each.

=========================  =====  ==============================================================  ======
Configuration              Grade  Verdict                                                         Time
=========================  =====  ==============================================================  ======
``sph_part``               800    SIGNOFF PASS: 28 passed; n/a frozen, antenna, rebuilt, levels,  2009 s
                                  faults, record
``sph_part_900``           900    SIGNOFF PASS: 28 passed; n/a as above                           1810 s
``sph_top``                800    SIGNOFF PASS: 29 passed; n/a frozen, antenna, rebuilt, faults,  2582 s
                                  record
``sph_top_900``            900    SIGNOFF PASS: 29 passed; n/a as above                           2584 s
``sph_part_eco3``          800    SIGNOFF PASS: 29 passed; n/a antenna, rebuilt, levels, faults,  2031 s
                                  record
``sph_part_eco3_900``      900    SIGNOFF PASS: 29 passed; n/a as above                           1943 s
``sph_top_eco3``           800    SIGNOFF PASS: 30 passed; n/a antenna, rebuilt, faults,          2350 s
                                  record
``sph_top_eco3_900``       900    SIGNOFF PASS: 30 passed; n/a as above                           2340 s
=========================  =====  ==============================================================  ======

The ECO 1 and ECO 2 configurations keep their make targets and are validated
by ``make ci``, but were not signed off again. ECO 2's partition was built
again as a step of the run, because ECO 3 is made on it, and equalled
release 1.4's; ECO 3's DEF equalled the one of its record (run record "ECO 3:
a1 of the density pass takes W past the multiplier") byte for byte.

4. Figures
==========

The base's figures equal those of release 1.4 (run ``release-d0261ce``). The
figures of the base and of the design after ECO 3 are listed below. Every
figure on an SRAM path rests on the kit's typical-only SRAM views and is an
estimate.

======================================  ==========================  ==========================
Figure                                  Base                        After ECO 3
======================================  ==========================  ==========================
Setup at SS, partition (800, 900 MHz)   +165.3, +26.3 ps            +162.8, +23.8 ps
Setup at SS, top (800, 900 MHz)         +177.7, +38.6 ps            +177.7, +38.7 ps
Hold at FF, partition and top           +8.9, +9.4 ps               +8.9, +9.3 ps
Flat setup, 800 and 900 MHz             +157.6, +18.6 ps            +157.4, +18.4 ps
Flat hold, every sink timed             +8.5 ps, 83,935 of 83,935   +8.5 ps, 83,935 of 83,935
Skew across both levels, SS and FF      55.1, 36.0 ps               55.8, 36.4 ps
IR drop summed, VDD (800, 900 MHz)      0.882, 0.990%               0.882, 0.990%
Power of the workload at TT, partition  38.622, 43.322 mW            38.638, 43.341 mW
(800, 900 MHz)
Wire length, partition                  509,496 um                  519,610 um
SLVT share, all                         18.74%                      18.74%
scan_out outside, worst placement       677.0 of 750 ps             676.0 of 750 ps
======================================  ==========================  ==========================

The partition's worst setup path at both grades after ECO 3 runs from W's
register bit 3 into the multiplier's product register, which ECO 3's select
loads (run record "ECO 3: a1 of the density pass takes W past the
multiplier", section 5). The flat check's worst path at 900 MHz stays ECO 2's,
into ``u_test.h_next``.

5. Not run
==========

No run under ``--release`` followed, so the release bars were not applied to
release 1.5. ``make handoff`` ran on the run's build at commit
a9a4396, after the steps run again. It wrote the 24 files and the manifest,
which names ECO 2 and ECO 3 for the partition's files and ECO 1 for the top's,
and all eight stand-alone SDC checks passed. ``make handoff-sdc-selftest``
was not run on this build.
