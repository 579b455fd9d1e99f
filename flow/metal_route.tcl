# Scratch session of a metal-only change: routes the listed nets of a DEF around every other wire,
# which it turns into fixed special wiring first, so that the router can't move them.
set flow_dir [file normalize [file dirname [info script]]]
set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/$design.tcl
foreach name {METAL_DEF METAL_NETS METAL_OUT} {
  if {![info exists ::env($name)]} {
    error "$name must be set"
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

set routed_nets {}
set list_file [open $::env(METAL_NETS)]
foreach name [split [string trim [read $list_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $::env(METAL_NETS) is not in $::env(METAL_DEF)"
  }
  dict set routed_nets $name $net
}
close $list_file

# HELD WIRES
# Every other routed net keeps its shapes as special wiring. The boxes keep their exact extent, so
# they are given a shape type, which the router reads without end extension.
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        lappend boxes [list tech_via [$shape getTechVia] $x $y]
      } else {
        lappend boxes [list via [$shape getVia] $x $y]
      }
    } else {
      lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box kind object
    if {$kind eq "rect"} {
      lassign [lrange $box 2 end] x_low y_low x_high y_high
      set direction [expr {$x_high - $x_low >= $y_high - $y_low ? 1 : 2}]
      odb::dbSBox_create $special $object $x_low $y_low $x_high $y_high STRIPE $direction
    } else {
      lassign [lrange $box 2 end] x y
      odb::dbSBox_create $special $object $x $y STRIPE
    }
  }
  incr held
}
puts "Metal route: $held nets held as special wiring, [dict size $routed_nets] to route"

dict for {name net} $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
detailed_route -output_drc $::env(METAL_OUT).drc.rpt -bottom_routing_layer M1 -top_routing_layer M7
write_def $::env(METAL_OUT)
