foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)

# The SDC counts port budgets from the built tree.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which leaves every gated
# register of shift mode without a clock. The case on scan_en is therefore taken off after the SDC:
# the gate's clock arc does not depend on SE, so the latencies stay those of the mode.
if {$::env(CLOCK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ANNOTATION
# A driver whose net has no load is never routed, so it has no parasitics and is only counted. An
# input port is such a driver where nothing reads it, and an extraction from the DEF writes no net
# for it.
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
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set net [get_nets -quiet $name]
    set loaded [expr {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                                    || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0)}]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set loaded [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                      || [llength [get_ports -quiet -of_objects $net]] > 0}]
  }
  if {!$loaded} {
    incr unloaded
  } else {
    incr unannotated
    puts "UNANNOTATED_DRIVER $name"
  }
}
puts "UNANNOTATED $unannotated"
puts "UNLOADED $unloaded"

# LATENCY AT THE REGISTERS
# Each register's latency is taken midway between its early and late arrival, which removes the derates.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set unclocked 0
  foreach kind {register macro} {
    set latencies($kind) {}
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      incr unclocked
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeram* $cell] ? "macro" : "register"}]
    lappend latencies($kind) [expr {($early + $late) / 2.0}]
  }
  puts "UNCLOCKED $name $unclocked"
  foreach kind {register macro} {
    set values $latencies($kind)
    if {[llength $values] == 0} {
      puts "LATENCY $name $kind 0"
      continue
    }
    set sum [tcl::mathop::+ {*}$values]
    puts [format "LATENCY %s %s %d %.2f %.2f %.2f" $name $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
  }
}

# SLEW IN THE TREE
# The tree is followed from each clock port through buffers, inverters and clock gates down to the
# clock pins, and every pin on the way is measured.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [lindex [get_property $clock sources] 0]
  set pins [list $port]
  set nets [get_nets [get_full_name $port]]
  set sinks {}
  set buffers 0
  set stray {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lappend pins $pin
        if {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
          lappend stray [get_full_name $pin]
          continue
        }
        incr buffers
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend pins $output
          lappend next [get_nets -of_objects $output]
        }
      }
    }
    set nets $next
  }
  foreach {group members} [list tree $pins sinks $sinks] {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $members {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
        incr over
      }
    }
    puts [format "SLEW %s %s %d %d %.2f %s" $name $group [llength $members] $over $worst $worst_pin]
  }
  puts "TREE $name $buffers"
  foreach pin $stray {
    puts "STRAY $name $pin"
  }
}
puts "CLOCK TREE DONE"
