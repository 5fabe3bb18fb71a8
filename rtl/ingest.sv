// ==========================================================================
// ingest.sv  channel stream, whitening, bank bursts, group context
// ==========================================================================

module ingest (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port,
  input  logic              scan_en,

  input  logic [127:0]      chan_tdata,
  input  logic              chan_tuser,
  input  logic              chan_tlast,
  input  logic              chan_tvalid,
  output logic              chan_tready,

  input  logic              cfg_enable,
  input  logic              cfg_in_reset,
  input  logic [2:0]        cfg_shift,
  input  logic [31:0]       cfg_threshold,
  input  logic [31:0]       cfg_power,

  output logic              lock_req,
  output logic [4:0]        lock_target,
  input  logic              lock_gnt,
  output logic              req_valid,
  output logic              req_we,
  output logic [4:0]        req_target,
  output logic [7:0]        req_addr,
  output logic [63:0]       req_wdata,

  output logic              load_done,
  output logic              load_half,
  input  logic              comp_done,
  input  logic              comp_half,

  output logic [1:0][4:0]   ctx_users,
  // halves are written under their own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  output logic [1:0][2:0]   ctx_shift,
  output logic [1:0][31:0]  ctx_threshold,
  output logic [1:0][31:0]  ctx_power,
  /* verilator lint_on MULTIDRIVEN */

  output logic              stat_loading,
  output logic              frame_error
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA   = 2'd1;
  localparam logic [1:0] KIND_END    = 2'd2;

  localparam logic [1:0] FRAME_WAIT = 2'd0;
  localparam logic [1:0] FRAME_LOAD = 2'd1;
  localparam logic [1:0] FRAME_DROP = 2'd2;

  localparam logic [2:0] WRITE_IDLE   = 3'd0;
  localparam logic [2:0] WRITE_WEIGHT = 3'd1;
  localparam logic [2:0] WRITE_LOCK   = 3'd2;
  localparam logic [2:0] WRITE_ISSUE  = 3'd3;
  localparam logic [2:0] WRITE_DRAIN  = 3'd4;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic         port_take;
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_first;
  logic         in_last;

  logic [2:0]   snap_shift;
  logic [31:0]  snap_threshold;
  logic [31:0]  snap_power;

  logic         input_clk;

  assign port_take = chan_tvalid & chan_tready;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= port_take;
    end
  end

  // Reset opens every gate of the unit, so the gated registers that have no
  // reset take new values while rst is high. Each of them is read only
  // behind a valid flag or a count that reset clears.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (port_take | rst),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data  <= chan_tdata;
    in_first <= chan_tuser;
    in_last  <= chan_tlast;
  end

  // The group context is taken from this copy, so a register write that
  // lands on the edge of a first beat applies to the next group.
  always_ff @(posedge clk) begin
    snap_shift     <= cfg_shift;
    snap_threshold <= cfg_threshold;
    snap_power     <= cfg_power;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic [1:0]   frame_state;
  logic [5:0]   beat_index;
  logic [4:0]   user_index;
  logic         group_half;
  logic         next_half;
  logic [1:0]   half_busy;

  logic [1:0]   frame_state_next;
  logic [5:0]   beat_index_next;
  logic [4:0]   user_index_next;
  logic         group_half_next;
  logic         next_half_next;
  logic [1:0]   half_busy_next;
  logic         group_start;
  logic         group_close;
  logic         group_commit;
  logic [4:0]   group_users;
  logic         framing_error;

  logic         push;
  logic [1:0]   push_kind;
  logic         push_last;

  always_comb begin
    frame_state_next = frame_state;
    beat_index_next  = beat_index;
    user_index_next  = user_index;
    group_half_next  = group_half;
    next_half_next   = next_half;
    group_start      = 1'b0;
    group_close      = 1'b0;
    group_users      = user_index;
    framing_error    = 1'b0;
    push             = 1'b0;
    push_kind        = KIND_DATA;
    push_last        = in_last;

    if (in_valid) begin
      case (frame_state)
        FRAME_WAIT: begin
          if (in_first) begin
            group_start     = 1'b1;
            group_half_next = next_half;
            group_users     = 5'd0;
            beat_index_next = 6'd1;
            user_index_next = 5'd0;
            if (in_last) begin
              group_close   = 1'b1;
              framing_error = 1'b1;
            end else begin
              push             = 1'b1;
              push_kind        = KIND_HEADER;
              frame_state_next = FRAME_LOAD;
            end
          end
        end

        FRAME_LOAD: begin
          if ((beat_index == 6'd0) && (user_index == 5'd16)) begin
            framing_error = 1'b1;
            if (in_last) begin
              group_close = 1'b1;
              push        = 1'b1;
              push_kind   = KIND_END;
            end else begin
              frame_state_next = FRAME_DROP;
            end
          end else begin
            push      = 1'b1;
            push_kind = (beat_index == 6'd0) ? KIND_HEADER : KIND_DATA;
            if (in_last) begin
              group_close = 1'b1;
              if (beat_index == 6'd32) begin
                group_users = user_index + 5'd1;
              end else begin
                framing_error = 1'b1;
              end
            end else if (beat_index == 6'd32) begin
              beat_index_next = 6'd0;
              user_index_next = user_index + 5'd1;
            end else begin
              beat_index_next = beat_index + 6'd1;
            end
          end
        end

        FRAME_DROP: begin
          if (in_last) begin
            group_close = 1'b1;
            push        = 1'b1;
            push_kind   = KIND_END;
          end
        end

        default: begin
          frame_state_next = FRAME_WAIT;
        end
      endcase
    end

    group_commit = group_users != 5'd0;
    if (group_close) begin
      frame_state_next = FRAME_WAIT;
      if (group_commit) begin
        next_half_next = ~group_half_next;
      end
    end

    // Half bookkeeping: busy from the first beat to comp_done, or to the
    // last beat of a group that is discarded
    for (int h = 0; h < 2; h++) begin
      half_busy_next[h] = half_busy[h];
      if (group_start && (next_half == h[0])) begin
        half_busy_next[h] = 1'b1;
      end
      if (group_close && !group_commit && (group_half_next == h[0])) begin
        half_busy_next[h] = 1'b0;
      end
      if (comp_done && (comp_half == h[0])) begin
        half_busy_next[h] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_state <= FRAME_WAIT;
      beat_index  <= 6'd0;
      user_index  <= 5'd0;
      group_half  <= 1'b0;
      next_half   <= 1'b0;
      half_busy   <= 2'b00;
      frame_error <= 1'b0;
    end else begin
      frame_state <= frame_state_next;
      beat_index  <= beat_index_next;
      user_index  <= user_index_next;
      group_half  <= group_half_next;
      next_half   <= next_half_next;
      half_busy   <= half_busy_next;
      frame_error <= framing_error;
    end
  end

  // --------------------------------------------------------------------------
  // Group context
  // --------------------------------------------------------------------------

  logic [1:0] context_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_users <= '0;
    end else if (group_close) begin
      ctx_users[group_half_next] <= group_users;
    end
  end

  // Context gate of each half
  for (genvar h = 0; h < 2; h++) begin : g_context
    clock_gate u_context_gate (
      .clk         (clk),
      .enable      ((group_start & (next_half == h[0])) | rst),
      .test_enable (scan_en),
      .gclk        (context_clk[h])
    );

    always_ff @(posedge context_clk[h]) begin
      if (rst) begin
        ctx_shift[h]     <= '0;
        ctx_threshold[h] <= '0;
        ctx_power[h]     <= '0;
      end else begin
        ctx_shift[h]     <= snap_shift;
        ctx_threshold[h] <= snap_threshold;
        ctx_power[h]     <= snap_power;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat buffer
  // --------------------------------------------------------------------------

  // entries are written under their own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [3:0][127:0] buffer_data;
  logic [3:0][1:0]   buffer_kind;
  logic [3:0]        buffer_last;
  logic [3:0]        buffer_commit;
  logic [3:0][3:0]   buffer_user;
  logic [3:0][4:0]   buffer_beat;
  logic [3:0]        buffer_half;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic              pop;
  logic [3:0]        entry_clk;

  // Entry clock gates
  for (genvar e = 0; e < 4; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == e[1:0])) | rst),
      .test_enable (scan_en),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      buffer_data[e]   <= in_data;
      buffer_kind[e]   <= push_kind;
      buffer_last[e]   <= push_last;
      buffer_commit[e] <= group_commit;
      buffer_user[e]   <= user_index[3:0];
      buffer_beat[e]   <= beat_index[4:0] - 5'd1;
      buffer_half[e]   <= group_half_next;
    end
  end

  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
      count         <= count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  logic space_ok;
  logic start_ok;
  logic follow_ok;
  logic ready_next;

  // A beat may land in the boundary register on every edge at which ready is
  // high, and it reaches the buffer one edge later, so room is kept for it.
  assign space_ok = ({1'b0, count_next} + {3'b000, chan_tready}) <= 4'd3;

  assign start_ok  = cfg_enable & ~cfg_in_reset & ~half_busy_next[next_half_next];
  assign follow_ok = cfg_enable & ~cfg_in_reset & ~half_busy_next[~group_half_next];

  // The beat on this edge is still on the ports. When it opens or closes a
  // group, ready for the next edge has to follow the new group state, so
  // tuser and tlast are looked at here before the boundary register.
  always_comb begin
    if (frame_state_next == FRAME_WAIT) begin
      ready_next = space_ok & ((port_take & chan_tuser & ~chan_tlast) | start_ok);
    end else begin
      ready_next = space_ok & (~(port_take & chan_tlast) | follow_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      chan_tready <= 1'b0;
    end else begin
      chan_tready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Bank write sequence
  // --------------------------------------------------------------------------

  logic [2:0]   write_state;
  logic         word_select;
  logic [1:0]   burst_beats;
  logic [3:0]   burst_user;
  logic         burst_half;
  logic [2:0]   burst_shift;
  logic         burst_close;
  logic         burst_commit;

  logic [127:0] head_data;
  logic [1:0]   head_kind;
  logic         head_last;
  logic         head_commit;
  logic [3:0]   head_user;
  logic [4:0]   head_beat;
  logic         head_half;
  logic         head_present;
  logic         burst_ready;
  logic         burst_end;
  logic         issue;
  logic [3:0]   closing_in_buffer;

  logic         weight_start;
  logic         weight_done;
  logic [16:0]  weight;

  logic         w1_valid;
  logic         w1_last;

  assign head_data    = buffer_data[read_pointer];
  assign head_kind    = buffer_kind[read_pointer];
  assign head_last    = buffer_last[read_pointer];
  assign head_commit  = buffer_commit[read_pointer];
  assign head_user    = buffer_user[read_pointer];
  assign head_beat    = buffer_beat[read_pointer];
  assign head_half    = buffer_half[read_pointer];
  assign head_present = count != 3'd0;

  // A burst starts once its last beat is in the buffer: the fourth beat, or
  // an earlier one that closes the group.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      closing_in_buffer[p] = (p < count) & buffer_last[read_pointer + 2'(p)];
    end
  end

  assign burst_ready = head_present & (head_kind == KIND_DATA) & ((count == 3'd4) | (|closing_in_buffer));
  assign burst_end   = head_last | (burst_beats == 2'd3);
  assign issue       = (write_state == WRITE_ISSUE) | ((write_state == WRITE_LOCK) & lock_gnt);

  assign weight_start = (write_state == WRITE_IDLE) & head_present & (head_kind == KIND_HEADER) & ~head_last;

  always_comb begin
    pop = 1'b0;
    if ((write_state == WRITE_IDLE) && head_present && (head_kind != KIND_DATA)) begin
      pop = 1'b1;
    end
    if (issue && word_select) begin
      pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state  <= WRITE_IDLE;
      word_select  <= 1'b0;
      burst_beats  <= 2'd0;
      burst_user   <= 4'd0;
      burst_half   <= 1'b0;
      burst_shift  <= 3'd0;
      burst_close  <= 1'b0;
      burst_commit <= 1'b0;
      lock_req     <= 1'b0;
      lock_target  <= 5'd0;
      load_done    <= 1'b0;
      load_half    <= 1'b0;
    end else begin
      load_done <= 1'b0;
      case (write_state)
        WRITE_IDLE: begin
          if (weight_start) begin
            write_state <= WRITE_WEIGHT;
          end else if (head_present && (head_kind != KIND_DATA)) begin
            load_done <= head_commit;
            load_half <= head_half;
          end else if (burst_ready) begin
            write_state <= WRITE_LOCK;
            lock_req    <= 1'b1;
            lock_target <= {1'b0, head_user};
            burst_user  <= head_user;
            burst_half  <= head_half;
            burst_shift <= ctx_shift[head_half];
            burst_beats <= 2'd0;
            word_select <= 1'b0;
          end
        end

        WRITE_WEIGHT: begin
          if (weight_done) begin
            write_state <= WRITE_IDLE;
          end
        end

        // The first word enters the pipeline on the edge that sees the
        // grant, so it reaches the request register two edges later.
        WRITE_LOCK: begin
          if (lock_gnt) begin
            write_state <= WRITE_ISSUE;
            word_select <= 1'b1;
          end
        end

        WRITE_ISSUE: begin
          word_select <= ~word_select;
          if (word_select) begin
            burst_beats <= burst_beats + 2'd1;
            if (burst_end) begin
              write_state  <= WRITE_DRAIN;
              burst_close  <= head_last;
              burst_commit <= head_commit;
            end
          end
        end

        WRITE_DRAIN: begin
          // The last word enters the request register on this edge, and the
          // lock is released in the same cycle.
          if (w1_valid && w1_last) begin
            write_state <= WRITE_IDLE;
            lock_req    <= 1'b0;
            load_done   <= burst_close & burst_commit;
            load_half   <= burst_half;
          end
        end

        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  ingest_weight u_weight (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (weight_start),
    .noise   (head_data[15:0]),
    .done    (weight_done),
    .weight  (weight)
  );

  // --------------------------------------------------------------------------
  // Whitening pipeline
  // --------------------------------------------------------------------------

  logic                    w0_valid;
  logic [3:0][15:0]        w0_value;
  logic [6:0]              w0_addr;
  logic                    w0_last;

  logic signed [9:0]       weight_low;
  logic signed [8:0]       weight_high;
  logic signed [3:0][24:0] product_low;
  logic signed [3:0][23:0] product_high;
  logic [3:0][24:0]        w1_low;
  logic [3:0][23:0]        w1_high;
  logic [6:0]              w1_addr;

  logic [32:0]             round_bit;
  logic [3:0][32:0]        rounded;
  logic [3:0][15:0]        whitened;

  logic                    stage0_clk;
  logic                    stage1_clk;
  logic                    request_clk;

  // Stage clock gates
  clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (issue | rst),
    .test_enable (scan_en),
    .gclk        (stage0_clk)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (w0_valid | rst),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (w1_valid | rst),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  // Stage 0: word select
  always_ff @(posedge clk) begin
    if (rst) begin
      w0_valid <= 1'b0;
    end else begin
      w0_valid <= issue;
    end
  end

  always_ff @(posedge stage0_clk) begin
    w0_value <= word_select ? head_data[127:64] : head_data[63:0];
    w0_addr  <= {burst_half, head_beat, word_select};
    w0_last  <= word_select & burst_end;
  end

  // Stage 1: two partial products of x * r_u per value
  always_ff @(posedge clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= w0_valid;
    end
  end

  assign weight_low  = {1'b0, weight[8:0]};
  assign weight_high = {1'b0, weight[16:9]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product_low[i]  = $signed(w0_value[i]) * weight_low;
      product_high[i] = $signed(w0_value[i]) * weight_high;
    end
  end

  always_ff @(posedge stage1_clk) begin
    for (int i = 0; i < 4; i++) begin
      w1_low[i]  <= product_low[i];
      w1_high[i] <= product_high[i];
    end
    w1_addr <= w0_addr;
    w1_last <= w0_last;
  end

  // Stage 2: sum, rounding and shift into the request register. r_u is at
  // most 2^16, so the shifted value always fits 16 bits and the saturation
  // never acts.
  assign round_bit = 33'd1 << (5'd15 + {2'b00, burst_shift});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rounded[i]  = {w1_high[i], 9'd0} + {{8{w1_low[i][24]}}, w1_low[i]} + round_bit;
      whitened[i] = 16'($signed(rounded[i]) >>> (5'd16 + {2'b00, burst_shift}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= w1_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    req_wdata  <= whitened;
    req_addr   <= {1'b0, w1_addr};
    req_target <= {1'b0, burst_user};
  end

  assign req_we = 1'b1;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_loading <= 1'b0;
    end else begin
      stat_loading <= in_valid | (frame_state != FRAME_WAIT) | head_present | (write_state != WRITE_IDLE) | req_valid;
    end
  end

endmodule
