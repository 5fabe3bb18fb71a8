// ==========================================================================
// lane_tb.sv  lane unit testbench against the reference model
// ==========================================================================

module lane_tb;

  localparam int TARGETS   = 18;
  localparam int WORDS     = 256;
  localparam int MAX_JOBS  = 4096;
  localparam int MAX_WRITE = 65536;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  string vectors;
  int    seed;
  int    lock_wait;
  int    stall;
  int    idle;
  int    resets;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "lane_tb: +vectors=DIR is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lock_wait=%d", lock_wait)) begin
      lock_wait = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("idle=%d", idle)) begin
      idle = 0;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 0;
    end
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  int          cycle = 0;

  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [1:0]  job_kind;
  logic [3:0]  job_user;
  logic        job_half;
  logic [1:0]  job_col_a;
  logic [1:0]  job_col_b;
  logic [3:0]  job_mask;
  logic        job_store;
  logic [3:0]  job_layer;
  logic        job_load_v;
  logic [17:0] job_scale;
  logic [4:0]  job_scale_shift;
  logic [3:0][4:0] job_exponent;
  logic [31:0] threshold;

  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [1:0]  res_kind;
  logic [3:0]  res_user;
  logic        res_rotated;
  logic [3:0]  res_mask;
  logic [36:0] res_gain [4];

  logic        lock_req;
  logic [4:0]  lock_target;
  logic        lock_gnt = 1'b0;

  logic        req_valid;
  logic        req_we;
  logic [4:0]  req_target;
  logic [7:0]  req_addr;
  logic [63:0] req_wdata;

  logic        ret_valid = 1'b0;
  logic [63:0] ret_data = '0;

  always #500ps clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  lane u_lane (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_kind        (job_kind),
    .job_user        (job_user),
    .job_half        (job_half),
    .job_col_a       (job_col_a),
    .job_col_b       (job_col_b),
    .job_mask        (job_mask),
    .job_store       (job_store),
    .job_layer       (job_layer),
    .job_load_v      (job_load_v),
    .job_scale       (job_scale),
    .job_scale_shift (job_scale_shift),
    .job_exponent    (job_exponent),
    .threshold       (threshold),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_kind        (res_kind),
    .res_user        (res_user),
    .res_rotated     (res_rotated),
    .res_mask        (res_mask),
    .res_gain0       (res_gain[0]),
    .res_gain1       (res_gain[1]),
    .res_gain2       (res_gain[2]),
    .res_gain3       (res_gain[3]),
    .lock_req        (lock_req),
    .lock_target     (lock_target),
    .lock_gnt        (lock_gnt),
    .req_valid       (req_valid),
    .req_we          (req_we),
    .req_target      (req_target),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [63:0]  mem       [TARGETS*WORDS];
  logic [63:0]  mem_final [TARGETS*WORDS];
  logic [287:0] jobs      [MAX_JOBS];
  logic [79:0]  writes    [MAX_WRITE];
  logic [31:0]  count     [1];
  int           job_count;

  initial begin
    $readmemh({vectors, "/mem_init.hex"}, mem);
    $readmemh({vectors, "/mem_final.hex"}, mem_final);
    $readmemh({vectors, "/jobs.hex"}, jobs);
    $readmemh({vectors, "/writes.hex"}, writes);
    $readmemh({vectors, "/count.hex"}, count);
    job_count = int'(count[0]);
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t: %s", $time, text);
    end
  endtask

  // --------------------------------------------------------------------------
  // Crossbar stand-in: lock, five-cycle reads, write checks
  // --------------------------------------------------------------------------

  logic [4:0]  owned_target = '0;
  int          grant_delay = 0;
  logic        ret_pipe_valid [3];
  logic [63:0] ret_pipe_data  [3];

  // Grants come after a random wait and end at the end of the cycle in
  // which lock_req is seen low, as the allocator does.
  always @(posedge clk) begin
    if (rst) begin
      lock_gnt    <= 1'b0;
      grant_delay <= 0;
    end else if (!lock_req) begin
      lock_gnt    <= 1'b0;
      grant_delay <= (lock_wait > 0) ? int'($urandom_range(lock_wait, 0)) : 0;
    end else if (!lock_gnt) begin
      if (grant_delay == 0) begin
        lock_gnt     <= 1'b1;
        owned_target <= lock_target;
      end else begin
        grant_delay <= grant_delay - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && lock_req && lock_gnt && lock_target !== owned_target) begin
      fail("lock_target moved while the lock is held");
    end
  end

  // Expected writes of the running job
  int          write_first;
  int          write_total;
  int          writes_seen = 0;
  logic        write_done [MAX_WRITE];
  logic        granted_before = 1'b0;

  always_ff @(posedge clk) begin
    granted_before <= lock_gnt;
  end

  always @(posedge clk) begin
    ret_pipe_valid[0] <= 1'b0;
    if (rst) begin
      ret_pipe_valid[1] <= 1'b0;
      ret_pipe_valid[2] <= 1'b0;
    end
    if (!rst && req_valid) begin
      if (!lock_gnt || !granted_before) begin
        fail($sformatf("request to %0d without the lock held since the cycle before", req_target));
      end
      if (req_target !== owned_target) begin
        fail($sformatf("request to %0d while owning %0d", req_target, owned_target));
      end
      if (req_target >= 5'd16 ? 1'b0 : req_addr[7]) begin
        fail($sformatf("bank address %02x out of range", req_addr));
      end
      if (req_we) begin
        int found;
        found = -1;
        for (int i = write_first; i < write_first + write_total; i++) begin
          if (writes[i][76:64] == {req_target, req_addr}) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("unexpected write to %0d:%02x", req_target, req_addr));
        end else if (write_done[found]) begin
          fail($sformatf("second write to %0d:%02x", req_target, req_addr));
        end else if (writes[found][63:0] !== req_wdata) begin
          fail($sformatf("write to %0d:%02x is %016x, expected %016x", req_target, req_addr,
                         req_wdata, writes[found][63:0]));
        end else begin
          write_done[found] <= 1'b1;
          writes_seen       <= writes_seen + 1;
        end
        mem[int'(req_target) * WORDS + int'(req_addr)] <= req_wdata;
      end else begin
        ret_pipe_valid[0] <= 1'b1;
        ret_pipe_data[0]  <= mem[int'(req_target) * WORDS + int'(req_addr)];
      end
    end
    ret_pipe_valid[1] <= ret_pipe_valid[0] && !rst;
    ret_pipe_data[1]  <= ret_pipe_data[0];
    ret_pipe_valid[2] <= ret_pipe_valid[1] && !rst;
    ret_pipe_data[2]  <= ret_pipe_data[1];
    ret_valid         <= ret_pipe_valid[2] && !rst;
    ret_data          <= ret_pipe_valid[2] ? ret_pipe_data[2] : 64'(int'($urandom()));
  end

  // --------------------------------------------------------------------------
  // Trace
  // --------------------------------------------------------------------------

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always_ff @(posedge clk) begin
    if (trace && !rst) begin
      $display("%0d jv=%b jr=%b rv=%b rr=%b st=%0d pass=%0d cnt=%0d wc=%0d lk=%b/%b req=%b%b@%02x arr=%b/%0d mi=%0d mo=%0d acc=%0d tf=%b nf=%b",
               cycle, job_valid, job_ready, res_valid, res_ready, u_lane.state, u_lane.pass, u_lane.count, u_lane.write_count, lock_req, lock_gnt,
               req_valid, req_we, req_addr, u_lane.arrive.valid, u_lane.arrive.beat, u_lane.mi_op,
               u_lane.mo_op, u_lane.acc_op, u_lane.t_fresh, u_lane.new_fresh);
    end
  end

  // --------------------------------------------------------------------------
  // Jobs and results
  // --------------------------------------------------------------------------

  int    kind_jobs   [4] = '{0, 0, 0, 0};
  int    kind_cycles [4] = '{0, 0, 0, 0};
  int    kind_least  [4] = '{0, 0, 0, 0};
  int    kind_most   [4] = '{0, 0, 0, 0};
  int    rotated_cycles = 0;
  int    kind_cuts      = 0;
  int    rotated_jobs   = 0;
  string kind_name   [4] = '{"PAIR", "GAIN", "UNIT", "PROJ"};

  // A reset some cycles after a job was taken, before its first write. The
  // job then runs again, with its basis vector loaded, since the buffer may
  // have been left part way through a rotation.
  task automatic cut_job(input int after);
    repeat (after) @(negedge clk);
    rst = 1'b1;
    repeat (8) begin
      @(negedge clk);
      if (lock_req !== 1'b0 || req_valid !== 1'b0 || res_valid !== 1'b0 || job_ready !== 1'b1) begin
        fail("outputs not idle in reset");
      end
    end
    rst = 1'b0;
  endtask

  task automatic run_job(input int index, input bit cut, output bit again);
    logic [287:0] job;
    int           started;
    int           spent;
    int           seen_before;
    logic [3:0]   want_mask;

    again = 1'b0;
    job = jobs[index];
    if (cut) begin
      job[20] = 1'b1;
    end
    write_first = int'(job[252:237]);
    write_total = int'(job[236:229]);
    seen_before = writes_seen;

    // Inputs change and handshakes are looked at on the falling edge.
    repeat (idle > 0 ? $urandom_range(idle, 0) : 0) @(negedge clk);
    @(negedge clk);
    job_kind        = job[1:0];
    job_user        = job[5:2];
    job_half        = job[6];
    job_col_a       = job[8:7];
    job_col_b       = job[10:9];
    job_mask        = job[14:11];
    job_store       = job[15];
    job_layer       = job[19:16];
    job_load_v      = job[20];
    job_scale       = job[38:21];
    job_scale_shift = job[43:39];
    threshold       = job[75:44];
    job_exponent    = job[272:253];
    job_valid       = 1'b1;
    while (!job_ready) begin
      @(negedge clk);
    end
    started = cycle;
    @(negedge clk);
    job_valid = 1'b0;
    job_kind     = 2'bxx;
    job_user     = 4'bxxxx;
    job_exponent = 'x;

    if (!cut && resets > 0 && index % resets == resets - 1) begin
      cut_job($urandom_range(15, 1));
      kind_cuts++;
      again = 1'b1;
      return;
    end

    while (!res_valid) begin
      @(negedge clk);
    end
    spent = cycle - started;
    repeat (stall > 0 ? $urandom_range(stall, 0) : 0) @(negedge clk);
    res_ready = 1'b1;
    @(negedge clk);
    res_ready = 1'b0;

    want_mask = job[80:77];
    if (res_kind !== job[1:0] || res_user !== job[5:2]) begin
      fail($sformatf("job %0d: result kind %0d user %0d, expected %0d %0d", index,
                     res_kind, res_user, job[1:0], job[5:2]));
    end
    if (job[1:0] == 2'd0 && res_rotated !== job[76]) begin
      fail($sformatf("job %0d: rotated %0d, expected %0d", index, res_rotated, job[76]));
    end
    if (res_mask !== want_mask) begin
      fail($sformatf("job %0d: mask %x, expected %x", index, res_mask, want_mask));
    end
    for (int c = 0; c < 4; c++) begin
      if (want_mask[c] && res_gain[c] !== job[81 + 37*c +: 37]) begin
        fail($sformatf("job %0d: gain %0d is %0d, expected %0d", index, c, res_gain[c],
                       job[81 + 37*c +: 37]));
      end
    end
    if (writes_seen - seen_before != write_total) begin
      fail($sformatf("job %0d (%s): %0d writes, expected %0d", index, kind_name[job[1:0]],
                     writes_seen - seen_before, write_total));
    end

    kind_jobs[job[1:0]]++;
    kind_cycles[job[1:0]] += spent;
    if (kind_least[job[1:0]] == 0 || spent < kind_least[job[1:0]]) begin
      kind_least[job[1:0]] = spent;
    end
    if (spent > kind_most[job[1:0]]) begin
      kind_most[job[1:0]] = spent;
    end
    if (job[1:0] == 2'd0 && job[76]) begin
      rotated_jobs++;
      rotated_cycles += spent;
    end
  endtask

  initial begin
    for (int i = 0; i < MAX_WRITE; i++) begin
      write_done[i] = 1'b0;
    end
    write_first = 0;
    write_total = 0;

    repeat (10) @(negedge clk);
    rst = 1'b0;

    for (int j = 0; j < job_count; j++) begin
      bit again;
      run_job(j, 1'b0, again);
      if (again) begin
        run_job(j, 1'b1, again);
      end
    end
    repeat (10) @(posedge clk);

    for (int i = 0; i < TARGETS * WORDS; i++) begin
      if (mem[i] !== mem_final[i]) begin
        fail($sformatf("memory %0d:%02x is %016x, expected %016x", i / WORDS, i % WORDS,
                       mem[i], mem_final[i]));
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (kind_jobs[k] > 0) begin
        $display("CYCLES %s jobs %0d mean %0d least %0d most %0d", kind_name[k], kind_jobs[k],
                 kind_cycles[k] / kind_jobs[k], kind_least[k], kind_most[k]);
      end
    end
    if (rotated_jobs > 0) begin
      $display("CYCLES PAIR rotated jobs %0d mean %0d", rotated_jobs, rotated_cycles / rotated_jobs);
    end
    if (errors == 0) begin
      $display("PASS lane_tb %s: %0d jobs, %0d cut by a reset", vectors, job_count, kind_cuts);
    end else begin
      $display("FAIL lane_tb %s: %0d errors", vectors, errors);
      $fatal(1, "lane_tb failed");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "lane_tb: timeout");
  end

endmodule
