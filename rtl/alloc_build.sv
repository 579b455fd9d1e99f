// Allocation build: RU list, checks, split and lane assignment, then the map walk into one set.
module alloc_build
  import ru_plan_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  rx_clk,
  input  logic                  rx_rst,

  // CONTROL
  input  logic                  start,
  input  logic                  start_trigger,
  input  logic                  abort,
  output logic                  busy,
  output logic                  done,
  output logic                  reject,

  // SOURCES
  input  logic [3:0][7:0]       sigb_code,
  input  logic [3:0]            sigb_got,
  input  logic                  sigb_center,
  input  logic [5:0]            copy_count,
  input  logic [36:0][16:0]     copy_user,
  input  logic [39:0][3:0]      copy_gain,

  // TABLE WRITES
  output logic                  entry_assign_we,
  output logic                  entry_user_we,
  output logic                  entry_start_we,
  output logic [5:0]            entry_index,
  output logic [1:0]            entry_lane,
  output logic [8:0]            entry_count,
  output logic [1:0]            entry_pattern,
  output logic [9:0]            entry_first,
  output logic [5:0]            entry_user,
  output logic [3:0]            entry_gain,
  output logic                  link_we,
  output logic [5:0]            link_index,
  output logic [5:0]            link_next,
  output logic [LANES-1:0]      lane_we,
  output logic [9:0]            lane_count_wdata,
  output logic [7:0]            lane_base_wdata,
  output logic [LANES-1:0]      head_we,
  output logic [5:0]            head_wdata,
  output logic                  word0_we,

  // TABLE READS
  input  logic [36:0][9:0]      build_first,
  output logic [5:0]            build_index,
  input  logic [1:0]            build_lane,
  input  logic [8:0]            build_count,
  input  logic [1:0]            build_pattern,

  // MAP
  output logic                  map_we,
  output logic [7:0]            map_waddr,
  output logic [31:0]           map_wdata
);

  typedef enum logic [3:0] {
    IDLE,
    LIST,
    SIGB,
    SCAN,
    LOOK,
    PICK,
    PART,
    BASE,
    WALK,
    FINISH
  } state_t;

  state_t state;
  logic   source_trigger;

  // RU list and checks
  logic [RUS-1:0]       present;
  logic [36:0]          occupied;
  logic                 list_error;
  logic [5:0]           user_index;
  logic                 fetch_valid;
  logic [6:0]           fetch_ru;
  logic [RUS-1:0]       sigb_present;
  logic                 sigb_error;

  // split and assignment
  logic [6:0]           ru;
  logic [1:0]           part;
  logic [5:0]           entry_next;
  logic [36:0]          part_used;
  logic [36:0]          part_follows;    // second or later part of a split RU
  logic [LANES-1:0][9:0] load;           // data tones per lane
  logic [1:0]           pick;
  logic [1:0]           least_loaded;
  logic [36:0]          look_match;
  logic [5:0]           look_user;
  logic [3:0]           look_gain;
  logic [9:0]           look_first;
  logic [1:0]           look_pattern;
  logic [8:0]           ru_part_count;
  logic [1:0]           lane_index;
  logic [7:0]           base_sum;

  // walk pipeline
  logic [9:0]           tone_a, tone_b, tone_c, tone_d;
  logic                 valid_a, valid_b, valid_c, valid_d;
  logic [36:0]          match_b;
  logic                 hit_c, hit_d;
  logic [5:0]           index_c, index_d;
  logic [2:0]           pilot_c, pilot_d;  // small, medium, full
  logic [1:0]           gap_c, gap_d;      // centre 26, 996
  logic [1:0]           field_lane;
  logic [8:0]           field_count;
  logic [1:0]           field_pattern;
  logic                 field_follows;

  // walk state
  logic                 in_ru;
  logic                 started;
  logic [5:0]           current_entry;
  logic [5:0]           following_entry;  // current_entry + 1
  logic [1:0]           current_lane;
  logic [8:0]           current_left;
  logic [1:0]           current_pattern;
  logic [5:0]           current_user;
  logic [3:0]           current_gain;
  logic [5:0]           tag;
  logic [3:0]           tag_gain;
  logic [LANES-1:0][5:0] last_entry;
  logic [LANES-1:0]     last_valid;
  logic [23:0]          word_low;

  assign busy = state != IDLE || done || reject;

  // SIG-B DECODE
  always_comb begin
    subfield_t field [4];
    sigb_present = '0;
    sigb_error = sigb_got != 4'hf;
    for (int c = 0; c < 4; c++) begin
      field[c] = decode_subfield(sigb_code[c]);
      sigb_error |= field[c].reserved;
    end
    for (int c = 0; c < 4; c++) begin
      if (field[c].kind == KIND_484) sigb_error |= field[c ^ 1].kind != KIND_484;
      if (field[c].kind == KIND_996)
        for (int b = 0; b < 4; b++) sigb_error |= field[b].kind != KIND_996;
      if (field[c].kind == KIND_20) begin
        for (int k = 0; k < 9; k++) sigb_present[small_index(c, k)] = field[c].ru26[k];
        for (int q = 0; q < 4; q++) sigb_present[int'(FIRST_52) + 4 * c + q] = field[c].ru52[q];
        for (int w = 0; w < 2; w++) sigb_present[int'(FIRST_106) + 2 * c + w] = field[c].ru106[w];
      end
      if (field[c].kind == KIND_242) sigb_present[int'(FIRST_242) + c] = field[c].users;
    end
    // Codes 114 and 115 carry no users in their own content channel, and the other one may
    // (Table 27-26), so a 484 or 996-tone RU has users when any of its subchannels gives some.
    sigb_present[FIRST_484] = field[0].kind == KIND_484 && (field[0].users || field[1].users);
    sigb_present[FIRST_484 + 1] = field[2].kind == KIND_484 && (field[2].users || field[3].users);
    sigb_present[RU_996] = field[0].kind == KIND_996
        && (field[0].users || field[1].users || field[2].users || field[3].users);
    sigb_present[CENTRE_26] = sigb_center;
    // the 996-tone RU covers the centre position, with or without users
    sigb_error |= sigb_center && field[0].kind == KIND_996;
  end

  // LEAST-LOADED LANE
  // All pairs are compared at once to keep the path short; a tie goes to the lower lane.
  always_comb begin
    least_loaded = '0;
    for (int l = 0; l < LANES; l++) begin
      logic wins;
      wins = 1'b1;
      for (int m = 0; m < LANES; m++) begin
        if (m < l) wins &= load[l] < load[m];
        if (m > l) wins &= load[l] <= load[m];
      end
      if (wins) least_loaded |= 2'(l);
    end
  end

  assign ru_part_count = part_count(ru, part, LANES);

  // ONE-HOT SELECTS
  logic [5:0] match_user;
  logic [3:0] match_gain;
  logic [5:0] match_index;

  always_comb begin
    match_user = '0;
    match_gain = '0;
    match_index = '0;
    for (int n = 0; n < 37; n++) begin
      match_user |= look_match[n] ? copy_user[n][12:7] : 6'd0;
      match_gain |= look_match[n] ? copy_user[n][16:13] : 4'd0;
      match_index |= match_b[n] ? 6'(n) : 6'd0;
    end
  end

  // WALK, TONE PROCESSING
  logic [5:0] walk_entry;
  logic [1:0] walk_lane;
  logic [1:0] walk_pattern;
  logic [8:0] walk_left;
  logic       walk_inside;
  logic       walk_pilot;
  logic       walk_gap;
  logic       walk_data;
  logic       part_begin;
  logic       part_end;
  logic [7:0] walk_byte;

  always_comb begin
    walk_entry = hit_d ? index_d : current_entry;
    walk_lane = hit_d ? field_lane : current_lane;
    walk_pattern = hit_d ? field_pattern : current_pattern;
    walk_left = hit_d ? field_count : current_left;
    walk_inside = valid_d && (hit_d || in_ru);
    case (walk_pattern)
      2'd0:    walk_pilot = pilot_d[0];
      2'd1:    walk_pilot = pilot_d[1];
      default: walk_pilot = pilot_d[2];
    endcase
    walk_gap = walk_pattern == 2'd0 ? gap_d[0] : walk_pattern == 2'd2 && gap_d[1];
    walk_data = walk_inside && !walk_pilot && !walk_gap;
    part_begin = walk_data && (hit_d || !started);
    part_end = walk_data && walk_left == 9'd1;
    if (walk_data) walk_byte = {2'd1, walk_entry};
    else if (walk_inside && walk_pilot) walk_byte = {2'd2, walk_entry};
    else walk_byte = '0;
  end

  // The read port serves an RU that starts two tones ahead, else it prefetches the entry after
  // the current one, which a split RU continues into.
  assign build_index = hit_c ? index_c : following_entry;

  // SEQUENCE
  always_ff @(posedge rx_clk) begin
    done <= 1'b0;
    reject <= 1'b0;
    entry_assign_we <= 1'b0;
    entry_user_we <= 1'b0;
    entry_start_we <= 1'b0;
    link_we <= 1'b0;
    lane_we <= '0;
    head_we <= '0;
    map_we <= 1'b0;
    word0_we <= 1'b0;

    // walk pipeline stages
    tag_gain <= copy_gain[tag];
    valid_b <= valid_a;
    valid_c <= valid_b;
    valid_d <= valid_c;
    tone_b <= tone_a;
    tone_c <= tone_b;
    tone_d <= tone_c;
    for (int e = 0; e < 37; e++)
      match_b[e] <= part_used[e] && !part_follows[e] && build_first[e] == tone_a;
    hit_c <= valid_b && |match_b;
    index_c <= match_index;
    pilot_c <= {PILOT_FULL[tone_b], PILOT_MEDIUM[tone_b], PILOT_SMALL[tone_b]};
    gap_c <= {tone_b >= 10'd510 && tone_b <= 10'd514, tone_b >= 10'd509 && tone_b <= 10'd515};
    hit_d <= hit_c;
    index_d <= index_c;
    pilot_d <= pilot_c;
    gap_d <= gap_c;
    field_lane <= build_lane;
    field_count <= build_count;
    field_pattern <= build_pattern;
    field_follows <= build_index < 6'(ENTRIES) && part_follows[build_index];

    if (rx_rst || abort) begin
      state <= IDLE;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
    end else if (start) begin
      state <= start_trigger ? LIST : SIGB;
      source_trigger <= start_trigger;
      present <= '0;
      occupied <= '0;
      list_error <= 1'b0;
      user_index <= '0;
      fetch_valid <= 1'b0;
      ru <= RU_996;
      entry_next <= '0;
      part_used <= '0;
      part_follows <= '0;
      load <= '0;
      lane_index <= '0;
      base_sum <= '0;
      valid_a <= 1'b0;
    end else begin
      case (state)

        // STEP 1 AND 2, TRIGGER
        LIST: begin
          if (user_index != copy_count) begin
            fetch_ru <= copy_user[user_index][6:0];
            user_index <= user_index + 6'd1;
          end
          fetch_valid <= user_index != copy_count;
          if (fetch_valid) begin
            if (fetch_ru >= 7'(RUS) || |(ru_mask(fetch_ru) & occupied)) list_error <= 1'b1;
            occupied <= occupied | ru_mask(fetch_ru);
            if (fetch_ru < 7'(RUS)) present[fetch_ru] <= 1'b1;
          end
          if (copy_count == '0 || copy_count > 6'(ENTRIES)) begin
            reject <= 1'b1;
            state <= IDLE;
          end else if (user_index == copy_count && !fetch_valid) begin
            if (list_error) begin
              reject <= 1'b1;
              state <= IDLE;
            end else begin
              state <= SCAN;
            end
          end
        end

        // STEP 1 AND 2, SIG-B
        SIGB: begin
          present <= sigb_present;
          if (sigb_error) begin
            reject <= 1'b1;
            state <= IDLE;
          end else begin
            state <= SCAN;
          end
        end

        // STEP 3
        SCAN: begin
          if (present[ru]) begin
            for (int n = 0; n < 37; n++)
              look_match[n] <= 6'(n) < copy_count && copy_user[n][6:0] == ru;
            state <= LOOK;
          end else if (ru == 7'd36) begin
            state <= BASE;
          end else begin
            ru <= walk_next(ru);
          end
        end

        LOOK: begin
          look_user <= match_user;
          look_gain <= match_gain;
          look_first <= ru_first_tone(ru);
          look_pattern <= ru_pattern(ru);
          pick <= least_loaded;
          part <= '0;
          state <= PART;
        end

        PICK: begin
          pick <= least_loaded;
          state <= PART;
        end

        PART: begin
          entry_assign_we <= 1'b1;
          entry_user_we <= source_trigger;
          entry_index <= entry_next;
          entry_lane <= pick;
          entry_count <= ru_part_count;
          entry_pattern <= look_pattern;
          entry_first <= look_first;
          entry_user <= look_user;
          entry_gain <= look_gain;
          part_used[entry_next] <= 1'b1;
          part_follows[entry_next] <= part != 2'd0;
          for (int l = 0; l < LANES; l++)
            if (pick == 2'(l)) load[l] <= load[l] + 10'(ru_part_count);
          entry_next <= entry_next + 6'd1;
          if (3'(part) + 3'd1 == ru_parts(ru, 3'(LANES))) begin
            ru <= walk_next(ru);
            state <= ru == 7'd36 ? BASE : SCAN;
          end else begin
            part <= part + 2'd1;
            state <= PICK;
          end
        end

        // LANE COUNTS AND ROW BASES
        BASE: begin
          for (int l = 0; l < LANES; l++) begin
            if (lane_index == 2'(l)) begin
              lane_we[l] <= 1'b1;
              lane_count_wdata <= load[l];
              base_sum <= base_sum + 8'((load[l] + 10'd3) >> 2);
            end
          end
          lane_base_wdata <= base_sum;
          lane_index <= lane_index + 2'd1;
          if (lane_index == 2'(LANES - 1)) begin
            tone_a <= '0;
            valid_a <= 1'b1;
            in_ru <= 1'b0;
            started <= 1'b0;
            current_entry <= '0;
            following_entry <= 6'd1;
            last_valid <= '0;
            tag <= '0;
            state <= WALK;
          end
        end

        // STEP 4
        WALK: begin
          tone_a <= tone_a + 10'd1;
          if (tone_a == 10'd1023) valid_a <= 1'b0;

          if (valid_d) begin
            if (part_begin) begin
              entry_start_we <= 1'b1;
              entry_index <= walk_entry;
              entry_first <= tone_d;
              entry_user_we <= !source_trigger;
              entry_user <= hit_d ? tag : current_user;
              entry_gain <= hit_d ? tag_gain : current_gain;
              for (int l = 0; l < LANES; l++) begin
                if (walk_lane == 2'(l)) begin
                  link_we <= last_valid[l];
                  head_we[l] <= !last_valid[l];
                  link_index <= last_entry[l];
                  last_entry[l] <= walk_entry;
                  last_valid[l] <= 1'b1;
                end
              end
              link_next <= walk_entry;
              head_wdata <= walk_entry;
            end

            if (hit_d) begin
              tag <= tag + 6'd1;
              current_user <= tag;
              current_gain <= tag_gain;
            end

            if (part_end && field_follows) begin
              current_entry <= walk_entry + 6'd1;
              following_entry <= walk_entry + 6'd2;
              current_lane <= field_lane;
              current_pattern <= field_pattern;
              current_left <= field_count;
              started <= 1'b0;
              in_ru <= 1'b1;
            end else begin
              current_entry <= walk_entry;
              following_entry <= walk_entry + 6'd1;
              current_lane <= walk_lane;
              current_pattern <= walk_pattern;
              current_left <= walk_left - 9'(walk_data);
              started <= (started && !hit_d) || walk_data;
              in_ru <= walk_inside && !part_end;
            end

            word_low <= {walk_byte, word_low[23:8]};
            if (tone_d[1:0] == 2'd3) begin
              map_we <= 1'b1;
              word0_we <= tone_d[9:2] == '0;
              map_waddr <= tone_d[9:2];
              map_wdata <= {walk_byte, word_low};
            end
            if (tone_d == 10'd1023) state <= FINISH;
          end
        end

        FINISH: begin
          done <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

  end

endmodule
