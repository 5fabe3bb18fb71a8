// ==========================================================================
// lane.sv  rotation and projection lane
// ==========================================================================

module lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [1:0]  job_kind,
  input  logic [3:0]  job_user,
  input  logic        job_half,
  input  logic [1:0]  job_col_a,
  input  logic [1:0]  job_col_b,
  input  logic [3:0]  job_mask,
  input  logic        job_store,
  input  logic [3:0]  job_layer,
  input  logic        job_load_v,
  input  logic [17:0] job_scale,
  input  logic [4:0]  job_scale_shift,
  input  logic [3:0][4:0] job_exponent,
  input  logic [31:0] threshold,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [1:0]  res_kind,
  output logic [3:0]  res_user,
  output logic        res_rotated,
  output logic [3:0]  res_mask,
  output logic [36:0] res_gain0,
  output logic [36:0] res_gain1,
  output logic [36:0] res_gain2,
  output logic [36:0] res_gain3,

  output logic        lock_req,
  output logic [4:0]  lock_target,
  input  logic        lock_gnt,

  output logic        req_valid,
  output logic        req_we,
  output logic [4:0]  req_target,
  output logic [7:0]  req_addr,
  output logic [63:0] req_wdata,

  input  logic        ret_valid,
  input  logic [63:0] ret_data
);

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_GAIN = 2'd1;
  localparam logic [1:0] KIND_UNIT = 2'd2;
  localparam logic [1:0] KIND_PROJ = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    START,
    LOCK,
    PASS,
    GAP,
    TAIL,
    DRAIN,
    ANGLE
  } state_t;

  typedef enum logic [2:0] {
    PAIR_READ,
    ROTATE,
    GAIN_READ,
    UNIT_READ,
    UNIT_WRITE,
    LOAD_V,
    PROJ_DOT,
    PROJ_SUB
  } pass_t;

  // What a read returns into the input register
  typedef enum logic [3:0] {
    BEAT_PAIR_A,
    BEAT_PAIR_B,
    BEAT_ROT_A,
    BEAT_ROT_B,
    BEAT_GAIN,
    BEAT_UNIT,
    BEAT_LOAD_V,
    BEAT_DOT,
    BEAT_SUB
  } beat_t;

  // What the multipliers compute
  typedef enum logic [3:0] {
    OP_NONE,
    OP_GAMMA,
    OP_ENERGY,
    OP_TURN,
    OP_ROT_A,
    OP_ROT_B,
    OP_GAIN,
    OP_SQUARE_NEW,
    OP_UNIT,
    OP_DOT,
    OP_SUB
  } op_t;

  typedef enum logic [1:0] {
    ACC_NONE,
    ACC_CROSS,
    ACC_ENERGY,
    ACC_COLUMN
  } acc_t;

  typedef struct packed {
    logic       valid;
    beat_t      beat;
    logic [1:0] col;
  } token_t;

  // --------------------------------------------------------------------------
  // Sample functions
  // --------------------------------------------------------------------------

  // Component k of a bank word: 0 re0, 1 im0, 2 re1, 3 im1
  function automatic logic signed [15:0] part(input logic [63:0] word, input int k);
    return word[16*k +: 16];
  endfunction

  function automatic logic [18:0] wide_a(input logic signed [15:0] value);
    return 19'(value);
  endfunction

  function automatic logic [16:0] wide_b(input logic signed [15:0] value);
    return 17'(value);
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] columns);
    for (int c = 0; c < 4; c++) begin
      if (columns[c]) begin
        return 2'(c);
      end
    end
    return 2'd0;
  endfunction

  function automatic logic [15:0] sat16(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'h7fff;
    end else if (value < -38'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [16:0] sat17(input logic signed [37:0] value);
    if (value > 38'sd65535) begin
      return 17'h0ffff;
    end else if (value < -38'sd65536) begin
      return 17'h10000;
    end
    return value[16:0];
  endfunction

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic        gclk;
  logic        buffer_clk;
  logic        busy;

  state_t      state;
  pass_t       pass;
  logic [5:0]  count;
  logic [4:0]  write_count;
  logic        cadence;
  logic        paced_run;
  logic        rotate_go;
  logic [1:0]  gap;
  logic [1:0]  col;
  logic [3:0]  cols_left;
  logic [4:0]  scale_left;
  logic        coef_ready;

  logic [1:0]  kind;
  logic [3:0]  user;
  logic        half;
  logic [1:0]  col_a;
  logic [1:0]  col_b;
  logic [3:0]  mask;
  logic        store;
  logic [3:0]  layer;
  logic        load_v;
  logic [17:0] scale;
  logic [4:0]  scale_shift;
  logic [3:0][4:0] exponents;
  logic signed [4:0] exponent;
  logic        rotated;
  logic        reporting;

  token_t      issued;
  token_t      token [1:5];
  beat_t       req_beat;
  logic [1:0]  req_col;

  op_t         mi_op;
  logic [1:0]  mi_col;
  op_t         mo_op;
  logic        mo_turn;
  logic        mo_rot_a;
  logic        mo_sub;
  logic        mo_unit;
  logic [1:0]  mo_col;
  acc_t        acc_op;
  logic [1:0]  acc_col;
  logic        t_fresh;
  logic        new_fresh;
  logic [1:0]  new_col;
  logic        pc_pending;

  logic [63:0]             ir_data;
  logic [63:0]             hold_a;
  logic [3:0][16:0]        hold_t;
  logic [63:0]             wdata;
  logic [15:0][63:0]       buffer;
  logic signed [18:0]      coef_c;
  logic signed [18:0]      coef_s;
  logic signed [18:0]      coef_cp;
  logic signed [18:0]      coef_sp;
  logic [3:0][36:0]        acc;
  logic signed [37:0]      pacc_re;
  logic signed [37:0]      pacc_im;
  logic signed [33:0]      q0;
  logic signed [33:0]      q1;

  logic [7:0][18:0]        mac_a;
  logic [7:0][16:0]        mac_b;
  logic [7:0][35:0]        product;

  logic        angle_start;
  logic        angle_decided;
  logic        angle_skip;
  logic        angle_phase_done;
  logic        angle_done;
  logic        angle_finishing;
  logic signed [17:0] angle_x;
  logic signed [17:0] angle_y;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The datapath is clocked only during a job. Reset opens the gate so that
  // the state of the angle unit behind it is cleared.
  assign busy = (state != IDLE);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The basis buffer shifts only when a word enters or leaves it, so it
  // needs no load multiplexer.
  logic        buffer_shift;
  logic [63:0] buffer_in;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  // --------------------------------------------------------------------------
  // Job and result handshake
  // --------------------------------------------------------------------------

  logic accept;

  assign job_ready = (state == IDLE) && !reporting;
  assign accept    = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      kind        <= job_kind;
      user        <= job_user;
      half        <= job_half;
      col_a       <= job_col_a;
      col_b       <= job_col_b;
      mask        <= job_mask;
      store       <= job_store;
      layer       <= job_layer;
      load_v      <= job_load_v;
      scale       <= job_scale;
      scale_shift <= job_scale_shift;
      exponents   <= job_exponent;
    end
  end

  assign res_valid   = reporting;
  assign res_kind    = kind;
  assign res_user    = user;
  assign res_rotated = rotated;
  assign res_gain0   = acc[0];
  assign res_gain1   = acc[1];
  assign res_gain2   = acc[2];
  assign res_gain3   = acc[3];

  always_comb begin
    case (kind)
      KIND_GAIN: res_mask = 4'b1111;
      KIND_PROJ: res_mask = mask;
      default:   res_mask = 4'b0000;
    endcase
  end

  // --------------------------------------------------------------------------
  // Pipeline state
  // --------------------------------------------------------------------------

  logic pipe_busy;

  always_comb begin
    pipe_busy = t_fresh | new_fresh | pc_pending;
    pipe_busy = pipe_busy | (mi_op != OP_NONE) | (mo_op != OP_NONE) | (acc_op != ACC_NONE);
    pipe_busy = pipe_busy | issued.valid;
    for (int s = 1; s <= 5; s++) begin
      pipe_busy = pipe_busy | token[s].valid;
    end
  end

  // --------------------------------------------------------------------------
  // Request issue
  // --------------------------------------------------------------------------

  logic       pass_ready;
  logic       issue;
  logic       issue_last;
  logic [5:0] last_count;
  logic       paced;
  logic [7:0] issue_addr;
  beat_t      issue_beat;
  logic [1:0] issue_col;

  always_comb begin
    case (pass)
      ROTATE:     pass_ready = rotate_go;
      UNIT_READ:  pass_ready = (scale_left <= 5'd8);
      UNIT_WRITE: pass_ready = !pipe_busy;
      default:    pass_ready = 1'b1;
    endcase
  end

  assign paced      = (pass == ROTATE) || (pass == PROJ_SUB);
  assign issue      = (state == PASS) && lock_gnt && pass_ready && !cadence;
  assign issue_last = (count == last_count);

  always_comb begin
    case (pass)
      GAIN_READ: last_count = 6'd63;
      PAIR_READ: last_count = 6'd31;
      ROTATE:    last_count = 6'd31;
      default:   last_count = 6'd15;
    endcase
  end

  // Reads go out in column order a, b for the sums and b, a for the rotation,
  // whose turn of b by -phi comes first.
  always_comb begin
    issue_col  = col;
    issue_beat = BEAT_DOT;
    issue_addr = {1'b0, half, col, count[3:0]};
    case (pass)
      PAIR_READ: begin
        issue_col  = count[0] ? col_b : col_a;
        issue_beat = count[0] ? BEAT_PAIR_B : BEAT_PAIR_A;
        issue_addr = {1'b0, half, issue_col, count[4:1]};
      end
      ROTATE: begin
        issue_col  = count[0] ? col_a : col_b;
        issue_beat = count[0] ? BEAT_ROT_A : BEAT_ROT_B;
        issue_addr = {1'b0, half, issue_col, count[4:1]};
      end
      GAIN_READ: begin
        issue_col  = count[5:4];
        issue_beat = BEAT_GAIN;
        issue_addr = {1'b0, half, count[5:0]};
      end
      UNIT_READ: begin
        issue_col  = col_a;
        issue_beat = BEAT_UNIT;
        issue_addr = {1'b0, half, col_a, count[3:0]};
      end
      UNIT_WRITE: begin
        issue_addr = {layer, count[3:0]};
      end
      LOAD_V: begin
        issue_beat = BEAT_LOAD_V;
        issue_addr = {layer, count[3:0]};
      end
      PROJ_SUB: begin
        issue_beat = BEAT_SUB;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Writes from the datapath
  // --------------------------------------------------------------------------

  logic       rotate_write;
  logic       new_write;
  logic       unit_write;
  logic       write_last;
  logic [7:0] write_addr;

  assign rotate_write = (mo_op == OP_ROT_A) || (mo_op == OP_ROT_B);
  assign new_write    = new_fresh;
  assign unit_write   = issue && (pass == UNIT_WRITE);

  always_comb begin
    if (rotate_write) begin
      write_addr = {1'b0, half, write_count[0] ? col_b : col_a, write_count[4:1]};
      write_last = (write_count == 5'd31);
    end else begin
      write_addr = {1'b0, half, col, write_count[3:0]};
      write_last = (write_count == 5'd15);
    end
  end

  // Shifts of the column being projected, registered with the column
  // number, since they steer both barrel shifters of the projection
  logic [5:0] sub_places;
  logic [4:0] pc_places;

  always_ff @(posedge clk) begin
    if (state == START) begin
      exponent <= $signed(exponents[lowest(mask)]);
    end else if (state == TAIL && new_write && write_last && pass == PROJ_SUB && cols_left != 4'd0) begin
      exponent <= $signed(exponents[lowest(cols_left)]);
    end
  end

  always_ff @(posedge clk) begin
    sub_places <= 6'(7'sd18 + 7'(exponent));
    pc_places  <= 5'(exponent + 5'sd4);
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic clear_sums;
  logic clear_cross;

  assign clear_sums  = (state == START);
  assign clear_cross = (state == TAIL) && new_write && write_last && (cols_left != 4'd0);
  assign angle_start = (state == DRAIN) && !pipe_busy && (pass == PAIR_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      reporting  <= 1'b0;
      lock_req   <= 1'b0;
      req_valid  <= 1'b0;
      cadence    <= 1'b0;
      paced_run  <= 1'b0;
      rotate_go  <= 1'b0;
      coef_ready <= 1'b0;
      scale_left <= '0;
    end else begin
      req_valid <= 1'b0;
      // Paced reads keep an even spacing once a pass has started, since the
      // datapath writes fill the odd cycles between them.
      cadence   <= (paced && (issue || paced_run)) ? !cadence : 1'b0;
      paced_run <= (state == PASS) && paced && (issue || paced_run);

      if (scale_left >= 5'd2) begin
        scale_left <= scale_left - 5'd2;
      end else if (scale_left == 5'd1) begin
        scale_left <= '0;
      end

      if (angle_done) begin
        coef_ready <= 1'b1;
      end
      if (angle_finishing) begin
        rotate_go <= 1'b1;
      end

      // Requests
      if (issue) begin
        req_valid <= 1'b1;
        req_we    <= (pass == UNIT_WRITE);
        req_addr  <= issue_addr;
        req_beat  <= issue_beat;
        req_col   <= issue_col;
        count     <= count + 6'd1;
      end
      if (rotate_write || new_write) begin
        req_valid   <= 1'b1;
        req_we      <= 1'b1;
        req_addr    <= write_addr;
        write_count <= write_count + 5'd1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= START;
          end
        end

        START: begin
          count       <= '0;
          write_count <= '0;
          rotated     <= 1'b0;
          coef_ready  <= 1'b0;
          rotate_go   <= 1'b0;
          scale_left  <= '0;
          lock_req    <= 1'b1;
          lock_target <= {1'b0, user};
          state       <= PASS;
          case (kind)
            KIND_PAIR: begin
              pass <= PAIR_READ;
            end
            KIND_GAIN: begin
              pass <= GAIN_READ;
            end
            KIND_UNIT: begin
              pass       <= UNIT_READ;
              scale_left <= 5'd20 - scale_shift;
            end
            default: begin
              col       <= lowest(mask);
              cols_left <= mask & ~(4'b0001 << lowest(mask));
              if (load_v) begin
                pass        <= LOAD_V;
                lock_target <= {4'b1000, store};
              end else begin
                pass <= PROJ_DOT;
                if (mask == 4'd0) begin
                  lock_req  <= 1'b0;
                  reporting <= 1'b1;
                  state     <= IDLE;
                end
              end
            end
          endcase
        end

        // The target changes only here, after the last request to the old
        // one has left the request register.
        LOCK: begin
          lock_req    <= 1'b1;
          lock_target <= (pass == UNIT_WRITE) ? {4'b1000, store} : {1'b0, user};
          count       <= '0;
          write_count <= '0;
          state       <= PASS;
        end

        PASS: begin
          if (issue && issue_last) begin
            count <= '0;
            case (pass)
              PAIR_READ, GAIN_READ: begin
                lock_req <= 1'b0;
                state    <= DRAIN;
              end
              UNIT_READ: begin
                lock_req    <= 1'b0;
                pass        <= UNIT_WRITE;
                state       <= LOCK;
              end
              UNIT_WRITE: begin
                lock_req  <= 1'b0;
                reporting <= 1'b1;
                state     <= IDLE;
              end
              LOAD_V: begin
                lock_req    <= 1'b0;
                pass        <= PROJ_DOT;
                state       <= (mask != 4'd0) ? LOCK : DRAIN;
              end
              PROJ_DOT: begin
                pass      <= PROJ_SUB;
                gap       <= 2'd3;
                state     <= GAP;
              end
              default: begin
                state <= TAIL;
              end
            endcase
          end
        end

        // The first subtract read leaves five cycles after the last dot
        // read, so that its data meets the projection coefficient.
        GAP: begin
          gap <= gap - 2'd1;
          if (gap == 2'd0) begin
            write_count <= '0;
            state       <= PASS;
          end
        end

        TAIL: begin
          if ((rotate_write || new_write) && write_last) begin
            write_count <= '0;
            if (pass == PROJ_SUB && cols_left != 4'd0) begin
              col       <= lowest(cols_left);
              cols_left <= cols_left & ~(4'b0001 << lowest(cols_left));
              pass      <= PROJ_DOT;
              state     <= PASS;
            end else begin
              lock_req <= 1'b0;
              state    <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (!pipe_busy) begin
            if (pass == PAIR_READ) begin
              state <= ANGLE;
            end else begin
              reporting <= 1'b1;
              state     <= IDLE;
            end
          end
        end

        ANGLE: begin
          if (angle_decided) begin
            rotated <= !angle_skip;
            if (angle_skip) begin
              reporting <= 1'b1;
              state     <= IDLE;
            end
          end
          if (angle_finishing) begin
            lock_req <= 1'b1;
            pass     <= ROTATE;
            count    <= '0;
            state    <= PASS;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (reporting && res_ready) begin
        reporting <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read tokens
  // --------------------------------------------------------------------------

  // A token travels beside each read and reaches stage 5 together with the
  // data in the input register.
  assign issued = '{valid: req_valid && !req_we, beat: req_beat, col: req_col};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 5; s++) begin
        token[s].valid <= 1'b0;
      end
    end else begin
      token[1].valid <= issued.valid;
      for (int s = 2; s <= 5; s++) begin
        token[s].valid <= token[s-1].valid;
      end
    end
    token[1].beat <= issued.beat;
    token[1].col  <= issued.col;
    for (int s = 2; s <= 5; s++) begin
      token[s].beat <= token[s-1].beat;
      token[s].col  <= token[s-1].col;
    end
  end

  token_t arrive;

  assign arrive = token[5];

  // --------------------------------------------------------------------------
  // Operation pipeline
  // --------------------------------------------------------------------------

  op_t        mi_next;
  logic [1:0] mi_next_col;

  always_comb begin
    mi_next      = OP_NONE;
    mi_next_col  = arrive.col;
    if (arrive.valid) begin
      case (arrive.beat)
        BEAT_PAIR_B: mi_next = OP_GAMMA;
        BEAT_ROT_B:  mi_next = OP_TURN;
        BEAT_GAIN:   mi_next = OP_GAIN;
        BEAT_UNIT:   mi_next = OP_UNIT;
        BEAT_DOT:    mi_next = OP_DOT;
        BEAT_SUB:    mi_next = OP_SUB;
        default:     mi_next = OP_NONE;
      endcase
    end
    if (mi_op == OP_GAMMA) begin
      mi_next = OP_ENERGY;
    end
    if (t_fresh) begin
      mi_next = OP_ROT_A;
    end
    if (mo_op == OP_ROT_A) begin
      mi_next = OP_ROT_B;
    end
    if (new_fresh) begin
      mi_next     = OP_SQUARE_NEW;
      mi_next_col = new_col;
    end
  end

  acc_t acc_next;

  always_comb begin
    case (mo_op)
      OP_GAMMA, OP_DOT:        acc_next = ACC_CROSS;
      OP_ENERGY:               acc_next = ACC_ENERGY;
      OP_GAIN, OP_SQUARE_NEW:  acc_next = ACC_COLUMN;
      default:                 acc_next = ACC_NONE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mi_op      <= OP_NONE;
      mo_op      <= OP_NONE;
      mo_turn    <= 1'b0;
      mo_rot_a   <= 1'b0;
      mo_sub     <= 1'b0;
      mo_unit    <= 1'b0;
      acc_op     <= ACC_NONE;
      t_fresh    <= 1'b0;
      new_fresh  <= 1'b0;
      pc_pending <= 1'b0;
    end else begin
      mi_op      <= mi_next;
      mo_op      <= mi_op;
      mo_turn    <= (mi_op == OP_TURN);
      mo_rot_a   <= (mi_op == OP_ROT_A);
      mo_sub     <= (mi_op == OP_SUB);
      mo_unit    <= (mi_op == OP_UNIT);
      acc_op     <= acc_next;
      t_fresh    <= (mo_op == OP_TURN);
      new_fresh  <= (mo_op == OP_SUB);
      pc_pending <= (acc_op == ACC_CROSS) && (kind == KIND_PROJ);
    end
    mi_col   <= mi_next_col;
    mo_col   <= mi_col;
    acc_col  <= mo_col;
    new_col  <= mo_col;
  end

  // --------------------------------------------------------------------------
  // Input and holding registers
  // --------------------------------------------------------------------------

  logic [63:0] head;

  assign head = buffer[0];

  always_ff @(posedge gclk) begin
    ir_data <= ret_data;
  end

  always_ff @(posedge gclk) begin
    if (arrive.valid && (arrive.beat == BEAT_PAIR_A || arrive.beat == BEAT_ROT_A || arrive.beat == BEAT_SUB)) begin
      hold_a <= ir_data;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  always_comb begin
    logic [63:0] left;
    logic [63:0] right;

    mac_a = '0;
    mac_b = '0;
    left  = (mi_next == OP_DOT) ? head : hold_a;
    right = (mi_next == OP_SUB) ? head : ir_data;

    case (mi_next)
      // conj(left) . right, real part on 0..3, imaginary part on 4..7
      OP_GAMMA, OP_DOT: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[k] = wide_a(part(left, k));
          mac_b[k] = wide_b(part(ir_data, k));
        end
        mac_a[4] = wide_a(part(left, 0));
        mac_b[4] = wide_b(part(ir_data, 1));
        mac_a[5] = wide_a(part(left, 1));
        mac_b[5] = wide_b(part(ir_data, 0));
        mac_a[6] = wide_a(part(left, 2));
        mac_b[6] = wide_b(part(ir_data, 3));
        mac_a[7] = wide_a(part(left, 3));
        mac_b[7] = wide_b(part(ir_data, 2));
      end

      OP_ENERGY: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[k]   = wide_a(part(hold_a, k));
          mac_b[k]   = wide_b(part(hold_a, k));
          mac_a[4+k] = 19'($signed(hold_t[k]));
          mac_b[4+k] = hold_t[k];
        end
      end

      OP_GAIN: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[k] = wide_a(part(ir_data, k));
          mac_b[k] = wide_b(part(ir_data, k));
        end
      end

      OP_SQUARE_NEW: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[k] = wide_a(part(wdata, k));
          mac_b[k] = wide_b(part(wdata, k));
        end
      end

      // Pair k takes (cp, sp) against (re, im) or (im, re)
      OP_TURN, OP_SUB: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[2*k]   = coef_cp;
          mac_a[2*k+1] = coef_sp;
        end
        mac_b[0] = wide_b(part(right, 0));
        mac_b[1] = wide_b(part(right, 1));
        mac_b[2] = wide_b(part(right, 1));
        mac_b[3] = wide_b(part(right, 0));
        mac_b[4] = wide_b(part(right, 2));
        mac_b[5] = wide_b(part(right, 3));
        mac_b[6] = wide_b(part(right, 3));
        mac_b[7] = wide_b(part(right, 2));
      end

      OP_ROT_A, OP_ROT_B: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[2*k]   = (mi_next == OP_ROT_A) ? coef_c : coef_s;
          mac_a[2*k+1] = (mi_next == OP_ROT_A) ? coef_s : coef_c;
          mac_b[2*k]   = wide_b(part(hold_a, k));
          mac_b[2*k+1] = hold_t[k];
        end
      end

      // The normalization shift moves into the scale: r_m << (20 - shift),
      // split at bit 18 over two multipliers, so every sum ends in a fixed
      // shift by 20 and no barrel shifter is needed.
      OP_UNIT: begin
        for (int k = 0; k < 4; k++) begin
          mac_a[2*k]   = coef_c;
          mac_a[2*k+1] = coef_s;
          mac_b[2*k]   = wide_b(part(ir_data, k));
          mac_b[2*k+1] = wide_b(part(ir_data, k));
        end
      end

      default: begin
      end
    endcase
  end

  lane_mac u_mac (
    .clk     (gclk),
    .a_in    (mac_a),
    .b_in    (mac_b),
    .product (product)
  );

  // --------------------------------------------------------------------------
  // Pair sums
  // --------------------------------------------------------------------------

  // Each pair k gives one rounded value. The subtract folds the scaling and
  // x - u into one sum: sat16((2^(18+E) x - P + 2^17 - 1) >>> 18).
  logic signed [37:0] pair_sum   [4];
  logic signed [37:0] pair_value [4];
  logic [63:0]        pair_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [37:0] even;
      logic signed [37:0] odd;
      logic signed [37:0] term_a;
      logic signed [37:0] term_b;
      logic signed [37:0] term_x;
      logic signed [37:0] round;

      even   = 38'($signed(product[2*k]));
      odd    = 38'($signed(product[2*k+1]));
      term_a = even;
      term_b = odd;
      term_x = '0;
      round  = 38'sd32768;

      if (mo_turn) begin
        term_b = k[0] ? -odd : odd;
      end else if (mo_rot_a) begin
        term_b = -odd;
      end else if (mo_sub) begin
        term_a = -even;
        term_b = k[0] ? -odd : odd;
        term_x = 38'($signed(part(hold_a, k))) <<< sub_places;
        round  = 38'sd131071;
      end else if (mo_unit) begin
        term_b = odd >>> 18;
        round  = 38'sd2;
      end

      pair_sum[k] = term_a + term_b + term_x + round;
      if (mo_unit) begin
        pair_value[k] = pair_sum[k] >>> 2;
      end else if (mo_sub) begin
        pair_value[k] = pair_sum[k] >>> 18;
      end else begin
        pair_value[k] = pair_sum[k] >>> 16;
      end
      pair_word[16*k +: 16] = sat16(pair_value[k]);
    end
  end

  always_ff @(posedge gclk) begin
    if (arrive.valid && arrive.beat == BEAT_PAIR_B) begin
      for (int k = 0; k < 4; k++) begin
        hold_t[k] <= wide_b(part(ir_data, k));
      end
    end else if (mo_op == OP_TURN) begin
      for (int k = 0; k < 4; k++) begin
        hold_t[k] <= sat17(pair_value[k]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rotate_write || mo_op == OP_SUB) begin
      wdata <= pair_word;
    end else if (unit_write) begin
      wdata <= head;
    end
  end

  assign req_wdata  = wdata;
  assign req_target = lock_target;

  // --------------------------------------------------------------------------
  // Basis buffer
  // --------------------------------------------------------------------------

  always_comb begin
    buffer_shift = 1'b0;
    buffer_in    = head;
    if (arrive.valid && (arrive.beat == BEAT_DOT || arrive.beat == BEAT_SUB)) begin
      buffer_shift = 1'b1;
    end
    if (arrive.valid && arrive.beat == BEAT_LOAD_V) begin
      buffer_shift = 1'b1;
      buffer_in    = ir_data;
    end
    if (mo_op == OP_UNIT) begin
      buffer_shift = 1'b1;
      buffer_in    = pair_word;
    end
    if (unit_write) begin
      buffer_shift = 1'b1;
    end
  end

  // Odd stages hold the complement of their word. Each stage then loads the
  // inverted output of the one behind it, and the chain needs no inverters
  // beside flip-flops that have only an inverted output.
  always_ff @(posedge buffer_clk) begin
    buffer <= ~{buffer_in, buffer[15:1]};
  end

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  logic signed [33:0] short_product [8];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      short_product[m] = product[m][33:0];
    end
  end

  always_ff @(posedge gclk) begin
    q0 <= short_product[0] + short_product[1] + short_product[2] + short_product[3];
    if (mo_op == OP_ENERGY) begin
      q1 <= short_product[4] + short_product[5] + short_product[6] + short_product[7];
    end else begin
      q1 <= short_product[4] - short_product[5] + short_product[6] - short_product[7];
    end
  end

  // One adder in each accumulate loop
  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      if (clear_sums) begin
        acc[c] <= '0;
      end else if (acc_op == ACC_COLUMN && acc_col == 2'(c)) begin
        acc[c] <= acc[c] + 37'(q0);
      end else if (acc_op == ACC_ENERGY && c == 0) begin
        acc[c] <= acc[c] + 37'(q0);
      end else if (acc_op == ACC_ENERGY && c == 1) begin
        acc[c] <= acc[c] + 37'(q1);
      end
    end
    if (clear_sums || clear_cross) begin
      pacc_re <= '0;
      pacc_im <= '0;
    end else if (acc_op == ACC_CROSS) begin
      pacc_re <= pacc_re + 38'(q0);
      pacc_im <= pacc_im + 38'(q1);
    end
  end

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  // pc = (p * 2^(E+4) + 2^15) >>> 16, 19 bits with 3 fraction bits
  logic signed [34:0] pc_re_wide;
  logic signed [34:0] pc_im_wide;

  assign pc_re_wide = (35'(pacc_re) <<< pc_places) + 35'sd32768;
  assign pc_im_wide = (35'(pacc_im) <<< pc_places) + 35'sd32768;

  always_ff @(posedge gclk) begin
    if (state == START) begin
      coef_c <= '0;
      coef_s <= {1'b0, scale};
    end else if (scale_left >= 5'd2) begin
      coef_c <= {1'b0, coef_c[15:0], coef_s[17:16]};
      coef_s <= {1'b0, coef_s[15:0], 2'b00};
    end else if (scale_left == 5'd1) begin
      coef_c <= {1'b0, coef_c[16:0], coef_s[17]};
      coef_s <= {1'b0, coef_s[16:0], 1'b0};
    end else if (angle_done) begin
      coef_c <= 19'(angle_x);
      coef_s <= 19'(angle_y);
    end
    if (angle_phase_done) begin
      coef_cp <= 19'(angle_x);
      coef_sp <= 19'(angle_y);
    end else if (pc_pending) begin
      coef_cp <= 19'(pc_re_wide >>> 16);
      coef_sp <= 19'(pc_im_wide >>> 16);
    end
  end

  // --------------------------------------------------------------------------
  // Angle unit
  // --------------------------------------------------------------------------

  angle_unit u_angle (
    .clk        (gclk),
    .rst        (rst),
    .start      (angle_start),
    .alpha      (acc[0]),
    .beta       (acc[1]),
    .gamma_re   (pacc_re),
    .gamma_im   (pacc_im),
    .threshold  (threshold),
    .decided    (angle_decided),
    .skip       (angle_skip),
    .phase_done (angle_phase_done),
    .angle_done (angle_done),
    .finishing  (angle_finishing),
    .rot_x      (angle_x),
    .rot_y      (angle_y)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Data returns exactly five cycles after each read
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) ret_valid == token[4].valid);

  // A request stands only while the lock is held
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) req_valid |-> lock_gnt);

  // A grant follows a request
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) lock_gnt |-> $past(lock_req));

  // Reads never meet writes of the datapath
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) !(issue && (rotate_write || new_write)));

  // Coefficients are in place before the multipliers use them
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (mi_next == OP_ROT_A) |-> coef_ready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (mi_next == OP_SUB) |-> !pc_pending && acc_op != ACC_CROSS && mo_op != OP_DOT);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (mi_next == OP_UNIT) |-> (scale_left == 5'd0));

  // Column exponents lie from -4 to 14
  for (genvar column = 0; column < 4; column++) begin : g_exponent_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (accept && job_kind == KIND_PROJ) |-> ($signed(job_exponent[column]) >= -5'sd4 && $signed(job_exponent[column]) <= 5'sd14));
  end

  // The normalization shift is 20 - m with m from 0 to 18
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en || test_mode) (accept && job_kind == KIND_UNIT) |-> (job_scale_shift >= 5'd2 && job_scale_shift <= 5'd20));

endmodule
