# SHA-256 of release 1.4's base layout A0, build/tone_extractor_a0/final.def, as built at commit 63b5251 and its successors (run a0-4)
c7a0d8aa7f453330a68394bd6628e754c7fe5259914d1d26303d6cae9ae750c8
