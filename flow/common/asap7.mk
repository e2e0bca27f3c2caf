PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first gives the tap, tie and filler cells
VT_TAGS      := R L SL
VT_NAMES     := RVT LVT SLVT

TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS      := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SC_GDS       := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LYT_TEMPLATE := $(PLATFORM_DIR)/KLayout/asap7.lyt

asap7_libs = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIB_SLOW     := $(call asap7_libs,SS)
LIB_FAST     := $(call asap7_libs,FF)
LIB_TYPICAL  := $(call asap7_libs,TT)

# cells that neither synthesis nor repair may choose
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, the scan and gate cells come in
# by the swap and the RTL's wrappers only
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

TAP_CELL     := TAPCELL_ASAP7_75t_R
TIE_LO_CELL  := TIELOx1_ASAP7_75t_R
TIE_HI_CELL  := TIEHIx1_ASAP7_75t_R
FILL_CELLS   := $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

PLACE_SITE   := asap7sc7p5t
TRACKS_TCL   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL       := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

export PLATFORM_DIR TECH_LEF SC_LEFS LIB_SLOW LIB_FAST LIB_TYPICAL DONT_USE_CELLS
export TAP_CELL TIE_LO_CELL TIE_HI_CELL FILL_CELLS PLACE_SITE TRACKS_TCL RC_TCL RCX_RULES
