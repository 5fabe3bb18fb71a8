// ==========================================================================
// bank_port.sv  request register, SRAM and read register of a bank
// ==========================================================================

module bank_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        req_valid,
  input  logic        req_we,
  input  logic [6:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic [2:0]  req_tag,

  output logic        rd_valid,
  output logic [2:0]  rd_tag,
  output logic [63:0] rd_data
);

  logic        gclk;
  logic        gate_enable;

  logic        bank_req_valid;
  logic        bank_req_we;
  logic [6:0]  bank_req_addr;
  logic [63:0] bank_req_wdata;
  logic [2:0]  bank_req_tag;

  logic        pending_valid;
  logic [2:0]  pending_tag;
  logic [63:0] sram_rdata;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The gate stays open while anything is in flight, so a read or write
  // still in the pipe after a change of owner completes. rst opens it too,
  // so that reset clears the valid bits from any start state.
  assign gate_enable = req_valid | bank_req_valid | pending_valid | rd_valid | rst;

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

  ram_bank u_ram (
    .clk   (gclk),
    .ce    (bank_req_valid & ~test_mode),
    .we    (bank_req_we),
    .addr  (bank_req_addr),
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

endmodule
