// Pipelined rotator for the reference and twiddle words
//
// A 20-bit turn fraction is rotated in 16 CORDIC iterations, two per pipeline stage, starting from
// the gain-compensated vector (318366, 0). The result is rounded to 16 bits, saturated and moved to
// its quadrant. The output register holds {imag, real} ten cycles after theta is presented.
module prach_top_cordic (
  input  logic        clk,
  input  logic [19:0] theta,
  input  logic        zero,
  output logic [31:0] coef
);

  localparam int XY_WIDTH = 22;
  localparam int Z_WIDTH = 20;
  localparam int ROTATOR_STAGES = 8;
  localparam logic signed [XY_WIDTH-1:0] START_X = 22'sd318366;

  function automatic logic signed [Z_WIDTH-1:0] arctangent(input int i);
    case (i)
      0: arctangent = 20'sd131072;
      1: arctangent = 20'sd77376;
      2: arctangent = 20'sd40884;
      3: arctangent = 20'sd20753;
      4: arctangent = 20'sd10417;
      5: arctangent = 20'sd5213;
      6: arctangent = 20'sd2607;
      7: arctangent = 20'sd1304;
      8: arctangent = 20'sd652;
      9: arctangent = 20'sd326;
      10: arctangent = 20'sd163;
      11: arctangent = 20'sd81;
      12: arctangent = 20'sd41;
      13: arctangent = 20'sd20;
      14: arctangent = 20'sd10;
      default: arctangent = 20'sd5;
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

  logic signed [XY_WIDTH-1:0] x_stage [ROTATOR_STAGES+1];
  logic signed [XY_WIDTH-1:0] y_stage [ROTATOR_STAGES+1];
  logic signed [Z_WIDTH-1:0]  z_stage [ROTATOR_STAGES+1];
  logic [1:0]                 quadrant_stage [ROTATOR_STAGES+1];
  logic                       zero_stage [ROTATOR_STAGES+1];

  // stage 0 is the unregistered start vector
  assign x_stage[0] = START_X;
  assign y_stage[0] = '0;
  assign z_stage[0] = {2'b00, theta[17:0]};
  assign quadrant_stage[0] = theta[19:18];
  assign zero_stage[0] = zero;

  // two iterations per stage
  for (genvar s = 0; s < ROTATOR_STAGES; s++) begin : g_rotate
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    logic signed [XY_WIDTH-1:0] x_mid;
    logic signed [XY_WIDTH-1:0] y_mid;
    logic signed [Z_WIDTH-1:0]  z_mid;
    logic signed [XY_WIDTH-1:0] x_next;
    logic signed [XY_WIDTH-1:0] y_next;
    logic signed [Z_WIDTH-1:0]  z_next;

    // one adder per coordinate: subtraction as inverted operand and carry in
    logic                       rotate_first;
    logic                       rotate_second;
    logic signed [XY_WIDTH-1:0] y_first;
    logic signed [XY_WIDTH-1:0] x_first;
    logic signed [XY_WIDTH-1:0] y_second;
    logic signed [XY_WIDTH-1:0] x_second;

    always_comb begin
      rotate_first = (z_stage[s] >= 0);
      y_first = (y_stage[s] >>> FIRST) ^ $signed({XY_WIDTH{rotate_first}});
      x_first = (x_stage[s] >>> FIRST) ^ $signed({XY_WIDTH{!rotate_first}});
      x_mid = x_stage[s] + y_first + XY_WIDTH'(rotate_first);
      y_mid = y_stage[s] + x_first + XY_WIDTH'(!rotate_first);
      z_mid = z_stage[s] + (rotate_first ? -arctangent(FIRST) : arctangent(FIRST));

      rotate_second = (z_mid >= 0);
      y_second = (y_mid >>> SECOND) ^ $signed({XY_WIDTH{rotate_second}});
      x_second = (x_mid >>> SECOND) ^ $signed({XY_WIDTH{!rotate_second}});
      x_next = x_mid + y_second + XY_WIDTH'(rotate_second);
      y_next = y_mid + x_second + XY_WIDTH'(!rotate_second);
      z_next = z_mid + (rotate_second ? -arctangent(SECOND) : arctangent(SECOND));
    end

    always_ff @(posedge clk) begin
      x_stage[s+1] <= x_next;
      y_stage[s+1] <= y_next;
      z_stage[s+1] <= z_next;
      quadrant_stage[s+1] <= quadrant_stage[s];
      zero_stage[s+1] <= zero_stage[s];
    end
  end

  // rounding and saturation
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [1:0]         quadrant;
  logic               zero_out;

  always_ff @(posedge clk) begin
    cosine <= round_saturate(x_stage[ROTATOR_STAGES]);
    sine <= round_saturate(y_stage[ROTATOR_STAGES]);
    quadrant <= quadrant_stage[ROTATOR_STAGES];
    zero_out <= zero_stage[ROTATOR_STAGES];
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
