source [file join [file dirname [info script]] tone_extractor.tcl]

set south_trim 0.04

# The short outline has its own routing, and no marker has been found in it yet.
set eco_drc_points {}
