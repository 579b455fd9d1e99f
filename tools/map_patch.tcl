# ARGUMENTS
# The patch module, the mapped netlist, then the spare masters that the mapping may use.
lassign $argv source out
set allowed [concat [lrange $argv 2 end] TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L]

# LIBRARIES
# Only the spare cells' masters are free, so that each gate of the result has a spare to take.
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
foreach group {SIMPLE AO OA} {
    read_liberty $lib/asap7sc7p5t_${group}_LVT_SS_nldm_211120.lib.gz
}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $allowed} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

read_rtl -top eco_patch $source
synthesize -goal area
write_verilog -noattr $out
