# SHA-256 of release 1.4's metal revision A1, build/tone_extractor_a1/final.def, as built from A0 with the 9-cell patch (run a1-4)
d663e65af443cbc3ec48b3691ca125aae1b4106b22f3e93460247632209f85c2
