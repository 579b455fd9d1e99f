source [file join [file dirname [info script]] tone_extractor.tcl]

set south_trim 0.04
