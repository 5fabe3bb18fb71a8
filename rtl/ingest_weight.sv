// ==========================================================================
// ingest_weight.sv  serial whitening weight of one user
// ==========================================================================

module ingest_weight (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        start,
  input  logic [15:0] noise,
  output logic        done,
  output logic [16:0] weight
);

  logic        busy;
  logic        dividing;
  logic [4:0]  step;
  logic [17:0] remainder;
  logic [15:0] root;
  logic [31:0] shifter;
  logic [19:0] minuend;
  logic [19:0] subtrahend;
  logic [20:0] difference;
  logic        fits;
  logic        last_step;
  logic [1:0]  unused_difference;
  logic        datapath_clk;
  logic        root_clk;

  // --------------------------------------------------------------------------
  // Shared compare and subtract
  // --------------------------------------------------------------------------

  // Square root: one result bit per step from two radicand bits.
  // Division: 2^24 / root, one quotient bit per step. The top eight quotient
  // bits are always 0 because root is at least 256, so the remainder starts
  // at 128 and 17 steps remain.
  always_comb begin
    if (dividing) begin
      minuend    = {3'b000, remainder[15:0], 1'b0};
      subtrahend = {4'b0000, root};
    end else begin
      minuend    = {remainder, shifter[31:30]};
      subtrahend = {2'b00, root, 2'b01};
    end
  end

  assign difference = {1'b0, minuend} - {1'b0, subtrahend};
  assign fits       = ~difference[20];

  // The remainder never exceeds 18 bits.
  assign unused_difference = difference[19:18];
  assign last_step  = dividing ? (step == 5'd16) : (step == 5'd15);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy     <= 1'b0;
      dividing <= 1'b0;
      step     <= 5'd0;
      done     <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy     <= 1'b1;
        dividing <= 1'b0;
        step     <= 5'd0;
      end else if (busy) begin
        step <= last_step ? 5'd0 : step + 5'd1;
        if (last_step & dividing) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
        if (last_step) begin
          dividing <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  // Clock gates
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // The root holds while the quotient is formed, so it has a gate of its own.
  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (start | (busy & ~dividing) | rst),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= 18'd0;
      shifter   <= {(noise == 16'd0) ? 16'd1 : noise, 16'd0};
    end else if (!dividing) begin
      remainder <= fits ? difference[17:0] : minuend[17:0];
      shifter   <= {shifter[29:0], 2'b00};
      if (last_step) begin
        remainder <= 18'd128;
      end
    end else begin
      remainder <= fits ? difference[17:0] : minuend[17:0];
      shifter   <= {shifter[30:0], fits};
    end
  end

  always_ff @(posedge root_clk) begin
    if (start) begin
      root <= 16'd0;
    end else begin
      root <= {root[14:0], fits};
    end
  end

  // The quotient stays in the shifter until the next start.
  assign weight = shifter[16:0];

endmodule
