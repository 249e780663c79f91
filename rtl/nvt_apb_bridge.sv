// APB to core bridge

module nvt_apb_bridge (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata,
  input  logic        cmd_err
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_DONE,
    APB_GAP
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  apb_state_t  apb_state;
  logic        psel_q;
  logic        request;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [11:2] addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;

  core_state_t core_state;
  logic        request_sync;
  logic        ready_echo;
  logic        core_ready;
  logic        core_live;
  logic        acknowledge;
  logic        abandoned;
  logic [31:0] rdata_hold;
  logic        err_hold;

  // Register psel
  // A transfer is recognised on psel alone, in either phase, so that one
  // whose setup phase fell inside the reset release is still served.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      psel_q <= 1'b0;
    end else begin
      psel_q <= psel;
    end
  end

  // Run the APB transfer
  // The psel samples seen in APB_DONE and APB_GAP still belong to the
  // finished transfer, so both states ignore them.
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_state <= APB_IDLE;
      request   <= 1'b0;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= '0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (psel_q && !core_ready_sync) begin
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            apb_state <= APB_DONE;
          end else if (psel_q && !acknowledge_sync) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (!core_ready_sync) begin
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
            apb_state <= APB_DONE;
          end else if (acknowledge_sync) begin
            request   <= 1'b0;
            pready    <= 1'b1;
            pslverr   <= err_hold;
            apb_state <= APB_DONE;
            if (!err_hold) begin
              prdata <= rdata_hold;
            end
          end
        end

        APB_DONE: begin
          pready    <= 1'b0;
          pslverr   <= 1'b0;
          apb_state <= APB_GAP;
        end

        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Hold address and write data
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && psel_q && core_ready_sync && !acknowledge_sync) begin
      addr_hold  <= paddr[11:2];
      write_hold <= pwrite;
      wdata_hold <= pwdata;
    end
  end

  // Present command words
  assign cmd_addr  = {addr_hold, 2'b00};
  assign cmd_write = write_hold;
  assign cmd_wdata = wdata_hold;

  // Synchronize acknowledge into pclk
  nvt_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk    (pclk),
    .rst_n  (prst_n),
    .d      (acknowledge),
    .q      (acknowledge_sync)
  );

  // Synchronize core ready into pclk
  // This copy resets high so that a transfer just after an APB reset is not
  // refused. A core that is not ready pulls it low within two pclk edges,
  // before any acknowledge could return.
  nvt_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk    (pclk),
    .rst_n  (prst_n),
    .d      (core_ready),
    .q      (core_ready_sync)
  );

  // Synchronize request into clk
  nvt_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .d      (request),
    .q      (request_sync)
  );

  // Return the pclk copy of ready
  nvt_sync #(
    .RESET_VALUE (1'b1)
  ) u_ready_echo_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .d      (core_ready_sync),
    .q      (ready_echo)
  );

  // Set core ready after reset
  // The core waits for the request line low and for the pclk side to have
  // seen ready low. A short reset could otherwise end unnoticed by the pclk
  // side, and a request raised meanwhile would be carried out although its
  // transfer ends with an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync && !ready_echo) begin
      core_ready <= 1'b1;
    end
  end

  // Serve requests once ready has returned
  // A request raised on the pclk side's stale copy of ready, at the edge at
  // which that copy falls, crosses in one synchronizer while the fall crosses
  // in another, so core_ready can be set before the request arrives. The pclk
  // side drops such a request at its next edge, and ready returns high only
  // after core_ready is set, at least two pclk edges later, so the request
  // line is seen low again before ready_echo is seen high. The core serves
  // requests from then on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_live <= 1'b0;
    end else if (core_ready && ready_echo) begin
      core_live <= 1'b1;
    end
  end

  // Run the core command
  // A request that falls while the core is busy was dropped by an APB reset.
  // The core completes that access and sends no acknowledge for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state  <= CORE_IDLE;
      cmd_valid   <= 1'b0;
      acknowledge <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (core_live && request_sync) begin
            cmd_valid  <= 1'b1;
            abandoned  <= 1'b0;
            core_state <= CORE_BUSY;
          end
        end

        CORE_BUSY: begin
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if (cmd_done && (abandoned || !request_sync)) begin
            core_state <= CORE_IDLE;
          end else if (cmd_done) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_ACK;
          end
        end

        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the answer
  always_ff @(posedge clk) begin
    if (core_state == CORE_BUSY && cmd_done) begin
      rdata_hold <= cmd_rdata;
      err_hold   <= cmd_err;
    end
  end

endmodule
