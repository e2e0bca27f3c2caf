# a trial can point TOP13_FINAL at another layout's final files and send the reports to a
# scratch folder through TOP13_CHECKS
TOP13_CHECKS  := $(TOP13_DIR)/checks
TOP13_NETLIST := $(TOP13_FINAL).v
TOP13_SPEF    := $(TOP13_FINAL).spef
TOP13_DEF     := $(TOP13_FINAL).def

TOP13_FLAT_CHECKS := $(foreach run,$(FLAT_RUNS),top-r13-check-flat-$(run))
TOP13_SKEW_CHECKS := top-r13-check-skew-SS top-r13-check-skew-FF
TOP13_SCAN_ENABLE := top-r13-check-scan-enable-SS top-r13-check-scan-enable-FF
TOP13_CHECK_PARTS := top-r13-check-floorplan $(TOP13_FLAT_CHECKS) $(TOP13_SKEW_CHECKS) top-r13-check-slvt \
  top-r13-check-hops top-r13-check-memory-edges $(TOP13_SCAN_ENABLE) top-r13-check-scan-enable-case

.PHONY: top-r13-checks $(TOP13_CHECK_PARTS)
top-r13-checks: $(TOP13_CHECK_PARTS)

$(TOP13_CHECK_PARTS) top-r13-equiv top-r13-equiv-case: THREADS = 4
$(TOP13_CHECK_PARTS): TILE_FINAL = $(R12)/views/mlsd_tile.v
$(TOP13_CHECK_PARTS): TILE_SPEF = $(R12)/views/mlsd_tile_%C.spef
$(TOP13_CHECK_PARTS): TILE_LEF = $(R12_TILE_LEF)

# floorplan and scan, fill and decap left out of the utilization
top-r13-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1
top-r13-check-floorplan:
	@$(call check_floorplan,$(TOP),$(TOP13_DEF),$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(R12_TILE_LEF),$(TOP13_CHECKS)/floorplan.log)

# routed timing, skew, SLVT share and hop nets
$(TOP13_FLAT_CHECKS): top-r13-check-flat-%:
	@mkdir -p $(TOP13_CHECKS)
	@$(call check_flat,$(TOP13_NETLIST),$(TOP13_SPEF),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(TOP13_CHECKS)/flat_$*.rpt)

$(TOP13_SKEW_CHECKS): top-r13-check-skew-%:
	@mkdir -p $(TOP13_CHECKS)
	@$(call check_skew,$(TOP13_NETLIST),$(TOP13_SPEF),$*,$(TOP13_CHECKS)/skew_$*.rpt)

top-r13-check-slvt:
	@mkdir -p $(TOP13_CHECKS)
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(TOP13_NETLIST) $(R12)/views/mlsd_tile.v > $(TOP13_CHECKS)/slvt.log; \
	  status=$$?; cat $(TOP13_CHECKS)/slvt.log; exit $$status

top-r13-check-hops:
	@mkdir -p $(TOP13_CHECKS)
	@$(call check_hops,$(TOP13_DEF),$(TOP13_CHECKS)/hops.log)

top-r13-check-memory-edges:
	@mkdir -p $(TOP13_CHECKS)/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(TOP13_CHECKS)/memory_edges/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(TOP13_FINAL).gds -rd design=$(TOP) -rd deck=$(TOP13_CHECKS)/memory_edges/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(TOP13_CHECKS)/memory_edges -r $(TOP_FLOW)/memory_edges.py

# scan_en window, in release 1.2's limits
top13_scan_enable = $(call flat_env,$(TOP13_NETLIST),$(TOP13_SPEF)) CHECK_CORNER=$(1) $(2) \
  $(STA) scripts/check_scan_enable.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^scan_en' $(3) || tail -5 $(3); exit $$status

$(TOP13_SCAN_ENABLE): top-r13-check-scan-enable-%:
	@mkdir -p $(TOP13_CHECKS)
	@$(call top13_scan_enable,$*,$(SCAN_ENABLE_WINDOW),$(TOP13_CHECKS)/scan_enable_$*.log)

top-r13-check-scan-enable-case:
	@mkdir -p $(TOP13_CHECKS)
	@($(call top13_scan_enable,SS,WINDOW_EARLY=3000 WINDOW_LATE=9800,$(TOP13_CHECKS)/scan_enable_case.log)) > $(TOP13_CHECKS)/scan_enable_case.txt; \
	  status=$$?; cat $(TOP13_CHECKS)/scan_enable_case.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  scan_en SS: window' $(TOP13_CHECKS)/scan_enable_case.txt; then \
	    echo "top-r13-check-scan-enable-case: the late window was found"; \
	  else echo "top-r13-check-scan-enable-case: the late window was missed"; exit 1; fi

# equivalence with the synthesis of the patched copy
# the tile stays a black box, which stands for the hardened tile only while the copy
# leaves its sources as they are
TOP13_SYNTH := $(TOP13_DIR)/synth/$(TOP).v

top13_equiv = REF_COMMIT= BOXES="mlsd_tile $(TOP_MEMORIES)" CLOCKS="clk ring_clk" CONTROL_RULE=off \
  LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
  $(EQUIV) $(TOP) $(1) $(TOP13_DIR)/synth/stages $(2) $(R13_RTL) $(TILE_PORTS)

top13_tile_unchanged = for file in $(ECO_TILE_SOURCES); do \
    cmp -s $$file $(R13_SRC)/$$file || { echo "$(1): $(R13_SRC)/$$file differs from $$file"; exit 1; }; \
  done

# the proof runs in two steps: the synthesis against the patched RTL, then the layout
# against that synthesis. The layout straight against the RTL gave no answer in 6 min
# (INCONCLUSIVE, no relation between the registers found), where each step takes seconds.
.PHONY: top-r13-equiv top-r13-equiv-case
top-r13-equiv: $(TOP13_SYNTH)
	@test -f $(TOP13_NETLIST) || { echo "top-r13-equiv: no netlist $(TOP13_NETLIST)"; exit 1; }
	@$(call top13_tile_unchanged,top-r13-equiv)
	@mkdir -p $(TOP13_CHECKS)
	@echo "equivalence of the synthesis with the patched RTL: $(TOP13_SYNTH)"
	@$(call top13_equiv,$(TOP13_SYNTH),$(TOP13_CHECKS)/equiv_synth) > $(TOP13_CHECKS)/equiv_synth.log 2>&1 \
	  || (tail -5 $(TOP13_CHECKS)/equiv_synth.log; exit 1)
	@tail -1 $(TOP13_CHECKS)/equiv_synth.log | cut -c1-200
	@echo "equivalence of the layout with the synthesis: $(TOP13_NETLIST)"
	@REF_NETLIST=$(TOP13_SYNTH) $(call top13_equiv,$(TOP13_NETLIST),$(TOP13_CHECKS)/equiv) \
	  > $(TOP13_CHECKS)/equiv.log 2>&1 || (tail -5 $(TOP13_CHECKS)/equiv.log; exit 1)
	@tail -1 $(TOP13_CHECKS)/equiv.log | cut -c1-200

# release 1.2's netlist, whose decision word keeps its last value while dec_valid is low,
# must fail the layout step. An exit of 1 without the verdict is a failure to run, not
# the case.
top-r13-equiv-case: $(TOP13_SYNTH)
	@test -f $(TOP12_NETLIST) || { echo "top-r13-equiv-case: no netlist $(TOP12_NETLIST)"; exit 1; }
	@$(call top13_tile_unchanged,top-r13-equiv-case)
	@mkdir -p $(TOP13_CHECKS)
	@REF_NETLIST=$(TOP13_SYNTH) $(call top13_equiv,$(TOP12_NETLIST),$(TOP13_CHECKS)/equiv_case) \
	  > $(TOP13_CHECKS)/equiv_case.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" $(TOP13_CHECKS)/equiv_case.log | cut -c1-160; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(TOP13_CHECKS)/equiv_case.log; then \
	    echo "top-r13-equiv-case: release 1.2's netlist differs from the patched RTL's synthesis"; \
	  else tail -5 $(TOP13_CHECKS)/equiv_case.log; echo "top-r13-equiv-case: the proof gave no verdict of a difference (exit $$status)"; exit 1; fi

# hand-off views, written as release 1.2's top's are, with the mask list beside them
# a trial can point TOP13_LAYOUT at a copy of another layout's final database and GDS, and
# TOP13_HANDOFF at a scratch folder
TOP13_LAYOUT  := $(TOP13_DIR)
TOP13_VIEWS   := $(TOP13_LAYOUT)/views
TOP13_HANDOFF := $(BUILD)/handoff/$(TOP)_r13

TOP13_HANDOFF_FILES := $(call level_files,$(TOP13_HANDOFF),$(TOP))

.PHONY: r13-handoff r13-handoff-readback
HANDOFF_EXTRA  += r13-handoff
READBACK_EXTRA += r13-handoff-readback

# MASK_LIST_R13 is set in a file read after this one, so it is copied in the recipe, where
# it is known, and never named in a rule
r13-handoff: $(TOP13_HANDOFF_FILES) mask-list-r13
	@test -f "$(MASK_LIST_R13)" || { echo "r13-handoff: no mask list at '$(MASK_LIST_R13)'"; exit 1; }
	@cmp -s $(MASK_LIST_R13) $(TOP13_HANDOFF)/$(notdir $(MASK_LIST_R13)) || cp $(MASK_LIST_R13) $(TOP13_HANDOFF)/

r13-handoff-readback: $(TOP13_HANDOFF)_readback/readback.txt r13-handoff
	@cmp $(MASK_LIST_R13) $(TOP13_HANDOFF)/$(notdir $(MASK_LIST_R13)) \
	  && echo "$(TOP)_r13 mask list: $(TOP13_HANDOFF)/$(notdir $(MASK_LIST_R13)), $$(wc -l < $(MASK_LIST_R13)) lines"

# one corner a session, on release 1.2's tile
$(TOP13_VIEWS)/%: override THREADS = 4
$(TOP13_VIEWS)/%: export DESIGN          = $(TOP)
$(TOP13_VIEWS)/%: export RESULTS         = $(TOP13_LAYOUT)
$(TOP13_VIEWS)/%: export FLOW_DESIGN     = $(TOP_FLOW)
$(TOP13_VIEWS)/%: export SDC_FILE        = $(TOP_SDC)
$(TOP13_VIEWS)/%: export EXTRA_LEFS      = $(MEMORY_LEFS) $(R12_TILE_LEF)
$(TOP13_VIEWS)/%: export EXTRA_LIBS_SLOW = $(MEMORY_LIBS) $(R12_TILE_LIB_SLOW)
$(TOP13_VIEWS)/%: export EXTRA_LIBS_FAST = $(MEMORY_LIBS) $(R12_TILE_LIB_FAST)

$(TOP13_LAYOUT)/views.key: $(TOP13_LAYOUT)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $< $(TOP_FLOW)/views.tcl $(TOP12_SHARED) \
	  $(R12)/views/mlsd_tile_TT.lib

$(TOP13_VIEWS)/$(TOP)_%.lib: $(TOP13_LAYOUT)/views.key | $(TOP13_LAYOUT)/final.odb
	@mkdir -p $(TOP13_LAYOUT)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(R12)/views/mlsd_tile_TT.lib" \
	  $(PNR) -log $(TOP13_LAYOUT)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(TOP13_LAYOUT)/logs/views_$*.log; exit 1)

$(TOP13_VIEWS)/$(TOP)_%.spef: $(TOP13_VIEWS)/$(TOP)_%.lib ;
$(TOP13_VIEWS)/$(TOP).lef: $(TOP13_VIEWS)/$(TOP)_SS.lib ;
$(TOP13_VIEWS)/$(TOP).v: $(TOP13_VIEWS)/$(TOP)_SS.lib ;

$(TOP13_VIEWS)/$(TOP)_%.sdc: $(TOP13_LAYOUT)/final.odb constraints/$(TOP).sdc $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(TOP13_LAYOUT)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(TOP13_LAYOUT)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TOP13_LAYOUT)/logs/sdc_$*.log; exit 1)

$(TOP13_HANDOFF)/$(TOP).gds: $(TOP13_LAYOUT)/final/$(TOP).gds
	$(copy)
$(TOP13_HANDOFF)/$(TOP).odb: $(TOP13_LAYOUT)/final.odb
	$(copy)
$(TOP13_HANDOFF)/%: $(TOP13_VIEWS)/%
	$(copy)

.SECONDARY: $(foreach corner,SS TT FF,$(TOP13_VIEWS)/$(TOP)_$(corner).lib $(TOP13_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,func shift,$(TOP13_VIEWS)/$(TOP)_$(mode).sdc)

$(TOP13_HANDOFF)_readback/readback.txt: $(TOP13_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TOP),$(TOP13_HANDOFF),$(TOP)_r13)
