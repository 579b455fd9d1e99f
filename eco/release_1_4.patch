Release 1.4's sources from release 1.6's. rtl/ holds release 1.6, which is release 1.4 with the
interrupt toggles held until the rx alive flag has been steady for four rx_clk cycles, the commit
copy confirmed five cycles after it is taken and the reset synchronisers' scan bypass on a kit cell,
and this patch takes it back to release 1.4. The bench and its runs are the same in both, so the
patch changes the RTL only.
make applies it to a copy (scripts/eco.mk, release-1.4-src), from which the metal revision A1 is
synthesised, proved and checked, and from which release-a0-src makes A0's sources. It is the reverse
of the change to rtl/, written by git diff with the old and new prefixes swapped. The copy is checked
against eco/release_1_4_rtl.sha256.

diff --git b/rtl/alloc_commit.sv a/rtl/alloc_commit.sv
index b14e2a0..d5ad847 100644
--- b/rtl/alloc_commit.sv
+++ a/rtl/alloc_commit.sv
@@ -31,7 +31,7 @@ module alloc_commit (
   state_t     state;
   logic       request;
   logic       take;
-  logic [2:0] wait_count;
+  logic [1:0] wait_count;
 
   sync_bit u_request (
     .clk(rx_clk),
@@ -42,14 +42,11 @@ module alloc_commit (
   assign take = state == IDLE && request && !copy_hold;
   assign copy_locked = take || state == CHECK;
   assign discard = state == CHECK && !request;
-  assign confirm = state == CHECK && request && wait_count == 3'd4;
+  assign confirm = state == CHECK && request && wait_count == 2'd2;
 
   // HANDSHAKE
-  // The copy counts only if the request is still up five cycles after it was taken. A request
+  // The copy counts only if the request is still up three cycles after it was taken. A request
   // that falls earlier was withdrawn by an APB reset, which may have changed the tables mid-copy.
-  // The reset clears the tables and the request at one apb_pclk edge, and the crossings' bound of
-  // one period ignores clock latency, so the confirm reads a synchroniser sample taken three cycles
-  // after the copy and the withdrawal of a torn copy is seen with two periods to spare.
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       state <= IDLE;
@@ -62,7 +59,7 @@ module alloc_commit (
           if (take) state <= CHECK;
         end
         CHECK: begin
-          wait_count <= wait_count + 3'd1;
+          wait_count <= wait_count + 2'd1;
           if (discard) state <= IDLE;
           if (confirm) begin
             commit_ack <= 1'b1;
diff --git b/rtl/alloc_decoder.sv a/rtl/alloc_decoder.sv
index 49399ea..5097ac0 100644
--- b/rtl/alloc_decoder.sv
+++ a/rtl/alloc_decoder.sv
@@ -373,12 +373,8 @@ module alloc_decoder #(
   // earlier toggle; an event that comes while a toggle is in flight waits in the cause's pending
   // flag, and events that wait together merge into one toggle. Two events thus never undo each
   // other, and every event is followed by a toggle that the APB side sees.
-  // A toggle changes only once rx_alive has held its value for four cycles: it clears four cycles
-  // after rx_alive falls and is first sent four cycles after it rises, while events wait in their
-  // pending flags. The crossings' one-period bound ignores clock latency, so the alive flag then
-  // reaches the APB side ahead of the toggles with three periods to spare, and the APB side, which
-  // ignores toggles while its copy of rx_alive is low, neither takes the clear for an event nor
-  // misses the first event after the reset.
+  // Toggles clear one cycle after rx_alive falls, so the APB side, which ignores toggles while
+  // its copy of rx_alive is low, never takes the clear for an event.
   logic ack_nomap_sync;
   logic ack_frame_sync;
   logic ack_alloc_sync;
@@ -388,9 +384,6 @@ module alloc_decoder #(
   logic free_nomap;
   logic free_frame;
   logic free_alloc;
-  logic [2:0] alive_history;  // rx_alive in the last three cycles
-  logic alive_held;
-  logic dead_held;
 
   sync_bit u_nomap_ack_sync (.clk(rx_clk), .d(ack_nomap), .q(ack_nomap_sync));
   sync_bit u_frame_ack_sync (.clk(rx_clk), .d(ack_frame), .q(ack_frame_sync));
@@ -399,10 +392,6 @@ module alloc_decoder #(
   assign free_nomap = tgl_nomap == ack_nomap_sync;
   assign free_frame = tgl_frame == ack_frame_sync;
   assign free_alloc = tgl_alloc == ack_alloc_sync;
-  assign alive_held = rx_alive && &alive_history;
-  assign dead_held = !rx_alive && !(|alive_history);
-
-  always_ff @(posedge rx_clk) alive_history <= {alive_history[1:0], rx_alive};
 
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
@@ -410,26 +399,26 @@ module alloc_decoder #(
       pend_nomap <= 1'b0;
       pend_frame <= 1'b0;
       pend_alloc <= 1'b0;
-      if (dead_held) begin
+      if (!rx_alive) begin
         tgl_nomap <= 1'b0;
         tgl_frame <= 1'b0;
         tgl_alloc <= 1'b0;
       end
     end else begin
       rx_alive <= 1'b1;
-      if (free_nomap && alive_held) begin
+      if (free_nomap) begin
         tgl_nomap <= tgl_nomap ^ (pend_nomap | nomap_pulse);
         pend_nomap <= 1'b0;
       end else begin
         pend_nomap <= pend_nomap | nomap_pulse;
       end
-      if (free_frame && alive_held) begin
+      if (free_frame) begin
         tgl_frame <= tgl_frame ^ (pend_frame | frame_pulse);
         pend_frame <= 1'b0;
       end else begin
         pend_frame <= pend_frame | frame_pulse;
       end
-      if (free_alloc && alive_held) begin
+      if (free_alloc) begin
         tgl_alloc <= tgl_alloc ^ (pend_alloc | build_reject);
         pend_alloc <= 1'b0;
       end else begin
diff --git b/rtl/reset_sync.sv a/rtl/reset_sync.sv
index a8759da..5cd770f 100644
--- b/rtl/reset_sync.sv
+++ a/rtl/reset_sync.sv
@@ -8,27 +8,13 @@ module reset_sync (
 
   logic stage1;
   logic stage2;
-  logic pin_asserted;
-  logic functional;
 
   always_ff @(posedge clk) begin
     stage1 <= !rst_n_in;
     stage2 <= stage1;
   end
 
-  assign pin_asserted = !rst_n_in;
-  assign functional = !test_mode;
-
-  // SCAN BYPASS
-  // Scan tests drive the pin directly. The bypass is a kit cell, because synthesis may cover a
-  // multiplexer with a redundant term that takes the pin around the synchroniser while test_mode is
-  // low, and that term is a path from the asynchronous pin into the reset tree.
-  AO22x1_ASAP7_75t_L u_bypass (
-    .Y  (rst_out),
-    .A1 (test_mode),
-    .A2 (pin_asserted),
-    .B1 (functional),
-    .B2 (stage2)
-  );
+  // scan tests drive the pin directly
+  assign rst_out = test_mode ? !rst_n_in : stage2;
 
 endmodule
