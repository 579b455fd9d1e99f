proc on_track {value layer axis} {
  global track_grid
  lassign [dict get $track_grid $layer] x_pitch x_offset y_pitch y_offset
  if {$axis eq "x"} {
    return [expr {$x_offset + round(($value - $x_offset) / $x_pitch) * $x_pitch}]
  }
  return [expr {$y_offset + round(($value - $y_offset) / $y_pitch) * $y_pitch}]
}

# Pins are spread evenly from start to end along the edge, alternating over the layers given.
proc place_edge_pins {names edge layers start end} {
  global die_width die_height
  set step [expr {($end - $start) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$start + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 [on_track $along $layer y]] }
      east  { set location [list $die_width [on_track $along $layer y]] }
      north { set location [list [on_track $along $layer x] $die_height] }
      south { set location [list [on_track $along $layer x] 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Each pin is moved onto the die edge by half its length, which is expected.
suppress_message PPL 70

# PORTS BY GROUP
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\\?\[(\d+)\\?\]$} $name -> base bit]} {
    dict lappend bus_bits $base $bit
    dict set bus_port $base $bit $name
  }
  lappend port_names $name
}

proc ports_matching {pattern} {
  global port_names
  return [lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
}

# Lane outputs are grouped lane by lane, each lane's tags ahead of its data.
set lanes [llength [dict get $bus_bits lane_valid]]
set lane_ports {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach base {lane_valid lane_first lane_last lane_user lane_tone lane_data} {
    set width [expr {[llength [dict get $bus_bits $base]] / $lanes}]
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend lane_ports [dict get $bus_port $base $bit]
    }
  }
}

# WEST AND EAST
# Both windows are measured from the north edge on the full outline's height, so the short outline keeps them.
lassign $side_window window_top window_bottom
set side_start [expr {$core_top - $window_top * $full_height}]
set side_end [expr {$core_top - $window_bottom * $full_height}]
place_edge_pins [ports_matching fft_*] west {M4 M6} $side_start $side_end
place_edge_pins [concat [ports_matching pilot_*] $lane_ports] east {M4 M6} $side_start $side_end

# NORTH
lassign $north_window window_west window_east
set north_start [expr {$core_left + $window_west * $core_width}]
set north_end [expr {$core_left + $window_east * $core_width}]
set north_ports {}
foreach port [concat [ports_matching sigb_*] [ports_matching apb_p*] [ports_matching irq]] {
  if {$port ni $asynchronous_ports} {
    lappend north_ports $port
  }
}
place_edge_pins $north_ports north {M5 M7} $north_start $north_end

# SOUTH
# The receive clock enters at the middle of the south edge, where its tree starts up the spine.
set middle [expr {$core_left + $core_width / 2}]
place_edge_pins {rx_clk} south {M5} [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins [concat $asynchronous_ports [ports_matching scan_en] [ports_matching test_mode]] south {M5 M7} \
  [expr {$middle - 6}] [expr {$middle + 6}]
set chain_ports [ports_matching scan_in*]
for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
  lassign $scan_window window_west window_east
  if {$scan_window eq {0 1}} {
    set x [expr {$core_left + ($chain + 0.5) * $core_width / [llength $chain_ports]}]
  } else {
    set x [expr {$core_left + ($window_west + ($chain + 0.5) * ($window_east - $window_west) / [llength $chain_ports]) * $core_width}]
  }
  set pair [list [dict get $bus_port scan_in $chain] [dict get $bus_port scan_out $chain]]
  place_edge_pins $pair south {M5 M7} [expr {$x - 1}] [expr {$x + 1}]
}

# Every port must have found an edge above.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
