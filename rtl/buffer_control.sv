// Buffer swap, lockstep read of the read buffer and the tags of every lane tone.
module buffer_control #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       tone_last,
  input  logic                       tone_set,
  input  logic                       done,
  input  logic                       done_buffer,
  input  logic                       done_set,
  input  logic [1:0]                 class_use,
  output logic [1:0]                 set_in_use,

  input  logic [1:0][LANES-1:0][9:0] lane_count,
  input  logic [1:0][LANES-1:0][7:0] lane_base,
  input  logic [1:0][LANES-1:0][5:0] lane_head,

  output logic                       desc_req,
  output logic                       desc_req_set,
  output logic [5:0]                 desc_req_index,
  input  logic [3:0]                 desc_gain,
  input  logic [5:0]                 desc_user,
  input  logic [8:0]                 desc_count,
  input  logic [9:0]                 desc_first,
  input  logic [1:0]                 desc_pattern,
  input  logic [5:0]                 desc_next,
  input  logic                       desc_last,

  output logic [1:0][3:0]            read_en,
  output logic [3:0][7:0]            read_row,
  output logic [1:0][3:0]            capture,

  output logic [LANES-1:0]           take,
  output logic                       take_buffer,
  output logic [LANES-1:0][1:0]      take_bank,
  output logic [LANES-1:0]           tag_valid,
  output logic [LANES-1:0]           tag_first,
  output logic [LANES-1:0]           tag_last,
  output logic [LANES-1:0][5:0]      tag_user,
  output logic [LANES-1:0][9:0]      tag_tone,
  output logic [LANES-1:0][3:0]      tag_gain
);

  // PILOT POSITIONS (subcarrier magnitudes)
  localparam int SMALL_PILOTS [37] = '{10, 24, 38, 50, 64, 78, 92, 104, 118, 130, 144, 158, 172,
                                       184, 198, 212, 226, 238, 252, 266, 280, 292, 306, 320, 334,
                                       346, 360, 372, 386, 400, 414, 426, 440, 454, 468, 480, 494};
  localparam int LARGE_PILOTS [16] = '{24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334, 360,
                                       400, 426, 468, 494};
  localparam int FULL_PILOTS [8] = '{24, 92, 158, 226, 266, 334, 400, 468};

  // The tone is compared with the tone before each pilot, so the pilot test
  // runs beside the increment and not after it.
  function automatic logic [9:0] step(input logic [9:0] tone, input logic [1:0] pattern);
    logic skip;
    skip = 1'b0;
    for (int i = 0; i < 37; i++) begin
      skip |= (pattern == 2'd0) & ((tone == 10'(511 - SMALL_PILOTS[i])) | (tone == 10'(511 + SMALL_PILOTS[i])));
    end
    for (int i = 0; i < 16; i++) begin
      skip |= (pattern == 2'd1) & ((tone == 10'(511 - LARGE_PILOTS[i])) | (tone == 10'(511 + LARGE_PILOTS[i])));
    end
    for (int i = 0; i < 8; i++) begin
      skip |= (pattern == 2'd2) & ((tone == 10'(511 - FULL_PILOTS[i])) | (tone == 10'(511 + FULL_PILOTS[i])));
    end
    if ((pattern == 2'd2) & (tone == 10'd509)) begin
      return 10'd515;
    end else if ((pattern == 2'd0) & (tone == 10'd508)) begin
      return 10'd516;
    end else if (skip) begin
      return tone + 10'd2;
    end else begin
      return tone + 10'd1;
    end
  endfunction

  // BUFFER SWAP
  logic                  read_buffer;
  logic                  read_set;
  logic                  first_read;
  logic [1:0]            phase;
  logic [LANES-1:0][9:0] left;
  logic [LANES-1:0][7:0] row;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
      read_set <= 1'b0;
      first_read <= 1'b0;
      phase <= '0;
      left <= '0;
      row <= '0;
    end else if (done) begin
      read_buffer <= done_buffer;
      read_set <= done_set;
      first_read <= 1'b1;
      phase <= '0;
      left <= lane_count[done_set];
      row <= lane_base[done_set];
    end else begin
      first_read <= 1'b0;
      phase <= phase + 2'd1;
      for (int l = 0; l < LANES; l++) begin
        if (left[l] != 10'd0) begin
          left[l] <= left[l] - 10'd1;
        end
        if (phase == 2'd3) begin
          row[l] <= row[l] + 8'd1;
        end
      end
    end
  end

  // READ ADDRESSES
  // Lane l reads bank (l + j) mod 4 in read cycle j, so no two lanes meet in a bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        read_en[0][k] <= 1'b0;
        read_en[1][k] <= 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (2'(l + phase) == 2'(k)) begin
            read_en[0][k] <= (left[l] != 10'd0) & ~read_buffer;
            read_en[1][k] <= (left[l] != 10'd0) & read_buffer;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_row[k] <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (2'(l + phase) == 2'(k)) begin
          read_row[k] <= row[l];
        end
      end
    end
  end

  // READ PIPELINE
  logic [LANES-1:0] address_valid;
  logic             address_first;
  logic [LANES-1:0] address_last;
  logic [1:0]       address_phase;
  logic             address_buffer;
  logic [LANES-1:0] data_valid;
  logic             data_first;
  logic [LANES-1:0] data_last;
  logic [1:0]       data_phase;
  logic             data_buffer;
  logic             take_first;
  logic [LANES-1:0] take_last;
  logic [1:0]       take_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= '0;
      data_valid <= '0;
      take <= '0;
      capture <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        address_valid[l] <= (left[l] != 10'd0);
      end
      data_valid <= address_valid;
      take <= data_valid;
      capture <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      address_last[l] <= (left[l] == 10'd1);
    end
    address_first <= first_read;
    address_phase <= phase;
    address_buffer <= read_buffer;
    data_first <= address_first;
    data_last <= address_last;
    data_phase <= address_phase;
    data_buffer <= address_buffer;
    take_first <= data_first;
    take_last <= data_last;
    take_phase <= data_phase;
    take_buffer <= data_buffer;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_bank_select
    assign take_bank[l] = 2'(l) + take_phase;
  end

  // SEGMENT FETCH
  // Heads are asked for from tone_last, a cycle ahead of done. With the lowest lane served first,
  // the last lane's head then arrives in the cycle of its first take.
  logic [LANES-1:0]      has_tones;
  logic [LANES-1:0]      want;
  logic [LANES-1:0][5:0] want_index;
  logic                  grant_valid;
  logic [1:0]            grant;
  logic [5:0]            grant_index;
  logic [LANES-1:0]      pending;
  logic [LANES-1:0][5:0] fetch_index;
  logic                  fetch_set;
  logic [1:0]            request_lane;
  logic                  reply_valid;
  logic [1:0]            reply_lane;
  logic [LANES-1:0]      segment_start;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      has_tones[l] = lane_count[tone_set][l] != 10'd0;
      want[l] = tone_last ? has_tones[l] : pending[l];
      want_index[l] = tone_last ? lane_head[tone_set][l] : fetch_index[l];
    end
    grant_valid = |want;
    grant = '0;
    grant_index = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (want[l]) begin
        grant = 2'(l);
        grant_index = want_index[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_req <= 1'b0;
      reply_valid <= 1'b0;
    end else begin
      desc_req <= grant_valid;
      reply_valid <= desc_req;
    end
  end

  always_ff @(posedge clk) begin
    desc_req_set <= tone_last ? tone_set : fetch_set;
    desc_req_index <= grant_index;
    request_lane <= grant;
    reply_lane <= request_lane;
    if (tone_last) fetch_set <= tone_set;
  end

  // PREFETCHED SEGMENTS
  // A segment starts straight from the port when its descriptor arrives in that cycle.
  logic [LANES-1:0][3:0] next_gain;
  logic [LANES-1:0][5:0] next_user;
  logic [LANES-1:0][8:0] next_count;
  logic [LANES-1:0][9:0] next_first;
  logic [LANES-1:0][1:0] next_pattern;
  logic [LANES-1:0][5:0] next_entry;
  logic [LANES-1:0]      next_last;
  logic [LANES-1:0]      arriving;
  logic [LANES-1:0][3:0] start_gain;
  logic [LANES-1:0][5:0] start_user;
  logic [LANES-1:0][8:0] start_count;
  logic [LANES-1:0][9:0] start_first;
  logic [LANES-1:0][1:0] start_pattern;
  logic [LANES-1:0][5:0] start_entry;
  logic [LANES-1:0]      start_last;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      arriving[l] = reply_valid & (reply_lane == 2'(l));
      start_gain[l] = arriving[l] ? desc_gain : next_gain[l];
      start_user[l] = arriving[l] ? desc_user : next_user[l];
      start_count[l] = arriving[l] ? desc_count : next_count[l];
      start_first[l] = arriving[l] ? desc_first : next_first[l];
      start_pattern[l] = arriving[l] ? desc_pattern : next_pattern[l];
      start_entry[l] = arriving[l] ? desc_next : next_entry[l];
      start_last[l] = arriving[l] ? desc_last : next_last[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (arriving[l]) begin
        next_gain[l] <= desc_gain;
        next_user[l] <= desc_user;
        next_count[l] <= desc_count;
        next_first[l] <= desc_first;
        next_pattern[l] <= desc_pattern;
        next_entry[l] <= desc_next;
        next_last[l] <= desc_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (tone_last) begin
          pending[l] <= has_tones[l] & ~(grant_valid & (grant == 2'(l)));
        end else if (segment_start[l]) begin
          pending[l] <= ~start_last[l];
        end else if (grant_valid & (grant == 2'(l))) begin
          pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (tone_last) begin
        fetch_index[l] <= lane_head[tone_set][l];
      end else if (segment_start[l]) begin
        fetch_index[l] <= start_entry[l];
      end
    end
  end

  // TAG STEPPING
  logic [LANES-1:0][1:0] pattern;
  logic [LANES-1:0][8:0] segment_left;
  logic [LANES-1:0]      segment_end;

  assign segment_start = take & ({LANES{take_first}} | segment_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      segment_left <= '0;
      segment_end <= '0;
    end else begin
      tag_valid <= take;
      tag_first <= take & {LANES{take_first}};
      tag_last <= take & take_last;
      for (int l = 0; l < LANES; l++) begin
        if (segment_start[l]) begin
          segment_left[l] <= start_count[l] - 9'd1;
          segment_end[l] <= (start_count[l] == 9'd1);
        end else if (take[l]) begin
          segment_left[l] <= segment_left[l] - 9'd1;
          segment_end[l] <= (segment_left[l] == 9'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (segment_start[l]) begin
        tag_tone[l] <= start_first[l];
        tag_user[l] <= start_user[l];
        tag_gain[l] <= start_gain[l];
        pattern[l] <= start_pattern[l];
      end else if (take[l]) begin
        tag_tone[l] <= step(tag_tone[l], pattern[l]);
      end
    end
  end

  // SETS IN USE
  // The read flag is computed a cycle ahead into a register, because it starts a long path in the
  // decoder. It is set while any lane has a tone in the read pipeline.
  logic             reading;
  logic [LANES-1:0] counted;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] several;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      counted[l] = lane_count[done_set][l] != 10'd0;
      remaining[l] = left[l] != 10'd0;
      several[l] = left[l] > 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else begin
      reading <= (done ? |counted : |several) | (|remaining) | (|address_valid) | (|data_valid);
    end
  end

  assign set_in_use[0] = class_use[0] | (done & ~done_set) | (reading & ~read_set);
  assign set_in_use[1] = class_use[1] | (done & done_set) | (reading & read_set);

endmodule
