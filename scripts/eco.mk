# EARLIER RELEASES FROM THE NEWEST SOURCES
# rtl/ holds release 1.6, and tb/ and design.json the bench of every release. Each earlier release's
# sources are made by reverse patches applied to copies, newest first: release 1.4's from rtl/ by
# eco/release_1_4.patch, the base layout A0's from release 1.4's by eco/release_a0.patch, release 1.3's
# from A0's by eco/release_1_3.patch, release 1.1's from 1.3's by
# eco/release_1_1.patch and release 1.0's from 1.1's by eco/release_1_0.patch, each in
# $(BUILD)/release_*/src. make rebuilds release 1.0's layout from its copy in $(BUILD)/tone_extractor,
# whose final DEF must keep release 1.0's digest. Release 1.1's RTL is synthesised from its copy in the
# ECO's build folder, and the ECO stage copies the changed registers' cones into release 1.0's routed
# database, in $(BUILD)/tone_extractor_eco. The final stage fills and streams it.
ECO_DESIGN := tone_extractor_eco
ECO_DIR = $(BUILD)/$(ECO_DESIGN)
ECO_SYNTH_NETLIST = $(ECO_DIR)/synth/tone_extractor.v
RELEASE_DIR = $(BUILD)/tone_extractor
RELEASE_DEF_SHA256 := eco/release_1_0_final_def.sha256
RELEASE_1_0_SRC = $(BUILD)/release_1_0/src
RELEASE_1_0_PATCH := eco/release_1_0.patch
RELEASE_1_1_SRC = $(BUILD)/release_1_1/src
RELEASE_1_1_PATCH := eco/release_1_1.patch
RELEASE_1_1_RTL_SHA256 := eco/release_1_1_rtl.sha256
RELEASE_1_3_SRC = $(BUILD)/release_1_3/src
RELEASE_1_3_PATCH := eco/release_1_3.patch
RELEASE_1_3_RTL_SHA256 := eco/release_1_3_rtl.sha256
RELEASE_A0_SRC = $(BUILD)/release_a0/src
RELEASE_A0_PATCH := eco/release_a0.patch
RELEASE_1_4_SRC = $(BUILD)/release_1_4/src
RELEASE_1_4_PATCH := eco/release_1_4.patch
RELEASE_1_4_RTL_SHA256 := eco/release_1_4_rtl.sha256
ECO_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# COPIES OF EARLIER SOURCES
# A copy's file lists and design description name the copy's own files, for the synthesis and
# sign-off configuration of the layouts that read it. The patches are applied without fuzz, so a hunk
# whose context has changed is rejected rather than placed a few lines off.
define point_at_copy
	sed 's|^rtl/|$(1)/rtl/|' $(1)/rtl/files.f > $(1)/files.f
	sed 's|^rtl/|$(1)/rtl/|' $(1)/rtl/models.f > $(1)/models.f
	sed -i -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' $(1)/design.json
endef

# COPY STAMPS
# A copy is made once and kept until the content it is made from changes: rtl/, tb/, design.json,
# its folder's name, and the patches and RTL digests down to its release. The stamp beside the copy
# holds that content and is rewritten only when it changes. The copy's last step puts the stamp inside
# it, and the syntheses and checks depend on that file, so a touched file or a phony target never
# redoes a copy, and layouts that read one can build side by side.
release_1_4_INPUTS = $(RELEASE_1_4_PATCH) $(RELEASE_1_4_RTL_SHA256)
release_a0_INPUTS = $(release_1_4_INPUTS) $(RELEASE_A0_PATCH)
release_1_3_INPUTS = $(release_a0_INPUTS) $(RELEASE_1_3_PATCH) $(RELEASE_1_3_RTL_SHA256)
release_1_1_INPUTS = $(release_1_3_INPUTS) $(RELEASE_1_1_PATCH) $(RELEASE_1_1_RTL_SHA256)
release_1_0_INPUTS = $(release_1_1_INPUTS) $(RELEASE_1_0_PATCH)
COPY_STAMPS = $(foreach release,1_4 a0 1_3 1_1 1_0,$(BUILD)/release_$(release)/inputs.sha256)

RELEASE_1_4_COPY = $(RELEASE_1_4_SRC)/inputs.sha256

RELEASE_A0_COPY = $(RELEASE_A0_SRC)/inputs.sha256
RELEASE_1_3_COPY = $(RELEASE_1_3_SRC)/inputs.sha256
RELEASE_1_1_COPY = $(RELEASE_1_1_SRC)/inputs.sha256
RELEASE_1_0_COPY = $(RELEASE_1_0_SRC)/inputs.sha256

# The stamps run under make -n too (+), so -n lists a copy only where one is due. Every build beside
# another checks them, so each writes its own temporary file.
$(COPY_STAMPS): $(BUILD)/release_%/inputs.sha256: FORCE
	+@mkdir -p $(@D) && new=$@.$$$$ \
		&& { echo "copy $(@D)/src"; find rtl tb -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum; \
			sha256sum design.json $(release_$*_INPUTS); } > $$new \
		&& if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# RELEASE 1.4'S SOURCES
# A1's digest rests on these, so the copy is checked against release 1.4's RTL.
$(RELEASE_1_4_COPY): $(BUILD)/release_1_4/inputs.sha256
	rm -rf $(RELEASE_1_4_SRC) && mkdir -p $(RELEASE_1_4_SRC) && cp -r rtl tb design.json $(RELEASE_1_4_SRC)/
	patch -s -p1 --force --fuzz=0 -d $(RELEASE_1_4_SRC) --no-backup-if-mismatch < $(RELEASE_1_4_PATCH)
	sed '/^#/d' $(RELEASE_1_4_RTL_SHA256) | (cd $(RELEASE_1_4_SRC) && sha256sum --check --quiet --strict -) \
		|| { echo "FAIL the copy is not release 1.4's RTL"; exit 1; }
	$(call point_at_copy,$(RELEASE_1_4_SRC))
	cp $< $@

# A0'S SOURCES
# Release 1.3's function with the ID version field from tie cells, and the bench set to release 1.3.
# Release 1.4's copy is made first but is no reason to redo this one, whose stamp holds its inputs as well.
$(RELEASE_A0_COPY): $(BUILD)/release_a0/inputs.sha256 | $(RELEASE_1_4_COPY)
	rm -rf $(RELEASE_A0_SRC) && mkdir -p $(RELEASE_A0_SRC)
	cp -r $(RELEASE_1_4_SRC)/rtl $(RELEASE_1_4_SRC)/tb $(RELEASE_A0_SRC)/
	sed 's|"$(RELEASE_1_4_SRC)/|"|' $(RELEASE_1_4_SRC)/design.json > $(RELEASE_A0_SRC)/design.json
	patch -s -p1 --force --fuzz=0 -d $(RELEASE_A0_SRC) --no-backup-if-mismatch < $(RELEASE_A0_PATCH)
	$(call point_at_copy,$(RELEASE_A0_SRC))
	cp $< $@

# RELEASE 1.3'S SOURCES
# The low-power layout's digest rests on these, so the copy is checked against release 1.3's RTL.
# A0's copy is made first but is no reason to redo this one, whose stamp holds A0's inputs as well.
$(RELEASE_1_3_COPY): $(BUILD)/release_1_3/inputs.sha256 | $(RELEASE_A0_COPY)
	rm -rf $(RELEASE_1_3_SRC) && mkdir -p $(RELEASE_1_3_SRC)
	cp -r $(RELEASE_A0_SRC)/rtl $(RELEASE_A0_SRC)/tb $(RELEASE_1_3_SRC)/
	sed 's|"$(RELEASE_A0_SRC)/|"|' $(RELEASE_A0_SRC)/design.json > $(RELEASE_1_3_SRC)/design.json
	patch -s -p1 --force --fuzz=0 -d $(RELEASE_1_3_SRC) --no-backup-if-mismatch < $(RELEASE_1_3_PATCH)
	sed '/^#/d' $(RELEASE_1_3_RTL_SHA256) | (cd $(RELEASE_1_3_SRC) && sha256sum --check --quiet --strict -) \
		|| { echo "FAIL the copy is not release 1.3's RTL"; exit 1; }
	$(call point_at_copy,$(RELEASE_1_3_SRC))
	cp $< $@

# RELEASE 1.1'S SOURCES
# The reverse patch changes the RTL only. A change to the sources away from the patch's hunks still
# lets it apply, so the copy is checked against the digests of release 1.1's RTL files.
$(RELEASE_1_1_COPY): $(BUILD)/release_1_1/inputs.sha256 | $(RELEASE_1_3_COPY)
	rm -rf $(RELEASE_1_1_SRC) && mkdir -p $(RELEASE_1_1_SRC)
	cp -r $(RELEASE_1_3_SRC)/rtl $(RELEASE_1_3_SRC)/tb $(RELEASE_1_1_SRC)/
	sed 's|"$(RELEASE_1_3_SRC)/|"|' $(RELEASE_1_3_SRC)/design.json > $(RELEASE_1_1_SRC)/design.json
	patch -s -p1 --force --fuzz=0 -d $(RELEASE_1_1_SRC) --no-backup-if-mismatch < $(RELEASE_1_1_PATCH)
	sed '/^#/d' $(RELEASE_1_1_RTL_SHA256) | (cd $(RELEASE_1_1_SRC) && sha256sum --check --quiet --strict -) \
		|| { echo "FAIL the copy is not release 1.1's RTL, so the patch is older than rtl/ (make)"; exit 1; }
	$(call point_at_copy,$(RELEASE_1_1_SRC))
	cp $< $@

# RELEASE 1.0'S SOURCES
# The reverse patch changes the RTL, the bench and the bench's list of runs. It starts from release
# 1.1's copy, with the design description's paths set back to the repository's.
$(RELEASE_1_0_COPY): $(BUILD)/release_1_0/inputs.sha256 | $(RELEASE_1_1_COPY)
	rm -rf $(RELEASE_1_0_SRC) && mkdir -p $(RELEASE_1_0_SRC)
	cp -r $(RELEASE_1_1_SRC)/rtl $(RELEASE_1_1_SRC)/tb $(RELEASE_1_0_SRC)/
	sed 's|"$(RELEASE_1_1_SRC)/|"|' $(RELEASE_1_1_SRC)/design.json > $(RELEASE_1_0_SRC)/design.json
	patch -s -p1 --force --fuzz=0 -d $(RELEASE_1_0_SRC) --no-backup-if-mismatch < $(RELEASE_1_0_PATCH)
	$(call point_at_copy,$(RELEASE_1_0_SRC))
	cp $< $@

# TARGETS BY RELEASE
release-1.4-src: $(RELEASE_1_4_COPY)
release-a0-src: $(RELEASE_A0_COPY)
release-1.3-src: $(RELEASE_1_3_COPY)
release-1.1-src: $(RELEASE_1_1_COPY)
release-1.0-src: $(RELEASE_1_0_COPY)
release-src: release-1.0-src

# SOURCES OF EACH LAYOUT
# Release 1.0's full outline (DESIGN=tone_extractor) is synthesised from release 1.0's copy and proved
# against it, release 1.1's two outlines and the speed grade from release 1.1's, the low-power layout
# from release 1.3's, the base layout A0 from its own and the metal revision A1 from release 1.4's.
# Every other build reads rtl/. A file list given on the command line still wins. The simulation and lint targets read
# rtl/ in every build.
ifeq ($(DESIGN),tone_extractor)
RELEASE_SRC = $(RELEASE_1_0_SRC)
endif
ifneq ($(filter $(ECO_DESIGN) tone_extractor_short tone_extractor_fast,$(DESIGN)),)
RELEASE_SRC = $(RELEASE_1_1_SRC)
endif
ifeq ($(DESIGN),tone_extractor_lp)
RELEASE_SRC = $(RELEASE_1_3_SRC)
endif
ifeq ($(DESIGN),tone_extractor_a0)
RELEASE_SRC = $(RELEASE_A0_SRC)
endif
ifeq ($(DESIGN),tone_extractor_a1)
RELEASE_SRC = $(RELEASE_1_4_SRC)
endif

ifdef RELEASE_SRC
$(SYNTH_DIR)/inputs.sha256 $(SYNTH_NETLIST) equiv: RTL_LIST = $(RELEASE_SRC)/files.f
ifneq ($(origin RTL_LIST),command line)
$(SYNTH_DIR)/inputs.sha256: $(RELEASE_SRC)/inputs.sha256
endif
endif

# RELEASE 1.1'S SYNTHESIS
# Release 1.1's copy, in the ECO's build folder, gives the new netlist of the ECO.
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
# The short outline is laid out from the ECO's patched netlist, chains and placement. The three are
# one grouped target, so a missing set starts one ECO build, not one for each file.
$(ECO_DIR)/patched.v $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/final.def &:
	$(MAKE) DESIGN=$(ECO_DESIGN) final
endif

eco-final:
	$(MAKE) DESIGN=$(ECO_DESIGN) final

.PHONY: release-1.4-src release-a0-src release-1.3-src release-1.1-src release-1.0-src release-src eco-synth release-1.0 eco-final
