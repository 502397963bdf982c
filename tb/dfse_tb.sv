module dfse_tb;

  import dfse_pkg::*;

  `include "tests/cases/stream/case.svh"
  `include "tests/cases/ties/case.svh"

  localparam int MAX_BEATS = 32768;
  localparam int MAX_BLOCKS = MAX_BEATS / 8;
  localparam int CYCLE_BEATS = (STREAM_BEATS / 8) * 8;
  localparam int RESET_GRACE = 3;
  localparam int LATENCY_LIMIT = 640;
  localparam int SLOT_STOP_BLOCK = 77;
  localparam int SNAPSHOT_WAIT = 40;
  localparam int RESET_PULSES = 24;
  localparam int ERROR_LIMIT = 20;
  localparam int NEVER = 32'h7fff_ffff;

  localparam int CASE_STREAM = 0;
  localparam int CASE_TIES = 1;

  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_T = 2;
  localparam int SET_C = 3;
  localparam int SET_S = 4;

  localparam int FEED_FULL = 0;
  localparam int FEED_LANE = 1;
  localparam int FEED_RANDOM = 2;
  localparam int FEED_BURST = 3;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COMMIT = 12'h008;
  localparam logic [11:0] SWITCH_BLOCK = 12'h00c;
  localparam logic [11:0] ACTIVE_BLOCK = 12'h010;
  localparam logic [11:0] LOST_COUNT = 12'h014;
  localparam logic [11:0] TAP0 = 12'h040;
  localparam logic [11:0] LEVEL0 = 12'h080;

  localparam logic [31:0] CONFIGURED = 32'h1;
  localparam logic [31:0] PENDING = 32'h2;
  localparam logic [31:0] LATE = 32'h4;
  localparam logic [31:0] LOST = 32'h8;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sample_valid = 1'b0;
  logic [447:0] sample_data = '0;
  logic decision_valid;
  logic [127:0] decision_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [34:0] scan_in = '0;
  logic [34:0] scan_out;

  dfse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .decision_valid(decision_valid),
    .decision_data(decision_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset so that its edges never meet those of clk
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
  end

  // vectors from the reference model
  logic [447:0] stream_samples [STREAM_BEATS];
  logic [127:0] stream_decisions_a [8 * STREAM_BLOCKS];
  logic [127:0] stream_decisions_b [8 * STREAM_BLOCKS];
  logic [127:0] stream_decisions_c [8 * STREAM_BLOCKS];
  logic [127:0] stream_decisions_s [8 * STREAM_BLOCKS];
  logic [447:0] ties_samples [TIES_BEATS];
  logic [127:0] ties_decisions [8 * TIES_BLOCKS];
  logic [127:0] ties_decisions_s [8 * TIES_BLOCKS];
  logic [7:0] coef_a [14];
  logic [7:0] coef_b [14];
  logic [7:0] coef_t [14];
  logic [7:0] coef_c [14];
  logic [7:0] coef_s [14];

  initial begin
    $readmemh("tests/cases/stream/samples.hex", stream_samples);
    $readmemh("tests/cases/stream/decisions_a.hex", stream_decisions_a);
    $readmemh("tests/cases/stream/decisions_b.hex", stream_decisions_b);
    $readmemh("tests/cases/stream/coef_a.hex", coef_a);
    $readmemh("tests/cases/stream/coef_b.hex", coef_b);
    $readmemh("tests/cases/stream/decisions_c.hex", stream_decisions_c);
    $readmemh("tests/cases/stream/coef_c.hex", coef_c);
    $readmemh("tests/cases/stream/decisions_s.hex", stream_decisions_s);
    $readmemh("tests/cases/stream/coef_s.hex", coef_s);
    $readmemh("tests/cases/ties/samples.hex", ties_samples);
    $readmemh("tests/cases/ties/decisions_t.hex", ties_decisions);
    $readmemh("tests/cases/ties/decisions_s.hex", ties_decisions_s);
    $readmemh("tests/cases/ties/coef_t.hex", coef_t);
  end

  function automatic logic [7:0] coef(int set, int index);
    case (set)
      SET_A: return coef_a[index];
      SET_B: return coef_b[index];
      SET_C: return coef_c[index];
      SET_S: return coef_s[index];
      default: return coef_t[index];
    endcase
  endfunction

  function automatic string set_name(int set);
    case (set)
      SET_A: return "a";
      SET_B: return "b";
      SET_C: return "c";
      SET_S: return "s";
      default: return "t";
    endcase
  endfunction

  // error reporting
  int workload_beats = 12288;
  int errors = 0;
  int error_limit = ERROR_LIMIT;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // stream state, one epoch per core reset
  int case_id = CASE_STREAM;
  bit cyclic = 1'b0;
  bit allow_loss = 1'b0;
  bit stream_live = 1'b0;
  int in_cycle [MAX_BEATS];
  int beats_in = 0;
  int out_block = 0;
  int out_beat = 0;
  int out_cycle [MAX_BEATS];
  bit block_lost [MAX_BLOCKS];
  int lost_blocks = 0;
  int max_latency = 0;
  int hold_from = NEVER;
  int switch_block [$];
  int switch_set [$];

  function automatic int case_blocks();
    return case_id == CASE_TIES ? TIES_BLOCKS : STREAM_BLOCKS;
  endfunction

  // beats that complete every modelled block, and the next block's own beats
  function automatic int case_feed();
    int beats;
    beats = case_id == CASE_TIES ? TIES_BEATS : STREAM_BEATS;
    return beats < 8 * case_blocks() + 8 ? beats : 8 * case_blocks() + 8;
  endfunction

  function automatic logic [447:0] beat_data(int beat);
    if (case_id == CASE_TIES)
      return ties_samples[beat];
    if (cyclic)
      return stream_samples[beat % CYCLE_BEATS];
    return stream_samples[beat];
  endfunction

  // in the cyclic workload block k repeats model block k mod 168, except
  // where its warm-up or trailing beat comes from the wrap
  function automatic int model_block(int block);
    int index;
    if (!cyclic)
      return block < case_blocks() ? block : -1;
    index = block % (CYCLE_BEATS / 8);
    if (block >= CYCLE_BEATS / 8 && index == 0)
      return -1;
    if (index >= case_blocks() || 8 * index + 8 >= CYCLE_BEATS)
      return -1;
    return index;
  endfunction

  function automatic int set_of(int block);
    int set;
    set = switch_set[0];
    foreach (switch_block[n])
      if (block >= switch_block[n])
        set = switch_set[n];
    return set;
  endfunction

  function automatic logic [127:0] expected_beat(int set, int line);
    case (set)
      SET_A: return stream_decisions_a[line];
      SET_B: return stream_decisions_b[line];
      SET_C: return stream_decisions_c[line];
      SET_S: return case_id == CASE_TIES ? ties_decisions_s[line] : stream_decisions_s[line];
      default: return ties_decisions[line];
    endcase
  endfunction

  function automatic int completed_blocks();
    return beats_in > 0 ? (beats_in - 1) / 8 : 0;
  endfunction

  // one output beat, strictly in block order
  int block_zero_beats = 0;
  int block_bad_beats = 0;
  int block_latency = 0;
  string block_first_bad = "";

  function automatic void check_beat(logic [127:0] data, int when);
    int block;
    int beat;
    int model;
    int trailing;
    int set;
    logic [127:0] expected;
    block = out_block;
    beat = out_beat;
    model = model_block(block);
    trailing = 8 * block + 8;
    if (8 * block + beat < MAX_BEATS)
      out_cycle[8 * block + beat] = when;
    if (trailing >= MAX_BEATS || in_cycle[trailing] < 0 || in_cycle[trailing] >= when)
      fail($sformatf("block %0d beat %0d left before the block's trailing beat %0d entered", block, beat, trailing));
    if (data == '0)
      block_zero_beats++;
    if (model >= 0) begin
      set = set_of(block);
      expected = expected_beat(set, 8 * model + beat);
      if (data !== expected) begin
        block_bad_beats++;
        if (block_first_bad == "")
          block_first_bad = $sformatf("block %0d beat %0d (set %s) at cycle %0d, trailing beat in at cycle %0d: expected %h, got %h",
                                      block, beat, set_name(set), when, in_cycle[trailing], expected, data);
      end
      if (when - in_cycle[8 * block + beat] > block_latency)
        block_latency = when - in_cycle[8 * block + beat];
    end
    out_beat++;
    if (out_beat < 8)
      return;

    // block complete
    if (block_zero_beats == 8 && (model < 0 || block_bad_beats > 0)) begin
      if (!allow_loss)
        fail($sformatf("block %0d left as zeros (a lost block) where no loss can occur", block));
      else if (block < 16 * ENGINES_PER_TILE)
        fail($sformatf("block %0d was lost although its engine had a free sample slot", block));
      if (block < MAX_BLOCKS)
        block_lost[block] = 1'b1;
      lost_blocks++;
    end else begin
      if (block_bad_beats > 0)
        fail($sformatf("%0d of 8 beats wrong, first %s", block_bad_beats, block_first_bad));
      if (block_latency > max_latency)
        max_latency = block_latency;
    end
    out_block++;
    out_beat = 0;
    block_zero_beats = 0;
    block_bad_beats = 0;
    block_latency = 0;
    block_first_bad = "";
  endfunction

  // output monitor
  int reset_cycles = 0;
  int reset_cycle = NEVER;
  bit armed = 1'b0;
  bit have_last = 1'b0;
  logic [127:0] last_data = '0;
  int sample_beat = -1;
  logic [127:0] queued_data [$];
  int queued_cycle [$];

  always @(negedge clk) begin
    cycle++;
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;
    if (reset_cycles == 1)
      reset_cycle = cycle;
    if (reset_cycles == 8)
      armed = 1'b1;
    if (!rst_n)
      have_last = 1'b0;
    if (!rst_n && reset_cycles > RESET_GRACE)
      stream_live = 1'b0;

    // A pulse that one edge samples low clears the outputs at the same edge as a long reset,
    // while beats of the old stream may still leave in the two cycles before it.
    if (cycle - reset_cycle == RESET_GRACE) begin
      stream_live = 1'b0;
      have_last = 1'b0;
      if (armed && decision_data !== '0)
        fail($sformatf("decision_data is %h on the third clk edge after rst_n fell, expected 0", decision_data));
    end

    if (armed) begin
      if (sample_valid && sample_beat >= 0) begin
        in_cycle[sample_beat] = cycle;
        beats_in = sample_beat + 1;
      end
      if (decision_valid) begin
        if (!stream_live)
          fail($sformatf("decision beat %h while no stream runs", decision_data));
        else begin
          queued_data.push_back(decision_data);
          queued_cycle.push_back(cycle);
        end
        have_last = 1'b1;
        last_data = decision_data;
      end else if (have_last && decision_data !== last_data) begin
        fail($sformatf("decision_data changed from %h to %h while decision_valid was low", last_data, decision_data));
        last_data = decision_data;
      end
      while (queued_data.size() > 0 && out_block < hold_from)
        check_beat(queued_data.pop_front(), queued_cycle.pop_front());
    end
  end

  // sample driver
  int feed_mode = FEED_LANE;
  int feed_next = 0;
  int feed_end = 0;
  int feed_percent = 60;
  int lane_phase = 0;
  int burst_valid = 850;
  int burst_period = 1024;
  int burst_start = 0;
  bit garbage = 1'b0;
  bit hold_core_reset = 1'b1;
  bit beat_at_release = 1'b0;
  bit beat_at_apb_release = 1'b0;

  function automatic logic [447:0] random_beat();
    logic [447:0] beat;
    for (int i = 0; i < 14; i++)
      beat[32 * i +: 32] = $urandom;
    return beat;
  endfunction

  function automatic bit feed_slot();
    case (feed_mode)
      FEED_FULL: return 1'b1;
      FEED_LANE: return ((lane_phase + 1) * 425) / 512 != (lane_phase * 425) / 512;
      FEED_BURST: return (cycle - burst_start) % burst_period < burst_valid;
      default: return $urandom_range(99) < feed_percent;
    endcase
  endfunction

  always @(posedge clk) begin
    lane_phase = (lane_phase + 1) % 512;
    rst_n <= !hold_core_reset;
    if (garbage || (!rst_n && !hold_core_reset && beat_at_release)) begin
      sample_valid <= 1'b1;
      sample_data <= random_beat();
      sample_beat <= -1;
    end else if (feed_next < feed_end && (feed_slot() || beat_at_apb_release)) begin
      if (beat_at_apb_release)
        $display("beat %0d offered in the first clk cycle after presetn", feed_next);
      sample_valid <= 1'b1;
      sample_data <= beat_data(feed_next);
      sample_beat <= feed_next;
      feed_next++;
    end else begin
      sample_valid <= 1'b0;
      sample_data <= random_beat();
      sample_beat <= -1;
    end
    beat_at_apb_release = 1'b0;
  end

  task automatic feed(int mode, int beats);
    feed_mode = mode;
    feed_end = beats;
    burst_start = cycle + 1;
  endtask

  task automatic wait_fed();
    wait (feed_next >= feed_end);
    repeat (2) @(negedge clk);
  endtask

  task automatic start_epoch(int set, int which, bit repeat_stream);
    if (queued_data.size() > 0)
      fail($sformatf("%0d decision beats of the previous stream were never checked", queued_data.size()));
    queued_data.delete();
    queued_cycle.delete();
    case_id = which;
    cyclic = repeat_stream;
    foreach (in_cycle[i])
      in_cycle[i] = -1;
    foreach (block_lost[i])
      block_lost[i] = 1'b0;
    beats_in = 0;
    out_block = 0;
    out_beat = 0;
    block_zero_beats = 0;
    block_bad_beats = 0;
    block_latency = 0;
    block_first_bad = "";
    lost_blocks = 0;
    hold_from = NEVER;
    switch_block = '{0};
    switch_set = '{set};
    feed_next = 0;
    feed_end = 0;
    stream_live = 1'b1;
  endtask

  task automatic add_switch(int block, int set);
    switch_block.push_back(block);
    switch_set.push_back(set);
  endtask

  task automatic wait_blocks(int blocks, int limit, string what);
    int deadline;
    deadline = cycle + limit;
    while ((out_block < blocks || queued_data.size() > 0) && cycle < deadline)
      @(negedge clk);
    if (out_block < blocks)
      fail($sformatf("%s: %0d of %0d blocks left within %0d cycles", what, out_block, blocks, limit));
  endtask

  task automatic expect_blocks(int blocks, string what);
    if (out_block != blocks || out_beat != 0 || queued_data.size() > 0)
      fail($sformatf("%s: %0d blocks and %0d beats left, expected exactly %0d blocks",
                     what, out_block, out_beat + queued_data.size(), blocks));
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // apb, driven 1 ns after the pclk edge because Verilator runs a non-blocking
  // assignment of an initial process as a blocking one
  task automatic pclk_edge();
    @(posedge pclk);
    #1;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              input bit at_edge = 1'b0);
    if (!at_edge)
      pclk_edge();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    pclk_edge();
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!apb_pready && waits < 100) begin
      waits++;
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    pclk_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (waits >= 100)
      fail($sformatf("APB %s of %h never completed", write ? "write" : "read", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, waits);
    if (error)
      fail($sformatf("write of %h to %h completed with apb_pslverr", data, address));
    if (waits != 0)
      fail($sformatf("write to %h held apb_pready low for %0d access cycles", address, waits));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_transfer(1'b0, address, '0, data, error, waits);
    if (error)
      fail($sformatf("read of %h completed with apb_pslverr", address));
    if (waits != 0)
      fail($sformatf("read of %h held apb_pready low for %0d access cycles", address, waits));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic apb_expect_masked(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== expected)
      fail($sformatf("%s read %h from %h, expected %h under mask %h", what, data, address, expected, mask));
  endtask

  task automatic apb_refused(bit write, logic [11:0] address, logic [31:0] data, string what);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_transfer(write, address, data, read_data, error, waits);
    if (!error)
      fail($sformatf("%s: %s of %h completed without apb_pslverr", what, write ? "write" : "read", address));
  endtask

  task automatic apb_status(output logic [31:0] status);
    apb_read(STATUS, status);
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int reads, string what);
    logic [31:0] status;
    int count;
    count = 0;
    apb_status(status);
    while ((status & mask) != value && count < reads) begin
      count++;
      apb_status(status);
    end
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS still %h after %0d reads", what, status, reads));
  endtask

  // the snapshot can lag the core by two refreshes of about eight pclk cycles
  task automatic settle();
    repeat (SNAPSHOT_WAIT) @(posedge pclk);
  endtask

  task automatic write_coefs(int set);
    for (int i = 0; i < 10; i++)
      apb_write(TAP0 + 12'(4 * i), {24'h0, coef(set, i)});
    for (int i = 0; i < 4; i++)
      apb_write(LEVEL0 + 12'(4 * i), {24'h0, coef(set, 10 + i)});
  endtask

  task automatic expect_coefs(int set, string what);
    for (int i = 0; i < 10; i++)
      apb_expect(TAP0 + 12'(4 * i), {24'h0, coef(set, i)}, what);
    for (int i = 0; i < 4; i++)
      apb_expect(LEVEL0 + 12'(4 * i), {24'h0, coef(set, 10 + i)}, what);
  endtask

  task automatic expect_reset_values(string what);
    apb_expect(CTRL, 0, what);
    apb_expect(COMMIT, 0, what);
    apb_expect(SWITCH_BLOCK, 0, what);
    for (int i = 0; i < 10; i++)
      apb_expect(TAP0 + 12'(4 * i), 0, what);
    for (int i = 0; i < 4; i++)
      apb_expect(LEVEL0 + 12'(4 * i), 0, what);
  endtask

  // first commit; beats offered before it must be dropped
  task automatic configure(int set, logic [15:0] switch_at);
    garbage = 1'b1;
    write_coefs(set);
    apb_write(SWITCH_BLOCK, {16'h0, switch_at});
    apb_write(CTRL, 1);
    garbage = 1'b0;
    repeat (2) @(posedge pclk);
    apb_write(COMMIT, 1);
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "first commit");
    settle();
    apb_expect(STATUS, CONFIGURED, "after the first commit");
    apb_expect(ACTIVE_BLOCK, 0, "a commit before the stream applies from block 0:");
  endtask

  task automatic power_on();
    fork
      begin
        repeat (6) pclk_edge();
        presetn = 1'b1;
      end
      begin
        repeat (64) @(posedge clk);
        hold_core_reset = 1'b0;
      end
    join
    repeat (4) @(posedge pclk);
  endtask

  function automatic int current_block();
    return beats_in / 8;
  endfunction

  // runs
  task automatic run_workload();
    int rounds;
    int first;
    int last;
    int kept;
    string pattern;
    real rate;
    logic [31:0] lost_count;
    logic [31:0] lost_before;
    int lost_rises;
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b1);
    allow_loss = 1'b1;
    feed(FEED_FULL, workload_beats);

    // LOST_COUNT read back to back while it counts, each read one whole snapshot
    lost_before = 0;
    lost_rises = 0;
    while (feed_next < feed_end) begin
      apb_read(LOST_COUNT, lost_count);
      if (lost_count < lost_before)
        fail($sformatf("LOST_COUNT read %0d after %0d", lost_count, lost_before));
      else if (lost_count > lost_before)
        lost_rises++;
      lost_before = lost_count;
    end
    if (lost_rises < 2)
      fail($sformatf("LOST_COUNT changed %0d times while it was read", lost_rises));
    wait_fed();
    wait_blocks(completed_blocks(), 3000, "after the input stopped");
    idle_cycles(800);
    expect_blocks(completed_blocks(), "after the input stopped");

    // throughput is taken between the last blocks of the first and the last
    // round with a lost block, since losses repeat in a pattern under overload
    // and both ends then sit at the same phase of it
    rounds = out_block / (TILES * ENGINES_PER_TILE);
    first = -1;
    last = -1;
    pattern = "";
    for (int r = 0; r < rounds; r++) begin
      kept = 0;
      for (int k = 0; k < TILES * ENGINES_PER_TILE; k++)
        if (!block_lost[TILES * ENGINES_PER_TILE * r + k])
          kept++;
      pattern = {pattern, $sformatf(" %0d", kept)};
      if (kept < TILES * ENGINES_PER_TILE && r >= 2) begin
        if (first < 0)
          first = r;
        last = r;
      end
    end
    $display("workload: %0d blocks, %0d lost, blocks kept per round:%s", out_block, lost_blocks, pattern);
    if (first < 0 || last == first)
      fail("fewer than two rounds lost blocks, so the run never reached a steady state");
    else begin
      first = TILES * ENGINES_PER_TILE * (first + 1) - 1;
      last = TILES * ENGINES_PER_TILE * (last + 1) - 1;
      kept = 0;
      for (int k = first + 1; k <= last; k++)
        if (!block_lost[k])
          kept++;
      rate = 512.0 * kept / (out_cycle[8 * last] - out_cycle[8 * first]);
      $display("workload: %0d blocks kept after block %0d up to block %0d, in %0d cycles",
               kept, first, last, out_cycle[8 * last] - out_cycle[8 * first]);
      $display("FIGURE symbols_per_cycle %0.3f", rate);
    end
    if (lost_blocks == 0)
      fail($sformatf("no block was lost in %0d blocks at full rate", out_block));

    // the block after the last complete one is dispatched, and may be lost,
    // before the input stops
    settle();
    apb_read(LOST_COUNT, lost_count);
    if (lost_count < lost_blocks || lost_count > lost_blocks + 1)
      fail($sformatf("LOST_COUNT is %0d, but %0d blocks left as zeros", lost_count, lost_blocks));
    apb_expect(STATUS, CONFIGURED | LOST, "after lost blocks");
    apb_write(STATUS, LATE);
    apb_expect(STATUS, CONFIGURED | LOST, "a W1C of LATE");
    apb_write(STATUS, LOST);
    apb_expect(STATUS, CONFIGURED, "a W1C of LOST");
    settle();
    apb_expect(STATUS, CONFIGURED, "refreshes after a W1C of LOST");
    apb_expect(LOST_COUNT, lost_count, "LOST_COUNT after a W1C of LOST");
  endtask

  // +burst_valid=N offers N valid beats at the start of every burst_period cycles, over +beats
  // of the repeated stream, in place of the lane pattern. Such bunched input lies outside the
  // latency bound's conditions, so that run reports its figure without the limit.
  task automatic run_latency();
    bit burst;
    burst = $value$plusargs("burst_valid=%d", burst_valid);
    void'($value$plusargs("burst_period=%d", burst_period));
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, burst);
    feed(burst ? FEED_BURST : FEED_LANE, burst ? workload_beats : case_feed());
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(burst ? completed_blocks() : case_blocks(), "end of the stream");
    if (out_block <= 16 * ENGINES_PER_TILE)
      fail($sformatf("the stream ended at block %0d, before every slot was reused", out_block));
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency > LATENCY_LIMIT && !burst)
      fail($sformatf("a decision left %0d cycles after its sample entered, over the limit of %0d", max_latency, LATENCY_LIMIT));
    settle();
    apb_expect(STATUS, CONFIGURED, "end of the stream");
    apb_expect(LOST_COUNT, 0, "end of the stream");
  endtask

  task automatic run_core_reset();
    logic [31:0] read_data;
    bit error;
    int waits;
    power_on();
    configure(SET_A, 16'h7000);
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed(FEED_LANE, case_feed());

    // reset under traffic, beats offered throughout
    wait (out_block >= 12);
    @(posedge decision_valid);
    @(posedge clk);
    hold_core_reset = 1'b1;
    garbage = 1'b1;
    feed_end = feed_next;
    expect_coefs(SET_A, "during rst_n");
    apb_expect(CTRL, 1, "during rst_n");
    apb_expect(SWITCH_BLOCK, 32'h0000_7000, "during rst_n");
    @(posedge clk);
    hold_core_reset = 1'b0;

    // read set up in the first pclk cycle after rst_n ends
    @(posedge rst_n);
    apb_transfer(1'b0, CTRL, '0, read_data, error, waits);
    if (error || waits != 0 || read_data !== 1)
      fail($sformatf("read of CTRL set up in the first cycle after rst_n: %h, pslverr %b, %0d wait cycles", read_data, error, waits));
    repeat (100) @(posedge clk);
    garbage = 1'b0;
    settle();
    apb_expect(STATUS, 0, "after rst_n");
    apb_expect(LOST_COUNT, 0, "after rst_n");
    expect_coefs(SET_A, "after rst_n");

    // recommit with the other set, ENABLE still set and SWITCH_BLOCK far ahead of block 0
    write_coefs(SET_B);
    apb_write(COMMIT, 1);
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit after rst_n");
    settle();
    apb_expect(ACTIVE_BLOCK, 0, "commit after rst_n");
    apb_expect(STATUS, CONFIGURED, "commit after rst_n");
    start_epoch(SET_B, CASE_STREAM, 1'b0);
    feed(FEED_LANE, case_feed());

    // commit while rst_n is held, beat in the first cycle after release
    wait (out_block >= 6);
    @(posedge decision_valid);
    @(posedge clk);
    hold_core_reset = 1'b1;
    feed_end = feed_next;
    write_coefs(SET_A);
    apb_write(SWITCH_BLOCK, 32'h0000_c000);
    apb_write(COMMIT, 1);
    wait_status(PENDING, PENDING, 0, "commit during rst_n");
    beat_at_release = 1'b1;
    @(posedge clk);
    hold_core_reset = 1'b0;
    repeat (2) @(posedge clk);
    beat_at_release = 1'b0;
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit raised during rst_n");
    settle();
    apb_expect(STATUS, CONFIGURED, "commit raised during rst_n");
    apb_expect(ACTIVE_BLOCK, 0, "commit raised during rst_n");
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed(FEED_LANE, 8 * 20 + 8);
    wait_fed();
    wait_blocks(20, 1500, "stream after the second rst_n");
    idle_cycles(800);
    expect_blocks(20, "stream after the second rst_n");

    // set b written during rst_n, COMMIT set up in the first pclk cycle after it ends
    @(posedge clk);
    hold_core_reset = 1'b1;
    write_coefs(SET_B);
    @(posedge clk);
    hold_core_reset = 1'b0;
    @(posedge rst_n);
    apb_transfer(1'b1, COMMIT, 1, read_data, error, waits);
    if (error || waits != 0)
      fail($sformatf("COMMIT set up in the first cycle after rst_n: pslverr %b, %0d wait cycles", error, waits));
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit in the first cycle after rst_n");
    settle();
    apb_expect(ACTIVE_BLOCK, 0, "commit in the first cycle after rst_n");
    start_epoch(SET_B, CASE_STREAM, 1'b0);
    feed(FEED_LANE, 8 * 20 + 8);
    wait_fed();
    wait_blocks(20, 1500, "stream after the third rst_n");
    idle_cycles(800);
    expect_blocks(20, "stream after the third rst_n");
  endtask

  // Every stream starts at phase 0 of the lane pattern, so it repeats the one before it cycle
  // for cycle. Pulse p comes p cycles after block 128 began to leave, and the pulses step through
  // 24 cycles, about two and a half blocks, as the tiles' reset edge meets a last word only by
  // chance.
  task automatic run_reset_pulse();
    int sets [4] = '{SET_B, SET_C, SET_S, SET_A};
    int set;
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    @(negedge clk);
    lane_phase = 0;
    feed(FEED_LANE, case_feed());

    for (int pulse = 0; pulse < RESET_PULSES; pulse++) begin
      wait (8 * out_block + out_beat > 8 * 16 * ENGINES_PER_TILE);
      repeat (pulse) @(negedge clk);
      hold_core_reset = 1'b1;
      @(negedge clk);
      hold_core_reset = 1'b0;
      feed_end = feed_next;
      $display("core reset pulse %0d at cycle %0d, %0d cycles after block 128 began to leave",
               pulse, cycle, cycle - out_cycle[8 * 16 * ENGINES_PER_TILE]);

      // restart as after any core reset
      set = sets[pulse % 4];
      garbage = 1'b1;
      write_coefs(set);
      apb_write(CTRL, 1);
      garbage = 1'b0;
      apb_write(COMMIT, 1);
      wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit after a core reset pulse");
      start_epoch(set, CASE_STREAM, 1'b0);
      @(negedge clk);
      lane_phase = 0;
      feed(FEED_LANE, case_feed());
    end

    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream after the last pulse");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream after the last pulse");
  endtask

  // Release presetn and read ACTIVE_BLOCK, STATUS and LOST_COUNT back to back from the first
  // pclk cycle after it. Each read is sampled at the edge before its completing edge, so a
  // read sampled at t sees a snapshot taken by t - 10 ns and the arrival of the first snapshot
  // is bracketed by two reads.
  task automatic snapshot_after_presetn(int earliest, int latest, string what, output int active);
    logic [11:0] address;
    logic [31:0] read_data;
    bit error;
    int waits;
    realtime released;
    realtime sampled;
    realtime empty_at;
    realtime seen_at;
    active = -1;
    empty_at = 0.0;
    seen_at = -1.0;
    pclk_edge();
    presetn = 1'b1;
    released = $realtime;
    for (int i = 0; i < 15; i++) begin
      address = i % 3 == 0 ? ACTIVE_BLOCK : i % 3 == 1 ? STATUS : LOST_COUNT;
      apb_transfer(1'b0, address, '0, read_data, error, waits, 1'b1);
      sampled = $realtime - 11.0 - released;
      if (error || waits != (i == 0 ? 2 : 0))
        fail($sformatf("%s: read %0d after presetn completed with pslverr %b after %0d wait cycles", what, i, error, waits));
      if (seen_at < 0.0 && read_data != 0)
        seen_at = sampled;
      if (seen_at < 0.0)
        empty_at = sampled;
      else if (address == STATUS && read_data != CONFIGURED)
        fail($sformatf("%s: STATUS read %h %0.1f ns after presetn, expected %h", what, read_data, sampled, CONFIGURED));
      else if (address == LOST_COUNT && read_data != 0)
        fail($sformatf("%s: LOST_COUNT read %0d %0.1f ns after presetn, expected 0", what, read_data, sampled));
      else if (address == ACTIVE_BLOCK && active < 0 && (read_data < earliest || read_data > latest))
        fail($sformatf("%s: ACTIVE_BLOCK read %0d %0.1f ns after presetn, expected %0d to %0d",
                       what, read_data, sampled, earliest, latest));
      else if (address == ACTIVE_BLOCK && active >= 0 && read_data != active)
        fail($sformatf("%s: ACTIVE_BLOCK read %0d %0.1f ns after presetn, after it had read %0d",
                       what, read_data, sampled, active));
      if (seen_at >= 0.0 && address == ACTIVE_BLOCK)
        active = read_data;
    end
    if (seen_at < 0.0)
      fail($sformatf("%s: no snapshot within %0.1f ns after presetn", what, empty_at));
    else if (seen_at - 10.0 > 100.0)
      fail($sformatf("%s: the first snapshot after presetn came %0.1f to %0.1f ns after it rose, over 100 ns",
                     what, empty_at, seen_at - 10.0));
    else
      $display("%s: first snapshot %0.1f to %0.1f ns after presetn rose", what, empty_at, seen_at - 10.0);
  endtask

  task automatic run_apb_reset();
    logic [31:0] read_data;
    bit error;
    int waits;
    int switch_first;
    int switch_second;
    int switch_third;
    int switch_fourth;
    int switch_fifth;
    int switch_sixth;
    int switch_seventh;
    int earliest;
    int latest;
    int active;
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed_percent = 20;
    feed(FEED_RANDOM, case_feed());
    wait (out_block >= 4);

    // read held across presetn, started once the synchronized reset has acted
    pclk_edge();
    presetn = 1'b0;
    repeat (3) pclk_edge();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = CTRL;
    pclk_edge();
    apb_penable = 1'b1;
    repeat (4) begin
      @(negedge pclk);
      if (apb_pready)
        fail("apb_pready high in an access cycle during the synchronized presetn");
    end
    pclk_edge();
    presetn = 1'b1;
    beat_at_apb_release = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!apb_pready && waits < 20) begin
      waits++;
      @(negedge pclk);
    end
    if (waits != 3)
      fail($sformatf("a read held across presetn waited %0d access cycles after presetn rose, expected 3", waits));
    if (waits >= 20)
      fail("a read held across presetn never completed");
    else if (apb_prdata !== 0 || apb_pslverr)
      fail($sformatf("a read of CTRL held across presetn gave %h, pslverr %b", apb_prdata, apb_pslverr));
    pclk_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    expect_reset_values("after presetn");
    settle();
    apb_expect(STATUS, CONFIGURED, "after presetn");
    apb_expect(ACTIVE_BLOCK, 0, "after presetn");
    apb_expect(LOST_COUNT, 0, "after presetn");

    // write in the first cycle after presetn
    pclk_edge();
    presetn = 1'b0;
    repeat (3) pclk_edge();
    presetn = 1'b1;
    beat_at_apb_release = 1'b1;
    apb_transfer(1'b1, SWITCH_BLOCK, 32'h0000_2a5c, read_data, error, waits, 1'b1);
    if (waits != 2)
      fail($sformatf("a write set up in the first cycle after presetn waited %0d access cycles, expected 2", waits));
    if (error)
      fail("a write in the first cycle after presetn completed with apb_pslverr");
    apb_expect(SWITCH_BLOCK, 32'h0000_2a5c, "write in the first cycle after presetn:");

    // presetn while the core holds a captured set
    write_coefs(SET_B);
    switch_first = current_block() + 20;
    apb_write(SWITCH_BLOCK, switch_first);
    apb_write(COMMIT, 1);
    add_switch(switch_first, SET_B);
    repeat (30) pclk_edge();
    presetn = 1'b0;
    repeat (3) pclk_edge();
    presetn = 1'b1;
    beat_at_apb_release = 1'b1;
    repeat (4) @(posedge pclk);
    apb_expect_masked(STATUS, ~CONFIGURED, 0, "after presetn during a load");
    wait (beats_in > 8 * switch_first + 64);
    settle();
    apb_expect(ACTIVE_BLOCK, switch_first, "switch across presetn");
    apb_expect(STATUS, CONFIGURED, "switch across presetn");

    // next commit after the interrupted handshake
    idle_cycles(400);
    write_coefs(SET_A);
    switch_second = current_block() + 8;
    if (8 * switch_second + 64 > case_feed())
      fail("the stream is too short for the commit after presetn");
    apb_write(SWITCH_BLOCK, switch_second);
    apb_write(COMMIT, 1);
    add_switch(switch_second, SET_A);
    wait_status(PENDING, 0, 300, "commit after presetn");
    settle();
    apb_expect(ACTIVE_BLOCK, switch_second, "commit after presetn");
    apb_expect(STATUS, CONFIGURED, "commit after presetn");

    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream");

    // new stream after rst_n, slow enough for a commit across an armed switch
    @(posedge clk);
    hold_core_reset = 1'b1;
    repeat (20) @(posedge clk);
    hold_core_reset = 1'b0;
    repeat (20) @(posedge clk);
    apb_write(CTRL, 1);
    apb_write(COMMIT, 1);
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit after rst_n");
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed(FEED_RANDOM, case_feed());
    wait (beats_in >= 32);

    // presetn while a switch is armed, then a new commit before that switch
    // the new request must wait, so the armed switch keeps its own set and block
    write_coefs(SET_B);
    switch_third = current_block() + 28;
    switch_fourth = switch_third + 22;
    if (8 * switch_fourth + 64 > case_feed())
      fail($sformatf("the stream is too short for a commit across an armed switch at block %0d", switch_third));
    apb_write(SWITCH_BLOCK, switch_third);
    apb_write(COMMIT, 1);
    add_switch(switch_third, SET_B);
    repeat (10) pclk_edge();
    presetn = 1'b0;
    repeat (3) pclk_edge();
    presetn = 1'b1;
    beat_at_apb_release = 1'b1;
    repeat (4) @(posedge pclk);
    write_coefs(SET_A);
    apb_write(SWITCH_BLOCK, switch_fourth);
    apb_write(COMMIT, 1);
    add_switch(switch_fourth, SET_A);
    if (current_block() >= switch_third)
      fail($sformatf("the commit after presetn came at block %0d, after the armed switch", current_block()));
    wait_status(PENDING, 0, 300, "commit across an armed switch");
    settle();
    apb_expect(ACTIVE_BLOCK, switch_fourth, "commit across an armed switch");
    apb_expect(STATUS, CONFIGURED, "commit across an armed switch");

    // presetn alone clears ENABLE while the stream runs on; software restores the
    // registers and commits for a block well ahead before it sets ENABLE again
    pclk_edge();
    presetn = 1'b0;
    repeat (3) pclk_edge();
    presetn = 1'b1;
    beat_at_apb_release = 1'b1;
    repeat (4) @(posedge pclk);
    expect_reset_values("after presetn in mid-traffic");
    write_coefs(SET_B);
    switch_fifth = current_block() + 16;
    if (8 * switch_fifth + 64 > case_feed())
      fail("the stream is too short for the commit before ENABLE");
    apb_write(SWITCH_BLOCK, switch_fifth);
    apb_write(COMMIT, 1);
    add_switch(switch_fifth, SET_B);
    repeat (20) pclk_edge();
    apb_expect_masked(STATUS, PENDING, PENDING, "commit before ENABLE");
    apb_write(CTRL, 1);
    if (current_block() >= switch_fifth)
      fail($sformatf("ENABLE was set at block %0d, after the named block %0d", current_block(), switch_fifth));
    wait_status(PENDING, 0, 300, "commit before ENABLE");
    settle();
    apb_expect(ACTIVE_BLOCK, switch_fifth, "commit before ENABLE");
    apb_expect(STATUS, CONFIGURED, "commit before ENABLE");

    feed(FEED_FULL, case_feed());
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the second stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the second stream");

    // third stream at the lane rate, with switches inside two presetn pulses
    @(posedge clk);
    hold_core_reset = 1'b1;
    repeat (20) @(posedge clk);
    hold_core_reset = 1'b0;
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b1);
    write_coefs(SET_B);
    feed(FEED_LANE, MAX_BEATS - 16);
    switch_sixth = current_block() + 8;
    apb_write(SWITCH_BLOCK, switch_sixth);
    apb_write(COMMIT, 1);
    add_switch(switch_sixth, SET_B);
    write_coefs(SET_C);
    wait_status(PENDING, 0, 300, "switch before the long presetn");

    // The core switches 30 blocks ahead while the register block is in reset. The snapshot
    // that was in flight when presetn fell still shows the switch before.
    switch_seventh = current_block() + 30;
    apb_write(SWITCH_BLOCK, switch_seventh);
    apb_write(COMMIT, 1);
    add_switch(switch_seventh, SET_C);
    #2;
    presetn = 1'b0;
    repeat (250) @(posedge pclk);
    if (current_block() < switch_seventh + 8)
      fail($sformatf("presetn ended at block %0d, before the switch at block %0d", current_block(), switch_seventh));
    snapshot_after_presetn(switch_seventh, switch_seventh, "switch during presetn", active);

    // The named block is behind, so the switch is late. The input stops until the register
    // block is in reset, so the switch comes at the first dispatch after that.
    feed_end = feed_next;
    write_coefs(SET_A);
    earliest = current_block();
    latest = earliest + 2;
    hold_from = earliest - 2;
    apb_write(SWITCH_BLOCK, earliest - 3);
    apb_write(COMMIT, 1);
    #2;
    presetn = 1'b0;
    repeat (30) @(posedge pclk);
    feed(FEED_LANE, MAX_BEATS - 16);
    repeat (70) @(posedge pclk);
    snapshot_after_presetn(earliest, latest, "late switch during presetn", active);
    $display("late switch at block %0d during presetn, named block %0d", active, earliest - 3);
    add_switch(active, SET_A);
    hold_from = NEVER;
    settle();
    apb_expect(STATUS, CONFIGURED, "late switch during presetn, later snapshots:");
    apb_expect(ACTIVE_BLOCK, active, "late switch during presetn, later snapshots:");

    feed_end = 8 * (current_block() + 12) + 8;
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the third stream");
    idle_cycles(800);
    expect_blocks(completed_blocks(), "end of the third stream");
  endtask

  task automatic run_commit();
    logic [31:0] active;
    int switch_first;
    int earliest;
    int latest;
    int old_reads;
    bit switched;
    power_on();
    configure(SET_A, 16'h0123);
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed_percent = 35;
    feed(FEED_RANDOM, case_feed());
    write_coefs(SET_B);

    // future switch, then refused commits
    wait (beats_in >= 8 * 24);
    switch_first = current_block() + 24;
    apb_write(SWITCH_BLOCK, switch_first);
    apb_write(COMMIT, 1);
    add_switch(switch_first, SET_B);
    apb_refused(1'b1, COMMIT, 1, "back-to-back commit");
    apb_write(SWITCH_BLOCK, switch_first + 3);
    apb_write(TAP0, {24'h0, coef(SET_A, 0) ^ 8'h30});
    apb_refused(1'b1, COMMIT, 1, "commit while pending");
    wait_status(PENDING, PENDING, 0, "after a refused commit");

    // writes while pending take effect in the registers alone
    apb_expect(SWITCH_BLOCK, switch_first + 3, "SWITCH_BLOCK written while pending:");
    apb_expect(TAP0, {24'h0, coef(SET_A, 0) ^ 8'h30}, "TAP0 written while pending:");
    apb_write(CTRL, 0);
    apb_expect(CTRL, 0, "CTRL written while pending:");

    // ACTIVE_BLOCK read back to back across the switch, each read one whole snapshot
    old_reads = 0;
    switched = 1'b0;
    while (!switched && old_reads < 400) begin
      apb_read(ACTIVE_BLOCK, active);
      if (active == switch_first)
        switched = 1'b1;
      else if (active == 0)
        old_reads++;
      else
        fail($sformatf("ACTIVE_BLOCK read %0d during the switch, expected 0 or %0d", active, switch_first));
    end
    if (old_reads == 0)
      fail("the switch had happened before ACTIVE_BLOCK was first read");
    repeat (4) begin
      apb_read(ACTIVE_BLOCK, active);
      if (active != switch_first)
        fail($sformatf("ACTIVE_BLOCK read %0d after it had read %0d", active, switch_first));
    end
    wait_status(PENDING, 0, 300, "future switch");
    settle();
    apb_expect(ACTIVE_BLOCK, switch_first, "future switch");
    apb_expect(STATUS, CONFIGURED, "future switch");

    // late switch
    write_coefs(SET_A);
    apb_write(SWITCH_BLOCK, current_block() - 3);
    earliest = current_block() - 2;
    hold_from = earliest;
    apb_write(COMMIT, 1);
    latest = current_block() + 4;
    if (8 * latest + 80 > case_feed())
      fail("the stream is too short for the late switch");
    wait_status(PENDING, 0, 300, "late switch");
    settle();
    apb_read(ACTIVE_BLOCK, active);
    if (active < earliest || active > latest)
      fail($sformatf("late switch at block %0d, expected from %0d to %0d", active, earliest, latest));
    add_switch(active, SET_A);
    hold_from = NEVER;
    $display("late switch at block %0d", active);
    apb_expect(STATUS, CONFIGURED | LATE, "late switch");
    apb_write(STATUS, LOST);
    apb_expect(STATUS, CONFIGURED | LATE, "a W1C of LOST");
    apb_write(STATUS, LATE);
    apb_expect(STATUS, CONFIGURED, "a W1C of LATE");
    settle();
    apb_expect(STATUS, CONFIGURED, "refreshes after a W1C of LATE");

    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream");
  endtask

  // Retry COMMIT every three pclk cycles until it is taken. It must be refused until
  // the last block before the pending switch has left the old coefficient slot,
  // which takes at least ENGINE_SYMBOLS cycles from that block's warm-up beat.
  task automatic commit_retry(int pending_switch, string what, output int refusals);
    logic [31:0] read_data;
    bit error;
    int waits;
    int old_beat;
    refusals = 0;
    error = 1'b1;
    while (error && refusals < 400) begin
      apb_transfer(1'b1, COMMIT, 1, read_data, error, waits);
      if (error)
        refusals++;
    end
    old_beat = 8 * (pending_switch - 1) - 1;
    if (error)
      fail($sformatf("%s: COMMIT still refused after %0d tries", what, refusals));
    else if (refusals == 0)
      fail($sformatf("%s: the first COMMIT was taken, so no block held the old slot", what));
    else if (old_beat < 0 || in_cycle[old_beat] < 0 || cycle < in_cycle[old_beat] + ENGINE_SYMBOLS)
      fail($sformatf("%s: COMMIT taken at cycle %0d, while block %0d (warm-up beat in at cycle %0d) still used the old slot",
                     what, cycle, pending_switch - 1, old_beat < 0 ? -1 : in_cycle[old_beat]));
    $display("%s: COMMIT taken at block %0d after %0d refusals", what, current_block(), refusals);
  endtask

  task automatic run_retry();
    int switch_b;
    int switch_c;
    int switch_s;
    int refusals;
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed_percent = 25;
    feed(FEED_RANDOM, case_feed());

    // set b from a block soon to come
    write_coefs(SET_B);
    wait (beats_in >= 8 * 12);
    switch_b = current_block() + 4;
    apb_write(SWITCH_BLOCK, switch_b);
    apb_write(COMMIT, 1);
    add_switch(switch_b, SET_B);

    // set c retried soon after the switch to set b, while the blocks before it still run set a
    write_coefs(SET_C);
    switch_c = switch_b + 40;
    apb_write(SWITCH_BLOCK, switch_c);
    commit_retry(switch_b, "set c behind set b", refusals);
    add_switch(switch_c, SET_C);
    if (current_block() >= switch_c)
      fail($sformatf("set c was taken at block %0d, not ahead of its block %0d", current_block(), switch_c));
    apb_expect(ACTIVE_BLOCK, switch_b, "set c taken:");
    apb_expect(STATUS, CONFIGURED | PENDING, "set c taken:");

    // set s behind set c, which reuses the slot of set b
    write_coefs(SET_S);
    switch_s = switch_c + 40;
    if (8 * switch_s + 64 > case_feed())
      fail("the stream is too short for three switches");
    apb_write(SWITCH_BLOCK, switch_s);
    commit_retry(switch_c, "set s behind set c", refusals);
    add_switch(switch_s, SET_S);
    if (current_block() >= switch_s)
      fail($sformatf("set s was taken at block %0d, not ahead of its block %0d", current_block(), switch_s));
    apb_expect(ACTIVE_BLOCK, switch_c, "set s taken:");
    wait_status(PENDING, 0, 300, "set s");
    settle();
    apb_expect(ACTIVE_BLOCK, switch_s, "set s switched:");
    apb_expect(STATUS, CONFIGURED, "set s switched:");

    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream");
  endtask

  task automatic run_block_numbers();
    logic [31:0] active;
    int behind;
    int ahead;
    int earliest;
    int latest;
    int refusals;
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b0);
    feed_percent = 30;
    feed(FEED_RANDOM, case_feed());

    // behind by the modulo rule, ahead by an ordinary comparison, so the switch is late
    write_coefs(SET_B);
    wait (beats_in >= 8 * 20);
    behind = (current_block() + 32768 + 16) % 65536;
    apb_write(SWITCH_BLOCK, behind);
    earliest = current_block() - 2;
    hold_from = earliest;
    apb_write(COMMIT, 1);
    latest = current_block() + 4;
    wait_status(PENDING, 0, 300, "switch block behind");
    settle();
    apb_read(ACTIVE_BLOCK, active);
    if (active < earliest || active > latest)
      fail($sformatf("switch block %0d: switch at block %0d, expected a late switch from %0d to %0d", behind, active, earliest, latest));
    add_switch(active, SET_B);
    hold_from = NEVER;
    $display("switch block %0d taken at block %0d", behind, active);
    apb_expect(STATUS, CONFIGURED | LATE, "switch block behind:");
    apb_write(STATUS, LATE);

    // lead of 32767 from the block now entering, so the switch stays armed
    write_coefs(SET_C);
    ahead = (current_block() + 32767) % 65536;
    apb_write(SWITCH_BLOCK, ahead);
    apb_write(COMMIT, 1);
    settle();
    apb_expect(STATUS, CONFIGURED | PENDING, "switch block ahead:");
    apb_refused(1'b1, COMMIT, 1, "commit behind an armed switch");
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream");
    apb_expect(STATUS, CONFIGURED | PENDING, "switch block ahead, end of the stream:");
    apb_expect(ACTIVE_BLOCK, active, "switch block ahead, end of the stream:");

    // the armed request is served again after rst_n alone, from block 0
    @(posedge clk);
    hold_core_reset = 1'b1;
    repeat (20) @(posedge clk);
    hold_core_reset = 1'b0;
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "armed request after rst_n");
    settle();
    apb_expect(STATUS, CONFIGURED, "armed request after rst_n:");
    apb_expect(ACTIVE_BLOCK, 0, "armed request after rst_n:");
    apb_expect(SWITCH_BLOCK, ahead, "armed request after rst_n:");
    start_epoch(SET_C, CASE_STREAM, 1'b0);
    feed(FEED_FULL, 8 * 24 + 8);
    wait_fed();
    wait_blocks(24, 1500, "stream after rst_n");
    idle_cycles(800);
    expect_blocks(24, "stream after rst_n");
  endtask

  task automatic run_stop();
    power_on();
    configure(SET_A, 0);
    start_epoch(SET_A, CASE_STREAM, 1'b0);

    // stop right after the trailing beat of block 40
    feed(FEED_RANDOM, 8 * 40 + 9);
    wait_fed();
    idle_cycles(1200);
    expect_blocks(41, "stop after beat 328");
    apb_write(CTRL, 0);

    // stop in the middle of block 90
    feed(FEED_RANDOM, 8 * 90 + 4);
    wait_fed();
    idle_cycles(1200);
    expect_blocks(90, "stop after beat 723");
    apb_expect(CTRL, 0, "after clearing ENABLE");

    feed(FEED_FULL, case_feed());
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream");
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [12] = '{12'h018, 12'h01c, 12'h020, 12'h03c, 12'h068, 12'h07c,
                                 12'h090, 12'h0fc, 12'h100, 12'h7f0, 12'h800, 12'hffc};
    logic [31:0] read_data;
    bit error;
    int waits;
    power_on();
    settle();

    // reset values
    expect_reset_values("reset value:");
    apb_expect(STATUS, 0, "reset value:");
    apb_expect(ACTIVE_BLOCK, 0, "reset value:");
    apb_expect(LOST_COUNT, 0, "reset value:");

    // widths
    apb_write(CTRL, 32'hffff_fffe);
    apb_expect(CTRL, 0, "CTRL bit 0 clear:");
    apb_write(CTRL, 32'hffff_ffff);
    apb_expect(CTRL, 1, "CTRL width:");
    apb_write(SWITCH_BLOCK, 32'hffff_ffff);
    apb_expect(SWITCH_BLOCK, 32'h0000_ffff, "SWITCH_BLOCK width:");
    for (int i = 0; i < 10; i++) begin
      apb_write(TAP0 + 12'(4 * i), 32'hffff_ffff);
      apb_expect(TAP0 + 12'(4 * i), 32'h0000_00ff, "TAP width:");
    end
    for (int i = 0; i < 4; i++) begin
      apb_write(LEVEL0 + 12'(4 * i), 32'hffff_ffff);
      apb_expect(LEVEL0 + 12'(4 * i), 32'h0000_00ff, "LEVEL width:");
    end

    // distinct values, to show every address is decoded apart
    apb_write(SWITCH_BLOCK, 32'h1234_5678);
    for (int i = 0; i < 14; i++)
      apb_write(i < 10 ? TAP0 + 12'(4 * i) : LEVEL0 + 12'(4 * (i - 10)), {24'h0, 8'(8'h5b * (i + 1))});
    apb_write(CTRL, 0);
    apb_expect(SWITCH_BLOCK, 32'h0000_5678, "distinct values:");
    for (int i = 0; i < 14; i++)
      apb_expect(i < 10 ? TAP0 + 12'(4 * i) : LEVEL0 + 12'(4 * (i - 10)), {24'h0, 8'(8'h5b * (i + 1))}, "distinct values:");

    // read-only registers, W1C with nothing set, COMMIT with bit 0 clear
    apb_write(ACTIVE_BLOCK, 32'hffff_ffff);
    apb_write(LOST_COUNT, 32'hffff_ffff);
    apb_write(STATUS, 32'hffff_ffff);
    apb_write(COMMIT, 32'hffff_fffe);
    apb_expect(STATUS, 0, "COMMIT with bit 0 clear:");
    settle();
    apb_expect(STATUS, 0, "read-only writes:");
    apb_expect(ACTIVE_BLOCK, 0, "read-only writes:");
    apb_expect(LOST_COUNT, 0, "read-only writes:");
    apb_expect(COMMIT, 0, "COMMIT reads 0:");

    // only paddr[11:2] is decoded
    apb_write(TAP0 + 12'h3, 32'h0000_00a7);
    apb_expect(TAP0 + 12'h1, 32'h0000_00a7, "byte offset ignored:");
    apb_expect(TAP0, 32'h0000_00a7, "byte offset ignored:");
    apb_write(TAP0, {24'h0, 8'h5b});

    // apb_prdata of a write, and of an unmapped read, is 0
    apb_expect(SWITCH_BLOCK, 32'h0000_5678, "before a write:");
    apb_transfer(1'b1, SWITCH_BLOCK, 32'h0000_5678, read_data, error, waits);
    if (error || read_data !== 0)
      fail($sformatf("write to SWITCH_BLOCK completed with apb_prdata %h, pslverr %b", read_data, error));

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect(SWITCH_BLOCK, 32'h0000_5678, "before an unmapped read:");
      apb_transfer(1'b0, unmapped[i], '0, read_data, error, waits);
      if (!error || read_data !== 0)
        fail($sformatf("read of unmapped %h completed with apb_prdata %h, pslverr %b", unmapped[i], read_data, error));
      apb_refused(1'b1, unmapped[i], 32'hffff_ffff, "unmapped address");
    end
    apb_expect(CTRL, 0, "after unmapped writes:");
    apb_expect(STATUS, 0, "after unmapped writes:");
    apb_expect(SWITCH_BLOCK, 32'h0000_5678, "after unmapped writes:");
    for (int i = 0; i < 14; i++)
      apb_expect(i < 10 ? TAP0 + 12'(4 * i) : LEVEL0 + 12'(4 * (i - 10)), {24'h0, 8'(8'h5b * (i + 1))}, "after unmapped writes:");
  endtask

  task automatic run_ties();
    power_on();

    // configured but not enabled, so every beat is dropped
    write_coefs(SET_T);
    apb_write(COMMIT, 1);
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit before ENABLE");
    settle();
    apb_expect(ACTIVE_BLOCK, 0, "commit before ENABLE");
    @(posedge clk);
    garbage = 1'b1;
    repeat (200) @(posedge clk);
    garbage = 1'b0;
    apb_write(CTRL, 1);
    repeat (4) @(posedge pclk);

    start_epoch(SET_T, CASE_TIES, 1'b0);
    feed(FEED_FULL, case_feed());
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the ties case");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the ties case");

    // set s on the same samples after a core reset
    @(posedge clk);
    hold_core_reset = 1'b1;
    repeat (20) @(posedge clk);
    hold_core_reset = 1'b0;
    repeat (20) @(posedge clk);
    write_coefs(SET_S);
    apb_write(COMMIT, 1);
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit of set s");
    start_epoch(SET_S, CASE_TIES, 1'b0);
    feed(FEED_FULL, case_feed());
    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the ties case with set s");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the ties case with set s");
  endtask

  task automatic run_slots();
    power_on();

    // set s in slot 1, then set c in slot 0 from block 40
    configure(SET_S, 0);
    write_coefs(SET_C);
    start_epoch(SET_S, CASE_STREAM, 1'b0);
    feed(FEED_FULL, 8 * SLOT_STOP_BLOCK);
    apb_write(SWITCH_BLOCK, 40);
    apb_write(COMMIT, 1);
    add_switch(40, SET_C);

    // Stop at full rate right after the dispatch beat of block 77. Its engine (tile 5, engine 1)
    // is still busy with block 13, so block 77 sits in sample slot 1 with one beat written.
    wait_fed();
    idle_cycles(1500);
    expect_blocks(SLOT_STOP_BLOCK - 1, "stop after the dispatch of block 77");
    settle();
    apb_expect(ACTIVE_BLOCK, 40, "switch to set c");
    apb_expect(STATUS, CONFIGURED, "switch to set c");

    // rst_n at full rate, once every engine of every tile is in the middle of a block
    feed(FEED_FULL, case_feed());
    wait (feed_next >= 8 * SLOT_STOP_BLOCK + ENGINE_SYMBOLS + 8);
    @(posedge clk);
    hold_core_reset = 1'b1;
    garbage = 1'b1;
    feed_end = feed_next;
    repeat (20) @(posedge clk);
    hold_core_reset = 1'b0;
    repeat (100) @(posedge clk);
    garbage = 1'b0;
    settle();
    apb_expect(STATUS, 0, "after rst_n under full load");

    // set c in slot 1, then set s in slot 0 from block 72
    apb_write(COMMIT, 1);
    wait_status(CONFIGURED | PENDING, CONFIGURED, 200, "commit after rst_n under full load");
    settle();
    apb_expect(ACTIVE_BLOCK, 0, "commit after rst_n under full load");
    write_coefs(SET_S);
    start_epoch(SET_C, CASE_STREAM, 1'b0);
    feed(FEED_LANE, case_feed());
    apb_write(SWITCH_BLOCK, 72);
    apb_write(COMMIT, 1);
    add_switch(72, SET_S);
    wait_status(PENDING, 0, 300, "switch to set s");
    settle();
    apb_expect(ACTIVE_BLOCK, 72, "switch to set s");
    apb_expect(STATUS, CONFIGURED, "switch to set s");

    wait_fed();
    wait_blocks(completed_blocks(), 1500, "end of the stream");
    idle_cycles(800);
    expect_blocks(case_blocks(), "end of the stream");
  endtask

  // watchdog
  initial begin
    #100us;
    fail("watchdog: the run did not finish within 100 us");
    finish_run();
  end

  string test_name = "workload";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("beats=%d", workload_beats));
    if (workload_beats > MAX_BEATS - 16)
      fail($sformatf("+beats=%0d is over the %0d that the bench can hold", workload_beats, MAX_BEATS - 16));
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "core_reset": run_core_reset();
      "reset_pulse": run_reset_pulse();
      "apb_reset": run_apb_reset();
      "commit": run_commit();
      "stop": run_stop();
      "registers": run_registers();
      "ties": run_ties();
      "slots": run_slots();
      "retry": run_retry();
      "block_numbers": run_block_numbers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
