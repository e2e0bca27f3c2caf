# Release 1.3 of the top: release 1.2's routed top, whose output stage takes its hold term
# from a spare group's tie cell, changed in M2 to M4 and the vias V1 to V3 alone
TOP13_DIR   := $(BUILD)/mlsd_top_r13
TOP13_FINAL := $(TOP13_DIR)/final/$(TOP)
TOP13_TOML  := signoff/mlsd_top_r13.toml
TOP13_ECO   := $(TOP13_DIR)/eco

# layers that the change may use, and the rest that the sign-off holds unchanged
TOP13_LAYERS     := M2-M4
TOP13_LAYER_LIST := M1 M2 M3 M4 V1 V2 V3

.PHONY: top-r13-layout top-r13-final
top-r13-layout: $(TOP13_DIR)/eco.odb
top-r13-final:  $(TOP13_FINAL).gds runs/top_r13_route.png

ALL_TARGETS += top-r13-final

$(TOP13_DIR)/%: override THREADS = 4
$(TOP13_DIR)/%: export DESIGN          = $(TOP)
$(TOP13_DIR)/%: export RESULTS         = $(TOP13_DIR)
$(TOP13_DIR)/%: export FLOW_DESIGN     = $(TOP_FLOW)
$(TOP13_DIR)/%: export SDC_FILE        = $(TOP_SDC)
$(TOP13_DIR)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(R12_TILE_LEF)
$(TOP13_DIR)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(R12_TILE_LIB_SLOW)
$(TOP13_DIR)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(R12_TILE_LIB_FAST)
$(TOP13_DIR)/%: export TILE_LIB_SLOW  := $(R12_TILE_LIB_SLOW)
$(TOP13_DIR)/%: export TILE_LIB_FAST  := $(R12_TILE_LIB_FAST)

# release 1.2's final database and DEF are the start
$(TOP13_DIR)/start.key: $(TOP12_DIR)/final.key FORCE
	@$(STAMP) $@ "" $(TOP12_DIR)/final.key

$(TOP13_DIR)/start.odb: $(TOP13_DIR)/start.key | $(TOP12_DIR)/final.odb
	@mkdir -p $(@D)
	@cp $(TOP12_DIR)/final.odb $@
	@cp $(TOP12_FINAL).def $(TOP13_DIR)/start.def

# the change: pins to move, found by query, then the cut, the routing of the changed nets
# with every other net near them held, and the splice
$(TOP13_DIR)/eco.key: $(TOP13_DIR)/start.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) threads $(THREADS) $(TOP13_LAYERS) $(TOP13_LAYER_LIST)" $< \
	  eco/valid_zero_plan.tcl eco/def_eco.py eco/route_held.tcl eco/valid_zero_load.tcl $(FLOW_COMMON)/spares.tcl \
	  $(R12_TILE_LEF)

$(TOP13_DIR)/eco.odb: $(TOP13_DIR)/eco.key | $(TOP13_DIR)/start.odb
	@mkdir -p $(TOP13_DIR)/logs $(TOP13_ECO)
	@echo "eco: $(TOP13_DIR)"
	@ECO_PLAN=$(TOP13_ECO)/plan.tsv ECO_PINS=$(TOP13_ECO)/pins.tsv \
	  $(PNR) -log $(TOP13_DIR)/logs/plan.log eco/valid_zero_plan.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TOP13_DIR)/logs/plan.log; exit 1)
	@grep '^plan:' $(TOP13_DIR)/logs/plan.log | head -1
	@python3 eco/def_eco.py cut --start $(TOP13_DIR)/start.def --plan $(TOP13_ECO)/plan.tsv \
	  --tech-lef $(TECH_LEF) --report $(TOP13_ECO)/cut.txt --output $(TOP13_ECO)/cut.def
	@python3 eco/def_eco.py hold --start $(TOP13_DIR)/start.def --pins $(TOP13_ECO)/pins.tsv \
	  --cut $(TOP13_ECO)/cut.def --plan $(TOP13_ECO)/plan.tsv --tech-lef $(TECH_LEF) \
	  --nets $$(cut -f5 $(TOP13_ECO)/plan.tsv | tail -n +2 | sort -u) \
	  --region $(TOP13_ECO)/region.txt --output $(TOP13_ECO)/hold.def | tee $(TOP13_ECO)/hold.log
	@HOLD_DEF=$(TOP13_ECO)/hold.def ROUTED_DEF=$(TOP13_ECO)/routed.def ECO_LAYERS=$(TOP13_LAYERS) \
	  $(PNR) -log $(TOP13_DIR)/logs/route_held.log eco/route_held.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TOP13_DIR)/logs/route_held.log; exit 1)
	@python3 eco/def_eco.py splice --cut $(TOP13_ECO)/cut.def --routed $(TOP13_ECO)/routed.def \
	  --tech-lef $(TECH_LEF) --region $(TOP13_ECO)/region.txt --layers $(TOP13_LAYER_LIST) \
	  --output $(TOP13_ECO)/eco.def | tee $(TOP13_ECO)/splice.log
	@ECO_DEF=$(TOP13_ECO)/eco.def $(PNR) -log $(TOP13_DIR)/logs/load.log eco/valid_zero_load.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TOP13_DIR)/logs/load.log; exit 1)

$(TOP13_DIR)/final.key: $(TOP13_DIR)/eco.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(DONT_USE_CELLS) threads $(THREADS) $(LIB_FAST)" $< \
	  $(TOP_FLOW)/final.tcl $(TOP_FLOW)/bumps.tcl $(TOP12_SHARED)

$(TOP13_DIR)/final.odb: $(TOP13_DIR)/final.key | $(TOP13_DIR)/eco.odb
	@mkdir -p $(TOP13_DIR)/logs
	@echo "final: $(TOP13_DIR)"
	@$(PNR) -log $(TOP13_DIR)/logs/final.log $(TOP_FLOW)/final.tcl > /dev/null 2>&1 \
	  || (tail -30 $(TOP13_DIR)/logs/final.log; exit 1)

$(TOP13_FINAL).gds: $(TOP13_DIR)/final.odb $(R12_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(TOP13_FINAL).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(R12_TILE_LEF),$(SC_GDS) $(R12_GDS) $(MEMORY_BOXES))

runs/top_r13_route.png: $(TOP13_DIR)/final.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(R12_TILE_LEF)" $(call picture,$(TOP13_FINAL).def,$(TOP13_DIR)/route.png)
	@cp $(TOP13_DIR)/route.png $@

# opens and dead ends of the final wiring; the cut DEF, whose tie net is still open, must fail
.PHONY: top-r13-check-wiring top-r13-check-wiring-case
top-r13-check-wiring top-r13-check-wiring-case: THREADS = 4
top-r13-check-wiring top-r13-check-wiring-case: export EXTRA_LEFS = $(MEMORY_LEFS) $(R12_TILE_LEF)

top-r13-check-wiring:
	@mkdir -p $(TOP13_DIR)/checks
	@WIRING_DEF=$(TOP13_FINAL).def $(WIRING_CHECK) > $(TOP13_DIR)/checks/wiring.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) ' $(TOP13_DIR)/checks/wiring.log || tail -5 $(TOP13_DIR)/checks/wiring.log; exit $$status

top-r13-check-wiring-case:
	@mkdir -p $(TOP13_DIR)/checks
	@WIRING_DEF=$(TOP13_ECO)/cut.def $(WIRING_CHECK) > $(TOP13_DIR)/checks/wiring_case.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) ' $(TOP13_DIR)/checks/wiring_case.log || tail -5 $(TOP13_DIR)/checks/wiring_case.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  wiring' $(TOP13_DIR)/checks/wiring_case.log; then \
	    echo "top-r13-check-wiring-case: the open tie net was found"; \
	  else echo "top-r13-check-wiring-case: the open tie net was missed"; exit 1; fi

# worst setup paths between registers and into the output registers at SS in func, flat
# through the tiles, on release 1.2's and 1.3's tops
TOP13_PATH_RUNS := top-r13-paths-r12 top-r13-paths-r13
.PHONY: $(TOP13_PATH_RUNS)
$(TOP13_PATH_RUNS): THREADS = 4
$(TOP13_PATH_RUNS): TILE_FINAL = $(R12)/views/mlsd_tile.v
$(TOP13_PATH_RUNS): TILE_SPEF = $(R12)/views/mlsd_tile_%C.spef

top-r13-paths-r12 top-r13-paths-r13: top-r13-paths-%:
	@mkdir -p $(TOP13_DIR)/checks
	@$(call flat_env,$(BUILD)/mlsd_top_$*/final/$(TOP).v,$(BUILD)/mlsd_top_$*/final/$(TOP).spef) CHECK_MODE=func \
	  CHECK_CORNER=SS CHECK_REPORT=$(TOP13_DIR)/checks/paths_$*.rpt PATH_TO='u_reorder.dec_data*' \
	  $(STA) scripts/report_paths.tcl > $(TOP13_DIR)/checks/paths_$*.log 2>&1; status=$$?; \
	  grep -E '^(setup|FAIL) ' $(TOP13_DIR)/checks/paths_$*.log || tail -5 $(TOP13_DIR)/checks/paths_$*.log; exit $$status
