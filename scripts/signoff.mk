# every level of every release from its sources to GDS, the sign-off command on each, then the
# project's own checks and the hand-off views read back. A top's run waits only for its tile's
# run, whose report its check of levels reads, so at most three runs go side by side; the
# checks of the 1.0 GHz releases run one release after the other, since some of them build
# views that a later release's checks read

.PHONY: signoff signoff-releases signoff-tile signoff-top signoff-eco own-checks eco-own-checks handoff-readback-levels
.PHONY: signoff-tile-r12 signoff-top-r12 r12-own-checks signoff-top-r13 r13-own-checks
.PHONY: signoff-tile-g11 signoff-top-g11 g11-own-checks
.PHONY: signoff-tile-h130 signoff-top-h130 h130-own-checks
.PHONY: signoff-tile-r21 signoff-top-r21 r21-own-checks
.PHONY: signoff-top-r14 signoff-top-r22 signoff-top-r31 r14-own-checks r22-own-checks r31-own-checks

# SIGNOFF_FLAGS=--release runs every configuration by the release bars, so that a release's
# clean run is also its release run of every configuration
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) -j3 -k signoff-releases g11-own-checks h130-own-checks r21-own-checks r14-own-checks r22-own-checks \
	  r31-own-checks

signoff-releases: own-checks eco-own-checks r12-own-checks r13-own-checks

signoff-tile: tile-final tile-views
	signoff run signoff/mlsd_tile.toml $(SIGNOFF_FLAGS)

# the top's check of levels reads the tile's run, so the tile goes first
signoff-top: signoff-tile top-final
	signoff run signoff/mlsd_top.toml $(SIGNOFF_FLAGS)

signoff-eco: signoff-tile eco-final eco-synth
	signoff run signoff/mlsd_top_eco.toml $(SIGNOFF_FLAGS)

# the released levels' read-back alone, so that their checks never wait on the ECO layout
handoff-readback-levels: $(HANDOFF)/readback.txt

own-checks: signoff-top
	scripts/run_checks.sh check-top check-memory-edges check-floorplan-tile check-floorplan-case netlist-sim netlist-sim-faults \
	  check-flat-timing-case check-skew-case check-slvt-case check-hops-case top-freeze-equiv top-freeze-equiv-case \
	  handoff-readback-levels

eco-own-checks: signoff-eco own-checks
	scripts/run_checks.sh $(ECO_CHECK_PARTS) eco-equiv eco-equiv-case eco-handoff-readback

# release 1.2: the tile, whose frozen check starts from release 1.0's layout, then the top
# that reads the tile's run
signoff-tile-r12: tile-r12-final tile-r12-views tile-final
	signoff run signoff/mlsd_tile_r12.toml $(SIGNOFF_FLAGS)

signoff-top-r12: signoff-tile-r12 top-r12-final eco-synth
	signoff run signoff/mlsd_top_r12.toml $(SIGNOFF_FLAGS)

r12-own-checks: signoff-top-r12 signoff-tile eco-own-checks
	scripts/run_checks.sh tile-r12-check tile-r12-check-case tile-r12-hold-gap check-lef-r12 check-lef-case \
	  $(TOP12_CHECK_PARTS) top-r12-equiv scan-sim-tile-r12 xsim-tile-r12 scan-sim-top-r12 xsim-top-r12 \
	  r12-handoff-readback

# release 1.3: the top alone, on release 1.2's tile, after release 1.2's checks
signoff-top-r13: signoff-tile-r12 top-r13-final r13-synth
	signoff run signoff/mlsd_top_r13.toml $(SIGNOFF_FLAGS)

r13-own-checks: signoff-top-r13 r12-own-checks
	scripts/run_checks.sh top-r13-checks top-r13-check-wiring top-r13-check-wiring-case top-r13-check-eco-drc \
	  top-r13-check-eco-drc-case top-r13-paths-r12 top-r13-paths-r13 top-r13-equiv top-r13-equiv-case \
	  scan-sim-top-r13 xsim-top-r13 check-lef-r13 mask-list-r13 mask-list-case r13-bench-case-rtl \
	  r13-bench-case-netlist r13-handoff-readback

# the 1.1 GHz grade: the tile, whose frozen check starts from release 1.2's layout, then the
# top that reads the tile's run
signoff-tile-g11: tile-g11-final tile-g11-views tile-r12-final
	signoff run signoff/mlsd_tile_g11.toml $(SIGNOFF_FLAGS)

# release 1.3's layout is the start of the grade's frozen check, release 1.2's the failing
# case of its proof and its fault and the reference of its tile's LEF and leakage
signoff-top-g11: signoff-tile-g11 top-g11-final r13-sources top-r12-final top-r13-final
	signoff run signoff/mlsd_top_g11.toml $(SIGNOFF_FLAGS)

g11-own-checks: signoff-top-g11 tile-r12-final tile-r12-views
	scripts/run_checks.sh $(G11_CHECK_PARTS) tile-g11-leakage g11-handoff-readback

# the 130 um derivative: the tile, whose frozen pin order starts from release 1.2's layout,
# then the top, whose failing case of the proof is release 1.2's layout
signoff-tile-h130: tile-h130-final tile-h130-views tile-r12-final
	signoff run signoff/mlsd_tile_h130.toml $(SIGNOFF_FLAGS)

signoff-top-h130: signoff-tile-h130 top-h130-final r13-sources top-r12-final
	signoff run signoff/mlsd_top_h130.toml $(SIGNOFF_FLAGS)

# release 1.2's tile views are the reference of the pin order check, and release 1.0's top
# the failing case of the spare reach
h130-own-checks: signoff-top-h130 tile-r12-views top-final
	scripts/run_checks.sh $(H13_CHECK_PARTS) h130-handoff-readback

# release 2.1 of the grade: the tile, whose frozen check starts from release 2.0's layout,
# then release 2.0's top on it, whose frozen check starts from release 2.0's top and whose
# proof's failing case is release 1.2's layout
signoff-tile-r21: tile-r21-final tile-r21-views tile-g11-final
	signoff run signoff/mlsd_tile_r21.toml $(SIGNOFF_FLAGS)

signoff-top-r21: signoff-tile-r21 top-r21-final top-g11-final r13-sources top-r12-final
	signoff run signoff/mlsd_top_r21.toml $(SIGNOFF_FLAGS)

# after release 2.0's checks, whose views and layouts release 2.1's read
r21-own-checks: signoff-top-r21 g11-own-checks
	scripts/run_checks.sh $(R21_CHECK_PARTS) tile-r21-leakage r21-handoff-readback

# releases 1.4, 2.2 and 3.1: each product's released top changed by ECO, whose final DEF is
# the start of the frozen check and the failing case of the proof, on the released tile,
# whose run the check of levels reads
signoff-top-r14: signoff-tile-r12 top-r14-final top-r13-final frame-synth
	signoff run signoff/mlsd_top_r14.toml $(SIGNOFF_FLAGS)

signoff-top-r22: signoff-tile-r21 top-r22-final top-g11-final frame-synth-g11
	signoff run signoff/mlsd_top_r22.toml $(SIGNOFF_FLAGS)

signoff-top-r31: signoff-tile-h130 top-r31-final top-h130-final frame-synth
	signoff run signoff/mlsd_top_r31.toml $(SIGNOFF_FLAGS)

# after the released top's checks, whose views and netlist simulation folders they share
r14-own-checks: signoff-top-r14 r13-own-checks
	scripts/run_checks.sh $(r14_CHECK_PARTS)

r22-own-checks: signoff-top-r22 r21-own-checks
	scripts/run_checks.sh $(r22_CHECK_PARTS)

r31-own-checks: signoff-top-r31 h130-own-checks
	scripts/run_checks.sh $(r31_CHECK_PARTS)
