// Map lookup, tone classes and lane indices for each beat.
module tone_classifier #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 beat_valid,
  input  logic                 beat_start,
  input  logic                 beat_ppdu,
  input  logic [8:0]           beat_index,
  input  logic [511:0]         beat_data,

  input  logic                 armed,
  input  logic                 armed_set,
  input  logic                 active_valid,
  input  logic                 active_set,
  input  logic [1:0][31:0]     map_word0,
  input  logic [1:0][36:0][1:0] ru_lane,

  output logic [1:0]           map_re,
  output logic [7:0]           map_raddr,
  input  logic [1:0][31:0]     map_rdata,

  output logic                 ppdu_switch,
  output logic                 nomap_pulse,
  output logic [1:0]           set_use,

  output logic                 tone_set,
  output logic                 tone_last,
  output logic                 a_data,
  output logic [1:0]           a_lane,
  output logic [8:0]           a_index,
  output logic                 b_data,
  output logic [1:0]           b_lane,
  output logic [8:0]           b_index,
  output logic [511:0]         tone_data,
  output logic                 pilot_valid,
  output logic [5:0]           pilot_ru,
  output logic [9:0]           pilot_tone
);

  // Decoded map word: class and lane of four tones, RU of the two even ones.
  typedef struct packed {
    logic [3:0]      data;
    logic [3:0][1:0] lane;
    logic [1:0]      pilot;
    logic [1:0][5:0] ru;
  } map_word_t;

  function automatic map_word_t decode(input logic [31:0] word, input logic [36:0][1:0] lanes);
    map_word_t result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result.data[i] = (word[8*i+6 +: 2] == 2'd1);
      for (int r = 0; r < 37; r++) begin
        if (word[8*i +: 6] == 6'(r)) begin
          result.lane[i] = lanes[r];
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      result.pilot[i] = (word[16*i+6 +: 2] == 2'd2);
      result.ru[i] = word[16*i +: 6];
    end
    return result;
  endfunction

  // WORD 0 OF BOTH SETS
  map_word_t first_word [2];

  always_ff @(posedge clk) begin
    first_word[0] <= decode(map_word0[0], ru_lane[0]);
    first_word[1] <= decode(map_word0[1], ru_lane[1]);
  end

  // SET OF THE SYMBOL
  logic sym_set;
  logic sym_ok;
  logic open;
  logic start_set;
  logic start_ok;
  logic set_now;
  logic ok_now;

  assign start_set = (beat_ppdu & armed) ? armed_set : active_set;
  assign start_ok = (beat_ppdu & armed) | active_valid;
  assign set_now = beat_start ? start_set : sym_set;
  assign ok_now = beat_start ? start_ok : sym_ok;

  assign ppdu_switch = beat_ppdu;

  always_ff @(posedge clk) begin
    if (rst) begin
      sym_set <= 1'b0;
      sym_ok <= 1'b0;
      open <= 1'b0;
      nomap_pulse <= 1'b0;
    end else begin
      if (beat_valid & beat_start) begin
        sym_set <= start_set;
        sym_ok <= start_ok;
        open <= 1'b1;
      end else if (beat_valid & (beat_index == 9'd511)) begin
        open <= 1'b0;
      end
      nomap_pulse <= beat_ppdu & ~armed;
    end
  end

  // MAP PREFETCH
  map_word_t head;
  map_word_t next;
  map_word_t arrival;
  logic [1:0] held;
  logic       pending;
  logic [8:0] fetch;
  logic       pop;
  logic       push;
  logic [1:0] held_after;
  logic       issue;

  assign arrival = decode(map_rdata[sym_set], ru_lane[sym_set]);
  assign pop = beat_valid & ~beat_start & beat_index[0];
  assign push = pending & ~beat_start;
  assign held_after = held - {1'b0, pop} + {1'b0, push};
  assign issue = beat_start ? (beat_valid & start_ok) : (open & sym_ok & ~fetch[8] & (held_after <= 2'd1));

  assign map_raddr = beat_start ? 8'd1 : fetch[7:0];
  assign map_re[0] = issue & ~set_now;
  assign map_re[1] = issue & set_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      pending <= 1'b0;
      fetch <= '0;
    end else begin
      pending <= issue;
      if (beat_valid & beat_start) begin
        held <= 2'd1;
        fetch <= 9'd2;
      end else begin
        held <= held_after;
        if (issue) begin
          fetch <= fetch + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_start) begin
      head <= first_word[start_set];
    end else if (pop & push & (held == 2'd1)) begin
      head <= arrival;
    end else if (pop) begin
      head <= next;
    end else if (push & (held == 2'd0)) begin
      head <= arrival;
    end

    if (push & ((held == 2'd2) | ((held == 2'd1) & ~pop))) begin
      next <= arrival;
    end
  end

  // TONE CLASSES
  map_word_t word;
  logic      half;
  logic      data_a;
  logic      data_b;
  logic [1:0] lane_a;
  logic [1:0] lane_b;

  assign word = beat_start ? first_word[start_set] : head;
  assign half = beat_index[0];
  assign data_a = beat_valid & ok_now & word.data[{half, 1'b0}];
  assign data_b = beat_valid & ok_now & word.data[{half, 1'b1}];
  assign lane_a = word.lane[{half, 1'b0}];
  assign lane_b = word.lane[{half, 1'b1}];

  // LANE INDICES
  logic [LANES-1:0][8:0] count;
  logic [8:0] base_a;
  logic [8:0] base_b;

  always_comb begin
    base_a = '0;
    base_b = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_a == 2'(l)) begin
        base_a = count[l];
      end
      if (lane_b == 2'(l)) begin
        base_b = count[l];
      end
    end
    if (beat_start) begin
      base_a = '0;
      base_b = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (beat_valid) begin
      for (int l = 0; l < LANES; l++) begin
        count[l] <= (beat_start ? 9'd0 : count[l])
                  + 9'({data_a & (lane_a == 2'(l))})
                  + 9'({data_b & (lane_b == 2'(l))});
      end
    end
  end

  // CLASSIFIER REGISTER
  logic tone_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
      tone_last <= 1'b0;
      a_data <= 1'b0;
      b_data <= 1'b0;
      pilot_valid <= 1'b0;
    end else begin
      tone_valid <= beat_valid & ok_now;
      tone_last <= beat_valid & ok_now & (beat_index == 9'd511);
      a_data <= data_a;
      b_data <= data_b;
      pilot_valid <= beat_valid & ok_now & word.pilot[half];
    end
  end

  always_ff @(posedge clk) begin
    tone_set <= set_now;
    a_lane <= lane_a;
    a_index <= base_a;
    b_lane <= lane_b;
    b_index <= base_b + 9'({data_a & (lane_a == lane_b)});
    pilot_ru <= word.ru[half];
    pilot_tone <= {beat_index, 1'b0};
    tone_data <= beat_data;
  end

  // SETS IN USE
  assign set_use[0] = (open & sym_ok & ~sym_set) | (tone_valid & ~tone_set);
  assign set_use[1] = (open & sym_ok & sym_set) | (tone_valid & tone_set);

endmodule
