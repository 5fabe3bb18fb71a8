// ==========================================================================
// scan_tb.sv  shift through every scan chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int  Chains     = 8;
  localparam int  Passing    = 64;
  localparam real Period     = 10.0;

  // --------------------------------------------------------------------------
  // Netlist
  // --------------------------------------------------------------------------

  logic         test_clock = 1'b0;
  logic [7:0]   scan_in    = '0;
  logic [7:0]   scan_out;

  logic         chan_tready;
  logic [127:0] prec_tdata;
  logic         prec_tuser;
  logic         prec_tlast;
  logic         prec_tvalid;
  logic         cfg_awready;
  logic         cfg_wready;
  logic         cfg_bvalid;
  logic [1:0]   cfg_bresp;
  logic         cfg_arready;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  // Shift mode: scan_en and test_mode high, one test clock on both clock
  // ports, functional inputs held.
  trakai_rla dut (
    .clk         (test_clock),
    .rst_n       (1'b1),
    .chan_tdata  (128'd0),
    .chan_tuser  (1'b0),
    .chan_tlast  (1'b0),
    .chan_tvalid (1'b0),
    .chan_tready (chan_tready),
    .prec_tdata  (prec_tdata),
    .prec_tuser  (prec_tuser),
    .prec_tlast  (prec_tlast),
    .prec_tvalid (prec_tvalid),
    .prec_tready (1'b0),
    .cfg_clk     (test_clock),
    .cfg_rst_n   (1'b1),
    .cfg_awvalid (1'b0),
    .cfg_awready (cfg_awready),
    .cfg_awaddr  (8'd0),
    .cfg_wvalid  (1'b0),
    .cfg_wready  (cfg_wready),
    .cfg_wdata   (32'd0),
    .cfg_wstrb   (4'd0),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (1'b0),
    .cfg_bresp   (cfg_bresp),
    .cfg_arvalid (1'b0),
    .cfg_arready (cfg_arready),
    .cfg_araddr  (8'd0),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (1'b0),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(Period / 2.0) test_clock = ~test_clock;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------

  int length [Chains];
  bit invert [Chains];
  bit pattern [Chains][$];
  int checked [Chains];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $error("%s", text);
  endfunction

  // Length and output polarity of each chain come from the netlist.
  function automatic bit read_chains();
    int count;
    int value;
    if (!$value$plusargs("chains=%d", count) || count != Chains) begin
      fail($sformatf("expected +chains=%0d", Chains));
      return 1'b0;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        fail($sformatf("chain %0d has no +length%0d and +invert%0d", chain, chain, chain));
        return 1'b0;
      end
      invert[chain] = value[0];
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Bit n goes in before rising edge n, and after that edge the chain's
  // last flop holds bit n - length + 1. Output bits are taken a tenth of a
  // period before the next edge.
  int longest = 0;
  int cycles;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!read_chains()) begin
      $error("SCAN FAIL");
      $finish;
    end
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
    cycles = longest + Passing;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][cycle];
      end

      @(posedge test_clock);
      #(Period * 0.9);

      for (int chain = 0; chain < Chains; chain++) begin
        int index;
        index = cycle - length[chain] + 1;
        if (index < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== (pattern[chain][index] ^ invert[chain])) begin
          fail($sformatf("chain %0d, cycle %0d: scan_out is %b, bit %0d went in as %b%s", chain, cycle,
                         scan_out[chain], index, pattern[chain][index], invert[chain] ? " and is inverted" : ""));
        end
      end
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain],
               invert[chain] ? "inverted" : "true", checked[chain]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $error("SCAN FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
