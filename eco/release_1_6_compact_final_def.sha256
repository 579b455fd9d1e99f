# SHA-256 of release 1.6's compact outline final DEF (build/tone_extractor_compact/final.def), with the ECO stage's hold repair to 5 ps (run compact-16d)
d8fe22280ced7e0b2c5a7c02acc048672ff3fae159a443579ea86ba9a07a48f1
