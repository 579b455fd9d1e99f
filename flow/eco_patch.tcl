# FUNCTIONAL PATCH
# Applies the patch that flow/eco_cones.py writes, to a synthesised netlist or to a routed database.
# Cells and nets keep the patch's names, so both carry the same logic under the same names.

proc eco_plain {name} {
  return [string map {\\ ""} $name]
}

# Instances by their name without escapes, as the patch spells them.
proc eco_index_instances {block} {
  global eco_instances
  set eco_instances [dict create]
  foreach inst [$block getInsts] {
    dict set eco_instances [eco_plain [$inst getName]] $inst
  }
}

proc eco_instance {name} {
  global eco_instances
  if {![dict exists $eco_instances $name]} {
    error "ECO: no instance $name"
  }
  return [dict get $eco_instances $name]
}

# The net behind a ref. A port is taken behind its port buffer, where it has one.
proc eco_net {block ref} {
  global eco_nets
  lassign $ref kind name pin
  switch $kind {
    old - register {
      set iterm [[eco_instance $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[string map {. _ / _ \[ _ \] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "ECO: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match port_buffer_* [[[lindex $loads 0] getInst] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "ECO: no net $name"
      }
      return $net
    }
    new {
      if {![dict exists $eco_nets $name]} {
        dict set eco_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $eco_nets $name]
    }
    default {
      error "ECO: unknown ref $ref"
    }
  }
}

# Cells that drive no load any more go, and the cells before them in turn.
proc eco_sweep {block nets} {
  set removed {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
        lappend nets $input
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return $removed
}

# Applies the patch. register_master maps a flip-flop master of the patch to the one to use;
# clock_of gives the clock net of a new flip-flop from its clock ref. Returns the new instances,
# the names of the surviving nets that lost a load, and each removed cell with its register.
proc eco_apply {block patch_file register_master clock_of} {
  global eco_nets eco_registers eco_cells eco_reconnects eco_removed
  set db [ord::get_db]
  set eco_nets [dict create]
  source $patch_file
  if {[llength $eco_removed] > 0} {
    error "ECO: the patch removes registers ($eco_removed), which this flow does not handle"
  }
  eco_index_instances $block
  set created {}

  # Every cell first, so that every ref can be found.
  foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master connections
    if {[dict exists $::eco_instances $name]} {
      error "ECO: $name exists already"
    }
    if {$entry in $eco_registers} {
      set master [{*}$register_master $master]
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
      error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $block $master_object $name]
    dict set ::eco_instances $name $inst
    lappend created $inst
  }
  foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master connections
    set inst [eco_instance $name]
    foreach {pin ref} $connections {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "ECO: $name has no pin $pin"
      }
      if {$pin eq "CLK" && $entry in $eco_registers} {
        set net [{*}$clock_of $inst $ref]
      } else {
        set net [eco_net $block $ref]
      }
      $iterm connect $net
    }
  }
  # Each changed register's old cone is swept on its own, so that every removed cell is known by
  # the register whose cone it belonged to.
  set kept {}
  set removed {}
  foreach entry $eco_reconnects {
    lassign $entry name pin ref
    set iterm [[eco_instance $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $block $ref]
    if {$old eq "NULL"} {
      continue
    }
    set old_name [$old getName]
    foreach cell [eco_sweep $block [list $old]] {
      lappend removed [list $cell $name]
    }
    if {[$block findNet $old_name] ne "NULL"} {
      lappend kept $old_name
    }
  }
  puts "ECO: [llength $eco_registers] flip-flops and [llength $eco_cells] gates added,\
    [llength $eco_reconnects] inputs reconnected, [llength $removed] cells removed"
  return [list $created $kept $removed]
}
