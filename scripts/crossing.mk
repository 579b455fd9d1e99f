# CROSSING ORDER MARGINS
# The gaps are the rx_clk cycles that the RTL puts between the two crossings of each pair. Release
# 1.6, in the compact outline, holds the toggles four cycles and reads the confirm's request sample
# three cycles after the copy; the RTL of releases 1.0 to 1.4 gives one, two and one.
CROSSING_PERIOD_PS = $(or $(RX_CLK_PERIOD_PS),892.8)
CROSSING_MENDED = $(filter tone_extractor_compact,$(DESIGN))
CROSSING_GAP_ENTRY ?= $(if $(CROSSING_MENDED),4,1)
CROSSING_GAP_EXIT ?= $(if $(CROSSING_MENDED),4,2)
CROSSING_GAP_COMMIT ?= $(if $(CROSSING_MENDED),3,1)
CROSSING_MIN_MARGIN_PS ?= 0

check-crossings:
	@$(call run_check,crossings,python3 scripts/crossing_margin.py --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) \
		--liberty-dir $(KIT_DIR)/lib/NLDM --sdc constraints/func.sdc --layout $(DESIGN) --corners SS TT FF \
		--period-ps $(CROSSING_PERIOD_PS) --gap-entry $(CROSSING_GAP_ENTRY) --gap-exit $(CROSSING_GAP_EXIT) \
		--gap-commit $(CROSSING_GAP_COMMIT) --min-margin-ps $(CROSSING_MIN_MARGIN_PS) --jobs $(CHECK_JOBS) \
		--work $(CHECK_DIR)/crossing_margin)

.PHONY: check-crossings
