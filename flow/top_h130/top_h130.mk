# The top of the 130 um derivative (release 3.0): release 1.3's sources, synthesized at
# 1.0 GHz as release 1.3's, laid out anew on the derivative's tile in the 130 um slot, with
# release 1.2's spare groups and hold repaired in the sign-off's modes
H13        := $(BUILD)/mlsd_top_h130
H13_FLOW   := flow/top_h130
H13_NETLIST := $(TOP13_DIR)/synth/$(TOP).v
H13_FINAL  := $(H13)/final/$(TOP)

H13_TILE_VIEWS    := $(H13T)/views
H13_TILE_LEF      := $(H13_TILE_VIEWS)/mlsd_tile.lef
H13_TILE_LIB_SLOW := $(H13_TILE_VIEWS)/mlsd_tile_SS.lib
H13_TILE_LIB_FAST := $(H13_TILE_VIEWS)/mlsd_tile_FF.lib

$(H13)/%: override THREADS = 4
$(H13)/%: export DESIGN          = $(TOP)
$(H13)/%: export RESULTS         = $(H13)
$(H13)/%: export FLOW_DESIGN     = $(H13_FLOW)
$(H13)/%: export SDC_FILE        = $(TOP_SDC)
$(H13)/%: export NETLIST         = $(H13_NETLIST)
$(H13)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(H13_TILE_LEF)
$(H13)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(H13_TILE_LIB_SLOW)
$(H13)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(H13_TILE_LIB_FAST)
$(H13)/%: export TILE_LIB_SLOW  := $(H13_TILE_LIB_SLOW)
$(H13)/%: export TILE_LIB_FAST  := $(H13_TILE_LIB_FAST)

.PHONY: top-h130-floorplan top-h130-place top-h130-cts top-h130-repair top-h130-route top-h130-eco top-h130-final
top-h130-floorplan: $(H13)/floorplan.odb
top-h130-place:     $(H13)/place.odb
top-h130-cts:       $(H13)/cts.odb
top-h130-repair:    $(H13)/repair.odb
top-h130-route:     $(H13)/route.odb
top-h130-eco:       $(H13)/eco.odb
top-h130-final:     $(H13_FINAL).gds runs/top_h130_route.png

ALL_TARGETS += top-h130-final

# release 1.3's synthesis is the start
$(H13)/synth.key: $(H13_NETLIST) FORCE
	@$(STAMP) $@ "" $<

# release 1.0's stages with the derivative's floorplan, then the grade's tree, repair and ECO
H13_SHARED := $(H13_FLOW)/settings.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(COMMON_TCL) $(PNR_HOOK) $(H13_TILE_LEF)
H13_CLOCK  := $(H13_FLOW)/clock.tcl $(TOP_FLOW)/clock.tcl
H13_HOPS   := $(H13_FLOW)/hops.tcl $(TOP_FLOW)/hops.tcl
H13_HOLD   := $(H13_FLOW)/hold.tcl $(R12_FLOW)/hold.tcl $(FLOW_COMMON)/spares.tcl

$(H13)/floorplan.key: $(H13_TILE_LEF) $(H13_TILE_LIB_SLOW) $(H13_TILE_LIB_FAST) $(H13_TILE_VIEWS)/mlsd_tile_TT.lib

$(eval $(call pnr_stage,$(H13),floorplan,synth,$(H13_NETLIST),$(H13_FLOW)/floorplan.tcl $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),scan,floorplan,$(H13)/floorplan.odb,$(TOP_FLOW)/scan.tcl $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),grid,scan,$(H13)/scan.odb,$(TOP_FLOW)/grid.tcl $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),pins,grid,$(H13)/grid.odb,$(TOP_FLOW)/pins.tcl $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),global,pins,$(H13)/pins.odb,$(TOP_FLOW)/global.tcl $(H13_HOPS) $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),stitch,global,$(H13)/global.odb,$(TOP_FLOW)/stitch.tcl $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),place,stitch,$(H13)/stitch.odb,$(TOP_FLOW)/place.tcl $(H13_HOPS) $(H13_SHARED)))
$(eval $(call pnr_stage,$(H13),cts,place,$(H13)/place.odb,$(G11_FLOW)/cts.tcl $(H13_CLOCK) $(H13_SHARED) $(H13_TILE_LIB_SLOW) $(H13_TILE_LIB_FAST),$(LIB_FAST)))
$(eval $(call pnr_stage,$(H13),repair,cts,$(H13)/cts.odb,$(H13_FLOW)/repair.tcl $(H13_FLOW)/spares.tcl $(H13_CLOCK) $(H13_HOPS) $(H13_HOLD) $(H13_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(H13),route,repair,$(H13)/repair.odb,$(TOP_FLOW)/route.tcl $(H13_CLOCK) $(H13_HOPS) $(H13_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(H13),eco,route,$(H13)/route.odb,$(G11_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(H13_CLOCK) $(H13_HOPS) $(H13_HOLD) $(H13_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(H13),final,eco,$(H13)/eco.odb,$(TOP_FLOW)/final.tcl $(H13_CLOCK) $(H13_FLOW)/bumps.tcl $(TOP_FLOW)/bumps.tcl $(H13_SHARED),$(LIB_FAST)))

$(H13_FINAL).gds: $(H13)/final.odb $(H13T_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(H13_FINAL).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(H13_TILE_LEF),$(SC_GDS) $(H13T_GDS) $(MEMORY_BOXES))

$(H13)/place.png: $(H13)/place.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(H13_TILE_LEF)" $(call picture,$(H13)/place.def,$@)

runs/top_h130_route.png: $(H13)/final.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(H13_TILE_LEF)" $(call picture,$(H13_FINAL).def,$(H13)/route.png)
	@cp $(H13)/route.png $@
