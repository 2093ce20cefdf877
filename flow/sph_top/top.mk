# =============================================================================
# top.mk
# Top-level flow of sph_top
# =============================================================================

TOP_BUILD    ?= build/flowtop
TOP_FLOW     := flow/sph_top
TOP_SDC      := constraints/sph_top.sdc
TOP_PINS     := constraints/sph_top.pins

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The spine's RTL, with each partition a black box given by its abstract.
TOP_RTL      ?= $(wildcard rtl/sph_pkg.sv rtl/sph_fp_*.sv rtl/sph_fix_to_fp.sv \
                  rtl/sph_clock_gate.sv rtl/sph_ingress.sv rtl/sph_parse.sv \
                  rtl/sph_station.sv rtl/sph_return.sv rtl/sph_arbiter.sv \
                  rtl/sph_eos.sv rtl/sph_egress.sv rtl/sph_spine.sv rtl/sph_top.sv)

TOP_PART_VIEWS ?= build/sph_part/abstract
TOP_PART_LEF   ?= $(TOP_PART_VIEWS)/sph_part.lef
TOP_PART_LIB   ?= $(TOP_PART_VIEWS)/sph_part_SS.lib

top_env = PLATFORM_DIR=$(KIT_DIR) FLOW_DIR=$(TOP_FLOW) TOP_BUILD=$(TOP_BUILD) \
          TOP_THREADS=$(THREADS) TOP_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
          TOP_LIBS="$(CELL_LIBS_SS)" TOP_DONT_USE="$(LAYOUT_DONT_USE)" \
          PART_LEF=$(TOP_PART_LEF) PART_LIB=$(TOP_PART_LIB) \
          TOP_NETLIST=$(TOP_BUILD)/1_synth.v TOP_SDC=$(TOP_SDC) TOP_PINS=$(TOP_PINS)

TOP_SETUP    := $(TOP_FLOW)/setup.tcl $(TOP_SDC) tools/tools.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

$(TOP_BUILD)/1_synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_PART_LIB) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(TOP_BUILD)/synth
	$(call synthesize,sph_top,$(TOP_BUILD)/synth,$(TOP_RTL),$(TOP_SDC),$(TOP_PART_LIB))
	cp $(TOP_BUILD)/synth/synth.v $@

# -----------------------------------------------------------------------------
# Floorplan, grid and placement
# -----------------------------------------------------------------------------

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_PART_LEF) $(TOP_PINS) $(TOP_SETUP) \
        $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/die.tcl $(TOP_FLOW)/place_pins.tcl $(TOP_FLOW)/guidance.tcl \
        flow/common/scan_swap.tcl
	$(top_env) $(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP_BUILD)/2_1_floorplan.log)

$(TOP_BUILD)/2_2_pdn.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(top_env) $(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/2_2_pdn.log)

$(TOP_BUILD)/3_3_groute.odb: $(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/place.tcl \
        $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/trunk_cuts.tcl flow/common/spares.tcl
	$(top_env) $(call layout,$(TOP_FLOW)/place.tcl,$(TOP_BUILD)/3_place.log)

# -----------------------------------------------------------------------------
# Clock tree, routing and layout
# -----------------------------------------------------------------------------

# From the clock tree on, hold is repaired at FF beside setup at SS.
top_corners = TOP_CORNERS="SS FF" TOP_LIBS_SS="$(CELL_LIBS_SS)" TOP_LIBS_FF="$(CELL_LIBS_FF)" \
              PART_LIB_SS=$(TOP_PART_VIEWS)/sph_part_SS.lib PART_LIB_FF=$(TOP_PART_VIEWS)/sph_part_FF.lib \
              RCX_RULES=$(RCX_RULES)

# The partition's mean register latency sets the delay ahead of its clock pins.
TOP_PART_LATENCY ?= $(TOP_PART_VIEWS)/sph_part_SS.latency

# Hold is repaired on the partition's FF view, so both stages need it made
# from the current partition too, not only the SS view that synthesis reads.
TOP_PART_LIB_FF ?= $(TOP_PART_VIEWS)/sph_part_FF.lib

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_3_groute.odb $(TOP_FLOW)/cts.tcl flow/common/scan_restitch.tcl flow/common/spares.tcl \
        $(TOP_PART_LATENCY) \
        $(TOP_PART_LIB_FF)
	$(top_env) $(top_corners) PART_LATENCY=$(TOP_PART_LATENCY) $(call layout,$(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/4_cts.log)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/4_cts.odb $(TOP_FLOW)/route.tcl $(TOP_PART_LIB_FF)
	$(top_env) $(top_corners) $(call layout,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/5_route.log)

# The partition's layout comes from its own GDS.
TOP_PART_GDS ?= build/sph_part/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_PART_GDS) $(TOP_FLOW)/gds.py
	$(or $(PYTHON_EXE),python3) $(TOP_FLOW)/gds.py --def $(TOP_BUILD)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(TOP_PART_LEF)) \
	    --gds $(CELL_GDS) $(TOP_PART_GDS) --top sph_top --out $@ > $(TOP_BUILD)/6_gds.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/6_gds.log; exit 1; }

$(TOP_BUILD)/place.png: $(TOP_BUILD)/3_3_groute.odb $(TOP_FLOW)/image.tcl
	$(top_env) IMAGE_DEF=$(abspath $(TOP_BUILD)/3_2_place.def) IMAGE_PNG=$(abspath $@) \
	    $(VIEWER) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

# The routed top is drawn from both placements, so that the partitions'
# SRAMs and cells, the spine's cells and the clock trunk can be seen,
# which a view of the top's own layers hides under its straps. Pictures
# read the routed DEFs by absolute path, so that none starts a layout stage.
PICTURE_BUILD ?= build/pictures
TOP_PART_DEF  ?= build/sph_part/final.def
ECO1_FLOWTOP  ?= build/eco1/flowtop
picture_lefs   = --lef $(CELL_LEFS) $(SRAM_LEFS) $(TOP_PART_LEF)

$(PICTURE_BUILD)/sph_top_route.png: $(abspath $(TOP_BUILD)/final.def $(TOP_PART_DEF)) $(TOP_FLOW)/picture.py
	mkdir -p $(PICTURE_BUILD)
	$(PYTHON) $(TOP_FLOW)/picture.py --top-def $(TOP_BUILD)/final.def --part-def $(TOP_PART_DEF) \
	    $(picture_lefs) --out $@

top-route-picture: $(PICTURE_BUILD)/sph_top_route.png
	convert $< -resize 1000x -colors 64 runs/sph_top_route.png

# ECO 1 on the routed top, with the spine's spare groups, and the ECO's
# area drawn once more below the die
$(PICTURE_BUILD)/sph_top_eco1.png: $(abspath $(ECO1_FLOWTOP)/final.def $(ECO1_FLOWTOP)/eco1.rpt $(TOP_PART_DEF)) \
        $(TOP_FLOW)/picture.py
	mkdir -p $(PICTURE_BUILD)
	$(PYTHON) $(TOP_FLOW)/picture.py --top-def $(ECO1_FLOWTOP)/final.def --part-def $(TOP_PART_DEF) \
	    $(picture_lefs) --spares --eco-report $(ECO1_FLOWTOP)/eco1.rpt \
	    --out $@ --eco-out $(PICTURE_BUILD)/sph_top_eco1_area.png --eco-width 1200

top-eco1-picture: $(PICTURE_BUILD)/sph_top_eco1.png
	convert $< \( $(PICTURE_BUILD)/sph_top_eco1_area.png -background white -splice 0x16 \) -append +repage \
	    -resize 1000x -colors 64 runs/sph_top_eco1.png

# The committed picture is the placed top, scaled down to 800 pixels.
top-picture: $(TOP_BUILD)/place.png
	convert $< -resize 800x -colors 64 runs/sph_top_place.png

# The bump feed points follow the M9 straps, so they are written from the grid
# and committed beside the sign-off configuration.
top-bumps: $(TOP_BUILD)/2_2_pdn.odb $(TOP_FLOW)/write_bumps.tcl
	$(top_env) BUMPS_TOML=signoff/sph_top.bumps.toml \
	    $(call layout,$(TOP_FLOW)/write_bumps.tcl,$(TOP_BUILD)/bumps.log)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The committed pin order must equal what its generator writes.
top-pins-check:
	mkdir -p $(TOP_BUILD)
	tclsh $(TOP_FLOW)/write_pins.tcl $(PART_FLOW)/settings.tcl > $(TOP_BUILD)/sph_top.pins
	diff -u $(TOP_PINS) $(TOP_BUILD)/sph_top.pins

# Constraints and taps on the placed top, before routing.
top-early: $(TOP_BUILD)/3_3_groute.odb
	$(SIGNOFF) run signoff/sph_top.toml --early $(TOP_BUILD)/3_2_place.def \
	    -D part_views=$(TOP_PART_VIEWS) --out $(TOP_BUILD)/signoff_early -j $(THREADS)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-gds top-image top-picture top-bumps \
        top-pins-check top-early top-route-picture top-eco1-picture

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pdn:       $(TOP_BUILD)/2_2_pdn.odb
top-place:     $(TOP_BUILD)/3_3_groute.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-route:     $(TOP_BUILD)/final.odb
top-gds:       $(TOP_BUILD)/final.gds
top-image:     $(TOP_BUILD)/place.png
