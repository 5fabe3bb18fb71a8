// ==========================================================================
// dispatcher_tb.sv  dispatcher and selector bench with lane stand-ins
// ==========================================================================

module dispatcher_tb;

  parameter int LANES = 4;

  localparam int MAX_WORDS  = 1 << 16;
  localparam int MAX_GROUPS = 64;
  localparam int WATCHDOG   = 200000;

  localparam int KIND_PAIR = 0;
  localparam int KIND_GAIN = 1;
  localparam int KIND_UNIT = 2;
  localparam int KIND_PROJ = 3;

  // ------------------------------------------------------------------------
  // Clock, reset and the design
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  logic [LANES-1:0]        job_valid;
  logic [LANES-1:0]        job_ready;
  logic [LANES-1:0][1:0]   job_kind;
  logic [LANES-1:0][3:0]   job_user;
  logic [LANES-1:0]        job_half;
  logic [LANES-1:0][1:0]   job_col_a;
  logic [LANES-1:0][1:0]   job_col_b;
  logic [LANES-1:0][3:0]   job_mask;
  logic [LANES-1:0]        job_store;
  logic [LANES-1:0][3:0]   job_layer;
  logic [LANES-1:0]        job_load_v;
  logic [LANES-1:0][17:0]  job_scale;
  logic [LANES-1:0][4:0]   job_scale_shift;
  logic [LANES-1:0][3:0][4:0] job_exponent;
  logic [31:0]             threshold;
  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][1:0]   res_kind;
  logic [LANES-1:0][3:0]   res_user;
  logic [LANES-1:0]        res_rotated;
  logic [LANES-1:0][3:0]   res_mask;
  logic [LANES-1:0][36:0]  res_gain0;
  logic [LANES-1:0][36:0]  res_gain1;
  logic [LANES-1:0][36:0]  res_gain2;
  logic [LANES-1:0][36:0]  res_gain3;
  logic                    load_done;
  logic                    load_half;
  logic                    comp_done;
  logic                    comp_half;
  logic [1:0][4:0]         ctx_users;
  logic [1:0][2:0]         ctx_shift;
  logic [1:0][31:0]        ctx_threshold;
  logic [1:0][31:0]        ctx_power;
  logic                    list_done;
  logic                    list_store;
  logic                    drain_done;
  logic                    drain_store;
  logic [1:0]              store_drain;
  logic                    list_rd_store;
  logic [3:0]              list_rd_index;
  logic [3:0]              list_rd_user;
  logic [1:0]              list_rd_mode;
  logic [31:0]             list_rd_power;
  logic [1:0][4:0]         list_count;
  logic [1:0][4:0]         list_users;
  logic [1:0][15:0]        list_seq;
  logic                    stat_busy;

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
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
    .res_gain0       (res_gain0),
    .res_gain1       (res_gain1),
    .res_gain2       (res_gain2),
    .res_gain3       (res_gain3),
    .load_done       (load_done),
    .load_half       (load_half),
    .comp_done       (comp_done),
    .comp_half       (comp_half),
    .ctx_users       (ctx_users),
    .ctx_shift       (ctx_shift),
    .ctx_threshold   (ctx_threshold),
    .ctx_power       (ctx_power),
    .list_done       (list_done),
    .list_store      (list_store),
    .drain_done      (drain_done),
    .drain_store     (drain_store),
    .store_drain     (store_drain),
    .list_rd_store   (list_rd_store),
    .list_rd_index   (list_rd_index),
    .list_rd_user    (list_rd_user),
    .list_rd_mode    (list_rd_mode),
    .list_rd_power   (list_rd_power),
    .list_count      (list_count),
    .list_users      (list_users),
    .list_seq        (list_seq),
    .stat_busy       (stat_busy)
  );

  // ------------------------------------------------------------------------
  // Group records
  // ------------------------------------------------------------------------

  logic [63:0] words [MAX_WORDS];
  int          word_index;

  int          group_count;
  int          g_users       [MAX_GROUPS];
  int          g_shift       [MAX_GROUPS];
  bit [31:0]   g_threshold   [MAX_GROUPS];
  bit [31:0]   g_power       [MAX_GROUPS];
  int          g_layers      [MAX_GROUPS];
  int          g_speculative [MAX_GROUPS];
  int          g_pairs       [MAX_GROUPS][16];
  bit [35:0]   g_flags       [MAX_GROUPS][16];
  bit [36:0]   g_gain        [MAX_GROUPS][16][4];
  int          l_candidate   [MAX_GROUPS][17];
  int          l_scale       [MAX_GROUPS][17];
  int          l_shift       [MAX_GROUPS][17];
  bit [3:0]    p_mask        [MAX_GROUPS][16][16];
  bit [19:0]   p_exponent    [MAX_GROUPS][16][16];
  bit [36:0]   p_gain        [MAX_GROUPS][16][16][4];
  int          o_user        [MAX_GROUPS][16];
  int          o_mode        [MAX_GROUPS][16];
  bit [31:0]   o_power       [MAX_GROUPS][16];

  function automatic logic [63:0] next_word();
    next_word = words[word_index];
    word_index++;
  endfunction

  task automatic load_vectors(string path);
    int tables;
    $readmemh(path, words);
    word_index = 0;
    if (next_word() != 64'h7C7A_0001) begin
      $fatal(1, "%s is not a vector file", path);
    end
    group_count = int'(next_word());
    for (int g = 0; g < group_count; g++) begin
      g_users[g]       = int'(next_word());
      g_shift[g]       = int'(next_word());
      g_threshold[g]   = next_word();
      g_power[g]       = next_word();
      g_layers[g]      = int'(next_word());
      g_speculative[g] = int'(next_word());
      for (int u = 0; u < g_users[g]; u++) begin
        g_pairs[g][u] = int'(next_word());
        g_flags[g][u] = next_word();
        for (int c = 0; c < 4; c++) begin
          g_gain[g][u][c] = next_word();
        end
      end
      tables = (g_layers[g] < 15) ? g_layers[g] : 15;
      for (int k = 0; k < g_layers[g]; k++) begin
        l_candidate[g][k] = int'(next_word());
        l_scale[g][k]     = int'(next_word());
        l_shift[g][k]     = int'(next_word());
        if (k < tables) begin
          for (int u = 0; u < g_users[g]; u++) begin
            p_mask[g][k][u]     = next_word();
            p_exponent[g][k][u] = next_word();
            for (int c = 0; c < 4; c++) begin
              p_gain[g][k][u][c] = next_word();
            end
          end
        end
      end
      if (g_speculative[g] != 0) begin
        l_candidate[g][g_layers[g]] = int'(next_word());
        l_scale[g][g_layers[g]]     = int'(next_word());
        l_shift[g][g_layers[g]]     = int'(next_word());
      end
      for (int k = 0; k < g_layers[g]; k++) begin
        o_user[g][k]  = int'(next_word());
        o_mode[g][k]  = int'(next_word());
        o_power[g][k] = next_word();
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Options
  // ------------------------------------------------------------------------

  string     vector_path;
  int        seed;
  bit        timing;
  int        stall;
  bit [31:0] random_state;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    timing = ($test$plusargs("timing") != 0);
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    load_vectors(vector_path);
    $display("bench: %0d lanes, %0d groups from %s, seed %0d%s", LANES, group_count,
             vector_path, seed, timing ? ", modelled lane timing" : "");
  end

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  int          cycle;
  int          errors;
  int          checks;
  int          last_progress;

  function automatic void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void expect_equal(logic [63:0] got, longint want, string what);
    checks++;
    if ($isunknown(got)) begin
      fail($sformatf("%s is unknown", what));
    end else if (got != 64'(want)) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, want));
    end
  endfunction

  // xorshift, so a seed gives the same run on any simulator
  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    random_word = random_state;
  endfunction

  function automatic int random_below(int limit);
    random_below = int'(random_word() % 32'(limit));
  endfunction

  int          order_a [6] = '{0, 2, 0, 1, 0, 1};
  int          order_b [6] = '{1, 3, 2, 3, 3, 2};

  // group in compute
  int          cg;
  int          cg_start;
  int          u_offered      [16];
  bit [35:0]   u_done         [16];
  bit [3:0]    u_cols         [16];
  int          u_in_flight    [16];
  bit          u_gain_offered [16];
  bit          u_gain_done    [16];
  int          u_idle_since   [16];
  int          sel_layer;
  bit          unit_offered;
  bit          unit_done;
  bit [15:0]   proj_offered;
  bit [15:0]   proj_done;
  bit [15:0]   proj_expected;
  bit          has_vector     [LANES];
  int          layer_ready_at;
  int          shared_pairs;
  int          overhead_total;
  int          overhead_max;
  int          unit_jobs;

  // lane stand-ins
  int          lane_state     [LANES];
  int          lane_count     [LANES];
  int          lane_kind      [LANES];
  int          lane_user      [LANES];
  int          lane_pair      [LANES];
  bit [3:0]    lane_mask      [LANES];
  bit          lane_offer     [LANES];
  logic [83:0] lane_fields    [LANES];

  // ingest and output stand-ins
  int          next_load;
  int          load_wait;
  bit          half_busy      [2];
  int          next_list;
  int          drain_queue    [$];
  int          drain_group;
  int          drain_read;
  int          drain_wait;
  int          read_group     [2];
  int          read_index     [2];
  int          comp_times     [$];
  int          group_cycles   [MAX_GROUPS];

  function automatic bit [3:0] pair_columns(int n);
    pair_columns = '0;
    pair_columns[order_a[n % 6]] = 1'b1;
    pair_columns[order_b[n % 6]] = 1'b1;
  endfunction

  function automatic void start_group_scoreboard();
    cg_start = -1;
    for (int u = 0; u < 16; u++) begin
      u_offered[u]      = 0;
      u_done[u]         = '0;
      u_cols[u]         = '0;
      u_in_flight[u]    = 0;
      u_gain_offered[u] = 1'b0;
      u_gain_done[u]    = 1'b0;
      u_idle_since[u]   = -1;
    end
    sel_layer      = 0;
    unit_offered   = 1'b0;
    unit_done      = 1'b0;
    proj_offered   = '0;
    proj_done      = '0;
    layer_ready_at = -1;
    shared_pairs   = 0;
    overhead_total = 0;
    overhead_max   = 0;
    unit_jobs      = 0;
    for (int l = 0; l < LANES; l++) begin
      has_vector[l] = 1'b0;
    end
  endfunction

  function automatic bit gains_all_done();
    gains_all_done = 1'b1;
    for (int u = 0; u < g_users[cg]; u++) begin
      if (!u_gain_done[u]) begin
        gains_all_done = 1'b0;
      end
    end
  endfunction

  function automatic bit [15:0] layer_proj_users(int k);
    layer_proj_users = '0;
    if (k < g_layers[cg] && k < 15) begin
      for (int u = 0; u < g_users[cg]; u++) begin
        layer_proj_users[u] = (p_mask[cg][k][u] != 0);
      end
    end
  endfunction

  // the user could take a job and has none in flight
  function automatic bit idle_with_work(int u);
    idle_with_work = cg < group_count && u < g_users[cg] && u_in_flight[u] == 0
                  && !u_gain_offered[u];
  endfunction

  // ------------------------------------------------------------------------
  // Job offers
  // ------------------------------------------------------------------------

  task automatic check_offer(int l);
    int kind;
    int u;
    int n;
    int k;
    int expect_candidate;
    bit [3:0] columns;
    kind = int'(job_kind[l]);
    u    = int'(job_user[l]);
    checks++;
    if (cg >= group_count) begin
      fail($sformatf("lane %0d offered a job with no group in compute", l));
      return;
    end
    if (cg_start < 0) begin
      cg_start = cycle;
    end
    expect_equal(job_half[l], cg % 2, $sformatf("lane %0d job_half", l));
    if (u >= g_users[cg]) begin
      fail($sformatf("lane %0d job for user %0d of a %0d-user group", l, u, g_users[cg]));
      return;
    end
    lane_kind[l] = kind;
    lane_user[l] = u;
    lane_mask[l] = job_mask[l];

    case (kind)
      KIND_PAIR: begin
        n = u_offered[u];
        if (n >= g_pairs[cg][u]) begin
          fail($sformatf("user %0d pair job %0d beyond its %0d pairs", u, n, g_pairs[cg][u]));
          return;
        end
        columns = '0;
        columns[job_col_a[l]] = 1'b1;
        columns[job_col_b[l]] = 1'b1;
        expect_equal(job_col_a[l], order_a[n % 6], $sformatf("user %0d pair %0d col_a", u, n));
        expect_equal(job_col_b[l], order_b[n % 6], $sformatf("user %0d pair %0d col_b", u, n));
        for (int m = 0; m < n; m++) begin
          if (!u_done[u][m] && (m < 6 * (n / 6) || (pair_columns(m) & pair_columns(n)) != 0)) begin
            fail($sformatf("user %0d pair %0d issued before pair %0d finished", u, n, m));
          end
        end
        if ((u_cols[u] & columns) != 0) begin
          fail($sformatf("user %0d pair %0d shares a column with a pair in flight", u, n));
        end
        if (u_in_flight[u] != 0) begin
          shared_pairs++;
          for (int v = 0; v < 16; v++) begin
            if (u_idle_since[v] >= 0 && u_idle_since[v] <= cycle - 3) begin
              fail($sformatf("second pair of busy user %0d while user %0d idles since %0d",
                             u, v, u_idle_since[v]));
            end
          end
        end
        u_offered[u]++;
        u_cols[u]   |= columns;
        u_in_flight[u]++;
        lane_pair[l] = n;
      end

      KIND_GAIN: begin
        if (u_gain_offered[u] || u_offered[u] != g_pairs[cg][u] || u_in_flight[u] != 0) begin
          fail($sformatf("GAIN job of user %0d after %0d of %0d pairs", u, u_offered[u],
                         g_pairs[cg][u]));
        end
        u_gain_offered[u] = 1'b1;
      end

      KIND_UNIT: begin
        k = sel_layer;
        if (!gains_all_done() || unit_offered) begin
          fail($sformatf("UNIT job out of order at layer %0d", k));
        end
        if (k < g_layers[cg] || (k == g_layers[cg] && g_speculative[cg] != 0)) begin
          expect_candidate = l_candidate[cg][k];
          expect_equal(4 * u + job_col_a[l], expect_candidate, $sformatf("layer %0d candidate", k));
          expect_equal(job_layer[l], k, "UNIT job_layer");
          expect_equal(job_store[l], cg % 2, "UNIT job_store");
          expect_equal(job_scale[l], l_scale[cg][k], $sformatf("layer %0d r_m", k));
          expect_equal(job_scale_shift[l], l_shift[cg][k], $sformatf("layer %0d shift", k));
          if (store_drain[job_store[l]]) begin
            fail("UNIT job into a draining store");
          end
        end else begin
          fail($sformatf("UNIT job for layer %0d of a %0d-layer group", k, g_layers[cg]));
        end
        if (layer_ready_at >= 0) begin
          overhead_total += cycle - layer_ready_at;
          if (cycle - layer_ready_at > overhead_max) begin
            overhead_max = cycle - layer_ready_at;
          end
        end
        unit_offered = 1'b1;
        unit_jobs++;
        for (int m = 0; m < LANES; m++) begin
          has_vector[m] = 1'b0;
        end
        has_vector[l] = 1'b1;
      end

      default: begin
        k = sel_layer;
        if (!unit_done || k >= g_layers[cg] || k >= 15) begin
          fail($sformatf("PROJ job at layer %0d before its UNIT result", k));
          return;
        end
        if (proj_offered[u]) begin
          fail($sformatf("second PROJ job for user %0d in layer %0d", u, k));
        end
        expect_equal(job_mask[l], p_mask[cg][k][u], $sformatf("layer %0d user %0d mask", k, u));
        expect_equal(job_layer[l], k, "PROJ job_layer");
        expect_equal(job_store[l], cg % 2, "PROJ job_store");
        expect_equal(job_load_v[l], !has_vector[l], $sformatf("lane %0d load_v", l));

        // E of every column from the gain that its last GAIN or PROJ job left
        for (int c = 0; c < 4; c++) begin
          logic [4:0] exponent;
          exponent = p_exponent[cg][k][u][5*c +: 5];
          if (job_mask[l][c]) begin
            checks++;
            if (job_exponent[l][c] !== exponent) begin
              fail($sformatf("layer %0d user %0d column %0d exponent is %0d, expected %0d", k, u, c,
                             $signed(job_exponent[l][c]), $signed(exponent)));
            end
          end
        end
        has_vector[l]   = 1'b1;
        proj_offered[u] = 1'b1;
      end
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Results taken
  // ------------------------------------------------------------------------

  task automatic result_taken(int l);
    int u;
    u = lane_user[l];
    case (lane_kind[l])
      KIND_PAIR: begin
        u_done[u][lane_pair[l]] = 1'b1;
        u_cols[u] &= ~pair_columns(lane_pair[l]);
        u_in_flight[u]--;
      end
      KIND_GAIN: begin
        u_gain_done[u] = 1'b1;
        if (gains_all_done()) begin
          layer_ready_at = cycle;
        end
      end
      KIND_UNIT: begin
        unit_done     = 1'b1;
        proj_expected = layer_proj_users(sel_layer);
        if (proj_expected == 0 && sel_layer < g_layers[cg] && sel_layer < 15) begin
          sel_layer++;
          unit_offered   = 1'b0;
          unit_done      = 1'b0;
          layer_ready_at = cycle;
        end
      end
      default: begin
        proj_done[u] = 1'b1;
        if (proj_done == proj_expected) begin
          sel_layer++;
          unit_offered   = 1'b0;
          unit_done      = 1'b0;
          proj_offered   = '0;
          proj_done      = '0;
          layer_ready_at = cycle;
        end
      end
    endcase
  endtask

  // answer of a stand-in lane, held until the dispatcher takes it
  task automatic answer(int l);
    int g;
    int u;
    int k;
    logic [36:0] junk;
    g = cg;
    u = lane_user[l];
    k = sel_layer;
    junk = {random_word(), random_word()};
    res_kind[l]    <= 2'(lane_kind[l]);
    res_user[l]    <= 4'(u);
    res_rotated[l] <= 1'b0;
    res_mask[l]    <= 4'(random_word());
    res_gain0[l]   <= junk;
    res_gain1[l]   <= ~junk;
    res_gain2[l]   <= junk ^ 37'h15;
    res_gain3[l]   <= junk + 37'd3;
    case (lane_kind[l])
      KIND_PAIR: begin
        res_rotated[l] <= g_flags[g][u][lane_pair[l]];
      end
      KIND_GAIN: begin
        res_mask[l]  <= 4'hF;
        res_gain0[l] <= g_gain[g][u][0];
        res_gain1[l] <= g_gain[g][u][1];
        res_gain2[l] <= g_gain[g][u][2];
        res_gain3[l] <= g_gain[g][u][3];
      end
      KIND_PROJ: begin
        res_mask[l] <= lane_mask[l];
        if (lane_mask[l][0]) res_gain0[l] <= p_gain[g][k][u][0];
        if (lane_mask[l][1]) res_gain1[l] <= p_gain[g][k][u][1];
        if (lane_mask[l][2]) res_gain2[l] <= p_gain[g][k][u][2];
        if (lane_mask[l][3]) res_gain3[l] <= p_gain[g][k][u][3];
      end
      default: begin
      end
    endcase
  endtask

  function automatic int latency(int l);
    int pop;
    pop = 0;
    for (int c = 0; c < 4; c++) begin
      pop += int'(lane_mask[l][c]);
    end
    if (timing) begin
      case (lane_kind[l])
        KIND_PAIR: latency = g_flags[cg][lane_user[l]][lane_pair[l]] ? 190 : 100;
        KIND_GAIN: latency = 70;
        KIND_UNIT: latency = 40;
        default:   latency = 60 * pop;
      endcase
    end else begin
      case (lane_kind[l])
        KIND_PAIR: latency = 1 + random_below(41);
        default:   latency = 1 + random_below(26);
      endcase
    end
  endfunction

  // ------------------------------------------------------------------------
  // Compute end and list checks
  // ------------------------------------------------------------------------

  task automatic compute_finished();
    int expect_layer;
    checks++;
    if (cg >= group_count) begin
      fail("comp_done with no group in compute");
      return;
    end
    expect_equal(comp_half, cg % 2, "comp_half");
    expect_layer = g_layers[cg];
    if (g_layers[cg] == 16) begin
      if (!(sel_layer == 15 && unit_done)) begin
        fail("comp_done before the last layer's UNIT result");
      end
    end else if (sel_layer != expect_layer || (unit_offered && !unit_done)) begin
      fail($sformatf("comp_done at layer %0d of %0d", sel_layer, expect_layer));
    end
    for (int u = 0; u < g_users[cg]; u++) begin
      if (!u_gain_done[u]) begin
        fail($sformatf("comp_done before user %0d's GAIN result", u));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_state[l] != 0 || job_valid[l]) begin
        fail($sformatf("comp_done while lane %0d holds a job", l));
      end
    end
    group_cycles[cg] = cycle - cg_start;
    comp_times.push_back(cycle);
    $display("group %2d: %2d users, %2d layers, compute %6d cycles, selection gap mean %0d max %0d, shared pairs %0d",
             cg, g_users[cg], g_layers[cg], group_cycles[cg],
             (unit_jobs > 0) ? overhead_total / unit_jobs : 0, overhead_max, shared_pairs);
    half_busy[cg % 2] = 1'b0;
    cg++;
    start_group_scoreboard();
  endtask

  // cycles before the next descriptor read; every third group stalls long
  function automatic int drain_gap(int g);
    if (stall > 0 && g % 3 == 1) begin
      drain_gap = stall / (g_layers[g] + 1);
    end else begin
      drain_gap = random_below(timing ? 10 : 60);
    end
  endfunction

  task automatic list_finished();
    int s;
    int g;
    g = next_list;
    s = int'(list_store);
    checks++;
    if (g >= group_count) begin
      fail("list_done with no group");
      return;
    end
    expect_equal(s, g % 2, "list_store");
    expect_equal(store_drain[s], 1, "store_drain at list_done");
    expect_equal(list_count[s], g_layers[g], $sformatf("group %0d list_count", g));
    expect_equal(list_users[s], g_users[g], $sformatf("group %0d list_users", g));
    expect_equal(list_seq[s], g % 65536, $sformatf("group %0d list_seq", g));
    drain_queue.push_back(g);
    next_list++;
  endtask

  // ------------------------------------------------------------------------
  // Stand-ins, one clocked process
  // ------------------------------------------------------------------------

  logic [LANES-1:0] job_valid_seen;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      job_ready      <= '0;
      res_valid      <= '0;
      load_done      <= 1'b0;
      drain_done     <= 1'b0;
      job_valid_seen <= '0;
      res_kind       <= '0;
      res_user       <= '0;
      res_rotated    <= '0;
      res_mask       <= '0;
      res_gain0      <= '0;
      res_gain1      <= '0;
      res_gain2      <= '0;
      res_gain3      <= '0;
    end else begin
      load_done  <= 1'b0;
      drain_done <= 1'b0;

      // offers first: they were decided before this edge's results
      for (int l = 0; l < LANES; l++) begin
        logic [83:0] fields;
        fields = {job_kind[l], job_user[l], job_half[l], job_col_a[l], job_col_b[l],
                  job_mask[l], job_store[l], job_layer[l], job_load_v[l],
                  job_scale[l], job_scale_shift[l], job_exponent[l]};
        if (job_valid[l] && !job_valid_seen[l]) begin
          if (lane_state[l] != 0) begin
            fail($sformatf("lane %0d offered a job while busy", l));
          end
          check_offer(l);
          lane_fields[l] = fields;
          last_progress = cycle;
        end else if (job_valid[l] && fields != lane_fields[l]) begin
          fail($sformatf("lane %0d job changed while waiting", l));
        end
      end

      // results taken at this edge
      for (int l = 0; l < LANES; l++) begin
        if (res_valid[l] && res_ready[l]) begin
          result_taken(l);
          res_valid[l]  <= 1'b0;
          lane_state[l] = 0;
          last_progress = cycle;
        end
      end

      // jobs accepted at this edge, work, answers
      for (int l = 0; l < LANES; l++) begin
        if (job_valid[l] && job_ready[l]) begin
          lane_state[l] = 1;
          lane_count[l] = latency(l);
          job_ready[l] <= 1'b0;
        end else if (lane_state[l] == 1) begin
          lane_count[l]--;
          if (lane_count[l] <= 0) begin
            answer(l);
            res_valid[l]  <= 1'b1;
            lane_state[l] = 2;
          end
        end else if (lane_state[l] == 0) begin
          job_ready[l] <= timing ? 1'b1 : (random_below(5) != 0);
        end
      end
      job_valid_seen <= job_valid & ~job_ready;

      // compute end
      if (comp_done) begin
        compute_finished();
        last_progress = cycle;
      end

      // ingest: context of a free half is scribbled until its group loads
      for (int h = 0; h < 2; h++) begin
        if (!half_busy[h]) begin
          ctx_users[h]     <= 5'(random_word());
          ctx_shift[h]     <= 3'(random_word());
          ctx_threshold[h] <= random_word();
          ctx_power[h]     <= random_word();
        end
      end
      if (load_wait > 0) begin
        load_wait--;
      end else if (next_load < group_count && !half_busy[next_load % 2]) begin
        ctx_users[next_load % 2]     <= 5'(g_users[next_load]);
        ctx_shift[next_load % 2]     <= 3'(g_shift[next_load]);
        ctx_threshold[next_load % 2] <= g_threshold[next_load];
        ctx_power[next_load % 2]     <= g_power[next_load];
        load_done                    <= 1'b1;
        load_half                    <= 1'(next_load % 2);
        half_busy[next_load % 2]     = 1'b1;
        next_load++;
        load_wait = timing ? 0 : random_below(301);
      end
      // output: read the list, hold the store, then free it
      if (list_done) begin
        list_finished();
      end
      // read data stands two edges after its address
      if (read_index[1] >= 0) begin
        int g;
        int k;
        g = read_group[1];
        k = read_index[1];
        expect_equal(list_rd_user, o_user[g][k], $sformatf("group %0d layer %0d user", g, k));
        expect_equal(list_rd_mode, o_mode[g][k], $sformatf("group %0d layer %0d mode", g, k));
        expect_equal(list_rd_power, o_power[g][k], $sformatf("group %0d layer %0d power", g, k));
      end
      read_group[1] = read_group[0];
      read_index[1] = read_index[0];
      read_index[0] = -1;
      if (drain_group < 0 && drain_queue.size() > 0) begin
        drain_group = drain_queue.pop_front();
        drain_read  = 0;
        drain_wait  = drain_gap(drain_group);
      end
      if (drain_group >= 0) begin
        int s;
        s = drain_group % 2;
        checks++;
        if (!store_drain[s]) begin
          fail($sformatf("store %0d released while group %0d drains", s, drain_group));
        end
        if (list_count[s] != 5'(g_layers[drain_group]) || list_users[s] != 5'(g_users[drain_group])
            || list_seq[s] != 16'(drain_group)) begin
          fail($sformatf("store %0d list fields changed while draining", s));
        end

        // one descriptor read per layer, spread over the vector beats
        if (drain_wait > 0) begin
          drain_wait--;
        end else if (drain_read < g_layers[drain_group]) begin
          list_rd_store <= 1'(s);
          list_rd_index <= 4'(drain_read);
          read_group[0] = drain_group;
          read_index[0] = drain_read;
          drain_read++;
          drain_wait = drain_gap(drain_group);
        end else if (read_index[1] < 0) begin
          drain_done  <= 1'b1;
          drain_store <= 1'(s);
          drain_group = -1;
        end
      end

      for (int u = 0; u < 16; u++) begin
        if (idle_with_work(u)) begin
          if (u_idle_since[u] < 0) begin
            u_idle_since[u] = cycle;
          end
        end else begin
          u_idle_since[u] = -1;
        end
      end

      // control outputs are never unknown out of reset
      if ($isunknown({job_valid, res_ready, comp_done, comp_half, list_done, list_store,
                      store_drain, stat_busy, threshold, list_count, list_users, list_seq})) begin
        fail("control output unknown");
      end
      for (int l = 0; l < LANES; l++) begin
        if (job_valid[l] && $isunknown({job_kind[l], job_user[l], job_half[l], job_col_a[l],
                                        job_col_b[l], job_mask[l], job_store[l], job_layer[l],
                                        job_load_v[l], job_scale[l], job_scale_shift[l],
                                        job_exponent[l]})) begin
          fail($sformatf("lane %0d job field unknown", l));
        end
      end

      if (cycle - last_progress > WATCHDOG) begin
        $fatal(1, "no progress for %0d cycles (group %0d in compute, %0d listed)", WATCHDOG, cg, next_list);
      end
      if (next_list == group_count && drain_group < 0 && drain_queue.size() == 0
          && store_drain == '0 && !stat_busy && !drain_done) begin
        finish_run();
      end
    end
  end

  task automatic finish_run();
    int intervals;
    int interval_sum;
    intervals    = 0;
    interval_sum = 0;
    for (int i = 1; i < comp_times.size(); i++) begin
      interval_sum += comp_times[i] - comp_times[i - 1];
      intervals++;
    end
    if (intervals > 0) begin
      $display("compute interval between groups: mean %0d cycles over %0d groups",
               interval_sum / intervals, intervals);
    end
    if (errors == 0) begin
      $display("PASS %0d groups, %0d checks, %0d cycles", group_count, checks, cycle);
    end else begin
      $display("FAIL %0d errors, %0d checks", errors, checks);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  initial begin
    cycle         = 0;
    errors        = 0;
    checks        = 0;
    last_progress = 0;
    cg            = 0;
    next_load     = 0;
    load_wait     = 0;
    next_list     = 0;
    drain_group   = -1;
    read_index[0] = -1;
    read_index[1] = -1;
    half_busy[0]  = 1'b0;
    half_busy[1]  = 1'b0;
    list_rd_store = 1'b0;
    list_rd_index = '0;
    drain_store   = 1'b0;
    load_half     = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_state[l] = 0;
    end
    start_group_scoreboard();
    repeat (8) @(posedge clk);
    rst <= 1'b0;
  end

endmodule
