// Estimate intake, residuals and averages

module nvt_update #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // east edge
  input  logic         est_valid,
  input  logic [39:0]  est_data,
  output logic         est_taken,

  // impulse decisions
  input  logic         decision_valid,
  input  logic         decision_flag,

  // configuration
  input  logic         cfg_freeze,
  input  logic [2:0]   cfg_var_shift,
  input  logic [2:0]   cfg_corr_shift,
  input  logic [7:0]   cfg_gain,
  input  logic [3:0]   cfg_persist_thr,
  input  logic [2:0]   cfg_floor_shift,

  // initialisation and counters
  output logic         init_done,
  output logic         init_active,
  output logic [9:0]   init_addr,
  output logic         discard_inc,
  output logic         late_inc,

  // history: eq writes seen for forwarding, reads on port 1
  input  logic [3:0]   hist_wr_en,
  input  logic [8:0]   hist_wr_addr,
  input  logic [95:0]  hist_wr_data,
  output logic [3:0]   hist_rd_en,
  output logic [8:0]   hist_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hist_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // stats: reads on port 1, write-back on port 0
  output logic [3:0]   stats_rd_en,
  output logic [8:0]   stats_rd_addr,
  input  logic [127:0] stats_rd_data,
  output logic [3:0]   stats_wr_en,
  output logic [8:0]   stats_wr_addr,
  output logic [127:0] stats_wr_data,

  // classifier
  output logic         s5_first,
  output logic [7:0]   s5_gain,
  output logic         s6_valid,
  output logic         s6_first,
  output logic         s6_last,
  output logic [9:0]   s6_pair,
  output logic         s6_apply,
  output logic         s6_late,
  output logic         s6_impulse,
  output logic [31:0]  s6_var,
  output logic [31:0]  s6_var_old,
  output logic [7:0]   s6_persist,
  output logic [23:0]  s6_corr,
  output logic [3:0]   s6_persist_thr,
  output logic [2:0]   symbol_floor_shift,
  input  logic [7:0]   s7_persist
);

  localparam int W    = 12 / TAPS;
  localparam int SPAN = TAPS + 2;

  localparam logic [9:0]   LAST_PAIR = 10'd949;
  localparam logic [W:0]   CORR_MAX  = (W + 1)'((1 << (W - 1)) - 1);

  // Split rI*rI' + rQ*rQ' by the low seven and high six bits of the second
  // factor, so that each multiplier stage holds half of the partial products
  function automatic logic [20:0] product_low(
    input logic [12:0] a_i,
    input logic [6:0]  b_i,
    input logic [12:0] a_q,
    input logic [6:0]  b_q
  );
    return 21'($signed(a_i) * $signed({1'b0, b_i}) + $signed(a_q) * $signed({1'b0, b_q}));
  endfunction

  function automatic logic [18:0] product_high(
    input logic [12:0] a_i,
    input logic [5:0]  b_i,
    input logic [12:0] a_q,
    input logic [5:0]  b_q
  );
    return 19'($signed(a_i) * $signed(b_i) + $signed(a_q) * $signed(b_q));
  endfunction

  function automatic logic [26:0] product_sum(input logic [20:0] low, input logic [18:0] high);
    return (27'($signed(high)) <<< 7) + 27'($signed(low));
  endfunction

  // Capture the estimate pair at E

  logic        est_valid_q;
  logic [39:0] est_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid_q <= 1'b0;
    end else begin
      est_valid_q <= est_valid;
    end
  end

  always_ff @(posedge clk) begin
    est_data_q <= est_data;
  end

  // Zero the stats and class words after reset

  logic [9:0] init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      init_done   <= 1'b0;
      init_count  <= '0;
    end else if (init_active) begin
      init_count <= init_count + 10'd1;
      if (init_count == LAST_PAIR) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end else if (!init_done) begin
      init_active <= 1'b1;
    end
  end

  assign init_addr = init_count;

  // Count pairs and start the port 1 reads

  logic       take;
  logic [9:0] pair_count;
  logic       pair_first;
  logic [3:0] fwd_hit;

  // Open the estimate path after eq_ready
  // nvt_eq_in registers eq_ready high one edge after init_done, so the first
  // equalized pair is captured two edges after it. An estimate captured at the
  // edge that registers eq_ready high, or earlier, is discarded and counted.

  logic [1:0] est_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_open <= '0;
    end else begin
      est_open <= {est_open[0], init_done};
    end
  end

  assign take        = est_valid_q & est_open[1];
  assign est_taken   = take;
  assign discard_inc = est_valid_q & ~est_open[1];
  assign pair_first  = pair_count == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (take) begin
      pair_count <= (pair_count == LAST_PAIR) ? 10'd0 : pair_count + 10'd1;
    end
  end

  assign hist_rd_en    = take ? (pair_count[0] ? 4'b1100 : 4'b0011) : 4'b0000;
  assign hist_rd_addr  = pair_count[9:1];
  assign stats_rd_en   = hist_rd_en;
  assign stats_rd_addr = pair_count[9:1];

  // Forward an eq pair written in the read cycle
  // A write and a read of one word in the same cycle leave the read data
  // undefined, so the written samples are kept and used instead.
  assign fwd_hit = hist_wr_en & hist_rd_en & {4{hist_wr_addr == hist_rd_addr}};

  // Sample the configuration with pair 0
  // Each stage that uses a field loads it when pair 0 reaches that stage, so
  // the pairs of a symbol keep its configuration while the next one enters.

  logic       symbol_freeze;
  logic [2:0] symbol_var_shift;
  logic [2:0] symbol_corr_shift;
  logic [7:0] symbol_gain;
  logic [3:0] symbol_persist_thr;
  logic       config_clk;

  nvt_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (take & pair_first),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    symbol_freeze      <= cfg_freeze;
    symbol_var_shift   <= cfg_var_shift;
    symbol_corr_shift  <= cfg_corr_shift;
    symbol_gain        <= cfg_gain;
    symbol_persist_thr <= cfg_persist_thr;
    symbol_floor_shift <= cfg_floor_shift;
  end

  // Hold the pair while the read is latched at E+1

  logic        s1_valid;
  logic [3:0]  s1_read;
  logic [3:0]  s1_fwd;
  logic [39:0] s1_est;
  logic [9:0]  s1_pair;
  logic        s1_clk;
  wire  [3:0][23:0] fwd_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_read  <= '0;
      s1_fwd   <= '0;
    end else begin
      s1_valid <= take;
      s1_read  <= hist_rd_en;
      s1_fwd   <= fwd_hit;
    end
  end

  nvt_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_est  <= est_data_q;
    s1_pair <= pair_count;
  end

  // Keep forwarded words
  // The next pair on the same macros replaces a word two edges later at the
  // earliest, so the word lasts until the residual stage.
  for (genvar m = 0; m < 4; m++) begin : g_fwd
    logic        word_clk;
    logic [23:0] word;

    nvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (fwd_hit[m]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= hist_wr_data[24*m +: 24];
    end

    assign fwd_word[m] = word;
  end

  // Capture the read data at E+2 beside the macros

  logic        s2_valid;
  logic [3:0]  s2_fwd;
  logic [39:0] s2_est;
  logic [9:0]  s2_pair;
  logic        s2_clk;
  wire  [3:0][23:0] hist_q;
  wire  [3:0][31:0] stats_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fwd   <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_fwd   <= s1_fwd;
    end
  end

  nvt_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_est  <= s1_est;
    s2_pair <= s1_pair;
  end

  for (genvar m = 0; m < 4; m++) begin : g_capture
    logic        hist_clk;
    logic        stats_clk;
    logic [23:0] hist_word;
    logic [31:0] stats_word;

    nvt_clock_gate u_hist_gate (
      .clk         (clk),
      .enable      (s1_read[m]),
      .test_enable (scan_en),
      .gated_clk   (hist_clk)
    );

    nvt_clock_gate u_stats_gate (
      .clk         (clk),
      .enable      (s1_read[m]),
      .test_enable (scan_en),
      .gated_clk   (stats_clk)
    );

    always_ff @(posedge hist_clk) begin
      hist_word <= hist_rd_data[32*m +: 24];
    end

    always_ff @(posedge stats_clk) begin
      stats_word <= stats_rd_data[32*m +: 32];
    end

    assign hist_q[m]  = hist_word;
    assign stats_q[m] = stats_word;
  end

  // Form the residuals at E+3

  logic [3:0][23:0]      hist_sel;
  logic [1:0][23:0]      hist_bin;
  logic [1:0][31:0]      stats_bin;
  logic [1:0][1:0][12:0] residual;

  for (genvar m = 0; m < 4; m++) begin : g_hist_sel
    assign hist_sel[m] = s2_fwd[m] ? fwd_word[m] : hist_q[m];
  end

  for (genvar t = 0; t < 2; t++) begin : g_residual
    assign hist_bin[t]  = s2_pair[0] ? hist_sel[2 + t] : hist_sel[t];
    assign stats_bin[t] = s2_pair[0] ? stats_q[2 + t] : stats_q[t];
    for (genvar q = 0; q < 2; q++) begin : g_part
      assign residual[t][q] = {hist_bin[t][12*q + 11], hist_bin[t][12*q +: 12]}
                            - {s2_est[20*t + 10*q + 9], s2_est[20*t + 10*q +: 10], 2'b00};
    end
  end

  logic                  s3_valid;
  logic [9:0]            s3_pair;
  logic [1:0][1:0][12:0] s3_res;
  logic [1:0][31:0]      s3_old;
  logic                  s3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  nvt_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_pair <= s2_pair;
    s3_res  <= residual;
    s3_old  <= stats_bin;
  end

  // Multiply the first halves at E+4
  // The window holds the odd bin of the pair, the even bin, then the bins of
  // earlier pairs of the symbol, so bin b-k lies k places after bin b.
  // Product 0 of a bin is its power and product k its correlation with b-k.

  logic [SPAN-1:0][1:0][12:0] res_window;
  logic [TAPS-1:0][1:0][12:0] res_history;
  logic [1:0][TAPS:0][20:0]   low;
  logic [1:0][TAPS:0][18:0]   high;

  assign res_window[0]          = s3_res[1];
  assign res_window[1]          = s3_res[0];
  assign res_window[SPAN-1:2]   = res_history;

  for (genvar t = 0; t < 2; t++) begin : g_products
    localparam int OWN = 1 - t;

    for (genvar k = 0; k <= TAPS; k++) begin : g_tap
      assign low[t][k]  = product_low(res_window[OWN][0], res_window[OWN + k][0][6:0],
                                      res_window[OWN][1], res_window[OWN + k][1][6:0]);
      assign high[t][k] = product_high(res_window[OWN][0], res_window[OWN + k][0][12:7],
                                       res_window[OWN][1], res_window[OWN + k][1][12:7]);
    end
  end

  logic                     s4_valid;
  logic [9:0]               s4_pair;
  logic [1:0][TAPS:0][20:0] s4_low;
  logic [1:0][TAPS:0][18:0] s4_high;
  logic [1:0][31:0]         s4_old;
  logic                     s4_clk;
  logic [2:0]               stage4_corr_shift;
  logic [2:0]               stage4_var_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  nvt_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_pair     <= s3_pair;
    s4_low      <= low;
    s4_high     <= high;
    s4_old      <= s3_old;
    res_history <= res_window[TAPS-1:0];
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_pair == 10'd0) begin
      stage4_corr_shift <= symbol_corr_shift;
      stage4_var_shift  <= symbol_var_shift;
    end
  end

  // Add the halves at E+5 and prepare the averages
  // v + ((P - v) >>> s) is (v*(2^s - 1) + P) >> s, so the old variance is
  // scaled here. The new correlation is formed for each of the three values
  // of X, and stage 6 only selects one.

  logic [1:0][24:0]                  power;
  logic [1:0][TAPS-1:0][25:0]        corr;
  logic [1:0][22:0]                  var_keep;
  logic [1:0][TAPS-1:0][2:0][W-1:0]  corr_next;
  logic [1:0][TAPS-1:0][2:0][W:0]    corr_step;
  logic [2:0][W:0]                   corr_target;

  assign corr_target[0] = CORR_MAX;
  assign corr_target[1] = '0;
  assign corr_target[2] = -CORR_MAX;

  for (genvar t = 0; t < 2; t++) begin : g_sums
    assign power[t]    = 25'(product_sum(s4_low[t][0], s4_high[t][0]));
    assign var_keep[t] = (23'(s4_old[t][15:0]) << stage4_var_shift) - 23'(s4_old[t][15:0]);

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign corr[t][k] = 26'(product_sum(s4_low[t][k + 1], s4_high[t][k + 1]));

      for (genvar x = 0; x < 3; x++) begin : g_target
        assign corr_step[t][k][x] = (W + 1)'($signed(corr_target[x] - {s4_old[t][20 + W*k + W - 1], s4_old[t][20 + W*k +: W]})
                                             >>> stage4_corr_shift);
        assign corr_next[t][k][x] = s4_old[t][20 + W*k +: W] + corr_step[t][k][x][W-1:0];
      end
    end
  end

  logic                             s5_valid;
  logic [9:0]                       s5_pair;
  logic [1:0][24:0]                 s5_power;
  logic [1:0][TAPS-1:0][25:0]       s5_corr;
  logic [1:0][22:0]                 s5_keep;
  logic [1:0][TAPS-1:0][2:0][W-1:0] s5_next;
  logic [1:0][31:0]                 s5_old;
  logic                             s5_clk;
  logic [2:0]                       stage5_var_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  nvt_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_pair  <= s4_pair;
    s5_power <= power;
    s5_corr  <= corr;
    s5_keep  <= var_keep;
    s5_next  <= corr_next;
    s5_old   <= s4_old;
  end

  always_ff @(posedge clk) begin
    if (s4_valid && s4_pair == 10'd0) begin
      stage5_var_shift <= symbol_var_shift;
      s5_gain          <= symbol_gain;
    end
  end

  assign s5_first = s5_valid & (s5_pair == 10'd0);

  // Register the new averages at E+6
  // x_k is +1 when c >= 0 and 4c - p(b) - p(b-k) >= 0, and -1 when c < 0 and
  // 4c + p(b) + p(b-k) <= 0, so |c| is never formed. A zero c counts as
  // positive.

  logic [SPAN-1:0][24:0]        power_window;
  logic [TAPS-1:0][24:0]        power_history;
  logic [1:0][15:0]             power_level;
  logic [1:0][23:0]             var_total;
  logic [1:0][15:0]             var_new;
  logic [1:0][TAPS-1:0][W-1:0]  corr_pos;
  logic [1:0][TAPS-1:0][W-1:0]  corr_neg;
  logic [1:0][TAPS-1:0][W-1:0]  corr_sel;
  logic [1:0][TAPS-1:0][W-1:0]  corr_new;
  logic [1:0][TAPS-1:0][28:0]   excess_pos;
  logic [1:0][TAPS-1:0][28:0]   excess_neg;
  logic [1:0][TAPS-1:0]         has_neighbor;

  assign power_window[0]        = s5_power[1];
  assign power_window[1]        = s5_power[0];
  assign power_window[SPAN-1:2] = power_history;

  for (genvar t = 0; t < 2; t++) begin : g_average
    localparam int OWN = 1 - t;

    assign power_level[t] = (s5_power[t][24:20] != 5'd0) ? 16'hFFFF : s5_power[t][19:4];
    assign var_total[t]   = {1'b0, s5_keep[t]} + {8'd0, power_level[t]};
    assign var_new[t]     = 16'(var_total[t] >> stage5_var_shift);

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign excess_pos[t][k]   = {s5_corr[t][k][25], s5_corr[t][k], 2'b00}
                                - {4'd0, power_window[OWN]}
                                - {4'd0, power_window[OWN + k + 1]};
      assign excess_neg[t][k]   = {s5_corr[t][k][25], s5_corr[t][k], 2'b00}
                                + {4'd0, power_window[OWN]}
                                + {4'd0, power_window[OWN + k + 1]}
                                - 29'd1;
      assign has_neighbor[t][k] = {s5_pair, 1'(t)} > 11'(k);

      assign corr_pos[t][k] = excess_pos[t][k][28] ? s5_next[t][k][1] : s5_next[t][k][0];
      assign corr_neg[t][k] = excess_neg[t][k][28] ? s5_next[t][k][2] : s5_next[t][k][1];
      assign corr_sel[t][k] = s5_corr[t][k][25] ? corr_neg[t][k] : corr_pos[t][k];
      assign corr_new[t][k] = has_neighbor[t][k] ? corr_sel[t][k] : s5_old[t][20 + W*k +: W];
    end
  end

  logic                        s6_valid_q;
  logic [1:0][15:0]            s6_var_new;
  logic [1:0][TAPS-1:0][W-1:0] s6_corr_new;
  logic [1:0][31:0]            s6_old;
  logic                        s6_clk;
  logic                        stage6_freeze;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid_q <= 1'b0;
    end else begin
      s6_valid_q <= s5_valid;
    end
  end

  nvt_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_pair       <= s5_pair;
    s6_var_new    <= var_new;
    s6_corr_new   <= corr_new;
    s6_old        <= s5_old;
    power_history <= power_window[TAPS-1:0];
  end

  always_ff @(posedge clk) begin
    if (s5_first) begin
      stage6_freeze  <= symbol_freeze;
      s6_persist_thr <= symbol_persist_thr;
    end
  end

  // Look up the impulse decision in cycle E+6
  // Decisions come in symbol order, so the queue holds the decision of the
  // symbol at this stage and of the next one, tagged by the count of decided
  // symbols against the count of symbols whose last pair has left this stage.
  // A decision registered at E+6 itself is taken from the port.

  logic [1:0] decided;
  logic [1:0] symbol;
  logic [1:0] queue_flag;
  logic [1:0] lag;
  logic [1:0] slot;
  logic       known;
  logic       pop;

  assign lag        = decided - symbol;
  assign known      = (lag != 2'd0) | decision_valid;
  assign s6_impulse = (lag != 2'd0) ? queue_flag[0] : decision_flag;
  assign pop        = s6_valid & s6_last;
  assign slot       = lag - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided    <= '0;
      symbol     <= '0;
      queue_flag <= '0;
    end else begin
      if (decision_valid) begin
        decided <= decided + 2'd1;
      end
      if (pop) begin
        symbol        <= symbol + 2'd1;
        queue_flag[0] <= queue_flag[1];
      end
      // drop a decision for a symbol that has already left
      if (decision_valid && slot == 2'd0) begin
        queue_flag[0] <= decision_flag;
      end
      if (decision_valid && slot == 2'd1) begin
        queue_flag[1] <= decision_flag;
      end
    end
  end

  assign s6_valid   = s6_valid_q;
  assign s6_first   = s6_valid_q & (s6_pair == 10'd0);
  assign s6_last    = s6_valid_q & (s6_pair == LAST_PAIR);
  assign s6_late    = s6_valid_q & ~known;
  assign s6_apply   = s6_valid_q & known & ~s6_impulse & ~stage6_freeze;
  assign late_inc   = s6_late;

  for (genvar t = 0; t < 2; t++) begin : g_s6_out
    assign s6_var[16*t +: 16]     = s6_var_new[t];
    assign s6_var_old[16*t +: 16] = s6_old[t][15:0];
    assign s6_persist[4*t +: 4]   = s6_old[t][19:16];
    assign s6_corr[12*t +: 12]    = s6_corr_new[t];
  end

  // Register the word to write back at E+7
  // A pair that is not applied writes its old word back, which also replaces
  // an APB write made between its read and its write-back.

  logic             s7_valid;
  logic [9:0]       s7_pair;
  logic [1:0][15:0] s7_var;
  logic [1:0][11:0] s7_corr;
  logic [1:0][15:0] var_kept;
  logic [1:0][11:0] corr_kept;
  logic             s7_clk;

  for (genvar t = 0; t < 2; t++) begin : g_kept
    assign var_kept[t]  = s6_apply ? s6_var_new[t] : s6_old[t][15:0];
    assign corr_kept[t] = s6_apply ? s6_corr_new[t] : s6_old[t][31:20];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid_q;
    end
  end

  nvt_clock_gate u_s7_gate (
    .clk         (clk),
    .enable      (s6_valid_q),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_pair <= s6_pair;
    s7_var  <= var_kept;
    s7_corr <= corr_kept;
  end

  // Write the stats back at E+8, or zeros during initialisation

  logic [1:0][31:0] write_word;

  for (genvar t = 0; t < 2; t++) begin : g_write
    assign write_word[t] = init_active ? 32'd0 : {s7_corr[t], s7_persist[4*t +: 4], s7_var[t]};
  end

  assign stats_wr_en   = init_active ? (init_count[0] ? 4'b1100 : 4'b0011)
                                     : (s7_valid ? (s7_pair[0] ? 4'b1100 : 4'b0011) : 4'b0000);
  assign stats_wr_addr = init_active ? init_count[9:1] : s7_pair[9:1];
  assign stats_wr_data = {write_word, write_word};

endmodule
