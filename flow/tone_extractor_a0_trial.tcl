source [file join [file dirname [info script]] tone_extractor_a0.tcl]

# DESIGN
# The routing trial of the metal-only method on A0's routed layout, with a change of no function.
