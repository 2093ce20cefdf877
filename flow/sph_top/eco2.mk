# =============================================================================
# eco2.mk
# Top after ECO 1 beside the ECO 2 partition
# =============================================================================

ECO2_FLOWTOP   := build/eco2/flowtop
ECO2_TOP_FROM  ?= $(ECO1_FLOWTOP)
ECO2_VIEWS     ?= build/eco2/sph_part/abstract
ECO2_PART_GDS  ?= build/eco2/sph_part/final.gds
ECO2_TOP_RTL   := $(patsubst rtl/%,build/eco2/source/rtl/%,$(TOP_RTL))

# ECO 1's layout and the ECO'd partition's views enter by content, and
# neither is made here.
ifneq ($(filter eco2-top-% $(ECO2_FLOWTOP)/%,$(MAKECMDGOALS)),)
$(call stamp,$(ECO2_FLOWTOP)/layout.inputs,$(TOP_FLOW)/eco2.tcl $(TOP_SETUP) $(ECO2_TOP_FROM)/final.odb \
    $(ECO2_VIEWS)/sph_part_SS.lib $(ECO2_VIEWS)/sph_part_FF.lib $(call setting,$(CELL_LIBS_SS) $(CELL_LIBS_FF) $(RCX_RULES)))
$(call stamp,$(ECO2_FLOWTOP)/synth.inputs,$(TOP_SDC) $(ECO2_VIEWS)/sph_part_SS.lib $(SYNTH_SCRIPT) tools/tools.mk \
    $(ECO2_TOP_RTL))
$(call stamp,$(ECO2_FLOWTOP)/gds.inputs,$(TOP_FLOW)/gds.py $(ECO2_PART_GDS) $(ECO2_VIEWS)/sph_part.lef \
    $(ECO2_TOP_FROM)/final.def $(call setting,$(CELL_GDS) $(CELL_LEFS)))
endif

# -----------------------------------------------------------------------------
# Layout and extraction
# -----------------------------------------------------------------------------

# The DEF, netlist and database are ECO 1's, copied unchanged. The stage
# extracts them again beside the ECO'd partition's views, and the
# parasitics must equal ECO 1's but for the header, since no wire of the
# top has changed. Timing is judged by sign-off and the own checks.
$(ECO2_FLOWTOP)/layout.done: $(ECO2_FLOWTOP)/layout.inputs
	test -f $(ECO2_TOP_FROM)/final.odb || { echo "no top after ECO 1 in $(ECO2_TOP_FROM)"; exit 1; }
	mkdir -p $(ECO2_FLOWTOP)
	cp $(ECO2_TOP_FROM)/final.def $(ECO2_TOP_FROM)/final.v $(ECO2_TOP_FROM)/final.odb $(ECO2_FLOWTOP)/
	$(top_env) TOP_CORNERS="SS FF" TOP_LIBS_SS="$(CELL_LIBS_SS)" TOP_LIBS_FF="$(CELL_LIBS_FF)" \
	    PART_LIB_SS=$(ECO2_VIEWS)/sph_part_SS.lib PART_LIB_FF=$(ECO2_VIEWS)/sph_part_FF.lib RCX_RULES=$(RCX_RULES) \
	    ECO1_TOP=$(ECO2_TOP_FROM) ECO2_TOP=$(ECO2_FLOWTOP) \
	    $(call layout,$(TOP_FLOW)/eco2.tcl,$(ECO2_FLOWTOP)/eco2_top.log)
	cmp <(grep -v '^\*DATE' $(ECO2_TOP_FROM)/final.spef) <(grep -v '^\*DATE' $(ECO2_FLOWTOP)/final.spef) \
	    || { echo "the top's parasitics differ from ECO 1's"; exit 1; }
	touch $@

# The copy's top RTL, the same as ECO 1's, on the ECO'd partition's view
$(ECO2_FLOWTOP)/1_synth.v: $(ECO2_FLOWTOP)/synth.inputs
	test -f $(ECO2_VIEWS)/sph_part_SS.lib || { echo "no partition view in $(ECO2_VIEWS)"; exit 1; }
	mkdir -p $(ECO2_FLOWTOP)/synth
	$(call synthesize,sph_top,$(ECO2_FLOWTOP)/synth,$(ECO2_TOP_RTL),$(TOP_SDC),$(ECO2_VIEWS)/sph_part_SS.lib)
	cp $(ECO2_FLOWTOP)/synth/synth.v $@

$(ECO2_FLOWTOP)/final.gds: $(ECO2_FLOWTOP)/layout.done $(ECO2_FLOWTOP)/gds.inputs
	test -f $(ECO2_PART_GDS) || { echo "no partition GDS $(ECO2_PART_GDS)"; exit 1; }
	$(PYTHON) $(TOP_FLOW)/gds.py --def $(ECO2_FLOWTOP)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO2_VIEWS)/sph_part.lef) \
	    --gds $(CELL_GDS) $(ECO2_PART_GDS) --top sph_top --out $@ > $(ECO2_FLOWTOP)/6_gds.log 2>&1 \
	    || { tail -5 $(ECO2_FLOWTOP)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco2-top-layout eco2-top-synth eco2-top-gds

eco2-top-layout: $(ECO2_FLOWTOP)/layout.done
eco2-top-synth:  $(ECO2_FLOWTOP)/1_synth.v
eco2-top-gds:    $(ECO2_FLOWTOP)/final.gds
