// Complex multiplier shared by the load products and the butterflies
// Each 16x16 product is split on the data operand into a signed high byte and an unsigned low
// byte. The eight 16x8 partial products are registered and then summed with the rounding
// constant. With conj set the twiddle's imaginary part is negated, which forms b x conj(w).
module prach_bank_cmult (
  input  logic               clk,
  input  logic               conj,
  input  logic signed [15:0] w_re,
  input  logic signed [15:0] w_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  output logic signed [17:0] t_re,
  output logic signed [17:0] t_im
);

  localparam logic signed [32:0] ROUND = 33'sd16384;

  // operand bytes
  logic signed [7:0] b_re_high;
  logic signed [8:0] b_re_low;
  logic signed [7:0] b_im_high;
  logic signed [8:0] b_im_low;

  assign b_re_high = b_re[15:8];
  assign b_re_low = {1'b0, b_re[7:0]};
  assign b_im_high = b_im[15:8];
  assign b_im_low = {1'b0, b_im[7:0]};

  // partial products
  logic signed [23:0] re_re_high;
  logic signed [23:0] re_re_low;
  logic signed [23:0] im_im_high;
  logic signed [23:0] im_im_low;
  logic signed [23:0] re_im_high;
  logic signed [23:0] re_im_low;
  logic signed [23:0] im_re_high;
  logic signed [23:0] im_re_low;
  logic               conj_q;

  always_ff @(posedge clk) begin
    re_re_high <= 24'(w_re * b_re_high);
    re_re_low <= 24'(w_re * b_re_low);
    im_im_high <= 24'(w_im * b_im_high);
    im_im_low <= 24'(w_im * b_im_low);
    re_im_high <= 24'(w_re * b_im_high);
    re_im_low <= 24'(w_re * b_im_low);
    im_re_high <= 24'(w_im * b_re_high);
    im_re_low <= 24'(w_im * b_re_low);
    conj_q <= conj;
  end

  // sums with sign selection
  // A negated term is its one's complement plus one; both ones and the rounding constant
  // go into a single constant operand, so each sum is one multi-operand adder.
  logic               negate_re;
  logic               negate_im;
  logic signed [32:0] re_high_term;
  logic signed [32:0] re_low_term;
  logic signed [32:0] re_high_other;
  logic signed [32:0] re_low_other;
  logic signed [32:0] im_high_term;
  logic signed [32:0] im_low_term;
  logic signed [32:0] im_high_other;
  logic signed [32:0] im_low_other;
  logic signed [32:0] re_constant;
  logic signed [32:0] im_constant;
  // the sums' low bits are only rounded away
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [32:0] re_sum;
  logic signed [32:0] im_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign negate_re = ~conj_q;
  assign negate_im = conj_q;

  assign re_high_term = 33'(re_re_high) <<< 8;
  assign re_low_term = 33'(re_re_low);
  assign re_high_other = (33'(im_im_high) <<< 8) ^ {33{negate_re}};
  assign re_low_other = 33'(im_im_low) ^ {33{negate_re}};
  assign re_constant = ROUND | 33'({negate_re, 1'b0});
  assign re_sum = re_high_term + re_low_term + re_high_other + re_low_other + re_constant;

  assign im_high_term = 33'(re_im_high) <<< 8;
  assign im_low_term = 33'(re_im_low);
  assign im_high_other = (33'(im_re_high) <<< 8) ^ {33{negate_im}};
  assign im_low_other = 33'(im_re_low) ^ {33{negate_im}};
  assign im_constant = ROUND | 33'({negate_im, 1'b0});
  assign im_sum = im_high_term + im_low_term + im_high_other + im_low_other + im_constant;

  always_ff @(posedge clk) begin
    t_re <= re_sum[32:15];
    t_im <= im_sum[32:15];
  end

endmodule
