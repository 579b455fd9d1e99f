foreach library $::env(CROSSING_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CROSSING_NETLIST)
link_design $::env(CROSSING_TOP)
read_spef $::env(CROSSING_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(CROSSING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver whose net has no load is never routed, so it has no parasitics and is only counted. The
# spare cells' outputs have no net at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no parasitic annotation report"
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    puts "UNANNOTATED_DRIVER $name"
    continue
  }
  set net [$pin net]
  if {$net eq "NULL" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr unloaded
  } else {
    incr unannotated
    puts "UNANNOTATED_DRIVER $name"
  }
}
puts "UNANNOTATED $unannotated"
puts "UNLOADED $unloaded"

# REGISTERS
# The netlist is flat, so registers are found by their RTL name and the mapping suffix after it.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc registers_named {pattern} {
  set found {}
  foreach name [lsort -dictionary [dict keys $::registers]] {
    if {[regexp "^(?:$pattern)(?:\\\$\\S+)?\$" $name]} {
      lappend found [dict get $::registers $name]
    }
  }
  return $found
}

proc one_register {role pattern} {
  set found [registers_named $pattern]
  puts "REGISTERS $role [llength $found]"
  if {[llength $found] != 1} {
    error "$role: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

set alive [one_register alive {u_decoder\.rx_alive}]
set alive_meta [one_register alive_meta {u_apb\.u_alive_sync\.meta}]
foreach cause {nomap frame alloc} {
  set toggle($cause) [one_register tgl_$cause "u_decoder\\.tgl_$cause"]
  set toggle_meta($cause) [one_register ${cause}_meta "u_apb\\.u_${cause}_sync\\.meta"]
}
set request [one_register commit_req {u_apb\.commit_req}]
set request_meta [one_register request_meta {u_decoder\.u_commit\.u_request\.meta}]
set tables [registers_named {u_apb\.tbl_(?:user|gain|count)\[\d+\]|u_apb\.commit_build}]
set copies [registers_named {u_decoder\.u_commit\.copy_(?:user|gain|count)\[\d+\]|u_decoder\.u_commit\.copy_build}]
puts "REGISTERS tables [llength $tables]"
puts "REGISTERS copies [llength $copies]"

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_name $pin] eq $name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $name"
}

proc clock_pin {cell} {
  set pins [get_pins -of_objects $cell -filter "is_register_clock"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] clock pins"
  }
  return [lindex $pins 0]
}

# Every flip-flop of the kit has a single output, QN or Q. A change of the stored value is selected
# at that pin, so the edge at the far D pin follows from the cells on the way.
proc output_edge {cell value_edge} {
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "[get_full_name $cell] has [llength $pins] outputs"
  }
  set pin [lindex $pins 0]
  switch [get_name [$pin liberty_port]] {
    QN { set edge [expr {$value_edge eq "rise" ? "fall" : "rise"}] }
    Q { set edge $value_edge }
    default { error "[get_full_name $pin]: no Q or QN output" }
  }
  return [list $edge $pin]
}

# The first path found has the worst slack against a fixed clock edge, which for one start and end
# is the latest arrival plus setup, or the earliest arrival less hold, over the Liberty's conditional
# check arcs.
proc print_path {crossing side path launch_clock capture_clock} {
  set start [get_property $path startpoint]
  set start_cell [get_cells -of_objects $start]
  set end [get_property $path endpoint]
  set end_cell [get_cells -of_objects $end]
  set clock [get_name [get_property $path startpoint_clock]]
  if {$clock ne $launch_clock} {
    error "$crossing $side: [get_full_name $start] launched by $clock, not $launch_clock"
  }
  set clock [get_name [get_property $path endpoint_clock]]
  if {$clock ne $capture_clock} {
    error "$crossing $side: [get_full_name $end] captured by $clock, not $capture_clock"
  }
  if {![$path is_check] && ![$path is_path_delay]} {
    error "$crossing $side: the path to [get_full_name $end] is not checked"
  }
  set launch [clock_arrival $start_cell [expr {$side eq "early" ? "max" : "min"}]]
  set capture [clock_arrival $end_cell [expr {$side eq "early" ? "min" : "max"}]]
  set data [expr {[get_property [lindex [get_property $path points] end] arrival] - $launch}]
  set transition [expr {[$path end_transition] eq "^" ? "rise" : "fall"}]
  puts [format "PATH %s %s %s %s %s %.3f %.3f %.3f %.3f" $crossing $side [get_full_name $start_cell] \
    [get_full_name $end_cell] $transition $launch $data $capture [expr {[$path margin] * 1e12}]]
}

proc crossing_path {crossing side from value_edge to launch_clock capture_clock} {
  lassign [output_edge $from $value_edge] edge output
  set delay [expr {$side eq "early" ? "max" : "min"}]
  set paths [find_timing_paths -from $from -${edge}_through $output -to [pin_of $to D] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "MISSING $crossing $side [get_full_name $from] [get_full_name $to]"
    return
  }
  print_path $crossing $side [lindex $paths 0] $launch_clock $capture_clock
}

# HOLD BETWEEN THE CLOCKS
# The constraints cut hold between the two clocks, so the late crossing's hold time is only found
# once the cut is lifted. This changes no arrival, and the paths are read for their hold arcs only.
unset_path_exceptions -hold -from [get_clocks rx_clk] -to [get_clocks apb_pclk]
unset_path_exceptions -hold -from [get_clocks apb_pclk] -to [get_clocks rx_clk]

# CLOCK ARRIVALS
# Reading a pin's arrival can update the timing, which frees the paths found so far, so every clock
# pin is read before the first path search.
set clock_arrivals [dict create]
set clocked [list $alive $alive_meta $request $request_meta {*}$tables {*}$copies]
foreach cause {nomap frame alloc} {
  lappend clocked $toggle($cause) $toggle_meta($cause)
}
foreach cell $clocked {
  set pin [clock_pin $cell]
  foreach side {min max} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value] || abs($value) > 1e9} {
      error "[get_full_name $pin] has no $side clock arrival"
    }
    dict set clock_arrivals [get_full_name $cell] $side $value
  }
}

proc clock_arrival {cell side} {
  return [dict get $::clock_arrivals [get_full_name $cell] $side]
}

# RESET ENTRY AND EXIT
# rx_alive falls and the toggles clear at entry. At exit rx_alive rises and a toggle's first change
# after the reset is from 0 to 1.
foreach {crossing value_edge} {entry fall exit rise} {
  crossing_path $crossing early $alive $value_edge $alive_meta rx_clk apb_pclk
  foreach cause {nomap frame alloc} {
    crossing_path $crossing late $toggle($cause) $value_edge $toggle_meta($cause) rx_clk apb_pclk
  }
}

# COMMIT WINDOW
# An APB reset takes commit_req and every table bit that was set to 0. The copy registers also load
# their own outputs and rx-domain values, so only paths from the APB table registers are read.
crossing_path commit early $request fall $request_meta apb_pclk rx_clk

array set table_outputs {}
foreach table $tables {
  lassign [output_edge $table fall] edge output
  lappend table_outputs($edge) $output
}
set copy_pins [lmap copy $copies { pin_of $copy D }]
foreach edge [array names table_outputs] {
  set paths [find_timing_paths -from $tables -${edge}_through $table_outputs($edge) -to $copy_pins \
    -path_delay min -group_path_count [expr {2 * [llength $copies]}] -endpoint_path_count 1]
  foreach path $paths {
    print_path commit late $path apb_pclk rx_clk
  }
}

puts "CROSSING MARGIN DONE"
