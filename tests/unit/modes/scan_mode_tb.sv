// ==========================================================================
// scan_mode_tb.sv  scan shift in mid-group, then a restart
// ==========================================================================

module scan_mode_tb;

  localparam int MAX_BEATS = 4096;

  // --------------------------------------------------------------------------
  // Options
  // --------------------------------------------------------------------------

  string vectors;
  int    shift_first;
  int    shift_step;
  int    seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "scan_mode_tb: +vectors=DIR is required");
    end
    if (!$value$plusargs("shift_first=%d", shift_first)) begin
      shift_first = 20;
    end
    if (!$value$plusargs("shift_step=%d", shift_step)) begin
      shift_step = 20;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // RUN: clk at 1 ns and cfg_clk rising with every second rising edge of
  // clk. TEST: one 10 ns clock on both ports. HOLD: both low.
  typedef enum logic [1:0] {
    RUN,
    HOLD,
    TEST
  } clock_mode_t;

  clock_mode_t clock_mode = HOLD;
  logic        clk        = 1'b0;
  logic        cfg_clk    = 1'b0;

  initial begin
    forever begin
      case (clock_mode)
        RUN: begin
          #0.5ns;
          clk     = 1'b1;
          cfg_clk = !cfg_clk;
          #0.5ns;
          clk     = 1'b0;
        end
        TEST: begin
          #5ns;
          clk     = 1'b1;
          cfg_clk = 1'b1;
          #5ns;
          clk     = 1'b0;
          cfg_clk = 1'b0;
        end
        default: begin
          cfg_clk = 1'b0;
          #1ns;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         rst_n       = 1'b0;
  logic         cfg_rst_n   = 1'b0;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  logic [127:0] chan_tdata  = '0;
  logic         chan_tuser  = 1'b0;
  logic         chan_tlast  = 1'b0;
  logic         chan_tvalid = 1'b0;
  logic         chan_tready;

  logic [127:0] prec_tdata;
  logic         prec_tuser;
  logic         prec_tlast;
  logic         prec_tvalid;
  logic         prec_tready = 1'b0;

  logic         cfg_awvalid = 1'b0;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr  = '0;
  logic         cfg_wvalid  = 1'b0;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata   = '0;
  logic [3:0]   cfg_wstrb   = '0;
  logic         cfg_bvalid;
  logic         cfg_bready  = 1'b0;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid = 1'b0;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr  = '0;
  logic         cfg_rvalid;
  logic         cfg_rready  = 1'b0;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  trakai_rla u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_tdata  (chan_tdata),
    .chan_tuser  (chan_tuser),
    .chan_tlast  (chan_tlast),
    .chan_tvalid (chan_tvalid),
    .chan_tready (chan_tready),
    .prec_tdata  (prec_tdata),
    .prec_tuser  (prec_tuser),
    .prec_tlast  (prec_tlast),
    .prec_tvalid (prec_tvalid),
    .prec_tready (prec_tready),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (cfg_araddr),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [129:0] shifted  [MAX_BEATS];
  logic [129:0] restart  [MAX_BEATS];
  logic [129:0] expected [MAX_BEATS];
  logic [95:0]  settings [3];
  logic [31:0]  count    [4];

  initial begin
    $readmemh({vectors, "/before.hex"}, shifted);
    $readmemh({vectors, "/after.hex"}, restart);
    $readmemh({vectors, "/out.hex"}, expected);
    $readmemh({vectors, "/cfg.hex"}, settings);
    $readmemh({vectors, "/count.hex"}, count);
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("scan_mode_tb: %s", text);
  endtask

  // --------------------------------------------------------------------------
  // Configuration port
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge. The outputs there already show what
  // the next rising edge will see, so a transfer is known before its edge.
  task automatic cfg_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    address_done = 1'b0;
    data_done    = 1'b0;
    @(negedge cfg_clk);
    cfg_awvalid = 1'b1;
    cfg_awaddr  = address;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_bready  = 1'b1;
    while (!(address_done && data_done)) begin
      address_taken = cfg_awvalid && cfg_awready;
      data_taken    = cfg_wvalid && cfg_wready;
      @(negedge cfg_clk);
      if (address_taken) begin
        cfg_awvalid  = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        cfg_wvalid = 1'b0;
        data_done  = 1'b1;
      end
    end
    while (!cfg_bvalid) begin
      @(negedge cfg_clk);
    end
    if (cfg_bresp !== 2'b00) begin
      fail($sformatf("write to %02x answered %b", address, cfg_bresp));
    end
    @(negedge cfg_clk);
    cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cfg_rready  = 1'b1;
    while (!cfg_arready) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    cfg_arvalid = 1'b0;
    while (!cfg_rvalid) begin
      @(negedge cfg_clk);
    end
    data = cfg_rdata;
    if (cfg_rresp !== 2'b00) begin
      fail($sformatf("read of %02x answered %b", address, cfg_rresp));
    end
    @(negedge cfg_clk);
    cfg_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    cfg_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s reads %08x, expected %08x", name, data, want));
    end
  endtask

  task automatic configure(input int index);
    cfg_write(8'h08, settings[index][31:0]);
    cfg_write(8'h0C, settings[index][63:32]);
    cfg_write(8'h10, settings[index][95:64]);
  endtask

  // --------------------------------------------------------------------------
  // Channel stream
  // --------------------------------------------------------------------------

  task automatic send_group(input logic [129:0] beats [MAX_BEATS], input int first, output int last);
    int index;
    index = first;
    @(negedge clk);
    chan_tvalid = 1'b1;
    forever begin
      logic taken;
      chan_tdata = beats[index][127:0];
      chan_tuser = beats[index][128];
      chan_tlast = beats[index][129];
      taken = chan_tready;
      @(negedge clk);
      if (taken) begin
        if (beats[index][129]) begin
          break;
        end
        index++;
      end
    end
    last        = index;
    chan_tvalid = 1'b0;
    chan_tuser  = 1'b0;
    chan_tlast  = 1'b0;
    chan_tdata  = '0;
  endtask

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  int received   = 0;
  bit collecting = 1'b0;

  always @(negedge clk) begin
    if (clock_mode == RUN && collecting) begin
      prec_tready = ($urandom_range(3, 0) != 0);
      if (prec_tvalid && prec_tready) begin
        if (received >= int'(count[2])) begin
          fail($sformatf("output beat %0d beyond the %0d expected", received, count[2]));
        end else if ({prec_tlast, prec_tuser, prec_tdata} !== expected[received]) begin
          fail($sformatf("output beat %0d is %033x, expected %033x", received,
                         {prec_tlast, prec_tuser, prec_tdata}, expected[received]));
        end
        received++;
      end
    end
  end

  always @(posedge clk) begin
    if (scan_out !== 8'd0) begin
      fail($sformatf("scan_out is %02x", scan_out));
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets at their minimum length of 8 cycles of their own clock. With
  // the clocks stopped, the resets fall before the clocks start.
  task automatic reset_both();
    if (clock_mode == RUN) begin
      @(negedge clk);
    end
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    if (clock_mode != RUN) begin
      #2ns;
      clock_mode = RUN;
    end
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Episodes
  // --------------------------------------------------------------------------

  // Both resets, a group, scan shift after shift_at cycles, both resets
  // again and two groups checked against the model. Returns whether the
  // group was still computed when shift began.
  task automatic episode(input int shift_at, output bit computing);
    logic [31:0] status;
    int          last;

    reset_both();
    configure(0);
    cfg_write(8'h04, 32'd1);
    send_group(shifted, 0, last);
    repeat (shift_at) @(negedge clk);
    cfg_read(8'h14, status);
    computing = (status[2:1] === 2'b01);

    // shift: clocks stop low, the modes change, 20 test clock cycles
    @(negedge clk);
    clock_mode = HOLD;
    #2ns;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #2ns;
    clock_mode = TEST;
    repeat (20) begin
      @(negedge clk);
      scan_in = 8'($urandom());
    end
    clock_mode = HOLD;
    #2ns;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    #2ns;

    // as after power-up
    reset_both();
    expect_register(8'h04, 32'd0, "CONTROL");
    expect_register(8'h14, 32'd0, "STATUS");
    expect_register(8'h18, 32'd0, "GROUPS");

    received   = 0;
    collecting = 1'b1;
    configure(1);
    cfg_write(8'h04, 32'd1);
    send_group(restart, 0, last);
    configure(2);
    send_group(restart, last + 1, last);
    if (last != int'(count[1]) - 1) begin
      fail($sformatf("%0d beats sent after the resets, expected %0d", last + 1, count[1]));
    end

    fork
      begin
        wait (received == int'(count[2]));
      end
      begin
        repeat (200000) @(negedge clk);
        fail($sformatf("%0d of %0d output beats after 200000 cycles", received, count[2]));
      end
    join_any
    disable fork;
    repeat (64) @(negedge clk);
    collecting  = 1'b0;
    prec_tready = 1'b0;
    expect_register(8'h18, 32'd2, "GROUPS");
    expect_register(8'h14, count[3], "STATUS");
  endtask

  // Shift starts every shift_step cycles from shift_first on, until the
  // group's compute has ended before it.
  initial begin
    int episodes;
    bit computing;

    #3ns;
    episodes = 0;
    for (int shift_at = shift_first; shift_at < 100000; shift_at += shift_step) begin
      episode(shift_at, computing);
      if (!computing) begin
        break;
      end
      episodes++;
    end
    if (computing) begin
      fail("the group is still computed 100000 cycles after its last beat");
    end

    if (episodes < 10) begin
      fail($sformatf("shift fell in the compute of %0d episodes only", episodes));
    end
    if (errors == 0) begin
      $display("PASS scan_mode_tb %s: shift in compute at %0d to %0d cycles after the last input beat, %0d episodes",
               vectors, shift_first, shift_first + (episodes - 1) * shift_step, episodes);
    end else begin
      $display("FAIL scan_mode_tb %s: %0d errors", vectors, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "scan_mode_tb: timeout");
  end

endmodule
