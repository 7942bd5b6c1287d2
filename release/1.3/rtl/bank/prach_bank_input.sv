// Input registers, alignment line and load issue
// During a load the data enter a line of ALIGN_DEPTH registers and the reference a line of
// ALIGN_DEPTH/2, so the word at data tap ALIGN_DEPTH/2 - d meets Z[k] as X[k+d]. We force the
// first -d products of a load to zero because their taps still hold words from before the load.
// The reference line also delays the twiddles by three cycles to meet the butterfly read data.
module prach_bank_input #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pins
  input  logic        bc_valid,
  input  logic [31:0] bc_data,
  input  logic [31:0] bc_coef,
  input  logic [12:0] bc_ctrl,
  input  logic [4:0]  cfg_doppler,
  input  logic [9:0]  cfg_scale,
  input  logic [9:0]  cfg_ncs,
  input  logic [6:0]  cfg_zones,
  input  logic [6:0]  cfg_group,
  input  logic [9:0]  cfg_dstart,
  input  logic [15:0] cfg_threshold,

  // registered broadcast and configuration
  output logic        valid,
  output logic [1:0]  phase,
  output logic [3:0]  stage,
  output logic        antenna,
  output logic        first,
  output logic        last,
  output logic        pass,
  output logic [9:0]  scale,
  output logic [9:0]  ncs,
  output logic [6:0]  zones,
  output logic [6:0]  group,
  output logic [9:0]  dstart,
  output logic [15:0] threshold,

  // load products and twiddles
  output logic        load_issue,
  output logic        load_first,
  output logic [31:0] load_data,
  output logic [31:0] load_coef,
  output logic [31:0] twiddle
);

  import prach_pkg::*;

  localparam int HALF = ALIGN_DEPTH / 2;
  localparam int COEF_DEPTH = (HALF > 3) ? HALF : 3;
  localparam int TWIDDLE_TAP = 3;

  // pin registers
  logic [31:0] data;
  logic [31:0] coef;
  logic [4:0]  doppler;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      phase <= PHASE_IDLE;
      stage <= '0;
      antenna <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      pass <= 1'b0;
    end else begin
      valid <= bc_valid;
      phase <= bc_ctrl[BC_PHASE_LSB+:2];
      stage <= bc_ctrl[BC_STAGE_LSB+:4];
      antenna <= bc_ctrl[BC_ANTENNA];
      first <= bc_ctrl[BC_FIRST];
      last <= bc_ctrl[BC_LAST];
      pass <= bc_ctrl[BC_PASS];
    end
  end

  always_ff @(posedge clk) begin
    data <= bc_data;
    coef <= bc_coef;
    doppler <= cfg_doppler;
    scale <= cfg_scale;
    ncs <= cfg_ncs;
    zones <= cfg_zones;
    group <= cfg_group;
    dstart <= cfg_dstart;
    threshold <= cfg_threshold;
  end

  // load words on their way to the multiplier
  logic                  load_word;
  logic [HALF:1]         load_line;
  logic [HALF:1]         first_line;
  logic [COEF_DEPTH-1:1] valid_line;

  assign load_word = valid && (phase == PHASE_LOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_line <= '0;
      first_line <= '0;
      valid_line <= '0;
    end else begin
      load_line <= {load_line[HALF-1:1], load_word};
      first_line <= {first_line[HALF-1:1], first};
      valid_line <= {valid_line[COEF_DEPTH-2:1], valid};
    end
  end

  assign load_issue = load_line[HALF];
  assign load_first = first_line[HALF];

  // clock gates
  logic data_clk;
  logic coef_clk;
  logic data_enable;
  logic coef_enable;

  assign data_enable = load_word || (|load_line[HALF-1:1]);
  assign coef_enable = valid || (|valid_line);

  prach_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  prach_clock_gate u_coef_gate (
    .clk(clk),
    .enable(coef_enable),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  // alignment line, tap 0 being the input register
  logic [31:0] data_line [1:ALIGN_DEPTH];
  logic [31:0] coef_line [1:COEF_DEPTH];

  always_ff @(posedge data_clk) begin
    data_line[1] <= data;
    for (int n = 2; n <= ALIGN_DEPTH; n++) begin
      data_line[n] <= data_line[n-1];
    end
  end

  always_ff @(posedge coef_clk) begin
    coef_line[1] <= coef;
    for (int n = 2; n <= COEF_DEPTH; n++) begin
      coef_line[n] <= coef_line[n-1];
    end
  end

  // tap selection and band-edge mask
  logic [ALIGN_DEPTH:0] tap_select;
  logic [4:0]           tap_index;
  logic [31:0]          tap_word;
  logic [4:0]           edge_start;
  logic [4:0]           edge_count;
  logic                 edge_masked;
  logic                 load_ahead;
  logic                 first_ahead;

  assign tap_index = 5'(HALF) - doppler;
  assign load_ahead = load_line[HALF-1];
  assign first_ahead = first_line[HALF-1];
  assign edge_start = doppler[4] ? -doppler : 5'd0;
  assign edge_masked = edge_count != 5'd0;

  always_ff @(posedge clk) begin
    for (int n = 0; n <= ALIGN_DEPTH; n++) begin
      tap_select[n] <= tap_index == 5'(n);
    end
  end

  always_comb begin
    tap_word = data & {32{tap_select[0]}};
    for (int n = 1; n <= ALIGN_DEPTH; n++) begin
      tap_word = tap_word | (data_line[n] & {32{tap_select[n]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count <= '0;
    end else if (load_ahead) begin
      if (first_ahead) begin
        edge_count <= edge_start;
      end else if (edge_masked) begin
        edge_count <= edge_count - 5'd1;
      end
    end
  end

  assign load_data = edge_masked ? 32'd0 : tap_word;
  assign load_coef = coef_line[HALF];
  assign twiddle = coef_line[TWIDDLE_TAP];

endmodule
