run,stage,netlist_cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,record
place-1,place,57880,-275.0,-8586.9,,,,33439,uncommitted,reset_endpoints.rst
final-1,final,57880,-295.9,-9161.5,5.3,,0,34237,uncommitted,clock_tree.rst
cts-a,cts (trial),57880,-291.7,-9137.1,3.2,,,33939,uncommitted,clock_tree.rst
cts-b,cts (trial),57880,-291.6,-9030.2,4.5,,,33963,uncommitted,clock_tree.rst
final-2,final,57880,-291.8,-9061.0,5.2,0,0,34214,uncommitted,signoff_layout_1.rst
signoff-layout-1,sign-off (layout and timing of final-2),57880,-270.6,,-48.7,,0,,uncommitted,signoff_layout_1.rst
final-3,final,49993,107.7,0.0,7.3,0,0,32933,uncommitted,signoff_layout_1.rst
final-4,final,49993,97.6,0.0,5.5,0,0,32935,uncommitted,signoff_layout_1.rst
final-5,final,49993,102.7,0.0,5.2,0,0,32937,uncommitted,signoff_1.rst
signoff-1,sign-off (whole run of final-5),49993,114.6,,1.7,,0,,uncommitted,signoff_1.rst
final-6,final,49993,115.0,0.0,6.0,0,3,32933,uncommitted,signoff_1.rst
final-7,final (final-5 rebuilt),49993,102.7,0.0,5.2,0,0,32937,uncommitted,signoff_1.rst
short-1,final (short outline),49993,146.7,0.0,6.3,0,0,33038,uncommitted,signoff_1.rst
back-config-1,sign-off (structure and crossings of final-5),49993,,,,,,,uncommitted,signoff_1.rst
final-8,final (reset synchronisers kept as modules),49142,118.8,0.0,7.9,0,0,32977,229d869,signoff_2.rst
signoff-2,whole sign-off of final-8 with --record,49142,140.2,0.0,6.9,0,2,,5233a6a,signoff_2.rst
eco-1,eco (incremental reroute of 8 nets),49142,,,,,3 opens,,uncommitted,eco_1.rst
final-9,final after eco-2 (2 cells moved and rerouted),49142,118.8,0.0,7.9,0,0,32977,320ec9a,eco_1.rst
signoff-3,whole sign-off of final-9 with --record (FAIL on a stale pending row only),49142,140.2,0.0,6.9,0,0,,320ec9a,eco_1.rst
signoff-4,whole sign-off of final-9 with --record: SIGNOFF PASS,49142,140.2,0.0,6.9,0,0,,320ec9a,eco_1.rst
