DESIGN ?= tone_extractor
BUILD ?= build

include tools/tools.mk

STAGE_DIR = $(BUILD)/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAGES := floorplan place cts route eco final

# NETLIST
# The short outline is laid out from the frozen netlist of the full one.
FROZEN_NETLIST ?= $(BUILD)/tone_extractor/synth/tone_extractor.v
ifeq ($(DESIGN),tone_extractor_short)
NETLIST = $(FROZEN_NETLIST)
SETTINGS = flow/tone_extractor.tcl flow/tone_extractor_short.tcl

$(FROZEN_NETLIST):
	$(MAKE) DESIGN=tone_extractor synth
else
NETLIST = $(SYNTH_NETLIST)
SETTINGS = flow/$(DESIGN).tcl
endif

export DESIGN PLATFORM_DIR NETLIST
export BUILD_DIR = $(STAGE_DIR)

# The clock tree's skew bound is an option of the router alone, so its hook lies with the tools.
export CTS_HOOK = tools/cts_hook.tcl

SHIFT_SDC = constraints/shift.sdc

# STAGE INPUTS
# Each stage is redone only when the content of one of its inputs changes, not its date.
COMMON_INPUTS = flow/setup.tcl $(SETTINGS) $(FUNC_SDC)
floorplan_INPUTS = $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
place_INPUTS = $(STAGE_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl
cts_INPUTS = $(STAGE_DIR)/place.odb flow/cts.tcl $(CTS_HOOK)
route_INPUTS = $(STAGE_DIR)/cts.odb flow/route.tcl $(SHIFT_SDC)
eco_INPUTS = $(STAGE_DIR)/route.odb flow/eco.tcl
final_INPUTS = $(STAGE_DIR)/eco.odb flow/final.tcl $(SHIFT_SDC)

$(STAGE_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COMMON_INPUTS) $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stamp hashes the database before it, which is therefore built first.
$(STAGE_DIR)/floorplan.sha256: $(NETLIST)
$(STAGE_DIR)/place.sha256: $(STAGE_DIR)/floorplan.odb
$(STAGE_DIR)/cts.sha256: $(STAGE_DIR)/place.odb
$(STAGE_DIR)/route.sha256: $(STAGE_DIR)/cts.odb
$(STAGE_DIR)/eco.sha256: $(STAGE_DIR)/route.odb
$(STAGE_DIR)/final.sha256: $(STAGE_DIR)/eco.odb

# STAGES
$(STAGE_DIR)/%.odb: $(STAGE_DIR)/%.sha256
	$(PNR) flow/$*.tcl > $(STAGE_DIR)/$*.log 2>&1 || { tail -30 $(STAGE_DIR)/$*.log; exit 1; }

$(STAGES): %: $(STAGE_DIR)/%.odb
final: $(STAGE_DIR)/final.gds

# GDS
# The kit's cell layouts are merged into the final DEF. The memories ship no GDS and stay empty.
$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.odb flow/stream.py
	STREAM_DEF=$(STAGE_DIR)/final.def STREAM_GDS=$@ klayout -zz -r flow/stream.py > $(STAGE_DIR)/stream.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/stream.log; exit 1; }

# BUMP SITES
# The sign-off feed points follow the die, so they are written again after each floorplan.
bumps: $(STAGE_DIR)/floorplan.odb
	tclsh flow/bumps.tcl $(STAGE_DIR)/floorplan.def signoff/$(DESIGN).toml

# CI FLOW
# Through placement, then the constraint, macro and supply checks and the floorplan targets.
ci-flow: $(STAGE_DIR)/place.odb
	status=0; \
	$(PNR) flow/check.tcl > $(STAGE_DIR)/check.log 2>&1 || { tail -40 $(STAGE_DIR)/check.log; status=1; }; \
	python3 scripts/check_floorplan.py --def $(STAGE_DIR)/place.def --settings $(lastword $(SETTINGS)) \
		--chains $(STAGE_DIR)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef || status=1; \
	exit $$status

# PICTURE
# save_image needs the window that the script opens itself, so the viewer starts without -gui.
PICTURE_STAGE ?= place
picture: $(STAGE_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(STAGE_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(abspath $(STAGE_DIR)/$(PICTURE_STAGE).png) \
		$(filter-out -gui,$(PICTURE)) flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1
	@echo $(STAGE_DIR)/$(PICTURE_STAGE).png

# README PICTURE
# The small picture of the routed layout that the README shows.
doc/layout.png: $(STAGE_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(STAGE_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=480 \
		$(filter-out -gui,$(PICTURE)) flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1

# SHORT OUTLINE
short-%:
	$(MAKE) DESIGN=tone_extractor_short $*

.PHONY: $(STAGES) ci-flow picture bumps
.SECONDARY:

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, with only its corner loaded.
VIEW_DIR = $(STAGE_DIR)/views
VIEW_CORNERS := SS TT FF
views: $(STAGE_DIR)/final.gds
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(PNR) flow/views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(STAGE_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(STAGE_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	cp $(STAGE_DIR)/final.spef $(VIEW_DIR)/$(DESIGN).spef
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(VIEW_DIR)/
	python3 scripts/pin_order.py $(STAGE_DIR)/final.def $(VIEW_DIR)/$(DESIGN).pins

# REFERENCE MODEL
model:
	python3 -m model check

# SIGN-OFF
# The full outline from a clean build, then the project's own checks.
include scripts/checks.mk

signoff:
	$(MAKE) DESIGN=tone_extractor final views
	signoff run signoff/tone_extractor.toml
	$(MAKE) checks

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: views model signoff ci
