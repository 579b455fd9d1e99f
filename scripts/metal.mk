# METAL-ONLY CHANGES OF A0
# Release 1.4's A1, and the routing trial before it, start from A0's routed database and change only
# connections: spare cells take the new logic, every cell stays where it is, and only the nets whose
# pins changed are routed again, around every other wire (flow/metal_route.tcl). The router's
# wiring of those nets is spliced into the patched DEF, which is read back for the final outputs.
# A1's patch comes from flow/eco_points.py, the trial's is flow/metal_trial.tcl, which moves a few
# spare inputs from one tie cell to the other.
METAL_LAYOUTS := tone_extractor_a1 tone_extractor_a0_trial
METAL_START_DIR = $(BUILD)/tone_extractor_a0

ifneq ($(filter $(METAL_LAYOUTS),$(DESIGN)),)
METAL_PATCH = $(if $(filter %_trial,$(DESIGN)),flow/metal_trial.tcl,$(STAGE_DIR)/patch.tcl)
METAL_INPUTS = $(COMMON_INPUTS) flow/tone_extractor_a0.tcl flow/metal_edit.tcl flow/metal_route.tcl flow/def_splice.py flow/metal_read.tcl \
	flow/metal_final.tcl flow/final_reports.tcl $(METAL_START_DIR)/final.odb $(METAL_PATCH)

$(METAL_START_DIR)/final.odb $(METAL_START_DIR)/final.def $(METAL_START_DIR)/final.v &:
	$(MAKE) DESIGN=tone_extractor_a0 final

# PATCH
# The new netlist is release 1.4's RTL synthesised in A1's folder. The SIG-B code registers draw their
# bytes mostly from the codes of 242, 484 and 996-tone RUs, so that the simulation reaches those decodes.
ECO_POINTS = python3 flow/eco_points.py --old $(METAL_START_DIR)/final.v --new $(SYNTH_NETLIST) \
	--def $(METAL_START_DIR)/final.def --liberty '$(KIT_LIB)/asap7sc7p5t_*_LVT_SS_nldm_*.lib*' '$(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*' \
		'$(KIT_LIB)/fakeram7_*.lib' \
	--retie 'u_apb\.u_version\.g_bit\[\d+\]\.g_(high|low)\.u_tie' \
	--bias u_decoder.sigb_code:8:114,114,114,114,115,115,115,115,115,115,115,115,113,192-215 --bias u_decoder.sigb_got:4:15 \
	--bias u_decoder.u_build.state:4:2 --patterns 32768 \
	--inserted 'scan_out*' --synthesize '$(MAP_PATCH)' --work $(STAGE_DIR)/patch

$(STAGE_DIR)/patch.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_START_DIR)/final.v $(METAL_START_DIR)/final.def $(SYNTH_NETLIST) flow/eco_points.py scripts/metal.mk \
		tools/map_patch.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAGE_DIR)/patch.sha256: $(METAL_START_DIR)/final.odb $(SYNTH_NETLIST)

$(STAGE_DIR)/patch.tcl: $(STAGE_DIR)/patch.sha256
	$(ECO_POINTS) --out $@ --report $(STAGE_DIR)/patch.txt > $(STAGE_DIR)/patch.log 2>&1 \
		|| { tail -20 $(STAGE_DIR)/patch.log; exit 1; }
	cat $(STAGE_DIR)/patch.log

patch: $(STAGE_DIR)/patch.tcl

# CONNECTIONS, ROUTE, SPLICE
$(STAGE_DIR)/metal.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAGE_DIR)/metal.sha256: $(METAL_START_DIR)/final.odb $(METAL_PATCH)

# The scan chains are A0's, since no connection of them changes.
$(STAGE_DIR)/patched.odb: $(STAGE_DIR)/metal.sha256
	cp $(METAL_START_DIR)/scan_chains.txt $(STAGE_DIR)/scan_chains.txt
	cp $(METAL_START_DIR)/final.odb $(STAGE_DIR)/start.odb
	METAL_PATCH=$(METAL_PATCH) $(PNR) flow/metal_edit.tcl > $(STAGE_DIR)/metal_edit.log 2>&1 \
		|| { tail -30 $(STAGE_DIR)/metal_edit.log; exit 1; }
	rm $(STAGE_DIR)/start.odb

# PROOF BEFORE ROUTING
# A1's patched netlist against the synthesis of release 1.4's RTL, register by register, and that
# synthesis against the RTL itself. The trial changes no function and is not proved here.
ifeq ($(DESIGN),tone_extractor_a1)
$(STAGE_DIR)/patched.proof: $(STAGE_DIR)/patched.odb
	$(MAKE) DESIGN=$(DESIGN) equiv
	$(MAKE) DESIGN=$(DESIGN) equiv-paired EQUIV_NETLIST=$(STAGE_DIR)/patched.v PAIRED_NAME=patched
	cat $(STAGE_DIR)/equiv/synth/verdict.txt $(STAGE_DIR)/equiv/patched/verdict.txt | grep Verdict > $@
else
$(STAGE_DIR)/patched.proof: $(STAGE_DIR)/patched.odb
	echo "no function changes in $(DESIGN)" > $@
endif

$(STAGE_DIR)/spliced.def: $(STAGE_DIR)/patched.proof
	METAL_DEF=$(STAGE_DIR)/patched.def METAL_NETS=$(STAGE_DIR)/metal_nets.txt METAL_OUT=$(STAGE_DIR)/metal_routed.def \
		$(PNR) flow/metal_route.tcl > $(STAGE_DIR)/metal_route.log 2>&1 || { tail -30 $(STAGE_DIR)/metal_route.log; exit 1; }
	@if [ -s $(STAGE_DIR)/metal_routed.def.drc.rpt ]; then \
		echo "FAIL the router left violations on the changed nets: $(STAGE_DIR)/metal_routed.def.drc.rpt"; exit 1; fi
	python3 flow/def_splice.py --base $(STAGE_DIR)/patched.def --routed $(STAGE_DIR)/metal_routed.def \
		--nets $(STAGE_DIR)/metal_nets.txt --out $@

$(STAGE_DIR)/final.odb: $(STAGE_DIR)/spliced.def
	$(PNR) flow/metal_read.tcl > $(STAGE_DIR)/metal_read.log 2>&1 || { tail -30 $(STAGE_DIR)/metal_read.log; exit 1; }
	$(PNR) flow/metal_final.tcl > $(STAGE_DIR)/final.log 2>&1 || { tail -30 $(STAGE_DIR)/final.log; exit 1; }

.PHONY: patch
endif
