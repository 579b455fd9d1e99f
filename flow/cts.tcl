set previous_stage place
source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked ahead of their registers.
# Their clock pins leave the clock net now and are hung on the register tree once it is built.
# An SRAM behind a clock gate of its own keeps the gate in its path: the gate's clock input leaves
# the clock net instead, and is hung on the register tree with the SRAM's leaf buffer behind it.
proc macro_gate {pin} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    set gate [macro_gate $pin]
    if {$gate eq ""} {
      lappend macro_clocks $pin [$pin getNet] ""
      $pin disconnect
    } else {
      set gate_clock [$gate findITerm CLK]
      lappend macro_clocks $pin [$gate_clock getNet] $gate
      $gate_clock disconnect
    }
  }
}

# CLOCK TREE
# The skew bound and the slew aim are options of the router's own tree builder, which a hook adds.
set tree_options {}
if {[info exists ::env(CTS_HOOK)]} {
  source $root_dir/$::env(CTS_HOOK)
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  {*}$tree_options

# MACRO LEAF BUFFERS
# Each SRAM clock pin (25 fF) gets a leaf buffer of its own at the pin, driven from one of the nets
# that feed the registers' leaf buffers, so that it sits at the registers' depth in the tree. A feed
# one level further up brought the SRAMs nearer the mean, but its long stub pulled the registers
# below that feed 75 ps apart. The feed is the one whose driver is nearest the pin: the feed of
# the nearest register was up to 150 um away, and its stub took the leaf buffer's input to 90 ps.
proc tree_below {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    foreach pin [[lindex $nets $index] getITerms] {
      set master [[$pin getInst] getMaster]
      if {[$pin isInputSignal] && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        set driven [[[$pin getInst] findITerm Y] getNet]
        if {$driven ne "NULL"} {
          lappend nets $driven
        }
      }
    }
    incr index
  }
  return $nets
}

proc feeding_net {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc register_feeds {root} {
  set feeds [dict create]
  foreach net [tree_below $root] {
    foreach sink [$net getITerms] {
      if {[$sink isClocked] && ![[[$sink getInst] getMaster] isBlock]} {
        set feed [feeding_net $net]
        if {$feed ne ""} {
          dict set feeds [$feed getName] $feed
        }
        break
      }
    }
  }
  return [dict values $feeds]
}

proc feeds_by_distance {feeds x y} {
  set ranked {}
  foreach feed $feeds {
    lassign [[$feed getFirstOutput] getAvgXY] - driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $feed]
  }
  return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# A gated SRAM's leaf buffer goes between its gate and its pin, and the gate moves next to the pin,
# so the gate's clock input takes the buffer's place on the feed.
set leaf_master [$db findMaster [lindex $macro_leaf_buffers 0]]
set macro_buffers {}
set count 0
foreach {pin root gate} $macro_clocks {
  lassign [$pin getAvgXY] - pin_x pin_y
  if {![info exists feeds_of([$root getName])]} {
    set feeds_of([$root getName]) [register_feeds $root]
  }
  set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$count]
  set net [odb::dbNet_create $block macro_clock_$count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {$gate eq ""} {
    $pin connect $net
    set entry [$buffer findITerm A]
  } else {
    set gated_net [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $gated_net
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set entry [$gate findITerm CLK]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers $buffer $pin $feeds_of([$root getName]) $entry
  incr count
}
global_connect
detailed_placement

# Each buffer takes one of the nearest feeds and, of the sizes for which the slew stays within the
# share of the clock slew limit that the tree's own leaves aim at, at the slow corner, the one that
# brings the SRAM nearest its aim. The aim is the mean arrival of all registers, or of the
# registers that write the SRAM, at the corner that the settings give. The slew is read on the SRAM
# pin, on every buffer input on the way and on the feed's other pins, which may not grow where the
# tree left them over the aim. SRAMs with no feed near enough get one repeater, or two where one
# leaves the SRAM far from its aim, between the feed's driver and the pin, at the shares of the way
# below. A repeater's net then serves as a feed for the SRAMs after it. One at half the way saw
# 50 ps at its own input, and one at a quarter 67 ps at the leaf buffer's.
set repeater_masters {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set repeater_places {{{}} {{0.3} {0.35} {0.4} {0.45}} {{0.25 0.6} {0.3 0.65}}}
set feed_choices 3
if {$macro_clock_aim ni {registers writers}} {
  error "macro_clock_aim is $macro_clock_aim, not registers or writers"
}

# Early or late rising clock arrival at a pin in one corner.
proc corner_arrival {pin clock corner side} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in corner $corner"
  }
  return [set $side]
}

# Mean early arrival of the registers on the SRAM's clock whose data reach its inputs, or the mean
# of all the registers on that clock where none do. A hold check launches on the early arrival and
# captures on the late one, so the SRAM's late arrival is compared with this.
proc writer_arrival {macro_pin clock corner} {
  set writers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    dict set writers [string range $name 0 [string last / $name]-1] $pin
  }
  set inputs [get_pins -of_objects [get_cells -of_objects $macro_pin] -filter "direction == input"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell ne "" && [dict exists $writers [get_full_name $cell]]} {
      dict set arrivals [get_full_name $cell] [corner_arrival [dict get $writers [get_full_name $cell]] $clock $corner early]
    }
  }
  if {[dict size $arrivals] == 0} {
    return [mean_clock_arrival $clock $corner]
  }
  return [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}

# The aim of an SRAM clock pin, taken when its first leaf buffer is tried: the mean of all registers
# once for each clock, or the mean of its writers once for each SRAM.
proc macro_clock_target {macro_pin clock} {
  global macro_clock_aim macro_clock_corner target_arrival
  if {$macro_clock_aim eq "writers"} {
    set key [get_full_name $macro_pin]
    if {![info exists target_arrival($key)]} {
      set target_arrival($key) [writer_arrival $macro_pin $clock $macro_clock_corner]
    }
    return $target_arrival($key)
  }
  if {![info exists target_arrival($clock)]} {
    set target_arrival($clock) [mean_clock_arrival $clock $macro_clock_corner]
  }
  return $target_arrival($clock)
}

# The SRAM pin's late arrival, in the aim's corner for the writers and the latest of all corners
# for the register mean.
proc macro_clock_arrival {macro_pin clock} {
  global macro_clock_aim macro_clock_corner
  if {$macro_clock_aim eq "writers"} {
    return [corner_arrival $macro_pin $clock $macro_clock_corner late]
  }
  return [get_property $macro_pin arrival_max_rise]
}

proc pin_slews {pins} {
  set slews {}
  foreach pin $pins {
    lappend slews [get_property $pin slew_max]
  }
  return $slews
}

proc fits_slew {feed_pins feed_before path_pins aim} {
  foreach slew [pin_slews $path_pins] {
    if {$slew > $aim} {
      return 0
    }
  }
  foreach slew [pin_slews $feed_pins] before $feed_before {
    if {$slew > max($aim, $before + 1.0)} {
      return 0
    }
  }
  return 1
}

# Connects the leaf buffer, or the gate ahead of it, to the feed through repeaters at the given
# shares of the way, and returns them.
proc hang_leaf {buffer input feed places} {
  global block db repeater_masters
  lassign [[$feed getFirstOutput] getAvgXY] - from_x from_y
  lassign [$input getAvgXY] - to_x to_y
  set cells {}
  set net $feed
  set step 0
  foreach share $places {
    set name [$buffer getName]_repeater_[incr step]
    set cell [odb::dbInst_create $block [$db findMaster [lindex $repeater_masters 0]] $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $cell setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  $input connect $net
  return $cells
}

proc unhang_leaf {input cells} {
  $input disconnect
  foreach cell $cells {
    set net [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set repeater_feeds {}
foreach {buffer pin feeds entry} $macro_buffers {
  set macro_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  lassign [$pin getAvgXY] - pin_x pin_y
  set feeds [feeds_by_distance [concat $feeds $repeater_feeds] $pin_x $pin_y]
  set choice ""
  foreach options $repeater_places {
    if {$choice ne "" && [lindex $choice 0] <= $macro_clock_gap} {
      break
    }
    set repeaters [llength [lindex $options 0]]
    # Behind a repeater, or with macro_clock_parent_feeds, the nets one level above the feeds are
    # tried too, which brings the SRAM nearer its aim.
    set candidates [lrange $feeds 0 [expr {$feed_choices - 1}]]
    if {$repeaters > 0 || $macro_clock_parent_feeds} {
      foreach feed [lrange $candidates 0 end] {
        set parent [feeding_net $feed]
        if {$parent ne "" && $parent ni $candidates} {
          lappend candidates $parent
        }
      }
    }
    foreach feed $candidates {
      foreach places $options {
        set feed_pins [get_pins -of_objects [get_nets [$feed getName]] -filter "direction == input"]
        set feed_before [pin_slews $feed_pins]
        set cells [hang_leaf $buffer $entry $feed $places]
        global_connect
        detailed_placement
        estimate_parasitics -placement
        set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
        set target [macro_clock_target $macro_pin $clock]
        set path_pins [list $macro_pin [get_pins [$buffer getName]/A]]
        if {[$entry getInst] ne $buffer} {
          lappend path_pins [get_pins [[$entry getInst] getName]/CLK]
        }
        foreach cell $cells {
          lappend path_pins [get_pins [$cell getName]/A]
        }
        foreach repeater_master [expr {$repeaters ? $repeater_masters : {{}}}] {
          foreach cell $cells {
            replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$repeater_master] 0]
          }
          foreach master $macro_leaf_buffers {
            replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
            set gap [expr {abs([macro_clock_arrival $macro_pin $clock] - $target)}]
            if {[fits_slew $feed_pins $feed_before $path_pins $macro_clock_slew] && ($choice eq "" || $gap < [lindex $choice 0])} {
              set choice [list $gap $feed $master $repeater_master $places]
            }
          }
        }
        unhang_leaf $entry $cells
      }
    }
  }
  if {$choice eq ""} {
    error "no feed, leaf buffer and repeaters keep the slew at [get_full_name $macro_pin] within $macro_clock_slew ps"
  }
  lassign $choice gap feed master repeater_master places
  set cells [hang_leaf $buffer $entry $feed $places]
  replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
  foreach cell $cells {
    replace_cell [get_cells [$cell getName]] [lindex [get_lib_cells */$repeater_master] 0]
  }
  if {[llength $cells]} {
    lappend repeater_feeds [[[lindex $cells end] findITerm Y] getNet]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts [format "%s: %s from %s through %d repeaters %s, %.1f ps from the aim of %.1f ps at %s" [$buffer getName] \
    $master [$feed getName] [llength $cells] $repeater_master $gap $target $macro_clock_corner]
}
estimate_parasitics -placement
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again so that the port budgets count from the built tree.
foreach sdc $sdc_files {
  read_sdc $root_dir/$sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
foreach corner $corner_names {
  set report [open $build_dir/reports/cts_skew.rpt a]
  puts $report "\nCorner $corner"
  close $report
  report_clock_latency -corner $corner -digits 1 >> $build_dir/reports/cts_skew.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt

report_clock_arrivals $build_dir/reports/cts_latency.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/cts_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 1 > $build_dir/reports/cts_hold_paths.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $build_dir/reports/cts_summary.rpt
report_tns -digits 1 >> $build_dir/reports/cts_summary.rpt
report_design_area >> $build_dir/reports/cts_summary.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
