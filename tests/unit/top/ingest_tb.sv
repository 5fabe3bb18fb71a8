// ==========================================================================
// ingest_tb.sv  ingest framing, whitening and bank bursts
// ==========================================================================

`timescale 1ns / 1ps

module ingest_tb;

  localparam int MAX_LINES  = 16384;
  localparam int MAX_GROUPS = 64;
  localparam int WATCHDOG   = 2000000;
  localparam int MAX_ERRORS = 20;

  // ------------------------------------------------------------------------
  // Clock, reset and the design
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_port;
  logic rst;

  always #0.5 clk = !clk;

  reset_pipe u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_first  (rst_port),
    .rst_second (rst)
  );

  logic [127:0]     chan_tdata = '0;
  logic             chan_tuser = 1'b0;
  logic             chan_tlast = 1'b0;
  logic             chan_tvalid = 1'b0;
  logic             chan_tready;
  logic             cfg_enable = 1'b1;
  logic             cfg_in_reset = 1'b0;
  logic [2:0]       cfg_shift = '0;
  logic [31:0]      cfg_threshold = '0;
  logic [31:0]      cfg_power = '0;
  logic             lock_req;
  logic [4:0]       lock_target;
  logic             lock_gnt = 1'b0;
  logic             req_valid;
  logic             req_we;
  logic [4:0]       req_target;
  logic [7:0]       req_addr;
  logic [63:0]      req_wdata;
  logic             load_done;
  logic             load_half;
  logic             comp_done = 1'b0;
  logic             comp_half = 1'b0;
  logic [1:0][4:0]  ctx_users;
  logic [1:0][2:0]  ctx_shift;
  logic [1:0][31:0] ctx_threshold;
  logic [1:0][31:0] ctx_power;
  logic             stat_loading;
  logic             frame_error;

  ingest u_ingest (
    .clk           (clk),
    .rst           (rst),
    .rst_port      (rst_port),
    .scan_en       (1'b0),
    .chan_tdata    (chan_tdata),
    .chan_tuser    (chan_tuser),
    .chan_tlast    (chan_tlast),
    .chan_tvalid   (chan_tvalid),
    .chan_tready   (chan_tready),
    .cfg_enable    (cfg_enable),
    .cfg_in_reset  (cfg_in_reset),
    .cfg_shift     (cfg_shift),
    .cfg_threshold (cfg_threshold),
    .cfg_power     (cfg_power),
    .lock_req      (lock_req),
    .lock_target   (lock_target),
    .lock_gnt      (lock_gnt),
    .req_valid     (req_valid),
    .req_we        (req_we),
    .req_target    (req_target),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .load_done     (load_done),
    .load_half     (load_half),
    .comp_done     (comp_done),
    .comp_half     (comp_half),
    .ctx_users     (ctx_users),
    .ctx_shift     (ctx_shift),
    .ctx_threshold (ctx_threshold),
    .ctx_power     (ctx_power),
    .stat_loading  (stat_loading),
    .frame_error   (frame_error)
  );

  // ------------------------------------------------------------------------
  // Vectors and bookkeeping
  // ------------------------------------------------------------------------

  logic [131:0] lines [MAX_LINES];
  logic [75:0]  cfgs [MAX_GROUPS];
  logic [79:0]  groups [MAX_GROUPS];
  logic [63:0]  banks [MAX_GROUPS * 1024];
  logic [31:0]  info [4];
  logic [63:0]  memory [16][128];

  int          errors = 0;
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Port-level view of the stream
  int  next_line = 0;
  int  opened = 0;
  int  loaded = 0;
  int  loads_seen = 0;
  int  frame_errors = 0;
  bit  offering = 1'b0;
  bit  in_group = 1'b0;
  int  group_index = 0;
  bit  group_half = 1'b0;
  bit  next_half = 1'b0;
  bit  [1:0] half_busy = 2'b00;
  bit  reset_started = 1'b0;
  bit  started = 1'b0;
  int  expected_half [MAX_GROUPS];
  int  rate = 100;
  bit  ready_allowed = 1'b0;
  int  refused = 0;

  // Compute stand-in
  bit  [1:0] computing = 2'b00;
  int  compute_timer [2];

  // Lock stand-in
  bit  owned = 1'b0;
  bit  granted_before = 1'b0;
  int  grant_wait = 0;
  int  burst_words = 0;
  int  longest_hold = 0;
  int  hold_cycles = 0;
  logic [4:0] owned_target = '0;

  // ------------------------------------------------------------------------
  // Source
  // ------------------------------------------------------------------------

  task automatic close_group();
    in_group = 1'b0;
    if (cfgs[group_index][72]) begin
      expected_half[loaded] = group_half;
      loaded++;
      next_half = !group_half;
    end else begin
      half_busy[group_half] = 1'b0;
    end
  endtask

  task automatic take_line(int line);
    logic tuser;
    logic tlast;
    tuser = lines[line][128];
    tlast = lines[line][129];
    if (!in_group) begin
      if (tuser != lines[line][130]) begin
        fail($sformatf("line %0d: opening flag %0d but tuser %0d while waiting", line, lines[line][130], tuser));
      end
      if (tuser) begin
        in_group    = 1'b1;
        group_index = opened;
        group_half  = next_half;
        half_busy[next_half] = 1'b1;
        opened++;
        cfg_shift     <= 3'(random_word());
        cfg_threshold <= random_word();
        cfg_power     <= random_word();
        if (tlast) begin
          close_group();
        end
      end
    end else if (tlast) begin
      close_group();
    end
  endtask

  always @(posedge clk) begin
    // Comp done is seen by ingest on this edge
    if (comp_done) begin
      half_busy[comp_half] = 1'b0;
    end

    if (rst) begin
      in_group  = 1'b0;
      half_busy = 2'b00;
      next_half = 1'b0;
    end

    if (chan_tready && rst) begin
      fail("chan_tready high while ingest is in reset");
    end
    if (chan_tready && !ready_allowed) begin
      fail("chan_tready high while waiting without ENABLE, configuration or a free half");
    end

    if (offering && chan_tready) begin
      take_line(next_line);
      next_line++;
      offering = 1'b0;
    end

    if (!offering && started && (next_line < int'(info[0]))) begin
      if (lines[next_line][131] && !reset_started) begin
        offering = 1'b0;
      end else if (random_below(100) < rate) begin
        offering = 1'b1;
        if (lines[next_line][130]) begin
          cfg_shift     <= cfgs[opened][2:0];
          cfg_threshold <= cfgs[opened][39:8];
          cfg_power     <= cfgs[opened][71:40];
        end
      end
    end

    chan_tvalid <= offering;
    if (offering) begin
      chan_tdata <= lines[next_line][127:0];
      chan_tuser <= lines[next_line][128];
      chan_tlast <= lines[next_line][129];
    end else begin
      chan_tdata <= 128'(random_word());
      chan_tuser <= 1'(random_word());
      chan_tlast <= 1'(random_word());
    end

    // Ready for the next cycle is worked out from what ingest sees now
    ready_allowed = in_group || (cfg_enable && !cfg_in_reset && !half_busy[next_half]);

    // A group that may start must not wait longer than the buffer takes
    // to drain into banks that are slow to grant
    if (offering && !in_group && ready_allowed && !rst) begin
      refused++;
      if (refused == 2000) begin
        fail("ingest keeps refusing a group that may start");
      end
    end else begin
      refused = 0;
    end
  end

  // Settings that come and go
  always @(posedge clk) begin
    if (random_below(400) == 0) begin
      cfg_enable <= !cfg_enable;
    end else if (!cfg_enable && (random_below(30) == 0)) begin
      cfg_enable <= 1'b1;
    end
    if (random_below(800) == 0) begin
      cfg_in_reset <= 1'b1;
    end else if (random_below(4) == 0) begin
      cfg_in_reset <= 1'b0;
    end
    if (random_below(600) == 0) begin
      case (random_below(5))
        0: rate <= 1;
        1: rate <= 20;
        2: rate <= 60;
        default: rate <= 100;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Loaded groups and the compute stand-in
  // ------------------------------------------------------------------------

  task automatic check_group(int index, bit half);
    int users;
    users = int'(groups[index][7:0]);
    if (half != 1'(expected_half[index])) begin
      fail($sformatf("group %0d loaded into half %0d", index, half));
    end
    if ((ctx_users[half] != 5'(users)) || (ctx_shift[half] != groups[index][10:8])
        || (ctx_threshold[half] != groups[index][47:16]) || (ctx_power[half] != groups[index][79:48])) begin
      fail($sformatf("group %0d context %0d %0d %h %h, expected %0d %0d %h %h", index,
                     ctx_users[half], ctx_shift[half], ctx_threshold[half], ctx_power[half],
                     users, groups[index][10:8], groups[index][47:16], groups[index][79:48]));
    end
    for (int user = 0; user < users; user++) begin
      for (int word = 0; word < 64; word++) begin
        logic [63:0] want;
        logic [63:0] got;
        want = banks[index * 1024 + user * 64 + word];
        got  = memory[user][{half, 6'(word)}];
        if (got !== want) begin
          fail($sformatf("group %0d user %0d word %0d: %h, expected %h", index, user, word, got, want));
        end
      end
    end
  endtask

  task automatic compute_step();
    comp_done <= 1'b0;
    if (load_done) begin
      if (loads_seen >= loaded) begin
        fail("load_done without a complete group");
      end else begin
        check_group(loads_seen, load_half);
      end
      if (computing[load_half]) begin
        fail("load_done for a half in compute");
      end
      computing[load_half]     = 1'b1;
      compute_timer[load_half] = (random_below(2) == 0) ? int'(random_below(3000)) : int'(random_below(40));
      loads_seen++;
    end
    for (int h = 0; h < 2; h++) begin
      if (computing[h]) begin
        if (compute_timer[h] == 0) begin
          computing[h] = 1'b0;
          comp_done <= 1'b1;
          comp_half <= 1'(h);
          break;
        end
        compute_timer[h]--;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Bank lock and writes
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst) begin
      owned          = 1'b0;
      granted_before = 1'b0;
      grant_wait     = 0;
      computing      = 2'b00;
      comp_done <= 1'b0;
    end else begin
      if (req_valid) begin
        if (!owned || !granted_before) begin
          fail("write request without the lock");
        end
        if (req_target != owned_target) begin
          fail($sformatf("write to target %0d while holding %0d", req_target, owned_target));
        end
        if (!req_we || req_addr[7]) begin
          fail("ingest request is not a bank write");
        end
        if (computing[req_addr[6]]) begin
          fail($sformatf("write into half %0d while it is computed", req_addr[6]));
        end
        memory[req_target[3:0]][req_addr[6:0]] = req_wdata;
        burst_words++;
      end

      if (owned && lock_req && (lock_target != owned_target)) begin
        fail("lock_target changed while the lock is held");
      end

      if (owned) begin
        hold_cycles++;
      end

      if (owned && !lock_req) begin
        if (!req_valid) begin
          fail("lock dropped without its last request in the request register");
        end
        if (burst_words > 8) begin
          fail($sformatf("burst of %0d words", burst_words));
        end
        if (hold_cycles > longest_hold) begin
          longest_hold = hold_cycles;
        end
        owned = 1'b0;
      end

      if (owned && lock_gnt) begin
        granted_before = 1'b1;
      end

      if (!owned && lock_req) begin
        if (grant_wait == 0) begin
          owned          = 1'b1;
          owned_target   = lock_target;
          granted_before = 1'b0;
          burst_words    = 0;
          hold_cycles    = 0;
          grant_wait     = (random_below(8) == 0) ? int'(random_below(300)) : int'(random_below(4));
        end else begin
          grant_wait--;
        end
      end

      // Writes of this cycle are in memory before the group is checked
      compute_step();
    end
    lock_gnt <= owned;
  end

  always @(posedge clk) begin
    if (frame_error) begin
      frame_errors++;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    string folder;
    int    cycles;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if ($value$plusargs("seed=%d", cycles)) begin
      random_state = 32'(cycles) * 32'd2654435761 + 32'd1;
    end
    $readmemh({folder, "/ingest_in.hex"}, lines);
    $readmemh({folder, "/ingest_cfg.hex"}, cfgs);
    $readmemh({folder, "/ingest_groups.hex"}, groups);
    $readmemh({folder, "/ingest_banks.hex"}, banks);
    $readmemh({folder, "/ingest_info.hex"}, info);

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    started = 1'b1;

    // Core reset in mid-group: every earlier group loaded, then the reset
    // lands at a random point of the cut group's bursts
    cycles = 0;
    while (next_line < int'(info[0])) begin
      @(posedge clk);
      cycles++;
      if (!reset_started && lines[next_line][131] && !offering && (loads_seen == loaded)) begin
        repeat (random_below(40)) @(posedge clk);
        rst_n <= 1'b0;
        reset_started = 1'b1;
        repeat (8 + random_below(5)) @(posedge clk);
        rst_n <= 1'b1;
        $display("core reset at line %0d, %0d groups loaded", next_line, loads_seen);
      end
      if (cycles > WATCHDOG) begin
        fail($sformatf("stalled at line %0d", next_line));
        break;
      end
    end

    cycles = 0;
    while (((loads_seen < int'(info[2])) || (computing != 2'b00)) && (cycles < 100000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);

    if (loads_seen != int'(info[2])) begin
      fail($sformatf("%0d groups loaded, expected %0d", loads_seen, info[2]));
    end
    if (opened != int'(info[1])) begin
      fail($sformatf("%0d groups opened, expected %0d", opened, info[1]));
    end
    if (frame_errors != int'(info[3])) begin
      fail($sformatf("%0d frame errors, expected %0d", frame_errors, info[3]));
    end
    if (stat_loading) begin
      fail("stat_loading still high at the end");
    end

    $display("ingest: %0d lines, %0d groups loaded, %0d frame errors, longest lock %0d cycles",
             next_line, loads_seen, frame_errors, longest_hold);
    if (errors == 0) begin
      $display("PASS ingest_tb");
    end else begin
      $display("FAIL ingest_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
