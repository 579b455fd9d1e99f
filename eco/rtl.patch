diff --git a/rtl/alloc_decoder.sv b/rtl/alloc_decoder.sv
index 5308c20..7c8d7cc 100644
--- a/rtl/alloc_decoder.sv
+++ b/rtl/alloc_decoder.sv
@@ -55,7 +55,10 @@ module alloc_decoder #(
   output logic                        rx_alive,
   output logic                        tgl_nomap,
   output logic                        tgl_frame,
-  output logic                        tgl_alloc
+  output logic                        tgl_alloc,
+  input  logic                        ack_nomap,
+  input  logic                        ack_frame,
+  input  logic                        ack_alloc
 );
 
   // COPY OF THE USER LIST
@@ -361,11 +364,37 @@ module alloc_decoder #(
   );
 
   // INTERRUPT CAUSES
+  // Each cause crosses as a toggle that the APB side returns through its own synchroniser. A
+  // cause toggles only when the returned copy equals its toggle, so the APB side has seen every
+  // earlier toggle; an event that comes while a toggle is in flight waits in the cause's pending
+  // flag, and events that wait together merge into one toggle. Two events thus never undo each
+  // other, and every event is followed by a toggle that the APB side sees.
   // Toggles clear one cycle after rx_alive falls, so the APB side, which ignores toggles while
   // its copy of rx_alive is low, never takes the clear for an event.
+  logic ack_nomap_sync;
+  logic ack_frame_sync;
+  logic ack_alloc_sync;
+  logic pend_nomap;
+  logic pend_frame;
+  logic pend_alloc;
+  logic free_nomap;
+  logic free_frame;
+  logic free_alloc;
+
+  sync_bit u_nomap_ack_sync (.clk(rx_clk), .d(ack_nomap), .q(ack_nomap_sync));
+  sync_bit u_frame_ack_sync (.clk(rx_clk), .d(ack_frame), .q(ack_frame_sync));
+  sync_bit u_alloc_ack_sync (.clk(rx_clk), .d(ack_alloc), .q(ack_alloc_sync));
+
+  assign free_nomap = tgl_nomap == ack_nomap_sync;
+  assign free_frame = tgl_frame == ack_frame_sync;
+  assign free_alloc = tgl_alloc == ack_alloc_sync;
+
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       rx_alive <= 1'b0;
+      pend_nomap <= 1'b0;
+      pend_frame <= 1'b0;
+      pend_alloc <= 1'b0;
       if (!rx_alive) begin
         tgl_nomap <= 1'b0;
         tgl_frame <= 1'b0;
@@ -373,9 +402,24 @@ module alloc_decoder #(
       end
     end else begin
       rx_alive <= 1'b1;
-      tgl_nomap <= tgl_nomap ^ nomap_pulse;
-      tgl_frame <= tgl_frame ^ frame_pulse;
-      tgl_alloc <= tgl_alloc ^ build_reject;
+      if (free_nomap) begin
+        tgl_nomap <= tgl_nomap ^ (pend_nomap | nomap_pulse);
+        pend_nomap <= 1'b0;
+      end else begin
+        pend_nomap <= pend_nomap | nomap_pulse;
+      end
+      if (free_frame) begin
+        tgl_frame <= tgl_frame ^ (pend_frame | frame_pulse);
+        pend_frame <= 1'b0;
+      end else begin
+        pend_frame <= pend_frame | frame_pulse;
+      end
+      if (free_alloc) begin
+        tgl_alloc <= tgl_alloc ^ (pend_alloc | build_reject);
+        pend_alloc <= 1'b0;
+      end else begin
+        pend_alloc <= pend_alloc | build_reject;
+      end
     end
   end
 
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index fe38f44..128f53d 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,10 +29,13 @@ module apb_regs #(
   input  logic              rx_alive,
   input  logic              tgl_nomap,
   input  logic              tgl_frame,
-  input  logic              tgl_alloc
+  input  logic              tgl_alloc,
+  output logic              ack_nomap,
+  output logic              ack_frame,
+  output logic              ack_alloc
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_0100 | 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h5458_0200 | 32'(LANES);
 
   localparam int DONE = 0;
   localparam int NOMAP = 1;
@@ -57,6 +60,12 @@ module apb_regs #(
   sync_bit u_frame_sync (.clk(apb_pclk), .d(tgl_frame), .q(frame_sync));
   sync_bit u_alloc_sync (.clk(apb_pclk), .d(tgl_alloc), .q(alloc_sync));
 
+  // Each synchronised toggle returns to the rx domain, which sends the next toggle of its cause
+  // only once the copy has come back.
+  assign ack_nomap = nomap_sync;
+  assign ack_frame = frame_sync;
+  assign ack_alloc = alloc_sync;
+
   // ACCESS DECODE
   logic [9:0]  word;
   logic        setup;
diff --git a/rtl/tone_extractor.sv b/rtl/tone_extractor.sv
index e0c9b67..1fad7f9 100644
--- a/rtl/tone_extractor.sv
+++ b/rtl/tone_extractor.sv
@@ -112,6 +112,9 @@ module tone_extractor #(
   logic                       tgl_nomap;
   logic                       tgl_frame;
   logic                       tgl_alloc;
+  logic                       ack_nomap;
+  logic                       ack_frame;
+  logic                       ack_alloc;
 
   alloc_decoder #(
     .LANES (LANES)
@@ -162,7 +165,10 @@ module tone_extractor #(
     .rx_alive       (rx_alive),
     .tgl_nomap      (tgl_nomap),
     .tgl_frame      (tgl_frame),
-    .tgl_alloc      (tgl_alloc)
+    .tgl_alloc      (tgl_alloc),
+    .ack_nomap      (ack_nomap),
+    .ack_frame      (ack_frame),
+    .ack_alloc      (ack_alloc)
   );
 
   apb_regs #(
@@ -190,7 +196,10 @@ module tone_extractor #(
     .rx_alive     (rx_alive),
     .tgl_nomap    (tgl_nomap),
     .tgl_frame    (tgl_frame),
-    .tgl_alloc    (tgl_alloc)
+    .tgl_alloc    (tgl_alloc),
+    .ack_nomap    (ack_nomap),
+    .ack_frame    (ack_frame),
+    .ack_alloc    (ack_alloc)
   );
 
   // TONE MAPS
