set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set bank_master [$db findMaster fakeram7_256x256]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set stack_minimum [expr {2 * $bank_height + [tcl::mathop::+ {*}$stack_shares]}]

# The core stays square and is never shorter than the macro stack needs. Sizes are whole steps of
# 2.16 um, which rows, sites and the M1, M3 and M4 tracks share.
set grid 2.16
if {$core_side eq ""} {
  set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
} else {
  set side $core_side
}
set side [expr {max($side, $stack_minimum)}]
set core_width [expr {ceil($side / $grid) * $grid}]
set full_height $core_width
# The trim is a share of the full die height, rounded up to whole row pairs so that the rails keep
# their order and the die stays within the height that the chip's floorplan leaves.
set full_die_height [expr {$full_height + 2 * $core_margin}]
set trim [expr {ceil($south_trim * $full_die_height / 0.54 - 1e-9) * 0.54}]
set core_height [expr {$full_height - $trim}]
puts [format "Core sizing: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (full height %.2f)" \
  $cell_area $macro_area $core_width $core_height $full_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

set core_left $core_margin
set core_top [expr {$core_margin + $core_height}]

# TRACKS
# Grids are anchored at the north-west corner, so both outlines share every track above the rows.
foreach {layer x_pitch x_offset y_pitch y_offset} {
  M1 0.036 0.009 0.036 0.009
  M3 0.036 0.009 0.036 0.009
  M4 0.036 0.009 0.048 0.012
  M5 0.048 0.012 0.048 0.012
  M6 0.048 0.012 0.064 0.016
  M7 0.064 0.016 0.064 0.016
  M8 0.080 0.116 0.080 0.116
  M9 0.080 0.116 0.080 0.116
} {
  set y_offset [expr {fmod(fmod($y_offset - $trim, $y_pitch) + $y_pitch, $y_pitch)}]
  make_tracks $layer -x_pitch $x_pitch -x_offset $x_offset -y_pitch $y_pitch -y_offset $y_offset
  dict set track_grid $layer [list $x_pitch $x_offset $y_pitch $y_offset]
}

# M2 follows the cell pins: six tracks inside each row and one on the rail.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.270 -y_offset $y_offset
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO STACK
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  # Bus-like instance names keep the netlist's escapes, so a backslash may stand before each bracket.
  set name [$inst getName]
  if {[regexp {g_buffer\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> buffer bank]} {
    dict set bank_insts $bank $buffer $inst
  } elseif {[regexp {g_map\\?\[(\d+)\\?\]} $name -> set]} {
    dict set map_insts $set $inst
  } else {
    error "macro $name belongs to no symbol buffer or tone map"
  }
}
if {[llength [dict keys $bank_insts]] != 4 || [dict size $map_insts] != 2} {
  error "expected four banks of two buffers and two tone maps"
}

set spare [expr {$full_height - 2 * $bank_height}]
lassign $stack_shares north_share spine_share south_share
set share_sum [expr {$north_share + $spine_share + $south_share}]
set north_band [expr {$spare * $north_share / $share_sum}]
set spine [expr {$spare * $spine_share / $share_sum}]
set north_row [expr {$core_top - $north_band - $bank_height}]
set south_row [expr {$north_row - $spine - $bank_height}]

set west_band [expr {($core_width - 4 * $bank_width - 2 * $channel_width - $pair_gap) / 2}]
set pair_pitch [expr {2 * $bank_width + $channel_width + $pair_gap}]

# A macro pin must sit on an M4 track, whichever way the macro is flipped.
proc place_on_track {inst x y orient} {
  global dbu track_grid
  set master [$inst getMaster]
  set height [expr {double([$master getHeight]) / $dbu}]
  set pin [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  lassign [dict get $track_grid M4] - - pitch offset
  set y [expr {$offset - $pin_y + round(($y + $pin_y - $offset) / $pitch) * $pitch}]
  set x [expr {round($x / 0.108) * 0.108}]   ;# sites and M1 tracks
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Buffer 0 sits west of each channel and buffer 1 east of it, both with their pins in the channel.
# Read outputs lie in the lower half of a bank, so the south row is flipped to face them to the spine.
dict for {bank buffers} $bank_insts {
  set column [expr {$bank % 2}]
  set x [expr {$core_left + $west_band + $column * $pair_pitch}]
  if {$bank < 2} {
    set y $north_row
    set orients {MY R0}
  } else {
    set y $south_row
    set orients {R180 MX}
  }
  place_on_track [dict get $buffers 0] $x $y [lindex $orients 0]
  place_on_track [dict get $buffers 1] [expr {$x + $bank_width + $channel_width}] $y [lindex $orients 1]
}

# Tone maps stand one above the other in the west band, centred on the spine, pins facing east. Where
# they stand beside the spine, the spine's height stays open at the west band.
set map_master [$db findMaster fakeram7_256x32]
set map_width [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set map_x [expr {$core_left + ($west_band - $map_width) / 2}]
set spine_middle [expr {$north_row - $spine / 2}]
if {$maps_beside_spine} {
  set map_gap [expr {$spine / 2 + $macro_halo}]
} else {
  set map_gap $macro_halo
}
place_on_track [dict get $map_insts 0] $map_x [expr {$spine_middle + $map_gap}] MY
place_on_track [dict get $map_insts 1] $map_x [expr {$spine_middle - $map_gap - $map_height}] MY

# ROWS AND TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

if {$spare_plan ne ""} {
  source $root_dir/$spare_plan
  source $flow_dir/spares.tcl
}

# KEPT CELLS
# Cells that a later metal change rewires, such as the ID version field's ties, stay as synthesised.
foreach pattern $kept_cells {
  set kept [get_cells -quiet $pattern]
  if {[llength $kept] == 0} {
    error "no cell matches the kept pattern $pattern"
  }
  set_dont_touch $kept
  puts "Kept: [llength $kept] cells match $pattern"
}

source $flow_dir/pins.tcl

# SCAN FLOPS
scan_swap_flops $block $scan_enable_port

source $flow_dir/pdn.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
