set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build_dir/reports

# START DEF
# A layout placed from another layout's final DEF reads that DEF's rows and components from its
# text, since the database holds one design at a time.
if {$place_from_start_def} {
  foreach name {START_DEF START_CHAINS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name must name a readable file"
    }
  }
  set start_def $::env(START_DEF)
  set start_places {}
  set start_rows {}
  set def_file [open $start_def]
  set in_components 0
  while {[gets $def_file line] >= 0} {
    if {!$in_components} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> start_dbu] && $start_dbu != $dbu} {
        error "$start_def counts $start_dbu units to the micron, the design $dbu"
      } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) } $line -> x y]} {
        lappend start_rows $y
      } elseif {[regexp {^COMPONENTS \d+ ;} $line]} {
        set in_components 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master - x y orient]} {
      dict set start_places $name [list $master $x $y $orient]
    } elseif {[regexp {^\s*- } $line] && ![string match "*UNPLACED*" $line]} {
      error "cannot read this component of $start_def: $line"
    }
  }
  close $def_file
  if {[dict size $start_places] == 0 || [llength $start_rows] == 0} {
    error "$start_def holds no placed component or no row"
  }

  # Band map. Heights are mapped piece by piece between the macro edges, which both floorplans
  # share, and the core's own edges. Above the south macro row of the short outline this is a plain
  # shift by the trim. The south band, which the trim shortens, is scaled, so its few cells keep
  # their order down to the new south edge.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core [$block getCoreArea]
  set map_points [dict create [tcl::mathfunc::min {*}$start_rows] [$core yMin] \
    [expr {[tcl::mathfunc::max {*}$start_rows] + $row_height}] [$core yMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      error "macro $name is not in $start_def"
    }
    lassign [dict get $start_places $name] - start_x start_y
    lassign [$inst getLocation] x y
    if {$start_x != $x} {
      error "macro $name stands at x [expr {$x / double($dbu)}] um here and [expr {$start_x / double($dbu)}] um in $start_def"
    }
    set height [[$inst getMaster] getHeight]
    foreach {from to} [list $start_y $y [expr {$start_y + $height}] [expr {$y + $height}]] {
      if {[dict exists $map_points $from] && [dict get $map_points $from] != $to} {
        error "the macros of $start_def at y [expr {$from / double($dbu)}] um do not move alike here"
      }
      dict set map_points $from $to
    }
  }
  set breaks [lsort -integer -index 0 [lmap {from to} $map_points {list $from $to}]]
  for {set index 1} {$index < [llength $breaks]} {incr index} {
    if {[lindex $breaks $index 1] < [lindex $breaks $index-1 1]} {
      error "the macro bands of $start_def do not keep their order here: $breaks"
    }
  }
}

proc mapped_y {y} {
  global breaks
  set low [lindex $breaks 0]
  foreach high [lrange $breaks 1 end] {
    if {$y <= [lindex $high 0] || $high eq [lindex $breaks end]} {
      lassign $low from_low to_low
      lassign $high from_high to_high
      return [expr {round($to_low + double($y - $from_low) * ($to_high - $to_low) / ($from_high - $from_low))}]
    }
    set low $high
  }
}

set orient_of [dict create N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90]

# Sizes may differ between the layouts, so a cell takes the start DEF's size where that is an
# equivalent cell. Its place there was made for that size.
proc equivalent_master {inst name} {
  global equivalent_of
  set master [[$inst getMaster] getName]
  if {$name eq $master || [$inst isDoNotTouch]} {
    return ""
  }
  if {![info exists equivalent_of($master,$name)]} {
    set from [lindex [get_lib_cells -quiet */$master] 0]
    set to [lindex [get_lib_cells -quiet */$name] 0]
    set equivalent_of($master,$name) [expr {$from ne "" && $to ne "" && [sta::equiv_cells $from $to]}]
  }
  if {$equivalent_of($master,$name)} {
    return [[ord::get_db] findMaster $name]
  }
  return ""
}

# Sets the place and size of every unplaced cell that the start DEF holds, and returns the others.
proc place_as_start {} {
  global block start_places orient_of resized
  set missing {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
      lappend missing $inst
      continue
    }
    lassign [dict get $start_places $name] master x y orient
    set equivalent [equivalent_master $inst $master]
    if {$equivalent ne "" && [$inst swapMaster $equivalent]} {
      incr resized
    }
    $inst setOrient [dict get $orient_of $orient]
    $inst setLocation $x [mapped_y $y]
    $inst setPlacementStatus PLACED
  }
  return $missing
}

# A cell that the start DEF lacks goes to the middle of its placed neighbours, ports included.
# Clock and scan enable nets are left out, since their loads span the die.
proc place_near_connections {cells} {
  global block
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  while {[llength $cells] > 0} {
    set waiting {}
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $enable_net} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
            lappend points [lrange [$other getAvgXY] 1 2]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $points] == 0} {
        lappend waiting $inst
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $cells]} {
      error "[llength $waiting] cells have no placed neighbour, such as [[lindex $waiting 0] getName]"
    }
    set cells $waiting
  }
}

# START PLACEMENT
if {$place_from_start_def} {
  set resized 0
  set unplaced [llength [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]]
  set missing [place_as_start]
  puts "Start placement: [expr {$unplaced - [llength $missing]}] cells placed from $start_def, $resized of them\
    resized to its cells, [llength $missing] placed near their connections"
  place_near_connections $missing
  detailed_placement
  check_placement -verbose
} elseif {$place_routability ne ""} {
  # The placer swells cells where its own global route comes near the route stage's adjusted tracks.
  set_global_routing_layer_adjustment M2-M7 0.25
  global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_routability \
    -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# SCAN CHAINS
# A layout placed from a start DEF stitches that layout's chains in their order, so one set of test
# patterns serves both.
set scan_order ""
if {$place_from_start_def} {
  set scan_order $::env(START_CHAINS)
}
scan_stitch_chains $block $scan_chain_count $scan_enable_port $build_dir/scan_chains.txt $scan_order

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out the ports that the
# functional constraints hold constant, the scan and test pins among them, which switch in the
# shift mode, so these get theirs by insert_buffer. Timing repair removes a buffer that feeds only
# scan inputs, untimed in that mode, so those are kept by dont_touch. The others stay free, since
# repair_design does not buffer the net behind a dont_touch cell. An unread port gets none.
buffer_ports -inputs -outputs
set port_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0} {
    continue
  }
  if {[llength $masters] == 1 && [regexp {^BUF} [lindex $masters 0]] || [lsearch -regexp $masters {^TIE}] >= 0} {
    continue
  }
  set pins [lsort -unique [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]]
  set name [string map {\\ "" [ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  if {$pins eq "SI"} {
    set_dont_touch $buffer
  }
}

# Port buffers and scan output gates were placed by their commands, and take the start DEF's places now.
if {$place_from_start_def} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(port_buffer_|scan_out_gate_)} $name] && [dict exists $start_places $name]} {
      $inst setPlacementStatus UNPLACED
    }
  }
  place_near_connections [place_as_start]
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# FLOP OUTPUTS WITH FAR LOADS
# The full outline's timing-driven placement buffered many flop outputs whose loads lie far off,
# which left the next flop's scan input on a short net. A layout placed from its DEF keeps those
# loads on the flop, since repair mends violations only, so the scan input shares their long net.
# There the scan-input wire came out 18% over the full outline's with the same chain links. A flop
# output that feeds a scan input and spans over the split length therefore gets that buffer, at
# the flop, for all its other loads.
if {$flop_output_split_length > 0} {
  set split_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set splits {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set scan_loads 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
      if {$iterm eq $output} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr scan_loads
      } else {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$scan_loads > 0 && [llength $loads] > 0 && $span > $flop_output_split_length} {
      lassign [$output getAvgXY] - x y
      lappend splits $loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set count 0
  foreach {loads location} $splits {
    insert_buffer -buffer_cell $split_buffer -load_pins $loads -location $location \
      -buffer_name flop_output_buffer_$count -net_name flop_output_net_$count
    incr count
  }
  puts "Flop outputs: $count split from their far loads"
}

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/place_paths.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/place_summary.rpt
report_tns -digits 1 >> $build_dir/reports/place_summary.rpt
report_design_area >> $build_dir/reports/place_summary.rpt
check_setup -verbose > $build_dir/reports/place_check_setup.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/place.v
