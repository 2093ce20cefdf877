.. =====================================================================
.. sph_part_fold4_outline.rst
.. Partition outline derived from the FOLD 4 synthesis
.. =====================================================================

=========================================
Partition: outline for FOLD 4
=========================================

1. Cause
========

With FOLD = 4 the partition synthesizes to 58,725 cells, and the outline of
222.588 x 189.0 um that came from the FOLD 2 synthesis held it at 43.8% at the
floorplan. The floorplan check failed on it in a CI trial (44.8% against
52 +- 5%), so the outline was derived again.

2. Fix
======

Run ``part-fold4-ff2ce6c`` took a clean export of commit ff2ce6c through
synthesis and the floorplan, and the new outline through placement with the
flow of commit eb2f440. The cells of the scan netlist take 11,271.6 um2 and
the SRAMs 7,174 um2, so 52% asks for 35,472 um2 of core. The height is
rounded to a multiple of 20 rows (one M6 strap pitch), and W = 1.2 H - 4.2 um
keeps the top at 1.2:1 as before.

The table below compares the two outlines on this RTL.

======================  ======================  ======================
Figure                  222.588 x 189.0 um      203.148 x 172.8 um
======================  ======================  ======================
Sites x rows            4122 x 700              3762 x 640
Floorplan utilization   43.8%                   52.5%
Placed utilization      not run                 53.7%
Placed cells            not run                 63,172
WNS at SS, placed       not run                 +60.4 ps (TNS 0)
======================  ======================  ======================

3. Checks
=========

On the new outline the floorplan check passed all six items (two chains of
9,652 scan cells), the placed netlist was proved equal to the RTL, and early
sign-off gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained
and sdc passing in 5 minutes 44 seconds on six cores. The clock tree and
routing steps were not run on this outline.

The picture of this placement (``runs/sph_part_place.png``, written by
``make part-picture``) shows the i store at the west end, the two bank pairs
along the north edge with their pin channels, and the logic in the south and
east toward the port edge.
