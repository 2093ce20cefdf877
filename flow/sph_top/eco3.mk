# =============================================================================
# eco3.mk
# Top after ECO 1 beside the ECO 3 partition
# =============================================================================

ECO3_FLOWTOP   := build/eco3/flowtop
ECO3_TOP_FROM  ?= $(ECO1_FLOWTOP)
ECO3_VIEWS     ?= build/eco3/sph_part/abstract
ECO3_PART_GDS  ?= build/eco3/sph_part/final.gds
ECO3_TOP_RTL   := $(patsubst rtl/%,build/eco3/source/rtl/%,$(TOP_RTL))

# ECO 1's layout and the ECO'd partition's views enter by content, and
# neither is made here.
ifneq ($(filter eco3-top-% $(ECO3_FLOWTOP)/%,$(MAKECMDGOALS)),)
$(call stamp,$(ECO3_FLOWTOP)/layout.inputs,$(TOP_FLOW)/eco3.tcl $(TOP_SETUP) $(ECO3_TOP_FROM)/final.odb \
    $(ECO3_VIEWS)/sph_part_SS.lib $(ECO3_VIEWS)/sph_part_FF.lib $(call setting,$(CELL_LIBS_SS) $(CELL_LIBS_FF) $(RCX_RULES)))
$(call stamp,$(ECO3_FLOWTOP)/synth.inputs,$(TOP_SDC) $(ECO3_VIEWS)/sph_part_SS.lib $(SYNTH_SCRIPT) tools/tools.mk \
    $(ECO3_TOP_RTL))
$(call stamp,$(ECO3_FLOWTOP)/gds.inputs,$(TOP_FLOW)/gds.py $(ECO3_PART_GDS) $(ECO3_VIEWS)/sph_part.lef \
    $(ECO3_TOP_FROM)/final.def $(call setting,$(CELL_GDS) $(CELL_LEFS)))
endif

# -----------------------------------------------------------------------------
# Layout and extraction
# -----------------------------------------------------------------------------

# The DEF, netlist and database are ECO 1's, copied unchanged. The stage
# extracts them again beside the ECO'd partition's views, and the
# parasitics must equal ECO 1's but for the header, since no wire of the
# top has changed. Timing is judged by sign-off and the own checks.
$(ECO3_FLOWTOP)/layout.done: $(ECO3_FLOWTOP)/layout.inputs
	test -f $(ECO3_TOP_FROM)/final.odb || { echo "no top after ECO 1 in $(ECO3_TOP_FROM)"; exit 1; }
	mkdir -p $(ECO3_FLOWTOP)
	cp $(ECO3_TOP_FROM)/final.def $(ECO3_TOP_FROM)/final.v $(ECO3_TOP_FROM)/final.odb $(ECO3_FLOWTOP)/
	$(top_env) TOP_CORNERS="SS FF" TOP_LIBS_SS="$(CELL_LIBS_SS)" TOP_LIBS_FF="$(CELL_LIBS_FF)" \
	    PART_LIB_SS=$(ECO3_VIEWS)/sph_part_SS.lib PART_LIB_FF=$(ECO3_VIEWS)/sph_part_FF.lib RCX_RULES=$(RCX_RULES) \
	    ECO1_TOP=$(ECO3_TOP_FROM) ECO3_TOP=$(ECO3_FLOWTOP) \
	    $(call layout,$(TOP_FLOW)/eco3.tcl,$(ECO3_FLOWTOP)/eco3_top.log)
	cmp <(grep -v '^\*DATE' $(ECO3_TOP_FROM)/final.spef) <(grep -v '^\*DATE' $(ECO3_FLOWTOP)/final.spef) \
	    || { echo "the top's parasitics differ from ECO 1's"; exit 1; }
	touch $@

# The third copy's top RTL, the same as ECO 1's, on the ECO'd partition's view
$(ECO3_FLOWTOP)/1_synth.v: $(ECO3_FLOWTOP)/synth.inputs
	test -f $(ECO3_VIEWS)/sph_part_SS.lib || { echo "no partition view in $(ECO3_VIEWS)"; exit 1; }
	mkdir -p $(ECO3_FLOWTOP)/synth
	$(call synthesize,sph_top,$(ECO3_FLOWTOP)/synth,$(ECO3_TOP_RTL),$(TOP_SDC),$(ECO3_VIEWS)/sph_part_SS.lib)
	cp $(ECO3_FLOWTOP)/synth/synth.v $@

$(ECO3_FLOWTOP)/final.gds: $(ECO3_FLOWTOP)/layout.done $(ECO3_FLOWTOP)/gds.inputs
	test -f $(ECO3_PART_GDS) || { echo "no partition GDS $(ECO3_PART_GDS)"; exit 1; }
	$(PYTHON) $(TOP_FLOW)/gds.py --def $(ECO3_FLOWTOP)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(ECO3_VIEWS)/sph_part.lef) \
	    --gds $(CELL_GDS) $(ECO3_PART_GDS) --top sph_top --out $@ > $(ECO3_FLOWTOP)/6_gds.log 2>&1 \
	    || { tail -5 $(ECO3_FLOWTOP)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco3-top-layout eco3-top-synth eco3-top-gds

eco3-top-layout: $(ECO3_FLOWTOP)/layout.done
eco3-top-synth:  $(ECO3_FLOWTOP)/1_synth.v
eco3-top-gds:    $(ECO3_FLOWTOP)/final.gds
