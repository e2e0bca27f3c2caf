# Sample reader's offsets after a core reset, releases 1.4, 2.2 and 3.1: the RTL change on
# top of release 1.3's, with the bench's test that starts a stream at the first transfer edge
# The sign-off takes at most twelve runs, and the bench has twelve, so the test opens the
# reset_core run, whose own test then starts from both resets.
FRAME_DIR   := $(BUILD)/frame_reset
FRAME_SRC   := $(FRAME_DIR)/src
FRAME_PATCH := eco/frame_reset.patch
FRAME_RUN   := +test=first_edge,reset_core

.PHONY: frame-sources frame-synth frame-synth-g11 frame-bench frame-bench-case-rtl
frame-sources:   $(FRAME_SRC)/design.json
frame-synth:     $(FRAME_DIR)/synth_1ghz/$(TOP).v
frame-synth-g11: $(FRAME_DIR)/synth_g11/$(TOP).v

# patched copy of the frozen sources, with release 1.1's and 1.3's patches first
$(FRAME_DIR)/src.key: FORCE
	@$(STAMP) $@ "$(FRAME_RUN)" $(ECO_PATCH) $(R13_PATCH) $(FRAME_PATCH) eco/copy_design.py design.json \
	  $(sort $(wildcard $(addsuffix /*.*,$(ECO_COPIED)) tests/faults/*))

$(FRAME_SRC)/design.json: $(FRAME_DIR)/src.key
	@rm -rf $(FRAME_SRC) && mkdir -p $(FRAME_SRC)
	@cp -r $(ECO_COPIED) $(FRAME_SRC)/
	@rm -rf $(FRAME_SRC)/*/__pycache__ $(FRAME_SRC)/tests/cases
	@patch -s -d $(FRAME_SRC) -p1 < $(ECO_PATCH)
	@patch -s -d $(FRAME_SRC) -p1 < $(R13_PATCH)
	@patch -s -d $(FRAME_SRC) -p1 < $(FRAME_PATCH)
	@python3 $(FRAME_SRC)/tests/gen_cases.py > $(FRAME_DIR)/gen_cases.log
	@python3 eco/copy_design.py design.json $(FRAME_SRC) +test=reset_core $(FRAME_RUN) > $@.tmp && mv $@.tmp $@
	@echo "frame reset sources: $(FRAME_SRC), $$(ls $(FRAME_SRC)/tests/cases | wc -l) cases"

# synthesis of the patched copy at 1.0 GHz, as release 1.3's, and at the grade's period,
# as release 2.0's; the layouts are changed by ECO, and these netlists are the first step
# of their proofs
FRAME_RTL := $(patsubst rtl/%,$(FRAME_SRC)/rtl/%,$(TOP_RTL))

$(FRAME_DIR)/synth_%: override THREADS = 4
$(FRAME_DIR)/synth_%: export DESIGN = $(TOP)
$(FRAME_DIR)/synth_1ghz.key $(FRAME_DIR)/synth_1ghz/$(TOP).v: export SDC_FILE = $(TOP_SDC)
$(FRAME_DIR)/synth_g11.key $(FRAME_DIR)/synth_g11/$(TOP).v: export SDC_FILE = $(G11_SDC)

$(FRAME_DIR)/synth_%.key: $(FRAME_SRC)/design.json FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(MEMORY_LIBS) $(SC_LEFS) $(SDC_FILE)" \
	  tools/synth.tcl $(FRAME_SRC)/design.json $(FRAME_RTL) $(TILE_PORTS) $(TOP_FLOW)/tile_box.tcl $(SDC_FILE)

$(FRAME_DIR)/synth_%/$(TOP).v: $(FRAME_DIR)/synth_%.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile_box.v
	@RTL_FILES="$(FRAME_RTL) $(@D)/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@echo "frame reset synthesis: $@"

.SECONDARY: $(FRAME_DIR)/synth_1ghz.key $(FRAME_DIR)/synth_g11.key

# lock, design and bench of the patched copy, which the three releases share, on release
# 1.4's configuration
frame-bench: $(FRAME_SRC)/design.json
	signoff run signoff/mlsd_top_r14.toml --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_top_r14_bench

# failing case of the new run: the patched bench on release 1.3's RTL, whose sample reader
# loses bank reads when the stream starts at the first transfer edge. A run that ends
# without the bench's verdict is a failure to run, not the case.
FRAME_CASE_RTL    := $(FRAME_DIR)/bench_case
FRAME_CASE_ARGS   := $(FRAME_RUN) +seed=1 +period_ns=1.0
FRAME_BENCH_FILES := $(foreach memory,$(TOP_MEMORIES),models/$(memory).v) \
  $(FRAME_SRC)/tb/mlsd_golden_pkg.sv $(FRAME_SRC)/tb/mlsd_tb.sv
FRAME_CASE_POWER_UP := stream after the power-up: [0-9]+ blocks, [1-9][0-9]* errors
FRAME_CASE_RESET    := stream after the core reset: [0-9]+ blocks, [1-9][0-9]* errors

frame-bench-case-rtl: $(FRAME_SRC)/design.json
	@rm -rf $(FRAME_CASE_RTL) && mkdir -p $(FRAME_CASE_RTL)/src
	@cp -r $(ECO_COPIED) $(FRAME_CASE_RTL)/src/
	@rm -rf $(FRAME_CASE_RTL)/src/*/__pycache__ $(FRAME_CASE_RTL)/src/tests/cases
	@patch -s -d $(FRAME_CASE_RTL)/src -p1 < $(ECO_PATCH)
	@patch -s -d $(FRAME_CASE_RTL)/src -p1 < $(R13_PATCH)
	@! cmp -s $(FRAME_CASE_RTL)/src/rtl/mlsd_top_scheduler.sv $(FRAME_SRC)/rtl/mlsd_top_scheduler.sv \
	  || { echo "frame-bench-case-rtl: the scheduler is the patched one"; exit 1; }
	@python3 -B scripts/netlist_sim/cells.py $(FRAME_CASE_RTL)/cells.v $(FRAME_CASE_RTL)/src/rtl/*.sv
	@printf '%s\n' $(FRAME_CASE_RTL)/cells.v $(patsubst rtl/%,$(FRAME_CASE_RTL)/src/rtl/%,$(call design_files,design.json,files)) \
	  $(FRAME_BENCH_FILES) > $(FRAME_CASE_RTL)/files.f
	@echo "frame-bench-case-rtl: $(FRAME_RUN) on release 1.3's RTL"
	@status=0; $(SIM) $(SIM_NETLIST_FLAGS) -f $(FRAME_CASE_RTL)/files.f --top mlsd_tb \
	  $(FRAME_CASE_ARGS) > $(FRAME_CASE_RTL)/sim.log 2>&1 || status=$$?; \
	  grep -m2 -E "block [0-9]+ word [0-9]+ in cycle" $(FRAME_CASE_RTL)/sim.log; \
	  grep -E "^stream after|^BENCH (PASS|FAIL)" $(FRAME_CASE_RTL)/sim.log; \
	  if [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $(FRAME_CASE_RTL)/sim.log \
	    && grep -qE "$(FRAME_CASE_POWER_UP)" $(FRAME_CASE_RTL)/sim.log \
	    && grep -qE "$(FRAME_CASE_RESET)" $(FRAME_CASE_RTL)/sim.log; then \
	    echo "frame-bench-case-rtl: both streams of the new run fail on release 1.3's RTL"; \
	  else tail -5 $(FRAME_CASE_RTL)/sim.log; \
	    echo "frame-bench-case-rtl: a stream of the new run passes on release 1.3's RTL (exit $$status)"; exit 1; fi

# every register that the frame counter times leaves reset at its value at count 0 of a
# later frame: with no block stored, the scheduler's outputs repeat every frame from the
# reset. Release 1.3's scheduler must fail.
FRAME_SCHEDULER := $(FRAME_DIR)/scheduler

frame_scheduler = mkdir -p $(2) && python3 -B scripts/netlist_sim/cells.py $(2)/cells.v $(1)/*.sv > /dev/null \
  && status=0; $(SIM) $(2)/cells.v $(1)/mlsd_pkg.sv $(1)/mlsd_clock_gate.sv $(1)/mlsd_top_scheduler.sv \
  eco/frame_scheduler_tb.sv --top mlsd_scheduler_tb > $(2)/sim.log 2>&1 || status=$$?; \
  grep -m4 -E '^cycle|SCHEDULER' $(2)/sim.log || tail -5 $(2)/sim.log

.PHONY: frame-scheduler frame-scheduler-case
frame-scheduler: $(FRAME_SRC)/design.json
	@$(call frame_scheduler,$(FRAME_SRC)/rtl,$(FRAME_SCHEDULER)/patched); exit $$status

frame-scheduler-case: $(R13_SRC)/design.json
	@$(call frame_scheduler,$(R13_SRC)/rtl,$(FRAME_SCHEDULER)/released); \
	  if [ $$status -eq 1 ] && grep -q 'SCHEDULER FAIL' $(FRAME_SCHEDULER)/released/sim.log; then \
	    echo "frame-scheduler-case: release 1.3's scheduler fails"; \
	  else echo "frame-scheduler-case: release 1.3's scheduler was not found (exit $$status)"; exit 1; fi
