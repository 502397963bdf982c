module dfse
  import dfse_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      pclk,
  input  logic                                      presetn,

  input  logic                                      sample_valid,
  input  logic [SAMPLES_PER_BEAT*SAMPLE_BITS-1:0]   sample_data,
  output logic                                      decision_valid,
  output logic [2*DECISION_WORD_BITS-1:0]           decision_data,

  input  logic                                      apb_psel,
  input  logic                                      apb_penable,
  input  logic                                      apb_pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                               apb_paddr,
  input  logic [31:0]                               apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                               apb_prdata,
  output logic                                      apb_pready,
  output logic                                      apb_pslverr,

  input  logic                                      scan_en,
  input  logic                                      test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [34:0]                               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [34:0]                               scan_out
);

  localparam int E = ENGINES_PER_TILE;
  localparam int PAIRS = TILES / 2;
  localparam int TILE_CHAINS = 4;

  // resets and crossings
  logic                                                core_reset_n;
  logic                                                tile_reset_n;
  logic                                                core_reset_tail;
  logic                                                apb_reset_n;
  logic                                                apb_enable;
  logic                                                enable;
  logic                                                commit_request;
  logic                                                commit_acknowledge;
  logic [COEFS*COEF_BITS-1:0]                          held_coefs;
  logic [BLOCK_NUMBER_BITS-1:0]                        held_switch_block;
  logic                                                status_request;
  logic                                                status_acknowledge;
  logic [2*BLOCK_NUMBER_BITS+2:0]                      snapshot;

  // coefficient sets
  logic                                                coef_load;
  logic                                                coef_load_slot;
  logic                                                block_coef_slot;
  logic                                                configured;
  logic [BLOCK_NUMBER_BITS-1:0]                        active_block;
  logic                                                late_toggle;
  logic [PAIRS-1:0]                                    coef_valid;
  logic [PAIRS-1:0]                                    coef_slot;
  logic [PAIRS-1:0][COEFS*COEF_BITS-1:0]               coef_data;

  // feeder
  logic                                                beat_valid;
  logic [SAMPLES_PER_BEAT*SAMPLE_BITS-1:0]             beat_data;
  logic [PAIRS-1:0][BANKS_PER_TILE-1:0][SAMPLE_WORD_BITS-1:0] write_word;
  logic [TILES-1:0][BANKS_PER_TILE-1:0]                write_enable;
  logic [TILES-1:0][BANKS_PER_TILE-1:0][7:0]           write_addr;
  logic [TILES-1:0]                                    dispatch_valid;
  logic [TILES-1:0]                                    dispatch_beat;
  logic [ENGINE_INDEX_BITS-1:0]                        dispatch_engine;
  logic                                                dispatch_sample_slot;
  logic                                                dispatch_coef_slot;
  logic                                                dispatch_first;
  logic                                                block_start;
  logic [BLOCK_NUMBER_BITS-1:0]                        block_number;
  logic                                                block_lost;
  logic                                                block_closed;

  // tile ports
  logic [TILES-1:0]                                    rd_valid;
  logic [TILES-1:0][1:0]                               rd_bank;
  logic [TILES-1:0][7:0]                               rd_addr;
  logic [TILES-1:0][SAMPLE_WORD_BITS-1:0]              rd_data;
  logic [TILES-1:0]                                    rd_data_valid;
  logic [TILES-1:0]                                    wr_valid;
  logic [TILES-1:0]                                    wr_odd;
  logic [TILES-1:0][DECISION_ADDR_BITS-1:0]            wr_addr;
  logic [TILES-1:0][DECISION_WORD_BITS-1:0]            wr_data;
  logic [TILES-1:0]                                    wr_last;
  logic [TILES-1:0]                                    wr_ready;
  logic [TILES-1:0]                                    wr_free;
  logic [ENGINE_INDEX_BITS-1:0]                        wr_free_engine;
  logic [TILES-1:0][2*E-1:0]                           status_sample_busy;
  logic [TILES-1:0][1:0]                               status_coef_busy;

  // scan
  logic [TILES-1:0][TILE_CHAINS-1:0]                   tile_scan_in;
  logic [TILES-1:0][TILE_CHAINS-1:0]                   tile_scan_out;

  // drain
  logic [TILES-1:0][E-1:0]                             complete;
  logic [PAIRS-1:0]                                    read_enable;
  logic [PAIRS-1:0][7:0]                               read_addr;
  logic [PAIRS-1:0][2*DECISION_WORD_BITS-1:0]          read_beat;

  // resets

  dfse_reset_sync u_reset_sync_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (tile_reset_n)
  );

  // Each tile takes its reset through one more flop (dfse_tile), so its logic is reset one
  // edge after the top's. The top's logic keeps its reset one edge longer than the tiles'
  // port, so that every reset of the top covers the tiles' last reset edge, however short the
  // pulse on rst_n, and the top never samples a tile output from before the tiles' reset.
  always_ff @(posedge clk) begin
    core_reset_tail <= tile_reset_n;
  end

  assign core_reset_n = test_mode ? rst_n : tile_reset_n && core_reset_tail;

  dfse_reset_sync u_reset_sync_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // register block

  dfse_regs u_regs (
    .pclk               (pclk),
    .presetn            (apb_reset_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr[11:2]),
    .apb_pwdata         (apb_pwdata[15:0]),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .enable             (apb_enable),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .held_coefs         (held_coefs),
    .held_switch_block  (held_switch_block),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .snapshot           (snapshot)
  );

  dfse_sync u_sync_enable (
    .clk      (clk),
    .data_in  (apb_enable),
    .data_out (enable)
  );

  // coefficient sets and status

  dfse_commit u_commit (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .held_switch_block  (held_switch_block),
    .coef_load          (coef_load),
    .coef_slot          (coef_load_slot),
    .status_coef_busy   (status_coef_busy),
    .block_start        (block_start),
    .block_number       (block_number),
    .block_coef_slot    (block_coef_slot),
    .configured         (configured),
    .active_block       (active_block),
    .late_toggle        (late_toggle)
  );

  dfse_status u_status (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .configured         (configured),
    .active_block       (active_block),
    .late_toggle        (late_toggle),
    .block_lost         (block_lost),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .snapshot           (snapshot)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_column
    dfse_coef_stage u_coef_stage (
      .clk        (clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .load       (coef_load),
      .slot       (coef_load_slot),
      .held_coefs (held_coefs),
      .coef_valid (coef_valid[p]),
      .coef_slot  (coef_slot[p]),
      .coef_data  (coef_data[p])
    );
  end

  // samples in

  dfse_sample_input u_sample_input (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_write
    dfse_write_stage u_write_stage (
      .clk        (clk),
      .scan_en    (scan_en),
      .beat_valid (beat_valid),
      .beat_data  (beat_data),
      .write_word (write_word[p])
    );
  end

  dfse_feeder u_feeder (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .sample_valid         (beat_valid),
    .configured           (configured),
    .enable               (enable),
    .status_sample_busy   (status_sample_busy),
    .block_coef_slot      (block_coef_slot),
    .write_enable         (write_enable),
    .write_addr           (write_addr),
    .dispatch_valid       (dispatch_valid),
    .dispatch_beat        (dispatch_beat),
    .dispatch_engine      (dispatch_engine),
    .dispatch_sample_slot (dispatch_sample_slot),
    .dispatch_coef_slot   (dispatch_coef_slot),
    .dispatch_first       (dispatch_first),
    .block_start          (block_start),
    .block_number         (block_number),
    .block_lost           (block_lost),
    .block_closed         (block_closed)
  );

  // tiles and their sample banks

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    dfse_sample_read u_sample_read (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .write_enable  (write_enable[t]),
      .write_addr    (write_addr[t]),
      .write_word    (write_word[t/2]),
      .rd_valid      (rd_valid[t]),
      .rd_bank       (rd_bank[t]),
      .rd_addr       (rd_addr[t]),
      .rd_data       (rd_data[t]),
      .rd_data_valid (rd_data_valid[t])
    );

    dfse_tile u_tile (
      .clk                  (clk),
      .rst_n                (tile_reset_n),
      .scan_en              (scan_en),
      .test_mode            (test_mode),
      .scan_in              (tile_scan_in[t]),
      .scan_out             (tile_scan_out[t]),
      .coef_valid           (coef_valid[t/2]),
      .coef_slot            (coef_slot[t/2]),
      .coef_data            (coef_data[t/2]),
      .dispatch_valid       (dispatch_valid[t]),
      .dispatch_engine      (dispatch_engine),
      .dispatch_sample_slot (dispatch_sample_slot),
      .dispatch_coef_slot   (dispatch_coef_slot),
      .dispatch_first       (dispatch_first),
      .dispatch_beat        (dispatch_beat[t]),
      .rd_valid             (rd_valid[t]),
      .rd_bank              (rd_bank[t]),
      .rd_addr              (rd_addr[t]),
      .rd_data              (rd_data[t]),
      .rd_data_valid        (rd_data_valid[t]),
      .wr_valid             (wr_valid[t]),
      .wr_odd               (wr_odd[t]),
      .wr_addr              (wr_addr[t]),
      .wr_data              (wr_data[t]),
      .wr_last              (wr_last[t]),
      .wr_ready             (wr_ready[t]),
      .wr_free              (wr_free[t]),
      .wr_free_engine       (wr_free_engine),
      .status_sample_busy   (status_sample_busy[t]),
      .status_coef_busy     (status_coef_busy[t])
    );
  end

  // decision buffers, one pair per column

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    dfse_decision_write u_decision_write (
      .clk            (clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .wr_valid       (wr_valid[2*p +: 2]),
      .wr_odd         (wr_odd[2*p +: 2]),
      .wr_addr        (wr_addr[2*p +: 2]),
      .wr_data        (wr_data[2*p +: 2]),
      .wr_last        (wr_last[2*p +: 2]),
      .wr_ready       (wr_ready[2*p +: 2]),
      .wr_free        (wr_free[2*p +: 2]),
      .wr_free_engine (wr_free_engine),
      .complete       (complete[2*p +: 2]),
      .read_enable    (read_enable[p]),
      .read_addr      (read_addr[p]),
      .read_beat      (read_beat[p])
    );
  end

  // decisions out

  dfse_drain u_drain (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .block_index    (block_number[7:0]),
    .block_lost     (block_lost),
    .block_closed   (block_closed),
    .complete       (complete),
    .wr_free        (wr_free),
    .wr_free_engine (wr_free_engine),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_beat      (read_beat),
    .decision_valid (decision_valid),
    .decision_data  (decision_data)
  );

  // A tile chain's ends lie up to 600 um from the west edge, and its last flop's clock comes
  // about 400 ps late inside the tile, so its path to scan_out takes well over a core cycle.
  // The chains pass the top only while scan_en is set, which leaves them constant in mission
  // mode and times them in shift mode alone.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_chain
    assign tile_scan_in[t] = scan_in[TILE_CHAINS*t +: TILE_CHAINS] & {TILE_CHAINS{scan_en}};
    assign scan_out[TILE_CHAINS*t +: TILE_CHAINS] = tile_scan_out[t] & {TILE_CHAINS{scan_en}};
  end

  // chains of the top's own flops are stitched by the flow
  assign scan_out[34:TILE_CHAINS*TILES] = '0;

endmodule
