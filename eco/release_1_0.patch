Release 1.0's sources from release 1.1's: rtl/, tb/ and design.json hold release 1.1, and this one
patch takes them back to release 1.0 (the interrupt toggle that cancels, version 1 in the ID register,
the bench without irq_events, and the list of bench runs with the second reset_access run).
make applies it to a copy (scripts/eco.mk, release-1.0-src), from which release 1.0's full outline
is rebuilt for the functional ECO. It is the reverse of eco/rtl.patch, eco/tb.patch and
eco/design.patch of commit 78ec1cd.

diff --git a/design.json b/design.json
index 8e65585..973b951 100644
--- a/design.json
+++ b/design.json
@@ -71,8 +71,8 @@
    "+test=resets +seed=8 +verilator+rand+reset+2",
    "+test=handshake +seed=9",
    "+test=reset_access +seed=10 +verilator+rand+reset+2",
-   "+test=sigb +seed=12",
-   "+test=irq_events +seed=13"
+   "+test=reset_access +seed=11",
+   "+test=sigb +seed=12"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/rtl/alloc_decoder.sv b/rtl/alloc_decoder.sv
index 7c8d7cc..5308c20 100644
--- a/rtl/alloc_decoder.sv
+++ b/rtl/alloc_decoder.sv
@@ -55,10 +55,7 @@ module alloc_decoder #(
   output logic                        rx_alive,
   output logic                        tgl_nomap,
   output logic                        tgl_frame,
-  output logic                        tgl_alloc,
-  input  logic                        ack_nomap,
-  input  logic                        ack_frame,
-  input  logic                        ack_alloc
+  output logic                        tgl_alloc
 );
 
   // COPY OF THE USER LIST
@@ -364,37 +361,11 @@ module alloc_decoder #(
   );
 
   // INTERRUPT CAUSES
-  // Each cause crosses as a toggle that the APB side returns through its own synchroniser. A
-  // cause toggles only when the returned copy equals its toggle, so the APB side has seen every
-  // earlier toggle; an event that comes while a toggle is in flight waits in the cause's pending
-  // flag, and events that wait together merge into one toggle. Two events thus never undo each
-  // other, and every event is followed by a toggle that the APB side sees.
   // Toggles clear one cycle after rx_alive falls, so the APB side, which ignores toggles while
   // its copy of rx_alive is low, never takes the clear for an event.
-  logic ack_nomap_sync;
-  logic ack_frame_sync;
-  logic ack_alloc_sync;
-  logic pend_nomap;
-  logic pend_frame;
-  logic pend_alloc;
-  logic free_nomap;
-  logic free_frame;
-  logic free_alloc;
-
-  sync_bit u_nomap_ack_sync (.clk(rx_clk), .d(ack_nomap), .q(ack_nomap_sync));
-  sync_bit u_frame_ack_sync (.clk(rx_clk), .d(ack_frame), .q(ack_frame_sync));
-  sync_bit u_alloc_ack_sync (.clk(rx_clk), .d(ack_alloc), .q(ack_alloc_sync));
-
-  assign free_nomap = tgl_nomap == ack_nomap_sync;
-  assign free_frame = tgl_frame == ack_frame_sync;
-  assign free_alloc = tgl_alloc == ack_alloc_sync;
-
   always_ff @(posedge rx_clk) begin
     if (rx_rst) begin
       rx_alive <= 1'b0;
-      pend_nomap <= 1'b0;
-      pend_frame <= 1'b0;
-      pend_alloc <= 1'b0;
       if (!rx_alive) begin
         tgl_nomap <= 1'b0;
         tgl_frame <= 1'b0;
@@ -402,24 +373,9 @@ module alloc_decoder #(
       end
     end else begin
       rx_alive <= 1'b1;
-      if (free_nomap) begin
-        tgl_nomap <= tgl_nomap ^ (pend_nomap | nomap_pulse);
-        pend_nomap <= 1'b0;
-      end else begin
-        pend_nomap <= pend_nomap | nomap_pulse;
-      end
-      if (free_frame) begin
-        tgl_frame <= tgl_frame ^ (pend_frame | frame_pulse);
-        pend_frame <= 1'b0;
-      end else begin
-        pend_frame <= pend_frame | frame_pulse;
-      end
-      if (free_alloc) begin
-        tgl_alloc <= tgl_alloc ^ (pend_alloc | build_reject);
-        pend_alloc <= 1'b0;
-      end else begin
-        pend_alloc <= pend_alloc | build_reject;
-      end
+      tgl_nomap <= tgl_nomap ^ nomap_pulse;
+      tgl_frame <= tgl_frame ^ frame_pulse;
+      tgl_alloc <= tgl_alloc ^ build_reject;
     end
   end
 
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index 128f53d..fe38f44 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -29,13 +29,10 @@ module apb_regs #(
   input  logic              rx_alive,
   input  logic              tgl_nomap,
   input  logic              tgl_frame,
-  input  logic              tgl_alloc,
-  output logic              ack_nomap,
-  output logic              ack_frame,
-  output logic              ack_alloc
+  input  logic              tgl_alloc
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_0200 | 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h5458_0100 | 32'(LANES);
 
   localparam int DONE = 0;
   localparam int NOMAP = 1;
@@ -60,12 +57,6 @@ module apb_regs #(
   sync_bit u_frame_sync (.clk(apb_pclk), .d(tgl_frame), .q(frame_sync));
   sync_bit u_alloc_sync (.clk(apb_pclk), .d(tgl_alloc), .q(alloc_sync));
 
-  // Each synchronised toggle returns to the rx domain, which sends the next toggle of its cause
-  // only once the copy has come back.
-  assign ack_nomap = nomap_sync;
-  assign ack_frame = frame_sync;
-  assign ack_alloc = alloc_sync;
-
   // ACCESS DECODE
   logic [9:0]  word;
   logic        setup;
diff --git a/rtl/tone_extractor.sv b/rtl/tone_extractor.sv
index 1fad7f9..e0c9b67 100644
--- a/rtl/tone_extractor.sv
+++ b/rtl/tone_extractor.sv
@@ -112,9 +112,6 @@ module tone_extractor #(
   logic                       tgl_nomap;
   logic                       tgl_frame;
   logic                       tgl_alloc;
-  logic                       ack_nomap;
-  logic                       ack_frame;
-  logic                       ack_alloc;
 
   alloc_decoder #(
     .LANES (LANES)
@@ -165,10 +162,7 @@ module tone_extractor #(
     .rx_alive       (rx_alive),
     .tgl_nomap      (tgl_nomap),
     .tgl_frame      (tgl_frame),
-    .tgl_alloc      (tgl_alloc),
-    .ack_nomap      (ack_nomap),
-    .ack_frame      (ack_frame),
-    .ack_alloc      (ack_alloc)
+    .tgl_alloc      (tgl_alloc)
   );
 
   apb_regs #(
@@ -196,10 +190,7 @@ module tone_extractor #(
     .rx_alive     (rx_alive),
     .tgl_nomap    (tgl_nomap),
     .tgl_frame    (tgl_frame),
-    .tgl_alloc    (tgl_alloc),
-    .ack_nomap    (ack_nomap),
-    .ack_frame    (ack_frame),
-    .ack_alloc    (ack_alloc)
+    .tgl_alloc    (tgl_alloc)
   );
 
   // TONE MAPS
diff --git a/tb/tone_extractor_tb.sv b/tb/tone_extractor_tb.sv
index 8410b56..1d6258a 100644
--- a/tb/tone_extractor_tb.sv
+++ b/tb/tone_extractor_tb.sv
@@ -51,7 +51,7 @@ module tone_extractor_tb;
   localparam logic [11:0] REG_USER_COUNT = 12'h014;
   localparam logic [11:0] REG_SIGB_GAIN = 12'h020;
   localparam logic [11:0] REG_USER = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h5458_0200 | LANES;
+  localparam logic [31:0] ID_VALUE = 32'h5458_0100 | LANES;
   localparam int IRQ_DONE = 1;
   localparam int IRQ_NOMAP = 2;
   localparam int IRQ_RXRST = 4;
@@ -236,25 +236,6 @@ module tone_extractor_tb;
   logic [19:0] case_memory [0:CASE_COUNT*CASE_WORDS-1];
 
   realtime apb_safe_time;
-  realtime apb_edge_time;
-
-  // interrupt event trials
-  int event_cause;
-  int event_count;
-  int event_spacing;
-  int event_delay;
-  int event_first_edge;
-  int event_last_edge;
-  int irq_rises [$];          // apb_pclk edges at which irq rose
-  logic irq_previous;
-  int event_trials;
-  int worst_lone_delay;
-  int worst_waiting_delay;
-  int same_cycle_hits [5];     // by IRQ_STATUS bit
-  int between_hits [5];
-  int apb_reset_lost;
-  int apb_reset_either;
-  int apb_reset_set;
 
   // Every eighth component is an edge value, so saturation and rounding at .5 come up often.
   localparam int SPECIAL_COUNT = 18;
@@ -354,7 +335,6 @@ module tone_extractor_tb;
       #(5ns);
       apb_cycle++;
       apb_pclk = 1;
-      apb_edge_time = $realtime;
       #(5ns);
       apb_pclk = 0;
     end
@@ -1743,377 +1723,6 @@ module tone_extractor_tb;
       end
     endtask
 
-    // INTERRUPT EVENTS
-    static function int cause_index(int cause);
-      return cause == IRQ_NOMAP ? 1 : cause == IRQ_FRAME ? 3 : 4;
-    endfunction
-
-    static function string cause_name(int cause);
-      return cause == IRQ_NOMAP ? "NOMAP" : cause == IRQ_FRAME ? "FRAME" : "ALLOC";
-    endfunction
-
-    // apb_pclk edges up to and including the rx_clk edge just passed
-    static function int apb_edges_at_rx_edge();
-      return apb_edge_time > rx_edge_time ? apb_cycle - 1 : apb_cycle;
-    endfunction
-
-    // Every PPDU start here is also a symbol start, so it is a short symbol too while one is open.
-    static function logic [4:0] event_bits(int cause, int count);
-      if (cause == IRQ_NOMAP) return 5'(IRQ_NOMAP | (symbol_open || count > 1 ? IRQ_FRAME : 0));
-      return 5'(cause);
-    endfunction
-
-    // FRAME and NOMAP are symbol starts without an allocation set, ALLOC is a last flag with no
-    // subfield since the previous one.
-    static task drive_cause(int cause, bit active);
-      rx_step();
-      rx_inputs.fft_valid = active && cause != IRQ_ALLOC;
-      rx_inputs.fft_sym_start = 1;
-      rx_inputs.fft_ppdu_start = cause == IRQ_NOMAP;
-      rx_inputs.fft_data = {random_tone(), random_tone()};
-      rx_inputs.sigb_valid = 0;
-      rx_inputs.sigb_last = active && cause == IRQ_ALLOC;
-    endtask
-
-    static task send_events();
-      int span;
-      span = (event_count - 1) * event_spacing;
-      rx_wait(event_delay);
-
-      // a FRAME event needs an open symbol
-      if (event_cause == IRQ_FRAME && !symbol_open) drive_cause(IRQ_FRAME, 1);
-
-      for (int cycle = 0; cycle <= span + 1; cycle++) begin
-        drive_cause(event_cause, cycle <= span && cycle % event_spacing == 0);
-        if (cycle > 0 && (cycle - 1) % event_spacing == 0) begin
-          if (cycle == 1) event_first_edge = apb_edges_at_rx_edge();
-          event_last_edge = apb_edges_at_rx_edge();
-        end
-      end
-      if (event_cause != IRQ_ALLOC && rx_accepting()) symbol_open = 1;
-      symbol_seen = 1;
-    endtask
-
-    static task start_events(int cause, int count, int spacing, int delay);
-      event_cause = cause;
-      event_count = count;
-      event_spacing = spacing;
-      event_delay = delay;
-      rx_side_done = 0;
-      fork
-        begin
-          send_events();
-          rx_side_done = 1;
-        end
-      join_none
-    endtask
-
-    static task clear_irq(int enable);
-      apb_write(REG_IRQ_STATUS, 32'h1F);
-      apb_write(REG_IRQ_ENABLE, enable);
-      apb_wait(2);
-      irq_rises.delete();
-    endtask
-
-    static task settle(int edges);
-      while (apb_cycle < event_last_edge + edges) apb_step();
-    endtask
-
-    static task expect_irq_status(logic [4:0] required, logic [4:0] optional, string label);
-      logic [31:0] value;
-      apb_read(REG_IRQ_STATUS, value);
-      if ((value[4:0] & required) !== required || (value & ~32'(required | optional)) !== 0)
-        fail($sformatf("%s: IRQ_STATUS %b, expected %b%s", label, value[4:0], required,
-                       optional != 0 ? $sformatf(" with %b free", optional) : ""));
-    endtask
-
-    // The first event of a trial is lone, because the previous trial has settled.
-    static function void check_first_setting(string label);
-      int delay;
-      if (irq_rises.size() == 0) begin
-        fail($sformatf("%s: irq never rose", label));
-        return;
-      end
-      delay = irq_rises[0] - 1 - event_first_edge;
-      if (delay > worst_lone_delay) worst_lone_delay = delay;
-      if (delay > 5) fail($sformatf("%s: bit set %0d apb_pclk cycles after the event", label, delay));
-    endfunction
-
-    static task event_trial(int cause, int count, int spacing, int delay);
-      string label;
-      logic [4:0] bits;
-      label = $sformatf("%s x%0d spacing %0d delay %0d", cause_name(cause), count, spacing, delay);
-      clear_irq(cause);
-      bits = event_bits(cause, count);
-      apb_step();
-      start_events(cause, count, spacing, delay);
-      wait (rx_side_done);
-      settle(10);
-      check_first_setting(label);
-      @(negedge apb_pclk);
-      if (irq !== 1) fail($sformatf("%s: irq low at the end", label));
-      expect_irq_status(bits, 0, label);
-      event_trials++;
-    endtask
-
-    static task clear_between(int cause, int delay);
-      string label;
-      int cleared;
-      label = $sformatf("%s cleared between events, delay %0d", cause_name(cause), delay);
-      clear_irq(cause);
-      apb_step();
-      start_events(cause, 1, 1, delay);
-      wait (rx_side_done);
-      while (irq_rises.size() == 0 && apb_cycle < event_first_edge + 8) apb_step();
-      check_first_setting(label);
-      apb_write(REG_IRQ_STATUS, cause);
-      cleared = apb_cycle;
-      start_events(cause, 1, 1, 0);
-      wait (rx_side_done);
-      settle(10);
-      if (irq_rises.size() != 2 || irq_rises[1] - 1 <= cleared) begin
-        fail($sformatf("%s: no setting after the clear in apb_pclk cycle %0d", label, cleared));
-      end else if (irq_rises[1] - 1 - event_last_edge > 5) begin
-        fail($sformatf("%s: second event set its bit %0d apb_pclk cycles late", label, irq_rises[1] - 1 - event_last_edge));
-      end
-      expect_irq_status(event_bits(cause, 2), 0, label);
-      event_trials++;
-    endtask
-
-    // A W1C of the cause is written in a chosen apb_pclk cycle around the settings. For a lone
-    // event the bit must survive exactly when the write comes no later than the setting. For a
-    // pair, a write in the cycle after the first setting falls before the waiting event's own
-    // setting, which must then show as a second rise of irq.
-    static task clear_sweep(int cause, int count, int spacing, int delay, int offset);
-      string label;
-      int write_edge;
-      int first_set;
-      int index;
-      logic [31:0] value;
-      label = $sformatf("%s x%0d spacing %0d delay %0d", cause_name(cause), count, spacing, delay);
-      index = cause_index(cause);
-      clear_irq(cause);
-      apb_step();
-      start_events(cause, count, spacing, delay);
-      apb_wait(offset);
-      apb_write(REG_IRQ_STATUS, cause);
-      write_edge = apb_cycle;
-      wait (rx_side_done);
-      settle(10);
-      while (apb_cycle < write_edge + 2) apb_step();
-      label = {label, $sformatf(", W1C %0d cycles after the event", write_edge - event_first_edge)};
-      check_first_setting(label);
-      apb_read(REG_IRQ_STATUS, value);
-      if ((value & ~32'(event_bits(cause, count))) !== 0)
-        fail($sformatf("%s: IRQ_STATUS %b holds bits of no event", label, value[4:0]));
-      if (irq_rises.size() == 0) return;
-      first_set = irq_rises[0] - 1;
-      if (irq_rises.size() > count) fail($sformatf("%s: irq rose %0d times", label, irq_rises.size()));
-
-      if (count == 1) begin
-        if (write_edge == first_set) same_cycle_hits[index]++;
-        if (value[index] !== (write_edge <= first_set))
-          fail($sformatf("%s: bit %b after a W1C %0d cycles after its setting", label, value[index], write_edge - first_set));
-      end else begin
-        if (write_edge == first_set + 1) begin
-          between_hits[index]++;
-          if (irq_rises.size() < 2) fail($sformatf("%s: no setting by the waiting event after the W1C", label));
-        end
-        if (write_edge <= first_set + 1 && value[index] !== 1)
-          fail($sformatf("%s: bit clear at the end, although the W1C came before the waiting event's setting", label));
-        if (irq_rises.size() >= 2) begin
-          if (irq_rises[1] - 1 - event_last_edge > worst_waiting_delay) worst_waiting_delay = irq_rises[1] - 1 - event_last_edge;
-          if (irq_rises[1] - 1 - event_last_edge > 9)
-            fail($sformatf("%s: waiting event set its bit %0d apb_pclk cycles after it", label, irq_rises[1] - 1 - event_last_edge));
-        end
-      end
-      event_trials++;
-    endtask
-
-    // RESETS AND EVENTS
-    // An event in flight when the rx reset arrives may be lost, so its bits are free, unless irq
-    // showed them before the reset.
-    static task rx_reset_trial(int cause, int count, int spacing, int offset);
-      string label;
-      logic [4:0] bits;
-      logic [4:0] required;
-      label = $sformatf("%s x%0d spacing %0d, rx reset %0d cycles later", cause_name(cause), count, spacing, offset);
-      clear_irq(cause);
-      bits = event_bits(cause, count);
-      start_events(cause, count, spacing, 0);
-      wait (rx_side_done);
-      rx_wait(offset);
-      required = irq_rises.size() > 0 ? 5'(IRQ_RXRST | cause) : 5'(IRQ_RXRST);
-      rx_reset_pulse();
-      rx_wait_accepting();
-      apb_wait(12);
-      expect_irq_status(required, bits & ~required, label);
-      event_trial(cause, 1, 1, offset % 12);
-    endtask
-
-    // first transfer after the rx reset
-    static task rx_reset_first_cycle(int cause);
-      string label;
-      logic [4:0] bits;
-      label = $sformatf("%s in the first cycle after an rx reset", cause_name(cause));
-      clear_irq(cause);
-      rx_reset_pulse();
-      bits = event_bits(cause, 1);
-      rx_wait_accepting();
-      start_events(cause, 1, 1, 0);
-      wait (rx_side_done);
-      settle(10);
-      check_first_setting(label);
-      expect_irq_status(IRQ_RXRST | bits, 0, label);
-      event_trials++;
-    endtask
-
-    // The bit is cleared before the rx reset, whose clearing of the toggles must not set it again.
-    static task rx_reset_quiet(int cause);
-      string label;
-      label = $sformatf("%s cleared before an rx reset", cause_name(cause));
-      event_trial(cause, 1, 1, 0);
-      clear_irq(cause);
-      rx_reset_pulse();
-      rx_wait_accepting();
-      apb_wait(30);
-      expect_irq_status(IRQ_RXRST, 0, label);
-    endtask
-
-    // The reset pin falls three apb_pclk edges after the trial starts and the events come the given
-    // number of rx_clk cycles after its start. Settings that fall inside the reset are lost, and
-    // events after the pin rises must set their bits.
-    static task apb_reset_trial(int cause, int count, int spacing, int delay);
-      string label;
-      logic [4:0] bits;
-      int release_edge;
-      int first_bound;
-      int last_bound;
-      label = $sformatf("%s x%0d spacing %0d around an APB reset, delay %0d", cause_name(cause), count, spacing, delay);
-      clear_irq(0);
-      bits = event_bits(cause, count);
-      apb_step();
-      start_events(cause, count, spacing, delay);
-      apb_wait(2);
-      apb_reset_pulse();
-      release_edge = apb_cycle;
-      apb_wait_ready();
-      wait (rx_side_done);
-      settle(10);
-      first_bound = event_first_edge + 5;
-      last_bound = count > 1 ? event_last_edge + 9 : first_bound;
-      if (event_last_edge >= release_edge) begin
-        apb_reset_set++;
-        expect_irq_status(bits, 0, label);
-      end else if (first_bound <= release_edge + 2 && last_bound <= release_edge + 2) begin
-        apb_reset_lost++;
-        expect_irq_status(0, 0, label);
-      end else begin
-        apb_reset_either++;
-        expect_irq_status(0, bits, label);
-      end
-      event_trial(cause, 1, 1, delay % 12);
-    endtask
-
-    static task apb_reset_quiet();
-      clear_irq(0);
-      apb_reset_pulse();
-      apb_wait_ready();
-      apb_wait(30);
-      expect_irq_status(0, 0, "quiet APB reset");
-    endtask
-
-    static task both_reset_trial(int cause, int delay);
-      string label;
-      label = $sformatf("%s before both resets, delay %0d", cause_name(cause), delay);
-      clear_irq(0);
-      apb_step();
-      start_events(cause, 2, cause == IRQ_ALLOC ? 3 : 1, delay);
-      apb_wait(1);
-      both_reset_pulse();
-      wait (rx_side_done);
-      apb_wait_ready();
-      rx_wait_accepting();
-      apb_wait(30);
-      expect_irq_status(0, 0, label);
-      event_trial(cause, 1, 1, delay % 12);
-    endtask
-
-    static task test_irq_events();
-      int causes [3] = '{IRQ_NOMAP, IRQ_FRAME, IRQ_ALLOC};
-      int closest_spacing;
-      string hit_summary;
-
-      // bursts
-      // A last flag during a SIG-B build abandons it, so rejections come at most every third
-      // rx_clk cycle and ALLOC bursts use that spacing.
-      foreach (causes[c]) begin
-        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
-        for (int delay = 0; delay < 12; delay++) begin
-          event_trial(causes[c], 2, closest_spacing, delay);
-          event_trial(causes[c], 3, closest_spacing, delay);
-        end
-      end
-
-      // pairs by spacing and phase
-      foreach (causes[c]) begin
-        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
-        for (int spacing = closest_spacing; spacing <= 40; spacing++)
-          for (int phase = 0; phase < 4; phase++)
-            event_trial(causes[c], 2, spacing, (3 * phase + spacing) % 12);
-      end
-
-      // cleared between two events
-      foreach (causes[c])
-        for (int delay = 0; delay < 12; delay += 3) clear_between(causes[c], delay);
-
-      // W1C around the settings
-      foreach (causes[c]) begin
-        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
-        for (int delay = 0; delay < 12; delay += 3) begin
-          for (int offset = 0; offset < 8; offset++) begin
-            clear_sweep(causes[c], 1, 1, delay, offset);
-            clear_sweep(causes[c], 2, closest_spacing, delay, offset);
-            clear_sweep(causes[c], 2, closest_spacing + 4, delay, offset);
-          end
-        end
-      end
-
-      // rx reset
-      foreach (causes[c]) begin
-        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
-        rx_reset_quiet(causes[c]);
-        rx_reset_first_cycle(causes[c]);
-        for (int offset = 0; offset <= 36; offset += 3) rx_reset_trial(causes[c], 2, closest_spacing, offset);
-      end
-
-      // APB reset
-      apb_reset_quiet();
-      foreach (causes[c]) begin
-        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
-        for (int delay = 0; delay <= 160; delay += 4) apb_reset_trial(causes[c], 2, closest_spacing, delay);
-      end
-
-      // both resets
-      foreach (causes[c])
-        for (int delay = 0; delay <= 24; delay += 8) both_reset_trial(causes[c], delay);
-
-      // every kind of hit at least once
-      hit_summary = "";
-      foreach (causes[c]) begin
-        if (same_cycle_hits[cause_index(causes[c])] == 0)
-          fail($sformatf("no W1C of %s fell in the cycle of a setting", cause_name(causes[c])));
-        if (between_hits[cause_index(causes[c])] == 0)
-          fail($sformatf("no W1C of %s fell between the two settings of a pair", cause_name(causes[c])));
-        hit_summary = {hit_summary, $sformatf(" %s %0d/%0d", cause_name(causes[c]),
-                       same_cycle_hits[cause_index(causes[c])], between_hits[cause_index(causes[c])])};
-      end
-      $display("%s: %0d trials, lone events set their bit within %0d apb_pclk cycles, waiting ones within %0d",
-               test_name, event_trials, worst_lone_delay, worst_waiting_delay);
-      $display("%s: W1C in the setting cycle / between two settings:%s", test_name, hit_summary);
-      $display("%s: APB reset trials lost %0d, either %0d, set %0d", test_name, apb_reset_lost, apb_reset_either, apb_reset_set);
-    endtask
-
     static task run_test(string name);
       case (name)
         "workload": test_workload();
@@ -2125,7 +1734,6 @@ module tone_extractor_tb;
         "handshake": test_handshake();
         "reset_access": test_reset_access();
         "sigb": test_sigb();
-        "irq_events": test_irq_events();
         default: fail($sformatf("no test named %s", name));
       endcase
     endtask
@@ -2162,12 +1770,6 @@ module tone_extractor_tb;
     end
   end
 
-  // IRQ MONITOR
-  always @(negedge apb_pclk) begin
-    if (irq === 1 && irq_previous !== 1) irq_rises.push_back(apb_cycle);
-    irq_previous = irq;
-  end
-
   // MAIN
   initial begin
     errors = 0;
@@ -2200,15 +1802,6 @@ module tone_extractor_tb;
       lane_seen[lane] = 0;
     end
     pilot_seen = 0;
-    irq_rises.delete();
-    event_trials = 0;
-    worst_lone_delay = 0;
-    worst_waiting_delay = 0;
-    foreach (same_cycle_hits[i]) same_cycle_hits[i] = 0;
-    foreach (between_hits[i]) between_hits[i] = 0;
-    apb_reset_lost = 0;
-    apb_reset_either = 0;
-    apb_reset_set = 0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     verbose = $test$plusargs("verbose");
@@ -2218,7 +1811,7 @@ module tone_extractor_tb;
     steps::power_on();
     steps::run_test(test_name);
     steps::drain();
-    if (tones_checked > 0) $display("FIGURE latency_cycles %0d", worst_latency);
+    $display("FIGURE latency_cycles %0d", worst_latency);
     if (test_name == "workload") $display("FIGURE symbol_cycles %0d", worst_symbol_interval);
     $display("%s: %0d lane tones and %0d pilots checked, longest pilot delay %0d cycles",
              test_name, tones_checked, pilots_checked, worst_pilot_delay);
