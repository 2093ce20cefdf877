# Retezat-SPH

Retezat-SPH is the smoothed-particle hydrodynamics density and force
subsystem of a galaxy-simulation accelerator, in ASAP7 at 800 MHz. Particle
records and configuration packets arrive on a 256-bit ingress stream, a spine
routes them to four copies of one hardened partition (`sph_part`), and each
partition pairs its particles against neighbour records held in SRAM: a pair
front end, a cubic-spline kernel, a density or force combiner, eight FP32
accumulator contexts and a smoothing-length sequencer. The spine converts
densities to pressure and sound speed and returns 192-bit results over a
128-bit egress stream. The top level (`sph_top`) holds the spine and the four
partitions, the east pair mirrored about the trunk.

![Routed top level](runs/sph_top_route.png)

The picture shows the routed top level, with the four partitions as blocks
around the spine's trunk (the routed partition alone is in
[runs/sph_part_route.png](runs/sph_part_route.png)).

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from one
`make signoff` run on a fresh clone of commit 05630ca with an empty build
folder (run `signoff-05630ca`, [runs/make_signoff.rst](runs/make_signoff.rst)).
That run rebuilt both levels from the RTL to GDS in under five minutes, gave
SIGNOFF PASS in the whole sign-off of each level, passed every own check and
ended `SIGNED OFF at 05630ca: 17 passed, 0 failed, 68 minutes`. The rebuilt
partition and top are identical, DEF for DEF, to the stage-by-stage layouts
of runs `part-route-316e84d` and `top-route-4281e4d`. On the same build, with
the clone moved to commit c0dfc27 (documents and hand-off scripts only),
`signoff run --release` gave SIGNOFF PASS at the partition (28 checks) and at
the top (29 checks). The design is signed off at both levels, and no pending
item stands in `signoff/` or `tb/`. In a clone the sign-off's lock check has
no locked copy beside it and is not applicable; `signoff lock` passes in the
working checkout.

## Targets and results

The table gives each target of the specification against the figure measured
in run `signoff-05630ca`. Layout figures rest on the SRAMs' typical-only timing
views and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS at each level | PASS, partition 28 checks, top 29 | `make signoff`, steps part-signoff and top-signoff |
| Release sign-off | SIGNOFF PASS with `--release` | PASS at both levels | `signoff run --release` on the same build |
| Clock, partition | 800 MHz at SS, hold at FF | setup +30.3 ps, hold +2.5 ps | whole sign-off of the partition |
| Clock, top | 800 MHz at SS, hold at FF | setup +89.2 ps, hold +8.0 ps | whole sign-off of the top |
| Clock, both levels flat | no violation in func or shift, SS and FF | setup +21.8 ps, hold +4.8 ps, 83,660 of 83,660 sinks timed | `check-flat-timing` |
| Clock skew, both levels | at most 100 ps | 85.5 ps at SS, 53.2 ps at FF | `check-skew` |
| Port budgets | one set for all four placements | every port group met in every placement | `report-port-budgets`, specification section 12.1 |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | sign-off bench, run `case=workload` |
| Ingress latency | at most 5 cycles | 3 cycles | `check-latency`, six cases |
| Egress latency | at most 12 cycles | 10 cycles | `check-latency`, six cases |
| Outline | 35,104 um2 partition, 168,750 um2 top | 35,104 and 168,750 um2 | `goals` of both sign-off runs |
| Partition cells | sign-off bar 81,000 synthesized | 58,720 synthesized, 73,481 routed | part-gds |
| Spine cells | sign-off bar 42,000 synthesized | 29,849 synthesized, 36,640 routed | top-gds |
| Subsystem cells | first estimate 122,000; corrected plan 333,000 routed (specification section 14) | 330,564 routed (4 x 73,481 + 36,640) | part-gds and top-gds |
| SLVT share | at most 35% of cells | 9.24% partition, 10.55% top, 9.39% overall | `check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.233% partition, 0.591% top, 0.824% summed (VSS) | whole sign-off runs and `check-ir-sum` |
| Power, workload at TT | none stated | 158.4 mW subsystem (estimate) | whole sign-off of the top |
| Coverage | 90% of lines and branches | 99.44% lines, 98.57% branches (top); 99.28%, 98.14% (partition) | whole sign-off runs |
| Mutants caught | at least 85% (control 70%) | 28 of 30 at each level; control 17 of 20 (top), 20 of 20 (partition) | whole sign-off runs |
| Scan shift | every chain shifts | 2 partition chains, 8 top chains | `check-scan-shift` |
| Reset | no unknown control output | passed | `check-reset-x` |
| Pin order | the router's order on the south edge | 416 pins as in the order and the pin table | `top-pins-check`, `check-pin-order` |

## Closed and open

Closed in this release:

* One clean rebuild of both levels reproduces the layouts and the sign-off
  figures of the stage-by-stage runs, within the sign-off's record tolerance
  (every recorded figure equal), and `make signoff` signs the subsystem off.
* Both levels route to GDS with no router violation and no overflow, with
  scan stitched, their own clock trees and hold closed at FF.
* The hand-off views, the port budgets and the pin order are built and
  checked (see below).
* The planned size is corrected from the frozen netlists in the
  specification, section 14.

Open, none of it a sign-off miss:

* Seven mutants survive at the two levels (two in each draw of 30 at each
  level, three of the top's control draw). Each is argued in
  [tb/README.rst](tb/README.rst): most change only registers behind a clock
  gate during reset, or the timing of a ready that the ports do not fix.
  The workload-window check that caught two of the others compares with the
  specification's throughput table, which was measured on this RTL.
* Margins are thin: hold +2.5 ps at FF inside the partition, and +4.8 ps in
  flat timing on an SRAM input, which rests on the typical-only SRAM view.
* DRC runs on the sign-off command's sample of windows, since the kit has no
  sign-off deck, and the SRAMs stand in the GDS as black boxes, since the kit
  gives them no layout.
* The pin order has not been compared with the router's own layout, which
  this repository does not hold.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off databases: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, and a stand-alone
SDC for the `func` and `shift` modes of each level, with a manifest of file,
level, view, corner, commit, run and checksum. Each SDC is read alone with its
netlist and SPEF, without the sign-off command's install, and must show no
unmatched object and no unconstrained endpoint. The port budgets stand in the
specification, section 12.1, and the pin order in
[constraints/sph_top.pins](constraints/sph_top.pins) and
[constraints/sph_top_pin_table.csv](constraints/sph_top_pin_table.csv). The
integration notes ([doc/integration.rst](doc/integration.rst)) describe the
views, abutment, power, clock entry, reset, scan and what the chip scheduler
must obey.

## RTL freeze

The RTL is frozen at commit 616b106. From here on an RTL change needs a reason
from a report, a review or a failing test. The outlines derived from the
frozen netlists are given in the Retezat-SPH Specification, section 10: the
partition at 196.992 x 178.2 um (52.5% at floorplan), the top at 450 x 375 um
(1.2:1) with a plain channel of 5.4 um between the partition rows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the sign-off function checks (lock, design,
bench, mutants, coverage) at both levels, the partition's flow through global
placement, the equivalence check of that netlist against the RTL, the early
sign-off of both levels, the floorplan check and both pin-order checks, and
ends with a line `N passed, N failed`. On a clean clone it passed all 11
steps in 12.9 minutes ([runs/ci_coverage.rst](runs/ci_coverage.rst)).

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of each level and every own check. It prints one verdict line
a step and ends with `SIGNED OFF` or `NOT SIGNED OFF`. Thread counts are
pinned (`THREADS` = 4), so a second run repeats the first.

Other targets:

| Target | What it builds |
|---|---|
| `make part-synth`, `part-place`, `part-cts`, `part-route`, `part-gds` | the partition, stage by stage, in `build/sph_part/` |
| `make part-views` | the routed partition's LEF, one Liberty view per corner and its mean clock latency |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-gds` | the top level in `build/flowtop/`, on the partition's views and GDS |
| `make part-signoff`, `top-signoff` | the whole sign-off of one level, in `build/signoff/` |
| `make check-flat-timing`, `check-skew`, `check-vt-mix`, `check-scan-shift`, `check-ir-sum`, `check-reset-x`, `check-latency`, `check-pin-order` | the project's own checks |
| `make report-worst-paths`, `report-port-budgets` | the ten worst endpoints of each level and flat, and the slack of each port group in all four placements |
| `make handoff` | the hand-off folder and its manifest |
| `make check-selftest`, `handoff-sdc-selftest` | every own check on its bad and good inputs |
| `make size-table` | the cell counts of the specification, section 14 |
| `make part-route-picture`, `top-route-picture` | the committed layout pictures |
| `make model-test` | the reference model's tests |
| `tests/bench/run.sh` | every testbench run, outside sign-off |
| `python3 model/gen_cases.py` | the testbench cases in `tests/cases/` |

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`). Every stage is rebuilt when the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst). Verilator, OpenROAD (for
pictures), Python 3 with pytest and numpy, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are also used. Nothing of the PDK is
copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sph_pkg` holds `FOLD` |
| `tb/` | the top testbench `sph_tb` and the SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | cases, model tests, unit, partition and spine benches, check inputs |
| `constraints/` | SDC of both levels, the generated pin order and pin table |
| `flow/` | floorplan, grid, placement, clock, routing and hand-off scripts |
| `tools/` | tool command lines, the synthesis script and their versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and reports |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | run table, run records and layout pictures |
