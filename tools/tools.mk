# NAMES FOR THE REST OF THE BUILD
# set before the include: DESIGN BUILD, and RX_CLK_PERIOD_PS where the layout sets its own period
# variables: TOP RTL_FILES FUNC_SDC SYNTH_DIR SYNTH_NETLIST SYNTH_STAGES SYNTH_PARAMETERS
#            PNR PICTURE SIM EQUIV_NETLIST EQUIV_NAME
# targets: synth equiv equiv-paired sim lint tool-versions

DESIGN ?= tone_extractor
BUILD ?= build
TOP := tone_extractor
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(KIT)/lib/NLDM

RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
FUNC_SDC := constraints/func.sdc constraints/common.sdc

# SYNTHESIS
SYNTH_DIR = $(BUILD)/$(DESIGN)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES = $(SYNTH_DIR)/stages
SYNTH_THREADS := 4
SYNTH_PARAMETERS ?=
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) constraints/period.sdc tools/synth.tcl

# The stamp changes only when an input's content, a parameter or the tool's version does, so
# a touched file with the same content starts no new synthesis.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "parameters $(SYNTH_PARAMETERS)" && echo "rx_clk period $(RX_CLK_PERIOD_PS)" && gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_STAGES) $@
	RTL_LIST=$(RTL_LIST) gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_PARAMETERS) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[02]]' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# PLACE AND ROUTE
# run as $(PNR) flow/SCRIPT.tcl
PNR_THREADS := 8
PNR = laypnr -no_init -no_splash -threads $(PNR_THREADS) -exit

# METAL-ONLY PATCH
# Synthesis maps a patch module onto the spare cells' masters alone.
MAP_PATCH = gatesyn tools/map_patch.tcl

# PICTURES
# laypnr draws no picture, so the open OpenROAD renders the layout from a DEF (save_image).
PICTURE = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -no_settings -threads 4 -exit

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links (build may be one),
# so it runs in the real job folder with every input copied one folder below. Where the reference
# holds x (reads past an array's end), any value of the netlist there is accepted.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_NAME ?= synth
EQUIV_DIR = $(BUILD)/$(DESIGN)/equiv/$(EQUIV_NAME)
EQUIV_LIBS = $(filter-out %_FAKE.lib,$(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
	$(KIT_LIB)/asap7sc7p5t_*_RVT_SS_nldm_*.lib* $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
	$(KIT_LIB)/fakeram7_256x256.lib $(KIT_LIB)/fakeram7_256x32.lib
EQUIV_CLOCKS := rx_clk apb_pclk
EQUIV_REMOVED := scan_out
comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED)) --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(TOP) $(EQUIV_REMOVED)
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	sed -e "s|@DESIGN@|$(TOP)|" -e "s|@LIBS@|$(call quoted,$(EQUIV_LIBS))|" \
		-e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" \
		-e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings && echo dont_care || echo free)|" \
		tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > verdict.txt 2>&1 || { tail -20 verdict.txt; exit 1; }
	grep Verdict $(EQUIV_DIR)/verdict.txt

# PAIRED EQUIVALENCE
# A netlist against another with the same registers, register by register, such as a metal-only
# patch against the synthesis of the new RTL, which make equiv proves against the RTL itself.
PAIRED_GOLDEN ?= $(SYNTH_NETLIST)
PAIRED_NAME ?= paired
PAIRED_DIR = $(BUILD)/$(DESIGN)/equiv/$(PAIRED_NAME)

equiv-paired: $(EQUIV_NETLIST) $(PAIRED_GOLDEN)
	rm -rf $(PAIRED_DIR) && mkdir -p $(PAIRED_DIR)/in
	python3 tools/remove_ports.py $(PAIRED_GOLDEN) $(PAIRED_DIR)/in/golden.v $(TOP) $(EQUIV_REMOVED)
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(PAIRED_DIR)/in/net.v $(TOP) $(EQUIV_REMOVED)
	sed -e "s|@DESIGN@|$(TOP)|" -e "s|@LIBS@|$(call quoted,$(EQUIV_LIBS))|" -e "s|@CLOCKS@|$(call quoted,$(EQUIV_CLOCKS))|" \
		tools/eqcheck_paired.yaml > $(PAIRED_DIR)/job.yaml
	cd "$$(realpath $(PAIRED_DIR))" && eqcheck --config job.yaml > verdict.txt 2>&1 || { tail -20 verdict.txt; exit 1; }
	grep Verdict $(PAIRED_DIR)/verdict.txt

# SIMULATION
SIM_THREADS := 4
SIM = poppy sim --threads $(SIM_THREADS)
BENCH_TOP ?= tone_extractor_tb
BENCH_FILES ?= -f rtl/models.f tb/$(BENCH_TOP).sv
SIM_SEED ?= 1
SIM_ARGS ?=

# The kit has no model of its clock gate, so the four-state reset script's behavioural one stands in,
# with its models of the tie cells and the reset bypass cell that the RTL instantiates, and the bench's
# timescale is the one that the design description gives.
SIM_TIE_MODELS = $(BUILD)/sim/tie_models.sv
SIM_MODELS = $(BUILD)/sim/icg_model.sv $(SIM_TIE_MODELS)

$(BUILD)/sim/icg_model.sv: tools/sim_reset.sh
	mkdir -p $(@D) && sed -n '/^module ICGx1_ASAP7_75t_L/,/^endmodule/p' $< > $@

$(SIM_TIE_MODELS): tools/sim_reset.sh
	mkdir -p $(@D) && sed -n '/^module \(TIE\|AO22\)/,/^endmodule/p' $< > $@

sim: $(SIM_MODELS)
	$(SIM) --timescale 1ns/1ps -f $(RTL_LIST) $(BENCH_FILES) $(SIM_MODELS) --top $(BENCH_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# LINT
lint:
	gatesyn lint --rules chip --top $(TOP) --ours tools/lint_cells.sv --empty-blackboxes \
		$(addprefix --ours ,$(wildcard rtl/models/*.sv)) $(addprefix -G ,$(SYNTH_PARAMETERS)) $(RTL_FILES)

# VERSIONS
tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version; done
	@openroad -version

FORCE:

.PHONY: synth equiv equiv-paired sim lint tool-versions FORCE
