// Register file in the core clock domain
module prach_top_regfile
  import prach_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // access from the host bridge
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [7:0]                    access_addr,
  input  logic [31:0]                   access_wdata,
  output logic [31:0]                   read_data,

  // configuration
  output logic                          enable,
  output logic [3:0]                    roots,
  output logic [9:0]                    ncs,
  output logic [15:0]                   threshold,
  output logic [9:0]                    scale,
  output logic [NUM_BANKS-1:0][4:0]     doppler,
  output logic [NUM_BANKS-1:0]          bank_enable,
  output logic [MAX_ROOTS-1:0][9:0]     root_u,
  output logic [MAX_ROOTS-1:0][9:0]     root_q,
  output logic [MAX_ROOTS-1:0][6:0]     root_zones,
  output logic [MAX_ROOTS-1:0][6:0]     root_group,
  output logic [MAX_ROOTS-1:0][9:0]     root_dstart,

  // status and events
  input  logic                          busy,
  input  logic [1:0]                    buffer_full,
  input  logic                          reports_pending,
  input  logic                          end_word_sent,
  input  logic [2:0]                    arrival_drops,
  input  logic                          rx_error,
  output logic [15:0]                   occasions
);

  logic [15:0] dropped;
  logic [15:0] rx_errors;
  logic        write_strobe;
  logic [31:0] read_value;

  assign write_strobe = access_valid && access_write;

  // read/write registers; the wider ones are clocked only when written. Their gates also open during
  // reset, so the reset values are taken even when simulation starts with the reset already low.
  logic write_ctrl;
  logic write_roots;
  logic write_ncs;
  logic write_threshold;
  logic write_scale;
  logic write_doppler;
  logic write_bank_enable;
  logic ncs_clk;
  logic threshold_clk;
  logic scale_clk;
  logic doppler_clk;

  assign write_ctrl = write_strobe && (access_addr == REG_CTRL);
  assign write_roots = write_strobe && (access_addr == REG_ROOTS);
  assign write_ncs = write_strobe && (access_addr == REG_NCS);
  assign write_threshold = write_strobe && (access_addr == REG_THRESHOLD);
  assign write_scale = write_strobe && (access_addr == REG_SCALE);
  assign write_doppler = write_strobe && (access_addr == REG_DOPPLER);
  assign write_bank_enable = write_strobe && (access_addr == REG_BANK_ENABLE);

  prach_clock_gate u_ncs_gate (
    .clk(clk),
    .enable(write_ncs || !rst_n),
    .test_enable(scan_en),
    .gated_clk(ncs_clk)
  );

  prach_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(write_threshold || !rst_n),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  prach_clock_gate u_scale_gate (
    .clk(clk),
    .enable(write_scale || !rst_n),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  prach_clock_gate u_doppler_gate (
    .clk(clk),
    .enable(write_doppler || !rst_n),
    .test_enable(scan_en),
    .gated_clk(doppler_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      roots <= 4'd8;
    end else begin
      if (write_ctrl) begin
        enable <= access_wdata[0];
      end
      if (write_roots) begin
        roots <= access_wdata[3:0];
      end
    end
  end

  always_ff @(posedge ncs_clk or negedge rst_n) begin
    if (!rst_n) begin
      ncs <= 10'd13;
    end else begin
      ncs <= access_wdata[9:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 16'h0A00;
    end else begin
      threshold <= access_wdata[15:0];
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 10'h3FF;
    end else begin
      scale <= access_wdata[9:0];
    end
  end

  always_ff @(posedge doppler_clk or negedge rst_n) begin
    if (!rst_n) begin
      doppler <= {5'sd1, 5'sd0, -5'sd1, -5'sd2};
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        doppler[b] <= access_wdata[8*b +: 5];
      end
    end
  end

  // bank mask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '1;
    end else if (write_bank_enable) begin
      bank_enable <= access_wdata[NUM_BANKS-1:0];
    end
  end

  for (genvar r = 0; r < MAX_ROOTS; r++) begin : g_root
    logic write_root;
    logic write_window;
    logic root_clk;
    logic window_clk;

    assign write_root = write_strobe && (access_addr == REG_ROOT_U + 8'(r));
    assign write_window = write_strobe && (access_addr == REG_ROOT_WIN + 8'(r));

    prach_clock_gate u_root_gate (
      .clk(clk),
      .enable(write_root || !rst_n),
      .test_enable(scan_en),
      .gated_clk(root_clk)
    );

    prach_clock_gate u_window_gate (
      .clk(clk),
      .enable(write_window || !rst_n),
      .test_enable(scan_en),
      .gated_clk(window_clk)
    );

    always_ff @(posedge root_clk or negedge rst_n) begin
      if (!rst_n) begin
        root_u[r] <= 10'd1;
        root_q[r] <= 10'd1;
      end else begin
        root_u[r] <= access_wdata[9:0];
        root_q[r] <= access_wdata[25:16];
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        root_zones[r] <= 7'd8;
        root_group[r] <= '0;
        root_dstart[r] <= '0;
      end else begin
        root_zones[r] <= access_wdata[6:0];
        root_group[r] <= access_wdata[14:8];
        root_dstart[r] <= access_wdata[25:16];
      end
    end
  end

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occasions <= '0;
      dropped <= '0;
      rx_errors <= '0;
    end else begin
      if (end_word_sent) begin
        occasions <= occasions + 16'd1;
      end
      if (dropped > 16'hFFFF - 16'(arrival_drops)) begin
        dropped <= 16'hFFFF;
      end else begin
        dropped <= dropped + 16'(arrival_drops);
      end
      if (rx_error && (rx_errors != 16'hFFFF)) begin
        rx_errors <= rx_errors + 16'd1;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (access_addr)
      REG_ID: begin
        read_value = BLOCK_ID;
      end
      REG_CTRL: begin
        read_value[0] = enable;
      end
      REG_STATUS: begin
        read_value[3:0] = {reports_pending, buffer_full, busy};
      end
      REG_ROOTS: begin
        read_value[3:0] = roots;
      end
      REG_NCS: begin
        read_value[9:0] = ncs;
      end
      REG_THRESHOLD: begin
        read_value[15:0] = threshold;
      end
      REG_SCALE: begin
        read_value[9:0] = scale;
      end
      REG_DOPPLER: begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          read_value[8*b +: 5] = doppler[b];
        end
      end
      REG_OCCASIONS: begin
        read_value[15:0] = occasions;
      end
      REG_DROPPED: begin
        read_value[15:0] = dropped;
      end
      REG_RX_ERRORS: begin
        read_value[15:0] = rx_errors;
      end
      REG_BANK_ENABLE: begin
        read_value[NUM_BANKS-1:0] = bank_enable;
      end
      default: begin
        for (int r = 0; r < MAX_ROOTS; r++) begin
          if (access_addr == REG_ROOT_U + 8'(r)) begin
            read_value[9:0] = root_u[r];
            read_value[25:16] = root_q[r];
          end
          if (access_addr == REG_ROOT_WIN + 8'(r)) begin
            read_value[6:0] = root_zones[r];
            read_value[14:8] = root_group[r];
            read_value[25:16] = root_dstart[r];
          end
        end
      end
    endcase
  end

  // The read is registered here, beside the registers it selects, and the bridge takes it one
  // cycle later. That cycle keeps the multiplexer off the path to the bridge's held read data.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= read_value;
    end
  end

endmodule
