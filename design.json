{
 "top": "tone_extractor",
 "files": [
  "rtl/ru_plan_pkg.sv",
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x256.sv",
  "rtl/sram_256x32.sv",
  "rtl/alloc_tables.sv",
  "rtl/alloc_build.sv",
  "rtl/alloc_commit.sv",
  "rtl/alloc_decoder.sv",
  "rtl/id_version.sv",
  "rtl/apb_regs.sv",
  "rtl/fft_input.sv",
  "rtl/tone_classifier.sv",
  "rtl/steering.sv",
  "rtl/buffer_control.sv",
  "rtl/symbol_buffer.sv",
  "rtl/lane_crossbar.sv",
  "rtl/lane_scaler.sv",
  "rtl/pilot_path.sv",
  "rtl/tone_extractor.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "rx_clk",
   "period_ns": 0.8928,
   "target_ns": 0.8928
  },
  {
   "port": "apb_pclk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rx_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tone_extractor_tb",
  "files": [
   "rtl/models/fakeram7_256x256.sv",
   "rtl/models/fakeram7_256x32.sv",
   "tb/tone_extractor_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=workload +seed=2",
   "+test=paths +seed=3",
   "+test=framing +seed=4",
   "+test=errors +seed=5",
   "+test=review +seed=6",
   "+test=resets +seed=7",
   "+test=resets +seed=8 +verilator+rand+reset+2",
   "+test=handshake +seed=9",
   "+test=reset_access +seed=10 +verilator+rand+reset+2",
   "+test=sigb +seed=12",
   "+test=irq_events +seed=13"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/__main__.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_max_latency_cycles",
  "claimed": 10
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}