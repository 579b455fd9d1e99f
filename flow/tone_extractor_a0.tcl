source [file join [file dirname [info script]] tone_extractor.tcl]

# DESIGN
# Release 1.3's function with the ID version field on tie cells, laid out in the low-power layout's
# floorplan with spare cells for later metal changes.
set sdc_files {constraints/func.sdc constraints/sram_checks.sdc}
set shift_sdc_files {constraints/shift.sdc constraints/sram_checks.sdc}

# SPARE CELLS
# One cell of each gate function that the control units use, a flip-flop and two inverters per
# cluster. The clusters stand where the low-power layout placed the control registers, datapath
# registers counting a fifth as much (flow/tone_extractor_a0_spares.tcl, from scripts/spare_plan.py).
set spare_plan flow/tone_extractor_a0_spares.tcl
set spare_masters {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L
  NAND3x1_ASAP7_75t_L NOR3x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L
}

set kept_cells {u_apb.u_version.*}

# CLOCK TREE
set macro_clock_aim writers
set macro_clock_corner FF
set macro_clock_gap 15
set macro_clock_parent_feeds 1

# ROUTING
set sram_hold_derate 1.26      ;# SRAM hold repaired 8 ps above the constraints' 55 ps

# ECO
# Markers of sign-off DRC on this layout, not the low-power layout's. Run signoff-a0-1 found one
# marker of rule V0.M1.AUX.3 on the first routed layout. With only the marker's nets routed again, one
# of them was left open at an M1 pin whether the cell moved by -1, 0, 1 or 2 sites (runs a0-eco-1 to
# a0-eco-4), so every net is routed again after the move. No slew repair on the extracted wires.
set eco_drc_points {256.47 122.98}
set eco_route_every_net 1
set eco_slew_margin ""
