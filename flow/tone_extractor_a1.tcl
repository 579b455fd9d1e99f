source [file join [file dirname [info script]] tone_extractor_a0.tcl]

# DESIGN
# Release 1.4, a metal-only change of A0's routed layout: spare cells take the new logic, and only
# the changed nets are routed again.
