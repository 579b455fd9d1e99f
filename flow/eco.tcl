set previous_stage route
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# NETS AT THE MARKERS
# Every signal net of a cell under a sign-off DRC marker loses its wiring and is routed again, so
# the router reaches those pins afresh.
set touched {}
set moved {}
foreach {x y} $eco_drc_points {
  set point_x [expr {round($x * $dbu_per_um)}]
  set point_y [expr {round($y * $dbu_per_um)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] > $point_x || [$box xMax] < $point_x || [$box yMin] > $point_y || [$box yMax] < $point_y} {
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "ECO nets: [dict keys $touched]"

# MOVE
# The cells move along their row by the settings' number of sites (east where positive), which
# gives the router other access points to their pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $moved {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $eco_shift_sites * $site_width}] $y
}
detailed_placement
check_placement -verbose
if {[dict size $touched] == 0 && [llength $eco_drc_points] > 0} {
  error "no net found at the listed DRC markers"
}

# REROUTE
# With no marker listed the routed layout passes through unchanged.
if {[dict size $touched] > 0} {
  if {$eco_route_every_net} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -congestion_report_file $build_dir/reports/eco_congestion.rpt -allow_congestion
  } else {
    global_route -start_incremental
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  if {[file size $build_dir/reports/eco_drc.rpt] > 0} {
    error "the router left violations after the ECO; see $build_dir/reports/eco_drc.rpt"
  }
}

# SLEW ON THE ROUTED WIRES
# Timing sees no slew on the nets that the constraints hold constant, such as test_mode's and
# scan_en's, while sign-off checks every net's slew. Where a layout sets a margin, the design is
# therefore repaired once more on the extracted wires with the test and scan pins free, whether or
# not a marker moved cells, and only the nets that the repair changed are routed again.
if {$eco_slew_margin ne ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/eco.spef
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  detailed_placement
  check_placement -verbose
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set repaired [$net getName] $net
        }
      }
    }
  }
  puts "ECO: the repair changed [dict size $repaired] nets: [dict keys $repaired]"
  dict for {name net} $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  if {[file size $build_dir/reports/eco_drc.rpt] > 0} {
    error "the router left violations after the slew repair; see $build_dir/reports/eco_drc.rpt"
  }
}

# HOLD ON THE ROUTED WIRES
# Sign-off takes each port budget from a register of its own choice, a few ps from the flow's, so an
# input path that the route stage leaves with a few ps of hold can miss at sign-off alone. Where a
# layout sets a margin, hold is repaired to it on the extracted wires, and only the nets of the
# cells that the repair adds or changes are routed again.
if {$eco_hold_margin_ps ne ""} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  foreach corner $corner_names {
    read_spef -corner $corner $build_dir/eco.spef
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  detailed_placement
  check_placement -verbose
  set repaired [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          dict set repaired [$net getName] $net
        }
      }
    }
  }
  puts "ECO: the hold repair changed [dict size $repaired] nets: [dict keys $repaired]"
  dict for {name net} $repaired {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  if {[file size $build_dir/reports/eco_drc.rpt] > 0} {
    error "the router left violations after the hold repair; see $build_dir/reports/eco_drc.rpt"
  }
}

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
