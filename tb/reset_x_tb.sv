module reset_x_tb;

  localparam int LANES = 4;

  logic rx_clk = 0;
  logic apb_pclk = 0;
  logic rx_rst_n = 0;
  logic apb_presetn = 0;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_last;
  logic [6*LANES-1:0] lane_user;
  logic [10*LANES-1:0] lane_tone;
  logic [256*LANES-1:0] lane_data;
  logic pilot_valid;
  logic [5:0] pilot_user;
  logic [9:0] pilot_tone;
  logic [255:0] pilot_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [15:0] scan_out;
  bit checking = 0;
  int faults = 0;

  tone_extractor dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .fft_valid(1'b0),
    .fft_sym_start(1'b0),
    .fft_ppdu_start(1'b0),
    .fft_data(512'b0),
    .sigb_valid(1'b0),
    .sigb_ru_alloc(8'b0),
    .sigb_band(2'b0),
    .sigb_center_26(1'b0),
    .sigb_last(1'b0),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_user(lane_user),
    .lane_tone(lane_tone),
    .lane_data(lane_data),
    .pilot_valid(pilot_valid),
    .pilot_user(pilot_user),
    .pilot_tone(pilot_tone),
    .pilot_data(pilot_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #(446ps) rx_clk = ~rx_clk;
  always #(5ns) apb_pclk = ~apb_pclk;

  // CHECKS
  always @(negedge rx_clk) begin
    if (checking && $isunknown({lane_valid, lane_first, lane_last, pilot_valid})) begin
      faults++;
      $error("rx control output unknown: lane_valid %b lane_first %b lane_last %b pilot_valid %b",
             lane_valid, lane_first, lane_last, pilot_valid);
    end
  end

  always @(negedge apb_pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr, irq, scan_out})) begin
      faults++;
      $error("APB control output unknown: apb_pready %b apb_pslverr %b irq %b scan_out %h",
             apb_pready, apb_pslverr, irq, scan_out);
    end
  end

  // Both resets for the minimum of 8 apb_pclk cycles, checked from the last cycle of reset on.
  initial begin
    repeat (7) @(posedge apb_pclk);
    checking = 1;
    @(posedge apb_pclk);
    rx_rst_n = 1;
    apb_presetn = 1;
    repeat (40) @(posedge apb_pclk);
    if (faults == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d unknown samples", faults);
    $finish;
  end

endmodule
