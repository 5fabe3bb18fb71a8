// ==========================================================================
// selector.sv  candidate search, water-filling and layer lists
// ==========================================================================

module selector (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // group start
  input  logic                group_start,
  input  logic [4:0]          group_users,
  input  logic [2:0]          group_shift,
  input  logic [31:0]         group_power,
  input  logic                group_store,
  output logic                idle,
  output logic [1:0]          store_free,

  // lane results
  input  logic                result_valid,
  input  logic [1:0]          result_kind,
  input  logic [3:0]          result_user,
  input  logic [3:0]          result_mask,
  input  logic [3:0][36:0]    result_gain,
  input  logic                gains_done,

  // job requests
  output logic                unit_request,
  output logic [3:0]          unit_user,
  output logic [1:0]          unit_mode,
  output logic [3:0]          layer,
  output logic [17:0]         scale,
  output logic [4:0]          scale_shift,
  input  logic                unit_issued,
  output logic [15:0]         proj_request,
  output logic [15:0][3:0]    live,
  input  logic                proj_issued,
  input  logic [3:0]          proj_user,
  output logic [3:0][4:0]     proj_exponent,
  output logic                bank_release,

  // layer lists
  output logic                list_done,
  output logic                list_store,
  input  logic                drain_done,
  input  logic                drain_store,
  output logic [1:0]          store_drain,
  input  logic                list_rd_store,
  input  logic [3:0]          list_rd_index,
  output logic [3:0]          list_rd_user,
  output logic [1:0]          list_rd_mode,
  output logic [31:0]         list_rd_power,
  output logic [1:0][4:0]     list_count,
  output logic [1:0][4:0]     list_users,
  // entries are written under their own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  output logic [1:0][15:0]    list_seq
  /* verilator lint_on MULTIDRIVEN */
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam logic [1:0] KIND_GAIN = 2'd1;
  localparam logic [1:0] KIND_UNIT = 2'd2;
  localparam logic [1:0] KIND_PROJ = 2'd3;

  localparam int TOTAL_WIDTH = 55;
  localparam int ALU_WIDTH   = 56;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_INIT,
    ST_GAINS,
    ST_SEARCH,
    ST_WORK,
    ST_ACCEPT,
    ST_PROJ,
    ST_RELEASE,
    ST_LEVEL,
    ST_POWER,
    ST_FINAL
  } state_t;

  typedef enum logic [1:0] {
    OP_PRODUCT,
    OP_TEST,
    OP_TRIAL,
    OP_POWER
  } op_t;

  typedef enum logic [1:0] {
    ALU_IDLE,
    ALU_PRODUCT,
    ALU_TEST,
    ALU_TRIAL
  } alu_phase_t;

  state_t     state;
  alu_phase_t alu_phase;

  // ------------------------------------------------------------------------
  // Group registers
  // ------------------------------------------------------------------------

  logic                   store;
  logic [2:0]             shift;
  logic [31:0]            power;
  logic [15:0]            sequence_count;
  logic [1:0]             filling;

  // P_eff + S_k
  logic [TOTAL_WIDTH-1:0] total;
  logic [3:0]             layer_index;
  logic [4:0]             count;

  // ------------------------------------------------------------------------
  // Layer lists
  // ------------------------------------------------------------------------

  // The list being built holds q_k until the powers replace it. The final
  // list moves into the drain list once the previous group has drained,
  // which is also when its basis store could first take a new group, so
  // one drain list serves both stores.

  logic [3:0]   fill_user   [16];
  logic [1:0]   fill_mode   [16];
  // Entries are written under their own gated clocks. A packed array, so
  // that no tool takes the 16 write clocks for a memory.
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0][48:0] fill_value;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]   drain_user  [16];
  logic [1:0]   drain_mode  [16];
  logic [31:0]  drain_power [16];

  // ------------------------------------------------------------------------
  // Running search
  // ------------------------------------------------------------------------

  // Every live candidate gets a new gain in each round of results (GAIN jobs
  // before layer 0, PROJ jobs after every layer), so the best live gain is
  // tracked as the results arrive instead of searching a stored table.

  // A gain arrives as the lane measured it. Every projection scales a
  // column by 2^E, so once layer 0 has been projected the column holds its
  // samples times 2^(sum of its E) and the ranking gain is the measured one
  // divided by 4^sum. The search carries both, since normalization needs
  // the measured gain.

  logic [3:0]   usable;
  logic         low_pick;
  logic         high_pick;

  logic         entry_valid;
  logic         entry_scaled;
  logic [3:0]   entry_user;
  logic [3:0]   entry_usable;
  logic [3:0][36:0] entry_gain;
  logic [3:0][5:0]  entry_sum;
  logic [3:0][7:0]  entry_log;
  logic [3:0]       entry_floor;
  logic [3:0][36:0] entry_rank;
  logic         entry_clk;

  // E of each column's next projection, and the sum of the E it has had,
  // saturated at 31 (any sum over 18 ranks as 0)
  logic [15:0][3:0][4:0] exponent;
  logic [15:0][3:0][5:0] exponent_sum;
  logic [3:0][5:0]  next_sum;
  logic         exponent_load;

  // 4 log2 of each column's gain at the end of its sweeps, and whether a
  // projection left a column only the rounding of its projections
  logic [15:0][3:0][7:0] sweep_log;
  logic [3:0][7:0]  result_log;
  logic [3:0]       next_floor;
  logic         exponent_clk;

  logic         pair_valid;
  logic [3:0]   pair_user;
  logic         pair_low_valid;
  logic [36:0]  pair_low_gain;
  logic [36:0]  pair_low_raw;
  logic         pair_low_column;
  logic         pair_high_valid;
  logic [36:0]  pair_high_gain;
  logic [36:0]  pair_high_raw;
  logic         pair_high_column;

  logic         four_valid;
  logic [36:0]  four_gain;
  logic [36:0]  four_raw;
  logic [5:0]   four_index;
  logic         four_take_high;

  logic         best_valid;
  logic [36:0]  best_gain;
  logic [36:0]  best_raw;
  logic [4:0]   best_norm;
  logic [5:0]   best_index;
  logic         best_take;

  logic         search_busy;
  logic         searching;
  logic         pair_clk;
  logic         four_clk;

  // bit length of a gain
  function automatic logic [5:0] gain_length(input logic [36:0] value);
    gain_length = '0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (value[bit_index]) begin
        gain_length = 6'(bit_index + 1);
      end
    end
  endfunction

  // 4 (bit length - 1) and the two bits below the leading one
  function automatic logic [7:0] gain_log(input logic [36:0] value);
    logic [38:0] padded;

    padded   = {value, 2'b00};
    gain_log = '0;
    for (int bit_index = 0; bit_index < 37; bit_index++) begin
      if (value[bit_index]) begin
        gain_log = 8'(4 * bit_index) + 8'(padded[bit_index+1 -: 2]);
      end
    end
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_usable
    assign usable[column] = result_valid
                          && (result_kind == KIND_GAIN || result_kind == KIND_PROJ)
                          && result_mask[column]
                          && live[result_user][column];
  end

  // entry stage
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= |usable;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      ((|usable) | rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
  );

  // a GAIN result starts the sum at 0, a PROJ result adds the E it was
  // projected with
  for (genvar column = 0; column < 4; column++) begin : g_next_sum
    logic signed [6:0] added;

    assign added = 7'($signed(exponent_sum[result_user][column])) + 7'($signed(exponent[result_user][column]));
    assign next_sum[column] = (result_kind != KIND_PROJ) ? 6'd0
                            : (added > 7'sd31)            ? 6'd31
                            : 6'(added);
  end

  // rounding floor: log(g_x') + 82 <= log(g_0) + 8 F
  for (genvar column = 0; column < 4; column++) begin : g_floor
    logic signed [10:0] kept;
    logic signed [10:0] floor_level;

    assign result_log[column] = gain_log(result_gain[column]);
    assign kept        = $signed({3'b000, result_log[column]}) + 11'sd82;
    assign floor_level = $signed({3'b000, sweep_log[result_user][column]})
                       + $signed({{2{next_sum[column][5]}}, next_sum[column], 3'b000});
    assign next_floor[column] = (result_kind == KIND_PROJ) && (kept <= floor_level);
  end

  always_ff @(posedge entry_clk) begin
    entry_scaled <= (result_kind == KIND_PROJ);
    entry_user   <= result_user;
    entry_usable <= usable;
    entry_gain   <= result_gain;
    entry_sum    <= next_sum;
    entry_log    <= result_log;
    entry_floor  <= next_floor;
  end

  // E of each column's next projection from its new gain. Only the
  // projection after layer 0 scales a column down.
  assign exponent_load = entry_valid;

  clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (exponent_load),
    .test_enable (scan_en),
    .gclk        (exponent_clk)
  );

  always_ff @(posedge exponent_clk) begin
    for (int column = 0; column < 4; column++) begin
      logic signed [4:0] next;

      next = 5'((7'sd29 - $signed({1'b0, gain_length(entry_gain[column])})) >>> 1);
      if (entry_usable[column]) begin
        exponent[entry_user][column]     <= (entry_scaled && next < 5'sd0) ? 5'd0 : next;
        exponent_sum[entry_user][column] <= entry_sum[column];
        if (!entry_scaled) begin
          sweep_log[entry_user][column] <= entry_log[column];
        end
      end
    end
  end

  // ranking gains
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [5:0]  places;

      places  = 6'($signed(entry_sum[column]) * 2 + 8);
      if (!entry_scaled) begin
        entry_rank[column] = entry_gain[column];
      end else if ($signed(entry_sum[column]) > 6'sd18 || entry_floor[column]) begin
        entry_rank[column] = '0;
      end else begin
        entry_rank[column] = 37'({entry_gain[column], 8'd0} >> places);
      end
    end
  end

  // columns 0 and 1, columns 2 and 3; a tie keeps the lower column
  assign low_pick  = entry_usable[1] && (!entry_usable[0] || entry_rank[1] > entry_rank[0]);
  assign high_pick = entry_usable[3] && (!entry_usable[2] || entry_rank[3] > entry_rank[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= entry_valid;
    end
  end

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (entry_valid | rst),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_user        <= entry_user;
    pair_low_valid   <= entry_usable[0] || entry_usable[1];
    pair_low_gain    <= low_pick ? entry_rank[1] : entry_rank[0];
    pair_low_raw     <= low_pick ? entry_gain[1] : entry_gain[0];
    pair_low_column  <= low_pick;
    pair_high_valid  <= entry_usable[2] || entry_usable[3];
    pair_high_gain   <= high_pick ? entry_rank[3] : entry_rank[2];
    pair_high_raw    <= high_pick ? entry_gain[3] : entry_gain[2];
    pair_high_column <= high_pick;
  end

  // best of the four
  assign four_take_high = pair_high_valid && (!pair_low_valid || pair_high_gain > pair_low_gain);

  always_ff @(posedge clk) begin
    if (rst) begin
      four_valid <= 1'b0;
    end else begin
      four_valid <= pair_valid;
    end
  end

  clock_gate u_four_gate (
    .clk         (clk),
    .enable      (pair_valid | rst),
    .test_enable (scan_en),
    .gclk        (four_clk)
  );

  always_ff @(posedge four_clk) begin
    four_gain  <= four_take_high ? pair_high_gain : pair_low_gain;
    four_raw   <= four_take_high ? pair_high_raw : pair_low_raw;
    four_index <= four_take_high ? {pair_user, 1'b1, pair_high_column}
                                 : {pair_user, 1'b0, pair_low_column};
  end

  // Merge into the running best; equal gains go to the lower index. The
  // best registers stay on clk because their load term is a 43-bit compare,
  // too deep for a clock gate enable.
  assign best_take = four_valid
                  && (!best_valid || {four_gain, ~four_index} > {best_gain, ~best_index});

  assign search_busy = entry_valid || pair_valid || four_valid;
  assign searching   = (state == ST_SEARCH);

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (group_start || searching) begin
      best_valid <= 1'b0;
    end else if (best_take) begin
      best_valid <= 1'b1;
    end
  end

  // m of the normalization: the measured gain times 4^m has 36 or 37 bits
  always_ff @(posedge clk) begin
    if (best_take) begin
      best_gain  <= four_gain;
      best_raw   <= four_raw;
      best_norm  <= 5'((6'd37 - gain_length(four_raw)) >> 1);
      best_index <= four_index;
    end
  end

  // ------------------------------------------------------------------------
  // Layer arithmetic
  // ------------------------------------------------------------------------

  logic [5:0]   candidate;
  logic         found;
  logic         layer_go;

  logic         root_done;
  logic [18:0]  root;
  logic [36:0]  root_value;
  logic [4:0]   norm_m;
  logic         norm_go;
  logic [17:0]  norm_numerator;
  logic [18:0]  norm_remainder;
  logic         norm_done;

  logic         main_go;
  logic [54:0]  main_numerator;
  logic [36:0]  main_denominator;
  logic [5:0]   main_steps;
  logic         main_done;
  logic [54:0]  main_quotient;
  logic [48:0]  q;

  logic         test_done;
  logic         stop;
  logic [54:0]  trial;
  logic [48:0]  q_level;
  logic [48:0]  q_max;
  logic         total_done;
  logic         unit_sent;
  logic         unit_back;
  logic         unit_open;

  assign found    = best_valid && best_gain != '0 && power != '0;
  assign layer_go = searching && found;

  assign root_value = best_raw << {best_norm, 1'b0};

  isqrt #(
    .WIDTH (37)
  ) u_isqrt (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .start   (layer_go),
    .value   (root_value),
    .done    (root_done),
    .root    (root)
  );

  // r_m = 2^35 / s as 2^17 * 2^18 / s, so the quotient takes 18 steps
  assign norm_numerator = '0;
  assign norm_remainder = 19'(1) << 17;

  divider #(
    .NUM_WIDTH (18),
    .DEN_WIDTH (19)
  ) u_norm_divider (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (norm_go),
    .numerator      (norm_numerator),
    .remainder_init (norm_remainder),
    .denominator    (root),
    .steps          (5'd18),
    .done           (norm_done),
    .quotient       (scale)
  );

  assign scale_shift = 5'd20 - norm_m;

  // q = 2^48 / g from the top 49 of 55 numerator bits, then mu = total / L;
  // the gain stays put while q is divided, since no result is due then
  always_comb begin
    main_go          = layer_go;
    main_numerator   = 55'(1) << 54;
    main_denominator = best_gain;
    main_steps       = 6'd49;
    if (state == ST_RELEASE || state == ST_LEVEL) begin
      main_go          = (state == ST_RELEASE) && (count != '0);
      main_numerator   = total;
      main_denominator = 37'(count);
      main_steps       = 6'd55;
    end
  end

  divider #(
    .NUM_WIDTH (55),
    .DEN_WIDTH (37)
  ) u_main_divider (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (main_go),
    .numerator      (main_numerator),
    .remainder_init (37'd0),
    .denominator    (main_denominator),
    .steps          (main_steps),
    .done           (main_done),
    .quotient       (main_quotient)
  );

  assign q = main_quotient[48:0];

  // ------------------------------------------------------------------------
  // Wide adder
  // ------------------------------------------------------------------------

  logic                 alu_valid;
  op_t                  alu_op;
  logic [3:0]           alu_tag;
  logic [2:0]           product_bit;
  logic [7:0]           multiplier;
  logic                 product_first;
  logic [ALU_WIDTH-1:0] alu_a;
  logic [ALU_WIDTH-1:0] alu_b;
  logic                 alu_carry;
  logic                 sum_valid;
  logic [3:0]           sum_tag;
  logic [ALU_WIDTH-1:0] sum;
  logic                 sum_carry;

  // operands; the quotient register holds q, then mu
  assign multiplier = {4'd0, layer_index} + 8'd1;

  always_comb begin
    alu_a     = '0;
    alu_b     = '0;
    alu_carry = 1'b0;
    case (alu_op)
      OP_PRODUCT: begin
        alu_a = product_first ? '0 : {sum[ALU_WIDTH-2:0], 1'b0};
        alu_b = multiplier[product_bit] ? ALU_WIDTH'(q_level) : '0;
      end
      OP_TEST: begin
        alu_a = ALU_WIDTH'(trial);
        alu_b = ~sum;
      end
      OP_TRIAL: begin
        alu_a = ALU_WIDTH'(total);
        alu_b = ALU_WIDTH'(q);
      end
      default: begin
        alu_a     = ALU_WIDTH'(main_quotient);
        alu_b     = ~ALU_WIDTH'(fill_value[alu_tag]);
        alu_carry = 1'b1;
      end
    endcase
  end

  split_adder #(
    .WIDTH     (ALU_WIDTH),
    .TAG_WIDTH (4)
  ) u_adder (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (alu_valid),
    .in_tag    (alu_tag),
    .a         (alu_a),
    .b         (alu_b),
    .carry_in  (alu_carry),
    .out_valid (sum_valid),
    .out_tag   (sum_tag),
    .sum       (sum),
    .carry_out (sum_carry)
  );

  // ------------------------------------------------------------------------
  // Powers
  // ------------------------------------------------------------------------

  logic [3:0]   power_issue;
  logic         power_issuing;
  logic [4:0]   scale_bits;
  logic [31:0]  power_value;
  logic         power_write;
  logic         power_last;

  // mu - q_k scaled down; the stop test keeps it from 0 to P
  assign scale_bits  = {1'b0, shift, 1'b0} + 5'd8;
  assign power_value = 32'(sum[54:0] >> scale_bits);
  assign power_write = sum_valid && (state == ST_POWER);
  assign power_last  = power_write && ({1'b0, sum_tag} == count - 5'd1);

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic [15:0]  proj_wait;
  logic [15:0]  users_live;
  logic         accept;
  logic         copy;
  logic         group_load;
  logic         group_clk;
  logic [1:0]   list_seq_clk;
  logic         live_clk;

  for (genvar user = 0; user < 16; user++) begin : g_users_live
    assign users_live[user] = |live[user];
  end

  assign unit_open  = unit_request || (unit_sent && !unit_back);
  assign accept     = (state == ST_WORK) && test_done && !stop && unit_back;
  assign copy       = (state == ST_FINAL) && (store_drain == '0);
  assign group_load = (state == ST_IDLE) && group_start;

  // group context and list sequence
  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load | rst),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    store <= group_store;
    shift <= group_shift;
    power <= group_power;
  end

  always_ff @(posedge group_clk) begin
    if (rst) begin
      sequence_count <= '0;
      list_users     <= '0;
    end else begin
      sequence_count          <= sequence_count + 16'd1;
      list_users[group_store] <= group_users;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_list_seq
    clock_gate u_list_seq_gate (
      .clk         (clk),
      .enable      ((group_load && group_store == 1'(index)) | rst),
      .test_enable (scan_en),
      .gclk        (list_seq_clk[index])
    );

    always_ff @(posedge list_seq_clk[index]) begin
      if (rst) begin
        list_seq[index] <= '0;
      end else begin
        list_seq[index] <= sequence_count;
      end
    end
  end

  // live candidates
  clock_gate u_live_gate (
    .clk         (clk),
    .enable      (group_load | accept | rst),
    .test_enable (scan_en),
    .gclk        (live_clk)
  );

  always_ff @(posedge live_clk) begin
    if (rst) begin
      live <= '0;
    end else if (group_load) begin
      for (int user = 0; user < 16; user++) begin
        live[user] <= (5'(user) < group_users) ? 4'hF : 4'h0;
      end
    end else begin
      live[candidate[5:2]][candidate[1:0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= ST_IDLE;
      filling        <= '0;
      proj_request   <= '0;
      proj_wait      <= '0;
      unit_request   <= 1'b0;
      unit_sent      <= 1'b0;
      unit_back      <= 1'b0;
      norm_go        <= 1'b0;
      power_issuing  <= 1'b0;
      list_done      <= 1'b0;
      list_store     <= 1'b0;
      norm_m         <= '0;
      layer_index    <= '0;
      count          <= '0;
    end else begin
      norm_go   <= 1'b0;
      list_done <= 1'b0;

      // The UNIT job goes out as soon as r_m is known, before the stop test
      // ends. A refused layer still gets slot k written, but the list never
      // names that slot, and the group waits for the job before it ends.
      if (layer_go) begin
        norm_m <= best_norm;
      end
      if (root_done) begin
        norm_go <= 1'b1;
      end
      if (norm_done && !(test_done && stop)) begin
        unit_request <= 1'b1;
      end
      if (unit_issued) begin
        unit_request <= 1'b0;
        unit_sent    <= 1'b1;
      end else if (test_done && stop) begin
        unit_request <= 1'b0;
      end
      if (result_valid && result_kind == KIND_UNIT) begin
        unit_back <= 1'b1;
      end

      // projection bookkeeping
      if (proj_issued) begin
        proj_request[proj_user] <= 1'b0;
      end
      if (result_valid && result_kind == KIND_PROJ) begin
        proj_wait[result_user] <= 1'b0;
      end

      case (state)
        ST_IDLE: begin
          if (group_start) begin
            state                <= ST_INIT;
            filling[group_store] <= 1'b1;
            layer_index          <= '0;
            count                <= '0;
          end
        end

        ST_INIT: begin
          state <= ST_GAINS;
        end

        ST_GAINS: begin
          if (gains_done && !result_valid && !search_busy) begin
            state <= ST_SEARCH;
          end
        end

        ST_SEARCH: begin
          if (found) begin
            candidate <= best_index;
            unit_sent <= 1'b0;
            unit_back <= 1'b0;
            state     <= ST_WORK;
          end else begin
            state <= ST_RELEASE;
          end
        end

        ST_WORK: begin
          if (test_done && stop && !unit_open) begin
            state <= ST_RELEASE;
          end else if (accept) begin
            state <= ST_ACCEPT;
          end
        end

        ST_ACCEPT: begin
          if (total_done) begin
            count <= {1'b0, layer_index} + 5'd1;
            if (layer_index == 4'd15) begin
              state <= ST_RELEASE;
            end else begin
              proj_request <= users_live;
              proj_wait    <= users_live;
              state        <= ST_PROJ;
            end
          end
        end

        ST_PROJ: begin
          if (proj_request == '0 && proj_wait == '0 && !result_valid && !search_busy) begin
            layer_index <= layer_index + 4'd1;
            state       <= ST_SEARCH;
          end
        end

        ST_RELEASE: begin
          if (count == '0) begin
            state <= ST_FINAL;
          end else begin
            state <= ST_LEVEL;
          end
        end

        ST_LEVEL: begin
          if (main_done) begin
            power_issue   <= '0;
            power_issuing <= 1'b1;
            state         <= ST_POWER;
          end
        end

        ST_POWER: begin
          if (power_issuing) begin
            power_issue <= power_issue + 4'd1;
            if ({1'b0, power_issue} == count - 5'd1) begin
              power_issuing <= 1'b0;
            end
          end
          if (power_last) begin
            state <= ST_FINAL;
          end
        end

        ST_FINAL: begin
          if (copy) begin
            list_done      <= 1'b1;
            list_store     <= store;
            filling[store] <= 1'b0;
            state          <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Adder sequence: S_k+1, (k+1)*q_m by Horner, the stop test
  // ------------------------------------------------------------------------

  // The stop test P_eff + S_k + q <= (k+1)*q_m is taken from the carry of
  // trial + ~((k+1)*q_m), which is set exactly when trial > (k+1)*q_m.

  always_ff @(posedge clk) begin
    if (rst) begin
      alu_phase  <= ALU_IDLE;
      alu_valid  <= 1'b0;
      alu_op     <= OP_PRODUCT;
      test_done  <= 1'b0;
      total_done <= 1'b0;
    end else begin
      alu_valid <= 1'b0;

      if (layer_go) begin
        test_done  <= 1'b0;
        total_done <= 1'b0;
      end
      if (accept) begin
        total_done <= 1'b1;
      end

      case (alu_phase)
        ALU_IDLE: begin
          if (main_done && state == ST_WORK) begin
            alu_valid <= 1'b1;
            alu_op    <= OP_TRIAL;
            alu_phase <= ALU_TRIAL;
          end else if (state == ST_POWER && power_issuing) begin
            alu_valid <= 1'b1;
            alu_op    <= OP_POWER;
            alu_tag   <= power_issue;
          end
        end

        ALU_TRIAL: begin
          if (sum_valid) begin
            alu_valid     <= 1'b1;
            alu_op        <= OP_PRODUCT;
            product_bit   <= 3'd4;
            product_first <= 1'b1;
            alu_phase     <= ALU_PRODUCT;
          end
        end

        ALU_PRODUCT: begin
          if (sum_valid) begin
            alu_valid <= 1'b1;
            if (product_bit == 3'd0) begin
              alu_op    <= OP_TEST;
              alu_phase <= ALU_TEST;
            end else begin
              product_bit   <= product_bit - 3'd1;
              product_first <= 1'b0;
            end
          end
        end

        ALU_TEST: begin
          if (sum_valid) begin
            stop      <= !sum_carry;
            test_done <= 1'b1;
            alu_phase <= ALU_IDLE;
          end
        end

        default: begin
          alu_phase <= ALU_IDLE;
        end
      endcase
    end
  end

  // P_eff + S_k and Q_k, the largest accepted q, load at the group's start
  // and on accept; the trial sum and q_m load once q is known
  logic total_load;
  logic total_clk;
  logic trial_load;
  logic trial_clk;

  assign total_load = (state == ST_INIT) || accept;
  assign trial_load = sum_valid && alu_phase == ALU_TRIAL;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load | rst),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (state == ST_INIT) begin
      total <= TOTAL_WIDTH'({power, 8'd0}) << {shift, 1'b0};
      q_max <= '0;
    end else begin
      total <= trial;
      q_max <= q_level;
    end
  end

  clock_gate u_trial_gate (
    .clk         (clk),
    .enable      (trial_load | rst),
    .test_enable (scan_en),
    .gclk        (trial_clk)
  );

  always_ff @(posedge trial_clk) begin
    trial   <= sum[TOTAL_WIDTH-1:0];
    q_level <= (q > q_max) ? q : q_max;
  end

  // ------------------------------------------------------------------------
  // List writes
  // ------------------------------------------------------------------------

  logic         fill_user_clk;
  logic [15:0]  fill_value_load;
  logic [15:0]  fill_value_clk;
  logic         drain_clk;

  clock_gate u_fill_user_gate (
    .clk         (clk),
    .enable      (accept | rst),
    .test_enable (scan_en),
    .gclk        (fill_user_clk)
  );

  always_ff @(posedge fill_user_clk) begin
    fill_user[layer_index] <= candidate[5:2];
    fill_mode[layer_index] <= candidate[1:0];
  end

  // q_k on accept, then the power in its place
  for (genvar index = 0; index < 16; index++) begin : g_fill_value
    assign fill_value_load[index] = (accept && layer_index == 4'(index))
                                 || (power_write && sum_tag == 4'(index));

    clock_gate u_fill_value_gate (
      .clk         (clk),
      .enable      (fill_value_load[index] | rst),
      .test_enable (scan_en),
      .gclk        (fill_value_clk[index])
    );

    always_ff @(posedge fill_value_clk[index]) begin
      if (power_write) begin
        fill_value[index] <= {17'd0, power_value};
      end else begin
        fill_value[index] <= q;
      end
    end
  end

  // drain list copy
  clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (copy | rst),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    for (int index = 0; index < 16; index++) begin
      drain_user[index]  <= fill_user[index];
      drain_mode[index]  <= fill_mode[index];
      drain_power[index] <= fill_value[index][31:0];
    end
  end

  always_ff @(posedge drain_clk) begin
    if (rst) begin
      list_count <= '0;
    end else begin
      list_count[store] <= count;
    end
  end

  // ------------------------------------------------------------------------
  // Store ownership and list read port
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      store_drain <= '0;
    end else begin
      if (copy) begin
        store_drain[store] <= 1'b1;
      end
      if (drain_done) begin
        store_drain[drain_store] <= 1'b0;
      end
    end
  end

  logic was_draining;
  logic list_rd_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      was_draining <= 1'b0;
    end else begin
      was_draining <= |store_drain;
    end
  end

  // The read registers hold zero while no store drains. The gate stays
  // open for one cycle after the last drain ends, so that they return to
  // zero.
  clock_gate u_list_rd_gate (
    .clk         (clk),
    .enable      ((|store_drain) | was_draining | rst),
    .test_enable (scan_en),
    .gclk        (list_rd_clk)
  );

  // only a draining store has a list to read
  always_ff @(posedge list_rd_clk) begin
    if (rst || !store_drain[list_rd_store]) begin
      list_rd_user  <= '0;
      list_rd_mode  <= '0;
      list_rd_power <= '0;
    end else begin
      list_rd_user  <= drain_user[list_rd_index];
      list_rd_mode  <= drain_mode[list_rd_index];
      list_rd_power <= drain_power[list_rd_index];
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign idle         = (state == ST_IDLE);
  assign store_free   = ~filling & ~store_drain;
  assign bank_release = (state == ST_RELEASE);
  assign layer        = layer_index;
  assign unit_user    = candidate[5:2];
  assign unit_mode    = candidate[1:0];

  assign proj_exponent = exponent[proj_user];

endmodule
