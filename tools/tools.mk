# =============================================================================
# tools.mk
# Tool command lines and kit paths
# =============================================================================

THREADS       ?= 4

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

KIT_DIR       ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB       := $(KIT_DIR)/lib/NLDM
TECH_LEF      := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
RC_SCRIPT     := $(KIT_DIR)/setRC.tcl
RCX_RULES     := $(KIT_DIR)/rcx_patterns.rules
TRACKS_SCRIPT := $(KIT_DIR)/openRoad/make_tracks.tcl

# Flavours in use; the first gives taps, ties and fill.
VT_FLAVOURS   ?= L SL R

kit_cells = $(foreach t,$(2),$(KIT_LIB)/asap7sc7p5t_AO_$(t)VT_$(1)_nldm_211120.lib.gz \
                              $(KIT_LIB)/asap7sc7p5t_INVBUF_$(t)VT_$(1)_nldm_220122.lib.gz \
                              $(KIT_LIB)/asap7sc7p5t_OA_$(t)VT_$(1)_nldm_211120.lib.gz \
                              $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(t)VT_$(1)_nldm_211120.lib.gz \
                              $(KIT_LIB)/asap7sc7p5t_SEQ_$(t)VT_$(1)_nldm_220123.lib)

CELL_LIBS_SS  := $(call kit_cells,SS,$(VT_FLAVOURS))
CELL_LIBS_TT  := $(call kit_cells,TT,$(VT_FLAVOURS))
CELL_LIBS_FF  := $(call kit_cells,FF,$(VT_FLAVOURS))
CELL_LEFS     := $(foreach t,$(VT_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)
CELL_GDS      := $(foreach t,$(VT_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

# The SRAMs have one typical view, used at every corner.
SRAMS         := fakeram_256x128 fakeram7_64x256
SRAM_LEFS     := $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef)
SRAM_LIBS     := $(foreach m,$(SRAMS),$(KIT_LIB)/$(m).lib)

# DFFHQx4 and DFFLQx4 have no scan twin; scan cells, latches and the
# asynchronous flop come only by swap or by instance.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* DHL* DLL*

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH         := gatesyn
PNR           := laypnr -threads $(THREADS) -no_splash -exit
VIEWER        := QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp openroad -no_splash -exit
STA           := sta -no_splash -exit
EQUIV         := eqcheck
SIGNOFF       := signoff
SIM           := poppy
SIM_FOUR_STATE := tools/sim_four_state.sh

# Python with the layout module, for streaming GDS
PYTHON        ?= $(or $(PYTHON_EXE),python3)

# Synthesis of one level: $(call synthesize,TOP,OUT,FILES,SDC,MACRO_LIBS)
synthesize = SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
             SYNTH_SDC_DIR=/opt/signoff SYNTH_MACRO_LIBS="$(5)" \
             SYNTH_CELL_LIBS="$(CELL_LIBS_SS)" SYNTH_DONT_USE="$(DONT_USE)" \
             SYNTH_THREADS=$(THREADS) \
             $(SYNTH) $(SYNTH_SCRIPT) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }; \
             $(call unmatched_sdc,$(2)/synth.log,SDC-002)

# Equivalence of a layout netlist to the RTL, with the synthesis stages as hints:
# $(call equivalence,TOP,FOLDER,NETLIST,STAGES,FILES,MACRO_LIBS,CLOCK,HOLD,REMOVED_OUTPUTS)
equivalence = EQUIV_LIBS="$(CELL_LIBS_SS) $(6)" EQUIV_CLOCK=$(7) EQUIV_HOLD="$(8)" \
              EQUIV_REMOVED="$(9)" THREADS=$(THREADS) \
              tools/equiv.sh $(1) $(2) $(3) $(4) -- $(5)

# Layout step: $(call layout,SCRIPT,LOG)
layout        = $(PNR) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
                $(call unmatched_sdc,$(2),STA-036[0-9]|STA-0473)

# A constraint that names nothing, or that the tool can't run, stops the flow.
unmatched_sdc = ! grep -E '$(2)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
