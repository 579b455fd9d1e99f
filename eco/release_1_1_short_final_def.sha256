# SHA-256 of release 1.1's short outline, build/tone_extractor_short/final.def, from the reference build of run rel11-3 (MD5 00f3dca2..., runs/release_1_1.rst)
c6205af680a7041e194ce42bd639b69ed3118debd9ba2b0d7b50a07fd0923237
