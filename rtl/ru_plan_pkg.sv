// The 80 MHz RU tone plan and pilot positions used by the allocation decoder.
package ru_plan_pkg;

  localparam int RUS = 68;
  localparam int ENTRIES = 37;
  localparam int POSITIONS = 37;

  // RU INDEX RANGES
  localparam logic [6:0] FIRST_52 = 7'd37;
  localparam logic [6:0] FIRST_106 = 7'd53;
  localparam logic [6:0] FIRST_242 = 7'd61;
  localparam logic [6:0] FIRST_484 = 7'd65;
  localparam logic [6:0] RU_996 = 7'd67;
  localparam logic [6:0] CENTRE_26 = 7'd18;

  // RU EDGES, SUBCARRIERS
  localparam int RU_LOW [RUS] = '{
    -499, -473, -445, -419, -392, -365, -339, -311, -285,
    -257, -231, -203, -177, -150, -123,  -97,  -69,  -43,
     -16,
      18,   44,   72,   98,  125,  152,  178,  206,  232,
     260,  286,  314,  340,  367,  394,  420,  448,  474,
    -499, -445, -365, -311, -257, -203, -123,  -69,
      18,   72,  152,  206,  260,  314,  394,  448,
    -499, -365, -257, -123,   18,  152,  260,  394,
    -500, -258,   17,  259,
    -500,   17,
    -500
  };

  localparam int RU_HIGH [RUS] = '{
    -474, -448, -420, -394, -367, -340, -314, -286, -260,
    -232, -206, -178, -152, -125,  -98,  -72,  -44,  -18,
      16,
      43,   69,   97,  123,  150,  177,  203,  231,  257,
     285,  311,  339,  365,  392,  419,  445,  473,  499,
    -448, -394, -314, -260, -206, -152,  -72,  -18,
      69,  123,  203,  257,  311,  365,  445,  499,
    -394, -260, -152,  -18,  123,  257,  365,  499,
    -259,  -17,  258,  500,
     -17,  500,
     500
  };

  // PILOT SUBCARRIERS, POSITIVE HALF
  localparam int PILOTS_SMALL [37] = '{
     10,  24,  38,  50,  64,  78,  92, 104, 118, 130, 144, 158, 172, 184, 198, 212, 226, 238, 252,
    266, 280, 292, 306, 320, 334, 346, 360, 372, 386, 400, 414, 426, 440, 454, 468, 480, 494
  };
  localparam int PILOTS_MEDIUM [16] = '{
    24, 50, 92, 118, 158, 184, 226, 252, 266, 292, 334, 360, 400, 426, 468, 494
  };
  localparam int PILOTS_FULL [8] = '{24, 92, 158, 226, 266, 334, 400, 468};

  typedef logic [1023:0] tone_set_t;
  typedef logic [RUS-1:0][POSITIONS-1:0] mask_table_t;

  function automatic tone_set_t small_pilots();
    tone_set_t set = '0;
    for (int i = 0; i < 37; i++) begin
      set[512 + PILOTS_SMALL[i]] = 1'b1;
      set[512 - PILOTS_SMALL[i]] = 1'b1;
    end
    return set;
  endfunction

  function automatic tone_set_t medium_pilots();
    tone_set_t set = '0;
    for (int i = 0; i < 16; i++) begin
      set[512 + PILOTS_MEDIUM[i]] = 1'b1;
      set[512 - PILOTS_MEDIUM[i]] = 1'b1;
    end
    return set;
  endfunction

  function automatic tone_set_t full_pilots();
    tone_set_t set = '0;
    for (int i = 0; i < 8; i++) begin
      set[512 + PILOTS_FULL[i]] = 1'b1;
      set[512 - PILOTS_FULL[i]] = 1'b1;
    end
    return set;
  endfunction

  localparam tone_set_t PILOT_SMALL = small_pilots();
  localparam tone_set_t PILOT_MEDIUM = medium_pilots();
  localparam tone_set_t PILOT_FULL = full_pilots();

  // 26-tone positions inside each RU, for the overlap check
  function automatic mask_table_t position_masks();
    mask_table_t masks = '0;
    for (int r = 0; r < RUS; r++)
      for (int p = 0; p < POSITIONS; p++)
        masks[r][p] = RU_LOW[r] <= RU_LOW[p] && RU_HIGH[p] <= RU_HIGH[r];
    return masks;
  endfunction

  localparam mask_table_t RU_MASK = position_masks();

  // RU PROPERTIES
  function automatic logic [36:0] ru_mask(input logic [6:0] ru);
    return ru < 7'(RUS) ? RU_MASK[ru] : '0;
  endfunction

  function automatic logic [9:0] ru_first_tone(input logic [6:0] ru);
    logic [9:0] first = '0;
    for (int r = 0; r < RUS; r++)
      if (ru == 7'(r)) first = 10'(RU_LOW[r] + 512);
    return first;
  endfunction

  // 0 for 26 and 52-tone RUs, 1 for 106, 242 and 484, 2 for 996
  function automatic logic [1:0] ru_pattern(input logic [6:0] ru);
    if (ru < FIRST_106) return 2'd0;
    if (ru < RU_996) return 2'd1;
    return 2'd2;
  endfunction

  function automatic logic [2:0] ru_parts(input logic [6:0] ru, input logic [2:0] lanes);
    if (ru == RU_996) return lanes;
    if (ru >= FIRST_484) return 3'd2;
    return 3'd1;
  endfunction

  function automatic logic [8:0] part_count(input logic [6:0] ru, input logic [1:0] part,
                                            input int lanes);
    if (ru < FIRST_52) return 9'd24;
    if (ru < FIRST_106) return 9'd48;
    if (ru < FIRST_242) return 9'd102;
    if (ru < RU_996) return 9'd234;
    return 9'(980 / lanes + (int'(part) < 980 % lanes ? 1 : 0));
  endfunction

  // Largest first, ascending index within a size; 36 ends the walk.
  function automatic logic [6:0] walk_next(input logic [6:0] ru);
    case (ru)
      7'd67:   return 7'd65;
      7'd66:   return 7'd61;
      7'd64:   return 7'd53;
      7'd60:   return 7'd37;
      7'd52:   return 7'd0;
      default: return ru + 7'd1;
    endcase
  endfunction

  // HE-SIG-B RU ALLOCATION SUBFIELD
  localparam logic [1:0] KIND_20 = 2'd0;
  localparam logic [1:0] KIND_242 = 2'd1;
  localparam logic [1:0] KIND_484 = 2'd2;
  localparam logic [1:0] KIND_996 = 2'd3;

  typedef struct packed {
    logic       reserved;
    logic [1:0] kind;
    logic       users;      // 242, 484 and 996-tone kinds
    logic [8:0] ru26;       // 26-tone positions 1 to 9
    logic [3:0] ru52;       // 52-tone positions 1 to 4
    logic [1:0] ru106;      // 106-tone positions 1 and 2
  } subfield_t;

  function automatic subfield_t decode_subfield(input logic [7:0] code);
    subfield_t field = '0;
    if (code < 8'd16) begin
      field.ru26[4] = 1'b1;
      if (code[3]) field.ru52[0] = 1'b1; else field.ru26[1:0] = 2'b11;
      if (code[2]) field.ru52[1] = 1'b1; else field.ru26[3:2] = 2'b11;
      if (code[1]) field.ru52[2] = 1'b1; else field.ru26[6:5] = 2'b11;
      if (code[0]) field.ru52[3] = 1'b1; else field.ru26[8:7] = 2'b11;
    end else if (code < 8'd24) begin
      field.ru52[1:0] = 2'b11;
      field.ru106[1] = 1'b1;
    end else if (code < 8'd32) begin
      field.ru106[0] = 1'b1;
      field.ru52[3:2] = 2'b11;
    end else if (code < 8'd64) begin
      field.ru26[4] = 1'b1;
      if (code[4]) field.ru52[0] = 1'b1; else field.ru26[1:0] = 2'b11;
      if (code[3]) field.ru52[1] = 1'b1; else field.ru26[3:2] = 2'b11;
      field.ru106[1] = 1'b1;
    end else if (code < 8'd96) begin
      field.ru106[0] = 1'b1;
      field.ru26[4] = 1'b1;
      if (code[4]) field.ru52[2] = 1'b1; else field.ru26[6:5] = 2'b11;
      if (code[3]) field.ru52[3] = 1'b1; else field.ru26[8:7] = 2'b11;
    end else if (code < 8'd112) begin
      field.ru106 = 2'b11;
    end else if (code == 8'd112) begin
      field.ru52 = 4'b1111;
    end else if (code == 8'd113) begin
      field.kind = KIND_242;
    end else if (code == 8'd114) begin
      field.kind = KIND_484;
    end else if (code == 8'd115) begin
      field.kind = KIND_996;
    end else if (code < 8'd128) begin
      field.reserved = 1'b1;
    end else if (code < 8'd192) begin
      field.ru106 = 2'b11;
      field.ru26[4] = 1'b1;
    end else if (code < 8'd200) begin
      field.kind = KIND_242;
      field.users = 1'b1;
    end else if (code < 8'd208) begin
      field.kind = KIND_484;
      field.users = 1'b1;
    end else if (code < 8'd216) begin
      field.kind = KIND_996;
      field.users = 1'b1;
    end else begin
      field.reserved = 1'b1;
    end
    return field;
  endfunction

  // 80 MHz index of the k-th 26-tone position of subchannel c, skipping the centre RU
  function automatic int small_index(input int c, input int k);
    return 9 * c + k + (c >= 2 ? 1 : 0);
  endfunction

endpackage
