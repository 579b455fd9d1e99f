# Registers whose next state the change of release 1.1 alters, as synthesis names them without
# their type suffix. Their fan-in cones are copied into the released layout; every other register
# keeps its cone, which the equivalence proof holds to the resynthesised RTL.
u_decoder.tgl_nomap
u_decoder.tgl_frame
u_decoder.tgl_alloc
u_apb.apb_prdata[[]8]
u_apb.apb_prdata[[]9]
