// Gain shift, rounding, saturation and output register of one lane.
module lane_scaler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         gclk,

  input  logic         take,
  input  logic         tag_valid,
  input  logic         tag_first,
  input  logic         tag_last,
  input  logic [5:0]   tag_user,
  input  logic [9:0]   tag_tone,
  input  logic [3:0]   tag_gain,
  input  logic [255:0] tone_data,

  output logic         lane_valid,
  output logic         lane_first,
  output logic         lane_last,
  output logic [5:0]   lane_user,
  output logic [9:0]   lane_tone,
  output logic [255:0] lane_data
);

  // LANE CLOCK GATE
  logic shift_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (take | tag_valid | shift_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SHIFT
  // Each component is shifted left by g + 8 in one shifter, which leaves the
  // integer part of x * 2^g in bits [30:8] and its fraction in bits [7:0].
  logic [15:0][30:0] wide;
  logic [15:0][15:0] shifted;
  logic [15:0]       round_up;
  logic [15:0]       saturate;
  logic [15:0]       negative;
  logic [5:0]        shift_user;
  logic [9:0]        shift_tone;
  logic              shift_first;
  logic              shift_last;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      wide[c] = {{15{tone_data[16*c+15]}}, tone_data[16*c +: 16]} << {~tag_gain[3], tag_gain[2:0]};
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 16; c++) begin
      negative[c] <= tone_data[16*c+15];
      shifted[c] <= wide[c][23:8];
      round_up[c] <= wide[c][7] & (~tone_data[16*c+15] | (|wide[c][6:0]));
      saturate[c] <= (wide[c][30:23] != '0) & (wide[c][30:23] != '1);
    end
    shift_user <= tag_user;
    shift_tone <= tag_tone;
  end

  // ROUND, SATURATE AND OUTPUT
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 16; c++) begin
      if (saturate[c]) begin
        lane_data[16*c +: 16] <= negative[c] ? 16'h8000 : 16'h7fff;
      end else begin
        lane_data[16*c +: 16] <= shifted[c] + 16'(round_up[c]);
      end
    end
    lane_user <= shift_user;
    lane_tone <= shift_tone;
  end

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_first <= 1'b0;
      shift_last <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      shift_valid <= tag_valid;
      shift_first <= tag_first;
      shift_last <= tag_last;
      lane_valid <= shift_valid;
      lane_first <= shift_first;
      lane_last <= shift_last;
    end
  end

endmodule
