# =============================================================================
# eco.mk
# ECO 2 on the routed partition: layout, views and checks
# =============================================================================

ECO2_BUILD  := build/eco2
ECO2_PART   := $(ECO2_BUILD)/sph_part
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_BASE   ?= $(PART_BUILD)

# The partition's RTL in the second copy, as its design file lists it
ECO2_PART_FILES = $(filter-out $(ECO2_SOURCE)/tb/%,$(shell python3 -c 'import json; \
    print(" ".join(json.load(open("$(ECO2_SOURCE)/designs/sph_part.json"))["files"]))' 2>/dev/null))

# The base partition enters by content and is never rebuilt from here.
ifneq ($(filter eco2-part-% $(ECO2_PART)/%,$(MAKECMDGOALS)),)
$(call stamp,$(ECO2_PART)/route.inputs,$(PART_FLOW)/eco.tcl $(COMMON_FLOW)/eco.tcl $(PART_SETUP) \
    $(ECO2_BASE)/final.odb $(ECO2_BASE)/final_ss.spef $(call setting,$(CELL_LIBS_FF) $(RCX_RULES)))
$(call stamp,$(ECO2_PART)/synth.inputs,$(ECO2_BUILD)/source.sum $(SYNTH_SETUP))
$(call stamp,$(ECO2_PART)/views.inputs,$(PART_FLOW)/views.tcl $(PART_SDC))
endif

# -----------------------------------------------------------------------------
# Synthesis of the patched partition
# -----------------------------------------------------------------------------

# The reference of equivalence and of sign-off; the layout is not made
# from it.
$(ECO2_PART)/synth.done: $(ECO2_PART)/synth.inputs
	$(if $(ECO2_PART_FILES),,$(error no RTL files in $(ECO2_SOURCE)/designs/sph_part.json))
	mkdir -p $(ECO2_PART)/synth
	$(call synthesize,sph_part,$(ECO2_PART)/synth,$(ECO2_PART_FILES),$(PART_SDC),$(SRAM_LIBS))
	cp $(ECO2_PART)/synth/synth.v $(ECO2_PART)/1_synth.v
	touch $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

$(ECO2_PART)/route.done: $(ECO2_PART)/route.inputs
	test -f $(ECO2_BASE)/final.odb || { echo "no routed partition in $(ECO2_BASE)"; exit 1; }
	mkdir -p $(ECO2_PART)
	PART_OUT=$(ECO2_PART) ECO_BASE=$(ECO2_BASE) PART_CORNERS="SS FF" CELL_LIBS_SS="$(CELL_LIBS_SS)" \
	    CELL_LIBS_FF="$(CELL_LIBS_FF)" RCX_RULES=$(RCX_RULES) \
	    $(call layout,$(PART_FLOW)/eco.tcl,$(ECO2_PART)/eco2_route.log)
	flow/common/stamp.sh $(ECO2_PART)/route.sum $(ECO2_PART)/final.def $(ECO2_PART)/final.v
	touch $@

$(ECO2_PART)/route.sum: $(ECO2_PART)/route.done ;

# Each corner in a session of its own, as for the base
define eco2_view
$(ECO2_PART)/abstract/sph_part_$(1).lib: $(ECO2_PART)/route.sum $(ECO2_PART)/views.inputs
	PART_OUT=$(ECO2_PART) VIEW_CORNER=$(1) VIEW_STAGE=final VIEW_DIR=$(ECO2_PART)/abstract \
	    CELL_LIBS="$(CELL_LIBS_$(1))" $$(call layout,$(PART_FLOW)/views.tcl,$(ECO2_PART)/views_$(1).log)
endef
$(foreach corner,SS TT FF,$(eval $(call eco2_view,$(corner))))

$(ECO2_PART)/abstract/sph_part.lef $(ECO2_PART)/abstract/sph_part_SS.latency: $(ECO2_PART)/abstract/sph_part_SS.lib
	test -f $@

$(ECO2_PART)/final.gds: $(ECO2_PART)/route.sum $(PART_FLOW)/gds.py
	$(PYTHON) $(PART_FLOW)/gds.py --def $(ECO2_PART)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)) \
	    --gds $(CELL_GDS) --black-box $(SRAMS) --top sph_part --out $@ > $(ECO2_PART)/6_gds.log 2>&1 \
	    || { tail -5 $(ECO2_PART)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The ECO'd netlist against the second copy's partition RTL and its
# synthesis stages, scan held off as for the base
$(ECO2_PART)/equiv.done: $(ECO2_PART)/route.sum $(ECO2_PART)/synth.done
	$(call equivalence,sph_part,$(ECO2_PART)/equiv,$(ECO2_PART)/final.v,$(ECO2_PART)/synth/stages,$(ECO2_PART_FILES),$(SRAM_LIBS),core_clk,scan_en=0,scan_out)
	touch $@

# The top is not laid out again, so the abstract must stay the base's:
# outline, pins and obstructions.
LEF_COMPARE_BASE ?= $(TOP_PART_LEF)

eco2-part-lef-check: $(ECO2_PART)/abstract/sph_part.lef
	mkdir -p build/checks/eco2
	python3 scripts/compare_lef.py --base $(LEF_COMPARE_BASE) --changed $< --macro sph_part \
	    | tee build/checks/eco2/lef_compare.txt

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco2-part-synth eco2-part-route eco2-part-views eco2-part-gds eco2-part-equiv eco2-part-lef-check

eco2-part-synth: $(ECO2_PART)/synth.done
eco2-part-route: $(ECO2_PART)/route.sum
eco2-part-views: $(foreach corner,SS TT FF,$(ECO2_PART)/abstract/sph_part_$(corner).lib) \
                 $(ECO2_PART)/abstract/sph_part.lef $(ECO2_PART)/abstract/sph_part_SS.latency
eco2-part-gds:   $(ECO2_PART)/final.gds
eco2-part-equiv: $(ECO2_PART)/equiv.done

# The comparison must fail on a view whose first pin shape has moved
eco2-part-lef-selftest: $(ECO2_PART)/abstract/sph_part.lef
	mkdir -p build/checks/eco2
	awk '!done && /^ +RECT / { sub(/RECT +[0-9.]+/, "RECT 0.5"); done = 1 } { print }' $< \
	    > build/checks/eco2/moved_pin.lef
	! python3 scripts/compare_lef.py --base $(LEF_COMPARE_BASE) --changed build/checks/eco2/moved_pin.lef \
	    --macro sph_part | tee build/checks/eco2/lef_compare_selftest.txt
	grep -q "^FAIL pins" build/checks/eco2/lef_compare_selftest.txt

.PHONY: eco2-part-lef-selftest

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The ECO's area with the spares it used and the nets it routed again,
# scaled to 800 pixels when committed
$(PICTURE_BUILD)/sph_part_eco2.png: $(abspath $(ECO2_PART)/final.def $(ECO2_PART)/eco2.rpt) $(COMMON_FLOW)/picture.tcl
	mkdir -p $(PICTURE_BUILD)
	PICTURE_ECO=$(abspath $(ECO2_PART)/eco2.rpt) PICTURE_DEF=$(abspath $(ECO2_PART)/final.def) PICTURE_PNG=$(abspath $@) \
	    $(VIEWER) $(COMMON_FLOW)/picture.tcl > $(PICTURE_BUILD)/sph_part_eco2.log 2>&1 \
	    || { tail -5 $(PICTURE_BUILD)/sph_part_eco2.log; exit 1; }
	grep "^picture: .* spares and .* nets of the ECO marked" $(PICTURE_BUILD)/sph_part_eco2.log

part-eco2-picture: $(PICTURE_BUILD)/sph_part_eco2.png
	convert $< -resize 800x -colors 64 runs/sph_part_eco2.png

.PHONY: part-eco2-picture
