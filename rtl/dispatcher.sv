// ==========================================================================
// dispatcher.sv  sweep state, lane jobs and group sequencing
// ==========================================================================

module dispatcher #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        test_mode,

  // lane jobs
  output logic [LANES-1:0]            job_valid,
  input  logic [LANES-1:0]            job_ready,
  output logic [LANES-1:0][1:0]       job_kind,
  output logic [LANES-1:0][3:0]       job_user,
  output logic [LANES-1:0]            job_half,
  output logic [LANES-1:0][1:0]       job_col_a,
  output logic [LANES-1:0][1:0]       job_col_b,
  output logic [LANES-1:0][3:0]       job_mask,
  output logic [LANES-1:0]            job_store,
  output logic [LANES-1:0][3:0]       job_layer,
  output logic [LANES-1:0]            job_load_v,
  output logic [LANES-1:0][17:0]      job_scale,
  output logic [LANES-1:0][4:0]       job_scale_shift,
  output logic [LANES-1:0][3:0][4:0]  job_exponent,
  output logic [31:0]                 threshold,

  // lane results
  input  logic [LANES-1:0]            res_valid,
  output logic [LANES-1:0]            res_ready,
  input  logic [LANES-1:0][1:0]       res_kind,
  input  logic [LANES-1:0][3:0]       res_user,
  input  logic [LANES-1:0]            res_rotated,
  input  logic [LANES-1:0][3:0]       res_mask,
  input  logic [LANES-1:0][36:0]      res_gain0,
  input  logic [LANES-1:0][36:0]      res_gain1,
  input  logic [LANES-1:0][36:0]      res_gain2,
  input  logic [LANES-1:0][36:0]      res_gain3,

  // group sequencing
  input  logic                        load_done,
  input  logic                        load_half,
  output logic                        comp_done,
  output logic                        comp_half,
  input  logic [1:0][4:0]             ctx_users,
  input  logic [1:0][2:0]             ctx_shift,
  input  logic [1:0][31:0]            ctx_threshold,
  input  logic [1:0][31:0]            ctx_power,
  output logic                        list_done,
  output logic                        list_store,
  input  logic                        drain_done,
  input  logic                        drain_store,
  output logic [1:0]                  store_drain,

  // layer list read port
  input  logic                        list_rd_store,
  input  logic [3:0]                  list_rd_index,
  output logic [3:0]                  list_rd_user,
  output logic [1:0]                  list_rd_mode,
  output logic [31:0]                 list_rd_power,
  output logic [1:0][4:0]             list_count,
  output logic [1:0][4:0]             list_users,
  output logic [1:0][15:0]            list_seq,

  output logic                        sweep_cap,
  output logic                        stat_busy
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int LANE_SLOTS = 1 << LANE_BITS;

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_GAIN = 2'd1;
  localparam logic [1:0] KIND_UNIT = 2'd2;
  localparam logic [1:0] KIND_PROJ = 2'd3;

  localparam logic [1:0] USER_JACOBI    = 2'd0;
  localparam logic [1:0] USER_GAIN_WAIT = 2'd1;
  localparam logic [1:0] USER_GAIN_RUN  = 2'd2;
  localparam logic [1:0] USER_DONE      = 2'd3;

  // ------------------------------------------------------------------------
  // Group sequencing
  // ------------------------------------------------------------------------

  logic         group_active;
  logic         group_half;
  logic         group_store;
  logic [1:0]   loaded;
  logic         last_half;
  logic         next_store;
  logic         start;
  logic         start_half;

  logic         selector_idle;
  logic [1:0]   store_free;
  logic         bank_release;

  assign start_half = loaded[!last_half] ? !last_half : last_half;
  assign start      = !group_active && selector_idle && (loaded != '0) && store_free[next_store];

  always_ff @(posedge clk) begin
    if (rst) begin
      group_active <= 1'b0;
      group_half   <= 1'b0;
      group_store  <= 1'b0;
      loaded       <= '0;
      last_half    <= 1'b1;
      next_store   <= 1'b0;
      comp_done    <= 1'b0;
      comp_half    <= 1'b0;
    end else begin
      comp_done <= 1'b0;
      if (load_done) begin
        loaded[load_half] <= 1'b1;
      end
      if (start) begin
        group_active       <= 1'b1;
        group_half         <= start_half;
        group_store        <= next_store;
        loaded[start_half] <= 1'b0;
        last_half          <= start_half;
        next_store         <= !next_store;
      end
      if (bank_release) begin
        group_active <= 1'b0;
        comp_done    <= 1'b1;
        comp_half    <= group_half;
      end
    end
  end

  assign stat_busy = group_active || !selector_idle;

  // group threshold, loaded at the start
  logic threshold_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold <= '0;
    end else begin
      threshold <= ctx_threshold[start_half];
    end
  end

  // ------------------------------------------------------------------------
  // Result arbitration
  // ------------------------------------------------------------------------

  // res_ready is registered, so the lane granted in this cycle is left out
  // of the next choice; it drops res_valid on the transfer.

  logic [LANES-1:0]       grant_next;
  logic [LANES-1:0]       taken;

  logic                   result_valid;
  logic [LANE_BITS-1:0]   result_lane;
  logic [1:0]             result_kind;
  logic [3:0]             result_user;
  logic                   result_rotated;
  logic [3:0]             result_mask;
  logic [3:0][36:0]       result_gain;

  always_comb begin
    grant_next = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (res_valid[lane] && !res_ready[lane]) begin
        grant_next = '0;
        grant_next[lane] = 1'b1;
      end
    end
  end

  assign taken = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready    <= '0;
      result_valid <= 1'b0;
    end else begin
      res_ready    <= grant_next;
      result_valid <= |taken;
    end
  end

  // result record, loaded on a transfer
  logic                 result_clk;
  logic [LANE_BITS-1:0] taken_lane;

  always_comb begin
    taken_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane]) begin
        taken_lane = LANE_BITS'(lane);
      end
    end
  end

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((|taken) | rst),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_lane    <= taken_lane;
    result_kind    <= res_kind[taken_lane];
    result_user    <= res_user[taken_lane];
    result_rotated <= res_rotated[taken_lane];
    result_mask    <= res_mask[taken_lane];
    result_gain[0] <= res_gain0[taken_lane];
    result_gain[1] <= res_gain1[taken_lane];
    result_gain[2] <= res_gain2[taken_lane];
    result_gain[3] <= res_gain3[taken_lane];
  end

  // ------------------------------------------------------------------------
  // Sweep state per user
  // ------------------------------------------------------------------------

  // A sweep runs in three steps of two disjoint pairs: (0,1) (2,3), then
  // (0,2) (1,3), then (0,3) (1,2). Each pair of a step shares a column with
  // both pairs of the step before, so a step opens when both are done.

  logic [15:0][1:0]  user_phase;
  logic [15:0][2:0]  user_sweep;
  logic [15:0][1:0]  user_step;
  logic [15:0][1:0]  user_issued;
  logic [15:0][1:0]  user_finished;
  logic [15:0]       user_rotated;

  logic [15:0]       in_flight;
  logic [15:0]       pair_open;
  logic [15:0]       idle_work;
  logic [15:0]       busy_work;
  logic              gains_done;

  for (genvar user = 0; user < 16; user++) begin : g_user_flags
    assign in_flight[user] = |(user_issued[user] & ~user_finished[user]);
    assign pair_open[user] = (user_phase[user] == USER_JACOBI) && !(&user_issued[user]);
    assign idle_work[user] = (user_phase[user] == USER_GAIN_WAIT)
                          || (pair_open[user] && !in_flight[user]);
    assign busy_work[user] = pair_open[user] && in_flight[user];
  end

  always_comb begin
    gains_done = group_active;
    for (int user = 0; user < 16; user++) begin
      if (user_phase[user] != USER_DONE) begin
        gains_done = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Job choice, one job a cycle
  // ------------------------------------------------------------------------

  // Selection jobs first, then a user with nothing in flight, and only then
  // the second pair of a busy user, to keep lanes on separate banks.

  logic                   selector_unit;
  logic [3:0]             selector_unit_user;
  logic [1:0]             selector_unit_mode;
  logic [3:0]             selector_layer;
  logic [17:0]            selector_scale;
  logic [4:0]             selector_scale_shift;
  logic [15:0]            proj_request;
  logic [15:0][3:0]       live;
  logic [3:0][4:0]        proj_exponent;

  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_has_vector;
  logic [LANES-1:0]       lane_slot;

  logic                   lane_free;
  logic [LANE_BITS-1:0]   free_lane;
  logic                   idle_any;
  logic [3:0]             idle_user;
  logic                   busy_any;
  logic [3:0]             busy_user;
  logic                   proj_any;
  logic [3:0]             proj_user;

  logic                   issue;
  logic [1:0]             issue_kind;
  logic [3:0]             issue_user;
  logic                   issue_slot;
  logic [1:0]             issue_step;
  logic [1:0]             issue_col_a;
  logic [1:0]             issue_col_b;
  logic [3:0]             issue_mask;
  logic                   issue_load_v;

  logic                   unit_issued;
  logic                   proj_issued;

  always_comb begin
    lane_free = 1'b0;
    free_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (!lane_busy[lane]) begin
        lane_free = 1'b1;
        free_lane = LANE_BITS'(lane);
      end
    end
  end

  always_comb begin
    idle_any  = 1'b0;
    idle_user = '0;
    busy_any  = 1'b0;
    busy_user = '0;
    proj_any  = 1'b0;
    proj_user = '0;
    for (int user = 15; user >= 0; user--) begin
      if (idle_work[user]) begin
        idle_any  = 1'b1;
        idle_user = 4'(user);
      end
      if (busy_work[user]) begin
        busy_any  = 1'b1;
        busy_user = 4'(user);
      end
      if (proj_request[user]) begin
        proj_any  = 1'b1;
        proj_user = 4'(user);
      end
    end
  end

  always_comb begin
    issue        = 1'b0;
    issue_kind   = KIND_PAIR;
    issue_user   = '0;
    issue_mask   = '0;
    issue_load_v = 1'b0;
    if (lane_free) begin
      if (selector_unit) begin
        issue      = 1'b1;
        issue_kind = KIND_UNIT;
        issue_user = selector_unit_user;
      end else if (proj_any) begin
        issue        = 1'b1;
        issue_kind   = KIND_PROJ;
        issue_user   = proj_user;
        issue_mask   = live[proj_user];
        issue_load_v = !lane_has_vector[free_lane];
      end else if (idle_any) begin
        issue      = 1'b1;
        issue_kind = (user_phase[idle_user] == USER_GAIN_WAIT) ? KIND_GAIN : KIND_PAIR;
        issue_user = idle_user;
      end else if (busy_any) begin
        issue      = 1'b1;
        issue_kind = KIND_PAIR;
        issue_user = busy_user;
      end
    end
  end

  // the open pair of the user's step: the second one once the first is out
  assign issue_slot = user_issued[issue_user][0];
  assign issue_step = user_step[issue_user];

  always_comb begin
    issue_col_a = 2'd0;
    issue_col_b = 2'd1;
    case ({issue_step, issue_slot})
      3'b000: begin
        issue_col_a = 2'd0;
        issue_col_b = 2'd1;
      end
      3'b001: begin
        issue_col_a = 2'd2;
        issue_col_b = 2'd3;
      end
      3'b010: begin
        issue_col_a = 2'd0;
        issue_col_b = 2'd2;
      end
      3'b011: begin
        issue_col_a = 2'd1;
        issue_col_b = 2'd3;
      end
      3'b100: begin
        issue_col_a = 2'd0;
        issue_col_b = 2'd3;
      end
      3'b101: begin
        issue_col_a = 2'd1;
        issue_col_b = 2'd2;
      end
      default: begin
        issue_col_a = 2'd0;
        issue_col_b = 2'd1;
      end
    endcase
    if (issue_kind == KIND_UNIT) begin
      issue_col_a = selector_unit_mode;
      issue_col_b = 2'd0;
    end else if (issue_kind != KIND_PAIR) begin
      issue_col_a = 2'd0;
      issue_col_b = 2'd0;
    end
  end

  // A UNIT job goes out whenever a lane is free, so unit_issued is taken
  // straight from the two flags and stays shallow for the clock gate below.
  assign unit_issued = lane_free && selector_unit;
  assign proj_issued = issue && issue_kind == KIND_PROJ;

  // ------------------------------------------------------------------------
  // Lane job registers
  // ------------------------------------------------------------------------

  logic [3:0]   shared_layer;
  logic [17:0]  shared_scale;
  logic [4:0]   shared_scale_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid       <= '0;
      job_kind        <= '0;
      job_user        <= '0;
      job_col_a       <= '0;
      job_col_b       <= '0;
      job_mask        <= '0;
      job_load_v      <= '0;
      lane_busy       <= '0;
      lane_has_vector <= '0;
      lane_slot       <= '0;
    end else begin
      job_valid <= job_valid & ~job_ready;
      if (result_valid) begin
        lane_busy[result_lane] <= 1'b0;
      end
      if (start) begin
        lane_has_vector <= '0;
      end
      if (unit_issued) begin
        lane_has_vector <= '0;
      end
      if (issue) begin
        job_valid[free_lane]  <= 1'b1;
        job_kind[free_lane]   <= issue_kind;
        job_user[free_lane]   <= issue_user;
        job_col_a[free_lane]  <= issue_col_a;
        job_col_b[free_lane]  <= issue_col_b;
        job_mask[free_lane]   <= issue_mask;
        job_load_v[free_lane] <= issue_load_v;
        lane_busy[free_lane]  <= 1'b1;
        lane_slot[free_lane]  <= issue_slot;
        if (issue_kind == KIND_UNIT || issue_kind == KIND_PROJ) begin
          lane_has_vector[free_lane] <= 1'b1;
        end
      end
    end
  end

  // column exponents of a PROJ job
  always_ff @(posedge clk) begin
    if (issue) begin
      job_exponent[free_lane] <= (issue_kind == KIND_PROJ) ? proj_exponent : '0;
    end
  end

  // UNIT and PROJ jobs of one layer share the slot and the scale
  logic shared_clk;

  clock_gate u_shared_gate (
    .clk         (clk),
    .enable      (unit_issued | rst),
    .test_enable (scan_en),
    .gclk        (shared_clk)
  );

  always_ff @(posedge shared_clk) begin
    if (rst) begin
      shared_layer       <= '0;
      shared_scale       <= '0;
      shared_scale_shift <= '0;
    end else begin
      shared_layer       <= selector_layer;
      shared_scale       <= selector_scale;
      shared_scale_shift <= selector_scale_shift;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_job_shared
    assign job_half[lane]        = group_half;
    assign job_store[lane]       = group_store;
    assign job_layer[lane]       = shared_layer;
    assign job_scale[lane]       = shared_scale;
    assign job_scale_shift[lane] = shared_scale_shift;
  end

  // ------------------------------------------------------------------------
  // Sweep state update
  // ------------------------------------------------------------------------

  logic                  pair_result;
  logic [3:0]            pair_user;
  logic                  pair_slot;
  logic [LANE_SLOTS-1:0] slot_by_index;

  // Zero-extended to every lane number, so the read stays in range when
  // LANES is not a power of two.
  assign slot_by_index = LANE_SLOTS'(lane_slot);

  assign pair_result = result_valid && result_kind == KIND_PAIR;
  assign pair_user   = result_user;
  assign pair_slot   = slot_by_index[result_lane];

  // The last pair of a user's sixth sweep ends with a pair still rotated,
  // so the user stops at the cap and not below the threshold.
  assign sweep_cap = !start
                  && pair_result
                  && user_finished[pair_user][!pair_slot]
                  && user_step[pair_user] == 2'd2
                  && user_sweep[pair_user] == 3'd5
                  && (user_rotated[pair_user] || result_rotated);

  // Phase and issued bits, which also change on an issue
  always_ff @(posedge clk) begin
    if (rst) begin
      user_phase  <= {16{USER_DONE}};
      user_issued <= '0;
    end else if (start) begin
      for (int user = 0; user < 16; user++) begin
        user_phase[user]  <= (5'(user) < ctx_users[start_half]) ? USER_JACOBI : USER_DONE;
        user_issued[user] <= '0;
      end
    end else begin
      // issue
      if (issue && issue_kind == KIND_PAIR) begin
        user_issued[issue_user][issue_slot] <= 1'b1;
      end
      if (issue && issue_kind == KIND_GAIN) begin
        user_phase[issue_user] <= USER_GAIN_RUN;
      end

      // both pairs of the step finished: reopen, or stop after the sweep
      if (pair_result && user_finished[pair_user][!pair_slot]) begin
        user_issued[pair_user] <= '0;
        if (user_step[pair_user] == 2'd2) begin
          if (!(user_rotated[pair_user] || result_rotated) || user_sweep[pair_user] == 3'd5) begin
            user_phase[pair_user] <= USER_GAIN_WAIT;
          end
        end
      end

      if (result_valid && result_kind == KIND_GAIN) begin
        user_phase[result_user] <= USER_DONE;
      end
    end
  end

  // Sweep, step, finished and rotated change only at the start and on a
  // pair result
  logic sweep_clk;

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (start | pair_result | rst),
    .test_enable (scan_en),
    .gclk        (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      user_sweep    <= '0;
      user_step     <= '0;
      user_finished <= '0;
      user_rotated  <= '0;
    end else if (start) begin
      for (int user = 0; user < 16; user++) begin
        user_sweep[user]    <= '0;
        user_step[user]     <= '0;
        user_finished[user] <= '0;
        user_rotated[user]  <= 1'b0;
      end
    end else begin
      // pair finished: next step, next sweep or stop
      user_finished[pair_user][pair_slot] <= 1'b1;
      if (result_rotated) begin
        user_rotated[pair_user] <= 1'b1;
      end
      if (user_finished[pair_user][!pair_slot]) begin
        user_finished[pair_user] <= '0;
        if (user_step[pair_user] != 2'd2) begin
          user_step[pair_user] <= user_step[pair_user] + 2'd1;
        end else begin
          user_step[pair_user]    <= '0;
          user_sweep[pair_user]   <= user_sweep[pair_user] + 3'd1;
          user_rotated[pair_user] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Selector
  // ------------------------------------------------------------------------

  selector u_selector (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .group_start   (start),
    .group_users   (ctx_users[start_half]),
    .group_shift   (ctx_shift[start_half]),
    .group_power   (ctx_power[start_half]),
    .group_store   (next_store),
    .idle          (selector_idle),
    .store_free    (store_free),
    .result_valid  (result_valid),
    .result_kind   (result_kind),
    .result_user   (result_user),
    .result_mask   (result_mask),
    .result_gain   (result_gain),
    .gains_done    (gains_done),
    .unit_request  (selector_unit),
    .unit_user     (selector_unit_user),
    .unit_mode     (selector_unit_mode),
    .layer         (selector_layer),
    .scale         (selector_scale),
    .scale_shift   (selector_scale_shift),
    .unit_issued   (unit_issued),
    .proj_request  (proj_request),
    .live          (live),
    .proj_issued   (proj_issued),
    .proj_user     (proj_user),
    .proj_exponent (proj_exponent),
    .bank_release  (bank_release),
    .list_done     (list_done),
    .list_store    (list_store),
    .drain_done    (drain_done),
    .drain_store   (drain_store),
    .store_drain   (store_drain),
    .list_rd_store (list_rd_store),
    .list_rd_index (list_rd_index),
    .list_rd_user  (list_rd_user),
    .list_rd_mode  (list_rd_mode),
    .list_rd_power (list_rd_power),
    .list_count    (list_count),
    .list_users    (list_users),
    .list_seq      (list_seq)
  );

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  // a lane returns a result only for the job it was given
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (result_valid |-> lane_busy[result_lane]));

  // a pair result comes back from a user that has a pair in flight
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (pair_result |-> !user_finished[pair_user][pair_slot]));

endmodule
