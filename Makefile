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

PART_SETUP  := $(PART_FLOW)/setup.tcl $(PART_FLOW)/settings.tcl $(COMMON_FLOW)/reports.tcl \
               $(PART_SDC) tools/tools.mk

$(call stamp,$(PART_BUILD)/synth.inputs,$(PART_FILES) $(PART_SDC) $(SYNTH_SCRIPT) tools/tools.mk)
$(call stamp,$(PART_BUILD)/floorplan.inputs,$(PART_SETUP) $(PART_FLOW)/floorplan.tcl \
    $(PART_FLOW)/pdn.tcl $(COMMON_FLOW)/scan_swap.tcl)
$(call stamp,$(PART_BUILD)/place.inputs,$(PART_SETUP) $(PART_FLOW)/place.tcl \
    $(COMMON_FLOW)/scan_stitch.tcl)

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
# Targets
# -----------------------------------------------------------------------------

.PHONY: part-synth part-floorplan part-place

part-synth:     $(PART_BUILD)/synth.sum
part-floorplan: $(PART_BUILD)/floorplan.sum
part-place:     $(PART_BUILD)/place.sum
