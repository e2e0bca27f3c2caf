# The top of release 2.1: release 2.0's routed top, unchanged, on release 2.1's tile, whose
# outline, pins and LEF are release 2.0's
R21        := $(BUILD)/mlsd_top_r21
R21_FINAL  := $(R21)/final/$(TOP)

R21_TILE_VIEWS    := $(R21T)/views
R21_TILE_LEF      := $(R21_TILE_VIEWS)/mlsd_tile.lef

.PHONY: top-r21-final
top-r21-final: $(R21_FINAL).gds

ALL_TARGETS += top-r21-final

# release 2.0's final netlist, parasitics and DEF, taken by content
$(R21)/final.key: $(G11)/final.odb FORCE
	@$(STAMP) $@ "" $(G11_FINAL).def $(G11_FINAL).v $(G11_FINAL).spef $(G11)/final/bump_sources.toml

$(R21_FINAL).def: $(R21)/final.key
	@mkdir -p $(@D)
	@cp $(G11_FINAL).def $(G11_FINAL).v $(G11_FINAL).spef $(G11)/final/bump_sources.toml $(@D)/
	@echo "top r21: release 2.0's top in $(@D)"

$(R21_FINAL).gds: $(R21_FINAL).def $(R21T_GDS) $(MEMORY_BOXES)
	@echo "gds: $@"
	@$(call stream_gds,$(TOP),$(R21_FINAL).def,$@,$(TECH_LEF) $(SC_LEFS) $(MEMORY_LEFS) $(R21_TILE_LEF),$(SC_GDS) $(R21T_GDS) $(MEMORY_BOXES))
