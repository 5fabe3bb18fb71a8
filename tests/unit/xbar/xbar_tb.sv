// ==========================================================================
// xbar_tb.sv  unit testbench of the crossbar and its ports
// ==========================================================================

module xbar_tb;

  parameter int LANES = 4;

  localparam int REQUESTERS = LANES + 1;
  localparam int INGEST     = LANES;
  localparam int TARGETS    = 18;
  localparam int BANKS      = 16;
  localparam int DEPTH      = 64;

  // --------------------------------------------------------------------------
  // Clock, inputs and the crossbar
  // --------------------------------------------------------------------------

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic                        rst;
  logic                        scan_en;
  logic                        test_mode;
  logic [REQUESTERS-1:0]       lock_req;
  logic [REQUESTERS-1:0][4:0]  lock_target;
  logic [REQUESTERS-1:0]       req_valid;
  logic [REQUESTERS-1:0]       req_we;
  logic [REQUESTERS-1:0][4:0]  req_target;
  logic [REQUESTERS-1:0][7:0]  req_addr;
  logic [REQUESTERS-1:0][63:0] req_wdata;
  logic [1:0]                  store_drain;
  logic                        drain_rd_valid;
  logic                        drain_rd_store;
  logic [7:0]                  drain_rd_addr;

  logic [LANES-1:0]            lane_lock_gnt;
  logic                        ing_lock_gnt;
  logic [REQUESTERS-1:0]       gnt;
  logic [LANES-1:0]            ret_valid;
  logic [LANES-1:0][63:0]      ret_data;
  logic                        drain_ret_valid;
  logic [63:0]                 drain_ret_data;

  assign gnt = {ing_lock_gnt, lane_lock_gnt};

  xbar #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .lane_lock_req    (lock_req[LANES-1:0]),
    .lane_lock_target (lock_target[LANES-1:0]),
    .lane_lock_gnt    (lane_lock_gnt),
    .lane_req_valid   (req_valid[LANES-1:0]),
    .lane_req_we      (req_we[LANES-1:0]),
    .lane_req_target  (req_target[LANES-1:0]),
    .lane_req_addr    (req_addr[LANES-1:0]),
    .lane_req_wdata   (req_wdata[LANES-1:0]),
    .lane_ret_valid   (ret_valid),
    .lane_ret_data    (ret_data),
    .ing_lock_req     (lock_req[INGEST]),
    .ing_lock_target  (lock_target[INGEST]),
    .ing_lock_gnt     (ing_lock_gnt),
    .ing_req_valid    (req_valid[INGEST]),
    .ing_req_we       (req_we[INGEST]),
    .ing_req_target   (req_target[INGEST]),
    .ing_req_addr     (req_addr[INGEST]),
    .ing_req_wdata    (req_wdata[INGEST]),
    .store_drain      (store_drain),
    .drain_rd_valid   (drain_rd_valid),
    .drain_rd_store   (drain_rd_store),
    .drain_rd_addr    (drain_rd_addr),
    .drain_ret_valid  (drain_ret_valid),
    .drain_ret_data   (drain_ret_data)
  );

  // --------------------------------------------------------------------------
  // Probes into the ports
  // --------------------------------------------------------------------------

  logic [TARGETS-1:0] port_busy;
  logic [TARGETS-1:0] sram_ce;
  logic [TARGETS-1:0] gated_clock;
  int                 gated_edges [TARGETS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_probe
    assign port_busy[b]   = dut.g_bank[b].u_bank.bank_req_valid
                          | dut.g_bank[b].u_bank.pending_valid
                          | dut.g_bank[b].u_bank.rd_valid;
    assign sram_ce[b]     = dut.g_bank[b].u_bank.u_ram.u_sram.ce_in;
    assign gated_clock[b] = dut.g_bank[b].u_bank.gclk;
  end

  for (genvar s = 0; s < 2; s++) begin : g_store_probe
    assign port_busy[BANKS+s]   = dut.g_basis[s].u_basis.bank_req_valid
                                | dut.g_basis[s].u_basis.pending_valid
                                | dut.g_basis[s].u_basis.rd_valid;
    assign sram_ce[BANKS+s]     = dut.g_basis[s].u_basis.u_ram.u_sram.ce_in;
    assign gated_clock[BANKS+s] = dut.g_basis[s].u_basis.gclk;
  end

  int enabled_cycles [TARGETS];
  int enabled_in_test_mode;

  for (genvar t = 0; t < TARGETS; t++) begin : g_edge_count
    initial begin
      gated_edges[t]    = 0;
      enabled_cycles[t] = 0;
    end
    always @(posedge gated_clock[t]) begin
      gated_edges[t] = gated_edges[t] + 1;
    end
    always @(posedge clk) begin
      enabled_cycles[t] = enabled_cycles[t] + int'(sram_ce[t]);
    end
  end

  initial enabled_in_test_mode = 0;

  always @(posedge clk) begin
    if (test_mode && |sram_ce) begin
      enabled_in_test_mode = enabled_in_test_mode + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Monitor and scoreboard
  // --------------------------------------------------------------------------

  // The monitor samples every cycle on the next rising edge. A request is
  // taken when its requester holds the grant for that target, and its read
  // data must stand in the ret register exactly 4 cycles later.
  int          cycle;
  int          errors;
  int          checked_words;
  int          checked_drains;

  logic [63:0] shadow [TARGETS][256];
  logic        known  [TARGETS][256];

  logic [63:0] owed_data  [LANES][DEPTH];
  logic        owed_any   [LANES][DEPTH];
  int          owed_cycle [LANES][DEPTH];
  int          owed_head  [LANES];
  int          owed_count [LANES];

  logic [63:0] drain_data  [DEPTH];
  int          drain_cycle [DEPTH];
  int          drain_head;
  int          drain_count;

  initial begin
    cycle          = 0;
    errors         = 0;
    checked_words  = 0;
    checked_drains = 0;
    drain_head     = 0;
    drain_count    = 0;
    for (int l = 0; l < LANES; l++) begin
      owed_head[l]  = 0;
      owed_count[l] = 0;
    end
    for (int t = 0; t < TARGETS; t++) begin
      for (int a = 0; a < 256; a++) begin
        known[t][a] = 1'b0;
      end
    end
  end

  task automatic fail(string message);
    $error("%s (cycle %0d)", message, cycle);
    errors = errors + 1;
  endtask

  task automatic flush_expected();
    for (int l = 0; l < LANES; l++) begin
      owed_count[l] = 0;
    end
    drain_count = 0;
  endtask

  always @(posedge clk) begin
    int   slot;
    int   target;
    int   address;

    if (rst) begin
      flush_expected();
    end else begin
      // Returns to the lanes
      for (int l = 0; l < LANES; l++) begin
        if (owed_count[l] > 0 && owed_cycle[l][owed_head[l]] < cycle) begin
          fail($sformatf("lane %0d missed a return due in cycle %0d", l, owed_cycle[l][owed_head[l]]));
          owed_head[l]  = (owed_head[l] + 1) % DEPTH;
          owed_count[l] = owed_count[l] - 1;
        end
        if (ret_valid[l]) begin
          slot = owed_head[l];
          if (owed_count[l] == 0 || owed_cycle[l][slot] != cycle) begin
            fail($sformatf("lane %0d: unexpected return %h", l, ret_data[l]));
          end else begin
            if (!owed_any[l][slot] && ret_data[l] !== owed_data[l][slot]) begin
              fail($sformatf("lane %0d: return %h, expected %h", l, ret_data[l], owed_data[l][slot]));
            end
            checked_words = checked_words + 1;
            owed_head[l]  = (owed_head[l] + 1) % DEPTH;
            owed_count[l] = owed_count[l] - 1;
          end
        end
      end

      // Drain returns
      if (drain_count > 0 && drain_cycle[drain_head] < cycle) begin
        fail("missed a drain return");
        drain_head  = (drain_head + 1) % DEPTH;
        drain_count = drain_count - 1;
      end
      if (drain_ret_valid) begin
        if (drain_count == 0 || drain_cycle[drain_head] != cycle) begin
          fail("unexpected drain return");
        end else begin
          if (drain_ret_data !== drain_data[drain_head]) begin
            fail($sformatf("drain return %h, expected %h", drain_ret_data, drain_data[drain_head]));
          end
          checked_drains = checked_drains + 1;
          drain_head  = (drain_head + 1) % DEPTH;
          drain_count = drain_count - 1;
        end
      end

      // Requests taken in this cycle
      for (int r = 0; r < REQUESTERS; r++) begin
        if (req_valid[r] && gnt[r] && lock_target[r] == req_target[r]) begin
          target  = int'(req_target[r]);
          address = int'(req_addr[r]);
          if (req_we[r]) begin
            if (!test_mode) begin
              shadow[target][address] = req_wdata[r];
              known[target][address]  = 1'b1;
            end
          end else if (r < LANES) begin
            slot = (owed_head[r] + owed_count[r]) % DEPTH;
            owed_data[r][slot]  = shadow[target][address];
            owed_any[r][slot]   = test_mode | !known[target][address];
            owed_cycle[r][slot] = cycle + 4;
            owed_count[r]       = owed_count[r] + 1;
          end
        end
      end

      if (drain_rd_valid) begin
        slot = (drain_head + drain_count) % DEPTH;
        drain_data[slot]  = shadow[BANKS + int'(drain_rd_store)][int'(drain_rd_addr)];
        drain_cycle[slot] = cycle + 2;
        drain_count       = drain_count + 1;
      end
    end

    cycle = cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  // Inputs change 0.1 ns after a rising edge, as register outputs do, and
  // outputs read there belong to the new cycle.
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic clear_requests();
    req_valid      = '0;
    drain_rd_valid = 1'b0;
  endtask

  task automatic request(int r, logic write, int target, int address, logic [63:0] data);
    req_valid[r]  = 1'b1;
    req_we[r]     = write;
    req_target[r] = 5'(target);
    req_addr[r]   = 8'(address);
    req_wdata[r]  = data;
  endtask

  task automatic lock(int r, int target);
    lock_req[r]    = 1'b1;
    lock_target[r] = 5'(target);
  endtask

  task automatic wait_grant(int r, int limit = 50);
    int waited;

    waited = 0;
    while (!gnt[r]) begin
      step();
      clear_requests();
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("requester %0d got no grant", r));
        return;
      end
    end
  endtask

  // One pass: lock, wait for the grant, issue the requests from the next
  // cycle on and drop lock_req with the last one.
  task automatic pass(int r, int target, int count, logic write, int base, logic [63:0] seed);
    lock(r, target);
    step();
    clear_requests();
    wait_grant(r);
    for (int i = 0; i < count; i++) begin
      step();
      clear_requests();
      request(r, write, target, base + i, seed + 64'(i) * 64'h0101_0101_0101_0101);
      if (i == count - 1) begin
        lock_req[r] = 1'b0;
      end
    end
    step();
    clear_requests();
  endtask

  task automatic expect_grants(logic [REQUESTERS-1:0] expected, string label);
    if (gnt !== expected) begin
      fail($sformatf("%s: grants %b, expected %b", label, gnt, expected));
    end
  endtask

  task automatic settle();
    step(8);
    for (int l = 0; l < LANES; l++) begin
      if (owed_count[l] != 0) begin
        fail($sformatf("lane %0d still owed %0d words", l, owed_count[l]));
      end
    end
    if (drain_count != 0) begin
      fail("drain returns still owed");
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_reset_state();
    step();
    if (gnt !== '0 || ret_valid !== '0 || drain_ret_valid !== 1'b0) begin
      fail("outputs not clear after reset");
    end
    if ($isunknown({gnt, ret_valid, drain_ret_valid})) begin
      fail("unknown control output after reset");
    end
    if (port_busy !== '0) begin
      fail($sformatf("port valid bits not clear after reset: %b", port_busy));
    end
  endtask

  task automatic test_priority();
    logic [REQUESTERS-1:0] all;

    all = '1;
    for (int r = 0; r < REQUESTERS; r++) begin
      lock(r, 3);
    end
    expect_grants('0, "grant in the cycle of the request");
    step();
    expect_grants(all & (1 << INGEST), "ingest first");

    step();
    request(INGEST, 1'b1, 3, 10, 64'hABCD_0000_0000_0010);
    lock_req[INGEST] = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      step();
      clear_requests();
      expect_grants(all & (1 << l), $sformatf("lane %0d next", l));
      step();
      request(l, 1'b0, 3, 10, '0);
      lock_req[l] = 1'b0;
    end
    step();
    clear_requests();
    expect_grants('0, "all released");
    settle();
  endtask

  task automatic test_hold();
    lock(2, 9);
    step();
    step();
    expect_grants(1 << 2, "lane 2 owns bank 9");
    lock(INGEST, 9);
    lock(0, 9);
    repeat (6) begin
      step();
      request(2, 1'b1, 9, 3, 64'h1111_2222_3333_4444);
      expect_grants(1 << 2, "owner keeps bank 9");
    end
    lock_req[2] = 1'b0;
    step();
    clear_requests();
    expect_grants(1 << INGEST, "ingest after release");
    step();
    expect_grants(1 << INGEST, "ingest holds");
    lock_req[INGEST] = 1'b0;
    step();
    expect_grants(1 << 0, "lane 0 after ingest");
    step();
    request(0, 1'b0, 9, 3, '0);
    lock_req[0] = 1'b0;
    step();
    clear_requests();
    settle();
  endtask

  task automatic test_every_target();
    int lane;

    lane = LANES - 1;
    for (int t = 0; t < TARGETS; t++) begin
      lock(lane, t);
      step();
      wait_grant(lane);
      step();
      request(lane, 1'b1, t, 7 + t, {32'hC0DE_0000 + 32'(t), 32'h1234_5678});
      step();
      request(lane, 1'b0, t, 7 + t, '0);
      step();
      request(lane, 1'b1, t, 7 + t, {32'hBEEF_0000 + 32'(t), 32'h8765_4321});
      step();
      request(lane, 1'b0, t, 7 + t, '0);
      lock_req[lane] = 1'b0;
      step();
      clear_requests();
    end
    settle();
  endtask

  task automatic test_handover();
    int words_before;

    pass(INGEST, 7, 6, 1'b1, 32, 64'h7000_0000_0000_0000);

    words_before = checked_words;
    lock(0, 7);
    step();
    lock(1, 7);
    wait_grant(0);
    for (int i = 0; i < 3; i++) begin
      step();
      request(0, 1'b0, 7, 32 + i, '0);
    end
    lock_req[0] = 1'b0;
    step();
    clear_requests();
    expect_grants(1 << 1, "lane 1 takes bank 7 in the next cycle");
    for (int i = 0; i < 3; i++) begin
      step();
      request(1, 1'b0, 7, 35 - i, '0);
    end
    lock_req[1] = 1'b0;
    step();
    clear_requests();
    settle();
    if (checked_words - words_before != 6) begin
      fail($sformatf("handover returned %0d words, expected 6", checked_words - words_before));
    end
  endtask

  task automatic test_owner_filter();
    int enabled_before;

    pass(0, 2, 1, 1'b1, 5, 64'h2222_0000_0000_0005);
    pass(0, 4, 1, 1'b1, 5, 64'h4444_0000_0000_0005);
    step(2);
    enabled_before = enabled_cycles[4];

    // Requests that no owner sent must change nothing. The crossbar's own
    // checks flag them, so they are off for this test.
    $assertoff(0, dut);
    lock(0, 2);
    step();
    wait_grant(0);
    step();
    request(1, 1'b1, 2, 5, 64'hDEAD_DEAD_DEAD_DEAD);
    request(INGEST, 1'b1, 4, 5, 64'hDEAD_DEAD_DEAD_DEAD);
    step();
    clear_requests();
    request(0, 1'b1, 4, 5, 64'hDEAD_DEAD_DEAD_DEAD);
    step();
    clear_requests();
    step(4);
    $asserton(0, dut);
    if (enabled_cycles[4] != enabled_before) begin
      fail("bank 4 enabled by a request from a requester that does not own it");
    end
    request(0, 1'b0, 2, 5, '0);
    lock_req[0] = 1'b0;
    step();
    clear_requests();
    pass(0, 4, 1, 1'b0, 5, '0);
    settle();
  endtask

  task automatic test_drain();
    pass(0, BANKS, 8, 1'b1, 16, 64'h5000_0000_0000_0000);
    pass(1, BANKS + 1, 8, 1'b1, 16, 64'h5100_0000_0000_0000);

    // Store 0 drains while lane 1 works on store 1.
    store_drain = 2'b01;
    step();
    lock(1, BANKS + 1);
    step();
    wait_grant(1);
    for (int i = 0; i < 8; i++) begin
      step();
      clear_requests();
      drain_rd_valid = 1'b1;
      drain_rd_store = 1'b0;
      drain_rd_addr  = 8'(16 + i);
      request(1, i[0], BANKS + 1, 16 + i, 64'h5200_0000_0000_0000 + 64'(i));
      if (i == 7) begin
        lock_req[1] = 1'b0;
      end
    end
    step();
    clear_requests();
    step(3);
    store_drain = 2'b10;
    step();
    for (int i = 0; i < 8; i++) begin
      drain_rd_valid = (i != 3);
      drain_rd_store = 1'b1;
      drain_rd_addr  = 8'(23 - i);
      step();
    end
    clear_requests();
    step(3);
    store_drain = 2'b00;
    settle();
  endtask

  task automatic test_test_mode();
    pass(2, 6, 1, 1'b1, 1, 64'h6666_0000_0000_0001);
    step(2);
    test_mode = 1'b1;
    lock(2, 6);
    step();
    wait_grant(2);
    step();
    request(2, 1'b1, 6, 1, 64'hBAD0_BAD0_BAD0_BAD0);
    step();
    request(2, 1'b0, 6, 1, '0);
    lock_req[2] = 1'b0;
    step();
    clear_requests();
    step(5);
    test_mode = 1'b0;
    if (enabled_in_test_mode != 0) begin
      fail("an SRAM was enabled in test mode");
    end
    pass(2, 6, 1, 1'b0, 1, '0);
    settle();
  endtask

  task automatic test_clock_gate();
    int edges_before [TARGETS];

    step(4);
    for (int t = 0; t < TARGETS; t++) begin
      edges_before[t] = gated_edges[t];
    end
    step(20);
    for (int t = 0; t < TARGETS; t++) begin
      if (gated_edges[t] != edges_before[t]) begin
        fail($sformatf("port %0d clocked while idle", t));
      end
    end

    // A single read opens the gate for exactly its four stages.
    pass(3 % LANES, 4, 1, 1'b0, 7, '0);
    step(6);
    for (int t = 0; t < TARGETS; t++) begin
      if (gated_edges[t] - edges_before[t] != ((t == 4) ? 4 : 0)) begin
        fail($sformatf("port %0d: %0d gated edges for one read of bank 4", t, gated_edges[t] - edges_before[t]));
      end
      edges_before[t] = gated_edges[t];
    end

    scan_en = 1'b1;
    step(10);
    scan_en = 1'b0;
    for (int t = 0; t < TARGETS; t++) begin
      if (gated_edges[t] - edges_before[t] != 10) begin
        fail($sformatf("port %0d: %0d gated edges in 10 cycles of scan_en", t, gated_edges[t] - edges_before[t]));
      end
    end
    settle();
  endtask

  task automatic test_reset_in_flight();
    pass(0, 11, 4, 1'b1, 0, 64'hB000_0000_0000_0000);
    lock(0, 11);
    lock(1, 12);
    lock(INGEST, 13);
    step();
    wait_grant(1);
    for (int i = 0; i < 3; i++) begin
      step();
      request(0, 1'b0, 11, i, '0);
      request(1, 1'b0, 12, i, '0);
    end
    step();
    clear_requests();
    rst = 1'b1;
    step(8);
    rst = 1'b0;
    lock_req = '0;
    step();
    if (port_busy !== '0 || gnt !== '0 || ret_valid !== '0) begin
      fail("state left over after a reset in flight");
    end
    for (int i = 0; i < 8; i++) begin
      step();
      if (ret_valid !== '0) begin
        fail("return after reset");
      end
    end
    settle();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst            = 1'b1;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    lock_req       = '0;
    lock_target    = '0;
    req_valid      = '0;
    req_we         = '0;
    req_target     = '0;
    req_addr       = '0;
    req_wdata      = '0;
    store_drain    = 2'b00;
    drain_rd_valid = 1'b0;
    drain_rd_store = 1'b0;
    drain_rd_addr  = '0;

    step(8);
    rst = 1'b0;

    test_reset_state();
    test_priority();
    test_hold();
    test_every_target();
    test_handover();
    test_owner_filter();
    test_drain();
    test_test_mode();
    test_clock_gate();
    test_reset_in_flight();

    $display("words checked %0d, drain words checked %0d", checked_words, checked_drains);
    if (errors == 0) begin
      $display("XBAR UNIT PASS");
      $finish;
    end else begin
      $display("XBAR UNIT FAIL, %0d errors", errors);
      $fatal(1, "unit test failed");
    end
  end

endmodule
