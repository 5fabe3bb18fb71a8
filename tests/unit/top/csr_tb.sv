// ==========================================================================
// csr_tb.sv  AXI4-Lite slave, registers and core status
// ==========================================================================

`timescale 1ns / 1ps

module csr_tb;

  parameter int LANES = 4;

  localparam int TRANSFERS  = 6000;
  localparam int MAX_ERRORS = 20;
  localparam int PHASE      = 300;

  localparam logic [31:0] CAPABILITY = 32'h0210_1000 | LANES;

  // ------------------------------------------------------------------------
  // Clocks, resets and the design
  // ------------------------------------------------------------------------

  // cfg_clk rises with every second rising edge of clk
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #0.5 clk = !clk;

  initial begin
    #0.5;
    forever begin
      cfg_clk = !cfg_clk;
      #1;
    end
  end

  logic cfg_rst_n = 1'b0;
  logic cfg_rst_port;
  logic cfg_rst;
  logic rst = 1'b1;

  reset_pipe u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .rst_first  (cfg_rst_port),
    .rst_second (cfg_rst)
  );

  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [7:0]  cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = '0;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [7:0]  cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_enable;
  logic [2:0]  cfg_shift;
  logic [31:0] cfg_threshold;
  logic [31:0] cfg_power;
  logic        cfg_clear;
  logic        cfg_in_reset;
  logic        core_in_reset = 1'b0;
  logic        stat_loading = 1'b0;
  logic        stat_busy = 1'b0;
  logic        stat_sending = 1'b0;
  logic        stat_frame_error;
  logic        stat_sweep_cap;
  logic [31:0] stat_groups;
  logic        group_sent = 1'b0;
  logic        frame_error = 1'b0;
  logic        sweep_cap = 1'b0;

  csr #(
    .LANES (LANES)
  ) u_csr (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cfg_rst),
    .cfg_rst_port     (cfg_rst_port),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_enable       (cfg_enable),
    .cfg_shift        (cfg_shift),
    .cfg_threshold    (cfg_threshold),
    .cfg_power        (cfg_power),
    .cfg_clear        (cfg_clear),
    .cfg_in_reset     (cfg_in_reset),
    .core_in_reset    (core_in_reset),
    .stat_loading     (stat_loading),
    .stat_busy        (stat_busy),
    .stat_sending     (stat_sending),
    .stat_frame_error (stat_frame_error),
    .stat_sweep_cap   (stat_sweep_cap),
    .stat_groups      (stat_groups)
  );

  core_status u_core_status (
    .clk              (clk),
    .rst              (rst),
    .cfg_clear        (cfg_clear),
    .group_sent       (group_sent),
    .frame_error      (frame_error),
    .sweep_cap        (sweep_cap),
    .stat_groups      (stat_groups),
    .stat_frame_error (stat_frame_error),
    .stat_sweep_cap   (stat_sweep_cap)
  );

  // ------------------------------------------------------------------------
  // Tasks
  // ------------------------------------------------------------------------

  int          errors = 0;
  int unsigned random_state = 32'h5eed_0c5b;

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

  function automatic logic [7:0] random_address();
    if (random_below(5) == 0) begin
      return 8'(random_word());
    end
    return {3'd0, 3'(random_below(7)), 2'(random_word())};
  endfunction

  // ------------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------------

  logic        model_enable = 1'b0;
  logic [2:0]  model_shift = '0;
  logic [31:0] model_threshold = '0;
  logic [31:0] model_power = 32'h0001_0000;

  // Core status model: times in ps of group_sent, frame_error, sweep_cap
  // and CLEAR
  realtime     last_clear = 0;
  int          groups_after_clear = 0;
  realtime     sent_times [$];
  realtime     error_times [$];
  realtime     cap_times [$];
  bit          quiet = 1'b0;
  int          phase_count = 0;
  realtime     quiet_since = 0;
  int          clears_written = 0;
  int          clear_pulses = 0;
  int          same_edge_clears = 0;
  int          same_edge_caps = 0;
  int          same_edge_accesses = 0;
  int          status_checks = 0;

  function automatic logic [31:0] model_read(logic [5:0] index, output logic [1:0] resp);
    resp = 2'b00;
    case (index)
      6'h00: return CAPABILITY;
      6'h01: return {31'd0, model_enable};
      6'h02: return {29'd0, model_shift};
      6'h03: return model_threshold;
      6'h04: return model_power;
      6'h05: return 32'd0;
      6'h06: return 32'd0;
      default: begin
        resp = 2'b10;
        return 32'd0;
      end
    endcase
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  function automatic int groups_expected();
    int count;
    count = 0;
    foreach (sent_times[i]) begin
      if (sent_times[i] > last_clear) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit error_expected();
    foreach (error_times[i]) begin
      if (error_times[i] >= last_clear + 3.0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit cap_expected();
    foreach (cap_times[i]) begin
      if (cap_times[i] >= last_clear + 3.0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Master
  // ------------------------------------------------------------------------

  bit          write_open = 1'b0;
  bit          aw_sent = 1'b0;
  bit          w_sent = 1'b0;
  bit          write_done = 1'b0;
  int          aw_wait = 0;
  int          w_wait = 0;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_resp;

  bit          read_open = 1'b0;
  bit          ar_sent = 1'b0;
  int          ar_wait = 0;
  logic [7:0]  read_addr;
  logic [31:0] read_want;
  logic [1:0]  read_resp;
  bit          read_check = 1'b0;
  realtime     read_time;

  bit          b_held = 1'b0;
  logic [1:0]  b_seen;
  bit          r_held = 1'b0;
  logic [33:0] r_seen;
  bit          core_reset_seen = 1'b0;

  int          writes = 0;
  int          reads = 0;
  int          reset_wait = 0;
  int          cfg_resets = 0;
  bit          started = 1'b0;
  // Set at the end of a run: no new transfer or core reset starts, so that
  // the open transfers end and the last CLEAR write's pulse arrives before
  // the counts are compared
  bit          draining = 1'b0;
  logic [67:0] settings_seen;
  logic [67:0] settings_before = {1'b0, 3'd0, 32'd0, 32'h0001_0000};
  logic [67:0] settings_after = {1'b0, 3'd0, 32'd0, 32'h0001_0000};
  int          ready_percent = 70;

  always @(posedge cfg_clk) begin
    bit write_now;
    bit read_now;
    realtime now;
    now = $realtime;

    if (cfg_rst) begin
      if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) begin
        fail("AXI4-Lite valid or ready high during the configuration reset");
      end
    end

    if (reset_wait > 0) begin
      reset_wait--;
      if (reset_wait == 0) begin
        cfg_rst_n <= 1'b1;
      end
    end

    if (cfg_rst_port || !cfg_rst_n || !started || (reset_wait > 0)) begin
      write_open  = 1'b0;
      read_open   = 1'b0;
      b_held      = 1'b0;
      r_held      = 1'b0;
      cfg_awvalid <= 1'b0;
      cfg_wvalid  <= 1'b0;
      cfg_arvalid <= 1'b0;
      if (cfg_rst) begin
        model_enable    = 1'b0;
        model_shift     = '0;
        model_threshold = '0;
        model_power     = 32'h0001_0000;
      end
    end else begin
      // Stability of responses under backpressure
      if (b_held && (!cfg_bvalid || (cfg_bresp != b_seen))) begin
        fail("write response changed before it was taken");
      end
      if (r_held && (!cfg_rvalid || ({cfg_rresp, cfg_rdata} != r_seen))) begin
        fail("read response changed before it was taken");
      end

      if (core_reset_seen && (cfg_awready || cfg_wready)) begin
        fail("write channel ready while the core domain is in reset");
      end

      // Handshakes on this edge
      read_now  = 1'b0;
      write_now = 1'b0;
      if (cfg_arvalid && cfg_arready) begin
        if (!read_open || ar_sent) begin
          fail("read address taken while another read is open");
        end
        ar_sent = 1'b1;
        read_now = 1'b1;
        cfg_arvalid <= 1'b0;
        read_want  = model_read(read_addr[7:2], read_resp);
        read_time  = now;
        read_check = 1'b1;
        if (read_addr[7:2] == 6'h05) begin
          read_want  = {22'd0, cap_expected(), error_expected(), 5'd0, stat_sending, stat_busy, stat_loading};
          read_check = quiet && (now - quiet_since > 20.0) && (phase_count < PHASE - 20) && (now - last_clear > 20.0);
          status_checks += int'(read_check);
        end
        if (read_addr[7:2] == 6'h06) begin
          read_want  = 32'(groups_expected());
          read_check = quiet && (now - quiet_since > 20.0) && (phase_count < PHASE - 20) && (now - last_clear > 20.0);
          status_checks += int'(read_check);
        end
      end
      if (cfg_awvalid && cfg_awready) begin
        if (!write_open || aw_sent) begin
          fail("write address taken while another write is open");
        end
        aw_sent = 1'b1;
        cfg_awvalid <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready) begin
        if (!write_open || w_sent) begin
          fail("write data taken while another write is open");
        end
        w_sent = 1'b1;
        cfg_wvalid <= 1'b0;
      end

      // A write takes effect on the edge that completes it, after any read
      // accepted on the same edge has been answered from the old state
      if (write_open && aw_sent && w_sent && !write_done) begin
        write_done = 1'b1;
        write_now  = 1'b1;
        write_resp = (write_addr[7:2] <= 6'h06) ? 2'b00 : 2'b10;
        case (write_addr[7:2])
          6'h01: begin
            if (write_strb[0]) begin
              model_enable = write_data[0];
              if (write_data[1]) begin
                last_clear = now;
                clears_written++;
              end
            end
          end
          6'h02: begin
            if (write_strb[0]) begin
              model_shift = write_data[2:0];
            end
          end
          6'h03: model_threshold = merge(model_threshold, write_data, write_strb);
          6'h04: model_power = merge(model_power, write_data, write_strb);
          default: begin
          end
        endcase
      end
      if (read_now && write_now && (read_addr[7:2] == write_addr[7:2])) begin
        same_edge_accesses++;
      end

      // Responses
      b_held = 1'b0;
      if (cfg_bvalid) begin
        if (!write_done) begin
          fail("write response without a write");
        end else if (cfg_bready) begin
          if (cfg_bresp != write_resp) begin
            fail($sformatf("write to %h answered %0d, expected %0d", write_addr, cfg_bresp, write_resp));
          end
          write_open = 1'b0;
          writes++;
        end else begin
          b_held = 1'b1;
          b_seen = cfg_bresp;
        end
      end

      r_held = 1'b0;
      if (cfg_rvalid) begin
        if (!ar_sent) begin
          fail("read response without a read");
        end else if (cfg_rready) begin
          if (cfg_rresp != read_resp) begin
            fail($sformatf("read of %h answered %0d, expected %0d", read_addr, cfg_rresp, read_resp));
          end else if (read_check && (cfg_rdata != read_want)) begin
            fail($sformatf("read of %h gave %h, expected %h", read_addr, cfg_rdata, read_want));
          end
          read_open = 1'b0;
          reads++;
        end else begin
          r_held = 1'b1;
          r_seen = {cfg_rresp, cfg_rdata};
        end
      end

      // New transfers
      if (!write_open && !draining && (random_below(3) == 0)) begin
        write_open = 1'b1;
        aw_sent    = 1'b0;
        w_sent     = 1'b0;
        write_done = 1'b0;
        write_addr = random_address();
        write_data = random_word();
        write_strb = 4'(random_word());
        if (random_below(2) == 0) begin
          write_strb = 4'hF;
        end
        if ((write_addr[7:2] == 6'h01) && (random_below(3) != 0)) begin
          write_data[0] = 1'b1;
        end
        aw_wait = int'(random_below(4));
        w_wait  = int'(random_below(4));
      end
      if (!read_open && !draining && (random_below(2) == 0)) begin
        read_open = 1'b1;
        ar_sent   = 1'b0;
        read_addr = random_address();
        ar_wait   = int'(random_below(3));
      end

      if (write_open && !aw_sent && !cfg_awvalid) begin
        if (aw_wait == 0) begin
          cfg_awvalid <= 1'b1;
          cfg_awaddr  <= write_addr;
        end else begin
          aw_wait--;
        end
      end
      if (write_open && !w_sent && !cfg_wvalid) begin
        if (w_wait == 0) begin
          cfg_wvalid <= 1'b1;
          cfg_wdata  <= write_data;
          cfg_wstrb  <= write_strb;
        end else begin
          w_wait--;
        end
      end
      if (read_open && !ar_sent && !cfg_arvalid) begin
        if (ar_wait == 0) begin
          cfg_arvalid <= 1'b1;
          cfg_araddr  <= read_addr;
        end else begin
          ar_wait--;
        end
      end
    end

    // Configuration reset in mid-traffic, after the transfers of this edge,
    // with every valid dropped
    if (cfg_rst_n && started && (reset_wait == 0) && (random_below(1500) == 0) && (writes > 100)) begin
      cfg_rst_n   <= 1'b0;
      cfg_awvalid <= 1'b0;
      cfg_wvalid  <= 1'b0;
      cfg_arvalid <= 1'b0;
      reset_wait  = 8 + int'(random_below(4));
      cfg_resets++;
    end

    cfg_bready <= random_below(100) < ready_percent;
    cfg_rready <= random_below(100) < ready_percent;
    if (random_below(200) == 0) begin
      ready_percent = (random_below(2) == 0) ? 100 : int'(random_below(100));
    end

    // Ready was worked out from the core reset level seen on this edge
    core_reset_seen = core_in_reset;

    // The registers drive the core as levels, from the edge after the one
    // that completes the write
    if (started && !cfg_rst && (settings_seen != settings_before)) begin
      fail($sformatf("configuration outputs %h, expected %h", settings_seen, settings_before));
    end
    settings_before = settings_after;
    settings_after  = {model_enable, model_shift, model_threshold, model_power};
    if (cfg_rst) begin
      settings_before = settings_after;
    end
  end

  assign settings_seen = {cfg_enable, cfg_shift, cfg_threshold, cfg_power};

  // ------------------------------------------------------------------------
  // Core side: status levels, group_sent, frame_error, sweep_cap, core reset
  // ------------------------------------------------------------------------

  int core_reset_wait = 0;
  int gap = 0;
  bit clear_high = 1'b0;

  always @(posedge clk) begin
    group_sent  <= 1'b0;
    frame_error <= 1'b0;
    sweep_cap   <= 1'b0;

    // One clk cycle of clear per cfg_clk pulse
    if (u_core_status.clear) begin
      clear_pulses++;
      if (clear_high) begin
        fail("clear pulse longer than one clk cycle");
      end
    end
    clear_high = u_core_status.clear;

    phase_count++;
    if (phase_count == PHASE) begin
      phase_count = 0;
      quiet = !quiet;
      if (quiet) begin
        quiet_since = $realtime;
      end
    end

    if (!quiet && !rst) begin
      gap++;
      if ((gap >= 2) && (random_below(3) == 0)) begin
        group_sent <= 1'b1;
        sent_times.push_back($realtime);
        gap = 0;
        if ((last_clear == $realtime) || (last_clear == $realtime - 1.0)) begin
          same_edge_clears++;
        end
      end
      // Frame errors mostly around CLEAR, where their order matters
      if (random_below(($realtime - last_clear < 8.0) ? 3 : 400) == 0) begin
        frame_error <= 1'b1;
        error_times.push_back($realtime);
      end
      if (random_below(($realtime - last_clear < 8.0) ? 3 : 400) == 0) begin
        sweep_cap <= 1'b1;
        cap_times.push_back($realtime);
        if ($realtime == last_clear + 3.0) begin
          same_edge_caps++;
        end
      end
      if (random_below(50) == 0) begin
        stat_loading <= 1'(random_word());
        stat_busy    <= 1'(random_word());
        stat_sending <= 1'(random_word());
      end
    end

    // Core domain resets now and then, at least eight cycles long
    if (core_reset_wait > 0) begin
      core_reset_wait--;
      if (core_reset_wait == 0) begin
        core_in_reset <= 1'b0;
      end
    end else if (!quiet && !draining && (random_below(3000) == 0)) begin
      core_in_reset   <= 1'b1;
      core_reset_wait = 8 + int'(random_below(8));
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    end

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    repeat (3) @(posedge cfg_clk);
    started = 1'b1;

    while (writes + reads < TRANSFERS) begin
      @(posedge cfg_clk);
    end

    // A CLEAR write reaches the counter four clk edges after its transfer:
    // let the open transfers and any reset end, then wait for that pulse
    draining = 1'b1;
    for (int edges = 0; (write_open || read_open || !cfg_rst_n || core_in_reset) && (edges < 200); edges++) begin
      @(posedge cfg_clk);
    end
    if (write_open || read_open || !cfg_rst_n || core_in_reset) begin
      fail("transfers or resets still open 200 cfg_clk edges after the last transfer");
    end
    repeat (4) @(posedge cfg_clk);

    $display("csr: %0d writes, %0d reads, %0d status reads checked, %0d CLEAR writes, %0d clear pulses, %0d resets",
             writes, reads, status_checks, clears_written, clear_pulses, cfg_resets);
    $display("csr: %0d group_sent on a CLEAR edge or the one before, %0d read and write of one register on one edge",
             same_edge_clears, same_edge_accesses);
    $display("csr: %0d sweep_cap on the clearing edge of a CLEAR", same_edge_caps);
    if (clear_pulses != clears_written) begin
      fail("clear pulses differ from CLEAR writes");
    end
    if (errors == 0) begin
      $display("PASS csr_tb");
    end else begin
      $display("FAIL csr_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
