// Reference and twiddle generator
//
// During a load the Zadoff-Chu phase index P_k (modulo 1678) advances by a second-order recursion
// whose start values E_0 and F are computed per root by a small serial modular multiplier. During
// the transform the twiddle exponent comes from the butterfly index and stage. Both become a turn
// fraction for the shared rotator, so the coefficient leaves REFERENCE_LATENCY cycles after its issue.
module prach_top_coefgen
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // root setup
  input  logic        setup_start,
  input  logic [9:0]  setup_u,
  input  logic [9:0]  setup_q,
  output logic        setup_busy,

  // issued word
  input  logic        issue_valid,
  input  logic        issue_load,
  input  logic        issue_zero,
  input  logic [9:0]  issue_index,
  input  logic [3:0]  issue_stage,

  output logic [31:0] coef
);

  localparam logic [11:0] MODULUS = 12'(ZC_PHASES);
  localparam logic signed [12:0] MODULUS_NEG = -13'(ZC_PHASES);
  localparam logic signed [12:0] TWICE_MODULUS_NEG = -13'(2 * ZC_PHASES);

  // 639894 = 624 * 1024 + 918, the turn fraction of one phase step in units of 2^-30
  localparam logic [9:0] PHASE_TURN_HIGH = 10'd624;
  localparam logic [9:0] PHASE_TURN_LOW = 10'd918;

  // serial modular multiplier for E_0 = u*q*(q+1) and F = 2*u*q*q, both modulo 1678

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_OPERANDS,
    SETUP_PREPARE,
    SETUP_STEP,
    SETUP_FINISH
  } setup_state_t;

  setup_state_t       setup_state;
  logic [1:0]         setup_product;
  logic [3:0]         setup_bit;
  logic [9:0]         setup_u_held;
  logic [9:0]         setup_q_held;
  logic [10:0]        multiplicand;
  logic signed [12:0] multiplicand_less;
  logic [10:0]        multiplier;
  logic [10:0]        accumulator;

  logic [10:0]        root_e0;
  logic [10:0]        root_f;
  logic signed [12:0] root_e0_less;
  logic signed [12:0] root_f_less;
  logic signed [12:0] root_f_less_twice;

  logic [11:0]        twice_q;
  logic [10:0]        twice_q_reduced;
  logic [11:0]        doubled;
  logic signed [12:0] doubled_less;
  logic [10:0]        doubled_reduced;
  logic [11:0]        sum_plain;
  logic signed [12:0] sum_less;
  logic [10:0]        horner_next;

  assign twice_q = {1'b0, setup_q_held, 1'b0};
  assign twice_q_reduced = (twice_q >= MODULUS) ? 11'(twice_q - MODULUS) : twice_q[10:0];

  // one Horner step: acc = 2*acc + bit*a, reduced after each addition
  always_comb begin
    doubled = {accumulator, 1'b0};
    doubled_less = $signed({1'b0, doubled}) + MODULUS_NEG;
    doubled_reduced = (doubled_less >= 0) ? doubled_less[10:0] : doubled[10:0];
    if (multiplier[setup_bit]) begin
      sum_plain = {1'b0, doubled_reduced} + {1'b0, multiplicand};
      sum_less = $signed({2'b00, doubled_reduced}) + multiplicand_less;
    end else begin
      sum_plain = {1'b0, doubled_reduced};
      sum_less = -13'sd1;
    end
    horner_next = (sum_less >= 0) ? sum_less[10:0] : sum_plain[10:0];
  end

  // Each product is loaded from registers in a cycle of its own, so the Horner step's result only
  // ever reaches the accumulator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_state <= SETUP_IDLE;
      setup_product <= '0;
      setup_bit <= '0;
      setup_u_held <= '0;
      setup_q_held <= '0;
      multiplicand <= '0;
      multiplicand_less <= '0;
      multiplier <= '0;
      accumulator <= '0;
      root_e0 <= '0;
      root_f <= '0;
      root_e0_less <= MODULUS_NEG;
      root_f_less <= MODULUS_NEG;
      root_f_less_twice <= TWICE_MODULUS_NEG;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (setup_start) begin
            setup_u_held <= setup_u;
            setup_q_held <= setup_q;
            setup_product <= 2'd0;
            setup_state <= SETUP_OPERANDS;
          end
        end

        SETUP_OPERANDS: begin
          case (setup_product)
            2'd0: begin
              multiplicand <= {1'b0, setup_q_held};
              multiplier <= {1'b0, setup_q_held} + 11'd1;
            end
            2'd1: begin
              multiplicand <= accumulator;
              multiplier <= {1'b0, setup_u_held};
            end
            2'd2: begin
              root_e0 <= accumulator;
              multiplicand <= twice_q_reduced;
              multiplier <= {1'b0, setup_q_held};
            end
            default: begin
              multiplicand <= accumulator;
              multiplier <= {1'b0, setup_u_held};
            end
          endcase
          setup_state <= SETUP_PREPARE;
        end

        SETUP_PREPARE: begin
          multiplicand_less <= $signed({2'b00, multiplicand}) + MODULUS_NEG;
          accumulator <= '0;
          setup_bit <= 4'd10;
          setup_state <= SETUP_STEP;
        end

        SETUP_STEP: begin
          accumulator <= horner_next;
          setup_bit <= setup_bit - 4'd1;
          if (setup_bit == 4'd0) begin
            setup_product <= setup_product + 2'd1;
            setup_state <= (setup_product == 2'd3) ? SETUP_FINISH : SETUP_OPERANDS;
          end
        end

        default: begin
          root_f <= accumulator;
          root_e0_less <= $signed({2'b00, root_e0}) + MODULUS_NEG;
          root_f_less <= $signed({2'b00, accumulator}) + MODULUS_NEG;
          root_f_less_twice <= $signed({2'b00, accumulator}) + TWICE_MODULUS_NEG;
          setup_state <= SETUP_IDLE;
        end
      endcase
    end
  end

  assign setup_busy = (setup_state != SETUP_IDLE);

  // phase recursion, P_{k+1} = P_k + E_k and E_{k+1} = E_k + F, both modulo 1678

  logic [10:0]        phase;
  logic [10:0]        step;
  logic signed [12:0] step_less;
  logic               load_word;
  logic [11:0]        phase_sum;
  logic signed [12:0] phase_sum_less;
  logic [11:0]        step_sum;
  logic signed [12:0] step_sum_less;
  logic signed [12:0] step_sum_less_twice;

  assign load_word = issue_valid && issue_load;

  always_comb begin
    phase_sum = {1'b0, phase} + {1'b0, step};
    phase_sum_less = $signed({2'b00, phase}) + step_less;
    step_sum = {1'b0, step} + {1'b0, root_f};
    step_sum_less = $signed({2'b00, step}) + root_f_less;
    step_sum_less_twice = $signed({2'b00, step}) + root_f_less_twice;
  end

  // the recursion restarts from (0, E_0) in every cycle outside a load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      step <= '0;
      step_less <= MODULUS_NEG;
    end else if (!load_word) begin
      phase <= '0;
      step <= root_e0;
      step_less <= root_e0_less;
    end else if (!issue_zero) begin
      if (phase_sum_less >= 0) begin
        phase <= phase_sum_less[10:0];
      end else begin
        phase <= phase_sum[10:0];
      end
      if (step_sum_less >= 0) begin
        step <= step_sum_less[10:0];
        step_less <= step_sum_less_twice;
      end else begin
        step <= step_sum[10:0];
        step_less <= step_sum_less;
      end
    end
  end

  // turn fraction: theta = (P * 639894 + 512) >> 10 for the reference, e << 10 for a twiddle

  logic        turn_load;
  logic        turn_zero;
  logic [19:0] turn_high;
  logic [20:0] turn_low;
  logic [8:0]  twiddle_exponent;
  logic [18:0] index_shifted;

  assign index_shifted = {9'd0, issue_index} << (4'd9 - issue_stage);

  always_ff @(posedge clk) begin
    turn_load <= issue_load;
    turn_zero <= !issue_valid || issue_zero;
    turn_high <= 20'(phase) * 20'(PHASE_TURN_HIGH);
    turn_low <= 21'(phase) * 21'(PHASE_TURN_LOW) + 21'd512;
    twiddle_exponent <= index_shifted[8:0];
  end

  logic [19:0] theta;
  logic        theta_zero;

  always_ff @(posedge clk) begin
    if (turn_load) begin
      theta <= turn_high + 20'(turn_low[20:10]);
    end else begin
      theta <= {1'b0, twiddle_exponent, 10'd0};
    end
    theta_zero <= turn_zero;
  end

  prach_top_cordic u_cordic (
    .clk(clk),
    .theta(theta),
    .zero(theta_zero),
    .coef(coef)
  );

endmodule
