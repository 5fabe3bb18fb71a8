// ==========================================================================
// core_status.sv  group counter, sticky status bits, clear pulse
// ==========================================================================

module core_status (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_clear,
  input  logic        group_sent,
  input  logic        frame_error,
  input  logic        sweep_cap,
  output logic [31:0] stat_groups,
  output logic        stat_frame_error,
  output logic        stat_sweep_cap
);

  logic       clear_seen;
  logic       clear;
  logic [2:0] sent_delay;

  // cfg_clear lasts one cfg_clk cycle, two clk cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= 1'b0;
      clear      <= 1'b0;
    end else begin
      clear_seen <= cfg_clear;
      clear      <= cfg_clear & ~clear_seen;
    end
  end

  // A CLEAR write reaches the counter four clk edges after its transfer at
  // the slave, and group_sent is delayed to meet it. A group whose last beat
  // is taken on the edge of the CLEAR transfer, or before, is then cleared,
  // and one taken after it is counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_delay <= 3'd0;
    end else begin
      sent_delay <= {sent_delay[1:0], group_sent};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_groups <= 32'd0;
    end else if (clear) begin
      stat_groups <= 32'd0;
    end else if (sent_delay[2]) begin
      stat_groups <= stat_groups + 32'd1;
    end
  end

  // A frame error on the clearing edge stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_frame_error <= 1'b0;
    end else if (frame_error) begin
      stat_frame_error <= 1'b1;
    end else if (clear) begin
      stat_frame_error <= 1'b0;
    end
  end

  // A stop at the sweep cap on the clearing edge stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_sweep_cap <= 1'b0;
    end else if (sweep_cap) begin
      stat_sweep_cap <= 1'b1;
    end else if (clear) begin
      stat_sweep_cap <= 1'b0;
    end
  end

endmodule
