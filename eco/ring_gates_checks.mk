# Release 2.1's tile RTL against release 2.0's, port by port: the tile's bench, unchanged,
# runs on both with a dump of the design, and every port must carry the same value before
# every rising edge of clk, on every run of the bench
R21_LOCKSTEP      := $(R21_DIR)/lockstep
R21_LOCKSTEP_RUNS := channel random noisy reset shadow
R21_RUN_channel   := +test=channel
R21_RUN_random    := +test=random
R21_RUN_noisy     := +test=noisy +seed=1
R21_RUN_reset     := +test=reset +seed=2
R21_RUN_shadow    := +test=shadow +seed=3
R21_BENCH_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TILE_JSON))

# lockstep_run DIR, RTL FOLDER, RUN: one run of the bench, traced at the tile's ports
lockstep_run = mkdir -p $(1) && python3 -B scripts/netlist_sim/cells.py $(1)/cells.v $(2)/mlsd_clock_gate.sv > /dev/null \
  && printf '%s\n' $(1)/cells.v $(patsubst rtl/%,$(2)/%,$(TILE_RTL)) $(R21_BENCH_FILES) > $(1)/files.f \
  && $(SIM) -f $(1)/files.f --top mlsd_tile_tb -vcd $(1)/$(3).vcd $(R21_RUN_$(3)) --threads 2 > $(1)/$(3).log 2>&1 \
  && grep -q "^BENCH PASS" $(1)/$(3).log \
  && python3 scripts/port_trace.py $(1)/$(3).vcd mlsd_tile_tb.dut $(2)/mlsd_tile.sv $(1)/$(3).ports > /dev/null \
  && rm -f $(1)/$(3).vcd

.PHONY: r21-lockstep r21-lockstep-case
r21-lockstep: $(R21_SRC)/mlsd_tile.json
	@rm -rf $(R21_LOCKSTEP) && mkdir -p $(R21_LOCKSTEP)
	@for run in $(R21_LOCKSTEP_RUNS); do \
	  $(MAKE) -s --no-print-directory r21-lockstep-run RUN=$$run || exit 1; \
	  printf 'r21-lockstep %s: ' $$run; \
	  python3 scripts/port_trace.py --compare $(R21_LOCKSTEP)/released/$$run.ports $(R21_LOCKSTEP)/patched/$$run.ports || exit 1; \
	done

.PHONY: r21-lockstep-run
r21-lockstep-run:
	@$(call lockstep_run,$(R21_LOCKSTEP)/released,rtl,$(RUN)) || { echo "r21-lockstep: release 2.0's RTL failed $(RUN)"; exit 1; }
	@$(call lockstep_run,$(R21_LOCKSTEP)/patched,$(R21_SRC)/rtl,$(RUN)) || { echo "r21-lockstep: the patched RTL failed $(RUN)"; exit 1; }

# failing case: the history gate without its clear, which the field stage reads at a start
# that follows an empty slot; the comparison must find the difference on the channel run
R21_LOCKSTEP_CASE := $(R21_DIR)/lockstep_case
r21-lockstep-case: $(R21_SRC)/mlsd_tile.json
	@rm -rf $(R21_LOCKSTEP_CASE) && mkdir -p $(R21_LOCKSTEP_CASE)/rtl
	@cp $(R21_SRC)/rtl/*.sv $(R21_LOCKSTEP_CASE)/rtl/
	@sed -i 's/(in_valid || clear || rst)/(in_valid || rst)/' $(R21_LOCKSTEP_CASE)/rtl/mlsd_tile_acs.sv
	@! cmp -s $(R21_LOCKSTEP_CASE)/rtl/mlsd_tile_acs.sv $(R21_SRC)/rtl/mlsd_tile_acs.sv \
	  || { echo "r21-lockstep-case: the history gate was not changed"; exit 1; }
	@$(call lockstep_run,$(R21_LOCKSTEP_CASE)/released,rtl,channel) || { echo "r21-lockstep-case: release 2.0's RTL failed"; exit 1; }
	@cd . && mkdir -p $(R21_LOCKSTEP_CASE)/changed && python3 -B scripts/netlist_sim/cells.py $(R21_LOCKSTEP_CASE)/changed/cells.v $(R21_LOCKSTEP_CASE)/rtl/mlsd_clock_gate.sv > /dev/null \
	  && printf '%s\n' $(R21_LOCKSTEP_CASE)/changed/cells.v $(patsubst rtl/%,$(R21_LOCKSTEP_CASE)/rtl/%,$(TILE_RTL)) $(R21_BENCH_FILES) > $(R21_LOCKSTEP_CASE)/changed/files.f \
	  && ($(SIM) -f $(R21_LOCKSTEP_CASE)/changed/files.f --top mlsd_tile_tb -vcd $(R21_LOCKSTEP_CASE)/changed/channel.vcd $(R21_RUN_channel) --threads 2 > $(R21_LOCKSTEP_CASE)/changed/channel.log 2>&1 || true) \
	  && python3 scripts/port_trace.py $(R21_LOCKSTEP_CASE)/changed/channel.vcd mlsd_tile_tb.dut $(R21_LOCKSTEP_CASE)/rtl/mlsd_tile.sv $(R21_LOCKSTEP_CASE)/changed/channel.ports > /dev/null
	@status=0; python3 scripts/port_trace.py --compare $(R21_LOCKSTEP_CASE)/released/channel.ports $(R21_LOCKSTEP_CASE)/changed/channel.ports || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "r21-lockstep-case: the ungated clear was found"; \
	  else echo "r21-lockstep-case: the comparison found no difference (exit $$status)"; exit 1; fi

# The gates themselves: on every run of the bench, a ring stage's data registers change only
# at an edge after which its valid bit is 1, in reset, or (histories) on clear. The ports
# cannot show a gate left open, so the tile's mutant check lets such mutants through; this
# check is the test that finds them.
R21_GATE_HOLD := $(R21_DIR)/gate_hold

# gate_hold_run DIR, RTL FOLDER, RUN: one run of the bench on that RTL, dumped and judged
gate_hold_run = mkdir -p $(1) && python3 -B scripts/netlist_sim/cells.py $(1)/cells.v $(2)/mlsd_clock_gate.sv > /dev/null \
  && printf '%s\n' $(1)/cells.v $(patsubst rtl/%,$(2)/%,$(TILE_RTL)) $(R21_BENCH_FILES) > $(1)/files.f \
  && $(SIM) -f $(1)/files.f --top mlsd_tile_tb -vcd $(1)/$(3).vcd $(R21_RUN_$(3)) --threads 2 > $(1)/$(3).log 2>&1 \
  && grep -q "^BENCH PASS" $(1)/$(3).log \
  && { python3 scripts/gate_hold.py $(1)/$(3).vcd mlsd_tile_tb.dut > $(1)/$(3).hold; status=$$?; rm -f $(1)/$(3).vcd; exit $$status; }

.PHONY: r21-gate-hold r21-gate-hold-case r21-gate-hold-run
r21-gate-hold: $(R21_SRC)/mlsd_tile.json
	@rm -rf $(R21_GATE_HOLD) && mkdir -p $(R21_GATE_HOLD)
	@for run in $(R21_LOCKSTEP_RUNS); do \
	  $(MAKE) -s --no-print-directory r21-gate-hold-run RUN=$$run; status=$$?; \
	  if [ -s $(R21_GATE_HOLD)/$$run.hold ]; then sed "s/^/r21-gate-hold $$run: /" $(R21_GATE_HOLD)/$$run.hold; \
	  else echo "r21-gate-hold $$run: the bench did not pass, see $(R21_GATE_HOLD)/$$run.log"; fi; \
	  [ $$status -eq 0 ] || exit 1; \
	done

r21-gate-hold-run:
	@$(call gate_hold_run,$(R21_GATE_HOLD),$(R21_SRC)/rtl,$(RUN))

# failing cases: the three mutants of the tile's sign-off draw that leave a ring gate open
# (the levels' enable at 1, the add-compare-select data gate's scan_en inverted, the history
# gate's rst term at 1); each passes the bench, and the check must fail on the stage named
R21_GATE_CASES := level_open acs_scan history_reset
r21-gate-hold-case: $(R21_SRC)/mlsd_tile.json
	@rm -rf $(R21_GATE_HOLD)_case && mkdir -p $(R21_GATE_HOLD)_case
	@for case in $(R21_GATE_CASES); do \
	  case $$case in \
	    level_open)    file=mlsd_tile_level.sv; edit='s/\.enable   (in_valid || rst),/.enable   (1'"'"'b1),/'; stage='u_level';; \
	    acs_scan)      file=mlsd_tile_acs.sv; edit='0,/\.scan_en  (scan_en),/s//.scan_en  (!scan_en),/'; stage='u_acs data';; \
	    history_reset) file=mlsd_tile_acs.sv; edit='s/(in_valid || clear || rst)/(in_valid || clear || 1'"'"'b1)/'; stage='u_acs history';; \
	  esac; \
	  dir=$(R21_GATE_HOLD)_case/$$case; mkdir -p $$dir/rtl && cp $(R21_SRC)/rtl/*.sv $$dir/rtl/; \
	  sed -i "$$edit" $$dir/rtl/$$file; \
	  if cmp -s $$dir/rtl/$$file $(R21_SRC)/rtl/$$file; then echo "r21-gate-hold-case $$case: the copy is not altered"; exit 1; fi; \
	  ( $(call gate_hold_run,$$dir,$$dir/rtl,channel) ); status=$$?; \
	  if [ ! -s $$dir/channel.hold ]; then echo "r21-gate-hold-case $$case: the bench did not pass, see $$dir/channel.log"; exit 1; fi; \
	  grep "^FAIL $$stage:" $$dir/channel.hold | sed "s/^/r21-gate-hold-case $$case: /" | cut -c1-200; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL $$stage:" $$dir/channel.hold; then \
	    echo "r21-gate-hold-case $$case: the open gate was found"; \
	  else echo "r21-gate-hold-case $$case: the open gate was missed (exit $$status)"; exit 1; fi; \
	done
