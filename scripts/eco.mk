# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASED LAYOUT
# The frozen design, rtl/, tb/ and the flow of release 1.0, stays as it is, so that make rebuilds
# release 1.0's layout in $(BUILD)/tone_extractor, whose final DEF must keep release 1.0's digest.
# Release 1.1's RTL and bench changes are patches in eco/, applied to a copy in $(BUILD)/eco/src,
# which is synthesised on its own. The ECO stage copies the changed registers' cones into release
# 1.0's routed database, in $(BUILD)/tone_extractor_eco, and the final stage fills and streams it.
ECO_DESIGN := tone_extractor_eco
ECO_DIR = $(BUILD)/$(ECO_DESIGN)
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SYNTH_NETLIST = $(BUILD)/eco/tone_extractor/synth/tone_extractor.v
RELEASE_DIR = $(BUILD)/tone_extractor
RELEASE_DEF_SHA256 := eco/release_1_0_final_def.sha256
ECO_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# PATCHED SOURCES
# The patches change the RTL, the bench and the bench's list of runs. The copy's design description
# names the copy's files, for the sign-off run of release 1.1.
eco-src:
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 --batch -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/files.f > $(ECO_SRC)/files.f
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/models.f > $(ECO_SRC)/models.f
	sed -i -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' $(ECO_SRC)/design.json

eco-synth: eco-src
	$(MAKE) DESIGN=tone_extractor BUILD=$(BUILD)/eco RTL_LIST=$(ECO_SRC)/files.f synth

# RELEASE 1.0
release-1.0: 
	$(MAKE) DESIGN=tone_extractor final
	@echo "$$(cat $(RELEASE_DEF_SHA256))  $(RELEASE_DIR)/final.def" | sha256sum --check - \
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

.PHONY: eco-src eco-synth release-1.0 eco-final
