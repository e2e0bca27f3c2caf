# every level from its sources to GDS, ECO stage included, the sign-off command on each, then the
# project's own checks and the hand-off views read back; release 1.1's ECO layout comes after
# release 1.0's levels, so that their checks still run when the ECO fails

.PHONY: signoff signoff-tile signoff-top signoff-eco own-checks eco-own-checks handoff-readback-levels

signoff: own-checks eco-own-checks

signoff-tile: tile-final tile-views
	signoff run signoff/mlsd_tile.toml

# the top's check of levels reads the tile's run, so the tile goes first
signoff-top: signoff-tile top-final
	signoff run signoff/mlsd_top.toml

signoff-eco: signoff-top eco-final eco-synth
	signoff run signoff/mlsd_top_eco.toml

# the released levels' read-back alone, so that their checks never wait on the ECO layout
handoff-readback-levels: $(HANDOFF)/readback.txt

own-checks: signoff-top
	scripts/run_checks.sh check-top check-memory-edges check-floorplan-tile check-floorplan-case netlist-sim netlist-sim-faults \
	  check-flat-timing-case check-skew-case check-slvt-case check-hops-case top-freeze-equiv top-freeze-equiv-case \
	  handoff-readback-levels

eco-own-checks: signoff-eco
	scripts/run_checks.sh $(ECO_CHECK_PARTS) eco-equiv eco-equiv-case eco-handoff-readback
