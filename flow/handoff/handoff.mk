# =============================================================================
# handoff.mk
# Hand-off views of both routed levels
# =============================================================================

# Release 1.5 ships: the top after ECO 1 beside the partition after ECO 3.
# HANDOFF_TOP_FROM=eco2 hands off release 1.4, the same top beside the
# partition after ECO 2, eco1 release 1.3, the top after ECO 1 beside the
# base partition, and base the base top. Each has folders of its own, which
# leave the release's hand-off as it stands.
HANDOFF_TOP_FROM        ?= eco3
HANDOFF_TOP_BUILD_eco3  := build/eco3/flowtop
ECO1_FLOWTOP            ?= build/eco1/flowtop
HANDOFF_TOP_BUILD_eco2  := build/eco2/flowtop
HANDOFF_TOP_BUILD_eco1  := $(ECO1_FLOWTOP)
HANDOFF_TOP_BUILD_base  := $(TOP_BUILD)
HANDOFF_PART_BUILD_eco3 := build/eco3/sph_part
HANDOFF_PART_BUILD_eco2 := build/eco2/sph_part
HANDOFF_PART_BUILD_eco1 := $(PART_BUILD)
HANDOFF_PART_BUILD_base := $(PART_BUILD)
HANDOFF_ECO_eco3        := ECO 1 on the top and ECO 2 and ECO 3 on the partition, metal-only changes on the base of release 1.3
HANDOFF_ECO_eco2        := ECO 1 on the top and ECO 2 on the partition, metal-only changes on the base of release 1.3
HANDOFF_ECO_eco1        := ECO 1, metal-only change of the top on the base of release 1.3
HANDOFF_ECO_base        := none, the base top of release 1.3
HANDOFF_TOP_ECO_eco3    := ECO 1
HANDOFF_TOP_ECO_eco2    := ECO 1
HANDOFF_TOP_ECO_eco1    := ECO 1
HANDOFF_TOP_ECO_base    := none
HANDOFF_PART_ECO_eco3   := ECO 2 and ECO 3
HANDOFF_PART_ECO_eco2   := ECO 2
HANDOFF_PART_ECO_eco1   := none
HANDOFF_PART_ECO_base   := none
HANDOFF_FOLDER_eco3     := build/handoff
HANDOFF_FOLDER_eco2     := build/handoff_eco2
HANDOFF_FOLDER_eco1     := build/handoff_eco1
HANDOFF_FOLDER_base     := build/handoff_base
HANDOFF_TOP_BUILD       := $(HANDOFF_TOP_BUILD_$(HANDOFF_TOP_FROM))
HANDOFF_PART_BUILD      := $(HANDOFF_PART_BUILD_$(HANDOFF_TOP_FROM))
HANDOFF_DIGEST          := flow/base_components.digest

HANDOFF      := $(HANDOFF_FOLDER_$(HANDOFF_TOP_FROM))
HANDOFF_WORK := $(HANDOFF)_work
HANDOFF_FLOW := flow/handoff
HANDOFF_PART := $(HANDOFF_WORK)/sph_part
HANDOFF_TOP  := $(HANDOFF_WORK)/sph_top

# The work folder's stamp names the routed builds it was written from. The
# files of a former pair can be newer than the routed data of the next, so
# a new pair writes every view and copy again.
HANDOFF_SOURCES := $(HANDOFF_WORK)/sources.inputs

# The Makefile stamps the partition's views by stage while it is read, and a
# stamp of another stage makes the next build write the views and the top
# again. A hand-off therefore runs only at the routed stage.
ifneq ($(filter handoff handoff-%,$(MAKECMDGOALS)),)
ifneq ($(PART_VIEW_STAGE),final)
$(error handoff: PART_VIEW_STAGE is $(PART_VIEW_STAGE), not final; run make once with final to restore the views stamp)
endif
ifeq ($(HANDOFF_TOP_BUILD),)
$(error handoff: HANDOFF_TOP_FROM is $(HANDOFF_TOP_FROM), not eco3, eco2, eco1 or base)
endif
$(call stamp,$(HANDOFF_SOURCES),$(call setting,$(HANDOFF_PART_BUILD) $(HANDOFF_TOP_BUILD)))
endif

# Routed data are named by absolute path, so make never reaches the rules
# that rebuild them. A hand-off only reads both levels.
part_routed = $(abspath $(HANDOFF_PART_BUILD)/$(1))
top_routed  = $(abspath $(HANDOFF_TOP_BUILD)/$(1))

# =============================================================================
# Partition views
# =============================================================================

# Each corner is written in a session of its own from the routed database
# and its parasitics, by the partition's own views script, which reads them
# from PART_OUT.
$(HANDOFF_PART)/sph_part_%.lib: $(call part_routed,final.odb) $(call part_routed,final_ss.spef) \
        $(PART_FLOW)/views.tcl $(PART_SDC) $(HANDOFF_SOURCES) | $(HANDOFF_WORK)/base_digest.txt
	mkdir -p $(HANDOFF_PART)
	PART_OUT=$(HANDOFF_PART_BUILD) VIEW_CORNER=$* VIEW_STAGE=final VIEW_DIR=$(HANDOFF_PART) \
	    CELL_LIBS="$(CELL_LIBS_$*)" $(call layout,$(PART_FLOW)/views.tcl,$(HANDOFF_PART)/views_$*.log)

$(HANDOFF_PART)/sph_part.lef: $(HANDOFF_PART)/sph_part_SS.lib
	test -f $@

# =============================================================================
# Top views
# =============================================================================

$(HANDOFF_TOP)/sph_top_%.lib: $(HANDOFF_PART)/sph_part_%.lib $(call top_routed,final.odb) \
        $(call top_routed,final.spef) $(HANDOFF_FLOW)/top_views.tcl $(TOP_SDC) $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_TOP)
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_TOP) CELL_LIBS="$(CELL_LIBS_$*)" PART_LIB=$(HANDOFF_PART)/sph_part_$*.lib \
	    TOP_DB=$(HANDOFF_TOP_BUILD)/final.odb TOP_SDC=$(TOP_SDC) TOP_SPEF=$(HANDOFF_TOP_BUILD)/final.spef \
	    $(call layout,$(HANDOFF_FLOW)/top_views.tcl,$(HANDOFF_TOP)/views_$*.log)

$(HANDOFF_TOP)/sph_top.lef: $(HANDOFF_TOP)/sph_top_SS.lib
	test -f $@

# =============================================================================
# Hand-off folder
# =============================================================================

HANDOFF_CORNERS := SS TT FF

# The top's extraction serves SS and FF, since the kit has one set of
# extraction rules.
$(HANDOFF)/sph_part.gds:      $(call part_routed,final.gds)
$(HANDOFF)/sph_part.v:        $(call part_routed,final.v)
$(HANDOFF)/sph_part_SS.spef:  $(call part_routed,final_ss.spef)
$(HANDOFF)/sph_part_FF.spef:  $(call part_routed,final_ff.spef)
$(HANDOFF)/sph_part.lef:      $(HANDOFF_PART)/sph_part.lef
$(HANDOFF)/sph_top.gds:       $(call top_routed,final.gds)
$(HANDOFF)/sph_top.v:         $(call top_routed,final.v)
$(HANDOFF)/sph_top_SS.spef:   $(call top_routed,final.spef)
$(HANDOFF)/sph_top_FF.spef:   $(call top_routed,final.spef)
$(HANDOFF)/sph_top.lef:       $(HANDOFF_TOP)/sph_top.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/sph_part_$(corner).lib: $(HANDOFF_PART)/sph_part_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/sph_top_$(corner).lib: $(HANDOFF_TOP)/sph_top_$(corner).lib))

HANDOFF_COPIES := $(addprefix $(HANDOFF)/,sph_part.gds sph_part.v sph_part_SS.spef sph_part_FF.spef sph_part.lef \
                    sph_top.gds sph_top.v sph_top_SS.spef sph_top_FF.spef sph_top.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),sph_part_$(corner).lib sph_top_$(corner).lib))

# The stamp is named after the rule with the recipe, so that the routed
# file stays the first prerequisite.
$(HANDOFF_COPIES): | $(HANDOFF_WORK)/base_digest.txt
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF_COPIES): $(HANDOFF_SOURCES)

# =============================================================================
# Stand-alone SDC
# =============================================================================

# One SDC for each level, speed grade and mode, named LEVEL_GRADE_MODE (for
# example sph_top_900_func.sdc).
HANDOFF_LEVELS := sph_part sph_top
HANDOFF_GRADES := $(GRADES)
HANDOFF_MODES  := func shift
HANDOFF_STEMS  := $(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),\
                    $(foreach mode,$(HANDOFF_MODES),$(level)_$(grade)_$(mode))))

handoff_sdc_sph_part     = $(PART_SDC)
handoff_sdc_sph_top      = $(TOP_SDC)
handoff_routed_sph_part  = $(HANDOFF_PART_BUILD)/final.v
handoff_routed_sph_top   = $(HANDOFF_TOP_BUILD)/final.v
handoff_libs_sph_part_SS = $(CELL_LIBS_SS) $(SRAM_LIBS)
handoff_libs_sph_part_FF = $(CELL_LIBS_FF) $(SRAM_LIBS)
handoff_libs_sph_top_SS  = $(CELL_LIBS_SS) $(HANDOFF)/sph_part_SS.lib
handoff_libs_sph_top_FF  = $(CELL_LIBS_FF) $(HANDOFF)/sph_part_FF.lib

# A level's session reads the hand-off netlist, SPEF and Liberty by
# absolute path, since the check runs in a folder of its own. $(2) is the
# SDC's stem.
handoff_level = HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(abspath $(HANDOFF)/$(1).v) \
                HANDOFF_SPEF_SS=$(abspath $(HANDOFF)/$(1)_SS.spef) HANDOFF_SPEF_FF=$(abspath $(HANDOFF)/$(1)_FF.spef) \
                HANDOFF_LIBS_SS="$(abspath $(handoff_libs_$(1)_SS))" HANDOFF_LIBS_FF="$(abspath $(handoff_libs_$(1)_FF))" \
                HANDOFF_APPLIED=$(abspath $(HANDOFF_WORK)/sdc/$(2).applied.sdc) STA="$(STA)"

handoff_inputs = $(HANDOFF)/$(1).v $(HANDOFF)/$(1)_SS.spef $(HANDOFF)/$(1)_FF.spef \
                 $(filter $(HANDOFF)/%,$(handoff_libs_$(1)_SS) $(handoff_libs_$(1)_FF)) \
                 $(HANDOFF_FLOW)/load_level.tcl

# Pick, stand-alone file, its check and its copy, for level $(1), grade $(2)
# and mode $(3). The SDC enters the hand-off folder only once its check has
# passed.
define handoff_sdc
$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).pick: $(call handoff_inputs,$(1)) $(handoff_sdc_$(1)) $(HANDOFF_FLOW)/reference_pin.tcl
	mkdir -p $(HANDOFF_WORK)/sdc
	$(call handoff_level,$(1),$(1)_$(2)_$(3)) HANDOFF_MODE=$(3) HANDOFF_GRADE=$(2) HANDOFF_SDC=$(handoff_sdc_$(1)) \
	    HANDOFF_PICK=$$@ $(STA) $(HANDOFF_FLOW)/reference_pin.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log; exit 1; }
	test -s $$@ && grep "^reference_pin: " $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log

$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).pick $(handoff_sdc_$(1)) \
        $(HANDOFF_FLOW)/resolve_sdc.tcl $(HANDOFF_FLOW)/manifest.py
	tclsh $(HANDOFF_FLOW)/resolve_sdc.tcl $(handoff_sdc_$(1)) $(3) $$< $$@ \
	    "$$$$(python3 $(HANDOFF_FLOW)/manifest.py --run-of $(handoff_routed_$(1)) --signoff-run $(SIGNOFF_RUN)), hand-off at commit $$$$(git rev-parse --short HEAD)"

$(HANDOFF_WORK)/sdc_check/$(1)_$(2)_$(3).txt: $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc $(call handoff_inputs,$(1)) \
        $(HANDOFF_FLOW)/check_sdc.sh $(HANDOFF_FLOW)/check_sdc.tcl
	mkdir -p $(HANDOFF_WORK)/sdc_check
	$(call handoff_level,$(1),$(1)_$(2)_$(3)) $(HANDOFF_FLOW)/check_sdc.sh $$< $(HANDOFF_WORK)/sdc_check/$(1)_$(2)_$(3) | tee $$@

$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/sdc_check/$(1)_$(2)_$(3).txt
	mkdir -p $(HANDOFF)
	cp $$< $$@

handoff-sdc-check-$(1)_$(2)_$(3): $(HANDOFF)/$(1)_$(2)_$(3).sdc
	$(call handoff_level,$(1),$(1)_$(2)_$(3)) $(HANDOFF_FLOW)/check_sdc.sh $$< $(HANDOFF_WORK)/sdc_recheck/$(1)_$(2)_$(3)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc,$(level),$(grade),$(mode))))))

HANDOFF_SDCS := $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF)/$(stem).sdc)

# =============================================================================
# Manifest and targets
# =============================================================================

# The placed components of both shipped layouts must equal the base's
# committed digest, which a metal-only change leaves as it was. Views and
# copies wait for this check, so a layout of another base stops the
# hand-off before its sessions start.
$(HANDOFF_WORK)/base_digest.txt: $(call part_routed,final.def) $(call top_routed,final.def) $(HANDOFF_DIGEST) \
        scripts/base_digest.py $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/base_digest.py --digest $(HANDOFF_DIGEST) --level sph_part $(HANDOFF_PART_BUILD)/final.def \
	    --level sph_top $(HANDOFF_TOP_BUILD)/final.def | tee $@.tmp
	mv $@.tmp $@

$(HANDOFF)/MANIFEST.csv: $(HANDOFF_COPIES) $(HANDOFF_SDCS) $(HANDOFF_WORK)/base_digest.txt $(HANDOFF_FLOW)/manifest.py
	python3 $(HANDOFF_FLOW)/manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) \
	    --part-build $(HANDOFF_PART_BUILD) --top-build $(HANDOFF_TOP_BUILD) --signoff-run $(SIGNOFF_RUN) \
	    --eco "$(HANDOFF_ECO_$(HANDOFF_TOP_FROM))" --part-eco "$(HANDOFF_PART_ECO_$(HANDOFF_TOP_FROM))" \
	    --top-eco "$(HANDOFF_TOP_ECO_$(HANDOFF_TOP_FROM))" --digest $(HANDOFF_DIGEST) --digest-check $(HANDOFF_WORK)/base_digest.txt

.PHONY: handoff handoff-sdc-check handoff-sdc-selftest $(addprefix handoff-sdc-check-,$(HANDOFF_STEMS))

handoff: $(HANDOFF)/MANIFEST.csv

# Checks the hand-off SDCs again as they stand in the folder.
handoff-sdc-check: $(addprefix handoff-sdc-check-,$(HANDOFF_STEMS))

# The check on planted faults in the top's 900 MHz functional SDC, one of
# them the 800 MHz file in its place
handoff-sdc-selftest: $(HANDOFF)/sph_top_900_func.sdc $(HANDOFF)/sph_top_800_func.sdc
	$(call handoff_level,sph_top,sph_top_900_func) HANDOFF_SDC=$< HANDOFF_OTHER_GRADE_SDC=$(word 2,$^) \
	    tests/checks/handoff_sdc.sh
