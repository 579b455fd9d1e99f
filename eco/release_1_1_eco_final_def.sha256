# SHA-256 of release 1.1's full outline (the ECO), build/tone_extractor_eco/final.def, from the reference build of run rel11-3 (MD5 38c09689..., runs/release_1_1.rst)
782dd01ccc87f8b1410897a87540e028ff1d5f48b8203096879ce1ab04d6efab
