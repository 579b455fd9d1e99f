# CLOCK-GATE SHARE
# The power workload runs on the RTL and on the netlist with a counting model of the clock gate in
# place of the behavioural one. Each gate's share of passed edges is held to the specification's
# bounds, and on the netlist each SRAM clock must come from its own wrapper's gate. The check fails
# if either run fails.
GATES_RUN := +test=workload +seed=1 +period_ns=0.8928
GATES_RTL_LIST ?= $(RESET_RTL_LIST)
GATES_MODEL := tb/clock_gate_count.sv
GATES_BENCH = $(CHECK_BENCH)
GATES_RTL_FILES = $(CHECK_DIR)/gates_rtl.f
GATES_NETLIST_FILES = $(CHECK_DIR)/gates_netlist.f
GATES_CELL_MODELS = $(CHECK_DIR)/gates_cell_models.v
gates_counts = $(abspath $(CHECK_DIR))/gates_$(1).counts
gates_run = rm -f $(call gates_counts,$(2)) && bash tools/sim_bench.sh $(1) tone_extractor_tb \
	$(CHECK_DIR)/gates_$(2).log $(GATES_RUN) +gate_counts=$(call gates_counts,$(2))

# The cell models' clock gate is left out, so that the counting model takes its place.
$(GATES_CELL_MODELS): $(CELL_MODELS)
	sed '/^module ICGx1_ASAP7_75t_L\b/,/^endmodule/d' $< > $@

check-gates: $(GATES_CELL_MODELS) $(SIM_TIE_MODELS) $(CHECK_SRC_COPY)
	@$(call run_check,gates,printf '%s\n' "-f $(GATES_RTL_LIST)" "-f rtl/models.f" $(SIM_TIE_MODELS) $(GATES_MODEL) $(GATES_BENCH) \
		> $(GATES_RTL_FILES) \
		&& printf '%s\n' $(GATES_CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) $(GATES_MODEL) $(GATES_BENCH) \
		> $(GATES_NETLIST_FILES) \
		&& status=0 \
		&& { echo "== RTL $(GATES_RTL_LIST): $(GATES_RUN)"; $(call gates_run,$(GATES_RTL_FILES),rtl) || status=1; \
		echo "== $(CHECK_STAGE) netlist $(CHECK_NETLIST): $(GATES_RUN)"; \
		$(call gates_run,$(GATES_NETLIST_FILES),netlist) || status=1; \
		python3 scripts/gate_share.py --run $(CHECK_DIR)/gates_rtl.log $(call gates_counts,rtl) \
			--run $(CHECK_DIR)/gates_netlist.log $(call gates_counts,netlist) || status=1; \
		python3 scripts/gate_share.py --netlist $(CHECK_NETLIST) || status=1; \
		[ $$status -eq 0 ]; })

.PHONY: check-gates
