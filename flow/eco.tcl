set previous_stage route
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Every routed signal or clock net whose pins span one of the boxes (database units), by name. An
# ECO that routes a net again at a new or changed cell routes these too, since the wiring above the
# cell can leave its pins no track.
proc nets_spanning {boxes} {
  set found [dict create]
  foreach box $boxes {
    lassign $box left bottom right top
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set span [$net getTermBBox]
      if {[$span xMin] < $right && [$span xMax] > $left && [$span yMin] < $top && [$span yMax] > $bottom} {
        dict set found [$net getName] $net
      }
    }
  }
  return $found
}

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

# CLOCK CELLS SIZED ON THE ROUTED WIRES
# A layout may give clock-tree cells another size, as instance and master pairs, where the parasitics
# that sign-off extracts leave a clock pin over the constraints' clock-path slew. Each cell keeps its
# place as far as legalisation allows, and the nets of every cell that changed or moved are routed
# again.
if {[llength $eco_clock_cells] > 0} {
  set db [ord::get_db]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  foreach {name master_name} $eco_clock_cells {
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "no cell $name or no master $master_name for the clock ECO"
    }
    puts "ECO: clock cell $name from [[$inst getMaster] getName] to $master_name"
    $inst swapMaster $master
  }
  detailed_placement
  check_placement -verbose
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  puts "ECO: the clock cells changed [dict size $changed] nets: [dict keys $changed]"

  # The router found no track to two pins of those nets alone in run lp-3, so every net with a pin
  # within $eco_clear_um of a cell on them, or spanning one, is routed again with them.
  set clear [expr {round($eco_clear_um * $dbu_per_um)}]
  set boxes {}
  dict for {name net} $changed {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
  set changed [dict merge $changed [nets_spanning $boxes]]
  puts "ECO: [dict size $changed] nets routed again with the clock cells"
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  if {[file size $build_dir/reports/eco_drc.rpt] > 0} {
    error "the router left violations after the clock cells; see $build_dir/reports/eco_drc.rpt"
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

# SPARE CLUSTERS ON THE ROUTED LAYOUT
# A layout may add spare clusters at the end, at centres in um, where its placement left a control
# register farther from the floorplan's clusters than the specification allows. Each takes free
# sites near its centre, as the floorplan's clusters do, so no placed cell moves, and only the nets
# around it are routed again.
if {[llength $eco_spare_clusters] > 0} {
  set dbu $dbu_per_um
  source $flow_dir/spare_cells.tcl
  set spare_index 0
  while {[$block findInst [format "%s%02d_tiehi" $spare_prefix $spare_index]] ne "NULL"} {
    incr spare_index
  }
  set first_new_cluster $spare_index
  global_route -start_incremental
  set spare_count 0
  foreach centre $eco_spare_clusters {
    set cluster [format "%s%02d" $spare_prefix $spare_index]
    incr spare_count [spare_add_cluster $cluster $centre]
    puts "ECO: spare cluster $cluster at $centre um"
    incr spare_index
  }
  global_connect
  check_placement -verbose

  # Every net with a pin within $eco_clear_um of a new cluster, or spanning one, is routed again with
  # the ties.
  set clear [expr {round($eco_clear_um * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    set cluster [lindex [split [string range [$inst getName] [string length $spare_prefix] end] _] 0]
    set box [$inst getBBox]
    if {![dict exists $boxes $cluster]} {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $boxes $cluster] left bottom right top
    dict set boxes $cluster [list [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
      [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
  }
  set new_boxes {}
  for {set index $first_new_cluster} {$index < $spare_index} {incr index} {
    lassign [dict get $boxes [format %02d $index]] left bottom right top
    lappend new_boxes [list [expr {$left - $clear}] [expr {$bottom - $clear}] [expr {$right + $clear}] [expr {$top + $clear}]]
  }
  set cleared [nets_spanning $new_boxes]
  puts "ECO: [dict size $cleared] nets near the new spare clusters routed again"
  dict for {name net} $cleared {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
  if {[file size $build_dir/reports/eco_drc.rpt] > 0} {
    error "the router left violations after the spare clusters; see $build_dir/reports/eco_drc.rpt"
  }
  puts "ECO: $spare_count spare cells added"
}

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
