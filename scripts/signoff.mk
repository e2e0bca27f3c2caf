# every level from its sources to GDS, ECO stage included, the sign-off command on each, then the
# project's own checks and the hand-off views read back

.PHONY: signoff signoff-tile signoff-top own-checks

signoff: own-checks

signoff-tile: tile-final tile-views
	signoff run signoff/mlsd_tile.toml

# the top's check of levels reads the tile's run, so the tile goes first
signoff-top: signoff-tile top-final
	signoff run signoff/mlsd_top.toml

own-checks: signoff-top
	scripts/run_checks.sh check-top check-memory-edges check-floorplan-tile check-floorplan-case netlist-sim netlist-sim-faults \
	  check-flat-timing-case check-skew-case check-slvt-case check-hops-case top-freeze-equiv top-freeze-equiv-case \
	  handoff-readback
