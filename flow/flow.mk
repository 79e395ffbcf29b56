# ============================================================================
# flow.mk : kit files, cell lists and stage settings
# ============================================================================
PLATFORM_DIR   := $(BUILD)/platform/asap7
KIT_DIR        := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# The first threshold voltage gives the flops, ties and buffers.
VT_LIST        ?= LVT RVT SLVT
VT_TAG_LVT     := L
VT_TAG_RVT     := R
VT_TAG_SLVT    := SL

corner_libs     = $(foreach vt,$(VT_LIST), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_SS         := $(call corner_libs,SS)
LIB_FF         := $(call corner_libs,FF)
LIB_TT         := $(call corner_libs,TT)
SYNTH_LIB      := $(foreach lib,$(LIB_SS),$(if $(findstring _SLVT_,$(lib)),$(subst /lib/NLDM/,/lib/synth/,$(lib)),$(lib)))
CELL_LEF       := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
MACROS         := fakeram7_128x64 fakeregfile_128x64
MACRO_LEF      := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIB      := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_POWER_LIB := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/power/$(macro).lib)

PRIMARY_TAG    := $(VT_TAG_$(firstword $(VT_LIST)))
TIEHI_CELL     := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIELO_CELL     := TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
BUFFER_CELL    := BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
TAP_CELL       := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)

# The platform's own list is read from its configuration, so that it stays the kit's.
PLATFORM_DONT_USE := $(shell sed -n 's/^export DONT_USE_CELLS *+*= *//p' $(KIT_DIR)/config.mk)
ifeq ($(strip $(PLATFORM_DONT_USE)),)
$(error no DONT_USE_CELLS found in $(KIT_DIR)/config.mk)
endif

# Flops without a scan twin, latches and negative-edge flops are barred, so
# that every flop maps to DFFHQNx1 to x3 and can be swapped for SDFH.
OWN_DONT_USE   := DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
DONT_USE_CELLS := $(PLATFORM_DONT_USE) $(OWN_DONT_USE)

# After the scan swap the resizer may size the SDFH flops, but never SDFL.
DONT_USE_PLACE := $(filter-out SDF*,$(DONT_USE_CELLS)) SDFL*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
CLOCK_PERIOD_PS ?= 1000
ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_FF    := 3.898

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------
CORNERS        ?= ss ff
SDC_DIR        ?= flow/sdc

export PLATFORM_DIR CELL_LEF MACRO_LEF MACRO_LIB MACRO_POWER_LIB LIB_SS LIB_FF LIB_TT
export DONT_USE_CELLS DONT_USE_PLACE TIEHI_CELL TIELO_CELL BUFFER_CELL TAP_CELL
export ABC_DRIVER_CELL ABC_LOAD_FF CLOCK_PERIOD_PS CORNERS THREADS
export FLOW_DIR := flow
