.. =====================================================================
.. sph_part_ci.rst
.. First full CI run from a clean clone
.. =====================================================================

================================
CI: first run from a clean clone
================================

1. Run
======

Run ``ci-2c99c7b`` cloned commit 2c99c7b into a fresh folder with a copy of
the shared documents beside it, and ran ``bash .ci/run`` with an empty home
folder. It took 30 minutes on four parallel steps of four threads each, against
the aim of 20. The two mutation checks set the time: 577 s for the partition
and 1,236 s for the top, while the partition flow to placement took 102 s.

2. Steps
========

The table below gives each step as the run printed it.

==================  ======  ========  =============================================
Step                Result  Time (s)  Cause of a failure
==================  ======  ========  =============================================
model-test          PASS    14
part-place          PASS    102
part-function       FAIL    577       mutants: 25 of 30 caught, 26 needed
top-function        PASS    1,236     mutants shortfall stands in the pending list
part-views          PASS    31
part-check          PASS    7
top-pins-check      PASS    0
top-early           FAIL    18        top die not yet grown for the new partition
part-equiv          PASS    56
part-early          PASS    527
==================  ======  ========  =============================================

The run closed with ``8 passed, 2 failed``. The partition's mutation
shortfall is not on the pending list, so its function check fails where the
top's passes as open. The top's floorplan at that commit was still drawn for
the first-cut partition of 157 x 134.46 um.

3. Partition figures
====================

The RTL at this commit shares the datapath operators, and the partition came
out smaller than in run ``part-place-0662db4``: 74,861 synthesized cells and
79,618 placed. In the outline of 222.588 x 189.0 um that gives 50.3% at
placement, inside the check's band of 52 +- 5%. The placed WNS at SS is
+34.7 ps, from -15.6 ps before repair. The outline is kept until the RTL is
frozen, and is then derived again from that synthesis.

4. Floorplan check on a bad input
=================================

The floorplan check was seen to fail on a placed DEF in which one bank was
moved 5 um east by hand::

    FAIL macros       macro placement and orientation: u_bank0_lo overlaps
                      u_bank1_hi; a bank channel is 17.01 um, not 12.0
