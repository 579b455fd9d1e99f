DESIGN ?= tone_extractor
BUILD ?= build
PYTHON_EXE ?= python3

include tools/tools.mk

STAGE_DIR = $(BUILD)/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
STAGES := floorplan place cts route eco final

# NETLIST
ifeq ($(DESIGN),tone_extractor_short)
# The netlist, the scan chains and the start placement come from the full outline's ECO build.
# Each can be pointed elsewhere on the command line, such as at release 1.0's full outline.
SHORT_NETLIST ?= $(BUILD)/tone_extractor_eco/patched.v
SHORT_CHAINS ?= $(BUILD)/tone_extractor_eco/scan_chains.txt
SHORT_START_DEF ?= $(BUILD)/tone_extractor_eco/final.def
NETLIST = $(SHORT_NETLIST)
FUNC_SDC += constraints/sram_checks.sdc
export START_DEF = $(SHORT_START_DEF)
export START_CHAINS = $(SHORT_CHAINS)

$(STAGE_DIR)/place.sha256: place_INPUTS += $(SHORT_NETLIST) $(SHORT_CHAINS) $(SHORT_START_DEF)
$(STAGE_DIR)/place.sha256: $(SHORT_CHAINS) $(SHORT_START_DEF)
else
NETLIST = $(SYNTH_NETLIST)
endif

# SETTINGS
# Every layout's settings source the full outline's, which hold the flow's defaults.
SETTINGS = flow/tone_extractor.tcl $(filter-out flow/tone_extractor.tcl,flow/$(DESIGN).tcl)

# RX_CLK PERIOD
# A layout's settings may give rx_clk a period of its own, which synthesis, the constraints and the
# checks read from the environment. A layout's own value, read last, wins over the shared settings, and
# without one the constraints take release 1.1's.
setting = $(lastword $(shell sed -n 's/^set $(1) \([^ ]*\).*/\1/p' $(SETTINGS)))
RX_CLK_PERIOD_PS := $(call setting,rx_clk_period_ps)
ifneq ($(RX_CLK_PERIOD_PS),)
export RX_CLK_PERIOD_PS
endif

export DESIGN PLATFORM_DIR NETLIST
export BUILD_DIR = $(STAGE_DIR)

# The clock tree's skew bound is an option of the router alone, so its hook lies with the tools.
export CTS_HOOK = tools/cts_hook.tcl

# The repair's limits on a frozen netlist are options of the router alone, so their hook lies there too.
export REPAIR_HOOK = tools/repair_hook.tcl

SHIFT_SDC = constraints/shift.sdc

# STAGE INPUTS
# Each stage is redone only when the content of one of its inputs changes, not its date.
COMMON_INPUTS = flow/setup.tcl flow/layer_rc.tcl $(SETTINGS) $(sort $(wildcard constraints/*.sdc)) $(REPAIR_HOOK)
floorplan_INPUTS = $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/spares.tcl flow/spare_cells.tcl \
	$(wildcard flow/$(DESIGN)_spares.tcl)
place_INPUTS = $(STAGE_DIR)/floorplan.odb flow/place.tcl flow/scan.tcl
cts_INPUTS = $(STAGE_DIR)/place.odb flow/cts.tcl $(CTS_HOOK)
route_INPUTS = $(STAGE_DIR)/cts.odb flow/route.tcl $(SHIFT_SDC)
eco_INPUTS = $(STAGE_DIR)/route.odb flow/eco.tcl flow/spare_cells.tcl
final_INPUTS = $(STAGE_DIR)/eco.odb flow/final.tcl flow/final_reports.tcl $(SHIFT_SDC)

$(STAGE_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(COMMON_INPUTS) $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stamp hashes the database before it, which is therefore built first.
$(STAGE_DIR)/floorplan.sha256: $(NETLIST)
$(STAGE_DIR)/place.sha256: $(STAGE_DIR)/floorplan.odb
$(STAGE_DIR)/cts.sha256: $(STAGE_DIR)/place.odb
$(STAGE_DIR)/route.sha256: $(STAGE_DIR)/cts.odb
ifneq ($(DESIGN),tone_extractor_eco)
$(STAGE_DIR)/eco.sha256: $(STAGE_DIR)/route.odb
endif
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
	tclsh flow/bumps.tcl $(STAGE_DIR)/floorplan.def signoff/$(DESIGN).toml $(lastword $(SETTINGS))

# TRIAL
# Global route, timing and static drop on the placed design, to judge a floorplan before the clock tree.
trial $(STAGE_DIR)/trial.guide: $(STAGE_DIR)/place.odb
	python3 scripts/trial_sources.py signoff/$(DESIGN).toml $(STAGE_DIR)/trial_sources
	TRIAL_SOURCES=$(STAGE_DIR)/trial_sources $(PNR) flow/trial.tcl > $(STAGE_DIR)/trial.log 2>&1 \
		|| { tail -30 $(STAGE_DIR)/trial.log; exit 1; }
	grep -E 'GRT-0(096|097|098|101)|Trial worst|Worst IR|Average IR|Total' $(STAGE_DIR)/trial.log || true

# CI FLOW
# Through placement, then the constraint, macro and supply checks and the floorplan targets. The
# short outline's die is held to the full outline's.
FULL_OUTLINE = $(if $(filter %_short,$(DESIGN)),--full-def $(BUILD)/tone_extractor/place.def)

ci-flow: $(STAGE_DIR)/place.odb
	status=0; \
	$(PNR) flow/check.tcl > $(STAGE_DIR)/check.log 2>&1 || { tail -40 $(STAGE_DIR)/check.log; status=1; }; \
	python3 scripts/check_floorplan.py --def $(STAGE_DIR)/place.def --settings $(SETTINGS) \
		--chains $(STAGE_DIR)/scan_chains.txt --lef-dir $(PLATFORM_DIR)/lef $(FULL_OUTLINE) || status=1; \
	exit $$status

# PICTURE
# save_image needs the window that the script opens itself, so the viewer starts without -gui.
PICTURE_STAGE ?= place
picture: $(STAGE_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DEF=$(STAGE_DIR)/$(PICTURE_STAGE).def PICTURE_PNG=$(abspath $(STAGE_DIR)/$(PICTURE_STAGE).png) \
		$(filter-out -gui,$(PICTURE)) flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1
	@echo $(STAGE_DIR)/$(PICTURE_STAGE).png

# CONGESTION MAP
# The trial's global route guides, binned over the placed design, against the adjusted tracks.
congestion-map: $(STAGE_DIR)/trial.guide scripts/congestion_map.py
	$(PYTHON_EXE) scripts/congestion_map.py --def $(STAGE_DIR)/place.def --guide $(STAGE_DIR)/trial.guide \
		--png $(STAGE_DIR)/congestion.png | tee $(STAGE_DIR)/reports/trial_congestion_map.txt

# README PICTURE
# The small picture of the routed layout that the README shows.
doc/layout.png: $(STAGE_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(STAGE_DIR)/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=480 \
		$(filter-out -gui,$(PICTURE)) flow/picture.tcl > $(STAGE_DIR)/picture.log 2>&1

# The pictures of release 1.1's routed outlines, doc/layout_eco.png (the full outline's ECO) and
# doc/layout_short.png, of release 1.2's speed grade, doc/layout_fast.png, of release 1.3's
# low-power layout, doc/layout_lp.png, of release 1.4's base A0 and metal revision A1, and of release 1.6's
# compact outline.
doc/layout_eco.png doc/layout_short.png doc/layout_fast.png doc/layout_lp.png doc/layout_a0.png doc/layout_a1.png \
		doc/layout_compact.png: \
		doc/layout_%.png: $(BUILD)/tone_extractor_%/final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/tone_extractor_$*/final.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=480 \
		$(filter-out -gui,$(PICTURE)) flow/picture.tcl > $(BUILD)/tone_extractor_$*/picture.log 2>&1

# SHORT OUTLINE
short-%:
	$(MAKE) DESIGN=tone_extractor_short $*

.PHONY: $(STAGES) ci-flow picture bumps trial congestion-map
.SECONDARY:

# HAND-OFF VIEWS
include scripts/views.mk

# REFERENCE MODEL
model:
	python3 -m model check

# RELEASE 1.1
include scripts/eco.mk

# RELEASE 1.4
include scripts/metal.mk

# PROJECT CHECKS
# The checks read the copies of earlier sources, so they follow the rules that make them.
include scripts/checks.mk
include scripts/gates.mk

# The outlines that make signoff builds, signs off and checks; a new layout joins the list here and in
# a chain below. The newest goes first, so that its miss shows early in a clean run.
OUTLINES := tone_extractor_compact tone_extractor_eco tone_extractor_short tone_extractor_fast tone_extractor_lp \
	tone_extractor_a0 tone_extractor_a1

# The layouts judged by sign-off's frozen check alone, and the outline signed off with --release.
TRIALS := tone_extractor_a0_trial
RELEASE_OUTLINE := tone_extractor_compact

# DIGESTS
# The final DEFs of release 1.0's full outline (rebuilt for the ECO), of release 1.1's two outlines, of
# release 1.2's speed grade, of release 1.3's low-power layout, of release 1.4's A0 and A1 and of release
# 1.6's compact outline keep the SHA-256 digests recorded in eco/, each file's one line that is not a
# comment.
DIGESTS := tone_extractor:eco/release_1_0_final_def.sha256 \
	tone_extractor_eco:eco/release_1_1_eco_final_def.sha256 \
	tone_extractor_short:eco/release_1_1_short_final_def.sha256 \
	tone_extractor_fast:eco/release_1_2_fast_final_def.sha256 \
	tone_extractor_lp:eco/release_1_3_lp_final_def.sha256 \
	tone_extractor_a0:eco/release_1_4_a0_final_def.sha256 \
	tone_extractor_a1:eco/release_1_4_a1_final_def.sha256 \
	tone_extractor_compact:eco/release_1_6_compact_final_def.sha256

digests:
	@status=0; \
	for entry in $(DIGESTS); do \
		echo "$$(sed '/^#/d' $${entry#*:})  $(BUILD)/$${entry%%:*}/final.def" | sha256sum --check - || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "FAIL a final DEF differs from its recorded digest"; \
	exit $$status

# LAYOUT CHAINS
# Commas join the layouts of a chain, which build in order, each from the one before. Chains share no
# build folder once the source copies are made, so up to CHAIN_JOBS of them build side by side. Three
# fit in memory. Release 1.0's full outline and the trials get no views.
LAYOUT_CHAINS := tone_extractor_compact \
	tone_extractor,tone_extractor_eco,tone_extractor_short \
	tone_extractor_a0,tone_extractor_a1,tone_extractor_a0_trial \
	tone_extractor_fast \
	tone_extractor_lp
LAYOUT_GOALS ?= final views
LAYOUT_FINAL_ONLY := tone_extractor $(TRIALS)
CHAIN_JOBS ?= 3

# SIGN-OFF
# From a clean checkout: the source copies alone, the layout chains, the digests and the trials'
# frozen checks, sign-off with --record on every outline, the project's own checks on each, then
# --release on the new outline. The sign-off runs and the checks go one at a time, since two sign-off
# runs at once beside other work ran out of memory (run rel11-2). Every step runs after a miss and is
# timed in $(BUILD)/logs/steps.log, and the target fails at the end. make layouts runs the chains alone.
SIGNOFF_STEPS = BUILD=$(BUILD) OUTLINES="$(OUTLINES)" TRIALS="$(TRIALS)" RELEASE_OUTLINE=$(RELEASE_OUTLINE) \
	LAYOUT_CHAINS="$(LAYOUT_CHAINS)" LAYOUT_GOALS="$(LAYOUT_GOALS)" LAYOUT_FINAL_ONLY="$(LAYOUT_FINAL_ONLY)" \
	CHAIN_JOBS=$(CHAIN_JOBS) bash scripts/signoff.sh

signoff:
	$(SIGNOFF_STEPS) signoff

layouts:
	$(SIGNOFF_STEPS) layouts

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

.PHONY: model digests signoff layouts ci
