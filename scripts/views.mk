# HAND-OFF VIEWS
# One session writes the abstract, the LVS netlist and the parasitics, then each timing view gets a
# session with only its corner loaded and each mode's constraints one with every corner.
VIEW_DIR = $(STAGE_DIR)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SIGNOFF_DIR ?= $(BUILD)/signoff/$(DESIGN)
VIEW_SOURCES = $(STAGE_DIR)/final.def $(STAGE_DIR)/final.odb $(STAGE_DIR)/final.gds $(STAGE_DIR)/final.v
export VIEW_CORNERS

view_session = $(PNR) $(2) > $(VIEW_DIR)/$(1).log 2>&1 || { tail -20 $(VIEW_DIR)/$(1).log; exit 1; }

# The parasitics are extracted by the open OpenROAD from the final DEF, as sign-off extracts them.
EXTRACT = openroad -no_init -no_splash -threads 4 -exit

VIEW_CHECK = python3 scripts/check_views.py --design $(DESIGN) --stage-dir $(STAGE_DIR) --view-dir $(VIEW_DIR) \
	--pnr "$(PNR)" --corners $(VIEW_CORNERS) --modes $(VIEW_MODES)

views: $(STAGE_DIR)/final.gds
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	sha256sum $(VIEW_SOURCES) > $(VIEW_DIR)/sources.sha256
	$(call view_session,layout,flow/views_layout.tcl)
	$(EXTRACT) flow/views_extract.tcl > $(VIEW_DIR)/extract.log 2>&1 || { tail -20 $(VIEW_DIR)/extract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(call view_session,timing_$$corner,flow/views.tcl); \
	done
	for mode in $(VIEW_MODES); do \
		VIEW_MODE=$$mode $(call view_session,sdc_$$mode,flow/views_sdc.tcl); \
	done
	cp $(STAGE_DIR)/final.gds $(VIEW_DIR)/$(DESIGN).gds
	cp $(STAGE_DIR)/final.v $(VIEW_DIR)/$(DESIGN).v
	python3 scripts/pin_order.py $(STAGE_DIR)/final.def $(VIEW_DIR)/$(DESIGN).pins
	printf '%s\n' "$$VIEW_NOTES" > $(VIEW_DIR)/NOTES.txt
	$(VIEW_CHECK) --no-signoff

# CHECK
# The views against the final layout, and against the sign-off run of the same layout. make views
# runs it without sign-off, since sign-off follows the views.
check-views:
	$(VIEW_CHECK) --signoff-dir $(VIEW_SIGNOFF_DIR)

.PHONY: views check-views

# NOTES
define VIEW_NOTES
Hand-off views of $(DESIGN)

Every view names the cell after the netlist's module, tone_extractor. Timing views and parasitics exist for the corners $(VIEW_CORNERS), constraints for the modes $(VIEW_MODES).

Layout
$(DESIGN).gds holds the routed layout with the kit's cells merged in. The SRAMs fakeram7_256x256 and fakeram7_256x32 are black boxes in it, empty cells at their places, because the kit ships no layout for them. Their layout must be merged in before DRC and LVS of the chip.

Netlists
$(DESIGN).v is the final netlist with scan and clock tree, without fill, tap and decap cells.
$(DESIGN)_lvs.v adds the VDD and VSS connections of every cell and SRAM, for LVS of the chip. Only the filler cells (FILLER and FILLERxp5) are left out, because they hold no device and only carry the rails on. Tap cells (well and substrate ties) and decap cells (transistors on the supplies) stay, because the layout holds their devices.

Parasitics
$(DESIGN)_<corner>.spef come from one extraction of the final DEF by the open OpenROAD, as sign-off extracts the layout; the layout tool's own extraction read 8% more wire capacitance. The kit's extraction rules (rcx_patterns.rules) hold a single RC model, so the files of all corners carry the same values and only the cells' Liberty differs between corners. No RC variation between corners is modelled. check.txt shows how far the port slacks of the views and of sign-off differ.

Constraints
$(DESIGN)_<mode>.sdc hold each mode's constraints, read on the final layout with the clock tree built and written flat. They source nothing. The port budgets count from the mean clock arrival at the block's registers, so each delay names the register clock pin nearest that mean over all corners as its -reference_pin. set_driving_cell names no library, so the buffer of any corner serves.

Timing views
$(DESIGN)_<corner>.lib are each written in a session with only that corner and its SPEF loaded, in functional mode. They leave out the driving cells of the inputs and the clock uncertainty, which the top level sets for itself. The setup and hold constraints include the block's derates (5% early and late, 10% on the SRAMs). The clock-to-output arcs are nominal, so the top level's set_timing_derate applies to them as to any cell.
The SRAMs have a typical view only, which every corner reads under a 10% derate, so every arc whose path passes an SRAM, and the SRAM part of the power behind the drop figures, is an estimate.

Abstract
$(DESIGN).lef has every signal pin, the VDD and VSS pins on the M8 and M9 mesh, and obstructions over the whole die on every layer the block uses, M8 and M9 included.

Pin order
$(DESIGN).pins lists the pins by edge, with their layer and offset.

Check
check.txt is the report of scripts/check_views.py on these files, and sources.sha256 names the final layout they were written from.
endef
export VIEW_NOTES
