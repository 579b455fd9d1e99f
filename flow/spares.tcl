# SPARE CELLS
# Each cluster of $spare_clusters is placed and fixed here, before global placement, so that placement
# and the clock tree work around it.
source $flow_dir/spare_cells.tcl

set spare_count 0
set spare_index 0
foreach centre $spare_clusters {
  incr spare_count [spare_add_cluster [format "%s%02d" $spare_prefix $spare_index] $centre]
  incr spare_index
}
global_connect
puts "Spares: $spare_count cells in $spare_index clusters"
