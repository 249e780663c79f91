// Bassoon-NVT top-level testbench

module bassoon_nvt_tb;

  import nvt_model_pkg::*;

  localparam int  MAX_SYMBOLS = 8;
  localparam real PCLK_NS     = 20.0;
  localparam int  APB_TIMEOUT = 2500;
  localparam int  LEVELS [4]  = '{-192, -64, 64, 192};

  localparam int STATE_REGS  [9] = '{A_CTRL, A_STATUS, A_AVG, A_CFAR, A_FLOOR, A_IMP_AVG, A_DISCARDED, A_LATE, A_ID};
  localparam int UNDEFINED   [7] = '{'h024, 'h03C, 'h048, 'h0FC, 'h200, 'h7FC, 'hFFC};
  localparam int READ_ONLY   [4] = '{A_ID, A_STATUS, A_FLOOR, A_IMP_AVG};
  localparam int WRITABLE    [6] = '{A_CTRL, A_AVG, A_CFAR, A_MEM_ADDR, A_FACTOR, A_FACTOR + 252};
  localparam int BAD_WORDS   [4] = '{(MEM_STATS << 12) | 1900, (MEM_HISTORY << 12) | 2047, (MEM_CLASS << 12) | 1901,
                                     3 << 12};
  localparam int SAMPLE_BINS [5] = '{0, 1, 2, 601, 1899};

  typedef enum int {CORE_RESET, CORE_INIT, CORE_RUN} core_state_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_FOLLOW, READY_RANDOM, READY_SWEEP} ready_mode_t;
  typedef enum int {EST_NONE, EST_PAIR, EST_DISCARD, EST_DISCARD_MAYBE} est_kind_t;

  // Ports

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         eq_valid;
  logic         eq_ready;
  logic [58:0]  eq_data;
  logic         llr_in_valid;
  logic         llr_in_ready;
  logic [143:0] llr_in_data;
  logic         est_valid;
  logic [39:0]  est_data;
  logic         llr_out_valid;
  logic         llr_out_ready;
  logic [143:0] llr_out_data;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         rpt_valid;
  logic [15:0]  rpt_data;

  bassoon_nvt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .eq_valid      (eq_valid),
    .eq_ready      (eq_ready),
    .eq_data       (eq_data),
    .llr_in_valid  (llr_in_valid),
    .llr_in_ready  (llr_in_ready),
    .llr_in_data   (llr_in_data),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .llr_out_valid (llr_out_valid),
    .llr_out_ready (llr_out_ready),
    .llr_out_data  (llr_out_data),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data)
  );

  // Run settings

  string    test_name;
  int       seed;
  real      period_ns;
  real      watchdog_us;
  int       errors;
  nvt_model model;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR [%s] %0t: %s", test_name, $realtime, msg);
  endfunction

  function automatic void finish_bench();
    int total;
    total = errors + model.errors;
    $display("[%s] summary: %0d LLR pairs, %0d reports, %0d APB transfers checked, %0d order-free outcomes",
             test_name, model.pairs_checked, model.reports_checked, model.apb_checked, model.free_outcomes);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("%0d checks failed", total);
    end
    $finish;
  endfunction

  // Engine state

  core_state_t core_state;
  int          edge_count;
  int          release_edge;
  int          ready_after;
  int          eq_rise_edge;
  int          llr_rise_edge;
  real         core_fall_ns;
  real         core_rise_ns;
  bit          cancel_fires;
  bit          eq_ready_seen;
  bit          llr_in_ready_seen;
  est_kind_t   est_kind;
  bit          fire_eq;
  bit          fire_llr;
  bit          exact_latency;
  bit          discard_mode;
  int          discard_pct;
  bit          dummy_offers;
  int          lone_est_edge;

  // Session plan

  bit  session_on;
  int  nsym;
  int  eq_start  [MAX_SYMBOLS];
  int  est_plan  [MAX_SYMBOLS];
  int  est_idle_min [MAX_SYMBOLS];
  int  eq_tail_gap [MAX_SYMBOLS];
  int  llr_start [MAX_SYMBOLS];
  bit  est_tight;
  int  eq_gap_pct;
  int  est_gap_pct;
  int  llr_gap_pct;
  int  gap_max;
  int  sweep_pairs;
  int  sweep_gap;
  bit  llr_after_est;
  bit  est_after_llr;

  // Session progress

  int eq_sym;
  int eq_pair;
  int eq_idle;
  int eq_accepted [MAX_SYMBOLS];
  int est_sym;
  int est_pair;
  int est_idle;
  int est_last_edge;
  int est_edge [MAX_SYMBOLS * PAIRS];
  int llr_sym;
  int llr_pair;
  int llr_idle;
  int llr_accepted;
  int llr_taken;
  int max_in_block;
  int first_edge [3][MAX_SYMBOLS];
  int last_edge  [3][MAX_SYMBOLS];
  int symbol_cycles;

  // Output handshake

  ready_mode_t ready_mode;
  int          ready_low_left;
  int          drop_pct;
  int          short_pct;
  int          long_pct;
  int          sweep_start;
  int          sweep_len;

  // Stimulus

  logic [58:0]  eq_words  [MAX_SYMBOLS * PAIRS];
  logic [39:0]  est_words [MAX_SYMBOLS * PAIRS];
  logic [143:0] llr_words [MAX_SYMBOLS * PAIRS];
  int           noise_sigma;
  int           ingress_first;
  int           ingress_count;
  int           ingress_amp;
  bit           prone [BINS];
  int           prone_mask;
  int           prone_amp;
  int           impulse_mask;
  bit           mixed_noise;
  real          residual_amplitude [MAX_SYMBOLS];
  int           factor_table [64];
  bit [15:0]    reports_seen [$];

  // APB master state

  bit  xfer_busy;
  bit  xfer_abort;
  bit  apb_stop;
  bit  powered;
  logic [31:0] last_prdata;
  real xfer_start_ns;
  int  xfer_cycles;
  bit  pclk_stop;
  bit  pclk_held;
  real pclk_stop_ns;
  real pclk_start_ns;

  // Clocks

  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk = 1;
        edge_count++;
        #(period_ns / 2.0);
        clk = 0;
      end
      begin
        #(0.001 * $urandom_range(0, 19999));
        forever begin
          #(PCLK_NS / 2.0);
          apb_pclk = 1;
          #(PCLK_NS / 2.0);
          apb_pclk = 0;

          // hold the clock low while stopped
          if (pclk_stop) begin
            pclk_held = 1;
            wait (!pclk_stop);
            pclk_held = 0;
          end
        end
      end
    join_none
  endtask

  // Stimulus generation

  function automatic real gauss();
    real sum;
    sum = 0.0;
    for (int i = 0; i < 4; i++)
      sum += $urandom_range(0, 65535) / 65536.0;
    return (sum - 2.0) * 1.7320508;
  endfunction

  function automatic real uniform(int amplitude);
    return ($urandom_range(0, 65535) / 32768.0 - 1.0) * amplitude;
  endfunction

  function automatic int clip12(real x);
    int v;
    v = int'(x);
    if (v > 2047)
      v = 2047;
    if (v < -2048)
      v = -2048;
    return v;
  endfunction

  function automatic void make_symbol(int s);
    for (int j = 0; j < PAIRS; j++) begin
      logic [58:0]  eq;
      logic [39:0]  est;
      logic [143:0] llr;
      eq = '0;
      est = '0;
      eq[58:48] = 11'(2 * j);
      for (int i = 0; i < 2; i++) begin
        int  b;
        int  e_i;
        int  e_q;
        real sigma;
        real n_i;
        real n_q;
        b = 2 * j + i;
        e_i = LEVELS[$urandom_range(0, 3)];
        e_q = LEVELS[$urandom_range(0, 3)];
        sigma = noise_sigma;
        if (mixed_noise && $urandom_range(0, 99) < 40)
          sigma = 48.0;

        // draw a fixed-magnitude residual at a random phase, or Gaussian noise
        if (residual_amplitude[s] > 0.0) begin
          real angle;
          angle = 6.2831853 * $urandom_range(0, 65535) / 65536.0;
          n_i = residual_amplitude[s] * $cos(angle);
          n_q = residual_amplitude[s] * $sin(angle);
        end else begin
          n_i = gauss() * sigma;
          n_q = gauss() * sigma;
        end
        if (b >= ingress_first && b < ingress_first + ingress_count) begin
          real phase;
          phase = 0.12 * b + 0.7 * s;
          n_i += ingress_amp * $cos(phase);
          n_q += ingress_amp * $sin(phase);
        end
        if (prone_mask[s] && prone[b]) begin
          n_i += uniform(prone_amp);
          n_q += uniform(prone_amp);
        end
        if (impulse_mask[s]) begin
          n_i += uniform(1200);
          n_q += uniform(1200);
        end
        eq[24 * i +: 12] = 12'(clip12(4 * e_i + n_i));
        eq[24 * i + 12 +: 12] = 12'(clip12(4 * e_q + n_q));
        est[20 * i +: 10] = 10'(e_i);
        est[20 * i + 10 +: 10] = 10'(e_q);
      end
      llr = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
      eq_words[s * PAIRS + j] = eq;
      est_words[s * PAIRS + j] = est;
      llr_words[s * PAIRS + j] = llr;
    end
  endfunction

  function automatic void default_scenario();
    noise_sigma = 16;
    ingress_first = 2 * $urandom_range(100, 850);
    ingress_count = 40;
    ingress_amp = 240;
    for (int b = 0; b < BINS; b++)
      prone[b] = 0;
    for (int n = 0; n < 12; n++)
      prone[3 * $urandom_range(0, 630)] = 1;
    prone_mask = 'b01010;
    prone_amp = 500;
    impulse_mask = 0;
    mixed_noise = 0;
    for (int s = 0; s < MAX_SYMBOLS; s++)
      residual_amplitude[s] = 0.0;
  endfunction

  // Session control

  function automatic void plan_session(int symbols, int spacing, int offset);
    int base;
    base = edge_count + 4;
    nsym = symbols;
    for (int s = 0; s < symbols; s++) begin
      eq_start[s] = base + s * spacing;
      llr_start[s] = eq_start[s];
      est_plan[s] = eq_start[s] + spacing - offset;
      est_idle_min[s] = 2;
      eq_tail_gap[s] = 0;
    end
    est_tight = 1;
    eq_gap_pct = 0;
    est_gap_pct = 0;
    llr_gap_pct = 0;
    gap_max = 4;
    sweep_pairs = 0;
    sweep_gap = 0;
    llr_after_est = 1;
    est_after_llr = 1;
  endfunction

  function automatic void launch_session();
    for (int n = 0; n < nsym * PAIRS; n++)
      est_edge[n] = -1;
    for (int s = 0; s < nsym; s++) begin
      make_symbol(s);
      eq_accepted[s] = 0;
      for (int t = 0; t < 3; t++) begin
        first_edge[t][s] = -1;
        last_edge[t][s] = -1;
      end
    end
    eq_sym = 0;
    eq_pair = 0;
    eq_idle = 0;
    est_sym = 0;
    est_pair = 0;
    est_idle = 0;
    est_last_edge = -100;
    llr_sym = 0;
    llr_pair = 0;
    llr_idle = 0;
    llr_accepted = 0;
    llr_taken = 0;
    session_on = 1;
    if (nsym > 1)
      $display("[%s] edge %0d: session of %0d symbols, eq starts %0d cycles apart", test_name, edge_count, nsym,
               eq_start[1] - eq_start[0]);
    else
      $display("[%s] edge %0d: session of one symbol", test_name, edge_count);
  endfunction

  task automatic wait_session();
    while (session_on)
      @(negedge clk);
  endtask

  task automatic wait_edges(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_est(int s, int j);
    while (session_on && (est_sym < s || (est_sym == s && est_pair < j)))
      @(negedge clk);
  endtask

  task automatic wait_eq(int s, int j);
    while (session_on && (eq_sym < s || (eq_sym == s && eq_pair < j)))
      @(negedge clk);
  endtask

  task automatic wait_llr(int count);
    while (session_on && llr_accepted < count)
      @(negedge clk);
  endtask

  task automatic wait_init();
    while (core_state != CORE_RUN)
      @(negedge clk);
  endtask

  function automatic void record(int stream, int s, int k);
    if (first_edge[stream][s] < 0)
      first_edge[stream][s] = k;
    last_edge[stream][s] = k;
  endfunction

  function automatic void session_end();
    symbol_cycles = 0;
    for (int s = 0; s < nsym; s++)
      for (int t = 0; t < 3; t++)
        if (last_edge[t][s] - first_edge[t][s] + 1 > symbol_cycles)
          symbol_cycles = last_edge[t][s] - first_edge[t][s] + 1;
    session_on = 0;
    $display("[%s] edge %0d: session done, %0d LLR pairs checked, longest symbol %0d cycles, at most %0d pairs in the scaling path",
             test_name, edge_count, model.pairs_checked, symbol_cycles, max_in_block);
  endfunction

  function automatic void session_abort();
    if (session_on) begin
      session_on = 0;
      $display("[%s] edge %0d: session stopped by core reset at est symbol %0d pair %0d, llr pair %0d",
               test_name, edge_count, est_sym, est_pair, llr_accepted);
    end
  endfunction

  // Core cycle

  always @(negedge clk)
    if (powered)
      engine_cycle();

  function automatic void engine_cycle();
    int k;
    bit cancelled;
    bit fire_est;
    k = edge_count;
    cancelled = cancel_fires;
    cancel_fires = 0;

    // collect transfers at edge k
    fire_eq = !cancelled && core_state == CORE_RUN && eq_valid && eq_ready_seen;
    fire_llr = !cancelled && core_state == CORE_RUN && llr_in_valid && llr_in_ready_seen;
    fire_est = !cancelled && core_state == CORE_RUN && est_valid && est_kind == EST_PAIR;
    if (est_valid && (est_kind == EST_DISCARD || est_kind == EST_DISCARD_MAYBE))
      model.note_discard(k, est_kind == EST_DISCARD && !cancelled);

    // follow reset and initialisation
    if (!rst_n) begin
      session_abort();
      core_state = CORE_RESET;
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_INIT;
      eq_rise_edge = -1;
      llr_rise_edge = -1;
    end

    model.step(k, fire_eq, eq_data, fire_est, est_data, fire_llr, llr_in_data, llr_in_ready_seen);
    if (core_state == CORE_RUN && session_on)
      progress(k);

    if (core_state == CORE_INIT)
      watch_init(k);
    if (core_state != CORE_RUN)
      check_idle();

    drive(k);

    // check outputs after edge k
    if (core_state == CORE_RUN) begin
      model.report_observe(k, rpt_valid, rpt_data);
      if (rpt_valid)
        reports_seen.push_back(rpt_data);
      model.llr_observe(k, llr_out_valid, llr_out_data, llr_out_ready, exact_latency);
      if (llr_out_valid && llr_out_ready)
        llr_taken++;
    end
    eq_ready_seen = eq_ready;
    llr_in_ready_seen = llr_in_ready;

    if (session_on && eq_sym == nsym && est_sym == nsym && llr_sym == nsym && model.idle())
      session_end();
    if (errors + model.errors > 40) begin
      $display("[%s] too many errors, stopping", test_name);
      finish_bench();
    end
  endfunction

  function automatic void check_idle();
    if (core_state == CORE_RESET && (eq_ready !== 1'b0 || llr_in_ready !== 1'b0))
      fail("eq_ready or llr_in_ready high during core reset");
    if (llr_out_valid !== 1'b0 || rpt_valid !== 1'b0)
      fail($sformatf("llr_out_valid %b, rpt_valid %b during reset or initialisation", llr_out_valid, rpt_valid));
  endfunction

  function automatic void watch_init(int k);
    if (eq_ready && eq_rise_edge < 0)
      eq_rise_edge = k;
    if (llr_in_ready && llr_rise_edge < 0)
      llr_rise_edge = k;
    if (eq_rise_edge < 0 || llr_rise_edge < 0)
      return;
    core_state = CORE_RUN;
    ready_after = eq_rise_edge - release_edge;
    model.init_end(k);
    $display("[%s] edge %0d: initialisation done, eq_ready after %0d cycles, llr_in_ready after %0d",
             test_name, k, eq_rise_edge - release_edge, llr_rise_edge - release_edge);
    if (eq_rise_edge - release_edge < 950 || eq_rise_edge - release_edge > 960 ||
        llr_rise_edge - release_edge < 950 || llr_rise_edge - release_edge > 960)
      fail("initialisation is not 950 cycles after the reset synchronizer");
  endfunction

  function automatic void progress(int k);
    if (fire_eq) begin
      record(0, eq_sym, k);
      eq_accepted[eq_sym]++;
      eq_pair++;
      if (eq_pair == PAIRS) begin
        $display("[%s] edge %0d: eq symbol %0d accepted, edges %0d to %0d", test_name, k, eq_sym,
                 first_edge[0][eq_sym], k);
        eq_pair = 0;
        eq_sym++;
      end
    end
    if (fire_llr) begin
      record(2, llr_sym, k);
      llr_accepted++;
      if (sweep_pairs > 0 && llr_accepted <= sweep_pairs && ready_mode == READY_SWEEP) begin
        sweep_start = k + 1 + (llr_accepted - 1) % 8;
        sweep_len = 1 + ((llr_accepted - 1) / 8) % 5;
      end
      llr_pair++;
      if (llr_pair == PAIRS) begin
        $display("[%s] edge %0d: llr symbol %0d accepted, edges %0d to %0d, %0d LLR pairs checked so far",
                 test_name, k, llr_sym, first_edge[2][llr_sym], k, model.pairs_checked);
        llr_pair = 0;
        llr_sym++;
      end
    end
    if (llr_accepted - llr_taken > max_in_block)
      max_in_block = llr_accepted - llr_taken;
  endfunction

  // Drive inputs for edge k+1
  function automatic void drive(int k);
    bit running;
    bit early;
    running = core_state == CORE_RUN && session_on;
    early = core_state == CORE_RESET || (core_state == CORE_INIT && k + 1 - release_edge < 900);

    // offer equalized pairs
    if (!(running && eq_valid && !fire_eq)) begin
      eq_valid = 0;
      if (running && eq_sym < nsym && k + 1 >= eq_start[eq_sym]) begin
        if (eq_idle > 0) begin
          eq_idle--;
        end else begin
          eq_valid = 1;
          eq_data = eq_words[eq_sym * PAIRS + eq_pair];
          if (eq_pair == PAIRS - 2 && eq_tail_gap[eq_sym] > 0)
            eq_idle = eq_tail_gap[eq_sym];
          else if ($urandom_range(0, 99) < eq_gap_pct)
            eq_idle = $urandom_range(1, gap_max);
        end
      end else if (dummy_offers && early) begin
        eq_valid = 1'($urandom_range(0, 1));
        eq_data = 59'({$urandom, $urandom});
      end
    end

    // send each estimate after its equalized pair and after its LLR pair was delivered
    est_valid = 0;
    est_kind = EST_NONE;
    if (running && est_sym < nsym) begin
      int avail;
      bit start_ok;
      bit answered;
      avail = eq_accepted[est_sym] + ((eq_valid && eq_ready && eq_sym == est_sym) ? 1 : 0);
      start_ok = est_pair > 0 ||
                 (k + 1 >= est_plan[est_sym] && k + 1 > est_last_edge + est_idle_min[est_sym] &&
                  (est_tight || avail == PAIRS));
      answered = !est_after_llr || llr_taken > est_sym * PAIRS + est_pair;
      if (start_ok && avail > est_pair && answered) begin
        if (est_idle > 0) begin
          est_idle--;
        end else begin
          est_valid = 1;
          est_kind = EST_PAIR;
          est_data = est_words[est_sym * PAIRS + est_pair];
          est_edge[est_sym * PAIRS + est_pair] = k + 1;
          record(1, est_sym, k + 1);
          est_pair++;
          if (est_pair == PAIRS) begin
            $display("[%s] edge %0d: est symbol %0d sent, edges %0d to %0d", test_name, k + 1, est_sym,
                     first_edge[1][est_sym], k + 1);
            est_last_edge = k + 1;
            est_pair = 0;
            est_sym++;
          end else if ($urandom_range(0, 99) < est_gap_pct) begin
            est_idle = $urandom_range(1, gap_max);
          end
        end
      end
    end else if (lone_est_edge == k + 1 && core_state != CORE_RUN) begin
      est_valid = 1;
      est_data = 40'({$urandom, $urandom});
      est_kind = EST_DISCARD;
    end else if (discard_mode && early && $urandom_range(0, 99) < discard_pct) begin
      est_valid = 1;
      est_data = 40'({$urandom, $urandom});
      est_kind = (core_state == CORE_INIT && k + 1 - release_edge >= 8) ? EST_DISCARD : EST_DISCARD_MAYBE;
    end

    // offer LLR pairs at least 8 cycles after the estimate of their bins
    if (!(running && llr_in_valid && !fire_llr)) begin
      bit est_ahead;
      est_ahead = !llr_after_est || llr_sym == 0 ||
                  (est_edge[(llr_sym - 1) * PAIRS + llr_pair] >= 0 &&
                   est_edge[(llr_sym - 1) * PAIRS + llr_pair] <= k + 1 - 8);
      llr_in_valid = 0;
      if (running && llr_sym < nsym && k + 1 >= llr_start[llr_sym] && est_ahead) begin
        if (llr_idle > 0) begin
          llr_idle--;
        end else begin
          llr_in_valid = 1;
          llr_in_data = llr_words[llr_sym * PAIRS + llr_pair];
          if (sweep_pairs > 0 && llr_accepted < sweep_pairs)
            llr_idle = sweep_gap;
          else if ($urandom_range(0, 99) < llr_gap_pct)
            llr_idle = $urandom_range(1, gap_max);
        end
      end else if (dummy_offers && early) begin
        llr_in_valid = 1'($urandom_range(0, 1));
        llr_in_data = 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
      end
    end

    // drive llr_out_ready
    case (ready_mode)
      READY_HIGH:   llr_out_ready = 1;
      READY_LOW:    llr_out_ready = 0;
      READY_FOLLOW: llr_out_ready = llr_out_valid;
      READY_SWEEP:  llr_out_ready = !(k + 1 >= sweep_start && k + 1 < sweep_start + sweep_len);
      default: begin
        if (ready_low_left > 0) begin
          llr_out_ready = 0;
          ready_low_left--;
        end else begin
          int roll;
          roll = $urandom_range(0, 999);
          llr_out_ready = 1;
          if (roll < long_pct) begin
            llr_out_ready = 0;
            ready_low_left = $urandom_range(49, 249);
          end else if (roll < long_pct + short_pct) begin
            llr_out_ready = 0;
            ready_low_left = $urandom_range(0, 4);
          end else if (roll < long_pct + short_pct + drop_pct) begin
            llr_out_ready = 0;
          end
        end
      end
    endcase
  endfunction

  // APB master

  // Judge nothing before the first reset has been applied: the flops start at random.
  always @(negedge apb_pclk) begin
    #1;
    if (powered && !apb_presetn) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail("apb_pready or apb_pslverr high during APB reset");
    end else if (powered) begin
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable))
        fail("apb_pready high outside an access phase");
      if (apb_pslverr === 1'b1 && apb_pready !== 1'b1)
        fail("apb_pslverr high without apb_pready");
      if (apb_prdata !== last_prdata && !(apb_pready === 1'b1 && apb_pslverr === 1'b0))
        fail($sformatf("apb_prdata changed from %08h to %08h with pready %b, pslverr %b", last_prdata,
                       apb_prdata, apb_pready, apb_pslverr));
    end
    last_prdata = apb_prdata;
  end

  function automatic overlap_t overlap_of(real ts, real te, bit low_at_start);
    if (low_at_start)
      return OVERLAP_MUST_ERR;

    // A reset inside the transfer must end it with pslverr unless the core may already have served it.
    if (core_fall_ns >= ts && core_fall_ns <= te) begin
      if (core_fall_ns < ts + 40.0 || te - core_fall_ns > 5.0 * PCLK_NS)
        return OVERLAP_MUST_ERR;
      return OVERLAP_LATE;
    end
    if (core_rise_ns <= ts && ts <= window_end_ns())
      return OVERLAP_RELEASED;
    return OVERLAP_NONE;
  endfunction

  // Transfers starting within 12 pclk cycles of the release may be refused, with one cycle allowed for the count.
  // After a core reset made while apb_pclk was stopped, the cycles count from its first edge.
  function automatic real window_end_ns();
    real start;
    start = core_rise_ns;
    if (core_fall_ns >= pclk_stop_ns && core_fall_ns < pclk_start_ns && pclk_start_ns > start)
      start = pclk_start_ns;
    return start + 13.0 * PCLK_NS;
  endfunction

  task automatic apb_xfer(input bit write, input int addr, input int wdata, input bit now, input bit checked,
                          output int rdata, output bit slverr, output bit done);
    real ts;
    real te;
    bit  low_at_start;
    int  waits;
    done = 0;
    rdata = 0;
    slverr = 0;
    if (!now)
      @(negedge apb_pclk);
    while (!apb_presetn)
      @(negedge apb_pclk);

    // drive the setup phase
    xfer_abort = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = 12'(addr);
    apb_pwdata = write ? wdata : $urandom;
    ts = $realtime;
    low_at_start = !rst_n;
    xfer_start_ns = ts;
    xfer_busy = 1;
    if (checked)
      model.apb_begin(write, addr, wdata);
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    if (xfer_abort)
      return;

    // wait in the access phase
    apb_penable = 1;
    waits = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge apb_pclk);
      if (xfer_abort)
        return;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s of %03h did not end in %0d pclk cycles", write ? string'("write") : string'("read"),
                       addr, waits));
        if (checked)
          model.apb_abandon();
        xfer_busy = 0;
        apb_psel = 0;
        apb_penable = 0;
        return;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(posedge apb_pclk);
    if (xfer_abort)
      return;
    te = $realtime;
    xfer_cycles = waits + 2;
    xfer_busy = 0;
    done = 1;
    if (checked)
      model.apb_end(slverr, rdata, overlap_of(ts, te, low_at_start));
    @(negedge apb_pclk);
    if (!xfer_busy) begin
      apb_psel = 0;
      apb_penable = 0;
    end
  endtask

  task automatic apb_write(int addr, int data);
    int  rdata;
    bit  slverr;
    bit  done;
    apb_xfer(1, addr, data, 0, 1, rdata, slverr, done);
  endtask

  task automatic apb_read(int addr, output int data);
    bit  slverr;
    bit  done;
    apb_xfer(0, addr, 0, 0, 1, data, slverr, done);
  endtask

  task automatic mem_read(int mem, int bin, output int data);
    apb_write(A_MEM_ADDR, (mem << 12) | bin);
    apb_read(A_MEM_DATA, data);
  endtask

  task automatic mem_write(int mem, int bin, int data);
    apb_write(A_MEM_ADDR, (mem << 12) | bin);
    apb_write(A_MEM_DATA, data);
  endtask

  task automatic read_id();
    int  id;
    bit  slverr;
    bit  done;
    apb_xfer(0, A_ID, 0, 0, 0, id, slverr, done);
    if (!done || slverr || (id >> 8) != ID_PREFIX)
      fail($sformatf("ID reads %08h (pslverr %0d)", id, slverr));
    model.set_taps(id & 255);
    $display("[%s] ID %08h, TAPS = %0d, correlation fields of %0d bits", test_name, id, model.taps, model.width);
  endtask

  task automatic program_factors();
    for (int i = 0; i < 64; i++) begin
      factor_table[i] = $urandom_range(16, 200);
      if (i == 9)
        factor_table[i] = 255;
      if (i == 6)
        factor_table[i] = 0;
      apb_write(A_FACTOR + 4 * i, factor_table[i]);
    end
    $display("[%s] FACTOR table programmed", test_name);
  endtask

  // Time from the setup phase to the end of a plain register read, in pclk cycles.
  task automatic measure_transfer(output int cycles);
    int data;
    apb_read(A_CFAR, data);
    cycles = xfer_cycles;
    $display("[%s] a register read takes %0d pclk cycles", test_name, cycles);
  endtask

  // Resets

  function automatic real delay_to(real at_ns);
    return at_ns > $realtime ? at_ns - $realtime : 0.0;
  endfunction

  function automatic void core_fall();
    rst_n = 0;
    core_fall_ns = $realtime;
    cancel_fires = 1;
    if (eq_valid && eq_ready_seen)
      model.drop_history_pair(int'(eq_data[58:48]) / 2);
    model.core_reset(edge_count);
  endfunction

  function automatic void core_rise();
    rst_n = 1;
    core_rise_ns = $realtime;
    release_edge = edge_count;
  endfunction

  task automatic core_reset_pulse();
    core_fall();
    #(2.0 * period_ns);
    core_rise();
    $display("[%s] edge %0d: rst_n low for 2 clk periods", test_name, edge_count);
  endtask

  function automatic void apb_fall();
    apb_presetn = 0;
    apb_psel = 0;
    apb_penable = 0;
    if (xfer_busy) begin
      xfer_abort = 1;
      xfer_busy = 0;
      model.apb_abandon();
    end
  endfunction

  task automatic apb_reset_pulse();
    apb_fall();
    #(4.0 * PCLK_NS);
    @(negedge apb_pclk);
    apb_presetn = 1;
  endtask

  // APB clock stops

  // Stop apb_pclk low at the end of its cycle. Call it between transfers only.
  task automatic pclk_halt();
    pclk_stop = 1;
    wait (pclk_held);
    pclk_stop_ns = $realtime;
  endtask

  task automatic pclk_resume();
    pclk_start_ns = $realtime + PCLK_NS / 2.0;
    pclk_stop = 0;
  endtask

  // Move the phase of apb_pclk against clk with a short stop.
  task automatic pclk_shift(real phase_ns);
    pclk_halt();
    @(posedge clk);
    #(phase_ns);
    pclk_resume();
  endtask

  // Per-run bookkeeping

  // Leave the clock edge count, reset times and APB master state alone, since they follow the block.
  function automatic void clear_run_state();
    // relax latency and stop offers during reset
    exact_latency = 0;
    discard_mode = 0;
    discard_pct = 0;
    dummy_offers = 0;
    lone_est_edge = -1;

    // clear session plan and progress
    session_on = 0;
    nsym = 0;
    eq_sym = 0;
    est_sym = 0;
    llr_sym = 0;
    llr_accepted = 0;
    llr_taken = 0;
    max_in_block = 0;
    symbol_cycles = 0;
    sweep_pairs = 0;
    sweep_gap = 0;
    llr_after_est = 1;
    est_after_llr = 1;

    // return the decoder side to always ready
    ready_mode = READY_HIGH;
    ready_low_left = 0;
    drop_pct = 0;
    short_pct = 0;
    long_pct = 0;
    sweep_start = 0;
    sweep_len = 0;

    // drop reports and clear the APB stop request
    reports_seen.delete();
    apb_stop = 0;
  endfunction

  // Run both clocks with the resets high before asserting them, so that the reset
  // synchronizers fill and give a falling edge. A reset that is low from time zero
  // has no edge, and registers behind a closed clock gate would miss it.
  //
  // A test that follows another in the same run starts from here as well, so the
  // bookkeeping of the earlier test is cleared together with the model.
  task automatic power_up();
    repeat (4) @(negedge apb_pclk);
    powered = 1;
    rst_n = 0;
    apb_presetn = 0;
    core_fall_ns = $realtime;
    model.core_reset(edge_count);
    clear_run_state();
    $display("[%s] edge %0d: both resets asserted, session and report bookkeeping cleared", test_name,
             edge_count);
    repeat (8) @(negedge apb_pclk);
    apb_presetn = 1;
    #3.3;
    core_rise();
    repeat (14) @(negedge apb_pclk);
  endtask

  // Workload at the 20 us symbol period

  task automatic test_workload();
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 1;
    ready_mode = READY_HIGH;
    plan_session(4, 1500, 8);
    launch_session();
    fork
      begin
        int data;
        for (int s = 0; s < 4; s++) begin
          wait_est(s + 1, 0);
          while (session_on && edge_count < first_edge[1][s] + 980)
            @(negedge clk);
          apb_read(A_STATUS, data);
          apb_read(A_IMP_AVG, data);
          apb_read(A_FLOOR, data);
          $display("[%s] edge %0d: after symbol %0d, floor Fi = %0d", test_name, edge_count, s, data);
          foreach (SAMPLE_BINS[i]) begin
            mem_read(MEM_STATS, SAMPLE_BINS[i], data);
            mem_read(MEM_CLASS, SAMPLE_BINS[i], data);
          end
        end
      end
      wait_session();
    join
    begin
      int data;
      apb_read(A_LATE, data);
      apb_read(A_DISCARDED, data);
    end
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    if (symbol_cycles > 950)
      fail($sformatf("a symbol took %0d cycles with llr_out_ready high", symbol_cycles));
  endtask

  // Least spacing, impulse symbol and late decisions

  // Count the late pairs of symbol 6 decided by edge k: all but the last three, each at E+7.
  function automatic int late_pairs_by(int k);
    int count;
    count = 0;
    for (int j = 0; j < PAIRS - 3; j++)
      if (est_edge[6 * PAIRS + j] >= 0 && est_edge[6 * PAIRS + j] + 7 <= k)
        count++;
    return count;
  endfunction

  task automatic test_spacing();
    int sample [$];
    int snapshot [$];
    int data;
    int lost;
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    impulse_mask = 'b000100;
    exact_latency = 1;
    ready_mode = READY_HIGH;

    // Symbols 955 cycles apart, then a gap of 953, so the first two estimate pairs of symbol 4 miss the decision.
    plan_session(7, 955, 8);
    eq_start[5] = eq_start[4] + 953;
    eq_start[6] = eq_start[5] + 1910;
    llr_start[5] = eq_start[5];
    llr_start[6] = eq_start[6];
    est_plan[4] = eq_start[5] - 8;
    est_plan[5] = eq_start[5] + 947;

    // Symbol 6 sends each estimate at the edge of its equalized pair, so only pairs 947 to 949 are on time.
    est_plan[6] = eq_start[6];
    est_after_llr = 0;
    launch_session();

    for (int b = 0; b < 6; b++)
      sample.push_back(b);
    for (int n = 0; n < 8; n++)
      sample.push_back($urandom_range(6, 560));

    // read stats after symbol 1 updated them
    while (session_on && edge_count < eq_start[2] + 320)
      @(negedge clk);
    $display("[%s] edge %0d: reading stats of %0d bins before impulse symbol 2", test_name, edge_count, sample.size());
    foreach (sample[i]) begin
      mem_read(MEM_STATS, sample[i], data);
      snapshot.push_back(data);
    end

    // read classes while the flagged pass leaves the class memory free
    while (session_on && edge_count < eq_start[3] + 320)
      @(negedge clk);
    $display("[%s] edge %0d: reading stats and classes after impulse symbol 2", test_name, edge_count);
    foreach (sample[i]) begin
      mem_read(MEM_STATS, sample[i], data);
      if (data != snapshot[i])
        fail($sformatf("impulse symbol 2 changed the stats word of bin %0d from %08h to %08h",
                       sample[i], snapshot[i], data));
    end
    for (int b = 0; b < 6; b++)
      mem_read(MEM_CLASS, b, data);

    while (session_on && reports_seen.size() < 5)
      @(negedge clk);
    apb_read(A_LATE, data);
    $display("[%s] edge %0d: LATE = %0d after the 953-cycle gap", test_name, edge_count, data);

    // Class reads that wait out a pass can hold this read until late pairs of symbol 6 are counted.
    if (data < 2 || data > 2 + late_pairs_by(edge_count))
      fail($sformatf("LATE is %0d, expected 2 and at most %0d late pairs of symbol 6", data,
                     late_pairs_by(edge_count)));
    apb_write(A_LATE, 0);
    lost = late_pairs_by(edge_count);
    apb_read(A_LATE, data);
    wait_session();

    if (reports_seen.size() != 7) begin
      fail($sformatf("%0d reports for 7 symbols", reports_seen.size()));
    end else begin
      if (!reports_seen[2][15] || reports_seen[2][10:0] != 0)
        fail($sformatf("report of impulse symbol 2 is %04h", reports_seen[2]));
      if (!reports_seen[4][14])
        fail($sformatf("report of symbol 4 is %04h, the late bit is clear", reports_seen[4]));
      if (!reports_seen[6][14])
        fail($sformatf("report of symbol 6 is %04h, the late bit is clear", reports_seen[6]));
    end
    apb_read(A_LATE, data);
    $display("[%s] LATE = %0d after symbol 6", test_name, data);
    if (data > 947 || data < 947 - lost)
      fail($sformatf("LATE is %0d, expected 947 less at most %0d pairs counted before the clear", data, lost));
    for (int b = 1894; b < 1900; b++)
      mem_read(MEM_STATS, b, data);
    apb_read(A_STATUS, data);
    apb_read(A_FLOOR, data);
  endtask

  // Back-pressure on the decoder side and gaps on the demapper side

  task automatic test_backpressure();
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 0;
    plan_session(4, 1000, 8);
    est_tight = 0;
    eq_gap_pct = 4;
    est_gap_pct = 2;
    llr_gap_pct = 4;
    gap_max = 4;
    sweep_pairs = 48;
    sweep_gap = 16;
    ready_mode = READY_FOLLOW;
    launch_session();

    $display("[%s] decoder raises llr_out_ready only after llr_out_valid", test_name);
    wait_llr(8);
    $display("[%s] edge %0d: stalls of 1 to 5 cycles, 1 to 8 cycles after isolated pairs", test_name, edge_count);
    ready_mode = READY_SWEEP;
    wait_llr(sweep_pairs + 1);
    wait_edges(20);
    $display("[%s] edge %0d: single-cycle drops of llr_out_ready", test_name, edge_count);
    ready_low_left = 0;
    drop_pct = 150;
    short_pct = 0;
    long_pct = 0;
    ready_mode = READY_RANDOM;
    wait_llr(PAIRS + 1);
    $display("[%s] edge %0d: stalls of 1 to 5 cycles", test_name, edge_count);
    drop_pct = 40;
    short_pct = 100;
    wait_llr(2 * PAIRS + 1);
    $display("[%s] edge %0d: long stalls", test_name, edge_count);
    drop_pct = 30;
    short_pct = 20;
    long_pct = 3;
    wait_llr(3 * PAIRS + 1);
    $display("[%s] edge %0d: llr_out_ready random at 50%%", test_name, edge_count);
    drop_pct = 500;
    short_pct = 0;
    long_pct = 0;
    wait_session();
    ready_mode = READY_HIGH;
  endtask

  // Registers and memories under traffic

  task automatic test_apb();
    int data;
    int cycles;
    power_up();
    read_id();

    // A memory read issued during initialisation waits for it to end.
    $display("[%s] edge %0d: stats read during initialisation", test_name, edge_count);
    mem_read(MEM_STATS, 100, data);
    if (core_state != CORE_RUN)
      fail("a memory read completed during initialisation");
    $display("[%s] edge %0d: stats read done", test_name, edge_count);

    // read reset values
    $display("[%s] reading reset values", test_name);
    foreach (STATE_REGS[i])
      apb_read(STATE_REGS[i], data);
    apb_read(A_MEM_ADDR, data);
    for (int i = 0; i < 64; i++)
      apb_read(A_FACTOR + 4 * i, data);

    // probe undefined addresses and read-only registers
    $display("[%s] undefined addresses, read-only registers, unlisted bits", test_name);
    foreach (UNDEFINED[i]) begin
      apb_write(UNDEFINED[i], -1);
      apb_read(UNDEFINED[i], data);
    end
    foreach (READ_ONLY[i]) begin
      apb_write(READ_ONLY[i], -1);
      apb_read(READ_ONLY[i], data);
    end
    foreach (WRITABLE[i]) begin
      apb_write(WRITABLE[i], -1);
      apb_read(WRITABLE[i], data);
      apb_write(WRITABLE[i], $urandom);
      apb_read(WRITABLE[i], data);
    end
    apb_read(A_CFAR | 3, data);
    apb_write(A_CTRL, 0);
    apb_write(A_AVG, AVG_RESET);
    apb_write(A_CFAR, CFAR_RESET);
    apb_write(A_MEM_ADDR, 0);

    // write a distinct factor to every entry, then read the whole table back
    $display("[%s] distinct value in every FACTOR entry", test_name);
    for (int i = 0; i < 64; i++)
      apb_write(A_FACTOR + 4 * i, 255 - 3 * i);
    for (int i = 0; i < 64; i++)
      apb_read(A_FACTOR + 4 * i, data);

    program_factors();
    apb_write(A_DISCARDED, 0);
    apb_read(A_DISCARDED, data);
    measure_transfer(cycles);

    default_scenario();
    exact_latency = 0;
    ready_mode = READY_HIGH;
    plan_session(4, 1000, 8);
    launch_session();

    // access class words while the LLR path is stalled
    wait_llr(200);
    ready_mode = READY_LOW;
    wait_edges(24);
    begin
      int first;
      int count;
      int stall_edge;
      stall_edge = edge_count;
      first = llr_taken;
      count = llr_accepted - llr_taken;
      $display("[%s] edge %0d: llr_out_ready low, %0d pairs in the block, class words of the youngest 6 accessed",
               test_name, edge_count, count);
      for (int p = llr_accepted - 1; p >= llr_accepted - 6 && p >= first; p--) begin
        $display("[%s] edge %0d: class word of LLR pair %0d, captured at edge %0d", test_name, edge_count,
                 p % PAIRS, model.capture_edge(p % PAIRS));
        mem_read(MEM_CLASS, 2 * (p % PAIRS), data);
        apb_write(A_MEM_DATA, 'hA0 | (p % 16));
        apb_read(A_MEM_DATA, data);
      end
      if (ready_mode != READY_LOW || llr_taken != first)
        fail("the scaling path moved during the stall");
      $display("[%s] edge %0d: class accesses done %0d cycles into the stall", test_name, edge_count,
               edge_count - stall_edge);
    end
    ready_mode = READY_HIGH;

    // rewrite a history word before its estimate
    wait_eq(1, 200);
    $display("[%s] edge %0d: history reads and an APB history write ahead of its estimate", test_name, edge_count);
    mem_read(MEM_HISTORY, 2 * 150, data);
    mem_read(MEM_HISTORY, 2 * 198, data);
    mem_write(MEM_HISTORY, 2 * 120 + 1, ((37 & 'hFFF) << 12) | (-211 & 'hFFF));

    // read stats in flight and write one ahead of the pass
    wait_est(0, 300);
    $display("[%s] edge %0d: stats reads of bins in flight", test_name, edge_count);
    for (int n = 0; n < 4; n++) begin
      mem_read(MEM_STATS, 2 * (est_pair + (cycles + 2) * 3 / 2 + n), data);
      mem_read(MEM_HISTORY, 2 * (est_pair + 3) + 1, data);
    end
    mem_write(MEM_STATS, 2 * (est_pair + 200), 'h0345_0123);
    mem_read(MEM_STATS, 2 * 140, data);

    // change factors while LLR pairs stream
    wait_llr(PAIRS + 300);
    $display("[%s] edge %0d: FACTOR writes while LLR pairs stream", test_name, edge_count);
    for (int i = 0; i < 16; i++)
      apb_write(A_FACTOR + 4 * i, $urandom_range(1, 255));

    // freeze symbol 2
    wait_est(1, 300);
    apb_write(A_CTRL, 1);
    mem_read(MEM_STATS, 2 * (est_pair + 200), data);
    apb_read(A_STATUS, data);
    apb_read(A_FLOOR, data);
    apb_read(A_IMP_AVG, data);
    wait_est(2, 100);
    apb_write(A_CTRL, 0);
    apb_write(A_CFAR, CFAR_RESET & ~255 | 'h28);
    $display("[%s] edge %0d: accesses aimed at bins in flight during frozen symbol 2", test_name, edge_count);
    begin
      int lead;

      // Aim the data transfer at a pair that is read while it runs, one pair earlier or later each time.
      lead = (cycles + 2) * 3 / 2 + 3;
      for (int n = 0; n < 6; n++) begin
        int bin;
        bin = 2 * ((est_pair + lead + n % 5 - 2) % PAIRS) + n % 2;
        mem_write(MEM_STATS, bin, $urandom);
        wait_edges(10);
        apb_read(A_MEM_DATA, data);
        bin = 2 * ((est_pair + lead + n % 5 - 2) % PAIRS);
        mem_read(MEM_HISTORY, bin, data);
        bin = 2 * ((llr_pair + lead + n % 3) % PAIRS);
        mem_write(MEM_CLASS, bin, $urandom & 255);
        apb_read(A_MEM_DATA, data);
      end
    end

    // address bins above 1899 and MEM 3
    $display("[%s] edge %0d: BIN above 1899 and MEM = 3", test_name, edge_count);
    foreach (BAD_WORDS[i]) begin
      apb_write(A_MEM_ADDR, BAD_WORDS[i]);
      apb_read(A_MEM_DATA, data);
      apb_write(A_MEM_DATA, -1);
    end
    mem_read(MEM_STATS, 1899, data);
    wait_session();
    foreach (STATE_REGS[i])
      apb_read(STATE_REGS[i], data);
  endtask

  // Core reset alone

  task automatic first_cycle_access(string after);
    int  data;
    bit  slverr;
    bit  done;
    apb_xfer(1, A_CFAR, 'h0011_0322, 1, 1, data, slverr, done);
    $display("[%s] edge %0d: CFAR write started at the %s release ends with pslverr %0d", test_name, edge_count,
             after, slverr);
    apb_read(A_CFAR, data);
  endtask

  // Write CTRL.FREEZE over its reset value, starting at once.
  task automatic first_cycle_write(output bit slverr, output bit done);
    int rdata;
    apb_xfer(1, A_CTRL, 1, 1, 1, rdata, slverr, done);
  endtask

  // Read CTRL back once the release window is over, and no earlier than not_before_ns. A write that ended
  // with pslverr must have changed nothing, and one that completed must have taken effect.
  task automatic check_write_effect(string write, bit slverr, bit done, real not_before_ns, inout int refused,
                                    inout int completed);
    int data;
    while ($realtime <= window_end_ns() || $realtime < not_before_ns)
      @(negedge apb_pclk);
    apb_read(A_CTRL, data);
    $display("[%s] edge %0d: %s %s, CTRL reads %08h", test_name, edge_count, write,
             !done ? string'("did not end") : slverr ? string'("ended with pslverr") : string'("completed"), data);
    if (!done) begin
      fail($sformatf("%s did not end", write));
    end else if (slverr) begin
      refused++;
      if (data[0])
        fail($sformatf("%s ended with pslverr, yet CTRL reads %08h", write, data));
    end else begin
      completed++;
      if (!data[0])
        fail($sformatf("%s completed, yet CTRL reads %08h", write, data));
    end
  endtask

  task automatic test_core_reset();
    int data;
    int cycles;
    int kept [$];
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 1;
    ready_mode = READY_HIGH;
    plan_session(3, 1000, 8);
    launch_session();

    // stall the east edge from estimate pair 300
    wait_est(1, 300);
    ready_mode = READY_LOW;
    wait_edges(12);
    if (llr_out_valid !== 1'b1 || llr_in_ready !== 1'b0)
      fail($sformatf("east edge stalled for 12 cycles: llr_out_valid %b, llr_in_ready %b", llr_out_valid,
                     llr_in_ready));

    // reset the core with three pairs held at the east edge
    for (int j = 100; j < 104; j++)
      if (model.history_known(2 * j))
        kept.push_back(2 * j);
    discard_mode = 1;
    discard_pct = 30;
    dummy_offers = 1;
    #3.3;
    $display("[%s] edge %0d: core reset at estimate pair %0d, LLR pair %0d, east edge stalled", test_name,
             edge_count, est_pair, llr_pair);
    core_reset_pulse();
    ready_mode = READY_HIGH;
    first_cycle_access("core");
    wait_init();
    discard_mode = 0;
    dummy_offers = 0;

    // check discards, initial contents and kept history
    apb_read(A_DISCARDED, data);
    $display("[%s] DISCARDED = %0d", test_name, data);
    if (data == 0)
      fail("no estimate counted as discarded");
    apb_write(A_DISCARDED, 0);
    apb_read(A_DISCARDED, data);
    foreach (SAMPLE_BINS[i]) begin
      mem_read(MEM_STATS, SAMPLE_BINS[i], data);
      mem_read(MEM_CLASS, SAMPLE_BINS[i], data);
    end
    foreach (kept[i])
      mem_read(MEM_HISTORY, kept[i], data);
    foreach (STATE_REGS[i])
      apb_read(STATE_REGS[i], data);
    apb_read(A_FACTOR + 12, data);

    $display("[%s] first symbol after the restart", test_name);
    program_factors();
    plan_session(1, 1000, 8);
    launch_session();
    wait_session();

    // reset the core in each cycle of a write and a read
    measure_transfer(cycles);
    for (int k = 0; k <= cycles + 1; k++)
      for (int op = 0; op < 2; op++)
        reset_during_transfer(k, op);

    wait_init();
    $display("[%s] traffic after the reset sweep", test_name);
    program_factors();
    plan_session(1, 1000, 8);
    launch_session();
    wait_session();

    // Step the reset through a history read from 60 to 160 ns after its start, which spans the core's
    // part of the access and the return of its acknowledge. Steps of 10 ns meet every core cycle.
    for (int step = 0; step <= 10; step++)
      reset_during_read(60.0 + 10.0 * step, 955);

    // read memories after the last reset
    wait_init();
    mem_read(MEM_HISTORY, 955, data);
    foreach (SAMPLE_BINS[i]) begin
      mem_read(MEM_STATS, SAMPLE_BINS[i], data);
      mem_read(MEM_HISTORY, SAMPLE_BINS[i], data);
    end
  endtask

  task automatic reset_during_read(real offset_ns, int bin);
    int  rdata;
    bit  slverr;
    bit  done;
    wait_init();
    apb_write(A_MEM_ADDR, (MEM_HISTORY << 12) | bin);
    fork
      apb_xfer(0, A_MEM_DATA, 0, 0, 1, rdata, slverr, done);
      begin
        while (!xfer_busy)
          #1;
        #(delay_to(xfer_start_ns + offset_ns));
        core_reset_pulse();
      end
    join
    $display("[%s] edge %0d: core reset %0.0f ns into a history read: pslverr %0d", test_name, edge_count,
             offset_ns, slverr);
  endtask

  task automatic reset_during_transfer(int k, int op);
    int  rdata;
    bit  slverr;
    bit  done;
    bit  ended;
    int  data;
    ended = 0;
    fork
      begin
        if (op == 0)
          apb_xfer(1, A_AVG, 'h0000_1777 ^ k, 0, 1, rdata, slverr, done);
        else
          apb_xfer(0, A_CFAR, 0, 0, 1, rdata, slverr, done);
        ended = 1;
      end
      begin
        while (!xfer_busy)
          #1;
        #(delay_to(xfer_start_ns + k * PCLK_NS + 7.0 + 0.9 * k));
        core_reset_pulse();
        if (ended)
          first_cycle_access("core");
      end
    join
    $display("[%s] core reset in cycle %0d of an APB %s: pslverr %0d", test_name, k, op == 0 ? string'("write") : string'("read"),
             slverr);
    repeat (30) @(negedge apb_pclk);
    apb_read(A_AVG, data);
    if (data != AVG_RESET)
      fail($sformatf("AVG is %08h after a core reset in cycle %0d of a write", data, k));
  endtask

  // Writes around a minimum-length core reset

  // The reset falls from 40 ns before the write's setup phase to 12 ns into it, in 1 ns steps, at a random
  // phase of apb_pclk against clk, so that some writes start just as the reset reaches the APB side.
  task automatic test_short_reset_write();
    int refused;
    int completed;
    refused = 0;
    completed = 0;
    $display("[%s] edge %0d: short reset writes, CTRL writes around a 2-cycle rst_n pulse", test_name, edge_count);
    for (int pass = 0; pass < 2; pass++)
      for (int shift = -40; shift <= 12; shift++)
        short_reset_write(real'(shift), 0.001 * $urandom_range(0, 13332), refused, completed);
    $display("[%s] edge %0d: short reset writes done, %0d ended with pslverr, %0d completed", test_name, edge_count,
             refused, completed);
    wait_init();
  endtask

  task automatic short_reset_write(real shift_ns, real phase_ns, inout int refused, inout int completed);
    real setup_ns;
    bit  slverr;
    bit  done;
    pclk_shift(phase_ns);
    @(negedge apb_pclk);
    setup_ns = $realtime + 3.0 * PCLK_NS;
    fork
      begin
        #(setup_ns + shift_ns - $realtime);
        core_fall();
        #(2.0 * period_ns);
        core_rise();
      end
      begin
        repeat (3) @(negedge apb_pclk);
        first_cycle_write(slverr, done);
      end
    join
    check_write_effect($sformatf("CTRL write with a 2-cycle rst_n pulse falling %0.0f ns %s its setup phase",
                                 shift_ns < 0.0 ? -shift_ns : shift_ns,
                                 shift_ns < 0.0 ? string'("before") : string'("into")),
                       slverr, done, 0.0, refused, completed);
  endtask

  // Estimate discard boundary

  // Send a lone estimate at each edge from 8 before the edge that registers eq_ready high after a core reset
  // to 5 after it, each followed by a symbol.
  task automatic test_discard_boundary();
    wait_init();
    $display("[%s] edge %0d: discard boundary, lone estimates %0d to %0d edges after a release, eq_ready high from %0d",
             test_name, edge_count, ready_after - 8, ready_after + 5, ready_after);
    exact_latency = 1;
    ready_mode = READY_HIGH;
    for (int offset = -8; offset <= 5; offset++)
      discard_boundary_case(offset);
  endtask

  task automatic discard_boundary_case(int offset);
    int ready_edge;
    int lone_edge;
    int limit;
    int expected;
    int data;
    bit open;

    // release rst_n between clk edges
    @(negedge clk);
    #(period_ns / 4.0);
    core_fall();
    #(3.0 * period_ns);
    core_rise();
    ready_edge = release_edge + ready_after;
    lone_edge = ready_edge + offset;
    open = offset > 0;
    expected = open ? 0 : 1;

    // An estimate after eq_ready rises is the estimate of pair 0, sent at or after its equalized pair.
    plan_session(1, 1000, 8);
    eq_start[0] = ready_edge + 1;
    llr_start[0] = eq_start[0];
    est_plan[0] = open ? lone_edge : eq_start[0];
    est_after_llr = 0;
    lone_est_edge = open ? -1 : lone_edge;
    $display("[%s] edge %0d: discard boundary, estimate at edge %0d after the release (%0d from eq_ready), %s",
             test_name, edge_count, lone_edge - release_edge, offset, open ? string'("as pair 0")
                                                                            : string'("to be discarded"));
    launch_session();

    // wait for eq_ready
    limit = release_edge + 2000;
    while (core_state != CORE_RUN && edge_count < limit)
      @(negedge clk);
    if (core_state != CORE_RUN)
      fail($sformatf("eq_ready still low 2000 edges after the release, lone estimate at edge %0d",
                     lone_edge - release_edge));
    else if (eq_rise_edge != ready_edge)
      fail($sformatf("eq_ready rose at edge %0d after the release, expected %0d, lone estimate at edge %0d",
                     eq_rise_edge - release_edge, ready_after, lone_edge - release_edge));

    // wait for the symbol
    limit = eq_start[0] + 1500;
    while (session_on && edge_count < limit)
      @(negedge clk);
    if (session_on) begin
      fail({$sformatf("symbol after a lone estimate at edge %0d not done in 1500 edges: ", lone_edge - release_edge),
            $sformatf("%0d equalized, %0d estimate and %0d LLR pairs in", eq_accepted[0], est_pair, llr_accepted)});
      session_on = 0;
    end
    lone_est_edge = -1;

    // check the count and the stats words of the first and last pairs
    apb_read(A_DISCARDED, data);
    $display("[%s] edge %0d: discard boundary, estimate at edge %0d: DISCARDED = %0d, expected %0d", test_name,
             edge_count, lone_edge - release_edge, data, expected);
    if (data != expected)
      fail($sformatf("DISCARDED is %0d after a lone estimate at edge %0d, %0d from eq_ready; expected %0d", data,
                     lone_edge - release_edge, offset, expected));
    for (int b = 0; b < 4; b++)
      mem_read(MEM_STATS, b, data);
    mem_read(MEM_STATS, 1899, data);
  endtask

  // APB reset alone

  task automatic test_apb_reset();
    int cycles;
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 1;
    ready_mode = READY_HIGH;
    plan_session(3, 1000, 8);
    launch_session();
    measure_transfer(cycles);
    apb_write(A_AVG, 'h0000_2323);
    for (int k = 0; k <= cycles + 1; k++)
      for (int op = 0; op < 2; op++)
        apb_reset_during_transfer(k, op);
    wait_session();
  endtask

  task automatic apb_reset_during_transfer(int k, int op);
    int  rdata;
    bit  slverr;
    bit  done;
    bit  next_err;
    bit  next_done;
    int  data;
    int  index;
    index = $urandom_range(0, 63);
    fork
      begin
        if (op == 0)
          apb_xfer(1, A_FACTOR + 4 * index, $urandom_range(0, 255), 0, 1, rdata, slverr, done);
        else
          apb_xfer(0, A_CFAR, 0, 0, 1, rdata, slverr, done);
      end
      begin
        while (!xfer_busy)
          #1;
        #(delay_to(xfer_start_ns + k * PCLK_NS + 7.0 + 0.9 * k));
        apb_reset_pulse();

        // The first transfer after release reads another register to catch stale read data.
        apb_xfer(0, A_AVG, 0, 1, 1, data, next_err, next_done);
        if (!next_done || next_err)
          fail($sformatf("read in the first pclk cycle after APB reset: done %0d, pslverr %0d", next_done,
                         next_err));
      end
    join
    $display("[%s] edge %0d: APB reset in cycle %0d of a %s, transfer %s", test_name, edge_count, k,
             op == 0 ? string'("FACTOR write") : string'("CFAR read"),
             done ? string'("completed first") : string'("abandoned"));

    // resolve an abandoned write, then check it is not replayed
    if (op == 0) begin
      apb_read(A_FACTOR + 4 * index, data);
      apb_write(A_FACTOR + 4 * index, data ^ 'h5A);
      repeat (20) @(negedge apb_pclk);
      apb_read(A_FACTOR + 4 * index, data);
    end
  endtask

  // Writes after apb_pclk restarts

  // Stop apb_pclk, reset the core, and start the clock again from 0 to 120 ns after the release, at 16 phases
  // against clk. The write's setup phase is driven before the clock's first edge.
  task automatic test_restart_write();
    int refused;
    int completed;
    refused = 0;
    completed = 0;
    $display("[%s] edge %0d: pclk restart writes, core reset while apb_pclk is stopped", test_name, edge_count);
    for (int wait_index = 0; wait_index < 4; wait_index++)
      for (int step = 0; step < 16; step++)
        restart_write(40.0 * wait_index, step * period_ns / 16.0, refused, completed);
    $display("[%s] edge %0d: pclk restart writes done, %0d ended with pslverr, %0d completed", test_name, edge_count,
             refused, completed);
    wait_init();
  endtask

  task automatic restart_write(real wait_ns, real phase_ns, inout int refused, inout int completed);
    bit slverr;
    bit done;
    pclk_halt();
    @(negedge clk);
    #(period_ns / 4.0);
    core_fall();
    #(2.0 * period_ns);
    core_rise();
    #(wait_ns);
    @(posedge clk);
    #(phase_ns);
    pclk_resume();
    first_cycle_write(slverr, done);
    check_write_effect($sformatf("CTRL write at the restart of apb_pclk, %0.0f ns after a core reset", wait_ns),
                       slverr, done, 0.0, refused, completed);
  endtask

  // Both resets together

  task automatic test_both_resets();
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 1;
    ready_mode = READY_HIGH;
    for (int round = 0; round < 2; round++) begin
      int  wait_for;
      plan_session(2, 1000, 8);
      launch_session();
      apb_stop = 0;
      wait_for = $urandom_range(300, 1700);
      fork
        random_apb();
        begin
          wait_edges(wait_for);
          #(0.001 * $urandom_range(100, 13000));
          $display("[%s] edge %0d: both resets together", test_name, edge_count);
          apb_stop = 1;
          apb_fall();
          core_fall();
          #(4.0 * PCLK_NS);
          @(negedge apb_pclk);
          core_rise();
          apb_presetn = 1;
        end
      join
      first_cycle_access("joint");
      fork
        begin
          int data;
          foreach (STATE_REGS[i])
            apb_read(STATE_REGS[i], data);
          apb_read(A_MEM_ADDR, data);
          apb_read(A_FACTOR + 40, data);
          program_factors();
        end
        wait_init();
      join
    end
    plan_session(2, 1000, 8);
    launch_session();
    wait_session();
  endtask

  // Joint resets, apb_presetn released with or after rst_n

  // Hold both resets, release rst_n, then apb_presetn 0 to 110 ns later at a pclk edge, at 16 phases of apb_pclk
  // against clk, and write in the first pclk cycle after.
  task automatic test_joint_release_write();
    real lags [4] = '{0.0, 20.0, 60.0, 110.0};
    int  refused;
    int  completed;
    refused = 0;
    completed = 0;
    $display("[%s] edge %0d: joint release writes, apb_presetn released with or after rst_n", test_name, edge_count);
    foreach (lags[i])
      for (int step = 0; step < 16; step++)
        joint_release_write(lags[i], step * period_ns / 16.0, refused, completed);
    $display("[%s] edge %0d: joint release writes done, %0d ended with pslverr, %0d completed", test_name,
             edge_count, refused, completed);
    wait_init();
  endtask

  task automatic joint_release_write(real lag_ns, real phase_ns, inout int refused, inout int completed);
    int  lead;
    real apb_release_ns;
    bit  slverr;
    bit  done;
    pclk_shift(phase_ns);

    // hold both resets for 5 pclk cycles
    @(negedge apb_pclk);
    apb_fall();
    core_fall();
    repeat (5) @(negedge apb_pclk);

    // release rst_n lag_ns ahead of the pclk edge that releases apb_presetn
    lead = int'($ceil(lag_ns / PCLK_NS));
    if (lead * PCLK_NS > lag_ns)
      #(lead * PCLK_NS - lag_ns);
    core_rise();
    repeat (lead) @(negedge apb_pclk);
    apb_presetn = 1;
    apb_release_ns = $realtime;

    // Read back 13 cycles after the later release. A transfer 13 cycles after the release of rst_n can still be
    // refused when apb_presetn follows it by 110 ns.
    first_cycle_write(slverr, done);
    check_write_effect($sformatf("CTRL write after apb_presetn released %0.0f ns after rst_n", lag_ns), slverr, done,
                       apb_release_ns + 13.0 * PCLK_NS, refused, completed);
  endtask

  // Only reads and factor writes, which no datapath timing can make ambiguous.
  task automatic random_apb();
    while (1) begin
      int  rdata;
      bit  slverr;
      bit  done;
      int  choice;
      @(negedge apb_pclk);
      if (apb_stop)
        break;
      choice = $urandom_range(0, 4);
      case (choice)
        0: apb_xfer(0, A_STATUS, 0, 1, 1, rdata, slverr, done);
        1: apb_xfer(1, A_FACTOR + 4 * $urandom_range(0, 63), $urandom_range(0, 255), 1, 1, rdata, slverr, done);
        2: apb_xfer(1, A_MEM_ADDR, ($urandom_range(0, 2) << 12) | $urandom_range(0, 1899), 1, 1, rdata, slverr,
                    done);
        3: apb_xfer(0, A_MEM_DATA, 0, 1, 1, rdata, slverr, done);
        default: apb_xfer(0, A_FLOOR, 0, 1, 1, rdata, slverr, done);
      endcase
    end
  endtask

  // Classes

  task automatic read_classes(string what, int sample [$]);
    int data;
    int counts [3];
    counts = '{0, 0, 0};
    foreach (sample[i]) begin
      mem_read(MEM_CLASS, sample[i], data);
      if ((data >> 6) < 3)
        counts[data >> 6]++;
    end
    $display("[%s] %s bins: %0d thermal, %0d ingress, %0d impulse-prone", test_name, what, counts[0], counts[1],
             counts[2]);
  endtask

  task automatic test_classes();
    int ingress_bins [$];
    int prone_bins [$];
    int thermal_bins [$];
    int seen [4];
    power_up();
    fork
      begin
        read_id();
        program_factors();
        apb_write(A_AVG, 'h0000_2111);
        apb_write(A_CFAR, 'h0020_0228);
      end
      wait_init();
    join
    default_scenario();
    noise_sigma = 14;
    ingress_amp = 220;
    for (int b = 0; b < BINS; b++)
      prone[b] = 0;
    for (int n = 0; n < 24; n++) begin
      int b;
      b = 4 * $urandom_range(0, 470) + 1;
      if (b < ingress_first - 4 || b > ingress_first + ingress_count + 4) begin
        prone[b] = 1;
        if (prone_bins.size() < 4)
          prone_bins.push_back(b);
      end
    end
    prone_mask = 'b010010;
    prone_amp = 600;
    impulse_mask = 'b001000;
    for (int i = 0; i < 4; i++) begin
      ingress_bins.push_back(ingress_first + 4 + 8 * i);
      thermal_bins.push_back((ingress_first + 400 + 7 * i) % 1800);
    end
    seen = '{0, 0, 0, 0};
    exact_latency = 1;
    ready_mode = READY_HIGH;
    plan_session(6, 1500, 8);

    // Leave a few idle cycles inside every estimate symbol, so that each ingress count spans gaps.
    est_gap_pct = 1;
    gap_max = 3;
    launch_session();

    for (int s = 0; s < 6; s++) begin
      int counts [4];
      while (session_on && reports_seen.size() < s + 1)
        @(negedge clk);
      model.class_counts(counts);
      $display("[%s] edge %0d: after symbol %0d: %0d thermal, %0d ingress, %0d impulse-prone bins", test_name,
               edge_count, s, counts[0], counts[1], counts[2]);
      for (int c = 0; c < 4; c++)
        if (counts[c] > seen[c])
          seen[c] = counts[c];
      read_classes("ingress band", ingress_bins);
      read_classes("sporadic", prone_bins);
      read_classes("quiet", thermal_bins);
      if (s == 3) begin
        $display("[%s] GAIN 2.5 to 3 and FREEZE for symbol 5", test_name);
        apb_write(A_CFAR, 'h0020_0230);
      end
      if (s == 4)
        apb_write(A_CTRL, 1);
    end
    wait_session();
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      fail("stimulus did not reach every class");
    if (reports_seen.size() != 6 || !reports_seen[3][15])
      fail("impulse symbol 3 was not flagged");
  endtask

  // Estimate-to-class latency

  task automatic test_latency();
    power_up();
    fork
      begin
        read_id();
        program_factors();
        apb_write(A_AVG, 'h0000_3020);
        apb_write(A_CFAR, 'h0040_0F20);
      end
      wait_init();
    join
    default_scenario();
    ingress_count = 0;
    mixed_noise = 1;
    noise_sigma = 8;
    prone_mask = 0;
    exact_latency = 1;
    ready_mode = READY_HIGH;

    // move the estimates from 8 cycles ahead of the LLRs to 7, then 6
    plan_session(5, 960, 8);
    est_plan[2] = eq_start[3] - 7;
    est_plan[3] = eq_start[4] - 6;
    llr_after_est = 0;
    launch_session();
    wait_session();
    $display("[%s] LLR pairs scaled with a class word changed by the estimate 8 cycles before: %0d", test_name,
             model.class_hits_new[8]);
    $display("[%s] LLR pairs scaled with a class word changed by the estimate 7 cycles before: %0d", test_name,
             model.class_hits_new[7]);
    $display("[%s] LLR pairs scaled with the previous word, estimate 6 cycles before: %0d", test_name,
             model.class_hits_old[6]);
    if (model.class_hits_new[8] == 0 || model.class_hits_new[7] == 0 || model.class_hits_old[6] == 0)
      fail("stimulus did not change class words at every offset");
  endtask

  // Register changes inside a pass, FREEZE with late pairs, back-to-back estimate symbols

  task automatic test_config();
    int sample [$];
    int snapshot [$];
    int data;
    int floor_held;
    power_up();
    fork
      begin
        read_id();
        program_factors();
        apb_write(A_CFAR, 'h0020_0228);
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 1;
    ready_mode = READY_HIGH;

    // Start the estimates of symbol 2 five cycles before its last equalized pair, so pairs 0 to 2 are late.
    plan_session(5, 1000, 8);
    est_plan[2] = eq_start[2] + PAIRS - 6;

    // Symbol 3 follows symbol 2 with no idle cycle on either stream, so its settings can only be taken
    // with its own pair 0. Its first three pairs are late as well.
    eq_start[3] = eq_start[2] + PAIRS;
    llr_start[3] = eq_start[3];
    est_plan[3] = est_plan[2] + PAIRS;
    est_idle_min[3] = 0;
    launch_session();

    for (int b = 1880; b < 1886; b++)
      sample.push_back(b);

    // freeze from symbol 2
    wait_est(1, 300);
    $display("[%s] edge %0d: CTRL.FREEZE set during the pass of symbol 1", test_name, edge_count);
    apb_write(A_CTRL, 1);

    // check late pairs under FREEZE and keep the floor and some stats words
    wait_est(2, 300);
    apb_read(A_LATE, data);
    $display("[%s] edge %0d: LATE = %0d during frozen symbol 2", test_name, edge_count, data);
    if (data != 3)
      fail($sformatf("LATE is %0d during symbol 2, expected 3", data));
    apb_write(A_LATE, 0);
    apb_read(A_FLOOR, floor_held);
    foreach (sample[i]) begin
      mem_read(MEM_STATS, sample[i], data);
      snapshot.push_back(data);
    end

    // change every per-symbol setting in the middle of the frozen pass
    $display("[%s] edge %0d: FREEZE cleared, AVG and CFAR changed at estimate pair %0d of symbol 2", test_name,
             edge_count, est_pair);
    apb_write(A_CTRL, 0);
    apb_write(A_AVG, 'h0000_3111);
    apb_write(A_CFAR, 'h0020_0130);

    // check that symbol 2 stayed frozen after the writes
    while (session_on && reports_seen.size() < 3)
      @(negedge clk);
    $display("[%s] edge %0d: reading stats of bins %0d to %0d after symbol 2", test_name, edge_count, sample[0],
             sample[$]);
    foreach (sample[i]) begin
      mem_read(MEM_STATS, sample[i], data);
      if (data != snapshot[i])
        fail($sformatf("frozen symbol 2 changed the stats word of bin %0d from %08h to %08h after CTRL was cleared",
                       sample[i], snapshot[i], data));
    end
    apb_read(A_FLOOR, data);
    if (data != floor_held)
      fail($sformatf("frozen symbol 2 moved the floor from %0d to %0d", floor_held, data));
    if (!reports_seen[2][14] || reports_seen[2][10:0] != 0)
      fail($sformatf("report of frozen symbol 2 with late pairs is %04h", reports_seen[2]));

    // symbol 3 runs with the new settings
    while (session_on && reports_seen.size() < 4)
      @(negedge clk);
    apb_read(A_LATE, data);
    $display("[%s] edge %0d: LATE = %0d after symbol 3", test_name, edge_count, data);
    if (data != 3)
      fail($sformatf("LATE is %0d after symbol 3, expected 3", data));
    if (!reports_seen[3][14])
      fail($sformatf("report of symbol 3 is %04h, the late bit is clear", reports_seen[3]));
    apb_read(A_FLOOR, data);
    $display("[%s] floor Fi = %0d after symbol 3, %0d before", test_name, data, floor_held);
    apb_read(A_STATUS, data);
    foreach (SAMPLE_BINS[i]) begin
      mem_read(MEM_STATS, SAMPLE_BINS[i], data);
      mem_read(MEM_CLASS, SAMPLE_BINS[i], data);
    end
    wait_session();
  endtask

  // Late decisions at the end of a symbol

  task automatic test_late_end();
    int expect_late [5] = '{0, 949, 0, 948, 0};
    int tail [$];
    int snapshot [$];
    int data;
    power_up();
    fork
      begin
        read_id();
        program_factors();
      end
      wait_init();
    join
    default_scenario();
    exact_latency = 1;
    ready_mode = READY_HIGH;

    // Start the estimates of symbols 0, 2 and 4 with equalized pair 947. Pair 0 then reaches its
    // decision stage exactly at the decision, the earliest start with no late pair.
    plan_session(5, 1500, 8);
    eq_start[1] = eq_start[0] + 2000;
    eq_start[2] = eq_start[1] + 1500;
    eq_start[3] = eq_start[2] + 2000;
    eq_start[4] = eq_start[3] + 1500;
    for (int s = 0; s < 5; s++) begin
      llr_start[s] = eq_start[s];
      est_plan[s] = eq_start[s] + PAIRS - 3;
    end

    // Symbols 1 and 3 send each estimate at the edge of its equalized pair and hold back the last
    // equalized pair. With 2 idle cycles pair 948 misses the decision by one edge, with 1 it meets it.
    est_plan[1] = eq_start[1];
    est_plan[3] = eq_start[3];
    eq_tail_gap[1] = 2;
    eq_tail_gap[3] = 1;
    est_after_llr = 0;
    launch_session();

    for (int b = 1896; b < 1900; b++)
      tail.push_back(b);

    for (int s = 0; s < 5; s++) begin
      while (session_on && reports_seen.size() < s + 1)
        @(negedge clk);
      if (reports_seen.size() < s + 1) begin
        fail($sformatf("session ended with %0d reports for 5 symbols", reports_seen.size()));
        break;
      end

      // check and clear LATE before the next estimates start
      apb_read(A_LATE, data);
      $display("[%s] edge %0d: LATE = %0d after symbol %0d, report %04h", test_name, edge_count, data, s,
               reports_seen[s]);
      if (data != expect_late[s])
        fail($sformatf("LATE is %0d after symbol %0d, expected %0d", data, s, expect_late[s]));
      if (reports_seen[s][14] != (expect_late[s] > 0))
        fail($sformatf("report of symbol %0d is %04h, late bit expected %0d", s, reports_seen[s],
                       expect_late[s] > 0));
      if (data != 0)
        apb_write(A_LATE, 0);

      // keep the stats of the last two pairs ahead of symbol 1
      if (s == 0) begin
        foreach (tail[i]) begin
          mem_read(MEM_STATS, tail[i], data);
          snapshot.push_back(data);
        end
      end

      // Pair 948 of symbol 1 was late, so its bins keep their words.
      if (s == 1) begin
        for (int i = 0; i < 2; i++) begin
          mem_read(MEM_STATS, tail[i], data);
          if (data != snapshot[i])
            fail($sformatf("late pair 948 changed the stats word of bin %0d from %08h to %08h", tail[i],
                           snapshot[i], data));
        end
        for (int i = 2; i < 4; i++)
          mem_read(MEM_STATS, tail[i], data);
      end
    end
    wait_session();
    apb_read(A_STATUS, data);
    apb_read(A_FLOOR, data);
  endtask

  // Noise floor at every leading-one position

  // Floor position after symbol n
  function automatic int floor_position(int n);
    return n < 15 ? n : 15;
  endfunction

  task automatic test_floor_sweep();
    localparam int SYMBOLS = 17;
    int data;
    power_up();
    fork
      begin
        read_id();

        // program a distinct factor per scale index
        for (int i = 0; i < 64; i++)
          apb_write(A_FACTOR + 4 * i, 16 + 3 * i);
        $display("[%s] FACTOR table programmed with a distinct factor per scale index", test_name);

        // turn off variance, floor and impulse averaging
        apb_write(A_AVG, 'h0000_0020);
      end
      wait_init();
    join
    default_scenario();
    ingress_count = 0;
    prone_mask = 0;
    exact_latency = 1;
    ready_mode = READY_HIGH;

    // Each symbol sets the floor that the next one is tested against, so symbols 1 to 16 see a floor
    // whose leading one is at bits 0 to 15 and whose level lg(v) - lg(Fi) + 8 is near 9, far from both
    // clamps. A residual of fixed magnitude 4*sqrt(P + 0.5) gives every bin a variance of about P, and
    // Fi then settles at 1900/2048 of P. P = 1.5 * 2^n keeps Fi inside the octave of bit n.
    for (int first = 0; first < SYMBOLS; first += MAX_SYMBOLS) begin
      int count;
      count = SYMBOLS - first < MAX_SYMBOLS ? SYMBOLS - first : MAX_SYMBOLS;

      // set the residual of each symbol
      for (int s = 0; s < count; s++)
        residual_amplitude[s] = 4.0 * $sqrt(1.5 * (1 << floor_position(first + s)) + 0.5);
      plan_session(count, 1000, 8);
      launch_session();

      // check the floor after each symbol
      for (int s = 0; s < count; s++) begin
        int n;
        int position;
        n = first + s;
        position = floor_position(n);
        while (session_on && reports_seen.size() < n + 1)
          @(negedge clk);
        if (reports_seen.size() < n + 1) begin
          fail($sformatf("session ended with %0d reports for %0d symbols", reports_seen.size(), SYMBOLS));
          break;
        end
        apb_read(A_FLOOR, data);
        $display("[%s] edge %0d: after symbol %0d, floor Fi = %0d, expected leading one at bit %0d", test_name,
                 edge_count, n, data, position);
        if ((data >> position) != 1)
          fail($sformatf("stimulus: floor Fi = %0d after symbol %0d, expected its leading one at bit %0d", data, n,
                         position));
      end
      wait_session();
    end

    // Read the class words of the last symbol here, since no LLR pair reads them.
    $display("[%s] edge %0d: reading class words of the last symbol", test_name, edge_count);
    foreach (SAMPLE_BINS[i])
      mem_read(MEM_CLASS, SAMPLE_BINS[i], data);
  endtask

  // Main

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 13.333;
    void'($urandom(seed));
    model = new(test_name);

    // idle all inputs
    clk = 0;
    apb_pclk = 0;
    rst_n = 1;
    apb_presetn = 1;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    eq_valid = 0;
    eq_data = 0;
    llr_in_valid = 0;
    llr_in_data = 0;
    est_valid = 0;
    est_data = 0;
    llr_out_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;

    // clear bench state
    powered = 0;
    core_state = CORE_RESET;
    edge_count = 0;
    release_edge = 0;
    eq_rise_edge = -1;
    llr_rise_edge = -1;
    core_fall_ns = 0.0;
    core_rise_ns = -1000.0;
    cancel_fires = 0;
    eq_ready_seen = 0;
    llr_in_ready_seen = 0;
    est_kind = EST_NONE;
    fire_eq = 0;
    fire_llr = 0;
    xfer_busy = 0;
    xfer_abort = 0;
    last_prdata = 0;
    xfer_start_ns = 0.0;
    xfer_cycles = 0;
    ready_after = 0;
    pclk_stop = 0;
    pclk_held = 0;
    pclk_stop_ns = -1000.0;
    pclk_start_ns = -1000.0;
    clear_run_state();
    default_scenario();

    // The core reset run also sweeps 14 restarts of initialisation, each followed by a symbol.
    watchdog_us = test_name == "core_reset" ? 1200.0 : 400.0;
    $display("[%s] seed %0d, clk period %0.3f ns, pclk period %0.1f ns", test_name, seed, period_ns, PCLK_NS);
    run_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "spacing":      test_spacing();
      "backpressure": test_backpressure();
      "apb":          test_apb();
      "core_reset":   begin
        test_core_reset();

        // writes around a minimum-length reset, then estimates at the end of initialisation
        test_short_reset_write();
        test_discard_boundary();
      end
      "apb_reset":    begin
        test_apb_reset();

        // writes when apb_pclk starts again after a core reset
        test_restart_write();
      end
      "both_resets":  begin
        test_both_resets();

        // writes just after joint releases
        test_joint_release_write();
      end
      "classes":      test_classes();
      "latency":      test_latency();
      "config":       begin
        test_config();

        // sweep the floor over every leading-one position after a fresh reset
        test_floor_sweep();
      end
      "late_end":     test_late_end();
      "floor_sweep":  test_floor_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(20);
    if (session_on)
      fail("session still running at the end of the test");
    finish_bench();
  end

endmodule
