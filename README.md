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
[runs/sph_top_eco1.png](runs/sph_top_eco1.png), ECO 2 on the partition,
with the 82 spares it used and the nets it routed again, in
[runs/sph_part_eco2.png](runs/sph_part_eco2.png), and ECO 3 with its 81
spares in [runs/sph_part_eco3.png](runs/sph_part_eco3.png).

## Release 1.5

Release 1.5 is the commit that carries this README. It makes ECO 3, a
functional change of the partition's combiner, in metal only on the
partition after ECO 2, on its one master, so that all four instances take
it. The top keeps ECO 1's layout, not one wire changed.

**ECO 3.** In the density pass a1 is now W itself (specification, section
5.6). The base and the designs after ECO 1 and ECO 2 formed a1 as the product
of W and one, which saturates a W with the all-ones exponent to MAXF, so the
neighbour count N of such a kernel was wrong while rho was right. Only a
kernel coefficient of 2^128 or more gives such a W. The RTL, model test and
case change is a third patch in [eco/](eco/README.rst), applied after ECO 1's
and ECO 2's to a third copy under `build/eco3/source`; `rtl/`, the model, the
tests and the earlier copies stay as they are. The new case `exponent_255`
fails on the base and ECO 2 RTL, at FOLD 4, 2 and 3, on its one result (N
0x4D7FFF for 0x4DA222) and passes on the patched RTL and on the ECO'd
netlists. The layout change is the stage
[flow/sph_part/eco3.tcl](flow/sph_part/eco3.tcl) on the partition's routed
database after ECO 2 ([runs/eco3.rst](runs/eco3.rst)). It moves each a1
register bit's data pin from the product to a select of pass ? product : W
built from 81 spares, relays W through two inverters where a select lies over
80 um from W's register, and routes only the 146 nets it touched. The ECO'd
netlist is proved equal to the patched RTL, and its abstract equals the
base's byte for byte. Four configurations carry it,
[signoff/sph_part_eco3.toml](signoff/sph_part_eco3.toml),
[signoff/sph_part_eco3_900.toml](signoff/sph_part_eco3_900.toml),
[signoff/sph_top_eco3.toml](signoff/sph_top_eco3.toml) and
[signoff/sph_top_eco3_900.toml](signoff/sph_top_eco3_900.toml), with the
locked limits of ECO 2, a `[frozen]` table on the base's routed DEF and goals
of no cell added, removed, moved or resized.

**Port budgets.** `scan_out` drives a top `scan_out` pin, which carries the
router's 500 ps output budget in the `func` mode and lies up to 177 ps of the
top's wiring from a partition, so the shared budget of 623 ps at 900 MHz
could not hold in any placement. `scan_out` now has a budget of its own,
750 ps at both grades, at sign-off, as `res_valid` has (specification, section
12.1). The flow keeps the shared budget, with which the frozen layout was
closed. The port budget report now fails on a group over its budget or on a
negative slack, and its self-test shows both.

**Size.** The subsystem's 311,035 routed cells miss the requirements'
estimate of about 122,000 (27,000 a partition, 14,000 the spine) by 2.55
times. The miss stands in [signoff/pending](signoff/pending) with its cause,
and the specification, section 14.1, gives the count of each part. No logic
is cut or added to reach a size.

**Documents.** The specification, interface and integration notes state the
all-ones exponent that operators returning an operand keep, the ignored bits
of a configuration record, `egr_side` in reset, when `ing_ready` falls, the
ingress bound after a configuration change, a batch of 32,808 cycles, the
pair-rate window, a stopped clock, reset after a shift, and the port budgets
of both grades.

Its run is one `make signoff` on a fresh clone of commit dc65e40 with an empty
build folder and `SIGNOFF_FLAGS=--record` (run `signoff-dc65e40`,
[runs/make_signoff_1_5.rst](runs/make_signoff_1_5.rst)), which rebuilt the
base of both levels, ECO 1's layout, ECO 2 and ECO 3, and ran eight
configurations, every own check on the base and again on the ECO'd design,
and ECO 3's function steps. It ended

    800 MHz: NOT SIGNED OFF at dc65e40: 55 passed, 2 failed
    900 MHz: NOT SIGNED OFF at dc65e40: 57 passed, 1 failed
    NOT SIGNED OFF at dc65e40: 66 passed, 3 failed, 162 minutes

The three failed steps were the two ECO'd tops' sign-offs and the 800 MHz IR
sum that reads one of them. The machine ran out of memory while two top
sign-offs ran with two own checks beside them, and the kernel killed the
first top's sign-off command and a timer of the second's routing check. The
three steps were run again on the same build with nothing beside them, and
all three passed: `sph_top_eco3` and `sph_top_eco3_900` SIGNOFF PASS with 30
checks each, and the IR sum at 0.882% on VDD. The other 66 steps passed in
the run: the base partition and top and the ECO'd partition at both grades
gave SIGNOFF PASS, and every own check passed on the base and on the ECO'd
design. No step failed on the design, but no single run has passed all 69,
so release 1.5 rests on the run and the steps run again
([runs/make_signoff_1_5.rst](runs/make_signoff_1_5.rst), section 2). `make
signoff` now runs one own check at a time beside the tops.

The table gives release 1.5's figures against release 1.4 (run
`release-d0261ce`). "ECO'd" is the design after ECO 3: the partition after
ECO 2 and ECO 3 and the top after ECO 1 beside it.

| Figure | Release 1.4 (`release-d0261ce`) | Release 1.5, 800 MHz (`signoff-dc65e40`) | Release 1.5, 900 MHz (`signoff-dc65e40`) |
|---|---|---|---|
| Whole sign-off | base and design after ECO 2 PASS | base and design after ECO 3 PASS, the ECO'd tops in steps run again | same |
| Metal only, partition | 0 cells added, removed, moved or resized | the same after ECO 3 | same layout |
| Partition's abstract | equal to the base's | equal to the base's, byte for byte | same layout |
| ECO 3: spares, nets, wire added | none | 81 spares in 16 groups (417 of 580 left), 146 nets edited and 4 neighbours, 5,680.4 um | same layout |
| ECO 3: paths into a1, router's setup at SS | +870.8 ps | +504.9 ps | +365.9 ps (+731.8 before) |
| ECO 3: paths through the nets it reads, router's setup at SS | +166.2 ps | +157.7 ps | +18.7 ps (+27.2 before) |
| Setup at SS, partition, top, flat | +165.3, +177.7, +157.4 ps (800); +26.3, +38.7, +18.4 ps (900) | +162.8, +177.7, +157.4 ps | +23.8, +38.7, +18.4 ps |
| Hold at FF, partition, top, flat | +8.9, +9.3, +8.5 ps | +8.9, +9.3, +8.5 ps | same |
| Clock skew across both levels, SS and FF | 55.8 and 36.3 ps | 55.8 and 36.4 ps | same |
| Power of the workload at TT, partition and subsystem | 38.623, 160.294 mW (800); 43.324, 179.804 mW (900) | 38.638, 160.35 mW | 43.341, 179.87 mW |
| Wire length, partition | 513,935 um | 519,610 um | same layout |
| `scan_out` outside the partition, worst placement | 677.0 ps over 623 ps (900 MHz) | 676.0 of its 750 ps | same |
| New case `exponent_255` | none | fails on the base and ECO 2 RTL, passes on the patched RTL and the ECO'd netlists | same |

Power, leakage and IR drop rest on the SRAMs' typical-only views and are
estimates. Release 1.4 (runs `eco2-record` and `release-d0261ce`), release
1.3 (runs `signoff-0da8922` and `release-f031597`), release 1.2 (run
`signoff-fbce337`), release 1.1 (run `signoff-4bae37a`) and release 1.0 (run
`signoff-05630ca`) stay described in
[runs/make_signoff_1_4.rst](runs/make_signoff_1_4.rst),
[runs/make_signoff_1_3.rst](runs/make_signoff_1_3.rst),
[runs/make_signoff_1_2.rst](runs/make_signoff_1_2.rst),
[runs/make_signoff_1_1.rst](runs/make_signoff_1_1.rst) and
[runs/make_signoff.rst](runs/make_signoff.rst).

## Targets and results

The table gives each target of the specification against the figures of
release 1.5, on the design after ECO 3 and, where they differ, on the base,
at both grades where they differ. All come from run `signoff-dc65e40`.
Layout figures rest on the SRAMs' typical-only timing views and are
estimates.

| Target | Limit | 800 MHz | 900 MHz | Where |
|---|---|---|---|---|
| Whole sign-off, ECO'd design | SIGNOFF PASS | PASS, partition 29 checks, top 30 checks | PASS, partition 29 checks, top 30 checks | `sph_part_eco3`, `sph_top_eco3` and their `_900` configurations |
| Whole sign-off, base | SIGNOFF PASS at each level | PASS, partition 28 checks, top 29 | same | `sph_part`, `sph_top` and their `_900` configurations |
| Metal only, partition | no cell added, removed, moved or resized | 0, 0, 0, 0 against the base, after ECO 2 and ECO 3 | same layout | `frozen` and goals of `sph_part_eco3` |
| Metal only, top | not one wire of the top after ECO 1 changed | 0, 0, 0, 0; parasitics equal to ECO 1's | same layout | `frozen` of `sph_top_eco3`, `eco3-top-layout` |
| Partition's abstract | equal to the base's | outline, 465 pins and 12 obstructions equal | same layout | `eco3-part-lef-check`, failing on a moved pin in `eco3-part-lef-selftest` |
| Base identity | equal to the committed digest | equal at both levels | same | `base-digest-check` |
| Equivalence of the ECO | proved before sign-off | equivalent to the third copy's RTL | same | `eco3-part-equiv`, sign-off's `equiv` |
| New case `exponent_255` | fails before the change, passes after | fails on the base and ECO 2 RTL at FOLD 4, 2 and 3 on its one result; passes on the patched RTL and the ECO'd netlists | same | `eco3-case-base`, `-eco2`, `-rtl`, `eco3-fold-base`, `-rtl`, `eco3-case-netlist` |
| Clock, partition | setup at SS, hold at FF | +162.8 ps, +8.9 ps (base +165.3, +8.9) | +23.8 ps, +8.9 ps (base +26.3, +8.9) | whole sign-off of the partition |
| Clock, top | setup at SS, hold at FF | +177.7 ps, +9.3 ps (base +177.7, +9.4) | +38.7 ps, +9.3 ps (base +38.6, +9.4) | whole sign-off of the top |
| Clock, both levels flat, ECO'd | no violation in func or shift, SS and FF; hold at least +2.0 ps | setup +157.4 ps, hold +8.5 ps | setup +18.4 ps, hold +8.5 ps | `eco3.check-flat-timing-800`, `-900`, 83,935 of 83,935 sinks timed |
| Clock skew, both levels | at most 100 ps (under 90 ps asked) | 55.8 ps at SS, 36.4 ps at FF (base 55.1, 36.0) | same | `check-skew` |
| Port budgets | one set for all four placements | every group within its budget, base and ECO'd; `scan_out` 676.0 ps of its 750 ps, `res_valid` 615.7 of 750 | same times, every group within its budget | `report-port-budgets-800`, `-900`, specification section 12.1 |
| Pair rate, workload | at least 98% of 4/FOLD | 99.55% | 99.55% | sign-off bench, run `case=workload` |
| Ingress and egress latency | at most 5 and 12 cycles | 3 and 10 cycles, base and patched RTL | same | `check-latency` |
| Outline | 35,104 um2 partition, 168,750 um2 top | 35,104 and 168,750 um2 | same | `goals` of the sign-off runs |
| Subsystem cells | about 122,000 (27,000 a partition, 14,000 the spine), estimates | missed: 311,035 routed (4 x 68,956 + 35,211), 2.55 times the estimate, since the estimate left out most registers, the sequencer's test unit, the buffers and the equation of state | same layout | `size-table`, `signoff/pending` |
| Spare cells | about 1% of each level, a group within about 20 um | partition 580 (0.99%), 417 free after ECO 2 and ECO 3; top 430 (1.40%), 428 free | same layout | `spare-report`, the ECO reports |
| SLVT share | at most 35% of cells | 18.83% partition, 18.00% top, 18.74% overall | same layout | `check-vt-mix` |
| Static IR drop | 1% partition, 2% top, 3% summed | 0.338%, 0.544%, 0.882% summed (VDD) | 0.380%, 0.610%, 0.990% summed (VDD) | whole sign-off runs and `check-ir-sum-800`, `-900` |
| Coverage | 90% of lines and branches | 99.33% lines, 98.51% branches (partition); top 99.48% lines, 98.86% branches | same | whole sign-off runs of the ECO'd design |
| Mutants caught | at least 85% (control 70%) | 28 of 30 at each level; control 20 of 20 (partition), 17 of 20 (top) | same | whole sign-off runs |
| Scan shift, reset | every chain shifts; no unknown control output | 2 partition and 8 top chains, base and ECO'd; passed | same | `check-scan-shift`, `check-reset-x` |
| Pin order | the router's order on the south edge | 416 pins as in the order and the pin table | same layout | `top-pins-check`, `check-pin-order` |

## Closed and open

Closed in release 1.5:

* ECO 3 is made in metal only in the partition after ECO 2, on its one
  master, with 81 of its spares, and routes only the nets it touched. It is
  proved equal to the patched RTL, its abstract equals the base's, and the
  partition and the top after ECO 1 beside it pass the whole sign-off at both
  grades with `frozen` passing and no cell added, removed, moved or resized.
* The new case `exponent_255` fails on the base and ECO 2 RTL at FOLD 4, 2
  and 3 and passes after the change, on the RTL and on the ECO'd netlists.
  The model already gave a1 = to32(W); a model test and a model mutant now
  pin it.
* `scan_out` has a port budget of its own, 750 ps at both grades, which holds
  in all four placements, and the port budget report fails on a group over
  its budget or a negative slack.
* The subsystem's size stands as a miss against the requirements' estimate,
  in the pending list, the specification and this README.
* The documents state the ten points that a reader had to guess or that were
  false.

Open:

* The subsystem holds 311,035 routed cells against the estimate of about
  122,000, 2.55 times it (specification, section 14.1, and
  [signoff/pending](signoff/pending)).
* ECO 3's selects load W's registers, which also feed the multiplier's
  operand select, so the partition's worst setup path at 900 MHz, from W's
  bit 3 into the product register, fell from +26.3 to +23.8 ps.
  The flat check's worst path at 900 MHz stays ECO 2's, +18.4 ps. ECO 2 and ECO 3 together have used 163 of the partition's 580
  spares; 417 are free, but few NAND2, OAI21, NOR2 and AOI21 cells remain
  near the combiner's output registers, so one select stands 104.4 um from
  its registers on average ([runs/eco3.rst](runs/eco3.rst), section 4).
* The changed paths of ECO 2 keep +11.9 ps of the router's setup at
  900 MHz, and its exponent flag's buffer stands 66.4 um from its driver
  ([runs/eco2.rst](runs/eco2.rst), section 10).
* A flat-core group converges only in part under ECO 2's fallback (six of
  eight particles in `clump`), and a coincident clump is still released
  unconverged, at h0/16, as the specification states.
* No single `make signoff` run has passed every step: run `signoff-dc65e40`
  lost the ECO'd tops' sign-offs to memory, and they passed when run again
  on its build. The schedule with one own check beside the tops has not yet
  run in full.
* The ECO stages' retry after a pin-access failure has not been exercised.
* The ECO 1 and ECO 2 configurations keep their make targets and are
  validated in `make ci`, but were not signed off again in this release;
  release 1.3's and 1.4's runs stand for them.
* Run `signoff-dc65e40` recorded the figures of release 1.5 (`--record`); no
  run under `--release` followed, so the release bars were not applied to it.
* `exponent_255` has one result, on `sw`; no W with the all-ones exponent
  reaches `nw`, `se` or `ne` in a case. It took the place of the plain run of
  `barrier`, whose traffic runs only with ingress gaps and egress stalls now.
* The top's spare share is 1.40% against about 1%, because its logic stands
  in a 53.6 um trunk and a foot strip. Its farthest logic cell lies 20.3 um
  from a group.
* As before: the same seven mutants survive (top 21, 25, 96, 98, 100;
  partition 14, 24), each argued in [tb/README.rst](tb/README.rst); DRC runs
  on the sign-off command's sample of windows; the SRAMs are black boxes in
  the GDS; both SPEF corners are one extraction; the pin order has not been
  compared with the router's own layout.

## Hand-off

`make handoff` builds `build/handoff/` from the signed-off databases: the
partition after ECO 3 and the top after ECO 1 beside it, whose manifest names
ECO 2 and ECO 3 for the partition's files, ECO 1 for the top's and the base's
digest. It holds GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and
FF, and a stand-alone SDC for each speed grade (800 and 900 MHz) and each of
the `func` and `shift` modes of each level, with a manifest of file, level,
view, corner, grade, commit, eco, run and checksum. Each SDC is read alone
with its netlist and SPEF, without the sign-off command's install, and must
show no unmatched object and no unconstrained endpoint.
`HANDOFF_TOP_FROM=eco2` hands off release 1.4 into `build/handoff_eco2/`, and
`eco1` release 1.3 into `build/handoff_eco1/`. The port budgets stand in the
specification, section 12.1, and the pin order in
[constraints/sph_top.pins](constraints/sph_top.pins) and
[constraints/sph_top_pin_table.csv](constraints/sph_top_pin_table.csv).
The hand-off of run `signoff-dc65e40`'s build, at commit a9a4396, wrote the
24 files and the manifest, which names ECO 2 and ECO 3 for the partition's
files, and all eight stand-alone SDCs passed their check. The integration notes
([doc/integration.rst](doc/integration.rst)) describe the views, abutment,
power, clock entry, reset, scan, the ECO procedures and what the chip
scheduler must obey.

## RTL freeze

The RTL was frozen at commit 616b106. From there on an RTL change needs a
reason from a report, a review or a failing test. The one change since, commit
fbce337, arms the assertions later after reset and is not synthesized, so the
netlists are those of the frozen RTL. ECO 1, ECO 2 and ECO 3 leave `rtl/` as
it is: each change is a patch in `eco/`, applied to a copy. The outlines
derived from the frozen netlists are given in the Retezat-SPH Specification,
section 10: the partition at 196.992 x 178.2 um (52.5% at floorplan), the top
at 450 x 375 um (1.2:1) with a plain channel of 5.4 um between the partition
rows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the model tests, reads the fourteen sign-off configurations
(`signoff validate`), runs the sign-off function checks (lock, design,
bench, mutants, coverage) at both levels, the partition's flow through global
placement, the equivalence check of that netlist against the RTL, the early
sign-off of both levels, the floorplan check and both pin-order checks, and
ends with a line `N passed, N failed`. On a clean clone of commit a9a4396, with an empty home folder, it passed
all 12 steps in about 15 minutes.

`make signoff` needs, beside the installed tools, make, patch, perl and
pytest. On a Debian host one command installs them:

    apt-get install -y make patch perl python3-pytest

It stops at its start, naming what is missing, when one of them or one of
the tools is not found. It rebuilds both levels from a clean checkout to GDS,
checks the base against its digest, builds ECO 1's layout on the base top,
ECO 2 on the base partition and ECO 3 on the partition after ECO 2, and runs
the whole sign-off of eight configurations (the base partition and top, and
the partition and top after ECO 3, each at 800 and 900 MHz) and every own
check, on the base and again on the ECO'd design and the third copy's RTL,
with ECO 3's function steps. The ECO 1 and ECO 2 configurations are
validated, not signed off, since the design after ECO 3 holds both changes.
It prints one verdict line a step, one line for each grade, and ends with
`SIGNED OFF` or `NOT SIGNED OFF`. The schedule and the steps of each grade
are given in the integration notes, section 3. Thread counts are pinned
(`THREADS` = 4), so a second run repeats the first.

Other targets:

| Target | What it builds |
|---|---|
| `make part-synth`, `part-place`, `part-cts`, `part-route`, `part-gds` | the partition, stage by stage, in `build/sph_part/` |
| `make part-views` | the routed partition's LEF, one Liberty view per corner and its mean clock latency |
| `make top-synth`, `top-place`, `top-cts`, `top-route`, `top-gds` | the top level in `build/flowtop/`, on the partition's views and GDS |
| `make part-signoff`, `top-signoff`, `part-900-signoff`, `top-900-signoff` | the whole sign-off of one level at 800 or 900 MHz, in `build/signoff/` |
| `make check-flat-timing`, `check-skew`, `check-vt-mix`, `check-scan-shift`, `check-ir-sum`, `check-reset-x`, `check-latency`, `check-pin-order` | the project's own checks; flat timing and the IR sum run at both grades (`check-flat-timing-900` for one) |
| `make report-worst-paths`, `report-port-budgets`, `report-path-classes`, `report-scan-hold` | the ten worst endpoints of each level and flat, the slack of each port group in all four placements (failing on a group over its budget), the failing setup paths by unit and class, and the hold paths into every scan cell by place in the clock tree; all but the last at both grades (`report-port-budgets-900` for one) |
| `make eco1-source`, `eco1-cases-check`, `eco1-case-base`, `eco1-case-rtl`, `eco1-synth` | ECO 1's patched copy, the locked cases remade by its model, the new case on base and patched RTL, and its synthesis |
| `make eco1-route`, `eco1-gds`, `eco1-equiv`, `top-eco1-signoff`, `top-eco1-900-signoff` | ECO 1 on the routed top, its GDS, its proof against the patched RTL, and its sign-off |
| `make eco2-source`, `eco2-cases-check`, `eco2-model-test`, `eco2-case-base`, `eco2-case-eco1`, `eco2-case-rtl`, `eco2-edge-base`, `eco2-edge-rtl`, `eco2-case-netlist` | ECO 2's second copy, the locked cases remade by its model, `clump` and the copy's `edge` on base, ECO 1 and patched RTL, and the new cases on the ECO'd netlists |
| `make eco2-part-route`, `eco2-part-synth`, `eco2-part-equiv`, `eco2-part-views`, `eco2-part-gds`, `eco2-part-lef-check`, `eco2-part-lef-selftest` | ECO 2 on the routed partition, the patched partition's synthesis and the proof against it, the ECO'd views and GDS, and the abstract against the base's |
| `make eco2-top-layout`, `eco2-top-synth`, `eco2-top-gds`, `part-eco2-signoff`, `top-eco2-signoff` and their `-900` | the top after ECO 1 beside the partition after ECO 2, and the whole sign-off of that design |
| `make eco3-source`, `eco3-cases-check`, `eco3-model-test`, `eco3-model-mutants`, `eco3-case-base`, `eco3-case-eco2`, `eco3-case-rtl`, `eco3-fold-base`, `eco3-fold-rtl`, `eco3-partition-bench`, `eco3-case-netlist` | ECO 3's third copy, the locked cases remade by its model, its model tests and mutants, `exponent_255` on base, ECO 2 and patched RTL, at FOLD 2 and 3, in the partition bench and on the ECO'd netlists |
| `make eco3-part-route`, `eco3-part-synth`, `eco3-part-equiv`, `eco3-part-views`, `eco3-part-gds`, `eco3-part-lef-check`, `eco3-part-lef-selftest` | ECO 3 on the partition after ECO 2, the patched partition's synthesis and the proof against it, the ECO'd views and GDS, and the abstract against the base's |
| `make eco3-top-layout`, `eco3-top-synth`, `eco3-top-gds` | the top after ECO 1 extracted beside the partition after ECO 3, its synthesis on the copy, and its GDS merged with the ECO'd partition's |
| `make part-eco3-signoff`, `part-eco3-900-signoff`, `top-eco3-signoff`, `top-eco3-900-signoff` | the whole sign-off of the design after ECO 3 |
| `make signoff-needs` | the start check of `make signoff` alone |
| `make spare-report`, `base-digest-check`, `base-digest` | spare share and reach of both levels; the base against its digest, or the digest written anew |
| `make handoff` | the hand-off folder and its manifest |
| `make check-selftest`, `handoff-sdc-selftest` | every own check on its bad and good inputs |
| `make size-table` | the cell counts of the specification, section 14 |
| `make part-route-picture`, `top-route-picture`, `part-spares-picture`, `top-eco1-picture`, `part-eco2-picture`, `part-eco3-picture` | the committed layout pictures |
| `make model-test` | the reference model's tests |
| `tests/bench/run.sh` | every testbench run, outside sign-off |
| `python3 model/gen_cases.py` | the testbench cases in `tests/cases/` |

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`). Every stage is rebuilt when the content of its inputs changes.
A stage's stamp is taken when make reads the make files, so a stage that
reads another stage's output is built in a make call of its own, as
`make signoff` does.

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
| `eco/` | the patches of ECO 1 to ECO 3 to RTL, model and tests, and the make files that apply them to copies |
| `constraints/` | SDC of both levels, the generated pin order and pin table |
| `flow/` | floorplan, grid, placement, clock, routing and hand-off scripts |
| `tools/` | tool command lines, the synthesis script and their versions |
| `signoff/` | sign-off configuration and locked limits |
| `scripts/` | the project's own checks and reports |
| `doc/` | specification, interface, design review, integration notes, checks |
| `runs/` | run table, run records and layout pictures |
