# SHA-256 of release 1.2's speed grade, build/tone_extractor_fast/final.def, from the clean make signoff of run rel12-1 (equal to run fast-3's)
77efe4e746f1a999e0c533c43f8eba8d1aad554716447eecbc2cc28b9b73d55b
