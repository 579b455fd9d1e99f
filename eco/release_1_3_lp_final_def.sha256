# SHA-256 of release 1.3's low-power layout, build/tone_extractor_lp/final.def, from the clean make signoff of run rel13-1 (equal to run lp-2's)
1a48a0f5238095efa6e9f8e6cee010169733e709a9662685c40900527176d216
