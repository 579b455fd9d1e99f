# SHA-256 of release 1.5's compact outline final DEF (build/tone_extractor_compact/final.def), with the ECO of the DRC marker of run rel15-1 (run compact-4), the layout of commit 0e24e3e. make digests holds the compact outline to release 1.6's digest instead.
34d2514e94ab913f41e0b6253f5e524ad7463ab96b8c27002ba0133fa45af2fa
