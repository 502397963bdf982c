module dfse_regs_tb;

  import dfse_pkg::*;

  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] COMMIT = 10'h002;
  localparam logic [9:0] ACTIVE_BLOCK = 10'h004;
  localparam logic [9:0] LOST_COUNT = 10'h005;
  localparam logic [31:0] PENDING = 32'h2;
  localparam logic [31:0] LATE = 32'h4;
  localparam logic [31:0] LOST = 32'h8;
  localparam int OFFSETS = 3;
  localparam int ERROR_LIMIT = 20;

  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:2] apb_paddr = '0;
  logic [15:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic enable;
  logic commit_request;
  logic commit_acknowledge = 1'b0;
  logic [COEFS*COEF_BITS-1:0] held_coefs;
  logic [BLOCK_NUMBER_BITS-1:0] held_switch_block;

  logic status_request = 1'b0;
  logic status_acknowledge;
  logic [2*BLOCK_NUMBER_BITS+2:0] snapshot = '0;

  dfse_regs u_regs (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (1'b0),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .enable             (enable),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .held_coefs         (held_coefs),
    .held_switch_block  (held_switch_block),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .snapshot           (snapshot)
  );

  initial forever #5 pclk = ~pclk;

  int errors = 0;
  int edge_count = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at pclk edge %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  always @(posedge pclk)
    edge_count++;

  // every action starts 1 ns after a pclk edge, so edge_count names that edge
  task automatic after_edge();
    @(posedge pclk);
    #1;
  endtask

  task automatic wait_edge(int number);
    if (edge_count > number)
      fail($sformatf("edge %0d asked for after it had passed", number));
    while (edge_count < number)
      after_edge();
  endtask

  // one transfer from the edge now passed, setup_end being the edge that ends its setup cycle
  task automatic transfer(input bit write, input logic [9:0] word, input logic [15:0] data,
                          output logic [31:0] read_data, output bit error,
                          output int setup_end, output int completed);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = word;
    apb_pwdata = data;
    after_edge();
    setup_end = edge_count;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (!apb_pready)
      @(negedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    after_edge();
    completed = edge_count;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read(logic [9:0] word, output logic [31:0] data);
    bit error;
    int setup_end;
    int completed;
    after_edge();
    transfer(1'b0, word, '0, data, error, setup_end, completed);
    if (error)
      fail($sformatf("read of word %h completed with apb_pslverr", word));
  endtask

  task automatic write(logic [9:0] word, logic [15:0] data);
    logic [31:0] read_data;
    bit error;
    int setup_end;
    int completed;
    after_edge();
    transfer(1'b1, word, data, read_data, error, setup_end, completed);
    if (error)
      fail($sformatf("write to word %h completed with apb_pslverr", word));
  endtask

  // the core's side of one status handshake, raised at the edge now passed, with taken
  // the edge at which the register block took the snapshot
  logic fresh = 1'b0;
  logic configured = 1'b1;
  logic late_toggle = 1'b0;
  logic [BLOCK_NUMBER_BITS-1:0] active_block = '0;
  logic [BLOCK_NUMBER_BITS-1:0] lost_count = '0;

  task automatic handshake(output int taken);
    snapshot = {fresh, configured, late_toggle, active_block, lost_count};
    status_request = 1'b1;
    while (!status_acknowledge)
      after_edge();
    taken = edge_count;
    status_request = 1'b0;
    while (status_acknowledge)
      after_edge();
  endtask

  task automatic refresh();
    int taken;
    after_edge();
    handshake(taken);
  endtask

  // the core's side of the commit handshake, acknowledge held until the request falls
  task automatic acknowledge_commit();
    while (!commit_request)
      after_edge();
    commit_acknowledge = 1'b1;
    while (commit_request)
      after_edge();
  endtask

  task automatic accept_commit(string what);
    logic [31:0] data;
    bit error;
    int setup_end;
    int completed;
    after_edge();
    transfer(1'b1, COMMIT, 16'h1, data, error, setup_end, completed);
    if (error)
      fail($sformatf("%s: COMMIT refused", what));
    acknowledge_commit();
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] data;
    read(STATUS, data);
    if (data !== expected)
      fail($sformatf("%s: STATUS %h, expected %h", what, data, expected));
  endtask

  initial begin
    #1ms;
    fail("watchdog: the run did not finish within 1 ms");
    $finish;
  end

  initial begin
    int raised;
    int taken;
    int delay;
    int offset;
    int setup_end;
    int completed;
    int meets;
    bit error;
    logic [31:0] data;
    logic [BLOCK_NUMBER_BITS-1:0] earlier;
    int pending_fall;
    bit shows_pending [2*OFFSETS+1];

    repeat (4) after_edge();
    presetn = 1'b1;
    repeat (2) after_edge();

    // the first snapshot after presetn sets neither bit
    late_toggle = 1'b1;
    lost_count = 16'd5;
    refresh();
    expect_status(32'h1, "first snapshot after presetn");

    // a snapshot after a core reset sets neither bit
    fresh = 1'b1;
    configured = 1'b0;
    late_toggle = 1'b0;
    lost_count = '0;
    refresh();
    fresh = 1'b0;
    configured = 1'b1;
    refresh();
    expect_status(32'h1, "first snapshot after a core reset");

    // hand-over time of a snapshot
    after_edge();
    raised = edge_count;
    handshake(taken);
    delay = taken - raised;
    $display("snapshot taken %0d pclk edges after the request", delay);

    // W1C of LATE completing at the edge that takes a new LATE event, and around it
    meets = 0;
    for (offset = -OFFSETS; offset <= OFFSETS; offset++) begin
      late_toggle = !late_toggle;
      refresh();
      expect_status(32'h1 | LATE, "LATE before the W1C");
      late_toggle = !late_toggle;
      after_edge();
      raised = edge_count + OFFSETS;
      fork
        begin
          wait_edge(raised);
          handshake(taken);
        end
        begin
          wait_edge(raised + delay + offset - 2);
          transfer(1'b1, STATUS, 16'(LATE), data, error, setup_end, completed);
        end
      join
      if (error)
        fail("W1C of LATE completed with apb_pslverr");
      if (completed == taken)
        meets++;
      if (completed <= taken)
        expect_status(32'h1 | LATE, $sformatf("W1C at edge %0d, LATE event at edge %0d", completed, taken));
      else
        expect_status(32'h1, $sformatf("W1C at edge %0d, LATE event at edge %0d", completed, taken));
    end
    if (meets == 0)
      fail("no W1C of LATE completed at the edge of a LATE event");

    // ACTIVE_BLOCK read while the snapshot changes it, every bit at once
    meets = 0;
    for (offset = -OFFSETS; offset <= OFFSETS; offset++) begin
      earlier = active_block;
      active_block = ~active_block;
      after_edge();
      raised = edge_count + OFFSETS;
      fork
        begin
          wait_edge(raised);
          handshake(taken);
        end
        begin
          wait_edge(raised + delay + offset - 1);
          transfer(1'b0, ACTIVE_BLOCK, '0, data, error, setup_end, completed);
        end
      join
      if (setup_end == taken)
        meets++;
      if (setup_end > taken && data !== 32'(active_block))
        fail($sformatf("read set up to edge %0d after the snapshot of edge %0d gave %h, expected %h",
                       setup_end, taken, data, active_block));
      if (setup_end <= taken && data !== 32'(earlier))
        fail($sformatf("read set up to edge %0d, snapshot at edge %0d, gave %h, expected the earlier %h",
                       setup_end, taken, data, earlier));
    end
    if (meets == 0)
      fail("no read had its setup cycle end at the edge of a snapshot");

    // LOST set and a W1C of LOST at one edge
    lost_count = lost_count + 1'b1;
    after_edge();
    raised = edge_count + OFFSETS;
    fork
      begin
        wait_edge(raised);
        handshake(taken);
      end
      begin
        wait_edge(raised + delay - 2);
        transfer(1'b1, STATUS, 16'(LOST), data, error, setup_end, completed);
      end
    join
    if (completed != taken)
      fail($sformatf("W1C of LOST completed at edge %0d, the LOST event came at edge %0d", completed, taken));
    expect_status(32'h1 | LOST, "W1C of LOST at the edge of a LOST event");
    read(LOST_COUNT, data);
    if (data !== 32'(lost_count))
      fail($sformatf("LOST_COUNT %0d, expected %0d", data, lost_count));

    // COMMIT set up around the edge at which PENDING falls, refused exactly when a
    // read of STATUS set up to the same edge shows PENDING
    pending_fall = -1;
    for (offset = 0; offset <= 2 * OFFSETS; offset++) begin
      accept_commit("before a read of PENDING");
      after_edge();
      raised = edge_count + OFFSETS;
      fork
        begin
          wait_edge(raised);
          commit_acknowledge = 1'b0;
        end
        begin
          wait_edge(raised + offset - 1);
          transfer(1'b0, STATUS, '0, data, error, setup_end, completed);
        end
      join
      shows_pending[offset] = data[1];
      if (pending_fall < 0 && !data[1])
        pending_fall = offset;
      if (pending_fall >= 0 && data[1])
        fail($sformatf("PENDING read 1 at %0d edges after the acknowledge fell, 0 earlier", offset));
    end
    if (pending_fall <= 0)
      fail($sformatf("reads of STATUS never crossed the fall of PENDING (first 0 at offset %0d)", pending_fall));
    $display("PENDING reads 0 from a setup cycle ending %0d edges after the acknowledge fell", pending_fall);
    for (offset = 0; offset <= 2 * OFFSETS; offset++) begin
      accept_commit("before a COMMIT at the fall of PENDING");
      after_edge();
      raised = edge_count + OFFSETS;
      fork
        begin
          wait_edge(raised);
          commit_acknowledge = 1'b0;
        end
        begin
          wait_edge(raised + offset - 1);
          transfer(1'b1, COMMIT, 16'h1, data, error, setup_end, completed);
        end
      join
      if (error != shows_pending[offset])
        fail($sformatf("COMMIT set up to %0d edges after the acknowledge fell: pslverr %b, PENDING read %b",
                       offset, error, shows_pending[offset]));
      if (!error) begin
        acknowledge_commit();
        after_edge();
        commit_acknowledge = 1'b0;
      end
      repeat (4) after_edge();
    end

    // A request held across presetn carries a snapshot from before the reset. It is
    // acknowledged without a copy, and the core's next snapshot is the first.
    after_edge();
    active_block = 16'h0123;
    late_toggle = !late_toggle;
    lost_count = lost_count + 1'b1;
    snapshot = {fresh, configured, late_toggle, active_block, lost_count};
    status_request = 1'b1;
    presetn = 1'b0;
    repeat (4) after_edge();
    presetn = 1'b1;
    while (!status_acknowledge)
      after_edge();
    status_request = 1'b0;
    while (status_acknowledge)
      after_edge();
    read(ACTIVE_BLOCK, data);
    if (data !== 0)
      fail($sformatf("ACTIVE_BLOCK %h after a request held across presetn, expected 0", data));
    expect_status(32'h0, "request held across presetn");
    active_block = 16'h0456;
    late_toggle = !late_toggle;
    lost_count = lost_count + 1'b1;
    refresh();
    read(ACTIVE_BLOCK, data);
    if (data !== 32'h0456)
      fail($sformatf("ACTIVE_BLOCK %h after the first snapshot after presetn, expected 00000456", data));
    expect_status(32'h1, "first snapshot after a request held across presetn");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
