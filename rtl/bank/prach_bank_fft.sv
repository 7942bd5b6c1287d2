// FFT engine for the load products and the in-place radix-2 butterflies on the IFFT RAM pairs
// Load products and butterflies share one pipeline of operand select, a two-cycle complex
// multiply, add and subtract, and scaling with symmetric saturation into the write registers.
// FFT address a is kept in RAM pair parity(a) at row a[9:1], and the two words of a butterfly
// always differ in parity, so each pair gives one read and takes one write a cycle. A butterfly
// is written seven cycles after its read, and the last stage goes to the power unit instead.
module prach_bank_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // broadcast
  input  logic        bc_valid,
  input  logic [1:0]  bc_phase,
  input  logic [3:0]  bc_stage,
  input  logic        bc_antenna,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic [9:0]  cfg_scale,

  // load products from the alignment line
  input  logic        load_issue,
  input  logic        load_first,
  input  logic [31:0] load_data,
  input  logic [31:0] load_coef,
  input  logic [31:0] twiddle,

  // IFFT RAMs
  output logic        ram_read,
  output logic [8:0]  ram0_read_row,
  output logic [8:0]  ram1_read_row,
  input  logic [31:0] ram0_rdata,
  input  logic [31:0] ram1_rdata,
  output logic        ram0_write,
  output logic        ram1_write,
  output logic [8:0]  ram0_write_row,
  output logic [8:0]  ram1_write_row,
  output logic [31:0] ram0_wdata,
  output logic [31:0] ram1_wdata,

  // last stage to the power unit
  output logic        last_ahead_valid,
  output logic        last_ahead_first,
  output logic        last_valid,
  output logic        last_swap,
  output logic        antenna
);

  import prach_pkg::*;

  localparam logic [3:0] LAST_STAGE = 4'd9;

  // butterfly index to RAM row: the address has a bit inserted at position s (0 for i, 1 for j)
  function automatic logic [8:0] insert_row(input logic [8:0] index, input logic [3:0] stage, input logic value);
    logic [8:0] row;
    for (int n = 1; n < 10; n++) begin
      if (4'(n) < stage) begin
        row[n-1] = index[n];
      end else if (4'(n) == stage) begin
        row[n-1] = value;
      end else begin
        row[n-1] = index[n-1];
      end
    end
    return row;
  endfunction

  function automatic logic [8:0] bitrev_row(input logic [9:0] index);
    logic [8:0] row;
    for (int n = 0; n < 9; n++) begin
      row[n] = index[8-n];
    end
    return row;
  endfunction

  // datapath clock gate
  logic gated_clk;
  logic datapath_enable;
  logic fly_request;

  prach_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // butterfly counter and stage of the words in flight
  logic [8:0] fly_count;
  logic [8:0] fly_index;
  logic [3:0] stage;
  logic       fly_swap;

  assign fly_request = bc_valid && (bc_phase == PHASE_FFT);
  assign fly_index = bc_first ? 9'd0 : fly_count;
  assign fly_swap = ^fly_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fly_count <= '0;
      stage <= '0;
      antenna <= 1'b0;
    end else if (fly_request) begin
      fly_count <= fly_index + 9'd1;
      if (bc_first) begin
        stage <= bc_stage;
        antenna <= bc_antenna;
      end
    end
  end

  // read rows
  logic [8:0] read_lower;
  logic [8:0] read_upper;

  assign read_lower = insert_row(fly_index, bc_stage, 1'b0);
  assign read_upper = insert_row(fly_index, bc_stage, 1'b1);

  always_ff @(posedge gated_clk) begin
    if (fly_request) begin
      ram0_read_row <= fly_swap ? read_upper : read_lower;
      ram1_read_row <= fly_swap ? read_lower : read_upper;
    end
  end

  // read pipeline control
  logic [2:0] read_valid;
  logic [2:0] read_first;
  logic [2:0] read_swap;

  assign ram_read = read_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
      read_swap <= '0;
    end else begin
      read_valid <= {read_valid[1:0], fly_request};
      read_first <= {read_first[1:0], bc_first};
      read_swap <= {read_swap[1:0], fly_swap};
    end
  end

  // operand select
  logic [31:0] lower_word;
  logic [31:0] upper_word;
  logic [31:0] operand_w;
  logic [31:0] operand_b;
  logic [31:0] operand_a;
  logic        operand_conj;

  assign lower_word = read_swap[2] ? ram1_rdata : ram0_rdata;
  assign upper_word = read_swap[2] ? ram0_rdata : ram1_rdata;

  always_ff @(posedge gated_clk) begin
    operand_w <= load_issue ? load_coef : twiddle;
    operand_b <= load_issue ? load_data : upper_word;
    operand_a <= load_issue ? 32'd0 : lower_word;
    operand_conj <= load_issue;
  end

  // pipeline control: load and butterfly words travel on separate flags
  logic [3:0] load_valid;
  logic [3:0] fly_valid;
  logic [1:0] word_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
      fly_valid <= '0;
      word_first <= '0;
    end else begin
      load_valid <= {load_valid[2:0], load_issue};
      fly_valid <= {fly_valid[2:0], read_valid[2]};
      word_first <= {word_first[0], load_issue ? load_first : read_first[2]};
    end
  end

  // complex multiply
  logic signed [17:0] t_re;
  logic signed [17:0] t_im;

  prach_bank_cmult u_cmult (
    .clk(gated_clk),
    .conj(operand_conj),
    .w_re(operand_w[15:0]),
    .w_im(operand_w[31:16]),
    .b_re(operand_b[15:0]),
    .b_im(operand_b[31:16]),
    .t_re(t_re),
    .t_im(t_im)
  );

  // a follows the multiplier
  logic [31:0] a_delay;
  logic [31:0] a_aligned;

  always_ff @(posedge gated_clk) begin
    a_delay <= operand_a;
    a_aligned <= a_delay;
  end

  // write index of the word in the add stage
  logic [9:0] write_index;
  logic       write_parity;

  assign write_parity = ^write_index;

  always_ff @(posedge gated_clk) begin
    if (load_valid[1] || fly_valid[1]) begin
      write_index <= word_first[1] ? 10'd0 : write_index + 10'd1;
    end
  end

  // add and subtract, words ordered by RAM
  logic signed [18:0] a_re;
  logic signed [18:0] a_im;
  logic signed [18:0] top_re;
  logic signed [18:0] top_im;
  logic signed [18:0] bottom_re;
  logic signed [18:0] bottom_im;
  logic signed [18:0] even_re;
  logic signed [18:0] even_im;
  logic signed [18:0] odd_re;
  logic signed [18:0] odd_im;
  logic [9:0]         sum_index;
  logic               sum_parity;
  logic               halve;

  assign a_re = 19'(signed'(a_aligned[15:0]));
  assign a_im = 19'(signed'(a_aligned[31:16]));
  assign top_re = a_re + 19'(t_re);
  assign top_im = a_im + 19'(t_im);
  assign bottom_re = a_re - 19'(t_re);
  assign bottom_im = a_im - 19'(t_im);

  always_ff @(posedge gated_clk) begin
    even_re <= write_parity ? bottom_re : top_re;
    even_im <= write_parity ? bottom_im : top_im;
    odd_re <= write_parity ? top_re : bottom_re;
    odd_im <= write_parity ? top_im : bottom_im;
    sum_index <= write_index;
    sum_parity <= write_parity;
    halve <= fly_valid[2] && cfg_scale[stage];
  end

  // scaling and saturation
  logic               sum_last_stage;
  logic signed [18:0] sum_value [4];
  logic signed [18:0] rounded [4];
  logic signed [18:0] scaled [4];
  logic [15:0]        saturated [4];

  assign sum_last_stage = stage == LAST_STAGE;
  assign sum_value[0] = even_re;
  assign sum_value[1] = even_im;
  assign sum_value[2] = odd_re;
  assign sum_value[3] = odd_im;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      rounded[n] = sum_value[n] + 19'(halve);
      scaled[n] = halve ? (rounded[n] >>> 1) : sum_value[n];
      if (scaled[n] > 19'sd32767) begin
        saturated[n] = 16'h7FFF;
      end else if (scaled[n] < -19'sd32767) begin
        saturated[n] = 16'h8001;
      end else begin
        saturated[n] = scaled[n][15:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    ram0_wdata <= {saturated[1], saturated[0]};
    ram1_wdata <= {saturated[3], saturated[2]};
  end

  // write rows
  logic [8:0] write_lower;
  logic [8:0] write_upper;
  logic [8:0] load_row;

  assign write_lower = insert_row(sum_index[8:0], stage, 1'b0);
  assign write_upper = insert_row(sum_index[8:0], stage, 1'b1);
  assign load_row = bitrev_row(sum_index);

  always_ff @(posedge gated_clk) begin
    if (load_valid[3]) begin
      ram0_write_row <= load_row;
      ram1_write_row <= load_row;
    end else begin
      ram0_write_row <= sum_parity ? write_upper : write_lower;
      ram1_write_row <= sum_parity ? write_lower : write_upper;
    end
  end

  // write enables and last-stage flags
  logic load_write_even;
  logic load_write_odd;
  logic fly_write;

  assign load_write_even = load_valid[3] && !sum_parity;
  assign load_write_odd = load_valid[3] && sum_parity;
  assign fly_write = fly_valid[3] && !sum_last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_write <= 1'b0;
      ram1_write <= 1'b0;
      last_valid <= 1'b0;
      last_swap <= 1'b0;
    end else begin
      ram0_write <= load_write_even || fly_write;
      ram1_write <= load_write_odd || fly_write;
      last_valid <= fly_valid[3] && sum_last_stage;
      last_swap <= sum_parity;
    end
  end

  assign last_ahead_valid = fly_valid[3] && sum_last_stage;
  assign last_ahead_first = sum_index == 10'd0;

  assign datapath_enable = fly_request || read_valid[2] || load_issue || (|load_valid) || (|fly_valid);

  // checks
  // They apply once the bank has been in reset at a clock edge: a netlist
  // around the bank that starts from a random state can hold rst_n high for
  // its first cycle, before reset has acted. The flag drives only the
  // checks, so synthesis removes it. Unknown values are not counted.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  // one request a cycle on the multiplier and on each write port
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      multiplier_single: assert ((load_issue && read_valid[2]) !== 1'b1);
      write_port_single: assert ((load_valid[3] && fly_valid[3]) !== 1'b1);
    end
  end

  // the broadcast's last flag marks butterfly 511
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      last_butterfly: assert ((fly_request && bc_last && (fly_index != 9'd511)) !== 1'b1);
    end
  end

endmodule
