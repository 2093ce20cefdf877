=====================================================
sph_top: route overflow at the partitions' port edges
=====================================================

1. Runs
=======

Every run below took the top from synthesis through global routing with the
flow in flow/sph_top, at SS with the locked port budgets, uncertainty and
derates, ideal clocks and no timing repair beyond repair_design. The
partitions were an abstract written in the build folder from the partition's
placed database of the same day (LEF and one Liberty file a corner, each in
its own session, from the partition's constraints without the driving cell).
The spine was the committed RTL at the time of each run. All figures are
estimates: the partition has no clock tree yet and its SRAMs have typical
views only.

2. Overflow at the port edges
=============================

The first complete run ended its global route with 185 overflowed gcell
edges, all in gcells cut by a partition edge:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:0 usage:2 congestion:2
       bbox = (157.3200, 56.4300) - (157.8900, 57.0000) on Layer -
   violation type: Horizontal congestion
       comment: capacity:0 usage:1 congestion:1
       bbox = (187.5300, 50.7300) - (188.1000, 51.3000) on Layer -

The router's gcells are 0.57 um wide from the die's origin. A gcell cut by a
partition edge is counted as blocked on the horizontal layers, so the pins
inside it had no way out. The east column now stands a whole number of
gcells from the west column (trunk 29.64 um), and the route's grid origin is
moved onto the west column's edge, so both port edges lie on gcell
boundaries. The overflow fell to none.

3. Plain channel
================

That run still had 862 spine cells in the channel between the partition rows,
outside the trunk, because the channel's rows ran the full width of the die.
The rows are now cut back to the trunk. With the channel empty, the route
overflowed again (192 edges, at most 3 on a vertical edge) beside the south-east
partition's pins, between its result and record groups.

The spine's return path then narrowed from 192 to 144 bits a result, since
bits [175:128] are always zero (commit 0d797ef), and the next run routed
without overflow at the same placement density of 0.60. A
density of 0.50 also routes without overflow and gains 19 ps of placed slack
and 39 ps at global route, so it was kept.

4. Figures
==========

The runs compare as follows (times in ps, overflow in gcell edges). Their
names in runs/table.csv are, from the top, top-edges-off-grid,
top-edges-on-grid, top-plain-channel, top-return-144-d060 and
top-return-144-d050.

=================================  ======  ======  ======  =======  ========
Run                                placed  placed  routed  routed   overflow
                                   WNS     TNS     WNS     TNS
=================================  ======  ======  ======  =======  ========
edges off the gcell grid           -52.4   -205.6  -115.2  -1824.3  185
edges on the gcell grid            -23.4   -69.0   -105.2  -2430.8  0
plain channel, density 0.60        -49.0   -532.4  -136.2  -4143.5  192
narrower return, density 0.60      -30.4   -201.0  -56.8   -808.9   0
narrower return, density 0.50      -11.6   -57.9   -17.8   -116.7   0
=================================  ======  ======  ======  =======  ========

The last run is the current state. A build from an export of commit a6d4337
into an empty folder, with the same stand-in abstract, gave the same figures
to the last digit. Its worst path lies inside the equation
of state (``u_eos.u_rho_recip.y[4]`` to ``u_eos.ratio_4[5]``), so the
remaining miss is the logic's, not the floorplan's. Its global route reports
the tightest spot at 114% of what detailed routing can fill, and 0.2% of the
die above 100%.

The picture sph_top_place.png shows the last run's placement. The trunk's
vertical routes in that run are counted below, with every
net counted once and the free tracks on M3, M5 and M7 after the supply
straps.

==========================  ========  ====  ===========
Cut                         y (um)    nets  free tracks
==========================  ========  ====  ===========
foot to arbiter             13.46     799   1811
arbiter to south station    94.22     880   1793
channel                     150.39    924   1786
north return to station     232.89    673   1811
above the north station     269.76    520   1811
==========================  ========  ====  ===========

These counts are higher than the specification's bus counts (about 490 and
680), because the spine's own logic spreads over the whole trunk and its
internal nets cross the cuts too. The busiest cut uses about half the free
tracks.

5. Not checked
==============

No detailed route was run, so the router's own rule checks are not known.
Hold was not repaired (the worst hold slack, with ideal clocks, is -8.4 ps).
The spine's RTL changed between the runs, so the rows above do not isolate
the flow's changes alone, except the last two, which share one netlist.
