# checks that continuous integration runs at every landing, through scripts/run_checks.sh;
# the tile is taken to its views first, so that the top is placed and judged on them

SIGNOFF_RUNS := $(BUILD)/signoff_runs

.PHONY: model-test bench-tile bench-top early-tile early-top
CI_TARGETS := model-test bench-tile bench-top eco-bench tile-place tile-check tile-equiv check-floorplan-tile tile-views \
  early-tile top-place check-floorplan-top check-floorplan-case early-top tile-r12-cts early-tile-r12 bench-tile-r12 \
  bench-top-r12 bench-top-r13 tile-g11-place early-tile-g11 tile-h130-global early-tile-h130 \
  r21-bench tile-r21-global early-tile-r21 frame-bench frame-scheduler frame-scheduler-case

# reference model and the generated cases
model-test:
	python3 -m pytest -q tests/test_model.py

# lock, design description, testbench, coverage and mutants of each level
bench-tile:
	signoff run signoff/mlsd_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/ci_tile_bench

bench-top:
	signoff run signoff/mlsd_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_RUNS)/ci_top_bench

# constraints and taps of each placed level
early-tile: tile-place
	signoff run signoff/mlsd_tile.toml --early $(BUILD)/mlsd_tile/place.def --out $(SIGNOFF_RUNS)/ci_tile_early

early-top: top-place
	signoff run signoff/mlsd_top.toml --early $(BUILD)/mlsd_top/place.def --out $(SIGNOFF_RUNS)/ci_top_early

# release 1.2: the tile through its clock tree, spare cells and hold repair, judged early,
# and the bench of both new configurations
.PHONY: early-tile-r12 bench-tile-r12 bench-top-r12
early-tile-r12: tile-r12-cts
	signoff run signoff/mlsd_tile_r12.toml --early $(BUILD)/mlsd_tile_r12/cts.def --out $(SIGNOFF_RUNS)/ci_tile_r12_early

bench-tile-r12:
	signoff run signoff/mlsd_tile_r12.toml --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_tile_r12_bench

bench-top-r12: eco-sources
	signoff run signoff/mlsd_top_r12.toml --only lock,design,bench --out $(SIGNOFF_RUNS)/ci_top_r12_bench

# release 1.3: the bench of the top's configuration, on the patched copy
.PHONY: bench-top-r13
bench-top-r13: r13-bench

# the 1.1 GHz grade: the tile through placement, judged early
.PHONY: early-tile-g11
early-tile-g11: tile-g11-place
	signoff run signoff/mlsd_tile_g11.toml --early $(BUILD)/mlsd_tile_g11/place.def --out $(SIGNOFF_RUNS)/ci_tile_g11_early

# the 130 um derivative: the tile through global placement in its new outline, judged early
.PHONY: early-tile-h130
early-tile-h130: tile-h130-global
	signoff run signoff/mlsd_tile_h130.toml --early $(BUILD)/mlsd_tile_h130/global.def --out $(SIGNOFF_RUNS)/ci_tile_h130_early

# release 2.1: the bench of the patched copy, and its tile through global placement, judged early
.PHONY: early-tile-r21
early-tile-r21: tile-r21-global
	signoff run signoff/mlsd_tile_r21.toml --early $(BUILD)/mlsd_tile_r21/global.def --out $(SIGNOFF_RUNS)/ci_tile_r21_early
