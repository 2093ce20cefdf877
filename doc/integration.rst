=============================
Retezat-SPH Integration Notes
=============================

1. Design
=========

Retezat-SPH is handed over as the hardened top ``sph_top``, which holds four
placements of the hardened partition ``sph_part`` around the spine. The
accelerator places 16 copies. Each copy's south edge abuts its port on the
on-die network router, and its north, east and west edges abut sibling
subsystems. The subsystem runs on the router's clock domain, ``core_clk`` at
800 MHz, with no clock crossing at its boundary. The ports and protocols are
defined in the Retezat-SPH Interface, and the outline and budgets in the
Retezat-SPH Specification, sections 10 to 12.

2. Hand-off views
=================

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, with one folder for each level. The views are listed
below.

=================  ==================  ==================================================
View               Levels              Content
=================  ==================  ==================================================
GDS                ``sph_top``         merged layout, partitions and SRAM macros included
LEF                both                abstract with pins, obstructions and M6 or M9
                                       supply pins
Liberty            both                timing model, one file for each corner (SS, TT,
                                       FF), each written in a session of its own
Netlist            both                routed Verilog netlist
SPEF               both                extracted parasitics, one file for each corner
SDC                both                port budgets and clock (``func`` and ``shift``
                                       modes)
=================  ==================  ==================================================

The partition views are needed only to time the top flat or to rebuild it. Chip
integration uses the top's views. The SRAM macros have typical-only timing
views, so every Liberty arc through an SRAM and every figure built on one is an
estimate. The partition's Liberty and LEF are written from an SDC without the
driving-cell lines, so that they do not depend on the cell library that drives
them at the top.

3. Pin order
============

Every top pin is on the south edge in the order of the router's port. The
order is written by the generator ``flow/sph_top/write_pins.tcl`` into
``constraints/sph_top.pins``, which is committed with it and never edited by
hand. The file gives each pin's order, side and offset from the die's west
edge. The pins stand on M5 at a 0.72 um pitch with the clock pin on the track
nearest the centre line. The groups are listed below from west to east.

=====================  =========================================================
Group                  Pins
=====================  =========================================================
west braid             for k = 0 to 7: ingress bytes 2k and 2k+1, egress byte k,
                       bit 0 of each byte westmost
centre                 ``scan_in[7:0]``, ``scan_en``, ``core_clk``,
                       ``core_rst_n``, ``scan_out[7:0]``
east braid             the same groups for k = 8 to 15
east end               ``ing_side[4:0]``, ``ing_valid``, ``ing_ready``,
                       ``egr_side[3:0]``, ``egr_valid``, ``egr_ready``
=====================  =========================================================

The router team checks the pin order against its hardened layout. That check
has not been made yet, and a change to the die width moves every offset, so the
file must be checked again whenever the outline changes before RTL freeze.

4. Chip scheduler
=================

4.1 Batches and credits
-----------------------

The chip scheduler holds two bank credits for each partition. It sends a batch
to a partition only against a credit, and the batch-end result (header bit 190
on the egress beat with ``egr_side[0]`` = 1, partition in ``egr_side[3:2]``)
returns it. With the credits a batch always finds a free bank, and one
partition never stalls the ingress for the others. A third batch sent to a
partition that holds two stalls the whole ingress stream until a bank frees
(Retezat-SPH Specification, section 7.5). The force pass needs every
neighbour's density, so the scheduler re-streams the j records between the
passes.

4.2 Configuration
-----------------

A configuration record applies to the batches whose commands follow it in the
stream, in all four partitions. It is a barrier, and the subsystem drains every
earlier batch before it takes effect, which costs each partition about one
batch's fill time (Retezat-SPH Specification, section 7.4). Configuration
records are best sent between the density and force passes, where the stream
changes anyway. The full configuration (addresses 0 to 8) must be sent after
every reset and before the first batch, because every register resets to 0.

4.3 Reset
---------

A reset of the subsystem drops every record and result in flight. After it the
scheduler must restore two credits per partition, send the configuration again,
and resend every batch whose batch-end result had not arrived, discarding the
results of those batches that arrived before the reset. The receiver
discards a first egress beat that no second beat follows. ``ing_ready`` stays
low until every partition has left reset, so the router may offer a beat from
the first cycle after ``core_rst_n`` rises. A reset of the router alone that cuts
a batch short must be followed by a reset of the subsystem.

5. Abutment
===========

The south edge abuts the router's port, and all 416 pins stand on it. The north,
east and west edges abut sibling subsystems and carry no pins, so no signal
crosses them. Supply enters through bumps at a 40 um pitch on each rail over the
die, on the M8 and M9 mesh, and needs no strap from a neighbour. The clock and
reset enter at the centre of the south edge. The port budgets (560 ps input and 500 ps output delay, counted
from the mean clock arrival at the registers) assume that the router's port
registers stand next to the south edge.

6. Status
=========

No hand-off view has been built yet, and the outline of 346 x 288 um is a first
cut that is fixed only at RTL freeze, which has not been declared.
