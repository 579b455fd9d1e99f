# ARGUMENTS
# Top, output folder, thread count, then top-level parameters as NAME=VALUE (LANES=3).
lassign $argv design out threads
set parameters [lrange $argv 3 end]
file mkdir $out

# LIBRARIES
# Flip-flops, clock gates and ties come in LVT only, and SLVT adds faster logic for late paths.
# The first file sets the time unit (ps), so the memories, whose views are in ns, are read last.
set kit $::env(FLOW_HOME)/platforms/asap7
set lib $kit/lib/NLDM
read_liberty $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT} {
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_liberty $lib/fakeram7_256x256.lib $lib/fakeram7_256x32.lib

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram7_256x256.lef $kit/lef/fakeram7_256x32.lef
flow_source $kit/setRC.tcl

# CELLS
# Scan insertion swaps each flip-flop for its SDFH twin, which only DFFHQNx1 to x3 have, so DFFHQx4,
# the reset flop, latches and falling-edge flops are barred. Clock gates come from the RTL alone,
# and the small xp cells are barred as in the platform.
set_dont_use {DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# RTL
# The file list is rtl/files.f, or the one that make names in RTL_LIST (a patched copy).
set sources {}
set list_file rtl/files.f
if {[info exists ::env(RTL_LIST)] && $::env(RTL_LIST) ne ""} {
    set list_file $::env(RTL_LIST)
}
set list [open $list_file]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list

set options [list -top $design]
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the
# equivalence checks pair every flip-flop with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# The reset synchronisers keep their border, so that the test-mode bypass stays a gate of its own
# and the raw reset pin reaches nothing beyond the synchroniser in functional mode.
set_keep_hierarchy reset_sync

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates stay even where synthesis could prove them open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]


# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$design.v

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 20 -from [all_registers] -to [all_registers] > $out/paths_registers.txt
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -path_count 20 -to $clock > $out/paths_$name.txt
}
report_check_types > $out/electrical.txt

# CELL COUNTS AND VT SHARES
array set tally {cells 0 logic_cells 0 macros 0 area 0.0 LVT 0 SLVT 0 LVT_area 0.0 SLVT_area 0.0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram7_* $master]} {
        incr tally(macros)
        continue
    }
    set area [get_property $cell area]
    incr tally(cells)
    set tally(area) [expr {$tally(area) + $area}]
    if {[regexp {_ASAP7_75t_(SL|L)$} $master -> flavour]} {
        set vt [expr {$flavour eq "L" ? "LVT" : "SLVT"}]
        incr tally($vt)
        set tally(${vt}_area) [expr {$tally(${vt}_area) + $area}]
    }
    if {![string match BUF* $master] && ![string match TIE* $master]} {
        incr tally(logic_cells)
    }
}

set lines [list "design $design $parameters"]
lappend lines "instances [expr {$tally(cells) + $tally(macros)}] ($tally(macros) macros)"
lappend lines "cells $tally(cells) (standard cells)"
lappend lines "logic_cells $tally(logic_cells) (without buffers and ties)"
lappend lines [format "cell_area_um2 %.1f" $tally(area)]
foreach vt {LVT SLVT} {
    lappend lines [format "%s_cells %d (%.1f%%)" $vt $tally($vt) [expr {100.0 * $tally($vt) / $tally(cells)}]]
    lappend lines [format "%s_area_um2 %.1f (%.1f%%)" $vt $tally(${vt}_area) [expr {100.0 * $tally(${vt}_area) / $tally(area)}]]
}
lappend lines [format "worst_slack_ps %.1f" [worst_slack -max]]

set summary [open $out/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
