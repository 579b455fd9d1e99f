# SPARE CLUSTERS
# A cluster gets one cell of each master in $spare_masters, its own tie-high and tie-low, every input
# tied and no output connected, and is placed and fixed on free sites near its centre. Every name
# starts with $spare_prefix, which the scan swap, the stitching, the repairs and the flow's checks
# skip. The floorplan (flow/spares.tcl) and the ECO stage (flow/eco.tcl) place clusters with these.
set spare_db [ord::get_db]
set spare_site [[lindex [$block getRows] 0] getSite]
set spare_site_width [$spare_site getWidth]
set spare_gap [expr {2 * $spare_site_width}]

# Rectangles already taken by placed instances (macros with their halos), in database units.
proc spare_taken {} {
  global block dbu macro_halo
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $taken
}

proc spare_free {taken x_low y_low x_high y_high} {
  foreach box $taken {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 0
    }
  }
  return 1
}

# Rows nearest the cluster's centre first, each filled from the centre outward, a gap between cells.
proc spare_place_cluster {insts x_um y_um} {
  global block dbu spare_gap spare_site_width
  set taken [spare_taken]
  set x_centre [expr {round($x_um * $dbu)}]
  set y_centre [expr {round($y_um * $dbu)}]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_centre)}] $row
  }]]
  set pending $insts
  foreach entry $rows {
    if {[llength $pending] == 0} {
      break
    }
    set row [lindex $entry 1]
    set box [$row getBBox]
    set y [$box yMin]
    set row_width 0
    foreach inst $pending {
      incr row_width [expr {[[$inst getMaster] getWidth] + $spare_gap}]
    }
    set x [expr {$x_centre - min($row_width, 12 * $dbu) / 2}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $spare_site_width) * $spare_site_width}]
    set left_over {}
    foreach inst $pending {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      while {$x + $width <= [$box xMax] && $x - $x_centre < 8 * $dbu
             && ![spare_free $taken $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
        incr x $spare_site_width
      }
      if {$x + $width > [$box xMax] || $x - $x_centre >= 8 * $dbu} {
        lappend left_over $inst
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set x [expr {$x + $width + $spare_gap}]
    }
    set pending $left_over
  }
  if {[llength $pending] > 0} {
    error "Spares: [llength $pending] cells of the cluster at $x_um $y_um um found no free site"
  }
}

# One cluster by name and centre in um; returns its number of cells.
proc spare_add_cluster {cluster centre} {
  global block spare_db spare_masters
  set high [odb::dbInst_create $block [$spare_db findMaster TIEHIx1_ASAP7_75t_L] ${cluster}_tiehi]
  set low [odb::dbInst_create $block [$spare_db findMaster TIELOx1_ASAP7_75t_L] ${cluster}_tielo]
  set high_net [odb::dbNet_create $block ${cluster}_one]
  set low_net [odb::dbNet_create $block ${cluster}_zero]
  [$high findITerm H] connect $high_net
  [$low findITerm L] connect $low_net
  set insts [list $high $low]

  # Inputs of gates that a patch most often uses with a low input go to the tie-high, the rest low,
  # so both tie cells carry about the same load.
  foreach master $spare_masters {
    set base [string tolower [regsub {x[0-9]+(p[0-9]+)?(f)?_ASAP7_75t_[A-Z]+$} $master ""]]
    set name ${cluster}_$base
    set suffix 1
    while {[$block findInst $name] ne "NULL"} {
      set name ${cluster}_$base[incr suffix]
    }
    set inst [odb::dbInst_create $block [$spare_db findMaster $master] $name]
    set tie_net [expr {[regexp {^(NOR|OR|OAI|XNOR)} $master] ? $high_net : $low_net}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      [$inst findITerm [$mterm getName]] connect $tie_net
    }
    lappend insts $inst
  }

  spare_place_cluster $insts {*}$centre
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  return [llength $insts]
}
