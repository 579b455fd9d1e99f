set previous_stage floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]
file mkdir $build_dir/reports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# An outline that keeps another's chains stitches the same flops in the same order.
set scan_order ""
if {$scan_chains_of ne ""} {
  set scan_order [file dirname $build_dir]/$scan_chains_of/scan_chains.txt
}
scan_stitch_chains $block $scan_chain_count $scan_enable_port $build_dir/scan_chains.txt $scan_order

# PORT BUFFERS
# Every port that switches gets a buffer of its own. buffer_ports leaves out the ports that the
# functional constraints hold constant, the scan and test pins among them, which switch in the
# shift mode, so these get theirs by insert_buffer. Timing repair removes a buffer that feeds only
# scan inputs, untimed in that mode, so those are kept by dont_touch. The others stay free, since
# repair_design does not buffer the net behind a dont_touch cell. An unread port gets none.
buffer_ports -inputs -outputs
set port_buffer [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $masters] == 0} {
    continue
  }
  if {[llength $masters] == 1 && [regexp {^BUF} [lindex $masters 0]] || [lsearch -regexp $masters {^TIE}] >= 0} {
    continue
  }
  set pins [lsort -unique [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]]
  set name [string map {\\ "" [ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
    -buffer_name port_buffer_$name -net_name port_net_$name]
  if {$pins eq "SI"} {
    set_dont_touch $buffer
  }
}

# DESIGN REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/place_paths.rpt
report_worst_slack -max -digits 1 > $build_dir/reports/place_summary.rpt
report_tns -digits 1 >> $build_dir/reports/place_summary.rpt
report_design_area >> $build_dir/reports/place_summary.rpt
check_setup -verbose > $build_dir/reports/place_check_setup.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog -remove_cells {TAPCELL*} $build_dir/place.v
