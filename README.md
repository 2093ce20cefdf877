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

Routed top level (run `top-route-4281e4d`; the partitions show as blocks) and
routed partition (run `part-route-316e84d`, standard cells and SRAMs):

![Routed top level](runs/sph_top_route.png)
![Routed partition](runs/sph_part_route.png)

Both levels are routed to GDS, and their whole sign-off runs gave SIGNOFF
PASS (`runs/signoff_excerpts.rst`). The design is **not yet declared signed
off**: no single run has rebuilt both levels from a clean checkout and run the
sign-off and the project's own checks together, and the cell-count target is
missed. What is still open stands in [signoff/pending](signoff/pending) with
its figure. The RTL is frozen at commit
616b106 (see below).

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that produced it. Layout figures rest on the SRAMs'
typical-only timing views and are estimates. Runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Whole sign-off | SIGNOFF PASS at each level | PASS (partition 27 checks, top 29) | `runs/signoff_excerpts.rst`, RTL 616b106, cases fa67963 |
| Clock, partition | 800 MHz at SS, hold at FF | setup +30.3 ps, hold +2.5 ps | whole sign-off of the partition |
| Clock, top | 800 MHz at SS, hold at FF | setup +89.2 ps, hold +8.0 ps | whole sign-off of the top, run `top-route-4281e4d` |
| Clock, both levels flat | no violation in func or shift, SS and FF | setup +21.8 ps, hold +4.8 ps, 83,660 of 83,660 sinks timed | `make check-flat-timing` on `part-route-316e84d` and `top-route-4281e4d` |
| Clock skew, both levels | at most 100 ps | 85.5 ps at SS, 53.2 ps at FF | `make check-skew`, same runs |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | testbench run `case=workload` at FOLD 4 |
| Ingress latency | at most 5 cycles | 3 cycles | `scripts/check_latency.py`, six cases, RTL 616b106 |
| Egress latency | at most 12 cycles | 10 cycles | `scripts/check_latency.py`, six cases, RTL 616b106 |
| Partition cells | sign-off bar 81,000 synthesized | 58,720 synthesized, 73,481 routed | `part-route-316e84d` |
| Spine cells | sign-off bar 42,000 synthesized | 29,849 synthesized, 36,640 routed | `top-route-4281e4d` |
| Subsystem cells | about 122,000 placed | 330,564 routed (2.7 times, open) | both routed runs |
| SLVT share | at most 35% of cells | 9.24% partition, 10.55% top, 9.39% overall | `make check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.233% partition, 0.591% top, 0.824% summed | whole sign-off runs, RTL 616b106, and `scripts/check_ir_sum.py` |
| Power, workload at TT | none stated | 158.4 mW subsystem (estimate) | whole sign-off of the top |
| Coverage | 90% of lines and branches | 99.29% lines, 98.39% branches (top) | whole sign-off of the top |
| Mutants caught | at least 85% | 26 of 30 at each level | whole sign-off runs with the extended edge case (commit fa67963) |
| Scan shift | every chain shifts | 2 partition chains, 8 top chains | `make check-scan-shift` on the routed netlists |
| Reset | no unknown control output | passed | `scripts/check_reset_x.py`, RTL 616b106 |

## RTL freeze

The RTL is frozen at commit 616b106. From here on an RTL change needs a reason
from a report, a review or a failing test. The outlines derived from the
frozen netlists are given in the Retezat-SPH Specification, section 10: the
partition at 196.992 x 178.2 um (52.5% at floorplan), the top at 450 x 375 um
(1.2:1) with a plain channel of 5.4 um between the partition rows.

## Closed and open

Closed at this commit:

* Both levels are routed to GDS with no router violation and no overflow, and
  both gave SIGNOFF PASS in their whole sign-off runs on the frozen RTL. The
  top's first whole run had failed five checks, and its second fell short on
  mutants (24 of 30), which the extended edge case brought to 26 of 30.
* The project's own checks pass on the routed levels: flat timing in both
  modes at SS and FF with every clock sink timed, skew across both levels,
  the Vt mix, the IR sum, the scan shift through all ten chains, the
  four-state reset check and the latency check.

Open:

* The subsystem is 2.7 times the planned cell count (row `subsystem_cells` in
  [signoff/pending](signoff/pending)).
* Four mutants survive at the top. Each changes only timing, which the
  bench does not judge (see [tb/README.rst](tb/README.rst)). Both levels catch
  exactly the 26 of 30 that the bar asks for.
* Margins are thin: hold +2.5 ps at FF inside the partition, +4.8 ps in flat
  timing on an SRAM input, which rests on the typical-only SRAM view.
* DRC runs on the sign-off command's sample of windows, and the SRAMs stand
  in the GDS as black boxes, since the kit gives them no layout.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, the sign-off function checks (lock, design,
bench, mutants) at both levels, the partition's flow through global placement,
the equivalence check of that netlist against the RTL, the early sign-off of
both levels, the floorplan check and the pin-order check, and ends with a line
`N passed, N failed`.

Other targets:

| Target | What it builds |
|---|---|
| `make part-synth`, `part-place`, `part-cts`, `part-route`, `part-gds` | the partition, stage by stage, in `build/sph_part/` |
| `make part-views PART_VIEW_STAGE=final` | the routed partition's LEF, one Liberty view per corner and its mean clock latency |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-gds` | the top level in `build/flowtop/`, on the partition's views and GDS |
| `signoff run signoff/sph_part.toml`, then `signoff/sph_top.toml` | the whole sign-off of each level, in `build/signoff/` |
| `make check-flat-timing`, `check-skew`, `check-vt-mix`, `check-scan-shift` | the project's own checks of both routed levels |
| `make check-selftest` | every own check on its bad and good inputs |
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
| `constraints/` | SDC of both levels and the generated pin order |
| `flow/` | floorplan, grid, placement, clock and routing scripts per level |
| `tools/` | tool command lines, the synthesis script and their versions |
| `signoff/` | sign-off configuration and locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | run table, run records and layout pictures |
