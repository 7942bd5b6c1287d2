// Scan shift through every chain of a gate-level netlist (define TOP_LEVEL for prach_top, else prach_bank)
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // expected length of each chain, from the script's trace of the netlist
  logic [31:0] expected_length [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  // design in shift mode, every other input low
`ifdef TOP_LEVEL
  prach_top dut (
    .clk(clk), .rst_n(1'b1), .host_clk(clk), .host_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .rx_valid(1'b0), .rx_ready(), .rx_data(32'd0), .rx_last(1'b0),
    .rpt_valid(), .rpt_ready(1'b0), .rpt_data(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(8'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata()
  );
`else
  prach_bank dut (
    .clk(clk), .rst_n(1'b1), .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .bc_valid(1'b0), .bc_data(32'd0), .bc_coef(32'd0), .bc_ctrl(13'd0),
    .cfg_doppler(5'd0), .cfg_scale(10'd0), .cfg_ncs(10'd0), .cfg_zones(7'd0), .cfg_group(7'd0),
    .cfg_dstart(10'd0), .cfg_threshold(16'd0), .res_valid(), .res_data()
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  string chain_file;
  int cycles;
  int seed;
  int longest;
  int failures;
  int measured;
  bit aligned;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++)
      expected_length[c] = 'x;
    $readmemh(chain_file, expected_length, 0, CHAINS - 1);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(expected_length[c]) || expected_length[c] == 0) begin
        $display("SCAN FAIL no length for chain %0d in %s", c, chain_file);
        $finish;
      end
      if (expected_length[c] > longest)
        longest = expected_length[c];
    end
    cycles = longest + 200;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    // shift a random stream, sampling scan_out before each new bit
    seed = 1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++)
        sent[t][c] = $random(seed);
      scan_in = sent[t];
    end

    // Each chain must give back the stream delayed by exactly its length.
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured = -1;
      for (int delay = 1; delay < cycles - 100 && measured < 0; delay++) begin
        aligned = 1;
        for (int t = delay; t < cycles; t++)
          if (seen[t][c] !== sent[t - delay][c])
            aligned = 0;
        if (aligned)
          measured = delay;
      end
      if (measured == expected_length[c]) begin
        $display("SCAN chain %0d length %0d ok", c, measured);
      end else begin
        $display("SCAN FAIL chain %0d length %0d expected, %0d measured", c, expected_length[c], measured);
        failures++;
      end
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
