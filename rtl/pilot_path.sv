// User lookup and output register of the pilot stream.
module pilot_path (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  tone_pilot,
  input  logic                  tone_set,
  input  logic [5:0]            tone_ru,
  input  logic [9:0]            tone_index,
  input  logic [255:0]          tone_data,
  input  logic [1:0][36:0][5:0] ru_user,
  output logic                  pilot_valid,
  output logic [5:0]            pilot_user,
  output logic [9:0]            pilot_tone,
  output logic [255:0]          pilot_data
);

  // A beat holds at most one pilot and the stream takes one per cycle, so no
  // queue is needed in front of the output register.
  logic [5:0] user;

  always_comb begin
    user = '0;
    for (int r = 0; r < 37; r++) begin
      if (tone_ru == 6'(r)) begin
        user = ru_user[tone_set][r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_valid <= 1'b0;
    end else begin
      pilot_valid <= tone_pilot;
    end
  end

  // OUTPUT REGISTER
  // Pilots come in few beats, so the output register is clocked only when one arrives.
  logic gclk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (tone_pilot | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (tone_pilot) begin
      pilot_user <= user;
      pilot_tone <= tone_index;
      pilot_data <= tone_data;
    end
  end

endmodule
