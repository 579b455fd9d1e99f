# PATCHED NETLIST
# The functional patch applied to the synthesised netlist of release 1.0, with the same cell and net
# names as in the patched layout, so that the short outline is laid out from the same logic.
set previous_stage ""
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_patch.tcl
set block [ord::get_db_block]

proc same_master {master} {
  return $master
}

proc clock_port {inst ref} {
  lassign $ref kind name
  if {$kind ne "port"} {
    error "ECO: [$inst getName] takes its clock from $ref, not from a port"
  }
  return [[$::block findBTerm $name] getNet]
}

eco_apply $block $::env(ECO_PATCH) same_master clock_port
write_verilog $build_dir/patched.v
