# laypnr's repair rebuilds cones of logic and swaps pins unless told to keep the netlist's logic.
# An outline whose logic is frozen (keep_logic 1 in its settings) is only sized and buffered.
if {[info exists keep_logic] && $keep_logic} {
  set_opt_config -keep_logic 1
}
