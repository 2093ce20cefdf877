# =============================================================================
# eco.mk
# ECO 1 on the routed top: layout, GDS and equivalence
# =============================================================================

ECO1_FLOWTOP ?= build/eco1/flowtop
ECO1_BASE    ?= $(TOP_BUILD)
ECO1_TOP_RTL ?= $(patsubst rtl/%,build/eco1/source/rtl/%,$(TOP_RTL))

# The base and the partition's views and GDS are read, never made here:
# they enter by content, so that no base or partition stage is rebuilt.
ifneq ($(filter eco1-route eco1-gds eco1-equiv $(ECO1_FLOWTOP)/%,$(MAKECMDGOALS)),)
$(call stamp,$(ECO1_FLOWTOP)/route.inputs,$(TOP_FLOW)/eco.tcl $(COMMON_FLOW)/eco.tcl $(TOP_SETUP) \
    $(ECO1_BASE)/final.odb $(ECO1_BASE)/final.spef $(TOP_PART_LIB) $(TOP_PART_LIB_FF) \
    $(call setting,$(CELL_LIBS_SS) $(CELL_LIBS_FF) $(RCX_RULES)))
$(call stamp,$(ECO1_FLOWTOP)/gds.inputs,$(TOP_FLOW)/gds.py $(TOP_PART_GDS) $(TOP_PART_LEF) \
    $(call setting,$(CELL_GDS) $(CELL_LEFS)))
endif

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

$(ECO1_FLOWTOP)/route.done: $(ECO1_FLOWTOP)/route.inputs
	test -f $(ECO1_BASE)/final.odb || { echo "no routed top in $(ECO1_BASE)"; exit 1; }
	mkdir -p $(ECO1_FLOWTOP)
	$(top_env) $(top_corners) TOP_BUILD=$(ECO1_BASE) ECO_BUILD=$(ECO1_FLOWTOP) \
	    $(call layout,$(TOP_FLOW)/eco.tcl,$(ECO1_FLOWTOP)/eco1_route.log)
	flow/common/stamp.sh $(ECO1_FLOWTOP)/route.sum $(ECO1_FLOWTOP)/final.def $(ECO1_FLOWTOP)/final.v
	touch $@

$(ECO1_FLOWTOP)/route.sum: $(ECO1_FLOWTOP)/route.done ;

$(ECO1_FLOWTOP)/final.gds: $(ECO1_FLOWTOP)/route.sum $(ECO1_FLOWTOP)/gds.inputs
	test -f $(TOP_PART_GDS) || { echo "no partition GDS $(TOP_PART_GDS)"; exit 1; }
	$(PYTHON) $(TOP_FLOW)/gds.py --def $(ECO1_FLOWTOP)/final.def \
	    --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(abspath $(TECH_LEF) $(CELL_LEFS) $(TOP_PART_LEF)) \
	    --gds $(CELL_GDS) $(TOP_PART_GDS) --top sph_top --out $@ > $(ECO1_FLOWTOP)/6_gds.log 2>&1 \
	    || { tail -5 $(ECO1_FLOWTOP)/6_gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The patched RTL and its synthesis stages, made by eco1-synth. Another
# RTL and its stages can be named, with ECO1_EQUIV_FROM set to that RTL.
ECO1_EQUIV_RTL    ?= $(ECO1_TOP_RTL)
ECO1_EQUIV_STAGES ?= $(ECO1_FLOWTOP)/synth/stages
ECO1_EQUIV_FROM   ?= $(ECO1_FLOWTOP)/1_synth.v
ECO1_EQUIV        ?= $(ECO1_FLOWTOP)/equiv

# In the layout the partitions' scan inputs come from the ends of the
# spine's chains, in the RTL from the scan input ports. Scan held off, the
# partitions read them as scan data only, so the copy that is compared
# takes them from the ports, as the RTL does.
scan_ports_as_rtl = perl -0pe 'my %low = (sw => 0, nw => 2, se => 4, ne => 6); \
    s\#(sph_part u_part_(\w\w) \((?:(?!\);).)*?\.scan_in\()\{[^}]*\}\#$$1 . "{scan_in[" . ($$low{$$2} + 1) . "], scan_in[" . $$low{$$2} . "]}"\#gse' \
    $(1) > $(2); test $$(grep -c '\.scan_in({scan_in\[' $(2)) -eq 4

$(ECO1_EQUIV).done: $(ECO1_FLOWTOP)/route.sum $(ECO1_EQUIV_FROM)
	test -d $(ECO1_EQUIV_STAGES) || { echo "no synthesis stages in $(ECO1_EQUIV_STAGES)"; exit 1; }
	mkdir -p $(ECO1_EQUIV)
	$(call scan_ports_as_rtl,$(ECO1_FLOWTOP)/final.v,$(ECO1_EQUIV)/candidate.v)
	$(call equivalence,sph_top,$(ECO1_EQUIV),$(ECO1_EQUIV)/candidate.v,$(ECO1_EQUIV_STAGES),$(ECO1_EQUIV_RTL),$(abspath $(TOP_PART_LIB)),core_clk,scan_en=0,scan_out)
	touch $@

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco1-route eco1-gds eco1-equiv

eco1-route: $(ECO1_FLOWTOP)/route.sum
eco1-gds:   $(ECO1_FLOWTOP)/final.gds
eco1-equiv: $(ECO1_EQUIV).done
