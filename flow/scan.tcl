proc scan_swap_flops {block enable_port} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "$::spare_prefix*" [$inst getName]] || ![regsub {^DFFHQN} [$master getName] SDFH twin]} {
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan: $swapped flops swapped to scan flops"
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_port {block base bit} {
  set pattern [format {^%s\\?\[%d\\?\]$} $base $bit]
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      return $bterm
    }
  }
  error "Scan: no port $base $bit"
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop that takes its data from another clock domain or an asynchronous port is the first stage of a synchroniser.
proc scan_crossing_capture {inst} {
  global scan_clock_of asynchronous_ports
  set cell [dict get $scan_clock_of [$inst getName] cell]
  set clock [dict get $scan_clock_of [$inst getName] clock]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      set start_name [get_full_name $start]
      if {$start_name in $asynchronous_ports} {
        return 1
      }
      set start_cell [get_cells -quiet -of_objects $start]
      if {$start_cell eq ""} {
        continue
      }
      set start_inst [sta::sta_to_db_inst $start_cell]
      if {$start_inst ne "NULL" && [dict exists $scan_clock_of [$start_inst getName]]
          && [dict get $scan_clock_of [$start_inst getName] clock] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# Chains as a chain report lists them, each flop in the same place, with the chains' mean x.
proc scan_chains_from_report {block flops order_file} {
  global scan_clock_of
  set chains {}
  set listed 0
  set file [open $order_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain \d+ clock (\S+) } $line -> clock]} {
      lappend chains [list 0 $clock {}]
    } elseif {[string trim $line] ne ""} {
      set inst [$block findInst [string trim $line]]
      if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
        error "Scan: [string trim $line] of $order_file is no scan flop here"
      }
      if {[dict get $scan_clock_of [$inst getName] clock] ne [lindex $chains end 1]} {
        error "Scan: [$inst getName] is not on the clock of its chain in $order_file"
      }
      lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
      incr listed
    }
  }
  close $file
  set total 0
  dict for {clock members} $flops {
    incr total [llength $members]
  }
  if {$listed != $total} {
    error "Scan: $order_file lists $listed flops, the design has $total"
  }
  return $chains
}

proc scan_stitch_chains {block chain_count enable_port report_file {order_file ""}} {
  global scan_clock_of
  set db [ord::get_db]

  # DOMAINS
  set scan_clock_of {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      dict set scan_clock_of [$inst getName] [dict create clock $clock_name cell $cell]
    }
  }
  set flops {}
  set unclocked 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![dict exists $scan_clock_of [$inst getName]]} {
      incr unclocked
      continue
    }
    dict lappend flops [dict get $scan_clock_of [$inst getName] clock] $inst
  }
  if {$unclocked > 0} {
    error "Scan: $unclocked scan flops have no clock"
  }

  if {$order_file ne ""} {
    set chains [scan_chains_from_report $block $flops $order_file]
  } else {
    set chains [scan_order_by_location $flops $chain_count]
  }
  scan_stitch $block $chains $enable_port $report_file
  puts "Scan: [llength $chains] chains, [llength [concat {*}[lmap chain $chains {lindex $chain 2}]]] flops"
}

proc scan_order_by_location {flops chain_count} {
  # CHAINS PER DOMAIN
  # Chains are shared in proportion to the flops, and every domain keeps at least one.
  set total 0
  dict for {clock members} $flops {
    incr total [llength $members]
  }
  set assigned 0
  dict for {clock members} $flops {
    set share [expr {max(1, round(double($chain_count) * [llength $members] / $total))}]
    dict set chains_of $clock $share
    incr assigned $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $chains_of] 0]
  dict incr chains_of $largest [expr {$chain_count - $assigned}]

  # ORDER BY LOCATION
  # Each chain takes a strip of its domain's flops, runs north on the strip's west half and back south on
  # its east half, so that both ends lie near the scan pins on the south edge.
  set chains {}
  dict for {clock members} $flops {
    set count [dict get $chains_of $clock]
    set by_x {}
    foreach inst $members {
      lappend by_x [list $inst {*}[scan_center $inst]]
    }
    set by_x [lsort -integer -index 1 $by_x]
    set size [llength $by_x]
    for {set strip 0} {$strip < $count} {incr strip} {
      set first [expr {$strip * $size / $count}]
      set last [expr {($strip + 1) * $size / $count - 1}]
      set members [lrange $by_x $first $last]
      set half [expr {[llength $members] / 2}]
      set order [concat [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]] \
                        [lsort -integer -decreasing -index 2 [lrange $members $half end]]]
      set insts {}
      set x_sum 0
      foreach entry $order {
        lappend insts [lindex $entry 0]
        incr x_sum [lindex $entry 1]
      }
      for {set tail [expr {[llength $insts] - 1}]} {$tail > 0} {incr tail -1} {
        if {![scan_crossing_capture [lindex $insts $tail]]} {
          break
        }
      }
      set insts [concat [lreplace $insts $tail $tail] [list [lindex $insts $tail]]]
      lappend chains [list [expr {$x_sum / [llength $insts]}] $clock $insts]
    }
  }
  return [lsort -integer -index 0 $chains]
}

proc scan_stitch {block chains enable_port report_file} {
  set db [ord::get_db]

  # STITCH
  set and_master [$db findMaster AND2x2_ASAP7_75t_L]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set report [open $report_file w]
  set index 0
  foreach chain $chains {
    lassign $chain - clock insts
    set in_port [scan_port $block scan_in $index]
    set out_port [scan_port $block scan_out $index]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$index"]
      $in_port connect $net
    }
    foreach inst $insts {
      [$inst findITerm SI] connect $net
      set net [scan_net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The netlist ties the scan output low, through a tie cell and perhaps a buffer, which go once unloaded.
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
    }
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
      set iterms [$old_net getITerms]
      set next_net NULL
      if {[llength $iterms] == 1} {
        set driver [[lindex $iterms 0] getInst]
        if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
          break
        }
        if {[$driver findITerm A] ne "NULL"} {
          set next_net [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old_net
      set old_net $next_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $enable_net
    [$gate findITerm B] connect $net
    [$gate findITerm Y] connect $out_net
    lassign [[lindex $insts end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts $report "chain $index clock $clock length [llength $insts] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $insts {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report
  global_connect
}
