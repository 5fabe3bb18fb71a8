// ==========================================================================
// reset_pipe.sv  two-stage synchronous reset pipeline
// ==========================================================================

module reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_first,
  output logic rst_second
);

  // The first stage is the port register of rst_n. Port handshake registers
  // reset from it, so a ready or valid output is already low in every cycle
  // in which the second stage holds the rest of the domain in reset.
  always_ff @(posedge clk) begin
    rst_first  <= ~rst_n;
    rst_second <= rst_first;
  end

endmodule
