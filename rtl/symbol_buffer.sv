// One symbol buffer of four banks with its gated bank output registers.
module symbol_buffer (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [3:0]           write_en,
  input  logic [3:0][7:0]      write_row,
  input  logic [3:0][255:0]    write_data,
  input  logic [3:0]           read_en,
  input  logic [3:0][7:0]      read_row,
  input  logic                 capture,
  output logic [3:0][255:0]    bank_data
);

  // OUTPUT CLOCK GATE
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (capture | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // BANKS
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [255:0] read_data;

    sram_256x256 u_bank (
      .clk       (clk),
      .ce        (write_en[k] | read_en[k]),
      .we        (write_en[k]),
      .addr      (write_en[k] ? write_row[k] : read_row[k]),
      .wdata     (write_data[k]),
      .rdata     (read_data),
      .test_mode (test_mode)
    );

    always_ff @(posedge gclk) begin
      bank_data[k] <= read_data;
    end
  end

endmodule
