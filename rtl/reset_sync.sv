// Reset synchroniser that delays both edges of an active-low reset pin by two clocks.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic stage1;
  logic stage2;
  logic pin_asserted;
  logic functional;

  always_ff @(posedge clk) begin
    stage1 <= !rst_n_in;
    stage2 <= stage1;
  end

  assign pin_asserted = !rst_n_in;
  assign functional = !test_mode;

  // SCAN BYPASS
  // Scan tests drive the pin directly. The bypass is a kit cell, because synthesis may cover a
  // multiplexer with a redundant term that takes the pin around the synchroniser while test_mode is
  // low, and that term is a path from the asynchronous pin into the reset tree.
  AO22x1_ASAP7_75t_L u_bypass (
    .Y  (rst_out),
    .A1 (test_mode),
    .A2 (pin_asserted),
    .B1 (functional),
    .B2 (stage2)
  );

endmodule
