// Uplink OFDMA tone extractor of an 80 MHz, eight-chain 802.11ax receiver.
module tone_extractor #(
  parameter int LANES = 3
) (
  input  logic                 rx_clk,
  input  logic                 rx_rst_n,

  input  logic                 fft_valid,
  input  logic                 fft_sym_start,
  input  logic                 fft_ppdu_start,
  input  logic [511:0]         fft_data,

  input  logic                 sigb_valid,
  input  logic [7:0]           sigb_ru_alloc,
  input  logic [1:0]           sigb_band,
  input  logic                 sigb_center_26,
  input  logic                 sigb_last,

  output logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_first,
  output logic [LANES-1:0]     lane_last,
  output logic [6*LANES-1:0]   lane_user,
  output logic [10*LANES-1:0]  lane_tone,
  output logic [256*LANES-1:0] lane_data,

  output logic                 pilot_valid,
  output logic [5:0]           pilot_user,
  output logic [9:0]           pilot_tone,
  output logic [255:0]         pilot_data,

  input  logic                 apb_pclk,
  input  logic                 apb_presetn,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          scan_in,      // reaches the chains once they are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out
);

  // Scan chains are stitched in the layout, which connects scan_in and scan_out.
  assign scan_out = '0;

  // RESETS
  logic rx_rst;
  logic apb_rst;

  reset_sync u_rx_rst (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_out   (rx_rst)
  );

  reset_sync u_apb_rst (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .test_mode (test_mode),
    .rst_out   (apb_rst)
  );

  // ALLOCATION SETS
  logic                       armed;
  logic                       armed_set;
  logic                       active_valid;
  logic                       active_set;
  logic [1:0][31:0]           map_word0;
  logic [1:0][36:0][1:0]      ru_lane;
  logic [1:0][36:0][5:0]      ru_user;
  logic [1:0][LANES-1:0][9:0] lane_count;
  logic [1:0][LANES-1:0][7:0] lane_base;
  logic [1:0][LANES-1:0][5:0] lane_head;
  logic                       desc_req;
  logic                       desc_req_set;
  logic [5:0]                 desc_req_index;
  logic [3:0]                 desc_gain;
  logic [5:0]                 desc_user;
  logic [8:0]                 desc_count;
  logic [9:0]                 desc_first;
  logic [1:0]                 desc_pattern;
  logic [5:0]                 desc_next;
  logic                       desc_last;
  logic                       map_we;
  logic                       map_wset;
  logic [7:0]                 map_waddr;
  logic [31:0]                map_wdata;
  logic [1:0]                 set_in_use;
  logic                       ppdu_switch;
  logic                       nomap_pulse;
  logic                       frame_pulse;

  // COMMIT CROSSING
  logic                       commit_req;
  logic                       commit_build;
  logic [5:0]                 tbl_count;
  logic [36:0][16:0]          tbl_user;
  logic [39:0][3:0]           tbl_gain;
  logic                       commit_ack;
  logic                       rx_armed;
  logic                       rx_active;
  logic                       rx_alive;
  logic                       tgl_nomap;
  logic                       tgl_frame;
  logic                       tgl_alloc;
  logic                       ack_nomap;
  logic                       ack_frame;
  logic                       ack_alloc;

  alloc_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .rx_clk         (rx_clk),
    .rx_rst         (rx_rst),
    .scan_en        (scan_en),
    .sigb_valid     (sigb_valid),
    .sigb_ru_alloc  (sigb_ru_alloc),
    .sigb_band      (sigb_band),
    .sigb_center_26 (sigb_center_26),
    .sigb_last      (sigb_last),
    .ppdu_switch    (ppdu_switch),
    .nomap_pulse    (nomap_pulse),
    .frame_pulse    (frame_pulse),
    .set_in_use     (set_in_use),
    .armed          (armed),
    .armed_set      (armed_set),
    .active_valid   (active_valid),
    .active_set     (active_set),
    .map_word0      (map_word0),
    .ru_lane        (ru_lane),
    .ru_user        (ru_user),
    .lane_count     (lane_count),
    .lane_base      (lane_base),
    .lane_head      (lane_head),
    .desc_req       (desc_req),
    .desc_req_set   (desc_req_set),
    .desc_req_index (desc_req_index),
    .desc_gain      (desc_gain),
    .desc_user      (desc_user),
    .desc_count     (desc_count),
    .desc_first     (desc_first),
    .desc_pattern   (desc_pattern),
    .desc_next      (desc_next),
    .desc_last      (desc_last),
    .map_we         (map_we),
    .map_wset       (map_wset),
    .map_waddr      (map_waddr),
    .map_wdata      (map_wdata),
    .commit_req     (commit_req),
    .commit_build   (commit_build),
    .tbl_count      (tbl_count),
    .tbl_user       (tbl_user),
    .tbl_gain       (tbl_gain),
    .commit_ack     (commit_ack),
    .rx_armed       (rx_armed),
    .rx_active      (rx_active),
    .rx_alive       (rx_alive),
    .tgl_nomap      (tgl_nomap),
    .tgl_frame      (tgl_frame),
    .tgl_alloc      (tgl_alloc),
    .ack_nomap      (ack_nomap),
    .ack_frame      (ack_frame),
    .ack_alloc      (ack_alloc)
  );

  apb_regs #(
    .LANES (LANES)
  ) u_apb (
    .apb_pclk     (apb_pclk),
    .apb_rst      (apb_rst),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .commit_req   (commit_req),
    .commit_build (commit_build),
    .tbl_count    (tbl_count),
    .tbl_user     (tbl_user),
    .tbl_gain     (tbl_gain),
    .commit_ack   (commit_ack),
    .rx_armed     (rx_armed),
    .rx_active    (rx_active),
    .rx_alive     (rx_alive),
    .tgl_nomap    (tgl_nomap),
    .tgl_frame    (tgl_frame),
    .tgl_alloc    (tgl_alloc),
    .ack_nomap    (ack_nomap),
    .ack_frame    (ack_frame),
    .ack_alloc    (ack_alloc)
  );

  // TONE MAPS
  logic [1:0]       map_re;
  logic [7:0]       map_raddr;
  logic [1:0][31:0] map_rdata;

  for (genvar s = 0; s < 2; s++) begin : g_map
    logic write;

    assign write = map_we & (map_wset == 1'(s));

    sram_256x32 u_map (
      .clk       (rx_clk),
      .rst       (rx_rst),
      .scan_en   (scan_en),
      .ce        (write | map_re[s]),
      .we        (write),
      .addr      (write ? map_waddr : map_raddr),
      .wdata     (map_wdata),
      .rdata     (map_rdata[s]),
      .test_mode (test_mode)
    );
  end

  // INPUT AND CLASSES
  logic         beat_valid;
  logic         beat_start;
  logic         beat_ppdu;
  logic [8:0]   beat_index;
  logic [511:0] beat_data;
  logic [1:0]   class_use;
  logic         tone_set;
  logic         tone_last;
  logic         a_data;
  logic [1:0]   a_lane;
  logic [8:0]   a_index;
  logic         b_data;
  logic [1:0]   b_lane;
  logic [8:0]   b_index;
  logic [511:0] tone_data;
  logic         tone_pilot;
  logic [5:0]   tone_ru;
  logic [9:0]   tone_index;

  fft_input u_fft_input (
    .clk            (rx_clk),
    .rst            (rx_rst),
    .fft_valid      (fft_valid),
    .fft_sym_start  (fft_sym_start),
    .fft_ppdu_start (fft_ppdu_start),
    .fft_data       (fft_data),
    .beat_valid     (beat_valid),
    .beat_start     (beat_start),
    .beat_ppdu      (beat_ppdu),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .frame_pulse    (frame_pulse)
  );

  tone_classifier #(
    .LANES (LANES)
  ) u_classifier (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .beat_valid   (beat_valid),
    .beat_start   (beat_start),
    .beat_ppdu    (beat_ppdu),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .armed        (armed),
    .armed_set    (armed_set),
    .active_valid (active_valid),
    .active_set   (active_set),
    .map_word0    (map_word0),
    .ru_lane      (ru_lane),
    .map_re       (map_re),
    .map_raddr    (map_raddr),
    .map_rdata    (map_rdata),
    .ppdu_switch  (ppdu_switch),
    .nomap_pulse  (nomap_pulse),
    .set_use      (class_use),
    .tone_set     (tone_set),
    .tone_last    (tone_last),
    .a_data       (a_data),
    .a_lane       (a_lane),
    .a_index      (a_index),
    .b_data       (b_data),
    .b_lane       (b_lane),
    .b_index      (b_index),
    .tone_data    (tone_data),
    .pilot_valid  (tone_pilot),
    .pilot_ru     (tone_ru),
    .pilot_tone   (tone_index)
  );

  pilot_path u_pilot (
    .clk         (rx_clk),
    .rst         (rx_rst),
    .scan_en     (scan_en),
    .tone_pilot  (tone_pilot),
    .tone_set    (tone_set),
    .tone_ru     (tone_ru),
    .tone_index  (tone_index),
    .tone_data   (tone_data[255:0]),
    .ru_user     (ru_user),
    .pilot_valid (pilot_valid),
    .pilot_user  (pilot_user),
    .pilot_tone  (pilot_tone),
    .pilot_data  (pilot_data)
  );

  // SYMBOL BUFFERS
  logic [1:0][3:0]         write_en;
  logic [3:0][7:0]         write_row;
  logic [3:0][255:0]       write_data;
  logic                    done;
  logic                    done_buffer;
  logic                    done_set;
  logic [1:0][3:0]         read_en;
  logic [3:0][7:0]         read_row;
  logic [1:0][3:0]         capture;
  logic [1:0][3:0][255:0]  bank_data;

  steering #(
    .LANES (LANES)
  ) u_steering (
    .clk         (rx_clk),
    .rst         (rx_rst),
    .scan_en     (scan_en),
    .tone_set    (tone_set),
    .tone_last   (tone_last),
    .a_data      (a_data),
    .a_lane      (a_lane),
    .a_index     (a_index),
    .b_data      (b_data),
    .b_lane      (b_lane),
    .b_index     (b_index),
    .tone_data   (tone_data),
    .lane_base   (lane_base),
    .write_en    (write_en),
    .write_row   (write_row),
    .write_data  (write_data),
    .done        (done),
    .done_buffer (done_buffer),
    .done_set    (done_set)
  );

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    symbol_buffer u_buffer (
      .clk        (rx_clk),
      .rst        (rx_rst),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .write_en   (write_en[b]),
      .write_row  (write_row),
      .write_data (write_data),
      .read_en    (read_en[b]),
      .read_row   (read_row),
      .capture    (capture[b]),
      .bank_data  (bank_data[b])
    );
  end

  // READ SIDE
  logic [LANES-1:0]      take;
  logic                  take_buffer;
  logic [LANES-1:0][1:0] take_bank;
  logic [LANES-1:0]      tag_valid;
  logic [LANES-1:0]      tag_first;
  logic [LANES-1:0]      tag_last;
  logic [LANES-1:0][5:0] tag_user;
  logic [LANES-1:0][9:0] tag_tone;
  logic [LANES-1:0][3:0] tag_gain;

  buffer_control #(
    .LANES (LANES)
  ) u_buffer_control (
    .clk            (rx_clk),
    .rst            (rx_rst),
    .tone_last      (tone_last),
    .tone_set       (tone_set),
    .done           (done),
    .done_buffer    (done_buffer),
    .done_set       (done_set),
    .class_use      (class_use),
    .set_in_use     (set_in_use),
    .lane_count     (lane_count),
    .lane_base      (lane_base),
    .lane_head      (lane_head),
    .desc_req       (desc_req),
    .desc_req_set   (desc_req_set),
    .desc_req_index (desc_req_index),
    .desc_gain      (desc_gain),
    .desc_user      (desc_user),
    .desc_count     (desc_count),
    .desc_first     (desc_first),
    .desc_pattern   (desc_pattern),
    .desc_next      (desc_next),
    .desc_last      (desc_last),
    .read_en        (read_en),
    .read_row       (read_row),
    .capture        (capture),
    .take           (take),
    .take_buffer    (take_buffer),
    .take_bank      (take_bank),
    .tag_valid      (tag_valid),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_user       (tag_user),
    .tag_tone       (tag_tone),
    .tag_gain       (tag_gain)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         gclk;
    logic [255:0] lane_tone_data;

    lane_crossbar u_crossbar (
      .gclk        (gclk),
      .bank_data   (bank_data),
      .take        (take[l]),
      .take_buffer (take_buffer),
      .take_bank   (take_bank[l]),
      .tone_data   (lane_tone_data)
    );

    lane_scaler u_scaler (
      .clk        (rx_clk),
      .rst        (rx_rst),
      .scan_en    (scan_en),
      .gclk       (gclk),
      .take       (take[l]),
      .tag_valid  (tag_valid[l]),
      .tag_first  (tag_first[l]),
      .tag_last   (tag_last[l]),
      .tag_user   (tag_user[l]),
      .tag_tone   (tag_tone[l]),
      .tag_gain   (tag_gain[l]),
      .tone_data  (lane_tone_data),
      .lane_valid (lane_valid[l]),
      .lane_first (lane_first[l]),
      .lane_last  (lane_last[l]),
      .lane_user  (lane_user[6*l +: 6]),
      .lane_tone  (lane_tone[10*l +: 10]),
      .lane_data  (lane_data[256*l +: 256])
    );
  end

endmodule
