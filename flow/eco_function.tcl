# FUNCTIONAL ECO
# Release 1.1 on release 1.0's routed database: the patch's cells go into free sites near their
# cones with every released cell locked, new flip-flops join the nearest leaf of their clock's tree
# and the scan chain beside them, hold is repaired by new buffers only, and only the touched nets are
# routed again. The fill gives way and is placed again by the final stage.
set ::clock_tree_built 1
set previous_stage release
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_patch.tcl
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/reports
set_propagated_clock [all_clocks]

# RELEASED LAYOUT
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental

# PATCH
proc scan_twin {master} {
  if {![regsub {^DFFHQN} $master SDFH twin]} {
    error "ECO: no scan twin for $master"
  }
  return $twin
}

# New flip-flops hang on their clock's root until they are placed.
proc clock_root_net {inst ref} {
  lassign $ref kind name
  if {$kind ne "port"} {
    error "ECO: [$inst getName] takes its clock from $ref, not from a port"
  }
  dict set ::eco_clock_ports [$inst getName] $name
  return [[$::block findBTerm $name] getNet]
}

set eco_clock_ports [dict create]
lassign [eco_apply $block $::env(ECO_PATCH) scan_twin clock_root_net] created kept removed
set touched [dict create]
foreach name $kept {
  dict set touched $name 1
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells it connects to, through nets of up to 32
# pins, and is then legalized with every released cell locked.
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $created
set placed_new {}
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set still {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $released [$neighbour getName]] || $neighbour in $placed_new} {
          lassign [cell_center $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      lappend still $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed_new $inst
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "ECO: no placed neighbour for [lmap inst $unplaced {$inst getName}]"
}

# LOADS ON BUFFERED NETS
# The patch names a signal by its synthesised net, which the layout may have buffered into a tree
# (the rx reset reaches thousands of flops). A new cell's input moves to the copy of its signal,
# through buffers or inverter pairs, whose driver is nearest, so that a tree's root and the paths
# through it take no new load. Four new loads on the rx reset's root cost 53 ps of setup.
proc signal_copies {net} {
  set copies [list $net 0]
  set index 0
  while {$index < [llength $copies] && [llength $copies] < 2000} {
    lassign [lrange $copies $index [expr {$index + 1}]] current parity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set driven [[$inst findITerm Y] getNet]
      if {$driven eq "NULL"} {
        continue
      }
      set flip [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
      lappend copies $driven $flip
    }
    incr index 2
  }
  return $copies
}

set moved_loads 0
foreach inst $created {
  lassign [cell_center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set best $net
    set best_distance ""
    foreach {copy parity} [signal_copies $net] {
      set driver [$copy getFirstOutput]
      if {$parity != 0 || $driver eq "NULL" || [lsearch -exact $created [$driver getInst]] >= 0} {
        continue
      }
      lassign [cell_center [$driver getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$net getName] 1
      incr moved_loads
    }
  }
}
puts "ECO: $moved_loads inputs moved to a nearer copy of their signal"

proc lock_released {status} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::released $name] && [dict get $::released $name] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
lock_released LOCKED
detailed_placement
check_placement -verbose

# CLOCK
# A new flip-flop joins the leaf net of the nearest released flip-flop that its clock reaches
# through buffers alone, so no clock gate lies between.
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaf_source [dict create]
set clocked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_source [$net getName]]} {
      dict set leaf_source [$net getName] [clock_source $net]
    }
    lappend clocked [list $inst $net [dict get $leaf_source [$net getName]]]
  }
}

proc nearest {inst candidates} {
  lassign [cell_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [cell_center [lindex $candidate 0]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set report [open $build_dir/reports/eco_patch.rpt w]
dict for {name port} $eco_clock_ports {
  set inst [$block findInst $name]
  set candidates [lsearch -all -inline -index 2 -exact $clocked $port]
  lassign [nearest $inst $candidates] neighbour leaf
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  dict set touched [$leaf getName] 1
  puts $report "clock $name leaf [$leaf getName] beside [$neighbour getName]"
}

# SCAN
# Each new flip-flop joins the chain after its nearest flop of the same clock, never at a chain's end.
set chains {}
set file [open $::env(ECO_CHAINS)]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) } $line -> index clock]} {
    lappend chains [list $clock {}]
  } elseif {[string trim $line] ne ""} {
    lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
  }
}
close $file

dict for {name port} $eco_clock_ports {
  set inst [$block findInst $name]
  set candidates {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock members
    if {$clock ne $port} {
      continue
    }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
      set member [$block findInst [lindex $members $position]]
      lappend candidates [list $member $chain $position]
    }
  }
  lassign [nearest $inst $candidates] before chain position
  set members [lindex $chains $chain 1]
  set after [$block findInst [lindex $members [expr {$position + 1}]]]
  set link [[$before findITerm QN] getNet]
  [$after findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  foreach net [list $link [[$inst findITerm QN] getNet] [[$before findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  lset chains $chain 1 [linsert $members [expr {$position + 1}] [$inst getName]]
  puts $report "scan $name chain $chain after [$before getName] before [$after getName]"
}
set file [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock members
  puts $file "chain $index clock $clock length [llength $members] in scan_in\[$index\] out scan_out\[$index\]"
  foreach member $members {
    puts $file "  $member"
  }
  incr index
}
close $file
global_connect

# HOLD
# The released cells stay locked and keep their size, and each untouched net keeps release 1.0's
# extracted parasitics. The router's extraction read about 3 ps more hold slack at an SRAM input
# than sign-off's did, so the SRAM hold checks are taken here with a derate of their own, 8 ps
# above the constraints', which leaves about 5 ps at sign-off, as release 1.0 had. Every endpoint then short of hold at the fast corner gets a
# buffer in front of its pin, a round at a time. The timing repair's own hold pass was tried first:
# once it had changed a net it estimated many more from placement and strung 411 buffers on paths
# that met hold, for two endpoints.
estimate_parasitics -placement
foreach corner $corner_names {
  read_spef -corner $corner $::env(ECO_RELEASE_SPEF)
}
set_timing_derate -early -cell_check $eco_sram_hold_derate [get_lib_cells */fakeram7_*]
set hold_buffers 0
for {set round 0} {$round < $eco_hold_rounds} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend short [get_property $path endpoint] [get_property $path slack]
  }
  puts "ECO: hold round $round, [expr {[llength $short] / 2}] endpoints short"
  if {[llength $short] == 0} {
    break
  }
  foreach {pin slack} $short {
    puts $report "hold round $round [get_full_name $pin] slack [format %.1f $slack] ps"
    insert_buffer -buffer_cell [lindex [get_lib_cells */$eco_hold_buffer] 0] -load_pins $pin \
      -buffer_name eco_hold -net_name eco_hold_net
    incr hold_buffers
  }
  detailed_placement
  check_placement -verbose
}
if {$round == $eco_hold_rounds} {
  error "ECO: hold endpoints still short after $eco_hold_rounds rounds"
}
lock_released PLACED

# TOUCHED NETS
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}

# ROUTE
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
if {[file size $build_dir/reports/eco_drc.rpt] > 0} {
  error "the router left violations after the ECO; see $build_dir/reports/eco_drc.rpt"
}

# RECORD
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    incr added
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach entry $removed {
  lassign $entry name register
  puts $report "removed $name cone of $register"
}
puts $report "cells added $added, removed [llength $removed], nets rerouted $rerouted"
close $report
puts "ECO: cells added $added, removed [llength $removed], nets rerouted $rerouted"

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
