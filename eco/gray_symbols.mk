# Gray-coded decision symbols, release 1.1: an ECO on the released top's routed database
ECO_DIR   := $(BUILD)/mlsd_top_eco
ECO_SRC   := $(ECO_DIR)/src
ECO_PATCH := eco/gray_symbols.patch
ECO_TOML  := signoff/mlsd_top_eco.toml
ECO_FINAL := $(ECO_DIR)/final/$(TOP)

.PHONY: eco-sources eco-synth eco-layout eco-final eco-bench
eco-sources: $(ECO_SRC)/design.json
eco-synth:   $(ECO_DIR)/synth/$(TOP).v
eco-layout:  $(ECO_DIR)/eco.odb
eco-final:   $(ECO_FINAL).gds runs/eco_route.png

ALL_TARGETS += eco-final

# patched copy of the frozen sources, with the cases generated again by its model
ECO_COPIED := rtl tb model tests

$(ECO_DIR)/src.key: FORCE
	@$(STAMP) $@ "" $(ECO_PATCH) eco/copy_design.py design.json \
	  $(sort $(wildcard $(addsuffix /*.*,$(ECO_COPIED)) tests/faults/*))

$(ECO_SRC)/design.json: $(ECO_DIR)/src.key
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/*/__pycache__ $(ECO_SRC)/tests/cases
	@patch -s -d $(ECO_SRC) -p1 < $(ECO_PATCH)
	@python3 $(ECO_SRC)/tests/gen_cases.py > $(ECO_DIR)/gen_cases.log
	@python3 eco/copy_design.py design.json $(ECO_SRC) > $@.tmp && mv $@.tmp $@
	@echo "eco sources: $(ECO_SRC), $$(ls $(ECO_SRC)/tests/cases | wc -l) cases"

# the copy's reference model and its cases
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# the layout repeats exactly only at one thread count, as the top's does
$(ECO_DIR)/%: override THREADS = 4
$(ECO_DIR)/%: export DESIGN          = $(TOP)
$(ECO_DIR)/%: export RESULTS         = $(ECO_DIR)
$(ECO_DIR)/%: export FLOW_DESIGN     = $(TOP_FLOW)
$(ECO_DIR)/%: export SDC_FILE        = $(TOP_SDC)
$(ECO_DIR)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(TILE_LEF)
$(ECO_DIR)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(TILE_LIB_SLOW)
$(ECO_DIR)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(TILE_LIB_FAST)
$(ECO_DIR)/%: export TILE_LIB_SLOW := $(TILE_LIB_SLOW)
$(ECO_DIR)/%: export TILE_LIB_FAST := $(TILE_LIB_FAST)

# synthesis of the patched copy, which the sign-off's equivalence compares with the layout
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_SRC)/design.json $(TOP_DIR)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile_box.v
	@RTL_FILES="$(ECO_RTL) $(@D)/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@echo "eco synthesis: $@"

# the released top's final database is the start
$(ECO_DIR)/start.key: $(TOP_DIR)/final.key FORCE
	@$(STAMP) $@ "" $<

$(ECO_DIR)/start.odb: $(ECO_DIR)/start.key | $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	@cp $(TOP_DIR)/final.odb $@

$(eval $(call pnr_stage,$(ECO_DIR),eco,start,$(ECO_DIR)/start.odb,eco/gray_symbols.tcl $(FLOW_COMMON)/eco.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/hops.tcl $(TOP_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(ECO_DIR),final,eco,$(ECO_DIR)/eco.odb,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/bumps.tcl $(TOP_SHARED),$(LIB_FAST)))

$(ECO_FINAL).gds: $(ECO_DIR)/final.odb $(TILE_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(ECO_FINAL).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(TILE_LEF),$(SC_GDS) $(TILE_GDS) $(MEMORY_BOXES))

runs/eco_route.png: $(ECO_DIR)/final.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(TILE_LEF)" $(call picture,$(ECO_FINAL).def,$(ECO_DIR)/route.png)
	@cp $(ECO_DIR)/route.png $@

# lock, design and bench of the patched copy, for continuous integration
eco-bench: $(ECO_SRC)/design.json
	signoff run $(ECO_TOML) --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_eco_bench
