# checks, equivalence and hand-off views of the ECO layout

# a trial can point ECO_LAYOUT at a copy of another layout and send its outputs to a
# scratch folder through ECO_CHECKS, ECO_SIM and ECO_HANDOFF
ECO_LAYOUT  := $(ECO_DIR)
ECO_CHECKS  := $(ECO_DIR)/checks
ECO_SIM     := $(ECO_DIR)/netlist_sim
ECO_NETLIST := $(ECO_LAYOUT)/final/$(TOP).v
ECO_SPEF    := $(ECO_LAYOUT)/final/$(TOP).spef
ECO_DEF     := $(ECO_LAYOUT)/final/$(TOP).def

ECO_FLAT_CHECKS := $(foreach run,$(FLAT_RUNS),eco-check-flat-$(run))
ECO_SKEW_CHECKS := eco-check-skew-SS eco-check-skew-FF
ECO_CHECK_PARTS := eco-check-floorplan $(ECO_FLAT_CHECKS) $(ECO_SKEW_CHECKS) eco-check-slvt eco-check-hops \
  eco-check-memory-edges eco-scan-sim eco-xsim

.PHONY: eco-checks $(ECO_CHECK_PARTS)
eco-checks: $(ECO_CHECK_PARTS)

$(ECO_CHECK_PARTS) eco-equiv eco-equiv-case: THREADS = 4

# floorplan and scan
# the ECO has no placed DEF of its own, so the check reads the final DEF, whose fill and
# decap are left out of the utilization
eco-check-floorplan: export UTILIZATION_WITHOUT_SPACERS = 1
eco-check-floorplan:
	@$(call check_floorplan,$(TOP),$(ECO_DEF),$(TOP_FLOW)/settings.tcl,$(MEMORY_LEFS) $(TILE_LEF),$(ECO_CHECKS)/floorplan.log)

# routed timing, skew, SLVT share and hop nets
$(ECO_FLAT_CHECKS): eco-check-flat-%:
	@mkdir -p $(ECO_CHECKS)
	@$(call check_flat,$(ECO_NETLIST),$(ECO_SPEF),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(ECO_CHECKS)/flat_$*.rpt)

$(ECO_SKEW_CHECKS): eco-check-skew-%:
	@mkdir -p $(ECO_CHECKS)
	@$(call check_skew,$(ECO_NETLIST),$(ECO_SPEF),$*,$(ECO_CHECKS)/skew_$*.rpt)

eco-check-slvt:
	@mkdir -p $(ECO_CHECKS)
	@tclsh scripts/check_slvt.tcl $(SLVT_MAX_PCT) $(ECO_NETLIST) $(TILE_FINAL) > $(ECO_CHECKS)/slvt.log; \
	  status=$$?; cat $(ECO_CHECKS)/slvt.log; exit $$status

eco-check-hops:
	@mkdir -p $(ECO_CHECKS)
	@$(call check_hops,$(ECO_DEF),$(ECO_CHECKS)/hops.log)

# the memories' pin edges in the ECO's GDS
eco-check-memory-edges:
	@mkdir -p $(ECO_CHECKS)/memory_edges
	@sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(ECO_CHECKS)/memory_edges/asap7.lydrc
	@$(KLAYOUT) -zz -rd gds=$(ECO_LAYOUT)/final/$(TOP).gds -rd design=$(TOP) -rd deck=$(ECO_CHECKS)/memory_edges/asap7.lydrc \
	  -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) -rd rules="$(MEMORY_EDGE_RULES)" -rd out=$(ECO_CHECKS)/memory_edges -r $(TOP_FLOW)/memory_edges.py

# netlist simulation
# the ECO adds no register, so the shift takes the chains from the released stitch log
eco-scan-sim:
	@$(NETLIST_SIM_ENV) TOP_NETLIST=$(ECO_NETLIST) scripts/netlist_sim/run.sh scan top $(ECO_SIM)/scan_top

eco-xsim:
	@$(NETLIST_SIM_ENV) TOP_NETLIST=$(ECO_NETLIST) scripts/netlist_sim/run.sh reset top $(ECO_SIM)/reset_top

# equivalence with the patched RTL
# the tile stays a black box, which stands for the hardened tile only while the patched
# copy leaves its sources as they are
ECO_TILE_SOURCES := $(wildcard rtl/mlsd_tile*.sv)

eco_equiv = REF_COMMIT= BOXES="mlsd_tile $(TOP_MEMORIES)" CLOCKS="clk ring_clk" CONTROL_RULE=off \
  LIB_FILES="$(LIB_SLOW) $(MEMORY_LIBS)" THREADS=4 \
  $(EQUIV) $(TOP) $(1) $(ECO_DIR)/synth/stages $(2) $(ECO_RTL) $(TILE_PORTS)

eco_tile_unchanged = for file in $(ECO_TILE_SOURCES); do \
    cmp -s $$file $(ECO_SRC)/$$file || { echo "$(1): $(ECO_SRC)/$$file differs from $$file"; exit 1; }; \
  done

.PHONY: eco-equiv eco-equiv-case
eco-equiv: $(ECO_DIR)/synth/$(TOP).v
	@test -f $(ECO_NETLIST) || { echo "eco-equiv: no netlist $(ECO_NETLIST)"; exit 1; }
	@$(call eco_tile_unchanged,eco-equiv)
	@mkdir -p $(ECO_CHECKS)
	@echo "equivalence with the patched RTL: $(ECO_NETLIST)"
	@$(call eco_equiv,$(ECO_NETLIST),$(ECO_CHECKS)/equiv) > $(ECO_CHECKS)/equiv.log 2>&1 \
	  || (tail -5 $(ECO_CHECKS)/equiv.log; exit 1)
	@tail -1 $(ECO_CHECKS)/equiv.log | cut -c1-200

# the same proof must fail on the released netlist, which still sends binary symbols. An
# exit of 1 without the verdict is a failure to run, not the case.
ECO_CASE_NETLIST := $(TOP_DIR)/final/$(TOP).v

eco-equiv-case: $(ECO_DIR)/synth/$(TOP).v
	@test -f $(ECO_CASE_NETLIST) || { echo "eco-equiv-case: no netlist $(ECO_CASE_NETLIST)"; exit 1; }
	@$(call eco_tile_unchanged,eco-equiv-case)
	@mkdir -p $(ECO_CHECKS)
	@$(call eco_equiv,$(ECO_CASE_NETLIST),$(ECO_CHECKS)/equiv_case) > $(ECO_CHECKS)/equiv_case.log 2>&1; status=$$?; \
	  grep -m1 "Verdict" $(ECO_CHECKS)/equiv_case.log | cut -c1-160; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(ECO_CHECKS)/equiv_case.log; then \
	    echo "eco-equiv-case: the released netlist differs from the patched RTL"; \
	  else tail -5 $(ECO_CHECKS)/equiv_case.log; echo "eco-equiv-case: the proof gave no verdict of a difference (exit $$status)"; exit 1; fi

# hand-off views of the ECO layout, written as the released top's are, in
# $(ECO_LAYOUT)/views and copied to $(ECO_HANDOFF)
ECO_VIEWS    := $(ECO_LAYOUT)/views
ECO_HANDOFF  := $(BUILD)/handoff/$(TOP)_eco
ECO_READBACK := $(ECO_HANDOFF)_readback
ECO_CORNERS  := SS TT FF
ECO_MODES    := func shift

ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/$(TOP),.gds .lef .v .odb \
  $(foreach corner,$(ECO_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(ECO_MODES),_$(mode).sdc))

.PHONY: eco-handoff eco-handoff-readback
eco-handoff: $(ECO_HANDOFF_FILES)
eco-handoff-readback: $(ECO_READBACK)/readback.txt

# make handoff and handoff-readback take these after the levels'
HANDOFF_EXTRA  += eco-handoff
READBACK_EXTRA += eco-handoff-readback

# RESULTS is given again, since a trial layout below $(ECO_DIR) takes the ECO's exports
$(ECO_LAYOUT)/views.key: $(ECO_LAYOUT)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $< $(TOP_FLOW)/views.tcl $(TOP_SHARED) \
	  $(TILE_VIEWS)/mlsd_tile_TT.lib

$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_LAYOUT)/views.key | $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "views $*: $(@D)"
	@RESULTS=$(ECO_LAYOUT) SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(TILE_VIEWS)/mlsd_tile_TT.lib" \
	  $(PNR) -log $(ECO_LAYOUT)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECO_LAYOUT)/logs/views_$*.log; exit 1)

$(ECO_VIEWS)/$(TOP)_%.spef: $(ECO_VIEWS)/$(TOP)_%.lib ;
$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEWS)/$(TOP)_SS.lib ;
$(ECO_VIEWS)/$(TOP).v: $(ECO_VIEWS)/$(TOP)_SS.lib ;

$(ECO_VIEWS)/$(TOP)_%.sdc: $(ECO_LAYOUT)/final.odb constraints/$(TOP).sdc $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(ECO_LAYOUT)/logs
	@RESULTS=$(ECO_LAYOUT) SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(ECO_LAYOUT)/logs/sdc_$*.log \
	  $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LAYOUT)/logs/sdc_$*.log; exit 1)

$(ECO_HANDOFF)/$(TOP).gds: $(ECO_LAYOUT)/final/$(TOP).gds
	$(copy)
$(ECO_HANDOFF)/$(TOP).odb: $(ECO_LAYOUT)/final.odb
	$(copy)
$(ECO_HANDOFF)/$(TOP).lef $(ECO_HANDOFF)/$(TOP).v: $(ECO_HANDOFF)/%: $(ECO_VIEWS)/%
	$(copy)
$(ECO_HANDOFF)/$(TOP)_%.lib: $(ECO_VIEWS)/$(TOP)_%.lib
	$(copy)
$(ECO_HANDOFF)/$(TOP)_%.spef: $(ECO_VIEWS)/$(TOP)_%.spef
	$(copy)
$(ECO_HANDOFF)/$(TOP)_%.sdc: $(ECO_VIEWS)/$(TOP)_%.sdc
	$(copy)

.SECONDARY: $(foreach corner,$(ECO_CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).lib $(ECO_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(ECO_MODES),$(ECO_VIEWS)/$(TOP)_$(mode).sdc)

# read back in fresh sessions, one corner each, beside the hand-off folder
$(ECO_READBACK)/readback.txt: $(ECO_HANDOFF_FILES) scripts/read_views.tcl
	@mkdir -p $(@D) && rm -f $@.tmp
	@for corner in $(ECO_CORNERS); do \
	  LEVEL=$(TOP) VIEWS=$(ECO_HANDOFF) CORNER=$$corner OUT_DIR=$(@D) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/read_views.tcl > $(@D)/readback_$$corner.log 2>&1 \
	    || { tail -5 $(@D)/readback_$$corner.log; exit 1; }; \
	  grep -E '^(lef|lib)[ :]' $(@D)/readback_$$corner.log | sed "s/^/$(TOP)_eco /" >> $@.tmp; \
	done
	@mv $@.tmp $@
	@cat $@
