BUILD          := build
FLOW_COMMON    := flow/common
STAMP          := $(FLOW_COMMON)/stamp.sh
SDC_HELPER_DIR := /opt/signoff
OPENROAD       ?= openroad
KLAYOUT        ?= klayout

include $(FLOW_COMMON)/asap7.mk

# a design's sources as its description lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["$(2)"]))' $(1))

COMMON_TCL := $(FLOW_COMMON)/setup.tcl $(FLOW_COMMON)/scan.tcl $(FLOW_COMMON)/reports.tcl

# limits that the flow's own checks hold
SLVT_MAX_PCT       := 25
MACRO_ORIENTATIONS := R0 MY

export FLOW_COMMON SDC_HELPER_DIR THREADS SLVT_MAX_PCT MACRO_ORIENTATIONS

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# pnr_stage DIR, STAGE, PREVIOUS STAGE, ITS OUTPUT, SCRIPTS, SETTINGS: a layout stage
# whose key chains the previous stage's key with the scripts and the settings from the
# environment, so only changed content reruns it
define pnr_stage
$(1)/$(2).key: $(1)/$(3).key FORCE
	@$$(STAMP) $$@ "$$(PNR_VERSION) $$(DONT_USE_CELLS) threads $$(THREADS) $(6)" $$< $(5)

$(1)/$(2).odb: $(1)/$(2).key | $(4)
	@mkdir -p $(1)/logs
	@echo "$(2): $(1)"
	@$$(PNR) -log $(1)/logs/$(2).log $(firstword $(5)) > /dev/null 2>&1 || (tail -30 $(1)/logs/$(2).log; exit 1)
endef

# picture DEF, PNG
picture = QT_QPA_PLATFORM=offscreen DEF=$(1) PNG=$(2) $(OPENROAD) -no_init -no_splash -exit \
  $(FLOW_COMMON)/picture.tcl > $(2:.png=.picture.log) 2>&1 || (tail -20 $(2:.png=.picture.log); exit 1)

# stream_gds DESIGN, DEF, GDS, LEFS, CELL GDS: the DEF merged with the cells' layouts as
# instances, in the platform's layer map; the technology file beside the DEF lists the
# LEFs from the DEF's folder, since KLayout looks for them there and drops every via
# that it cannot find, with a warning only
stream_gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LYT_TEMPLATE) \
    --output $(dir $(2))$(1).lyt --lef-files $(4) --reference-dir $(dir $(2)) --use-relative-paths \
  && $(KLAYOUT) -zz -rd design=$(1) -rd def_file=$(2) -rd gds_file=$(3) -rd tech=$(dir $(2))$(1).lyt \
    -rd cells="$(5)" -r $(FLOW_COMMON)/stream.py > $(3:.gds=.stream.log) 2>&1 \
  || (tail -20 $(3:.gds=.stream.log); rm -f $(3); exit 1)
