module dfse_decision_write_tb;

  import dfse_pkg::*;

  localparam int E = ENGINES_PER_TILE;
  localparam int QUEUE_WORDS = 4;
  localparam int READ_CYCLES = 40;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [1:0] wr_valid = '0;
  logic [1:0] wr_odd = '0;
  logic [1:0][DECISION_ADDR_BITS-1:0] wr_addr = '0;
  logic [1:0][DECISION_WORD_BITS-1:0] wr_data = '0;
  logic [1:0] wr_last = '0;
  logic [1:0] wr_ready;
  logic [1:0] wr_free = '0;
  logic [ENGINE_INDEX_BITS-1:0] wr_free_engine = '0;
  logic [1:0][E-1:0] complete;
  logic read_enable = 1'b0;
  logic [7:0] read_addr = '0;
  logic [2*DECISION_WORD_BITS-1:0] read_beat;

  dfse_decision_write u_write (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .wr_valid       (wr_valid),
    .wr_odd         (wr_odd),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_ready       (wr_ready),
    .wr_free        (wr_free),
    .wr_free_engine (wr_free_engine),
    .complete       (complete),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_beat      (read_beat)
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

  // expected buffer contents, buffer b at word 256b + address
  logic [DECISION_WORD_BITS-1:0] expected [512];
  bit known [512];

  // words each tile still has to send
  typedef struct packed {
    logic                          odd;
    logic [DECISION_ADDR_BITS-1:0] addr;
    logic [DECISION_WORD_BITS-1:0] data;
    logic                          last;
  } word_t;

  word_t outbox [2][$];
  int sent [2];
  int ready_seen [2][$];

  function automatic logic [DECISION_WORD_BITS-1:0] pattern(int tile, int engine, int slot, int word, int round);
    return {8'(tile), 8'(engine), 8'(slot), 8'(word), 8'(round), 24'($urandom)};
  endfunction

  task automatic queue_block(int tile, int engine, int slot, int round, bit even_only);
    word_t entry;
    for (int w = 0; w < 16; w++) begin
      if (even_only && w[0])
        continue;
      entry.odd = w[0];
      entry.addr = DECISION_ADDR_BITS'(16 * engine + 8 * slot + w / 2);
      entry.data = pattern(tile, engine, slot, w, round);
      entry.last = w == 15;
      outbox[tile].push_back(entry);
    end
  endtask

  // Each tile presents a word in cycle c+2 whenever wr_ready was high in cycle c, the
  // fastest that the tile port allows. Inputs change on the falling edge.
  always @(posedge clk)
    cycle++;

  always @(negedge clk) begin
    word_t entry;
    int index;
    for (int j = 0; j < 2; j++) begin
      ready_seen[j].push_back(rst_n && wr_ready[j]);
      if (ready_seen[j].size() > 2)
        void'(ready_seen[j].pop_front());
      wr_valid[j] = 1'b0;
      if (ready_seen[j].size() == 2 && ready_seen[j][0] && outbox[j].size() > 0) begin
        entry = outbox[j].pop_front();
        wr_valid[j] = 1'b1;
        wr_odd[j] = entry.odd;
        wr_addr[j] = entry.addr;
        wr_data[j] = entry.data;
        wr_last[j] = entry.last;
        index = 256 * entry.odd + 128 * j + entry.addr;
        expected[index] = entry.data;
        known[index] = 1'b1;
        sent[j]++;
      end
    end
  end

  // drain side: a read in cycle c gives read_beat in cycle c+2, each half checked where known
  logic [2*DECISION_WORD_BITS-1:0] read_expected [int];
  logic [1:0] read_known [int];
  int reads_checked = 0;

  always @(negedge clk) begin
    if (read_known.exists(cycle - 2)) begin
      for (int b = 0; b < 2; b++)
        if (read_known[cycle - 2][b] && read_beat[b*DECISION_WORD_BITS +: DECISION_WORD_BITS]
                                        !== read_expected[cycle - 2][b*DECISION_WORD_BITS +: DECISION_WORD_BITS])
          fail($sformatf("buffer %0d read %h, expected %h", b, read_beat[b*DECISION_WORD_BITS +: DECISION_WORD_BITS],
                         read_expected[cycle - 2][b*DECISION_WORD_BITS +: DECISION_WORD_BITS]));
      if (read_known[cycle - 2] != 2'b00)
        reads_checked++;
      read_known.delete(cycle - 2);
      read_expected.delete(cycle - 2);
    end
  end

  task automatic drain_read(int address);
    @(negedge clk);
    read_enable = 1'b1;
    read_addr = 8'(address);
    read_expected[cycle] = {expected[256 + address], expected[address]};
    read_known[cycle] = {known[256 + address], known[address]};
  endtask

  task automatic drain_idle();
    @(negedge clk);
    read_enable = 1'b0;
  endtask

  task automatic wait_sent(int limit, string what);
    int waited;
    waited = 0;
    while ((outbox[0].size() > 0 || outbox[1].size() > 0) && waited < limit) begin
      waited++;
      @(negedge clk);
    end
    if (outbox[0].size() > 0 || outbox[1].size() > 0)
      fail($sformatf("%s: %0d and %0d words still unsent after %0d cycles", what, outbox[0].size(), outbox[1].size(), limit));
    repeat (8) @(negedge clk);
  endtask

  task automatic read_back(string what);
    int earlier;
    earlier = reads_checked;
    for (int address = 0; address < 256; address++)
      drain_read(address);
    repeat (4) drain_idle();
    if (reads_checked == earlier)
      fail($sformatf("%s: no beat was read back", what));
    $display("%s: %0d beats read back", what, reads_checked - earlier);
  endtask

  initial begin
    #100us;
    fail("watchdog: the run did not finish within 100 us");
    $finish;
  end

  initial begin
    int difference;
    int worst;
    int start [2];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // both tiles write only buffer 0, as fast as wr_ready lets them
    for (int e = 0; e < E; e++) begin
      queue_block(0, e, 0, 1, 1'b1);
      queue_block(1, e, 0, 1, 1'b1);
    end
    worst = 0;
    while (outbox[0].size() > 0 && outbox[1].size() > 0) begin
      @(negedge clk);
      difference = sent[0] > sent[1] ? sent[0] - sent[1] : sent[1] - sent[0];
      if (difference > worst)
        worst = difference;
    end
    $display("two tiles on one buffer: %0d and %0d words, largest lead %0d", sent[0], sent[1], worst);
    if (worst > QUEUE_WORDS)
      fail($sformatf("one tile ran %0d words ahead of the other on a shared buffer", worst));
    wait_sent(200, "two tiles on one buffer");
    read_back("two tiles on one buffer");

    // a tile writes one address twice, and the later word stays
    queue_block(0, 3, 1, 2, 1'b0);
    queue_block(0, 3, 1, 3, 1'b0);
    wait_sent(200, "one address twice");
    if (complete[0][3] !== 1'b1)
      fail("engine 3 of tile 0 shows no complete block after its last word");
    read_back("one address twice");

    // the drain reads every cycle while both tiles write, so every read is served
    // and each tile has at most its queue's words accepted
    for (int j = 0; j < 2; j++) begin
      queue_block(j, 5, 0, 4, 1'b0);
      start[j] = sent[j];
    end
    for (int n = 0; n < READ_CYCLES; n++)
      drain_read(16 * 3 + 8 + n % 8);
    for (int j = 0; j < 2; j++)
      if (sent[j] - start[j] > QUEUE_WORDS)
        fail($sformatf("tile %0d had %0d words accepted while the drain read every cycle", j, sent[j] - start[j]));
    drain_idle();
    wait_sent(200, "writes held by the drain");
    for (int j = 0; j < 2; j++)
      if (complete[j][5] !== 1'b1)
        fail($sformatf("engine 5 of tile %0d shows no complete block after the drain let go", j));
    read_back("writes held by the drain");

    // freeing a block clears its engine's flag
    @(negedge clk);
    wr_free = 2'b10;
    wr_free_engine = 4'd5;
    @(negedge clk);
    wr_free = 2'b00;
    repeat (2) @(negedge clk);
    if (complete[1][5] !== 1'b0 || complete[0][5] !== 1'b1)
      fail($sformatf("after wr_free of tile 1 engine 5: complete %b and %b", complete[0][5], complete[1][5]));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
