// Checks the cycle gaps that keep the interrupt and commit crossings in order at either reset.
module crossing_order_tb;

  localparam int HOLD_CYCLES = 4;     // rx_alive steady before any toggle change
  localparam int CONFIRM_CYCLES = 5;  // copy taken to acknowledge
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] USER_COUNT = 12'h014;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam int NOMAP = 1;
  localparam int RXRST = 2;

  // CLOCKS AND PORTS
  real rx_half_ns = 0.4464;
  logic rx_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rx_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic fft_valid = 1'b0;
  logic fft_sym_start = 1'b0;
  logic fft_ppdu_start = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [2:0] lane_valid;
  logic [2:0] lane_first;
  logic [2:0] lane_last;
  logic [17:0] lane_user;
  logic [29:0] lane_tone;
  logic [767:0] lane_data;
  logic pilot_valid;
  logic [5:0] pilot_user;
  logic [9:0] pilot_tone;
  logic [255:0] pilot_data;
  logic [15:0] scan_out;

  always #(rx_half_ns) rx_clk = ~rx_clk;
  always #5 apb_pclk = ~apb_pclk;

  tone_extractor dut (
    .rx_clk, .rx_rst_n,
    .fft_valid, .fft_sym_start, .fft_ppdu_start, .fft_data(512'd0),
    .sigb_valid(1'b0), .sigb_ru_alloc(8'd0), .sigb_band(2'd0), .sigb_center_26(1'b0), .sigb_last(1'b0),
    .lane_valid, .lane_first, .lane_last, .lane_user, .lane_tone, .lane_data,
    .pilot_valid, .pilot_user, .pilot_tone, .pilot_data,
    .apb_pclk, .apb_presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out
  );

  // MONITORS
  // The rx-domain registers are sampled on the falling edge, between the rising edges that change them.
  int errors = 0;
  int toggle_changes = 0;
  int confirms = 0;
  int cycle = 0;
  int take_cycle = -1;
  logic [HOLD_CYCLES-1:0] alive_seen = '0;
  logic [2:0] toggles_seen = '0;
  logic ack_seen = 1'b0;
  logic monitoring = 1'b0;

  always @(negedge rx_clk) begin
    logic [2:0] toggles;
    logic alive;
    logic ack;
    cycle++;
    alive = dut.u_decoder.rx_alive;
    ack = dut.u_decoder.u_commit.commit_ack;
    toggles = {dut.u_decoder.tgl_alloc, dut.u_decoder.tgl_frame, dut.u_decoder.tgl_nomap};
    if (monitoring && toggles !== toggles_seen) begin
      toggle_changes++;
      if (alive_seen !== '0 && alive_seen !== '1) begin
        errors++;
        $display("ERROR cycle %0d: toggles %b -> %b while rx_alive was %b over the last %0d cycles",
                 cycle, toggles_seen, toggles, alive_seen, HOLD_CYCLES);
      end
    end
    if (monitoring && ack && !ack_seen) begin
      confirms++;
      if (take_cycle < 0 || cycle - take_cycle < CONFIRM_CYCLES) begin
        errors++;
        $display("ERROR cycle %0d: commit acknowledged %0d cycles after the copy was taken, under %0d",
                 cycle, cycle - take_cycle, CONFIRM_CYCLES);
      end
    end
    if (dut.u_decoder.u_commit.take) take_cycle = cycle + 1;
    alive_seen = {alive_seen[HOLD_CYCLES-2:0], alive};
    toggles_seen = toggles;
    ack_seen = ack;
  end

  // APB ACCESSES
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    #1 data = apb_prdata;
    @(posedge apb_pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic ppdu_start();
    @(posedge rx_clk);
    fft_valid <= 1'b1;
    fft_sym_start <= 1'b1;
    fft_ppdu_start <= 1'b1;
    @(posedge rx_clk);
    fft_valid <= 1'b0;
    fft_sym_start <= 1'b0;
    fft_ppdu_start <= 1'b0;
  endtask

  task automatic expect_status(input string when, input logic [4:0] expected);
    logic [31:0] status;
    apb_read(IRQ_STATUS, status);
    if (status[4:0] !== expected) begin
      errors++;
      $display("ERROR %s: IRQ_STATUS %b, expected %b", when, status[4:0], expected);
    end
    apb_write(IRQ_STATUS, 32'h1f);
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) rx_half_ns = period_ns / 2.0;
    repeat (20) @(posedge apb_pclk);
    apb_presetn <= 1'b1;
    rx_rst_n <= 1'b1;
    repeat (10) @(posedge apb_pclk);
    monitoring = 1'b1;
    apb_write(IRQ_STATUS, 32'h1f);

    // A PPDU start with nothing armed, then an rx reset with its toggle at 1
    ppdu_start();
    repeat (10) @(posedge apb_pclk);
    expect_status("after the first PPDU start", 5'b1 << NOMAP);
    rx_rst_n <= 1'b0;
    repeat (100) @(posedge rx_clk);
    rx_rst_n <= 1'b1;

    // A PPDU start in the first cycle out of reset is reported after RXRST
    repeat (2) @(posedge rx_clk);
    ppdu_start();
    repeat (10) @(posedge apb_pclk);
    expect_status("after the rx reset and its first PPDU start", (5'b1 << RXRST) | (5'b1 << NOMAP));

    // A second rx reset clears the toggle again and reports RXRST alone
    rx_rst_n <= 1'b0;
    repeat (100) @(posedge rx_clk);
    rx_rst_n <= 1'b1;
    repeat (10) @(posedge apb_pclk);
    expect_status("after the second rx reset", 5'b1 << RXRST);

    // A commit, confirmed
    apb_write(USER_COUNT, 32'd0);
    apb_write(COMMIT, 32'd0);
    repeat (20) @(posedge apb_pclk);
    apb_read(IRQ_STATUS, status);
    if (!status[0]) begin
      errors++;
      $display("ERROR the commit did not complete: IRQ_STATUS %b", status[4:0]);
    end

    if (toggle_changes < 3 || confirms < 1) begin
      errors++;
      $display("ERROR the sequence made %0d toggle changes and %0d confirms, under 3 and 1", toggle_changes, confirms);
    end
    $display("toggle changes %0d, confirms %0d, errors %0d", toggle_changes, confirms, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
