// ==========================================================================
// csr.sv  AXI4-Lite slave and configuration registers
// ==========================================================================

module csr #(
  parameter int LANES = 4
) (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_rst_port,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [7:0]  cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [7:0]  cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,

  output logic        cfg_enable,
  output logic [2:0]  cfg_shift,
  output logic [31:0] cfg_threshold,
  output logic [31:0] cfg_power,
  output logic        cfg_clear,
  output logic        cfg_in_reset,

  input  logic        core_in_reset,
  input  logic        stat_loading,
  input  logic        stat_busy,
  input  logic        stat_sending,
  input  logic        stat_frame_error,
  input  logic        stat_sweep_cap,
  input  logic [31:0] stat_groups
);

  localparam logic [5:0] ADDR_CAPABILITY = 6'h00;
  localparam logic [5:0] ADDR_CONTROL    = 6'h01;
  localparam logic [5:0] ADDR_SHIFT      = 6'h02;
  localparam logic [5:0] ADDR_THRESHOLD  = 6'h03;
  localparam logic [5:0] ADDR_POWER      = 6'h04;
  localparam logic [5:0] ADDR_STATUS     = 6'h05;
  localparam logic [5:0] ADDR_GROUPS     = 6'h06;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] POWER_RESET = 32'h0001_0000;
  localparam logic [31:0] CAPABILITY  = {8'd2, 3'd0, 5'd16, 3'd0, 5'd16, 4'd0, 4'(LANES)};

  logic [3:0] unused_byte_offset;

  assign cfg_in_reset = cfg_rst_port | cfg_rst;

  // Registers are decoded in words
  assign unused_byte_offset = {cfg_awaddr[1:0], cfg_araddr[1:0]};

  // --------------------------------------------------------------------------
  // Write address and data
  // --------------------------------------------------------------------------

  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic        w_full;
  logic [5:0]  aw_index;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_go;

  assign aw_take  = cfg_awvalid & cfg_awready;
  assign w_take   = cfg_wvalid & cfg_wready;
  assign write_go = aw_full & w_full;

  always_ff @(posedge cfg_clk) begin
    if (aw_take) begin
      aw_index <= cfg_awaddr[7:2];
    end
    if (w_take) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
    end
  end

  // Both channels stay closed from their transfer until the response has
  // been taken, and while the core domain is in reset.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
    end else begin
      cfg_awready <= ~core_in_reset & ~aw_take & ~aw_full & ~cfg_bvalid;
      cfg_wready  <= ~core_in_reset & ~w_take & ~w_full & ~cfg_bvalid;
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  logic write_known;

  assign write_known = aw_index <= ADDR_GROUPS;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      cfg_bvalid <= 1'b0;
      cfg_bresp  <= RESP_OKAY;
    end else if (write_go) begin
      cfg_bvalid <= 1'b1;
      cfg_bresp  <= write_known ? RESP_OKAY : RESP_SLVERR;
    end else if (cfg_bready) begin
      cfg_bvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_enable    <= 1'b0;
      cfg_shift     <= 3'd0;
      cfg_threshold <= 32'd0;
      cfg_power     <= POWER_RESET;
      cfg_clear     <= 1'b0;
    end else begin
      cfg_clear <= 1'b0;
      if (write_go) begin
        case (aw_index)
          ADDR_CONTROL: begin
            if (w_strb[0]) begin
              cfg_enable <= w_data[0];
              cfg_clear  <= w_data[1];
            end
          end

          ADDR_SHIFT: begin
            if (w_strb[0]) begin
              cfg_shift <= w_data[2:0];
            end
          end

          ADDR_THRESHOLD: begin
            for (int b = 0; b < 4; b++) begin
              if (w_strb[b]) begin
                cfg_threshold[8*b +: 8] <= w_data[8*b +: 8];
              end
            end
          end

          ADDR_POWER: begin
            for (int b = 0; b < 4; b++) begin
              if (w_strb[b]) begin
                cfg_power[8*b +: 8] <= w_data[8*b +: 8];
              end
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        ar_take;
  logic        ar_full;
  logic [5:0]  ar_index;
  logic [31:0] read_value;
  logic        read_known;

  assign ar_take = cfg_arvalid & cfg_arready;

  always_ff @(posedge cfg_clk) begin
    if (ar_take) begin
      ar_index <= cfg_araddr[7:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= ar_take;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      cfg_arready <= 1'b0;
    end else begin
      cfg_arready <= ~ar_take & ~ar_full & ~cfg_rvalid;
    end
  end

  // A read executes on the same edge as a write accepted with it, so it
  // returns the value from before the write.
  always_comb begin
    read_known = 1'b1;
    case (ar_index)
      ADDR_CAPABILITY: read_value = CAPABILITY;
      ADDR_CONTROL:    read_value = {31'd0, cfg_enable};
      ADDR_SHIFT:      read_value = {29'd0, cfg_shift};
      ADDR_THRESHOLD:  read_value = cfg_threshold;
      ADDR_POWER:      read_value = cfg_power;
      ADDR_STATUS:     read_value = {22'd0, stat_sweep_cap, stat_frame_error, 5'd0, stat_sending, stat_busy, stat_loading};
      ADDR_GROUPS:     read_value = stat_groups;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_port) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 32'd0;
      cfg_rresp  <= RESP_OKAY;
    end else if (ar_full) begin
      cfg_rvalid <= 1'b1;
      cfg_rdata  <= read_value;
      cfg_rresp  <= read_known ? RESP_OKAY : RESP_SLVERR;
    end else if (cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

endmodule
