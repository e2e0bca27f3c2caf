THREADS ?= 6

include tools/tools.mk
include flow/common/common.mk
include flow/tile/tile.mk
-include flow/tile_r12/tile_r12.mk
-include flow/tile_g11/tile_g11.mk
-include flow/tile_h130/tile_h130.mk
-include eco/ring_gates_rtl.mk
-include flow/tile_r21/tile_r21.mk
-include eco/ring_gates_checks.mk
-include flow/top/top.mk
-include eco/gray_symbols.mk
-include eco/gray_symbols_checks.mk
-include eco/spare_cells.mk
-include eco/spare_cells_checks.mk
-include eco/valid_zero_rtl.mk
-include eco/valid_zero.mk
-include eco/valid_zero_checks.mk
-include eco/valid_zero_drc.mk
-include flow/top_g11/top_g11.mk
-include flow/top_g11/checks.mk
-include flow/top_h130/top_h130.mk
-include flow/top_h130/checks.mk
-include flow/top_r21/top_r21.mk
-include flow/top_r21/checks.mk
-include eco/frame_reset_rtl.mk
-include eco/frame_reset.mk
-include eco/frame_reset_checks.mk
include flow/handoff.mk
include scripts/ci.mk
-include scripts/netlist_sim.mk
include scripts/check_lef.mk
-include scripts/measure_g11.mk
-include scripts/measure_r21.mk
-include scripts/mask_list.mk
include scripts/signoff.mk

.DEFAULT_GOAL := all

.PHONY: all ci
all: $(ALL_TARGETS)
ci:
	scripts/run_checks.sh $(CI_TARGETS)
