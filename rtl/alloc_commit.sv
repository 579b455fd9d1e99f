// Receive side of the commit handshake with the rx copy of the user list and SIG-B gains.
module alloc_commit (
  input  logic              rx_clk,
  input  logic              rx_rst,
  input  logic              scan_en,

  input  logic              commit_req,
  input  logic              commit_build,
  input  logic [5:0]        tbl_count,
  input  logic [36:0][16:0] tbl_user,
  input  logic [39:0][3:0]  tbl_gain,
  output logic              commit_ack,

  input  logic              copy_hold,      // the build engine reads the copy
  output logic              copy_locked,    // copy taken but not yet confirmed
  output logic              confirm,
  output logic              discard,

  output logic              copy_build,
  output logic [5:0]        copy_count,
  output logic [36:0][16:0] copy_user,
  output logic [39:0][3:0]  copy_gain
);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    ACKED
  } state_t;

  state_t     state;
  logic       request;
  logic       take;
  logic [2:0] wait_count;

  sync_bit u_request (
    .clk(rx_clk),
    .d  (commit_req),
    .q  (request)
  );

  assign take = state == IDLE && request && !copy_hold;
  assign copy_locked = take || state == CHECK;
  assign discard = state == CHECK && !request;
  assign confirm = state == CHECK && request && wait_count == 3'd4;

  // HANDSHAKE
  // The copy counts only if the request is still up five cycles after it was taken. A request
  // that falls earlier was withdrawn by an APB reset, which may have changed the tables mid-copy.
  // The reset clears the tables and the request at one apb_pclk edge, and the crossings' bound of
  // one period ignores clock latency, so the confirm reads a synchroniser sample taken three cycles
  // after the copy and the withdrawal of a torn copy is seen with two periods to spare.
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      state <= IDLE;
      wait_count <= '0;
      commit_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (take) state <= CHECK;
        end
        CHECK: begin
          wait_count <= wait_count + 3'd1;
          if (discard) state <= IDLE;
          if (confirm) begin
            commit_ack <= 1'b1;
            state <= ACKED;
          end
        end
        default: begin
          if (!request) begin
            commit_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // COPY
  // The copy changes once per commit, so its registers are clocked only when it is taken or
  // cleared.
  logic copy_clk;

  clock_gate u_gate (
    .clk         (rx_clk),
    .enable      (take | discard | rx_rst),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (take) copy_user <= tbl_user;
  end

  // The gains are read by every SIG-B build, so they clear with the rx reset and with a
  // cancelled copy, as the APB table does.
  always_ff @(posedge copy_clk) begin
    if (rx_rst || discard) begin
      copy_build <= 1'b0;
      copy_count <= '0;
      copy_gain <= '0;
    end else if (take) begin
      copy_build <= commit_build;
      copy_count <= tbl_count;
      copy_gain <= tbl_gain;
    end
  end

endmodule
