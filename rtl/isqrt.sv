// ==========================================================================
// isqrt.sv  serial integer square root, one root bit a cycle
// ==========================================================================

module isqrt #(
  parameter int WIDTH = 37
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [WIDTH-1:0]         value,
  output logic                     done,
  output logic [(WIDTH+1)/2-1:0]   root
);

  localparam int ROOT_WIDTH  = (WIDTH + 1) / 2;
  localparam int COUNT_WIDTH = $clog2(ROOT_WIDTH + 1);
  localparam int REM_WIDTH   = ROOT_WIDTH + 1;

  // The remainder never exceeds twice the partial root, so it fits
  // ROOT_WIDTH+1 bits; the trial value and the shifted remainder take two more.

  logic [2*ROOT_WIDTH-1:0] bits;
  logic [REM_WIDTH-1:0]    remainder;
  logic                    busy;
  logic [COUNT_WIDTH-1:0]  count;

  logic [REM_WIDTH+1:0]    partial;
  logic [REM_WIDTH+1:0]    trial;
  logic [REM_WIDTH+2:0]    difference;
  logic                    take;
  logic                    data_clk;

  // one step
  assign partial    = {remainder, bits[2*ROOT_WIDTH-1 -: 2]};
  assign trial      = {1'b0, root, 2'b01};
  assign difference = {1'b0, partial} - {1'b0, trial};
  assign take       = !difference[REM_WIDTH+2];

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
        count <= COUNT_WIDTH'(ROOT_WIDTH);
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
      bits      <= {{(2*ROOT_WIDTH-WIDTH){1'b0}}, value};
      remainder <= '0;
      root      <= '0;
    end else begin
      bits <= {bits[2*ROOT_WIDTH-3:0], 2'b00};
      root <= {root[ROOT_WIDTH-2:0], take};
      if (take) begin
        remainder <= difference[REM_WIDTH-1:0];
      end else begin
        remainder <= partial[REM_WIDTH-1:0];
      end
    end
  end

endmodule
