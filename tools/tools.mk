# synthesis
SYNTH_TOOL    := gatesyn
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
SYNTH         = $(SYNTH_TOOL) tools/synth.tcl

# place and route
PNR_TOOL      := laypnr
PNR_VERSION   := $(shell $(PNR_TOOL) -version 2>/dev/null | head -1)
PNR           = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
PNR_HOOK      := tools/pnr_hook.tcl

# simulation
SIM_TOOL      := poppy
SIM_VERSION   := $(shell $(SIM_TOOL) --version 2>/dev/null | head -1)
SIM           = $(SIM_TOOL) sim
SIM_NETLIST_FLAGS := +nospecify --threads 2 --build-threads 2

# equivalence
EQUIV_TOOL    := eqcheck
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null | head -1)
EQUIV         = tools/equiv.sh

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)

# flat timing and skew through the tiles, in the layout tool's own timer
STA           = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
TIMER_SETTINGS := tools/timer_settings.tcl
export TIMER_SETTINGS

export PNR_HOOK

# clock tree options of the layout tool's own; the bound keeps its tree builder from
# spending skew on setup
CTS_ARGS := -max_skew 20
export CTS_ARGS

# opens and dead ends of a routed DEF, by the layout tool's own wiring check
WIRING_CHECK  = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) tools/check_wiring.tcl
