=====================================================
sph_top: spine guide boxes that closed the trunk
=====================================================

1. Run
======

The top was taken from synthesis to global placement with the spine's RTL
as it stood before commit 40553fd and a partition abstract written in the
build folder from the partition's placed database (LEF and one Liberty file
a corner, each corner in its own session). Each guided group of spine cells
(the two record stations, the arbiter and the two return stations) was held
to a box across the trunk that spanned the height of the partition pins it
serves.

2. Failure
==========

Global placement stopped before its first iteration:

.. code-block:: text

   [INFO LPN-0111] In region top-level: the cells, with padding, take 4804.49 um^2,
   and the rows have 4144.57 um^2 beside taps, fixed cells and blockages
   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
   [ERROR GPL-0301] Utilization 115.923 % exceeds 100% in region top-level.

The placer closes every region to cells outside its group. Boxes as tall as
the pin groups (about 60 um each) covered the whole trunk, so the remaining
28,000 spine cells had only the foot.

3. Fix
======

Each box is now centred on its pin group and only as tall as its cells need
at a fill of 35% (5.4 um at least). A cell padding of one site on each side
was dropped as well.

The table below compares the two runs.

==============================  =====================  =====================
Item                            Boxes over pin spans   Boxes sized to cells
==============================  =====================  =====================
Trunk height in boxes           273 um of 275          46 um of 275
Global placement                GPL-0301, 115.9%       completes
==============================  =====================  =====================

4. Not checked
==============

The boxes are sized by the synthesized area only. The cells that timing
repair and the clock tree add later are not allowed for.
