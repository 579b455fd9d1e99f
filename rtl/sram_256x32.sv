// Wrapper of the 256 x 32 single-port macro with its clock gate.
module sram_256x32 (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic          test_mode
);

  // CLOCK GATE
  // The macro draws its clock energy on every edge, access or not, so its clock runs only in
  // cycles with an access. It runs through reset and scan shift, as every gate does.
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce & ~test_mode)
  );

endmodule
