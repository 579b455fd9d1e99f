# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASED LAYOUT
# rtl/, tb/ and design.json hold release 1.1. Release 1.0's sources are made from them by one reverse
# patch, eco/release_1_0.patch, applied to a copy in $(BUILD)/release_1_0/src, from which make rebuilds
# release 1.0's layout in $(BUILD)/tone_extractor, whose final DEF must keep release 1.0's digest.
# Release 1.1's RTL is synthesised on its own, in the ECO's build folder, and the ECO stage copies the
# changed registers' cones into release 1.0's routed database, in $(BUILD)/tone_extractor_eco; the
# final stage fills and streams it.
ECO_DESIGN := tone_extractor_eco
ECO_DIR = $(BUILD)/$(ECO_DESIGN)
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/tone_extractor.v
RELEASE_DIR = $(BUILD)/tone_extractor
RELEASE_DEF_SHA256 := eco/release_1_0_final_def.sha256
RELEASE_1_0_SRC = $(BUILD)/release_1_0/src
RELEASE_1_0_PATCH := eco/release_1_0.patch
ECO_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# RELEASE 1.0'S SOURCES
# The reverse patch changes the RTL, the bench and the bench's list of runs. The copy's file lists and
# design description name the copy's files, for release 1.0's synthesis and its sign-off configuration.
release-1.0-src:
	rm -rf $(RELEASE_1_0_SRC) && mkdir -p $(RELEASE_1_0_SRC) && cp -r rtl tb design.json $(RELEASE_1_0_SRC)/
	patch -s -p1 --batch -d $(RELEASE_1_0_SRC) --no-backup-if-mismatch < $(RELEASE_1_0_PATCH)
	sed 's|^rtl/|$(RELEASE_1_0_SRC)/rtl/|' rtl/files.f > $(RELEASE_1_0_SRC)/files.f
	sed 's|^rtl/|$(RELEASE_1_0_SRC)/rtl/|' rtl/models.f > $(RELEASE_1_0_SRC)/models.f
	sed -i -e 's|"rtl/|"$(RELEASE_1_0_SRC)/rtl/|' -e 's|"tb/|"$(RELEASE_1_0_SRC)/tb/|' $(RELEASE_1_0_SRC)/design.json

# Release 1.0's full outline (DESIGN=tone_extractor) is synthesised from the copy and proved against
# it; every other build reads rtl/. A file list given on the command line still wins. The simulation
# and lint targets read rtl/ in every build.
ifeq ($(DESIGN),tone_extractor)
$(SYNTH_DIR)/inputs.sha256 $(SYNTH_NETLIST) equiv: RTL_LIST = $(RELEASE_1_0_SRC)/files.f
ifneq ($(origin RTL_LIST),command line)
$(SYNTH_DIR)/inputs.sha256: release-1.0-src
endif
endif

# RELEASE 1.1'S SYNTHESIS
# rtl/ as it stands, in the ECO's build folder: the new netlist of the ECO.
eco-synth:
	$(MAKE) DESIGN=$(ECO_DESIGN) synth

# RELEASE 1.0
release-1.0:
	$(MAKE) DESIGN=tone_extractor final
	@echo "$$(sed '/^#/d' $(RELEASE_DEF_SHA256))  $(RELEASE_DIR)/final.def" | sha256sum --check - \
		|| { echo "the rebuilt layout of release 1.0 differs from the released one"; exit 1; }

ifeq ($(DESIGN),$(ECO_DESIGN))
COMMON_INPUTS += constraints/sram_checks.sdc
eco_INPUTS = $(RELEASE_DIR)/final.odb $(RELEASE_DIR)/final.spef $(RELEASE_DIR)/synth/tone_extractor.v \
	$(RELEASE_DIR)/scan_chains.txt $(ECO_SYNTH_NETLIST) eco/registers.txt flow/eco_cones.py \
	flow/eco_patch.tcl flow/eco_function.tcl flow/eco_netlist.tcl

eco-inputs:
	$(MAKE) release-1.0
	$(MAKE) eco-synth

$(STAGE_DIR)/eco.sha256: eco-inputs

$(STAGE_DIR)/eco.odb: $(STAGE_DIR)/eco.sha256
	python3 flow/eco_cones.py --old $(RELEASE_DIR)/synth/tone_extractor.v --new $(ECO_SYNTH_NETLIST) \
		--top tone_extractor --lef $(ECO_LEFS) --changed $$(grep -v '^#' eco/registers.txt) \
		--out $(STAGE_DIR)/patch.tcl --report $(STAGE_DIR)/patch.txt
	ECO_PATCH=$(STAGE_DIR)/patch.tcl NETLIST=$(RELEASE_DIR)/synth/tone_extractor.v \
		$(PNR) flow/eco_netlist.tcl > $(STAGE_DIR)/eco_netlist.log 2>&1 || { tail -30 $(STAGE_DIR)/eco_netlist.log; exit 1; }
	cp $(RELEASE_DIR)/final.odb $(STAGE_DIR)/release.odb
	ECO_PATCH=$(STAGE_DIR)/patch.tcl ECO_CHAINS=$(RELEASE_DIR)/scan_chains.txt ECO_RELEASE_SPEF=$(RELEASE_DIR)/final.spef \
		$(PNR) flow/eco_function.tcl > $(STAGE_DIR)/eco.log 2>&1 || { tail -30 $(STAGE_DIR)/eco.log; exit 1; }
	rm -f $(STAGE_DIR)/release.odb

.PHONY: eco-inputs
else
# The short outline is laid out from the ECO's patched netlist, chains and placement.
$(ECO_DIR)/patched.v $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/final.def:
	$(MAKE) DESIGN=$(ECO_DESIGN) final
endif

eco-final:
	$(MAKE) DESIGN=$(ECO_DESIGN) final

.PHONY: release-1.0-src eco-synth release-1.0 eco-final
