// Four-state reset check of prach_top: from an all-X start, both resets at their minimum length
`timescale 1ns/1ps

module reset_xstate_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real HOST_PERIOD = 20.0;
  localparam int CORE_RESET_CYCLES = 24;
  localparam int HOST_RESET_CYCLES = 10;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;

  wire        rx_ready;
  wire        rpt_valid;
  wire [63:0] rpt_data;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [20:0] scan_out;

  // Inputs idle, the report sink ready, scan off. Every register and RAM starts at X.
  prach_top dut (
    .clk(clk), .rst_n(rst_n), .host_clk(host_clk), .host_rst_n(host_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(21'd0), .scan_out(scan_out),
    .rx_valid(1'b0), .rx_ready(rx_ready), .rx_data(32'd0), .rx_last(1'b0),
    .rpt_valid(rpt_valid), .rpt_ready(1'b1), .rpt_data(rpt_data),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HOST_PERIOD / 2) host_clk = ~host_clk;

  // resets at their minimum length, released on a falling edge of their own clock
  int core_released = 0;
  int host_released = 0;
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1;
  end
  initial begin
    repeat (HOST_RESET_CYCLES) @(posedge host_clk);
    @(negedge host_clk);
    host_rst_n = 1'b1;
    host_released = 1;
  end

  // Control outputs must be known in every cycle after the reset.
  // rpt_data may be X only while rpt_valid is 0, and reg_rdata only while reg_ack is 0.
  // scan_out carries chain data, so it is judged only in shift, by the scan test.
  int errors = 0;
  int checked = 0;
  task automatic check(string name, logic [63:0] value, bit qualified);
    if (qualified && $isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("RESET FAIL %t: %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_released && host_released) begin
      checked++;
      check("rx_ready", rx_ready, 1);
      check("rpt_valid", rpt_valid, 1);
      check("rpt_data", rpt_data, rpt_valid === 1'b1);
    end
  end

  always @(negedge host_clk) begin
    if (core_released && host_released) begin
      check("reg_ack", reg_ack, 1);
      check("reg_rdata", reg_rdata, reg_ack === 1'b1);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_released && host_released);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("RESET rx_ready %b rpt_valid %b reg_ack %b, checked in %0d clk cycles after both resets", rx_ready,
             rpt_valid, reg_ack, checked);
    if (errors == 0 && checked > 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL %0d unknown values", errors);
    $finish;
  end

endmodule
