lassign $argv def_file toml_file settings_file
set bump_origin ""
if {$settings_file ne ""} {
  source $settings_file
}

# BUMP GRID
# Each rail's bumps stand on a 50 um grid centred on the die, VSS 25 um off VDD in both
# directions, and every M9 strap of the rail under a 16 um bump is fed there.
set bump_pitch 50.0
set bump_width 16.0
set rail_offset {VDD 0.0 VSS 25.0}
set marker "# BUMP SITES"

# DIE AND STRAPS
set def [open $def_file]
set net ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
    continue
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
  }
  if {[dict exists $rail_offset $net] && [regexp {M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x y - y_end]} {
    dict lappend straps $net [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($y_end) / $dbu}]]
  }
  if {[string match "END SPECIALNETS*" $line]} {
    break
  }
}
close $def

# FEED POINTS
lassign $die die_left die_bottom die_right die_top
set centre_x [expr {($die_left + $die_right) / 2}]
set centre_y [expr {($die_bottom + $die_top) / 2}]
if {$bump_origin ne ""} {
  lassign $bump_origin centre_x centre_y
}
proc sites {centre low high} {
  global bump_pitch bump_width
  set first [expr {$centre - floor(($centre - $low - $bump_width / 2) / $bump_pitch) * $bump_pitch}]
  set found {}
  for {set at $first} {$at + $bump_width / 2 <= $high} {set at [expr {$at + $bump_pitch}]} {
    lappend found $at
  }
  return $found
}

set lines [list $marker \
  "# Written by flow/bumps.tcl from the floorplan DEF: each rail's bumps on a [format %g $bump_pitch] um grid, VSS" \
  "# [format %g [dict get $rail_offset VSS]] um off VDD in both directions, fed on every M9 strap of the rail under each bump." \
  {[power]}]
dict for {rail offset} $rail_offset {
  set points {}
  foreach y [sites [expr {$centre_y + $offset}] $die_bottom $die_top] {
    foreach x [sites [expr {$centre_x + $offset}] $die_left $die_right] {
      foreach strap [dict get $straps $rail] {
        lassign $strap strap_x strap_bottom strap_top
        if {abs($strap_x - $x) <= $bump_width / 2 && $y >= $strap_bottom && $y <= $strap_top} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap of $rail lies under a bump site"
  }
  lappend lines "sources.$rail = \[[join $points {, }]\]"
  puts "$rail: [llength $points] feed points"
}

# CONFIGURATION
set file [open $toml_file]
set kept {}
set skipping 0
foreach line [split [string trimright [read $file] \n] \n] {
  if {$line eq $marker} {
    set skipping 1
  } elseif {$skipping && $line eq ""} {
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
close $file
set file [open $toml_file w]
puts $file [string trimright [join $kept \n] \n]
puts $file ""
puts $file [join $lines \n]
close $file
