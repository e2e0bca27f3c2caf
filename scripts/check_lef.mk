# release 1.2 of the tile must keep release 1.0's pins, obstructions and layers
LEF_RELEASE := $(BUILD)/mlsd_tile/views/mlsd_tile.lef
LEF_R12     := $(BUILD)/mlsd_tile_r12/views/mlsd_tile.lef
LEF_DIR     := $(BUILD)/checks/lef
LEF_CASE    := $(BUILD)/checks/lef_case

# release 1.3 changes release 1.2's top in M2 to M4 and the vias V2 and V3 alone, so the top's
# abstract must stay release 1.2's
LEF_TOP12   := $(BUILD)/mlsd_top_r12/views/mlsd_top.lef
LEF_TOP13   := $(BUILD)/mlsd_top_r13/views/mlsd_top.lef

.PHONY: check-lef-r12 check-lef-r13 check-lef-case
check-lef-r12: | $(LEF_R12)
	@mkdir -p $(LEF_DIR)
	@python3 scripts/check_lef.py $(LEF_RELEASE) $(LEF_R12) > $(LEF_DIR)/r12.txt 2>&1; status=$$?; \
	  cat $(LEF_DIR)/r12.txt; exit $$status

check-lef-r13: | $(LEF_TOP12) $(LEF_TOP13)
	@mkdir -p $(LEF_DIR)
	@python3 scripts/check_lef.py $(LEF_TOP12) $(LEF_TOP13) > $(LEF_DIR)/r13.txt 2>&1; status=$$?; \
	  cat $(LEF_DIR)/r13.txt; exit $$status

# each copy must fail against the view it was made from, with exit 1
# tile: the clock pin moved east by one grid step of 0.001 um, and the M4 obstruction dropped
# top: the M4 pin of scan_en moved east by one grid step, the M4 obstruction dropped, and
# the pin scan_in[0] dropped
LEF_CASE_COPIES := tile_pin_moved:$(LEF_R12) tile_obs_dropped:$(LEF_R12) top_pin_moved:$(LEF_TOP12) \
  top_obs_dropped:$(LEF_TOP12) top_pin_dropped:$(LEF_TOP12)

move_pin = awk '/^  PIN $(1)$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.001); \
  $$4 = sprintf("%.3f", $$4 + 0.001); pin = 0 } { print }'
drop_m4_obs = sed '/^  OBS$$/,/^  END$$/{/LAYER M4 ;/{n;d}}'

check-lef-case: | $(LEF_R12) $(LEF_TOP12)
	@mkdir -p $(LEF_CASE)
	@$(call move_pin,clk) $(LEF_R12) > $(LEF_CASE)/tile_pin_moved.lef
	@$(drop_m4_obs) $(LEF_R12) > $(LEF_CASE)/tile_obs_dropped.lef
	@$(call move_pin,scan_en) $(LEF_TOP12) > $(LEF_CASE)/top_pin_moved.lef
	@$(drop_m4_obs) $(LEF_TOP12) > $(LEF_CASE)/top_obs_dropped.lef
	@sed '/^  PIN scan_in\[0\]$$/,/^  END scan_in\[0\]$$/d' $(LEF_TOP12) > $(LEF_CASE)/top_pin_dropped.lef
	@for pair in $(LEF_CASE_COPIES); do \
	  copy=$${pair%%:*}; view=$${pair#*:}; \
	  if cmp -s $$view $(LEF_CASE)/$$copy.lef; then echo "check-lef-case: $$copy is not altered"; exit 1; fi; \
	  python3 scripts/check_lef.py $$view $(LEF_CASE)/$$copy.lef > $(LEF_CASE)/$$copy.txt 2>&1; status=$$?; \
	  cat $(LEF_CASE)/$$copy.txt; \
	  if [ $$status -ne 1 ]; then echo "check-lef-case: $$copy gave exit $$status, not 1"; exit 1; fi; \
	done
	@grep -q '^pin clk: .* only in the reference' $(LEF_CASE)/tile_pin_moved.txt \
	  && grep -q '^pin clk: .* only in the candidate' $(LEF_CASE)/tile_pin_moved.txt \
	  && grep -q '^obs: M4 .* only in the reference' $(LEF_CASE)/tile_obs_dropped.txt \
	  && grep -q '^pin scan_en: M4 .* only in the reference' $(LEF_CASE)/top_pin_moved.txt \
	  && grep -q '^pin scan_en: M4 .* only in the candidate' $(LEF_CASE)/top_pin_moved.txt \
	  && grep -q '^obs: M4 .* only in the reference' $(LEF_CASE)/top_obs_dropped.txt \
	  && grep -q '^pin scan_in\[0\]: missing from the candidate' $(LEF_CASE)/top_pin_dropped.txt \
	  && echo "check-lef-case: all five faults found" || (echo "check-lef-case: a fault was missed"; exit 1)
