// ==========================================================================
// lane_mac.sv  eight registered multipliers of a lane
// ==========================================================================

module lane_mac (
  input  logic                    clk,
  input  logic [7:0][18:0]        a_in,
  input  logic [7:0][16:0]        b_in,
  output logic [7:0][35:0]        product
);

  logic [7:0][18:0] a_reg;
  logic [7:0][16:0] b_reg;

  always_ff @(posedge clk) begin
    a_reg <= a_in;
    b_reg <= b_in;
    for (int m = 0; m < 8; m++) begin
      product[m] <= 36'($signed(a_reg[m]) * $signed(b_reg[m]));
    end
  end

endmodule
