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
partitions, the east pair mirrored about the trunk. A 900 MHz speed grade of
the same layout has sign-off configurations of its own
([signoff/sph_part_900.toml](signoff/sph_part_900.toml),
[signoff/sph_top_900.toml](signoff/sph_top_900.toml)); its whole sign-off has
not been run yet.

![Routed top level](runs/sph_top_route.png)

The picture shows the routed top level of release 1.1, drawn from the
placements of both levels: the partitions' cells in grey and their SRAMs in
orange, the spine's cells in blue, the clock trunk (a line through its
buffers) and the clock tree's buffers in red. The routed partition alone is
in [runs/sph_part_route.png](runs/sph_part_route.png).

## Release 1.1

Release 1.1 is the commit that carries this README. It changes only the flow:
the RTL stays frozen at commit 616b106 and the testbench, its SRAM models and
its cases equal their locked copies (`signoff lock` passes). The scan chains,
stitched by placement bands before the clock tree existed, crossed from one
leaf of the tree to another at most hops, and between two clock gates'
subtrees the capture clock arrives late once the common path's credit is
gone: hold repair put 7,677 buffers on the partition's scan inputs and 2,660
on the top's. The chains are now stitched again leaf by leaf once the tree
stands, and the partition gives the setup slack this frees above 30 ps to
power ([runs/scan_hold.rst](runs/scan_hold.rst)).

Its figures come from one `make signoff` run on a fresh clone of commit
4bae37a with an empty build folder (run `signoff-4bae37a`,
[runs/make_signoff_1_1.rst](runs/make_signoff_1_1.rst)), which ended
`SIGNED OFF at 4bae37a: 19 passed, 0 failed, 56 minutes`. On the same build,
with the clone moved to commit 88b9b03 (the recorded sign-off figures and
documents), `signoff run --release` gave SIGNOFF PASS at the partition (28
checks) and at the top (29 checks), its record check finding every figure
within tolerance of the recorded ones. `make handoff` on that build wrote the
hand-off folder at commit 4db55c8, and all four stand-alone SDC checks
passed. Release 1.0 (run `signoff-05630ca`) stays described in
[runs/make_signoff.rst](runs/make_signoff.rst).

| Figure | Release 1.0 (`signoff-05630ca`) | Release 1.1 (`signoff-4bae37a`) |
|---|---|---|
| Partition, routed cells | 73,481 | 67,209 |
| Top's own cells, routed | 36,640 | 34,656 |
| Subsystem, routed cells | 330,564 | 303,492 (27,072 fewer) |
| Hold buffers on scan inputs, partition and top | 7,680 and 2,672 | 567 and 257 |
| Hold buffers in all, partition and top | 9,982 and 2,918 | 3,734 and 846 |
| Hold buffers on register data, partition and top | 1,420 and 100 | 2,183 and 514 |
| Power of the workload at TT, partition | 38.185 mW | 38.183 mW |
| Power of the workload at TT, subsystem | 158.395 mW | 158.336 mW |
| Setup at SS, partition, top, flat | +30.3, +89.2, +21.8 ps | +52.6, +66.2, +42.3 ps |
| Hold at FF, partition, top, flat | +2.5, +8.0, +4.8 ps | +9.3, +9.7, +8.5 ps |
| Clock skew across both levels, SS and FF | 85.5 and 53.2 ps | 83.7 and 56.4 ps |
| Wire length, partition and top | 513,861 and 397,936 um | 516,267 and 395,865 um |

## Targets and results

The table gives each target of the specification against the figure measured
in run `signoff-4bae37a`. Layout figures rest on the SRAMs' typical-only timing
views and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS at each level | PASS, partition 27 checks, top 28 (lock and record not applicable in the clone) | `make signoff`, steps part-signoff and top-signoff |
| Release sign-off | SIGNOFF PASS with `--release` | PASS, partition 28 checks, top 29 | `signoff run --release` on the same build |
| Clock, partition | 800 MHz at SS, hold at FF | setup +52.6 ps, hold +9.3 ps | whole sign-off of the partition |
| Clock, top | 800 MHz at SS, hold at FF | setup +66.2 ps, hold +9.7 ps | whole sign-off of the top |
| Clock, both levels flat | no violation in func or shift, SS and FF | setup +42.3 ps, hold +8.5 ps, 83,660 of 83,660 sinks timed | `check-flat-timing` |
| Clock skew, both levels | at most 100 ps | 83.7 ps at SS, 56.4 ps at FF | `check-skew` |
| Port budgets | one set for all four placements | every port group met in every placement | `report-port-budgets`, specification section 12.1 |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | sign-off bench, run `case=workload` |
| Ingress latency | at most 5 cycles | 3 cycles | `check-latency`, six cases |
| Egress latency | at most 12 cycles | 10 cycles | `check-latency`, six cases |
| Outline | 35,104 um2 partition, 168,750 um2 top | 35,104 and 168,750 um2 | `goals` of both sign-off runs |
| Partition cells | sign-off bar 81,000 synthesized | 58,720 synthesized, 67,209 routed | part-gds |
| Spine cells | sign-off bar 42,000 synthesized | 30,043 synthesized, 34,656 routed | top-gds |
| Subsystem cells | first estimate 122,000; plan 307,000 routed (specification section 14) | 303,492 routed (4 x 67,209 + 34,656) | part-gds and top-gds |
| SLVT share | at most 35% of cells | 8.08% partition, 9.31% top, 8.22% overall | `check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.233% partition, 0.575% top, 0.797% summed (VDD) | whole sign-off runs and `check-ir-sum` |
| Power, workload at TT | none stated | 158.3 mW subsystem, 38.18 mW a partition (estimates) | whole sign-off runs |
| Coverage | 90% of lines and branches | 99.44% lines, 98.57% branches (top); 99.28%, 98.14% (partition) | whole sign-off runs |
| Mutants caught | at least 85% (control 70%) | 28 of 30 at each level; control 17 of 20 (top), 20 of 20 (partition) | whole sign-off runs |
| Scan shift | every chain shifts | 2 partition chains, 8 top chains | `check-scan-shift` |
| Reset | no unknown control output | passed | `check-reset-x` |
| Pin order | the router's order on the south edge | 416 pins as in the order and the pin table | `top-pins-check`, `check-pin-order` |

## Closed and open

Closed in release 1.1:

* The cause of the scan-path hold buffers is shown from the paths: 99.4% of
  the partition's and 99.3% of the top's stood on hops whose two cells sit on
  different leaves of the clock tree, most of them between two clock gates'
  subtrees ([runs/scan_hold.rst](runs/scan_hold.rst), `make report-scan-hold`).
* The chains are stitched again leaf by leaf once the tree stands
  (`flow/common/scan_restitch.tcl`), with the same ports, chain count, chain
  lengths and the top's order of spine chains ahead of partition chains. SI
  hold buffers fell to 567 in the partition and 257 at the top, and the
  subsystem has 27,072 fewer routed cells.
* No margin was given away: setup and hold at each level and flat are at or
  above release 1.0's, except the top's setup, which fell from +89.2 to
  +66.2 ps, above the floor of +20 ps.
* The size tables of the specification, section 14, are regenerated from run
  `signoff-4bae37a`, with the hold buffers of both releases, and the plan
  follows the new layout (307,000 routed cells).
* `runs/signoff.csv` holds the figures of run `signoff-4bae37a`, and the
  layout pictures are those of release 1.1; the top's picture is drawn from
  both placements, so that the spine's cells, the trunk and the partitions'
  SRAMs can be seen.
* The hand-off folder is rebuilt from the release 1.1 layouts; its SDC
  generator now reads the reference pin back from the applied constraints,
  after the stand-alone check caught a pick that differed from sign-off's.

Open, none of it a sign-off miss:

* Power barely moved. The hold buffers drew 0.121 mW of the partition's
  38.185 mW in the workload, so removing 6,248 of them saved 0.058 mW, and
  sizing elsewhere gave most of it back. The partition is at 38.183 mW
  against 38.185 mW in release 1.0, and the subsystem at 158.336 mW against
  158.395 mW; read as the rounded 38.18 mW, the partition's power target is
  missed by 0.003 mW. Three attempts are recorded in
  [runs/scan_hold.rst](runs/scan_hold.rst), section 5.3; what limits it is
  that the SRAMs, the scan cells' clock pins, logic and the clock tree draw
  nearly all of the power, and none of them depends on the scan order.
* Hold buffers on register data rose (partition 1,420 to 2,183, top 100 to
  514). They stand on functional hops between clock gates' subtrees, and most
  were added by the hold repair at global routing on hops that release 1.0's
  routed timing passed without a buffer; what moved the estimate was not
  found. A tighter skew bound was tried and cost more than it saved.
* Seven mutants survive at the two levels (two in each draw of 30 at each
  level, three of the top's control draw). Each is argued in
  [tb/README.rst](tb/README.rst). The workload-window check compares with
  the specification's throughput table, which was measured on this RTL.
* Hold margins sit at the repair's target: +9.3 ps in the partition and
  +8.5 ps flat (on a top input port), against the floor of +2.0 ps. Figures on
  SRAM paths rest on the typical-only SRAM views.
* DRC runs on the sign-off command's sample of windows, since the kit has no
  sign-off deck, and the SRAMs stand in the GDS as black boxes, since the kit
  gives them no layout.
* The pin order has not been compared with the router's own layout, which
  this repository does not hold.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off databases: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, and a stand-alone
SDC for each speed grade (800 and 900 MHz) and each of the `func` and `shift`
modes of each level, with a manifest of file, level, view, corner, grade,
commit, run and checksum. Each SDC is read alone with its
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
needs. It runs the model tests, reads the four sign-off configurations
(`signoff validate`), runs the sign-off function checks (lock, design,
bench, mutants, coverage) at both levels, the partition's flow through global
placement, the equivalence check of that netlist against the RTL, the early
sign-off of both levels, the floorplan check and both pin-order checks, and
ends with a line `N passed, N failed`. On a clean clone it passed all 11
steps in 10.4 minutes at commit 2ea688f ([runs/ci_coverage.rst](runs/ci_coverage.rst)).
The configuration read was added later as a twelfth step, which takes about
3 s and runs beside the function checks.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs the
whole sign-off of each level at both speed grades, 800 and 900 MHz, and every
own check. It prints one verdict line a step, one line for each grade, and
ends with `SIGNED OFF` or `NOT SIGNED OFF`. The schedule and the steps of each
grade are given in the integration notes, section 3. Thread counts are
pinned (`THREADS` = 4), so a second run repeats the first.

Other targets:

| Target | What it builds |
|---|---|
| `make part-synth`, `part-place`, `part-cts`, `part-route`, `part-gds` | the partition, stage by stage, in `build/sph_part/` |
| `make part-views` | the routed partition's LEF, one Liberty view per corner and its mean clock latency |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-gds` | the top level in `build/flowtop/`, on the partition's views and GDS |
| `make part-signoff`, `top-signoff`, `part-900-signoff`, `top-900-signoff` | the whole sign-off of one level at 800 or 900 MHz, in `build/signoff/` |
| `make check-flat-timing`, `check-skew`, `check-vt-mix`, `check-scan-shift`, `check-ir-sum`, `check-reset-x`, `check-latency`, `check-pin-order` | the project's own checks; flat timing and the IR sum run at both grades (`check-flat-timing-900` for one) |
| `make report-worst-paths`, `report-port-budgets`, `report-path-classes`, `report-scan-hold` | the ten worst endpoints of each level and flat, the slack of each port group in all four placements, the failing setup paths by unit and class, and the hold paths into every scan cell by place in the clock tree; all but the last at both grades (`report-port-budgets-900` for one) |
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
pictures), KLayout's Python module (`$PYTHON_EXE`, for the GDS and the top's
picture), Python 3 with pytest and numpy, and the ASAP7 platform of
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
