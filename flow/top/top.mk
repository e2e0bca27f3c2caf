TOP         := mlsd_top
TOP_DIR     := $(BUILD)/$(TOP)
TOP_SDC     := constraints/$(TOP).sdc
TOP_FLOW    := flow/top
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v

# the tile enters the top's synthesis as a black box with its ports alone; units of the
# top that the design description does not list yet are taken by name
TOP_RTL     := $(filter-out rtl/mlsd_tile%,$(call design_files,design.json,files))
TOP_RTL     += $(filter-out $(TOP_RTL),$(wildcard rtl/mlsd_top_*.sv))
TILE_PORTS  := rtl/mlsd_tile.sv

TOP_MEMORIES := fakeram_256x64 fakeram7_64x256 fakeram7_128x64
MEMORY_LEFS  := $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORY_LIBS  := $(foreach memory,$(TOP_MEMORIES),$(LIB_DIR)/$(memory).lib)

# tile views, or a provisional abstract until the tile flow has written them
TILE_VIEWS       := $(BUILD)/mlsd_tile/views
PROVISIONAL_DIR  := $(TOP_DIR)/provisional
TILE_LEF         := $(firstword $(wildcard $(TILE_VIEWS)/mlsd_tile.lef) $(PROVISIONAL_DIR)/mlsd_tile.lef)
TILE_LIB_SLOW    := $(wildcard $(TILE_VIEWS)/mlsd_tile_SS.lib)
PROVISIONAL_SIZE := 69.0 92.6

$(TOP_DIR)/%: THREADS = 4
$(TOP_DIR)/%: export DESIGN          = $(TOP)
$(TOP_DIR)/%: export RESULTS         = $(TOP_DIR)
$(TOP_DIR)/%: export FLOW_DESIGN     = $(TOP_FLOW)
$(TOP_DIR)/%: export SDC_FILE        = $(TOP_SDC)
$(TOP_DIR)/%: export NETLIST         = $(TOP_NETLIST)
$(TOP_DIR)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(TILE_LEF)
$(TOP_DIR)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(TILE_LIB_SLOW)

.PHONY: top-synth top-abstract top-floorplan top-scan top-grid top-pins top-global top-stitch top-place
top-synth:     $(TOP_NETLIST)
top-abstract:  $(TILE_LEF)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-scan:      $(TOP_DIR)/scan.odb
top-grid:      $(TOP_DIR)/grid.odb
top-pins:      $(TOP_DIR)/pins.odb
top-global:    $(TOP_DIR)/global.odb
top-stitch:    $(TOP_DIR)/stitch.odb
top-place:     $(TOP_DIR)/place.odb

ALL_TARGETS += top-place

# synthesis
$(TOP_DIR)/synth.key: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(MEMORY_LIBS) $(SC_LEFS)" \
	  tools/synth.tcl design.json $(TOP_RTL) $(TILE_PORTS) $(TOP_FLOW)/tile_box.tcl $(TOP_SDC)

$(TOP_NETLIST): $(TOP_DIR)/synth.key
	rm -rf $(@D) && mkdir -p $(@D)
	tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile_box.v
	RTL_FILES="$(TOP_RTL) $(@D)/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# provisional tile abstract
$(PROVISIONAL_DIR).key: FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(PROVISIONAL_SIZE)" $(TILE_PORTS) $(TOP_FLOW)/tile_box.tcl $(TOP_FLOW)/tile_abstract.tcl

$(PROVISIONAL_DIR)/mlsd_tile.lef: $(PROVISIONAL_DIR).key
	rm -rf $(@D) && mkdir -p $(@D)
	tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile.v
	TILE_BOX=$(@D)/mlsd_tile.v TILE_WIDTH=$(word 1,$(PROVISIONAL_SIZE)) TILE_HEIGHT=$(word 2,$(PROVISIONAL_SIZE)) \
	  $(PNR) -log $(@D)/abstract.log $(TOP_FLOW)/tile_abstract.tcl > /dev/null 2>&1 || (tail -20 $(@D)/abstract.log; exit 1)

# layout stages, each from the one before
TOP_SHARED := $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(COMMON_TCL) $(PNR_HOOK) $(TILE_LEF)

$(TOP_DIR)/floorplan.key: $(TILE_LEF)

$(eval $(call pnr_stage,$(TOP_DIR),floorplan,synth,$(TOP_NETLIST),$(TOP_FLOW)/floorplan.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),scan,floorplan,$(TOP_DIR)/floorplan.odb,$(TOP_FLOW)/scan.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),grid,scan,$(TOP_DIR)/scan.odb,$(TOP_FLOW)/grid.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),pins,grid,$(TOP_DIR)/grid.odb,$(TOP_FLOW)/pins.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),global,pins,$(TOP_DIR)/pins.odb,$(TOP_FLOW)/global.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),stitch,global,$(TOP_DIR)/global.odb,$(TOP_FLOW)/stitch.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),place,stitch,$(TOP_DIR)/stitch.odb,$(TOP_FLOW)/place.tcl $(TOP_SHARED)))

# floorplan and scan check of a placed level: check_floorplan DESIGN, DEF, SETTINGS, LEFS, LOG;
# the checks build nothing, so a level that is not placed fails as a missing input
check_floorplan = mkdir -p $(dir $(5)); DESIGN=$(1) DEF=$(2) SETTINGS=$(3) LIMITS=signoff/$(1).limits.toml EXTRA_LEFS="$(4)" \
  $(PNR) -log $(5) scripts/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^floorplan check' $(5); exit $$status

.PHONY: check-floorplan check-floorplan-top check-floorplan-tile check-floorplan-case
check-floorplan: check-floorplan-top check-floorplan-tile

check-floorplan-top:
	@$(call check_floorplan,$(TOP),$(TOP_DIR)/place.def,$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(TILE_LEF),$(TOP_DIR)/reports/check_floorplan_top.log)

check-floorplan-tile:
	@$(call check_floorplan,mlsd_tile,$(BUILD)/mlsd_tile/place.def,flow/tile/settings.tcl,,$(TOP_DIR)/reports/check_floorplan_tile.log)

# the check must fail on the top's own placement with the tap ring mirrored about x and
# one sample pin moved to the north edge
check-floorplan-case:
	@sed -e '/u_tap_ring.u_macro fakeram/s/) FN ;/) FS ;/' \
	  -e '/- smp_data\[0\] + NET/,/PLACED/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 97968 )/' \
	  $(TOP_DIR)/place.def > $(TOP_DIR)/reports/case_place.def
	@($(call check_floorplan,$(TOP),$(TOP_DIR)/reports/case_place.def,$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(TILE_LEF),$(TOP_DIR)/reports/check_case.log)) > $(TOP_DIR)/reports/check_case.txt; \
	  grep -q '^FAIL  orientation: u_tap_ring' $(TOP_DIR)/reports/check_case.txt \
	  && grep -q '^FAIL  pins: .*smp_data\[0\] (north)' $(TOP_DIR)/reports/check_case.txt \
	  && echo "check-floorplan-case: both faults found" || (echo "check-floorplan-case: a fault was missed"; exit 1)
