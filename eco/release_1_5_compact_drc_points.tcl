# ECO points of release 1.5's compact outline, the layout of commit 0e24e3e, where
# flow/tone_extractor_compact.tcl set them. Release 1.5's route left two corner-spacing violations on
# M3 and M4 in the spine (run compact-2), and sign-off's DRC found one marker of rule V0.M1.AUX.3 in the
# west band on its routed layout (run rel15-1). The cells beneath moved one site and every net was
# routed again. Release 1.6's layout needs none of them, and no build reads this file.
set eco_drc_points {151.77 130.20 152.40 129.11 27.19 196.96}
set eco_route_every_net 1
