// Reset synchroniser that delays both edges of an active-low reset pin by two clocks.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
  end

  // scan tests drive the pin directly
  assign rst_out = test_mode ? !rst_n_in : stage2;

endmodule
