# =============================================================================
# Makefile
# Retezat-SPH builds, checks and sign-off
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
-include flow/sph_top/top.mk

stamp = $(shell flow/common/stamp.sh $(1) $(2))

# =============================================================================
# Partition
# =============================================================================

PART_BUILD  := build/sph_part
PART_DESIGN := designs/sph_part.json
PART_SDC    := constraints/sph_part.sdc
PART_FLOW   := flow/sph_part
COMMON_FLOW := flow/common

# Synthesis reads the RTL that the design file lists; simulation models of
# the SRAMs stay out, so the SRAMs remain black boxes with their Liberty.
PART_FILES  ?= $(filter-out tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PART_DESIGN)"))["files"]))' 2>/dev/null))

# Layout may resize scan cells, but makes no plain flip-flop.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) DFFHQN*

export PART_OUT     := $(PART_BUILD)
export PART_SDC
export TECH_LEF RC_SCRIPT TRACKS_SCRIPT LAYOUT_DONT_USE
export CELL_LEFS    := $(CELL_LEFS)
export SRAM_LEFS    := $(SRAM_LEFS)
export SRAM_LIBS    := $(SRAM_LIBS)
export CELL_LIBS    := $(CELL_LIBS_SS)

# -----------------------------------------------------------------------------
# Stage inputs by content
# -----------------------------------------------------------------------------

# Settings enter a stamp as text, so an edit elsewhere in the make include
# restarts nothing.
setting = $(foreach word,$(1),'=$(word)')

SYNTH_SETUP := $(PART_SDC) $(SYNTH_SCRIPT) $(call setting,$(CELL_LIBS_SS) $(SRAM_LIBS) $(DONT_USE))
PART_SETUP  := $(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(COMMON_FLOW)/reports.tcl \
               $(PART_SDC) $(call setting,$(CELL_LIBS) $(CELL_LEFS) $(SRAM_LEFS) $(LAYOUT_DONT_USE))

$(call stamp,$(PART_BUILD)/synth.inputs,$(PART_FILES) $(SYNTH_SETUP))
$(call stamp,$(PART_BUILD)/floorplan.inputs,$(PART_SETUP) $(PART_FLOW)/floorplan.tcl \
    $(PART_FLOW)/pdn.tcl $(COMMON_FLOW)/scan_swap.tcl)
$(call stamp,$(PART_BUILD)/place.inputs,$(PART_SETUP) $(PART_FLOW)/place.tcl \
    $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/spares.tcl)
$(call stamp,$(PART_BUILD)/cts.inputs,$(PART_SETUP) $(PART_FLOW)/cts.tcl $(COMMON_FLOW)/scan_restitch.tcl \
    $(COMMON_FLOW)/spares.tcl $(call setting,$(CELL_LIBS_FF)))
$(call stamp,$(PART_BUILD)/route.inputs,$(PART_SETUP) $(PART_FLOW)/route.tcl \
    $(call setting,$(CELL_LIBS_FF) $(RCX_RULES)))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(PART_BUILD)/synth.done: $(PART_BUILD)/synth.inputs
	$(if $(PART_FILES),,$(error no RTL files: $(PART_DESIGN) is missing or lists none))
	mkdir -p $(PART_BUILD)/synth
	$(call synthesize,sph_part,$(PART_BUILD)/synth,$(PART_FILES),$(PART_SDC),$(SRAM_LIBS))
	cp $(PART_BUILD)/synth/synth.v $(PART_BUILD)/1_synth.v
	flow/common/stamp.sh $(PART_BUILD)/synth.sum $(PART_BUILD)/1_synth.v
	touch $@

$(PART_BUILD)/synth.sum: $(PART_BUILD)/synth.done ;

# -----------------------------------------------------------------------------
# Floorplan and global placement
# -----------------------------------------------------------------------------

$(PART_BUILD)/floorplan.done: $(PART_BUILD)/floorplan.inputs $(PART_BUILD)/synth.sum
	PART_NETLIST=$(PART_BUILD)/1_synth.v $(call layout,$(PART_FLOW)/floorplan.tcl,$(PART_BUILD)/2_floorplan.log)
	flow/common/stamp.sh $(PART_BUILD)/floorplan.sum $(PART_BUILD)/2_floorplan.def
	touch $@

$(PART_BUILD)/floorplan.sum: $(PART_BUILD)/floorplan.done ;

$(PART_BUILD)/place.done: $(PART_BUILD)/place.inputs $(PART_BUILD)/floorplan.sum
	$(call layout,$(PART_FLOW)/place.tcl,$(PART_BUILD)/3_place.log)
	flow/common/stamp.sh $(PART_BUILD)/place.sum $(PART_BUILD)/3_place.def $(PART_BUILD)/3_place.v
	touch $@

$(PART_BUILD)/place.sum: $(PART_BUILD)/place.done ;

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

$(PART_BUILD)/cts.done: $(PART_BUILD)/cts.inputs $(PART_BUILD)/place.sum
	PART_CORNERS="SS FF" CELL_LIBS_SS="$(CELL_LIBS_SS)" CELL_LIBS_FF="$(CELL_LIBS_FF)" \
	    $(call layout,$(PART_FLOW)/cts.tcl,$(PART_BUILD)/4_cts.log)
	flow/common/stamp.sh $(PART_BUILD)/cts.sum $(PART_BUILD)/4_cts.def $(PART_BUILD)/4_cts.v
	touch $@

$(PART_BUILD)/cts.sum: $(PART_BUILD)/cts.done ;

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

$(PART_BUILD)/route.done: $(PART_BUILD)/route.inputs $(PART_BUILD)/cts.sum
	PART_CORNERS="SS FF" CELL_LIBS_SS="$(CELL_LIBS_SS)" CELL_LIBS_FF="$(CELL_LIBS_FF)" \
	    RCX_RULES=$(RCX_RULES) $(call layout,$(PART_FLOW)/route.tcl,$(PART_BUILD)/5_route.log)
	flow/common/stamp.sh $(PART_BUILD)/route.sum $(PART_BUILD)/final.def $(PART_BUILD)/final.v
	touch $@

$(PART_BUILD)/route.sum: $(PART_BUILD)/route.done ;

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist
# -----------------------------------------------------------------------------

# Scan is held off and the scan outputs, which the RTL ties low, are left out.
$(PART_BUILD)/equiv.done: $(PART_BUILD)/place.sum
	$(call equivalence,sph_part,$(PART_BUILD)/equiv,$(PART_BUILD)/3_place.v,$(PART_BUILD)/synth/stages,$(PART_FILES),$(SRAM_LIBS),core_clk,scan_en=0,scan_out)
	touch $@

# -----------------------------------------------------------------------------
# Views for the top
# -----------------------------------------------------------------------------

# Each corner is written in a session of its own, from the routed partition
# (final) or the placed one (3_place, enough for the top's placement in CI).
PART_VIEW_STAGE ?= final
PART_VIEWS      := $(PART_BUILD)/abstract
PART_VIEW_FROM  := $(PART_BUILD)/$(if $(filter final,$(PART_VIEW_STAGE)),route,place).sum

# The stage enters the stamp, so views of the placed partition are replaced
# once the routed one is asked for.
$(call stamp,$(PART_BUILD)/views.inputs,$(PART_FLOW)/views.tcl $(PART_SDC) $(call setting,$(PART_VIEW_STAGE)))

define part_view
$(PART_VIEWS)/sph_part_$(1).lib: $(PART_VIEW_FROM) $(PART_BUILD)/views.inputs
	VIEW_CORNER=$(1) VIEW_STAGE=$(PART_VIEW_STAGE) VIEW_DIR=$(PART_VIEWS) CELL_LIBS="$(CELL_LIBS_$(1))" \
	    $$(call layout,$(PART_FLOW)/views.tcl,$(PART_BUILD)/views_$(1).log)
endef
$(foreach corner,SS TT FF,$(eval $(call part_view,$(corner))))

$(PART_VIEWS)/sph_part.lef: $(PART_VIEWS)/sph_part_SS.lib
	test -f $@

$(PART_VIEWS)/sph_part_SS.latency: $(PART_VIEWS)/sph_part_SS.lib
	test -f $@

# -----------------------------------------------------------------------------
# Layout stream
# -----------------------------------------------------------------------------

# The kit's SRAMs have no layout and stay black boxes, as sign-off reads them.
$(PART_BUILD)/final.gds: $(PART_BUILD)/route.sum $(PART_FLOW)/gds.py
	$(PYTHON) $(PART_FLOW)/gds.py --def $(PART_BUILD)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)) \
	    --gds $(CELL_GDS) --black-box $(SRAMS) --top sph_part --out $@ > $(PART_BUILD)/6_gds.log 2>&1 \
	    || { tail -5 $(PART_BUILD)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Early sign-off, floorplan check and picture
# -----------------------------------------------------------------------------

$(PART_BUILD)/early.done: $(PART_BUILD)/place.sum signoff/sph_part.toml
	$(SIGNOFF) run signoff/sph_part.toml -j $(SIGNOFF_JOBS) --early $(PART_BUILD)/3_place.def \
	    --out build/signoff/sph_part.early | tee $(PART_BUILD)/early.log | tail -3
	grep -q "^SIGNOFF PARTIAL" $(PART_BUILD)/early.log
	touch $@

$(PART_BUILD)/check.done: $(PART_BUILD)/place.sum scripts/check_floorplan.py $(PART_FLOW)/settings.tcl
	python3 scripts/check_floorplan.py --def $(PART_BUILD)/3_place.def \
	    --settings $(PART_FLOW)/settings.tcl --lef $(CELL_LEFS) $(SRAM_LEFS) --top-layer M6 \
	    | tee $(PART_BUILD)/check_floorplan.txt
	touch $@

$(PART_BUILD)/3_place.png: $(PART_BUILD)/place.sum $(COMMON_FLOW)/picture.tcl
	PICTURE_DEF=$(PART_BUILD)/3_place.def PICTURE_PNG=$(abspath $@) $(VIEWER) $(COMMON_FLOW)/picture.tcl \
	    > $(PART_BUILD)/picture.log 2>&1

# The routed partition is read by absolute path, so that a picture never
# starts a layout stage. The committed pictures are scaled to 800 pixels.
PICTURE_BUILD ?= build/pictures

$(PICTURE_BUILD)/sph_part_route.png: $(abspath $(PART_BUILD)/final.def) $(COMMON_FLOW)/picture.tcl
	mkdir -p $(PICTURE_BUILD)
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) $(VIEWER) $(COMMON_FLOW)/picture.tcl \
	    > $(PICTURE_BUILD)/sph_part_route.log 2>&1 || { tail -5 $(PICTURE_BUILD)/sph_part_route.log; exit 1; }

$(PICTURE_BUILD)/sph_part_spares.png: $(abspath $(PART_BUILD)/final.def) $(COMMON_FLOW)/picture.tcl
	mkdir -p $(PICTURE_BUILD)
	PICTURE_SPARES=1 PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) $(VIEWER) $(COMMON_FLOW)/picture.tcl \
	    > $(PICTURE_BUILD)/sph_part_spares.log 2>&1 || { tail -5 $(PICTURE_BUILD)/sph_part_spares.log; exit 1; }
	grep "^picture: .* spare groups marked" $(PICTURE_BUILD)/sph_part_spares.log

part-route-picture: $(PICTURE_BUILD)/sph_part_route.png
	convert $< -resize 800x -colors 64 runs/sph_part_route.png

part-spares-picture: $(PICTURE_BUILD)/sph_part_spares.png
	convert $< -resize 800x -colors 64 runs/sph_part_spares.png

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: part-route-picture part-spares-picture part-synth part-floorplan part-place part-cts part-route part-gds part-equiv part-early part-check part-picture part-views

part-synth:     $(PART_BUILD)/synth.sum
part-floorplan: $(PART_BUILD)/floorplan.sum
part-place:     $(PART_BUILD)/place.sum
part-cts:       $(PART_BUILD)/cts.sum
part-route:     $(PART_BUILD)/route.sum
part-equiv:     $(PART_BUILD)/equiv.done
part-early:     $(PART_BUILD)/early.done
part-check:     $(PART_BUILD)/check.done
part-picture:   $(PART_BUILD)/3_place.png
part-gds:       $(PART_BUILD)/final.gds
part-views:     $(foreach corner,SS TT FF,$(PART_VIEWS)/sph_part_$(corner).lib) $(PART_VIEWS)/sph_part.lef \
                $(PART_VIEWS)/sph_part_SS.latency

# =============================================================================
# Function checks of both levels
# =============================================================================

# A check that fails but stands on the pending list leaves the run open,
# which passes here.
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
SIGNOFF_JOBS    ?= $(THREADS)

.PHONY: part-function top-function

part-function top-function: %-function:
	mkdir -p build/signoff
	status=0; $(SIGNOFF) run signoff/sph_$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/sph_$*.function > build/signoff/sph_$*.function.log 2>&1 || status=$$?; \
	tail -3 build/signoff/sph_$*.function.log; \
	grep -Eq "^SIGNOFF (PARTIAL|OPEN)" build/signoff/sph_$*.function.log && [ $$status -eq 0 ]

# =============================================================================
# Speed grades
# =============================================================================

# One layout serves both grades. A step whose result depends on the period
# or on the SRAMs' power runs once a grade and names it; every other step
# runs once and counts for both.
GRADES := 800 900

# =============================================================================
# Own checks of both routed levels
# =============================================================================

# Flat timing and skew link the partition's and the top's final netlists with
# their parasitics; the summaries go to CHECK_DIR and the reports to
# REPORT_DIR. The ECO'd top is checked with its own TOP_BUILD and folders.
CHECK_DIR  ?= build/checks
REPORT_DIR ?= build/reports

# CHECK_PART_BUILD names the partition's build whose netlist, parasitics and
# views the checks read, the ECO'd partition's for ECO 2.
CHECK_PART_BUILD ?= $(PART_BUILD)

level_libs_env  = STA="$(STA)" CELL_LIBS_SS="$(CELL_LIBS_SS)" CELL_LIBS_FF="$(CELL_LIBS_FF)" SRAM_LIBS="$(SRAM_LIBS)"
level_check_env = $(level_libs_env) TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF_SS=$(TOP_BUILD)/final.spef \
                  TOP_SPEF_FF=$(TOP_BUILD)/final.spef CHECK_ROOT=$(CHECK_DIR) REPORT_ROOT=$(REPORT_DIR) \
                  PART_NETLIST=$(CHECK_PART_BUILD)/final.v PART_SPEF_SS=$(CHECK_PART_BUILD)/final_ss.spef \
                  PART_SPEF_FF=$(CHECK_PART_BUILD)/final_ff.spef PART_VIEW_SS=$(CHECK_PART_BUILD)/abstract/sph_part_SS.lib \
                  PART_VIEW_FF=$(CHECK_PART_BUILD)/abstract/sph_part_FF.lib

.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(GRADES)) check-skew check-vt-mix check-scan-shift \
        check-selftest

# Every own check on its bad and good inputs; CHECK_ONLY picks by name.
check-selftest:
	$(level_libs_env) tests/checks/selftest.sh $(CHECK_ONLY)

check-flat-timing: $(addprefix check-flat-timing-,$(GRADES))

$(addprefix check-flat-timing-,$(GRADES)): check-flat-timing-%: $(PART_BUILD)/route.sum
	mkdir -p $(CHECK_DIR)
	$(level_check_env) SPEED_GRADE=$* scripts/check_levels.sh flat_timing | tee $(CHECK_DIR)/flat_timing_$*.txt

# Clock arrival does not depend on the period, so skew runs once, with the
# constraints of the specification's grade.
check-skew: $(PART_BUILD)/route.sum
	mkdir -p $(CHECK_DIR)
	$(level_check_env) SPEED_GRADE=800 scripts/check_levels.sh skew | tee $(CHECK_DIR)/skew.txt

check-vt-mix: $(PART_BUILD)/route.sum
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_vt_mix.py --part $(CHECK_PART_BUILD)/final.def --top $(TOP_BUILD)/final.def \
	    | tee $(CHECK_DIR)/vt_mix.txt

check-scan-shift: $(PART_BUILD)/route.sum
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_scan_shift.py $(CHECK_PART_BUILD)/final.v --top sph_part --chains 2 \
	    | tee $(CHECK_DIR)/scan_shift_part.txt
	python3 scripts/check_scan_shift.py $(TOP_BUILD)/final.v --top sph_top --chains 8 \
	    --part $(CHECK_PART_BUILD)/final.v | tee $(CHECK_DIR)/scan_shift_top.txt

# Spare cells of both routed levels: share of the standard cells, and the
# farthest logic cell from its nearest group.
.PHONY: spare-report
spare-report: $(PART_BUILD)/route.sum
	mkdir -p $(CHECK_DIR)
	python3 scripts/spare_report.py --level sph_part --def $(PART_BUILD)/final.def \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) | tee $(CHECK_DIR)/spares.txt
	python3 scripts/spare_report.py --level sph_top --def $(TOP_BUILD)/final.def \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) $(TOP_PART_LEF) | tee -a $(CHECK_DIR)/spares.txt

# The base layout of both levels against the committed digest of its placed
# components; base-digest writes that digest anew after a deliberate change.
BASE_DIGEST := flow/base_components.digest
base_levels  = --level sph_part $(PART_BUILD)/final.def --level sph_top $(TOP_BUILD)/final.def

.PHONY: base-digest base-digest-check
base-digest: $(PART_BUILD)/route.sum $(TOP_BUILD)/final.odb
	python3 scripts/base_digest.py --digest $(BASE_DIGEST) $(base_levels) --write

base-digest-check: $(PART_BUILD)/route.sum
	mkdir -p $(CHECK_DIR)
	python3 scripts/base_digest.py --digest $(BASE_DIGEST) $(base_levels) --listing $(CHECK_DIR) \
	    | tee $(CHECK_DIR)/base_digest.txt

# Simulation checks of the RTL, counted in cycles; CHECK_RTL can name the
# patched copy's RTL.
CHECK_RTL ?= rtl

LATENCY_CASES    ?= basic workload barrier barrier_open edge reset
LATENCY_CASE_DIR ?= tests/cases

.PHONY: check-latency check-reset-x check-ir-sum $(addprefix check-ir-sum-,$(GRADES))

check-latency:
	mkdir -p $(CHECK_DIR)
	for case in $(LATENCY_CASES); do \
	    python3 scripts/check_latency.py --rtl $(CHECK_RTL) --case $(LATENCY_CASE_DIR)/$$case --out $(CHECK_DIR)/latency/$$case \
	        || exit 1; \
	done | tee $(CHECK_DIR)/latency.txt

check-reset-x:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_reset_x.py --rtl $(CHECK_RTL) --out $(CHECK_DIR)/reset_x | tee $(CHECK_DIR)/reset_x.txt

# The IR sum of a grade reads both levels' sign-off reports of that grade,
# since the SRAMs' power scales with the clock. IR_TOP_CONFIG names the top's
# configuration at 800 MHz.
IR_TOP_CONFIG  ?= sph_top
IR_PART_CONFIG ?= sph_part

check-ir-sum: $(addprefix check-ir-sum-,$(GRADES))

$(addprefix check-ir-sum-,$(GRADES)): check-ir-sum-%:
	mkdir -p $(CHECK_DIR)
	python3 scripts/check_ir_sum.py --grade $* \
	    --part build/signoff/$(IR_PART_CONFIG)$(if $(filter 900,$*),_900)/report.json \
	    --top build/signoff/$(IR_TOP_CONFIG)$(if $(filter 900,$*),_900)/report.json | tee $(CHECK_DIR)/ir_sum_$*.txt

# =============================================================================
# Whole sign-off of both levels at both grades
# =============================================================================

# Configuration NAME writes build/signoff/NAME/ and build/signoff/NAME.log:
# part is sph_part, part-900 is sph_part_900, and so on. Only SIGNOFF PASS
# counts here; an open run is a miss. The 900 MHz top reads the 900 MHz
# partition's report, so it runs after it.
SIGNOFF_CONFIGS   := part part-900 top top-900 top-eco1 top-eco1-900 part-eco2 part-eco2-900 top-eco2 top-eco2-900 \
                     part-eco3 part-eco3-900 top-eco3 top-eco3-900
SIGNOFF_PART_JOBS ?= 6
SIGNOFF_TOP_JOBS  ?= 8
SIGNOFF_FLAGS     ?=

signoff_config = sph_$(subst -,_,$(1))
signoff_jobs   = $(if $(filter part%,$(1)),$(SIGNOFF_PART_JOBS),$(SIGNOFF_TOP_JOBS))

.PHONY: $(addsuffix -signoff,$(SIGNOFF_CONFIGS)) signoff-validate

$(addsuffix -signoff,$(SIGNOFF_CONFIGS)): %-signoff:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(call signoff_config,$*).toml -j $(call signoff_jobs,$*) $(SIGNOFF_FLAGS) \
	    > build/signoff/$(call signoff_config,$*).log 2>&1 || true
	tail -3 build/signoff/$(call signoff_config,$*).log
	grep -q "^SIGNOFF PASS" build/signoff/$(call signoff_config,$*).log

# Reads every configuration with its limits and runs nothing.
signoff-validate:
	$(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF) validate signoff/$(call signoff_config,$(config)).toml;)

# -----------------------------------------------------------------------------
# Clean rebuild, sign-off and own checks
# -----------------------------------------------------------------------------

# Each level of the base is built once and the three copies of the sources
# are made. The base partition's sign-offs then run beside ECO 3's function
# steps and beside the layout steps in order: the base top, ECO 1's layout,
# which the top keeps, ECO 2's metal-only change of the partition, ECO 3's on
# top of it, the ECO'd partition's views and GDS, and the top's extraction,
# synthesis and GDS on them. The ECO'd partition's sign-offs run next,
# beside the runs of the new case on its netlists, and then the four tops two
# at a time beside the own checks of both designs, one at a time; the IR
# sums come last. A partition sign-off takes up to 14 GB, a top's up to
# 17 GB and an own check's timer up to 9 GB, so no more than two sign-offs
# of either level run at once, never a top beside two partitions, and one
# own check beside two tops. A failed layout step leaves every later step
# not run; any miss fails the target. The ECO 1 and ECO 2 configurations
# are validated, not signed off again, since the design after ECO 3 holds
# both changes.
SIGNOFF_RUN          := build/signoff-run
SIGNOFF_TOPS_AT_ONCE ?= 2
OWN_CHECK_JOBS       ?= 1
SIGNOFF_REPORT_JOBS  ?= 2

SIGNOFF_BUILD  := signoff-needs part-gds part-views eco1-source eco2-source eco3-source
SIGNOFF_BESIDE := part-signoff part-900-signoff eco3-layout eco3-function
SIGNOFF_THIRD  := part-eco3-signoff part-eco3-900-signoff eco3-case-netlist
SIGNOFF_TOPS   := top-signoff top-900-signoff top-eco3-signoff top-eco3-900-signoff
SIGNOFF_IR     := $(addprefix check-ir-sum-,$(GRADES))

# ECO 3: the layout steps in order, which stop at the first miss, and the
# function steps beside them
SIGNOFF_ECO3_LAYOUT   := top-gds eco1-route eco2-part-route eco3-part-route eco3-part-synth eco3-part-views \
                         eco3-part-gds eco3-top-layout eco3-top-synth eco3-top-gds
SIGNOFF_ECO3_FUNCTION := eco3-cases-check eco3-model-test eco3-case-base eco3-case-eco2 eco3-case-rtl \
                         eco3-fold-base eco3-fold-rtl eco3-model-mutants eco3-partition-bench

# Own checks that hold at both grades, and those of each grade
OWN_CHECKS_BOTH := check-skew check-vt-mix check-scan-shift check-reset-x check-latency part-check \
                   top-pins-check check-pin-order report-scan-hold size-table base-digest-check spare-report
OWN_CHECKS_800  := check-flat-timing-800 report-worst-paths-800 report-port-budgets-800
OWN_CHECKS_900  := check-flat-timing-900 report-worst-paths-900 report-port-budgets-900 report-path-classes-900
OWN_CHECKS      := $(OWN_CHECKS_BOTH) $(foreach grade,$(GRADES),$(OWN_CHECKS_$(grade)))

# The ECO'd design's own checks are the same targets on the ECO'd
# partition's netlist, parasitics and views, the top after ECO 1 and the
# third copy's RTL and cases, filed as eco3.TARGET; its proof, the abstract
# comparison and the runs of the new case on the netlists stand beside them.
ECO3_CHECK_SETTINGS := TOP_BUILD=build/eco3/flowtop CHECK_PART_BUILD=build/eco3/sph_part CHECK_DIR=build/checks/eco3 \
                       REPORT_DIR=build/reports/eco3 CHECK_RTL=build/eco3/source/rtl \
                       LATENCY_CASE_DIR=build/eco3/source/tests/cases IR_TOP_CONFIG=sph_top_eco3 \
                       IR_PART_CONFIG=sph_part_eco3
ECO3_CHECKS_BOTH    := eco3-part-equiv eco3-part-lef-check eco3-part-lef-selftest \
                       $(addprefix eco3.,check-skew check-vt-mix check-scan-shift check-reset-x check-latency)
ECO3_CHECKS_800     := $(addprefix eco3.,check-flat-timing-800 report-port-budgets-800)
ECO3_CHECKS_900     := $(addprefix eco3.,check-flat-timing-900 report-port-budgets-900)
ECO3_CHECKS         := $(ECO3_CHECKS_BOTH) $(ECO3_CHECKS_800) $(ECO3_CHECKS_900)
ECO3_IR             := $(addprefix eco3.,$(SIGNOFF_IR))

SIGNOFF_STEPS_BOTH := $(SIGNOFF_BUILD) $(OWN_CHECKS_BOTH) $(SIGNOFF_ECO3_LAYOUT) $(SIGNOFF_ECO3_FUNCTION) \
                      eco3-case-netlist $(ECO3_CHECKS_BOTH)
SIGNOFF_STEPS_800  := part-signoff top-signoff part-eco3-signoff top-eco3-signoff $(OWN_CHECKS_800) \
                      $(ECO3_CHECKS_800) check-ir-sum-800 eco3.check-ir-sum-800
SIGNOFF_STEPS_900  := part-900-signoff top-900-signoff part-eco3-900-signoff top-eco3-900-signoff \
                      $(OWN_CHECKS_900) $(ECO3_CHECKS_900) check-ir-sum-900 eco3.check-ir-sum-900
SIGNOFF_STEPS      := $(sort $(SIGNOFF_STEPS_BOTH) $(foreach grade,$(GRADES),$(SIGNOFF_STEPS_$(grade))))

signoff_results = $(addprefix $(SIGNOFF_RUN)/,$(addsuffix .result,$(1)))

# Counts of passed and failed steps among $(1), and the verdict they give
signoff_tally = passed=$$(cat $(call signoff_results,$(sort $(1))) | grep -c '^PASS' || true); \
                failed=$$(cat $(call signoff_results,$(sort $(1))) | grep -c '^FAIL' || true); \
                verdict=$$([ $$failed -eq 0 ] && echo "SIGNED OFF" || echo "NOT SIGNED OFF")

# One step: $(1) is the result's stem, $(2) the make command line.
define signoff_step
@mkdir -p $(SIGNOFF_RUN)
@start=$$(date +%s); \
if $(MAKE) --no-print-directory PART_VIEW_STAGE=final REPORT_JOBS=$(SIGNOFF_REPORT_JOBS) $(2) > $(SIGNOFF_RUN)/$(1).log 2>&1; \
then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(1) ($$(( $$(date +%s) - start )) s)" | tee $(SIGNOFF_RUN)/$(1).result; \
[ $$verdict = PASS ] || tail -15 $(SIGNOFF_RUN)/$(1).log | sed 's/^/    /'
endef

$(SIGNOFF_RUN)/eco3.%.result:
	$(call signoff_step,eco3.$*,$(ECO3_CHECK_SETTINGS) $*)

$(SIGNOFF_RUN)/%.result:
	$(call signoff_step,$*,$*)

# Steps in order, which stop at the first miss
define signoff_sequence
$(SIGNOFF_RUN)/$(1).result:
	@for step in $(2); do \
	    $$(MAKE) --no-print-directory $(SIGNOFF_RUN)/$$$$step.result; \
	    grep -q '^PASS' $(SIGNOFF_RUN)/$$$$step.result || break; \
	done
	@touch $$@
endef
$(eval $(call signoff_sequence,eco3-layout,$(SIGNOFF_ECO3_LAYOUT)))
$(eval $(call signoff_sequence,eco3-function,$(SIGNOFF_ECO3_FUNCTION)))

$(SIGNOFF_RUN)/third.result:
	@$(MAKE) --no-print-directory -j 3 -k $(call signoff_results,$(SIGNOFF_THIRD)) || true
	@touch $@

$(SIGNOFF_RUN)/top-signoffs.result:
	@$(MAKE) --no-print-directory -j $(SIGNOFF_TOPS_AT_ONCE) -k $(call signoff_results,$(SIGNOFF_TOPS)) || true
	@touch $@

$(SIGNOFF_RUN)/own-checks.result:
	@$(MAKE) --no-print-directory -j $(OWN_CHECK_JOBS) -k $(call signoff_results,$(OWN_CHECKS) $(ECO3_CHECKS)) || true
	@touch $@

# Tools and packages beside the installed flow that make signoff needs;
# README gives the command that installs them.
SIGNOFF_NEEDS := make patch perl awk sha256sum python3 $(firstword $(SYNTH)) $(firstword $(PNR)) \
                 $(firstword $(STA)) $(firstword $(EQUIV)) $(firstword $(SIGNOFF)) $(firstword $(SIM))

.PHONY: signoff-needs
signoff-needs:
	@missing=""; \
	for command in $(SIGNOFF_NEEDS); do command -v $$command > /dev/null || missing="$$missing $$command"; done; \
	python3 -c 'import pytest' 2> /dev/null || missing="$$missing pytest"; \
	[ -z "$$missing" ] || { echo "make signoff needs:$$missing"; exit 1; }; \
	echo "make signoff has every tool and package it needs"

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_RUN)
	@mkdir -p $(SIGNOFF_RUN); date -u +%s > $(SIGNOFF_RUN)/start; git rev-parse --short HEAD > $(SIGNOFF_RUN)/commit
	@for step in $(SIGNOFF_BUILD); do \
	    $(MAKE) --no-print-directory $(SIGNOFF_RUN)/$$step.result; \
	    grep -q '^PASS' $(SIGNOFF_RUN)/$$step.result || break; \
	done
	@if grep -q '^PASS' $(SIGNOFF_RUN)/part-views.result 2>/dev/null; then \
	    $(MAKE) --no-print-directory -j $(words $(SIGNOFF_BESIDE)) -k $(call signoff_results,$(SIGNOFF_BESIDE)) || true; \
	fi
	@if grep -q '^PASS' $(SIGNOFF_RUN)/eco3-top-gds.result 2>/dev/null; then \
	    $(MAKE) --no-print-directory $(SIGNOFF_RUN)/third.result; \
	    $(MAKE) --no-print-directory -j 2 -k $(call signoff_results,top-signoffs own-checks) || true; \
	    $(MAKE) --no-print-directory -k $(call signoff_results,$(SIGNOFF_IR) $(ECO3_IR)) || true; \
	fi
	@for step in $(SIGNOFF_STEPS); do \
	    [ -f $(SIGNOFF_RUN)/$$step.result ] || echo "FAIL $$step (not run)" | tee $(SIGNOFF_RUN)/$$step.result; \
	done
	@commit=$$(cat $(SIGNOFF_RUN)/commit); \
	minutes=$$(( ($$(date -u +%s) - $$(cat $(SIGNOFF_RUN)/start)) / 60 )); \
	$(foreach grade,$(GRADES),$(call signoff_tally,$(SIGNOFF_STEPS_BOTH) $(SIGNOFF_STEPS_$(grade))); \
	echo "$(grade) MHz: $$verdict at $$commit: $$passed passed, $$failed failed" | tee -a $(SIGNOFF_RUN)/verdict;) \
	$(call signoff_tally,$(SIGNOFF_STEPS)); \
	echo "$$verdict at $$commit: $$passed passed, $$failed failed, $$minutes minutes" | tee -a $(SIGNOFF_RUN)/verdict; \
	[ $$failed -eq 0 ]

# The cell counts of section 14 of the specification, named by the run that
# made the layouts; SIZE_TABLE_ARGS can add an earlier layout's folders.
SIZE_TABLE_RUN  ?= signoff-$(shell git rev-parse --short HEAD)
SIZE_TABLE_ARGS ?=

.PHONY: size-table
size-table:
	mkdir -p build/reports
	python3 scripts/size_table.py --part-run $(SIZE_TABLE_RUN) --top-run $(SIZE_TABLE_RUN) \
	    --rtl $(shell git log -1 --format=%h -- rtl) $(SIZE_TABLE_ARGS) \
	    > build/reports/size_table.txt
	sed -n '/^Subsystem/,$$p' build/reports/size_table.txt

# =============================================================================
# Model tests
# =============================================================================

.PHONY: model-test

model-test:
	python3 -m pytest -q tests/model

# =============================================================================
# Continuous integration
# =============================================================================

# Each step runs as its own make call, logs to build/ci and counts as passed
# or failed. The first group shares no build folder; the second starts once
# the partition is placed and its views are written, and the pin order is
# checked once the third has placed the top.
CI_BUILD  := build/ci
CI_JOBS   ?= 4
CI_FIRST  := model-test part-function top-function part-place signoff-validate
CI_SECOND := part-views
CI_THIRD  := part-equiv part-early part-check top-early top-pins-check
CI_FOURTH := check-pin-order

ci_results = $(addprefix $(CI_BUILD)/,$(addsuffix .result,$(1)))

# CI places the partition but does not route it, so the top is placed on the
# placed partition's views, and the pin order is checked on the placed top.
CI_SETTINGS := PART_VIEW_STAGE=3_place PIN_ORDER_DEF=$(TOP_BUILD)/3_2_place.def

$(CI_BUILD)/%.result:
	@mkdir -p $(CI_BUILD)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(CI_SETTINGS) $* > $(CI_BUILD)/$*.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $* ($$(( $$(date +%s) - start )) s)" | tee $@; \
	[ $$verdict = PASS ] || tail -15 $(CI_BUILD)/$*.log | sed 's/^/    /'

.PHONY: ci
ci:
	rm -rf $(CI_BUILD)
	-$(MAKE) --no-print-directory -j $(CI_JOBS) -k $(call ci_results,$(CI_FIRST))
	-$(MAKE) --no-print-directory -k $(call ci_results,$(CI_SECOND))
	-$(MAKE) --no-print-directory -j $(CI_JOBS) -k $(call ci_results,$(CI_THIRD))
	-$(MAKE) --no-print-directory -k $(call ci_results,$(CI_FOURTH))
	@passed=$$(cat $(CI_BUILD)/*.result | grep -c '^PASS' || true); \
	failed=$$(cat $(CI_BUILD)/*.result | grep -c '^FAIL' || true); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# =============================================================================
# Reports and hand-off
# =============================================================================

include scripts/reports.mk
-include flow/handoff/handoff.mk

# =============================================================================
# ECO 1
# =============================================================================

# The change's copy of the sources, and its layout on the base's database
-include eco/eco.mk
-include flow/sph_top/eco.mk

# =============================================================================
# ECO 2
# =============================================================================

# The second copy of the sources, and the partition's layout on the base's
# database
-include eco/eco2.mk
-include eco/eco3.mk
-include flow/sph_part/eco.mk
-include flow/sph_top/eco2.mk

# =============================================================================
# ECO 3
# =============================================================================

# The partition's layout on the database after ECO 2, and the top after
# ECO 1 beside it
-include flow/sph_part/eco3.mk
-include flow/sph_top/eco3.mk
