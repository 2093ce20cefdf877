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
[runs/sph_part_spares.png](runs/sph_part_spares.png), ECO 1 on the top in
[runs/sph_top_eco1.png](runs/sph_top_eco1.png), and ECO 2 on the partition,
with the 82 spares it used and the nets it routed again, in
[runs/sph_part_eco2.png](runs/sph_part_eco2.png).

## Release 1.4

Release 1.4 is the commit that carries this README. It makes ECO 2, a
functional change of the partition's sequencer, in metal only on the base
layers of release 1.3, on the partition's one master, so that all four
instances take it. The top keeps ECO 1's layout, not one wire changed.

**ECO 2.** Where N is zero or the slope D is not negative, the
smoothing-length update now doubles h only when N is zero or the sign of err
is set, and halves it otherwise (specification, section 5.8). The base
doubled h whatever the count, which moved a group above the target further
from it. A flat-core group above the target now converges in part (six of
eight particles in the new case); a coincident clump still reaches the repeat
limit, now at h0/16. The RTL, model and test change is a second patch in
[eco/](eco/README.rst), applied after ECO 1's to a second copy under
`build/eco2/source`, which holds the partition's design file too; `rtl/`, the
model, the tests and ECO 1's copy stay as release 1.3 has them. The new case
`clump` runs in place of `negative_rho` and holds its traffic, and the copy
runs its own `edge`, whose one changed result the cases check accepts alone.
The layout change is the stage [flow/sph_part/eco.tcl](flow/sph_part/eco.tcl)
on the base partition's routed database ([runs/eco2.rst](runs/eco2.rst)). It
finds the next-h register `u_test.h_next` and the nets of its select by
simulating the register's cone, changes each bit's 2h where it enters the
select to keep ? 2h : h/2 with 82 of the partition's spares, never on the
compares, and routes only the 154 nets it touched. The ECO'd netlist is
proved equal to the patched RTL, and its abstract equals the base's. The
partition's views and GDS are written again from it, the top after ECO 1 is
extracted and merged beside them in `build/eco2/flowtop`, and `make
handoff` ships both, its manifest naming ECO 1 on the top and ECO 2 on the
partition.

Four configurations carry the release:
[signoff/sph_part_eco2.toml](signoff/sph_part_eco2.toml),
[signoff/sph_part_eco2_900.toml](signoff/sph_part_eco2_900.toml),
[signoff/sph_top_eco2.toml](signoff/sph_top_eco2.toml) and
[signoff/sph_top_eco2_900.toml](signoff/sph_top_eco2_900.toml), with the
limits of the level and grade they change, the second copy's design, a
`[frozen]` table on the base's routed DEF and goals of no cell added,
removed, moved or resized. Their figures were first recorded in run
`eco2-record` (section "Sign-off" of [runs/eco2.rst](runs/eco2.rst)).

**Found in the review of release 1.3.** The SLVT share rose from 14.47% to
18.74% in the partition's setup repair after global routing, which sped up
the whole partition for six ends of one multiplier window; the cause, the
cells and a way to recover 12.9 to 14.2% in a later base are in
[runs/make_signoff_1_3.rst](runs/make_signoff_1_3.rst), section 6. The base
is left as it is. `make signoff` now stops at its start when a tool or
pytest is missing (section "Building and testing").

Its release run is one `make signoff` on a fresh clone of commit d0261ce
with an empty build folder and `SIGNOFF_FLAGS=--release` (run
`release-d0261ce`, [runs/make_signoff_1_4.rst](runs/make_signoff_1_4.rst)),
which rebuilt the base of both levels, ECO 1's layout and ECO 2, and ran all
eight configurations as `signoff run --release`, every own check on the base
and again on the ECO'd design. It ended

    800 MHz: SIGNED OFF at d0261ce: 55 passed, 0 failed
    900 MHz: SIGNED OFF at d0261ce: 56 passed, 0 failed
    SIGNED OFF at d0261ce: 67 passed, 0 failed, 154 minutes

All eight gave SIGNOFF PASS under the release bars, with `lock` and `record`
passing: `sph_part` and `sph_part_900` (29 checks each), `sph_top` and
`sph_top_900` (30 each), `sph_part_eco2` and `sph_part_eco2_900` (30 each,
`frozen` among them) and `sph_top_eco2` and `sph_top_eco2_900` (31 each). The
ECO 1 configurations were validated but not signed off again. Every figure
equalled run `eco2-record`, and ECO 2's DEF and netlist were rebuilt byte for
byte.

The table gives release 1.4's figures against release 1.3 (run
`release-f031597`). "ECO'd" is the design after ECO 2: the partition after
ECO 2 and the top after ECO 1 beside it. The figures of release 1.4 come
from run `eco2-record` and were repeated by run `release-d0261ce`.

| Figure | Release 1.3 (`release-f031597`) | Release 1.4, 800 MHz (`eco2-record`) | Release 1.4, 900 MHz (`eco2-record`) |
|---|---|---|---|
| Whole sign-off | six configurations PASS | partition and top after ECO 2 PASS, 29 and 30 checks (30 and 31 under `--release`) | same |
| Metal only, partition | no change | 0 cells added, removed, moved or resized; 156 nets rerouted | same layout |
| Partition's abstract | base | equal to the base's, byte for byte | same layout |
| ECO 2: spares, nets, wire added | none | 82 of 580 spares in 20 groups, 154 nets edited and 2 neighbours, 4,442.4 um | same layout |
| ECO 2: changed paths, router's setup at SS | +190.3 ps | +150.9 ps | +11.9 ps (+51.3 before) |
| ECO 2: changed paths, hold at FF | +18.6 ps | +29.2 ps | +29.2 ps |
| Setup at SS, partition, top, flat | +165.3, +177.7, +157.6 ps (800); +26.3, +38.7, +18.6 ps (900) | +165.3, +177.7, +157.4 ps | +26.3, +38.7, +18.4 ps |
| Hold at FF, partition, top, flat | +8.9, +9.3, +8.5 ps | +8.9, +9.3, +8.5 ps | same |
| Clock skew across both levels, SS and FF | 55.1 and 36.0 ps | 55.8 and 36.3 ps | same |
| Power of the workload at TT, partition and subsystem | 38.622, 160.287 mW (800); 179.797 mW (900) | 38.623, 160.294 mW | 43.324, 179.804 mW |
| Wire length, partition | 509,496 um | 513,935 um | same layout |
| SLVT share, all | 18.74% | 18.74% | same layout |
| IR drop summed, VDD and VSS | 0.882 and 0.768% (800); 0.990 and 0.863% (900) | 0.882 and 0.768% | 0.990 and 0.863% |
| New case `clump` | none | fails on the base and ECO 1 RTL, passes on the patched RTL and the ECO'd netlists | same |

Power, leakage and IR drop rest on the SRAMs' typical-only views and are
estimates. Release 1.3 (runs `signoff-0da8922` and `release-f031597`),
release 1.2 (run `signoff-fbce337`), release 1.1 (run `signoff-4bae37a`) and
release 1.0 (run `signoff-05630ca`) stay described in
[runs/make_signoff_1_3.rst](runs/make_signoff_1_3.rst),
[runs/make_signoff_1_2.rst](runs/make_signoff_1_2.rst),
[runs/make_signoff_1_1.rst](runs/make_signoff_1_1.rst) and
[runs/make_signoff.rst](runs/make_signoff.rst).

## Targets and results

The table gives each target of the specification against the figures of
release 1.4, on the design after ECO 2 and, where they differ, on the base,
at both grades where they differ. The whole sign-offs and own checks of the
ECO'd design come from run `eco2-record`, and those of the base from run
`release-f031597`; run `release-d0261ce` repeated all of them. Layout figures
rest on the SRAMs' typical-only timing views and are estimates.

| Target | Limit | 800 MHz | 900 MHz | Where |
|---|---|---|---|---|
| Whole sign-off, ECO'd design | SIGNOFF PASS | PASS, partition 29 checks, top 30 | PASS, partition 29 checks, top 30 | `sph_part_eco2`, `sph_top_eco2` and their `_900` configurations |
| Whole sign-off, base | SIGNOFF PASS at each level | PASS, partition 29 checks, top 30 | same | `sph_part`, `sph_top` and their `_900` configurations |
| Metal only, partition | no cell added, removed, moved or resized | 0, 0, 0, 0; 156 nets rerouted | same | `frozen` of `sph_part_eco2` |
| Metal only, top | not one wire of the top after ECO 1 changed | 0, 0, 0, 0; ECO 1's 6 nets rerouted; parasitics equal to ECO 1's | same | `frozen` of `sph_top_eco2`, `eco2-top-layout` |
| Partition's abstract | equal to the base's | outline, 465 pins and 12 obstructions equal | same | `eco2-part-lef-check`, failing on a moved pin in `eco2-part-lef-selftest` |
| Base identity | equal to the committed digest | equal at both levels | same | `base-digest-check` |
| Equivalence of the ECO | proved before sign-off | equivalent to the patched RTL | same | `eco2-part-equiv`, sign-off's `equiv` |
| Clock, partition | setup at SS, hold at FF | +165.3 ps, +8.9 ps | +26.3 ps, +8.9 ps | whole sign-off of the partition, base and ECO'd alike |
| Clock, top | setup at SS, hold at FF | +177.7 ps, +9.3 ps (base +177.6, +9.4) | +38.7 ps, +9.3 ps (base +38.6, +9.4) | whole sign-off of the top |
| Clock, both levels flat, ECO'd | no violation in func or shift, SS and FF; hold at least +2.0 ps | setup +157.4 ps, hold +8.5 ps | setup +18.4 ps, hold +8.5 ps | `check-flat-timing-800`, `-900` on the ECO'd partition, 83,935 of 83,935 sinks timed |
| Clock skew, both levels | at most 100 ps (under 90 ps asked) | 55.8 ps at SS, 36.3 ps at FF (base 55.1, 36.0) | same | `check-skew` |
| Port budgets | one set for all four placements | every group met, base and ECO'd | every group met; `scan_out` of nw and ne as in release 1.2 | `report-port-budgets-800`, `-900`, specification section 12.1 |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | 99.55% | sign-off bench, run `case=workload` |
| New case `clump` | fails on the base and ECO 1, passes after | 53 and 36 of 110 results wrong on the base and ECO 1 RTL; passes on the patched RTL and the ECO'd netlists | same | `eco2-case-base`, `-eco1`, `-rtl`, `eco2-case-netlist`, sign-off bench and gatesim |
| Copy's `edge` | fails on one result on the base | se batch 4 index 1 alone; passes on the patched RTL | same | `eco2-edge-base`, `eco2-edge-rtl`, `eco2-cases-check` |
| Ingress and egress latency | at most 5 and 12 cycles | 3 and 10 cycles, base and patched RTL | same | `check-latency` |
| Outline | 35,104 um2 partition, 168,750 um2 top | 35,104 and 168,750 um2 | same | `goals` of the sign-off runs |
| Subsystem cells | plan 312,000 routed (specification section 14) | 311,035 routed (4 x 68,956 + 35,211), spares included | same layout | `size-table` |
| Spare cells | about 1% of each level, a group within about 20 um | partition 580 (0.99%), 498 free after ECO 2; top 430 (1.40%), 428 free | same layout | `spare-report`, the ECO reports |
| SLVT share | at most 35% of cells | 18.83% partition, 18.00% top, 18.74% overall | same layout | `check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.338%, 0.544%, 0.882% summed (VDD) | 0.380%, 0.610%, 0.990% summed (VDD) | whole sign-off runs and `check-ir-sum-800`, `-900` |
| Coverage | 90% of lines and branches | 99.47% lines, 98.86% branches (top); 99.33%, 98.51% (partition) | same | whole sign-off runs of the ECO'd design |
| Mutants caught | at least 85% (control 70%) | 28 of 30 at each level; control 17 of 20 (top), 20 of 20 (partition) | same | whole sign-off runs |
| Scan shift, reset | every chain shifts; no unknown control output | 2 partition and 8 top chains, base and ECO'd; passed | same | `check-scan-shift`, `check-reset-x` |
| Pin order | the router's order on the south edge | 416 pins as in the order and the pin table | same layout | `top-pins-check`, `check-pin-order` |

## Closed and open

Closed in release 1.4:

* ECO 2 is made in metal only in the partition, on its one master, with 82
  of its spares, and routes only the nets it touched. It is proved equal to
  the patched RTL, its abstract equals the base's, and the partition and the
  top after ECO 1 beside it pass the whole sign-off at both grades with
  `frozen` passing and no cell added, removed, moved or resized.
* ECO 2 lives in a second patch and a second copy, which holds the
  partition's design file; ECO 1's copy, `rtl/`, the model and the tests
  stay as release 1.3 has them. The locked cases are remade byte for byte
  but one result of `edge`, which the cases check accepts alone, and the
  new case `clump` runs in place of `negative_rho`.
* Every own check of the release reads the ECO'd partition's netlist,
  parasitics and views, and its log names them.
* The cause of release 1.3's SLVT rise is found and recorded, with a way to
  recover it in a later base.
* `make signoff` stops at its start when a tool or pytest is missing, and
  this README gives the command that installs them.

Open:

* The changed paths of ECO 2 keep +11.9 ps of the router's setup at
  900 MHz (+51.3 ps before), and the flat check's worst path at 900 MHz is
  now the ECO's, +18.4 ps into `u_test.h_next[12]`. The exponent flag's
  buffer stands 66.4 um from its driver ([runs/eco2.rst](runs/eco2.rst),
  section 10).
* A flat-core group converges only in part under the new fallback (six of
  eight particles in `clump`), and a coincident clump is still released
  unconverged, at h0/16, as the specification states.
* The ECO stages' retry after a pin-access failure has not been exercised,
  by ECO 1 or ECO 2.
* The ECO 1 configurations (`sph_top_eco1`, `sph_top_eco1_900`) keep their
  make targets and are validated in `make ci`, but were not signed off
  again in this release; release 1.3's runs stand for them.
* The top's spare share is 1.40% against about 1%, because its logic stands
  in a 53.6 um trunk and a foot strip, where 37 squares are needed to keep
  every cell within reach. Its farthest logic cell lies 20.3 um from a
  group.
* At 900 MHz the partition's setup margin is +26.3 ps. `res_valid` and
  `scan_out` keep their release 1.2 port-budget notes.
* As before: the same seven mutants survive (top 21, 25, 96, 98, 100;
  partition 14, 24), each argued in [tb/README.rst](tb/README.rst); DRC runs
  on the sign-off command's sample of windows; the SRAMs are black boxes in
  the GDS; both SPEF corners are one extraction; the pin order has not been
  compared with the router's own layout.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off databases: the
partition after ECO 2 and the top after ECO 1 beside it, whose manifest names
ECO 2 for the partition's files, ECO 1 for the top's and the base's digest.
It holds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, and a
stand-alone SDC for each speed grade (800 and 900 MHz) and each of the
`func` and `shift` modes of each level, with a manifest of file, level, view,
corner, grade, commit, eco, run and checksum. Each SDC is read alone with its
netlist and SPEF, without the sign-off command's install, and must show no
unmatched object and no unconstrained endpoint. `HANDOFF_TOP_FROM=eco1`
hands off release 1.3 (the top after ECO 1 beside the base partition) into
`build/handoff_eco1/`. The port budgets stand in the specification, section
12.1, and the pin order in
[constraints/sph_top.pins](constraints/sph_top.pins) and
[constraints/sph_top_pin_table.csv](constraints/sph_top_pin_table.csv).
The hand-off of run `eco2-record`'s build wrote the 24 files and the
manifest, all eight stand-alone SDCs passed their check, and `make
handoff-sdc-selftest` gave the expected verdict in all 8 runs; it was not run
on the release run's build. The integration notes
([doc/integration.rst](doc/integration.rst)) describe the views, abutment,
power, clock entry, reset, scan, the ECO procedures and what the chip
scheduler must obey.

## RTL freeze

The RTL was frozen at commit 616b106. From there on an RTL change needs a
reason from a report, a review or a failing test. The one change since, commit
fbce337, arms the assertions later after reset and is not synthesized, so the
netlists are those of the frozen RTL. ECO 1 and ECO 2 leave `rtl/` as it is:
each change is a patch in `eco/`, applied to a copy. The outlines derived from the
frozen netlists are given in the Retezat-SPH Specification, section 10: the
partition at 196.992 x 178.2 um (52.5% at floorplan), the top at 450 x 375 um
(1.2:1) with a plain channel of 5.4 um between the partition rows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, reads the ten sign-off configurations
(`signoff validate`), runs the sign-off function checks (lock, design,
bench, mutants, coverage) at both levels, the partition's flow through global
placement, the equivalence check of that netlist against the RTL, the early
sign-off of both levels, the floorplan check and both pin-order checks, and
ends with a line `N passed, N failed`. On a clean clone of commit 3776bb7,
with an empty home folder, it passed all 12 steps in 12 minutes.

`make signoff` needs, beside the installed tools, make, patch, perl and
pytest. On a Debian host one command installs them:

    apt-get install -y make patch perl python3-pytest

It stops at its start, naming what is missing, when one of them or one of
the tools is not found. It rebuilds both levels from a clean checkout to GDS,
checks the base against its digest, builds ECO 1's layout on the base top
and ECO 2 on the base partition, and runs the whole sign-off of eight
configurations (the base partition and top, and the partition and top after
ECO 2, each at 800 and 900 MHz) and every own check, on the base and again on
the ECO'd design and the second copy's RTL. It prints one verdict line a
step, one line for each grade, and ends with `SIGNED OFF` or `NOT SIGNED OFF`.
The schedule and the steps of each grade are given in the integration notes,
section 3. Thread counts are pinned (`THREADS` = 4), so a second run repeats
the first.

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
| `make eco2-source`, `eco2-cases-check`, `eco2-model-test`, `eco2-case-base`, `eco2-case-eco1`, `eco2-case-rtl`, `eco2-edge-base`, `eco2-edge-rtl`, `eco2-case-netlist` | ECO 2's second copy, the locked cases remade by its model, `clump` and the copy's `edge` on base, ECO 1 and patched RTL, and the new cases on the ECO'd netlists |
| `make eco2-part-route`, `eco2-part-synth`, `eco2-part-equiv`, `eco2-part-views`, `eco2-part-gds`, `eco2-part-lef-check`, `eco2-part-lef-selftest` | ECO 2 on the routed partition, the patched partition's synthesis and the proof against it, the ECO'd views and GDS, and the abstract against the base's |
| `make eco2-top-layout`, `eco2-top-synth`, `eco2-top-gds` | the top after ECO 1 extracted beside the ECO'd partition, its synthesis on the copy, and its GDS merged with the ECO'd partition's |
| `make part-eco2-signoff`, `part-eco2-900-signoff`, `top-eco2-signoff`, `top-eco2-900-signoff` | the whole sign-off of the ECO'd design |
| `make signoff-needs` | the start check of `make signoff` alone |
| `make spare-report`, `base-digest-check`, `base-digest` | spare share and reach of both levels; the base against its digest, or the digest written anew |
| `make handoff` | the hand-off folder and its manifest |
| `make check-selftest`, `handoff-sdc-selftest` | every own check on its bad and good inputs |
| `make size-table` | the cell counts of the specification, section 14 |
| `make part-route-picture`, `top-route-picture`, `part-spares-picture`, `top-eco1-picture`, `part-eco2-picture` | the committed layout pictures |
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
picture), Python 3 with pytest, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME` are also used. Nothing of the PDK is
copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sph_pkg` holds `FOLD` |
| `tb/` | the top testbench `sph_tb` and the SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | cases, model tests, unit, partition and spine benches, check inputs |
| `eco/` | the patches of ECO 1 and ECO 2 to RTL, model and tests, and the make files that apply them to copies |
| `constraints/` | SDC of both levels, the generated pin order and pin table |
| `flow/` | floorplan, grid, placement, clock, routing and hand-off scripts |
| `tools/` | tool command lines, the synthesis script and their versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and reports |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | run table, run records and layout pictures |
