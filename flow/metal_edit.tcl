# Connection changes of a metal-only patch on a routed database: spare cells take their new inputs
# and outputs, and registers their new data. No cell is added, moved or resized, and every wire is
# kept; the nets whose pins changed are listed for the router.
set previous_stage start
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
source $::env(METAL_PATCH)

set touched {}
proc reconnect {instance pin net_name} {
  global block touched
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no cell $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$instance has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set old [$iterm getNet]

  # Spare cells and their tie nets are kept from the repairs, which also bars editing them here.
  set kept {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "Metal: $instance/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> $net_name"
}

# NEW NETS
foreach name $metal_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $block $name
}

# SPARE CELLS AND REGISTERS
foreach entry $metal_spares {
  lassign $entry instance connections
  foreach {pin net} $connections {
    reconnect $instance $pin $net
  }
}
foreach entry $metal_reconnects {
  reconnect {*}$entry
}

set list_file [open $build_dir/metal_nets.txt w]
puts $list_file [join [lsort [dict keys $touched]] \n]
close $list_file
puts "Metal: [dict size $touched] nets to route"

write_db $build_dir/patched.odb
write_def $build_dir/patched.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build_dir/patched.v
