# Power measurement of release 2.0's tile and release 2.1's on the tile's workload at TT,
# from their sign-off runs (build/signoff/NAME): power by unit and group, register banks that
# load on the workload, SLVT cells by the slack through them, the cells that the 909 ps
# closure added against release 1.2, and the glitch power of the router's own timed
# simulation. Results in $(BUILD)/measure_r21; see runs/tile_r21.rst.
MEASURE_R21 := $(BUILD)/measure_r21
MEASURE_R21_SIGNOFF := $(BUILD)/signoff
MEASURE_R21_VCD := $(MEASURE_R21)/vcd
MEASURE_R21_TARGETS := measure-r21-units measure-r21-banks measure-r21-slvt measure-r21-closure measure-r21-glitch measure-r21-loop measure-r21-cones
.PHONY: measure-r21 $(MEASURE_R21_TARGETS)
measure-r21: $(MEASURE_R21_TARGETS)
$(MEASURE_R21_TARGETS): THREADS = 4

r21_need = for file in $(2); do test -s $$file || { echo "$(1): no input $$file"; exit 1; }; done

# power by unit and group: release 1.2's at 1.0 GHz times 1.1, release 2.0's and 2.1's
measure-r21-units:
	@$(call r21_need,$@,$(foreach t,r12 g11 r21,$(BUILD)/mlsd_tile_$(t)/views/$(TILE).v $(MEASURE_R21_SIGNOFF)/mlsd_tile_$(t)/power/instances.tsv))
	@mkdir -p $(MEASURE_R21)
	@set -e; for t in r12 g11 r21; do scale=1; [ $$t = r12 ] && scale=1.1; \
	  echo "mlsd_tile_$$t, power times $$scale (mW)"; \
	  python3 scripts/power/power_units.py $(BUILD)/mlsd_tile_$$t/views/$(TILE).v \
	    $(MEASURE_R21_SIGNOFF)/mlsd_tile_$$t/power/instances.tsv $$scale; done | tee $(MEASURE_R21)/units.txt

# share of cycles on which each register bank loads, on the workload, in both RTLs
measure-r21-banks: $(R21_SRC)/mlsd_tile.json
	@rm -rf $(MEASURE_R21_VCD) && mkdir -p $(MEASURE_R21_VCD)
	@set -e; for rtl in released:rtl patched:$(R21_SRC)/rtl; do name=$${rtl%%:*}; folder=$${rtl#*:}; \
	  python3 -B scripts/netlist_sim/cells.py $(MEASURE_R21_VCD)/cells.v $$folder/mlsd_clock_gate.sv > /dev/null; \
	  { echo $(MEASURE_R21_VCD)/cells.v; for file in $(TILE_RTL); do echo $$folder/$${file#rtl/}; done; \
	    for file in $(R21_BENCH_FILES); do echo $$file; done; } > $(MEASURE_R21_VCD)/$$name.f; \
	  $(SIM) -f $(MEASURE_R21_VCD)/$$name.f --top mlsd_tile_tb -vcd $(MEASURE_R21_VCD)/$$name.vcd \
	    +test=channel +period_ns=0.909 --threads 2 > $(MEASURE_R21_VCD)/$$name.log 2>&1; \
	  grep -q "^BENCH PASS" $(MEASURE_R21_VCD)/$$name.log || { echo "$@: the $$name RTL failed the bench"; exit 1; }; \
	  python3 scripts/power/vcd_shares.py $(MEASURE_R21_VCD)/$$name.vcd mlsd_tile_tb.dut > $(MEASURE_R21)/shares_$$name.tsv; \
	  echo "$$name: $$(wc -l < $(MEASURE_R21)/shares_$$name.tsv) signals in $(MEASURE_R21)/shares_$$name.tsv"; done

# SLVT cells of release 2.0's and 2.1's tiles by the worst setup slack through them
measure-r21-slvt:
	@$(call r21_need,$@,$(foreach t,g11 r21,$(MEASURE_R21_SIGNOFF)/mlsd_tile_$(t)/layout/final.def $(MEASURE_R21_SIGNOFF)/mlsd_tile_$(t)/power/instances.tsv))
	@mkdir -p $(MEASURE_R21)
	@set -e; for t in g11 r21; do \
	  SIGNOFF_DIR=$(abspath $(MEASURE_R21_SIGNOFF))/mlsd_tile_$$t OUT=$(MEASURE_R21)/slack_$$t.tsv \
	    $(STA) scripts/power/cell_slack.tcl > $(MEASURE_R21)/slack_$$t.log 2>&1 || { tail -5 $(MEASURE_R21)/slack_$$t.log; exit 1; }; \
	  echo "mlsd_tile_$$t"; python3 scripts/power/slvt_slack.py $(BUILD)/mlsd_tile_$$t/views/$(TILE).v \
	    $(MEASURE_R21_SIGNOFF)/mlsd_tile_$$t/power/instances.tsv $(MEASURE_R21)/slack_$$t.tsv; done | tee $(MEASURE_R21)/slvt.txt

# release 2.0's tile against release 1.2's, and release 2.1's against release 2.0's
measure-r21-closure:
	@mkdir -p $(MEASURE_R21)
	@set -e; python3 scripts/power/closure_diff.py $(BUILD)/mlsd_tile_r12/views/$(TILE).v \
	  $(MEASURE_R21_SIGNOFF)/mlsd_tile_r12/power/instances.tsv 1.1 $(BUILD)/mlsd_tile_g11/views/$(TILE).v \
	  $(MEASURE_R21_SIGNOFF)/mlsd_tile_g11/power/instances.tsv $(TILE_NETLIST) $(G11T_NETLIST) | tee $(MEASURE_R21)/closure_g11.txt; \
	  python3 scripts/power/closure_diff.py $(BUILD)/mlsd_tile_g11/views/$(TILE).v \
	  $(MEASURE_R21_SIGNOFF)/mlsd_tile_g11/power/instances.tsv 1 $(BUILD)/mlsd_tile_r21/views/$(TILE).v \
	  $(MEASURE_R21_SIGNOFF)/mlsd_tile_r21/power/instances.tsv $(G11T_NETLIST) $(R21T_NETLIST) | tee $(MEASURE_R21)/closure_r21.txt

# glitch power: the router's timed simulation of the workload's ports, without and with
# glitches, on each tile's signed-off layout
measure-r21-glitch: measure-r21-banks
	@set -e; for t in g11 r21; do vcd=released; [ $$t = r21 ] && vcd=patched; \
	  for glitch in 0 1; do \
	    SIGNOFF_DIR=$(abspath $(MEASURE_R21_SIGNOFF))/mlsd_tile_$$t VCD=$(MEASURE_R21_VCD)/$$vcd.vcd SCOPE=mlsd_tile_tb/dut \
	      GLITCH=$$glitch OUT=$(MEASURE_R21)/profile_$${t}_$$glitch.tsv \
	      $(PNR) tools/power_profile.tcl > $(MEASURE_R21)/profile_$${t}_$$glitch.log 2>&1 \
	      || { tail -5 $(MEASURE_R21)/profile_$${t}_$$glitch.log; exit 1; }; done; \
	  echo "mlsd_tile_$$t"; python3 scripts/power/glitch_share.py $(BUILD)/mlsd_tile_$$t/views/$(TILE).v \
	    $(MEASURE_R21)/profile_$${t}_0.tsv $(MEASURE_R21)/profile_$${t}_1.tsv; done | tee $(MEASURE_R21)/glitch.txt

# the recursion's four stage slacks and their loop sum on release 2.1's signed-off tile, by
# release 2.0's measurement; the reference is that sign-off's worst func SS setup slack (ps)
MEASURE_R21_TILE_REF := 28.8
.PHONY: measure-r21-loop
measure-r21-loop:
	@$(MAKE) -s --no-print-directory measure-g11-tile MEASURE_G11=$(MEASURE_R21)/loop \
	  MEASURE_G11_TILE_RUN=$(MEASURE_R21_SIGNOFF)/mlsd_tile_r21 MEASURE_G11_TILE_REF=$(MEASURE_R21_TILE_REF)

# toggles of the nets in the logic cones of the field sums, squares, metrics and levels
# against those of their result registers, from each tile sign-off's zero-delay activity
.PHONY: measure-r21-cones
measure-r21-cones:
	@$(call r21_need,$@,$(foreach t,g11 r21,$(BUILD)/mlsd_tile_$(t)/views/$(TILE).v $(MEASURE_R21_SIGNOFF)/mlsd_tile_$(t)/activity/activity.tcl))
	@mkdir -p $(MEASURE_R21)
	@set -e; for t in g11 r21; do echo "mlsd_tile_$$t"; \
	  python3 scripts/power/cone_toggles.py $(BUILD)/mlsd_tile_$$t/views/$(TILE).v \
	    $(MEASURE_R21_SIGNOFF)/mlsd_tile_$$t/activity/activity.tcl 0.909; done | tee $(MEASURE_R21)/cones.txt
