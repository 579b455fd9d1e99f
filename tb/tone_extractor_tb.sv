module tone_extractor_tb;

  // PARAMETERS
  localparam int LANES = 3;
  localparam int HEADER_WORDS = 64;
  localparam int CASE_WORDS = HEADER_WORDS + 1024;
  localparam int CASE_COUNT = 48;
  localparam int LATENCY_BOUND = 11;
  localparam int PILOT_BOUND = 8;
  localparam int BUILD_CYCLES = 1950;

  // RELEASE
  // 1 from release 1.4, whose codes 114 and 115 leave the RU's users to the other content channel
  localparam bit SIGB_SHARED_USERS = 1;

  // case numbers, in the order of the generator
  localparam int CASE_SIGB_MIXED = 0;
  localparam int CASE_SIGB_242 = 1;
  localparam int CASE_SIGB_484 = 2;
  localparam int CASE_SIGB_996 = 3;
  localparam int CASE_TRIGGER_26 = 4;
  localparam int CASE_TRIGGER_996 = 5;
  localparam int CASE_TRIGGER_242 = 6;
  localparam int CASE_TRIGGER_484 = 7;
  localparam int CASE_SIGB_52 = 8;
  localparam int CASE_RANDOM_FIRST = 9;
  localparam int CASE_RANDOM_LAST = 16;
  localparam int CASE_REJECT_FIRST = 17;
  localparam int CASE_REJECT_LAST = 27;
  localparam int CASE_TRIGGER_COLLISIONS = 28;
  localparam int CASE_TRIGGER_TWO_52 = 29;
  localparam int CASE_TRIGGER_ONE_52 = 30;
  localparam int CASE_SHARED_FIRST = 31;
  localparam int CASE_SHARED_LAST = 47;

  // header words
  localparam int WORD_NUMBER = 0;
  localparam int WORD_KIND = 1;
  localparam int WORD_ACCEPTED = 2;
  localparam int WORD_LANES = 3;
  localparam int WORD_CENTRE = 4;
  localparam int WORD_USER_COUNT = 5;
  localparam int WORD_SUBFIELD = 6;
  localparam int WORD_ACCEPTED_UNSHARED = 10;   // accepted with 114 and 115 as RUs without users
  localparam int WORD_USER = 12;
  localparam int WORD_SIGB_GAIN = 52;
  localparam int KIND_SIGB = 1;
  localparam int KIND_TRIGGER = 2;

  // where send_sigb puts sigb_last
  localparam int LAST_WITH_FIELD = 0;
  localparam int LAST_ALONE = 1;
  localparam int LAST_LATER = 2;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_COMMIT = 12'h010;
  localparam logic [11:0] REG_USER_COUNT = 12'h014;
  localparam logic [11:0] REG_SIGB_GAIN = 12'h020;
  localparam logic [11:0] REG_USER = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5458_0300 | LANES;
  localparam int IRQ_DONE = 1;
  localparam int IRQ_NOMAP = 2;
  localparam int IRQ_RXRST = 4;
  localparam int IRQ_FRAME = 8;
  localparam int IRQ_ALLOC = 16;
  localparam int STATUS_ARMED = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_ACTIVE = 4;

  // PORTS
  logic                 rx_clk;
  logic                 rx_rst_n;
  logic                 fft_valid;
  logic                 fft_sym_start;
  logic                 fft_ppdu_start;
  logic [511:0]         fft_data;
  logic                 sigb_valid;
  logic [7:0]           sigb_ru_alloc;
  logic [1:0]           sigb_band;
  logic                 sigb_center_26;
  logic                 sigb_last;
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_first;
  logic [LANES-1:0]     lane_last;
  logic [6*LANES-1:0]   lane_user;
  logic [10*LANES-1:0]  lane_tone;
  logic [256*LANES-1:0] lane_data;
  logic                 pilot_valid;
  logic [5:0]           pilot_user;
  logic [9:0]           pilot_tone;
  logic [255:0]         pilot_data;
  logic                 apb_pclk;
  logic                 apb_presetn;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 irq;
  logic                 scan_en;
  logic                 test_mode;
  logic [15:0]          scan_in;
  logic [15:0]          scan_out;

  tone_extractor dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .fft_valid(fft_valid),
    .fft_sym_start(fft_sym_start),
    .fft_ppdu_start(fft_ppdu_start),
    .fft_data(fft_data),
    .sigb_valid(sigb_valid),
    .sigb_ru_alloc(sigb_ru_alloc),
    .sigb_band(sigb_band),
    .sigb_center_26(sigb_center_26),
    .sigb_last(sigb_last),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last),
    .lane_user(lane_user),
    .lane_tone(lane_tone),
    .lane_data(lane_data),
    .pilot_valid(pilot_valid),
    .pilot_user(pilot_user),
    .pilot_tone(pilot_tone),
    .pilot_data(pilot_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // INPUT DRIVERS
  // Steps write the inputs into these records, and the two processes below copy them to the ports
  // shortly after each rising edge. Ports written from inside class methods did not always wake the
  // design's combinational logic in the simulator, so only module processes write them.
  typedef struct {
    logic         rx_rst_n;
    logic         fft_valid;
    logic         fft_sym_start;
    logic         fft_ppdu_start;
    logic [511:0] fft_data;
    logic         sigb_valid;
    logic [7:0]   sigb_ru_alloc;
    logic [1:0]   sigb_band;
    logic         sigb_center_26;
    logic         sigb_last;
    logic         test_mode;
  } rx_inputs_t;

  typedef struct {
    logic         apb_presetn;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
  } apb_inputs_t;

  rx_inputs_t rx_inputs;
  apb_inputs_t apb_inputs;

  initial begin
    rx_rst_n = 0;
    fft_valid = 0;
    fft_sym_start = 0;
    fft_ppdu_start = 0;
    fft_data = 0;
    sigb_valid = 0;
    sigb_ru_alloc = 0;
    sigb_band = 0;
    sigb_center_26 = 0;
    sigb_last = 0;
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  end

  always @(posedge rx_clk) begin
    #(200ps);
    rx_rst_n = rx_inputs.rx_rst_n;
    fft_valid = rx_inputs.fft_valid;
    fft_sym_start = rx_inputs.fft_sym_start;
    fft_ppdu_start = rx_inputs.fft_ppdu_start;
    fft_data = rx_inputs.fft_data;
    sigb_valid = rx_inputs.sigb_valid;
    sigb_ru_alloc = rx_inputs.sigb_ru_alloc;
    sigb_band = rx_inputs.sigb_band;
    sigb_center_26 = rx_inputs.sigb_center_26;
    sigb_last = rx_inputs.sigb_last;
    test_mode = rx_inputs.test_mode;
  end

  always @(posedge apb_pclk) begin
    #(2ns);
    apb_presetn = apb_inputs.apb_presetn;
    apb_psel = apb_inputs.apb_psel;
    apb_penable = apb_inputs.apb_penable;
    apb_pwrite = apb_inputs.apb_pwrite;
    apb_paddr = apb_inputs.apb_paddr;
    apb_pwdata = apb_inputs.apb_pwdata;
  end

  // SIDE PROCESSES
  // Concurrent steps start with fork ... join_none and are awaited through these flags. A
  // fork ... join loses its sync object when the simulator splits a long process into functions.
  bit traffic_done;
  bit apb_side_done;
  bit rx_side_done;
  bit apb_reset_done;

  // RUN STATE
  string test_name;
  bit verbose;
  int max_errors;
  int unsigned seed;
  int errors;
  real rx_half_ns;
  realtime rx_edge_time;
  int rx_cycle;
  int apb_cycle;
  logic [19:0] case_memory [0:CASE_COUNT*CASE_WORDS-1];

  realtime apb_safe_time;
  realtime apb_edge_time;

  // interrupt event trials
  int event_cause;
  int event_count;
  int event_spacing;
  int event_delay;
  int event_first_edge;
  int event_last_edge;
  int irq_rises [$];          // apb_pclk edges at which irq rose
  logic irq_previous;
  int event_trials;
  int worst_lone_delay;
  int worst_waiting_delay;
  int same_cycle_hits [5];     // by IRQ_STATUS bit
  int between_hits [5];
  int apb_reset_lost;
  int apb_reset_either;
  int apb_reset_set;

  // Every eighth component is an edge value, so saturation and rounding at .5 come up often.
  localparam int SPECIAL_COUNT = 18;
  localparam logic [15:0] SPECIAL [SPECIAL_COUNT] = '{
    16'h7FFF, 16'h8000, 16'h0001, 16'hFFFF, 16'h0003, 16'hFFFD, 16'h0080, 16'hFF80, 16'h0180,
    16'hFE80, 16'h4000, 16'hC000, 16'h0000, 16'h0040, 16'hFFC0, 16'h0100, 16'hFF00, 16'h8001
  };

  // EXPECTED STREAMS
  typedef struct {
    int symbol;
    logic [9:0] tone;
    logic [5:0] user;
    logic [255:0] data;
    bit first;
    bit last;
  } lane_entry_t;

  typedef struct {
    logic [9:0] tone;
    logic [5:0] user;
    logic [255:0] data;
    int cycle;
  } pilot_entry_t;

  // The queue arrays have a power-of-two size, because the simulator loses pushes into an array
  // of three queues.
  localparam int QUEUE_SLOTS = 4;
  lane_entry_t lane_queue [QUEUE_SLOTS][$];
  lane_entry_t lane_pending [QUEUE_SLOTS][$];
  pilot_entry_t pilot_queue [$];
  int symbol_last_beat [int];
  int symbol_start [int];
  bit symbol_back_to_back [int];
  int symbol_case [int];

  // allocation state as the interface description defines it, -1 for none
  int active_case;
  int armed_case;
  int expected_irq;
  int symbol_count;
  int ppdu_count;
  bit symbol_open;
  bit symbol_seen;
  int previous_last_beat;
  int rx_epoch;
  bit rx_reset_low;
  int rx_accept_cycle;
  int rx_reset_assert_cycle;
  int rx_reset_release_cycle;
  bit apb_reset_low;
  int apb_reset_assert_cycle;
  int apb_ready_cycle;
  int sigb_last_cycle;         // rx cycle in which the sigb_last port was last high

  int worst_latency;
  int worst_symbol_interval;
  int worst_pilot_delay;
  int tones_checked;
  int pilots_checked;

  bit output_checks;
  bit lane_busy [LANES];
  bit lane_seen [LANES];
  logic [5:0] lane_user_held [LANES];
  logic [9:0] lane_tone_held [LANES];
  logic [255:0] lane_data_held [LANES];
  bit pilot_seen;
  logic [5:0] pilot_user_held;
  logic [9:0] pilot_tone_held;
  logic [255:0] pilot_data_held;

  int traffic_symbols;
  int workload_plan [8];

  // CLOCKS
  // The cycle counters step just ahead of their rising edge, so that drivers, which act at the
  // rising edge, and checkers, which sample at the falling edge, agree on the cycle number.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8928;
    rx_half_ns = period_ns / 2.0;
    rx_clk = 0;
    forever begin
      #(rx_half_ns * 1ns);
      rx_cycle++;
      rx_clk = 1;
      rx_edge_time = $realtime;
      #(rx_half_ns * 1ns);
      rx_clk = 0;
    end
  end

  initial begin
    apb_pclk = 0;
    #(1.7ns);
    forever begin
      #(5ns);
      apb_cycle++;
      apb_pclk = 1;
      apb_edge_time = $realtime;
      #(5ns);
      apb_pclk = 0;
    end
  end

  // Every task and function is a static method of this class, because the simulator inlines
  // module tasks at each call and the main process then grows too large to compile.
  class steps;

    // Steps return a little after the rising edge, ahead of the port copy above, so that no
    // input moves at the edge that samples it.
    static task rx_step();
      @(posedge rx_clk);
      #(100ps);
    endtask

    static task apb_step();
      @(posedge apb_pclk);
      #(1ns);
      apb_safe_time = $realtime;
    endtask

    // REPORTING
    static function void fail(string message);
      errors++;
      $display("BENCH FAIL %s: %s (rx cycle %0d, %0t)", test_name, message, rx_cycle, $realtime);
      if (errors >= max_errors) begin
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    // CASES
    static function int header(int number, int word);
      return int'(case_memory[number*CASE_WORDS + word]);
    endfunction

    static function logic [19:0] tone_entry(int number, int t);
      return case_memory[number*CASE_WORDS + HEADER_WORDS + t];
    endfunction

    static function bit case_accepted(int number);
      return header(number, SIGB_SHARED_USERS ? WORD_ACCEPTED : WORD_ACCEPTED_UNSHARED) == 1;
    endfunction

    static function logic [3:0] sigb_gain_of(int number, int user);
      return 4'(header(number, WORD_SIGB_GAIN + user / 4) >> (4 * (user % 4)));
    endfunction

    static task load_cases();
      $readmemh("tests/cases/cases.hex", case_memory);
      for (int n = 0; n < CASE_COUNT; n++) begin
        if (header(n, WORD_NUMBER) != n || header(n, WORD_KIND) == 0 || header(n, WORD_LANES) != LANES)
          fail($sformatf("case %0d missing or built for other lanes in tests/cases/cases.hex", n));
      end
    endtask

    // SCALING
    static function logic [15:0] scale_component(logic [15:0] value, logic [3:0] gain);
      int x;
      int g;
      int magnitude;
      int result;
      x = int'($signed(value));
      g = int'($signed(gain));
      if (g > 0) begin
        result = x <<< g;
        if (result > 32767) result = 32767;
        if (result < -32768) result = -32768;
      end else if (g < 0) begin
        magnitude = x < 0 ? -x : x;
        magnitude = (magnitude + (1 << (-g - 1))) >>> (-g);
        result = x < 0 ? -magnitude : magnitude;
      end else begin
        result = x;
      end
      return result[15:0];
    endfunction

    static function logic [255:0] scale_tone(logic [255:0] data, logic [3:0] gain);
      logic [255:0] scaled;
      for (int k = 0; k < 16; k++) scaled[16*k +: 16] = scale_component(data[16*k +: 16], gain);
      return scaled;
    endfunction

    static function logic [255:0] random_tone();
      logic [255:0] data;
      logic [15:0] value;
      for (int k = 0; k < 16; k++) begin
        value = 16'($urandom);
        if ($urandom_range(7) == 0) value = SPECIAL[$urandom_range(SPECIAL_COUNT - 1)];
        data[16*k +: 16] = value;
      end
      return data;
    endfunction

    static function void flush_expectations();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane].delete();
        lane_pending[lane].delete();
        lane_busy[lane] = 0;
      end
      pilot_queue.delete();
    endfunction

    static function bit rx_accepting();
      return !rx_reset_low && rx_cycle >= rx_accept_cycle;
    endfunction

    static function int begin_symbol(bit ppdu, int symbol);
      for (int lane = 0; lane < LANES; lane++) lane_pending[lane].delete();
      if (symbol_open) expected_irq |= IRQ_FRAME;
      symbol_open = 1;
      symbol_seen = 1;
      symbol_back_to_back[symbol] = rx_cycle == previous_last_beat + 1;
      if (ppdu) begin
        ppdu_count++;
        if (armed_case >= 0) begin
          active_case = armed_case;
          armed_case = -1;
        end else begin
          expected_irq |= IRQ_NOMAP;
        end
      end
      return active_case;
    endfunction

    static function void expect_tone(int number, int symbol, int t, logic [255:0] data);
      logic [19:0] entry;
      lane_entry_t lane_entry;
      pilot_entry_t pilot_entry;
      if (number < 0) return;
      entry = tone_entry(number, t);
      if (entry[17:16] == 1) begin
        lane_entry.symbol = symbol;
        lane_entry.tone = 10'(t);
        lane_entry.user = entry[9:4];
        lane_entry.data = scale_tone(data, entry[3:0]);
        lane_entry.first = 0;
        lane_entry.last = 0;
        lane_pending[entry[13:12]].push_back(lane_entry);
      end else if (entry[17:16] == 2) begin
        pilot_entry.tone = 10'(t);
        pilot_entry.user = entry[9:4];
        pilot_entry.data = data;
        pilot_entry.cycle = rx_cycle;
        pilot_queue.push_back(pilot_entry);
      end
    endfunction

    static function void finish_symbol(int symbol);
      int n;
      for (int lane = 0; lane < LANES; lane++) begin
        n = lane_pending[lane].size();
        if (n > 0) begin
          lane_pending[lane][0].first = 1;
          lane_pending[lane][n-1].last = 1;
          for (int i = 0; i < n; i++) lane_queue[lane].push_back(lane_pending[lane][i]);
          lane_pending[lane].delete();
        end
      end
      symbol_last_beat[symbol] = rx_cycle;
      previous_last_beat = rx_cycle;
      symbol_open = 0;
    endfunction

    // OUTPUT CHECKS
    static function void note_symbol_start(int symbol);
      int latency;
      latency = rx_cycle - symbol_last_beat[symbol];
      symbol_start[symbol] = rx_cycle;
      if (latency > worst_latency) worst_latency = latency;
      if (latency > LATENCY_BOUND) fail($sformatf("symbol %0d first tones %0d cycles after its last beat", symbol, latency));
      if (symbol_back_to_back[symbol] && symbol_start.exists(symbol - 1)) begin
        if (rx_cycle - symbol_start[symbol - 1] > worst_symbol_interval)
          worst_symbol_interval = rx_cycle - symbol_start[symbol - 1];
      end
    endfunction

    static function void check_lanes();
      int starting;
      lane_entry_t e;
      logic [5:0] user;
      logic [9:0] t;
      logic [255:0] data;

      // common start
      starting = -1;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_valid[lane] && lane_queue[lane].size() > 0 && lane_queue[lane][0].first) starting = lane_queue[lane][0].symbol;
      if (starting >= 0) begin
        note_symbol_start(starting);
        for (int lane = 0; lane < LANES; lane++)
          if (!lane_valid[lane] && lane_queue[lane].size() > 0 && lane_queue[lane][0].first && lane_queue[lane][0].symbol == starting)
            fail($sformatf("lane %0d does not start symbol %0d with the other lanes", lane, starting));
      end

      // tones
      for (int lane = 0; lane < LANES; lane++) begin
        user = lane_user[6*lane +: 6];
        t = lane_tone[10*lane +: 10];
        data = lane_data[256*lane +: 256];
        if (lane_valid[lane]) begin
          if (lane_queue[lane].size() == 0) begin
            fail($sformatf("lane %0d: unexpected tone %0d user %0d after symbol %0d", lane, t, user, symbol_count - 1));
          end else begin
            e = lane_queue[lane].pop_front();
            tones_checked++;
            if (t !== e.tone || user !== e.user || lane_first[lane] !== e.first || lane_last[lane] !== e.last)
              fail($sformatf("lane %0d symbol %0d case %0d: tone %0d user %0d first %b last %b, expected tone %0d user %0d first %b last %b",
                             lane, e.symbol, symbol_case[e.symbol], t, user, lane_first[lane], lane_last[lane], e.tone, e.user, e.first, e.last));
            else if (data !== e.data)
              fail($sformatf("lane %0d symbol %0d case %0d tone %0d: data %h, expected %h", lane, e.symbol, symbol_case[e.symbol], e.tone, data, e.data));
            lane_busy[lane] = !e.last;
          end
          lane_seen[lane] = 1;
          lane_user_held[lane] = user;
          lane_tone_held[lane] = t;
          lane_data_held[lane] = data;
        end else begin
          if (lane_busy[lane]) fail($sformatf("lane %0d: gap inside symbol %0d", lane, lane_queue[lane].size() > 0 ? lane_queue[lane][0].symbol : -1));
          lane_busy[lane] = 0;
          if (lane_first[lane] !== 0 || lane_last[lane] !== 0)
            fail($sformatf("lane %0d: first %b last %b outside a tone", lane, lane_first[lane], lane_last[lane]));
          if (lane_seen[lane] && (user !== lane_user_held[lane] || t !== lane_tone_held[lane] || data !== lane_data_held[lane]))
            fail($sformatf("lane %0d: idle outputs changed", lane));
          if (lane_queue[lane].size() > 0 && lane_queue[lane][0].first
              && rx_cycle - symbol_last_beat[lane_queue[lane][0].symbol] > LATENCY_BOUND) begin
            fail($sformatf("lane %0d: symbol %0d not started %0d cycles after its last beat", lane, lane_queue[lane][0].symbol, LATENCY_BOUND));
            drop_lane_symbol(lane);
          end
        end
      end
    endfunction

    // RESET OUTPUT CHECKS
    static function void hold_lane(int lane);
      lane_seen[lane] = 1;
      lane_user_held[lane] = lane_user[6*lane +: 6];
      lane_tone_held[lane] = lane_tone[10*lane +: 10];
      lane_data_held[lane] = lane_data[256*lane +: 256];
    endfunction

    static function void hold_pilot();
      pilot_seen = 1;
      pilot_user_held = pilot_user;
      pilot_tone_held = pilot_tone;
      pilot_data_held = pilot_data;
    endfunction

    static function void check_lane_held(int lane, string when);
      logic [5:0] user;
      logic [9:0] t;
      user = lane_user[6*lane +: 6];
      t = lane_tone[10*lane +: 10];
      if (lane_seen[lane] && (user !== lane_user_held[lane] || t !== lane_tone_held[lane] || lane_data[256*lane +: 256] !== lane_data_held[lane]))
        fail($sformatf("lane %0d: outputs moved %s (user %0d tone %0d, held user %0d tone %0d)",
                       lane, when, user, t, lane_user_held[lane], lane_tone_held[lane]));
    endfunction

    static function void check_pilot_held(string when);
      if (pilot_seen && (pilot_user !== pilot_user_held || pilot_tone !== pilot_tone_held || pilot_data !== pilot_data_held))
        fail($sformatf("pilot outputs moved %s (user %0d tone %0d, held user %0d tone %0d)",
                       when, pilot_user, pilot_tone, pilot_user_held, pilot_tone_held));
    endfunction

    // Edge n of a reset is rx cycle rx_reset_assert_cycle + n, because the pin falls just after
    // the edge of the cycle that asserts it. The power-up reset counts from cycle 0.
    static function void check_reset_outputs();
      int edge_number;
      string when;
      edge_number = rx_cycle - rx_reset_assert_cycle;
      when = rx_reset_low ? $sformatf("at edge %0d of the rx reset asserted in cycle %0d", edge_number, rx_reset_assert_cycle)
                          : $sformatf("%0d cycles after the rx reset was released", rx_cycle - rx_reset_release_cycle);

      // edges 1 and 2 run as without a reset, and their tones are not checked
      if (rx_reset_low && edge_number <= 2) begin
        if (!output_checks) return;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_valid[lane]) begin
            hold_lane(lane);
          end else begin
            if (lane_first[lane] !== 0 || lane_last[lane] !== 0)
              fail($sformatf("lane %0d: first %b last %b outside a tone %s", lane, lane_first[lane], lane_last[lane], when));
            check_lane_held(lane, when);
          end
        end
        if (pilot_valid) hold_pilot();
        else check_pilot_held(when);
        return;
      end

      // valid bits
      if (rx_reset_low && (lane_valid !== 0 || lane_first !== 0 || lane_last !== 0 || pilot_valid !== 0))
        fail($sformatf("lane_valid %b first %b last %b pilot_valid %b during the rx reset asserted in cycle %0d",
                       lane_valid, lane_first, lane_last, pilot_valid, rx_reset_assert_cycle));
      if (!rx_reset_low && (lane_valid !== 0 || lane_first !== 0 || lane_last !== 0 || pilot_valid !== 0))
        fail("lane or pilot output valid while the rx reset is released");

      // tags and data, which settle by edge 5 on the lanes and at edge 3 on the pilot stream
      for (int lane = 0; lane < LANES; lane++) begin
        if (edge_number <= 5) hold_lane(lane);
        else check_lane_held(lane, when);
      end
      if (edge_number == 3) hold_pilot();
      else check_pilot_held(when);
    endfunction

    static function void drop_lane_symbol(int lane);
      int symbol;
      symbol = lane_queue[lane][0].symbol;
      while (lane_queue[lane].size() > 0 && lane_queue[lane][0].symbol == symbol) void'(lane_queue[lane].pop_front());
    endfunction

    static function void check_pilots();
      pilot_entry_t e;
      if (pilot_valid) begin
        if (pilot_queue.size() == 0) begin
          fail($sformatf("unexpected pilot tone %0d user %0d after symbol %0d", pilot_tone, pilot_user, symbol_count - 1));
        end else begin
          e = pilot_queue.pop_front();
          pilots_checked++;
          if (pilot_tone !== e.tone || pilot_user !== e.user || pilot_data !== e.data)
            fail($sformatf("pilot tone %0d user %0d data %h, expected tone %0d user %0d data %h",
                           pilot_tone, pilot_user, pilot_data, e.tone, e.user, e.data));
          if (rx_cycle - e.cycle > worst_pilot_delay) worst_pilot_delay = rx_cycle - e.cycle;
          if (rx_cycle - e.cycle > PILOT_BOUND) fail($sformatf("pilot tone %0d left %0d cycles after its beat", e.tone, rx_cycle - e.cycle));
        end
        pilot_seen = 1;
        pilot_user_held = pilot_user;
        pilot_tone_held = pilot_tone;
        pilot_data_held = pilot_data;
      end else if (pilot_seen && (pilot_user !== pilot_user_held || pilot_tone !== pilot_tone_held || pilot_data !== pilot_data_held)) begin
        fail("idle pilot outputs changed");
      end
      while (pilot_queue.size() > 0 && rx_cycle - pilot_queue[0].cycle > PILOT_BOUND) begin
        fail($sformatf("pilot tone %0d missing", pilot_queue[0].tone));
        void'(pilot_queue.pop_front());
      end
    endfunction

    // FFT DRIVER
    static task fft_beat(bit start, bit ppdu, logic [511:0] data);
      rx_step();
      rx_inputs.fft_valid = 1;
      rx_inputs.fft_sym_start = start;
      rx_inputs.fft_ppdu_start = ppdu;
      rx_inputs.fft_data = data;
    endtask

    static task fft_idle(int cycles);
      repeat (cycles) begin
        rx_step();
        rx_inputs.fft_valid = 0;
        rx_inputs.fft_sym_start = 1'($urandom);
        rx_inputs.fft_ppdu_start = 1'($urandom);
        rx_inputs.fft_data = {16{$urandom}};
      end
    endtask

    // The beat numbered stray_beat carries fft_ppdu_start without fft_sym_start.
    static task send_symbol(bit ppdu, int beats = 512, int gap_percent = 0, int stray_beat = -1);
      int symbol;
      int number;
      int epoch;
      bit live;
      logic [511:0] data;
      live = 0;
      symbol = -1;
      number = -1;
      epoch = rx_epoch;
      for (int b = 0; b < beats; b++) begin
        if (b > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) fft_idle($urandom_range(1, 4));
        data = {random_tone(), random_tone()};
        fft_beat(b == 0, (b == 0 && ppdu) || b == stray_beat, data);
        if (b == 0) begin
          live = rx_accepting();
          symbol = symbol_count++;
          epoch = rx_epoch;
          if (live) number = begin_symbol(ppdu, symbol);
          if (live) symbol_case[symbol] = number;
        end
        if (epoch != rx_epoch || !rx_accepting()) live = 0;
        if (live) begin
          expect_tone(number, symbol, 2*b, data[255:0]);
          expect_tone(number, symbol, 2*b + 1, data[511:256]);
          if (b == 511) finish_symbol(symbol);
        end
      end
    endtask

    // beats without fft_sym_start
    static task send_stray_beats(int beats);
      for (int b = 0; b < beats; b++) begin
        fft_beat(0, 1'($urandom), {random_tone(), random_tone()});
        if (rx_accepting() && symbol_seen && !symbol_open) expected_irq |= IRQ_FRAME;
      end
    endtask

    static task send_ppdu(int symbols, int gap_percent = 0);
      for (int k = 0; k < symbols; k++) send_symbol(k == 0, 512, gap_percent);
    endtask

    static task start_traffic(int symbols);
      traffic_symbols = symbols;
      traffic_done = 0;
      fork
        begin
          send_ppdu(traffic_symbols);
          fft_idle(1);
          traffic_done = 1;
        end
      join_none
    endtask

    static task rx_wait(int cycles);
      repeat (cycles) @(posedge rx_clk);
    endtask

    static task drain();
      int waited;
      bit pending;
      waited = 0;
      do begin
        @(posedge rx_clk);
        pending = 0;
        for (int lane = 0; lane < LANES; lane++) if (lane_queue[lane].size() > 0) pending = 1;
        if (pilot_queue.size() > 0) pending = 1;
        waited++;
      end while (pending && waited < 2000);
      if (pending) fail("expected tones never came out");
      rx_wait(4);
    endtask

    // SIG-B DRIVER
    static task sigb_idle(int cycles);
      repeat (cycles) begin
        rx_step();
        rx_inputs.sigb_valid = 0;
        rx_inputs.sigb_last = 0;
        rx_inputs.sigb_ru_alloc = 8'($urandom);
        rx_inputs.sigb_band = 2'($urandom);
        rx_inputs.sigb_center_26 = 1'($urandom);
      end
    endtask

    static task sigb_subfield(int band, int code, bit last, bit centre);
      rx_step();
      rx_inputs.sigb_valid = 1;
      rx_inputs.sigb_band = 2'(band);
      rx_inputs.sigb_ru_alloc = 8'(code);
      rx_inputs.sigb_last = last;
      rx_inputs.sigb_center_26 = last ? centre : 1'($urandom);
      if (last) sigb_last_cycle = rx_cycle;
    endtask

    // One band is first sent with another code, which the later subfield must override.
    static task send_sigb(int number, bit decoy = 1, int first_gap = 0, int last = LAST_WITH_FIELD);
      int bands [$];
      int word;
      for (int band = 0; band < 4; band++) if ((header(number, WORD_SUBFIELD + band) & 'h100) != 0) bands.push_back(band);
      bands.shuffle();
      if (decoy && bands.size() > 1) begin
        sigb_subfield(bands[bands.size() - 1], (header(number, WORD_SUBFIELD + bands[bands.size() - 1]) + 1) % 112, 0, 0);
        sigb_idle($urandom_range(0, 2));
      end
      foreach (bands[i]) begin
        word = header(number, WORD_SUBFIELD + bands[i]);
        sigb_subfield(bands[i], word & 'hFF, last == LAST_WITH_FIELD && i == bands.size() - 1, header(number, WORD_CENTRE) != 0);
        sigb_idle(i == 0 ? first_gap : $urandom_range(0, 2));
      end
      if (last == LAST_ALONE) sigb_last_alone(header(number, WORD_CENTRE) != 0);
      sigb_idle(1);
    endtask

    // The other inputs carry noise, which the decoder must not take for a subfield.
    static task sigb_last_alone(bit centre);
      rx_step();
      rx_inputs.sigb_valid = 0;
      rx_inputs.sigb_last = 1;
      rx_inputs.sigb_ru_alloc = 8'($urandom);
      rx_inputs.sigb_band = 2'($urandom);
      rx_inputs.sigb_center_26 = centre;
      sigb_last_cycle = rx_cycle;
      sigb_idle(1);
    endtask

    // APB DRIVER
    static task apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata, output logic error);
      int waits;
      if ($realtime != apb_safe_time) apb_step();
      apb_inputs.apb_psel = 1;
      apb_inputs.apb_penable = 0;
      apb_inputs.apb_pwrite = write;
      apb_inputs.apb_paddr = address;
      apb_inputs.apb_pwdata = wdata;
      apb_step();
      apb_inputs.apb_penable = 1;
      @(negedge apb_pclk);
      waits = 0;
      while (apb_pready !== 1 && waits < 64 && !apb_reset_low) begin
        waits++;
        @(negedge apb_pclk);
      end
      if (waits >= 64) fail($sformatf("apb_pready low for address %h", address));
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_step();
      // an APB reset ends the transfer, as it would in the master
      if (apb_reset_low) begin
        rdata = 0;
        error = 0;
      end
      apb_inputs.apb_psel = 0;
      apb_inputs.apb_penable = 0;
      apb_inputs.apb_pwrite = 0;
      apb_inputs.apb_paddr = 12'($urandom);
      apb_inputs.apb_pwdata = $urandom;
    endtask

    static task apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
      logic [31:0] unused;
      logic error;
      apb_access(1, address, data, unused, error);
      if (error !== expect_error) fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    endtask

    static task apb_read(logic [11:0] address, output logic [31:0] data);
      logic error;
      apb_access(0, address, 0, data, error);
      if (error !== 0) fail($sformatf("read of %h answered with pslverr", address));
    endtask

    static task start_commit();
      apb_side_done = 0;
      fork
        begin
          apb_write(REG_COMMIT, 1);
          apb_side_done = 1;
        end
      join_none
    endtask

    static task apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(address, data);
      if ((data & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
    endtask

    static task read_status(output logic [31:0] status);
      apb_read(REG_STATUS, status);
    endtask

    // ALLOCATIONS
    static task load_user_table(int number);
      logic [31:0] gains;
      if (header(number, WORD_KIND) == KIND_TRIGGER) begin
        apb_write(REG_USER_COUNT, header(number, WORD_USER_COUNT));
        for (int n = 0; n < 37 && n < header(number, WORD_USER_COUNT); n++)
          apb_write(REG_USER + 12'(4 * n), header(number, WORD_USER + n));
      end else begin
        for (int r = 0; r < 5; r++) begin
          gains = 0;
          for (int i = 0; i < 8; i++) gains[4*i +: 4] = sigb_gain_of(number, 8*r + i);
          apb_write(REG_SIGB_GAIN + 12'(4 * r), gains);
        end
      end
    endtask

    static task commit(bit build);
      logic [31:0] status;
      int polls;
      apb_write(REG_COMMIT, {31'b0, build});
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] && polls < 400);
      if (status[1]) fail("STATUS.BUSY never fell after a commit");
      expected_irq |= IRQ_DONE;
    endtask

    // Polls STATUS.ARMED for up to the build bound, then records the case as armed.
    static task wait_armed(int number);
      logic [31:0] status;
      int started;
      started = rx_cycle;
      do read_status(status); while (!status[0] && rx_cycle - started < BUILD_CYCLES + 200);
      if (!status[0]) fail($sformatf("case %0d never armed", number));
      else armed_case = number;
      if (verbose) $display("%s: case %0d armed at rx cycle %0d", test_name, number, rx_cycle);
    endtask

    // Starts a build of the case from its own source, without waiting for it.
    static task request_build(int number);
      load_user_table(number);
      if (header(number, WORD_KIND) == KIND_TRIGGER) begin
        commit(1);
      end else begin
        commit(0);
        send_sigb(number);
      end
      if (!case_accepted(number)) expected_irq |= IRQ_ALLOC;
    endtask

    static task arm(int number);
      request_build(number);
      wait_armed(number);
    endtask

    static task expect_not_armed(int wait_cycles);
      logic [31:0] status;
      rx_wait(wait_cycles);
      read_status(status);
      if (status[0]) fail("an allocation is armed where none should be");
    endtask

    static task check_irq(int ignore = 0);
      logic [31:0] value;
      apb_wait(6);
      apb_read(REG_IRQ_STATUS, value);
      if ((value & ~ignore) !== (expected_irq & ~ignore))
        fail($sformatf("IRQ_STATUS %b, expected %b", value[4:0], 5'(expected_irq)));
      apb_write(REG_IRQ_STATUS, 32'h1F);
      expected_irq = 0;
    endtask

    // Waits for an apb_pclk edge that falls in the given quarter of the rx_clk period, which
    // comes within four cycles because the two clocks drift by a fifth of rx_clk per apb_pclk.
    static task apb_align(int quarter);
      real phase;
      do begin
        @(posedge apb_pclk);
        phase = ($realtime - rx_edge_time) / (2.0 * rx_half_ns);
      end while (phase < 0.25 * quarter || phase >= 0.25 * (quarter + 1));
      #(1ns);
      apb_safe_time = $realtime;
    endtask

    static task apb_wait(int cycles);
      repeat (cycles) apb_step();
    endtask

    // RESETS
    static task rx_reset_assert();
      rx_step();
      rx_inputs.rx_rst_n = 0;
      if (!rx_reset_low) rx_reset_assert_cycle = rx_cycle;
      rx_reset_low = 1;
      rx_epoch++;
      flush_expectations();
      active_case = -1;
      armed_case = -1;
      symbol_open = 0;
      symbol_seen = 0;
    endtask

    // The two synchroniser flops take the release at the next two edges, so the first cycle
    // whose transfer is taken is two cycles after the pin rises.
    static task rx_reset_release();
      rx_step();
      rx_inputs.rx_rst_n = 1;
      rx_reset_low = 0;
      rx_reset_release_cycle = rx_cycle;
      rx_accept_cycle = rx_cycle + 2;
      expected_irq |= IRQ_RXRST;
    endtask

    static task apb_reset_assert();
      apb_step();
      apb_inputs.apb_presetn = 0;
      apb_reset_low = 1;
      apb_reset_assert_cycle = apb_cycle;
    endtask

    static task apb_reset_release();
      apb_step();
      apb_inputs.apb_presetn = 1;
      apb_reset_low = 0;
      apb_ready_cycle = apb_cycle + 2;
      expected_irq = 0;
    endtask

    // minimum length, 8 apb_pclk cycles
    static task rx_reset_pulse();
      rx_reset_assert();
      #(80ns);
      rx_reset_release();
    endtask

    static task apb_reset_pulse();
      apb_reset_assert();
      apb_wait(8);
      apb_reset_release();
    endtask

    // The APB half runs as its own process, so that each pin moves at an edge of its own clock.
    static task both_reset_assert();
      apb_reset_done = 0;
      fork
        begin
          apb_reset_assert();
          apb_reset_done = 1;
        end
      join_none
      rx_reset_assert();
      wait (apb_reset_done);
    endtask

    static task both_reset_release();
      apb_reset_done = 0;
      fork
        begin
          apb_reset_release();
          apb_reset_done = 1;
        end
      join_none
      rx_reset_release();
      wait (apb_reset_done);
    endtask

    static task both_reset_pulse();
      both_reset_assert();
      #(80ns);
      both_reset_release();
    endtask

    static function void rx_noise();
      rx_inputs.fft_valid = 1'($urandom);
      rx_inputs.fft_sym_start = 1'($urandom);
      rx_inputs.fft_ppdu_start = 1'($urandom);
      rx_inputs.fft_data = {random_tone(), random_tone()};
      rx_inputs.sigb_valid = 1'($urandom);
      rx_inputs.sigb_ru_alloc = 8'($urandom);
      rx_inputs.sigb_band = 2'($urandom);
      rx_inputs.sigb_center_26 = 1'($urandom);
      rx_inputs.sigb_last = 1'($urandom);
    endfunction

    // An rx reset of the minimum length with every ignored input moving. Edges 1 and 2 still take
    // their inputs, so they get the next two beats of a symbol being received, or no beat. From
    // edge 3 to the first edge after the release the inputs are noise, and at the second, the last
    // one in reset, they are idle.
    static task rx_reset_noisy(bit in_symbol);
      realtime asserted;
      rx_reset_assert();
      asserted = $realtime;
      for (int k = 0; k < 2; k++) begin
        if (k > 0) rx_step();
        rx_inputs.fft_valid = in_symbol;
        rx_inputs.fft_sym_start = 0;
        rx_inputs.fft_ppdu_start = 0;
        rx_inputs.fft_data = {random_tone(), random_tone()};
      end
      do begin
        rx_step();
        rx_noise();
      end while ($realtime - asserted < 80ns);
      rx_reset_release();
      rx_noise();
      rx_step();
      rx_inputs.fft_valid = 0;
      rx_inputs.sigb_valid = 0;
      rx_inputs.sigb_last = 0;
    endtask

    // Both return one edge ahead, so that a driver task, which starts with an edge, or an APB
    // access, which starts at once, puts its transfer into the first accepted cycle.
    static task rx_wait_accepting();
      while (rx_cycle + 1 < rx_accept_cycle) @(posedge rx_clk);
    endtask

    static task apb_wait_ready();
      while (apb_cycle < apb_ready_cycle) apb_step();
    endtask

    static task power_on();
      rx_inputs.rx_rst_n = 0;
      apb_inputs.apb_presetn = 0;
      rx_reset_low = 1;
      apb_reset_low = 1;
      rx_inputs.fft_valid = 0;
      rx_inputs.fft_sym_start = 0;
      rx_inputs.fft_ppdu_start = 0;
      rx_inputs.fft_data = 0;
      rx_inputs.sigb_valid = 0;
      rx_inputs.sigb_ru_alloc = 0;
      rx_inputs.sigb_band = 0;
      rx_inputs.sigb_center_26 = 0;
      rx_inputs.sigb_last = 0;
      rx_inputs.test_mode = 0;
      apb_inputs.apb_psel = 0;
      apb_inputs.apb_penable = 0;
      apb_inputs.apb_pwrite = 0;
      apb_inputs.apb_paddr = 0;
      apb_inputs.apb_pwdata = 0;
      rx_wait(4);
      both_reset_pulse();
      rx_wait_accepting();
      apb_wait(4);
      output_checks = 1;
      apb_write(REG_IRQ_STATUS, 32'h1F);
      expected_irq = 0;
    endtask

    // TESTS
    static function int random_accepted_case();
      return $urandom_range(CASE_RANDOM_LAST, 0);
    endfunction

    // Sustained workload. Each PPDU is six back-to-back symbols, and the next allocation is built
    // while it runs.
    static task test_workload();
      int base;
      foreach (workload_plan[p]) workload_plan[p] = random_accepted_case();
      arm(workload_plan[0]);
      check_irq();
      base = ppdu_count;
      traffic_done = 0;
      fork
        begin
          foreach (workload_plan[p]) begin
            if (armed_case != workload_plan[p]) fail($sformatf("allocation of PPDU %0d not armed in time", p));
            send_ppdu(6);
          end
          fft_idle(1);
          traffic_done = 1;
        end
      join_none
      for (int p = 1; p < $size(workload_plan); p++) begin
        wait (ppdu_count == base + p);
        apb_wait(4);
        arm(workload_plan[p]);
      end
      wait (traffic_done);
    endtask

    // Every named case from its own source. Each PPDU starts right after a symbol of the one before.
    static task test_paths();
      int order [9] = '{CASE_SIGB_MIXED, CASE_TRIGGER_26, CASE_SIGB_242, CASE_TRIGGER_996, CASE_SIGB_484,
                        CASE_TRIGGER_242, CASE_SIGB_996, CASE_TRIGGER_484, CASE_SIGB_52};
      int mixes [3] = '{CASE_TRIGGER_TWO_52, CASE_TRIGGER_ONE_52, CASE_TRIGGER_26};
      logic [31:0] status;
      arm(order[0]);
      send_ppdu(2);
      fft_idle(1);
      for (int i = 1; i < $size(order); i++) begin
        arm(order[i]);
        send_symbol(0);
        send_ppdu(2, i == 4 ? 20 : 0);
        fft_idle(1);
        drain();
        read_status(status);
        if (status[2:0] !== 3'b100) fail($sformatf("STATUS %b after PPDU, expected ACTIVE alone", status[2:0]));
        check_irq();
      end

      // queued writes in banks 0 and 3, after those in banks 1 and 2 above
      arm(CASE_TRIGGER_COLLISIONS);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // RU entries 23 and up on every lane, and part sizes that change from build to build. Each
      // allocation is built again while its first PPDU runs, so the second build goes into the
      // other set, and each set takes the three allocations in turn.
      foreach (mixes[i]) begin
        arm(mixes[i]);
        send_ppdu(1);
        fft_idle(1);
        commit(1);
        wait_armed(mixes[i]);
        send_ppdu(1);
        fft_idle(1);
        drain();
        check_irq();
      end
    endtask

    // framing cases
    static task test_framing();
      logic [31:0] status;

      // beats before the first symbol
      send_stray_beats(100);
      fft_idle(4);
      check_irq();

      // short symbol
      arm(CASE_TRIGGER_242);
      send_ppdu(1);
      send_symbol(0, 300);
      fft_idle(220);
      send_symbol(0);
      fft_idle(1);
      drain();
      check_irq();

      // long symbol
      send_symbol(0);
      send_stray_beats(3);
      fft_idle(30);
      send_symbol(0);
      fft_idle(1);
      drain();
      check_irq();

      // fft_ppdu_start without fft_sym_start
      arm(CASE_SIGB_484);
      send_symbol(0, 512, 0, 100);
      fft_idle(1);
      drain();
      read_status(status);
      if (!status[0]) fail("armed set lost to fft_ppdu_start without fft_sym_start");
      send_ppdu(1);
      fft_idle(1);

      // PPDU start with nothing armed, and gaps between beats
      send_ppdu(2, 30);
      fft_idle(1);
      drain();
      check_irq();

      // no valid set after an rx reset
      rx_reset_pulse();
      rx_wait_accepting();
      send_ppdu(1);
      fft_idle(1);
      drain();
      read_status(status);
      if (status[2:0] !== 0) fail($sformatf("STATUS %b after an rx reset, expected 0", status[2:0]));
      check_irq();
    endtask

    // registers, rejected allocations and pslverr
    static task test_errors();
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      logic [11:0] unlisted [9] = '{12'h018, 12'h01C, 12'h034, 12'h040, 12'h0FC, 12'h194, 12'h200, 12'h800, 12'hFFC};

      // reset values and the address map
      apb_expect(REG_ID, ID_VALUE);
      apb_expect(REG_ID | 12'h3, ID_VALUE);
      apb_expect(REG_STATUS, 0);
      apb_expect(REG_IRQ_ENABLE, 0);
      apb_expect(REG_USER_COUNT, 0);
      for (int r = 0; r < 5; r++) apb_expect(REG_SIGB_GAIN + 12'(4 * r), 0);
      for (int n = 0; n < 37; n++) apb_expect(REG_USER + 12'(4 * n), 0);
      foreach (unlisted[i]) begin
        apb_write(unlisted[i], 32'hFFFF_FFFF);
        apb_expect(unlisted[i], 0);
      end
      apb_access(1, REG_ID, 32'hFFFF_FFFF, data, error);
      apb_expect(REG_ID, ID_VALUE);
      apb_write(REG_USER + 12'd20, 32'hFFFF_FFFF);
      apb_expect(REG_USER + 12'd20, 32'h000F_3F7F);
      apb_write(REG_USER_COUNT, 32'hFFFF_FFFF);
      apb_expect(REG_USER_COUNT, 32'h3F);
      apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      apb_expect(REG_IRQ_ENABLE, 32'h1F);
      apb_write(REG_SIGB_GAIN, 32'hFFFF_FFFF);
      apb_expect(REG_SIGB_GAIN, 32'hFFFF_FFFF);
      apb_write(REG_USER + 12'd20, 0);
      apb_write(REG_USER_COUNT, 0);
      apb_write(REG_SIGB_GAIN, 0);

      // interrupt
      apb_write(REG_IRQ_ENABLE, IRQ_DONE);
      commit(0);
      apb_wait(3);
      @(negedge apb_pclk);
      if (irq !== 1) fail("irq low with DONE pending and enabled");
      apb_write(REG_IRQ_STATUS, 0);
      apb_expect(REG_IRQ_STATUS, IRQ_DONE);
      apb_write(REG_IRQ_ENABLE, IRQ_NOMAP);
      apb_wait(3);
      @(negedge apb_pclk);
      if (irq !== 0) fail("irq high with DONE pending but not enabled");
      apb_write(REG_IRQ_ENABLE, IRQ_DONE);
      apb_wait(3);
      @(negedge apb_pclk);
      if (irq !== 1) fail("irq low after DONE enabled again");
      apb_write(REG_IRQ_STATUS, IRQ_DONE);
      apb_wait(3);
      @(negedge apb_pclk);
      if (irq !== 0) fail("irq high after DONE cleared");
      expected_irq = 0;
      check_irq();

      // rejected allocations leave the active set
      arm(CASE_TRIGGER_996);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();
      for (int number = CASE_REJECT_FIRST; number <= CASE_REJECT_LAST; number++) begin
        request_build(number);
        expect_not_armed(BUILD_CYCLES);
        check_irq();
      end
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // every 26-tone position claimed twice
      for (int position = 0; position < 37; position++) begin
        apb_write(REG_USER_COUNT, 2);
        apb_write(REG_USER, 32'(position));
        apb_write(REG_USER + 12'd4, 32'(position) | 32'h0000_0100);
        commit(1);
        expected_irq |= IRQ_ALLOC;
        check_irq();
        read_status(status);
        if (status[0]) fail($sformatf("a list with 26-tone RU %0d twice was armed", position + 1));
      end

      // writes while STATUS.BUSY is 1
      load_user_table(CASE_TRIGGER_484);
      apb_write(REG_COMMIT, 1);
      apb_write(REG_USER, 32'h0001_0203, 1);
      commit_tail();
      apb_expect(REG_USER, header(CASE_TRIGGER_484, WORD_USER));
      apb_write(REG_COMMIT, 1);
      apb_write(REG_USER_COUNT, 7, 1);
      commit_tail();
      apb_expect(REG_USER_COUNT, header(CASE_TRIGGER_484, WORD_USER_COUNT));
      apb_read(REG_SIGB_GAIN + 12'd4, data);
      apb_write(REG_COMMIT, 1);
      apb_write(REG_SIGB_GAIN + 12'd4, ~data, 1);
      commit_tail();
      apb_expect(REG_SIGB_GAIN + 12'd4, data);
      apb_write(REG_COMMIT, 1);
      apb_write(REG_COMMIT, 1, 1);
      commit_tail();
      apb_write(REG_COMMIT, 1);
      apb_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY);
      commit_tail();
      wait_armed(CASE_TRIGGER_484);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();
    endtask

    static task commit_tail();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[1] && polls < 400);
      if (status[1]) fail("STATUS.BUSY never fell after a commit");
      expected_irq |= IRQ_DONE;
    endtask

    // requests that meet on the allocation sets
    static task test_review();
      int base;
      int start;
      int landed;
      int offsets [4] = '{-10, 0, 20, 200};
      int next_trigger [4] = '{CASE_TRIGGER_26, CASE_RANDOM_LAST, CASE_TRIGGER_996, CASE_TRIGGER_242};
      int next_sigb [4] = '{CASE_SIGB_MIXED, CASE_SIGB_52, CASE_SIGB_242, CASE_RANDOM_FIRST};

      // a commit during a running PPDU
      arm(CASE_TRIGGER_242);
      base = ppdu_count;
      start_traffic(6);
      wait (ppdu_count == base + 1);
      rx_wait(700);
      load_user_table(CASE_TRIGGER_484);
      apb_write(REG_COMMIT, 1);
      apb_write(REG_USER + 12'd4, 32'h000F_3F7F, 1);
      commit_tail();
      wait_armed(CASE_TRIGGER_484);
      wait (traffic_done);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // a commit landing just after a PPDU switch, while the last symbol of the previous PPDU
      // is still read
      foreach (offsets[i]) begin
        arm(next_sigb[i]);
        load_user_table(next_trigger[i]);
        base = ppdu_count;
        start = rx_cycle + 1;
        traffic_done = 0;
        fork
          begin
            send_symbol(0);
            send_ppdu(5);
            fft_idle(1);
            traffic_done = 1;
          end
        join_none
        wait (rx_cycle >= start + 512 + offsets[i]);
        apb_write(REG_COMMIT, 1);
        landed = rx_cycle - (start + 512);
        commit_tail();
        wait (ppdu_count == base + 1);
        wait_armed(next_trigger[i]);
        wait (traffic_done);
        $display("%s: commit sampled %0d cycles after the PPDU switch", test_name, landed);
        send_ppdu(1);
        fft_idle(1);
        drain();
        check_irq();
      end

      // SIG-B while a trigger allocation is armed
      load_user_table(CASE_SIGB_242);
      arm(CASE_TRIGGER_26);
      send_sigb(CASE_SIGB_242);
      rx_wait(BUILD_CYCLES);
      armed_case = CASE_SIGB_242;
      request_rebuild_then_run(CASE_TRIGGER_26);

      // SIG-B during a trigger build
      load_user_table(CASE_SIGB_52);
      load_user_table(CASE_TRIGGER_996);
      commit(1);
      send_sigb(CASE_SIGB_52);
      rx_wait(BUILD_CYCLES + 400);
      armed_case = CASE_SIGB_52;
      request_rebuild_then_run(CASE_TRIGGER_996);

      // PPDU start during a build
      load_user_table(CASE_SIGB_MIXED);
      commit(0);
      send_sigb(CASE_SIGB_MIXED);
      fft_idle(30);
      send_ppdu(1);
      fft_idle(1);
      wait_armed(CASE_SIGB_MIXED);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // LINK WRITE RESET
      // The rx reset meets a segment-list link write of the SIG-B build in set 1, which was
      // measured on the design to come 162 cycles after sigb_last.
      rx_reset_pulse();
      rx_wait_accepting();
      arm(CASE_TRIGGER_26);
      send_ppdu(1);
      fft_idle(1);
      drain();

      load_user_table(CASE_SIGB_MIXED);
      commit(0);
      send_sigb(CASE_SIGB_MIXED, 0);
      while (rx_cycle < sigb_last_cycle + 161) rx_step();
      rx_reset_pulse();
      if (verbose) $display("%s: sigb_last in rx cycle %0d, rx reset asserted in cycle %0d", test_name, sigb_last_cycle, rx_reset_assert_cycle);
      if (rx_reset_assert_cycle != sigb_last_cycle + 162)
        fail($sformatf("rx reset asserted in cycle %0d, %0d cycles after sigb_last, expected 162",
                       rx_reset_assert_cycle, rx_reset_assert_cycle - sigb_last_cycle));
      rx_wait_accepting();

      arm(CASE_TRIGGER_26);
      send_ppdu(2);
      fft_idle(1);
      drain();
      check_irq();
    endtask

    // The next PPDU runs on the armed SIG-B allocation, and the displaced trigger list is
    // rebuilt for the PPDU after it. STATUS.ARMED stays 0 until the rebuild.
    static task request_rebuild_then_run(int trigger);
      int base;
      logic [31:0] status;
      read_status(status);
      if (status[0]) fail("STATUS.ARMED set while the trigger allocation waits for its rebuild");
      base = ppdu_count;
      start_traffic(5);
      wait (ppdu_count == base + 1);
      apb_wait(4);
      wait_armed(trigger);
      wait (traffic_done);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();
    endtask

    // each reset alone and both together, in mid-traffic and at the minimum length
    static task test_resets();
      logic [31:0] status;
      int base;
      int readout_offsets [6] = '{3, 4, 8, 150, 329, 330};  // idle cycles between the last beat and the reset
      int pilot_beats [3] = '{15, 16, 17};                  // beats before the reset, with a pilot in beat 16

      // rx reset alone; SIG-B subfields during the reset are ignored
      arm(CASE_TRIGGER_26);
      apb_write(REG_IRQ_ENABLE, 32'h0A);
      check_irq();
      base = ppdu_count;
      start_traffic(4);
      wait (ppdu_count == base + 1);
      rx_wait(700 + $urandom_range(300));
      rx_side_done = 0;
      fork
        begin
          rx_wait(10);
          sigb_subfield(0, 0, 0, 0);
          sigb_subfield(1, 0, 0, 0);
          sigb_subfield(2, 0, 0, 0);
          sigb_idle(1);
          rx_side_done = 1;
        end
      join_none
      rx_reset_pulse();
      wait (rx_side_done);
      rx_wait_accepting();
      sigb_subfield(3, 0, 1, 0);
      sigb_idle(1);
      expected_irq |= IRQ_ALLOC;
      wait (traffic_done);
      fft_idle(1);
      drain();
      read_status(status);
      if (status[2:0] !== 0) fail($sformatf("STATUS %b after an rx reset, expected 0", status[2:0]));
      apb_expect(REG_IRQ_ENABLE, 32'h0A);
      apb_expect(REG_USER_COUNT, header(CASE_TRIGGER_26, WORD_USER_COUNT));
      apb_expect(REG_USER + 12'd16, header(CASE_TRIGGER_26, WORD_USER + 4));
      check_irq();
      send_ppdu(1);
      fft_idle(1);
      commit(1);
      wait_armed(CASE_TRIGGER_26);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // rx reset while the last symbol is read
      send_symbol(0);
      fft_idle(40);
      rx_reset_pulse();
      rx_wait_accepting();
      rx_wait(20);
      check_irq();

      // APB reset alone: the PPDU goes on with its set
      arm(CASE_SIGB_996);
      apb_write(REG_IRQ_ENABLE, IRQ_DONE);
      commit(0);
      apb_wait(3);
      @(negedge apb_pclk);
      if (irq !== 1) fail("irq low before the APB reset");
      base = ppdu_count;
      start_traffic(3);
      wait (ppdu_count == base + 1);
      rx_wait(600);
      apb_reset_pulse();
      apb_wait_ready();
      @(negedge apb_pclk);
      if (irq !== 0) fail("irq high after the APB reset");
      apb_expect(REG_IRQ_ENABLE, 0);
      apb_expect(REG_IRQ_STATUS, 0);
      apb_expect(REG_USER_COUNT, 0);
      apb_expect(REG_SIGB_GAIN, 0);
      apb_expect(REG_USER, 0);
      apb_wait(4);
      apb_expect(REG_STATUS, STATUS_ACTIVE);
      wait (traffic_done);
      fft_idle(1);
      drain();
      check_irq();

      // both resets in mid-traffic
      arm(CASE_TRIGGER_996);
      base = ppdu_count;
      start_traffic(3);
      wait (ppdu_count == base + 1);
      rx_wait(900);
      both_reset_pulse();
      apb_wait_ready();
      apb_expect(REG_USER_COUNT, 0);
      apb_expect(REG_USER, 0);
      apb_expect(REG_IRQ_ENABLE, 0);
      apb_expect(REG_STATUS, 0);
      wait (traffic_done);
      fft_idle(1);
      drain();
      check_irq(IRQ_RXRST);
      send_ppdu(1);
      fft_idle(1);
      arm(CASE_SIGB_MIXED);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // reset bypass in test mode
      arm(CASE_TRIGGER_242);
      check_irq();
      rx_inputs.test_mode = 1;
      rx_wait(40);
      read_status(status);
      if (status[0] !== 1) fail("STATUS.ARMED lost when test_mode rose");
      apb_reset_assert();
      @(negedge apb_pclk);
      if (apb_pready !== 0) fail("apb_pready high in the cycle the APB reset falls in test mode");
      apb_wait(7);
      apb_reset_release();
      apb_wait(1);
      rx_reset_pulse();
      rx_wait(4);
      read_status(status);
      if (status[2:0] !== 0) fail($sformatf("STATUS %b after an rx reset in test mode, expected 0", status[2:0]));
      rx_inputs.test_mode = 0;
      rx_wait(20);
      check_irq();

      // noisy inputs while idle
      rx_reset_noisy(0);
      rx_wait_accepting();
      rx_wait(20);
      check_irq();

      // noisy inputs during a read-out, from just before its first read to its last
      load_user_table(CASE_TRIGGER_996);
      foreach (readout_offsets[i]) begin
        commit(1);
        wait_armed(CASE_TRIGGER_996);
        send_ppdu(1);
        fft_idle(readout_offsets[i]);
        rx_reset_noisy(0);
        rx_wait_accepting();
        rx_wait(20);
        check_irq();
      end

      // noisy inputs with pilots on their way and the previous symbol's read-out running
      load_user_table(CASE_TRIGGER_26);
      foreach (pilot_beats[i]) begin
        commit(1);
        wait_armed(CASE_TRIGGER_26);
        send_ppdu(1);
        send_symbol(0, pilot_beats[i]);
        rx_reset_noisy(1);
        rx_wait_accepting();
        rx_wait(20);
        check_irq();
      end
      commit(1);
      wait_armed(CASE_TRIGGER_26);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();
    endtask

    // resets in each cycle of the commit handshake
    static task test_handshake();
      logic [31:0] status;
      int armed_count;
      int base;

      // rx reset, by rx_clk cycle from the start of the COMMIT write, in two phases of rx_clk
      armed_count = 0;
      load_user_table(CASE_TRIGGER_996);
      for (int step = 0; step < 240; step++) begin
        int offset;
        offset = step % 120;
        apb_align(step < 120 ? 0 : 2);
        start_commit();
        rx_wait(offset);
        rx_reset_pulse();
        wait (apb_side_done);
        commit_tail();
        rx_wait_accepting();
        rx_wait(BUILD_CYCLES);
        read_status(status);
        if (status[0]) begin
          armed_case = CASE_TRIGGER_996;
          armed_count++;
        end
        send_ppdu(1);
        fft_idle(1);
        drain();
        check_irq(IRQ_DONE);
      end
      $display("%s: rx reset, %0d of 240 commits armed", test_name, armed_count);

      // APB reset, by apb_pclk cycle from the start of the COMMIT write, during a PPDU
      arm(CASE_SIGB_484);
      send_ppdu(1);
      armed_count = 0;
      for (int offset = 0; offset < 14; offset++) begin
        load_user_table(CASE_TRIGGER_26);
        base = ppdu_count;
        start_traffic(6);
        wait (ppdu_count == base + 1);
        start_commit();
        apb_wait(offset);
        apb_reset_pulse();
        wait (apb_side_done);
        apb_wait_ready();
        apb_expect(REG_USER_COUNT, 0);
        rx_wait(BUILD_CYCLES);
        read_status(status);
        if (status[0]) begin
          armed_case = CASE_TRIGGER_26;
          armed_count++;
        end
        check_irq(IRQ_DONE | IRQ_NOMAP);
        wait (traffic_done);
      end
      send_ppdu(1);
      fft_idle(1);
      drain();
      $display("%s: APB reset, %0d of 14 commits armed", test_name, armed_count);
    endtask

    // transfers in the first cycle after each reset
    static task test_reset_access();
      // rx reset
      rx_reset_pulse();
      rx_wait_accepting();
      start_traffic(1);
      sigb_subfield(0, header(CASE_SIGB_242, WORD_SUBFIELD) & 'hFF, 0, 0);
      sigb_idle(1);
      load_user_table(CASE_SIGB_242);
      commit(0);
      for (int band = 1; band < 4; band++)
        sigb_subfield(band, header(CASE_SIGB_242, WORD_SUBFIELD + band) & 'hFF, band == 3, header(CASE_SIGB_242, WORD_CENTRE) != 0);
      sigb_idle(1);
      wait (traffic_done);
      wait_armed(CASE_SIGB_242);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // APB reset
      apb_reset_pulse();
      apb_wait_ready();
      apb_write(REG_IRQ_ENABLE, 32'h15);
      apb_expect(REG_IRQ_ENABLE, 32'h15);
      check_irq();

      // both
      both_reset_pulse();
      apb_side_done = 0;
      fork
        begin
          apb_wait_ready();
          apb_write(REG_USER_COUNT, 32'h25);
          apb_expect(REG_USER_COUNT, 32'h25);
          apb_side_done = 1;
        end
      join_none
      rx_wait_accepting();
      start_traffic(1);
      sigb_subfield(0, header(CASE_SIGB_52, WORD_SUBFIELD) & 'hFF, 0, 0);
      sigb_idle(1);
      wait (apb_side_done);
      load_user_table(CASE_SIGB_52);
      commit(0);
      for (int band = 1; band < 4; band++)
        sigb_subfield(band, header(CASE_SIGB_52, WORD_SUBFIELD + band) & 'hFF, band == 3, header(CASE_SIGB_52, WORD_CENTRE) != 0);
      sigb_idle(1);
      wait (traffic_done);
      wait_armed(CASE_SIGB_52);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq(IRQ_RXRST);
    endtask

    // SIG-B common fields
    static task test_sigb();
      logic [31:0] status;
      int base;

      // last flag in a cycle of its own
      load_user_table(CASE_SIGB_MIXED);
      commit(0);
      send_sigb(CASE_SIGB_MIXED, 1, 0, LAST_ALONE);
      wait_armed(CASE_SIGB_MIXED);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // a last flag with no subfield since the previous one
      sigb_last_alone(1'($urandom));
      expected_irq |= IRQ_ALLOC;
      expect_not_armed(BUILD_CYCLES);
      check_irq();

      // a second common field during the build of the first
      load_user_table(CASE_SIGB_52);
      commit(0);
      send_sigb(CASE_SIGB_MIXED);
      rx_wait($urandom_range(20, 500));
      send_sigb(CASE_SIGB_52);
      wait_armed(CASE_SIGB_52);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // A commit without BUILD drops the rebuild of a trigger list that a SIG-B build displaced.
      load_user_table(CASE_SIGB_484);
      arm(CASE_TRIGGER_26);
      send_sigb(CASE_SIGB_484);
      rx_wait(BUILD_CYCLES);
      armed_case = CASE_SIGB_484;
      commit(0);
      send_ppdu(1);
      fft_idle(1);
      expect_not_armed(BUILD_CYCLES);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // A common field that waits for a free set keeps its own subfields, although those of the
      // next field follow at once.
      load_user_table(CASE_SIGB_242);
      arm(CASE_TRIGGER_996);
      send_ppdu(1);
      fft_idle(1);
      arm(CASE_TRIGGER_484);
      base = ppdu_count;
      traffic_done = 0;
      fork
        begin
          send_symbol(0);
          send_ppdu(1);
          fft_idle(1);
          traffic_done = 1;
        end
      join_none
      wait (ppdu_count == base + 1);
      send_sigb(CASE_SIGB_242, 0);
      send_sigb(CASE_SIGB_52, 0, 0, LAST_LATER);
      wait (traffic_done);
      wait_armed(CASE_SIGB_242);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();
      load_user_table(CASE_SIGB_52);
      commit(0);
      sigb_last_alone(header(CASE_SIGB_52, WORD_CENTRE) != 0);
      wait_armed(CASE_SIGB_52);
      send_ppdu(1);
      fft_idle(1);
      drain();
      check_irq();

      // The last flag is swept over the cycles around the rx copy of a commit with BUILD. The
      // SIG-B gains in the APB table are those of the copy already taken, so either order of copy
      // and build gives the same gains.
      load_user_table(CASE_SIGB_484);
      commit(0);
      for (int offset = 10; offset < 36; offset++) begin
        load_user_table(CASE_TRIGGER_242);
        send_sigb(CASE_SIGB_484, 0, 0, LAST_LATER);
        apb_wait(1);
        start_commit();
        rx_wait(offset);
        sigb_last_alone(header(CASE_SIGB_484, WORD_CENTRE) != 0);
        wait (apb_side_done);
        commit_tail();
        rx_wait(BUILD_CYCLES);
        read_status(status);
        if (status[0]) fail($sformatf("STATUS.ARMED set while the trigger list waits, last flag at offset %0d", offset));
        armed_case = CASE_SIGB_484;
        send_ppdu(1);
        fft_idle(1);
        wait_armed(CASE_TRIGGER_242);
        send_ppdu(1);
        fft_idle(1);
        drain();
        check_irq();
      end

      // 484 and 996-tone RUs whose subchannels differ on users, and the rejections that stay. A
      // rejected case leaves nothing armed, so its PPDU runs on the set before it.
      apb_expect(REG_ID, ID_VALUE);
      for (int number = CASE_SHARED_FIRST; number <= CASE_SHARED_LAST; number++) begin
        request_build(number);
        if (case_accepted(number)) wait_armed(number);
        else expect_not_armed(BUILD_CYCLES);
        send_ppdu(1);
        fft_idle(1);
        drain();
        check_irq();
      end
    endtask

    // INTERRUPT EVENTS
    static function int cause_index(int cause);
      return cause == IRQ_NOMAP ? 1 : cause == IRQ_FRAME ? 3 : 4;
    endfunction

    static function string cause_name(int cause);
      return cause == IRQ_NOMAP ? "NOMAP" : cause == IRQ_FRAME ? "FRAME" : "ALLOC";
    endfunction

    // apb_pclk edges up to and including the rx_clk edge just passed
    static function int apb_edges_at_rx_edge();
      return apb_edge_time > rx_edge_time ? apb_cycle - 1 : apb_cycle;
    endfunction

    // Every PPDU start here is also a symbol start, so it is a short symbol too while one is open.
    static function logic [4:0] event_bits(int cause, int count);
      if (cause == IRQ_NOMAP) return 5'(IRQ_NOMAP | (symbol_open || count > 1 ? IRQ_FRAME : 0));
      return 5'(cause);
    endfunction

    // FRAME and NOMAP are symbol starts without an allocation set, ALLOC is a last flag with no
    // subfield since the previous one.
    static task drive_cause(int cause, bit active);
      rx_step();
      rx_inputs.fft_valid = active && cause != IRQ_ALLOC;
      rx_inputs.fft_sym_start = 1;
      rx_inputs.fft_ppdu_start = cause == IRQ_NOMAP;
      rx_inputs.fft_data = {random_tone(), random_tone()};
      rx_inputs.sigb_valid = 0;
      rx_inputs.sigb_last = active && cause == IRQ_ALLOC;
    endtask

    static task send_events();
      int span;
      span = (event_count - 1) * event_spacing;
      rx_wait(event_delay);

      // a FRAME event needs an open symbol
      if (event_cause == IRQ_FRAME && !symbol_open) drive_cause(IRQ_FRAME, 1);

      for (int cycle = 0; cycle <= span + 1; cycle++) begin
        drive_cause(event_cause, cycle <= span && cycle % event_spacing == 0);
        if (cycle > 0 && (cycle - 1) % event_spacing == 0) begin
          if (cycle == 1) event_first_edge = apb_edges_at_rx_edge();
          event_last_edge = apb_edges_at_rx_edge();
        end
      end
      if (event_cause != IRQ_ALLOC && rx_accepting()) symbol_open = 1;
      symbol_seen = 1;
    endtask

    static task start_events(int cause, int count, int spacing, int delay);
      event_cause = cause;
      event_count = count;
      event_spacing = spacing;
      event_delay = delay;
      rx_side_done = 0;
      fork
        begin
          send_events();
          rx_side_done = 1;
        end
      join_none
    endtask

    static task clear_irq(int enable);
      apb_write(REG_IRQ_STATUS, 32'h1F);
      apb_write(REG_IRQ_ENABLE, enable);
      apb_wait(2);
      irq_rises.delete();
    endtask

    static task settle(int edges);
      while (apb_cycle < event_last_edge + edges) apb_step();
    endtask

    static task expect_irq_status(logic [4:0] required, logic [4:0] optional, string label);
      logic [31:0] value;
      apb_read(REG_IRQ_STATUS, value);
      if ((value[4:0] & required) !== required || (value & ~32'(required | optional)) !== 0)
        fail($sformatf("%s: IRQ_STATUS %b, expected %b%s", label, value[4:0], required,
                       optional != 0 ? $sformatf(" with %b free", optional) : ""));
    endtask

    // The first event of a trial is lone, because the previous trial has settled.
    static function void check_first_setting(string label);
      int delay;
      if (irq_rises.size() == 0) begin
        fail($sformatf("%s: irq never rose", label));
        return;
      end
      delay = irq_rises[0] - 1 - event_first_edge;
      if (delay > worst_lone_delay) worst_lone_delay = delay;
      if (delay > 5) fail($sformatf("%s: bit set %0d apb_pclk cycles after the event", label, delay));
    endfunction

    static task event_trial(int cause, int count, int spacing, int delay);
      string label;
      logic [4:0] bits;
      label = $sformatf("%s x%0d spacing %0d delay %0d", cause_name(cause), count, spacing, delay);
      clear_irq(cause);
      bits = event_bits(cause, count);
      apb_step();
      start_events(cause, count, spacing, delay);
      wait (rx_side_done);
      settle(10);
      check_first_setting(label);
      @(negedge apb_pclk);
      if (irq !== 1) fail($sformatf("%s: irq low at the end", label));
      expect_irq_status(bits, 0, label);
      event_trials++;
    endtask

    static task clear_between(int cause, int delay);
      string label;
      int cleared;
      label = $sformatf("%s cleared between events, delay %0d", cause_name(cause), delay);
      clear_irq(cause);
      apb_step();
      start_events(cause, 1, 1, delay);
      wait (rx_side_done);
      while (irq_rises.size() == 0 && apb_cycle < event_first_edge + 8) apb_step();
      check_first_setting(label);
      apb_write(REG_IRQ_STATUS, cause);
      cleared = apb_cycle;
      start_events(cause, 1, 1, 0);
      wait (rx_side_done);
      settle(10);
      if (irq_rises.size() != 2 || irq_rises[1] - 1 <= cleared) begin
        fail($sformatf("%s: no setting after the clear in apb_pclk cycle %0d", label, cleared));
      end else if (irq_rises[1] - 1 - event_last_edge > 5) begin
        fail($sformatf("%s: second event set its bit %0d apb_pclk cycles late", label, irq_rises[1] - 1 - event_last_edge));
      end
      expect_irq_status(event_bits(cause, 2), 0, label);
      event_trials++;
    endtask

    // A W1C of the cause is written in a chosen apb_pclk cycle around the settings. For a lone
    // event the bit must survive exactly when the write comes no later than the setting. For a
    // pair, a write in the cycle after the first setting falls before the waiting event's own
    // setting, which must then show as a second rise of irq.
    static task clear_sweep(int cause, int count, int spacing, int delay, int offset);
      string label;
      int write_edge;
      int first_set;
      int index;
      logic [31:0] value;
      label = $sformatf("%s x%0d spacing %0d delay %0d", cause_name(cause), count, spacing, delay);
      index = cause_index(cause);
      clear_irq(cause);
      apb_step();
      start_events(cause, count, spacing, delay);
      apb_wait(offset);
      apb_write(REG_IRQ_STATUS, cause);
      write_edge = apb_cycle;
      wait (rx_side_done);
      settle(10);
      while (apb_cycle < write_edge + 2) apb_step();
      label = {label, $sformatf(", W1C %0d cycles after the event", write_edge - event_first_edge)};
      check_first_setting(label);
      apb_read(REG_IRQ_STATUS, value);
      if ((value & ~32'(event_bits(cause, count))) !== 0)
        fail($sformatf("%s: IRQ_STATUS %b holds bits of no event", label, value[4:0]));
      if (irq_rises.size() == 0) return;
      first_set = irq_rises[0] - 1;
      if (irq_rises.size() > count) fail($sformatf("%s: irq rose %0d times", label, irq_rises.size()));

      if (count == 1) begin
        if (write_edge == first_set) same_cycle_hits[index]++;
        if (value[index] !== (write_edge <= first_set))
          fail($sformatf("%s: bit %b after a W1C %0d cycles after its setting", label, value[index], write_edge - first_set));
      end else begin
        if (write_edge == first_set + 1) begin
          between_hits[index]++;
          if (irq_rises.size() < 2) fail($sformatf("%s: no setting by the waiting event after the W1C", label));
        end
        if (write_edge <= first_set + 1 && value[index] !== 1)
          fail($sformatf("%s: bit clear at the end, although the W1C came before the waiting event's setting", label));
        if (irq_rises.size() >= 2) begin
          if (irq_rises[1] - 1 - event_last_edge > worst_waiting_delay) worst_waiting_delay = irq_rises[1] - 1 - event_last_edge;
          if (irq_rises[1] - 1 - event_last_edge > 9)
            fail($sformatf("%s: waiting event set its bit %0d apb_pclk cycles after it", label, irq_rises[1] - 1 - event_last_edge));
        end
      end
      event_trials++;
    endtask

    // RESETS AND EVENTS
    // An event in flight when the rx reset arrives may be lost, so its bits are free, unless irq
    // showed them before the reset.
    static task rx_reset_trial(int cause, int count, int spacing, int offset);
      string label;
      logic [4:0] bits;
      logic [4:0] required;
      label = $sformatf("%s x%0d spacing %0d, rx reset %0d cycles later", cause_name(cause), count, spacing, offset);
      clear_irq(cause);
      bits = event_bits(cause, count);
      start_events(cause, count, spacing, 0);
      wait (rx_side_done);
      rx_wait(offset);
      required = irq_rises.size() > 0 ? 5'(IRQ_RXRST | cause) : 5'(IRQ_RXRST);
      rx_reset_pulse();
      rx_wait_accepting();
      apb_wait(12);
      expect_irq_status(required, bits & ~required, label);
      event_trial(cause, 1, 1, offset % 12);
    endtask

    // first transfer after the rx reset
    static task rx_reset_first_cycle(int cause);
      string label;
      logic [4:0] bits;
      label = $sformatf("%s in the first cycle after an rx reset", cause_name(cause));
      clear_irq(cause);
      rx_reset_pulse();
      bits = event_bits(cause, 1);
      rx_wait_accepting();
      start_events(cause, 1, 1, 0);
      wait (rx_side_done);
      settle(10);
      check_first_setting(label);
      expect_irq_status(IRQ_RXRST | bits, 0, label);
      event_trials++;
    endtask

    // The bit is cleared before the rx reset, whose clearing of the toggles must not set it again.
    static task rx_reset_quiet(int cause);
      string label;
      label = $sformatf("%s cleared before an rx reset", cause_name(cause));
      event_trial(cause, 1, 1, 0);
      clear_irq(cause);
      rx_reset_pulse();
      rx_wait_accepting();
      apb_wait(30);
      expect_irq_status(IRQ_RXRST, 0, label);
    endtask

    // The reset pin falls three apb_pclk edges after the trial starts and the events come the given
    // number of rx_clk cycles after its start. Settings that fall inside the reset are lost, and
    // events after the pin rises must set their bits.
    static task apb_reset_trial(int cause, int count, int spacing, int delay);
      string label;
      logic [4:0] bits;
      int release_edge;
      int first_bound;
      int last_bound;
      label = $sformatf("%s x%0d spacing %0d around an APB reset, delay %0d", cause_name(cause), count, spacing, delay);
      clear_irq(0);
      bits = event_bits(cause, count);
      apb_step();
      start_events(cause, count, spacing, delay);
      apb_wait(2);
      apb_reset_pulse();
      release_edge = apb_cycle;
      apb_wait_ready();
      wait (rx_side_done);
      settle(10);
      first_bound = event_first_edge + 5;
      last_bound = count > 1 ? event_last_edge + 9 : first_bound;
      if (event_last_edge >= release_edge) begin
        apb_reset_set++;
        expect_irq_status(bits, 0, label);
      end else if (first_bound <= release_edge + 2 && last_bound <= release_edge + 2) begin
        apb_reset_lost++;
        expect_irq_status(0, 0, label);
      end else begin
        apb_reset_either++;
        expect_irq_status(0, bits, label);
      end
      event_trial(cause, 1, 1, delay % 12);
    endtask

    static task apb_reset_quiet();
      clear_irq(0);
      apb_reset_pulse();
      apb_wait_ready();
      apb_wait(30);
      expect_irq_status(0, 0, "quiet APB reset");
    endtask

    static task both_reset_trial(int cause, int delay);
      string label;
      label = $sformatf("%s before both resets, delay %0d", cause_name(cause), delay);
      clear_irq(0);
      apb_step();
      start_events(cause, 2, cause == IRQ_ALLOC ? 3 : 1, delay);
      apb_wait(1);
      both_reset_pulse();
      wait (rx_side_done);
      apb_wait_ready();
      rx_wait_accepting();
      apb_wait(30);
      expect_irq_status(0, 0, label);
      event_trial(cause, 1, 1, delay % 12);
    endtask

    static task test_irq_events();
      int causes [3] = '{IRQ_NOMAP, IRQ_FRAME, IRQ_ALLOC};
      int closest_spacing;
      string hit_summary;

      // bursts
      // A last flag during a SIG-B build abandons it, so rejections come at most every third
      // rx_clk cycle and ALLOC bursts use that spacing.
      foreach (causes[c]) begin
        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
        for (int delay = 0; delay < 12; delay++) begin
          event_trial(causes[c], 2, closest_spacing, delay);
          event_trial(causes[c], 3, closest_spacing, delay);
        end
      end

      // pairs by spacing and phase
      foreach (causes[c]) begin
        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
        for (int spacing = closest_spacing; spacing <= 40; spacing++)
          for (int phase = 0; phase < 4; phase++)
            event_trial(causes[c], 2, spacing, (3 * phase + spacing) % 12);
      end

      // cleared between two events
      foreach (causes[c])
        for (int delay = 0; delay < 12; delay += 3) clear_between(causes[c], delay);

      // W1C around the settings
      foreach (causes[c]) begin
        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
        for (int delay = 0; delay < 12; delay += 3) begin
          for (int offset = 0; offset < 8; offset++) begin
            clear_sweep(causes[c], 1, 1, delay, offset);
            clear_sweep(causes[c], 2, closest_spacing, delay, offset);
            clear_sweep(causes[c], 2, closest_spacing + 4, delay, offset);
          end
        end
      end

      // rx reset
      foreach (causes[c]) begin
        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
        rx_reset_quiet(causes[c]);
        rx_reset_first_cycle(causes[c]);
        for (int offset = 0; offset <= 36; offset += 3) rx_reset_trial(causes[c], 2, closest_spacing, offset);
      end

      // APB reset
      apb_reset_quiet();
      foreach (causes[c]) begin
        closest_spacing = causes[c] == IRQ_ALLOC ? 3 : 1;
        for (int delay = 0; delay <= 160; delay += 4) apb_reset_trial(causes[c], 2, closest_spacing, delay);
      end

      // both resets
      foreach (causes[c])
        for (int delay = 0; delay <= 24; delay += 8) both_reset_trial(causes[c], delay);

      // every kind of hit at least once
      hit_summary = "";
      foreach (causes[c]) begin
        if (same_cycle_hits[cause_index(causes[c])] == 0)
          fail($sformatf("no W1C of %s fell in the cycle of a setting", cause_name(causes[c])));
        if (between_hits[cause_index(causes[c])] == 0)
          fail($sformatf("no W1C of %s fell between the two settings of a pair", cause_name(causes[c])));
        hit_summary = {hit_summary, $sformatf(" %s %0d/%0d", cause_name(causes[c]),
                       same_cycle_hits[cause_index(causes[c])], between_hits[cause_index(causes[c])])};
      end
      $display("%s: %0d trials, lone events set their bit within %0d apb_pclk cycles, waiting ones within %0d",
               test_name, event_trials, worst_lone_delay, worst_waiting_delay);
      $display("%s: W1C in the setting cycle / between two settings:%s", test_name, hit_summary);
      $display("%s: APB reset trials lost %0d, either %0d, set %0d", test_name, apb_reset_lost, apb_reset_either, apb_reset_set);
    endtask

    static task run_test(string name);
      case (name)
        "workload": test_workload();
        "paths": test_paths();
        "framing": test_framing();
        "errors": test_errors();
        "review": test_review();
        "resets": test_resets();
        "handshake": test_handshake();
        "reset_access": test_reset_access();
        "sigb": test_sigb();
        "irq_events": test_irq_events();
        default: fail($sformatf("no test named %s", name));
      endcase
    endtask

  endclass

  // OUTPUT MONITORS
  // The reset checks run from power-up, so that the hold after the first reset is checked too.
  always @(negedge rx_clk) begin
    if (output_checks && scan_out !== 16'h0) steps::fail("scan_out not 0 in functional mode");
    if (rx_reset_low || rx_cycle < rx_reset_release_cycle + 3) begin
      steps::check_reset_outputs();
    end else if (output_checks) begin
      steps::check_lanes();
      steps::check_pilots();
    end
  end

  // APB MONITOR
  always @(negedge apb_pclk) begin
    if (output_checks) begin
      if (apb_reset_low) begin
        if (apb_cycle >= apb_reset_assert_cycle + 2 && apb_pready !== 0) steps::fail("apb_pready high during APB reset");
      end else if (apb_cycle >= apb_ready_cycle) begin
        if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata !== 0) steps::fail($sformatf("apb_prdata %h outside a read access (psel %b penable %b pwrite %b)", apb_prdata, apb_psel, apb_penable, apb_pwrite));
      end
    end
  end

  // IRQ MONITOR
  always @(negedge apb_pclk) begin
    if (irq === 1 && irq_previous !== 1) irq_rises.push_back(apb_cycle);
    irq_previous = irq;
  end

  // MAIN
  initial begin
    errors = 0;
    max_errors = 20;
    rx_cycle = 0;
    apb_cycle = 0;
    output_checks = 0;
    active_case = -1;
    armed_case = -1;
    expected_irq = 0;
    symbol_count = 0;
    ppdu_count = 0;
    symbol_open = 0;
    symbol_seen = 0;
    previous_last_beat = -10;
    rx_epoch = 0;
    rx_accept_cycle = 0;
    rx_reset_assert_cycle = 0;
    rx_reset_release_cycle = -10;
    apb_ready_cycle = 0;
    apb_reset_assert_cycle = 0;
    apb_safe_time = -1;
    worst_latency = 0;
    worst_symbol_interval = 0;
    worst_pilot_delay = 0;
    tones_checked = 0;
    pilots_checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy[lane] = 0;
      lane_seen[lane] = 0;
    end
    pilot_seen = 0;
    irq_rises.delete();
    event_trials = 0;
    worst_lone_delay = 0;
    worst_waiting_delay = 0;
    foreach (same_cycle_hits[i]) same_cycle_hits[i] = 0;
    foreach (between_hits[i]) between_hits[i] = 0;
    apb_reset_lost = 0;
    apb_reset_either = 0;
    apb_reset_set = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 20;
    void'($urandom(seed));
    steps::load_cases();
    steps::power_on();
    steps::run_test(test_name);
    steps::drain();
    if (tones_checked > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    if (test_name == "workload") $display("FIGURE symbol_cycles %0d", worst_symbol_interval);
    $display("%s: %0d lane tones and %0d pilots checked, longest pilot delay %0d cycles",
             test_name, tones_checked, pilots_checked, worst_pilot_delay);
    $display("%s: %0d rx_clk cycles", test_name, rx_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 1500;
    #(limit_us * 1us);
    $display("BENCH FAIL %s: watchdog after %0d us", test_name, limit_us);
    $finish;
  end

endmodule
