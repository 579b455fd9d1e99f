// RU tables, segment lists and lane figures of both allocation sets.
module alloc_tables #(
  parameter int LANES = 4
) (
  input  logic                        rx_clk,
  input  logic                        rx_rst,
  input  logic                        scan_en,

  // WRITES FROM THE BUILD
  input  logic                        write_set,
  input  logic                        entry_assign_we,
  input  logic                        entry_user_we,
  input  logic                        entry_start_we,
  input  logic [5:0]                  entry_index,
  input  logic [1:0]                  entry_lane,
  input  logic [8:0]                  entry_count,
  input  logic [1:0]                  entry_pattern,
  input  logic [9:0]                  entry_first,
  input  logic [5:0]                  entry_user,
  input  logic [3:0]                  entry_gain,
  input  logic                        link_we,
  input  logic [5:0]                  link_index,
  input  logic [5:0]                  link_next,
  input  logic [LANES-1:0]            lane_we,
  input  logic [9:0]                  lane_count_wdata,
  input  logic [7:0]                  lane_base_wdata,
  input  logic [LANES-1:0]            head_we,
  input  logic [5:0]                  head_wdata,
  input  logic                        word0_we,
  input  logic [31:0]                 word0_wdata,

  // READS BY THE BUILD
  output logic [36:0][9:0]            build_first,
  input  logic [5:0]                  build_index,
  output logic [1:0]                  build_lane,
  output logic [8:0]                  build_count,
  output logic [1:0]                  build_pattern,

  // DATA PATH
  output logic [1:0][31:0]            map_word0,
  output logic [1:0][36:0][1:0]       ru_lane,
  output logic [1:0][36:0][5:0]       ru_user,
  output logic [1:0][LANES-1:0][9:0]  lane_count,
  output logic [1:0][LANES-1:0][7:0]  lane_base,
  output logic [1:0][LANES-1:0][5:0]  lane_head,

  input  logic                        desc_req,
  input  logic                        desc_req_set,
  input  logic [5:0]                  desc_req_index,
  output logic [3:0]                  desc_gain,
  output logic [5:0]                  desc_user,
  output logic [8:0]                  desc_count,
  output logic [9:0]                  desc_first,
  output logic [1:0]                  desc_pattern,
  output logic [5:0]                  desc_next,
  output logic                        desc_last
);

  logic [1:0][36:0][3:0] gain;
  logic [1:0][36:0][8:0] count;
  logic [1:0][36:0][9:0] first;
  logic [1:0][36:0][1:0] pattern;
  logic [1:0][36:0][5:0] next;
  logic [1:0][36:0]      last;

  // SET CLOCK GATES
  // A set's tables change only while a build writes that set, a few hundred cycles per
  // allocation, so each set's registers are clocked only in the cycles of its writes.
  logic table_write;

  assign table_write = entry_assign_we | entry_user_we | entry_start_we | link_we | (|lane_we)
                     | (|head_we) | word0_we;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic                  set_clk;
    logic [36:0][1:0]      set_lane;
    logic [36:0][5:0]      set_user;
    logic [36:0][3:0]      set_gain;
    logic [36:0][8:0]      set_count;
    logic [36:0][9:0]      set_first;
    logic [36:0][1:0]      set_pattern;
    logic [36:0][5:0]      set_next;
    logic [36:0]           set_last;
    logic [LANES-1:0][9:0] set_lane_count;
    logic [LANES-1:0][7:0] set_lane_base;
    logic [LANES-1:0][5:0] set_lane_head;
    logic [31:0]           set_word0;

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      ((table_write & (write_set == 1'(s))) | rx_rst),
      .test_enable (scan_en),
      .gclk        (set_clk)
    );

    // ENTRIES
    always_ff @(posedge set_clk) begin
      for (int e = 0; e < 37; e++) begin
        if (write_set == 1'(s) && entry_index == 6'(e)) begin
          if (entry_assign_we) begin
            set_lane[e] <= entry_lane;
            set_count[e] <= entry_count;
            set_pattern[e] <= entry_pattern;
          end
          if (entry_assign_we || entry_start_we) set_first[e] <= entry_first;
          if (entry_start_we) set_last[e] <= 1'b1;
          if (entry_user_we) begin
            set_user[e] <= entry_user;
            set_gain[e] <= entry_gain;
          end
        end
        if (write_set == 1'(s) && link_we && link_index == 6'(e)) begin
          set_next[e] <= link_next;
          set_last[e] <= 1'b0;
        end
      end
    end

    // LANES AND MAP WORD 0
    always_ff @(posedge set_clk) begin
      if (write_set == 1'(s)) begin
        for (int l = 0; l < LANES; l++) begin
          if (lane_we[l]) begin
            set_lane_count[l] <= lane_count_wdata;
            set_lane_base[l] <= lane_base_wdata;
          end
          if (head_we[l]) set_lane_head[l] <= head_wdata;
        end
        if (word0_we) set_word0 <= word0_wdata;
      end
    end

    assign ru_lane[s] = set_lane;
    assign ru_user[s] = set_user;
    assign gain[s] = set_gain;
    assign count[s] = set_count;
    assign first[s] = set_first;
    assign pattern[s] = set_pattern;
    assign next[s] = set_next;
    assign last[s] = set_last;
    assign lane_count[s] = set_lane_count;
    assign lane_base[s] = set_lane_base;
    assign lane_head[s] = set_lane_head;
    assign map_word0[s] = set_word0;
  end

  // BUILD READ PORT
  assign build_first = first[write_set];
  assign build_lane = ru_lane[write_set][build_index];
  assign build_count = count[write_set][build_index];
  assign build_pattern = pattern[write_set][build_index];

  // SEGMENT READ PORT
  // The descriptor is registered and holds between requests.
  always_ff @(posedge rx_clk) begin
    if (desc_req) begin
      desc_gain <= gain[desc_req_set][desc_req_index];
      desc_user <= ru_user[desc_req_set][desc_req_index];
      desc_count <= count[desc_req_set][desc_req_index];
      desc_first <= first[desc_req_set][desc_req_index];
      desc_pattern <= pattern[desc_req_set][desc_req_index];
      desc_next <= next[desc_req_set][desc_req_index];
      desc_last <= last[desc_req_set][desc_req_index];
    end
  end

endmodule
