source [file join [file dirname [info script]] tone_extractor.tcl]

set south_trim 0.04

# ECO
# The short outline is routed on its own, so the full outline's markers do not apply to it.
set eco_drc_points {}
set eco_shift_sites 0

# The frozen netlist keeps the full outline's scan chains, so the test patterns serve both outlines.
set scan_chains_of tone_extractor
