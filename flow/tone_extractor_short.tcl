source [file join [file dirname [info script]] tone_extractor.tcl]

set south_trim 0.04

# ECO
# The short outline is routed on its own, so the full outline's markers do not apply to it. Run
# signoff-short-1 found two markers of rule V0.M1.AUX.3. Moved 1 site east, or 1 to 3 sites west,
# the cells left opens or spacing faults; 2 sites east routes clean.
set eco_drc_points {132.87 115.16 256.04 123.25}
set eco_shift_sites 2

# The frozen netlist keeps the full outline's scan chains, so the test patterns serve both outlines.
set scan_chains_of tone_extractor
