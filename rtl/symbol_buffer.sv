// One symbol buffer of four banks with their gated output registers.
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
  input  logic [3:0]           capture,
  output logic [3:0][255:0]    bank_data
);

  // BANKS
  // Each bank's output register has a clock gate of its own, so a bank that no lane read in the
  // cycle before keeps its register and read bus still.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [255:0] read_data;
    logic         gclk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[k] | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    sram_256x256 u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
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
