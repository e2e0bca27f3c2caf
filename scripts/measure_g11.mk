# 1.1 GHz grade measurement: worst setup paths by class (func mode, SS corner) of release
# 1.2's routed tile and release 1.3's routed top, as the sign-off's timing group loaded them
# (signoff/measure/*.toml), and flat through the tiles; see runs/g11_measure.rst
#   make measure-g11-tile measure-g11-top measure-g11-flat
# Each fails on a missing input, on a worst slack that is not the sign-off's within 0.5 ps,
# on an endpoint whose slack is not the sign-off's within 0.5 ps (1.0 ps at an output port),
# and on a class without a path.

MEASURE_G11        := $(BUILD)/measure_g11
MEASURE_G11_SCRIPT := scripts/timing_classes.tcl
MEASURE_G11_TILE_RUN := $(MEASURE_G11)/tile_r12
MEASURE_G11_TOP_RUN  := $(MEASURE_G11)/top_r13
MEASURE_G11_TILE_SDC := constraints/mlsd_tile_g11.sdc
MEASURE_G11_TOP_SDC  := constraints/mlsd_top_g11.sdc
# the sign-off's worst func SS setup slack of each run, in ps
MEASURE_G11_TILE_REF := -56.2
MEASURE_G11_TOP_REF  := -73.2
# release 1.2's tile and release 1.3's top
MEASURE_G11_TILE_VIEWS := $(BUILD)/mlsd_tile_r12/views
MEASURE_G11_TOP_FINAL  := $(BUILD)/mlsd_top_r13/final/mlsd_top
MEASURE_G11_MEMORIES    := fakeram_256x64 fakeram7_64x256 fakeram7_128x64
MEASURE_G11_MEMORY_LIBS := $(foreach memory,$(MEASURE_G11_MEMORIES),$(LIB_DIR)/$(memory).lib)
# this timer reads no final.odb of the sign-off's schema, and then reads the run's final.def
# (exported by the sign-off from the same block) with the LEF files that the sign-off read
MEASURE_G11_TILE_LEFS := $(TECH_LEF) $(SC_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
MEASURE_G11_TOP_LEFS  := $(MEASURE_G11_TILE_LEFS) $(foreach memory,$(MEASURE_G11_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef) \
  $(MEASURE_G11_TILE_VIEWS)/mlsd_tile.lef

MEASURE_G11_TARGETS := measure-g11-tile measure-g11-top measure-g11-flat
.PHONY: $(MEASURE_G11_TARGETS)
$(MEASURE_G11_TARGETS): THREADS = 4

# measure_g11_run LEVEL, SETTINGS, INPUTS: the script on one level, its report in
# classes_LEVEL.txt and the timer's output in classes_LEVEL.log
measure_g11_run = mkdir -p $(MEASURE_G11); \
  for input in $(3); do \
    if [ ! -s "$$input" ]; then echo "FAIL missing input '$$input'"; exit 1; fi; \
  done; \
  CLASS_LEVEL=$(1) CLASS_REPORT=$(MEASURE_G11)/classes_$(1).txt LIB_SLOW="$(LIB_SLOW)" $(2) \
    $(STA) $(MEASURE_G11_SCRIPT) > $(MEASURE_G11)/classes_$(1).log 2>&1; status=$$?; \
  if [ -s $(MEASURE_G11)/classes_$(1).txt ]; then cat $(MEASURE_G11)/classes_$(1).txt; else tail -20 $(MEASURE_G11)/classes_$(1).log; fi; \
  if [ $$status -eq 0 ] && ! grep -q '^pass timing classes' $(MEASURE_G11)/classes_$(1).txt; then \
    echo "FAIL the script ended without its verdict, see $(MEASURE_G11)/classes_$(1).log"; status=1; fi; \
  exit $$status

measure-g11-tile:
	@$(call measure_g11_run,tile,RUN_DIR=$(MEASURE_G11_TILE_RUN) SDC_FILE=$(MEASURE_G11_TILE_SDC) \
	  REFERENCE_PS=$(MEASURE_G11_TILE_REF) LAYOUT_LEFS="$(MEASURE_G11_TILE_LEFS)",$(MEASURE_G11_SCRIPT) $(LIB_SLOW) $(MEASURE_G11_TILE_SDC) \
	  $(MEASURE_G11_TILE_RUN)/layout/final.odb $(MEASURE_G11_TILE_RUN)/parasitics/SS.spef \
	  $(MEASURE_G11_TILE_RUN)/timing/func/SS/sta.tsv)

measure-g11-top:
	@$(call measure_g11_run,top,RUN_DIR=$(MEASURE_G11_TOP_RUN) SDC_FILE=$(MEASURE_G11_TOP_SDC) \
	  REFERENCE_PS=$(MEASURE_G11_TOP_REF) LAYOUT_LEFS="$(MEASURE_G11_TOP_LEFS)" MEMORY_LIBS="$(MEASURE_G11_MEMORY_LIBS)" \
	  TILE_LIB=$(MEASURE_G11_TILE_VIEWS)/mlsd_tile_SS.lib,$(MEASURE_G11_SCRIPT) $(LIB_SLOW) $(MEASURE_G11_MEMORY_LIBS) \
	  $(MEASURE_G11_TILE_VIEWS)/mlsd_tile_SS.lib $(MEASURE_G11_TOP_SDC) \
	  $(MEASURE_G11_TOP_RUN)/layout/final.odb $(MEASURE_G11_TOP_RUN)/parasitics/SS.spef \
	  $(MEASURE_G11_TOP_RUN)/timing/func/SS/sta.tsv)

measure-g11-flat:
	@$(call measure_g11_run,flat,SDC_FILE=$(MEASURE_G11_TOP_SDC) LIB_FAST="$(LIB_FAST)" \
	  MEMORY_LIBS="$(MEASURE_G11_MEMORY_LIBS)" TOP_NETLIST=$(MEASURE_G11_TOP_FINAL).v \
	  TOP_SPEF=$(MEASURE_G11_TOP_FINAL).spef TILE_NETLIST=$(MEASURE_G11_TILE_VIEWS)/mlsd_tile.v \
	  TILE_SPEF=$(MEASURE_G11_TILE_VIEWS)/mlsd_tile_%C.spef,$(MEASURE_G11_SCRIPT) $(LIB_SLOW) \
	  $(MEASURE_G11_MEMORY_LIBS) $(MEASURE_G11_TOP_SDC) $(MEASURE_G11_TOP_FINAL).v $(MEASURE_G11_TOP_FINAL).spef \
	  $(MEASURE_G11_TILE_VIEWS)/mlsd_tile.v $(MEASURE_G11_TILE_VIEWS)/mlsd_tile_SS.spef)
