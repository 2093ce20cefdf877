.. =====================================================================
.. ci_coverage.rst
.. CI with coverage on a clean clone
.. =====================================================================

=================================
CI with coverage on a clean clone
=================================

1. Runs
=======

CI's function checks of both levels now run lock, design, bench, mutants and
coverage, and the pin order is also checked on the placed top against the pin
table. ``.ci/run`` ran twice on a fresh clone with an empty home folder, on a
machine that was running a whole sign-off at the same time. The step times
are listed below.

=====================  ====================  ====================
Step                   Commit 296520d        Commit aa01a67
=====================  ====================  ====================
``model-test``         PASS, 14 s            PASS, 14 s
``part-place``         PASS, 83 s            PASS, 88 s
``part-function``      PASS, 457 s           PASS, 332 s
``top-function``       PASS, 725 s           PASS, 590 s
``part-views``         PASS, 19 s            PASS, 17 s
``part-check``         PASS, 3 s             PASS, 3 s
``top-pins-check``     PASS, 0 s             PASS, 0 s
``part-equiv``         PASS, 45 s            PASS, 27 s
``top-early``          PASS, 222 s           PASS, 152 s
``part-early``         PASS, 238 s           PASS, 162 s
``check-pin-order``    FAIL, 1 s             PASS, 0 s
Total                  10 passed, 1 failed   11 passed, 0 failed
Wall time              16.5 minutes          12.9 minutes
=====================  ====================  ====================

2. Failure and fix
==================

At commit 296520d the pin-order check ran in the same group as the top's
placement and started before the placed DEF existed::

    cannot run: DEF not found: build/flowtop/3_2_place.def
    CHECK FAIL pin_order

It now runs in a group of its own after the top is placed, and passed at
commit aa01a67 with no difference against the pin table or the pin order.
The function checks set CI's time, the top's mutants and coverage the most.

3. Release 1.1
==============

The same trial on a clean clone of commit 2ea688f, after the scan chains were
stitched by leaf, ended ``11 passed, 0 failed`` in 10.4 minutes with the
default jobs (``CI_JOBS`` = 4, ``SIGNOFF_JOBS`` = 6) on an otherwise idle
machine. The longest steps were ``top-function`` (485 s), ``part-function``
(217 s), ``part-early`` (125 s) and ``top-early`` (118 s). An earlier trial at
commit 88b9b03 with ``CI_JOBS`` = 2 and ``SIGNOFF_JOBS`` = 3, beside the
release sign-off runs, also passed all 11 steps, in about 20 minutes. CI
stops at the top's placement, so the clock-tree stitch does not run in it.

4. Release 1.2
==============

The trial on a clean clone of commit 19d0040, with the empty home folder and
the default jobs, ended ``12 passed, 0 failed`` in 13.2 minutes while the two
top release runs of section 6 of the record "Release 1.2: clean rebuild and
sign-off of both grades" shared the machine. The new step,
``signoff-validate``, reads the four sign-off configurations with their limits
in 6 s. The longest steps were ``top-function`` (629 s), ``part-function``
(317 s), ``part-early`` (142 s) and ``top-early`` (134 s). The layout steps in
CI run at the 900 MHz grade's period, as every build does, and the function
checks ran on the RTL of commit fbce337.

A second trial, on a clean clone of commit 8f3e952 with the machine otherwise
idle, ended ``12 passed, 0 failed`` in about 10.5 minutes; its longest steps
were ``top-function`` (465 s) and ``part-function`` (185 s).
