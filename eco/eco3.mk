# =============================================================================
# eco3.mk
# ECO 3: third patched copy, cases, benches and function sign-off
# =============================================================================

ECO3_BUILD   := build/eco3
ECO3_SOURCE  := $(ECO3_BUILD)/source
ECO3_PATCH   ?= eco/eco3.patch
ECO3_PATCHES := eco/eco1.patch eco/eco2.patch $(ECO3_PATCH)
ECO3_CASE    ?= exponent_255

# Stamps are taken only when an ECO 3 target is asked for, so other targets
# read no more files than before.
ifneq ($(filter eco3-% $(ECO3_BUILD)/%,$(MAKECMDGOALS)),)
ECO3_INPUTS := $(sort $(shell find rtl model tests tb designs -type f ! -path '*/__pycache__/*'))
$(call stamp,$(ECO3_BUILD)/source.inputs,$(ECO3_INPUTS) design.json $(ECO3_PATCHES) eco/design.py)
endif

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# The three patches in order, each tried first and stopped on any failure,
# offset or fuzz. The copies of ECO 1 and ECO 2 are not touched. As in
# eco2.mk, the copy replaces the last one only once its cases are made, and
# both of its design files then name the copy's files and, by their paths,
# its cases that are new or differ from the locked ones.
$(ECO3_BUILD)/source.done: $(ECO3_BUILD)/source.inputs
	rm -rf $(ECO3_SOURCE).new
	mkdir -p $(ECO3_SOURCE).new
	cp -r rtl model tests tb design.json designs $(ECO3_SOURCE).new/
	find $(ECO3_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO3_PATCHES); do \
	    log=$(ECO3_BUILD)/patch_$$(basename $$patch .patch).log; \
	    patch -d $(ECO3_SOURCE).new -p1 --dry-run --batch --fuzz=0 < $$patch > $$log \
	        || { cat $$log; echo "$$patch does not apply"; exit 1; }; \
	    ! grep -E -i 'offset|fuzz|fail|reject|ignor|skip' $$log \
	        || { echo "$$patch does not apply cleanly"; exit 1; }; \
	    patch -d $(ECO3_SOURCE).new -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done

	rm -rf $(ECO3_SOURCE).new/tests/cases
	python3 $(ECO3_SOURCE).new/model/gen_cases.py > $(ECO3_BUILD)/gen_cases.log
	find $(ECO3_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	rm -rf $(ECO3_SOURCE)
	mv $(ECO3_SOURCE).new $(ECO3_SOURCE)
	python3 eco/design.py $(ECO3_SOURCE) --complete --design design.json --design designs/sph_part.json
	flow/common/stamp.sh $(ECO3_BUILD)/source.sum $$(find $(ECO3_SOURCE) -type f ! -path '*/__pycache__/*' | sort)
	touch $@

$(ECO3_BUILD)/source.sum: $(ECO3_BUILD)/source.done ;

# -----------------------------------------------------------------------------
# Cases and model
# -----------------------------------------------------------------------------

# Every locked case, remade by the copy's generator, must equal its locked
# files byte for byte but for ECO 2's one edge result, and the README may
# gain only the new cases and ECO 2's section. Every case of ECO 2's copy
# must then equal the copy's, README and all, but for the new case, so ECO
# 3 moves no result. ECO 2's copy is read, never made here.
ECO3_GENERATOR  ?= $(ECO3_SOURCE)/model/gen_cases.py
ECO3_ECO2_CASES ?= build/eco2/source/tests/cases
ECO3_CHANGED    := edge/expected.hex:se/4/1
ECO3_SECTION    := 5. Smoothing-length fallback

eco3-cases-check: $(ECO3_BUILD)/source.sum
	python3 eco/check_cases.py --generator $(ECO3_GENERATOR) --out $(ECO3_BUILD)/cases_check \
	    --changed $(ECO3_CHANGED) --section "$(ECO3_SECTION)" | tee $(ECO3_BUILD)/cases_check.txt
	test -f $(ECO3_ECO2_CASES)/README.rst || { echo "no cases of ECO 2's copy in $(ECO3_ECO2_CASES)"; exit 1; }
	python3 eco/check_cases.py --generator $(ECO3_GENERATOR) --locked $(ECO3_ECO2_CASES) \
	    --out $(ECO3_BUILD)/cases_check_eco2 | tee $(ECO3_BUILD)/cases_check_eco2.txt

eco3-model-test: $(ECO3_BUILD)/source.sum
	cd $(ECO3_SOURCE) && python3 -m pytest -q -p no:cacheprovider tests/model

# The copy's model mutants: every model test shown to fail on a broken model
eco3-model-mutants: $(ECO3_BUILD)/source.sum
	cd $(ECO3_SOURCE) && python3 model/mutation_check.py --jobs 4 \
	    --scratch $(abspath $(ECO3_BUILD)/model_mutants) | tee $(abspath $(ECO3_BUILD)/model_mutants.txt)

# -----------------------------------------------------------------------------
# New case in the simulator
# -----------------------------------------------------------------------------

# Every run uses the copy's bench script, which runs from the copy and so
# finds the copy's cases by their names.
ECO3_RTL        ?= $(ECO3_SOURCE)/rtl
ECO3_BASE_RTL   ?= rtl
ECO3_BASE_MODEL ?= model
ECO3_ECO2_RTL   ?= build/eco2/source/rtl
ECO3_ECO2_MODEL ?= build/eco2/source/model
eco3_bench = BENCH_RTL=$(abspath $(1)) BENCH_BUILD=$(abspath $(2)) $(ECO3_SOURCE)/tests/bench/run.sh case=$(3)

# No model holds the fault, since every model gives a1 = to32(W). An RTL
# before ECO 3 keeps to its own model with a1 taken through the multiplier,
# as to32(mul(W, ONE)), so that model is made from a copy of its own by
# this one replacement: $(call eco3_fault_model,MODEL,FOLDER)
ECO3_FAULT_FROM := to32(FP24.mul(pj.record.m, w)), to32(w),
ECO3_FAULT_TO   := to32(FP24.mul(pj.record.m, w)), to32(FP24.mul(w, FP24.ONE)),
ECO3_REPLACE    := import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
                   sys.exit(path + " does not hold the addend a1 once") if text.count(old) != 1 else None; \
                   open(path, "w").write(text.replace(old, new))

define eco3_fault_model
test -d $(1)/sph_model || { echo "no model in $(1)"; exit 1; }
rm -rf $(2)
mkdir -p $(2)
cp -r $(1)/sph_model $(2)/
find $(2) -name __pycache__ -prune -exec rm -rf {} +
python3 -c '$(ECO3_REPLACE)' $(2)/sph_model/partition.py "$(ECO3_FAULT_FROM)" "$(ECO3_FAULT_TO)"
endef

# A failing run goes on past the first error, so that every mismatch is
# counted, and must fail on exactly the results in which the fault model
# differs from the copy's, each received as that model gives it:
# $(call eco3_failing,RTL,FOLDER,CASE,MODEL)
define eco3_failing
test -d $(1) || { echo "no RTL in $(1)"; exit 1; }
$(call eco3_fault_model,$(4),$(2)/fault_model)
BENCH_EXTRA=+verilator+error+limit+1000 $(call eco3_bench,$(1),$(2),$(3)) || true
eco/expect_mismatch.sh $(2)/logs/case=$(3).log $(ECO3_SOURCE)/tests/cases/$(3)/expected.hex $(2)/fault_model
endef

eco3-case-rtl: $(ECO3_BUILD)/source.sum
	$(call eco3_bench,$(ECO3_RTL),$(ECO3_BUILD)/bench_rtl_$(ECO3_CASE),$(ECO3_CASE))

eco3-case-base: $(ECO3_BUILD)/source.sum
	$(call eco3_failing,$(ECO3_BASE_RTL),$(ECO3_BUILD)/bench_base_$(ECO3_CASE),$(ECO3_CASE),$(ECO3_BASE_MODEL))

# ECO 2's copy is read, never made here; eco2-source makes it.
eco3-case-eco2: $(ECO3_BUILD)/source.sum
	$(call eco3_failing,$(ECO3_ECO2_RTL),$(ECO3_BUILD)/bench_eco2_$(ECO3_CASE),$(ECO3_CASE),$(ECO3_ECO2_MODEL))

# The partition bench of the copy on the new run
eco3-partition-bench: $(ECO3_BUILD)/source.sum
	OUT=$(abspath $(ECO3_BUILD)/partition_bench) $(ECO3_SOURCE)/tests/part/run.sh $(ECO3_CASE)

# -----------------------------------------------------------------------------
# New case at other folds
# -----------------------------------------------------------------------------

# The bench builds the package of the RTL it is given, so each fold runs on
# a copy of the RTL whose package sets FOLD: $(call eco3_fold_copy,RTL,FOLDER,FOLD)
ECO3_FOLDS ?= 2 3

define eco3_fold_copy
test -f $(1)/sph_pkg.sv || { echo "no RTL in $(1)"; exit 1; }
rm -rf $(2)
mkdir -p $(2)
cp $(1)/*.sv $(2)/
sed -i 's/^\(  localparam int FOLD = \)[0-9]*;/\1$(3);/' $(2)/sph_pkg.sv
test "$$(grep -c 'localparam int FOLD = $(3);' $(2)/sph_pkg.sv)" = 1 \
    || { echo "FOLD is not set to $(3) in $(2)/sph_pkg.sv"; exit 1; }
endef

ECO3_FOLD_RTL  := $(foreach fold,$(ECO3_FOLDS),eco3-fold$(fold)-rtl)
ECO3_FOLD_BASE := $(foreach fold,$(ECO3_FOLDS),eco3-fold$(fold)-base)

$(ECO3_FOLD_RTL): eco3-fold%-rtl: $(ECO3_BUILD)/source.sum
	$(call eco3_fold_copy,$(ECO3_RTL),$(ECO3_BUILD)/fold$*/rtl,$*)
	$(call eco3_bench,$(ECO3_BUILD)/fold$*/rtl,$(ECO3_BUILD)/fold$*/bench_rtl_$(ECO3_CASE),$(ECO3_CASE))

$(ECO3_FOLD_BASE): eco3-fold%-base: $(ECO3_BUILD)/source.sum
	$(call eco3_fold_copy,$(ECO3_BASE_RTL),$(ECO3_BUILD)/fold$*/base_rtl,$*)
	$(call eco3_failing,$(ECO3_BUILD)/fold$*/base_rtl,$(ECO3_BUILD)/fold$*/bench_base_$(ECO3_CASE),$(ECO3_CASE),$(ECO3_BASE_MODEL))

eco3-fold-rtl:  $(ECO3_FOLD_RTL)
eco3-fold-base: $(ECO3_FOLD_BASE)

# -----------------------------------------------------------------------------
# Function sign-off of the copy
# -----------------------------------------------------------------------------

# Both configurations of ECO 3 name the copy's design files; the layout they
# also name is not read. Each run has a folder of its own, since a run
# empties it.
ECO3_FUNCTION := lock,design,bench
ECO3_MUTANTS  := mutants,coverage

eco3-function-part: $(ECO3_BUILD)/source.sum
	$(SIGNOFF) run signoff/sph_part_eco3.toml --only $(ECO3_FUNCTION) -j 4 --out $(ECO3_BUILD)/signoff_fn_part

eco3-function-top: $(ECO3_BUILD)/source.sum
	$(SIGNOFF) run signoff/sph_top_eco3.toml --only $(ECO3_FUNCTION) -j 4 --out $(ECO3_BUILD)/signoff_fn_top

eco3-mutants-part: $(ECO3_BUILD)/source.sum
	$(SIGNOFF) run signoff/sph_part_eco3.toml --only $(ECO3_MUTANTS) -j 4 --out $(ECO3_BUILD)/signoff_mc_part

eco3-mutants-top: $(ECO3_BUILD)/source.sum
	$(SIGNOFF) run signoff/sph_top_eco3.toml --only $(ECO3_MUTANTS) -j 4 --out $(ECO3_BUILD)/signoff_mc_top

# -----------------------------------------------------------------------------
# New case on the ECO'd netlists
# -----------------------------------------------------------------------------

# The sign-off's gate-level runs of the new case, as in eco2.mk: at the
# partition its synthesis and layout after ECO 3 stand in the copy's spine
# RTL, and at the top the top after ECO 1 stands beside the partition
# netlist after ECO 3, given as the partition's model. Each configuration is
# ECO 3's own with its design file cut to those runs.
ECO3_NETLIST_CASES ?= $(ECO3_CASE)
ECO3_PART_BUILD    ?= $(ECO3_BUILD)/sph_part
ECO3_PART_NETLIST  ?= $(ECO3_PART_BUILD)/final.v
ECO3_TOP_BUILD     ?= $(ECO3_BUILD)/flowtop
ECO3_NETLIST_FLAGS ?=
ECO3_NETLIST       := $(ECO3_BUILD)/netlist

# $(call eco3_netlist_config,CONFIG,DESIGN FILE,SED)
define eco3_netlist_config
mkdir -p $(ECO3_NETLIST)
python3 eco/design.py --cut $(2) --runs $(ECO3_NETLIST_CASES) --out $(ECO3_NETLIST)/$(1).json
sed -e 's#^design  *= .*#design  = "$(ECO3_NETLIST)/$(1).json"#' $(3) signoff/$(1).toml > $(ECO3_NETLIST)/$(1).toml
grep -q '^design  = "$(ECO3_NETLIST)/$(1).json"' $(ECO3_NETLIST)/$(1).toml
endef

eco3-case-netlist: eco3-case-netlist-part eco3-case-netlist-top

eco3-case-netlist-part: $(ECO3_BUILD)/source.sum
	test -f $(ECO3_PART_BUILD)/1_synth.v || { echo "no partition synthesis in $(ECO3_PART_BUILD)"; exit 1; }
	test -f $(ECO3_PART_NETLIST) || { echo "no partition netlist $(ECO3_PART_NETLIST)"; exit 1; }
	$(call eco3_netlist_config,sph_part_eco3,$(ECO3_SOURCE)/designs/sph_part.json,)
	$(SIGNOFF) run $(ECO3_NETLIST)/sph_part_eco3.toml --only gatesim -j 4 \
	    -D part_build=$(ECO3_PART_BUILD) $(ECO3_NETLIST_FLAGS) --out $(ECO3_NETLIST)/part

# Decap, filler and tap cells have no pins and no simulation model, so they
# are left out of the partition's model.
ECO3_PHYSICAL := '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$$'

eco3-case-netlist-top: $(ECO3_BUILD)/source.sum
	test -f $(ECO3_PART_NETLIST) || { echo "no partition netlist $(ECO3_PART_NETLIST)"; exit 1; }
	test -f $(ECO3_TOP_BUILD)/1_synth.v || { echo "no top synthesis in $(ECO3_TOP_BUILD)"; exit 1; }
	mkdir -p $(ECO3_NETLIST)
	grep -v -E $(ECO3_PHYSICAL) $(ECO3_PART_NETLIST) > $(ECO3_NETLIST)/sph_part.v
	! grep -q -E '(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7' $(ECO3_NETLIST)/sph_part.v
	$(call eco3_netlist_config,sph_top_eco3,$(ECO3_SOURCE)/design.json,\
	    -e '/^name = "sph_part"$$/a model = ["$(ECO3_NETLIST)/sph_part.v"]')
	grep -q '^model = \["$(ECO3_NETLIST)/sph_part.v"\]' $(ECO3_NETLIST)/sph_top_eco3.toml
	$(SIGNOFF) run $(ECO3_NETLIST)/sph_top_eco3.toml --only gatesim -j 4 \
	    -D top_build=$(ECO3_TOP_BUILD) $(ECO3_NETLIST_FLAGS) --out $(ECO3_NETLIST)/top

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco3-source eco3-cases-check eco3-model-test eco3-model-mutants eco3-case-rtl eco3-case-base \
        eco3-case-eco2 eco3-partition-bench eco3-fold-rtl eco3-fold-base $(ECO3_FOLD_RTL) $(ECO3_FOLD_BASE) \
        eco3-function-part eco3-function-top eco3-mutants-part eco3-mutants-top \
        eco3-case-netlist eco3-case-netlist-part eco3-case-netlist-top

eco3-source: $(ECO3_BUILD)/source.sum
