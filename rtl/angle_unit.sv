// ==========================================================================
// angle_unit.sv  Jacobi rotation angles by CORDIC
// ==========================================================================

module angle_unit (
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic [36:0]         alpha,
  input  logic [36:0]         beta,
  input  logic signed [37:0]  gamma_re,
  input  logic signed [37:0]  gamma_im,
  input  logic [31:0]         threshold,
  output logic                decided,
  output logic                skip,
  output logic                phase_done,
  output logic                angle_done,
  output logic                finishing,
  output logic signed [17:0]  rot_x,
  output logic signed [17:0]  rot_y
);

  localparam logic [15:0]        KQ        = 16'd53961;
  localparam logic signed [17:0] CQ        = 18'sd39797;
  localparam logic signed [19:0] HALF_TURN = 20'sh80000;
  localparam logic signed [19:0] QUARTER   = 20'sd262144;
  localparam logic signed [19:0] EIGHTH    = 20'sd131072;

  typedef enum logic [2:0] {
    IDLE,
    VECTOR_GAMMA,
    DECIDE,
    VECTOR_THETA,
    LOAD_THETA,
    ROTATE_THETA,
    FINISH
  } phase_t;

  phase_t      phase;
  logic [3:0]  step;
  logic        skip_flag;

  // Vectoring engine
  logic signed [41:0] vec_x;
  logic signed [41:0] vec_y;
  logic signed [19:0] vec_z;

  // Rotation engine
  logic signed [17:0] rot_z_x;
  logic signed [17:0] rot_z_y;
  logic signed [19:0] rot_z;

  // Serial product (beta - alpha) * KQ
  logic signed [37:0] difference;
  logic signed [53:0] product;

  // --------------------------------------------------------------------------
  // Arctangent table
  // --------------------------------------------------------------------------

  logic signed [19:0] atan_step;

  always_comb begin
    case (step)
      4'd0:    atan_step = 20'sd131072;
      4'd1:    atan_step = 20'sd77376;
      4'd2:    atan_step = 20'sd40884;
      4'd3:    atan_step = 20'sd20753;
      4'd4:    atan_step = 20'sd10417;
      4'd5:    atan_step = 20'sd5213;
      4'd6:    atan_step = 20'sd2607;
      4'd7:    atan_step = 20'sd1304;
      4'd8:    atan_step = 20'sd652;
      4'd9:    atan_step = 20'sd326;
      4'd10:   atan_step = 20'sd163;
      4'd11:   atan_step = 20'sd81;
      4'd12:   atan_step = 20'sd41;
      4'd13:   atan_step = 20'sd20;
      4'd14:   atan_step = 20'sd10;
      default: atan_step = 20'sd5;
    endcase
  end

  // --------------------------------------------------------------------------
  // Iteration steps
  // --------------------------------------------------------------------------

  logic signed [41:0] vec_x_shift;
  logic signed [41:0] vec_y_shift;
  logic signed [41:0] vec_x_next;
  logic signed [41:0] vec_y_next;
  logic signed [19:0] vec_z_next;

  assign vec_x_shift = vec_x >>> step;
  assign vec_y_shift = vec_y >>> step;

  always_comb begin
    if (!vec_y[41]) begin
      vec_x_next = vec_x + vec_y_shift;
      vec_y_next = vec_y - vec_x_shift;
      vec_z_next = vec_z + atan_step;
    end else begin
      vec_x_next = vec_x - vec_y_shift;
      vec_y_next = vec_y + vec_x_shift;
      vec_z_next = vec_z - atan_step;
    end
  end

  logic signed [17:0] rot_x_shift;
  logic signed [17:0] rot_y_shift;
  logic signed [17:0] rot_x_next;
  logic signed [17:0] rot_y_next;
  logic signed [19:0] rot_z_next;

  assign rot_x_shift = rot_z_x >>> step;
  assign rot_y_shift = rot_z_y >>> step;

  always_comb begin
    if (!rot_z[19]) begin
      rot_x_next = rot_z_x - rot_y_shift;
      rot_y_next = rot_z_y + rot_x_shift;
      rot_z_next = rot_z - atan_step;
    end else begin
      rot_x_next = rot_z_x + rot_y_shift;
      rot_y_next = rot_z_y - rot_x_shift;
      rot_z_next = rot_z + atan_step;
    end
  end

  // --------------------------------------------------------------------------
  // Operands of the second vectoring and the rotations
  // --------------------------------------------------------------------------

  logic signed [38:0] scaled_difference;
  logic signed [41:0] magnitude_twice;
  logic               below_threshold;
  logic signed [19:0] theta_half;
  logic signed [19:0] theta;

  assign scaled_difference = 39'(product >>> 15);
  assign magnitude_twice   = vec_x <<< 1;
  assign below_threshold   = vec_x[41:8] < {2'b00, threshold};

  assign theta_half = vec_z >>> 1;

  always_comb begin
    theta = theta_half;
    if (theta_half > EIGHTH) begin
      theta = theta_half - QUARTER;
    end else if (theta_half < -EIGHTH) begin
      theta = theta_half + QUARTER;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      step  <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= VECTOR_GAMMA;
          end
        end
        VECTOR_GAMMA: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            phase <= DECIDE;
          end
        end
        DECIDE: begin
          phase <= VECTOR_THETA;
        end
        VECTOR_THETA: begin
          step <= step + 4'd1;
          if (step == 4'd0 && skip_flag) begin
            phase <= IDLE;
            step  <= '0;
          end else if (step == 4'd15) begin
            phase <= LOAD_THETA;
          end
        end
        LOAD_THETA: begin
          phase <= ROTATE_THETA;
        end
        ROTATE_THETA: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            phase <= FINISH;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (phase)
      IDLE: begin
        difference <= 38'($signed({1'b0, beta}) - $signed({1'b0, alpha}));
        product    <= '0;
        if (gamma_re[37]) begin
          vec_x <= -42'(gamma_re);
          vec_y <= -42'(gamma_im);
          vec_z <= HALF_TURN;
        end else begin
          vec_x <= 42'(gamma_re);
          vec_y <= 42'(gamma_im);
          vec_z <= '0;
        end
      end

      VECTOR_GAMMA: begin
        vec_x   <= vec_x_next;
        vec_y   <= vec_y_next;
        vec_z   <= vec_z_next;
        product <= (product <<< 1) + (KQ[4'd15 - step] ? 54'(difference) : 54'sd0);
      end

      // The threshold test is registered here and acted on in the next
      // cycle, to keep the comparator out of the lane's state decode.
      DECIDE: begin
        skip_flag <= below_threshold;
        if (scaled_difference[38]) begin
          vec_x <= -42'(scaled_difference);
          vec_y <= -magnitude_twice;
          vec_z <= HALF_TURN;
        end else begin
          vec_x <= 42'(scaled_difference);
          vec_y <= magnitude_twice;
          vec_z <= '0;
        end
        rot_z_y <= '0;
        if (vec_z > QUARTER) begin
          rot_z_x <= -CQ;
          rot_z   <= vec_z - HALF_TURN;
        end else if (vec_z < -QUARTER) begin
          rot_z_x <= -CQ;
          rot_z   <= vec_z + HALF_TURN;
        end else begin
          rot_z_x <= CQ;
          rot_z   <= vec_z;
        end
      end

      VECTOR_THETA: begin
        vec_x   <= vec_x_next;
        vec_y   <= vec_y_next;
        vec_z   <= vec_z_next;
        rot_z_x <= rot_x_next;
        rot_z_y <= rot_y_next;
        rot_z   <= rot_z_next;
      end

      LOAD_THETA: begin
        rot_z_x <= CQ;
        rot_z_y <= '0;
        rot_z   <= theta;
      end

      ROTATE_THETA: begin
        rot_z_x <= rot_x_next;
        rot_z_y <= rot_y_next;
        rot_z   <= rot_z_next;
      end

      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign decided    = (phase == VECTOR_THETA) && (step == 4'd0);
  assign skip       = skip_flag;
  assign phase_done = (phase == LOAD_THETA);
  assign angle_done = (phase == FINISH);
  assign finishing  = (phase == ROTATE_THETA) && step[3];
  assign rot_x      = rot_z_x;
  assign rot_y      = rot_z_y;

endmodule
