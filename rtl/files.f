rtl/ru_plan_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x256.sv
rtl/sram_256x32.sv
rtl/alloc_tables.sv
rtl/alloc_build.sv
rtl/alloc_commit.sv
rtl/alloc_decoder.sv
rtl/id_version.sv
rtl/apb_regs.sv
rtl/fft_input.sv
rtl/tone_classifier.sv
rtl/steering.sv
rtl/buffer_control.sv
rtl/symbol_buffer.sv
rtl/lane_crossbar.sv
rtl/lane_scaler.sv
rtl/pilot_path.sv
rtl/tone_extractor.sv
