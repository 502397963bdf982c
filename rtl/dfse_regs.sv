module dfse_regs
  import dfse_pkg::*;
(
  input  logic                             pclk,
  input  logic                             presetn,
  input  logic                             scan_en,

  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [11:2]                      apb_paddr,
  input  logic [15:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,

  output logic                             enable,
  output logic                             commit_request,
  input  logic                             commit_acknowledge,
  output logic [COEFS*COEF_BITS-1:0]       held_coefs,
  output logic [BLOCK_NUMBER_BITS-1:0]     held_switch_block,

  input  logic                             status_request,
  output logic                             status_acknowledge,
  input  logic [2*BLOCK_NUMBER_BITS+2:0]   snapshot
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] COMMIT = 10'h002;
  localparam logic [9:0] SWITCH_BLOCK = 10'h003;
  localparam logic [9:0] ACTIVE_BLOCK = 10'h004;
  localparam logic [9:0] LOST_COUNT = 10'h005;
  localparam logic [9:0] TAP0 = 10'h010;
  localparam logic [9:0] LEVEL0 = 10'h020;

  logic [9:0]                          word;
  logic                                mapped;
  logic                                tap_word;
  logic                                level_word;
  logic [31:0]                         read_value;
  logic                                pending;
  logic                                refused;
  logic                                access;
  logic                                write;
  logic                                commit_write;
  logic                                setup_clk;
  logic                                switch_clk;
  logic                                commit_clk;
  logic                                status_clk;

  logic [TAPS-1:0][COEF_BITS-1:0]      tap;
  logic [LEVELS-1:0][COEF_BITS-1:0]    level;
  logic [BLOCK_NUMBER_BITS-1:0]        switch_block;
  logic                                late;
  logic                                lost;

  logic                                acknowledge;
  logic                                request;
  logic                                request_stale;
  logic                                snapshot_seen;
  logic                                snapshot_fresh;
  logic                                snapshot_configured;
  logic                                snapshot_late_toggle;
  logic [BLOCK_NUMBER_BITS-1:0]        snapshot_active_block;
  logic [BLOCK_NUMBER_BITS-1:0]        snapshot_lost_count;
  logic                                configured;
  logic                                late_toggle;
  logic [BLOCK_NUMBER_BITS-1:0]        active_block;
  logic [BLOCK_NUMBER_BITS-1:0]        lost_count;
  logic                                status_capture;
  logic                                late_set;
  logic                                lost_set;

  dfse_sync u_sync_commit_acknowledge (
    .clk      (pclk),
    .data_in  (commit_acknowledge),
    .data_out (acknowledge)
  );

  dfse_sync u_sync_status_request (
    .clk      (pclk),
    .data_in  (status_request),
    .data_out (request)
  );

  // address decode

  assign word = apb_paddr[11:2];
  assign pending = commit_request || acknowledge;
  assign tap_word = word[9:4] == TAP0[9:4] && word[3:0] < 4'(TAPS);
  assign level_word = word[9:2] == LEVEL0[9:2];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (word)
      CTRL: read_value[0] = enable;
      STATUS: read_value[3:0] = {lost, late, pending, configured};
      COMMIT: read_value = '0;
      SWITCH_BLOCK: read_value[BLOCK_NUMBER_BITS-1:0] = switch_block;
      ACTIVE_BLOCK: read_value[BLOCK_NUMBER_BITS-1:0] = active_block;
      LOST_COUNT: read_value[BLOCK_NUMBER_BITS-1:0] = lost_count;
      default: begin
        if (tap_word) begin
          read_value[COEF_BITS-1:0] = tap[word[3:0]];
        end else if (level_word) begin
          read_value[COEF_BITS-1:0] = level[word[1:0]];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign refused = apb_pwrite && word == COMMIT && apb_pwdata[0] && pending;

  // transfer, with data and error registered before the completing cycle

  assign access = apb_psel && apb_penable && apb_pready;
  assign write = access && apb_pwrite && !apb_pslverr;
  assign commit_write = write && word == COMMIT && apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  dfse_clock_gate u_setup_gate (
    .clk         (pclk),
    .enable      (!presetn || (apb_psel && !access)),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!presetn) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= apb_pwrite ? '0 : read_value;
      apb_pslverr <= !mapped || refused;
    end
  end

  // control register

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      enable <= 1'b0;
    end else if (write && word == CTRL) begin
      enable <= apb_pwdata[0];
    end
  end

  // switch block and coefficient registers, one gate each

  dfse_clock_gate u_switch_gate (
    .clk         (pclk),
    .enable      (!presetn || (write && word == SWITCH_BLOCK)),
    .test_enable (scan_en),
    .gated_clk   (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    if (!presetn) begin
      switch_block <= '0;
    end else begin
      switch_block <= apb_pwdata[BLOCK_NUMBER_BITS-1:0];
    end
  end

  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic                 tap_clk;
    logic [COEF_BITS-1:0] tap_value;

    dfse_clock_gate u_tap_gate (
      .clk         (pclk),
      .enable      (!presetn || (write && word == TAP0 + 10'(i))),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!presetn) begin
        tap_value <= '0;
      end else begin
        tap_value <= apb_pwdata[COEF_BITS-1:0];
      end
    end

    assign tap[i] = tap_value;
  end

  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    logic                 level_clk;
    logic [COEF_BITS-1:0] level_value;

    dfse_clock_gate u_level_gate (
      .clk         (pclk),
      .enable      (!presetn || (write && word == LEVEL0 + 10'(i))),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge level_clk) begin
      if (!presetn) begin
        level_value <= '0;
      end else begin
        level_value <= apb_pwdata[COEF_BITS-1:0];
      end
    end

    assign level[i] = level_value;
  end

  // commit request and held set

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      commit_request <= 1'b0;
    end else if (commit_write) begin
      commit_request <= 1'b1;
    end else if (acknowledge) begin
      commit_request <= 1'b0;
    end
  end

  dfse_clock_gate u_commit_gate (
    .clk         (pclk),
    .enable      (commit_write),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // no reset, so that a core still capturing the set sees stable data
  always_ff @(posedge commit_clk) begin
    held_coefs <= {level, tap};
    held_switch_block <= switch_block;
  end

  // status snapshot

  assign {snapshot_fresh, snapshot_configured, snapshot_late_toggle, snapshot_active_block, snapshot_lost_count} = snapshot;
  assign status_capture = request && !status_acknowledge && !request_stale;
  assign late_set = status_capture && snapshot_seen && !snapshot_fresh && snapshot_late_toggle != late_toggle;
  assign lost_set = status_capture && snapshot_seen && !snapshot_fresh && snapshot_lost_count != lost_count
                    && snapshot_lost_count != '0;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request;
    end
  end

  // A request that is still raised when presetn ends carries a snapshot taken before or during
  // the reset: it is acknowledged without a copy, and the first snapshot after the reset is the
  // core's next one.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request_stale <= 1'b1;
    end else if (!request) begin
      request_stale <= 1'b0;
    end
  end

  dfse_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (!presetn || status_capture),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!presetn) begin
      snapshot_seen <= 1'b0;
      configured <= 1'b0;
      late_toggle <= 1'b0;
      active_block <= '0;
      lost_count <= '0;
    end else begin
      snapshot_seen <= 1'b1;
      configured <= snapshot_configured;
      late_toggle <= snapshot_late_toggle;
      active_block <= snapshot_active_block;
      lost_count <= snapshot_lost_count;
    end
  end

  // sticky status, a set wins over a clear in the same cycle

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      late <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (late_set) begin
        late <= 1'b1;
      end else if (write && word == STATUS && apb_pwdata[2]) begin
        late <= 1'b0;
      end
      if (lost_set) begin
        lost <= 1'b1;
      end else if (write && word == STATUS && apb_pwdata[3]) begin
        lost <= 1'b0;
      end
    end
  end

endmodule
