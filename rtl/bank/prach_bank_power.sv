// Power and delay profile
// Each last-stage butterfly gives bins c and c+512, which go to row c of profile halves 0 and 1.
// The two words are registered on arrival from the FFT engine, and antenna 0 writes |y|^2 four
// cycles later. Antenna 1 reads the row four cycles ahead of its write, registers the old sums,
// adds, writes back and sums the finished bins into the noise sum. Squares are built from byte
// products, so no cycle holds a full 16x16 product.
module prach_bank_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // last FFT stage
  input  logic        ahead_valid,
  input  logic        ahead_first,
  input  logic        antenna,
  input  logic        y_valid,
  input  logic        y_swap,
  input  logic [31:0] y_even,
  input  logic [31:0] y_odd,

  // profile RAMs
  output logic        read,
  output logic [8:0]  read_row,
  input  logic [31:0] ram0_rdata,
  input  logic [31:0] ram1_rdata,
  output logic        write,
  output logic [8:0]  write_row,
  output logic [31:0] ram0_wdata,
  output logic [31:0] ram1_wdata,

  // noise sum of the finished profile
  output logic [41:0] noise
);

  // control
  logic       first_y;
  logic [5:0] valid;
  logic [5:0] first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_y <= 1'b0;
      valid <= '0;
      first <= '0;
      read <= 1'b0;
      write <= 1'b0;
    end else begin
      first_y <= ahead_valid && ahead_first;
      valid <= {valid[4:0], y_valid};
      first <= {first[4:0], first_y};
      read <= ahead_valid && antenna;
      write <= valid[2];
    end
  end

  // clock gate
  logic gated_clk;
  logic datapath_enable;

  assign datapath_enable = ahead_valid || y_valid || (|valid);

  prach_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // read rows
  always_ff @(posedge gated_clk) begin
    if (ahead_valid) begin
      read_row <= ahead_first ? 9'd0 : read_row + 9'd1;
    end
  end

  // words from the FFT engine, ordered by profile half
  logic [31:0] low_word;
  logic [31:0] high_word;

  always_ff @(posedge gated_clk) begin
    low_word <= y_swap ? y_odd : y_even;
    high_word <= y_swap ? y_even : y_odd;
  end

  // byte products: y^2 = h^2 x 2^16 + h l x 2^9 + l^2 with h the signed high byte
  logic signed [15:0] component [4];
  logic [14:0]        high_square [4];
  logic signed [15:0] mixed [4];
  logic [15:0]        low_square [4];

  assign component[0] = low_word[15:0];
  assign component[1] = low_word[31:16];
  assign component[2] = high_word[15:0];
  assign component[3] = high_word[31:16];

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 4; n++) begin
      high_square[n] <= 15'(signed'(component[n][15:8]) * signed'(component[n][15:8]));
      mixed[n] <= 16'(signed'(component[n][15:8]) * signed'({1'b0, component[n][7:0]}));
      low_square[n] <= component[n][7:0] * component[n][7:0];
    end
  end

  // bin powers
  logic [31:0] square [4];
  logic [30:0] power_low;
  logic [30:0] power_high;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      square[n] = (32'(high_square[n]) << 16) + (32'(mixed[n]) << 9) + 32'(low_square[n]);
    end
  end

  always_ff @(posedge gated_clk) begin
    power_low <= 31'(square[0] + square[1]);
    power_high <= 31'(square[2] + square[3]);
  end

  // accumulate and write back
  logic [31:0] old_low;
  logic [31:0] old_high;

  always_ff @(posedge gated_clk) begin
    old_low <= antenna ? ram0_rdata : 32'd0;
    old_high <= antenna ? ram1_rdata : 32'd0;
  end

  always_ff @(posedge gated_clk) begin
    if (valid[2]) begin
      write_row <= first[2] ? 9'd0 : write_row + 9'd1;
    end
    ram0_wdata <= old_low + 32'(power_low);
    ram1_wdata <= old_high + 32'(power_high);
  end

  // noise sum
  // The upper half takes the lower half's carry a cycle later, which keeps each adder short.
  logic [32:0] pair_sum;
  logic [21:0] noise_low;
  logic [21:0] low_total;
  logic [11:0] pair_upper;
  logic [20:0] noise_high;
  logic [20:0] high_total;

  assign low_total = 22'(noise_low[20:0]) + 22'(pair_sum[20:0]);
  assign high_total = noise_high + 21'(pair_upper) + 21'(noise_low[21]);

  always_ff @(posedge gated_clk) begin
    pair_sum <= 33'(ram0_wdata) + 33'(ram1_wdata);
    if (valid[4] && antenna) begin
      noise_low <= first[4] ? 22'(pair_sum[20:0]) : low_total;
      pair_upper <= pair_sum[32:21];
    end
    if (valid[5] && antenna) begin
      noise_high <= first[5] ? 21'(pair_upper) : high_total;
    end
  end

  assign noise = {noise_high, noise_low[20:0]};

endmodule
