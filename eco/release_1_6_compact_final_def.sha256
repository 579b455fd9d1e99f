# SHA-256 of release 1.6's compact outline final DEF (build/tone_extractor_compact/final.def), with the ECO stage's hold repair to 5 ps and one spare cluster added on the routed layout (runs compact-16g and compact-16h)
2fdac9d55f7f3cfed0d0bcc8c01bbd02f598c05a315217297fdfb967ef09caeb
