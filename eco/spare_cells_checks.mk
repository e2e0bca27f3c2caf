# checks and hand-off views of release 1.2: the top with its spare cells on release 1.2's
# tile, and that tile

TOP12_CHECKS  := $(TOP12_DIR)/checks
TOP12_NETLIST := $(TOP12_FINAL).v
TOP12_SPEF    := $(TOP12_FINAL).spef
TOP12_DEF     := $(TOP12_FINAL).def

TOP12_FLAT_CHECKS := $(foreach run,$(FLAT_RUNS),top-r12-check-flat-$(run))
TOP12_SKEW_CHECKS := top-r12-check-skew-SS top-r12-check-skew-FF
TOP12_SCAN_ENABLE := top-r12-check-scan-enable-SS top-r12-check-scan-enable-FF
TOP12_CHECK_PARTS := top-r12-check-floorplan $(TOP12_FLAT_CHECKS) $(TOP12_SKEW_CHECKS) top-r12-check-slvt \
  top-r12-check-hops top-r12-check-memory-edges $(TOP12_SCAN_ENABLE) top-r12-check-scan-enable-case

.PHONY: top-r12-checks $(TOP12_CHECK_PARTS)
top-r12-checks: $(TOP12_CHECK_PARTS)

# every check through the tiles reads release 1.2's tile
$(TOP12_CHECK_PARTS): THREADS = 4
$(TOP12_CHECK_PARTS): TILE_FINAL = $(R12)/views/mlsd_tile.v
$(TOP12_CHECK_PARTS): TILE_SPEF = $(R12)/views/mlsd_tile_%C.spef
$(TOP12_CHECK_PARTS): TILE_LEF = $(R12_TILE_LEF)

# floorplan and scan, on the final DEF without its fill and decap
top-r12-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1
top-r12-check-floorplan:
	@$(call check_floorplan,$(TOP),$(TOP12_DEF),$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(R12_TILE_LEF),$(TOP12_CHECKS)/floorplan.log)

# routed timing, skew, SLVT share and hop nets
$(TOP12_FLAT_CHECKS): top-r12-check-flat-%:
	@mkdir -p $(TOP12_CHECKS)
	@$(call check_flat,$(TOP12_NETLIST),$(TOP12_SPEF),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(TOP12_CHECKS)/flat_$*.rpt)

$(TOP12_SKEW_CHECKS): top-r12-check-skew-%:
	@mkdir -p $(TOP12_CHECKS)
	@$(call check_skew,$(TOP12_NETLIST),$(TOP12_SPEF),$*,$(TOP12_CHECKS)/skew_$*.rpt)

top-r12-check-slvt:
	@mkdir -p $(TOP12_CHECKS)
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(TOP12_NETLIST) $(R12)/views/mlsd_tile.v > $(TOP12_CHECKS)/slvt.log; \
	  status=$$?; cat $(TOP12_CHECKS)/slvt.log; exit $$status

top-r12-check-hops:
	@mkdir -p $(TOP12_CHECKS)
	@$(call check_hops,$(TOP12_DEF),$(TOP12_CHECKS)/hops.log)

top-r12-check-memory-edges:
	@mkdir -p $(TOP12_CHECKS)/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(TOP12_CHECKS)/memory_edges/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(TOP12_FINAL).gds -rd design=$(TOP) -rd deck=$(TOP12_CHECKS)/memory_edges/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(TOP12_CHECKS)/memory_edges -r $(TOP_FLOW)/memory_edges.py

# the scan_en window of the specification, 3 ns to 7 ns after a rising edge at 100 MHz,
# against the flat arrivals at every SE pin and register clock pin; a window that ends
# 9.8 ns after the edge must fail
SCAN_ENABLE_WINDOW := WINDOW_EARLY=3000 WINDOW_LATE=7000

check_scan_enable = $(call flat_env,$(TOP12_NETLIST),$(TOP12_SPEF)) CHECK_CORNER=$(1) $(2) \
  $(STA) scripts/check_scan_enable.tcl > $(3) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL) |^scan_en' $(3) || tail -5 $(3); exit $$status

$(TOP12_SCAN_ENABLE): top-r12-check-scan-enable-%:
	@mkdir -p $(TOP12_CHECKS)
	@$(call check_scan_enable,$*,$(SCAN_ENABLE_WINDOW),$(TOP12_CHECKS)/scan_enable_$*.log)

top-r12-check-scan-enable-case:
	@mkdir -p $(TOP12_CHECKS)
	@($(call check_scan_enable,SS,WINDOW_EARLY=3000 WINDOW_LATE=9800,$(TOP12_CHECKS)/scan_enable_case.log)) > $(TOP12_CHECKS)/scan_enable_case.txt; \
	  status=$$?; cat $(TOP12_CHECKS)/scan_enable_case.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  scan_en SS: window' $(TOP12_CHECKS)/scan_enable_case.txt; then \
	    echo "top-r12-check-scan-enable-case: the late window was found"; \
	  else echo "top-r12-check-scan-enable-case: the late window was missed"; exit 1; fi

# equivalence with the patched RTL, as release 1.1's; the spare cells drive nothing
.PHONY: top-r12-equiv
top-r12-equiv: $(ECO_DIR)/synth/$(TOP).v
	@test -f $(TOP12_NETLIST) || { echo "top-r12-equiv: no netlist $(TOP12_NETLIST)"; exit 1; }
	@$(call eco_tile_unchanged,top-r12-equiv)
	@mkdir -p $(TOP12_CHECKS)
	@echo "equivalence with the patched RTL: $(TOP12_NETLIST)"
	@$(call eco_equiv,$(TOP12_NETLIST),$(TOP12_CHECKS)/equiv) > $(TOP12_CHECKS)/equiv.log 2>&1 \
	  || (tail -5 $(TOP12_CHECKS)/equiv.log; exit 1)
	@tail -1 $(TOP12_CHECKS)/equiv.log | cut -c1-200

# hand-off views of both levels of release 1.2, written as release 1.0's are, in
# $(BUILD)/handoff/mlsd_tile_r12 and mlsd_top_r12, and read back beside them
R12_HANDOFF      := $(BUILD)/handoff/$(TILE)_r12
TOP12_HANDOFF    := $(BUILD)/handoff/$(TOP)_r12
TOP12_VIEWS      := $(TOP12_DIR)/views

level_files = $(addprefix $(1)/$(2),.gds .lef .v .odb $(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef) \
  $(foreach mode,func shift,_$(mode).sdc))

R12_HANDOFF_FILES   := $(call level_files,$(R12_HANDOFF),$(TILE))
TOP12_HANDOFF_FILES := $(call level_files,$(TOP12_HANDOFF),$(TOP))

.PHONY: r12-handoff r12-handoff-readback
r12-handoff: $(R12_HANDOFF_FILES) $(TOP12_HANDOFF_FILES)
r12-handoff-readback: $(R12_HANDOFF)_readback/readback.txt $(TOP12_HANDOFF)_readback/readback.txt

HANDOFF_EXTRA  += r12-handoff
READBACK_EXTRA += r12-handoff-readback

# tile constraints of one mode
$(R12)/views/$(TILE)_%.sdc: $(R12)/final.odb constraints/$(TILE).sdc $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(R12)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(R12)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(R12)/logs/sdc_$*.log; exit 1)

# top views, one corner a session, on release 1.2's tile
$(TOP12_DIR)/views.key: $(TOP12_DIR)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $< $(TOP_FLOW)/views.tcl $(TOP12_SHARED) \
	  $(R12)/views/mlsd_tile_TT.lib

$(TOP12_VIEWS)/$(TOP)_%.lib: $(TOP12_DIR)/views.key | $(TOP12_DIR)/final.odb
	@mkdir -p $(TOP12_DIR)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(R12)/views/mlsd_tile_TT.lib" \
	  $(PNR) -log $(TOP12_DIR)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(TOP12_DIR)/logs/views_$*.log; exit 1)

$(TOP12_VIEWS)/$(TOP)_%.spef: $(TOP12_VIEWS)/$(TOP)_%.lib ;
$(TOP12_VIEWS)/$(TOP).lef: $(TOP12_VIEWS)/$(TOP)_SS.lib ;
$(TOP12_VIEWS)/$(TOP).v: $(TOP12_VIEWS)/$(TOP)_SS.lib ;

$(TOP12_VIEWS)/$(TOP)_%.sdc: $(TOP12_DIR)/final.odb constraints/$(TOP).sdc $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(TOP12_DIR)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(TOP12_DIR)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TOP12_DIR)/logs/sdc_$*.log; exit 1)

# copies from each level's build
$(R12_HANDOFF)/$(TILE).gds: $(R12_GDS)
	$(copy)
$(R12_HANDOFF)/$(TILE).odb: $(R12)/final.odb
	$(copy)
$(R12_HANDOFF)/%: $(R12)/views/%
	$(copy)

$(TOP12_HANDOFF)/$(TOP).gds: $(TOP12_FINAL).gds
	$(copy)
$(TOP12_HANDOFF)/$(TOP).odb: $(TOP12_DIR)/final.odb
	$(copy)
$(TOP12_HANDOFF)/%: $(TOP12_VIEWS)/%
	$(copy)

.SECONDARY: $(foreach corner,SS TT FF,$(R12)/views/$(TILE)_$(corner).spef $(TOP12_VIEWS)/$(TOP)_$(corner).lib \
  $(TOP12_VIEWS)/$(TOP)_$(corner).spef) $(foreach mode,func shift,$(R12)/views/$(TILE)_$(mode).sdc $(TOP12_VIEWS)/$(TOP)_$(mode).sdc)

# read back in fresh sessions, one corner each
r12_readback = @mkdir -p $(@D) && rm -f $@.tmp; \
  for corner in SS TT FF; do \
    LEVEL=$(1) VIEWS=$(2) CORNER=$$corner OUT_DIR=$(@D) \
      $(OPENROAD) -no_init -no_splash -exit scripts/read_views.tcl > $(@D)/readback_$$corner.log 2>&1 \
      || { tail -5 $(@D)/readback_$$corner.log; exit 1; }; \
    grep -E '^(lef|lib)[ :]' $(@D)/readback_$$corner.log | sed "s/^/$(3) /" >> $@.tmp; \
  done; \
  mv $@.tmp $@; cat $@

$(R12_HANDOFF)_readback/readback.txt: $(R12_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TILE),$(R12_HANDOFF),$(TILE)_r12)

$(TOP12_HANDOFF)_readback/readback.txt: $(TOP12_HANDOFF_FILES) scripts/read_views.tcl
	$(call r12_readback,$(TOP),$(TOP12_HANDOFF),$(TOP)_r12)
