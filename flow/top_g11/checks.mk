# checks and hand-off views of the 1.1 GHz grade, as release 1.3's top's and release 1.2's
# tile's, on the grade's tile and top and the grade's constraints
# Every check reads the layouts as they stand and names none of them as a prerequisite, since
# their stage keys would rebuild a layout; a missing input fails the check.
G11_CHECKS      := $(G11)/checks
G11_FINAL_NET   := $(G11_FINAL).v
G11_FINAL_SPEF  := $(G11_FINAL).spef
G11_FINAL_DEF   := $(G11_FINAL).def
G11T_FINAL_NET  := $(G11T)/views/$(TILE).v
G11T_SIGNOFF_SPEF := $(BUILD)/signoff/mlsd_tile_g11/parasitics/FF.spef

G11_FLAT_CHECKS  := $(foreach run,$(FLAT_RUNS),top-g11-check-flat-$(run))
G11_SKEW_CHECKS  := top-g11-check-skew-SS top-g11-check-skew-FF
G11_SCAN_ENABLE  := top-g11-check-scan-enable-SS top-g11-check-scan-enable-FF
G11_TOP_CHECK_PARTS := top-g11-check-floorplan $(G11_FLAT_CHECKS) $(G11_SKEW_CHECKS) top-g11-check-slvt \
  top-g11-check-hops top-g11-check-memory-edges $(G11_SCAN_ENABLE) top-g11-check-scan-enable-case

# every check of the grade, for the sign-off
G11_CHECK_PARTS := $(G11_TOP_CHECK_PARTS) top-g11-equiv top-g11-equiv-case scan-sim-tile-g11 xsim-tile-g11 \
  scan-sim-top-g11 xsim-top-g11 tile-g11-check tile-g11-hold-gap check-lef-g11 check-lef-g11-case

.PHONY: top-g11-checks $(G11_CHECK_PARTS)
top-g11-checks: $(G11_TOP_CHECK_PARTS)

# through the grade's tile, in the grade's constraints
$(G11_CHECK_PARTS): THREADS = 4
$(G11_TOP_CHECK_PARTS): TILE_FINAL = $(G11T_FINAL_NET)
$(G11_TOP_CHECK_PARTS): TILE_SPEF = $(G11T)/views/$(TILE)_%C.spef
$(G11_TOP_CHECK_PARTS): TILE_LEF = $(G11_TILE_LEF)
$(G11_TOP_CHECK_PARTS): TOP_SDC = $(G11_SDC)

# floorplan and scan, fill and decap left out of the utilization
# check_floorplan reads signoff/mlsd_top.limits.toml, whose routing layers are the grade's
top-g11-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1
top-g11-check-floorplan:
	@$(call check_floorplan,$(TOP),$(G11_FINAL_DEF),$(G11_FLOW)/settings.tcl,$(MEMORY_LEFS) $(G11_TILE_LEF),$(G11_CHECKS)/floorplan.log)

# routed timing, skew, SLVT share and hop nets
$(G11_FLAT_CHECKS): top-g11-check-flat-%:
	@mkdir -p $(G11_CHECKS)
	@$(call check_flat,$(G11_FINAL_NET),$(G11_FINAL_SPEF),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(G11_CHECKS)/flat_$*.rpt)

$(G11_SKEW_CHECKS): top-g11-check-skew-%:
	@mkdir -p $(G11_CHECKS)
	@$(call check_skew,$(G11_FINAL_NET),$(G11_FINAL_SPEF),$*,$(G11_CHECKS)/skew_$*.rpt)

top-g11-check-slvt:
	@mkdir -p $(G11_CHECKS)
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(G11_FINAL_NET) $(G11T_FINAL_NET) > $(G11_CHECKS)/slvt.log; \
	  status=$$?; cat $(G11_CHECKS)/slvt.log; exit $$status

top-g11-check-hops:
	@mkdir -p $(G11_CHECKS)
	@$(call check_hops,$(G11_FINAL_DEF),$(G11_CHECKS)/hops.log)

top-g11-check-memory-edges:
	@test -f $(G11_FINAL).gds || { echo "$@: no layout $(G11_FINAL).gds"; exit 1; }
	@mkdir -p $(G11_CHECKS)/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(G11_CHECKS)/memory_edges/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(G11_FINAL).gds -rd design=$(TOP) -rd deck=$(G11_CHECKS)/memory_edges/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(G11_CHECKS)/memory_edges -r $(TOP_FLOW)/memory_edges.py

# scan_en window, in release 1.2's limits
g11_scan_enable = $(call flat_env,$(G11_FINAL_NET),$(G11_FINAL_SPEF)) CHECK_CORNER=$(1) $(2) \
  $(STA) scripts/check_scan_enable.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^scan_en' $(3) || tail -5 $(3); exit $$status

$(G11_SCAN_ENABLE): top-g11-check-scan-enable-%:
	@mkdir -p $(G11_CHECKS)
	@$(call g11_scan_enable,$*,$(SCAN_ENABLE_WINDOW),$(G11_CHECKS)/scan_enable_$*.log)

top-g11-check-scan-enable-case:
	@mkdir -p $(G11_CHECKS)
	@($(call g11_scan_enable,SS,WINDOW_EARLY=3000 WINDOW_LATE=9800,$(G11_CHECKS)/scan_enable_case.log)) > $(G11_CHECKS)/scan_enable_case.txt; \
	  status=$$?; cat $(G11_CHECKS)/scan_enable_case.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  scan_en SS: window' $(G11_CHECKS)/scan_enable_case.txt; then \
	    echo "top-g11-check-scan-enable-case: the late window was found"; \
	  else echo "top-g11-check-scan-enable-case: the late window was missed"; exit 1; fi

# equivalence with the grade's synthesis of the patched copy
# the tile stays a black box, which stands for the hardened tile only while the copy
# leaves its sources as they are
g11_equiv = REF_COMMIT= BOXES="mlsd_tile $(TOP_MEMORIES)" CLOCKS="clk ring_clk" CONTROL_RULE=off \
  LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
  $(EQUIV) $(TOP) $(1) $(G11)/synth/stages $(2) $(R13_RTL) $(TILE_PORTS)

g11_need = for file in $(2); do test -f $$file || { echo "$(1): no input $$file"; exit 1; }; done

# two steps, as release 1.3's: the synthesis against the patched RTL, then the layout
# against that synthesis
top-g11-equiv:
	@$(call g11_need,$@,$(G11_NETLIST) $(G11_FINAL_NET) $(R13_SRC)/design.json)
	@$(call top13_tile_unchanged,$@)
	@mkdir -p $(G11_CHECKS)
	@echo "equivalence of the synthesis with the patched RTL: $(G11_NETLIST)"
	@$(call g11_equiv,$(G11_NETLIST),$(G11_CHECKS)/equiv_synth) > $(G11_CHECKS)/equiv_synth.log 2>&1 \
	  || (tail -5 $(G11_CHECKS)/equiv_synth.log; exit 1)
	@tail -1 $(G11_CHECKS)/equiv_synth.log | cut -c1-200
	@echo "equivalence of the layout with the synthesis: $(G11_FINAL_NET)"
	@REF_NETLIST=$(G11_NETLIST) $(call g11_equiv,$(G11_FINAL_NET),$(G11_CHECKS)/equiv) \
	  > $(G11_CHECKS)/equiv.log 2>&1 || (tail -5 $(G11_CHECKS)/equiv.log; exit 1)
	@tail -1 $(G11_CHECKS)/equiv.log | cut -c1-200

# release 1.2's netlist, whose decision word keeps its last value while dec_valid is low,
# must fail the layout step. An exit of 1 without the verdict is a failure to run, not
# the case.
top-g11-equiv-case:
	@$(call g11_need,$@,$(G11_NETLIST) $(TOP12_NETLIST) $(R13_SRC)/design.json)
	@$(call top13_tile_unchanged,$@)
	@mkdir -p $(G11_CHECKS)
	@REF_NETLIST=$(G11_NETLIST) $(call g11_equiv,$(TOP12_NETLIST),$(G11_CHECKS)/equiv_case) \
	  > $(G11_CHECKS)/equiv_case.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" $(G11_CHECKS)/equiv_case.log | cut -c1-160; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(G11_CHECKS)/equiv_case.log; then \
	    echo "top-g11-equiv-case: release 1.2's netlist differs from the grade's synthesis"; \
	  else tail -5 $(G11_CHECKS)/equiv_case.log; echo "top-g11-equiv-case: the proof gave no verdict of a difference (exit $$status)"; exit 1; fi

# netlist simulation: scan shift through every chain and four-state reset
# the tile's chains were stitched again after the tree, as release 1.2's
NETLIST_SIM_G11_TILE = TILE_NETLIST=$(G11T_FINAL_NET) TILE_STITCH_LOG=$(G11T)/logs/cts.log
NETLIST_SIM_G11_TOP  = $(NETLIST_SIM_G11_TILE) TOP_NETLIST=$(G11_FINAL_NET)

# The script reads the top's chain log from BUILD/mlsd_top/logs, release 1.0's, and the
# grade's top has chains of its own, so its log is set out in a folder of that shape.

scan-sim-tile-g11:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_G11_TILE) scripts/netlist_sim/run.sh scan tile $(NETLIST_SIM_DIR)/scan_tile_g11

xsim-tile-g11:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_G11_TILE) scripts/netlist_sim/run.sh reset tile $(NETLIST_SIM_DIR)/reset_tile_g11

scan-sim-top-g11:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_G11_TOP) TOP_STITCH_LOG=$(G11)/logs/stitch.log \
	  scripts/netlist_sim/run.sh scan top $(NETLIST_SIM_DIR)/scan_top_g11

xsim-top-g11:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_G11_TOP) scripts/netlist_sim/run.sh reset top $(NETLIST_SIM_DIR)/reset_top_g11

# spare reach and hold cells on the grade's final tile
tile-g11-check tile-g11-hold-gap: export DESIGN      = $(TILE)
tile-g11-check tile-g11-hold-gap: export RESULTS     = $(G11T)
tile-g11-check tile-g11-hold-gap: export FLOW_DESIGN = $(G11T_FLOW)
tile-g11-check tile-g11-hold-gap: export SDC_FILE    = $(G11T_SDC)

tile-g11-check:
	@$(call g11_need,$@,$(G11T)/final.odb)
	@mkdir -p $(G11T)/checks
	@CHECK_DB=$(G11T)/final.odb $(PNR) -log $(G11T)/checks/tile.log $(R12_FLOW)/check_tile.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(G11T)/checks/tile.log || tail -5 $(G11T)/checks/tile.log; exit $$status

# the gap between the grade's estimated hold after the tree and the sign-off's extracted
# hold at the fast corner, on the same endpoints; parasitics older than the layout are
# those of a layout since replaced
tile-g11-hold-gap:
	@test -f $(G11T_SIGNOFF_SPEF) || { echo "$@: no sign-off parasitics $(G11T_SIGNOFF_SPEF)"; exit 1; }
	@$(call g11_need,$@,$(G11T)/cts.odb $(G11T)/final.odb)
	@if [ $(G11T_SIGNOFF_SPEF) -ot $(G11T)/final.odb ]; then \
	  echo "$@: the sign-off parasitics $(G11T_SIGNOFF_SPEF) are older than $(G11T)/final.odb"; exit 1; fi
	@mkdir -p $(G11T)/checks
	@GAP_DB=$(G11T)/cts.odb GAP_OUT=$(G11T)/checks/hold_estimated.tsv \
	  $(PNR) -log $(G11T)/checks/hold_estimated.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 \
	  || (tail -5 $(G11T)/checks/hold_estimated.log; exit 1)
	@GAP_DB=$(G11T)/final.odb GAP_SPEF=$(G11T_SIGNOFF_SPEF) GAP_OUT=$(G11T)/checks/hold_extracted.tsv \
	  $(PNR) -log $(G11T)/checks/hold_extracted.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 \
	  || (tail -5 $(G11T)/checks/hold_extracted.log; exit 1)
	@python3 $(R12_FLOW)/hold_gap.py $(G11T)/checks/hold_estimated.tsv $(G11T)/checks/hold_extracted.tsv 30 \
	  > $(G11T)/checks/hold_gap.txt.tmp && mv $(G11T)/checks/hold_gap.txt.tmp $(G11T)/checks/hold_gap.txt
	@cat $(G11T)/checks/hold_gap.txt

# the grade's tile keeps release 1.2's outline, pins, obstructions and layers
G11_LEF_R12 := $(R12)/views/$(TILE).lef

check-lef-g11:
	@$(call g11_need,$@,$(G11_LEF_R12) $(G11_TILE_LEF))
	@mkdir -p $(LEF_DIR)
	@python3 scripts/check_lef.py $(G11_LEF_R12) $(G11_TILE_LEF) > $(LEF_DIR)/g11.txt 2>&1; status=$$?; \
	  cat $(LEF_DIR)/g11.txt; exit $$status

# a copy with the clock pin moved east by one grid step must fail against the view
check-lef-g11-case:
	@$(call g11_need,$@,$(G11_TILE_LEF))
	@mkdir -p $(LEF_CASE)
	@$(call move_pin,clk) $(G11_TILE_LEF) > $(LEF_CASE)/g11_pin_moved.lef
	@if cmp -s $(G11_TILE_LEF) $(LEF_CASE)/g11_pin_moved.lef; then echo "$@: the copy is not altered"; exit 1; fi
	@python3 scripts/check_lef.py $(G11_TILE_LEF) $(LEF_CASE)/g11_pin_moved.lef > $(LEF_CASE)/g11_pin_moved.txt 2>&1; \
	  status=$$?; cat $(LEF_CASE)/g11_pin_moved.txt; \
	  if [ $$status -eq 1 ] && grep -q '^pin clk: .* only in the reference' $(LEF_CASE)/g11_pin_moved.txt \
	    && grep -q '^pin clk: .* only in the candidate' $(LEF_CASE)/g11_pin_moved.txt; then \
	    echo "check-lef-g11-case: the moved pin was found"; \
	  else echo "check-lef-g11-case: the moved pin was missed (exit $$status)"; exit 1; fi

# hand-off views of both levels of the grade, in $(BUILD)/handoff/mlsd_tile_g11 and
# mlsd_top_g11, and read back beside them
# The views and copies follow the content of the final files through stamps, never the
# layout's stage keys.
G11T_HANDOFF := $(BUILD)/handoff/$(TILE)_g11
G11_HANDOFF  := $(BUILD)/handoff/$(TOP)_g11
G11_VIEWS    := $(G11)/views

G11T_HANDOFF_FILES := $(call level_files,$(G11T_HANDOFF),$(TILE))
G11_HANDOFF_FILES  := $(call level_files,$(G11_HANDOFF),$(TOP))

.PHONY: g11-handoff g11-handoff-readback
g11-handoff: $(G11T_HANDOFF_FILES) $(G11_HANDOFF_FILES)
g11-handoff-readback: $(G11T_HANDOFF)_readback/readback.txt $(G11_HANDOFF)_readback/readback.txt

HANDOFF_EXTRA  += g11-handoff
READBACK_EXTRA += g11-handoff-readback

# copy of a file that has a rule of its own in the layout's build, when it differs
g11_copy = @test -f $(1) || { echo "$@: no input $(1)"; exit 1; }; mkdir -p $(@D); cmp -s $(1) $@ || cp $(1) $@

# tile constraints of one mode
$(G11T)/views/$(TILE)_%.sdc: override THREADS = 4

$(G11T)/sdc.key: FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $(G11T)/final.odb $(FLOW_COMMON)/mode_sdc.tcl $(G11T_SHARED)

$(G11T)/views/$(TILE)_%.sdc: $(G11T)/sdc.key
	@mkdir -p $(G11T)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(G11T)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(G11T)/logs/sdc_$*.log; exit 1)

# top views, one corner a session, on the grade's tile
$(G11)/views.key: FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $(G11)/final.odb $(TOP_FLOW)/views.tcl \
	  $(G11_SHARED) $(G11_CLOCK) $(foreach corner,SS TT FF,$(G11_TILE_VIEWS)/mlsd_tile_$(corner).lib)

$(G11_VIEWS)/$(TOP)_%.lib: $(G11)/views.key
	@mkdir -p $(G11)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(G11_TILE_VIEWS)/mlsd_tile_TT.lib" \
	  $(PNR) -log $(G11)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(G11)/logs/views_$*.log; exit 1)

$(G11_VIEWS)/$(TOP)_%.spef: $(G11_VIEWS)/$(TOP)_%.lib ;
$(G11_VIEWS)/$(TOP).lef: $(G11_VIEWS)/$(TOP)_SS.lib ;
$(G11_VIEWS)/$(TOP).v: $(G11_VIEWS)/$(TOP)_SS.lib ;

# top constraints of one mode, in the grade's
$(G11_VIEWS)/$(TOP)_%.sdc: $(G11)/views.key $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(G11)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(G11)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(G11)/logs/sdc_$*.log; exit 1)

# copies from each level's build
$(G11T_HANDOFF)/$(TILE).gds: FORCE
	$(call g11_copy,$(G11T_GDS))
$(G11T_HANDOFF)/$(TILE).odb: FORCE
	$(call g11_copy,$(G11T)/final.odb)
$(filter-out %.gds %.odb %.sdc,$(G11T_HANDOFF_FILES)): $(G11T_HANDOFF)/%: FORCE
	$(call g11_copy,$(G11T)/views/$*)
$(filter %.sdc,$(G11T_HANDOFF_FILES)): $(G11T_HANDOFF)/%: $(G11T)/views/%
	$(copy)

$(G11_HANDOFF)/$(TOP).gds: FORCE
	$(call g11_copy,$(G11_FINAL).gds)
$(G11_HANDOFF)/$(TOP).odb: FORCE
	$(call g11_copy,$(G11)/final.odb)
$(filter-out %.gds %.odb,$(G11_HANDOFF_FILES)): $(G11_HANDOFF)/%: $(G11_VIEWS)/%
	$(copy)

.SECONDARY: $(foreach corner,SS TT FF,$(G11_VIEWS)/$(TOP)_$(corner).lib $(G11_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,func shift,$(G11T)/views/$(TILE)_$(mode).sdc $(G11_VIEWS)/$(TOP)_$(mode).sdc)

# read back in fresh sessions, one corner each
$(G11T_HANDOFF)_readback/readback.txt: $(G11T_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TILE),$(G11T_HANDOFF),$(TILE)_g11)

$(G11_HANDOFF)_readback/readback.txt: $(G11_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TOP),$(G11_HANDOFF),$(TOP)_g11)
