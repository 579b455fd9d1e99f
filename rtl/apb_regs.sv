// APB register file with the user and SIG-B gain tables and the APB side of the commit handshake.
module apb_regs #(
  parameter int LANES = 4
) (
  input  logic              apb_pclk,
  input  logic              apb_rst,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]       apb_paddr,      // bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              irq,

  output logic              commit_req,
  output logic              commit_build,
  output logic [5:0]        tbl_count,
  output logic [36:0][16:0] tbl_user,
  output logic [39:0][3:0]  tbl_gain,

  input  logic              commit_ack,
  input  logic              rx_armed,
  input  logic              rx_active,
  input  logic              rx_alive,
  input  logic              tgl_nomap,
  input  logic              tgl_frame,
  input  logic              tgl_alloc,
  output logic              ack_nomap,
  output logic              ack_frame,
  output logic              ack_alloc
);

  localparam logic [3:0] VERSION = 4'd3;

  logic [3:0]  version;
  logic [31:0] id_value;

  // ID
  // The version bits come from tie cells, so a later metal change can set a new version.
  id_version #(.VALUE(VERSION)) u_version (.version(version));
  assign id_value = {16'h5458, 4'h0, version, 4'h0, 4'(LANES)};

  localparam int DONE = 0;
  localparam int NOMAP = 1;
  localparam int RXRST = 2;
  localparam int FRAME = 3;
  localparam int ALLOC = 4;

  // SYNCHRONISERS
  logic ack_sync;
  logic armed_sync;
  logic active_sync;
  logic alive_sync;
  logic nomap_sync;
  logic frame_sync;
  logic alloc_sync;

  sync_bit u_ack_sync (.clk(apb_pclk), .d(commit_ack), .q(ack_sync));
  sync_bit u_armed_sync (.clk(apb_pclk), .d(rx_armed), .q(armed_sync));
  sync_bit u_active_sync (.clk(apb_pclk), .d(rx_active), .q(active_sync));
  sync_bit u_alive_sync (.clk(apb_pclk), .d(rx_alive), .q(alive_sync));
  sync_bit u_nomap_sync (.clk(apb_pclk), .d(tgl_nomap), .q(nomap_sync));
  sync_bit u_frame_sync (.clk(apb_pclk), .d(tgl_frame), .q(frame_sync));
  sync_bit u_alloc_sync (.clk(apb_pclk), .d(tgl_alloc), .q(alloc_sync));

  // Each synchronised toggle returns to the rx domain, which sends the next toggle of its cause
  // only once the copy has come back.
  assign ack_nomap = nomap_sync;
  assign ack_frame = frame_sync;
  assign ack_alloc = alloc_sync;

  // ACCESS DECODE
  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        busy;
  logic        table_address;
  logic        write;
  logic [31:0] read_data;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable && !apb_rst;
  assign table_address = word == 10'h004 || word == 10'h005 || (word >= 10'h008 && word <= 10'h00c)
                         || (word >= 10'h040 && word <= 10'h064);
  assign apb_pready = !apb_rst;
  assign write = access && apb_pwrite && !apb_pslverr;

  // RESPONSE
  // The response is decoded in the setup phase and shows for the one access phase that follows,
  // because every access completes in its first access phase.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst || !setup) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_data;
      apb_pslverr <= apb_pwrite && busy && table_address;
    end
  end

  // TABLES
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      tbl_count <= '0;
      tbl_user <= '0;
      tbl_gain <= '0;
    end else if (write) begin
      if (word == 10'h005) tbl_count <= apb_pwdata[5:0];
      for (int g = 0; g < 5; g++)
        if (word == 10'(8 + g)) tbl_gain[8 * g +: 8] <= apb_pwdata;
      for (int n = 0; n < 37; n++)
        if (word == 10'(64 + n)) tbl_user[n] <= {apb_pwdata[19:16], apb_pwdata[13:8], apb_pwdata[6:0]};
    end
  end

  // COMMIT HANDSHAKE
  logic releasing;
  logic commit_done;

  assign busy = commit_req || releasing;
  assign commit_done = releasing && !ack_sync;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      commit_req <= 1'b0;
      commit_build <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (write && word == 10'h004) begin
        commit_req <= 1'b1;
        commit_build <= apb_pwdata[0];
      end
      if (commit_req && ack_sync) begin
        commit_req <= 1'b0;
        releasing <= 1'b1;
      end
      if (commit_done) releasing <= 1'b0;
    end
  end

  // INTERRUPTS
  // The previous copies follow their synchronisers through an APB reset, so that a reset does
  // not show up as an event when it ends.
  logic       alive_last;
  logic       nomap_last;
  logic       frame_last;
  logic       alloc_last;
  logic       rx_down;
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic [4:0] event_set;
  logic [4:0] clear;

  always_ff @(posedge apb_pclk) begin
    alive_last <= alive_sync;
    nomap_last <= nomap_sync;
    frame_last <= frame_sync;
    alloc_last <= alloc_sync;
  end

  always_comb begin
    event_set = '0;
    event_set[DONE] = commit_done;
    event_set[NOMAP] = alive_sync && nomap_sync != nomap_last;
    event_set[RXRST] = rx_down && alive_sync;
    event_set[FRAME] = alive_sync && frame_sync != frame_last;
    event_set[ALLOC] = alive_sync && alloc_sync != alloc_last;
    clear = write && word == 10'h002 ? apb_pwdata[4:0] : 5'd0;
  end

  // An rx reset that starts while the APB domain is in reset is not reported.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      rx_down <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      if (alive_last && !alive_sync) rx_down <= 1'b1;
      else if (alive_sync) rx_down <= 1'b0;
      irq_status <= (irq_status & ~clear) | event_set;
      if (write && word == 10'h003) irq_enable <= apb_pwdata[4:0];
      irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    case (word)
      10'h000: read_data = id_value;
      10'h001: read_data = {29'd0, active_sync, busy, armed_sync};
      10'h002: read_data = {27'd0, irq_status};
      10'h003: read_data = {27'd0, irq_enable};
      10'h005: read_data = {26'd0, tbl_count};
      default: begin
        for (int g = 0; g < 5; g++)
          if (word == 10'(8 + g)) read_data = tbl_gain[8 * g +: 8];
        for (int n = 0; n < 37; n++)
          if (word == 10'(64 + n))
            read_data = {12'd0, tbl_user[n][16:13], 2'd0, tbl_user[n][12:7], 1'b0, tbl_user[n][6:0]};
      end
    endcase
  end

endmodule
