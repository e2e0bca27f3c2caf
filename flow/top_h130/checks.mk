# checks and hand-off views of the 130 um derivative, as release 1.3's top's and release
# 1.2's tile's, on the derivative's tile and top
# Every check reads the layouts as they stand and names none of them as a prerequisite, since
# their stage keys would rebuild a layout; a missing input fails the check.
H13_CHECKS      := $(H13)/checks
H13_FINAL_NET   := $(H13_FINAL).v
H13_FINAL_SPEF  := $(H13_FINAL).spef
H13_FINAL_DEF   := $(H13_FINAL).def
H13T_FINAL_NET  := $(H13T)/views/$(TILE).v
H13T_SIGNOFF_SPEF := $(BUILD)/signoff/mlsd_tile_h130/parasitics/FF.spef

H13_FLAT_CHECKS  := $(foreach run,$(FLAT_RUNS),top-h130-check-flat-$(run))
H13_SKEW_CHECKS  := top-h130-check-skew-SS top-h130-check-skew-FF
H13_SCAN_ENABLE  := top-h130-check-scan-enable-SS top-h130-check-scan-enable-FF
H13_TOP_CHECK_PARTS := top-h130-check-floorplan top-h130-check-floorplan-tile top-h130-check-floorplan-case \
  top-h130-check-spares top-h130-check-spares-case $(H13_FLAT_CHECKS) $(H13_SKEW_CHECKS) top-h130-check-slvt \
  top-h130-check-hops top-h130-check-memory-edges $(H13_SCAN_ENABLE) top-h130-check-scan-enable-case

# every check of the derivative, for the sign-off
H13_CHECK_PARTS := $(H13_TOP_CHECK_PARTS) top-h130-equiv top-h130-equiv-case scan-sim-tile-h130 xsim-tile-h130 \
  scan-sim-top-h130 xsim-top-h130 tile-h130-check tile-h130-hold-gap check-pin-order-h130 check-pin-order-h130-case

.PHONY: top-h130-checks $(H13_CHECK_PARTS)
top-h130-checks: $(H13_TOP_CHECK_PARTS)

# through the derivative's tile
$(H13_CHECK_PARTS): THREADS = 4
$(H13_TOP_CHECK_PARTS): TILE_FINAL = $(H13T_FINAL_NET)
$(H13_TOP_CHECK_PARTS): TILE_SPEF = $(H13T)/views/$(TILE)_%C.spef
$(H13_TOP_CHECK_PARTS): TILE_LEF = $(H13_TILE_LEF)

# floorplan and scan in the slot, fill and decap left out of the utilization
H13_SLOT := DIE_MAX_HEIGHT_UM=130.0 DIE_MAX_WIDTH_UM=720.0

h130_check_floorplan = mkdir -p $(dir $(5)); $(6) DESIGN=$(1) DEF=$(2) SETTINGS=$(3) LIMITS=signoff/$(1)_h130.limits.toml \
  EXTRA_LEFS="$(4)" $(PNR) -log $(5) scripts/check_floorplan.tcl > /dev/null 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^floorplan check' $(5); exit $$status

top-h130-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1
top-h130-check-floorplan:
	@$(call h130_check_floorplan,$(TOP),$(H13_FINAL_DEF),$(H13_FLOW)/settings.tcl,$(MEMORY_LEFS) $(H13_TILE_LEF),$(H13_CHECKS)/floorplan.log,$(H13_SLOT))

top-h130-check-floorplan-tile:
	@$(call h130_check_floorplan,$(TILE),$(H13T)/place.def,$(H13T_FLOW)/settings.tcl,,$(H13_CHECKS)/floorplan_tile.log)

# the top's placement drawn 725 um long must fail the slot
top-h130-check-floorplan-case:
	@$(call h130_need,$@,$(H13)/place.def)
	@mkdir -p $(H13_CHECKS)
	@sed 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 725000 \1 ) ;/' $(H13)/place.def > $(H13_CHECKS)/case_long.def
	@if cmp -s $(H13)/place.def $(H13_CHECKS)/case_long.def; then echo "$@: the copy is not altered"; exit 1; fi
	@($(call h130_check_floorplan,$(TOP),$(H13_CHECKS)/case_long.def,$(H13_FLOW)/settings.tcl,$(MEMORY_LEFS) $(H13_TILE_LEF),$(H13_CHECKS)/floorplan_case.log,$(H13_SLOT))) \
	  > $(H13_CHECKS)/floorplan_case.txt; status=$$?; grep '^FAIL' $(H13_CHECKS)/floorplan_case.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  outline: die 725.000 um long' $(H13_CHECKS)/floorplan_case.txt; then \
	    echo "$@: the long die was found"; else echo "$@: the long die was missed (exit $$status)"; exit 1; fi

# spare reach over the top region, west of tile 0; release 1.0's top, which has no spare
# groups, must fail
h130_check_spares = mkdir -p $(H13_CHECKS); CHECK_DEF=$(1) SPARE_REACH_UM=20.0 EXTRA_LEFS="$(MEMORY_LEFS) $(3)" \
  $(PNR) -log $(2) $(H13_FLOW)/check_spares.tcl > /dev/null 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) ' $(2) || tail -5 $(2)

top-h130-check-spares:
	@$(call h130_need,$@,$(H13_FINAL_DEF))
	@$(call h130_check_spares,$(H13_FINAL_DEF),$(H13_CHECKS)/spares.log,$(H13_TILE_LEF)); exit $$status

top-h130-check-spares-case:
	@$(call h130_need,$@,$(TOP_DIR)/final/$(TOP).def $(TILE_VIEWS)/mlsd_tile.lef)
	@$(call h130_check_spares,$(TOP_DIR)/final/$(TOP).def,$(H13_CHECKS)/spares_case.log,$(TILE_VIEWS)/mlsd_tile.lef); \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  spares' $(H13_CHECKS)/spares_case.log; then \
	    echo "$@: the top without spare groups was found"; else echo "$@: the top without spare groups was missed (exit $$status)"; exit 1; fi

# routed timing, skew, SLVT share and hop nets
$(H13_FLAT_CHECKS): top-h130-check-flat-%:
	@mkdir -p $(H13_CHECKS)
	@$(call check_flat,$(H13_FINAL_NET),$(H13_FINAL_SPEF),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(H13_CHECKS)/flat_$*.rpt)

$(H13_SKEW_CHECKS): top-h130-check-skew-%:
	@mkdir -p $(H13_CHECKS)
	@$(call check_skew,$(H13_FINAL_NET),$(H13_FINAL_SPEF),$*,$(H13_CHECKS)/skew_$*.rpt)

top-h130-check-slvt:
	@mkdir -p $(H13_CHECKS)
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(H13_FINAL_NET) $(H13T_FINAL_NET) > $(H13_CHECKS)/slvt.log; \
	  status=$$?; cat $(H13_CHECKS)/slvt.log; exit $$status

top-h130-check-hops:
	@mkdir -p $(H13_CHECKS)
	@$(call check_hops,$(H13_FINAL_DEF),$(H13_CHECKS)/hops.log)

top-h130-check-memory-edges:
	@test -f $(H13_FINAL).gds || { echo "$@: no layout $(H13_FINAL).gds"; exit 1; }
	@mkdir -p $(H13_CHECKS)/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(H13_CHECKS)/memory_edges/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(H13_FINAL).gds -rd design=$(TOP) -rd deck=$(H13_CHECKS)/memory_edges/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(H13_CHECKS)/memory_edges -r $(TOP_FLOW)/memory_edges.py

# scan_en window
h130_scan_enable = $(call flat_env,$(H13_FINAL_NET),$(H13_FINAL_SPEF)) CHECK_CORNER=$(1) $(2) \
  $(STA) scripts/check_scan_enable.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^scan_en' $(3) || tail -5 $(3); exit $$status

$(H13_SCAN_ENABLE): top-h130-check-scan-enable-%:
	@mkdir -p $(H13_CHECKS)
	@$(call h130_scan_enable,$*,$(SCAN_ENABLE_WINDOW),$(H13_CHECKS)/scan_enable_$*.log)

top-h130-check-scan-enable-case:
	@mkdir -p $(H13_CHECKS)
	@($(call h130_scan_enable,SS,WINDOW_EARLY=3000 WINDOW_LATE=9800,$(H13_CHECKS)/scan_enable_case.log)) > $(H13_CHECKS)/scan_enable_case.txt; \
	  status=$$?; cat $(H13_CHECKS)/scan_enable_case.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  scan_en SS: window' $(H13_CHECKS)/scan_enable_case.txt; then \
	    echo "top-h130-check-scan-enable-case: the late window was found"; \
	  else echo "top-h130-check-scan-enable-case: the late window was missed"; exit 1; fi

# equivalence with release 1.3's synthesis of the patched copy
# the tile stays a black box, which stands for the hardened tile only while the copy
# leaves its sources as they are
h130_equiv = REF_COMMIT= BOXES="mlsd_tile $(TOP_MEMORIES)" CLOCKS="clk ring_clk" CONTROL_RULE=off \
  LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
  $(EQUIV) $(TOP) $(1) $(TOP13_DIR)/synth/stages $(2) $(R13_RTL) $(TILE_PORTS)

h130_need = for file in $(2); do test -f $$file || { echo "$(1): no input $$file"; exit 1; }; done

# two steps, as release 1.3's: the synthesis against the patched RTL, then the layout
# against that synthesis
top-h130-equiv:
	@$(call h130_need,$@,$(H13_NETLIST) $(H13_FINAL_NET) $(R13_SRC)/design.json)
	@$(call top13_tile_unchanged,$@)
	@mkdir -p $(H13_CHECKS)
	@echo "equivalence of the synthesis with the patched RTL: $(H13_NETLIST)"
	@$(call h130_equiv,$(H13_NETLIST),$(H13_CHECKS)/equiv_synth) > $(H13_CHECKS)/equiv_synth.log 2>&1 \
	  || (tail -5 $(H13_CHECKS)/equiv_synth.log; exit 1)
	@tail -1 $(H13_CHECKS)/equiv_synth.log | cut -c1-200
	@echo "equivalence of the layout with the synthesis: $(H13_FINAL_NET)"
	@REF_NETLIST=$(H13_NETLIST) $(call h130_equiv,$(H13_FINAL_NET),$(H13_CHECKS)/equiv) \
	  > $(H13_CHECKS)/equiv.log 2>&1 || (tail -5 $(H13_CHECKS)/equiv.log; exit 1)
	@tail -1 $(H13_CHECKS)/equiv.log | cut -c1-200

# release 1.2's netlist, whose decision word keeps its last value while dec_valid is low,
# must fail the layout step. An exit of 1 without the verdict is a failure to run, not
# the case.
top-h130-equiv-case:
	@$(call h130_need,$@,$(H13_NETLIST) $(TOP12_NETLIST) $(R13_SRC)/design.json)
	@$(call top13_tile_unchanged,$@)
	@mkdir -p $(H13_CHECKS)
	@REF_NETLIST=$(H13_NETLIST) $(call h130_equiv,$(TOP12_NETLIST),$(H13_CHECKS)/equiv_case) \
	  > $(H13_CHECKS)/equiv_case.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" $(H13_CHECKS)/equiv_case.log | cut -c1-160; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(H13_CHECKS)/equiv_case.log; then \
	    echo "top-h130-equiv-case: release 1.2's netlist differs from release 1.3's synthesis"; \
	  else tail -5 $(H13_CHECKS)/equiv_case.log; echo "top-h130-equiv-case: the proof gave no verdict of a difference (exit $$status)"; exit 1; fi

# netlist simulation: scan shift through every chain and four-state reset
# the tile's chains were stitched again after the tree, as release 1.2's
NETLIST_SIM_H13_TILE = TILE_NETLIST=$(H13T_FINAL_NET) TILE_STITCH_LOG=$(H13T)/logs/cts.log
NETLIST_SIM_H13_TOP  = $(NETLIST_SIM_H13_TILE) TOP_NETLIST=$(H13_FINAL_NET)

# The script reads the top's chain log from BUILD/mlsd_top/logs, release 1.0's, and the
# derivative's top has chains of its own, so its log is set out in a folder of that shape.

scan-sim-tile-h130:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_H13_TILE) scripts/netlist_sim/run.sh scan tile $(NETLIST_SIM_DIR)/scan_tile_h130

xsim-tile-h130:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_H13_TILE) scripts/netlist_sim/run.sh reset tile $(NETLIST_SIM_DIR)/reset_tile_h130

scan-sim-top-h130:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_H13_TOP) TOP_STITCH_LOG=$(H13)/logs/stitch.log \
	  scripts/netlist_sim/run.sh scan top $(NETLIST_SIM_DIR)/scan_top_h130

xsim-top-h130:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_H13_TOP) scripts/netlist_sim/run.sh reset top $(NETLIST_SIM_DIR)/reset_top_h130

# spare reach and hold cells on the derivative's final tile
tile-h130-check tile-h130-hold-gap: export DESIGN      = $(TILE)
tile-h130-check tile-h130-hold-gap: export RESULTS     = $(H13T)
tile-h130-check tile-h130-hold-gap: export FLOW_DESIGN = $(H13T_FLOW)
tile-h130-check tile-h130-hold-gap: export SDC_FILE    = $(H13T_SDC)

tile-h130-check:
	@$(call h130_need,$@,$(H13T)/final.odb)
	@mkdir -p $(H13T)/checks
	@CHECK_DB=$(H13T)/final.odb $(PNR) -log $(H13T)/checks/tile.log $(R12_FLOW)/check_tile.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(H13T)/checks/tile.log || tail -5 $(H13T)/checks/tile.log; exit $$status

# the gap between the derivative's estimated hold after the tree and the sign-off's extracted
# hold at the fast corner, on the same endpoints; parasitics older than the layout are
# those of a layout since replaced
tile-h130-hold-gap:
	@test -f $(H13T_SIGNOFF_SPEF) || { echo "$@: no sign-off parasitics $(H13T_SIGNOFF_SPEF)"; exit 1; }
	@$(call h130_need,$@,$(H13T)/cts.odb $(H13T)/final.odb)
	@if [ $(H13T_SIGNOFF_SPEF) -ot $(H13T)/final.odb ]; then \
	  echo "$@: the sign-off parasitics $(H13T_SIGNOFF_SPEF) are older than $(H13T)/final.odb"; exit 1; fi
	@mkdir -p $(H13T)/checks
	@GAP_DB=$(H13T)/cts.odb GAP_OUT=$(H13T)/checks/hold_estimated.tsv \
	  $(PNR) -log $(H13T)/checks/hold_estimated.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 \
	  || (tail -5 $(H13T)/checks/hold_estimated.log; exit 1)
	@GAP_DB=$(H13T)/final.odb GAP_SPEF=$(H13T_SIGNOFF_SPEF) GAP_OUT=$(H13T)/checks/hold_extracted.tsv \
	  $(PNR) -log $(H13T)/checks/hold_extracted.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 \
	  || (tail -5 $(H13T)/checks/hold_extracted.log; exit 1)
	@python3 $(R12_FLOW)/hold_gap.py $(H13T)/checks/hold_estimated.tsv $(H13T)/checks/hold_extracted.tsv 30 \
	  > $(H13T)/checks/hold_gap.txt.tmp && mv $(H13T)/checks/hold_gap.txt.tmp $(H13T)/checks/hold_gap.txt
	@cat $(H13T)/checks/hold_gap.txt

# the derivative's tile keeps release 1.2's pins, their edges, layers and order, in a new outline
H13_LEF_R12 := $(R12)/views/$(TILE).lef

check-pin-order-h130:
	@$(call h130_need,$@,$(H13_LEF_R12) $(H13_TILE_LEF))
	@mkdir -p $(LEF_DIR)
	@python3 scripts/check_pin_order.py $(H13_LEF_R12) $(H13_TILE_LEF) > $(LEF_DIR)/h130.txt 2>&1; status=$$?; \
	  cat $(LEF_DIR)/h130.txt; exit $$status

# a copy with w_smp_data[0] moved 1 um north, past its neighbours, must fail
check-pin-order-h130-case:
	@$(call h130_need,$@,$(H13_LEF_R12) $(H13_TILE_LEF))
	@mkdir -p $(LEF_CASE)
	@awk '/^  PIN w_smp_data\[0\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 1.0); \
	  $$5 = sprintf("%.3f", $$5 + 1.0); pin = 0 } { print }' $(H13_TILE_LEF) > $(LEF_CASE)/h130_order.lef
	@if cmp -s $(H13_TILE_LEF) $(LEF_CASE)/h130_order.lef; then echo "$@: the copy is not altered"; exit 1; fi
	@python3 scripts/check_pin_order.py $(H13_LEF_R12) $(LEF_CASE)/h130_order.lef > $(LEF_CASE)/h130_order.txt 2>&1; \
	  status=$$?; cat $(LEF_CASE)/h130_order.txt; \
	  if [ $$status -eq 1 ] && grep -q '^west edge: pin .*w_smp_data\[0\]' $(LEF_CASE)/h130_order.txt; then \
	    echo "$@: the moved pin was found"; \
	  else echo "$@: the moved pin was missed (exit $$status)"; exit 1; fi

# hand-off views of both levels of the derivative, in $(BUILD)/handoff/mlsd_tile_h130 and
# mlsd_top_h130, and read back beside them
# The views and copies follow the content of the final files through stamps, never the
# layout's stage keys.
H13T_HANDOFF := $(BUILD)/handoff/$(TILE)_h130
H13_HANDOFF  := $(BUILD)/handoff/$(TOP)_h130
H13_VIEWS    := $(H13)/views

H13T_HANDOFF_FILES := $(call level_files,$(H13T_HANDOFF),$(TILE))
H13_HANDOFF_FILES  := $(call level_files,$(H13_HANDOFF),$(TOP))

.PHONY: h130-handoff h130-handoff-readback
h130-handoff: $(H13T_HANDOFF_FILES) $(H13_HANDOFF_FILES)
h130-handoff-readback: $(H13T_HANDOFF)_readback/readback.txt $(H13_HANDOFF)_readback/readback.txt

HANDOFF_EXTRA  += h130-handoff
READBACK_EXTRA += h130-handoff-readback

# copy of a file that has a rule of its own in the layout's build, when it differs
h130_copy = @test -f $(1) || { echo "$@: no input $(1)"; exit 1; }; mkdir -p $(@D); cmp -s $(1) $@ || cp $(1) $@

# tile constraints of one mode
$(H13T)/views/$(TILE)_%.sdc: override THREADS = 4

$(H13T)/sdc.key: FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $(H13T)/final.odb $(FLOW_COMMON)/mode_sdc.tcl $(H13T_SHARED)

$(H13T)/views/$(TILE)_%.sdc: $(H13T)/sdc.key
	@mkdir -p $(H13T)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(H13T)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(H13T)/logs/sdc_$*.log; exit 1)

# top views, one corner a session, on the derivative's tile
$(H13)/views.key: FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $(H13)/final.odb $(TOP_FLOW)/views.tcl \
	  $(H13_SHARED) $(H13_CLOCK) $(foreach corner,SS TT FF,$(H13_TILE_VIEWS)/mlsd_tile_$(corner).lib)

$(H13_VIEWS)/$(TOP)_%.lib: $(H13)/views.key
	@mkdir -p $(H13)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(H13_TILE_VIEWS)/mlsd_tile_TT.lib" \
	  $(PNR) -log $(H13)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(H13)/logs/views_$*.log; exit 1)

$(H13_VIEWS)/$(TOP)_%.spef: $(H13_VIEWS)/$(TOP)_%.lib ;
$(H13_VIEWS)/$(TOP).lef: $(H13_VIEWS)/$(TOP)_SS.lib ;
$(H13_VIEWS)/$(TOP).v: $(H13_VIEWS)/$(TOP)_SS.lib ;

# top constraints of one mode
$(H13_VIEWS)/$(TOP)_%.sdc: $(H13)/views.key $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(H13)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(H13)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(H13)/logs/sdc_$*.log; exit 1)

# copies from each level's build
$(H13T_HANDOFF)/$(TILE).gds: FORCE
	$(call h130_copy,$(H13T_GDS))
$(H13T_HANDOFF)/$(TILE).odb: FORCE
	$(call h130_copy,$(H13T)/final.odb)
$(filter-out %.gds %.odb %.sdc,$(H13T_HANDOFF_FILES)): $(H13T_HANDOFF)/%: FORCE
	$(call h130_copy,$(H13T)/views/$*)
$(filter %.sdc,$(H13T_HANDOFF_FILES)): $(H13T_HANDOFF)/%: $(H13T)/views/%
	$(copy)

$(H13_HANDOFF)/$(TOP).gds: FORCE
	$(call h130_copy,$(H13_FINAL).gds)
$(H13_HANDOFF)/$(TOP).odb: FORCE
	$(call h130_copy,$(H13)/final.odb)
$(filter-out %.gds %.odb,$(H13_HANDOFF_FILES)): $(H13_HANDOFF)/%: $(H13_VIEWS)/%
	$(copy)

.SECONDARY: $(foreach corner,SS TT FF,$(H13_VIEWS)/$(TOP)_$(corner).lib $(H13_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,func shift,$(H13T)/views/$(TILE)_$(mode).sdc $(H13_VIEWS)/$(TOP)_$(mode).sdc)

# read back in fresh sessions, one corner each
$(H13T_HANDOFF)_readback/readback.txt: $(H13T_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TILE),$(H13T_HANDOFF),$(TILE)_h130)

$(H13_HANDOFF)_readback/readback.txt: $(H13_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TOP),$(H13_HANDOFF),$(TOP)_h130)

# the clock tree below its first split, which the tile's hop hold budget allows for
.PHONY: top-h130-tree-split top-tree-split
top-h130-tree-split: TILE_FINAL = $(H13T_FINAL_NET)
top-h130-tree-split: TILE_SPEF = $(H13T)/views/$(TILE)_%C.spef
top-h130-tree-split:
	@$(call h130_need,$@,$(H13_FINAL_NET) $(H13_FINAL_SPEF))
	@$(call flat_env,$(H13_FINAL_NET),$(H13_FINAL_SPEF)) CHECK_CORNER=SS $(STA) scripts/tree_split.tcl 2>&1 | grep -E '^(tree split|FAIL)'

top-tree-split:
	@$(call h130_need,$@,$(TOP_DIR)/final/$(TOP).v $(TOP_DIR)/final/$(TOP).spef)
	@$(call flat_env,$(TOP_DIR)/final/$(TOP).v,$(TOP_DIR)/final/$(TOP).spef) CHECK_CORNER=SS $(STA) scripts/tree_split.tcl 2>&1 | grep -E '^(tree split|FAIL)'
