NETLIST_SIM_DIR := $(BUILD)/netlist_sim

# the simulator starts a thread for every core unless its build threads are capped too
NETLIST_SIM_FLAGS := $(SIM_NETLIST_FLAGS)
NETLIST_SIM_ENV    = SIM="$(SIM) $(NETLIST_SIM_FLAGS)" BUILD=$(BUILD)

.PHONY: netlist-sim scan-sim-tile scan-sim-top xsim-tile xsim-top netlist-sim-faults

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
