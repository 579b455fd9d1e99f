Release 1.1's RTL from release 1.3's. This patch takes release 1.3's RTL back to release 1.1 (the
five clock gates of release 1.1 in place of the thirty of release 1.3). The bench and its runs are
the same in both, so the patch leaves them alone.
make applies it to a copy of release 1.3's sources (scripts/eco.mk, release-1.1-src), from which
release 1.1's outlines and the speed grade are synthesised, proved and checked, and from which
release-1.0-src makes release 1.0's sources with eco/release_1_0.patch. It is the reverse of commit
6730e83's change to rtl/, written by git diff 6730e83 6730e83~1 -- rtl/. Release 1.3's RTL no longer
changes, and the copy is checked against the digests of release 1.1's RTL files in
eco/release_1_1_rtl.sha256.

diff --git a/rtl/alloc_commit.sv b/rtl/alloc_commit.sv
index d5ad847..693f37d 100644
--- a/rtl/alloc_commit.sv
+++ b/rtl/alloc_commit.sv
@@ -2,7 +2,6 @@
 module alloc_commit (
   input  logic              rx_clk,
   input  logic              rx_rst,
-  input  logic              scan_en,
 
   input  logic              commit_req,
   input  logic              commit_build,
@@ -77,24 +76,13 @@ module alloc_commit (
   end
 
   // COPY
-  // The copy changes once per commit, so its registers are clocked only when it is taken or
-  // cleared.
-  logic copy_clk;
-
-  clock_gate u_gate (
-    .clk         (rx_clk),
-    .enable      (take | discard | rx_rst),
-    .test_enable (scan_en),
-    .gclk        (copy_clk)
-  );
-
-  always_ff @(posedge copy_clk) begin
+  always_ff @(posedge rx_clk) begin
     if (take) copy_user <= tbl_user;
   end
 
   // The gains are read by every SIG-B build, so they clear with the rx reset and with a
   // cancelled copy, as the APB table does.
-  always_ff @(posedge copy_clk) begin
+  always_ff @(posedge rx_clk) begin
     if (rx_rst || discard) begin
       copy_build <= 1'b0;
       copy_count <= '0;
diff --git a/rtl/alloc_decoder.sv b/rtl/alloc_decoder.sv
index 5097ac0..7c8d7cc 100644
--- a/rtl/alloc_decoder.sv
+++ b/rtl/alloc_decoder.sv
@@ -4,7 +4,6 @@ module alloc_decoder #(
 ) (
   input  logic                        rx_clk,
   input  logic                        rx_rst,
-  input  logic                        scan_en,
 
   input  logic                        sigb_valid,
   input  logic [7:0]                  sigb_ru_alloc,
@@ -75,7 +74,6 @@ module alloc_decoder #(
   alloc_commit u_commit (
     .rx_clk      (rx_clk),
     .rx_rst      (rx_rst),
-    .scan_en     (scan_en),
     .commit_req  (commit_req),
     .commit_build(commit_build),
     .tbl_count   (tbl_count),
@@ -321,8 +319,6 @@ module alloc_decoder #(
     .LANES(LANES)
   ) u_tables (
     .rx_clk          (rx_clk),
-    .rx_rst          (rx_rst),
-    .scan_en         (scan_en),
     .write_set       (build_set),
     .entry_assign_we (entry_assign_we),
     .entry_user_we   (entry_user_we),
diff --git a/rtl/alloc_tables.sv b/rtl/alloc_tables.sv
index 219aafe..9270e5c 100644
--- a/rtl/alloc_tables.sv
+++ b/rtl/alloc_tables.sv
@@ -3,8 +3,6 @@ module alloc_tables #(
   parameter int LANES = 4
 ) (
   input  logic                        rx_clk,
-  input  logic                        rx_rst,
-  input  logic                        scan_en,
 
   // WRITES FROM THE BUILD
   input  logic                        write_set,
@@ -63,85 +61,39 @@ module alloc_tables #(
   logic [1:0][36:0][5:0] next;
   logic [1:0][36:0]      last;
 
-  // SET CLOCK GATES
-  // A set's tables change only while a build writes that set, a few hundred cycles per
-  // allocation, so each set's registers are clocked only in the cycles of its writes.
-  logic table_write;
-
-  assign table_write = entry_assign_we | entry_user_we | entry_start_we | link_we | (|lane_we)
-                     | (|head_we) | word0_we;
-
-  for (genvar s = 0; s < 2; s++) begin : g_set
-    logic                  set_clk;
-    logic [36:0][1:0]      set_lane;
-    logic [36:0][5:0]      set_user;
-    logic [36:0][3:0]      set_gain;
-    logic [36:0][8:0]      set_count;
-    logic [36:0][9:0]      set_first;
-    logic [36:0][1:0]      set_pattern;
-    logic [36:0][5:0]      set_next;
-    logic [36:0]           set_last;
-    logic [LANES-1:0][9:0] set_lane_count;
-    logic [LANES-1:0][7:0] set_lane_base;
-    logic [LANES-1:0][5:0] set_lane_head;
-    logic [31:0]           set_word0;
-
-    clock_gate u_gate (
-      .clk         (rx_clk),
-      .enable      ((table_write & (write_set == 1'(s))) | rx_rst),
-      .test_enable (scan_en),
-      .gclk        (set_clk)
-    );
-
-    // ENTRIES
-    always_ff @(posedge set_clk) begin
-      for (int e = 0; e < 37; e++) begin
-        if (write_set == 1'(s) && entry_index == 6'(e)) begin
-          if (entry_assign_we) begin
-            set_lane[e] <= entry_lane;
-            set_count[e] <= entry_count;
-            set_pattern[e] <= entry_pattern;
-          end
-          if (entry_assign_we || entry_start_we) set_first[e] <= entry_first;
-          if (entry_start_we) set_last[e] <= 1'b1;
-          if (entry_user_we) begin
-            set_user[e] <= entry_user;
-            set_gain[e] <= entry_gain;
-          end
+  // ENTRIES
+  always_ff @(posedge rx_clk) begin
+    for (int e = 0; e < 37; e++) begin
+      if (entry_index == 6'(e)) begin
+        if (entry_assign_we) begin
+          ru_lane[write_set][e] <= entry_lane;
+          count[write_set][e] <= entry_count;
+          pattern[write_set][e] <= entry_pattern;
         end
-        if (write_set == 1'(s) && link_we && link_index == 6'(e)) begin
-          set_next[e] <= link_next;
-          set_last[e] <= 1'b0;
+        if (entry_assign_we || entry_start_we) first[write_set][e] <= entry_first;
+        if (entry_start_we) last[write_set][e] <= 1'b1;
+        if (entry_user_we) begin
+          ru_user[write_set][e] <= entry_user;
+          gain[write_set][e] <= entry_gain;
         end
       end
+      if (link_we && link_index == 6'(e)) begin
+        next[write_set][e] <= link_next;
+        last[write_set][e] <= 1'b0;
+      end
     end
+  end
 
-    // LANES AND MAP WORD 0
-    always_ff @(posedge set_clk) begin
-      if (write_set == 1'(s)) begin
-        for (int l = 0; l < LANES; l++) begin
-          if (lane_we[l]) begin
-            set_lane_count[l] <= lane_count_wdata;
-            set_lane_base[l] <= lane_base_wdata;
-          end
-          if (head_we[l]) set_lane_head[l] <= head_wdata;
-        end
-        if (word0_we) set_word0 <= word0_wdata;
+  // LANES AND MAP WORD 0
+  always_ff @(posedge rx_clk) begin
+    for (int l = 0; l < LANES; l++) begin
+      if (lane_we[l]) begin
+        lane_count[write_set][l] <= lane_count_wdata;
+        lane_base[write_set][l] <= lane_base_wdata;
       end
+      if (head_we[l]) lane_head[write_set][l] <= head_wdata;
     end
-
-    assign ru_lane[s] = set_lane;
-    assign ru_user[s] = set_user;
-    assign gain[s] = set_gain;
-    assign count[s] = set_count;
-    assign first[s] = set_first;
-    assign pattern[s] = set_pattern;
-    assign next[s] = set_next;
-    assign last[s] = set_last;
-    assign lane_count[s] = set_lane_count;
-    assign lane_base[s] = set_lane_base;
-    assign lane_head[s] = set_lane_head;
-    assign map_word0[s] = set_word0;
+    if (word0_we) map_word0[write_set] <= word0_wdata;
   end
 
   // BUILD READ PORT
diff --git a/rtl/buffer_control.sv b/rtl/buffer_control.sv
index ac2a4ba..bd6c704 100644
--- a/rtl/buffer_control.sv
+++ b/rtl/buffer_control.sv
@@ -30,7 +30,7 @@ module buffer_control #(
 
   output logic [1:0][3:0]            read_en,
   output logic [3:0][7:0]            read_row,
-  output logic [1:0][3:0]            capture,
+  output logic [1:0]                 capture,
 
   output logic [LANES-1:0]           take,
   output logic                       take_buffer,
@@ -170,7 +170,8 @@ module buffer_control #(
       end
       data_valid <= address_valid;
       take <= data_valid;
-      capture <= read_en;
+      capture[0] <= |read_en[0];
+      capture[1] <= |read_en[1];
     end
   end
 
diff --git a/rtl/pilot_path.sv b/rtl/pilot_path.sv
index 6f56489..ea922dd 100644
--- a/rtl/pilot_path.sv
+++ b/rtl/pilot_path.sv
@@ -2,7 +2,6 @@
 module pilot_path (
   input  logic                  clk,
   input  logic                  rst,
-  input  logic                  scan_en,
   input  logic                  tone_pilot,
   input  logic                  tone_set,
   input  logic [5:0]            tone_ru,
@@ -36,18 +35,7 @@ module pilot_path (
     end
   end
 
-  // OUTPUT REGISTER
-  // Pilots come in few beats, so the output register is clocked only when one arrives.
-  logic gclk;
-
-  clock_gate u_gate (
-    .clk         (clk),
-    .enable      (tone_pilot | rst),
-    .test_enable (scan_en),
-    .gclk        (gclk)
-  );
-
-  always_ff @(posedge gclk) begin
+  always_ff @(posedge clk) begin
     if (tone_pilot) begin
       pilot_user <= user;
       pilot_tone <= tone_index;
diff --git a/rtl/sram_256x256.sv b/rtl/sram_256x256.sv
index 811c3b3..5b9c62e 100644
--- a/rtl/sram_256x256.sv
+++ b/rtl/sram_256x256.sv
@@ -1,8 +1,6 @@
-// Wrapper of the 256 x 256 single-port macro with its clock gate.
+// Wrapper of the 256 x 256 single-port macro.
 module sram_256x256 (
   input  logic          clk,
-  input  logic          rst,
-  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [7:0]    addr,
@@ -11,24 +9,12 @@ module sram_256x256 (
   input  logic          test_mode
 );
 
-  // CLOCK GATE
-  // The macro draws its clock energy on every edge, access or not, so its clock runs only in
-  // cycles with an access. It runs through reset and scan shift, as every gate does.
-  logic gclk;
-
-  clock_gate u_gate (
-    .clk         (clk),
-    .enable      (ce | rst),
-    .test_enable (scan_en),
-    .gclk        (gclk)
-  );
-
   fakeram7_256x256 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (gclk),
+    .clk     (clk),
     .ce_in   (ce & ~test_mode)
   );
 
diff --git a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
index 66ca815..74e0073 100644
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,8 +1,6 @@
-// Wrapper of the 256 x 32 single-port macro with its clock gate.
+// Wrapper of the 256 x 32 single-port macro.
 module sram_256x32 (
   input  logic          clk,
-  input  logic          rst,
-  input  logic          scan_en,
   input  logic          ce,
   input  logic          we,
   input  logic [7:0]    addr,
@@ -11,24 +9,12 @@ module sram_256x32 (
   input  logic          test_mode
 );
 
-  // CLOCK GATE
-  // The macro draws its clock energy on every edge, access or not, so its clock runs only in
-  // cycles with an access. It runs through reset and scan shift, as every gate does.
-  logic gclk;
-
-  clock_gate u_gate (
-    .clk         (clk),
-    .enable      (ce | rst),
-    .test_enable (scan_en),
-    .gclk        (gclk)
-  );
-
   fakeram7_256x32 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (gclk),
+    .clk     (clk),
     .ce_in   (ce & ~test_mode)
   );
 
diff --git a/rtl/steering.sv b/rtl/steering.sv
index 195a67f..14bf147 100644
--- a/rtl/steering.sv
+++ b/rtl/steering.sv
@@ -4,7 +4,6 @@ module steering #(
 ) (
   input  logic                       clk,
   input  logic                       rst,
-  input  logic                       scan_en,
 
   input  logic                       tone_set,
   input  logic                       tone_last,
@@ -92,17 +91,7 @@ module steering #(
     end
   end
 
-  // The queue entry is read only in the cycle after a collision, so it loads only then.
-  logic queue_clk;
-
-  clock_gate u_queue_gate (
-    .clk         (clk),
-    .enable      (collide | rst),
-    .test_enable (scan_en),
-    .gclk        (queue_clk)
-  );
-
-  always_ff @(posedge queue_clk) begin
+  always_ff @(posedge clk) begin
     queue_bank <= bank_b;
     queue_row <= row_b;
     queue_buffer <= buffer;
@@ -124,42 +113,19 @@ module steering #(
     end
   end
 
-  // A bank's row and data are read only with its write enable, so each bank's port register is
-  // clocked only in the cycles that set that enable in one of the buffers. This keeps the write
-  // bus to both buffers still between writes.
-  for (genvar k = 0; k < 4; k++) begin : g_bank
-    logic         load;
-    logic         port_clk;
-
-    assign load = (queued & (queue_bank == 2'(k)))
-                | (a_data & (bank_a == 2'(k)))
-                | (b_data & ~collide & (bank_b == 2'(k)));
-
-    clock_gate u_gate (
-      .clk         (clk),
-      .enable      (load | rst),
-      .test_enable (scan_en),
-      .gclk        (port_clk)
-    );
-
-    logic [7:0]   row;
-    logic [255:0] data;
-
-    always_ff @(posedge port_clk) begin
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 4; k++) begin
       if (queued & (queue_bank == 2'(k))) begin
-        row <= queue_row;
-        data <= queue_data;
+        write_row[k] <= queue_row;
+        write_data[k] <= queue_data;
       end else if (a_data & (bank_a == 2'(k))) begin
-        row <= row_a;
-        data <= tone_data[255:0];
+        write_row[k] <= row_a;
+        write_data[k] <= tone_data[255:0];
       end else begin
-        row <= row_b;
-        data <= tone_data[511:256];
+        write_row[k] <= row_b;
+        write_data[k] <= tone_data[511:256];
       end
     end
-
-    assign write_row[k] = row;
-    assign write_data[k] = data;
   end
 
 endmodule
diff --git a/rtl/symbol_buffer.sv b/rtl/symbol_buffer.sv
index 712cf73..e71777b 100644
--- a/rtl/symbol_buffer.sv
+++ b/rtl/symbol_buffer.sv
@@ -1,4 +1,4 @@
-// One symbol buffer of four banks with their gated output registers.
+// One symbol buffer of four banks with its gated bank output registers.
 module symbol_buffer (
   input  logic                 clk,
   input  logic                 rst,
@@ -9,28 +9,26 @@ module symbol_buffer (
   input  logic [3:0][255:0]    write_data,
   input  logic [3:0]           read_en,
   input  logic [3:0][7:0]      read_row,
-  input  logic [3:0]           capture,
+  input  logic                 capture,
   output logic [3:0][255:0]    bank_data
 );
 
+  // OUTPUT CLOCK GATE
+  logic gclk;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (capture | rst),
+    .test_enable (scan_en),
+    .gclk        (gclk)
+  );
+
   // BANKS
-  // Each bank's output register has a clock gate of its own, so a bank that no lane read in the
-  // cycle before keeps its register and read bus still.
   for (genvar k = 0; k < 4; k++) begin : g_bank
     logic [255:0] read_data;
-    logic         gclk;
-
-    clock_gate u_gate (
-      .clk         (clk),
-      .enable      (capture[k] | rst),
-      .test_enable (scan_en),
-      .gclk        (gclk)
-    );
 
     sram_256x256 u_bank (
       .clk       (clk),
-      .rst       (rst),
-      .scan_en   (scan_en),
       .ce        (write_en[k] | read_en[k]),
       .we        (write_en[k]),
       .addr      (write_en[k] ? write_row[k] : read_row[k]),
diff --git a/rtl/tone_extractor.sv b/rtl/tone_extractor.sv
index fbe6818..1fad7f9 100644
--- a/rtl/tone_extractor.sv
+++ b/rtl/tone_extractor.sv
@@ -121,7 +121,6 @@ module tone_extractor #(
   ) u_decoder (
     .rx_clk         (rx_clk),
     .rx_rst         (rx_rst),
-    .scan_en        (scan_en),
     .sigb_valid     (sigb_valid),
     .sigb_ru_alloc  (sigb_ru_alloc),
     .sigb_band      (sigb_band),
@@ -215,8 +214,6 @@ module tone_extractor #(
 
     sram_256x32 u_map (
       .clk       (rx_clk),
-      .rst       (rx_rst),
-      .scan_en   (scan_en),
       .ce        (write | map_re[s]),
       .we        (write),
       .addr      (write ? map_waddr : map_raddr),
@@ -300,7 +297,6 @@ module tone_extractor #(
   pilot_path u_pilot (
     .clk         (rx_clk),
     .rst         (rx_rst),
-    .scan_en     (scan_en),
     .tone_pilot  (tone_pilot),
     .tone_set    (tone_set),
     .tone_ru     (tone_ru),
@@ -322,7 +318,7 @@ module tone_extractor #(
   logic                    done_set;
   logic [1:0][3:0]         read_en;
   logic [3:0][7:0]         read_row;
-  logic [1:0][3:0]         capture;
+  logic [1:0]              capture;
   logic [1:0][3:0][255:0]  bank_data;
 
   steering #(
@@ -330,7 +326,6 @@ module tone_extractor #(
   ) u_steering (
     .clk         (rx_clk),
     .rst         (rx_rst),
-    .scan_en     (scan_en),
     .tone_set    (tone_set),
     .tone_last   (tone_last),
     .a_data      (a_data),
