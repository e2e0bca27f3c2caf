# The tile of release 2.1 (the 1.1 GHz grade, power recovery): the tile's RTL with
# eco/ring_gates.patch, synthesized and laid out at 909 ps by the grade's method on release
# 1.2's outline, pins and pin order, as a drop-in for release 2.0's tile
R21T       := $(BUILD)/mlsd_tile_r21
R21T_FLOW  := flow/tile_r21
R21T_SDC   := $(G11T_SDC)
R21T_NETLIST := $(R21T)/synth/$(TILE).v
R21T_VIEWS := $(foreach corner,SS TT FF,$(R21T)/views/$(TILE)_$(corner).lib) $(R21T)/views/$(TILE).lef
R21T_GDS   := $(R21T)/final/$(TILE).gds

# setup margin of the routed ECO: the tile configuration's goal on setup_slack_ns
R21T_ECO_SETUP_MARGIN := 10

$(R21T)/%: override THREADS = 8
$(R21T)/%: export DESIGN          = $(TILE)
$(R21T)/%: export RESULTS         = $(R21T)
$(R21T)/%: export FLOW_DESIGN     = $(R21T_FLOW)
$(R21T)/%: export SDC_FILE        = $(R21T_SDC)
$(R21T)/%: export NETLIST         = $(R21T_NETLIST)
$(R21T)/%: export EXTRA_LEFS      =
$(R21T)/%: export EXTRA_LIBS_SLOW =
$(R21T)/%: export EXTRA_LIBS_FAST =

.PHONY: tile-r21-synth tile-r21-global tile-r21-place tile-r21-cts tile-r21-grt tile-r21-route tile-r21-eco tile-r21-final tile-r21-views
tile-r21-synth: $(R21T_NETLIST)
tile-r21-global: $(R21T)/global.odb
tile-r21-place: $(R21T)/place.odb $(R21T)/place.png
tile-r21-cts:   $(R21T)/cts.odb
tile-r21-grt:   $(R21T)/grt.odb
tile-r21-route: $(R21T)/route.odb
tile-r21-eco:   $(R21T)/eco.odb
tile-r21-final: $(R21T_GDS) $(R21T)/route.png
tile-r21-views: $(R21T_VIEWS)

ALL_TARGETS += tile-r21-final tile-r21-views

# synthesis of the patched copy at the grade's period
R21T_RTL := $(patsubst rtl/%,$(R21_SRC)/rtl/%,$(TILE_RTL))

$(R21T)/synth.key: $(R21_SRC)/mlsd_tile.json FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(SC_LEFS)" \
	  tools/synth.tcl $(R21_SRC)/mlsd_tile.json $(R21T_RTL) $(R21T_SDC)

$(R21T_NETLIST): $(R21T)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "synth: $(@D)"
	@RTL_FILES="$(R21T_RTL)" LIB_FILES="$(LIB_SLOW)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# release 1.0's stages to the legal placement, then the grade's from the tree on
R21T_SHARED := $(R21T_FLOW)/settings.tcl $(G11T_FLOW)/settings.tcl $(R12_FLOW)/settings.tcl \
  $(TILE_FLOW)/settings.tcl $(R21T_FLOW)/hold.tcl $(R12_FLOW)/hold.tcl $(FLOW_COMMON)/spares.tcl \
  $(R21T_SDC) $(COMMON_TCL) $(PNR_HOOK)

$(eval $(call pnr_stage,$(R21T),floorplan,synth,$(R21T_NETLIST),$(TILE_FLOW)/floorplan.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),scan,floorplan,$(R21T)/floorplan.odb,$(TILE_FLOW)/scan.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),grid,scan,$(R21T)/scan.odb,$(TILE_FLOW)/grid.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),pins,grid,$(R21T)/grid.odb,$(TILE_FLOW)/pins.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),global,pins,$(R21T)/pins.odb,$(TILE_FLOW)/global.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),stitch,global,$(R21T)/global.odb,$(TILE_FLOW)/stitch.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),place,stitch,$(R21T)/stitch.odb,$(TILE_FLOW)/place.tcl $(R21T_SHARED)))
$(eval $(call pnr_stage,$(R21T),cts,place,$(R21T)/place.odb,$(R21T_FLOW)/cts.tcl $(R21T_SHARED),$(CTS_ARGS) $(LIB_FAST)))
$(eval $(call pnr_stage,$(R21T),grt,cts,$(R21T)/cts.odb,$(R12_FLOW)/grt.tcl $(R21T_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(R21T),route,grt,$(R21T)/grt.odb,$(TILE_FLOW)/route.tcl $(R21T_SHARED),$(LIB_FAST) func))
$(eval $(call pnr_stage,$(R21T),eco,route,$(R21T)/route.odb,$(R21T_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(R21T_SHARED),$(LIB_FAST) setup $(R21T_ECO_SETUP_MARGIN)))
$(eval $(call pnr_stage,$(R21T),final,eco,$(R21T)/eco.odb,$(TILE_FLOW)/final.tcl $(R21T_SHARED)))

$(R21T)/route.odb: export SIGNOFF_MODE = func
$(R21T)/eco.odb: export ECO_SETUP_MARGIN = $(R21T_ECO_SETUP_MARGIN)

$(R21T_GDS): $(R21T)/final.odb $(FLOW_COMMON)/stream.py
	@echo "gds: $@"
	@$(call stream_gds,$(TILE),$(R21T)/final/$(TILE).def,$@,$(TECH_LEF) $(SC_LEFS),$(SC_GDS))

$(R21T)/place.png: $(R21T)/place.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(R21T)/place.def,$@)

$(R21T)/route.png: $(R21T)/final.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(R21T)/final/$(TILE).def,$@)

# views, one corner a session, from constraints without a driving cell
$(R21T)/views.key: $(R21T)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST)" $< $(TILE_FLOW)/views.tcl $(R21T_SHARED)

$(R21T)/views/$(TILE)_%.lib: $(R21T)/views.key | $(R21T)/final.odb
	@mkdir -p $(R21T)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* $(PNR) -log $(R21T)/logs/views_$*.log $(TILE_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(R21T)/logs/views_$*.log; exit 1)

$(R21T)/views/$(TILE).lef: $(R21T)/views/$(TILE)_SS.lib ;
$(R21T)/views/$(TILE).v: $(R21T)/views/$(TILE)_SS.lib ;
$(R21T)/views/$(TILE)_%.spef: $(R21T)/views/$(TILE)_%.lib ;
