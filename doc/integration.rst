=============================
Retezat-SPH Integration Notes
=============================

1. Design
=========

Retezat-SPH is handed over as the hardened top ``sph_top``, which holds four
placements of the hardened partition ``sph_part`` around the spine, the east
pair mirrored. The die is 450 x 375 um, and the accelerator places 16 copies.
Each copy's south edge abuts its port on the on-die network router, and its
north, east and west edges abut sibling subsystems. The subsystem runs on the
router's clock domain, ``core_clk``, with no clock crossing at its boundary,
and has one synchronous reset. It comes in two speed grades, 800 MHz
(1.25 ns) and 900 MHz (1.111 ns), which share one layout. Both levels are
synthesized and laid out at the 900 MHz period, and the layout is signed off
at each grade. The GDS, LEF, Liberty, netlist and SPEF views of this document
therefore serve both grades, and only the SDC comes in one file for each. The
ports and protocols are defined in the Retezat-SPH Interface, and the
outline, grid and budgets in the Retezat-SPH Specification, sections 10 to
12.

2. Hand-off views
=================

Release 1.5 is handed over as one folder, ``build/handoff/``, which
``make handoff`` builds from the partition after ECO 3 in
``build/eco3/sph_part/`` and the top after ECO 1 in ``build/eco3/flowtop/``.
Every change is metal-only and was made on the routed base of release 1.3,
so the cells of both levels stand as in the base and only their wiring
differs. ECO 2 and ECO 3 leave the partition's abstract as it was, so the top
is not laid out again. The DEF, netlist and database in ``build/eco3/flowtop/`` are
ECO 1's, copied unchanged. The top's SPEF is extracted again beside the ECO'd
partition's views and must equal ECO 1's, and its GDS is ECO 1's top DEF
merged with the ECO'd partition's GDS. The target only reads those folders and keeps its sessions
and logs in ``build/handoff_work/``. The partition's views are included for
flat timing of the top and for a rebuild of it. The target runs only with
``PART_VIEW_STAGE=final``, the default, and stops otherwise.

``HANDOFF_TOP_FROM`` selects the pair of routed levels that is handed off,
as listed below. The default ships release 1.4. The other two hand off the
earlier layouts, each into a folder of its own with its sessions in a folder
of the same name ending in ``_work`` (``build/handoff_eco1_work/``, for
example).

====================  ====================  ========================  ========================  ========================
``HANDOFF_TOP_FROM``  Hand-off              Partition                 Top                       Folder
====================  ====================  ========================  ========================  ========================
``eco2`` (default)    release 1.4           ``build/eco2/sph_part/``  ``build/eco2/flowtop/``   ``build/handoff/``
``eco1``              release 1.3           ``build/sph_part/``       ``build/eco1/flowtop/``   ``build/handoff_eco1/``
``base``              base of release 1.3   ``build/sph_part/``       ``build/flowtop/``        ``build/handoff_base/``
====================  ====================  ========================  ========================  ========================

The work folder records the two routed folders it was written from. When
they change, every view and copy is written again, because the files of the
former pair can be newer than the routed data of the new one and make would
otherwise leave them in place.

2.1 Files
---------

The folder contains the files below, one set for each level. The Liberty
views are written with one corner a session, and the LEF with the SS session.

=====================  ========  ==========================================================
File                   View      Made from
=====================  ========  ==========================================================
``LEVEL.gds``          GDS       the level's GDS, the top's with the four partitions merged
``LEVEL.lef``          LEF       ``write_abstract_lef`` on the routed database
``LEVEL_SS.lib``,      Liberty   ``write_timing_model`` on the routed database with its
``LEVEL_TT.lib``,                SPEF and built clock tree, from an SDC without port
``LEVEL_FF.lib``                 drivers; the top with the partition's view of the same
                                 corner
``LEVEL.v``            netlist   the routed netlist
``LEVEL_SS.spef``,     SPEF      the routed level's extraction
``LEVEL_FF.spef``
``LEVEL_G_func.sdc``,  SDC       the committed SDC, made stand-alone for speed grade G
``LEVEL_G_shift.sdc``            (800 or 900) and one mode (section 2.3)
``MANIFEST.csv``,      manifest  ``flow/handoff/manifest.py`` (section 2.2)
``MANIFEST.txt``
=====================  ========  ==========================================================

The partition's views are written afresh from its routed database by the same
script as ``make part-views``. The manifest states whether they equal the
views in the ``abstract/`` folder of the partition's build, which in release
1.5 are those of ``make eco3-part-views`` that the top's extraction after
ECO 3 read. The top's views and stand-alone SDCs are written from the top's
database, netlist and SPEF with the shipped partition's views of the same
corner. Every pin of the top is checked to stand on the south edge before its
LEF is written. One layout serves both speed grades, so only the SDC files
come in one set for each grade (``sph_top_900_func.sdc``, for example). The
Liberty views hold arcs and checks, which do not depend on the period.

2.2 Manifest
------------

``MANIFEST.csv`` holds one row per file with the columns below.

==========  ===============================================================
Column      Content
==========  ===============================================================
file        name in the hand-off folder
level       ``sph_part`` or ``sph_top``
view        GDS, LEF, Liberty, netlist, SPEF or SDC
corner      SS, TT or FF, or ``all`` for a view without corner
grade       800 or 900 for an SDC, ``all`` for every other view
commit      ``git rev-parse --short HEAD`` of the checkout
eco         the change the level carries: ``ECO 2 and ECO 3`` for every
            file of the partition and ``ECO 1`` for every file of the top in
            release 1.5, ``none`` for a level handed off as in the base
run         the run that wrote the file: the whole ``make signoff`` run by
            its commit, the routing stamp of the level's build folder, the
            routed file's date where the folder has no stamp, or
            ``make handoff`` with the run of its routed source
source      the routed or scratch file it was copied or written from
sha256      checksum of the file
note        estimate, SRAM abstract, one extraction, or the SDC verdict
==========  ===============================================================

``MANIFEST.txt`` repeats the commit and the routed runs, names the changes
that the hand-off carries (``ECO 1 on the top and ECO 2 and ECO 3 on the
partition, metal-only changes on the base of release 1.3``) and each level's own, and
gives the base's digest of placed components from
``flow/base_components.digest`` for each level. It also gives the verdict of
each SDC check and the comparison of the partition's views.

Before any view is written, the placed components (name, master, place and
orientation) of the shipped partition's DEF and top's DEF are compared with
that digest, since a metal-only change must leave them as in the base.
The target fails if a level's components differ from the digest, if a file is
missing or extra, or if an SDC check has not passed.

2.3 Stand-alone constraints
---------------------------

The committed SDC counts the port budgets from the register clock pin nearest
the mean clock arrival, which the sign-off command's procedure ``at_mean_arrival`` finds
in the session. Chip integration has no such procedure, so the hand-off SDC
names the pin. For each level, speed grade and mode,
``flow/handoff/reference_pin.tcl`` reads the hand-off netlist and SPEF at SS
and FF in the static timer, reads the committed SDC after them with the grade
and mode set and the tree built, writes the constraints as applied, and
records the pin that they name (exactly one for each clock, or the step
fails). Asking the procedure a second time is not
enough: on the layouts of release 1.1 two spine registers lay within rounding
of the mean, the second ask gave the other one, and the stand-alone check
below failed on 830 differing lines until the pin was read back from the
applied constraints. ``flow/handoff/resolve_sdc.tcl`` then writes the SDC
with that pin as ``reference_pin``, the grade and mode fixed and nothing
sourced. The grades differ in the clock period and, for the partition, in the
port budget of every group but ``res_valid`` and ``scan_out`` (700 or
623 ps). These two have 750 ps at both grades. A comment beside the pin
gives the mean arrival and the routed run it came from. The partition's SDC
keeps its port drivers, which only the views leave out.

The timer passes no clock edge through the kit's clock gate while its test
enable is held at 1. The shift-mode SDCs therefore hold ``scan_en`` at the scan
cells' enables rather than at the port, as the flat timing check of both
levels does. This is the only constraint in which a hand-off SDC departs from
the committed one.

Each SDC is checked in a session of its own before it enters the folder. The
session reads a copy of the SDC in an empty folder, with the hand-off netlist,
SPEF and Liberty (the SRAMs' for the partition, the partition's for the top),
and with the sign-off command's install folder hidden. The check fails on any of the
following:

* a line outside comments that sources a file or names the sign-off flow or
  ``SPEED_GRADE``,
* a warning or error once the SDC is read, such as a name that matches nothing,
* an error while loading, or a read of the SDC that stops,
* an unclean ``check_setup``, unconstrained endpoints included,
* constraints as applied that differ from the committed SDC's as the
  generator read it,
* a session that ends without its verdict line.

``make handoff-sdc-check`` checks the eight SDCs in the folder again.
``make handoff-sdc-selftest`` runs the check on the top's 900 MHz functional
SDC and on seven bad inputs: a misspelt port, the source line left in, the
output delays removed, a misspelt reference pin, the committed SDC itself, the
800 MHz file in its place and a timer that does not start. Each bad input must
fail for its own reason, the 800 MHz file on its clock period.

2.4 Limits
----------

The SRAMs stand in both GDS files as abstracts (black boxes), because the kit
gives them no layout. Every Liberty view rests on the SRAMs' typical-only
timing view, derated by 10%, and is an estimate. The kit has one set of
extraction rules, so the SS and FF SPEF of a level are the same extraction.
The top's Liberty models the spine's port paths with the partitions as their
own models, so a path through a partition is a model read inside a model.

The reference pin is picked with SS and FF loaded in one session, where the
procedure takes the register nearest the mean at both corners. Sign-off reads
one corner a session and may pick another register at each. The pin is picked
again for each grade, so where two registers lie within rounding of the mean,
the two grades' files of one level and mode may name different pins. The SDC
names a pin of the routed netlist, so it must be generated again after every
routing run, an ECO's incremental routing included.

3. Make targets
===============

The targets below exist in the ``Makefile`` and in ``flow/sph_top/top.mk``. The
partition builds into ``build/sph_part/``, the top into ``build/flowtop/``, the
own checks into ``build/checks/`` and the whole sign-off of each level into
``build/signoff/``. A stage runs again only when the content of its inputs
changes, so in a clean checkout every target builds what it needs from
synthesis on.

=====================  ==================================================================
Target                 Work
=====================  ==================================================================
``part-synth``         partition synthesis at SS
``part-floorplan``     outline, macros, taps, scan cells, pins and grid
``part-place``         global placement, scan stitching and repair
``part-cts``           clock tree, scan chains stitched again by leaf, setup repair at SS
                       and hold repair at FF
``part-route``         global and detailed routing, fill and extraction at SS and FF
``part-gds``           GDS stream of the routed partition
``part-views``         the partition's LEF, one Liberty view per corner and its mean
                       register latency, from the stage that ``PART_VIEW_STAGE``
                       names (section 2)
``part-equiv``         equivalence of the placed netlist with the RTL, scan held off
``part-early``         early sign-off of the placed partition
``part-check``         the project's floorplan check
``part-picture``       picture of the partition's placement
``top-synth``          top synthesis with the partition as a black box
``top-floorplan``      die, partition placements, pins, rows and spine guidance
``top-pdn``            the top's grid
``top-place``          placement and global routing
``top-cts``            clock trunk and tree, partition clock balance, setup repair at
                       SS and hold repair at FF
``top-route``          detailed routing, fill and extraction
``top-gds``            GDS stream of the routed top, merged with the partition's GDS
``top-image``          picture of the top's placement
``top-bumps``          bump feed points from the grid, written to
                       ``signoff/sph_top.bumps.toml``
``top-pins-check``     the committed pin order against its generator
``top-early``          early sign-off of the placed top
``part-function``,     the sign-off command's function checks (``FUNCTION_CHECKS``) at
``top-function``       each level
``part-signoff``,      whole sign-off of one level at 800 MHz, which prints the last three
``top-signoff``        lines of its log and passes only on ``SIGNOFF PASS``
``part-900-signoff``,  the same at 900 MHz; the top reads the partition's 900 MHz
``top-900-signoff``    report
``signoff-validate``   reads the fourteen sign-off configurations and their limits
``check-flat-timing``  timing of both routed levels together, both modes, SS and FF, at
                       both grades (``check-flat-timing-800``, ``-900`` for one)
``check-skew``         clock skew over every clock sink of both routed levels
``check-vt-mix``       SLVT share of each level and of the subsystem
``check-scan-shift``   scan shift through every chain of both routed netlists
``check-reset-x``      four-state reset simulation of the RTL
``check-latency``      ingress and egress latency on six testbench cases
``check-ir-sum``       sum of both levels' static drop on each rail, at both grades
                       (``check-ir-sum-800``, ``-900`` for one)
``check-selftest``     every own check on its bad and good inputs
``model-test``         the reference model's tests
``ci``                 model tests, validation of the sign-off configurations, function
                       checks, the partition through placement and its equivalence,
                       early sign-off of both levels, floorplan and pin-order checks
``signoff``            clean rebuild of both levels and the three ECOs, whole sign-off
                       of the base and the ECO'd design at both grades and every own
                       check, with a verdict for each grade
``handoff``            the hand-off folder of section 2
=====================  ==================================================================

Each own check ends with ``CHECK PASS NAME`` or ``CHECK FAIL NAME`` and exits
with status 0 only on a pass. ``make ci`` prints ``PASS STEP (N s)`` or
``FAIL STEP (N s)`` for each of its steps and ends with ``N passed, N failed``.

``make signoff`` rebuilds both levels once and signs the subsystem off at
both speed grades, the base and the design after ECO 3. It empties
``build/signoff-run/``, checks that the tools and pytest are found, builds
the partition to GDS, writes its views from the routed database and makes the
copies of ECO 1, ECO 2 and ECO 3. The base partition's whole sign-offs of both
grades then run side by side, with ``-j 6`` each, beside ECO 3's function
steps and beside the layout steps in order: the base top to GDS, ECO 1's
layout on it, ECO 2 on the routed partition, ECO 3 on the partition after
ECO 2 with its synthesis, views and GDS, and the top after ECO 1 extracted,
synthesized and merged beside them (section 12). The ECO'd partition's
sign-offs follow, side by side, beside the runs of the new case on its
netlists. The four tops then run two at a time, each ECO'd top after its
partition, while the own checks of the base and of the ECO'd design run one
at a time beside them. The IR sums of both grades and both designs come last.
A partition sign-off takes up to 14 GB and a top's up to 17 GB, so no more
than two of either run at once, and no top runs beside two partitions. The
configurations of ECO 1 and ECO 2 are validated but not signed off, since the
design after ECO 3 holds both changes. The make variables below set this
schedule.

========================  =======  ==================================================
Variable                  Default  Effect
========================  =======  ==================================================
``SIGNOFF_PART_JOBS``     6        cores of each partition sign-off
``SIGNOFF_TOP_JOBS``      8        cores of each top sign-off
``SIGNOFF_TOPS_AT_ONCE``  2        top sign-offs run at the same time
``OWN_CHECK_JOBS``        1        own checks run at the same time
``SIGNOFF_REPORT_JOBS``   2        timer sessions of each timing report
``SIGNOFF_FLAGS``         none     passed to every whole sign-off, for example
                                   ``--record`` or ``--release``
========================  =======  ==================================================

The ECO'd design's own checks are the base's targets run with the ECO'd
partition's build (``CHECK_PART_BUILD``), the top in ``build/eco3/flowtop``
and the third copy's RTL and cases, filed as ``eco3.TARGET`` under
``build/checks/eco3/`` and ``build/reports/eco3/``. The steps are listed below
by grade. A step of both grades counts under each.

=====  ==========================================================================
Grade  Steps
=====  ==========================================================================
both   ``signoff-needs``, ``part-gds``, ``part-views``, ``eco1-source``,
       ``eco2-source``, ``eco3-source``; layout ``top-gds``, ``eco1-route``,
       ``eco2-part-route``, ``eco3-part-route``, ``eco3-part-synth``,
       ``eco3-part-views``, ``eco3-part-gds``, ``eco3-top-layout``,
       ``eco3-top-synth``, ``eco3-top-gds``; function ``eco3-cases-check``,
       ``eco3-model-test``, ``eco3-case-base``, ``eco3-case-eco2``,
       ``eco3-case-rtl``, ``eco3-fold-base``, ``eco3-fold-rtl``,
       ``eco3-model-mutants``, ``eco3-partition-bench``,
       ``eco3-case-netlist``; own checks ``check-skew``, ``check-vt-mix``,
       ``check-scan-shift``, ``check-reset-x``, ``check-latency``,
       ``part-check``, ``top-pins-check``, ``check-pin-order``,
       ``report-scan-hold``, ``size-table``, ``base-digest-check``,
       ``spare-report``; ECO 3's ``eco3-part-equiv``, ``eco3-part-lef-check``,
       ``eco3-part-lef-selftest`` and ``eco3.`` of ``check-skew``,
       ``check-vt-mix``, ``check-scan-shift``, ``check-reset-x`` and
       ``check-latency``
800    ``part-signoff``, ``top-signoff``, ``part-eco3-signoff``,
       ``top-eco3-signoff``, ``check-flat-timing-800``,
       ``report-worst-paths-800``, ``report-port-budgets-800``,
       ``check-ir-sum-800`` and ``eco3.`` of ``check-flat-timing-800``,
       ``report-port-budgets-800`` and ``check-ir-sum-800``
900    ``part-900-signoff``, ``top-900-signoff``, ``part-eco3-900-signoff``,
       ``top-eco3-900-signoff``, ``check-flat-timing-900``,
       ``report-worst-paths-900``, ``report-port-budgets-900``,
       ``report-path-classes-900``, ``check-ir-sum-900`` and ``eco3.`` of
       ``check-flat-timing-900``, ``report-port-budgets-900`` and
       ``check-ir-sum-900``
=====  ==========================================================================

A layout step that fails leaves every later step not run, and a step that did
not run counts as failed.

Each step prints one line, ``PASS STEP (N s)`` or ``FAIL STEP (N s)``, and a
failed step adds the last 15 lines of its log, which is kept as
``build/signoff-run/STEP.log``. A step that did not run prints
``FAIL STEP (not run)``. Three lines close the run, and are also written to
``build/signoff-run/verdict``:

::

    800 MHz: SIGNED OFF at COMMIT: 19 passed, 0 failed
    900 MHz: SIGNED OFF at COMMIT: 20 passed, 0 failed
    SIGNED OFF at COMMIT: 26 passed, 0 failed, M minutes

A grade reads ``NOT SIGNED OFF`` when any of its steps failed, and so does the
last line when any step failed. The target exits with status 0 only when the
subsystem is signed off at both grades. The sign-off command's record check
compares each run's figures with the rows of its configuration in
``runs/signoff.csv``. Run ``signoff-fbce337`` wrote the rows of all four
configurations, since it ran with ``SIGNOFF_FLAGS=--record``.

Every step of ``make signoff`` runs with ``PART_VIEW_STAGE=final``. A target
that depends on the partition's views and runs without that setting writes
the views again from the placed database, so no other target may run in the
same ``build/`` folder while ``make signoff`` runs.

``make handoff`` builds the hand-off folder from the routed levels with the
views of section 2. It writes a stand-alone SDC of each level for both speed
grades and the ``func`` and ``shift`` modes and reads each one alone in the
static timer, which prints ``CHECK PASS handoff_sdc NAME`` or
``CHECK FAIL handoff_sdc NAME`` for it.

4. Pin order
============

Every top pin stands on the south edge in the order of the router's port.
From the west end, two ingress bytes alternate with one egress byte, ingress
bytes 2k and 2k+1 followed by egress byte k for k = 0 to 15, with bit 0 of
each byte westmost. Clock, reset and scan stand at the centre, between the
groups for k = 7 and k = 8, and valid, ready and sideband stand at the east
end. The groups are listed below from west to east, with the offsets of their
first and last pin centres from the die's west edge.

===========  ===========  ======================================================  ===================
Group        Order        Pins                                                    Offsets (um)
===========  ===========  ======================================================  ===================
west braid   1 to 192     ``ing_data`` bytes 2k and 2k+1, then ``egr_data`` byte  80.268 to 217.788
                          k, for k = 0 to 7
centre       193 to 211   ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``,          218.508 to 231.468
                          ``core_clk``, ``core_rst_n``, ``scan_out[0]`` to
                          ``scan_out[7]``
east braid   212 to 403   the same groups for k = 8 to 15                         232.188 to 369.708
east end     404 to 416   ``ing_side[0]`` to ``ing_side[4]``, ``ing_valid``,      370.428 to 379.068
                          ``ing_ready``, ``egr_side[0]`` to ``egr_side[3]``,
                          ``egr_valid``, ``egr_ready``
===========  ===========  ======================================================  ===================

The pins stand on M5 at a pitch of 0.72 um, every 15th track of the 48 nm M5
grid, whose first track is 0.012 um from the west edge. Each pin is 0.024 um
wide and 0.084 um deep and touches the south edge, so its centre lies 0.042 um
above it. The clock pin is on the track nearest the die's centre line, at
224.988 um.

The committed order is ``constraints/sph_top.pins``, which the generator
``flow/sph_top/write_pins.tcl`` writes from the partition's settings through
the die plan. It is never edited by hand. It gives each pin's order, side and
offset, and its header gives the die width, layer, pitch and pin count. The
top's floorplan places the pins from it and refuses a file written for another
die width, and ``make top-pins-check`` writes it again and compares the two.

The pin table ``constraints/sph_top_pin_table.csv`` gives the same pins as
placed in the routed layout, one row per signal pin from west to east, with the
columns ``order``, ``name``, ``direction``, ``layer``, ``x_um`` and ``y_um``
for the centre and ``width_um`` and ``height_um`` for the size. The supply
pins are left out. ``scripts/pin_table.py`` writes it from the routed top's
DEF, and its header names the run and the DEF's checksum. The current table
comes from run ``signoff-05630ca``, and the routed top of run
``signoff-fbce337`` matches it pin for pin (Retezat-SPH Checks, section 5.8).
``scripts/check_pin_order.py`` holds a top DEF to both files. The DEF must
carry the table's pins in the table's order with the same direction, layer,
size and centre (within 1 nm), and each pin must lie on the layer and at the
offset that the order file gives, on a die of the file's width and touching
the south edge. The check ends with
``CHECK PASS pin_order`` or ``CHECK FAIL pin_order``.

The offsets hold for the 450 um die only. A change of the partition outline
changes the die and moves every offset, so the order file and the pin table
must then be written again and the router's port must follow them.

5. Abutment
===========

The die is 450 x 375 um (Retezat-SPH Specification, section 10.2). Its south
edge abuts the router's port and carries all 416 signal pins. The north, east
and west edges abut sibling subsystems and carry no pin, so no signal crosses
them. What stands inside each edge is listed below, from the die plan in
``flow/sph_top/die.tcl`` and the floorplan in ``flow/sph_top/floorplan.tcl``.

======  ===============  ====================================================================
Edge    Neighbour        Inside the edge
======  ===============  ====================================================================
South   router port      pins on M5 from x = 80.268 to 379.068 um, cell rows from 0.54 um,
                         and the spine's foot strip, which carries the port wiring to the
                         trunk, up to the south partitions at 12.96 um
West    sibling          cell rows and the west partitions from 0.972 um (18 sites)
East    sibling          cell rows to 0.990 um from the edge and the east partitions to
                         1.464 um from it
North   sibling          cell rows and the north partitions to 0.24 um from the edge
======  ===============  ====================================================================

Each partition has a halo of 2 um in which no cell row or tap stands. The
partition columns stand at x = 0.972 to 197.964 um and 251.544 to 448.536 um,
with the spine's trunk of 53.58 um between them, and the rows at y = 12.96 to
191.16 um and 196.56 to 374.76 um. The channel of 5.4 um between the rows holds
cell rows only inside the trunk.

The top routes signals on M2 to M7 and the partitions on M2 to M6, with M1 for
cell pins at both levels. M8 and M9 carry only the supply mesh, over the whole
die. The layout assumes that no chip wiring crosses the die on M1 to M9. The
supply straps end inside the die, so no supply is shared with a neighbour, and
the supply enters only through the bumps of section 6.2. The port budgets of
section 7.3 assume that the router's port registers stand next to the south
edge.

6. Power
========

6.1 Grid
--------

The subsystem has one supply pair, VDD and VSS, with no power domain and no
switch. The grid of each level is listed below, from ``flow/sph_part/pdn.tcl``
and ``flow/sph_top/pdn.tcl``. Widths and pitches are in um, and a pitch is that
of one VDD and VSS pair.

======  ==========  ======================================  ======================================
Layer   Direction   Partition                               Top
======  ==========  ======================================  ======================================
M1, M2  horizontal  rails of 0.018 along the cell rows      the same in the spine's rows
M5      vertical    straps of 0.12 at 5.4, and at 2.7 over  straps of 0.12 at 5.4 in the spine
                    the SRAMs' M4 rails
M6      horizontal  straps of 0.288 at 5.4, which are the   straps of 0.288 at 5.4 in the spine,
                    partition's supply pins                 on the partitions' pitch
M7      vertical    none                                    straps of 0.544 at 10.8, which cross
                                                            every M6 supply pin of the partitions
M8      horizontal  none                                    straps of 1.6 at 8.0 over the die
M9      vertical    none                                    straps of 1.6 at 8.0 over the die,
                                                            which are the top's supply pins
======  ==========  ======================================  ======================================

6.2 Bumps
---------

The top's drop analysis feeds the M9 straps from the bumps listed below.
``flow/sph_top/write_bumps.tcl`` writes them from the top's grid into
``signoff/sph_top.bumps.toml`` (``make top-bumps``). Every drop figure of
section 6.3 assumes these bumps, so the chip must provide them at these places,
or a feed of the M9 straps that is at least as strong. The drop is counted from
the bumps down, so the chip's own drop above them is not in these figures.

====================  ======================================  ======================================
Item                  VDD                                     VSS
====================  ======================================  ======================================
Bump                  16 x 16 um on the M9 straps             16 x 16 um on the M9 straps
Pitch                 40 um in x and in y                     40 um in x and in y, 20 um east of VDD
Centres in x          20 to 420 um, 11 columns                40 to 440 um, 11 columns
Centres in y          20 to 340 um, 9 rows                    20 to 340 um, 9 rows
Bumps                 99                                      99
Feed points           594, three on each of the two M9        594, the same
                      straps under a bump
====================  ======================================  ======================================

6.3 Drop and power
------------------

The specification's static drop limit of 3% per rail is shared between the
levels, because their drops add. The partition takes 1% and the top 2%, and
each level's sign-off holds its own share at both grades. The drop follows
the SRAMs' power, which rises with the clock, so it is given for each grade.
The measured drops are listed below. The figures of each level come from its
whole sign-offs in run ``signoff-fbce337`` (release 1.2, run record "Release
1.2: clean rebuild and sign-off of both grades"), and the sums from that run's
IR-sum checks (Retezat-SPH Checks, section 5.8).

=====  ======  ====================  ====================  ==============
Grade  Rail    Partition, limit 1%   Top, limit 2%         Sum, limit 3%
=====  ======  ====================  ====================  ==============
800    VDD     0.264% (1.85 mV)      0.590% (4.13 mV)      0.854%
800    VSS     0.287% (2.01 mV)      0.609% (4.26 mV)      0.895%
900    VDD     0.297% (2.08 mV)      0.663% (4.64 mV)      0.960%
900    VSS     0.322% (2.25 mV)      0.684% (4.79 mV)      1.006%
=====  ======  ====================  ====================  ==============

The worst drops lie at the same cells at both grades. In the partition the
worst VDD drop is at a leaf buffer of the clock tree and the worst VSS drop at
a repair buffer. At the top the worst VDD drop is at a buffer of the clock
tree below the tap and the worst VSS drop at a cell of the spine.

The power on the workload run in the ``func`` mode at TT is listed below, from
the same whole sign-offs. The subsystem's figure is the top's, with the four
partitions included, and the energy is the top's over the workload's 66,400
pairs.

===========================  ============  ============
Figure                       800 MHz       900 MHz
===========================  ============  ============
Partition, one copy          38.474 mW     43.162 mW
Subsystem                    159.675 mW    179.133 mW
Workload energy, subsystem   13,918.8 nJ   13,891.0 nJ
Energy a pair                209.6 pJ      209.2 pJ
===========================  ============  ============

The power, energy and drop figures are estimates, because the SRAM power
rests on the typical-only SRAM views.

7. Clock entry
==============

7.1 Tree
--------

``core_clk`` enters at position 202 of the pin order, on M5, centred at x =
224.988 um and y = 0.042 um on the track nearest the die's centre line (pin
table of run ``signoff-05630ca``). A trunk of three BUFx12f buffers carries
it up the middle of the spine's trunk to a tap at (224.75, 193.86) um in the
channel between the partition rows, and a tree below the tap drives the spine's
registers and the four partition clock pins (clock step's log of run
``signoff-fbce337``).

The tree builder takes each partition clock pin for a sink with nothing behind
it. The top's clock step therefore adds BUFx4 buffers ahead of each partition
clock pin until the pin's arrival plus the partition's mean register latency
meets the mean arrival at the spine's registers. That latency, from the
partition's clock pin to its registers, is 237.6 ps at SS (the partition's SS
view session, run ``signoff-fbce337``). The balance of that run is listed
below, at SS with placement parasitics, from the top's clock step report. The
method is recorded in the run record "Top level: first routing, full sign-off
and clock balance", section 3. The last column adds the 237.6 ps to the
pin's arrival.

================  ==============  =======  ==============  ====================
Sink              Pin before      Buffers  Pin after       Register arrival
================  ==============  =======  ==============  ====================
spine registers                                            499.2 ps (mean)
``u_part_sw``     184.5 ps        3        265.5 ps        503.1 ps
``u_part_nw``     184.3 ps        3        267.4 ps        505.0 ps
``u_part_se``     183.6 ps        3        262.6 ps        500.2 ps
``u_part_ne``     183.1 ps        3        262.0 ps        499.6 ps
================  ==============  =======  ==============  ====================

7.2 Insertion delay and skew
----------------------------

The clock arrival at every clock sink of both routed levels, timed flat, is
listed below. It comes from ``make check-skew`` in run ``signoff-fbce337``
(Retezat-SPH Checks, section 5.8). The first such run is recorded in the run
record "First flat timing and skew of both routed levels", section 3. The
arrival is
counted from the ``core_clk`` pin, and all 83,660 sinks have one. Clock
arrival does not depend on the period, so the figures hold at both grades.

======  ==========================  ==============================  ========  ======
Corner  Earliest sink               Latest sink                     Skew      Limit
======  ==========================  ==============================  ========  ======
SS      483.0 ps, register in       579.6 ps, SRAM clock pin in     96.6 ps   100 ps
        ``u_part_ne``               ``u_part_sw``
FF      294.5 ps, register in       361.3 ps, SRAM clock pin in     66.8 ps   100 ps
        ``u_part_ne``               ``u_part_sw``
======  ==========================  ==============================  ========  ======

The whole sign-off of the top counts only the top's own registers. In run
``signoff-fbce337`` it gave a clock latency of 471.2 ps at SS and a skew of
15.7 ps among them, and a skew of at most 8.9 ps among its 681 port registers
at SS, TT and FF, against a limit of 62.5 ps at 800 MHz and 55.6 ps at
900 MHz. The router's skew report of the top alone
(``build/flowtop/reports/final_skew.rpt``, same run) reads 295.2 ps between a
spine register at 496.1 ps and ``u_part_ne/core_clk`` at 224.5 ps. It counts
the partition clock pin as a sink, so the figure is the partition's insertion
delay behind its pin, not a skew, and the flat figures above replace it.

7.3 Chip clock tree and port budgets
------------------------------------

The port budgets count from the mean clock arrival at the subsystem's
registers, so the router's port registers must be clocked at that arrival.
The partitions' registers are balanced to the spine registers' mean of
499.2 ps at SS (section 7.1). Timed flat after routing, the mean arrival at
each partition's registers is 497.9 to 502.2 ps at SS and 267.1 to 270.4 ps
at FF (port budget reports of run ``signoff-fbce337``, Retezat-SPH
Specification, section 12.1.3). The chip's clock tree must therefore clock the
router's port registers about 500 ps behind the ``core_clk`` pin at SS. The
hand-off constraints of the top name the register nearest the mean arrival of
the top's own registers (section 2.3).

The specification's skew limit of 100 ps holds across both levels, and the
subsystem's own spread leaves 3.4 ps of it at SS and 33.2 ps at FF. If the
router's port registers are held to the same limit, their clock must arrive
between 479.6 and 583.0 ps after the ``core_clk`` pin at SS, and between 261.3
and 394.5 ps at FF, which follows from the skew check's figures in section
7.2. Any offset of the router's registers from the mean arrival comes out of
the port budgets, which already hold a setup uncertainty of 40 ps and a hold
uncertainty of 10 ps.

The port budgets of the ``func`` mode are listed below (Retezat-SPH Interface,
section 2.1, and Retezat-SPH Specification, section 12).
``constraints/sph_top.sdc`` sets them against the mean clock arrival, with a
BUFx4 driving every input and a load of 5 fF on every output. The budgets are
the same at both grades, since the router's own delays do not scale with the
period, so the time left inside the subsystem is shorter at 900 MHz. In the
``shift`` mode every port except the clock has a budget of 4.0 ns.

=======================================  =========  =========  =============================  =============
Ports                                    Max delay  Min delay  Left inside, 800 MHz           900 MHz
=======================================  =========  =========  =============================  =============
``ing_data``, ``ing_side``,              560 ps     0 ps       650 ps to the capture          511 ps
``ing_valid``, ``egr_ready``,                                  flip-flop
``core_rst_n``, ``scan_en``,
``scan_in``
``ing_ready``, ``egr_data``,             500 ps     0 ps       710 ps from the launch         571 ps
``egr_side``, ``egr_valid``,
``scan_out``
=======================================  =========  =========  =============================  =============

The port paths are timed in the top's whole sign-offs and in flat timing of
both levels. In run ``signoff-fbce337`` the top's sign-offs gave worst setup
slacks over all paths of +185.5 ps at 800 MHz and +46.5 ps at 900 MHz at SS,
and +9.2 ps of hold at FF. Flat timing gave +156.4 and +17.4 ps of setup and
+9.4 ps of hold. At 900 MHz the worst port or trunk path of the top, timed
flat, keeps +43.5 ps of setup slack from ``egr_ready`` into the arbiter (run
record "Paths at 1.111 ns: classes, fixes and result", section 5.2). The slack
of the top's port paths alone at 800 MHz is not recorded.

8. Reset
========

``core_rst_n`` is synchronous and active low. It is sampled at the rising
edge of ``core_clk`` with the input budget of 560 ps, and no flip-flop has an
asynchronous reset. The spine registers the pin and carries it to each
partition through its stations, so the reset at a partition's input follows
the pin by two edges, and each partition registers it twice more before its
own logic. The spine's own reset is stretched over the partitions' reset
pipeline, so any pulse width works, one cycle included (Retezat-SPH
Interface, section 3).

Let edge R be the first edge that samples the pin low and edge H the first
edge after it that samples it high. The handshake outputs of the top and
``egr_side`` behave as listed below (Retezat-SPH Interface, section 3).

===============  =========================  ===================================================
Port             During reset               Leaving reset
===============  =========================  ===================================================
``ing_ready``    low after edge R           high after edge H+3, so the first beat can transfer
                                            at edge H+4 for every pulse width
``egr_valid``    low after edge R           low until a result reaches the egress
``egr_side``     0 after edge R+2           0 until a result is offered
===============  =========================  ===================================================

No port accepts or offers a transfer while the logic behind it is in reset,
and ``ing_ready`` stays low until every partition has left reset, so the
router may offer a beat from the first cycle after ``core_rst_n`` rises. A
beat can still transfer at edge R itself, because ``ing_ready`` was high
before it, and the reset drops that beat.

A reset drops every record and result in flight, returns every configuration
register to 0, empties the spine's pending configuration and clears the bank
and i-store valid flags. The SRAM contents are not reset. A reset that falls
between the two beats of an egress result leaves a first beat without its
second, which the receiver must discard. What the chip scheduler must do after
a reset is given in section 10.4.

On the RTL of commit b5fb64c the top testbench checked reset entry and exit
within 8 cycles, and the spine's testbench the rise of ``ing_ready`` 4 edges
after edge H for pulse widths of 1, 2, 5 and 8 cycles (Retezat-SPH Interface,
section 7). The four-state reset check passed on the RTL of commit fbce337 in
run ``signoff-fbce337``, with the reset held for 16 cycles (Retezat-SPH
Checks, section 5.8).

The RTL's assertions are left out of synthesis. Each unit's assertions start
checking once its reset input has been held low for four cycles, because the
state before a reset and the first cycles of the reset pipeline are arbitrary
and can pass a shorter pulse.

9. Scan
=======

Scan is full. The flow swaps every flip-flop for the kit's scan flip-flop after
the floorplan, stitches the chains by location after global placement, and
stitches them again once the clock tree stands, the cells of each leaf of the
tree in a row and the leaves in a nearest-neighbour tour (run record "Hold
buffers on the scan paths: cause, fix and result"), with a lockup latch where
a hand-over between the spine and a partition needs one. The ports, the chain
count, the chain lengths and the order below are the same in both stitches.
The order of cells within a chain is not fixed and changes with the layout.
Shift runs in the ``shift`` mode at 100 MHz (10 ns) with ``scan_en`` high.
``scan_en`` also drives the test enable of every clock gate, so every gated
register shifts, and it must be held low in the ``func`` mode. Each chain runs
from its own ``scan_in`` pin to its own ``scan_out`` pin, with no compression.

The eight chains of the top are listed below with the offsets of their pins
from the die's west edge. Chain 2p+k holds an eighth of the spine's 6,404 scan
cells and then chain k of partition p (0 ``sw``, 1 ``nw``, 2 ``se``,
3 ``ne``), whose 9,652 cells end at the top's ``scan_out``. The lengths and
inversions come from ``make check-scan-shift`` on the routed netlists of run
``signoff-fbce337`` (Retezat-SPH Checks, section 5.8). The kit's scan cells drive only QN, so every cell inverts and a
chain with an odd number of cells delivers its data inverted.

=====  ====================  ====================  ===============  ======  =======
Chain  ``scan_in`` (um)      ``scan_out`` (um)     Partition chain  Cells   Inverts
=====  ====================  ====================  ===============  ======  =======
0      218.508               226.428               ``sw``, 0        10,452  no
1      219.228               227.148               ``sw``, 1        10,453  yes
2      219.948               227.868               ``nw``, 0        10,452  no
3      220.668               228.588               ``nw``, 1        10,453  yes
4      221.388               229.308               ``se``, 0        10,452  no
5      222.108               230.028               ``se``, 1        10,453  yes
6      222.828               230.748               ``ne``, 0        10,452  no
7      223.548               231.468               ``ne``, 1        10,453  yes
=====  ====================  ====================  ===============  ======  =======

The check shifted a pseudo-random pattern through all eight chains at once for
20,970 cycles, twice the longest chain plus 64, in the four-state simulator
with the kit's cell models. Every chain delivered 10,517 or 10,518 bits, none
wrong or unknown. The simulation has no delays, so the shift's timing rests on
flat timing of the ``shift`` mode. The shift period is 10 ns at both grades,
and in run ``signoff-fbce337`` flat timing gave the ``shift`` mode +5,049.0 ps
of setup slack at SS and +9.4 ps of hold slack at FF at both grades, with all
83,660 clock sinks timed (Retezat-SPH Checks, section 5.8).

10. Chip scheduler
==================

10.1 Batches and credits
------------------------

The chip scheduler holds two bank credits for each partition and sends a batch
to a partition only against a credit (Retezat-SPH Specification, section 7.3).
The batch-end result returns the credit. It is the result whose header bit 190
is set, which arrives in the second egress beat (``egr_side[0]`` = 1) as bit 62
of ``egr_data``, with the partition in ``egr_side[3:2]`` (Retezat-SPH
Interface, section 4.4). With the credits a batch always finds a free bank and
i-store half. A batch sent without a credit waits in its partition's input
buffer with ``rec_ready`` low, and the whole ingress stream stalls behind it
until a bank frees (Retezat-SPH Interface, section 6.2, and Retezat-SPH
Specification, section 7.5). The force pass needs every neighbour's density, so
the scheduler streams the j records again between the passes.

10.2 Configuration
------------------

A configuration record applies to the batches whose commands follow it in the
stream, in all four partitions. It is a barrier, and the subsystem drains every
earlier batch before it takes effect (Retezat-SPH Interface, section 6.4). That
costs each partition its drain and refill, at most 1,300 cycles of pair issue
with full batches (Retezat-SPH Specification, section 7.4), so configuration
records are best sent between the density and force passes, where the stream
changes anyway. Every register resets to 0, so the full configuration
(addresses 0 to 8) must be sent after every reset and before the first batch
(Retezat-SPH Interface, section 5).

Any number of configuration records may be sent inside an open batch, and a
later record for an address replaces an earlier one that is still pending.
After them the scheduler must send the remaining records of every open batch
before the next command. A command sent ahead of them stalls the ingress until
a reset (Retezat-SPH Interface, section 6.4).

10.3 Result order
-----------------

The results of one batch may leave in any order, and the index in the header
(bits 189 to 185) identifies each one. The last result of a batch to leave
carries batch end, and every result of a batch leaves before any result of the
same partition's next batch (Retezat-SPH Interface, section 6.5). Results of
different partitions leave in an order that the spine's arbiter sets, which is
free for the receiver (Retezat-SPH Interface, section 6.3). The two beats of a
result leave back to back while ``egr_ready`` is high, and beats of different
results never interleave (Retezat-SPH Interface, section 4.4).

10.4 Reset
----------

A reset of the subsystem drops every record and result in flight. After it
the scheduler must restore two credits per partition, send the configuration
again, and resend every batch whose batch-end result had not arrived,
discarding the results of those batches that arrived before the reset. A reset
of the router alone that cuts a batch short must be followed by a reset of the
subsystem, because an incomplete batch is never finished (Retezat-SPH
Interface, section 3).

11. Estimates and limitations
=============================

The estimates and limits below apply to the figures of these notes.

* The SRAM macros have typical-only timing views, which the SDC derates by 10%
  at every corner. Every figure on an SRAM path is therefore an estimate, and
  so are the power, energy and drop figures of section 6.3 at both grades.
  The worst flat setup and hold paths of run ``signoff-fbce337`` run between
  registers and pass no SRAM.
* The GDS holds the 20 SRAM macros, five in each partition, as black boxes,
  since the kit gives them no layout. DRC and LVS do not see inside them.
* The kit has no sign-off DRC deck. The sign-off command runs the flow's deck
  on a sample of the 10 um windows, 36 of them or a fifth, whichever is more.
  In run ``signoff-fbce337`` it found no violation on 72 of the partition's
  360 windows and on 342 of the top's 1,710, at each grade. Markers of rules
  that stock blocks break too are counted apart, 34,193 in 11 rules at the
  partition and 274,138 in 14 at the top. The other windows have not been
  checked.
* The kit has no LVS deck. The LVS of both levels traced the GDS's metal and
  vias to the cells' pins without device extraction, and the top's LVS took
  the partitions as traced to their pins (run ``signoff-fbce337``).
* The kit has one set of extraction rules. The top's SPEF
  (``build/flowtop/final.spef``) is one extraction that serves both SS and FF,
  and the partition's two SPEF files come from the same rules. Flat timing and
  the skew check read these SPEF files from the router, not the sign-off
  command's extraction.
* The top's sign-off times the partitions through their Liberty views, so its
  slacks leave out the paths inside them. Only flat timing times both levels
  together.
* Margins are thin at 900 MHz and in hold. At 900 MHz the partition's
  sign-off gave +25.9 ps of setup at SS and flat timing +17.4 ps. The
  sign-off gave +8.5 ps of hold at FF in the partition and +9.2 ps at the top,
  and flat timing +9.4 ps, at both grades.
* The skew across both levels is 96.6 ps at SS against the limit of 100 ps,
  so little of the limit is left for the router's port registers
  (section 7.3).
* Power comes from the workload's activity at TT only, taken from a
  simulation without cell delays, so glitch power is left out. The SRAM power
  is only what their views state, so the drop figures are estimates as well.
  Only static drop was analysed, and no dynamic drop or electromigration
  figure is recorded.
* The scan shift was simulated without delays. No test pattern has been
  generated, and the sign-off command's antenna and fault checks were not
  applicable to these runs, so neither an antenna check nor a fault coverage
  is recorded.
* The pin order has not been compared with the router's port layout.

12. Engineering changes
=======================

Both levels carry spare cells in their base layers (Retezat-SPH
Specification, section 10.5), so a logic change after tape-out can be made
in metal only. ECO 1, the not-positive density rule of the equation of state
(Retezat-SPH Specification, sections 3.4 and 6.2), is made so at the top, and
release 1.3 ships the ECO'd top beside the base partition. The steps below
make the next change at either level.

1. The frozen RTL, model, tests and flow scripts stay as they are, so that
   make rebuilds the base. The RTL, model and test change is one patch in
   ``eco/``, which make applies to a copy under ``build/`` with its own
   ``design.json`` (``eco/eco.mk``). A new case comes with the patch, and
   the patched generator must remake every locked case byte for byte.
2. The new case is run on the base RTL, where it must fail, and on the
   patched RTL, where it must pass. The patched copy is synthesized with the
   base's recipe, and that netlist is the equivalence reference.
3. The base is rebuilt and compared with the committed digest of its placed
   components (``make base-digest-check``).
4. An ECO stage of the level (``flow/sph_top/eco.tcl`` for ECO 1) reads the
   base's routed database and finds every point of change by query. It takes
   the free spares of the masters it needs nearest each point with the
   procedures of ``flow/common/eco.tcl``, cuts and connects pins, and routes
   only the nets it touched, incrementally. No cell is added, removed, moved
   or resized. A timing miss is mended in metal only with more spares, such
   as a buffer or a faster logic form.
5. The ECO'd netlist is proved equal to the patched RTL with the equivalence
   check before sign-off (``make eco1-equiv`` for ECO 1).
6. The ECO has configurations of its own at both grades, which include
   locked limits equal to the level's, read the copy's ``design.json``, take
   the patched synthesis as ``files.synth``, and hold a ``[frozen]`` table
   that starts from the base's routed DEF and keeps the base layers,
   placement, clock tree, pins, pin order and outline. Goals bound the cells
   added, removed, moved and resized to zero.
7. ``make signoff`` builds the base and the ECO and signs off both, with the
   own checks of the ECO'd level run on its layout and patched RTL, and
   ``make handoff`` writes the ECO'd level's views with the ECO named in the
   manifest.

ECO 2, the smoothing-length fallback of the sequencer (Retezat-SPH
Specification, section 5.8), is made so in the partition, on its one master,
so all four instances take it. A partition ECO differs from a top ECO in the
points below.

1. Its patch applies after those of the earlier ECOs, to a copy of its own
   (``build/eco2/source``), and the earlier ECO's copy is left as it is. The
   copy holds the partition's design file too, with every file list naming
   the copy's RTL, so that the partition's configurations judge the patched
   RTL (``eco/eco2.mk``).
2. The stage (``flow/sph_part/eco.tcl``, ``make eco2-part-route``) reads the
   base partition's routed database. It finds the next-h register
   ``u_test.h_next`` and the registers it reads by their RTL names, and the
   nets of the select logic by simulating the register's cone in 2,048 random
   states and matching each net against 2h, h/2, the fallback and the clamp's
   compares. Synthesis folded the select into each bit, so the stage changes
   each bit's 2h where it enters the select, never the compares, and places
   each gate that reads a net of the compares next to that net's driver. It
   checks the patched cone's function in the same states before it routes.
3. The partition's abstract must stay the base's, because the top is not laid
   out again. ``make eco2-part-lef-check`` compares the ECO'd partition's
   LEF with the base's (outline, every pin's shapes and attributes, and the
   obstructions), and ``make eco2-part-lef-selftest`` shows it failing on a
   view with one pin shape moved.
4. The ECO'd partition's timing views are written one corner a session, and
   its GDS, from its routed database (``make eco2-part-views eco2-part-gds``).
5. The top after the top's own ECOs is not changed. ``make eco2-top-layout``
   copies its DEF, netlist and database, extracts it again beside the ECO'd
   partition's views and requires the parasitics of the earlier extraction.
   ``make eco2-top-gds`` merges its DEF with the ECO'd partition's GDS into
   ``build/eco2/flowtop``, and ``build/eco1/`` is left as ECO 1 built it.
6. The ECO'd partition's configurations (``sph_part_eco2`` and
   ``sph_part_eco2_900``) hold a ``[frozen]`` table on the base partition's
   routed DEF without a layer held whole, because signals and supply share M1
   to M6. The ECO'd top's configurations (``sph_top_eco2`` and
   ``sph_top_eco2_900``) read the ECO'd partition's LEF, Liberty, GDS and
   sign-off report, and hold a ``[frozen]`` table on the base top's routed
   DEF.
7. Every own check of the release reads the ECO'd partition's netlist,
   parasitics and views through ``CHECK_PART_BUILD``, and its log names the
   files it read.

ECO 3, the density pass's a1 taken as W itself (Retezat-SPH Specification,
section 5.6), is made in the same way on the partition after ECO 2. Its patch
applies after the first two to a third copy (``build/eco3/source``,
``eco/eco3.mk``), and its stage (``flow/sph_part/eco3.tcl``, ``make
eco3-part-route``) reads ECO 2's routed database. It finds the a1 register,
W's register and the pass bit of stage 18 by their RTL names, moves each a1
bit's data pin from the product to a new select of pass ? product : W made of
spares, and checks the changed cone in 1,024 random states before it routes.
The checks of points 3 to 7 run on it as ``eco3-`` targets, and its
configurations (``sph_part_eco3``, ``sph_part_eco3_900``, ``sph_top_eco3``
and ``sph_top_eco3_900``) hold the same ``[frozen]`` tables on the base's
routed DEFs. ``make eco2-`` targets still build and check ECO 2 alone.

13. Status
==========

Release 1.5 ships the partition after ECO 3 beside the top after ECO 1
(section 12). Run ``signoff-dc65e40``, one ``make signoff`` on a fresh clone
of commit dc65e40 with an empty build folder and ``SIGNOFF_FLAGS=--record``
(run record "Release 1.5: clean rebuild, ECO 3 and sign-off"), ended ``NOT
SIGNED OFF at dc65e40: 66 passed, 3 failed, 162 minutes``: the machine ran
out of memory and killed the ECO'd tops' sign-offs. Those three steps, run again on the same build with nothing beside them,
passed: ``sph_top_eco3`` and ``sph_top_eco3_900`` gave SIGNOFF PASS and the IR
sum 0.882% on VDD. On the ECO'd
design the skew across both levels is 55.8 ps at SS and 36.4 ps at FF, and
flat setup at 900 MHz is +18.4 ps. The text below describes release 1.4,
whose figures stand where release 1.5 does not change them.

Release 1.4 ships the partition after ECO 2 beside the top after ECO 1
(section 12). Run ``release-d0261ce``, one ``make signoff`` on a fresh clone
of commit d0261ce with an empty build folder and every whole sign-off run as
``signoff run --release`` (run record "Release 1.4: clean rebuild, ECO 2 and
sign-off"), ended ``SIGNED OFF at d0261ce: 67 passed, 0 failed, 154 minutes``
with all eight configurations passing. On the ECO'd design the skew across
both levels is 55.8 ps at SS and 36.3 ps at FF, and flat setup at 900 MHz is
+18.4 ps, on the ECO's path into ``u_test.h_next[12]``. The text below
describes release 1.3, whose figures stand where release 1.4 does not
change them.

Release 1.3 ships the base partition with its spare cells and the top after
ECO 1 (section 12). Its base and ECO were built and checked by run
``signoff-0da8922``, one ``make signoff`` on a fresh clone of commit 0da8922
with an empty build folder (run record "Release 1.3: clean rebuild, ECO 1 and
sign-off"), which ended ``SIGNED OFF at 0da8922: 51 passed, 0 failed, 137 minutes``. The skew across both levels is
55.1 ps at SS and 36.0 ps at FF on the base and on the ECO'd top. The hand-off
of that build ships the ECO'd top's views. Run ``release-f031597`` repeated
the same ``make signoff`` on a fresh clone of commit f031597 with every whole
sign-off run as ``signoff run --release``. All six configurations passed under
the release bars, and every recorded figure equalled that of
``signoff-0da8922``. The text below describes release 1.2, whose figures the later
sections give where release 1.3 does not change them.

The RTL is frozen at commit fbce337, at FOLD = 4. Its one change from the RTL
of commit 616b106, on which release 1.1 was built, is the arming of the
assertions (section 8). That code is not synthesized, and both
synthesized netlists equal those of the RTL of commit 616b106 byte for byte.
Release 1.2 synthesizes and lays out both levels at 1.111 ns, the period of
the 900 MHz grade, and signs the one layout off at both grades (run record
"Paths at 1.111 ns: classes, fixes and result"). It also gives ``res_valid``
a partition port budget of its own, 750 ps at both grades.

Release 1.2 was built and checked by run ``signoff-fbce337``, one
``make signoff`` on a fresh clone of commit fbce337 with an empty build
folder (run record "Release 1.2: clean rebuild and sign-off of both grades").
It ended with the lines below.

::

    800 MHz: SIGNED OFF at fbce337: 19 passed, 0 failed
    900 MHz: SIGNED OFF at fbce337: 20 passed, 0 failed
    SIGNED OFF at fbce337: 26 passed, 0 failed, 76 minutes

The results of its steps are listed below. The router's figures are those of
the layout at 1.111 ns, and the sign-off figures are the sign-off command's
own.

===========================  ==========================================  ===========================================
Item                         Step                                        Result
===========================  ==========================================  ===========================================
Partition, routed to GDS     ``part-gds``                                +16.9 ps setup at SS, +9.4 ps hold at FF
                                                                         (router, 1.111 ns), no router violation
Partition, whole sign-off    ``part-signoff``, ``part-900-signoff``      SIGNOFF PASS with 27 checks at each grade,
                                                                         setup +164.9 ps (800 MHz) and +25.9 ps
                                                                         (900 MHz), hold +8.5 ps
Top, routed to GDS           ``top-gds``                                 +36.9 ps setup at SS, +9.4 ps hold at FF
                                                                         (router, 1.111 ns), no router violation
Top, whole sign-off          ``top-signoff``, ``top-900-signoff``        SIGNOFF PASS with 28 checks at each grade,
                                                                         setup +185.5 ps (800 MHz) and +46.5 ps
                                                                         (900 MHz), hold +9.2 ps
Flat timing                  ``check-flat-timing-800``, ``-900``,        setup at SS +156.4 ps (800 MHz) and
                             Retezat-SPH Checks, section 5.8             +17.4 ps (900 MHz), hold at FF +9.4 ps,
                                                                         83,660 of 83,660 clock sinks timed
Skew                         ``check-skew``, same section                96.6 ps at SS, 66.8 ps at FF
IR sum                       ``check-ir-sum-800``, ``-900``, same        0.854% on VDD and 0.895% on VSS
                             section                                     (800 MHz), 0.960% and 1.006% (900 MHz)
Port budgets                 ``report-port-budgets-800``, ``-900``       every group met in all four placements
                                                                         at both grades
Scan shift                   ``check-scan-shift``, same section          2 partition chains and 8 top chains shift
Vt mix                       ``check-vt-mix``, same section              14.47% SLVT over the subsystem
Latency and reset            ``check-latency``, ``check-reset-x``        3 and 10 cycles, no unknown control
                                                                         output after reset
Pin table                    ``check-pin-order``                         416 pins equal the table and the order
===========================  ==========================================  ===========================================

The routed subsystem holds 310,035 cells, above the estimate of 122,000, a
target that is missed (Retezat-SPH Specification, section 14.1). ``make handoff`` on the same build,
at commit 7861851, wrote the 24 files of section 2 and the manifest, and all
eight stand-alone SDC checks (two levels, two grades, two modes) passed;
``make handoff-sdc-selftest`` gave the expected verdict in all 8 runs. Both
gave the same results at commit 6bfbb84 on the second build of the run, on
which the release runs were made (record "Release 1.2: clean rebuild and
sign-off of both grades", section 6).

A first ``make signoff`` at commit 6e212bd built the same layouts but failed
the top's gate-level runs of the synthesized netlist from one random start.
An assertion had been armed by a one-cycle pulse from the arbitrary first
cycles of the reset pipeline, and commit fbce337 arms the assertions only
after four cycles of reset.

Release 1.1 was signed off from run ``signoff-4bae37a`` (run record "Release
1.1: clean rebuild and sign-off"), on the RTL of commit 616b106 with the
layout built at 800 MHz. Release 1.0 was signed off from run
``signoff-05630ca`` (run record "Clean rebuild and sign-off of both levels"),
whose hand-off folder of 20 files passed all four stand-alone SDC checks. The
slack of each port group in all four placements is given in the Retezat-SPH
Specification, section 12.1.2.
