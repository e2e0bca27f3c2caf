# release 1.2 of the tile must keep release 1.0's pins, obstructions and layers
LEF_RELEASE := $(BUILD)/mlsd_tile/views/mlsd_tile.lef
LEF_R12     := $(BUILD)/mlsd_tile_r12/views/mlsd_tile.lef
LEF_DIR     := $(BUILD)/checks/lef
LEF_CASE    := $(BUILD)/checks/lef_case

.PHONY: check-lef-r12 check-lef-case
check-lef-r12: | $(LEF_R12)
	@mkdir -p $(LEF_DIR)
	@python3 scripts/check_lef.py $(LEF_RELEASE) $(LEF_R12) > $(LEF_DIR)/r12.txt 2>&1; status=$$?; \
	  cat $(LEF_DIR)/r12.txt; exit $$status

# each copy of the 1.2 view must fail against the view itself, with exit 1: the clock
# pin moved east by one grid step of 0.001 um, and the M4 obstruction dropped
check-lef-case: | $(LEF_R12)
	@mkdir -p $(LEF_CASE)
	@awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.001); $$4 = sprintf("%.3f", $$4 + 0.001); pin = 0 } { print }' \
	  $(LEF_R12) > $(LEF_CASE)/pin_moved.lef
	@sed '/^  OBS$$/,/^  END$$/{/LAYER M4 ;/{n;d}}' $(LEF_R12) > $(LEF_CASE)/obs_dropped.lef
	@for copy in pin_moved obs_dropped; do \
	  if cmp -s $(LEF_R12) $(LEF_CASE)/$$copy.lef; then echo "check-lef-case: $$copy is not altered"; exit 1; fi; \
	  python3 scripts/check_lef.py $(LEF_R12) $(LEF_CASE)/$$copy.lef > $(LEF_CASE)/$$copy.txt 2>&1; status=$$?; \
	  cat $(LEF_CASE)/$$copy.txt; \
	  if [ $$status -ne 1 ]; then echo "check-lef-case: $$copy gave exit $$status, not 1"; exit 1; fi; \
	done
	@grep -q '^pin clk: .* only in the reference' $(LEF_CASE)/pin_moved.txt \
	  && grep -q '^pin clk: .* only in the candidate' $(LEF_CASE)/pin_moved.txt \
	  && grep -q '^obs: M4 .* only in the reference' $(LEF_CASE)/obs_dropped.txt \
	  && echo "check-lef-case: both faults found" || (echo "check-lef-case: a fault was missed"; exit 1)
