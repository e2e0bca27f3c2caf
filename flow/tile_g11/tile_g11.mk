# The tile of the 1.1 GHz grade: release 1.3's tile function (the tile's RTL is unchanged
# since release 1.0) synthesized and laid out at 909 ps on release 1.2's outline, pins and
# method: spare groups, chains stitched by leaf after the tree, hold in the sign-off's modes
G11T       := $(BUILD)/mlsd_tile_g11
G11T_FLOW  := flow/tile_g11
G11T_SDC   := constraints/mlsd_tile_g11.sdc
G11T_NETLIST := $(G11T)/synth/$(TILE).v
G11T_VIEWS := $(foreach corner,SS TT FF,$(G11T)/views/$(TILE)_$(corner).lib) $(G11T)/views/$(TILE).lef
G11T_GDS   := $(G11T)/final/$(TILE).gds

# setup margin of the routed ECO: the tile configuration's goal on setup_slack_ns
G11T_ECO_SETUP_MARGIN := 10

$(G11T)/%: override THREADS = 8
$(G11T)/%: export DESIGN          = $(TILE)
$(G11T)/%: export RESULTS         = $(G11T)
$(G11T)/%: export FLOW_DESIGN     = $(G11T_FLOW)
$(G11T)/%: export SDC_FILE        = $(G11T_SDC)
$(G11T)/%: export NETLIST         = $(G11T_NETLIST)
$(G11T)/%: export EXTRA_LEFS      =
$(G11T)/%: export EXTRA_LIBS_SLOW =
$(G11T)/%: export EXTRA_LIBS_FAST =

.PHONY: tile-g11-synth tile-g11-place tile-g11-cts tile-g11-grt tile-g11-route tile-g11-eco tile-g11-final tile-g11-views
tile-g11-synth: $(G11T_NETLIST)
tile-g11-place: $(G11T)/place.odb $(G11T)/place.png
tile-g11-cts:   $(G11T)/cts.odb
tile-g11-grt:   $(G11T)/grt.odb
tile-g11-route: $(G11T)/route.odb
tile-g11-eco:   $(G11T)/eco.odb
tile-g11-final: $(G11T_GDS) $(G11T)/route.png
tile-g11-views: $(G11T_VIEWS)

ALL_TARGETS += tile-g11-final tile-g11-views

# synthesis at the grade's period
$(G11T)/synth.key: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(SC_LEFS)" \
	  tools/synth.tcl $(TILE_JSON) $(TILE_RTL) $(G11T_SDC)

$(G11T_NETLIST): $(G11T)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "synth: $(@D)"
	@RTL_FILES="$(TILE_RTL)" LIB_FILES="$(LIB_SLOW)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# release 1.0's stages to the legal placement, then release 1.2's from the tree on
G11T_SHARED := $(G11T_FLOW)/settings.tcl $(R12_FLOW)/settings.tcl $(TILE_FLOW)/settings.tcl \
  $(G11T_FLOW)/hold.tcl $(R12_FLOW)/hold.tcl $(FLOW_COMMON)/spares.tcl $(G11T_SDC) $(COMMON_TCL) $(PNR_HOOK)

$(eval $(call pnr_stage,$(G11T),floorplan,synth,$(G11T_NETLIST),$(TILE_FLOW)/floorplan.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),scan,floorplan,$(G11T)/floorplan.odb,$(TILE_FLOW)/scan.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),grid,scan,$(G11T)/scan.odb,$(TILE_FLOW)/grid.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),pins,grid,$(G11T)/grid.odb,$(TILE_FLOW)/pins.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),global,pins,$(G11T)/pins.odb,$(TILE_FLOW)/global.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),stitch,global,$(G11T)/global.odb,$(TILE_FLOW)/stitch.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),place,stitch,$(G11T)/stitch.odb,$(TILE_FLOW)/place.tcl $(G11T_SHARED)))
$(eval $(call pnr_stage,$(G11T),cts,place,$(G11T)/place.odb,$(G11T_FLOW)/cts.tcl $(G11T_SHARED),$(CTS_ARGS) $(LIB_FAST)))
$(eval $(call pnr_stage,$(G11T),grt,cts,$(G11T)/cts.odb,$(R12_FLOW)/grt.tcl $(G11T_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(G11T),route,grt,$(G11T)/grt.odb,$(TILE_FLOW)/route.tcl $(G11T_SHARED),$(LIB_FAST) func))
$(eval $(call pnr_stage,$(G11T),eco,route,$(G11T)/route.odb,$(R12_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(G11T_SHARED),$(LIB_FAST) setup $(G11T_ECO_SETUP_MARGIN)))
$(eval $(call pnr_stage,$(G11T),final,eco,$(G11T)/eco.odb,$(TILE_FLOW)/final.tcl $(G11T_SHARED)))

$(G11T)/route.odb: export SIGNOFF_MODE = func
$(G11T)/eco.odb: export ECO_SETUP_MARGIN = $(G11T_ECO_SETUP_MARGIN)

$(G11T_GDS): $(G11T)/final.odb $(FLOW_COMMON)/stream.py
	@echo "gds: $@"
	@$(call stream_gds,$(TILE),$(G11T)/final/$(TILE).def,$@,$(TECH_LEF) $(SC_LEFS),$(SC_GDS))

$(G11T)/place.png: $(G11T)/place.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(G11T)/place.def,$@)

$(G11T)/route.png: $(G11T)/final.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(G11T)/final/$(TILE).def,$@)

# views, one corner a session, from constraints without a driving cell
$(G11T)/views.key: $(G11T)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST)" $< $(TILE_FLOW)/views.tcl $(G11T_SHARED)

$(G11T)/views/$(TILE)_%.lib: $(G11T)/views.key | $(G11T)/final.odb
	@mkdir -p $(G11T)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* $(PNR) -log $(G11T)/logs/views_$*.log $(TILE_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(G11T)/logs/views_$*.log; exit 1)

$(G11T)/views/$(TILE).lef: $(G11T)/views/$(TILE)_SS.lib ;
$(G11T)/views/$(TILE).v: $(G11T)/views/$(TILE)_SS.lib ;
$(G11T)/views/$(TILE)_%.spef: $(G11T)/views/$(TILE)_%.lib ;

# leakage of release 1.2's tile and the grade's at TT and at SS (100 C), by the timer's
# default activity
.PHONY: tile-g11-leakage
tile-g11-leakage: $(G11T)/final.odb $(R12)/final.odb
	@mkdir -p $(G11T)/checks
	@for corner in TT SS; do \
	  libs="$(LIB_TYPICAL)"; [ $$corner = SS ] && libs="$(LIB_SLOW)"; \
	  for database in $(R12)/final.odb $(G11T)/final.odb; do \
	    LEAKAGE_CORNER=$$corner LEAKAGE_DB=$$database LEAKAGE_LIBS="$$libs" THREADS=4 \
	      $(STA) scripts/leakage.tcl 2>&1 | grep -E '^(leakage|FAIL)' || exit 1; \
	  done; \
	done | tee $(G11T)/checks/leakage.txt; test $$(grep -c '^leakage' $(G11T)/checks/leakage.txt) -eq 4
