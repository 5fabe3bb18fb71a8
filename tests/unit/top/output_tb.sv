// ==========================================================================
// output_tb.sv  output stream framing under backpressure
// ==========================================================================

`timescale 1ns / 1ps

module output_tb;

  localparam int MAX_GROUPS = 32;
  localparam int MAX_BEATS  = 8192;
  localparam int WATCHDOG   = 400000;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_GROUP = 4;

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

  logic [127:0]     prec_tdata;
  logic             prec_tuser;
  logic             prec_tlast;
  logic             prec_tvalid;
  logic             prec_tready = 1'b0;
  logic             list_done = 1'b0;
  logic             list_store = 1'b0;
  logic             drain_done;
  logic             drain_store;
  logic             list_rd_store;
  logic [3:0]       list_rd_index;
  logic [3:0]       list_rd_user = '0;
  logic [1:0]       list_rd_mode = '0;
  logic [31:0]      list_rd_power = '0;
  logic [1:0][4:0]  list_count = '0;
  logic [1:0][4:0]  list_users = '0;
  logic [1:0][15:0] list_seq = '0;
  logic             drain_rd_valid;
  logic             drain_rd_store;
  logic [7:0]       drain_rd_addr;
  logic             drain_ret_valid = 1'b0;
  logic [63:0]      drain_ret_data = '0;
  logic             stat_sending;
  logic             group_sent;

  output_unit u_output (
    .clk             (clk),
    .rst             (rst),
    .rst_port        (rst_port),
    .scan_en         (1'b0),
    .prec_tdata      (prec_tdata),
    .prec_tuser      (prec_tuser),
    .prec_tlast      (prec_tlast),
    .prec_tvalid     (prec_tvalid),
    .prec_tready     (prec_tready),
    .list_done       (list_done),
    .list_store      (list_store),
    .drain_done      (drain_done),
    .drain_store     (drain_store),
    .list_rd_store   (list_rd_store),
    .list_rd_index   (list_rd_index),
    .list_rd_user    (list_rd_user),
    .list_rd_mode    (list_rd_mode),
    .list_rd_power   (list_rd_power),
    .list_count      (list_count),
    .list_users      (list_users),
    .list_seq        (list_seq),
    .drain_rd_valid  (drain_rd_valid),
    .drain_rd_store  (drain_rd_store),
    .drain_rd_addr   (drain_rd_addr),
    .drain_ret_valid (drain_ret_valid),
    .drain_ret_data  (drain_ret_data),
    .stat_sending    (stat_sending),
    .group_sent      (group_sent)
  );

  // ------------------------------------------------------------------------
  // Vectors and bookkeeping
  // ------------------------------------------------------------------------

  logic [63:0]  lists [MAX_GROUPS * 17];
  logic [63:0]  basis [MAX_GROUPS * 256];
  logic [131:0] expected [MAX_BEATS];
  logic [31:0]  info [MAX_GROUPS + 2];

  logic [63:0]  store_list [2][16];
  logic [63:0]  store_basis [2][256];

  int          errors = 0;
  int unsigned random_state = 32'h0bad_5eed;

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

  int  beat = 0;
  int  group = 0;
  int  issued = 0;
  int  frames = 0;
  int  sent = 0;
  bit  [1:0] draining = 2'b00;
  int  store_group [2];
  bit  held = 1'b0;
  logic [130:0] held_beat;
  bit  last_taken = 1'b0;
  int  ready_mode = 0;
  int  issue_wait = 0;
  bit  cut = 1'b0;
  bit  started = 1'b0;

  // ------------------------------------------------------------------------
  // Selector stand-in: lists and basis stores
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    list_done <= 1'b0;
    if (rst || !started) begin
      draining = 2'b00;
    end else begin
      if (drain_done) begin
        if (!draining[drain_store]) begin
          fail("drain_done for a store that is not draining");
        end
        draining[drain_store] = 1'b0;
      end

      if ((issued < int'(info[0])) && !draining[issued % 2] && !cut) begin
        if (issue_wait == 0) begin
          int store;
          store = issued % 2;
          list_count[store] <= lists[issued * 17][4:0];
          list_users[store] <= lists[issued * 17][12:8];
          list_seq[store]   <= lists[issued * 17][31:16];
          for (int k = 0; k < 16; k++) begin
            store_list[store][k] = lists[issued * 17 + 1 + k];
          end
          for (int w = 0; w < 256; w++) begin
            store_basis[store][w] = basis[issued * 256 + w];
          end
          list_done  <= 1'b1;
          list_store <= 1'(store);
          draining[store]    = 1'b1;
          store_group[store] = issued;
          issued++;
          issue_wait = (random_below(3) == 0) ? int'(random_below(400)) : 0;
        end else begin
          issue_wait--;
        end
      end
    end
  end

  // Registered list read port
  always @(posedge clk) begin
    list_rd_user  <= store_list[list_rd_store][list_rd_index][3:0];
    list_rd_mode  <= store_list[list_rd_store][list_rd_index][5:4];
    list_rd_power <= store_list[list_rd_store][list_rd_index][63:32];
  end

  // Drain reads: data two cycles after the request
  logic       drain_stage_valid = 1'b0;
  logic       drain_stage_store = 1'b0;
  logic [7:0] drain_stage_addr = '0;

  always @(posedge clk) begin
    if (drain_rd_valid && !rst) begin
      if (!draining[drain_rd_store]) begin
        fail($sformatf("drain read of store %0d, which is not draining", drain_rd_store));
      end else if (int'(drain_rd_addr) >= 16 * int'(lists[store_group[drain_rd_store] * 17][4:0])) begin
        fail($sformatf("drain read of word %0d beyond the layer list", drain_rd_addr));
      end
    end
    drain_stage_valid <= drain_rd_valid;
    drain_stage_store <= drain_rd_store;
    drain_stage_addr  <= drain_rd_addr;
    drain_ret_valid   <= drain_stage_valid;
    drain_ret_data    <= store_basis[drain_stage_store][drain_stage_addr];
  end

  // ------------------------------------------------------------------------
  // Precoder stand-in
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [130:0] seen;
    seen = {prec_tlast, prec_tuser, prec_tdata};

    if (prec_tvalid && rst) begin
      fail("prec_tvalid high while the output unit is in reset");
    end

    // A beat offered and refused must be offered again unchanged
    if (held && !rst_port && (!prec_tvalid || (seen !== held_beat))) begin
      fail("beat changed or withdrawn under backpressure");
    end

    if (group_sent != last_taken) begin
      fail("group_sent is not the cycle after the last beat");
    end
    if (drain_done != last_taken) begin
      fail("drain_done is not the cycle after the last beat");
    end
    last_taken = 1'b0;

    held = 1'b0;
    if (prec_tvalid && prec_tready) begin
      if (beat >= int'(info[1])) begin
        fail("beat after the last expected one");
      end else if (seen !== expected[beat][130:0]) begin
        fail($sformatf("beat %0d: %h, expected %h", beat, seen, expected[beat][130:0]));
      end
      beat++;
      if (prec_tlast) begin
        last_taken = 1'b1;
        frames++;
      end
    end else if (prec_tvalid) begin
      held      = 1'b1;
      held_beat = seen;
    end

    if (group_sent) begin
      sent++;
    end

    if (random_below(300) == 0) begin
      ready_mode = int'(random_below(5));
    end
    case (ready_mode)
      0: prec_tready <= 1'b1;
      1: prec_tready <= random_below(2) == 0;
      2: prec_tready <= random_below(10) == 0;
      3: prec_tready <= random_below(10) != 0;
      default: prec_tready <= 1'b0;
    endcase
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
    $readmemh({folder, "/output_lists.hex"}, lists);
    $readmemh({folder, "/output_basis.hex"}, basis);
    $readmemh({folder, "/output_out.hex"}, expected);
    $readmemh({folder, "/output_info.hex"}, info);

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    started = 1'b1;

    // Core reset in the middle of one frame
    cycles = 0;
    while ((beat < int'(info[2 + RESET_GROUP]) + 5) && (cycles < WATCHDOG)) begin
      @(posedge clk);
      cycles++;
    end
    cut = 1'b1;
    repeat (random_below(20)) @(posedge clk);
    rst_n = 1'b0;
    repeat (8 + random_below(5)) @(posedge clk);
    $display("core reset at beat %0d", beat);
    beat   = int'(info[2 + RESET_GROUP + 1]);
    issued = RESET_GROUP + 1;
    cut    = 1'b0;
    rst_n  = 1'b1;

    cycles = 0;
    while ((beat < int'(info[1])) && (cycles < WATCHDOG)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);

    if (beat != int'(info[1])) begin
      fail($sformatf("%0d beats received, expected %0d", beat, info[1]));
    end
    if (draining != 2'b00) begin
      fail("a store was never drained");
    end
    if (stat_sending) begin
      fail("stat_sending still high at the end");
    end

    $display("output: %0d beats, %0d frames complete, %0d group_sent pulses", beat, frames, sent);
    if (errors == 0) begin
      $display("PASS output_tb");
    end else begin
      $display("FAIL output_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
