.. =====================================================================
.. grade_900_paths.rst
.. Paths at 1.111 ns: classes, fixes and result
.. =====================================================================

==============================================
Paths at 1.111 ns: classes, fixes and result
==============================================

1. Question
===========

Release 1.1 (run ``signoff-4bae37a``) is signed off at 800 MHz with setup
slack at SS of +52.6 ps in the partition, +66.2 ps at the top and +42.3 ps
flat. The 900 MHz grade asks for the same layout at 1.111 ns, 139 ps less.
This record times release 1.1's routed databases at 1.111 ns before any
change, sorts the failing paths by unit and class, and says which classes the
flow can close and which would need a shorter path in the RTL. It then lists
each fix with the paths that called for it and its gain.

2. Method
=========

``make report-path-classes-900`` (``scripts/report_path_classes.tcl``) times
each level alone and both levels flat in the ``func`` mode at SS, with the
constraints at the 900 MHz grade and propagated clocks. For the record of
release 1.1 it read the layouts and the sign-off command's SS extraction of
the release runs (``parasitics/SS.spef`` of each level). Every endpoint with
negative setup slack is counted by unit and by class:

- SRAM output: the path starts at an SRAM's clock;
- SRAM input: the path ends at an SRAM's input pin;
- clock-gate enable: the path ends at an ICG cell;
- ports and trunk: the path starts or ends at a port, or crosses a partition
  port in flat timing;
- register to register: every other path.

The worst path of each class, failing or not, is taken apart into its logic
depth (cells between launch and capture), its cell and wire delay after the
launching cell's clock to output, the threshold flavours of those cells, and
the clock's arrival at the launching cell (late) and at the capturing cell
(early, before the period). The uncertainty of 40 ps, the derates and the
corners are those of both grades.

3. Release 1.1 at 1.111 ns
==========================

3.1 Totals
----------

The failing endpoints of each level are listed below.

==========================  =========  =============  =========
Level                       WNS        TNS            Failing
==========================  =========  =============  =========
Partition alone             -86.4 ps   -43,685.8 ps   980
Top alone, partition views  -72.8 ps   -15,674.1 ps   427
Both levels flat            -86.4 ps   -190,420.6 ps  4,347
==========================  =========  =============  =========

Flat timing counts each partition four times (980 x 4 + 427 = 4,347). No path
that crosses a level fails.

3.2 Classes and units
---------------------

Every failing endpoint is register to register. The units and their worst
slack are listed below; flat timing gives the same figures for each copy.

===============================  ===========  =========  ==========
Unit                             Level        Failing    Worst
===============================  ===========  =========  ==========
``u_test`` (``sph_hseq_test``)   partition    227        -86.4 ps
``u_combiner``                   partition    211        -83.1 ps
``u_pair_front``                 partition    184        -79.1 ps
``u_kernel``                     partition    92         -79.0 ps
``u_rec_prep``                   partition    90         -74.0 ps
``u_accum``                      partition    174        -51.4 ps
``u_hseq``                       partition    2          -31.7 ps
``u_spine.u_eos``                top          427        -72.8 ps
===============================  ===========  =========  ==========

No SRAM output, SRAM input, clock-gate enable or port path fails.

3.3 Worst path of each class
----------------------------

The worst path of each class is listed below (flat timing for the ports and
trunk class, each level alone for the others).

===================  =========  =====  =============  ===================  ===================
Class                Slack      Depth  Cells, wires   SLVT, LVT, RVT       Launch, capture
===================  =========  =====  =============  ===================  ===================
Register, partition  -86.4 ps   33     1052.0, 9.6    14, 16, 3            261.6, 219.3 ps
Register, top        -72.8 ps   29     1030.1, 8.0    5, 22, 2             525.9, 458.9 ps
SRAM output          +547.3 ps  1      110.9, 18.9    0, 0, 1              320.5, 212.1 ps
SRAM input           +110.1 ps  15     761.1, 45.9    2, 4, 9              266.3, 279.3 ps
Clock-gate enable    +126.3 ps  15     669.6, 47.9    5, 8, 2              257.9, 133.5 ps
Ports and trunk      +21.4 ps   12     355.4, 32.2    6, 6, 0              input, 459.0 ps
===================  =========  =====  =============  ===================  ===================

The paths are:

- partition register: ``u_test.step[2]`` to ``u_test.inverse[31]``, the
  Newton update's reciprocal through a chain of full adders;
- top register: ``u_spine.u_eos.u_sound_rsqrt.seed_3[16]`` to
  ``u_sound_rsqrt.y[19]``, the sound speed's reciprocal square root;
- SRAM output: the i-store's ``rd_out[69]`` to ``u_hseq.prep_record[69]``;
- SRAM input: ``u_hseq.cur_jcount[1]`` to the i-store's ``addr_in[4]``;
- clock-gate enable: ``u_in_buf.read_ptr[1]`` to the gate of
  ``u_cfg.u_gate_constants``;
- ports and trunk: ``egr_ready`` to ``u_spine.u_arbiter.reserved[2]``, inside
  the egress budget of 500 ps, which does not scale with the period.

3.4 Reading
-----------

- The failing paths are deep floating-point logic: 29 to 33 cells, with the
  wires under 1% of the delay. Placement and wire length have nothing to give
  on them.
- Cells of the slowest flavour still stand on them (RVT 3 of 33 and 2 of 29),
  and LVT holds most of the rest. SLVT was 8.22% of the subsystem against a
  ceiling of 35%.
- The netlist was synthesized for 1.25 ns, and synthesis maps an adder chain
  for the period it is given. At 1.111 ns it can choose faster structures.
- The capture clock arrives before the launch clock on both worst paths, by
  42.3 ps in the partition and 67.0 ps at the top, most of it the derates on
  the divergent parts of the tree. Useful skew could move a few tens of ps,
  but the same registers launch other failing paths, and the skew across both
  levels is already 83.7 ps at SS against its bound of 100 ps.
- So the register-to-register class is for the flow: synthesis at the new
  period, thresholds and sizing. No class needs a shorter path in the RTL, and
  no other class fails. The ports and trunk class keeps +21.4 ps with the
  router's budgets held in ps.

4. Fixes
========

4.1 The flow at 1.111 ns
------------------------

The constraints take the grade (``SPEED_GRADE``, 800 or 900). Synthesis and
every layout stage run at the 900 MHz grade, so the netlist is mapped and
every repair works at 1.111 ns. The two grades are then signed off on that one
layout. Nothing else in the flow changed for timing: no region, weight,
placement setting, clock arrival or SRAM place. The first trial, stage by
stage from synthesis with the flow of commit 36cd2c4, gave the figures below
(router's extraction, then the sign-off command's slack and electrical checks
on the same layouts).

==================================  ===============  ================
Figure                              Partition        Top
==================================  ===============  ================
Setup at placement, SS              +32.6 ps         +36.9 ps
Setup after the tree, SS            +10.8 ps         +27.4 ps
Setup at global route, SS           +15.0 ps         +25.2 ps
Setup routed, router's SPEF         +18.6 ps         +29.6 ps
Hold routed, router's SPEF, FF      +6.4 ps          +9.9 ps
Sign-off setup, SS                  +28.3 ps         +39.0 ps
Sign-off hold, FF                   +6.1 ps          +8.9 ps
Routed cells                        68,522           see section 5
SLVT share                          17.0%            see section 5
==================================  ===============  ================

Flat timing of both levels on these layouts (``check-flat-timing`` at 900 MHz)
gave +19.3 ps of setup at SS and +9.9 ps of hold at FF in the ``func`` mode,
with all 83,660 clock sinks timed.

4.2 Power recovery
------------------

The partition's route stage gives slack above 30 ps to power. At 1.111 ns it
changed no cell in the trial, so it gives back none of the slack that the
faster grade needs, and it stays as it was.

4.3 Hold buffers on register data
---------------------------------

Release 1.1 left one finding open: hold buffers on register data (D) rose
from 1,420 to 2,183 in the partition and from 100 to 514 at the top. The
paths give the cause.

- In the partition, the clock-tree stage placed 1,157 and 1,166 of them in the
  two releases. The rest came from the hold repair at global route: 263 in
  release 1.0 and 1,017 in release 1.1, 1,009 of them from its last step.
- That step repaired 112 ends below its margin of 10 ps (worst +0.007 ps) and
  inserted 1,400 buffers. In release 1.0 it repaired 647 ends with 2,147
  buffers, 1,852 of them on scan inputs. The repair pads ends that already
  meet the margin as well, and with the scan chains stitched by leaf its
  padding moved from the scan hops to register data.
- 773 D endpoints took a route-stage buffer in release 1.1 and none in release
  1.0. Without their buffers they keep a median of +14.5 ps at FF (release
  1.0: +16.9 ps). Their launch and capture clocks moved by +0.2 and +0.4 ps
  (median), the common-path credit is 6.3 ps in both, every register sits on
  the same leaf and buffer chain, and the data cells are the same on 769 of
  them. 754 of the 773 cross from one clock gate's subtree to another's.
- The hops are far from critical in setup: the least setup slack at SS among
  them is +215 ps at 1.25 ns (+76 ps at 1.111 ns).
- At the top, 504 of the 514 come from the route stage's padding of 658 ends
  that met the margin. There the tree itself changed: the top's synthesis
  reads the partition's timing view, so its netlist, placement and tree
  differed between the releases (222 and 231 tree buffers), and 156 of 337
  padded hops whose two clock gates shared one leaf in release 1.0 stand on two
  leaves in release 1.1.

The fix was tried: the hold repair of the route stages at both levels limited
to the ends below the margin. The partition then took 53 hold buffers at
global route instead of 1,376, but the sign-off command's hold at FF fell
from +6.1 to +0.2 ps on the i-store SRAM's write data, whose typical-only view
reads lower at sign-off than in the router. The top's ingress inputs fell to
-1.2 ps of hold after detailed routing (``ing_data[149]``). Both levels keep
the padding, and the reason stands beside the setting in each route stage.
None of the padded hops is near-critical in setup, so at 900 MHz they cost no
setup slack.

4.4 Port budget of res_valid
----------------------------

The partition's port budget is 56% of the period, 623 ps at 900 MHz. On the
layouts of section 4.1, ``make report-port-budgets-900`` found every port
group with positive setup slack in all four placements, but ``res_valid`` of
``u_part_sw`` took 653.2 ps outside the partition at SS, 30.2 ps over the
spine's share (527.8 to 621.8 ps in the other placements). It selects the west
or east result bus and enables the 145 registers of the return station, and
that logic takes the same time at both grades. Inside the partition it comes
straight from a register, which took 193 ps of its 448 ps. ``res_valid``
therefore has a budget of its own, 750 ps at both grades, in the constraints
and in both partition configurations, which leaves the register 321 ps at
900 MHz.

5. Result
=========

5.1 Sign-off
------------

Run ``signoff-fbce337`` (run record "Release 1.2: clean rebuild and sign-off
of both grades") rebuilt both levels at 1.111 ns from a fresh clone and signed
the one layout of each level off at both grades. The setup and hold slack of
release 1.1 and of release 1.2 at each grade are listed below. The levels
alone are the sign-off command's figures, and flat timing is the project's own
check with the router's SPEF.

==========================  ================  ================  ================
Figure                      Release 1.1,      Release 1.2,      Release 1.2,
                            800 MHz           800 MHz           900 MHz
==========================  ================  ================  ================
Partition setup, SS         +52.6 ps          +164.9 ps         +25.9 ps
Partition hold, FF          +9.3 ps           +8.5 ps           +8.5 ps
Top setup, SS               +66.2 ps          +185.5 ps         +46.5 ps
Top hold, FF                +9.7 ps           +9.2 ps           +9.2 ps
Flat setup, SS              +42.3 ps          +156.4 ps         +17.4 ps
Flat hold, FF               +8.5 ps           +9.4 ps           +9.4 ps
SLVT share, subsystem       8.22%             14.47%            14.47%
Routed cells, subsystem     303,492           310,035           310,035
==========================  ================  ================  ================

5.2 Path classes after the fixes
--------------------------------

``make report-path-classes-900`` of the same run, with the router's SPEF of
the new layouts, found no failing endpoint at any level. The worst path of
each class is listed below (flat timing for the ports and trunk class).

===================  =========  =====  =============  ===================  ===================
Class                Slack      Depth  Cells, wires   SLVT, LVT, RVT       Launch, capture
===================  =========  =====  =============  ===================  ===================
Register, partition  +17.4 ps   26     922.9, 4.5     10, 15, 1            251.3, 211.2 ps
Register, top        +40.1 ps   25     910.1, 5.5     7, 16, 2             492.8, 425.0 ps
SRAM output          +534.9 ps  1      113.4, 21.0    0, 0, 1              324.0, 210.8 ps
SRAM input           +151.9 ps  16     762.7, 42.3    4, 2, 10             255.7, 276.6 ps
Clock-gate enable    +157.3 ps  11     586.5, 18.5    0, 5, 6              254.3, 129.7 ps
Ports and trunk      +43.5 ps   12     332.8, 26.0    8, 3, 1              input, 423.6 ps
===================  =========  =====  =============  ===================  ===================

The partition's worst register path now runs in ``u_pair_front``
(``u_dvz.g_hops.g_hop[0].value[6]`` to ``u_mul_1...product_q[14]``), and the
top's from the equation of state's delay line into its arithmetic. Synthesis
at 1.111 ns took the depth of the worst paths from 33 and 29 cells to 26 and
25, and the thresholds did the rest: SLVT rose from 8.22% to 14.47% of the
subsystem's cells, against a ceiling of 35%. The ports and trunk class keeps
+43.5 ps on ``egr_ready``, whose egress budget of 500 ps is the same at both
grades. The worst endpoints of both grades are listed in the run record of
the clean rebuild, section 4.

5.3 Gains
---------

Each fix and its gain at 900 MHz is listed below, from the runs named in
sections 3, 4 and 5.1.

=================================================  ==============================================
Fix                                                Gain
=================================================  ==============================================
Synthesis and layout at 1.111 ns                   partition sign-off setup -86.4 to +25.9 ps,
                                                   top -72.8 to +46.5 ps, flat -86.4 to +17.4 ps;
                                                   980 + 427 failing endpoints to none
Power recovery kept at a 30 ps margin              no cell changed at 1.111 ns, no slack given back
Hold repair of missed ends alone (tried)           not kept: partition hold +0.2 ps, top -1.2 ps
``res_valid`` budget of 750 ps                     spine's side within its budget in all four
                                                   placements (up to 740.7 ps)
=================================================  ==============================================

No RTL change was needed for timing. The one RTL change of release 1.2
(commit fbce337) arms the assertions later and is not synthesized.

