// Shifts random bits through every scan chain of a netlist and prints what went in and came out.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD_NS = 5.0;  // shift clock of 100 MHz

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] driven[$];
  logic [CHAINS-1:0] observed[$];
  int                cycles;
  string             text;

  // Both domains shift on one clock. Every input that shift mode leaves free is held low.
  tone_extractor dut (
    .rx_clk         (clock),
    .apb_pclk       (clock),
    .rx_rst_n       (1'b1),
    .apb_presetn    (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fft_valid      (1'b0),
    .fft_sym_start  (1'b0),
    .fft_ppdu_start (1'b0),
    .fft_data       ('0),
    .sigb_valid     (1'b0),
    .sigb_last      (1'b0),
    .sigb_center_26 (1'b0),
    .sigb_band      ('0),
    .sigb_ru_alloc  ('0),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0)
  );

  // SHIFT
  // Bits go in while the clock is low and come out a half period after each rising edge, so
  // observed[k] is the chain output after k + 1 edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2048;
    end
    scan_in = CHAINS'($urandom);
    for (int k = 0; k < cycles; k++) begin
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS) clock = 1'b0;
      driven.push_back(scan_in);
      observed.push_back(scan_out);
      scan_in = CHAINS'($urandom);
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = "";
      foreach (driven[k]) text = {text, $sformatf("%b", driven[k][chain])};
      $display("SCAN CHAIN %0d IN %s", chain, text);
      text = "";
      foreach (observed[k]) text = {text, $sformatf("%b", observed[k][chain])};
      $display("SCAN CHAIN %0d OUT %s", chain, text);
    end
    $display("SCAN SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
