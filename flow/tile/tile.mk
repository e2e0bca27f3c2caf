TILE      := mlsd_tile
TILE_DIR  := $(BUILD)/$(TILE)
TILE_JSON := designs/$(TILE).json
TILE_SDC  := constraints/$(TILE).sdc
TILE_FLOW := flow/tile

TILE_RTL  := $(call design_files,$(TILE_JSON),files)

TILE_NETLIST := $(TILE_DIR)/synth/$(TILE).v
TILE_VIEWS   := $(foreach corner,SS TT FF,$(TILE_DIR)/views/$(TILE)_$(corner).lib) \
  $(TILE_DIR)/views/$(TILE).lef

# the layout repeats exactly only at one thread count, so the tile's is fixed
$(TILE_DIR)/%: override THREADS = 8
$(TILE_DIR)/%: export DESIGN      = $(TILE)
$(TILE_DIR)/%: export RESULTS     = $(TILE_DIR)
$(TILE_DIR)/%: export FLOW_DESIGN = $(TILE_FLOW)
$(TILE_DIR)/%: export SDC_FILE    = $(TILE_SDC)
$(TILE_DIR)/%: export NETLIST     = $(TILE_NETLIST)

# the top's floorplan needs the tile's views, and make passes the top's own settings on
# to the tile's stages that it builds for them, so the tile clears those it must not see
$(TILE_DIR)/%: export EXTRA_LEFS      =
$(TILE_DIR)/%: export EXTRA_LIBS_SLOW =
$(TILE_DIR)/%: export EXTRA_LIBS_FAST =

.PHONY: tile-synth tile-floorplan tile-scan tile-grid tile-pins tile-global tile-stitch tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-views
tile-synth:     $(TILE_NETLIST)
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-scan:      $(TILE_DIR)/scan.odb
tile-grid:      $(TILE_DIR)/grid.odb
tile-pins:      $(TILE_DIR)/pins.odb
tile-global:    $(TILE_DIR)/global.odb
tile-stitch:    $(TILE_DIR)/stitch.odb
tile-place:     $(TILE_DIR)/place.odb $(TILE_DIR)/place.png
tile-cts:       $(TILE_DIR)/cts.odb
tile-grt:       $(TILE_DIR)/grt.odb
tile-route:     $(TILE_DIR)/route.odb
tile-eco:       $(TILE_DIR)/eco.odb
tile-final:     $(TILE_DIR)/final/$(TILE).gds $(TILE_DIR)/route.png
tile-views:     $(TILE_VIEWS)

ALL_TARGETS += tile-final tile-views
CI_TARGETS  += tile-check tile-equiv

# synthesis
$(TILE_DIR)/synth.key: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(SC_LEFS)" \
	  tools/synth.tcl $(TILE_JSON) $(TILE_RTL) $(TILE_SDC)

$(TILE_NETLIST): $(TILE_DIR)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "synth: $(@D)"
	@RTL_FILES="$(TILE_RTL)" LIB_FILES="$(LIB_SLOW)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# layout stages, each from the one before
TILE_SHARED := $(TILE_FLOW)/settings.tcl $(TILE_SDC) $(COMMON_TCL) $(PNR_HOOK)

$(eval $(call pnr_stage,$(TILE_DIR),floorplan,synth,$(TILE_NETLIST),$(TILE_FLOW)/floorplan.tcl $(TILE_SHARED)))
$(eval $(call pnr_stage,$(TILE_DIR),scan,floorplan,$(TILE_DIR)/floorplan.odb,$(TILE_FLOW)/scan.tcl $(TILE_SHARED)))
$(eval $(call pnr_stage,$(TILE_DIR),grid,scan,$(TILE_DIR)/scan.odb,$(TILE_FLOW)/grid.tcl $(TILE_SHARED)))
$(eval $(call pnr_stage,$(TILE_DIR),pins,grid,$(TILE_DIR)/grid.odb,$(TILE_FLOW)/pins.tcl $(TILE_SHARED)))
$(eval $(call pnr_stage,$(TILE_DIR),global,pins,$(TILE_DIR)/pins.odb,$(TILE_FLOW)/global.tcl $(TILE_SHARED)))
$(eval $(call pnr_stage,$(TILE_DIR),stitch,global,$(TILE_DIR)/global.odb,$(TILE_FLOW)/stitch.tcl $(TILE_SHARED)))
$(eval $(call pnr_stage,$(TILE_DIR),place,stitch,$(TILE_DIR)/stitch.odb,$(TILE_FLOW)/place.tcl $(TILE_SHARED)))

$(eval $(call pnr_stage,$(TILE_DIR),cts,place,$(TILE_DIR)/place.odb,$(TILE_FLOW)/cts.tcl $(TILE_SHARED),$(CTS_ARGS) $(LIB_FAST)))

$(eval $(call pnr_stage,$(TILE_DIR),grt,cts,$(TILE_DIR)/cts.odb,$(TILE_FLOW)/grt.tcl $(TILE_SHARED),$(LIB_FAST)))

$(eval $(call pnr_stage,$(TILE_DIR),route,grt,$(TILE_DIR)/grt.odb,$(TILE_FLOW)/route.tcl $(TILE_SHARED),$(LIB_FAST)))

$(eval $(call pnr_stage,$(TILE_DIR),eco,route,$(TILE_DIR)/route.odb,$(TILE_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(TILE_SHARED),$(LIB_FAST)))

$(eval $(call pnr_stage,$(TILE_DIR),final,eco,$(TILE_DIR)/eco.odb,$(TILE_FLOW)/final.tcl $(TILE_SHARED)))

# layout and pictures
$(TILE_DIR)/final/$(TILE).gds: $(TILE_DIR)/final.odb $(FLOW_COMMON)/stream.py
	@echo "gds: $@"
	@$(call stream_gds,$(TILE),$(TILE_DIR)/final/$(TILE).def,$@,$(TECH_LEF) $(SC_LEFS),$(SC_GDS))

$(TILE_DIR)/route.png: $(TILE_DIR)/final.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(TILE_DIR)/final/$(TILE).def,$@)

# views, one corner a session, from constraints without a driving cell
$(TILE_DIR)/views.key: $(TILE_DIR)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST)" $< $(TILE_FLOW)/views.tcl $(TILE_SHARED)

$(TILE_DIR)/views/$(TILE)_%.lib: $(TILE_DIR)/views.key | $(TILE_DIR)/final.odb
	@mkdir -p $(TILE_DIR)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* $(PNR) -log $(TILE_DIR)/logs/views_$*.log $(TILE_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(TILE_DIR)/logs/views_$*.log; exit 1)

$(TILE_DIR)/views/$(TILE).lef: $(TILE_DIR)/views/$(TILE)_SS.lib

$(TILE_DIR)/place.png: $(TILE_DIR)/place.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(TILE_DIR)/place.def,$@)

# checks for continuous integration: the flow through the scan stitch, held to its
# constraints and supplies, and the stitched netlist proved equal to the RTL
.PHONY: tile-check tile-equiv
tile-check: $(TILE_DIR)/check.rpt
tile-equiv: $(TILE_DIR)/equiv.log

$(TILE_DIR)/check.rpt: $(TILE_DIR)/stitch.odb FORCE
	@CHECK_STAGE=stitch $(PNR) -log $(TILE_DIR)/logs/check.log $(FLOW_COMMON)/check.tcl > /dev/null 2>&1 \
	  || (grep "^FAIL" $(TILE_DIR)/logs/check.log || tail -20 $(TILE_DIR)/logs/check.log; exit 1)
	@grep "^PASS" $(TILE_DIR)/logs/check.log
	@cp $(TILE_DIR)/reports/check.rpt $@

# the floorplan check is written with the top's and builds nothing, so the placement is
# made ahead of it here
check-floorplan-tile: $(TILE_DIR)/place.odb

$(TILE_DIR)/equiv.log: $(TILE_DIR)/stitch.odb FORCE
	@echo "equivalence: $(TILE_DIR)/stitch.v"
	@LIB_FILES="$(LIB_SLOW)" $(EQUIV) $(TILE) $(TILE_DIR)/stitch.v $(TILE_DIR)/synth/stages \
	  $(TILE_DIR)/equiv $(TILE_RTL) > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	@tail -1 $@.tmp | cut -c1-160
	@mv $@.tmp $@

# a trial of the ECO stage on a copy of the routed database, with margins that give it
# something to repair, so that its repair, legalisation and reroute are seen to run
TILE_ECO_TRIAL := ECO_SETUP_MARGIN=50 ECO_HOLD_MARGIN=18

.PHONY: tile-eco-trial
tile-eco-trial: $(TILE_DIR)/eco_trial/eco.odb

$(TILE_DIR)/eco_trial/eco.odb: $(TILE_DIR)/route.odb $(TILE_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl
	@rm -rf $(@D) && mkdir -p $(@D)/logs && cp $< $(@D)/
	@echo "eco trial ($(TILE_ECO_TRIAL)): $(@D)"
	@$(TILE_ECO_TRIAL) RESULTS=$(@D) $(PNR) -log $(@D)/logs/eco.log $(TILE_FLOW)/eco.tcl > /dev/null 2>&1 \
	  || (tail -30 $(@D)/logs/eco.log; exit 1)
	@head -3 $(@D)/reports/eco.changes.rpt
