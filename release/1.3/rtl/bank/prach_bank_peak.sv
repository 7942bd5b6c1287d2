// Peak detector for the last pass over the delay profile
// On the pass pulse we form threshold x noise sum in a 16-step shift-and-add multiplier, then
// read the bins from 1023 down to 0, one a cycle, walking windows 1, 2, .., Z-1, 0. Windows open
// half a sample early, so we walk x + 512 (x = 839 b) against window starts kept in whole
// samples, and each position test is a 10-bit compare. The window after the open one is always
// prepared in registers, so a window can close on every bin.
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

  localparam logic [1:0] WINDOW_REGULAR = 2'd0;
  localparam logic [1:0] WINDOW_ZERO = 2'd1;
  localparam logic [1:0] WINDOW_DONE = 2'd2;

  // pass control
  logic       busy;
  logic [4:0] step_count;
  logic [1:0] prime;
  logic       scanning;
  logic [9:0] bin;
  logic [3:0] bin_valid;
  logic [3:0] bin_last;
  logic [2:0] bin_high;
  logic       final_close;
  logic       done_close;
  logic       stepping;
  logic       scan_start;
  logic       walk;
  logic       walk_last;

  assign stepping = step_count != 5'd0;
  assign scan_start = step_count == 5'd1;
  assign walk = bin_valid[3];
  assign walk_last = bin_last[3];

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
      bin_valid <= {bin_valid[2:0], scanning};
      bin_last <= {bin_last[2:0], scanning && (bin == 10'd0)};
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

  logic [31:0] bin_power;

  always_ff @(posedge gated_clk) begin
    bin_power <= bin_high[2] ? ram1_rdata : ram0_rdata;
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
  logic [41:0] product_high;
  logic [15:0] product_low;
  logic [42:0] partial_sum;

  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, noise} : 43'd0);

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      product_high <= '0;
      product_low <= cfg_threshold;
    end else if (stepping) begin
      product_high <= partial_sum[42:1];
      product_low <= {partial_sum[0], product_low[15:1]};
    end
  end

  // window generator, holding the state of the prepared window
  logic [1:0]         gen_kind;
  logic [6:0]         gen_zone;
  logic signed [18:0] gen_start;
  logic signed [18:0] gen_base;
  logic signed [18:0] gen_base_end;
  logic [6:0]         gen_member;

  logic [1:0]         succ_kind;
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
    succ_kind = WINDOW_DONE;
    succ_zone = gen_zone + 7'd1;
    succ_start = wrap ? wrap_start : gen_start - 19'(ncs);
    succ_end = wrap ? wrap_end : gen_start;
    succ_base = wrap ? wrap_start : gen_base;
    succ_base_end = wrap ? wrap_end : gen_base_end;
    succ_member = wrap ? 7'd0 : gen_member + 7'd1;
    if (gen_kind == WINDOW_REGULAR) begin
      if (gen_zone == zones_last) begin
        succ_kind = WINDOW_ZERO;
        succ_zone = 7'd0;
        succ_start = 19'sd0;
        succ_end = 19'(ncs);
      end else begin
        succ_kind = WINDOW_REGULAR;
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

  // walk and compare
  logic [19:0] walk_x;
  logic [9:0]  x_high;
  logic        leave;
  logic        in_window_open;
  logic        in_window_next;
  logic        in_window;
  logic        update;
  logic        advance;
  logic [31:0] peak;
  logic [19:0] position;
  logic [9:0]  position_offset;
  logic [9:0]  position_high;
  logic        at_start;

  assign x_high = walk_x[19:10];
  assign leave = walk && open_valid && (x_high < open_start);
  assign in_window_open = open_valid && (x_high >= open_start) && (11'(x_high) < open_end);
  assign in_window_next = next_valid && (x_high >= next_start) && (11'(x_high) < next_end);
  assign in_window = leave ? in_window_next : in_window_open;
  assign update = walk && in_window && (leave || (bin_power >= peak));
  assign advance = leave || prime[0];
  assign position_offset = leave ? next_offset : open_offset;

  // position x - S, floored at 0, from the half-sample-early x
  assign position_high = x_high + ~position_offset + 10'(walk_x[9]);
  assign at_start = (x_high == position_offset) && !walk_x[9];

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      gen_kind <= (cfg_zones == 7'd0) ? WINDOW_DONE : WINDOW_REGULAR;
      gen_zone <= 7'd0;
      gen_start <= SEQUENCE_LENGTH;
      gen_base <= SEQUENCE_LENGTH;
      gen_base_end <= SEQUENCE_LENGTH + 19'(cfg_ncs);
      gen_member <= 7'd0;
    end else if (advance) begin
      gen_kind <= succ_kind;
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
      next_valid <= succ_kind != WINDOW_DONE;
      next_zone <= succ_zone[5:0];
      next_start <= succ_start[9:0] & {10{!succ_start[18]}};
      next_end <= succ_end[10:0] & {11{!succ_end[18]}};
      next_offset <= succ_start[9:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass) begin
      walk_x <= X_FIRST;
      peak <= '0;
    end else if (walk) begin
      walk_x <= walk_x - X_STEP;
      if (update) begin
        peak <= bin_power;
      end else if (leave) begin
        peak <= '0;
      end
    end
    if (update) begin
      position <= at_start ? 20'd0 : {position_high, ~walk_x[9], walk_x[8:0]};
    end
  end

  // threshold test as a window closes
  // peak x 2^18 > threshold x noise reduces to peak > (threshold x noise) >> 18
  logic detected;
  logic report;

  assign detected = (product_high[41:34] == 8'd0) && (peak > product_high[33:2]);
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

endmodule
