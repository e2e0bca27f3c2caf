# Release 1.2 of the tile: release 1.0's netlist and placement, with spare cells,
# chains stitched again by leaf after the tree, and hold repaired in the sign-off's modes
R12       := $(BUILD)/mlsd_tile_r12
R12_FLOW  := flow/tile_r12
R12_VIEWS := $(foreach corner,SS TT FF,$(R12)/views/$(TILE)_$(corner).lib) $(R12)/views/$(TILE).lef
R12_GDS   := $(R12)/final/$(TILE).gds

$(R12)/%: override THREADS = 8
$(R12)/%: export DESIGN          = $(TILE)
$(R12)/%: export RESULTS         = $(R12)
$(R12)/%: export FLOW_DESIGN     = $(R12_FLOW)
$(R12)/%: export SDC_FILE        = $(TILE_SDC)
$(R12)/%: export NETLIST         = $(TILE_NETLIST)
$(R12)/%: export EXTRA_LEFS      =
$(R12)/%: export EXTRA_LIBS_SLOW =
$(R12)/%: export EXTRA_LIBS_FAST =

.PHONY: tile-r12-cts tile-r12-grt tile-r12-route tile-r12-eco tile-r12-final tile-r12-views
tile-r12-cts:   $(R12)/cts.odb
tile-r12-grt:   $(R12)/grt.odb
tile-r12-route: $(R12)/route.odb
tile-r12-eco:   $(R12)/eco.odb
tile-r12-final: $(R12_GDS) $(R12)/route.png
tile-r12-views: $(R12_VIEWS)

ALL_TARGETS += tile-r12-final tile-r12-views

R12_SHARED := $(R12_FLOW)/settings.tcl $(TILE_FLOW)/settings.tcl $(R12_FLOW)/hold.tcl $(FLOW_COMMON)/spares.tcl \
  $(TILE_SDC) $(COMMON_TCL) $(PNR_HOOK)

# release 1.0's legal placement is the start
$(R12)/place.key: $(TILE_DIR)/place.key FORCE
	@$(STAMP) $@ "" $<

$(R12)/place.odb: $(R12)/place.key | $(TILE_DIR)/place.odb
	@mkdir -p $(@D)
	@cp $(TILE_DIR)/place.odb $@

# the tree as release 1.0's, then spare cells in the free sites, chains by leaf and
# repair in the sign-off's modes
$(eval $(call pnr_stage,$(R12),cts,place,$(R12)/place.odb,$(R12_FLOW)/cts.tcl $(R12_SHARED),$(CTS_ARGS) $(LIB_FAST)))
$(eval $(call pnr_stage,$(R12),grt,cts,$(R12)/cts.odb,$(R12_FLOW)/grt.tcl $(R12_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(R12),route,grt,$(R12)/grt.odb,$(TILE_FLOW)/route.tcl $(R12_SHARED),$(LIB_FAST) func))
$(eval $(call pnr_stage,$(R12),eco,route,$(R12)/route.odb,$(R12_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(R12_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(R12),final,eco,$(R12)/eco.odb,$(TILE_FLOW)/final.tcl $(R12_SHARED)))

# the routed timing report is read in the functional mode
$(R12)/route.odb: export SIGNOFF_MODE = func

$(R12_GDS): $(R12)/final.odb $(FLOW_COMMON)/stream.py
	@echo "gds: $@"
	@$(call stream_gds,$(TILE),$(R12)/final/$(TILE).def,$@,$(TECH_LEF) $(SC_LEFS),$(SC_GDS))

$(R12)/route.png: $(R12)/final.odb $(FLOW_COMMON)/picture.tcl
	$(call picture,$(R12)/final/$(TILE).def,$@)

# views, one corner a session, with scan_en free as release 1.0's, from constraints
# without a driving cell
$(R12)/views.key: $(R12)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST)" $< $(TILE_FLOW)/views.tcl $(R12_SHARED)

$(R12)/views/$(TILE)_%.lib: $(R12)/views.key | $(R12)/final.odb
	@mkdir -p $(R12)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* $(PNR) -log $(R12)/logs/views_$*.log $(TILE_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(R12)/logs/views_$*.log; exit 1)

$(R12)/views/$(TILE).lef: $(R12)/views/$(TILE)_SS.lib ;
$(R12)/views/$(TILE).v: $(R12)/views/$(TILE)_SS.lib ;
$(R12)/views/$(TILE)_%.spef: $(R12)/views/$(TILE)_%.lib ;

# spare reach and hold cells on the final database; release 1.0's tile, which has no
# spare cells and 3,758 hold cells, must fail both
.PHONY: tile-r12-check tile-r12-check-case
tile-r12-check tile-r12-check-case: export DESIGN      = $(TILE)
tile-r12-check tile-r12-check-case: export RESULTS     = $(R12)
tile-r12-check tile-r12-check-case: export FLOW_DESIGN = $(R12_FLOW)
tile-r12-check: $(R12)/final.odb
	@mkdir -p $(R12)/checks
	@CHECK_DB=$(R12)/final.odb $(PNR) -log $(R12)/checks/tile.log $(R12_FLOW)/check_tile.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(R12)/checks/tile.log || tail -5 $(R12)/checks/tile.log; exit $$status

tile-r12-check-case: $(TILE_DIR)/final.odb
	@mkdir -p $(R12)/checks
	@CHECK_DB=$(TILE_DIR)/final.odb $(PNR) -log $(R12)/checks/tile_case.log $(R12_FLOW)/check_tile.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(R12)/checks/tile_case.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  spares' $(R12)/checks/tile_case.log \
	    && grep -q '^FAIL  hold cells' $(R12)/checks/tile_case.log; then \
	    echo "tile-r12-check-case: both faults found"; \
	  else echo "tile-r12-check-case: a fault was missed (exit $$status)"; exit 1; fi

# the gap that sets the hold margin: release 1.0's estimated hold after the tree against
# the sign-off's extracted hold at the fast corner, on the same endpoints
.PHONY: tile-r12-hold-gap
TILE_SIGNOFF_SPEF := $(BUILD)/signoff/mlsd_tile/parasitics/FF.spef

tile-r12-hold-gap: $(R12)/checks/hold_gap.txt

$(R12)/checks/hold_gap.txt: $(TILE_DIR)/cts.odb $(TILE_DIR)/final.odb $(R12_FLOW)/hold_gap.tcl $(R12_FLOW)/hold_gap.py
	@test -f $(TILE_SIGNOFF_SPEF) || { echo "tile-r12-hold-gap: no sign-off parasitics $(TILE_SIGNOFF_SPEF)"; exit 1; }
	@mkdir -p $(@D)
	@GAP_DB=$(TILE_DIR)/cts.odb GAP_OUT=$(@D)/hold_estimated.tsv \
	  $(PNR) -log $(@D)/hold_estimated.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 || (tail -5 $(@D)/hold_estimated.log; exit 1)
	@GAP_DB=$(TILE_DIR)/final.odb GAP_SPEF=$(TILE_SIGNOFF_SPEF) GAP_OUT=$(@D)/hold_extracted.tsv \
	  $(PNR) -log $(@D)/hold_extracted.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 || (tail -5 $(@D)/hold_extracted.log; exit 1)
	@python3 $(R12_FLOW)/hold_gap.py $(@D)/hold_estimated.tsv $(@D)/hold_extracted.tsv 30 > $@.tmp && mv $@.tmp $@
	@cat $@
