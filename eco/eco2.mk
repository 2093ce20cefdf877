# =============================================================================
# eco2.mk
# ECO 2: second patched copy, cases, benches and function sign-off
# =============================================================================

ECO2_BUILD   := build/eco2
ECO2_SOURCE  := $(ECO2_BUILD)/source
ECO2_PATCH   ?= eco/eco2.patch
ECO2_PATCHES := eco/eco1.patch $(ECO2_PATCH)
ECO2_CASE    ?= clump

# Stamps are taken only when an ECO 2 target is asked for, so other targets
# read no more files than before.
ifneq ($(filter eco2-% $(ECO2_BUILD)/%,$(MAKECMDGOALS)),)
ECO2_INPUTS := $(sort $(shell find rtl model tests tb designs -type f ! -path '*/__pycache__/*'))
$(call stamp,$(ECO2_BUILD)/source.inputs,$(ECO2_INPUTS) design.json $(ECO2_PATCHES) eco/design.py)
endif

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# ECO 1's patch and then ECO 2's, each tried first and stopped on any
# failure, offset or fuzz, as eco.mk does. ECO 1's copy is not touched. The
# copy is made beside the last one, which it replaces only once its cases
# are made, so a patch that fails leaves the last copy as it was and other
# runs that read it lose it for a moment alone. Both design files of the
# copy then name the copy's files, and its cases that are new or differ
# from the locked ones by their paths.
$(ECO2_BUILD)/source.done: $(ECO2_BUILD)/source.inputs
	rm -rf $(ECO2_SOURCE).new
	mkdir -p $(ECO2_SOURCE).new
	cp -r rtl model tests tb design.json designs $(ECO2_SOURCE).new/
	find $(ECO2_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO2_PATCHES); do \
	    log=$(ECO2_BUILD)/patch_$$(basename $$patch .patch).log; \
	    patch -d $(ECO2_SOURCE).new -p1 --dry-run --batch --fuzz=0 < $$patch > $$log \
	        || { cat $$log; echo "$$patch does not apply"; exit 1; }; \
	    ! grep -E -i 'offset|fuzz|fail|reject|ignor|skip' $$log \
	        || { echo "$$patch does not apply cleanly"; exit 1; }; \
	    patch -d $(ECO2_SOURCE).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done

	rm -rf $(ECO2_SOURCE).new/tests/cases
	python3 $(ECO2_SOURCE).new/model/gen_cases.py > $(ECO2_BUILD)/gen_cases.log
	find $(ECO2_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	rm -rf $(ECO2_SOURCE)
	mv $(ECO2_SOURCE).new $(ECO2_SOURCE)
	python3 eco/design.py $(ECO2_SOURCE) --complete --design design.json --design designs/sph_part.json
	flow/common/stamp.sh $(ECO2_BUILD)/source.sum $$(find $(ECO2_SOURCE) -type f ! -path '*/__pycache__/*' | sort)
	touch $@

$(ECO2_BUILD)/source.sum: $(ECO2_BUILD)/source.done ;

# -----------------------------------------------------------------------------
# Cases and model
# -----------------------------------------------------------------------------

# Every locked case, remade by the patched generator, must equal its locked
# files byte for byte, except the one edge result that the fallback moves;
# the cases' README may gain only the new cases and the fallback's section.
ECO2_GENERATOR ?= $(ECO2_SOURCE)/model/gen_cases.py
ECO2_CHANGED   := edge/expected.hex:se/4/1
ECO2_SECTION   := 5. Smoothing-length fallback

eco2-cases-check: $(ECO2_BUILD)/source.sum
	python3 eco/check_cases.py --generator $(ECO2_GENERATOR) --out $(ECO2_BUILD)/cases_check \
	    --changed $(ECO2_CHANGED) --section "$(ECO2_SECTION)" | tee $(ECO2_BUILD)/cases_check.txt

eco2-model-test: $(ECO2_BUILD)/source.sum
	cd $(ECO2_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/model

# The copy's model mutants: every model test shown to fail on a broken model
eco2-model-mutants: $(ECO2_BUILD)/source.sum
	cd $(ECO2_SOURCE) && python3 model/mutation_check.py --jobs 4 \
	    --scratch $(abspath $(ECO2_BUILD)/model_mutants) | tee $(abspath $(ECO2_BUILD)/model_mutants.txt)

# -----------------------------------------------------------------------------
# Cases in the simulator
# -----------------------------------------------------------------------------

# Every run uses the copy's bench script, which runs from the copy and so
# finds the copy's cases by their names, its own edge among them.
ECO2_BASE_RTL   ?= rtl
ECO2_ECO1_RTL   ?= build/eco1/source/rtl
ECO2_ECO1_MODEL ?= build/eco1/source/model
eco2_bench = BENCH_RTL=$(abspath $(1)) BENCH_BUILD=$(abspath $(2)) $(ECO2_SOURCE)/tests/bench/run.sh case=$(3)

# A failing run goes on past the first error, so that every mismatch is
# counted, and must fail on exactly the results in which the model that
# the RTL keeps to differs from the copy's, each received as that model
# gives it: $(call eco2_failing,RTL,FOLDER,CASE,MODEL)
define eco2_failing
test -d $(1) || { echo "no RTL in $(1)"; exit 1; }
BENCH_EXTRA=+verilator+error+limit+1000 $(call eco2_bench,$(1),$(2),$(3)) || true
eco/expect_mismatch.sh $(2)/logs/case=$(3).log $(ECO2_SOURCE)/tests/cases/$(3)/expected.hex $(4)
endef

eco2-case-rtl: $(ECO2_BUILD)/source.sum
	$(call eco2_bench,$(ECO2_SOURCE)/rtl,$(ECO2_BUILD)/bench_rtl_$(ECO2_CASE),$(ECO2_CASE))

eco2-case-base: $(ECO2_BUILD)/source.sum
	$(call eco2_failing,$(ECO2_BASE_RTL),$(ECO2_BUILD)/bench_base_$(ECO2_CASE),$(ECO2_CASE),model)

# ECO 1's copy is read, never made here; eco1-source makes it.
eco2-case-eco1: $(ECO2_BUILD)/source.sum
	$(call eco2_failing,$(ECO2_ECO1_RTL),$(ECO2_BUILD)/bench_eco1_$(ECO2_CASE),$(ECO2_CASE),$(ECO2_ECO1_MODEL))

eco2-edge-rtl: $(ECO2_BUILD)/source.sum
	$(call eco2_bench,$(ECO2_SOURCE)/rtl,$(ECO2_BUILD)/bench_rtl_edge,edge)

eco2-edge-base: $(ECO2_BUILD)/source.sum
	$(call eco2_failing,$(ECO2_BASE_RTL),$(ECO2_BUILD)/bench_base_edge,edge,model)

# The partition bench of the copy on its new run and on edge
eco2-partition-bench: $(ECO2_BUILD)/source.sum
	OUT=$(abspath $(ECO2_BUILD)/partition_bench) $(ECO2_SOURCE)/tests/part/run.sh clump edge

# -----------------------------------------------------------------------------
# Function sign-off of the copy
# -----------------------------------------------------------------------------

# Design, bench, mutants and coverage of both configurations of ECO 2, which
# name the copy's design files; the layout they also name is not read.
ECO2_FUNCTION := design,bench,mutants,coverage

eco2-function-part: $(ECO2_BUILD)/source.sum
	$(SIGNOFF) run signoff/sph_part_eco2.toml --only $(ECO2_FUNCTION) -j 4 --out $(ECO2_BUILD)/try_part_function

eco2-function-top: $(ECO2_BUILD)/source.sum
	$(SIGNOFF) run signoff/sph_top_eco2.toml --only $(ECO2_FUNCTION) -j 4 --out $(ECO2_BUILD)/try_top_function

# -----------------------------------------------------------------------------
# New cases on the ECO'd netlists
# -----------------------------------------------------------------------------

# The sign-off's gate-level runs, as ECO 1's netlists were run, on the copy's
# runs of the cases that ECO 2 adds or changes. At the partition the ECO'd
# partition's synthesis and layout stand in the copy's spine RTL. At the top,
# the top after ECO 1 (its netlist, and the copy's synthesis) stands beside
# the ECO'd partition, whose netlist is given to the sign-off as the
# partition's model in place of its RTL. Each configuration is ECO 2's own with its design file cut to those
# runs. The folders and the partition netlist can be pointed elsewhere.
ECO2_NETLIST_CASES ?= clump edge
ECO2_PART_BUILD    ?= $(ECO2_BUILD)/sph_part
ECO2_PART_NETLIST  ?= $(ECO2_PART_BUILD)/final.v
ECO2_TOP_BUILD     ?= build/eco2/flowtop
ECO2_NETLIST_FLAGS ?=
ECO2_NETLIST       := $(ECO2_BUILD)/netlist

# $(call eco2_netlist_config,CONFIG,DESIGN FILE,SED) writes the cut design
# file and the configuration that names it.
define eco2_netlist_config
mkdir -p $(ECO2_NETLIST)
python3 eco/design.py --cut $(2) --runs $(ECO2_NETLIST_CASES) --out $(ECO2_NETLIST)/$(1).json
sed -e 's#^design  *= .*#design  = "$(ECO2_NETLIST)/$(1).json"#' $(3) signoff/$(1).toml > $(ECO2_NETLIST)/$(1).toml
grep -q '^design  = "$(ECO2_NETLIST)/$(1).json"' $(ECO2_NETLIST)/$(1).toml
endef

eco2-case-netlist: eco2-case-netlist-part eco2-case-netlist-top

eco2-case-netlist-part: $(ECO2_BUILD)/source.sum
	test -f $(ECO2_PART_BUILD)/1_synth.v || { echo "no partition synthesis in $(ECO2_PART_BUILD)"; exit 1; }
	$(call eco2_netlist_config,sph_part_eco2,$(ECO2_SOURCE)/designs/sph_part.json,)
	$(SIGNOFF) run $(ECO2_NETLIST)/sph_part_eco2.toml --only gatesim -j 4 \
	    -D part_build=$(ECO2_PART_BUILD) $(ECO2_NETLIST_FLAGS) --out $(ECO2_NETLIST)/part

# The partition netlist's decap, filler and tap cells, which have no pins
# and no function, are left out of the model, since no simulation model
# holds them.
ECO2_PHYSICAL := '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$'

eco2-case-netlist-top: $(ECO2_BUILD)/source.sum
	test -f $(ECO2_PART_NETLIST) || { echo "no partition netlist $(ECO2_PART_NETLIST)"; exit 1; }
	mkdir -p $(ECO2_NETLIST)
	grep -v -E $(ECO2_PHYSICAL) $(ECO2_PART_NETLIST) > $(ECO2_NETLIST)/sph_part.v
	! grep -q -E '(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7' $(ECO2_NETLIST)/sph_part.v
	$(call eco2_netlist_config,sph_top_eco2,$(ECO2_SOURCE)/design.json,\
	    -e '/^name = "sph_part"$$/a model = ["$(ECO2_NETLIST)/sph_part.v"]')
	grep -q '^model = \["$(ECO2_NETLIST)/sph_part.v"\]' $(ECO2_NETLIST)/sph_top_eco2.toml
	$(SIGNOFF) run $(ECO2_NETLIST)/sph_top_eco2.toml --only gatesim -j 4 \
	    -D top_build=$(ECO2_TOP_BUILD) $(ECO2_NETLIST_FLAGS) --out $(ECO2_NETLIST)/top

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco2-source eco2-cases-check eco2-model-test eco2-model-mutants eco2-case-rtl eco2-case-base \
        eco2-case-eco1 eco2-edge-rtl eco2-edge-base eco2-partition-bench eco2-function-part eco2-function-top \
        eco2-case-netlist eco2-case-netlist-part eco2-case-netlist-top

eco2-source: $(ECO2_BUILD)/source.sum
