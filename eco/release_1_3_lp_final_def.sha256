# SHA-256 of release 1.3's low-power layout, build/tone_extractor_lp/final.def, with the ECO stage's clock cell BUFx16f on clkbuf_2_1__f_apb_pclk (run lp-3)
232639ec6533529cdafe85dc239297b0b95e3d58b276715c9651da3318f41b7c
