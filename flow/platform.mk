# -----------------------------------------------------------------------------
# platform.mk : ASAP7 kit paths, Liberty, LEF and cell lists
# -----------------------------------------------------------------------------
ifndef PLATFORM_MK

PLATFORM_MK       := 1
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
LIB_DIR           := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR           := $(PLATFORM_DIR)/lef
GDS_DIR           := $(PLATFORM_DIR)/gds

# -----------------------------------------------------------------------------
# Threshold voltages
# -----------------------------------------------------------------------------
# The first flavour gives the flops, clock buffers, ties, taps and fill.
VT_TAGS           := L R SL
VT_PRIMARY        := L
SLVT_MAX_PCT      := 32

# Electrical repair keeps this many percent below the slew and capacitance
# limits. At the top, the extracted wires into the partitions' pins came out
# with about 1.5 times the capacitance that placement and global routing
# estimate (190 um from the crossbar to slice 0: 50 fF extracted), and 103
# pins broke the 320 ps slew limit at SS, worst 443 ps. The partitions keep
# the limits themselves.
REPAIR_MARGIN_PCT          := 0
REPAIR_MARGIN_PCT_gab_tile := 35
repair_margin_pct           = $(or $(REPAIR_MARGIN_PCT_$(1)),$(REPAIR_MARGIN_PCT))

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
vt_name            = $(if $(filter SL,$(1)),SLVT,$(1)VT)
corner_libs        = $(foreach vt,$(VT_TAGS), \
                       $(LIB_DIR)/asap7sc7p5t_AO_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_INVBUF_$(call vt_name,$(vt))_$(1)_nldm_220122.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_OA_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(call vt_name,$(vt))_$(1)_nldm_211120.lib.gz \
                       $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(vt))_$(1)_nldm_220123.lib)

LIB_SS            := $(strip $(call corner_libs,SS))
LIB_TT            := $(strip $(call corner_libs,TT))
LIB_FF            := $(strip $(call corner_libs,FF))
SEQ_LIB_SS        := $(LIB_DIR)/asap7sc7p5t_SEQ_$(call vt_name,$(VT_PRIMARY))_SS_nldm_220123.lib

# Both memories have a typical view only, which serves every corner.
MACRO_LIB_REGFILE := $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LIB_STAGE   := $(LIB_DIR)/fakeram7_64x256.lib
MACRO_LIBS        := $(MACRO_LIB_REGFILE) $(MACRO_LIB_STAGE)
MACRO_CELLS       := fakeregfile_128x64 fakeram7_64x256

# -----------------------------------------------------------------------------
# LEF and GDS
# -----------------------------------------------------------------------------
TECH_LEF          := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEFS           := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF_REGFILE := $(LEF_DIR)/fakeregfile_128x64.lef
MACRO_LEF_STAGE   := $(LEF_DIR)/fakeram7_64x256.lef
SC_GDS            := $(foreach vt,$(VT_TAGS),$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)

# -----------------------------------------------------------------------------
# Cell lists
# -----------------------------------------------------------------------------
# DFFHQx4 has no scan twin and DFFASRHQN no scan form at all. The kit's
# fractional drives (x1p, xp) are barred for congestion, as in its own flow.
DONT_USE_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# Synthesis also keeps scan flops, clock gates, latches and falling-edge
# flops out of the mapping: scan comes later and clock gates are instantiated.
SYNTH_DONT_USE    := $(DONT_USE_CELLS) SDF* ICG* DHL* DLL* DFFLQN*

TIEHI_CELL        := TIEHIx1_ASAP7_75t_$(VT_PRIMARY)
TIELO_CELL        := TIELOx1_ASAP7_75t_$(VT_PRIMARY)
BUF_CELL          := BUFx2_ASAP7_75t_$(VT_PRIMARY)
HOLD_BUF_CELL     := BUFx2_ASAP7_75t_$(VT_PRIMARY)
TAP_CELL          := TAPCELL_ASAP7_75t_$(VT_PRIMARY)
FILL_CELLS        := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                       DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                       DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))
PLACE_SITE        := asap7sc7p5t
PORT_DRIVER_CELL  := BUFx4_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
LEVELS            := gab_slice gab_drain gab_tile
PARTITIONS        := gab_slice gab_drain
BUILD_DIR         ?= build

endif
