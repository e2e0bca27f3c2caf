# the platform's deck on the change's region, widened by 2 um, clipped out of release 1.3's
# top and out of release 1.2's; no rule may have more markers in 1.3 than in 1.2
TOP13_DRC      := $(TOP13_DIR)/checks/eco_drc
TOP13_DRC_CASE := $(TOP13_DIR)/checks/eco_drc_case

top13_eco_drc = mkdir -p $(1) && sed 's/^threads(.*)/threads(1)/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(1)/asap7.lydrc && \
  $(KLAYOUT) -zz -rd new_gds=$(TOP13_FINAL).gds -rd old_gds=$(TOP12_FINAL).gds -rd design=$(TOP) \
  -rd region=$(TOP13_ECO)/region.txt -rd deck=$(1)/asap7.lydrc -rd klayout=$(KLAYOUT) -rd jobs=$(THREADS) \
  -rd out=$(1) $(2) -r eco/eco_drc.py

.PHONY: top-r13-check-eco-drc top-r13-check-eco-drc-case
top-r13-check-eco-drc top-r13-check-eco-drc-case: THREADS = 4

top-r13-check-eco-drc:
	@$(call top13_eco_drc,$(TOP13_DRC))

# an M2 bar 5 nm from a wire of the region, planted into the 1.3 clip, must fail M2.S.1
top-r13-check-eco-drc-case:
	@mkdir -p $(TOP13_DRC_CASE)
	@($(call top13_eco_drc,$(TOP13_DRC_CASE),-rd fault=m2-space)) > $(TOP13_DRC_CASE)/result.txt 2>&1; \
	  status=$$?; cat $(TOP13_DRC_CASE)/result.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  M2\.S\.1:' $(TOP13_DRC_CASE)/result.txt; then \
	    echo "top-r13-check-eco-drc-case: the planted M2 spacing fault was found"; \
	  else echo "top-r13-check-eco-drc-case: the planted M2 spacing fault was missed"; exit 1; fi
