// Hypothesis bank: alignment, IFFT correlation, delay profile and last pass for one Doppler hypothesis
module prach_bank #(
  parameter int ALIGN_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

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

  output logic        res_valid,
  output logic [58:0] res_data
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // input registers and alignment line
  logic        valid;
  logic [1:0]  phase;
  logic [3:0]  stage;
  logic        antenna;
  logic        first;
  logic        last;
  logic        pass;
  logic [9:0]  scale;
  logic [9:0]  ncs;
  logic [6:0]  zones;
  logic [6:0]  group;
  logic [9:0]  dstart;
  logic [15:0] threshold;
  logic        load_issue;
  logic        load_first;
  logic [31:0] load_data;
  logic [31:0] load_coef;
  logic [31:0] twiddle;

  prach_bank_input #(
    .ALIGN_DEPTH(ALIGN_DEPTH)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .bc_coef(bc_coef),
    .bc_ctrl(bc_ctrl),
    .cfg_doppler(cfg_doppler),
    .cfg_scale(cfg_scale),
    .cfg_ncs(cfg_ncs),
    .cfg_zones(cfg_zones),
    .cfg_group(cfg_group),
    .cfg_dstart(cfg_dstart),
    .cfg_threshold(cfg_threshold),
    .valid(valid),
    .phase(phase),
    .stage(stage),
    .antenna(antenna),
    .first(first),
    .last(last),
    .pass(pass),
    .scale(scale),
    .ncs(ncs),
    .zones(zones),
    .group(group),
    .dstart(dstart),
    .threshold(threshold),
    .load_issue(load_issue),
    .load_first(load_first),
    .load_data(load_data),
    .load_coef(load_coef),
    .twiddle(twiddle)
  );

  // FFT engine and IFFT RAMs
  logic        fft_read;
  logic [8:0]  fft0_read_row;
  logic [8:0]  fft1_read_row;
  logic [31:0] fft0_rdata;
  logic [31:0] fft1_rdata;
  logic        fft0_write;
  logic        fft1_write;
  logic [8:0]  fft0_write_row;
  logic [8:0]  fft1_write_row;
  logic [31:0] fft0_wdata;
  logic [31:0] fft1_wdata;
  logic        last_ahead_valid;
  logic        last_ahead_first;
  logic        last_valid;
  logic        last_swap;
  logic        last_antenna;

  prach_bank_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bc_valid(valid),
    .bc_phase(phase),
    .bc_stage(stage),
    .bc_antenna(antenna),
    .bc_first(first),
    .bc_last(last),
    .cfg_scale(scale),
    .load_issue(load_issue),
    .load_first(load_first),
    .load_data(load_data),
    .load_coef(load_coef),
    .twiddle(twiddle),
    .ram_read(fft_read),
    .ram0_read_row(fft0_read_row),
    .ram1_read_row(fft1_read_row),
    .ram0_rdata(fft0_rdata),
    .ram1_rdata(fft1_rdata),
    .ram0_write(fft0_write),
    .ram1_write(fft1_write),
    .ram0_write_row(fft0_write_row),
    .ram1_write_row(fft1_write_row),
    .ram0_wdata(fft0_wdata),
    .ram1_wdata(fft1_wdata),
    .last_ahead_valid(last_ahead_valid),
    .last_ahead_first(last_ahead_first),
    .last_valid(last_valid),
    .last_swap(last_swap),
    .antenna(last_antenna)
  );

  // IFFT RAMs
  // FFT word a sits in u_fftram{a[9], parity(a)} at row a[8:1], so the engine's rows for
  // parity p select the macro by bit 8. Read data pass the capture registers before the
  // choice between macros, so the select bit is delayed to match them.
  logic [3:0]  fftram_read;
  logic [3:0]  fftram_write;
  logic [31:0] fftram_rdata [4];
  logic [1:0]  fft_high_macro;
  logic [1:0]  fft_high_capture;

  assign fftram_read[0] = fft_read && !fft0_read_row[8];
  assign fftram_read[1] = fft_read && !fft1_read_row[8];
  assign fftram_read[2] = fft_read && fft0_read_row[8];
  assign fftram_read[3] = fft_read && fft1_read_row[8];
  assign fftram_write[0] = fft0_write && !fft0_write_row[8];
  assign fftram_write[1] = fft1_write && !fft1_write_row[8];
  assign fftram_write[2] = fft0_write && fft0_write_row[8];
  assign fftram_write[3] = fft1_write && fft1_write_row[8];

  prach_ram_2p256x32 u_fftram0 (
    .clk(clk),
    .read(fftram_read[0]),
    .read_addr(fft0_read_row[7:0]),
    .rdata(fftram_rdata[0]),
    .write(fftram_write[0]),
    .write_addr(fft0_write_row[7:0]),
    .wdata(fft0_wdata)
  );

  prach_ram_2p256x32 u_fftram1 (
    .clk(clk),
    .read(fftram_read[1]),
    .read_addr(fft1_read_row[7:0]),
    .rdata(fftram_rdata[1]),
    .write(fftram_write[1]),
    .write_addr(fft1_write_row[7:0]),
    .wdata(fft1_wdata)
  );

  prach_ram_2p256x32 u_fftram2 (
    .clk(clk),
    .read(fftram_read[2]),
    .read_addr(fft0_read_row[7:0]),
    .rdata(fftram_rdata[2]),
    .write(fftram_write[2]),
    .write_addr(fft0_write_row[7:0]),
    .wdata(fft0_wdata)
  );

  prach_ram_2p256x32 u_fftram3 (
    .clk(clk),
    .read(fftram_read[3]),
    .read_addr(fft1_read_row[7:0]),
    .rdata(fftram_rdata[3]),
    .write(fftram_write[3]),
    .write_addr(fft1_write_row[7:0]),
    .wdata(fft1_wdata)
  );

  always_ff @(posedge clk) begin
    fft_high_macro <= {fft1_read_row[8], fft0_read_row[8]};
    fft_high_capture <= fft_high_macro;
  end

  assign fft0_rdata = fft_high_capture[0] ? fftram_rdata[2] : fftram_rdata[0];
  assign fft1_rdata = fft_high_capture[1] ? fftram_rdata[3] : fftram_rdata[1];

  // power unit
  logic        power_read;
  logic [8:0]  power_read_row;
  logic        power_write;
  logic [8:0]  power_write_row;
  logic [31:0] prof0_wdata;
  logic [31:0] prof1_wdata;
  logic [31:0] prof0_rdata;
  logic [31:0] prof1_rdata;
  logic [41:0] noise;

  prach_bank_power u_power (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ahead_valid(last_ahead_valid),
    .ahead_first(last_ahead_first),
    .antenna(last_antenna),
    .y_valid(last_valid),
    .y_swap(last_swap),
    .y_even(fft0_wdata),
    .y_odd(fft1_wdata),
    .read(power_read),
    .read_row(power_read_row),
    .ram0_rdata(prof0_rdata),
    .ram1_rdata(prof1_rdata),
    .write(power_write),
    .write_row(power_write_row),
    .ram0_wdata(prof0_wdata),
    .ram1_wdata(prof1_wdata),
    .noise(noise)
  );

  // peak detector
  logic       peak0_read;
  logic       peak1_read;
  logic [8:0] peak_read_row;

  prach_bank_peak u_peak (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pass(pass),
    .cfg_ncs(ncs),
    .cfg_zones(zones),
    .cfg_group(group),
    .cfg_dstart(dstart),
    .cfg_threshold(threshold),
    .noise(noise),
    .ram0_read(peak0_read),
    .ram1_read(peak1_read),
    .read_row(peak_read_row),
    .ram0_rdata(prof0_rdata),
    .ram1_rdata(prof1_rdata),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // profile RAMs
  // Bins 256b to 256b + 255 sit in u_profram{b}. The power unit's and the peak detector's
  // rows for half p (bins 512p to 512p + 511) select the macro by bit 8. Port A is shared
  // by the two, which never read in the same cycle.
  logic       prof0_read;
  logic       prof1_read;
  logic [8:0] prof0_read_row;
  logic [8:0] prof1_read_row;

  assign prof0_read = power_read || peak0_read;
  assign prof1_read = power_read || peak1_read;
  assign prof0_read_row = power_read ? power_read_row : peak_read_row;
  assign prof1_read_row = power_read ? power_read_row : peak_read_row;

  logic [3:0]  profram_read;
  logic [3:0]  profram_write;
  logic [31:0] profram_rdata [4];
  logic [1:0]  prof_high_macro;
  logic [1:0]  prof_high_capture;

  assign profram_read[0] = prof0_read && !prof0_read_row[8];
  assign profram_read[1] = prof0_read && prof0_read_row[8];
  assign profram_read[2] = prof1_read && !prof1_read_row[8];
  assign profram_read[3] = prof1_read && prof1_read_row[8];
  assign profram_write[0] = power_write && !power_write_row[8];
  assign profram_write[1] = power_write && power_write_row[8];
  assign profram_write[2] = power_write && !power_write_row[8];
  assign profram_write[3] = power_write && power_write_row[8];

  prach_ram_2p256x32 u_profram0 (
    .clk(clk),
    .read(profram_read[0]),
    .read_addr(prof0_read_row[7:0]),
    .rdata(profram_rdata[0]),
    .write(profram_write[0]),
    .write_addr(power_write_row[7:0]),
    .wdata(prof0_wdata)
  );

  prach_ram_2p256x32 u_profram1 (
    .clk(clk),
    .read(profram_read[1]),
    .read_addr(prof0_read_row[7:0]),
    .rdata(profram_rdata[1]),
    .write(profram_write[1]),
    .write_addr(power_write_row[7:0]),
    .wdata(prof0_wdata)
  );

  prach_ram_2p256x32 u_profram2 (
    .clk(clk),
    .read(profram_read[2]),
    .read_addr(prof1_read_row[7:0]),
    .rdata(profram_rdata[2]),
    .write(profram_write[2]),
    .write_addr(power_write_row[7:0]),
    .wdata(prof1_wdata)
  );

  prach_ram_2p256x32 u_profram3 (
    .clk(clk),
    .read(profram_read[3]),
    .read_addr(prof1_read_row[7:0]),
    .rdata(profram_rdata[3]),
    .write(profram_write[3]),
    .write_addr(power_write_row[7:0]),
    .wdata(prof1_wdata)
  );

  always_ff @(posedge clk) begin
    prof_high_macro <= {prof1_read_row[8], prof0_read_row[8]};
    prof_high_capture <= prof_high_macro;
  end

  assign prof0_rdata = prof_high_capture[0] ? profram_rdata[1] : profram_rdata[0];
  assign prof1_rdata = prof_high_capture[1] ? profram_rdata[3] : profram_rdata[2];

  // one reader a cycle on profile port A
  // Each check covers both macros of a half, since their rows share one
  // multiplexer. The IFFT RAMs' read ports have the engine as their only
  // requester, and their write ports are checked in the engine. The checks
  // apply once the bank has been in reset at a clock edge (see the FFT
  // engine's checks), and unknown values are not counted.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      profile0_read_single: assert ((power_read && peak0_read) !== 1'b1);
      profile1_read_single: assert ((power_read && peak1_read) !== 1'b1);
    end
  end

endmodule
