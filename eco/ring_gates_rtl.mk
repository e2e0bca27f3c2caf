# Release 2.1: the ring's stage registers gated by their valid bits, the tile's one RTL
# change, applied to a copy of the tile's sources so that every earlier release builds as
# before. The bench, model and cases stay the checkout's.
R21_DIR   := $(BUILD)/mlsd_tile_r21
R21_SRC   := $(R21_DIR)/src
R21_PATCH := eco/ring_gates.patch

.PHONY: r21-sources r21-bench
r21-sources: $(R21_SRC)/mlsd_tile.json

$(R21_DIR)/src.key: FORCE
	@$(STAMP) $@ "" $(R21_PATCH) eco/copy_design.py $(TILE_JSON) $(sort $(wildcard rtl/*.sv))

$(R21_SRC)/mlsd_tile.json: $(R21_DIR)/src.key
	@rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	@cp -r rtl $(R21_SRC)/
	@patch -s -d $(R21_SRC) -p1 < $(R21_PATCH)
	@python3 eco/copy_design.py $(TILE_JSON) $(R21_SRC) > $@.tmp && mv $@.tmp $@
	@echo "r21 sources: $(R21_SRC)"

# lock, design and bench of the patched copy
r21-bench: $(R21_SRC)/mlsd_tile.json
	signoff run signoff/mlsd_tile_r21.toml --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_tile_r21_bench
