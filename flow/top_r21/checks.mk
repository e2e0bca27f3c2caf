# checks and hand-off views of release 2.1, as release 2.0's: the top's on release 2.0's
# routed top through release 2.1's tile, and the tile's against release 2.0's tile
# Every check reads the layouts as they stand and names none of them as a prerequisite, since
# their stage keys would rebuild a layout; a missing input fails the check.
R21_CHECKS      := $(R21)/checks
R21_FINAL_NET   := $(R21_FINAL).v
R21_FINAL_SPEF  := $(R21_FINAL).spef
R21_FINAL_DEF   := $(R21_FINAL).def
R21T_FINAL_NET  := $(R21T)/views/$(TILE).v
R21T_SIGNOFF_SPEF := $(BUILD)/signoff/mlsd_tile_r21/parasitics/FF.spef

R21_FLAT_CHECKS  := $(foreach run,$(FLAT_RUNS),top-r21-check-flat-$(run))
R21_SKEW_CHECKS  := top-r21-check-skew-SS top-r21-check-skew-FF
R21_SCAN_ENABLE  := top-r21-check-scan-enable-SS top-r21-check-scan-enable-FF
R21_TOP_CHECK_PARTS := top-r21-check-floorplan $(R21_FLAT_CHECKS) $(R21_SKEW_CHECKS) top-r21-check-slvt \
  top-r21-check-hops top-r21-check-memory-edges $(R21_SCAN_ENABLE)

# every check of release 2.1, for the sign-off
R21_CHECK_PARTS := $(R21_TOP_CHECK_PARTS) top-r21-equiv top-r21-equiv-case scan-sim-tile-r21 xsim-tile-r21 \
  scan-sim-top-r21 xsim-top-r21 tile-r21-check tile-r21-hold-gap check-lef-r21 check-lef-r21-case \
  r21-lockstep r21-lockstep-case r21-gate-hold r21-gate-hold-case top-r21-unchanged top-r21-unchanged-case

.PHONY: top-r21-checks $(R21_CHECK_PARTS)
top-r21-checks: $(R21_TOP_CHECK_PARTS)

$(R21_CHECK_PARTS): THREADS = 4
$(R21_TOP_CHECK_PARTS): TILE_FINAL = $(R21T_FINAL_NET)
$(R21_TOP_CHECK_PARTS): TILE_SPEF = $(R21T)/views/$(TILE)_%C.spef
$(R21_TOP_CHECK_PARTS): TILE_LEF = $(R21_TILE_LEF)
$(R21_TOP_CHECK_PARTS): TOP_SDC = $(G11_SDC)

# floorplan and scan, fill and decap left out of the utilization
top-r21-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1
top-r21-check-floorplan:
	@$(call check_floorplan,$(TOP),$(R21_FINAL_DEF),$(G11_FLOW)/settings.tcl,$(MEMORY_LEFS) $(R21_TILE_LEF),$(R21_CHECKS)/floorplan.log)

# routed timing through the new tile, skew, SLVT share and hop nets
$(R21_FLAT_CHECKS): top-r21-check-flat-%:
	@mkdir -p $(R21_CHECKS)
	@$(call check_flat,$(R21_FINAL_NET),$(R21_FINAL_SPEF),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(R21_CHECKS)/flat_$*.rpt)

$(R21_SKEW_CHECKS): top-r21-check-skew-%:
	@mkdir -p $(R21_CHECKS)
	@$(call check_skew,$(R21_FINAL_NET),$(R21_FINAL_SPEF),$*,$(R21_CHECKS)/skew_$*.rpt)

top-r21-check-slvt:
	@mkdir -p $(R21_CHECKS)
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(R21_FINAL_NET) $(R21T_FINAL_NET) > $(R21_CHECKS)/slvt.log; \
	  status=$$?; cat $(R21_CHECKS)/slvt.log; exit $$status

top-r21-check-hops:
	@mkdir -p $(R21_CHECKS)
	@$(call check_hops,$(R21_FINAL_DEF),$(R21_CHECKS)/hops.log)

top-r21-check-memory-edges:
	@test -f $(R21_FINAL).gds || { echo "$@: no layout $(R21_FINAL).gds"; exit 1; }
	@mkdir -p $(R21_CHECKS)/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(R21_CHECKS)/memory_edges/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(R21_FINAL).gds -rd design=$(TOP) -rd deck=$(R21_CHECKS)/memory_edges/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(R21_CHECKS)/memory_edges -r $(TOP_FLOW)/memory_edges.py

$(R21_SCAN_ENABLE): top-r21-check-scan-enable-%:
	@mkdir -p $(R21_CHECKS)
	@$(call flat_env,$(R21_FINAL_NET),$(R21_FINAL_SPEF)) CHECK_CORNER=$* $(SCAN_ENABLE_WINDOW) \
	  $(STA) scripts/check_scan_enable.tcl > $(R21_CHECKS)/scan_enable_$*.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) |^scan_en' $(R21_CHECKS)/scan_enable_$*.log || tail -5 $(R21_CHECKS)/scan_enable_$*.log; exit $$status

# release 2.1's top is release 2.0's: its final DEF, netlist and parasitics equal release
# 2.0's byte for byte. The sign-off's [frozen] table cannot say so, since it refuses a start
# equal to the final layout.
R21_UNCHANGED := $(foreach suffix,.def .v .spef,$(TOP)$(suffix)) bump_sources.toml
r21_unchanged = status=0; for file in $(R21_UNCHANGED); do \
    test -f $(1)/$$file || { echo "$$file: missing in $(1)"; status=1; continue; }; \
    test -f $(G11)/final/$$file || { echo "$$file: missing in $(G11)/final"; status=1; continue; }; \
    if cmp -s $(G11)/final/$$file $(1)/$$file; then echo "$$file: equal to release 2.0's"; \
    else echo "$$file: differs from release 2.0's"; status=1; fi; done

.PHONY: top-r21-unchanged top-r21-unchanged-case
top-r21-unchanged:
	@$(call r21_unchanged,$(R21)/final); exit $$status

# a copy whose first placed cell is moved by one site must be found
top-r21-unchanged-case:
	@rm -rf $(R21_CHECKS)/unchanged_case && mkdir -p $(R21_CHECKS)/unchanged_case
	@cp $(foreach file,$(R21_UNCHANGED),$(R21)/final/$(file)) $(R21_CHECKS)/unchanged_case/
	@python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
	  moved = re.sub(r"(\+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	  sys.exit(1) if moved == text else open(path, "w").write(moved)' $(R21_CHECKS)/unchanged_case/$(TOP).def \
	  || { echo "$@: no placed cell to move"; exit 1; }
	@$(call r21_unchanged,$(R21_CHECKS)/unchanged_case); \
	  if [ $$status -eq 1 ]; then echo "top-r21-unchanged-case: the moved cell was found"; \
	  else echo "top-r21-unchanged-case: the moved cell was missed"; exit 1; fi

# equivalence of release 2.0's top, which release 2.1 keeps, with the grade's synthesis of
# the patched copy, as for release 2.0; the tile stays a black box
top-r21-equiv:
	@$(call g11_need,$@,$(G11_NETLIST) $(R21_FINAL_NET) $(R13_SRC)/design.json)
	@$(call top13_tile_unchanged,$@)
	@mkdir -p $(R21_CHECKS)
	@echo "equivalence of the synthesis with the patched RTL: $(G11_NETLIST)"
	@$(call g11_equiv,$(G11_NETLIST),$(R21_CHECKS)/equiv_synth) > $(R21_CHECKS)/equiv_synth.log 2>&1 \
	  || (tail -5 $(R21_CHECKS)/equiv_synth.log; exit 1)
	@tail -1 $(R21_CHECKS)/equiv_synth.log | cut -c1-200
	@echo "equivalence of the layout with the synthesis: $(R21_FINAL_NET)"
	@REF_NETLIST=$(G11_NETLIST) $(call g11_equiv,$(R21_FINAL_NET),$(R21_CHECKS)/equiv) \
	  > $(R21_CHECKS)/equiv.log 2>&1 || (tail -5 $(R21_CHECKS)/equiv.log; exit 1)
	@tail -1 $(R21_CHECKS)/equiv.log | cut -c1-200

# release 1.2's netlist must fail the layout step; an exit of 1 without the verdict is a
# failure to run, not the case
top-r21-equiv-case:
	@$(call g11_need,$@,$(G11_NETLIST) $(TOP12_NETLIST) $(R13_SRC)/design.json)
	@$(call top13_tile_unchanged,$@)
	@mkdir -p $(R21_CHECKS)
	@REF_NETLIST=$(G11_NETLIST) $(call g11_equiv,$(TOP12_NETLIST),$(R21_CHECKS)/equiv_case) \
	  > $(R21_CHECKS)/equiv_case.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" $(R21_CHECKS)/equiv_case.log | cut -c1-160; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(R21_CHECKS)/equiv_case.log; then \
	    echo "top-r21-equiv-case: release 1.2's netlist differs from the grade's synthesis"; \
	  else tail -5 $(R21_CHECKS)/equiv_case.log; echo "top-r21-equiv-case: the proof gave no verdict of a difference (exit $$status)"; exit 1; fi

# netlist simulation: scan shift through every chain and four-state reset, on the new tile
NETLIST_SIM_R21_TILE = TILE_NETLIST=$(R21T_FINAL_NET) TILE_STITCH_LOG=$(R21T)/logs/cts.log
NETLIST_SIM_R21_TOP  = $(NETLIST_SIM_R21_TILE) TOP_NETLIST=$(R21_FINAL_NET)

scan-sim-tile-r21:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R21_TILE) scripts/netlist_sim/run.sh scan tile $(NETLIST_SIM_DIR)/scan_tile_r21

xsim-tile-r21:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R21_TILE) scripts/netlist_sim/run.sh reset tile $(NETLIST_SIM_DIR)/reset_tile_r21

scan-sim-top-r21:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R21_TOP) TOP_STITCH_LOG=$(G11)/logs/stitch.log \
	  scripts/netlist_sim/run.sh scan top $(NETLIST_SIM_DIR)/scan_top_r21

xsim-top-r21:
	@$(NETLIST_SIM_ENV) $(NETLIST_SIM_R21_TOP) scripts/netlist_sim/run.sh reset top $(NETLIST_SIM_DIR)/reset_top_r21

# spare reach and hold cells on the final tile
tile-r21-check tile-r21-hold-gap: export DESIGN      = $(TILE)
tile-r21-check tile-r21-hold-gap: export RESULTS     = $(R21T)
tile-r21-check tile-r21-hold-gap: export FLOW_DESIGN = $(R21T_FLOW)
tile-r21-check tile-r21-hold-gap: export SDC_FILE    = $(R21T_SDC)

tile-r21-check:
	@$(call g11_need,$@,$(R21T)/final.odb)
	@mkdir -p $(R21T)/checks
	@CHECK_DB=$(R21T)/final.odb $(PNR) -log $(R21T)/checks/tile.log $(R12_FLOW)/check_tile.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL) ' $(R21T)/checks/tile.log || tail -5 $(R21T)/checks/tile.log; exit $$status

# the gap between the estimated hold after the tree and the sign-off's extracted hold at
# the fast corner, on the same endpoints
tile-r21-hold-gap:
	@test -f $(R21T_SIGNOFF_SPEF) || { echo "$@: no sign-off parasitics $(R21T_SIGNOFF_SPEF)"; exit 1; }
	@$(call g11_need,$@,$(R21T)/cts.odb $(R21T)/final.odb)
	@if [ $(R21T_SIGNOFF_SPEF) -ot $(R21T)/final.odb ]; then \
	  echo "$@: the sign-off parasitics $(R21T_SIGNOFF_SPEF) are older than $(R21T)/final.odb"; exit 1; fi
	@mkdir -p $(R21T)/checks
	@GAP_DB=$(R21T)/cts.odb GAP_OUT=$(R21T)/checks/hold_estimated.tsv \
	  $(PNR) -log $(R21T)/checks/hold_estimated.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 \
	  || (tail -5 $(R21T)/checks/hold_estimated.log; exit 1)
	@GAP_DB=$(R21T)/final.odb GAP_SPEF=$(R21T_SIGNOFF_SPEF) GAP_OUT=$(R21T)/checks/hold_extracted.tsv \
	  $(PNR) -log $(R21T)/checks/hold_extracted.log $(R12_FLOW)/hold_gap.tcl > /dev/null 2>&1 \
	  || (tail -5 $(R21T)/checks/hold_extracted.log; exit 1)
	@python3 $(R12_FLOW)/hold_gap.py $(R21T)/checks/hold_estimated.tsv $(R21T)/checks/hold_extracted.tsv 30 \
	  > $(R21T)/checks/hold_gap.txt.tmp && mv $(R21T)/checks/hold_gap.txt.tmp $(R21T)/checks/hold_gap.txt
	@cat $(R21T)/checks/hold_gap.txt

# the new tile keeps release 2.0's outline, pins, obstructions and layers
R21_LEF_G11 := $(G11_TILE_LEF)

check-lef-r21:
	@$(call g11_need,$@,$(R21_LEF_G11) $(R21_TILE_LEF))
	@mkdir -p $(LEF_DIR)
	@python3 scripts/check_lef.py $(R21_LEF_G11) $(R21_TILE_LEF) > $(LEF_DIR)/r21.txt 2>&1; status=$$?; \
	  cat $(LEF_DIR)/r21.txt; exit $$status

# a copy with the clock pin moved east by one grid step must fail against release 2.0's view
check-lef-r21-case:
	@$(call g11_need,$@,$(R21_LEF_G11) $(R21_TILE_LEF))
	@mkdir -p $(LEF_CASE)
	@$(call move_pin,clk) $(R21_TILE_LEF) > $(LEF_CASE)/r21_pin_moved.lef
	@if cmp -s $(R21_TILE_LEF) $(LEF_CASE)/r21_pin_moved.lef; then echo "$@: the copy is not altered"; exit 1; fi
	@python3 scripts/check_lef.py $(R21_LEF_G11) $(LEF_CASE)/r21_pin_moved.lef > $(LEF_CASE)/r21_pin_moved.txt 2>&1; \
	  status=$$?; cat $(LEF_CASE)/r21_pin_moved.txt; \
	  if [ $$status -eq 1 ] && grep -q '^pin clk: .* only in the reference' $(LEF_CASE)/r21_pin_moved.txt \
	    && grep -q '^pin clk: .* only in the candidate' $(LEF_CASE)/r21_pin_moved.txt; then \
	    echo "check-lef-r21-case: the moved pin was found"; \
	  else echo "check-lef-r21-case: the moved pin was missed (exit $$status)"; exit 1; fi

# leakage of release 2.0's tile and release 2.1's at TT and at SS (100 C), by the timer's
# default activity
.PHONY: tile-r21-leakage
tile-r21-leakage:
	@$(call g11_need,$@,$(G11T)/final.odb $(R21T)/final.odb)
	@mkdir -p $(R21T)/checks
	@for corner in TT SS; do \
	  libs="$(LIB_TYPICAL)"; [ $$corner = SS ] && libs="$(LIB_SLOW)"; \
	  for database in $(G11T)/final.odb $(R21T)/final.odb; do \
	    LEAKAGE_CORNER=$$corner LEAKAGE_DB=$$database LEAKAGE_LIBS="$$libs" THREADS=4 \
	      $(STA) scripts/leakage.tcl 2>&1 | grep -E '^(leakage|FAIL)' || exit 1; \
	  done; \
	done | tee $(R21T)/checks/leakage.txt; test $$(grep -c '^leakage' $(R21T)/checks/leakage.txt) -eq 4

# hand-off views of both levels of release 2.1, in $(BUILD)/handoff/mlsd_tile_r21 and
# mlsd_top_r21, and read back beside them. The top's views are written from release 2.0's
# routed top, which release 2.1 keeps, with release 2.1's tile views (whose LEF is release
# 2.0's, by check-lef-r21). They follow the content of the final files through stamps.
R21T_HANDOFF := $(BUILD)/handoff/$(TILE)_r21
R21_HANDOFF  := $(BUILD)/handoff/$(TOP)_r21
R21_VIEWS    := $(R21)/views

R21T_HANDOFF_FILES := $(call level_files,$(R21T_HANDOFF),$(TILE))
R21_HANDOFF_FILES  := $(call level_files,$(R21_HANDOFF),$(TOP))

.PHONY: r21-handoff r21-handoff-readback
r21-handoff: $(R21T_HANDOFF_FILES) $(R21_HANDOFF_FILES)
r21-handoff-readback: $(R21T_HANDOFF)_readback/readback.txt $(R21_HANDOFF)_readback/readback.txt

HANDOFF_EXTRA  += r21-handoff
READBACK_EXTRA += r21-handoff-readback

$(R21)/views/%: override THREADS = 4
$(R21)/views/%: export DESIGN          = $(TOP)
$(R21)/views/%: export RESULTS         = $(R21)
$(R21)/views/%: export FLOW_DESIGN     = $(G11_FLOW)
$(R21)/views/%: export SDC_FILE        = $(G11_SDC)
$(R21)/views/%: export NETLIST         = $(G11_NETLIST)
$(R21)/views/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(R21_TILE_LEF)
$(R21)/views/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(R21_TILE_VIEWS)/mlsd_tile_SS.lib
$(R21)/views/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(R21_TILE_VIEWS)/mlsd_tile_FF.lib
$(R21)/views/%: export TILE_LIB_SLOW  := $(R21_TILE_VIEWS)/mlsd_tile_SS.lib
$(R21)/views/%: export TILE_LIB_FAST  := $(R21_TILE_VIEWS)/mlsd_tile_FF.lib

# release 2.0's routed top database, taken by content
$(R21)/odb.key: FORCE
	@$(STAMP) $@ "" $(G11)/final.odb

$(R21)/final.odb: $(R21)/odb.key
	$(call g11_copy,$(G11)/final.odb)

# tile constraints of one mode
$(R21T)/views/$(TILE)_%.sdc: override THREADS = 4

$(R21T)/sdc.key: FORCE
	@$(STAMP) $@ "$(PNR_VERSION)" $(R21T)/final.odb $(FLOW_COMMON)/mode_sdc.tcl $(R21T_SHARED)

$(R21T)/views/$(TILE)_%.sdc: $(R21T)/sdc.key
	@mkdir -p $(R21T)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(R21T)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(R21T)/logs/sdc_$*.log; exit 1)

# top views, one corner a session, on release 2.1's tile
$(R21)/views.key: $(R21)/final.odb FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $(R21)/final.odb $(TOP_FLOW)/views.tcl \
	  $(G11_SHARED) $(G11_CLOCK) $(R21_TILE_LEF) $(foreach corner,SS TT FF,$(R21_TILE_VIEWS)/mlsd_tile_$(corner).lib)

$(R21_VIEWS)/$(TOP)_%.lib: $(R21)/views.key
	@mkdir -p $(R21)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(R21_TILE_VIEWS)/mlsd_tile_TT.lib" \
	  $(PNR) -log $(R21)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(R21)/logs/views_$*.log; exit 1)

$(R21_VIEWS)/$(TOP)_%.spef: $(R21_VIEWS)/$(TOP)_%.lib ;
$(R21_VIEWS)/$(TOP).lef: $(R21_VIEWS)/$(TOP)_SS.lib ;
$(R21_VIEWS)/$(TOP).v: $(R21_VIEWS)/$(TOP)_SS.lib ;

# top constraints of one mode
$(R21_VIEWS)/$(TOP)_%.sdc: $(R21)/views.key $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(R21)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(R21)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(R21)/logs/sdc_$*.log; exit 1)

# copies from each level's build
$(R21T_HANDOFF)/$(TILE).gds: FORCE
	$(call g11_copy,$(R21T_GDS))
$(R21T_HANDOFF)/$(TILE).odb: FORCE
	$(call g11_copy,$(R21T)/final.odb)
$(filter-out %.gds %.odb %.sdc,$(R21T_HANDOFF_FILES)): $(R21T_HANDOFF)/%: FORCE
	$(call g11_copy,$(R21T)/views/$*)
$(filter %.sdc,$(R21T_HANDOFF_FILES)): $(R21T_HANDOFF)/%: $(R21T)/views/%
	$(copy)

$(R21_HANDOFF)/$(TOP).gds: FORCE
	$(call g11_copy,$(R21_FINAL).gds)
# the top's database is this file's own copy of release 2.0's, so the hand-off waits for it
$(R21_HANDOFF)/$(TOP).odb: $(R21)/final.odb FORCE
	$(call g11_copy,$(R21)/final.odb)
$(filter-out %.gds %.odb,$(R21_HANDOFF_FILES)): $(R21_HANDOFF)/%: $(R21_VIEWS)/%
	$(copy)

.SECONDARY: $(foreach corner,SS TT FF,$(R21_VIEWS)/$(TOP)_$(corner).lib $(R21_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,func shift,$(R21T)/views/$(TILE)_$(mode).sdc $(R21_VIEWS)/$(TOP)_$(mode).sdc)

# read back in fresh sessions, one corner each
$(R21T_HANDOFF)_readback/readback.txt: $(R21T_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TILE),$(R21T_HANDOFF),$(TILE)_r21)

$(R21_HANDOFF)_readback/readback.txt: $(R21_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TOP),$(R21_HANDOFF),$(TOP)_r21)
