// ==========================================================================
// latency_tb.sv  read latency and return order through the crossbar
// ==========================================================================

module latency_tb;

  parameter int LANES = 4;

  localparam int REQUESTERS = LANES + 1;
  localparam int INGEST     = LANES;
  localparam int TARGETS    = 18;
  localparam int BANKS      = 16;
  localparam int MAX_OPS    = 16;
  localparam int DEPTH      = 64;
  localparam int LATENCY    = 5;
  localparam int TIMEOUT    = 400000;

  localparam int PHASE_TABLE    = 0;
  localparam int PHASE_RANDOM   = 1;
  localparam int PHASE_HANDOVER = 2;
  localparam int PHASE_HAMMER   = 3;
  localparam int PHASE_DONE     = 4;

  localparam int IDLE  = 0;
  localparam int WAIT  = 1;
  localparam int ISSUE = 2;

  // --------------------------------------------------------------------------
  // Clock, reset and the crossbar
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Request and lock registers, loaded on the clock edge as the lanes and
  // ingest load theirs.
  logic [REQUESTERS-1:0]       lock_req;
  logic [REQUESTERS-1:0][4:0]  lock_target;
  logic [REQUESTERS-1:0]       req_valid;
  logic [REQUESTERS-1:0]       req_we;
  logic [REQUESTERS-1:0][4:0]  req_target;
  logic [REQUESTERS-1:0][7:0]  req_addr;
  logic [REQUESTERS-1:0][63:0] req_wdata;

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
    .scan_en          (1'b0),
    .test_mode        (1'b0),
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
    .store_drain      (2'b00),
    .drain_rd_valid   (1'b0),
    .drain_rd_store   (1'b0),
    .drain_rd_addr    (8'h00),
    .drain_ret_valid  (drain_ret_valid),
    .drain_ret_data   (drain_ret_data)
  );

  // Lane input registers, one stage after the crossbar's ret registers
  logic [LANES-1:0]       lane_in_valid;
  logic [LANES-1:0][63:0] lane_in_data;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  longint unsigned rng;
  int              cycle;
  int              phase;
  int              errors;
  int              words;
  int              handovers;
  int              tail_handovers;
  int              settle;

  // Shadow of every target, updated in request order
  logic [63:0] shadow [TARGETS][256];
  logic        known  [TARGETS][256];
  int          serial;

  // Words each lane is owed, in request order
  logic [63:0] owed_data   [LANES][DEPTH];
  int          owed_issue  [LANES][DEPTH];
  int          owed_target [LANES][DEPTH];
  int          owed_head   [LANES];
  int          owed_count  [LANES];

  // Measured latency per lane and target
  int lat_min   [LANES][TARGETS];
  int lat_max   [LANES][TARGETS];
  int lat_count [LANES][TARGETS];

  // One pass per requester
  int   state       [REQUESTERS];
  int   passes_left [REQUESTERS];
  int   pass_index  [REQUESTERS];
  int   idle_left   [REQUESTERS];
  int   gap_left    [REQUESTERS];
  int   op_index    [REQUESTERS];
  int   op_count    [REQUESTERS];
  int   pass_target [REQUESTERS];
  logic op_we       [REQUESTERS][MAX_OPS];
  int   op_addr     [REQUESTERS][MAX_OPS];
  int   op_gap      [REQUESTERS][MAX_OPS];

  // Owner of each target in the previous cycle, from the grants
  int previous_owner [TARGETS];
  int last_read_cycle [TARGETS];

  function automatic int random_below(int limit);
    longint unsigned bound;

    rng   = rng ^ (rng << 13);
    rng   = rng ^ (rng >> 7);
    rng   = rng ^ (rng << 17);
    bound = 64'(limit);
    return int'(rng % bound);
  endfunction

  function automatic int target_words(int target);
    return (target < BANKS) ? 128 : 256;
  endfunction

  // --------------------------------------------------------------------------
  // Pass generation
  // --------------------------------------------------------------------------

  // Reads of words never written become writes, so every read has a known
  // expected value.
  task automatic plan_pass(int r);
    int target;
    int count;
    int base;
    int window;

    if (r == INGEST) begin
      target = random_below(BANKS);
      if (phase == PHASE_HANDOVER) begin
        target = BANKS - 1;
      end else if (phase == PHASE_HAMMER) begin
        target = 5;
      end
      count = 1 + random_below(8);
      base  = random_below(target_words(target) - 8);
      for (int i = 0; i < count; i++) begin
        op_we[r][i]   = 1'b1;
        op_addr[r][i] = base + i;
        op_gap[r][i]  = 0;
      end
    end else begin
      case (phase)
        PHASE_TABLE: begin
          target = (pass_index[r] + 5 * r) % TARGETS;
          count  = 3;
        end
        PHASE_RANDOM: begin
          target = random_below(TARGETS);
          count  = 1 + random_below(12);
        end
        PHASE_HANDOVER: begin
          target = (r < 2) ? BANKS - 1 : random_below(BANKS - 1);
          count  = 1 + random_below(4);
        end
        default: begin
          target = (random_below(4) == 0) ? BANKS + 1 : 5;
          count  = 1 + random_below(3);
        end
      endcase

      window = 1 + random_below(16);
      base   = random_below(target_words(target) - window);
      for (int i = 0; i < count; i++) begin
        op_addr[r][i] = base + random_below(window);
        op_we[r][i]   = (random_below(3) == 0);
        op_gap[r][i]  = (i > 0 && random_below(6) == 0) ? 1 + random_below(3) : 0;
      end

      if (phase == PHASE_TABLE) begin
        op_addr[r][1] = op_addr[r][0];
        op_we[r][0]   = 1'b1;
        op_we[r][1]   = 1'b0;
        op_we[r][2]   = 1'b0;
        op_gap[r][1]  = 0;
        op_gap[r][2]  = 4;
      end

      // The last request of a handover pass is a read, so its word is still
      // in flight when the next owner starts.
      if (phase >= PHASE_HANDOVER) begin
        op_we[r][count-1] = 1'b0;
      end
    end

    pass_target[r] = target;
    op_count[r]    = count;
    op_index[r]    = 0;
    gap_left[r]    = 0;
  endtask

  function automatic int idle_after_pass(int r);
    if (phase == PHASE_HANDOVER && r < 2) begin
      return 0;
    end
    if (phase == PHASE_HAMMER) begin
      return random_below(2);
    end
    if (r == INGEST) begin
      return random_below(24);
    end
    return random_below(6);
  endfunction

  function automatic int passes_in_phase(int r);
    case (phase)
      PHASE_TABLE:    return (r == INGEST) ? 0 : TARGETS;
      PHASE_RANDOM:   return (r == INGEST) ? 600 : 1200;
      PHASE_HANDOVER: return (r == INGEST) ? 250 : 1000;
      PHASE_HAMMER:   return (r == INGEST) ? 150 : 500;
      default:        return 0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Request issue
  // --------------------------------------------------------------------------

  task automatic issue_next(int r);
    int   target;
    int   address;
    logic write;
    logic [63:0] data;

    if (gap_left[r] > 0) begin
      gap_left[r]  = gap_left[r] - 1;
      req_valid[r] <= 1'b0;
      return;
    end

    target  = pass_target[r];
    address = op_addr[r][op_index[r]];
    write   = op_we[r][op_index[r]] | !known[target][address];

    if (write) begin
      serial = serial + 1;
      data   = {16'(serial), 8'(r), 8'(target), 8'(address), 24'(random_below(1 << 24))};
      shadow[target][address] = data;
      known[target][address]  = 1'b1;
    end else begin
      data = 64'(random_below(1 << 30));
      if (r == INGEST) begin
        $error("ingest issued a read");
        errors = errors + 1;
      end else if (owed_count[r] == DEPTH) begin
        $error("lane %0d owes more than %0d words", r, DEPTH);
        errors = errors + 1;
      end else begin
        owed_data[r][(owed_head[r] + owed_count[r]) % DEPTH]   = shadow[target][address];
        owed_issue[r][(owed_head[r] + owed_count[r]) % DEPTH]  = cycle;
        owed_target[r][(owed_head[r] + owed_count[r]) % DEPTH] = target;
        owed_count[r] = owed_count[r] + 1;
        last_read_cycle[target] = cycle;
      end
    end

    req_valid[r]  <= 1'b1;
    req_we[r]     <= write;
    req_target[r] <= 5'(target);
    req_addr[r]   <= 8'(address);
    req_wdata[r]  <= data;

    op_index[r] = op_index[r] + 1;
    if (op_index[r] == op_count[r]) begin
      // Last request of the pass: lock_req drops in the same cycle.
      lock_req[r]    <= 1'b0;
      state[r]       = IDLE;
      idle_left[r]   = idle_after_pass(r);
      passes_left[r] = passes_left[r] - 1;
      pass_index[r]  = pass_index[r] + 1;
    end else begin
      gap_left[r] = op_gap[r][op_index[r]];
    end
  endtask

  // --------------------------------------------------------------------------
  // Main loop
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", rng)) begin
      rng = 1;
    end
    rng = rng * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;

    cycle          = 0;
    phase          = PHASE_TABLE;
    errors         = 0;
    words          = 0;
    handovers      = 0;
    tail_handovers = 0;
    settle         = 0;
    serial         = 0;
    for (int t = 0; t < TARGETS; t++) begin
      previous_owner[t]  = -1;
      last_read_cycle[t] = -100;
      for (int a = 0; a < 256; a++) begin
        known[t][a] = 1'b0;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      owed_head[l]  = 0;
      owed_count[l] = 0;
      for (int t = 0; t < TARGETS; t++) begin
        lat_min[l][t]   = 1 << 30;
        lat_max[l][t]   = 0;
        lat_count[l][t] = 0;
      end
    end
    for (int r = 0; r < REQUESTERS; r++) begin
      state[r]       = IDLE;
      idle_left[r]   = 0;
      pass_index[r]  = 0;
      passes_left[r] = passes_in_phase(r);
    end

    lock_req      = '0;
    lock_target   = '0;
    req_valid     = '0;
    req_we        = '0;
    req_target    = '0;
    req_addr      = '0;
    req_wdata     = '0;
    lane_in_valid = '0;
    lane_in_data  = '0;
  end

  int reset_cycles = 0;

  always @(posedge clk) begin
    if (reset_cycles < 8) begin
      reset_cycles <= reset_cycles + 1;
    end
    rst <= (reset_cycles < 7);
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle = cycle + 1;

      // Lane input registers
      for (int l = 0; l < LANES; l++) begin
        if (lane_in_valid[l]) begin
          check_word(l, lane_in_data[l]);
        end
      end
      lane_in_valid <= ret_valid;
      lane_in_data  <= ret_data;

      check_grants();

      // Requesters
      for (int r = 0; r < REQUESTERS; r++) begin
        case (state[r])
          IDLE: begin
            req_valid[r] <= 1'b0;
            if (idle_left[r] > 0) begin
              idle_left[r] = idle_left[r] - 1;
            end else if (passes_left[r] > 0 && phase != PHASE_DONE) begin
              plan_pass(r);
              lock_req[r]    <= 1'b1;
              lock_target[r] <= 5'(pass_target[r]);
              state[r] = WAIT;
            end
          end
          WAIT: begin
            req_valid[r] <= 1'b0;
            if (gnt[r]) begin
              state[r] = ISSUE;
              issue_next(r);
            end
          end
          default: begin
            if (!gnt[r]) begin
              $error("requester %0d lost its grant in mid-pass", r);
              errors = errors + 1;
            end
            issue_next(r);
          end
        endcase
      end

      if (phase == PHASE_DONE) begin
        settle = settle + 1;
        if (settle == 2 * LATENCY) begin
          finish_run();
        end
      end else begin
        next_phase();
      end

      if (cycle > TIMEOUT) begin
        $error("timeout in phase %0d", phase);
        errors = errors + 1;
        finish_run();
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  task automatic check_word(int l, logic [63:0] data);
    int slot;
    int target;
    int latency;

    words = words + 1;
    if (owed_count[l] == 0) begin
      $error("lane %0d received a word it did not request: %h", l, data);
      errors = errors + 1;
      return;
    end

    slot    = owed_head[l];
    target  = owed_target[l][slot];
    latency = (cycle - 1) - owed_issue[l][slot];

    if (data !== owed_data[l][slot]) begin
      $error("lane %0d target %0d: word %h, expected %h", l, target, data, owed_data[l][slot]);
      errors = errors + 1;
    end

    if (latency < lat_min[l][target]) begin
      lat_min[l][target] = latency;
    end
    if (latency > lat_max[l][target]) begin
      lat_max[l][target] = latency;
    end
    lat_count[l][target] = lat_count[l][target] + 1;

    owed_head[l]  = (owed_head[l] + 1) % DEPTH;
    owed_count[l] = owed_count[l] - 1;
  endtask

  // Exclusive ownership, and a count of handovers with no free cycle between
  // the two owners. An owner keeps lock_target through its release cycle.
  task automatic check_grants();
    int owner;

    for (int t = 0; t < TARGETS; t++) begin
      owner = -1;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (gnt[r] && lock_target[r] == 5'(t)) begin
          if (owner >= 0) begin
            $error("target %0d granted to requesters %0d and %0d", t, owner, r);
            errors = errors + 1;
          end
          owner = r;
        end
      end
      if (owner >= 0 && previous_owner[t] >= 0 && owner != previous_owner[t]) begin
        handovers = handovers + 1;
        if (cycle - last_read_cycle[t] <= LATENCY) begin
          tail_handovers = tail_handovers + 1;
        end
      end
      previous_owner[t] = owner;
    end
  endtask

  task automatic next_phase();
    for (int r = 0; r < REQUESTERS; r++) begin
      if (passes_left[r] > 0 || state[r] != IDLE) begin
        return;
      end
    end

    $display("phase %0d done at cycle %0d, %0d words, %0d handovers", phase, cycle, words, handovers);
    phase = phase + 1;
    for (int r = 0; r < REQUESTERS; r++) begin
      passes_left[r] = passes_in_phase(r);
      pass_index[r]  = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------

  task automatic finish_run();
    string line;
    string entry;
    int    bad;

    bad = 0;
    $display("");
    $display("Read latency in cycles, request register to lane input register (LANES = %0d)", LANES);
    line = "lane";
    for (int t = 0; t < TARGETS; t++) begin
      entry = (t < BANKS) ? $sformatf("b%0d", t) : $sformatf("s%0d", t - BANKS);
      line  = {line, $sformatf("%4s", entry)};
    end
    $display("%s", line);
    for (int l = 0; l < LANES; l++) begin
      line = $sformatf("%4d", l);
      for (int t = 0; t < TARGETS; t++) begin
        if (lat_count[l][t] == 0) begin
          entry = "-";
          bad   = bad + 1;
        end else if (lat_min[l][t] != lat_max[l][t]) begin
          entry = $sformatf("%0d..%0d", lat_min[l][t], lat_max[l][t]);
          bad   = bad + 1;
        end else begin
          entry = $sformatf("%0d", lat_max[l][t]);
          if (lat_max[l][t] != LATENCY) begin
            bad = bad + 1;
          end
        end
        line = {line, $sformatf("%4s", entry)};
      end
      $display("%s", line);
    end
    $display("");

    for (int l = 0; l < LANES; l++) begin
      if (owed_count[l] != 0) begin
        $error("lane %0d still owed %0d words at the end", l, owed_count[l]);
        errors = errors + 1;
      end
    end
    if (bad != 0) begin
      $error("%0d table entries are not %0d", bad, LATENCY);
      errors = errors + 1;
    end
    if (tail_handovers == 0) begin
      $error("no handover with a read still in flight was exercised");
      errors = errors + 1;
    end

    $display("words %0d, handovers %0d, with a read in flight %0d, cycles %0d",
             words, handovers, tail_handovers, cycle);
    if (errors == 0) begin
      $display("LATENCY PASS");
      $finish;
    end else begin
      $display("LATENCY FAIL, %0d errors", errors);
      $fatal(1, "latency check failed");
    end
  endtask

endmodule
