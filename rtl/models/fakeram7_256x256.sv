// Simulation model of the 256 x 256 macro that overwrites on a write.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [255:0] mem [0:255];

  // Read data are unknown after a cycle without ce_in, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
