NETLIST_SIM_DIR := $(BUILD)/netlist_sim

# the simulator starts a thread for every core unless its build threads are capped too
NETLIST_SIM_FLAGS := $(SIM_NETLIST_FLAGS)
NETLIST_SIM_ENV    = SIM="$(SIM) $(NETLIST_SIM_FLAGS)" BUILD=$(BUILD)

.PHONY: netlist-sim scan-sim-tile scan-sim-top xsim-tile xsim-top netlist-sim-faults
.PHONY: scan-sim-tile-r12 scan-sim-top-r12 xsim-tile-r12 xsim-top-r12
.PHONY: scan-sim-top-r13 xsim-top-r13

netlist-sim: scan-sim-tile scan-sim-top xsim-tile xsim-top

# scan shift through every chain
scan-sim-tile:
	@$(NETLIST_SIM_ENV) scripts/netlist_sim/run.sh scan tile $(NETLIST_SIM_DIR)/scan_tile

scan-sim-top:
	@$(NETLIST_SIM_ENV) scripts/netlist_sim/run.sh scan top $(NETLIST_SIM_DIR)/scan_top

# four-state reset
xsim-tile:
	@$(NETLIST_SIM_ENV) scripts/netlist_sim/run.sh reset tile $(NETLIST_SIM_DIR)/reset_tile

xsim-top:
	@$(NETLIST_SIM_ENV) scripts/netlist_sim/run.sh reset top $(NETLIST_SIM_DIR)/reset_top

# every check on a copy of a netlist with one fault, where it must fail
netlist-sim-faults: scan-sim-tile scan-sim-top
	@$(NETLIST_SIM_ENV) scripts/netlist_sim/faults.sh $(NETLIST_SIM_DIR)

# release 1.2, whose tile chains were stitched again after the clock tree and whose top
# keeps the chains of release 1.0's own stitch
NETLIST_SIM_R12_TILE = TILE_NETLIST=$(BUILD)/mlsd_tile_r12/views/mlsd_tile.v \
  TILE_STITCH_LOG=$(BUILD)/mlsd_tile_r12/logs/cts.log
NETLIST_SIM_R12_TOP  = $(NETLIST_SIM_R12_TILE) TOP_NETLIST=$(BUILD)/mlsd_top_r12/final/mlsd_top.v

scan-sim-tile-r12:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R12_TILE) scripts/netlist_sim/run.sh scan tile $(NETLIST_SIM_DIR)/scan_tile_r12

scan-sim-top-r12:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R12_TOP) scripts/netlist_sim/run.sh scan top $(NETLIST_SIM_DIR)/scan_top_r12

xsim-tile-r12:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R12_TILE) scripts/netlist_sim/run.sh reset tile $(NETLIST_SIM_DIR)/reset_tile_r12

xsim-top-r12:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R12_TOP) scripts/netlist_sim/run.sh reset top $(NETLIST_SIM_DIR)/reset_top_r12

# release 1.3 changes release 1.2's top in metal alone, so its chains are release 1.2's
NETLIST_SIM_R13_TOP = $(NETLIST_SIM_R12_TILE) TOP_NETLIST=$(TOP13_FINAL).v

scan-sim-top-r13:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R13_TOP) scripts/netlist_sim/run.sh scan top $(NETLIST_SIM_DIR)/scan_top_r13

xsim-top-r13:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R13_TOP) scripts/netlist_sim/run.sh reset top $(NETLIST_SIM_DIR)/reset_top_r13
