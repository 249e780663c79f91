// Register file and memory access

module nvt_regs #(
  parameter int TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic         cmd_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cmd_wdata,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,
  output logic         cmd_err,

  output logic         cfg_freeze,
  output logic [2:0]   cfg_var_shift,
  output logic [2:0]   cfg_corr_shift,
  output logic [2:0]   cfg_floor_shift,
  output logic [2:0]   cfg_imp_shift,
  output logic [7:0]   cfg_gain,
  output logic [3:0]   cfg_persist_thr,
  output logic [7:0]   cfg_imp_thr,
  output logic [511:0] factor_table,

  input  logic         init_done,
  input  logic         floor_primed,
  input  logic         imp_primed,
  input  logic         last_impulse,
  input  logic [15:0]  floor_int,
  input  logic [22:0]  imp_avg,
  input  logic         discard_inc,
  input  logic         late_inc,

  input  logic [3:0]   hist_wr_en,
  input  logic [3:0]   hist_rd_en,
  input  logic [8:0]   hist_rd_addr,
  input  logic [3:0]   stats_wr_en,
  input  logic [3:0]   stats_rd_en,
  input  logic [8:0]   stats_rd_addr,
  input  logic [1:0]   class_wr_en,
  input  logic         class_rd_en,
  input  logic [9:0]   class_rd_addr,

  output logic [9:0]   mem_en,
  output logic         mem_we,
  output logic [9:0]   mem_addr,
  output logic [31:0]  mem_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] hist_p0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] stats_p0_rdata,
  input  logic [15:0]  class_p0_rdata
);

  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_CTRL      = 10'h001;
  localparam logic [9:0]  WORD_STATUS    = 10'h002;
  localparam logic [9:0]  WORD_AVG       = 10'h003;
  localparam logic [9:0]  WORD_CFAR      = 10'h004;
  localparam logic [9:0]  WORD_FLOOR     = 10'h005;
  localparam logic [9:0]  WORD_IMP_AVG   = 10'h006;
  localparam logic [9:0]  WORD_DISCARDED = 10'h007;
  localparam logic [9:0]  WORD_LATE      = 10'h008;
  localparam logic [9:0]  WORD_MEM_ADDR  = 10'h010;
  localparam logic [9:0]  WORD_MEM_DATA  = 10'h011;
  localparam logic [3:0]  FACTOR_PAGE    = 4'h1;
  localparam logic [10:0] LAST_BIN       = 11'd1899;

  logic [9:0]  word;
  logic        is_factor;
  logic        register_write;
  logic [31:0] register_rdata;

  logic [15:0] discarded;
  logic [15:0] late;
  logic [10:0] mem_bin;
  logic [1:0]  mem_select;

  logic        mem_error;
  logic        memory_start;
  logic [9:0]  mem_target;
  logic [9:0]  port_busy;
  logic        mem_pending;
  logic        grant;
  logic        read_latched;
  logic        read_captured;
  logic        read_selected;
  logic [95:0]  hist_capture;
  logic [127:0] stats_capture;
  logic [15:0]  class_capture;
  logic [31:0] memory_rdata;
  logic [31:0] memory_word;

  // Decode the command
  assign word           = cmd_addr[11:2];
  assign is_factor      = word[9:6] == FACTOR_PAGE;
  assign register_write = cmd_valid && cmd_write;

  // Write control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_freeze <= 1'b0;
    end else if (register_write && word == WORD_CTRL) begin
      cfg_freeze <= cmd_wdata[0];
    end
  end

  // Write averaging shifts
  logic avg_clk;

  nvt_clock_gate u_avg_gate (
    .clk          (clk),
    .enable       (register_write && word == WORD_AVG),
    .test_enable  (scan_en),
    .gated_clk    (avg_clk)
  );

  always_ff @(posedge avg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_var_shift   <= 3'd3;
      cfg_corr_shift  <= 3'd2;
      cfg_floor_shift <= 3'd2;
      cfg_imp_shift   <= 3'd3;
    end else begin
      cfg_var_shift   <= cmd_wdata[2:0];
      cfg_corr_shift  <= cmd_wdata[6:4];
      cfg_floor_shift <= cmd_wdata[10:8];
      cfg_imp_shift   <= cmd_wdata[14:12];
    end
  end

  // Write floor test and impulse threshold
  logic cfar_clk;

  nvt_clock_gate u_cfar_gate (
    .clk          (clk),
    .enable       (register_write && word == WORD_CFAR),
    .test_enable  (scan_en),
    .gated_clk    (cfar_clk)
  );

  always_ff @(posedge cfar_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain        <= 8'h30;
      cfg_persist_thr <= 4'd4;
      cfg_imp_thr     <= 8'h20;
    end else begin
      cfg_gain        <= cmd_wdata[7:0];
      cfg_persist_thr <= cmd_wdata[11:8];
      cfg_imp_thr     <= cmd_wdata[23:16];
    end
  end

  // Count discarded estimates
  logic discarded_clear;
  logic discarded_clk;

  assign discarded_clear = register_write && word == WORD_DISCARDED;

  nvt_clock_gate u_discarded_gate (
    .clk          (clk),
    .enable       (discarded_clear || discard_inc),
    .test_enable  (scan_en),
    .gated_clk    (discarded_clk)
  );

  // Keep an event that meets a clearing write
  always_ff @(posedge discarded_clk or negedge rst_n) begin
    if (!rst_n) begin
      discarded <= '0;
    end else if (discarded_clear) begin
      discarded <= {15'd0, discard_inc};
    end else if (discarded != 16'hFFFF) begin
      discarded <= discarded + 16'd1;
    end
  end

  // Count late decisions
  logic late_clear;
  logic late_clk;

  assign late_clear = register_write && word == WORD_LATE;

  nvt_clock_gate u_late_gate (
    .clk          (clk),
    .enable       (late_clear || late_inc),
    .test_enable  (scan_en),
    .gated_clk    (late_clk)
  );

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
    end else if (late_clear) begin
      late <= {15'd0, late_inc};
    end else if (late != 16'hFFFF) begin
      late <= late + 16'd1;
    end
  end

  // Write memory address register
  logic mem_addr_clk;

  nvt_clock_gate u_mem_addr_gate (
    .clk          (clk),
    .enable       (register_write && word == WORD_MEM_ADDR),
    .test_enable  (scan_en),
    .gated_clk    (mem_addr_clk)
  );

  always_ff @(posedge mem_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bin    <= '0;
      mem_select <= '0;
    end else begin
      mem_bin    <= cmd_wdata[10:0];
      mem_select <= cmd_wdata[13:12];
    end
  end

  // Store factor table
  for (genvar i = 0; i < 64; i++) begin : g_factor
    logic       factor_clk;
    logic [7:0] factor;

    nvt_clock_gate u_gate (
      .clk          (clk),
      .enable       (register_write && is_factor && word[5:0] == 6'(i)),
      .test_enable  (scan_en),
      .gated_clk    (factor_clk)
    );

    always_ff @(posedge factor_clk or negedge rst_n) begin
      if (!rst_n) begin
        factor <= 8'd64;
      end else begin
        factor <= cmd_wdata[7:0];
      end
    end

    assign factor_table[8*i +: 8] = factor;
  end

  // Select register read data
  always_comb begin
    register_rdata = '0;
    if (is_factor) begin
      register_rdata[7:0] = factor_table[8*word[5:0] +: 8];
    end else begin
      case (word)
        WORD_ID:        register_rdata = {24'h4E5601, 8'(TAPS)};
        WORD_CTRL:      register_rdata[0] = cfg_freeze;
        WORD_STATUS:    register_rdata[3:0] = {last_impulse, imp_primed, floor_primed, init_done};
        WORD_AVG:       register_rdata[14:0] = {cfg_imp_shift, 1'b0, cfg_floor_shift, 1'b0, cfg_corr_shift, 1'b0, cfg_var_shift};
        WORD_CFAR:      register_rdata[23:0] = {cfg_imp_thr, 4'd0, cfg_persist_thr, cfg_gain};
        WORD_FLOOR:     register_rdata[15:0] = floor_int;
        WORD_IMP_AVG:   register_rdata[22:0] = imp_avg;
        WORD_DISCARDED: register_rdata[15:0] = discarded;
        WORD_LATE:      register_rdata[15:0] = late;
        WORD_MEM_ADDR:  register_rdata[13:0] = {mem_select, 1'b0, mem_bin};
        default:        register_rdata = '0;
      endcase
    end
  end

  // Map bin to macro and address
  assign mem_error    = mem_select == 2'd3 || mem_bin > LAST_BIN;
  assign memory_start = cmd_valid && word == WORD_MEM_DATA && !mem_error;
  assign mem_addr     = mem_select == 2'd2 ? mem_bin[10:1] : {1'b0, mem_bin[10:2]};

  always_comb begin
    mem_target = '0;
    case (mem_select)
      2'd0:    mem_target[3:0] = 4'b0001 << mem_bin[1:0];
      2'd1:    mem_target[7:4] = 4'b0001 << mem_bin[1:0];
      2'd2:    mem_target[9:8] = 2'b01 << mem_bin[0];
      default: mem_target = '0;
    endcase
  end

  // Find ports in use by the datapath this cycle
  logic hist_match;
  logic stats_match;
  logic class_match;

  assign hist_match  = hist_rd_addr == mem_addr[8:0];
  assign stats_match = stats_rd_addr == mem_addr[8:0];
  assign class_match = class_rd_addr == mem_addr;

  for (genvar m = 0; m < 4; m++) begin : g_busy_512x32
    assign port_busy[m]     = hist_wr_en[m] || (hist_rd_en[m] && hist_match);
    assign port_busy[4 + m] = stats_wr_en[m] || (stats_rd_en[m] && stats_match);
  end

  for (genvar m = 0; m < 2; m++) begin : g_busy_1024x8
    assign port_busy[8 + m] = class_wr_en[m] || (class_rd_en && class_match);
  end

  // Grant port 0 in a free cycle
  assign mem_en = (mem_pending && init_done) ? (mem_target & ~port_busy) : '0;
  assign grant  = |mem_en;

  // Hold the memory request
  logic request_clk;

  nvt_clock_gate u_request_gate (
    .clk          (clk),
    .enable       (memory_start),
    .test_enable  (scan_en),
    .gated_clk    (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_we <= 1'b0;
    end else begin
      mem_we <= cmd_write;
    end
  end

  always_ff @(posedge request_clk) begin
    mem_wdata <= cmd_wdata;
  end

  // Sequence the memory access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_pending   <= 1'b0;
      read_latched  <= 1'b0;
      read_captured <= 1'b0;
      read_selected <= 1'b0;
    end else begin
      if (memory_start) begin
        mem_pending <= 1'b1;
      end else if (grant) begin
        mem_pending <= 1'b0;
      end
      read_latched  <= grant && !mem_we;
      read_captured <= read_latched;
      read_selected <= read_captured;
    end
  end

  // Capture port 0 data beside each macro
  // Read data is valid only from the falling edge to the next rising edge,
  // so every macro has its own capture register at its pins and the word is
  // selected one cycle later.
  for (genvar m = 0; m < 4; m++) begin : g_capture_512x32
    logic hist_capture_clk;
    logic stats_capture_clk;

    nvt_clock_gate u_hist_gate (
      .clk          (clk),
      .enable       (read_latched && mem_target[m]),
      .test_enable  (scan_en),
      .gated_clk    (hist_capture_clk)
    );

    nvt_clock_gate u_stats_gate (
      .clk          (clk),
      .enable       (read_latched && mem_target[4 + m]),
      .test_enable  (scan_en),
      .gated_clk    (stats_capture_clk)
    );

    logic [23:0] hist_word;
    logic [31:0] stats_word;

    always_ff @(posedge hist_capture_clk) begin
      hist_word <= hist_p0_rdata[32*m +: 24];
    end

    always_ff @(posedge stats_capture_clk) begin
      stats_word <= stats_p0_rdata[32*m +: 32];
    end

    assign hist_capture[24*m +: 24]  = hist_word;
    assign stats_capture[32*m +: 32] = stats_word;
  end

  for (genvar m = 0; m < 2; m++) begin : g_capture_1024x8
    logic class_capture_clk;

    nvt_clock_gate u_class_gate (
      .clk          (clk),
      .enable       (read_latched && mem_target[8 + m]),
      .test_enable  (scan_en),
      .gated_clk    (class_capture_clk)
    );

    logic [7:0] class_word;

    always_ff @(posedge class_capture_clk) begin
      class_word <= class_p0_rdata[8*m +: 8];
    end

    assign class_capture[8*m +: 8] = class_word;
  end

  // Select the captured word
  always_comb begin
    memory_rdata = '0;
    for (int m = 0; m < 4; m++) begin
      if (mem_target[m]) begin
        memory_rdata = memory_rdata | {8'd0, hist_capture[24*m +: 24]};
      end
      if (mem_target[4 + m]) begin
        memory_rdata = memory_rdata | stats_capture[32*m +: 32];
      end
    end
    for (int m = 0; m < 2; m++) begin
      if (mem_target[8 + m]) begin
        memory_rdata = memory_rdata | {24'd0, class_capture[8*m +: 8]};
      end
    end
  end

  // Register the selected word
  // The capture registers sit at macros on both long edges of the die, so the selection
  // gets a cycle of its own ahead of the register read-back mux.
  logic memory_clk;

  nvt_clock_gate u_memory_gate (
    .clk          (clk),
    .enable       (read_captured),
    .test_enable  (scan_en),
    .gated_clk    (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    memory_word <= memory_rdata;
  end

  // Return read data
  logic rdata_clk;

  nvt_clock_gate u_rdata_gate (
    .clk          (clk),
    .enable       (cmd_valid || read_selected),
    .test_enable  (scan_en),
    .gated_clk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    cmd_rdata <= read_selected ? memory_word : register_rdata;
  end

  // Answer the command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
      cmd_err  <= 1'b0;
    end else begin
      cmd_done <= (cmd_valid && !memory_start) || (grant && mem_we) || read_selected;
      cmd_err  <= cmd_valid && word == WORD_MEM_DATA && mem_error;
    end
  end

endmodule
