// Pipelined rotator for the reference and twiddle words
//
// A 20-bit turn fraction is rotated in 16 CORDIC iterations, one per pipeline stage, starting from
// the gain-compensated vector (318366, 0). Iteration 0 always rotates forward because the angle is
// never negative, so it is folded into the start vector. The result is rounded to 16 bits,
// saturated and moved to its quadrant. The output register holds {imag, real} CORDIC_STAGES + 2
// cycles after theta is presented.
module prach_top_cordic (
  input  logic        clk,
  input  logic [19:0] theta,
  input  logic        zero,
  output logic [31:0] coef
);

  // x and y stay inside [-24872, 524273] and the residual angle after iteration i within about
  // +/-atan(i), both from an exhaustive run over all 2^18 angles, so these widths are exact.
  localparam int XY_WIDTH = 20;
  localparam int Z_WIDTH = 18;
  localparam int CORDIC_STAGES = 15;
  localparam logic signed [XY_WIDTH-1:0] START_XY = 20'sd318366;

  function automatic logic signed [Z_WIDTH-1:0] arctangent(input int i);
    case (i)
      1: arctangent = 18'sd77376;
      2: arctangent = 18'sd40884;
      3: arctangent = 18'sd20753;
      4: arctangent = 18'sd10417;
      5: arctangent = 18'sd5213;
      6: arctangent = 18'sd2607;
      7: arctangent = 18'sd1304;
      8: arctangent = 18'sd652;
      9: arctangent = 18'sd326;
      10: arctangent = 18'sd163;
      11: arctangent = 18'sd81;
      12: arctangent = 18'sd41;
      13: arctangent = 18'sd20;
      14: arctangent = 18'sd10;
      default: arctangent = 18'sd5;
    endcase
  endfunction

  // bits that hold the residual angle ahead of iteration i
  function automatic int angle_width(input int i);
    case (i)
      1: angle_width = 18;
      2: angle_width = 18;
      3: angle_width = 17;
      4: angle_width = 16;
      5: angle_width = 15;
      6: angle_width = 14;
      7: angle_width = 13;
      8: angle_width = 12;
      9: angle_width = 11;
      10: angle_width = 10;
      11: angle_width = 9;
      12: angle_width = 8;
      13: angle_width = 7;
      14: angle_width = 6;
      default: angle_width = 5;
    endcase
  endfunction

  function automatic logic signed [15:0] round_saturate(input logic signed [XY_WIDTH-1:0] value);
    logic signed [XY_WIDTH-1:0] rounded;
    rounded = (value + XY_WIDTH'(8)) >>> 4;
    if (rounded > 32767) begin
      round_saturate = 16'sd32767;
    end else if (rounded < -32767) begin
      round_saturate = -16'sd32767;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  logic signed [XY_WIDTH-1:0] x_stage [CORDIC_STAGES+1];
  logic signed [XY_WIDTH-1:0] y_stage [CORDIC_STAGES+1];
  logic signed [Z_WIDTH-1:0]  z_stage [CORDIC_STAGES+1];
  logic [1:0]                 quadrant_stage [CORDIC_STAGES+1];
  logic                       zero_stage [CORDIC_STAGES+1];

  // stage 0 is the unregistered vector after iteration 0, z = theta[17:0] - 2^17
  assign x_stage[0] = START_XY;
  assign y_stage[0] = START_XY;
  assign z_stage[0] = {!theta[17], theta[16:0]};
  assign quadrant_stage[0] = theta[19:18];
  assign zero_stage[0] = zero;

  // iteration s in stage s
  for (genvar s = 1; s <= CORDIC_STAGES; s++) begin : g_rotate
    localparam int ANGLE_WIDTH = angle_width(s);

    logic signed [ANGLE_WIDTH-1:0] angle;
    logic                          rotate;
    logic signed [XY_WIDTH-1:0]    y_operand;
    logic signed [XY_WIDTH-1:0]    x_operand;
    logic signed [XY_WIDTH-1:0]    x_next;
    logic signed [XY_WIDTH-1:0]    y_next;
    logic signed [Z_WIDTH-1:0]     z_next;

    // one adder per coordinate: subtraction as inverted operand and carry in
    always_comb begin
      angle = z_stage[s-1][ANGLE_WIDTH-1:0];
      rotate = !angle[ANGLE_WIDTH-1];
      y_operand = (y_stage[s-1] >>> s) ^ $signed({XY_WIDTH{rotate}});
      x_operand = (x_stage[s-1] >>> s) ^ $signed({XY_WIDTH{!rotate}});
      x_next = x_stage[s-1] + y_operand + XY_WIDTH'(rotate);
      y_next = y_stage[s-1] + x_operand + XY_WIDTH'(!rotate);
      z_next = Z_WIDTH'(angle) + (rotate ? -arctangent(s) : arctangent(s));
    end

    always_ff @(posedge clk) begin
      x_stage[s] <= x_next;
      y_stage[s] <= y_next;
      z_stage[s] <= z_next;
      quadrant_stage[s] <= quadrant_stage[s-1];
      zero_stage[s] <= zero_stage[s-1];
    end
  end

  // rounding and saturation
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [1:0]         quadrant;
  logic               zero_out;

  always_ff @(posedge clk) begin
    cosine <= round_saturate(x_stage[CORDIC_STAGES]);
    sine <= round_saturate(y_stage[CORDIC_STAGES]);
    quadrant <= quadrant_stage[CORDIC_STAGES];
    zero_out <= zero_stage[CORDIC_STAGES];
  end

  // quadrant; saturation keeps both values inside +/-32767, so the negation cannot overflow
  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;

  always_comb begin
    case (quadrant)
      2'd0: begin
        real_part = cosine;
        imag_part = sine;
      end
      2'd1: begin
        real_part = -sine;
        imag_part = cosine;
      end
      2'd2: begin
        real_part = -cosine;
        imag_part = -sine;
      end
      default: begin
        real_part = sine;
        imag_part = -cosine;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (zero_out) begin
      coef <= '0;
    end else begin
      coef <= {imag_part, real_part};
    end
  end

endmodule
