source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
# Release 1.4's RTL (rtl/) in the compact outline, with the low-power layout's clock gates.
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# FLOORPLAN
# Sizes come from the counts in the specification's section on the compact outline. The south band
# keeps only the south pins' cells, since no write bus runs there in the released layouts.
set core_side 239.76
set stack_shares {16.2 49.08 6.48}  ;# north band, spine and south band in um, the whole spare height
set channel_width 14.04
set pair_gap 6.48
set bump_origin {9.54 9.54}         ;# 5 x 5 sites of each rail at least 8 um inside the die

# PINS
# The middle 85% of each edge of the 244.08 um die, as shares of the core.
set side_window {0.068 0.932}
set scan_window {0.068 0.932}

# PLACEMENT
# At the full outline's 0.60 the placer packed the spine to its target and left the edge bands empty,
# and the global route overflowed where the write buses leave the steering (trial F1).
set place_density 0.45

# CLOCK TREE
set macro_clock_aim writers
set macro_clock_corner FF
set macro_clock_gap 15
set macro_clock_parent_feeds 1

# ROUTING
set sram_hold_derate 1.26

# ECO
set eco_drc_points {}
