# Retezat-SPH

Retezat-SPH is the smoothed-particle hydrodynamics density and force
subsystem of a galaxy-simulation accelerator, in ASAP7 at 800 MHz, with a
900 MHz speed grade of the same layout. Particle records and configuration
packets arrive on a 256-bit ingress stream, a spine routes them to four
copies of one hardened partition (`sph_part`), and each partition pairs its
particles against neighbour records held in SRAM: a pair front end, a
cubic-spline kernel, a density or force combiner, eight FP32 accumulator
contexts and a smoothing-length sequencer. The spine converts densities to
pressure and sound speed and returns 192-bit results over a 128-bit egress
stream. The top level (`sph_top`) holds the spine and the four partitions,
the east pair mirrored about the trunk.

![Routed top level](runs/sph_top_route.png)

The picture shows the routed top level of release 1.2, drawn from the
placements of both levels: the partitions' cells in grey and their SRAMs in
orange, the spine's cells in blue, the clock trunk (a line through its
buffers) and the clock tree's buffers in red. The routed partition alone is
in [runs/sph_part_route.png](runs/sph_part_route.png).

## Release 1.2

Release 1.2 is the commit that carries this README. One layout of each level
is signed off at two speed grades: 800 MHz, the specification's, and 900 MHz
(1.111 ns), each by sign-off configurations of its own
([signoff/sph_part.toml](signoff/sph_part.toml) and
[signoff/sph_top.toml](signoff/sph_top.toml),
[signoff/sph_part_900.toml](signoff/sph_part_900.toml) and
[signoff/sph_top_900.toml](signoff/sph_top_900.toml)). The grades differ in
the period, the SRAMs' full-load power and the partition's port budget
(specification, section 12.2).

Timed at 1.111 ns, release 1.1's layouts failed setup on 980 endpoints in the
partition and 427 at the top, all of them register to register in deep
floating-point logic (29 to 33 cells, wires under 1% of the delay), and no
SRAM, clock-gate or port path failed. The flow closes them: both levels are
now synthesized and laid out at the 900 MHz grade's period, and nothing else
in the flow changed for timing
([runs/grade_900_paths.rst](runs/grade_900_paths.rst)). No RTL change was
needed for timing. `res_valid` has a port budget of its own (750 ps), since
its select and enable of the return station take the spine more than the
900 MHz share. The one RTL change, commit fbce337, arms the assertions only
once a reset has been held for four cycles, after a random start had armed
them on an arbitrary pulse of the reset pipeline; it is not synthesized, and
both synthesized netlists equal those of the RTL of commit 616b106.

Its figures come from one `make signoff` run on a fresh clone of commit
fbce337 with an empty build folder (run `signoff-fbce337`,
[runs/make_signoff_1_2.rst](runs/make_signoff_1_2.rst)), which ended

    800 MHz: SIGNED OFF at fbce337: 19 passed, 0 failed
    900 MHz: SIGNED OFF at fbce337: 20 passed, 0 failed
    SIGNED OFF at fbce337: 26 passed, 0 failed, 76 minutes

Its first build was lost with its machine before the top's release runs had
ended, so the same `make signoff` at commit fbce337 ran again on a fresh clone
with an empty build. It ended with the same verdicts in 69 minutes and
recorded the same figures, byte for byte. On that second build, at commit
6bfbb84, `signoff run --release` gave SIGNOFF PASS for all four
configurations: 28 checks passed for each partition configuration and 29 for
each top configuration ([runs/make_signoff_1_2.rst](runs/make_signoff_1_2.rst),
section 6).
`make handoff` on that build wrote the 24 hand-off files and the manifest,
and all eight stand-alone SDCs (two levels, two grades, two modes) passed
their check.

| Figure | Release 1.1, 800 MHz (`signoff-4bae37a`) | Release 1.2, 800 MHz (`signoff-fbce337`) | Release 1.2, 900 MHz (`signoff-fbce337`) |
|---|---|---|---|
| Setup at SS, partition, top, flat | +52.6, +66.2, +42.3 ps | +164.9, +185.5, +156.4 ps | +25.9, +46.5, +17.4 ps |
| Hold at FF, partition, top, flat | +9.3, +9.7, +8.5 ps | +8.5, +9.2, +9.4 ps | +8.5, +9.2, +9.4 ps |
| Power of the workload at TT, partition | 38.183 mW | 38.474 mW | 43.162 mW |
| Power of the workload at TT, subsystem | 158.336 mW | 159.675 mW | 179.133 mW |
| Energy a pair interaction, subsystem (66,400 pairs) | 207.9 pJ | 209.6 pJ | 209.2 pJ |
| Routed cells, partition, top, subsystem | 67,209, 34,656, 303,492 | 68,582, 35,707, 310,035 | same layout |
| SLVT share, partition, top, all | 8.08, 9.31, 8.22% | 14.20, 16.55, 14.47% | same layout |
| Wire length, partition and top | 516,267 and 395,865 um | 522,691 and 394,957 um | same layout |
| Clock skew across both levels, SS and FF | 83.7 and 56.4 ps | 96.6 and 66.8 ps | same layout |
| IR drop summed, VDD and VSS | 0.797 and 0.769% | 0.854 and 0.895% | 0.960 and 1.006% |
| Hold buffers, partition and top | 3,734 and 846 | 4,169 and 295 | same layout |

Power, energy and IR drop rest on the SRAMs' typical-only views and are
estimates. Release 1.1 (run `signoff-4bae37a`) and release 1.0 (run
`signoff-05630ca`) stay described in
[runs/make_signoff_1_1.rst](runs/make_signoff_1_1.rst) and
[runs/make_signoff.rst](runs/make_signoff.rst).

## Targets and results

The table gives each target of the specification against the figures
measured in run `signoff-fbce337`, at both grades where they differ. Layout
figures rest on the SRAMs' typical-only timing views and are estimates.

| Target | Limit | 800 MHz | 900 MHz | Where |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS at each level | PASS, partition 27 checks, top 28 | PASS, partition 27 checks, top 28 | `make signoff`, the four sign-off steps (lock and record not applicable in the clone) |
| Release sign-off | SIGNOFF PASS with `--release` | PASS, partition 28 checks, top 29 | PASS, partition 28 checks, top 29 | `signoff run --release` on the same build |
| Clock, partition | setup at SS, hold at FF | +164.9 ps, +8.5 ps | +25.9 ps, +8.5 ps | whole sign-off of the partition |
| Clock, top | setup at SS, hold at FF | +185.5 ps, +9.2 ps | +46.5 ps, +9.2 ps | whole sign-off of the top |
| Clock, both levels flat | no violation in func or shift, SS and FF; hold at least +2.0 ps | setup +156.4 ps, hold +9.4 ps | setup +17.4 ps, hold +9.4 ps | `check-flat-timing-800`, `-900`, 83,660 of 83,660 sinks timed |
| Clock skew, both levels | at most 100 ps | 96.6 ps at SS, 66.8 ps at FF | same | `check-skew` |
| Port budgets | one set for all four placements | every group met | every group met, `res_valid` 740.7 of 750 ps | `report-port-budgets-800`, `-900`, specification section 12.1 |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | 99.55% | sign-off bench, run `case=workload` |
| Ingress latency | at most 5 cycles | 3 cycles | 3 cycles | `check-latency`, six cases |
| Egress latency | at most 12 cycles | 10 cycles | 10 cycles | `check-latency`, six cases |
| Outline | 35,104 um2 partition, 168,750 um2 top | 35,104 and 168,750 um2 | same | `goals` of the sign-off runs |
| Subsystem cells | first estimate 122,000; plan 312,000 routed (specification section 14) | 310,035 routed (4 x 68,582 + 35,707) | same layout | part-gds and top-gds |
| SLVT share | at most 35% of cells | 14.20% partition, 16.55% top, 14.47% overall | same layout | `check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.287%, 0.609%, 0.895% summed (VSS) | 0.322%, 0.684%, 1.006% summed (VSS) | whole sign-off runs and `check-ir-sum-800`, `-900` |
| Power, workload at TT | none stated | 159.7 mW subsystem, 38.47 mW a partition (estimates) | 179.1 mW, 43.16 mW (estimates) | whole sign-off runs |
| Coverage | 90% of lines and branches | 99.47% lines, 98.69% branches (top); 99.33%, 98.29% (partition) | same | whole sign-off runs |
| Mutants caught | at least 85% (control 70%) | 28 of 30 at each level; control 17 of 20 (top), 20 of 20 (partition) | same | whole sign-off runs |
| Scan shift | every chain shifts | 2 partition chains, 8 top chains | same layout | `check-scan-shift` |
| Reset | no unknown control output | passed | same | `check-reset-x` |
| Pin order | the router's order on the south edge | 416 pins as in the order and the pin table | same layout | `top-pins-check`, `check-pin-order` |

## Closed and open

Closed in release 1.2:

* The paths at 1.111 ns are recorded by class before any change, on release
  1.1's layouts with the sign-off command's extraction, with the worst path
  of each class taken apart (`make report-path-classes-900`,
  [runs/grade_900_paths.rst](runs/grade_900_paths.rst)).
* Both grades are signed off on one layout of each level: SIGNOFF PASS for all
  four configurations in run `signoff-fbce337`, flat timing met at both
  grades in both modes, and every own check passing at each grade; each of
  the four configurations also passes `signoff run --release` on the same
  build.
* The cause of release 1.1's rise in hold buffers on register data is found:
  the hold repair at global routing pads ends that already meet its margin,
  and with the scan chains stitched by leaf that padding moved from scan
  hops to register data, on hops with at least 215 ps of setup slack.
  Repairing only the missed ends was tried and left too little hold at both
  levels, so the padding stays; at 900 MHz it costs no setup.
* The scan hold report and the size table now give the same SI counts (642
  and 218); release 1.1's 563 and 247 left out the buffers on each chain's
  first hop from a scan port.
* The assertions no longer arm on an arbitrary reset pulse after a random
  start, which had failed the top's gate-level runs of the synthesized netlist
  in a first attempt at commit 6e212bd.
* `make signoff` runs the four configurations and every own check and prints
  a verdict for each grade; `make handoff` writes the stand-alone SDCs of both
  grades with the grade in the manifest.

Open, none of it a sign-off miss:

* The skew across both levels is 96.6 ps at SS against its limit of 100 ps
  (release 1.1: 83.7 ps), between an early register of `u_part_ne` and the
  i-store SRAM's clock pin in `u_part_sw`.
* `res_valid` takes 740.7 ps of its 750 ps outside the partition in
  `u_part_ne`, and `scan_out` takes up to 708.5 ps against the 623 ps share
  (it shifts only in the shift mode, and keeps +155.1 ps flat).
* At 900 MHz the top's least margin is the partition's own: its timing view,
  written from the router's extraction, gives a minimum period 16.9 ps
  shorter than 1.111 ns at SS (`min_period/func/SS` of the top's sign-off, on
  `u_part_ne/core_clk`), where the partition's own sign-off, on the sign-off
  command's extraction, gives +25.9 ps.
* The bench's time step of 1 ps rounds the half period at 900 MHz, so the
  workload runs the clock at 1.112 ns and its power at that grade is at most
  0.1% low (the sign-off command's power check reads and passes it).
* Power rose with the faster mapping and the SLVT share: 159.675 mW at
  800 MHz against release 1.1's 158.336 mW; the workload's energy a pair is
  209.6 pJ at 800 MHz and 209.2 pJ at 900 MHz.
* Hold buffers on the partition's register data stay high at 1,979 (release
  1.1: 2,183). In release 1.1 most of them were padding on hops far from
  critical, and the padding is kept.
* As before: the same seven mutants survive (top 21, 25, 96, 98, 100;
  partition 14, 24), each argued in [tb/README.rst](tb/README.rst);
  DRC runs on the sign-off command's sample of windows; the SRAMs are black
  boxes in the GDS; both SPEF corners are one extraction; in a clone the lock
  check is not applicable (`signoff lock` passes in the working checkout); the
  pin order has not been compared with the router's own layout, which this
  repository does not hold.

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

The RTL was frozen at commit 616b106. From there on an RTL change needs a
reason from a report, a review or a failing test. The one change since, commit
fbce337, arms the assertions later after reset and is not synthesized, so the
netlists are those of the frozen RTL. The outlines derived from the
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
ends with a line `N passed, N failed`. On a clean clone of commit 19d0040,
with an empty home folder, it passed all 12 steps in 13.2 minutes while two
top sign-off runs shared the machine
([runs/ci_coverage.rst](runs/ci_coverage.rst), section 4).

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
