set flow_dir [file normalize [file dirname [info script]]]
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set view_dir $build_dir/views
source $flow_dir/$design.tcl
file mkdir $view_dir

read_db $build_dir/final.odb

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

# NETLIST FOR LVS
# Fillers hold no device and only carry the rails on, so they are left out. Taps and decaps hold
# diffusion on the supplies and stay.
write_verilog -include_pwr_gnd -remove_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $view_dir/${design}_lvs.v
