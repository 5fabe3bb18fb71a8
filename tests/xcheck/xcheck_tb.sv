// ==========================================================================
// xcheck_tb.sv  control outputs known after reset, four-state
// ==========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int ResetCycles = 8;
  localparam int MaxLines    = 4096;
  localparam int MaxInfo     = 256;
  localparam int Watchdog    = 20000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk     = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n;
  logic         cfg_rst_n;

  logic [127:0] chan_tdata;
  logic         chan_tuser;
  logic         chan_tlast;
  logic         chan_tvalid;
  logic         chan_tready;

  logic [127:0] prec_tdata;
  logic         prec_tuser;
  logic         prec_tlast;
  logic         prec_tvalid;
  logic         prec_tready;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [7:0]   cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [7:0]   cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  trakai_rla dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // cfg_clk rises with every second rising edge of clk, as the chip's
  // divider makes it.
  initial begin
    forever begin
      #0.5;
      clk     = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5;
      clk     = 1'b0;
    end
  end

  int core_edges = 0;
  int cfg_edges  = 0;

  always @(posedge clk)     core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges  <= cfg_edges + 1;

  // Drives change a quarter period after the rising edge.
  task automatic tick();
    @(posedge clk);
    #0.25;
  endtask

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #0.25;
  endtask

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $error("edge %0d: %s", core_edges, text);
  endfunction

  task automatic finish_run(string text);
    if (text != "") $display("%s", text);
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL (%0d errors)", errors);
    $finish;
  endtask

  initial begin
    #(Watchdog * 1.0);
    fail($sformatf("watchdog: no end after %0d clk cycles", Watchdog));
    finish_run("");
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A handshake output of a domain is checked from the third rising edge of
  // its own clock, the first one after the reset pipeline's first stage has
  // cleared the port registers. Every other control output is checked once
  // that domain's reset has ended.
  bit core_released = 1'b0;
  bit cfg_released  = 1'b0;
  int core_checks   = 0;
  int cfg_checks    = 0;

  always @(posedge clk) begin
    if (core_edges >= 2) begin
      core_checks++;
      if ($isunknown(chan_tready)) fail("chan_tready is unknown");
      if ($isunknown(prec_tvalid)) fail("prec_tvalid is unknown");
      if (core_released) begin
        if ($isunknown(prec_tuser)) fail("prec_tuser is unknown");
        if ($isunknown(prec_tlast)) fail("prec_tlast is unknown");
        if (prec_tvalid === 1'b1 && $isunknown(prec_tdata)) fail("prec_tdata is unknown on a valid beat");
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_edges >= 2) begin
      cfg_checks++;
      if ($isunknown(cfg_awready)) fail("cfg_awready is unknown");
      if ($isunknown(cfg_wready))  fail("cfg_wready is unknown");
      if ($isunknown(cfg_bvalid))  fail("cfg_bvalid is unknown");
      if ($isunknown(cfg_arready)) fail("cfg_arready is unknown");
      if ($isunknown(cfg_rvalid))  fail("cfg_rvalid is unknown");
      if (cfg_released) begin
        if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) fail("cfg_bresp is unknown while cfg_bvalid is high");
        if (cfg_rvalid === 1'b1 && $isunknown(cfg_rresp)) fail("cfg_rresp is unknown while cfg_rvalid is high");
        if (cfg_rvalid === 1'b1 && $isunknown(cfg_rdata)) fail("cfg_rdata is unknown while cfg_rvalid is high");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle drives
  // --------------------------------------------------------------------------

  // Inputs that the protocol leaves free are unknown while their valid is
  // low, so an unknown that leaks into control logic shows.
  task automatic chan_idle();
    chan_tvalid <= 1'b0;
    chan_tdata  <= 'x;
    chan_tuser  <= 1'bx;
    chan_tlast  <= 1'bx;
  endtask

  task automatic write_idle();
    cfg_awvalid <= 1'b0;
    cfg_awaddr  <= 'x;
    cfg_wvalid  <= 1'b0;
    cfg_wdata   <= 'x;
    cfg_wstrb   <= 'x;
  endtask

  task automatic read_idle();
    cfg_arvalid <= 1'b0;
    cfg_araddr  <= 'x;
  endtask

  // The ready inputs are random but known.
  always @(posedge clk)     prec_tready <= #0.25 ($urandom_range(9) < 7);
  always @(posedge cfg_clk) cfg_bready  <= #0.25 ($urandom_range(3) != 0);
  always @(posedge cfg_clk) cfg_rready  <= #0.25 ($urandom_range(3) != 0);

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  int writes       = 0;
  int reads        = 0;
  int slave_errors = 0;
  bit write_busy   = 1'b0;

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    while (write_busy) cfg_tick();
    write_busy = 1'b1;
    fork
      begin
        cfg_awvalid <= 1'b1;
        cfg_awaddr  <= address;
        do @(posedge cfg_clk); while (cfg_awready !== 1'b1);
        #0.25;
        cfg_awvalid <= 1'b0;
        cfg_awaddr  <= 'x;
      end
      begin
        repeat ($urandom_range(2)) cfg_tick();
        cfg_wvalid <= 1'b1;
        cfg_wdata  <= data;
        cfg_wstrb  <= 4'hf;
        do @(posedge cfg_clk); while (cfg_wready !== 1'b1);
        #0.25;
        cfg_wvalid <= 1'b0;
        cfg_wdata  <= 'x;
        cfg_wstrb  <= 'x;
      end
    join
    do @(posedge cfg_clk); while (!(cfg_bvalid === 1'b1 && cfg_bready === 1'b1));
    if (cfg_bresp === 2'b10) slave_errors++;
    #0.25;
    writes++;
    write_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    cfg_arvalid <= 1'b1;
    cfg_araddr  <= address;
    do @(posedge cfg_clk); while (cfg_arready !== 1'b1);
    #0.25;
    read_idle();
    do @(posedge cfg_clk); while (!(cfg_rvalid === 1'b1 && cfg_rready === 1'b1));
    data = cfg_rdata;
    if (cfg_rresp === 2'b10) slave_errors++;
    #0.25;
    reads++;
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [131:0] in_lines  [MaxLines];
  logic [131:0] out_lines [MaxLines];
  logic [71:0]  cfg_lines [64];
  logic [31:0]  info      [MaxInfo];

  string case_files [4] = '{"info.hex", "in.hex", "out.hex", "cfg.hex"};

  int in_first;
  int in_count;
  int out_first;
  int out_count;

  task automatic load_case(string folder);
    foreach (info[i]) info[i] = '0;
    foreach (cfg_lines[i]) cfg_lines[i] = 'x;
    foreach (in_lines[i]) in_lines[i] = 'x;
    foreach (out_lines[i]) out_lines[i] = 'x;
    foreach (case_files[i]) begin
      int file = $fopen({folder, "/", case_files[i]}, "r");
      if (file == 0) begin
        fail($sformatf("%s/%s is missing", folder, case_files[i]));
        finish_run("");
      end
      $fclose(file);
    end
    $readmemh({folder, "/info.hex"}, info);
    $readmemh({folder, "/in.hex"}, in_lines);
    $readmemh({folder, "/out.hex"}, out_lines);
    $readmemh({folder, "/cfg.hex"}, cfg_lines);
    in_first  = int'(info[3]);
    in_count  = int'(info[4]);
    out_first = int'(info[5]);
    out_count = int'(info[6]);
    if (info[0] < 1 || in_count < 1 || out_count < 1 || in_first + in_count > MaxLines
        || out_first + out_count > MaxLines || $isunknown(cfg_lines[0])
        || $isunknown(in_lines[in_first]) || $isunknown(out_lines[out_first])) begin
      fail($sformatf("case %s cannot be read (groups %0d, first group %0d input and %0d output lines)",
                     folder, info[0], in_count, out_count));
      finish_run("");
    end
  endtask

  // --------------------------------------------------------------------------
  // Channel stream
  // --------------------------------------------------------------------------

  task automatic send_group();
    for (int line = in_first; line < in_first + in_count; line++) begin
      repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) begin
        chan_idle();
        tick();
      end
      chan_tvalid <= 1'b1;
      chan_tdata  <= in_lines[line][127:0];
      chan_tuser  <= in_lines[line][128];
      chan_tlast  <= in_lines[line][129];
      do @(posedge clk); while (chan_tready !== 1'b1);
      #0.25;
    end
    chan_idle();
  endtask

  // --------------------------------------------------------------------------
  // Output stream
  // --------------------------------------------------------------------------

  int beats      = 0;
  bit frame_done = 1'b0;

  always @(posedge clk) begin
    if (prec_tvalid === 1'b1 && prec_tready === 1'b1 && !frame_done) begin
      if (beats >= out_count) begin
        fail($sformatf("beat %0d is beyond the group's %0d", beats, out_count));
      end else if ({prec_tlast, prec_tuser, prec_tdata} !== out_lines[out_first + beats][129:0]) begin
        fail($sformatf("beat %0d is %h, expected %h", beats, {prec_tlast, prec_tuser, prec_tdata},
                       out_lines[out_first + beats][129:0]));
      end
      beats++;
      if (prec_tlast === 1'b1) frame_done = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Register traffic while the group runs
  // --------------------------------------------------------------------------

  // Every register, an unmapped address and a read-only one, reads and
  // writes overlapping, until the frame is out.
  task automatic register_traffic();
    logic [31:0] data;
    logic [7:0]  addresses [9] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h18, 8'h40, 8'hfc};
    while (!frame_done) begin
      fork
        reg_read(addresses[$urandom_range(8)], data);
        begin
          case ($urandom_range(3))
            0: reg_write(8'h00, $urandom);
            1: reg_write(8'h40, $urandom);
            2: reg_write(8'h0c, {cfg_lines[0][39:8]});
            default: reg_write(8'h04, 32'h1);
          endcase
        end
      join
      repeat ($urandom_range(6)) cfg_tick();
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  string case_folder = "tests/cases/short";

  initial begin
    logic [31:0] data;

    void'($value$plusargs("case=%s", case_folder));
    load_case(case_folder);

    // Every register starts unknown. Only the resets, the test pins, the
    // valid and the ready inputs are driven from the start.
    rst_n       = 1'b0;
    cfg_rst_n   = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 'x;
    prec_tready = 1'b1;
    cfg_bready  = 1'b1;
    cfg_rready  = 1'b1;
    chan_idle();
    write_idle();
    read_idle();

    // Both resets for their minimum length, each on its own clock
    fork
      begin
        wait (core_edges == ResetCycles);
        #0.25;
        rst_n = 1'b1;
        tick();
        core_released = 1'b1;
      end
      begin
        wait (cfg_edges == ResetCycles);
        #0.25;
        cfg_rst_n = 1'b1;
        cfg_tick();
        cfg_released = 1'b1;
      end
    join
    repeat (4) tick();

    // Group settings, then ENABLE
    reg_write(8'h08, {24'd0, cfg_lines[0][7:0]});
    reg_write(8'h0c, cfg_lines[0][39:8]);
    reg_write(8'h10, cfg_lines[0][71:40]);
    reg_write(8'h04, 32'h1);
    reg_read(8'h00, data);

    fork
      send_group();
      register_traffic();
    join

    wait (frame_done);
    repeat (8) cfg_tick();
    if (beats != out_count) fail($sformatf("%0d beats out, expected %0d", beats, out_count));
    finish_run($sformatf("checked %0d clk and %0d cfg_clk edges, %0d writes and %0d reads (%0d SLVERR), %0d output beats",
                         core_checks, cfg_checks, writes, reads, slave_errors, beats));
  end

endmodule
