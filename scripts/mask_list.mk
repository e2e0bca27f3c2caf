# mask list of release 1.3: the layers on which its top GDS differs from release 1.2's,
# which must be exactly those of the committed list
MASK_GDS_R11      := $(BUILD)/mlsd_top_eco/final/$(TOP).gds
MASK_GDS_R12      := $(BUILD)/mlsd_top_r12/final/$(TOP).gds
MASK_GDS_R13      := $(BUILD)/mlsd_top_r13/final/$(TOP).gds
MASK_EXPECTED_R13 := runs/top_r13_masks.txt
MASK_CASE         := $(BUILD)/checks/mask_list_case

# four layers are compared at a time, one thread each, in about 2.7 GB at most
MASK_SCRIPT := python3 scripts/mask_list.py --tech $(LYT_TEMPLATE) --jobs 4

# hand-off copy
MASK_LIST_R13 := build/mlsd_top_r13/checks/mask_list.txt

.PHONY: mask-list-r13 mask-list-case
mask-list-r13: | $(MASK_GDS_R12) $(MASK_GDS_R13)
	@mkdir -p $(dir $(MASK_LIST_R13))
	@$(MASK_SCRIPT) $(MASK_GDS_R13) $(MASK_GDS_R12) $(MASK_EXPECTED_R13) $(MASK_LIST_R13)

# release 1.2 added spare cells to release 1.1's top and carries a tile of its own, so the
# layers of the cells differ: against release 1.3's list the script must exit 1 and name them
MASK_CASE_LAYERS := Active LIG LISD V0 M1

mask-list-case: | $(MASK_GDS_R11) $(MASK_GDS_R12)
	@mkdir -p $(MASK_CASE)
	@$(MASK_SCRIPT) $(MASK_GDS_R12) $(MASK_GDS_R11) $(MASK_EXPECTED_R13) $(MASK_CASE)/mask_list.txt \
	  > $(MASK_CASE)/mask_list.log 2>&1; status=$$?; \
	  cat $(MASK_CASE)/mask_list.log; \
	  if [ $$status -ne 1 ]; then echo "mask-list-case: exit $$status, not 1"; exit 1; fi; \
	  for layer in $(MASK_CASE_LAYERS); do \
	    grep -q "^FAIL  $$layer: differs" $(MASK_CASE)/mask_list.txt \
	      || { echo "mask-list-case: $$layer was not found to differ"; exit 1; }; \
	  done; \
	  echo "mask-list-case: the base layers $(MASK_CASE_LAYERS) were found to differ"
