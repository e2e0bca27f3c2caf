TILE      := mlsd_tile
TILE_DIR  := $(BUILD)/$(TILE)
TILE_JSON := designs/$(TILE).json
TILE_SDC  := constraints/$(TILE).sdc
TILE_FLOW := flow/tile

TILE_RTL  := $(call design_files,$(TILE_JSON),files)

TILE_NETLIST := $(TILE_DIR)/synth/$(TILE).v

$(TILE_DIR)/%: export DESIGN      = $(TILE)
$(TILE_DIR)/%: export RESULTS     = $(TILE_DIR)
$(TILE_DIR)/%: export FLOW_DESIGN = $(TILE_FLOW)
$(TILE_DIR)/%: export SDC_FILE    = $(TILE_SDC)
$(TILE_DIR)/%: export NETLIST     = $(TILE_NETLIST)

.PHONY: tile-synth tile-floorplan tile-scan tile-grid tile-pins tile-global tile-stitch tile-place
tile-synth:     $(TILE_NETLIST)
tile-floorplan: $(TILE_DIR)/floorplan.odb
tile-scan:      $(TILE_DIR)/scan.odb
tile-grid:      $(TILE_DIR)/grid.odb
tile-pins:      $(TILE_DIR)/pins.odb
tile-global:    $(TILE_DIR)/global.odb
tile-stitch:    $(TILE_DIR)/stitch.odb
tile-place:     $(TILE_DIR)/place.odb $(TILE_DIR)/place.png

ALL_TARGETS += tile-place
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

$(TILE_DIR)/equiv.log: $(TILE_DIR)/stitch.odb FORCE
	@echo "equivalence: $(TILE_DIR)/stitch.v"
	@LIB_FILES="$(LIB_SLOW)" $(EQUIV) $(TILE) $(TILE_DIR)/stitch.v $(TILE_DIR)/synth/stages \
	  $(TILE_DIR)/equiv $(TILE_RTL) > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	@tail -1 $@.tmp | cut -c1-160
	@mv $@.tmp $@
