// Input register and symbol framing of the FFT beat stream.
module fft_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         fft_valid,
  input  logic         fft_sym_start,
  input  logic         fft_ppdu_start,
  input  logic [511:0] fft_data,
  output logic         beat_valid,
  output logic         beat_start,
  output logic         beat_ppdu,
  output logic [8:0]   beat_index,
  output logic [511:0] beat_data,
  output logic         frame_pulse
);

  // FRAMING STATE
  logic       started;      // a symbol start was seen since reset
  logic       open;         // beats 1 to 511 of a symbol are expected
  logic       long_seen;    // long symbol already reported
  logic [8:0] count;

  logic take_start;
  logic take_plain;
  logic short_symbol;
  logic long_symbol;

  assign take_start = fft_valid & fft_sym_start;
  assign take_plain = fft_valid & ~fft_sym_start & open;
  assign short_symbol = take_start & open;
  assign long_symbol = fft_valid & ~fft_sym_start & ~open & started & ~long_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      open <= 1'b0;
      long_seen <= 1'b0;
      count <= '0;
    end else begin
      if (take_start) begin
        started <= 1'b1;
        open <= 1'b1;
        long_seen <= 1'b0;
        count <= 9'd1;
      end else if (take_plain) begin
        open <= (count != 9'd511);
        count <= count + 9'd1;
      end else if (long_symbol) begin
        long_seen <= 1'b1;
      end
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_ppdu <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      beat_valid <= take_start | take_plain;
      beat_start <= take_start;
      beat_ppdu <= take_start & fft_ppdu_start;
      frame_pulse <= short_symbol | long_symbol;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= take_start ? 9'd0 : count;
    beat_data <= fft_data;
  end

endmodule
