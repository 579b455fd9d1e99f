source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
# Release 1.6's RTL (rtl/) in the compact outline, with the low-power layout's clock gates.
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

# SPARE CELLS
# A0's cells per cluster, at centres from the registers of the compact outline's own trial
# placement (flow/tone_extractor_compact_spares.tcl, from scripts/spare_plan.py with --clusters 24
# --cover-um 25), so that no lone control register is left far from a cluster.
set spare_plan flow/tone_extractor_compact_spares.tcl
set spare_masters {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  NAND3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L
}
set kept_cells {u_apb.u_version.*}

# PINS
# The middle 85% of each edge of the 244.08 um die, as shares of the core.
set side_window {0.068 0.932}
set scan_window {0.068 0.932}

# CLOCK TREE
set macro_clock_aim writers
set macro_clock_corner FF
set macro_clock_gap 15
set macro_clock_parent_feeds 1

# ROUTING
set sram_hold_derate 1.26

# ECO
# Release 1.6's route leaves no violation, so no cell moves; release 1.5's points are kept in
# eco/release_1_5_compact_drc_points.tcl. Sign-off found one port path 0.3 fs short of hold at FF
# where the flow read +2.1 ps (run signoff-compact-16c), so hold is repaired to 5 ps on the routed
# wires.
set eco_drc_points {}
set eco_route_every_net 1
set eco_hold_margin_ps 5
# Release 1.6's placement left 15 control registers of the pilot path 34 to 44.5 um from the nearest
# floorplan cluster, against the specification's 40 um (spare report of compact-16d). One more
# cluster, at their mean, is added on the routed layout, where it moves no cell: a plan with four
# more floorplan clusters closed the distance but placed the design anew (compact-16e).
set eco_spare_clusters {{208.54 215.71}}

# CHECKS
# Cells and macros over the core: the low-power layout's 9,680 um2 of cells after layout, spares and
# 23,046 um2 of macros in the 239.76 um core.
set utilization_target_pct 57
set utilization_tolerance_pct 3
