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

The picture shows the routed top level of release 1.3's base, drawn from the
placements of both levels: the partitions' cells in grey and their SRAMs in
orange, the spine's cells in blue, the clock trunk (a line through its
buffers) and the clock tree's buffers in red. The routed partition alone is
in [runs/sph_part_route.png](runs/sph_part_route.png), its spare groups in
[runs/sph_part_spares.png](runs/sph_part_spares.png), and ECO 1 on the top,
with the spine's spare groups, the two spares it used and the nets it routed
again, in [runs/sph_top_eco1.png](runs/sph_top_eco1.png).

## Release 1.3

Release 1.3 is the commit that carries this README. It adds spare cells to
the base layers of both levels and makes ECO 1, a change of the spine's
equation of state, in metal only on that base.

**The base.** Both levels hold groups of ten spare cells (two inverters,
NAND2, NOR2, AOI21, OAI21, XOR2, a buffer, a scan flip-flop and a tie cell)
in every 27 um square that holds logic, and a second group in the six squares
of each level where control registers are densest (specification, section
10.5). Every spare is named `spare_G_C`, fixed in place and held from repair;
its inputs are tied low and its output is open. The spare flip-flop is clocked
from its nearest leaf of the tree and stitched into its local chain, with D
tied. Outlines, partition places, channels, pin order and the RTL are those
of release 1.2. The SRAMs' clock buffers are now BUFx12f: a BUFx4 took 100 ps
at SS to drive an SRAM's clock pin, which set release 1.2's skew. The
partition's inputs get their hold repaired against an input 10 ps early,
after a first clean rebuild missed hold on 194 of them by up to 5.5 ps. A
digest of the base's placed components is committed
([flow/base_components.digest](flow/base_components.digest)), and `make
base-digest-check` compares every rebuilt base with it.

**ECO 1.** A density result whose rho is not positive (a zero exponent
field, or the sign set) now returns P = c_s = pr = +0 and sets header bit 180,
"density not positive" (specification, sections 3.4 and 6.2; interface,
section 4.4). The base returned a negative P and pr for a negative rho. The
RTL, model and test change is one patch in [eco/](eco/README.rst) that make
applies to a copy under `build/`; `rtl/`, the model and the tests stay as the
base has them. The layout change is the stage
[flow/sph_top/eco.tcl](flow/sph_top/eco.tcl), which finds the points where
the zero test enters the 97 result registers by query, adds the sign there
with spare cells near them and routes only the nets it touched
([runs/eco1.rst](runs/eco1.rst)). It is signed off by
[signoff/sph_top_eco1.toml](signoff/sph_top_eco1.toml) and
[signoff/sph_top_eco1_900.toml](signoff/sph_top_eco1_900.toml), with the
top's limits, the patched copy's design, a `[frozen]` table on the base's
routed DEF and goals of no added, removed, moved or resized cell. The
partition takes no change. `make handoff` ships the ECO'd top beside the
base partition, and its manifest names ECO 1.

Its figures come from one `make signoff` run on a fresh clone of commit
0da8922 with an empty build folder (run `signoff-0da8922`,
[runs/make_signoff_1_3.rst](runs/make_signoff_1_3.rst)), which rebuilt the
base of both levels and ECO 1 and signed off six configurations. It ended

    800 MHz: SIGNED OFF at 0da8922: 40 passed, 0 failed
    900 MHz: SIGNED OFF at 0da8922: 41 passed, 0 failed
    SIGNED OFF at 0da8922: 51 passed, 0 failed, 137 minutes

All six configurations gave SIGNOFF PASS: `sph_part` and `sph_part_900`
(27 checks passed each), `sph_top` and `sph_top_900` (28 each) on the base,
and `sph_top_eco1` and `sph_top_eco1_900` (29 each, `frozen` among them) on
the ECO'd top beside the base partition. Every own check passed on the base
and again on the ECO'd top and the patched RTL. The same `make signoff` on a
fresh clone of commit f031597, whose changes since 0da8922 touch no layout
step, ran each of the six as `signoff run --release` (run `release-f031597`):
all six gave SIGNOFF PASS under the release bars, with `lock` and `record`
passing, every figure equal to the record of `signoff-0da8922`, and

    SIGNED OFF at f031597: 51 passed, 0 failed, 125 minutes

The table gives release 1.3's figures against release 1.2 (run
`signoff-fbce337`). The partition is the base's in both releases' columns;
"ECO'd" is the top after ECO 1.

| Figure | Release 1.2 (`signoff-fbce337`) | Release 1.3, 800 MHz (`signoff-0da8922`) | Release 1.3, 900 MHz (`signoff-0da8922`) |
|---|---|---|---|
| Spare cells, partition and top | none | 580 (0.99%) and 430 (1.40%) | same layout |
| Farthest logic cell from a spare group | none | 19.2 um partition, 20.3 um top | same layout |
| Setup at SS, partition, top (base, ECO'd), flat | +164.9, +185.5, +156.4 ps (800); +25.9, +46.5, +17.4 ps (900) | +165.3, +177.6, +177.7, +157.6 ps | +26.3, +38.6, +38.7, +18.6 ps |
| Hold at FF, partition, top (base, ECO'd), flat | +8.5, +9.2, +9.4 ps | +8.9, +9.4, +9.3, +8.5 ps | same |
| Clock skew across both levels, SS and FF | 96.6 and 66.8 ps | 55.1 and 36.0 ps, base and ECO'd | same |
| Leakage at TT, partition and top's own | 0.799 and 0.098 mW | 0.845 and 0.105 mW | same |
| Power of the workload at TT, subsystem | 159.675 (800), 179.133 mW (900) | 160.287 mW, base and ECO'd | 179.797 mW, base and ECO'd |
| Routed cells, partition, top, subsystem | 68,582, 35,707, 310,035 | 68,956, 35,211, 311,035 | same layout |
| Wire length, partition and top | 522,691 and 394,957 um | 509,496 and 400,933 um (ECO'd 401,003 um) | same layout |
| SLVT share, all | 14.47% | 18.74% | same layout |
| IR drop summed, VDD and VSS | 0.854 and 0.895% (800) | 0.882 and 0.768% | 0.990 and 0.863% |
| ECO 1: spares used, nets routed, wire added | none | 2 spares, 5 nets, 69.4 um | same layout |
| ECO 1: slack of the changed paths | none | setup +575.8 to +510.3 ps, hold +20.1 to +45.6 ps | setup +436.8 to +371.3 ps, hold +45.6 ps |

Power, leakage, energy and IR drop rest on the SRAMs' typical-only views and
are estimates. Release 1.2 (run `signoff-fbce337`), release 1.1 (run
`signoff-4bae37a`) and release 1.0 (run `signoff-05630ca`) stay described in
[runs/make_signoff_1_2.rst](runs/make_signoff_1_2.rst),
[runs/make_signoff_1_1.rst](runs/make_signoff_1_1.rst) and
[runs/make_signoff.rst](runs/make_signoff.rst).

## Targets and results

The table gives each target of the specification against the figures
measured in run `signoff-0da8922`, on the base and on the ECO'd top, at both
grades where they differ. Layout figures rest on the SRAMs' typical-only
timing views and are estimates.

| Target | Limit | 800 MHz | 900 MHz | Where |
|---|---|---|---|---|
| Whole sign-off, base | SIGNOFF PASS at each level | PASS, partition 27 checks, top 28 | PASS, partition 27 checks, top 28 | `make signoff` |
| Whole sign-off, ECO'd top | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | `make signoff`, `sph_top_eco1` and `sph_top_eco1_900` |
| Release runs, six configurations | SIGNOFF PASS with `--release` | PASS, partition 29 checks, top 30, ECO'd top 31 | same | run `release-f031597`, `lock` and `record` included |
| Metal only | no cell added, removed, moved or resized | 0 added, 0 removed, 0 moved, 0 resized; 6 nets rerouted | same | `frozen` of the ECO's sign-off |
| Base identity | equal to the committed digest | equal at both levels | same | `base-digest-check` |
| Clock, partition | setup at SS, hold at FF | +165.3 ps, +8.9 ps | +26.3 ps, +8.9 ps | whole sign-off of the partition |
| Clock, top, base and ECO'd | setup at SS, hold at FF | +177.6 and +177.7 ps, +9.4 and +9.3 ps | +38.6 and +38.7 ps, +9.4 and +9.3 ps | whole sign-off of the top |
| Clock, both levels flat, base | no violation in func or shift, SS and FF; hold at least +2.0 ps | setup +157.6 ps, hold +8.5 ps | setup +18.6 ps, hold +8.5 ps | `check-flat-timing-800`, `-900`, 83,935 of 83,935 sinks timed |
| Clock, both levels flat, ECO'd | same | setup +157.6 ps, hold +8.5 ps, 83,935 sinks | setup +18.6 ps, hold +8.5 ps, 83,935 sinks | the same checks on the ECO'd top |
| Clock skew, both levels | at most 100 ps (under 90 ps asked) | 55.1 ps at SS, 36.0 ps at FF; ECO'd the same | same | `check-skew` |
| Port budgets | one set for all four placements | every group met, base and ECO'd | every group met, base and ECO'd | `report-port-budgets-800`, `-900`, specification section 12.1 |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | 99.55% | sign-off bench, run `case=workload` |
| New case `negative_rho` | fails on the base, passes after | 17 of 74 results wrong on the base RTL; passes on the patched RTL and the ECO'd netlist | same | `eco1-case-base`, `eco1-case-rtl`, the ECO's bench and gatesim |
| Ingress and egress latency | at most 5 and 12 cycles | 3 and 10 cycles, base and patched RTL | same | `check-latency` |
| Outline | 35,104 um2 partition, 168,750 um2 top | 35,104 and 168,750 um2 | same | `goals` of the sign-off runs |
| Subsystem cells | plan 312,000 routed (specification section 14) | 311,035 routed (4 x 68,956 + 35,211), spares included | same layout | `size-table` |
| Spare cells | about 1% of each level, a group within about 20 um | partition 580 (0.99%), 19.2 um; top 430 (1.40%), 20.3 um | same layout | `spare-report` |
| SLVT share | at most 35% of cells | 18.83% partition, 18.00% top, 18.74% overall | same layout | `check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.338%, 0.544%, 0.882% summed (VDD), base and ECO'd | 0.380%, 0.610%, 0.990% summed (VDD), base and ECO'd | whole sign-off runs and `check-ir-sum-800`, `-900` |
| Coverage | 90% of lines and branches | 99.47% lines, 98.69% branches (top); 99.33%, 98.29% (partition) | same | whole sign-off runs |
| Mutants caught | at least 85% (control 70%) | 28 of 30 at each level; control 17 of 20 (top), 20 of 20 (partition) | same | whole sign-off runs |
| Scan shift, reset | every chain shifts; no unknown control output | 2 partition and 8 top chains, base and ECO'd; passed | same | `check-scan-shift`, `check-reset-x` |
| Pin order | the router's order on the south edge | 416 pins as in the order and the pin table, base and ECO'd | same layout | `top-pins-check`, `check-pin-order` |

The figures against release 1.2 that the change asked for are in the table
under "Release 1.3" above and in
[runs/make_signoff_1_3.rst](runs/make_signoff_1_3.rst).

## Closed and open

Closed in release 1.3:

* Spare cells stand in the base layers of both levels, named `spare_`, fixed
  and held, inputs tied, outputs open, the flip-flops clocked by the tree and
  stitched into their chains; every own check takes them as they stand.
* The skew across both levels fell from 96.6 to 55.1 ps at SS, at its cause:
  the SRAMs' own clock buffers.
* ECO 1 is made in metal only on that base with two spares, proved equal to
  the patched RTL, and signed off at both grades with `frozen` passing and
  every own check on the ECO'd top passing.
* The base's placed components equal their committed digest, and the check
  fails on a moved, resized or flipped cell (`make check-selftest`).
* The sixth net that the ECO's sign-off counts as rerouted is `_16093_`, a
  neighbour whose jog the router moved by one track at the same length. The
  stage's report now compares whole wires and lists it
  ([runs/eco1.rst](runs/eco1.rst), section 4).
* `signoff run --release` passes for all six configurations (run
  `release-f031597`), with the `lock` check run and passed in the clone.

Open:

* The top's spare share is 1.40% against about 1%, because its logic stands
  in a 53.6 um trunk and a foot strip, where 37 squares are needed to keep
  every cell within reach. Its farthest logic cell, a clock delay buffer
  placed after the groups, lies 20.3 um from a group.
* At 900 MHz the partition's setup margin is +26.3 ps and flat +18.6 ps.
  `res_valid` and `scan_out` keep their release 1.2 port-budget notes.
* As before: the same seven mutants survive (top 21, 25, 96, 98, 100;
  partition 14, 24), each argued in [tb/README.rst](tb/README.rst); DRC runs
  on the sign-off command's sample of windows; the SRAMs are black boxes in
  the GDS; both SPEF corners are one extraction; the pin order has not been
  compared with the router's own layout.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off databases, the
base partition and the top after ECO 1, whose manifest names the ECO and the
base's digest: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, and a stand-alone
SDC for each speed grade (800 and 900 MHz) and each of the `func` and `shift`
modes of each level, with a manifest of file, level, view, corner, grade,
commit, run and checksum. Each SDC is read alone with its
netlist and SPEF, without the sign-off command's install, and must show no
unmatched object and no unconstrained endpoint. The port budgets stand in the
specification, section 12.1, and the pin order in
[constraints/sph_top.pins](constraints/sph_top.pins) and
[constraints/sph_top_pin_table.csv](constraints/sph_top_pin_table.csv). The
hand-off of run `signoff-0da8922`'s layouts wrote the 24 files and the
manifest, and all eight stand-alone SDCs passed their check; the hand-off of
run `release-f031597`'s build gave the same, and `make handoff-sdc-selftest`
gave the expected verdict in all 8 runs. The
integration notes ([doc/integration.rst](doc/integration.rst)) describe the
views, abutment, power, clock entry, reset, scan and what the chip scheduler
must obey.

## RTL freeze

The RTL was frozen at commit 616b106. From there on an RTL change needs a
reason from a report, a review or a failing test. The one change since, commit
fbce337, arms the assertions later after reset and is not synthesized, so the
netlists are those of the frozen RTL. ECO 1 leaves `rtl/` as it is: its change
is the patch in `eco/`, applied to a copy. The outlines derived from the
frozen netlists are given in the Retezat-SPH Specification, section 10: the
partition at 196.992 x 178.2 um (52.5% at floorplan), the top at 450 x 375 um
(1.2:1) with a plain channel of 5.4 um between the partition rows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, reads the six sign-off configurations
(`signoff validate`), runs the sign-off function checks (lock, design,
bench, mutants, coverage) at both levels, the partition's flow through global
placement, the equivalence check of that netlist against the RTL, the early
sign-off of both levels, the floorplan check and both pin-order checks, and
ends with a line `N passed, N failed`. On a clean clone of commit 2c0a732,
with an empty home folder, it passed all 12 steps in 11 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, checks the
base against its digest, builds ECO 1 on it, and runs the whole sign-off of
six configurations (the partition and the top at 800 and 900 MHz, and the
ECO'd top at both) and every own check, on the base and again on the ECO'd
top and the patched RTL. It prints one verdict line a step, one line for each grade, and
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
| `make eco1-source`, `eco1-cases-check`, `eco1-case-base`, `eco1-case-rtl`, `eco1-synth` | ECO 1's patched copy, the locked cases remade by its model, the new case on base and patched RTL, and its synthesis |
| `make eco1-route`, `eco1-gds`, `eco1-equiv`, `top-eco1-signoff`, `top-eco1-900-signoff` | ECO 1 on the routed top, its GDS, its proof against the patched RTL, and its sign-off |
| `make spare-report`, `base-digest-check`, `base-digest` | spare share and reach of both levels; the base against its digest, or the digest written anew |
| `make handoff` | the hand-off folder and its manifest |
| `make check-selftest`, `handoff-sdc-selftest` | every own check on its bad and good inputs |
| `make size-table` | the cell counts of the specification, section 14 |
| `make part-route-picture`, `top-route-picture`, `part-spares-picture`, `top-eco1-picture` | the committed layout pictures |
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
| `eco/` | ECO 1's patch of RTL, model and tests, and the make file that applies it to a copy |
| `constraints/` | SDC of both levels, the generated pin order and pin table |
| `flow/` | floorplan, grid, placement, clock, routing and hand-off scripts |
| `tools/` | tool command lines, the synthesis script and their versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and reports |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | run table, run records and layout pictures |
