# SHA-256 of release 1.5's compact outline final DEF (build/tone_extractor_compact/final.def), built from commit c5e7d9b
2c1272561bb2ce2fd5a05f72b5f86b527b02263c29f053d904896a1f1078d738
