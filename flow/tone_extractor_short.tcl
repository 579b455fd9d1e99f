source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
# The SRAM checks take the same 10% derate as the SRAM delays, since both come from the typical view.
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# FLOORPLAN
set south_trim 0.04

# PLACEMENT
# Placed from the full outline's final DEF and chains, which make names, so the shared chain order
# stays local. The setup repair then aims near the 167 ps that the full outline's placement left
# with ideal clocks, since without an aim it stopped at 89 ps and left 66.7 ps at SS after routing.
set place_from_start_def 1
set flop_output_split_length 40.0  ;# 96% of the full outline's scan-input nets are shorter
set place_setup_margin 160

# CLOCK TREE
# The SRAMs hang at their writers' arrival at FF, where the derated SRAM hold of 55 ps is checked.
# Aimed at the mean of all registers at SS, the banks were 22 to 25 ps behind their writers at FF,
# and the leaf feeds alone, without the nets one level above them, left most banks 20 ps late.
set macro_clock_aim writers
set macro_clock_corner FF
set macro_clock_gap 15
set macro_clock_parent_feeds 1

# ROUTING
# The router's extraction read about 3 ps more hold slack at an SRAM input than sign-off's, so the
# route stage repairs SRAM hold 8 ps above the constraints' (63 ps for 50), which leaves about 5 ps
# at sign-off, as in the full outline's ECO.
set sram_hold_derate 1.26

# ECO
# The markers of the earlier short layout went with its placement, which now starts from the full
# outline's. Run so-short-1 found one marker of rule V0.M1.AUX.3 on this layout.
set eco_drc_points {160.84 131.89}
set eco_shift_sites 1

# Routing only the marker's nets again left opens at their M1 pins whatever the shift (runs
# so-short-eco-1 to -8), so every signal net is routed afresh, which takes about a minute. The new
# routes then gave the APB reset synchroniser's test-mode inverter 334 ps of slew at SS against
# sign-off's 320 (run rel11-1), on a net that timing holds constant, so the extracted wires are
# repaired for slew once more with the test pins free.
set eco_route_every_net 1
set eco_slew_margin 20

# CHECKS
set utilization_max_pct 48     ;# the trim takes core area, not cells
