// Bank and buffer select of one lane and its lane register.
module lane_crossbar (
  input  logic                    gclk,
  input  logic [1:0][3:0][255:0]  bank_data,
  input  logic                    take,
  input  logic                    take_buffer,
  input  logic [1:0]              take_bank,
  output logic [255:0]            tone_data
);

  // The register holds between tones, so the gated stages behind it settle on
  // the last tone and the lane outputs keep their values.
  always_ff @(posedge gclk) begin
    if (take) begin
      tone_data <= bank_data[take_buffer][take_bank];
    end
  end

endmodule
