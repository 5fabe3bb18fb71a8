// ==========================================================================
// divider.sv  serial restoring divider, one quotient bit a cycle
// ==========================================================================

module divider #(
  parameter int NUM_WIDTH = 55,
  parameter int DEN_WIDTH = 37
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              start,
  input  logic [NUM_WIDTH-1:0]              numerator,
  input  logic [DEN_WIDTH-1:0]              remainder_init,
  input  logic [DEN_WIDTH-1:0]              denominator,
  input  logic [$clog2(NUM_WIDTH+1)-1:0]    steps,
  output logic                              done,
  output logic [NUM_WIDTH-1:0]              quotient
);

  localparam int COUNT_WIDTH = $clog2(NUM_WIDTH + 1);

  // The numerator shifts out at the top while quotient bits shift in at the
  // bottom, so after N steps the low N bits hold the quotient of the top N
  // numerator bits. The caller keeps remainder_init below the denominator,
  // holds the denominator while the division runs and reads the quotient
  // until the next start.

  logic [NUM_WIDTH-1:0]   bits;
  logic [DEN_WIDTH-1:0]   remainder;
  logic                   busy;
  logic [COUNT_WIDTH-1:0] count;

  logic [DEN_WIDTH:0]     partial;
  logic [DEN_WIDTH+1:0]   difference;
  logic                   take;
  logic                   data_clk;

  // one step
  assign partial    = {remainder, bits[NUM_WIDTH-1]};
  assign difference = {1'b0, partial} - {2'b00, denominator};
  assign take       = !difference[DEN_WIDTH+1];

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy  <= 1'b1;
        count <= steps;
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == 1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // datapath
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (start) begin
      bits      <= numerator;
      remainder <= remainder_init;
    end else begin
      bits <= {bits[NUM_WIDTH-2:0], take};
      if (take) begin
        remainder <= difference[DEN_WIDTH-1:0];
      end else begin
        remainder <= partial[DEN_WIDTH-1:0];
      end
    end
  end

  assign quotient = bits;

endmodule
