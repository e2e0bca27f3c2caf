# checks and hand-off views of releases 1.4, 2.2 and 3.1, as the released tops' own, on the
# changed tops and the released tiles
# Every check reads the layouts as they stand and names none of them as a prerequisite, since
# their stage keys would rebuild a layout; a missing input fails the check.

frame_need = for file in $(2); do test -f $$file || { echo "$(1): no input $$file"; exit 1; }; done

# the tile stays a black box in the proofs, which stands for the hardened tile only while
# the copy leaves its sources as they are
frame_tile_unchanged = for file in $(ECO_TILE_SOURCES); do \
    cmp -s $$file $(FRAME_SRC)/$$file || { echo "$(1): $(FRAME_SRC)/$$file differs from $$file"; exit 1; }; \
  done

# frame_equiv NETLIST, WORK, SYNTHESIS FOLDER
frame_equiv = REF_COMMIT= BOXES="mlsd_tile $(TOP_MEMORIES)" CLOCKS="clk ring_clk" CONTROL_RULE=off \
  LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
  $(EQUIV) $(TOP) $(1) $(3)/stages $(2) $(FRAME_RTL) $(TILE_PORTS)

# frame_checks DIR, NAME, RELEASED TOP, FLOW DESIGN, SDC, TILE BUILD, SYNTHESIS FOLDER,
# TOP CHAIN LOG, RELEASED NAME
define frame_checks
$(2)_CHECKS      := $(1)/checks
$(2)_FLAT_CHECKS := $$(foreach run,$$(FLAT_RUNS),top-$(2)-check-flat-$$(run))
$(2)_TOP_PARTS   := $$($(2)_FLAT_CHECKS) top-$(2)-check-skew-SS top-$(2)-check-skew-FF top-$(2)-check-slvt \
  top-$(2)-check-hops top-$(2)-check-memory-edges top-$(2)-check-scan-enable-SS top-$(2)-check-scan-enable-FF
$(2)_CHECK_PARTS := top-$(2)-check-floorplan $$($(2)_TOP_PARTS) top-$(2)-equiv top-$(2)-equiv-case \
  scan-sim-top-$(2) xsim-top-$(2) $(2)-handoff-readback

.PHONY: top-$(2)-checks $$($(2)_CHECK_PARTS)
top-$(2)-checks: $$($(2)_TOP_PARTS)

# through the released tile, in the release's constraints
$$($(2)_CHECK_PARTS): THREADS = 4
$$($(2)_TOP_PARTS): TILE_FINAL = $(6)/views/$$(TILE).v
$$($(2)_TOP_PARTS): TILE_SPEF = $(6)/views/$$(TILE)_%C.spef
$$($(2)_TOP_PARTS): TILE_LEF = $(6)/views/$$(TILE).lef
$$($(2)_TOP_PARTS): TOP_SDC = $(5)

# routed timing flat through the tiles, skew, SLVT share and hop nets
$$($(2)_FLAT_CHECKS): top-$(2)-check-flat-%:
	@mkdir -p $(1)/checks
	@$$(call check_flat,$(1)/final/$$(TOP).v,$(1)/final/$$(TOP).spef,$$(word 1,$$(subst _, ,$$*)),$$(word 2,$$(subst _, ,$$*)),$(1)/checks/flat_$$*.rpt)

top-$(2)-check-skew-SS top-$(2)-check-skew-FF: top-$(2)-check-skew-%:
	@mkdir -p $(1)/checks
	@$$(call check_skew,$(1)/final/$$(TOP).v,$(1)/final/$$(TOP).spef,$$*,$(1)/checks/skew_$$*.rpt)

top-$(2)-check-slvt:
	@mkdir -p $(1)/checks
	@tclsh scripts/check_slvt.tcl $$(SLVT_MAX_PCT) $(1)/final/$$(TOP).v $(6)/views/$$(TILE).v > $(1)/checks/slvt.log; \
	  status=$$$$?; cat $(1)/checks/slvt.log; exit $$$$status

top-$(2)-check-hops:
	@mkdir -p $(1)/checks
	@$$(call check_hops,$(1)/final/$$(TOP).def,$(1)/checks/hops.log)

top-$(2)-check-memory-edges:
	@test -f $(1)/final/$$(TOP).gds || { echo "$$@: no layout $(1)/final/$$(TOP).gds"; exit 1; }
	@mkdir -p $(1)/checks/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $$(PLATFORM_DIR)/drc/asap7.lydrc > $(1)/checks/memory_edges/asap7.lydrc
	@$$(KLAYOUT) -zz -rd gds=$(1)/final/$$(TOP).gds -rd design=$$(TOP) -rd deck=$(1)/checks/memory_edges/asap7.lydrc \
	  -rd klayout=$$(KLAYOUT) -rd jobs=$$(THREADS) -rd rules="$$(MEMORY_EDGE_RULES)" -rd out=$(1)/checks/memory_edges \
	  -r $$(TOP_FLOW)/memory_edges.py

top-$(2)-check-scan-enable-SS top-$(2)-check-scan-enable-FF: top-$(2)-check-scan-enable-%:
	@mkdir -p $(1)/checks
	@$$(call flat_env,$(1)/final/$$(TOP).v,$(1)/final/$$(TOP).spef) CHECK_CORNER=$$* $$(SCAN_ENABLE_WINDOW) \
	  $$(STA) scripts/check_scan_enable.tcl > $(1)/checks/scan_enable_$$*.log 2>&1; status=$$$$?; \
	  grep -E '^(pass|FAIL) |^scan_en' $(1)/checks/scan_enable_$$*.log || tail -5 $(1)/checks/scan_enable_$$*.log; exit $$$$status

# two steps, as the released top's: the synthesis against the patched RTL, then the layout
# against that synthesis
top-$(2)-equiv:
	@$$(call frame_need,$$@,$(7)/$$(TOP).v $(1)/final/$$(TOP).v $$(FRAME_SRC)/design.json)
	@$$(call frame_tile_unchanged,$$@)
	@mkdir -p $(1)/checks
	@echo "equivalence of the synthesis with the patched RTL: $(7)/$$(TOP).v"
	@$$(call frame_equiv,$(7)/$$(TOP).v,$(1)/checks/equiv_synth,$(7)) > $(1)/checks/equiv_synth.log 2>&1 \
	  || (tail -5 $(1)/checks/equiv_synth.log; exit 1)
	@tail -1 $(1)/checks/equiv_synth.log | cut -c1-200
	@echo "equivalence of the layout with the synthesis: $(1)/final/$$(TOP).v"
	@REF_NETLIST=$(7)/$$(TOP).v $$(call frame_equiv,$(1)/final/$$(TOP).v,$(1)/checks/equiv,$(7)) \
	  > $(1)/checks/equiv.log 2>&1 || (tail -5 $(1)/checks/equiv.log; exit 1)
	@tail -1 $(1)/checks/equiv.log | cut -c1-200

# the released layout, whose offsets leave reset at 0, must fail the layout step. An exit of
# 1 without the verdict is a failure to run, not the case.
top-$(2)-equiv-case:
	@$$(call frame_need,$$@,$(7)/$$(TOP).v $(3)/final/$$(TOP).v $$(FRAME_SRC)/design.json)
	@$$(call frame_tile_unchanged,$$@)
	@mkdir -p $(1)/checks
	@REF_NETLIST=$(7)/$$(TOP).v $$(call frame_equiv,$(3)/final/$$(TOP).v,$(1)/checks/equiv_case,$(7)) \
	  > $(1)/checks/equiv_case.log 2>&1; status=$$$$?; \
	  grep -m1 "Verdict" $(1)/checks/equiv_case.log | cut -c1-160; \
	  if [ $$$$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(1)/checks/equiv_case.log; then \
	    echo "top-$(2)-equiv-case: $(9)'s layout differs from the patched RTL's synthesis"; \
	  else tail -5 $(1)/checks/equiv_case.log; \
	    echo "top-$(2)-equiv-case: the proof gave no verdict of a difference (exit $$$$status)"; exit 1; fi

# netlist simulation: scan shift through every chain and four-state reset; the ECO keeps
# the released top's chains
scan-sim-top-$(2):
	@$$(NETLIST_SIM_ENV) TILE_NETLIST=$(6)/views/$$(TILE).v TILE_STITCH_LOG=$(6)/logs/cts.log \
	  TOP_NETLIST=$(1)/final/$$(TOP).v $(8) scripts/netlist_sim/run.sh scan top $$(NETLIST_SIM_DIR)/scan_top_$(2)

xsim-top-$(2):
	@$$(NETLIST_SIM_ENV) TILE_NETLIST=$(6)/views/$$(TILE).v TILE_STITCH_LOG=$(6)/logs/cts.log \
	  TOP_NETLIST=$(1)/final/$$(TOP).v scripts/netlist_sim/run.sh reset top $$(NETLIST_SIM_DIR)/reset_top_$(2)

# hand-off views of the top, in $$(BUILD)/handoff/mlsd_top_$(2), read back beside them; the
# tile's are the released tile's
$(2)_HANDOFF       := $$(BUILD)/handoff/$$(TOP)_$(2)
$(2)_HANDOFF_FILES := $$(call level_files,$$($(2)_HANDOFF),$$(TOP))

.PHONY: $(2)-handoff $(2)-handoff-readback
$(2)-handoff: $$($(2)_HANDOFF_FILES)
$(2)-handoff-readback: $$($(2)_HANDOFF)_readback/readback.txt

HANDOFF_EXTRA  += $(2)-handoff
READBACK_EXTRA += $(2)-handoff-readback

$(1)/views.key: $(1)/final.key FORCE
	@$$(STAMP) $$@ "$$(PNR_VERSION) $$(LIB_TYPICAL) $$(LIB_FAST) $$(MEMORY_LIBS)" $$< $$(TOP_FLOW)/views.tcl \
	  $(6)/views/mlsd_tile_TT.lib

$(1)/views/$$(TOP)_%.lib: $(1)/views.key | $(1)/final.odb
	@mkdir -p $(1)/logs
	@echo "views $$*: $$(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$$* EXTRA_LIBS_TYPICAL="$$(MEMORY_LIBS) $(6)/views/mlsd_tile_TT.lib" \
	  $$(PNR) -log $(1)/logs/views_$$*.log $$(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(1)/logs/views_$$*.log; exit 1)

$(1)/views/$$(TOP)_%.spef: $(1)/views/$$(TOP)_%.lib ;
$(1)/views/$$(TOP).lef: $(1)/views/$$(TOP)_SS.lib ;
$(1)/views/$$(TOP).v: $(1)/views/$$(TOP)_SS.lib ;

$(1)/views/$$(TOP)_%.sdc: $(1)/views.key $$(FLOW_COMMON)/mode_sdc.tcl | $(1)/final.odb
	@mkdir -p $(1)/logs
	@SIGNOFF_MODE=$$* HANDOFF_DIR=$$(@D) $$(PNR) -log $(1)/logs/sdc_$$*.log $$(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(1)/logs/sdc_$$*.log; exit 1)

$$($(2)_HANDOFF)/$$(TOP).gds: $(1)/final/$$(TOP).gds
	$$(copy)
$$($(2)_HANDOFF)/$$(TOP).odb: $(1)/final.odb
	$$(copy)
$$($(2)_HANDOFF)/%: $(1)/views/%
	$$(copy)

.SECONDARY: $$(foreach corner,SS TT FF,$(1)/views/$$(TOP)_$$(corner).lib $(1)/views/$$(TOP)_$$(corner).spef) \
  $$(foreach mode,func shift,$(1)/views/$$(TOP)_$$(mode).sdc)

$$($(2)_HANDOFF)_readback/readback.txt: $$($(2)_HANDOFF_FILES) scripts/read_views.tcl
	$$(call r12_readback,$$(TOP),$$($(2)_HANDOFF),$$(TOP)_$(2))
endef

# release 1.4: release 1.3's chains are release 1.0's stitch
$(eval $(call frame_checks,$(FRAME_R14),r14,$(TOP13_DIR),$(TOP_FLOW),$(TOP_SDC),$(R12),$(FRAME_DIR)/synth_1ghz,,release 1.3))
$(eval $(call frame_checks,$(FRAME_R22),r22,$(G11),$(G11_FLOW),$(G11_SDC),$(R21T),$(FRAME_DIR)/synth_g11,TOP_STITCH_LOG=$(G11)/logs/stitch.log,release 2.0))
$(eval $(call frame_checks,$(FRAME_R31),r31,$(H13),$(H13_FLOW),$(TOP_SDC),$(H13T),$(FRAME_DIR)/synth_1ghz,TOP_STITCH_LOG=$(H13)/logs/stitch.log,release 3.0))

# the bench's new run on release 1.3's RTL, once, with release 1.4's checks
r14_CHECK_PARTS += frame-bench-case-rtl

# floorplan and scan, fill and decap left out of the utilization; the derivative in its slot
top-r14-check-floorplan top-r22-check-floorplan top-r31-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1

top-r14-check-floorplan:
	@$(call check_floorplan,$(TOP),$(FRAME_R14)/final/$(TOP).def,$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(R12_TILE_LEF),$(FRAME_R14)/checks/floorplan.log)

top-r22-check-floorplan:
	@$(call check_floorplan,$(TOP),$(FRAME_R22)/final/$(TOP).def,$(G11_FLOW)/settings.tcl,$(MEMORY_LEFS) $(R21_TILE_LEF),$(FRAME_R22)/checks/floorplan.log)

top-r31-check-floorplan:
	@$(call h130_check_floorplan,$(TOP),$(FRAME_R31)/final/$(TOP).def,$(H13_FLOW)/settings.tcl,$(MEMORY_LEFS) $(H13_TILE_LEF),$(FRAME_R31)/checks/floorplan.log,$(H13_SLOT))

# spare reach over the derivative's top region, as release 3.0's
r31_CHECK_PARTS += top-r31-check-spares
.PHONY: top-r31-check-spares
top-r31-check-spares:
	@$(call frame_need,$@,$(FRAME_R31)/final/$(TOP).def)
	@mkdir -p $(FRAME_R31)/checks
	@CHECK_DEF=$(FRAME_R31)/final/$(TOP).def SPARE_REACH_UM=20.0 EXTRA_LEFS="$(MEMORY_LEFS) $(H13_TILE_LEF)" \
	  $(PNR) -log $(FRAME_R31)/checks/spares.log $(H13_FLOW)/check_spares.tcl > /dev/null 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL) ' $(FRAME_R31)/checks/spares.log || tail -5 $(FRAME_R31)/checks/spares.log; exit $$status

# each changed top's abstract equals its released top's in every pin, obstruction and layer
r14_CHECK_PARTS += check-lef-r14
r22_CHECK_PARTS += check-lef-r22
r31_CHECK_PARTS += check-lef-r31
.PHONY: check-lef-r14 check-lef-r22 check-lef-r31

frame_check_lef = mkdir -p $(LEF_DIR) && python3 scripts/check_lef.py $(1) $(2) > $(LEF_DIR)/$(3).txt 2>&1; \
  status=$$?; cat $(LEF_DIR)/$(3).txt; exit $$status

check-lef-r14: | $(TOP13_VIEWS)/$(TOP).lef $(FRAME_R14)/views/$(TOP).lef
	@$(call frame_check_lef,$(TOP13_VIEWS)/$(TOP).lef,$(FRAME_R14)/views/$(TOP).lef,r14)

check-lef-r22: | $(G11_VIEWS)/$(TOP).lef $(FRAME_R22)/views/$(TOP).lef
	@$(call frame_check_lef,$(G11_VIEWS)/$(TOP).lef,$(FRAME_R22)/views/$(TOP).lef,r22)

check-lef-r31: | $(H13_VIEWS)/$(TOP).lef $(FRAME_R31)/views/$(TOP).lef
	@$(call frame_check_lef,$(H13_VIEWS)/$(TOP).lef,$(FRAME_R31)/views/$(TOP).lef,r31)

# the platform's deck on the box around the new gates and their nets, widened by 2 um,
# clipped out of the changed top and out of the released top; no rule may have more
# markers in the changed top. A planted M2 spacing fault must fail it, in release 3.1's
# box, the smallest. Release 1.4's box (105 by 13 um, along its reset nets) takes the deck
# over an hour, so make signoff leaves it out and it runs on its own.
r22_CHECK_PARTS += top-r22-check-eco-drc
r31_CHECK_PARTS += top-r31-check-eco-drc top-r31-check-eco-drc-case

frame_eco_drc = mkdir -p $(1) && python3 eco/frame_region.py $(2)/final/$(TOP).def $(1)/region.txt && \
  sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(1)/asap7.lydrc && \
  $(KLAYOUT) -zz -rd new_gds=$(2)/final/$(TOP).gds -rd old_gds=$(3)/final/$(TOP).gds -rd design=$(TOP) \
  -rd region=$(1)/region.txt -rd deck=$(1)/asap7.lydrc -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) \
  -rd out=$(1) -rd new_release=$(4) -rd old_release=$(5) $(6) -r eco/eco_drc.py

FRAME_ECO_DRC := top-r14-check-eco-drc top-r22-check-eco-drc top-r31-check-eco-drc top-r31-check-eco-drc-case
.PHONY: $(FRAME_ECO_DRC)
$(FRAME_ECO_DRC): THREADS = 4

top-r14-check-eco-drc:
	@$(call frame_eco_drc,$(FRAME_R14)/checks/eco_drc,$(FRAME_R14),$(TOP13_DIR),1.4,1.3)

top-r22-check-eco-drc:
	@$(call frame_eco_drc,$(FRAME_R22)/checks/eco_drc,$(FRAME_R22),$(G11),2.2,2.0)

top-r31-check-eco-drc:
	@$(call frame_eco_drc,$(FRAME_R31)/checks/eco_drc,$(FRAME_R31),$(H13),3.1,3.0)

top-r31-check-eco-drc-case:
	@mkdir -p $(FRAME_R31)/checks/eco_drc_case
	@($(call frame_eco_drc,$(FRAME_R31)/checks/eco_drc_case,$(FRAME_R31),$(H13),3.1,3.0,-rd fault=m2-space)) \
	  > $(FRAME_R31)/checks/eco_drc_case/result.txt 2>&1; status=$$?; cat $(FRAME_R31)/checks/eco_drc_case/result.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  M2\.S\.1:' $(FRAME_R31)/checks/eco_drc_case/result.txt; then \
	    echo "top-r31-check-eco-drc-case: the planted M2 spacing fault was found"; \
	  else echo "top-r31-check-eco-drc-case: the planted M2 spacing fault was missed"; exit 1; fi
