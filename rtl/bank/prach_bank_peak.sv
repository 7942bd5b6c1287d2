// Peak detector for the last pass over the delay profile
// On the pass pulse we form threshold x noise sum in a 16-step shift-and-add multiplier, then
// read the bins from 1023 down to 0, one a cycle, walking windows 1, 2, .., Z-1, 0. Windows open
// half a sample early, so we walk x + 512 (x = 839 b) against window starts kept in whole
// samples, and each position test is a 10-bit compare. The window after the open one is always
// prepared in registers, so a window can close on every bin. The tests that steer a bin's cycle
// are made one cycle ahead, from the next bin's x and power and the registers as they will be,
// so the compare-and-update of each bin is a choice between registered results.
module prach_bank_peak (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pass request and its configuration
  input  logic        pass,
  input  logic [9:0]  cfg_ncs,
  input  logic [6:0]  cfg_zones,
  input  logic [6:0]  cfg_group,
  input  logic [9:0]  cfg_dstart,
  input  logic [15:0] cfg_threshold,
  input  logic [41:0] noise,

  // profile RAM port A
  output logic        ram0_read,
  output logic        ram1_read,
  output logic [8:0]  read_row,
  input  logic [31:0] ram0_rdata,
  input  logic [31:0] ram1_rdata,

  // results
  output logic        res_valid,
  output logic [58:0] res_data
);

  localparam int BINS = 1024;
  localparam int STEPS = 16;
  localparam logic signed [18:0] SEQUENCE_LENGTH = 19'sd839;
  localparam logic [19:0] X_STEP = 20'd839;
  // x + 512 of bin 1023
  localparam logic [19:0] X_FIRST = 20'd858809;


  // pass control
  logic       busy;
  logic [4:0] step_count;
  logic [1:0] prime;
  logic       scanning;
  logic [9:0] bin;
  logic [4:0] bin_valid;
  logic [4:0] bin_last;
  logic [2:0] bin_high;
  logic       final_close;
  logic       done_close;
  logic       stepping;
  logic       scan_start;
  logic       walk;
  logic       walk_last;

  assign stepping = step_count != 5'd0;
  assign scan_start = step_count == 5'd1;
  assign walk = bin_valid[4];
  assign walk_last = bin_last[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (pass) begin
      busy <= 1'b1;
    end else if (done_close) begin
      busy <= 1'b0;
    end
  end

  // clock gate
  // The gate also opens while rst_n is low, so that the registers behind it
  // are reset at a clock edge as well as by rst_n's fall: a gate-level run
  // that starts from a random state can find the bank's rst_n low from the
  // start, with no fall, and left these registers unreset (done_close then
  // sent a result word out of reset).
  logic gated_clk;

  prach_clock_gate u_pass_gate (
    .clk(clk),
    .enable(busy || pass || !rst_n),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      prime <= '0;
      scanning <= 1'b0;
      bin <= '0;
      bin_valid <= '0;
      bin_last <= '0;
      bin_high <= '0;
      final_close <= 1'b0;
      done_close <= 1'b0;
    end else begin
      if (pass) begin
        step_count <= 5'(STEPS);
        prime <= 2'b11;
      end else begin
        step_count <= step_count - 5'(stepping);
        prime <= {1'b0, prime[1]};
      end
      if (scan_start) begin
        scanning <= 1'b1;
        bin <= 10'(BINS - 1);
      end else if (scanning) begin
        scanning <= bin != 10'd0;
        bin <= bin - 10'd1;
      end
      bin_valid <= {bin_valid[3:0], scanning};
      bin_last <= {bin_last[3:0], scanning && (bin == 10'd0)};
      bin_high <= {bin_high[1:0], bin[9]};
      final_close <= walk_last;
      done_close <= final_close;
    end
  end

  // profile reads, one bin a cycle from the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_read <= 1'b0;
      ram1_read <= 1'b0;
    end else begin
      ram0_read <= scanning && !bin[9];
      ram1_read <= scanning && bin[9];
    end
  end

  always_ff @(posedge gated_clk) begin
    read_row <= bin[8:0];
  end

  // the next bin's power is registered a cycle before its walk
  logic [31:0] next_power;
  logic [31:0] bin_power;

  always_ff @(posedge gated_clk) begin
    next_power <= bin_high[2] ? ram1_rdata : ram0_rdata;
    bin_power <= next_power;
  end

  // pass configuration
  logic [9:0] ncs;
  logic [6:0] zones_last;
  logic [6:0] group_last;
  logic       grouped;
  logic [9:0] dstart;

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      ncs <= cfg_ncs;
      zones_last <= cfg_zones - 7'd1;
      group_last <= cfg_group - 7'd1;
      grouped <= cfg_group != 7'd0;
      dstart <= cfg_dstart;
    end
  end

  // threshold x noise, shift and add from the low bit
  // The sum is kept as two vectors, so each step is one row of full adders and the bit that
  // leaves it is exact. The vectors are added in two halves once the steps are done, two
  // cycles before the first bin is walked.
  logic [41:0] product_sum;
  logic [41:0] product_carry;
  logic [15:0] product_low;
  logic [41:0] addend;
  logic [41:0] row_sum;
  logic [41:0] row_carry;

  assign addend = product_low[0] ? noise : 42'd0;
  assign row_sum = product_sum ^ product_carry ^ addend;
  assign row_carry = (product_sum & product_carry) | (product_sum & addend) | (product_carry & addend);

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      product_sum <= '0;
      product_carry <= '0;
      product_low <= cfg_threshold;
    end else if (stepping) begin
      product_sum <= {1'b0, row_sum[41:1]};
      product_carry <= row_carry;
      product_low <= {row_sum[0], product_low[15:1]};
    end
  end

  // the two low bits fall below the 2^18 scale of the test
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] level_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [20:0] level_high;
  logic        level_fits;
  logic [31:0] level;

  always_ff @(posedge gated_clk) begin
    level_low <= 22'(product_sum[20:0]) + 22'(product_carry[20:0]);
    level_high <= product_sum[41:21] + product_carry[41:21] + 21'(level_low[21]);
  end

  // peak x 2^18 > threshold x noise reduces to peak > (threshold x noise) >> 18
  assign level_fits = level_high[20:13] == 8'd0;
  assign level = {level_high[12:0], level_low[20:2]};

  // window generator, holding the state of the prepared window
  logic               gen_regular;
  logic [6:0]         gen_zone;
  logic signed [18:0] gen_start;
  logic signed [18:0] gen_base;
  logic signed [18:0] gen_base_end;
  logic [6:0]         gen_member;

  logic               succ_regular;
  logic               succ_valid;
  logic [6:0]         succ_zone;
  logic signed [18:0] succ_start;
  logic signed [18:0] succ_base;
  logic signed [18:0] succ_base_end;
  // ends never exceed 839 + 1023, so only the sign and 11 bits are kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [18:0] succ_end;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]         succ_member;
  logic               wrap;
  logic signed [18:0] wrap_start;
  logic signed [18:0] wrap_end;

  assign wrap = grouped && (gen_member == group_last);
  assign wrap_start = gen_base - 19'(dstart);
  assign wrap_end = gen_base_end - 19'(dstart);

  always_comb begin
    succ_regular = 1'b0;
    succ_valid = gen_regular;
    succ_zone = gen_zone + 7'd1;
    succ_start = wrap ? wrap_start : gen_start - 19'(ncs);
    succ_end = wrap ? wrap_end : gen_start;
    succ_base = wrap ? wrap_start : gen_base;
    succ_base_end = wrap ? wrap_end : gen_base_end;
    succ_member = wrap ? 7'd0 : gen_member + 7'd1;
    if (gen_regular) begin
      if (gen_zone == zones_last) begin
        succ_zone = 7'd0;
        succ_start = 19'sd0;
        succ_end = 19'(ncs);
      end else begin
        succ_regular = 1'b1;
      end
    end
  end

  // window descriptors
  // Starts and ends below zero are cleared, which keeps every bin on the right side of them.
  logic        open_valid;
  logic [5:0]  open_zone;
  logic [9:0]  open_start;
  logic [10:0] open_end;
  logic [9:0]  open_offset;
  logic        next_valid;
  logic [5:0]  next_zone;
  logic [9:0]  next_start;
  logic [10:0] next_end;
  logic [9:0]  next_offset;
  logic [9:0]  succ_start_floor;
  logic [10:0] succ_end_floor;
  logic        advance;

  assign succ_start_floor = succ_start[9:0] & {10{!succ_start[18]}};
  assign succ_end_floor = succ_end[10:0] & {11{!succ_end[18]}};

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      gen_regular <= cfg_zones != 7'd0;
      gen_zone <= 7'd0;
      gen_start <= SEQUENCE_LENGTH;
      gen_base <= SEQUENCE_LENGTH;
      gen_base_end <= SEQUENCE_LENGTH + 19'(cfg_ncs);
      gen_member <= 7'd0;
    end else if (advance) begin
      gen_regular <= succ_regular;
      gen_zone <= succ_zone;
      gen_start <= succ_start;
      gen_base <= succ_base;
      gen_base_end <= succ_base_end;
      gen_member <= succ_member;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      open_valid <= next_valid;
      open_zone <= next_zone;
      open_start <= next_start;
      open_end <= next_end;
      open_offset <= next_offset;
      next_valid <= succ_valid;
      next_zone <= succ_zone[5:0];
      next_start <= succ_start_floor;
      next_end <= succ_end_floor;
      next_offset <= succ_start[9:0];
    end
  end

  // x of the walked bin and of the bin after it
  logic [19:0] walk_x;
  logic [19:0] ahead_x;

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      walk_x <= X_FIRST;
      ahead_x <= X_FIRST;
    end else begin
      walk_x <= ahead_x;
      if (bin_valid[3]) begin
        ahead_x <= ahead_x - X_STEP;
      end
    end
  end

  // window tests for the next bin, against the window registers as they will be
  logic [9:0]  ahead_high;
  logic        coming_open_valid;
  logic [9:0]  coming_open_start;
  logic [10:0] coming_open_end;
  logic        coming_next_valid;
  logic [9:0]  coming_next_start;
  logic [10:0] coming_next_end;
  logic        leave;
  logic        in_window_open;
  logic        in_window_next;

  assign ahead_high = ahead_x[19:10];
  assign coming_open_valid = advance ? next_valid : open_valid;
  assign coming_open_start = advance ? next_start : open_start;
  assign coming_open_end = advance ? next_end : open_end;
  assign coming_next_valid = advance ? succ_valid : next_valid;
  assign coming_next_start = advance ? succ_start_floor : next_start;
  assign coming_next_end = advance ? succ_end_floor : next_end;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      leave <= 1'b0;
    end else begin
      leave <= bin_valid[3] && coming_open_valid && (ahead_high < coming_open_start);
    end
  end

  always_ff @(posedge gated_clk) begin
    in_window_open <= coming_open_valid && (ahead_high >= coming_open_start) && (11'(ahead_high) < coming_open_end);
    in_window_next <= coming_next_valid && (ahead_high >= coming_next_start) && (11'(ahead_high) < coming_next_end);
  end

  // compare and update
  // The next bin's power is compared with the peak and with this bin's power, and the
  // source of the peak register picks the result that holds once the peak has moved.
  logic [31:0] peak;
  logic        peak_loaded;
  logic        peak_cleared;
  logic        above_peak;
  logic        above_bin;
  logic        above;
  logic        in_window;
  logic        update;

  assign above = peak_loaded ? above_bin : (peak_cleared || above_peak);
  assign in_window = leave ? in_window_next : in_window_open;
  assign update = walk && in_window && (leave || above);
  assign advance = leave || prime[0];

  always_ff @(posedge gated_clk) begin
    above_peak <= next_power >= peak;
    above_bin <= next_power >= bin_power;
    peak_loaded <= !pass && update;
    peak_cleared <= pass || (walk && leave && !update);
    if (pass) begin
      peak <= '0;
    end else if (walk) begin
      if (update) begin
        peak <= bin_power;
      end else if (leave) begin
        peak <= '0;
      end
    end
  end

  // position x - S, floored at 0, from the half-sample-early x
  logic [19:0] position;
  logic [9:0]  x_high;
  logic [9:0]  position_offset;
  logic [9:0]  position_high;
  logic        at_start;

  assign x_high = walk_x[19:10];
  assign position_offset = leave ? next_offset : open_offset;
  assign position_high = x_high + ~position_offset + 10'(walk_x[9]);
  assign at_start = (x_high == position_offset) && !walk_x[9];

  always_ff @(posedge gated_clk) begin
    if (update) begin
      position <= at_start ? 20'd0 : {position_high, ~walk_x[9], walk_x[8:0]};
    end
  end

  // threshold test as a window closes
  // The test follows the peak register: it is taken from the next bin's power as the peak
  // is loaded and cleared with it, so a closing window reads it from a register.
  logic above_level;
  logic detected;
  logic report;

  always_ff @(posedge gated_clk) begin
    above_level <= level_fits && (next_power > level);
    if (pass) begin
      detected <= 1'b0;
    end else if (walk) begin
      if (update) begin
        detected <= above_level;
      end else if (leave) begin
        detected <= 1'b0;
      end
    end
  end

  assign report = (leave || (final_close && open_valid)) && detected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= report || done_close;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (done_close) begin
      res_data <= {1'b1, 58'd0};
    end else if (report) begin
      res_data <= {1'b0, open_zone, position, peak};
    end
  end

  // checks
  // They apply once the bank has been in reset at a clock edge (see the FFT
  // engine's checks), and unknown values are not counted.
  logic        checks_armed = 1'b0;
  logic [41:0] noise_seen;
  logic [41:0] level_seen;

  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
    noise_seen <= noise;
    level_seen <= {level_high, level_low[20:0]};
  end

  // the noise sum is final before the threshold product starts, and the level before the
  // first bin is tested against it
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      noise_settled: assert ((stepping && (noise != noise_seen)) !== 1'b1);
      level_settled: assert ((walk && ({level_high, level_low[20:0]} != level_seen)) !== 1'b1);
    end
  end

  // the forwarded compare agrees with the peak register
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      compare_forwarded: assert ((walk && (above != (bin_power >= peak))) !== 1'b1);
    end
  end

endmodule
