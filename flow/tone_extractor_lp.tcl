source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
# Release 1.3's RTL in the full outline, with release 1.1's derated SRAM checks.
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# CLOCK TREE
# Each SRAM clock now runs through its own gate, which is hung on the register tree with its leaf
# buffer behind it. The SRAM pins are aimed at their writers' arrival at FF, as in the short outline
# and the speed grade, where that kept hold at the SRAM inputs.
set macro_clock_aim writers
set macro_clock_corner FF
set macro_clock_gap 15
set macro_clock_parent_feeds 1

# ROUTING
set sram_hold_derate 1.26      ;# SRAM hold repaired 8 ps above the constraints' 55 ps

# ECO
# Markers of sign-off DRC on this layout; the full outline's belong to its own placement. Run lp-1
# found one marker of rule V0.M1.AUX.3 on the first routed layout.
set eco_drc_points {116.99 127.84}
set eco_slew_margin 20
# The parasitics that sign-off extracts take clkbuf_2_1__f_apb_pclk's net, a BUFx12 with 155 um of
# wire to three leaf buffers, to 62.7 ps at the SS leaf inputs against the 60 ps clock-path limit. A
# BUFx16f takes them to 57.1 ps on the same wires, 8.7 ps earlier.
set eco_clock_cells {clkbuf_2_1__f_apb_pclk BUFx16f_ASAP7_75t_L}
