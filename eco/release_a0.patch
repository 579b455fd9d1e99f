The base layout A0's sources from release 1.4's. rtl/ holds release 1.4, and this patch takes it
back to A0, which is release 1.3's function with the version field from tie cells: codes 114 and
115 of the SIG-B common field read again as RUs without users, version 2 in the ID register, and the
bench's release settings at release 1.3's.
make applies it to a copy (scripts/eco.mk, release-a0-src), from which A0 is synthesised, laid out,
proved and checked, and from which release-1.3-src makes release 1.3's sources. It is the reverse of
release 1.4's change to rtl/ and tb/, written by git diff from release 1.4 to A0.

diff --git b/rtl/alloc_build.sv a/rtl/alloc_build.sv
index 2fd0cfd..4650a32 100644
--- b/rtl/alloc_build.sv
+++ a/rtl/alloc_build.sv
@@ -142,9 +142,11 @@ module alloc_build
       sigb_error |= field[c].reserved;
     end
     for (int c = 0; c < 4; c++) begin
-      if (field[c].kind == KIND_484) sigb_error |= field[c ^ 1].kind != KIND_484;
+      if (field[c].kind == KIND_484)
+        sigb_error |= field[c ^ 1].kind != KIND_484 || field[c ^ 1].users != field[c].users;
       if (field[c].kind == KIND_996)
-        for (int b = 0; b < 4; b++) sigb_error |= field[b].kind != KIND_996;
+        for (int b = 0; b < 4; b++)
+          sigb_error |= field[b].kind != KIND_996 || field[b].users != field[c].users;
       if (field[c].kind == KIND_20) begin
         for (int k = 0; k < 9; k++) sigb_present[small_index(c, k)] = field[c].ru26[k];
         for (int q = 0; q < 4; q++) sigb_present[int'(FIRST_52) + 4 * c + q] = field[c].ru52[q];
@@ -152,12 +154,9 @@ module alloc_build
       end
       if (field[c].kind == KIND_242) sigb_present[int'(FIRST_242) + c] = field[c].users;
     end
-    // Codes 114 and 115 carry no users in their own content channel, and the other one may
-    // (Table 27-26), so a 484 or 996-tone RU has users when any of its subchannels gives some.
-    sigb_present[FIRST_484] = field[0].kind == KIND_484 && (field[0].users || field[1].users);
-    sigb_present[FIRST_484 + 1] = field[2].kind == KIND_484 && (field[2].users || field[3].users);
-    sigb_present[RU_996] = field[0].kind == KIND_996
-        && (field[0].users || field[1].users || field[2].users || field[3].users);
+    sigb_present[FIRST_484] = field[0].kind == KIND_484 && field[0].users;
+    sigb_present[FIRST_484 + 1] = field[2].kind == KIND_484 && field[2].users;
+    sigb_present[RU_996] = field[0].kind == KIND_996 && field[0].users;
     sigb_present[CENTRE_26] = sigb_center;
     // the 996-tone RU covers the centre position, with or without users
     sigb_error |= sigb_center && field[0].kind == KIND_996;
diff --git b/rtl/apb_regs.sv a/rtl/apb_regs.sv
index 472b5ed..208b6f4 100644
--- b/rtl/apb_regs.sv
+++ a/rtl/apb_regs.sv
@@ -35,7 +35,7 @@ module apb_regs #(
   output logic              ack_alloc
 );
 
-  localparam logic [3:0] VERSION = 4'd3;
+  localparam logic [3:0] VERSION = 4'd2;
 
   logic [3:0]  version;
   logic [31:0] id_value;
diff --git b/tb/tone_extractor_tb.sv a/tb/tone_extractor_tb.sv
index 809608b..a09a29e 100644
--- b/tb/tone_extractor_tb.sv
+++ a/tb/tone_extractor_tb.sv
@@ -11,7 +11,7 @@ module tone_extractor_tb;
 
   // RELEASE
   // 1 from release 1.4, whose codes 114 and 115 leave the RU's users to the other content channel
-  localparam bit SIGB_SHARED_USERS = 1;
+  localparam bit SIGB_SHARED_USERS = 0;
 
   // case numbers, in the order of the generator
   localparam int CASE_SIGB_MIXED = 0;
@@ -61,7 +61,7 @@ module tone_extractor_tb;
   localparam logic [11:0] REG_USER_COUNT = 12'h014;
   localparam logic [11:0] REG_SIGB_GAIN = 12'h020;
   localparam logic [11:0] REG_USER = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h5458_0300 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'h5458_0200 | LANES;
   localparam int IRQ_DONE = 1;
   localparam int IRQ_NOMAP = 2;
   localparam int IRQ_RXRST = 4;
