// ==========================================================================
// split_adder.sv  wide adder pipelined over two half-width stages
// ==========================================================================

module split_adder #(
  parameter int WIDTH     = 56,
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [WIDTH-1:0]     a,
  input  logic [WIDTH-1:0]     b,
  input  logic                 carry_in,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [WIDTH-1:0]     sum,
  output logic                 carry_out
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic                 stage_valid;
  logic [TAG_WIDTH-1:0] stage_tag;
  logic [LOW-1:0]       stage_low;
  logic                 stage_carry;
  logic [HIGH-1:0]      stage_a;
  logic [HIGH-1:0]      stage_b;

  logic [LOW:0]         low_sum;
  logic [HIGH:0]        high_sum;
  logic                 stage_clk;
  logic                 out_clk;

  // low half
  assign low_sum = {1'b0, a[LOW-1:0]} + {1'b0, b[LOW-1:0]} + {{LOW{1'b0}}, carry_in};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tag   <= in_tag;
    stage_low   <= low_sum[LOW-1:0];
    stage_carry <= low_sum[LOW];
    stage_a     <= a[WIDTH-1:LOW];
    stage_b     <= b[WIDTH-1:LOW];
  end

  // high half
  assign high_sum = {1'b0, stage_a} + {1'b0, stage_b} + {{HIGH{1'b0}}, stage_carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (stage_valid | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_tag   <= stage_tag;
    sum       <= {high_sum[HIGH-1:0], stage_low};
    carry_out <= high_sum[HIGH];
  end

endmodule
