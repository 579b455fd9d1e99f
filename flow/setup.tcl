set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/$design.tcl

# LIBRARIES
set lib_dir $platform_dir/lib/NLDM
set corner_names {SS FF TT}
define_corners {*}$corner_names

foreach corner $corner_names {
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
  }

  # The macros have a typical view only, which every corner reads and the SDC derates.
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# DESIGN
if {$previous_stage eq ""} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design $top_module
} else {
  read_db $build_dir/$previous_stage.odb
}

# CONSTRAINTS
if {$previous_stage in {cts route eco metal}} {
  set ::clock_tree_built 1
}
foreach sdc $sdc_files {
  read_sdc $root_dir/$sdc
}
set_dont_use $dont_use_cells

# REPAIR LIMITS
# Which moves the repair may make on a frozen netlist is an option of the router alone, given by a hook.
if {[info exists ::env(REPAIR_HOOK)]} {
  source $root_dir/$::env(REPAIR_HOOK)
}

# WIRE RC
source $flow_dir/layer_rc.tcl
foreach {layer resistance capacitance} $wire_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {layer resistance} $mesh_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach {via resistance} $via_resistance {
  set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01

# The clock tree is routed on M5 and up, so its estimate takes M5 and not the averaged clock value.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# The floorplan sets them once its tracks are made.
if {$previous_stage ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# CLOCK ARRIVALS
# Register arrivals as sign-off counts them (clock gates and SRAMs left out), then each SRAM clock pin.
proc report_clock_arrivals {file} {
  set report [open $file w]
  foreach clock [all_clocks] {
    dict for {corner arrivals} [::clock_arrival::sinks [get_name $clock]] {
      set values [dict values $arrivals]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-9s %-3s registers %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" [get_name $clock] $corner \
        [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/clk]
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    puts $report [format "%-55s %-20s arrival %6.1f  slew %5.1f ps" [get_full_name $pin] [[$driver getMaster] getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  close $report
}
