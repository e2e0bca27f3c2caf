# Release 1.2 of the top: release 1.1's routed top with spare cells in its fill, on release
# 1.2's tile
TOP12_DIR   := $(BUILD)/mlsd_top_r12
TOP12_FINAL := $(TOP12_DIR)/final/$(TOP)
TOP12_TOML  := signoff/mlsd_top_r12.toml

R12_TILE_LEF      := $(R12)/views/mlsd_tile.lef
R12_TILE_LIB_SLOW := $(R12)/views/mlsd_tile_SS.lib
R12_TILE_LIB_FAST := $(R12)/views/mlsd_tile_FF.lib

.PHONY: top-r12-layout top-r12-final
top-r12-layout: $(TOP12_DIR)/eco.odb
top-r12-final:  $(TOP12_FINAL).gds runs/top_r12_route.png

ALL_TARGETS += top-r12-final

$(TOP12_DIR)/%: override THREADS = 4
$(TOP12_DIR)/%: export DESIGN          = $(TOP)
$(TOP12_DIR)/%: export RESULTS         = $(TOP12_DIR)
$(TOP12_DIR)/%: export FLOW_DESIGN     = $(TOP_FLOW)
$(TOP12_DIR)/%: export SDC_FILE        = $(TOP_SDC)
$(TOP12_DIR)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(R12_TILE_LEF)
$(TOP12_DIR)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(R12_TILE_LIB_SLOW)
$(TOP12_DIR)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(R12_TILE_LIB_FAST)
$(TOP12_DIR)/%: export TILE_LIB_SLOW  := $(R12_TILE_LIB_SLOW)
$(TOP12_DIR)/%: export TILE_LIB_FAST  := $(R12_TILE_LIB_FAST)

# release 1.1's final database is the start; the tile's views are part of its key, since
# the stage is timed on them
$(TOP12_DIR)/start.key: $(ECO_DIR)/final.key $(R12)/views.key FORCE
	@$(STAMP) $@ "" $(ECO_DIR)/final.key $(R12)/views.key

$(TOP12_DIR)/start.odb: $(TOP12_DIR)/start.key | $(ECO_DIR)/final.odb $(R12_VIEWS)
	@mkdir -p $(@D)
	@cp $(ECO_DIR)/final.odb $@

TOP12_SHARED := $(FLOW_COMMON)/eco.tcl $(FLOW_COMMON)/spares.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/hops.tcl \
  $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(COMMON_TCL) $(PNR_HOOK)

$(eval $(call pnr_stage,$(TOP12_DIR),eco,start,$(TOP12_DIR)/start.odb,eco/spare_cells.tcl $(TOP12_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(TOP12_DIR),final,eco,$(TOP12_DIR)/eco.odb,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/bumps.tcl $(TOP12_SHARED),$(LIB_FAST)))

$(TOP12_FINAL).gds: $(TOP12_DIR)/final.odb $(R12_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(TOP12_FINAL).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(R12_TILE_LEF),$(SC_GDS) $(R12_GDS) $(MEMORY_BOXES))

runs/top_r12_route.png: $(TOP12_DIR)/final.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(R12_TILE_LEF)" $(call picture,$(TOP12_FINAL).def,$(TOP12_DIR)/route.png)
	@cp $(TOP12_DIR)/route.png $@
