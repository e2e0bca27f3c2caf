# hand-off views of each level, from its final database, in $(BUILD)/handoff/LEVEL:
#   LEVEL.gds                layout, the top's with the tiles and the memories' pin boxes
#   LEVEL.lef                abstract with the pins as routed
#   LEVEL_SS.lib, _TT, _FF   timing views with scan_en free, one corner a session
#   LEVEL.v                  final netlist, without fill and taps
#   LEVEL_SS.spef, _TT, _FF  extracted parasitics at each corner that sign-off reads
#   LEVEL_func.sdc, _shift   constraints of both modes, resolved on the final database
#   LEVEL.odb                final database
HANDOFF := $(BUILD)/handoff
CORNERS := SS TT FF
MODES   := func shift

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .odb $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(MODES),_$(mode).sdc))

# hand-offs of other layouts, such as an ECO's, and their read-back go after the levels'
.PHONY: handoff handoff-tile handoff-top
handoff: handoff-tile handoff-top $(HANDOFF_EXTRA)
handoff-tile: $(call handoff_files,$(TILE))
handoff-top: $(call handoff_files,$(TOP))

# top views, one corner a session, from constraints without a driving cell
TOP_VIEWS := $(TOP_DIR)/views

$(TOP_DIR)/views.key: $(TOP_DIR)/final.key FORCE
	@$(STAMP) $@ "$(PNR_VERSION) $(LIB_TYPICAL) $(LIB_FAST) $(MEMORY_LIBS)" $< $(TOP_FLOW)/views.tcl $(TOP_SHARED) \
	  $(TILE_VIEWS)/mlsd_tile_TT.lib

$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_DIR)/views.key | $(TOP_DIR)/final.odb
	@mkdir -p $(TOP_DIR)/logs
	@echo "views $*: $(@D)"
	@SDC_NO_DRIVER=1 VIEW_CORNER=$* EXTRA_LIBS_TYPICAL="$(MEMORY_LIBS) $(TILE_VIEWS)/mlsd_tile_TT.lib" \
	  $(PNR) -log $(TOP_DIR)/logs/views_$*.log $(TOP_FLOW)/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(TOP_DIR)/logs/views_$*.log; exit 1)

$(TOP_VIEWS)/$(TOP)_%.spef: $(TOP_VIEWS)/$(TOP)_%.lib ;
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_SS.lib ;
$(TOP_VIEWS)/$(TOP).v: $(TOP_VIEWS)/$(TOP)_SS.lib ;
$(TILE_VIEWS)/$(TILE)_%.spef: $(TILE_VIEWS)/$(TILE)_%.lib ;
$(TILE_VIEWS)/$(TILE).v: $(TILE_VIEWS)/$(TILE)_SS.lib ;

# constraints of one mode
$(TILE_VIEWS)/$(TILE)_%.sdc: $(TILE_DIR)/final.odb constraints/$(TILE).sdc $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(TILE_DIR)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(TILE_DIR)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TILE_DIR)/logs/sdc_$*.log; exit 1)

$(TOP_VIEWS)/$(TOP)_%.sdc: $(TOP_DIR)/final.odb constraints/$(TOP).sdc $(FLOW_COMMON)/mode_sdc.tcl
	@mkdir -p $(TOP_DIR)/logs
	@SIGNOFF_MODE=$* HANDOFF_DIR=$(@D) $(PNR) -log $(TOP_DIR)/logs/sdc_$*.log $(FLOW_COMMON)/mode_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/sdc_$*.log; exit 1)

# copies from the level's build
copy = @mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(TILE)/$(TILE).gds: $(TILE_DIR)/final/$(TILE).gds
	$(copy)
$(HANDOFF)/$(TILE)/$(TILE).odb: $(TILE_DIR)/final.odb
	$(copy)
$(HANDOFF)/$(TILE)/$(TILE).lef $(HANDOFF)/$(TILE)/$(TILE).v: $(HANDOFF)/$(TILE)/%: $(TILE_VIEWS)/%
	$(copy)
$(HANDOFF)/$(TILE)/$(TILE)_%.lib: $(TILE_VIEWS)/$(TILE)_%.lib
	$(copy)
$(HANDOFF)/$(TILE)/$(TILE)_%.spef: $(TILE_VIEWS)/$(TILE)_%.spef
	$(copy)
$(HANDOFF)/$(TILE)/$(TILE)_%.sdc: $(TILE_VIEWS)/$(TILE)_%.sdc
	$(copy)
$(HANDOFF)/$(TOP)/$(TOP).gds: $(TOP_DIR)/final/$(TOP).gds
	$(copy)
$(HANDOFF)/$(TOP)/$(TOP).odb: $(TOP_DIR)/final.odb
	$(copy)
$(HANDOFF)/$(TOP)/$(TOP).lef $(HANDOFF)/$(TOP)/$(TOP).v: $(HANDOFF)/$(TOP)/%: $(TOP_VIEWS)/%
	$(copy)
$(HANDOFF)/$(TOP)/$(TOP)_%.lib: $(TOP_VIEWS)/$(TOP)_%.lib
	$(copy)
$(HANDOFF)/$(TOP)/$(TOP)_%.spef: $(TOP_VIEWS)/$(TOP)_%.spef
	$(copy)
$(HANDOFF)/$(TOP)/$(TOP)_%.sdc: $(TOP_VIEWS)/$(TOP)_%.sdc
	$(copy)

.SECONDARY: $(foreach corner,$(CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),$(TOP_VIEWS)/$(TOP)_$(mode).sdc $(TILE_VIEWS)/$(TILE)_$(mode).sdc)

# each level's LEF and Liberty read back in fresh sessions, one corner each
.PHONY: handoff-readback
handoff-readback: $(HANDOFF)/readback.txt $(READBACK_EXTRA)

$(HANDOFF)/readback.txt: $(call handoff_files,$(TILE)) $(call handoff_files,$(TOP)) scripts/read_views.tcl
	@rm -f $@.tmp
	@for level in $(TILE) $(TOP); do for corner in $(CORNERS); do \
	  LEVEL=$$level VIEWS=$(HANDOFF)/$$level CORNER=$$corner OUT_DIR=$(HANDOFF) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/read_views.tcl > $(HANDOFF)/readback_$${level}_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/readback_$${level}_$$corner.log; exit 1; }; \
	  grep -E '^(lef|lib)[ :]' $(HANDOFF)/readback_$${level}_$$corner.log | sed "s/^/$$level /" >> $@.tmp; \
	done; done
	@mv $@.tmp $@
	@cat $@
