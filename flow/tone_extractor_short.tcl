source [file join [file dirname [info script]] tone_extractor.tcl]

set south_trim 0.04

# The frozen netlist keeps the full outline's scan chains, so the test patterns serve both outlines.
set scan_chains_of tone_extractor
