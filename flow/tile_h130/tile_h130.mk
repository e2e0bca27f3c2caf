# The tile of the 130 um derivative (release 3.0): release 1.0's netlist at 1.0 GHz laid out
# anew in the derivative's outline, with release 1.2's method: spare groups, chains stitched
# by leaf after the tree and hold repaired in the sign-off's modes
H13T       := $(BUILD)/mlsd_tile_h130
H13T_FLOW  := flow/tile_h130
H13T_SDC   := constraints/mlsd_tile_h130.sdc
H13T_VIEWS := $(foreach corner,SS TT FF,$(H13T)/views/$(TILE)_$(corner).lib) $(H13T)/views/$(TILE).lef
H13T_GDS   := $(H13T)/final/$(TILE).gds

$(H13T)/%: override THREADS = 8
$(H13T)/%: export DESIGN          = $(TILE)
$(H13T)/%: export RESULTS         = $(H13T)
$(H13T)/%: export FLOW_DESIGN     = $(H13T_FLOW)
$(H13T)/%: export SDC_FILE        = $(H13T_SDC)
$(H13T)/%: export NETLIST         = $(TILE_NETLIST)
$(H13T)/%: export EXTRA_LEFS      =
$(H13T)/%: export EXTRA_LIBS_SLOW =
$(H13T)/%: export EXTRA_LIBS_FAST =

.PHONY: tile-h130-floorplan tile-h130-global tile-h130-place tile-h130-cts tile-h130-grt tile-h130-route tile-h130-eco tile-h130-final tile-h130-views
tile-h130-floorplan: $(H13T)/floorplan.odb
tile-h130-global:    $(H13T)/global.odb
tile-h130-place:     $(H13T)/place.odb $(H13T)/place.png
tile-h130-cts:       $(H13T)/cts.odb
tile-h130-grt:       $(H13T)/grt.odb
tile-h130-route:     $(H13T)/route.odb
tile-h130-eco:       $(H13T)/eco.odb
tile-h130-final:     $(H13T_GDS) $(H13T)/route.png
tile-h130-views:     $(H13T_VIEWS)

ALL_TARGETS += tile-h130-final tile-h130-views

# release 1.0's netlist is the start
$(H13T)/synth.key: $(TILE_DIR)/synth.key FORCE
	@$(STAMP) $@ "" $<

# release 1.0's stages to the legal placement, then release 1.2's from the tree on, with the
# grade's power recovery after the tree
H13T_SHARED := $(H13T_FLOW)/settings.tcl $(R12_FLOW)/settings.tcl $(TILE_FLOW)/settings.tcl \
  $(H13T_FLOW)/hold.tcl $(R12_FLOW)/hold.tcl $(FLOW_COMMON)/spares.tcl $(H13T_SDC) $(COMMON_TCL) $(PNR_HOOK)

$(eval $(call pnr_stage,$(H13T),floorplan,synth,$(TILE_NETLIST),$(TILE_FLOW)/floorplan.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),scan,floorplan,$(H13T)/floorplan.odb,$(TILE_FLOW)/scan.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),grid,scan,$(H13T)/scan.odb,$(TILE_FLOW)/grid.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),pins,grid,$(H13T)/grid.odb,$(TILE_FLOW)/pins.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),global,pins,$(H13T)/pins.odb,$(TILE_FLOW)/global.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),stitch,global,$(H13T)/global.odb,$(TILE_FLOW)/stitch.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),place,stitch,$(H13T)/stitch.odb,$(TILE_FLOW)/place.tcl $(H13T_SHARED)))
$(eval $(call pnr_stage,$(H13T),cts,place,$(H13T)/place.odb,$(G11T_FLOW)/cts.tcl $(H13T_SHARED),$(CTS_ARGS) $(LIB_FAST)))
$(eval $(call pnr_stage,$(H13T),grt,cts,$(H13T)/cts.odb,$(R12_FLOW)/grt.tcl $(H13T_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(H13T),route,grt,$(H13T)/grt.odb,$(TILE_FLOW)/route.tcl $(H13T_SHARED),$(LIB_FAST) func))
$(eval $(call pnr_stage,$(H13T),eco,route,$(H13T)/route.odb,$(R12_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(H13T_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(H13T),final,eco,$(H13T)/eco.odb,$(TILE_FLOW)/final.tcl $(H13T_SHARED)))

$(H13T)/route.odb: export SIGNOFF_MODE = func

$(H13T_GDS): $(H13T)/final.odb $(FLOW_COMMON)/stream.py
	@echo "gds: $@"
	@$(call stream_gds,$(TILE),$(H13T)/final/$(TILE).def,$@,$(TECH_LEF) $(SC_LEFS),$(SC_GDS))

$(H13T)/place.png: $(H13T)/place.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(H13T)/place.def,$@)

$(H13T)/route.png: $(H13T)/final.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(H13T)/final/$(TILE).def,$@)

# views, one corner a session, from constraints without a driving cell
$(H13T)/views.key: $(H13T)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST)" $< $(TILE_FLOW)/views.tcl $(H13T_SHARED)

$(H13T)/views/$(TILE)_%.lib: $(H13T)/views.key | $(H13T)/final.odb
	@mkdir -p $(H13T)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* $(PNR) -log $(H13T)/logs/views_$*.log $(TILE_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(H13T)/logs/views_$*.log; exit 1)

$(H13T)/views/$(TILE).lef: $(H13T)/views/$(TILE)_SS.lib ;
$(H13T)/views/$(TILE).v: $(H13T)/views/$(TILE)_SS.lib ;
$(H13T)/views/$(TILE)_%.spef: $(H13T)/views/$(TILE)_%.lib ;
