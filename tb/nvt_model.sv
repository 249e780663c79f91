// Bassoon-NVT reference model

package nvt_model_pkg;

  localparam int BINS  = 1900;
  localparam int PAIRS = 950;

  // register map
  localparam int A_ID        = 'h000;
  localparam int A_CTRL      = 'h004;
  localparam int A_STATUS    = 'h008;
  localparam int A_AVG       = 'h00C;
  localparam int A_CFAR      = 'h010;
  localparam int A_FLOOR     = 'h014;
  localparam int A_IMP_AVG   = 'h018;
  localparam int A_DISCARDED = 'h01C;
  localparam int A_LATE      = 'h020;
  localparam int A_MEM_ADDR  = 'h040;
  localparam int A_MEM_DATA  = 'h044;
  localparam int A_FACTOR    = 'h100;

  localparam int ID_PREFIX  = 'h4E5601;
  localparam int AVG_RESET  = 'h0000_3223;
  localparam int CFAR_RESET = 'h0020_0430;

  localparam int MEM_HISTORY = 0;
  localparam int MEM_STATS   = 1;
  localparam int MEM_CLASS   = 2;

  // overlap of a core reset and an APB transfer
  typedef enum int {
    OVERLAP_NONE,
    OVERLAP_LATE,
    OVERLAP_MUST_ERR,
    OVERLAP_RELEASED
  } overlap_t;

  typedef struct {
    bit freeze;
    int var_shift;
    int corr_shift;
    int floor_shift;
    int gain;
    int persist_thr;
  } symbol_config_t;

  typedef struct {
    longint sum_v;
    int     ingress;
    bit     late;
  } symbol_tally_t;

  typedef struct {
    int     cycle;
    int     symbol;
    longint sum;
  } decision_t;

  typedef struct {
    int        cycle;
    int        pair;
    int        symbol;
    bit [39:0] data;
    int        old_word   [2];
    int        variance   [2];
    int        persist    [2];
    int        corr       [2][3];
    bit        hold;
    bit        late;
    int        write_word [2];
    int        class_word [2];
    bit        race       [2];
    int        race_value [2];
  } update_t;

  typedef struct {
    int         cycle;
    int         pair;
    bit [143:0] data;
  } llr_capture_t;

  typedef struct {
    int         cycle;
    int         pair;
    bit [143:0] data;
    int         nindex [2];
    int         index  [2][4];
    int         nfactor [2];
    int         factor  [2][8];
  } llr_expect_t;

  typedef struct {
    int        cycle;
    int        symbol;
    bit [15:0] data;
  } report_t;

  function automatic int sext(int value, int bits);
    int mask;
    int sign;
    mask = (bits >= 32) ? -1 : ((1 << bits) - 1);
    sign = 1 << (bits - 1);
    return ((value & mask) ^ sign) - sign;
  endfunction

  function automatic int lead_one(longint x);
    int pos;
    pos = 0;
    for (int i = 0; i < 48; i++)
      if (x[i])
        pos = i;
    return pos;
  endfunction

  function automatic int scale_llr(int x, int f);
    int y;
    y = (x * f + 32) >>> 6;
    if (y < -32)
      y = -32;
    if (y > 31)
      y = 31;
    return y;
  endfunction

  function automatic bit [143:0] scale_bin(bit [143:0] data, int bin, int f);
    bit [143:0] result;
    result = data;
    for (int k = 0; k < 12; k++) begin
      int x;
      int lsb;
      lsb = 72 * bin + 6 * k;
      x = sext(int'(data[lsb +: 6]), 6);
      result[lsb +: 6] = 6'(scale_llr(x, f));
    end
    return result;
  endfunction

  class nvt_model;

    string tag;
    int    taps;
    int    width;
    int    errors;
    int    free_outcomes;
    int    pairs_checked;
    int    reports_checked;
    int    apb_checked;
    int    max_latency;

    // core time and state
    int cycle;
    bit init_done;
    int ready_edge;

    // registers
    bit freeze;
    int var_shift;
    int corr_shift;
    int floor_shift;
    int imp_shift;
    int gain;
    int persist_thr;
    int imp_thr;
    int factor      [64];
    bit factor_unc  [64];
    int factor_alt  [64];
    bit factor_pend [64];
    int factor_new  [64];
    int mem_bin;
    int mem_sel;
    int disc_lo;
    int disc_hi;
    int disc_incr;
    int late_lo;
    int late_hi;
    int late_incr;
    bit cfg_pending;
    bit abandoned_unresolved;

    // classifier and detector state
    bit     floor_primed;
    int     floor_f;
    bit     imp_primed;
    longint imp_a;
    bit     last_impulse;

    // memories
    int hist      [BINS];
    bit hist_ok   [BINS];
    int hist_edge [BINS];
    int stats     [BINS];
    bit stats_unc [BINS];
    int stats_alt [BINS][2];
    int class_mem [BINS];
    bit class_unc [BINS];
    int class_alt [BINS];
    int class_prev [BINS];
    int class_edge [BINS];
    int read_edge  [BINS];
    int write_edge [BINS];
    bit last_hold  [BINS];

    // equalized stream and impulse detector
    int        eq_symbol;
    longint    eq_sum;
    int        pair_symbol [PAIRS];
    bit        est_pending [PAIRS];
    decision_t decisions [$];
    bit        dec_valid [4];
    bit        dec_flag  [4];
    int        dec_edge  [4];
    int        dec_symbol [4];

    // update path
    int             est_pair;
    int             est_symbol;
    symbol_config_t cfg   [4];
    symbol_tally_t  tally [4];
    int             res_i [BINS];
    int             res_q [BINS];
    int             res_p [BINS];
    update_t        updates [$];
    report_t        reports [$];
    bit [15:0]      last_report;
    bit             have_report;

    // scaling path
    int           llr_pair;
    llr_capture_t llr_wait [$];
    llr_expect_t  expects  [$];
    bit           out_valid;
    bit           out_taken;
    bit [143:0]   out_data;
    int           class_hits_new [9];
    int           class_hits_old [9];

    // APB transfer under check
    bit  apb_busy;
    bit  apb_write;
    int  apb_addr;
    int  apb_wdata;
    int  apb_start;
    int  apb_bin;
    int  apb_mem;
    bit  apb_err;
    int  apb_values [$];
    bit  apb_any;
    bit  apb_counter;
    int  apb_lo;
    int  apb_hi;
    bit  class_pend;
    int  class_pend_bin;
    int  class_pend_value;

    function new(string name);
      tag = name;
      taps = 2;
      width = 6;
      errors = 0;
      free_outcomes = 0;
      pairs_checked = 0;
      reports_checked = 0;
      apb_checked = 0;
      max_latency = 0;
      cycle = 0;
      ready_edge = 0;
      apb_busy = 0;
      for (int i = 0; i < 9; i++) begin
        class_hits_new[i] = 0;
        class_hits_old[i] = 0;
      end
      for (int b = 0; b < BINS; b++) begin
        hist[b] = 0;
        hist_ok[b] = 0;
        hist_edge[b] = -100;
      end
      core_reset(0);
    endfunction

    function void fail(string msg);
      errors++;
      $display("ERROR [%s] edge %0d: %s", tag, cycle, msg);
    endfunction

    function void note(string msg);
      free_outcomes++;
      if (free_outcomes <= 20)
        $display("[%s] edge %0d: order free, %s", tag, cycle, msg);
    endfunction

    function void set_taps(int value);
      if (value < 1 || value > 3) begin
        fail($sformatf("ID reports TAPS = %0d, outside 1 to 3", value));
        value = 2;
      end
      taps = value;
      width = 12 / value;
    endfunction

    // Reset and initialisation

    function void core_reset(int at_edge);
      init_done = 0;
      freeze = 0;
      var_shift = 3;
      corr_shift = 2;
      floor_shift = 2;
      imp_shift = 3;
      gain = 'h30;
      persist_thr = 4;
      imp_thr = 'h20;
      for (int i = 0; i < 64; i++) begin
        factor[i] = 64;
        factor_unc[i] = 0;
        factor_alt[i] = 64;
        factor_pend[i] = 0;
        factor_new[i] = 64;
      end
      mem_bin = 0;
      mem_sel = 0;
      disc_lo = 0;
      disc_hi = 0;
      disc_incr = 0;
      late_lo = 0;
      late_hi = 0;
      late_incr = 0;
      cfg_pending = 0;
      abandoned_unresolved = 0;
      class_pend = 0;
      floor_primed = 0;
      floor_f = 0;
      imp_primed = 0;
      imp_a = 0;
      last_impulse = 0;

      // Drop history words written just before the reset, because a write in progress may be lost.
      for (int b = 0; b < BINS; b++) begin
        if (hist_edge[b] >= at_edge - 3)
          hist_ok[b] = 0;
        stats[b] = 0;
        stats_unc[b] = 0;
        class_mem[b] = 0;
        class_unc[b] = 0;
        class_prev[b] = 0;
        class_edge[b] = -100;
        read_edge[b] = -100;
        write_edge[b] = -100;
        last_hold[b] = 0;
      end

      eq_symbol = 0;
      eq_sum = 0;
      for (int j = 0; j < PAIRS; j++) begin
        pair_symbol[j] = -1;
        est_pending[j] = 0;
      end
      decisions.delete();
      for (int i = 0; i < 4; i++) begin
        dec_valid[i] = 0;
        dec_flag[i] = 0;
        dec_edge[i] = 0;
        dec_symbol[i] = -1;
      end
      est_pair = 0;
      est_symbol = 0;
      updates.delete();
      reports.delete();
      have_report = 0;
      llr_pair = 0;
      llr_wait.delete();
      expects.delete();
      out_valid = 0;
      out_taken = 0;
    endfunction

    function void init_end(int k);
      init_done = 1;
      ready_edge = k;
    endfunction

    // Estimates captured at the edge that registers eq_ready high, or earlier, are discarded.
    function bit estimate_open(int k);
      return init_done && k > ready_edge;
    endfunction

    function void drop_history_pair(int pair);
      hist_ok[2 * pair] = 0;
      hist_ok[2 * pair + 1] = 0;
    endfunction

    function void note_discard(int k, bit certain);
      if (estimate_open(k)) begin
        fail($sformatf("stimulus: estimate at edge %0d counted as discarded after eq_ready rose at edge %0d", k,
                       ready_edge));
        return;
      end
      if (certain && disc_lo < 65535)
        disc_lo++;
      if (disc_hi < 65535)
        disc_hi++;
      disc_incr++;
    endfunction

    // Core cycle

    function void step(int k,
                       bit eq_fire,  bit [58:0]  eq_data,
                       bit est_fire, bit [39:0]  est_data,
                       bit llr_fire, bit [143:0] llr_data,
                       bit llr_advance);
      cycle = k;
      if (abandoned_unresolved) begin
        fail("stimulus: an abandoned register write was left unresolved");
        abandoned_unresolved = 0;
      end

      // Read history and stats before this cycle's equalized write, which the read must not see.
      foreach (updates[i])
        if (updates[i].cycle + 1 == k)
          update_read(i);

      // capture pairs and decide impulses
      if (eq_fire)
        eq_capture(k, eq_data);
      while (decisions.size() > 0 && decisions[0].cycle <= k)
        impulse_decision(decisions.pop_front());
      if (est_fire && !estimate_open(k))
        fail($sformatf("stimulus: estimate taken as a pair at edge %0d, not after eq_ready rose", k));
      if (est_fire)
        est_capture(k, est_data);

      // decide and write back updates
      foreach (updates[i])
        if (updates[i].cycle + 7 == k)
          update_decide(i);
      while (updates.size() > 0 && updates[0].cycle + 8 <= k)
        update_commit(updates.pop_front());

      // Read class words after this cycle's class writes. A captured pair reads
      // when it leaves the capture stage, at the first edge after its capture
      // with llr_in_ready high in the cycle before.
      while (llr_wait.size() > 0 && llr_wait[0].cycle < k && llr_advance)
        llr_read(llr_wait.pop_front());
      if (llr_fire) begin
        llr_capture_t c;
        c.cycle = k;
        c.pair = llr_pair;
        c.data = llr_data;
        llr_wait.push_back(c);
        llr_pair = (llr_pair + 1) % PAIRS;
      end

      if (apb_busy && !apb_write)
        apb_sample();
    endfunction

    function bit idle();
      return updates.size() == 0 && reports.size() == 0 && llr_wait.size() == 0 &&
             expects.size() == 0 && decisions.size() == 0;
    endfunction

    // Equalized stream and impulse detector

    function void eq_capture(int k, bit [58:0] d);
      int b;
      int j;
      b = int'(d[58:48]);
      j = b / 2;
      if (b[0] || b > 1898) begin
        fail($sformatf("stimulus: equalized index %0d", b));
        return;
      end
      if (est_pending[j])
        fail($sformatf("equalized pair %0d accepted before the estimate of the pair it overwrites was captured", j));
      hist[b] = int'(d[23:0]);
      hist[b + 1] = int'(d[47:24]);
      hist_ok[b] = 1;
      hist_ok[b + 1] = 1;
      hist_edge[b] = k;
      hist_edge[b + 1] = k;
      pair_symbol[j] = eq_symbol;
      est_pending[j] = 1;
      if (b == 0)
        eq_sum = 0;
      for (int i = 0; i < 4; i++) begin
        longint x;
        x = longint'(sext(int'(d[12 * i +: 12]), 12));
        eq_sum += x * x;
      end
      if (b == 1898) begin
        decision_t dec;
        dec.cycle = k + 4;
        dec.symbol = eq_symbol;
        dec.sum = eq_sum;
        decisions.push_back(dec);
        eq_symbol++;
        eq_sum = 0;
      end
    endfunction

    function void impulse_decision(decision_t dec);
      longint s;
      longint ai;
      bit     flag;
      int     slot;
      if (cfg_pending)
        fail("stimulus: CFAR or AVG write in progress at an impulse decision");
      s = dec.sum >> 11;
      ai = imp_a >> 8;
      flag = 0;
      if (!imp_primed) begin
        imp_a = s << 8;
        imp_primed = 1;
      end else begin
        flag = (16 * s) > (ai * imp_thr);
        if (!flag)
          imp_a = imp_a + (((s << 8) - imp_a) >>> imp_shift);
      end
      last_impulse = flag;
      slot = dec.symbol % 4;
      dec_valid[slot] = 1;
      dec_flag[slot] = flag;
      dec_edge[slot] = dec.cycle;
      dec_symbol[slot] = dec.symbol;
      $display("[%s] edge %0d: impulse decision of symbol %0d: S = %0d, Ai = %0d, %s", tag, dec.cycle,
               dec.symbol, s, ai, flag ? string'("flagged") : string'("clear"));
    endfunction

    function bit decision_ready(int symbol, int by_edge);
      int slot;
      slot = symbol % 4;
      return dec_valid[slot] && dec_symbol[slot] == symbol && dec_edge[slot] <= by_edge;
    endfunction

    // Update path

    function void est_capture(int k, bit [39:0] d);
      update_t u;
      int j;
      int n;
      j = est_pair;
      n = est_symbol;
      if (pair_symbol[j] != n || !est_pending[j])
        fail($sformatf("stimulus: estimate pair %0d of symbol %0d ahead of its equalized pair", j, n));
      est_pending[j] = 0;
      if (j == 0) begin
        if (cfg_pending)
          fail("stimulus: CTRL, AVG or CFAR write in progress at pair 0");
        cfg[n % 4].freeze = freeze;
        cfg[n % 4].var_shift = var_shift;
        cfg[n % 4].corr_shift = corr_shift;
        cfg[n % 4].floor_shift = floor_shift;
        cfg[n % 4].gain = gain;
        cfg[n % 4].persist_thr = persist_thr;
        tally[n % 4].sum_v = 0;
        tally[n % 4].ingress = 0;
        tally[n % 4].late = 0;
      end
      u.cycle = k;
      u.pair = j;
      u.symbol = n;
      u.data = d;
      u.hold = 0;
      u.late = 0;
      for (int i = 0; i < 2; i++) begin
        u.race[i] = 0;
        u.race_value[i] = 0;
        u.old_word[i] = 0;
        u.variance[i] = 0;
        u.persist[i] = 0;
        u.write_word[i] = 0;
        u.class_word[i] = 0;
        for (int t = 0; t < 3; t++)
          u.corr[i][t] = 0;
      end
      updates.push_back(u);
      est_pair++;
      if (est_pair == PAIRS) begin
        est_pair = 0;
        est_symbol++;
      end
    endfunction

    function void update_read(int index);
      symbol_config_t c;
      update_t u;
      u = updates[index];
      c = cfg[u.symbol % 4];
      for (int i = 0; i < 2; i++) begin
        int b;
        int h_i;
        int h_q;
        int e_i;
        int e_q;
        int r_i;
        int r_q;
        int p;
        int big_p;
        int w;
        int v;
        b = 2 * u.pair + i;
        if (!hist_ok[b])
          fail($sformatf("stimulus: history of bin %0d unknown when its estimate is read", b));
        if (stats_unc[b])
          fail($sformatf("stimulus: stats word of bin %0d unresolved when its estimate is read", b));
        h_i = sext(hist[b], 12);
        h_q = sext(hist[b] >> 12, 12);
        e_i = sext(int'(u.data[20 * i +: 10]), 10);
        e_q = sext(int'(u.data[20 * i + 10 +: 10]), 10);
        r_i = h_i - 4 * e_i;
        r_q = h_q - 4 * e_q;
        p = r_i * r_i + r_q * r_q;
        big_p = p >> 4;
        if (big_p > 65535)
          big_p = 65535;
        w = stats[b];
        v = w & 'hFFFF;
        u.old_word[i] = w;
        u.variance[i] = v + ((big_p - v) >>> c.var_shift);
        u.persist[i] = (w >> 16) & 'hF;
        for (int t = 1; t <= taps; t++) begin
          int a;
          int a_new;
          a = sext(w >> (20 + width * (t - 1)), width);
          a_new = a;
          if (b >= t) begin
            int corr;
            int x;
            int big_x;
            corr = r_i * res_i[b - t] + r_q * res_q[b - t];
            x = 0;
            if (4 * (corr < 0 ? -corr : corr) >= p + res_p[b - t])
              x = (corr < 0) ? -1 : 1;
            big_x = x * ((1 << (width - 1)) - 1);
            a_new = a + ((big_x - a) >>> c.corr_shift);
          end
          u.corr[i][t - 1] = a_new;
        end
        res_i[b] = r_i;
        res_q[b] = r_q;
        res_p[b] = p;
        read_edge[b] = u.cycle + 1;
        write_edge[b] = u.cycle + 8;
      end
      updates[index] = u;
    endfunction

    function void update_decide(int index);
      symbol_config_t c;
      int n;
      int slot;
      int fi;
      update_t u;
      u = updates[index];
      n = u.symbol;
      slot = n % 4;
      c = cfg[slot];
      u.late = !decision_ready(n, u.cycle + 6);
      u.hold = u.late || c.freeze || dec_flag[slot];
      if (u.late) begin
        if (late_lo < 65535)
          late_lo++;
        if (late_hi < 65535)
          late_hi++;
        late_incr++;
        tally[slot].late = 1;
      end
      fi = floor_f >> 8;
      for (int i = 0; i < 2; i++) begin
        int b;
        b = 2 * u.pair + i;
        last_hold[b] = u.hold;
        if (u.race[i] && !u.hold)
          fail($sformatf("stimulus: APB write raced the update of bin %0d", b));
        if (u.hold) begin
          u.write_word[i] = u.old_word[i];
        end else begin
          int  v;
          int  s;
          bit  exceed;
          bit  correlated;
          int  cls;
          int  level;
          int  word;
          v = u.variance[i];
          s = u.persist[i];
          exceed = floor_primed && (longint'(16) * v > longint'(fi) * c.gain);
          s = exceed ? (s < 15 ? s + 1 : 15) : (s > 0 ? s - 1 : 0);
          correlated = 0;
          word = v | (s << 16);
          for (int t = 1; t <= taps; t++) begin
            int a;
            a = u.corr[i][t - 1];
            if ((a < 0 ? -a : a) >= (1 << (width - 2)))
              correlated = 1;
            word |= (a & ((1 << width) - 1)) << (20 + width * (t - 1));
          end
          cls = (s >= c.persist_thr && correlated) ? 1 : (exceed ? 2 : 0);
          level = lead_one(longint'(v)) - lead_one(longint'(fi)) + 8;
          if (level < 0)
            level = 0;
          if (level > 15)
            level = 15;
          u.write_word[i] = word;
          u.class_word[i] = (cls << 6) | (cls << 4) | level;
        end
      end
      updates[index] = u;
    endfunction

    function void update_commit(update_t u);
      int slot;
      slot = u.symbol % 4;
      for (int i = 0; i < 2; i++) begin
        int b;
        b = 2 * u.pair + i;
        if (u.race[i] && (u.race_value[i] != u.write_word[i] || u.old_word[i] != u.write_word[i])) begin
          stats[b] = u.write_word[i];
          stats_unc[b] = 1;
          stats_alt[b][0] = u.race_value[i];
          stats_alt[b][1] = u.old_word[i];
        end else begin
          stats[b] = u.write_word[i];
        end
        tally[slot].sum_v += u.write_word[i] & 'hFFFF;
        if (!u.hold) begin
          class_prev[b] = class_mem[b];
          class_mem[b] = u.class_word[i];
          class_unc[b] = 0;
          class_edge[b] = u.cycle + 8;
          if ((u.class_word[i] >> 6) == 1)
            tally[slot].ingress++;
        end
      end
      if (u.pair == PAIRS - 1) begin
        report_t r;
        bit flagged;
        if (!decision_ready(u.symbol, u.cycle + 8))
          fail($sformatf("stimulus: symbol %0d ended its update pass without an impulse decision", u.symbol));
        flagged = dec_flag[slot] || cfg[slot].freeze;
        if (!flagged) begin
          int m;
          m = int'(tally[slot].sum_v >> 11);
          if (!floor_primed) begin
            floor_f = m << 8;
            floor_primed = 1;
          end else begin
            floor_f = floor_f + (((m << 8) - floor_f) >>> cfg[slot].floor_shift);
          end
        end
        r.cycle = u.cycle + 9;
        r.symbol = u.symbol;
        r.data = {dec_flag[slot], tally[slot].late, 3'b000, 11'(tally[slot].ingress)};
        reports.push_back(r);
      end
    endfunction

    // Symbol report

    function void report_observe(int k, bit valid, bit [15:0] data);
      if (reports.size() > 0 && reports[0].cycle < k) begin
        fail($sformatf("report of symbol %0d missing at edge %0d", reports[0].symbol, reports[0].cycle));
        void'(reports.pop_front());
      end
      if (reports.size() > 0 && reports[0].cycle == k) begin
        report_t r;
        r = reports.pop_front();
        if (!valid)
          fail($sformatf("rpt_valid low at edge %0d, E+9 of the last pair of symbol %0d", k, r.symbol));
        else if (data !== r.data)
          fail($sformatf("rpt_data of symbol %0d is %04h, expected %04h", r.symbol, data, r.data));
        else begin
          reports_checked++;
          $display("[%s] edge %0d: report of symbol %0d %04h (impulse %0d, late %0d, ingress %0d)",
                   tag, k, r.symbol, data, data[15], data[14], data[10:0]);
        end
        last_report = data;
        have_report = 1;
      end else begin
        if (valid)
          fail($sformatf("unexpected rpt_valid, rpt_data %04h", data));
        else if (have_report && data !== last_report)
          fail($sformatf("rpt_data changed to %04h between reports", data));
      end
    endfunction

    // Scaling path

    function llr_expect_t with_factor(llr_expect_t e, int i, int f);
      for (int n = 0; n < e.nfactor[i]; n++)
        if (e.factor[i][n] == f)
          return e;
      if (e.nfactor[i] < 8) begin
        e.factor[i][e.nfactor[i]] = f;
        e.nfactor[i]++;
      end
      return e;
    endfunction

    function llr_expect_t with_index(llr_expect_t e, int i, int index);
      for (int n = 0; n < e.nindex[i]; n++)
        if (e.index[i][n] == index)
          return e;
      if (e.nindex[i] < 4) begin
        e.index[i][e.nindex[i]] = index;
        e.nindex[i]++;
      end
      return e;
    endfunction

    function void llr_read(llr_capture_t c);
      llr_expect_t e;
      e.cycle = c.cycle;
      e.pair = c.pair;
      e.data = c.data;
      for (int i = 0; i < 2; i++) begin
        int b;
        b = 2 * c.pair + i;
        e.nindex[i] = 0;
        e.nfactor[i] = 0;
        e = with_index(e, i, class_mem[b] & 63);
        if (class_unc[b])
          e = with_index(e, i, class_alt[b] & 63);
        if (class_pend && class_pend_bin == b)
          e = with_index(e, i, class_pend_value & 63);
        for (int n = 0; n < e.nindex[i]; n++) begin
          int x;
          x = e.index[i][n];
          e = with_factor(e, i, factor[x]);
          if (factor_unc[x])
            e = with_factor(e, i, factor_alt[x]);
          if (factor_pend[x])
            e = with_factor(e, i, factor_new[x]);
        end
        tally_class_age(c.cycle, b);
      end
      expects.push_back(e);
    endfunction

    // Count pairs whose class word changed within a few cycles of their read.
    function void tally_class_age(int l, int b);
      if (class_edge[b] >= 0) begin
        int offset;
        offset = l - (class_edge[b] - 8);
        if (offset >= 0 && offset <= 8 && class_prev[b] != class_mem[b])
          class_hits_new[offset]++;
      end
      foreach (updates[i]) begin
        int offset;
        offset = l - updates[i].cycle;
        if (updates[i].pair == b / 2 && offset >= 0 && offset <= 6 && updates[i].cycle + 7 <= cycle &&
            !updates[i].hold && updates[i].class_word[b % 2] != class_mem[b])
          class_hits_old[offset]++;
      end
    endfunction

    function void llr_observe(int k, bit valid, bit [143:0] data, bit ready_next, bit exact_latency);
      if (out_valid && !out_taken) begin
        if (!valid)
          fail("llr_out_valid fell before its pair was taken");
        else if (data !== out_data)
          fail("llr_out_data changed while llr_out_ready was low");
      end else if (valid) begin
        llr_check(k, data, exact_latency);
      end
      if (valid && ready_next && expects.size() > 0) begin
        void'(expects.pop_front());
        pairs_checked++;
      end
      out_valid = valid;
      out_data = data;
      out_taken = valid && ready_next;
    endfunction

    function void llr_check(int k, bit [143:0] data, bit exact_latency);
      llr_expect_t e;
      int latency;
      if (expects.size() == 0) begin
        fail("llr_out_valid with no pair in the block");
        return;
      end
      e = expects[0];
      latency = k - e.cycle;
      if (latency > max_latency)
        max_latency = latency;
      if (latency < 6 || (exact_latency && latency != 6))
        fail($sformatf("LLR pair %0d captured at edge %0d shown after %0d cycles", e.pair, e.cycle, latency));
      for (int i = 0; i < 2; i++) begin
        bit matched;
        matched = 0;
        for (int n = 0; n < e.nfactor[i] && !matched; n++) begin
          bit [143:0] want;
          want = scale_bin(e.data, i, e.factor[i][n]);
          if (data[72 * i +: 72] === want[72 * i +: 72]) begin
            matched = 1;
            if (n > 0)
              note($sformatf("LLR pair %0d bin %0d scaled with factor %0d, the later of %0d values",
                             e.pair, 2 * e.pair + i, e.factor[i][n], e.nfactor[i]));
          end
        end
        if (!matched) begin
          bit [143:0] want;
          string      found;
          want = scale_bin(e.data, i, e.factor[i][0]);
          found = "";
          for (int x = 0; x < 64; x++) begin
            bit [143:0] other;
            other = scale_bin(e.data, i, factor[x]);
            if (data[72 * i +: 72] === other[72 * i +: 72])
              found = {found, $sformatf(" %0d", x)};
          end
          if (found == "")
            found = " none";
          fail({$sformatf("LLR pair %0d bin %0d captured at edge %0d: got %018h, expected %018h ", e.pair,
                          2 * e.pair + i, e.cycle, data[72 * i +: 72], want[72 * i +: 72]),
                $sformatf("(scale index %0d, factor %0d), output fits index%s; class word %02h written at edge %0d over %02h",
                          e.index[i][0], e.factor[i][0], found, class_mem[2 * e.pair + i],
                          class_edge[2 * e.pair + i], class_prev[2 * e.pair + i])});
        end
      end
    endfunction

    // APB access

    function void apb_begin(bit write, int addr, int wdata);
      apb_busy = 1;
      apb_write = write;
      apb_addr = addr & 'hFFC;
      apb_wdata = wdata;
      apb_start = cycle;
      apb_bin = mem_bin;
      apb_mem = mem_sel;
      apb_err = apb_addr == A_MEM_DATA && (mem_bin > 1899 || mem_sel == 3);
      apb_values.delete();
      apb_any = 0;
      apb_counter = 0;
      apb_lo = 'h7FFF_FFFF;
      apb_hi = 0;
      disc_incr = 0;
      late_incr = 0;
      if (!write) begin
        apb_sample();
        return;
      end
      if (apb_addr == A_CTRL || apb_addr == A_AVG || apb_addr == A_CFAR)
        cfg_pending = 1;
      if (apb_addr >= A_FACTOR && apb_addr < A_FACTOR + 256) begin
        int x;
        x = (apb_addr - A_FACTOR) / 4;
        factor_pend[x] = 1;
        factor_new[x] = wdata & 255;

        // Allow the new factor for pairs still inside the block, whose lookup may come after the write.
        foreach (expects[n])
          for (int i = 0; i < 2; i++)
            for (int m = 0; m < expects[n].nindex[i]; m++)
              if (expects[n].index[i][m] == x)
                expects[n] = with_factor(expects[n], i, wdata & 255);
      end
      if (apb_addr == A_MEM_DATA && !apb_err && apb_mem == MEM_CLASS) begin
        class_pend = 1;
        class_pend_bin = apb_bin;
        class_pend_value = wdata & 255;
      end
    endfunction

    function void add_value(int value);
      foreach (apb_values[i])
        if (apb_values[i] == value)
          return;
      apb_values.push_back(value);
    endfunction

    function void apb_sample();
      case (apb_addr)
        A_ID:        add_value((ID_PREFIX << 8) | taps);
        A_CTRL:      add_value(int'(freeze));
        A_STATUS:    add_value((int'(last_impulse) << 3) | (int'(imp_primed) << 2) |
                               (int'(floor_primed) << 1) | int'(init_done));
        A_AVG:       add_value(var_shift | (corr_shift << 4) | (floor_shift << 8) | (imp_shift << 12));
        A_CFAR:      add_value(gain | (persist_thr << 8) | (imp_thr << 16));
        A_FLOOR:     add_value((floor_f >> 8) & 'hFFFF);
        A_IMP_AVG:   add_value(int'((imp_a >> 8) & 'h7F_FFFF));
        A_DISCARDED: begin
          apb_counter = 1;
          if (disc_lo < apb_lo)
            apb_lo = disc_lo;
          if (disc_hi > apb_hi)
            apb_hi = disc_hi;
        end
        A_LATE: begin
          apb_counter = 1;
          if (late_lo < apb_lo)
            apb_lo = late_lo;
          if (late_hi > apb_hi)
            apb_hi = late_hi;
        end
        A_MEM_ADDR:  add_value(mem_bin | (mem_sel << 12));
        A_MEM_DATA:  sample_memory();
        default: begin
          if (apb_addr >= A_FACTOR && apb_addr < A_FACTOR + 256) begin
            int x;
            x = (apb_addr - A_FACTOR) / 4;
            add_value(factor[x]);
            if (factor_unc[x])
              add_value(factor_alt[x]);
          end else begin
            add_value(0);
          end
        end
      endcase
    endfunction

    function void sample_memory();
      int b;
      b = apb_bin;
      if (apb_err)
        return;
      case (apb_mem)
        MEM_HISTORY: begin
          if (hist_ok[b])
            add_value(hist[b] & 'hFF_FFFF);
          else
            apb_any = 1;
        end
        MEM_STATS: begin
          add_value(stats[b]);
          if (stats_unc[b]) begin
            add_value(stats_alt[b][0]);
            add_value(stats_alt[b][1]);
          end
        end
        default: begin
          add_value(class_mem[b] & 255);
          if (class_unc[b])
            add_value(class_alt[b] & 255);
        end
      endcase
    endfunction

    function void clear_pending();
      cfg_pending = 0;
      class_pend = 0;
      for (int i = 0; i < 64; i++)
        factor_pend[i] = 0;
    endfunction

    function void apb_end(bit slverr, int rdata, overlap_t overlap);
      if (!apb_busy)
        return;
      if (!apb_write)
        apb_sample();
      apb_busy = 0;
      clear_pending();
      apb_checked++;
      case (overlap)
        OVERLAP_MUST_ERR: begin
          if (!slverr)
            fail($sformatf("APB %s of %03h during a core reset ended without pslverr",
                           apb_write ? string'("write") : string'("read"), apb_addr));
          history_maybe_written();
          return;
        end
        OVERLAP_LATE: begin
          if (!slverr && !apb_write)
            check_read(rdata);
          history_maybe_written();
          return;
        end
        OVERLAP_RELEASED: begin
          if (slverr)
            return;
        end
        default: ;
      endcase
      if (slverr !== apb_err) begin
        fail($sformatf("APB %s of %03h: pslverr %0d, expected %0d", apb_write ? string'("write") : string'("read"),
                       apb_addr, slverr, apb_err));
        return;
      end
      if (slverr)
        return;
      if (!apb_write)
        check_read(rdata);
      else
        apply_write();
    endfunction

    // Leave both values open after an abandoned write, since it may or may not have reached the core.
    function void apb_abandon();
      if (!apb_busy)
        return;
      apb_busy = 0;
      clear_pending();
      if (!apb_write)
        return;
      if (apb_addr >= A_FACTOR && apb_addr < A_FACTOR + 256) begin
        int x;
        x = (apb_addr - A_FACTOR) / 4;
        if ((apb_wdata & 255) != factor[x]) begin
          factor_unc[x] = 1;
          factor_alt[x] = apb_wdata & 255;
        end
      end else if (apb_addr == A_MEM_DATA && apb_mem == MEM_HISTORY) begin
        hist_ok[apb_bin] = 0;
      end else begin
        abandoned_unresolved = 1;
      end
    endfunction

    function void history_maybe_written();
      if (apb_write && apb_addr == A_MEM_DATA && !apb_err && apb_mem == MEM_HISTORY)
        hist_ok[apb_bin] = 0;
    endfunction

    function void check_read(int rdata);
      bit ok;
      ok = 0;
      if (apb_any) begin
        ok = 1;
      end else if (apb_counter) begin
        ok = rdata >= apb_lo && rdata <= apb_hi;
      end else begin
        foreach (apb_values[i])
          if (apb_values[i] == rdata)
            ok = 1;
      end
      if (!ok) begin
        string where;
        string later;
        where = apb_addr == A_MEM_DATA ? $sformatf(" (memory %0d bin %0d)", apb_mem, apb_bin) : string'("");
        later = apb_values.size() > 1 ? string'(" or a later value") : string'("");
        if (apb_counter)
          fail($sformatf("APB read of %03h returned %0d, expected %0d to %0d", apb_addr, rdata, apb_lo, apb_hi));
        else
          fail($sformatf("APB read of %03h%s returned %08h, expected %08h%s", apb_addr, where, rdata,
                         apb_values.size() > 0 ? apb_values[0] : 0, later));
        return;
      end
      if (!apb_counter && apb_values.size() > 1 && rdata != apb_values[0])
        note($sformatf("APB read of %03h returned %08h, the later of %0d possible values", apb_addr, rdata,
                       apb_values.size()));
      resolve(rdata);
    endfunction

    // Keep the value the block returned for a word or register left with two possible values.
    function void resolve(int rdata);
      int b;
      b = apb_bin;
      if (apb_addr >= A_FACTOR && apb_addr < A_FACTOR + 256) begin
        int x;
        x = (apb_addr - A_FACTOR) / 4;
        if (factor_unc[x]) begin
          factor[x] = rdata & 255;
          factor_unc[x] = 0;
        end
      end
      if (apb_addr == A_MEM_DATA && !apb_err) begin
        if (apb_mem == MEM_STATS && stats_unc[b]) begin
          stats[b] = rdata;
          stats_unc[b] = 0;
        end
        if (apb_mem == MEM_CLASS && class_unc[b]) begin
          class_mem[b] = rdata & 255;
          class_unc[b] = 0;
        end
      end
    endfunction

    function void apply_write();
      int d;
      d = apb_wdata;
      case (apb_addr)
        A_CTRL: freeze = d[0];
        A_AVG: begin
          var_shift = d & 7;
          corr_shift = (d >> 4) & 7;
          floor_shift = (d >> 8) & 7;
          imp_shift = (d >> 12) & 7;
        end
        A_CFAR: begin
          gain = d & 255;
          persist_thr = (d >> 8) & 15;
          imp_thr = (d >> 16) & 255;
        end
        A_DISCARDED: begin
          disc_lo = 0;
          disc_hi = disc_incr;
        end
        A_LATE: begin
          late_lo = 0;
          late_hi = late_incr;
        end
        A_MEM_ADDR: begin
          mem_bin = d & 'h7FF;
          mem_sel = (d >> 12) & 3;
        end
        A_MEM_DATA: memory_write(d);
        default: begin
          if (apb_addr >= A_FACTOR && apb_addr < A_FACTOR + 256) begin
            int x;
            x = (apb_addr - A_FACTOR) / 4;
            factor[x] = d & 255;
            factor_unc[x] = 0;
          end
        end
      endcase
    endfunction

    function int find_update(int pair);
      foreach (updates[i])
        if (updates[i].pair == pair)
          return i;
      return -1;
    endfunction

    // Judge races over the whole transfer, since the block serves it at an unknown core cycle inside it.
    function void memory_write(int d);
      int b;
      int first;
      int last;
      int u;
      b = apb_bin;
      first = apb_start;
      last = cycle;
      u = find_update(b / 2);
      case (apb_mem)
        MEM_HISTORY: begin
          if (hist_edge[b] >= first - 2 && hist_edge[b] <= last + 1) begin
            hist_ok[b] = 0;
            fail($sformatf("stimulus: APB history write raced the equalized write of bin %0d", b));
          end else begin
            hist[b] = d & 'hFF_FFFF;
            hist_ok[b] = 1;
          end
          if (u >= 0 && updates[u].cycle + 1 >= first && updates[u].cycle + 1 <= last) begin
            if (updates[u].cycle + 7 > last) begin
              update_t racing;
              racing = updates[u];
              racing.race[b % 2] = 1;
              racing.race_value[b % 2] = racing.old_word[b % 2];
              updates[u] = racing;
            end else if (!updates[u].hold) begin
              fail($sformatf("stimulus: APB history write raced the update of bin %0d", b));
            end
          end
        end
        MEM_STATS: begin
          int r;
          int w;
          r = read_edge[b];
          w = write_edge[b];
          if (w < first || r > last || (r < first && w > last)) begin
            stats[b] = d;
            stats_unc[b] = 0;
          end else if (u >= 0 && w > last) begin
            // mark the write-back that is still to come
            update_t racing;
            racing = updates[u];
            racing.race[b % 2] = 1;
            racing.race_value[b % 2] = d;
            updates[u] = racing;
            stats[b] = d;
          end else begin
            if (r >= first && !last_hold[b])
              fail($sformatf("stimulus: APB stats write raced the update of bin %0d", b));
            stats_alt[b][0] = stats[b];
            stats_alt[b][1] = stats[b];
            stats[b] = d;
            stats_unc[b] = 1;
          end
        end
        default: begin
          if (class_edge[b] >= first && class_edge[b] <= last) begin
            class_alt[b] = class_mem[b];
            class_unc[b] = 1;
          end else begin
            class_unc[b] = 0;
          end
          class_mem[b] = d & 255;
        end
      endcase
    endfunction

    // Queries for the bench

    function bit history_known(int b);
      return hist_ok[b];
    endfunction

    function void class_counts(output int counts [4]);
      for (int c = 0; c < 4; c++)
        counts[c] = 0;
      for (int b = 0; b < BINS; b++)
        counts[(class_mem[b] >> 6) & 3]++;
    endfunction

    function int capture_edge(int pair);
      foreach (expects[i])
        if (expects[i].pair == pair)
          return expects[i].cycle;
      foreach (llr_wait[i])
        if (llr_wait[i].pair == pair)
          return llr_wait[i].cycle;
      return -1;
    endfunction

  endclass

endpackage
