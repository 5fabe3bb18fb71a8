// ==========================================================================
// output_unit.sv  layer list and basis vectors onto the output stream
// ==========================================================================

module output_unit (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,
  input  logic              scan_en,

  output logic [127:0]      prec_tdata,
  output logic              prec_tuser,
  output logic              prec_tlast,
  output logic              prec_tvalid,
  input  logic              prec_tready,

  input  logic              list_done,
  input  logic              list_store,
  output logic              drain_done,
  output logic              drain_store,

  output logic              list_rd_store,
  output logic [3:0]        list_rd_index,
  input  logic [3:0]        list_rd_user,
  input  logic [1:0]        list_rd_mode,
  input  logic [31:0]       list_rd_power,
  input  logic [1:0][4:0]   list_count,
  input  logic [1:0][4:0]   list_users,
  input  logic [1:0][15:0]  list_seq,

  output logic              drain_rd_valid,
  output logic              drain_rd_store,
  output logic [7:0]        drain_rd_addr,
  input  logic              drain_ret_valid,
  input  logic [63:0]       drain_ret_data,

  output logic              stat_sending,
  output logic              group_sent
);

  localparam logic [2:0] SEND_IDLE   = 3'd0;
  localparam logic [2:0] SEND_HEADER = 3'd1;
  localparam logic [2:0] SEND_LIST   = 3'd2;
  localparam logic [2:0] LIST_WAIT   = 3'd3;
  localparam logic [2:0] LIST_TAKE   = 3'd4;
  localparam logic [2:0] SEND_VECTOR = 3'd5;
  localparam logic [2:0] VECTOR_WAIT = 3'd6;
  localparam logic [2:0] SEND_END    = 3'd7;

  // --------------------------------------------------------------------------
  // Lists ready to drain, in order of list_done
  // --------------------------------------------------------------------------

  logic [1:0] queue_valid;
  logic [1:0] queue_store;
  logic       queue_pop;
  logic [1:0] shifted_valid;
  logic [1:0] shifted_store;

  always_comb begin
    shifted_valid = queue_valid;
    shifted_store = queue_store;
    if (queue_pop) begin
      shifted_valid = {1'b0, queue_valid[1]};
      shifted_store = {queue_store[1], queue_store[1]};
    end
    if (list_done) begin
      if (shifted_valid[0]) begin
        shifted_valid[1] = 1'b1;
        shifted_store[1] = list_store;
      end else begin
        shifted_valid[0] = 1'b1;
        shifted_store[0] = list_store;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 2'b00;
      queue_store <= 2'b00;
    end else begin
      queue_valid <= shifted_valid;
      queue_store <= shifted_store;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic         load;
  logic         last_taken;
  logic         beat_valid;
  // halves are written under their own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [127:0] beat_data;
  /* verilator lint_on MULTIDRIVEN */
  logic         beat_first;
  logic         beat_last;
  logic         beat_fill;
  logic         header_fill;

  // prec_tready goes straight to the load enable, so a beat is never held
  // for a second transfer.
  assign load       = ~prec_tvalid | prec_tready;
  assign last_taken = prec_tvalid & prec_tlast & prec_tready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      prec_tvalid <= 1'b0;
    end else if (load) begin
      prec_tvalid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load & beat_valid) begin
      prec_tdata <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      prec_tuser <= 1'b0;
      prec_tlast <= 1'b0;
    end else if (load & beat_valid) begin
      prec_tuser <= beat_first;
      prec_tlast <= beat_last;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  logic [2:0] send_state;
  logic       header_next;
  logic       list_next;
  logic       store;
  logic [4:0] layers;
  logic [3:0] layer;
  logic [2:0] vector_beat;
  logic       high_word;
  logic       final_layer;

  assign final_layer = {1'b0, layer} == (layers - 5'd1);
  assign queue_pop   = (send_state == SEND_END) & last_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (beat_fill) begin
      beat_valid <= 1'b1;
    end else if (load) begin
      beat_valid <= 1'b0;
    end
  end

  // header_next and list_next copy the state decode into their own
  // registers, since they select all 130 bits of the beat.
  assign header_fill = header_next & ~beat_valid;
  assign beat_fill   = header_fill | list_next | (drain_ret_valid & high_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_state     <= SEND_IDLE;
      store          <= 1'b0;
      layers         <= 5'd0;
      layer          <= 4'd0;
      vector_beat    <= 3'd0;
      high_word      <= 1'b0;
      list_rd_store  <= 1'b0;
      list_rd_index  <= 4'd0;
      drain_rd_valid <= 1'b0;
      drain_rd_store <= 1'b0;
      drain_rd_addr  <= 8'd0;
      drain_done     <= 1'b0;
      drain_store    <= 1'b0;
      group_sent     <= 1'b0;
      header_next    <= 1'b0;
      list_next      <= 1'b0;
      stat_sending   <= 1'b0;
    end else begin
      drain_done     <= 1'b0;
      group_sent     <= 1'b0;
      drain_rd_valid <= 1'b0;
      header_next    <= 1'b0;
      list_next      <= 1'b0;
      stat_sending   <= send_state != SEND_IDLE;

      case (send_state)
        SEND_IDLE: begin
          if (queue_valid[0]) begin
            send_state  <= SEND_HEADER;
            header_next <= 1'b1;
            store       <= queue_store[0];
            layers      <= list_count[queue_store[0]];
          end
        end

        SEND_HEADER: begin
          header_next <= beat_valid;
          if (!beat_valid) begin
            send_state <= (layers == 5'd0) ? SEND_END : SEND_LIST;
            layer      <= 4'd0;
          end
        end

        // List entry: address in one cycle, data in the next
        SEND_LIST: begin
          if (!beat_valid) begin
            send_state    <= LIST_WAIT;
            list_rd_store <= store;
            list_rd_index <= layer;
          end
        end

        LIST_WAIT: begin
          send_state <= LIST_TAKE;
          list_next  <= 1'b1;
        end

        LIST_TAKE: begin
          send_state  <= SEND_VECTOR;
          vector_beat <= 3'd0;
        end

        // Two basis words per beat, returned two cycles after each read
        SEND_VECTOR: begin
          if (!beat_valid) begin
            send_state     <= VECTOR_WAIT;
            drain_rd_valid <= 1'b1;
            drain_rd_store <= store;
            drain_rd_addr  <= {layer, vector_beat, 1'b0};
            high_word      <= 1'b0;
          end
        end

        VECTOR_WAIT: begin
          if (drain_rd_valid && !drain_rd_addr[0]) begin
            drain_rd_valid <= 1'b1;
            drain_rd_addr  <= {layer, vector_beat, 1'b1};
          end
          if (drain_ret_valid) begin
            high_word <= 1'b1;
          end
          if (drain_ret_valid && high_word) begin
            vector_beat <= vector_beat + 3'd1;
            if (vector_beat != 3'd7) begin
              send_state <= SEND_VECTOR;
            end else if (final_layer) begin
              send_state <= SEND_END;
            end else begin
              send_state <= SEND_LIST;
              layer      <= layer + 4'd1;
            end
          end
        end

        SEND_END: begin
          if (last_taken) begin
            send_state  <= SEND_IDLE;
            drain_done  <= 1'b1;
            drain_store <= store;
            group_sent  <= 1'b1;
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Beat contents
  // --------------------------------------------------------------------------

  // Each half of the beat has its own clock gate, because a basis vector
  // fills the low half and the high half in separate cycles.
  logic low_fill;
  logic low_clk;
  logic high_clk;

  assign low_fill = header_fill | list_next | (drain_ret_valid & ~high_word);

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_fill | rst),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (beat_fill | rst),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge low_clk) begin
    if (header_fill) begin
      beat_data[63:0] <= {32'd0, list_seq[store], 3'd0, list_users[store], 3'd0, layers};
    end else if (list_next) begin
      beat_data[63:0] <= {list_rd_power, 20'd0, layer, 2'd0, list_rd_mode, list_rd_user};
    end else begin
      beat_data[63:0] <= drain_ret_data;
    end
  end

  always_ff @(posedge high_clk) begin
    if (header_fill) begin
      beat_data[127:64] <= '0;
      beat_first        <= 1'b1;
      beat_last         <= layers == 5'd0;
    end else if (list_next) begin
      beat_data[127:64] <= '0;
      beat_first        <= 1'b0;
      beat_last         <= 1'b0;
    end else begin
      beat_data[127:64] <= drain_ret_data;
      beat_first        <= 1'b0;
      beat_last         <= final_layer & (vector_beat == 3'd7);
    end
  end

endmodule
