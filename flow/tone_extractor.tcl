# DESIGN
set top_module tone_extractor
set sdc_files {constraints/func.sdc}
set shift_sdc_files {constraints/shift.sdc}
set vt_flavors {L SL}
set macro_masters {fakeram7_256x256 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# FLOORPLAN
set core_utilization 0.42
set core_side ""               ;# um, "" to size the core from the utilization
set south_trim 0.0             ;# share of the full core height given up in the south
set core_margin 2.16
set stack_shares {26 46 35}    ;# north band, spine and south band, in um at the least
set channel_width 20.0
set pair_gap 20.0
set macro_halo 2.16
set maps_beside_spine 0        ;# 1 keeps the tone maps out of the spine's height
set tap_distance 25
set bump_origin ""             ;# x y of one VDD bump site in um, "" for the grid centred on the die

# SPARE CELLS
set spare_plan ""              ;# file that sets spare_clusters, x y centres in um
set spare_prefix spare_
set spare_masters {}
set kept_cells {}               ;# patterns of cells kept for a later metal change

# PINS
set side_window {0.075 0.888}  ;# below the north edge, as shares of the full core height
set north_window {0.10 0.50}   ;# from the west edge, as shares of the core width
set scan_window {0 1}          ;# south scan pins, as shares of the core width
set asynchronous_ports {rx_rst_n apb_presetn}

# SCAN
set scan_chain_count 16
set scan_enable_port scan_en

# REPAIR
# Repair only sizes and buffers, so both outlines keep the frozen netlist's logic and the short
# outline differs from the full one only where the specification allows.
set keep_logic 1

# PLACEMENT
set place_density 0.60
set place_routability ""      ;# demand over adjusted tracks that the placer's swelling aims at, "" for none
set place_from_start_def 0     ;# from another layout's final DEF and scan chains, which make names
set flop_output_split_length 0 ;# um of half perimeter, 0 for no split
set place_setup_margin 0       ;# ps

# CLOCK TREE
set macro_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set macro_clock_slew 48        ;# ps at SS, four fifths of the 60 ps limit at TT
set macro_clock_aim registers  ;# SRAM clock aimed at the mean of all registers, or of its writers (writers)
set macro_clock_corner SS
set macro_clock_gap 25         ;# ps from the aim, beyond which one more repeater is tried
set macro_clock_parent_feeds 0 ;# nets one level above the nearest feeds tried without a repeater too

# ROUTING
set signal_layers M2-M7        ;# M1 only for pin access
set clock_layers M4-M7
set sram_hold_derate ""        ;# SRAM hold checks in the route stage's repairs, "" for the constraints'

# ECO
# Markers of sign-off DRC on the routed layout, in um, as x y pairs. The router does not know every
# rule of the kit's deck, so the cells beneath move and their nets are routed again. The list
# belongs to one routed layout and is emptied when the layout before it changes.
# Run signoff-6 found one marker of rule V0.M1.AUX.3 on final-10. Moved by 2 to 4 sites either way,
# or 1 site west, the cells left opens at their M1 pins; 1 site east routes clean.
set eco_drc_points {238.44 133.79}
set eco_shift_sites 1
set eco_route_every_net 0      ;# 0 routes only the nets at the markers again
set eco_slew_margin ""         ;# % below the slew limit for a repair on the extracted wires, "" for none
set eco_clock_cells {}          ;# instance and master pairs of clock-tree cells sized on the routed wires
set eco_hold_margin_ps ""      ;# hold margin of a repair on the extracted wires, "" for none
set eco_spare_clusters {}       ;# x y centres in um of spare clusters added on the routed layout
set eco_clear_um 1.0            ;# um around a cell that an ECO adds or sizes, in which every net is routed again

# CHECKS
# Utilization is held to the target within the tolerance, or to the maximum alone where one is set.
set utilization_target_pct 42  ;# % of the core, as planned
set utilization_tolerance_pct 3
set utilization_max_pct ""     ;# "" for none
