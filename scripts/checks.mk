# PROJECT CHECKS
DESIGN ?= tone_extractor
BUILD ?= build
STAGE_DIR ?= $(BUILD)/$(DESIGN)
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7

CHECK_STAGE ?= final
CHECK_DIR = $(STAGE_DIR)/checks
CHECK_DEF = $(STAGE_DIR)/$(CHECK_STAGE).def
CHECK_NETLIST = $(STAGE_DIR)/$(CHECK_STAGE).v
CHECK_SPEF ?= $(STAGE_DIR)/final.spef
CHECK_JOBS := 3
MACROS := fakeram7_256x256 fakeram7_256x32
MACRO_MODELS = $(shell sed -e 's|//.*||' rtl/models.f)

run_check = mkdir -p $(CHECK_DIR) && { $(2); } > $(CHECK_DIR)/$(1).txt 2>&1; \
	status=$$?; cat $(CHECK_DIR)/$(1).txt; exit $$status

# SCAN FLUSH
CELL_MODELS = $(CHECK_DIR)/cell_models.v

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(KIT_DIR)/verilog/stdcell -o $@

check-scan: $(CELL_MODELS)
	@$(call run_check,scan,python3 scripts/scan_flush.py --netlist $(CHECK_NETLIST) \
		--chains $(STAGE_DIR)/scan_chains.txt --models $(CELL_MODELS) $(MACRO_MODELS) \
		--bench tb/scan_flush_tb.sv --simulate tools/sim_netlist.sh --work $(CHECK_DIR)/scan_flush)

# FOUR-STATE RESET
# The RTL and the final netlist each come out of reset with no control output unknown.
RESET_FILES = $(CHECK_DIR)/reset_files.f
# Release 1.0's full outline has release 1.0's RTL and bench, release 1.1's two outlines and the speed
# grade have release 1.1's, the low-power layout release 1.3's and the base layout A0 its own, each
# from its reverse-patched copy, and the metal revision A1 release 1.4's. The compact outline has rtl/
# and tb/.
RELEASE_1_0_CHECK = $(filter tone_extractor,$(DESIGN))
RELEASE_1_1_CHECK = $(filter tone_extractor_eco tone_extractor_short tone_extractor_fast,$(DESIGN))
RELEASE_1_3_CHECK = $(filter tone_extractor_lp,$(DESIGN))
RELEASE_A0_CHECK = $(filter tone_extractor_a0,$(DESIGN))
RELEASE_1_4_CHECK = $(filter tone_extractor_a1,$(DESIGN))
CHECK_SRC = $(if $(RELEASE_1_0_CHECK),$(RELEASE_1_0_SRC),$(if $(RELEASE_1_1_CHECK),$(RELEASE_1_1_SRC),$\
	$(if $(RELEASE_1_3_CHECK),$(RELEASE_1_3_SRC),$(if $(RELEASE_A0_CHECK),$(RELEASE_A0_SRC),$\
	$(if $(RELEASE_1_4_CHECK),$(RELEASE_1_4_SRC))))))
CHECK_SRC_COPY = $(addsuffix /inputs.sha256,$(CHECK_SRC))
RESET_RTL_LIST = $(if $(CHECK_SRC),$(CHECK_SRC)/files.f,rtl/files.f)

check-reset: $(CELL_MODELS) $(CHECK_SRC_COPY)
	@$(call run_check,reset,printf '%s\n' $(abspath $(CELL_MODELS)) $(abspath $(CHECK_NETLIST)) > $(RESET_FILES) \
		&& echo "== RTL" && bash tools/sim_reset.sh $(RESET_RTL_LIST) \
		&& echo "== $(CHECK_STAGE) netlist" && RESET_CELL_MODELS=1 bash tools/sim_reset.sh $(RESET_FILES))

# RESET RUN FROM A KNOWN START
# Sign-off allows twelve bench runs, so release 1.1's list dropped the bench's second reset_access run,
# which starts from a known state where the first starts from a random one. It runs here on the RTL and
# on the final netlist, from registers and memories at zero as Verilator starts them without
# +verilator+rand+reset, at the outline's rx_clk period as sign-off gives it. Both runs are made,
# and the check fails if either does not end in BENCH PASS or the simulator fails or reports errors.
RESET_RUN := +test=reset_access +seed=11
RESET_RUN_PERIOD_NS = $(if $(RX_CLK_PERIOD_PS),$(shell awk 'BEGIN { print $(RX_CLK_PERIOD_PS) / 1000 }'),0.8928)
CHECK_BENCH = $(if $(CHECK_SRC),$(CHECK_SRC)/tb,tb)/tone_extractor_tb.sv
RESET_RUN_BENCH = $(CHECK_BENCH)
RESET_RUN_RTL_FILES = $(CHECK_DIR)/reset_run_rtl.f
RESET_RUN_NETLIST_FILES = $(CHECK_DIR)/reset_run_netlist.f
reset_run = bash tools/sim_bench.sh $(1) tone_extractor_tb $(CHECK_DIR)/reset_run_$(2).log $(RESET_RUN) \
	+period_ns=$(RESET_RUN_PERIOD_NS)

check-reset-run: $(CELL_MODELS) $(SIM_MODELS) $(CHECK_SRC_COPY)
	@$(call run_check,reset_run,printf '%s\n' "-f $(RESET_RTL_LIST)" "-f rtl/models.f" $(SIM_MODELS) \
		$(RESET_RUN_BENCH) > $(RESET_RUN_RTL_FILES) \
		&& printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) $(RESET_RUN_BENCH) > $(RESET_RUN_NETLIST_FILES) \
		&& rtl=0 && netlist=0 \
		&& { echo "== RTL: $(RESET_RUN)"; $(call reset_run,$(RESET_RUN_RTL_FILES),rtl) || rtl=1; \
		echo "== $(CHECK_STAGE) netlist $(CHECK_NETLIST): $(RESET_RUN)"; \
		$(call reset_run,$(RESET_RUN_NETLIST_FILES),netlist) || netlist=1; \
		[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]; })

# CROSSING ORDER
# On the layout's RTL, an interrupt toggle changes only after four rx_clk cycles of a steady alive flag,
# and a commit copy is acknowledged five cycles after it is taken, through both resets.
CROSSING_ORDER_FILES = $(CHECK_DIR)/crossing_order.f

check-crossing-order: $(SIM_MODELS) $(CHECK_SRC_COPY)
	@$(call run_check,crossing_order,printf '%s\n' "-f $(RESET_RTL_LIST)" "-f rtl/models.f" $(SIM_MODELS) \
		tb/crossing_order_tb.sv > $(CROSSING_ORDER_FILES) \
		&& bash tools/sim_bench.sh $(CROSSING_ORDER_FILES) crossing_order_tb $(CHECK_DIR)/crossing_order.log)

# UTILIZATION
# Each layout's planned share and tolerance, or its maximum, come from its settings.
check-utilization:
	@$(call run_check,utilization,python3 scripts/utilization.py --def $(CHECK_DEF) \
		--lef $(wildcard $(KIT_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef) \
		--settings $(SETTINGS))

# SLVT SHARE
check-slvt:
	@$(call run_check,slvt,python3 scripts/slvt_share.py --netlist $(CHECK_NETLIST) --max-pct 35)

# CLOCK TREES
# The trees are timed on the flow's parasitics and on the views' per corner, which the open OpenROAD
# extracts from the final DEF as sign-off does. The flow's extraction reads more wire capacitance in
# all, but the open one can read more slew on a long clock net, so each is held to the limit.
CHECK_OPEN_SPEF ?= $(STAGE_DIR)/views/$(DESIGN)_{corner}.spef

check-clocks:
	@$(call run_check,clocks,python3 scripts/clock_tree.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
		--spef 'open=$(CHECK_OPEN_SPEF)' \
		--liberty-dir $(KIT_DIR)/lib/NLDM --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc \
		--corners SS TT FF --slew-limit-ps 60 --jobs $(CHECK_JOBS) --work $(CHECK_DIR)/clock_tree)

include scripts/crossing.mk

# PINS OF EVERY LAYOUT
PIN_STAGE ?= final

# Release 1.0's full outline against release 1.1's, release 1.1's full outline against the short,
# and, for the speed grade, the low-power layout and both layouts of release 1.4, release 1.1's full
# outline against the layout's own, whose die is the same.
FULL_DIE_LAYOUTS := tone_extractor_fast tone_extractor_lp tone_extractor_a0 tone_extractor_a1
PIN_PAIRS = tone_extractor:tone_extractor_eco tone_extractor_eco:tone_extractor_short \
	$(if $(filter $(FULL_DIE_LAYOUTS),$(DESIGN)),tone_extractor_eco:$(DESIGN))

# The compact outline keeps release 1.1's full outline's edge and order for every pin, spread again
# within the middle 85% of each of its smaller edges.
PIN_ORDER_PAIRS = $(if $(filter tone_extractor_compact,$(DESIGN)),tone_extractor_eco:tone_extractor_compact)
PIN_MIDDLE_PCT := 85

check-pins:
	@$(call run_check,pins,(status=0; for pair in $(PIN_PAIRS); do \
		echo "== $${pair%%:*} against $${pair##*:}"; \
		python3 scripts/compare_pins.py --full $(BUILD)/$${pair%%:*}/$(PIN_STAGE).def \
			--short $(BUILD)/$${pair##*:}/$(PIN_STAGE).def || status=1; \
	done; \
	for pair in $(PIN_ORDER_PAIRS); do \
		echo "== $${pair%%:*} against $${pair##*:}, order and middle $(PIN_MIDDLE_PCT)%"; \
		python3 scripts/compare_pins.py --full $(BUILD)/$${pair%%:*}/$(PIN_STAGE).def \
			--short $(BUILD)/$${pair##*:}/$(PIN_STAGE).def --order-only --middle-pct $(PIN_MIDDLE_PCT) || status=1; \
	done; exit $$status))

# BENCH FIGURES
# The RTL's figures come from the full outline's sign-off run, and each layout's netlist figures
# from its own.
BENCH_RUNS ?= tone_extractor_eco tone_extractor_short tone_extractor_fast tone_extractor_lp \
	tone_extractor_a0 tone_extractor_a1 tone_extractor_compact

check-bench:
	@$(call run_check,bench,python3 scripts/bench_figures.py \
		$(foreach run,$(BENCH_RUNS),--signoff-dir $(run)=$(BUILD)/signoff/$(run)))

# WIRE AGAINST THE FULL OUTLINE
# The short outline is placed from the full outline's final layout, and its scan-input wire and total
# wire are held to that layout's. The full outline has nothing to be held to, so its CHECKS leave
# the check out and a call of check-wire on it fails.
WIRE_FULL_DEF ?= $(SHORT_START_DEF)

ifneq ($(filter %_short,$(DESIGN)),)
check-wire:
	@$(call run_check,wire,python3 scripts/wire_bound.py --full $(WIRE_FULL_DEF) --short $(CHECK_DEF))
else
check-wire:
	@echo "FAIL $(DESIGN) has no full outline to compare its wire with"; exit 1
endif

# POWER AGAINST RELEASE 1.1
# The low-power layout's standard-cell power, sign-off's power less its macro power, is held to 85%
# of release 1.1's full outline's on the same workload, mode and corner, both read from their
# sign-off runs. The table gives both runs' power by kind and unit.
POWER_BASE := tone_extractor_eco
POWER_CELL_PCT := 85

check-power:
	@$(call run_check,power,python3 scripts/power_classes.py --run $(BUILD)/signoff/$(DESIGN) --netlist $(CHECK_NETLIST) \
		--base $(BUILD)/signoff/$(POWER_BASE) --base-netlist $(BUILD)/$(POWER_BASE)/final.v --max-cell-pct $(POWER_CELL_PCT))

# SPARE CELLS
# The spare cells of A0 and A1 by cell and cluster, and every control register's distance to its
# nearest cluster, held to the specification's 40 um.
SPARE_MAX_UM := 40

check-spares:
	@$(call run_check,spares,python3 scripts/spare_report.py --def $(CHECK_DEF) --max-um $(SPARE_MAX_UM) \
		--csv $(CHECK_DIR)/spare_distances.csv)

# MASK CHANGE LIST
# A1's GDS against A0's, layer by layer: only metal and via layers may differ.
MASK_BASE_GDS ?= $(BUILD)/tone_extractor_a0/final.gds

check-masks:
	@$(call run_check,masks,MASK_BASE=$(MASK_BASE_GDS) MASK_REVISION=$(STAGE_DIR)/final.gds \
		MASK_LAYERS=$(KIT_DIR)/KLayout/asap7.lyp MASK_OUT=$(STAGE_DIR)/masks.txt klayout -zz -r scripts/mask_list.py)

# ALL
# Every check runs even after a miss. The low-power layout and both layouts of release 1.4, which
# keep its targets, and the compact outline add the clock-gate and power checks, A0, A1 and the
# compact outline the spare-cell report, A1 the mask change list, and the compact outline, whose RTL
# has the crossing gaps, the crossing-order testbench.
CHECKS := scan reset reset-run utilization slvt clocks crossings pins bench views $(if $(filter %_short,$(DESIGN)),wire) \
	$(if $(filter %_compact,$(DESIGN)),crossing-order) \
	$(if $(filter %_lp %_a0 %_a1 %_compact,$(DESIGN)),gates power) $(if $(filter %_a0 %_a1 %_compact,$(DESIGN)),spares) \
	$(if $(filter %_a1,$(DESIGN)),masks)

checks:
	@status=0; \
	for check in $(CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

.PHONY: checks $(addprefix check-,$(CHECKS))
