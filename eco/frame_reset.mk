# Releases 1.4, 2.2 and 3.1 of the top: the routed top of each product, release 1.3's,
# 2.0's (which release 2.1 keeps) and 3.0's, whose sample reader's offsets leave reset behind
# the frame counter through one two-input gate a bit, placed in fill beside its register
FRAME_R14 := $(BUILD)/mlsd_top_r14
FRAME_R22 := $(BUILD)/mlsd_top_r22
FRAME_R31 := $(BUILD)/mlsd_top_r31

# frame_top DIR, NAME, RELEASED TOP, FLOW DESIGN, SDC, TILE VIEWS, TILE GDS, KEEP-OUTS
define frame_top
.PHONY: top-$(2)-eco top-$(2)-final
top-$(2)-eco:   $(1)/eco.odb
top-$(2)-final: $(1)/final/$$(TOP).gds

ALL_TARGETS += top-$(2)-final

$(1)/%: override THREADS = 4
$(1)/%: export DESIGN          = $$(TOP)
$(1)/%: export RESULTS         = $(1)
$(1)/%: export FLOW_DESIGN     = $(4)
$(1)/%: export SDC_FILE        = $(5)
$(1)/%: export EXTRA_LEFS      = $$(MEMORY_LEFS) $(6)/mlsd_tile.lef
$(1)/%: export EXTRA_LIBS_SLOW = $$(MEMORY_LIBS) $(6)/mlsd_tile_SS.lib
$(1)/%: export EXTRA_LIBS_FAST = $$(MEMORY_LIBS) $(6)/mlsd_tile_FF.lib
$(1)/%: export TILE_LIB_SLOW  := $(6)/mlsd_tile_SS.lib
$(1)/%: export TILE_LIB_FAST  := $(6)/mlsd_tile_FF.lib
$(1)/%: export ECO_KEEPOUT = $(8)

# the released top's final database and DEF are the start
$(1)/start.key: $(3)/final.key FORCE
	@$$(STAMP) $$@ "" $(3)/final.key

$(1)/start.odb: $(1)/start.key | $(3)/final.odb
	@mkdir -p $$(@D)
	@cp $(3)/final.odb $$@
	@cp $(3)/final/$$(TOP).def $(1)/start.def

$(1)/eco.key: $(1)/start.key FORCE
	@$$(STAMP) $$@ "$$(PNR_VERSION) $$(DONT_USE_CELLS) threads $$(THREADS) $$(LIB_FAST) $$(FILL_CELLS)$(if $(8), keepout $(8))" $$< \
	  eco/frame_reset.tcl $$(FLOW_COMMON)/eco.tcl $$(COMMON_TCL) $$(PNR_HOOK) $(4)/settings.tcl $$(TOP_FLOW)/settings.tcl \
	  $(4)/clock.tcl $$(TOP_FLOW)/clock.tcl $(4)/hops.tcl $$(TOP_FLOW)/hops.tcl $(5) \
	  $(6)/mlsd_tile.lef $(6)/mlsd_tile_SS.lib $(6)/mlsd_tile_FF.lib

$(1)/eco.odb: $(1)/eco.key | $(1)/start.odb
	@mkdir -p $(1)/logs
	@echo "eco: $(1)"
	@$$(PNR) -log $(1)/logs/eco.log eco/frame_reset.tcl > /dev/null 2>&1 || (tail -30 $(1)/logs/eco.log; exit 1)
	@grep '^eco: ' $(1)/logs/eco.log | tail -3

$(1)/final.key: $(1)/eco.key FORCE
	@$$(STAMP) $$@ "$$(PNR_VERSION) $$(DONT_USE_CELLS) threads $$(THREADS) $$(LIB_FAST)" $$< \
	  $$(TOP_FLOW)/final.tcl $(4)/bumps.tcl $$(TOP_FLOW)/bumps.tcl

$(1)/final.odb: $(1)/final.key | $(1)/eco.odb
	@mkdir -p $(1)/logs
	@echo "final: $(1)"
	@$$(PNR) -log $(1)/logs/final.log $$(TOP_FLOW)/final.tcl > /dev/null 2>&1 || (tail -30 $(1)/logs/final.log; exit 1)

$(1)/final/$$(TOP).gds: $(1)/final.odb $(7) $$(MEMORY_BOXES)
	@echo "gds: $$@"
	@$$(call stream_gds,$$(TOP),$(1)/final/$$(TOP).def,$$@,$$(TECH_LEF) $$(SC_LEFS) $$(MEMORY_LEFS) $(6)/mlsd_tile.lef,$$(SC_GDS) $(7) $$(MEMORY_BOXES))
endef

# release 1.4 (1.0 GHz), on release 1.2's tile
$(eval $(call frame_top,$(FRAME_R14),r14,$(TOP13_DIR),$(TOP_FLOW),$(TOP_SDC),$(R12)/views,$(R12_GDS)))

# release 2.2 (1.1 GHz), on release 2.1's tile; the M4 track beside the end of net _00282_ is
# kept free while the change is routed, where the reset net's wire otherwise ended 1 nm
# into a parallel run with it (M4.S.5)
$(eval $(call frame_top,$(FRAME_R22),r22,$(G11),$(G11_FLOW),$(G11_SDC),$(R21T)/views,$(R21T_GDS),M4 153.45 54.624 153.56 54.648))

# release 3.1 (130 um derivative), on release 3.0's tile
$(eval $(call frame_top,$(FRAME_R31),r31,$(H13),$(H13_FLOW),$(TOP_SDC),$(H13T)/views,$(H13T_GDS)))
