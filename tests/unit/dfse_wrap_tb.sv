module dfse_wrap_tb;

  import dfse_pkg::*;

  localparam int E = ENGINES_PER_TILE;
  localparam int NUMBERS = 1 << BLOCK_NUMBER_BITS;
  localparam int HALF = NUMBERS / 2;
  localparam int SETTLE_CYCLES = 20;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // commit side
  logic commit_request = 1'b0;
  logic commit_acknowledge;
  logic [BLOCK_NUMBER_BITS-1:0] held_switch_block = '0;
  logic coef_load;
  logic coef_slot;
  logic [TILES-1:0][1:0] status_coef_busy = '0;
  logic block_coef_slot;
  logic configured;
  logic [BLOCK_NUMBER_BITS-1:0] active_block;
  logic late_toggle;

  // feeder side
  logic sample_valid = 1'b0;
  logic enable = 1'b1;
  logic [TILES-1:0][2*E-1:0] status_sample_busy = '0;
  logic [TILES-1:0][BANKS_PER_TILE-1:0] write_enable;
  logic [TILES-1:0][BANKS_PER_TILE-1:0][7:0] write_addr;
  logic [TILES-1:0] dispatch_valid;
  logic [TILES-1:0] dispatch_beat;
  logic [ENGINE_INDEX_BITS-1:0] dispatch_engine;
  logic dispatch_sample_slot;
  logic dispatch_coef_slot;
  logic dispatch_first;
  logic block_start;
  logic [BLOCK_NUMBER_BITS-1:0] block_number;
  logic block_lost;
  logic block_closed;

  dfse_commit u_commit (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .held_switch_block  (held_switch_block),
    .coef_load          (coef_load),
    .coef_slot          (coef_slot),
    .status_coef_busy   (status_coef_busy),
    .block_start        (block_start),
    .block_number       (block_number),
    .block_coef_slot    (block_coef_slot),
    .configured         (configured),
    .active_block       (active_block),
    .late_toggle        (late_toggle)
  );

  dfse_feeder u_feeder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .sample_valid         (sample_valid),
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

  initial forever #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  // Blocks are counted from the core reset without a wrap. The expected coefficient
  // slot toggles at the dispatch numbered switch_index, set once the bench knows it.
  int opened = 0;
  int dispatched = 0;
  bit expected_slot = 1'b0;
  longint switch_index = -1;
  int switches_seen = 0;

  // while sweeping, the slot of each dispatch is recorded and judged afterwards
  bit sweeping = 1'b0;
  bit swept_slot [longint];

  // port monitor, sampled away from the active edge
  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      opened = 0;
      dispatched = 0;
    end else begin
      if (block_start) begin
        if (block_number !== BLOCK_NUMBER_BITS'(opened))
          fail($sformatf("block %0d since reset opened with block_number %0d, expected %0d",
                         opened, block_number, opened % NUMBERS));
        opened++;
      end
      if (block_lost)
        fail($sformatf("block_lost at block %0d with every sample slot free", opened - 1));
      if (dispatch_valid != '0) begin
        if (dispatch_valid != TILES'(1) << (dispatched % TILES))
          fail($sformatf("dispatch %0d went to tiles %b, expected tile %0d", dispatched, dispatch_valid, dispatched % TILES));
        if (dispatch_engine !== ENGINE_INDEX_BITS'((dispatched / TILES) % E))
          fail($sformatf("dispatch %0d went to engine %0d, expected %0d", dispatched, dispatch_engine, (dispatched / TILES) % E));
        if (dispatch_first !== (dispatched == 0))
          fail($sformatf("dispatch %0d (block number %0d) has dispatch_first %b", dispatched, dispatched % NUMBERS, dispatch_first));
        if (dispatched == switch_index) begin
          expected_slot = !expected_slot;
          switches_seen++;
        end
        if (sweeping)
          swept_slot[dispatched] = dispatch_coef_slot;
        else if (dispatch_coef_slot !== expected_slot)
          fail($sformatf("dispatch %0d (block number %0d) uses coefficient slot %b, expected %b",
                         dispatched, dispatched % NUMBERS, dispatch_coef_slot, expected_slot));
        dispatched++;
      end
    end
  end

  // full-rate stream, driven on the falling edge
  bit streaming = 1'b0;
  int beats = 0;

  always @(negedge clk) begin
    sample_valid <= streaming;
    if (streaming)
      beats++;
  end

  task automatic pause();
    streaming = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic resume();
    streaming = 1'b1;
  endtask

  task automatic wait_opened(int count);
    while (opened < count)
      @(negedge clk);
  endtask

  task automatic raise(logic [BLOCK_NUMBER_BITS-1:0] switch_block);
    @(negedge clk);
    held_switch_block = switch_block;
    commit_request = 1'b1;
  endtask

  task automatic complete(int limit, string what);
    int waited;
    waited = 0;
    while (!commit_acknowledge && waited < limit) begin
      waited++;
      @(negedge clk);
    end
    if (!commit_acknowledge)
      fail($sformatf("%s: no acknowledge within %0d cycles", what, limit));
    commit_request = 1'b0;
    waited = 0;
    while (commit_acknowledge && waited < 20) begin
      waited++;
      @(negedge clk);
    end
    if (commit_acknowledge)
      fail($sformatf("%s: acknowledge still high after the request fell", what));
  endtask

  task automatic expect_switch(longint index, bit late, bit late_before, string what);
    if (switches_seen == 0)
      fail($sformatf("%s: no dispatch toggled the coefficient slot", what));
    if (active_block !== BLOCK_NUMBER_BITS'(index))
      fail($sformatf("%s: active_block %0d, expected %0d", what, active_block, index % NUMBERS));
    if (late_toggle !== (late_before ^ late))
      fail($sformatf("%s: late_toggle %b, expected %b", what, late_toggle, late_before ^ late));
    $display("%s: switch at block number %0d (index %0d), late %b", what, active_block, index, late_toggle ^ late_before);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expected_slot = 1'b0;
    switch_index = -1;
    switches_seen = 0;
  endtask

  initial begin
    #60ms;
    fail("watchdog: the run did not finish within 60 ms");
    $finish;
  end

  // The load lands around the dispatch of the named block. The switch must come at that
  // block without LATE or at the next one with LATE, and the dispatches must follow the record.
  task automatic sweep_landing();
    longint target;
    longint toggle;
    bit late_before;
    int last_opened;
    int on_time;
    int late;
    on_time = 0;
    late = 0;
    for (int phase = 0; phase < 8; phase++) begin
      repeat (4) begin
        last_opened = opened;
        wait (opened != last_opened);
      end
      repeat (phase) @(negedge clk);
      target = opened + 1;
      late_before = late_toggle;
      swept_slot.delete();
      sweeping = 1'b1;
      raise(BLOCK_NUMBER_BITS'(target));
      complete(1000, $sformatf("landing sweep, phase %0d", phase));
      toggle = -1;
      foreach (swept_slot[index])
        if (toggle < 0 && swept_slot[index] !== expected_slot)
          toggle = index;
      foreach (swept_slot[index])
        if (swept_slot[index] !== (index >= toggle && toggle >= 0 ? !expected_slot : expected_slot))
          fail($sformatf("landing sweep, phase %0d: dispatch %0d uses slot %b, the switch is at %0d",
                         phase, index, swept_slot[index], toggle));
      if (toggle != target && toggle != target + 1)
        fail($sformatf("landing sweep, phase %0d: block %0d named, dispatches switch at %0d", phase, target, toggle));
      if (active_block !== BLOCK_NUMBER_BITS'(toggle))
        fail($sformatf("landing sweep, phase %0d: active_block %0d, dispatches switch at %0d", phase, active_block, toggle));
      if ((late_toggle != late_before) != (toggle != target))
        fail($sformatf("landing sweep, phase %0d: block %0d named, switch at %0d, LATE event %b",
                       phase, target, toggle, late_toggle != late_before));
      if (toggle == target)
        on_time++;
      else
        late++;
      expected_slot = !expected_slot;
      sweeping = 1'b0;
    end
    $display("landing sweep: %0d switches at the named block, %0d at the next", on_time, late);
    if (on_time == 0 || late == 0)
      fail("the landing sweep never crossed the dispatch of the named block");
  endtask

  initial begin
    longint target;
    bit late_before;

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a commit before the stream starts applies from block 0, whatever it names
    raise(16'hbeef);
    switch_index = 0;
    complete(100, "commit before the stream");
    if (!configured)
      fail("not configured after the first commit");
    resume();
    wait_opened(2);
    expect_switch(0, 1'b0, 1'b0, "commit before the stream");

    // lead of 32767 from a paused stream: taken exactly at the named block, not late
    wait_opened(100);
    pause();
    target = opened + HALF - 1;
    switch_index = target;
    switches_seen = 0;
    late_before = late_toggle;
    raise(BLOCK_NUMBER_BITS'(target));
    repeat (SETTLE_CYCLES) @(negedge clk);
    resume();
    complete(8 * HALF + 1000, "lead of 32767");
    expect_switch(target, 1'b0, late_before, "lead of 32767");

    // named just after the wrap while the count is just before it
    wait_opened(NUMBERS - 10);
    target = NUMBERS + 2;
    switch_index = target;
    switches_seen = 0;
    late_before = late_toggle;
    raise(BLOCK_NUMBER_BITS'(target));
    complete(1000, "named after the wrap");
    expect_switch(target, 1'b0, late_before, "named after the wrap");

    // behind by 32768 from a paused stream: taken at the next block, late
    wait_opened(NUMBERS + 20);
    pause();
    target = opened + HALF;
    switch_index = opened;
    switches_seen = 0;
    late_before = late_toggle;
    raise(BLOCK_NUMBER_BITS'(target));
    repeat (SETTLE_CYCLES) @(negedge clk);
    resume();
    complete(1000, "behind by 32768");
    expect_switch(switch_index, 1'b1, late_before, "behind by 32768");

    // behind by a few blocks, where an ordinary comparison waits for a block far ahead
    wait_opened(NUMBERS + 40);
    pause();
    target = opened - 3;
    switch_index = opened;
    switches_seen = 0;
    late_before = late_toggle;
    raise(BLOCK_NUMBER_BITS'(target));
    repeat (SETTLE_CYCLES) @(negedge clk);
    resume();
    complete(1000, "behind by three");
    expect_switch(switch_index, 1'b1, late_before, "behind by three");

    // named the next block exactly: taken there, not late
    wait_opened(NUMBERS + 50);
    pause();
    target = opened;
    switch_index = target;
    switches_seen = 0;
    late_before = late_toggle;
    raise(BLOCK_NUMBER_BITS'(target));
    repeat (SETTLE_CYCLES) @(negedge clk);
    resume();
    complete(1000, "named the next block");
    expect_switch(target, 1'b0, late_before, "named the next block");

    sweep_landing();

    // core reset in mid-stream: numbering and the first-block flag start again
    wait_opened(NUMBERS + 60);
    streaming = 1'b0;
    core_reset();
    if (configured || late_toggle || active_block != 0)
      fail($sformatf("after rst_n: configured %b, late_toggle %b, active_block %0d", configured, late_toggle, active_block));
    raise(16'h7000);
    switch_index = 0;
    complete(100, "commit after rst_n");
    resume();
    wait_opened(24);
    pause();
    expect_switch(0, 1'b0, 1'b0, "commit after rst_n");
    if (dispatched != opened)
      fail($sformatf("%0d blocks opened but %0d dispatched", opened, dispatched));

    $display("%0d beats, %0d blocks since the last reset", beats, opened);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
