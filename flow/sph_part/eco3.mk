# =============================================================================
# eco3.mk
# ECO 3 on the partition after ECO 2: layout, views and checks
# =============================================================================

ECO3_BUILD  := build/eco3
ECO3_PART   := $(ECO3_BUILD)/sph_part
ECO3_SOURCE := $(ECO3_BUILD)/source
ECO3_BASE   ?= build/eco2/sph_part

# The partition's RTL in the third copy, as its design file lists it
ECO3_PART_FILES = $(filter-out $(ECO3_SOURCE)/tb/%,$(shell python3 -c 'import json; \
    print(" ".join(json.load(open("$(ECO3_SOURCE)/designs/sph_part.json"))["files"]))' 2>/dev/null))

# The partition after ECO 2 enters by content and is never rebuilt from here.
ifneq ($(filter eco3-part-% $(ECO3_PART)/%,$(MAKECMDGOALS)),)
$(call stamp,$(ECO3_PART)/route.inputs,$(PART_FLOW)/eco3.tcl $(COMMON_FLOW)/eco.tcl $(PART_SETUP) \
    $(ECO3_BASE)/final.odb $(ECO3_BASE)/final_ss.spef $(call setting,$(CELL_LIBS_FF) $(RCX_RULES)))
$(call stamp,$(ECO3_PART)/synth.inputs,$(ECO3_BUILD)/source.sum $(SYNTH_SETUP))
$(call stamp,$(ECO3_PART)/views.inputs,$(PART_FLOW)/views.tcl $(PART_SDC))
endif

# -----------------------------------------------------------------------------
# Synthesis of the patched partition
# -----------------------------------------------------------------------------

# The reference of equivalence and of sign-off; the layout is not made
# from it.
$(ECO3_PART)/synth.done: $(ECO3_PART)/synth.inputs
	$(if $(ECO3_PART_FILES),,$(error no RTL files in $(ECO3_SOURCE)/designs/sph_part.json))
	mkdir -p $(ECO3_PART)/synth
	$(call synthesize,sph_part,$(ECO3_PART)/synth,$(ECO3_PART_FILES),$(PART_SDC),$(SRAM_LIBS))
	cp $(ECO3_PART)/synth/synth.v $(ECO3_PART)/1_synth.v
	touch $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

$(ECO3_PART)/route.done: $(ECO3_PART)/route.inputs
	test -f $(ECO3_BASE)/final.odb || { echo "no partition after ECO 2 in $(ECO3_BASE)"; exit 1; }
	mkdir -p $(ECO3_PART)
	PART_OUT=$(ECO3_PART) ECO_BASE=$(ECO3_BASE) PART_CORNERS="SS FF" CELL_LIBS_SS="$(CELL_LIBS_SS)" \
	    CELL_LIBS_FF="$(CELL_LIBS_FF)" RCX_RULES=$(RCX_RULES) \
	    $(call layout,$(PART_FLOW)/eco3.tcl,$(ECO3_PART)/eco3_route.log)
	flow/common/stamp.sh $(ECO3_PART)/route.sum $(ECO3_PART)/final.def $(ECO3_PART)/final.v
	touch $@

$(ECO3_PART)/route.sum: $(ECO3_PART)/route.done ;

# Each corner in a session of its own, as for the base
define eco3_view
$(ECO3_PART)/abstract/sph_part_$(1).lib: $(ECO3_PART)/route.sum $(ECO3_PART)/views.inputs
	PART_OUT=$(ECO3_PART) VIEW_CORNER=$(1) VIEW_STAGE=final VIEW_DIR=$(ECO3_PART)/abstract \
	    CELL_LIBS="$(CELL_LIBS_$(1))" $$(call layout,$(PART_FLOW)/views.tcl,$(ECO3_PART)/views_$(1).log)
endef
$(foreach corner,SS TT FF,$(eval $(call eco3_view,$(corner))))

$(ECO3_PART)/abstract/sph_part.lef $(ECO3_PART)/abstract/sph_part_SS.latency: $(ECO3_PART)/abstract/sph_part_SS.lib
	test -f $@

$(ECO3_PART)/final.gds: $(ECO3_PART)/route.sum $(PART_FLOW)/gds.py
	$(PYTHON) $(PART_FLOW)/gds.py --def $(ECO3_PART)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)) \
	    --gds $(CELL_GDS) --black-box $(SRAMS) --top sph_part --out $@ > $(ECO3_PART)/6_gds.log 2>&1 \
	    || { tail -5 $(ECO3_PART)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The ECO'd netlist against the third copy's partition RTL and its
# synthesis stages, scan held off as for the base
$(ECO3_PART)/equiv.done: $(ECO3_PART)/route.sum $(ECO3_PART)/synth.done
	$(call equivalence,sph_part,$(ECO3_PART)/equiv,$(ECO3_PART)/final.v,$(ECO3_PART)/synth/stages,$(ECO3_PART_FILES),$(SRAM_LIBS),core_clk,scan_en=0,scan_out)
	touch $@

# The top is not laid out again, so the abstract must stay the base's:
# outline, pins and obstructions.
LEF_COMPARE_BASE ?= $(TOP_PART_LEF)

eco3-part-lef-check: $(ECO3_PART)/abstract/sph_part.lef
	mkdir -p build/checks/eco3
	python3 scripts/compare_lef.py --base $(LEF_COMPARE_BASE) --changed $< --macro sph_part \
	    | tee build/checks/eco3/lef_compare.txt

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco3-part-synth eco3-part-route eco3-part-views eco3-part-gds eco3-part-equiv eco3-part-lef-check

eco3-part-synth: $(ECO3_PART)/synth.done
eco3-part-route: $(ECO3_PART)/route.sum
eco3-part-views: $(foreach corner,SS TT FF,$(ECO3_PART)/abstract/sph_part_$(corner).lib) \
                 $(ECO3_PART)/abstract/sph_part.lef $(ECO3_PART)/abstract/sph_part_SS.latency
eco3-part-gds:   $(ECO3_PART)/final.gds
eco3-part-equiv: $(ECO3_PART)/equiv.done

# The comparison must fail on a view whose first pin shape has moved
eco3-part-lef-selftest: $(ECO3_PART)/abstract/sph_part.lef
	mkdir -p build/checks/eco3
	awk '!done && /^ +RECT / { sub(/RECT +[0-9.]+/, "RECT 0.5"); done = 1 } { print }' $< \
	    > build/checks/eco3/moved_pin.lef
	! python3 scripts/compare_lef.py --base $(LEF_COMPARE_BASE) --changed build/checks/eco3/moved_pin.lef \
	    --macro sph_part | tee build/checks/eco3/lef_compare_selftest.txt
	grep -q "^FAIL pins" build/checks/eco3/lef_compare_selftest.txt

.PHONY: eco3-part-lef-selftest

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The ECO's area with the spares it used and the nets it routed again,
# scaled to 800 pixels when committed
$(PICTURE_BUILD)/sph_part_eco3.png: $(abspath $(ECO3_PART)/final.def $(ECO3_PART)/eco3.rpt) $(COMMON_FLOW)/picture.tcl
	mkdir -p $(PICTURE_BUILD)
	PICTURE_ECO=$(abspath $(ECO3_PART)/eco3.rpt) PICTURE_DEF=$(abspath $(ECO3_PART)/final.def) PICTURE_PNG=$(abspath $@) \
	    $(VIEWER) $(COMMON_FLOW)/picture.tcl > $(PICTURE_BUILD)/sph_part_eco3.log 2>&1 \
	    || { tail -5 $(PICTURE_BUILD)/sph_part_eco3.log; exit 1; }
	grep "^picture: .* spares and .* nets of the ECO marked" $(PICTURE_BUILD)/sph_part_eco3.log

part-eco3-picture: $(PICTURE_BUILD)/sph_part_eco3.png
	convert $< -resize 800x -colors 64 runs/sph_part_eco3.png

.PHONY: part-eco3-picture
