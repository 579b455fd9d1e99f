Release 1.3's sources from the base layout A0's. A0's RTL is release 1.3's with the ID register's
version field driven by one kept tie cell per bit (rtl/id_version.sv), and this patch takes it back
to release 1.3's constant ID value. The bench and its runs are the same in both, so the patch changes
the RTL and the design description's file list only.
make applies it to a copy (scripts/eco.mk, release-1.3-src), from which the low-power layout is
synthesised, proved and checked, and from which release-1.1-src makes release 1.1's sources. It is
the reverse of the change to rtl/ and design.json that added the version field, written by git diff
with the old and new prefixes swapped. The copy is checked against eco/release_1_3_rtl.sha256.

diff --git a/design.json b/design.json
index 9b12334..8e65585 100644
--- a/design.json
+++ b/design.json
@@ -11,7 +11,6 @@
   "rtl/alloc_build.sv",
   "rtl/alloc_commit.sv",
   "rtl/alloc_decoder.sv",
-  "rtl/id_version.sv",
   "rtl/apb_regs.sv",
   "rtl/fft_input.sv",
   "rtl/tone_classifier.sv",
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 208b6f4..128f53d 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,15 +35,7 @@ module apb_regs #(
   output logic              ack_alloc
 );
 
-  localparam logic [3:0] VERSION = 4'd2;
-
-  logic [3:0]  version;
-  logic [31:0] id_value;
-
-  // ID
-  // The version bits come from tie cells, so a later metal change can set a new version.
-  id_version #(.VALUE(VERSION)) u_version (.version(version));
-  assign id_value = {16'h5458, 4'h0, version, 4'h0, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = 32'h5458_0200 | 32'(LANES);
 
   localparam int DONE = 0;
   localparam int NOMAP = 1;
@@ -194,7 +186,7 @@ module apb_regs #(
   always_comb begin
     read_data = '0;
     case (word)
-      10'h000: read_data = id_value;
+      10'h000: read_data = ID_VALUE;
       10'h001: read_data = {29'd0, active_sync, busy, armed_sync};
       10'h002: read_data = {27'd0, irq_status};
       10'h003: read_data = {27'd0, irq_enable};
diff --git a/rtl/files.f b/rtl/files.f
index becea12..2bac8ec 100644
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -8,7 +8,6 @@ rtl/alloc_tables.sv
 rtl/alloc_build.sv
 rtl/alloc_commit.sv
 rtl/alloc_decoder.sv
-rtl/id_version.sv
 rtl/apb_regs.sv
 rtl/fft_input.sv
 rtl/tone_classifier.sv
diff --git a/rtl/id_version.sv b/rtl/id_version.sv
deleted file mode 100644
index b6c7d46..0000000
--- a/rtl/id_version.sv
+++ /dev/null
@@ -1,16 +0,0 @@
-// Version field of the ID register, one kept tie cell per bit for a metal-only change.
-module id_version #(
-  parameter logic [3:0] VALUE = 4'd0
-) (
-  output logic [3:0] version
-);
-
-  for (genvar b = 0; b < 4; b++) begin : g_bit
-    if (VALUE[b]) begin : g_high
-      TIEHIx1_ASAP7_75t_L u_tie (.H(version[b]));
-    end else begin : g_low
-      TIELOx1_ASAP7_75t_L u_tie (.L(version[b]));
-    end
-  end
-
-endmodule
