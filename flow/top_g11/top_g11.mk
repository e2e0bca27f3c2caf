# The top of the 1.1 GHz grade: release 1.3's sources synthesized and laid out anew at
# 909 ps on the grade's tile, on release 1.2's floorplan, with release 1.2's spare groups
# and hold repaired in the sign-off's modes
G11        := $(BUILD)/mlsd_top_g11
G11_FLOW   := flow/top_g11
G11_SDC    := constraints/mlsd_top_g11.sdc
G11_NETLIST := $(G11)/synth/$(TOP).v
G11_FINAL  := $(G11)/final/$(TOP)

G11_TILE_VIEWS    := $(G11T)/views
G11_TILE_LEF      := $(G11_TILE_VIEWS)/mlsd_tile.lef
G11_TILE_LIB_SLOW := $(G11_TILE_VIEWS)/mlsd_tile_SS.lib
G11_TILE_LIB_FAST := $(G11_TILE_VIEWS)/mlsd_tile_FF.lib

$(G11)/%: override THREADS = 4
$(G11)/%: export DESIGN          = $(TOP)
$(G11)/%: export RESULTS         = $(G11)
$(G11)/%: export FLOW_DESIGN     = $(G11_FLOW)
$(G11)/%: export SDC_FILE        = $(G11_SDC)
$(G11)/%: export NETLIST         = $(G11_NETLIST)
$(G11)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(G11_TILE_LEF)
$(G11)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(G11_TILE_LIB_SLOW)
$(G11)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(G11_TILE_LIB_FAST)
$(G11)/%: export TILE_LIB_SLOW  := $(G11_TILE_LIB_SLOW)
$(G11)/%: export TILE_LIB_FAST  := $(G11_TILE_LIB_FAST)

.PHONY: top-g11-synth top-g11-place top-g11-cts top-g11-repair top-g11-route top-g11-eco top-g11-final
top-g11-synth:  $(G11_NETLIST)
top-g11-place:  $(G11)/place.odb
top-g11-cts:    $(G11)/cts.odb
top-g11-repair: $(G11)/repair.odb
top-g11-route:  $(G11)/route.odb
top-g11-eco:    $(G11)/eco.odb
top-g11-final:  $(G11_FINAL).gds runs/top_g11_route.png

ALL_TARGETS += top-g11-final

# synthesis of release 1.3's sources at the grade's period
G11_RTL := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(TOP_RTL))

$(G11)/synth.key: $(R13_SRC)/design.json FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(MEMORY_LIBS) $(SC_LEFS)" \
	  tools/synth.tcl $(R13_SRC)/design.json $(G11_RTL) $(TILE_PORTS) $(TOP_FLOW)/tile_box.tcl $(G11_SDC)

$(G11_NETLIST): $(G11)/synth.key
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "synth: $(@D)"
	@tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile_box.v
	@RTL_FILES="$(G11_RTL) $(@D)/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# release 1.0's stages to the tree, then the grade's repair and ECO
G11_SHARED := $(G11_FLOW)/settings.tcl $(TOP_FLOW)/settings.tcl $(G11_SDC) $(COMMON_TCL) $(PNR_HOOK) $(G11_TILE_LEF)
G11_CLOCK  := $(G11_FLOW)/clock.tcl $(TOP_FLOW)/clock.tcl
G11_HOPS   := $(G11_FLOW)/hops.tcl $(TOP_FLOW)/hops.tcl
G11_HOLD   := $(G11_FLOW)/hold.tcl $(R12_FLOW)/hold.tcl $(FLOW_COMMON)/spares.tcl

$(G11)/floorplan.key: $(G11_TILE_LEF) $(G11_TILE_LIB_SLOW) $(G11_TILE_LIB_FAST) $(G11_TILE_VIEWS)/mlsd_tile_TT.lib

$(eval $(call pnr_stage,$(G11),floorplan,synth,$(G11_NETLIST),$(TOP_FLOW)/floorplan.tcl $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),scan,floorplan,$(G11)/floorplan.odb,$(TOP_FLOW)/scan.tcl $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),grid,scan,$(G11)/scan.odb,$(TOP_FLOW)/grid.tcl $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),pins,grid,$(G11)/grid.odb,$(G11_FLOW)/pins.tcl $(G11_FLOW)/pin_plan.tsv $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),global,pins,$(G11)/pins.odb,$(TOP_FLOW)/global.tcl $(G11_HOPS) $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),stitch,global,$(G11)/global.odb,$(TOP_FLOW)/stitch.tcl $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),place,stitch,$(G11)/stitch.odb,$(TOP_FLOW)/place.tcl $(G11_HOPS) $(G11_SHARED)))
$(eval $(call pnr_stage,$(G11),cts,place,$(G11)/place.odb,$(G11_FLOW)/cts.tcl $(G11_CLOCK) $(G11_SHARED) $(G11_TILE_LIB_SLOW) $(G11_TILE_LIB_FAST),$(LIB_FAST)))
$(eval $(call pnr_stage,$(G11),repair,cts,$(G11)/cts.odb,$(G11_FLOW)/repair.tcl $(G11_CLOCK) $(G11_HOPS) $(G11_HOLD) $(G11_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(G11),route,repair,$(G11)/repair.odb,$(TOP_FLOW)/route.tcl $(G11_CLOCK) $(G11_HOPS) $(G11_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(G11),eco,route,$(G11)/route.odb,$(G11_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(G11_CLOCK) $(G11_HOPS) $(G11_HOLD) $(G11_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(G11),final,eco,$(G11)/eco.odb,$(TOP_FLOW)/final.tcl $(G11_CLOCK) $(G11_FLOW)/bumps.tcl $(TOP_FLOW)/bumps.tcl $(G11_SHARED),$(LIB_FAST)))

$(G11_FINAL).gds: $(G11)/final.odb $(G11T_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(G11_FINAL).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(G11_TILE_LEF),$(SC_GDS) $(G11T_GDS) $(MEMORY_BOXES))

runs/top_g11_route.png: $(G11)/final.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(G11_TILE_LEF)" $(call picture,$(G11_FINAL).def,$(G11)/route.png)
	@cp $(G11)/route.png $@

# a trial of the ECO stage on a copy of the routed database, into its own folder
.PHONY: top-g11-eco-trial
top-g11-eco-trial: $(G11)/eco_trial/eco.odb

$(G11)/eco_trial/eco.odb: $(G11)/route.odb $(G11_FLOW)/eco.tcl $(G11_FLOW)/settings.tcl $(FLOW_COMMON)/eco.tcl
	@rm -rf $(@D) && mkdir -p $(@D)/logs && cp $< $(@D)/
	@echo "eco trial: $(@D)"
	@RESULTS=$(@D) $(PNR) -log $(@D)/logs/eco.log $(G11_FLOW)/eco.tcl > /dev/null 2>&1 \
	  || (tail -30 $(@D)/logs/eco.log; exit 1)
	@head -3 $(@D)/reports/eco.changes.rpt
