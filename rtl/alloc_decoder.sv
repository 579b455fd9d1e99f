// Allocation decoder: builds allocation sets from HE-SIG-B or the trigger user list and tracks their state.
module alloc_decoder #(
  parameter int LANES = 4
) (
  input  logic                        rx_clk,
  input  logic                        rx_rst,
  input  logic                        scan_en,

  input  logic                        sigb_valid,
  input  logic [7:0]                  sigb_ru_alloc,
  input  logic [1:0]                  sigb_band,
  input  logic                        sigb_center_26,
  input  logic                        sigb_last,

  input  logic                        ppdu_switch,
  input  logic                        nomap_pulse,
  input  logic                        frame_pulse,
  input  logic [1:0]                  set_in_use,

  output logic                        armed,
  output logic                        armed_set,
  output logic                        active_valid,
  output logic                        active_set,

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
  output logic                        desc_last,

  output logic                        map_we,
  output logic                        map_wset,
  output logic [7:0]                  map_waddr,
  output logic [31:0]                 map_wdata,

  input  logic                        commit_req,
  input  logic                        commit_build,
  input  logic [5:0]                  tbl_count,
  input  logic [36:0][16:0]           tbl_user,
  input  logic [39:0][3:0]            tbl_gain,
  output logic                        commit_ack,
  output logic                        rx_armed,
  output logic                        rx_active,
  output logic                        rx_alive,
  output logic                        tgl_nomap,
  output logic                        tgl_frame,
  output logic                        tgl_alloc,
  input  logic                        ack_nomap,
  input  logic                        ack_frame,
  input  logic                        ack_alloc
);

  // COPY OF THE USER LIST
  logic              copy_locked;
  logic              confirm;
  logic              discard;
  logic              copy_build;
  logic [5:0]        copy_count;
  logic [36:0][16:0] copy_user;
  logic [39:0][3:0]  copy_gain;
  logic              build_busy;

  alloc_commit u_commit (
    .rx_clk      (rx_clk),
    .rx_rst      (rx_rst),
    .scan_en     (scan_en),
    .commit_req  (commit_req),
    .commit_build(commit_build),
    .tbl_count   (tbl_count),
    .tbl_user    (tbl_user),
    .tbl_gain    (tbl_gain),
    .commit_ack  (commit_ack),
    .copy_hold   (build_busy),
    .copy_locked (copy_locked),
    .confirm     (confirm),
    .discard     (discard),
    .copy_build  (copy_build),
    .copy_count  (copy_count),
    .copy_user   (copy_user),
    .copy_gain   (copy_gain)
  );

  // SIG-B INPUT REGISTER
  // The ports arrive late in the cycle, so they are registered before any decoding.
  logic       received_valid;
  logic [7:0] received_code;
  logic [1:0] received_band;
  logic       received_centre;
  logic       received_last;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      received_valid <= 1'b0;
      received_last <= 1'b0;
    end else begin
      received_valid <= sigb_valid;
      received_last <= sigb_last;
    end
  end

  always_ff @(posedge rx_clk) begin
    received_code <= sigb_ru_alloc;
    received_band <= sigb_band;
    received_centre <= sigb_center_26;
  end

  // SIG-B SUBFIELDS
  logic [3:0][7:0] code;
  logic [3:0]      got;
  logic [3:0][7:0] sigb_code;
  logic [3:0]      sigb_got;
  logic            sigb_center;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      code <= '0;
      got <= '0;
      sigb_code <= '0;
      sigb_got <= '0;
      sigb_center <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (received_valid && received_band == 2'(c)) begin
          code[c] <= received_code;
          got[c] <= 1'b1;
        end
      end
      if (received_last) begin
        got <= '0;
        sigb_center <= received_centre;
        for (int c = 0; c < 4; c++) begin
          sigb_code[c] <= received_valid && received_band == 2'(c) ? received_code : code[c];
          sigb_got[c] <= got[c] || (received_valid && received_band == 2'(c));
        end
      end
    end
  end

  // REQUESTS AND BUILD START
  logic sigb_pending;
  logic trigger_pending;
  logic armed_trigger;            // the armed set holds a trigger allocation
  logic build_set;
  logic build_trigger;
  logic switch_delayed;
  logic target_set;
  logic start_ok;
  logic start_sigb;
  logic start_trigger;
  logic build_done;
  logic build_reject;

  always_comb begin
    if (active_valid) target_set = !active_set;
    else if (armed) target_set = armed_set;
    else target_set = set_in_use[0];
  end

  // The set-in-use flags may lag a PPDU switch by a cycle, so no build starts right after one.
  // A last subfield in the cycle of a start aborts that start, and the SIG-B build follows.
  assign start_ok = !build_busy && !copy_locked && !ppdu_switch && !switch_delayed
                    && !set_in_use[target_set];
  assign start_sigb = start_ok && sigb_pending;
  assign start_trigger = start_ok && !sigb_pending && trigger_pending && !(armed && !armed_trigger);

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      sigb_pending <= 1'b0;
      trigger_pending <= 1'b0;
      build_set <= 1'b0;
      build_trigger <= 1'b0;
      switch_delayed <= 1'b0;
    end else begin
      switch_delayed <= ppdu_switch;
      if (received_last) sigb_pending <= 1'b1;
      else if (start_sigb) sigb_pending <= 1'b0;

      if (confirm) trigger_pending <= copy_build;
      else if (discard) trigger_pending <= 1'b0;
      else if (start_sigb && armed && armed_trigger) trigger_pending <= copy_build;
      else if (build_trigger && (build_done || build_reject)) trigger_pending <= 1'b0;

      if (start_sigb || start_trigger) begin
        build_set <= target_set;
        build_trigger <= start_trigger;
      end
    end
  end

  // SET STATE
  logic armed_next;
  logic armed_set_next;
  logic active_valid_next;
  logic active_set_next;

  always_comb begin
    armed_next = armed;
    armed_set_next = armed_set;
    active_valid_next = active_valid;
    active_set_next = active_set;
    if (ppdu_switch && armed) begin
      active_valid_next = 1'b1;
      active_set_next = armed_set;
      armed_next = 1'b0;
    end
    if (start_sigb || start_trigger) armed_next = 1'b0;
    if (build_done) begin
      armed_next = 1'b1;
      armed_set_next = build_set;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      armed <= 1'b0;
      armed_set <= 1'b0;
      armed_trigger <= 1'b0;
      active_valid <= 1'b0;
      active_set <= 1'b0;
      rx_armed <= 1'b0;
      rx_active <= 1'b0;
    end else begin
      armed <= armed_next;
      armed_set <= armed_set_next;
      if (build_done) armed_trigger <= build_trigger;
      active_valid <= active_valid_next;
      active_set <= active_set_next;
      rx_armed <= armed && !trigger_pending;
      rx_active <= active_valid;
    end
  end

  // BUILD
  logic                  entry_assign_we;
  logic                  entry_user_we;
  logic                  entry_start_we;
  logic [5:0]            entry_index;
  logic [1:0]            entry_lane;
  logic [8:0]            entry_count;
  logic [1:0]            entry_pattern;
  logic [9:0]            entry_first;
  logic [5:0]            entry_user;
  logic [3:0]            entry_gain;
  logic                  link_we;
  logic [5:0]            link_index;
  logic [5:0]            link_next;
  logic [LANES-1:0]      lane_we;
  logic [9:0]            lane_count_wdata;
  logic [7:0]            lane_base_wdata;
  logic [LANES-1:0]      head_we;
  logic [5:0]            head_wdata;
  logic                  word0_we;
  logic [36:0][9:0]      build_first;
  logic [5:0]            build_index;
  logic [1:0]            build_lane;
  logic [8:0]            build_count;
  logic [1:0]            build_pattern;

  alloc_build #(
    .LANES(LANES)
  ) u_build (
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .start           (start_sigb || start_trigger),
    .start_trigger   (start_trigger),
    .abort           (received_last && (build_busy || start_sigb || start_trigger)),
    .busy            (build_busy),
    .done            (build_done),
    .reject          (build_reject),
    .sigb_code       (sigb_code),
    .sigb_got        (sigb_got),
    .sigb_center     (sigb_center),
    .copy_count      (copy_count),
    .copy_user       (copy_user),
    .copy_gain       (copy_gain),
    .entry_assign_we (entry_assign_we),
    .entry_user_we   (entry_user_we),
    .entry_start_we  (entry_start_we),
    .entry_index     (entry_index),
    .entry_lane      (entry_lane),
    .entry_count     (entry_count),
    .entry_pattern   (entry_pattern),
    .entry_first     (entry_first),
    .entry_user      (entry_user),
    .entry_gain      (entry_gain),
    .link_we         (link_we),
    .link_index      (link_index),
    .link_next       (link_next),
    .lane_we         (lane_we),
    .lane_count_wdata(lane_count_wdata),
    .lane_base_wdata (lane_base_wdata),
    .head_we         (head_we),
    .head_wdata      (head_wdata),
    .word0_we        (word0_we),
    .build_first     (build_first),
    .build_index     (build_index),
    .build_lane      (build_lane),
    .build_count     (build_count),
    .build_pattern   (build_pattern),
    .map_we          (map_we),
    .map_waddr       (map_waddr),
    .map_wdata       (map_wdata)
  );

  assign map_wset = build_set;

  // SET TABLES
  alloc_tables #(
    .LANES(LANES)
  ) u_tables (
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .scan_en         (scan_en),
    .write_set       (build_set),
    .entry_assign_we (entry_assign_we),
    .entry_user_we   (entry_user_we),
    .entry_start_we  (entry_start_we),
    .entry_index     (entry_index),
    .entry_lane      (entry_lane),
    .entry_count     (entry_count),
    .entry_pattern   (entry_pattern),
    .entry_first     (entry_first),
    .entry_user      (entry_user),
    .entry_gain      (entry_gain),
    .link_we         (link_we),
    .link_index      (link_index),
    .link_next       (link_next),
    .lane_we         (lane_we),
    .lane_count_wdata(lane_count_wdata),
    .lane_base_wdata (lane_base_wdata),
    .head_we         (head_we),
    .head_wdata      (head_wdata),
    .word0_we        (word0_we),
    .word0_wdata     (map_wdata),
    .build_first     (build_first),
    .build_index     (build_index),
    .build_lane      (build_lane),
    .build_count     (build_count),
    .build_pattern   (build_pattern),
    .map_word0       (map_word0),
    .ru_lane         (ru_lane),
    .ru_user         (ru_user),
    .lane_count      (lane_count),
    .lane_base       (lane_base),
    .lane_head       (lane_head),
    .desc_req        (desc_req),
    .desc_req_set    (desc_req_set),
    .desc_req_index  (desc_req_index),
    .desc_gain       (desc_gain),
    .desc_user       (desc_user),
    .desc_count      (desc_count),
    .desc_first      (desc_first),
    .desc_pattern    (desc_pattern),
    .desc_next       (desc_next),
    .desc_last       (desc_last)
  );

  // INTERRUPT CAUSES
  // Each cause crosses as a toggle that the APB side returns through its own synchroniser. A
  // cause toggles only when the returned copy equals its toggle, so the APB side has seen every
  // earlier toggle; an event that comes while a toggle is in flight waits in the cause's pending
  // flag, and events that wait together merge into one toggle. Two events thus never undo each
  // other, and every event is followed by a toggle that the APB side sees.
  // A toggle changes only once rx_alive has held its value for four cycles: it clears four cycles
  // after rx_alive falls and is first sent four cycles after it rises, while events wait in their
  // pending flags. The crossings' one-period bound ignores clock latency, so the alive flag then
  // reaches the APB side ahead of the toggles with three periods to spare, and the APB side, which
  // ignores toggles while its copy of rx_alive is low, neither takes the clear for an event nor
  // misses the first event after the reset.
  logic ack_nomap_sync;
  logic ack_frame_sync;
  logic ack_alloc_sync;
  logic pend_nomap;
  logic pend_frame;
  logic pend_alloc;
  logic free_nomap;
  logic free_frame;
  logic free_alloc;
  logic [2:0] alive_history;  // rx_alive in the last three cycles
  logic alive_held;
  logic dead_held;

  sync_bit u_nomap_ack_sync (.clk(rx_clk), .d(ack_nomap), .q(ack_nomap_sync));
  sync_bit u_frame_ack_sync (.clk(rx_clk), .d(ack_frame), .q(ack_frame_sync));
  sync_bit u_alloc_ack_sync (.clk(rx_clk), .d(ack_alloc), .q(ack_alloc_sync));

  assign free_nomap = tgl_nomap == ack_nomap_sync;
  assign free_frame = tgl_frame == ack_frame_sync;
  assign free_alloc = tgl_alloc == ack_alloc_sync;
  assign alive_held = rx_alive && &alive_history;
  assign dead_held = !rx_alive && !(|alive_history);

  always_ff @(posedge rx_clk) alive_history <= {alive_history[1:0], rx_alive};

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      rx_alive <= 1'b0;
      pend_nomap <= 1'b0;
      pend_frame <= 1'b0;
      pend_alloc <= 1'b0;
      if (dead_held) begin
        tgl_nomap <= 1'b0;
        tgl_frame <= 1'b0;
        tgl_alloc <= 1'b0;
      end
    end else begin
      rx_alive <= 1'b1;
      if (free_nomap && alive_held) begin
        tgl_nomap <= tgl_nomap ^ (pend_nomap | nomap_pulse);
        pend_nomap <= 1'b0;
      end else begin
        pend_nomap <= pend_nomap | nomap_pulse;
      end
      if (free_frame && alive_held) begin
        tgl_frame <= tgl_frame ^ (pend_frame | frame_pulse);
        pend_frame <= 1'b0;
      end else begin
        pend_frame <= pend_frame | frame_pulse;
      end
      if (free_alloc && alive_held) begin
        tgl_alloc <= tgl_alloc ^ (pend_alloc | build_reject);
        pend_alloc <= 1'b0;
      end else begin
        pend_alloc <= pend_alloc | build_reject;
      end
    end
  end

endmodule
