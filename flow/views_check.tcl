set flow_dir [file normalize [file dirname [info script]]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set check $::env(VIEW_CHECK)
set view_dir $build_dir/views
source $flow_dir/$design.tcl
source $flow_dir/views_libraries.tcl
set out [open $::env(VIEW_CHECK_OUT) w]

proc emit {args} {
  puts $::out [join $args \t]
}

read_view_libraries $corner

# CONSTRAINTS READ BACK
# A fresh session on the final netlist, with no layout, as the integrator has it.
if {$check eq "readback"} {
  read_verilog $view_dir/$design.v
  link_design $top_module
  puts "VIEW_CHECK read_sdc begin"
  read_sdc $::env(VIEW_CHECK_SDC)
  puts "VIEW_CHECK read_sdc end"
  emit clocks [llength [all_clocks]]
  emit worst_setup [worst_slack -max]
  emit done
  close $out
  exit
}

read_db $build_dir/final.odb
set spef $view_dir/${design}_$corner.spef
if {[info exists ::env(VIEW_CHECK_SPEF)]} {
  set spef $::env(VIEW_CHECK_SPEF)
}
read_spef $spef

# CONSTRAINTS
# The port check times the layout as the views were written, without driving cells and clock
# uncertainty. The sign-off check reads the constraints that sign-off wrote out, which are in ns.
# Loads set after the SPEF count only once it is read again.
set ::clock_tree_built 1
if {$check eq "ports"} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
  read_sdc $::env(VIEW_CHECK_SDC)
  set_clock_uncertainty 0 [all_clocks]
} else {
  set_cmd_units -time ns -capacitance fF
  read_sdc $::env(VIEW_CHECK_SDC)
  set_cmd_units -time ps -capacitance fF
}
set_propagated_clock [all_clocks]
read_spef $spef

proc worst_end {args} {
  lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

# Arrival at the path's first point, which is the port of an input path, and the slack.
proc start_and_slack {end} {
  if {$end eq ""} {
    return {- -}
  }
  list [get_property [lindex [get_property $end points] 0] arrival] [get_property $end slack]
}

proc arrival {end} {
  if {$end eq ""} {
    return -
  }
  get_property $end arrival
}

# ANNOTATION
# A driver without parasitics counts only where its net has a load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $name]]
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  emit unannotated $name $loads
}

# PORTS AS THE VIEWS HAVE THEM
# Each port's worst path, with its launch and capture clocks, so that crossings can be told apart.
proc clock_name {end property} {
  set clock [get_property $end $property]
  expr {$clock eq "" ? "-" : [get_name $clock]}
}

if {$check eq "ports"} {
  foreach port [get_ports -filter "direction == input" $::env(VIEW_CHECK_INPUTS)] {
    set late [worst_end -from $port -path_delay max]
    set early [worst_end -from $port -path_delay min]
    if {$late eq "" && $early eq ""} {
      continue
    }
    set end [expr {$late ne "" ? $late : $early}]
    set capture [get_property $end endpoint_clock]
    emit input [get_full_name $port] [clock_name $end endpoint_clock] [clock_name $end startpoint_clock] \
      [expr {$capture eq "" ? "-" : [get_property $capture period]}] {*}[start_and_slack $late] {*}[start_and_slack $early]
  }

  # Clock to output, with the SDC's derates and then without them.
  set outputs [get_ports -filter "direction == output" $::env(VIEW_CHECK_OUTPUTS)]
  set figures {}
  foreach port $outputs {
    set late [worst_end -to $port -path_delay max]
    set early [worst_end -to $port -path_delay min]
    if {$late ne "" || $early ne ""} {
      set end [expr {$late ne "" ? $late : $early}]
      dict set figures [get_full_name $port] [list [clock_name $end startpoint_clock] [arrival $late] [arrival $early]]
    }
  }
  unset_timing_derate
  dict for {name derated} $figures {
    set late [worst_end -to [get_ports $name] -path_delay max]
    set early [worst_end -to [get_ports $name] -path_delay min]
    emit output $name {*}$derated [arrival $late] [arrival $early]
  }
}

# PORTS AS SIGN-OFF HAS THEM
# Each input is timed to the endpoint that sign-off names for it, and each output gives its arrival
# and the arrival at the reference pins of the budgets.
if {$check eq "signoff"} {
  set channel [open $::env(VIEW_CHECK_PORTS)]
  foreach line [split [read $channel] \n] {
    lassign $line kind name endpoint
    switch $kind {
      input {
        set end [worst_end -from [get_ports $name] -to [get_pins $endpoint] -path_delay max]
        emit input $name $endpoint {*}[start_and_slack $end]
      }
      output {
        emit output $name [arrival [worst_end -to [get_ports $name] -path_delay max]]
      }
      reference {
        emit reference $name [get_property [get_pins $name] arrival_max_rise]
      }
    }
  }
  close $channel
}

emit done
close $out
