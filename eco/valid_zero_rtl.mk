# Decision word at zero between valid words, release 1.3: the RTL change on top of release 1.1's
TOP13_DIR := $(BUILD)/mlsd_top_r13
R13_SRC   := $(TOP13_DIR)/src
R13_PATCH := eco/valid_zero.patch

.PHONY: r13-sources r13-model-test r13-synth r13-bench r13-bench-case-rtl r13-bench-case-netlist
r13-sources: $(R13_SRC)/design.json
r13-synth:   $(TOP13_DIR)/synth/$(TOP).v

# patched copy of the frozen sources, with the Gray patch first
$(TOP13_DIR)/src.key: FORCE
	@$(STAMP) $@ "" $(ECO_PATCH) $(R13_PATCH) eco/copy_design.py design.json \
	  $(sort $(wildcard $(addsuffix /*.*,$(ECO_COPIED)) tests/faults/*))

$(R13_SRC)/design.json: $(TOP13_DIR)/src.key
	@rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	@cp -r $(ECO_COPIED) $(R13_SRC)/
	@rm -rf $(R13_SRC)/*/__pycache__ $(R13_SRC)/tests/cases
	@patch -s -d $(R13_SRC) -p1 < $(ECO_PATCH)
	@patch -s -d $(R13_SRC) -p1 < $(R13_PATCH)
	@python3 $(R13_SRC)/tests/gen_cases.py > $(TOP13_DIR)/gen_cases.log
	@python3 eco/copy_design.py design.json $(R13_SRC) > $@.tmp && mv $@.tmp $@
	@echo "r13 sources: $(R13_SRC), $$(ls $(R13_SRC)/tests/cases | wc -l) cases"

r13-model-test: $(R13_SRC)/design.json
	cd $(R13_SRC) && python3 -m pytest -q -p no:cacheprovider tests/test_model.py

# synthesis of the patched copy, as for release 1.1
R13_RTL := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(TOP_RTL))

$(TOP13_DIR)/synth/$(TOP).v: override THREADS = 4
$(TOP13_DIR)/synth/$(TOP).v: export DESIGN   = $(TOP)
$(TOP13_DIR)/synth/$(TOP).v: export SDC_FILE = $(TOP_SDC)

$(TOP13_DIR)/synth/$(TOP).v: $(R13_SRC)/design.json $(TOP_DIR)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile_box.v
	@RTL_FILES="$(R13_RTL) $(@D)/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@echo "r13 synthesis: $@"

# lock, design and bench of the patched copy
r13-bench: $(R13_SRC)/design.json
	signoff run signoff/mlsd_top_r13.toml --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_top_r13_bench

# failing cases of the zero check: the patched bench on release 1.2, whose decision word
# holds its last value. One short test reaches a gap after a valid word. A run that ends
# without the bench's verdict is a failure to run, not the case.
R13_CASES       := $(TOP13_DIR)/bench_cases
R13_CASE_RTL    := $(R13_CASES)/rtl
R13_CASE_NET    := $(R13_CASES)/netlist
R13_CASE_TEST   := taps_change
R13_CASE_ARGS   := +test=$(R13_CASE_TEST) +seed=1 +period_ns=1.0
R13_BENCH_FILES := $(foreach memory,$(TOP_MEMORIES),models/$(memory).v) \
  $(R13_SRC)/tb/mlsd_golden_pkg.sv $(R13_SRC)/tb/mlsd_tb.sv
R13_ZERO_MESSAGE := dec_data is [0-9a-fxz]* with dec_valid low

r13_case_verdict = grep -m3 "$(R13_ZERO_MESSAGE)" $(1)/sim.log; grep -m1 -E "^BENCH (PASS|FAIL)" $(1)/sim.log; \
  if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(1)/sim.log && grep -q "$(R13_ZERO_MESSAGE)" $(1)/sim.log; then \
    echo "$(2): the zero check fires on $(3)"; \
  else tail -5 $(1)/sim.log; echo "$(2): no failure of the zero check on $(3) (exit $$status)"; exit 1; fi

# release 1.2's RTL is the checkout's with the Gray patch alone. The kit's clock gate
# model comes in, so the run takes the thread caps of the netlist runs.
r13-bench-case-rtl: $(R13_SRC)/design.json
	@rm -rf $(R13_CASE_RTL) && mkdir -p $(R13_CASE_RTL)/src
	@cp -r $(ECO_COPIED) $(R13_CASE_RTL)/src/
	@rm -rf $(R13_CASE_RTL)/src/*/__pycache__ $(R13_CASE_RTL)/src/tests/cases
	@patch -s -d $(R13_CASE_RTL)/src -p1 < $(ECO_PATCH)
	@! cmp -s $(R13_CASE_RTL)/src/rtl/mlsd_top_reorder.sv $(R13_SRC)/rtl/mlsd_top_reorder.sv \
	  || { echo "r13-bench-case-rtl: the reorder unit is the patched one"; exit 1; }
	@python3 -B scripts/netlist_sim/cells.py $(R13_CASE_RTL)/cells.v $(R13_CASE_RTL)/src/rtl/*.sv
	@printf '%s\n' $(R13_CASE_RTL)/cells.v $(patsubst rtl/%,$(R13_CASE_RTL)/src/rtl/%,$(call design_files,design.json,files)) \
	  $(R13_BENCH_FILES) > $(R13_CASE_RTL)/files.f
	@echo "r13-bench-case-rtl: +test=$(R13_CASE_TEST) on $(R13_CASE_RTL)/src/rtl"
	@status=0; $(SIM) $(SIM_NETLIST_FLAGS) -f $(R13_CASE_RTL)/files.f --top mlsd_tb $(R13_CASE_ARGS) > $(R13_CASE_RTL)/sim.log 2>&1 \
	  || status=$$?; $(call r13_case_verdict,$(R13_CASE_RTL),r13-bench-case-rtl,release 1.2's RTL)

# release 1.2's routed top on its tile, with the kit's cell models and no timing
R13_CASE_TOP  := $(BUILD)/mlsd_top_r12/final/$(TOP).v
R13_CASE_TILE := $(BUILD)/mlsd_tile_r12/views/mlsd_tile.v

r13-bench-case-netlist: $(R13_SRC)/design.json
	@for netlist in $(R13_CASE_TOP) $(R13_CASE_TILE); do \
	  test -f $$netlist || { echo "r13-bench-case-netlist: no netlist $$netlist"; exit 1; }; done
	@rm -rf $(R13_CASE_NET) && mkdir -p $(R13_CASE_NET)
	@cp $(R13_CASE_TILE) $(R13_CASE_NET)/mlsd_tile.v
	@cp $(R13_CASE_TOP) $(R13_CASE_NET)/$(TOP).v
	@python3 -B scripts/netlist_sim/cells.py $(R13_CASE_NET)/cells.v $(R13_CASE_NET)/mlsd_tile.v $(R13_CASE_NET)/$(TOP).v
	@printf '%s\n' $(R13_CASE_NET)/cells.v $(R13_CASE_NET)/mlsd_tile.v $(R13_CASE_NET)/$(TOP).v \
	  $(R13_SRC)/rtl/mlsd_pkg.sv $(R13_BENCH_FILES) > $(R13_CASE_NET)/files.f
	@echo "r13-bench-case-netlist: +test=$(R13_CASE_TEST) on $(R13_CASE_TOP)"
	@status=0; $(SIM) $(SIM_NETLIST_FLAGS) -f $(R13_CASE_NET)/files.f --top mlsd_tb $(R13_CASE_ARGS) \
	  > $(R13_CASE_NET)/sim.log 2>&1 || status=$$?; \
	  $(call r13_case_verdict,$(R13_CASE_NET),r13-bench-case-netlist,release 1.2's routed netlist)
