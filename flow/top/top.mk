TOP         := mlsd_top
TOP_DIR     := $(BUILD)/$(TOP)
TOP_SDC     := constraints/$(TOP).sdc
TOP_FLOW    := flow/top
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v

# the tile enters the top's synthesis as a black box with its ports alone; units of the
# top that the design description does not list yet are taken by name
TOP_RTL     := $(filter-out rtl/mlsd_tile%,$(call design_files,design.json,files))
TOP_RTL     += $(filter-out $(TOP_RTL),$(wildcard rtl/mlsd_top_*.sv))
TILE_PORTS  := rtl/mlsd_tile.sv

TOP_MEMORIES := fakeram_256x64 fakeram7_64x256 fakeram7_128x64
MEMORY_LEFS  := $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORY_LIBS  := $(foreach memory,$(TOP_MEMORIES),$(LIB_DIR)/$(memory).lib)

# tile views, which the tile flow writes before the top's floorplan
TILE_VIEWS       := $(BUILD)/mlsd_tile/views
TILE_LEF         := $(TILE_VIEWS)/mlsd_tile.lef
TILE_LIB_SLOW    := $(TILE_VIEWS)/mlsd_tile_SS.lib
TILE_LIB_FAST    := $(TILE_VIEWS)/mlsd_tile_FF.lib
TILE_GDS         := $(BUILD)/mlsd_tile/final/mlsd_tile.gds

# the layout repeats exactly only at one thread count, so the top's is fixed
$(TOP_DIR)/%: override THREADS = 4
$(TOP_DIR)/%: export DESIGN          = $(TOP)
$(TOP_DIR)/%: export RESULTS         = $(TOP_DIR)
$(TOP_DIR)/%: export FLOW_DESIGN     = $(TOP_FLOW)
$(TOP_DIR)/%: export SDC_FILE        = $(TOP_SDC)
$(TOP_DIR)/%: export NETLIST         = $(TOP_NETLIST)
$(TOP_DIR)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(TILE_LEF)
$(TOP_DIR)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(TILE_LIB_SLOW)
$(TOP_DIR)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(TILE_LIB_FAST)
$(TOP_DIR)/%: export TILE_LIB_SLOW := $(TILE_LIB_SLOW)
$(TOP_DIR)/%: export TILE_LIB_FAST := $(TILE_LIB_FAST)

.PHONY: top-synth top-floorplan top-scan top-grid top-pins top-global top-stitch top-place
.PHONY: top-cts top-repair top-route top-eco top-final
top-synth:     $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/floorplan.odb
top-scan:      $(TOP_DIR)/scan.odb
top-grid:      $(TOP_DIR)/grid.odb
top-pins:      $(TOP_DIR)/pins.odb
top-global:    $(TOP_DIR)/global.odb
top-stitch:    $(TOP_DIR)/stitch.odb
top-place:     $(TOP_DIR)/place.odb
top-cts:       $(TOP_DIR)/cts.odb
top-repair:    $(TOP_DIR)/repair.odb
top-route:     $(TOP_DIR)/route.odb
top-eco:       $(TOP_DIR)/eco.odb
top-final:     $(TOP_DIR)/final/$(TOP).gds runs/top_route.png

ALL_TARGETS += top-final

# synthesis
$(TOP_DIR)/synth.key: FORCE
	@$(STAMP) $@ "$(SYNTH_VERSION) $(DONT_USE_CELLS) $(LIB_SLOW) $(MEMORY_LIBS) $(SC_LEFS)" \
	  tools/synth.tcl design.json $(TOP_RTL) $(TILE_PORTS) $(TOP_FLOW)/tile_box.tcl $(TOP_SDC)

$(TOP_NETLIST): $(TOP_DIR)/synth.key
	rm -rf $(@D) && mkdir -p $(@D)
	tclsh $(TOP_FLOW)/tile_box.tcl $(TILE_PORTS) $(@D)/mlsd_tile_box.v
	RTL_FILES="$(TOP_RTL) $(@D)/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" SYNTH_DIR=$(@D) \
	  $(SYNTH) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# layout stages, each from the one before
TOP_SHARED := $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(COMMON_TCL) $(PNR_HOOK) $(TILE_LEF)

$(TOP_DIR)/floorplan.key: $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) $(TILE_VIEWS)/mlsd_tile_TT.lib

$(eval $(call pnr_stage,$(TOP_DIR),floorplan,synth,$(TOP_NETLIST),$(TOP_FLOW)/floorplan.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),scan,floorplan,$(TOP_DIR)/floorplan.odb,$(TOP_FLOW)/scan.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),grid,scan,$(TOP_DIR)/scan.odb,$(TOP_FLOW)/grid.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),pins,grid,$(TOP_DIR)/grid.odb,$(TOP_FLOW)/pins.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),global,pins,$(TOP_DIR)/pins.odb,$(TOP_FLOW)/global.tcl $(TOP_FLOW)/hops.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),stitch,global,$(TOP_DIR)/global.odb,$(TOP_FLOW)/stitch.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),place,stitch,$(TOP_DIR)/stitch.odb,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/hops.tcl $(TOP_SHARED)))
$(eval $(call pnr_stage,$(TOP_DIR),cts,place,$(TOP_DIR)/place.odb,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_SHARED) $(TILE_LIB_SLOW) $(TILE_LIB_FAST),$(LIB_FAST)))
$(eval $(call pnr_stage,$(TOP_DIR),repair,cts,$(TOP_DIR)/cts.odb,$(TOP_FLOW)/repair.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/hops.tcl $(TOP_SHARED),$(LIB_FAST)))
$(eval $(call pnr_stage,$(TOP_DIR),route,repair,$(TOP_DIR)/repair.odb,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/hops.tcl $(TOP_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(TOP_DIR),eco,route,$(TOP_DIR)/route.odb,$(TOP_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/hops.tcl $(TOP_SHARED),$(LIB_FAST) $(FILL_CELLS)))
$(eval $(call pnr_stage,$(TOP_DIR),final,eco,$(TOP_DIR)/eco.odb,$(TOP_FLOW)/final.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/bumps.tcl $(TOP_SHARED),$(LIB_FAST)))

# layout and picture
# the memories have no layout of their own, so they go into the GDS as black boxes that
# hold the pins of their LEF
MEMORY_BOXES := $(TOP_DIR)/final/memory_boxes.gds

$(MEMORY_BOXES): $(MEMORY_LEFS) $(TOP_FLOW)/memory_boxes.py
	@mkdir -p $(@D)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LYT_TEMPLATE) \
	  --output $(@D)/memory_boxes.lyt --lef-files $(TECH_LEF) --reference-dir $(@D) --use-relative-paths
	@$(KLAYOUT) -zz -rd tech=$(@D)/memory_boxes.lyt -rd lefs="$(abspath $(MEMORY_LEFS))" -rd gds_file=$@ \
	  -r $(TOP_FLOW)/memory_boxes.py > $(@D)/memory_boxes.log 2>&1 || (cat $(@D)/memory_boxes.log; rm -f $@; exit 1)

$(TOP_DIR)/final/$(TOP).gds: $(TOP_DIR)/final.odb $(TILE_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(TOP_DIR)/final/$(TOP).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(TILE_LEF),$(SC_GDS) $(TILE_GDS) $(MEMORY_BOXES))

runs/top_route.png: $(TOP_DIR)/final.odb $(FLOW_COMMON)/picture.tcl
	@EXTRA_LEFS="$(MEMORY_LEFS) $(TILE_LEF)" $(call picture,$(TOP_DIR)/final/$(TOP).def,$(TOP_DIR)/route.png)
	@cp $(TOP_DIR)/route.png $@

# floorplan and scan check of a placed level: check_floorplan DESIGN, DEF, SETTINGS, LEFS, LOG;
# the checks build nothing, so a level that is not placed fails as a missing input
check_floorplan = mkdir -p $(dir $(5)); DESIGN=$(1) DEF=$(2) SETTINGS=$(3) LIMITS=signoff/$(1).limits.toml EXTRA_LEFS="$(4)" \
  $(PNR) -log $(5) scripts/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^floorplan check' $(5); exit $$status

.PHONY: check-floorplan check-floorplan-top check-floorplan-tile check-floorplan-case
check-floorplan: check-floorplan-top check-floorplan-tile

check-floorplan-top:
	@$(call check_floorplan,$(TOP),$(TOP_DIR)/place.def,$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(TILE_LEF),$(TOP_DIR)/reports/check_floorplan_top.log)

check-floorplan-tile:
	@$(call check_floorplan,mlsd_tile,$(BUILD)/mlsd_tile/place.def,flow/tile/settings.tcl,,$(TOP_DIR)/reports/check_floorplan_tile.log)

# the check must fail on the top's own placement with the tap ring mirrored about x and
# one sample pin moved to the north edge
check-floorplan-case:
	@sed -e '/u_tap_ring.u_macro fakeram/s/) FN ;/) FS ;/' \
	  -e '/- smp_data\[0\] + NET/,/PLACED/s/PLACED ( \([0-9]*\) [0-9]* )/PLACED ( \1 97968 )/' \
	  $(TOP_DIR)/place.def > $(TOP_DIR)/reports/case_place.def
	@($(call check_floorplan,$(TOP),$(TOP_DIR)/reports/case_place.def,$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(TILE_LEF),$(TOP_DIR)/reports/check_case.log)) > $(TOP_DIR)/reports/check_case.txt; \
	  grep -q '^FAIL  orientation: u_tap_ring' $(TOP_DIR)/reports/check_case.txt \
	  && grep -q '^FAIL  pins: .*smp_data\[0\] (north)' $(TOP_DIR)/reports/check_case.txt \
	  && echo "check-floorplan-case: both faults found" || (echo "check-floorplan-case: a fault was missed"; exit 1)

# routed checks of the block: flat timing through the tiles, clock skew, SLVT share and
# hop nets, each reading the routed layouts and failing on a missing input
CHECKS_DIR    := $(BUILD)/checks
TILE_FINAL    := $(TILE_VIEWS)/mlsd_tile.v
TILE_SPEF     := $(TILE_VIEWS)/mlsd_tile_%C.spef
STA           ?= sta -no_init -no_splash -exit
SKEW_LIMIT    := 100
NEIGHBOUR_LIMIT := 20
HOP_WIRE_LIMIT  := 15

flat_env = LIB_SLOW="$(LIB_SLOW)" LIB_FAST="$(LIB_FAST)" MEMORY_LIBS="$(MEMORY_LIBS)" SDC_FILE=$(TOP_SDC) \
  TOP_NETLIST=$(1) TOP_SPEF=$(2) TILE_NETLIST=$(TILE_FINAL) TILE_SPEF=$(TILE_SPEF)

# check_flat NETLIST, SPEF, MODE, CORNER, REPORT
check_flat = $(call flat_env,$(1),$(2)) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_REPORT=$(5) \
  $(STA) scripts/check_flat_timing.tcl > $(5:.rpt=.log) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) ' $(5:.rpt=.log) || tail -5 $(5:.rpt=.log); exit $$status

# check_skew NETLIST, SPEF, CORNER, REPORT
check_skew = $(call flat_env,$(1),$(2)) CHECK_CORNER=$(3) CHECK_REPORT=$(4) SKEW_LIMIT_PS=$(SKEW_LIMIT) \
  NEIGHBOUR_SKEW_LIMIT_PS=$(NEIGHBOUR_LIMIT) $(STA) scripts/check_skew.tcl > $(4:.rpt=.log) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |ps apart|skew [0-9]' $(4:.rpt=.log) || tail -5 $(4:.rpt=.log); exit $$status

# check_hops DEF, LOG
check_hops = DEF=$(1) HOP_WIRE_LIMIT_UM=$(HOP_WIRE_LIMIT) EXTRA_LEFS="$(MEMORY_LEFS) $(TILE_LEF)" \
  $(PNR) -log $(2) scripts/check_hops.tcl > /dev/null 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^hop nets' $(2) || tail -5 $(2); exit $$status

FLAT_RUNS := func_SS func_FF shift_SS shift_FF

check-hops check-hops-case check-floorplan-top check-floorplan-case check-memory-edges: THREADS = 4

.PHONY: check-top check-flat-timing check-skew check-slvt check-hops
.PHONY: check-flat-timing-case check-skew-case check-slvt-case check-hops-case
check-top: check-floorplan-top check-flat-timing check-skew check-slvt check-hops

check-flat-timing: $(foreach run,$(FLAT_RUNS),check-flat-$(run))

check-flat-%:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_flat,$(TOP_DIR)/final/$(TOP).v,$(TOP_DIR)/final/$(TOP).spef,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECKS_DIR)/flat_$*.rpt)

check-skew: check-skew-SS check-skew-FF

check-skew-%:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_skew,$(TOP_DIR)/final/$(TOP).v,$(TOP_DIR)/final/$(TOP).spef,$*,$(CHECKS_DIR)/skew_$*.rpt)

check-slvt:
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(TOP_DIR)/final/$(TOP).v $(TILE_FINAL)

check-hops:
	@mkdir -p $(CHECKS_DIR)
	@$(call check_hops,$(TOP_DIR)/final/$(TOP).def,$(CHECKS_DIR)/hops.log)

# the platform's deck on a window around each memory's pin column, which the sign-off's
# sample of windows can miss; its copy runs on one thread, one window to each
MEMORY_EDGE_DIR   := $(CHECKS_DIR)/memory_edges
MEMORY_EDGE_RULES := M4.S.2

.PHONY: check-memory-edges
check-memory-edges:
	@mkdir -p $(MEMORY_EDGE_DIR)
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(MEMORY_EDGE_DIR)/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(TOP_DIR)/final/$(TOP).gds -rd design=$(TOP) -rd deck=$(MEMORY_EDGE_DIR)/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(MEMORY_EDGE_DIR) -r $(TOP_FLOW)/memory_edges.py

# faulty cases, each of which its check must fail: tile 3's clock pin behind a chain of
# 32 buffers, which moves it off its neighbours and breaks hold on the hops into it;
# every cell of the top swapped to SLVT; a buffer spliced into a hop net
CASE_DIR := $(CHECKS_DIR)/case

$(CASE_DIR)/late_tile.v: $(TOP_DIR)/final/$(TOP).v scripts/late_clock.tcl
	@mkdir -p $(@D)
	@tclsh scripts/late_clock.tcl $< u_tile3 clk 32 BUFx2_ASAP7_75t_R $@

check-skew-case: $(CASE_DIR)/late_tile.v
	@($(call check_skew,$<,$(TOP_DIR)/final/$(TOP).spef,SS,$(CASE_DIR)/skew_SS.rpt)) > $(CASE_DIR)/skew.txt; \
	  grep -q '^FAIL  tile pins u_tile2 and u_tile3' $(CASE_DIR)/skew.txt \
	  && echo "check-skew-case: the late tile was found" || (cat $(CASE_DIR)/skew.txt; echo "check-skew-case: the late tile was missed"; exit 1)

check-flat-timing-case: $(CASE_DIR)/late_tile.v
	@($(call check_flat,$<,$(TOP_DIR)/final/$(TOP).spef,func,FF,$(CASE_DIR)/flat_func_FF.rpt)) > $(CASE_DIR)/flat.txt; \
	  grep -q '^FAIL  hold func FF' $(CASE_DIR)/flat.txt \
	  && echo "check-flat-timing-case: the hold miss was found" || (cat $(CASE_DIR)/flat.txt; echo "check-flat-timing-case: the hold miss was missed"; exit 1)

check-slvt-case: $(TOP_DIR)/final/$(TOP).v
	@mkdir -p $(CASE_DIR)
	@sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $< > $(CASE_DIR)/slvt.v
	@(tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(CASE_DIR)/slvt.v) > $(CASE_DIR)/slvt.txt; \
	  grep -q '^FAIL  slvt.v' $(CASE_DIR)/slvt.txt \
	  && echo "check-slvt-case: the SLVT excess was found" || (cat $(CASE_DIR)/slvt.txt; echo "check-slvt-case: the SLVT excess was missed"; exit 1)

check-hops-case: $(TOP_DIR)/final/$(TOP).def scripts/hop_buffer.py
	@mkdir -p $(CASE_DIR)
	@python3 scripts/hop_buffer.py $< u_tile3 e_smp_data[5] $(CASE_DIR)/hops.def
	@($(call check_hops,$(CASE_DIR)/hops.def,$(CASE_DIR)/hops.log)) > $(CASE_DIR)/hops.txt; \
	  grep -q '^FAIL  .* is buffered by' $(CASE_DIR)/hops.txt \
	  && echo "check-hops-case: the buffered hop was found" || (cat $(CASE_DIR)/hops.txt; echo "check-hops-case: the buffered hop was missed"; exit 1)

# the top's synthesized netlist proved equal to the RTL of the freeze commit, the tile
# and the memories as black boxes whose sources must be unchanged since then
FREEZE_COMMIT := 539379a

.PHONY: top-freeze-equiv
top-freeze-equiv: $(TOP_DIR)/freeze_equiv.log

$(TOP_DIR)/freeze_equiv.log: $(TOP_NETLIST) FORCE
	@echo "equivalence with the freeze: $(TOP_NETLIST)"
	@REF_COMMIT=$(FREEZE_COMMIT) BOXES="mlsd_tile $(TOP_MEMORIES)" BOX_SOURCES="$(wildcard rtl/mlsd_tile*.sv)" \
	  CLOCKS="clk ring_clk" CONTROL_RULE=off LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
	  $(EQUIV) $(TOP) $(TOP_NETLIST) $(TOP_DIR)/synth/stages $(TOP_DIR)/freeze_equiv \
	  $(TOP_RTL) $(TILE_PORTS) > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	@grep "^equiv:" $@.tmp; tail -1 $@.tmp | cut -c1-200
	@mv $@.tmp $@

# the same proof must fail on a netlist synthesized from the RTL with the planted byte
# swap of the decision lanes
FREEZE_CASE := $(TOP_DIR)/freeze_case

.PHONY: top-freeze-equiv-case
top-freeze-equiv-case: $(TOP_NETLIST)
	@rm -rf $(FREEZE_CASE) && mkdir -p $(FREEZE_CASE)/synth
	@cp -r rtl $(FREEZE_CASE)/rtl && cp $(TOP_DIR)/synth/mlsd_tile_box.v $(FREEZE_CASE)/synth/
	@patch -s -d $(FREEZE_CASE) -p1 < tests/faults/decision_byte_swap.patch
	@RTL_FILES="$(addprefix $(FREEZE_CASE)/,$(TOP_RTL)) $(FREEZE_CASE)/synth/mlsd_tile_box.v" LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" \
	  SYNTH_DIR=$(FREEZE_CASE)/synth DESIGN=$(TOP) SDC_FILE=$(TOP_SDC) THREADS=4 $(SYNTH) > $(FREEZE_CASE)/synth.log 2>&1 || (tail -20 $(FREEZE_CASE)/synth.log; exit 1)
	@REF_COMMIT=$(FREEZE_COMMIT) BOXES="mlsd_tile $(TOP_MEMORIES)" BOX_SOURCES="$(wildcard rtl/mlsd_tile*.sv)" \
	  CLOCKS="clk ring_clk" CONTROL_RULE=off LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
	  $(EQUIV) $(TOP) $(FREEZE_CASE)/synth/$(TOP).v $(FREEZE_CASE)/synth/stages $(FREEZE_CASE)/equiv \
	  $(TOP_RTL) $(TILE_PORTS) > $(FREEZE_CASE)/equiv.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" $(FREEZE_CASE)/equiv.log | cut -c1-160; \
	  if [ $$status -eq 1 ]; then echo "top-freeze-equiv-case: the byte swap was found"; \
	  else echo "top-freeze-equiv-case: the byte swap was missed (exit $$status)"; exit 1; fi

# a trial of the ECO stage on a copy of the routed database, with margins that give it
# something to repair, so that its repair, legalisation and reroute are seen to run
ECO_TRIAL := ECO_SETUP_MARGIN=70 ECO_HOLD_MARGIN=10

.PHONY: top-eco-trial
top-eco-trial: $(TOP_DIR)/eco_trial/eco.odb

$(TOP_DIR)/eco_trial/eco.odb: $(TOP_DIR)/route.odb $(TOP_FLOW)/eco.tcl $(FLOW_COMMON)/eco.tcl
	@rm -rf $(@D) && mkdir -p $(@D)/logs && cp $< $(@D)/
	@echo "eco trial ($(ECO_TRIAL)): $(@D)"
	@$(ECO_TRIAL) RESULTS=$(@D) $(PNR) -log $(@D)/logs/eco.log $(TOP_FLOW)/eco.tcl > /dev/null 2>&1 \
	  || (tail -30 $(@D)/logs/eco.log; exit 1)
	@head -3 $(@D)/reports/eco.changes.rpt
