set previous_stage eco
source [file join [file dirname [info script]] setup.tcl]
set_propagated_clock [all_clocks]

# FILL
# Each flavour's implant needs fill of its own flavour.
set fillers {}
foreach flavor $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

source $flow_dir/final_reports.tcl
