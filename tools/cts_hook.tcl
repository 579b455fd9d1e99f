# laypnr's tree builder trades skew for setup slack unless -max_skew bounds it, and repair_timing
# then keeps that skew. The bound holds the registers on port paths near the mean arrival, and
# -max_sink_slew keeps the leaves inside the 60 ps clock slew limit at the slow corner.
lappend tree_options -max_skew 30 -max_sink_slew 60
