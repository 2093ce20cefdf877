# =============================================================================
# eco.mk
# ECO 1: patched copy, cases, benches and synthesis
# =============================================================================

ECO1_BUILD   := build/eco1
ECO1_SOURCE  := $(ECO1_BUILD)/source
ECO1_PATCH   ?= eco/eco1.patch
ECO1_FLOWTOP := $(ECO1_BUILD)/flowtop
ECO1_CASE    ?= negative_rho

# The copy's spine RTL, the same files that the base top's synthesis reads
ECO1_TOP_RTL := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(TOP_RTL))

# Stamps are taken only when an ECO 1 target is asked for, so other targets
# read no more files than before.
ifneq ($(filter eco1-% $(ECO1_BUILD)/%,$(MAKECMDGOALS)),)
ECO1_INPUTS := $(sort $(shell find rtl model tests tb -type f ! -path '*/__pycache__/*'))
$(call stamp,$(ECO1_BUILD)/source.inputs,$(ECO1_INPUTS) design.json $(ECO1_PATCH) eco/design.py)
$(call stamp,$(ECO1_BUILD)/synth.inputs,$(TOP_SDC) $(TOP_PART_LIB) $(SYNTH_SCRIPT) tools/tools.mk \
    $(call setting,$(ECO1_TOP_RTL) $(TOP_PART_LIB)))
endif

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The patch is tried first, so a copy is never left half patched. An offset or
# fuzz stops the build as well, because the patch was made on these sources.
$(ECO1_BUILD)/source.done: $(ECO1_BUILD)/source.inputs
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl model tests tb design.json $(ECO1_SOURCE)/
	find $(ECO1_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	patch -d $(ECO1_SOURCE) -p1 --dry-run --batch --fuzz=0 < $(ECO1_PATCH) > $(ECO1_BUILD)/patch.log \
	    || { cat $(ECO1_BUILD)/patch.log; echo "$(ECO1_PATCH) does not apply"; exit 1; }
	! grep -E -i 'offset|fuzz|fail|reject|ignor|skip' $(ECO1_BUILD)/patch.log \
	    || { echo "$(ECO1_PATCH) does not apply cleanly"; exit 1; }
	patch -d $(ECO1_SOURCE) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(ECO1_PATCH)

	rm -rf $(ECO1_SOURCE)/tests/cases
	python3 $(ECO1_SOURCE)/model/gen_cases.py > $(ECO1_BUILD)/gen_cases.log
	python3 eco/design.py $(ECO1_SOURCE)
	flow/common/stamp.sh $(ECO1_BUILD)/source.sum $$(find $(ECO1_SOURCE) -type f ! -path '*/__pycache__/*' | sort)
	flow/common/stamp.sh $(ECO1_BUILD)/top_rtl.sum $(ECO1_TOP_RTL)
	touch $@

$(ECO1_BUILD)/source.sum $(ECO1_BUILD)/top_rtl.sum: $(ECO1_BUILD)/source.done ;

# -----------------------------------------------------------------------------
# Cases and model
# -----------------------------------------------------------------------------

# Every locked case, remade by the patched generator, must equal its locked
# files byte for byte; the cases' README may gain only the new case.
ECO1_GENERATOR ?= $(ECO1_SOURCE)/model/gen_cases.py

eco1-cases-check: $(ECO1_BUILD)/source.sum
	python3 eco/check_cases.py --generator $(ECO1_GENERATOR) --out $(ECO1_BUILD)/cases_check \
	    | tee $(ECO1_BUILD)/cases_check.txt

eco1-model-test: $(ECO1_BUILD)/source.sum
	cd $(ECO1_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/model

# -----------------------------------------------------------------------------
# New case in the simulator
# -----------------------------------------------------------------------------

# Both runs use the copy's bench script, which runs from the copy and so finds
# the new case by its name.
ECO1_BASE_RTL ?= rtl
eco1_bench = BENCH_RTL=$(abspath $(1)) BENCH_BUILD=$(abspath $(2)) $(ECO1_SOURCE)/tests/bench/run.sh case=$(ECO1_CASE)

eco1-case-rtl: $(ECO1_BUILD)/source.sum
	$(call eco1_bench,$(ECO1_SOURCE)/rtl,$(ECO1_BUILD)/bench_rtl)

# The base RTL must fail the new case on result contents alone. The run goes
# on past the first error, which would otherwise stop the simulation, so that
# every mismatch is counted.
eco1-case-base: $(ECO1_BUILD)/source.sum
	BENCH_EXTRA=+verilator+error+limit+1000 $(call eco1_bench,$(ECO1_BASE_RTL),$(ECO1_BUILD)/bench_base) || true
	eco/expect_mismatch.sh $(ECO1_BUILD)/bench_base/logs/case=$(ECO1_CASE).log \
	    $(ECO1_SOURCE)/tests/cases/$(ECO1_CASE)/expected.hex

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The base top's recipe on the copy's RTL. The partition's view is checked
# here and not made, since the partition's build is not this file's.
$(ECO1_FLOWTOP)/1_synth.v: $(ECO1_BUILD)/top_rtl.sum $(ECO1_BUILD)/synth.inputs
	test -f $(TOP_PART_LIB) || { echo "no partition view $(TOP_PART_LIB)"; exit 1; }
	mkdir -p $(ECO1_FLOWTOP)/synth
	$(call synthesize,sph_top,$(ECO1_FLOWTOP)/synth,$(ECO1_TOP_RTL),$(TOP_SDC),$(TOP_PART_LIB))
	cp $(ECO1_FLOWTOP)/synth/synth.v $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco1-source eco1-cases-check eco1-model-test eco1-case-rtl eco1-case-base eco1-synth

eco1-source: $(ECO1_BUILD)/source.sum
eco1-synth:  $(ECO1_FLOWTOP)/1_synth.v
