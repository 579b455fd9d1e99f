# SRAM CHECKS
# Release 1.1. The memories' setup and hold times come from their typical view, as their delays do,
# so they carry the same 10% at the slow and fast corners, towards the pessimistic side. Timing
# scales a setup check by the late derate and a hold check by the early one, so both take 1.10.
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_*]
