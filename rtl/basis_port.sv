// ==========================================================================
// basis_port.sv  request register, SRAM and read register of a store
// ==========================================================================

module basis_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        req_valid,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic [2:0]  req_tag,

  output logic        rd_valid,
  output logic [2:0]  rd_tag,
  output logic [63:0] rd_data,

  input  logic        drain,
  input  logic        drain_valid,
  input  logic [7:0]  drain_addr,
  output logic [63:0] sram_rdata
);

  logic        gclk;
  logic        gate_enable;

  logic        bank_req_valid;
  logic        bank_req_we;
  logic [7:0]  bank_req_addr;
  logic [63:0] bank_req_wdata;
  logic [2:0]  bank_req_tag;

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;

  logic        pending_valid;
  logic [2:0]  pending_tag;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // Open while anything is in flight and during reset, as in bank_port.
  assign gate_enable = req_valid | bank_req_valid | pending_valid | rd_valid | drain_valid | rst;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      bank_req_valid <= 1'b0;
    end else begin
      bank_req_valid <= req_valid;
    end
  end

  always_ff @(posedge gclk) begin
    bank_req_we    <= req_we;
    bank_req_addr  <= req_addr;
    bank_req_wdata <= req_wdata;
    bank_req_tag   <= req_tag;
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  // Drain reads come straight from the output unit's request register and
  // skip bank_req, so their data is back one cycle sooner than a lane's.
  always_comb begin
    if (drain) begin
      sram_ce   = drain_valid;
      sram_we   = 1'b0;
      sram_addr = drain_addr;
    end else begin
      sram_ce   = bank_req_valid;
      sram_we   = bank_req_we;
      sram_addr = bank_req_addr;
    end
  end

  ram_basis u_ram (
    .clk   (gclk),
    .ce    (sram_ce & ~test_mode),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (bank_req_wdata),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Read pending and read register
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      pending_valid <= bank_req_valid & ~bank_req_we;
      rd_valid      <= pending_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pending_tag <= bank_req_tag;
    rd_tag      <= pending_tag;
    rd_data     <= sram_rdata;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The output unit owns the SRAM port while drain is high.
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) drain |-> !bank_req_valid)
    else $error("basis_port: crossbar request while the store drains");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) drain_valid |-> drain)
    else $error("basis_port: drain read while the store is not draining");

endmodule
