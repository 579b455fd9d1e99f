set previous_stage place
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set failures {}

# CONSTRAINTS
# The SDC is read once more with every object query watched, so that a name that matches nothing is caught.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command watched_$command
  proc $command {args} [format {
    set found [watched_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched [list %1$s {*}$args]
    }
    return $found
  } $command]
}
foreach sdc $sdc_files {
  read_sdc $root_dir/$sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename watched_$command $command
}
foreach query $unmatched {
  lappend failures "SDC query matches nothing: $query"
}

check_setup -verbose -no_clock -loops -generated_clocks > $build_dir/reports/check_setup.rpt
set report [open $build_dir/reports/check_setup.rpt]
set findings [string trim [read $report]]
close $report

# Spare flip-flops have their clock tied, so their pins are left out; a count line stands only for
# the names listed under it.
set findings [join [lmap line [split $findings \n] {
  if {[string match "$spare_prefix*" [string trim $line]] || [regexp {^Warning: There (is|are) \d+ } $line]} {
    continue
  }
  set line
}] \n]
if {[string trim $findings] ne ""} {
  lappend failures "check_setup reports:\n$findings"
}

# check_setup counts a data pin that no clocked arrival reaches as unconstrained, even where a
# set_max_delay from an asynchronous input times it (the first stage of each reset synchroniser).
# Such a pin passes once a path under that bound is found to end there, as sign-off judges it.
proc bounded_from_input {name} {
  global asynchronous_ports
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  foreach end [find_timing_paths -to $pin -path_delay max] {
    if {[$end is_path_delay] && ![$end is_unconstrained]
        && [get_full_name [$end startpoint]] in $asynchronous_ports} {
      return 1
    }
  }
  return 0
}

check_setup -verbose -unconstrained_endpoints > $build_dir/reports/check_endpoints.rpt
set report [open $build_dir/reports/check_endpoints.rpt]
foreach line [split [string trim [read $report]] \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string match "$spare_prefix*" $name]} {
      continue
    } elseif {[bounded_from_input $name]} {
      puts "Bounded from an asynchronous input: $name"
    } else {
      lappend failures "unconstrained endpoint: $name"
    }
  } elseif {$line ne "" && ![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    lappend failures "check_setup reports: $line"
  }
}
close $report

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned by 90 degrees"
  }
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/check_$net.rpt} message]} {
    lappend failures "supply $net is not one connected grid: $message"
  }
}

if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "[llength $failures] checks failed"
}
puts "Checks passed: constraints, [llength $macros] macros, supplies"
