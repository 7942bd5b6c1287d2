// PRACH detector top level: ingress, symbol buffers, sequencer, reference generator, broadcast,
// four hypothesis banks, arrival merge, report egress, registers and host bridge
module prach_top
  import prach_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    host_clk,
  input  logic                    host_rst_n,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_WIDTH-1:0]   scan_in,
  output logic [SCAN_WIDTH-1:0]   scan_out,

  input  logic                    rx_valid,
  output logic                    rx_ready,
  input  logic [31:0]             rx_data,
  input  logic                    rx_last,

  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [REPORT_WIDTH-1:0] rpt_data,

  input  logic                    reg_req,
  input  logic                    reg_we,
  input  logic [7:0]              reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  // resets
  logic core_rst_n;
  logic host_side_rst_n;

  prach_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // bank resets
  // Each bank's reset leaves a register of its own, placed beside the bank's
  // rst_n pin, so that the top's share of the bank's reset budget is one
  // short net. The register asserts with core_rst_n and releases one clk
  // cycle after it, the same cycle in every bank. In test mode the tester's
  // reset passes straight through, as at the synchronizer.
  logic [NUM_BANKS-1:0] bank_rst_q;
  logic [NUM_BANKS-1:0] bank_rst_n;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_reset
    logic release_q;

    // kept, since synthesis would merge the four equal registers into one
    (* keep *) always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) release_q <= 1'b0;
      else             release_q <= 1'b1;
    end

    assign bank_rst_q[b] = release_q;
    assign bank_rst_n[b] = test_mode ? core_rst_n : bank_rst_q[b];
  end

  prach_reset_sync u_host_reset_sync (
    .clk(host_clk),
    .rst_n_in(host_rst_n),
    .test_mode(test_mode),
    .rst_n_out(host_side_rst_n)
  );

  // registers
  logic                          access_valid;
  logic                          access_write;
  logic [7:0]                    access_addr;
  logic [31:0]                   access_wdata;
  logic [31:0]                   access_rdata;
  logic                          enable;
  logic [3:0]                    roots;
  logic [9:0]                    ncs;
  logic [15:0]                   threshold;
  logic [9:0]                    scale;
  logic [NUM_BANKS-1:0][4:0]     doppler;
  logic [NUM_BANKS-1:0]          bank_enable;
  logic [MAX_ROOTS-1:0][9:0]     root_u;
  logic [MAX_ROOTS-1:0][9:0]     root_q;
  logic [MAX_ROOTS-1:0][6:0]     root_zones;
  logic [MAX_ROOTS-1:0][6:0]     root_group;
  logic [MAX_ROOTS-1:0][9:0]     root_dstart;
  logic [15:0]                   occasions;
  logic                          end_word_sent;
  logic [2:0]                    arrival_drops;
  logic                          rx_error;
  logic                          sequencer_busy;
  logic                          merge_idle;
  logic                          occasion_busy;
  logic                          reports_pending;
  logic [1:0]                    buffer_full;

  prach_top_host_bridge u_host_bridge (
    .host_clk(host_clk),
    .host_rst_n(host_side_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_data(access_rdata)
  );

  prach_top_regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .read_data(access_rdata),
    .enable(enable),
    .roots(roots),
    .ncs(ncs),
    .threshold(threshold),
    .scale(scale),
    .doppler(doppler),
    .bank_enable(bank_enable),
    .root_u(root_u),
    .root_q(root_q),
    .root_zones(root_zones),
    .root_group(root_group),
    .root_dstart(root_dstart),
    .busy(occasion_busy),
    .buffer_full(buffer_full),
    .reports_pending(reports_pending),
    .end_word_sent(end_word_sent),
    .arrival_drops(arrival_drops),
    .rx_error(rx_error),
    .occasions(occasions)
  );

  // ingress and symbol buffers
  logic        release_valid;
  logic        release_buffer;
  logic        write_valid;
  logic        write_buffer;
  logic        write_ram;
  logic [8:0]  write_row;
  logic        write_antenna;
  logic [31:0] write_data;
  logic        read_valid;
  logic        read_buffer;
  logic        read_ram;
  logic [8:0]  read_row;
  logic        read_antenna;
  logic [31:0] read_word;

  prach_top_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(enable),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .buffer_full(buffer_full),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_ram(write_ram),
    .write_row(write_row),
    .write_antenna(write_antenna),
    .write_data(write_data),
    .rx_error(rx_error)
  );

  prach_top_symbuf u_symbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .write_valid(write_valid),
    .write_buffer(write_buffer),
    .write_ram(write_ram),
    .write_row(write_row),
    .write_antenna(write_antenna),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_ram(read_ram),
    .read_row(read_row),
    .read_antenna(read_antenna),
    .read_word(read_word)
  );

  // sequencer and reference generator
  logic [9:0]                shadow_ncs;
  logic [15:0]               shadow_threshold;
  logic [9:0]                shadow_scale;
  logic [NUM_BANKS-1:0][4:0] shadow_doppler;
  logic [NUM_BANKS-1:0]      shadow_bank_enable;
  logic [6:0]                pass_zones;
  logic [6:0]                pass_group;
  logic [9:0]                pass_dstart;
  logic                      setup_start;
  logic [9:0]                setup_u;
  logic [9:0]                setup_q;
  logic                      setup_busy;
  logic                      issue_valid;
  logic                      issue_load;
  logic                      issue_zero;
  logic [9:0]                issue_index;
  logic [3:0]                issue_stage;
  logic                      control_valid;
  logic [BC_CTRL_WIDTH-1:0]  control;
  logic                      pass_start;
  logic [9:0]                pass_base;
  logic                      pass_final;
  logic                      merge_collecting;
  logic [31:0]               coef;

  // The sequencer goes idle on the edge that starts the final pass, and the merge leaves idle one edge
  // later, so the pass start itself counts as busy.
  assign occasion_busy = sequencer_busy || pass_start || !merge_idle;

  prach_top_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .roots(roots),
    .ncs(ncs),
    .threshold(threshold),
    .scale(scale),
    .doppler(doppler),
    .bank_enable(bank_enable),
    .root_u(root_u),
    .root_q(root_q),
    .root_zones(root_zones),
    .root_group(root_group),
    .root_dstart(root_dstart),
    .shadow_ncs(shadow_ncs),
    .shadow_threshold(shadow_threshold),
    .shadow_scale(shadow_scale),
    .shadow_doppler(shadow_doppler),
    .shadow_bank_enable(shadow_bank_enable),
    .pass_zones(pass_zones),
    .pass_group(pass_group),
    .pass_dstart(pass_dstart),
    .buffer_full(buffer_full),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .read_valid(read_valid),
    .read_buffer(read_buffer),
    .read_ram(read_ram),
    .read_row(read_row),
    .read_antenna(read_antenna),
    .setup_start(setup_start),
    .setup_u(setup_u),
    .setup_q(setup_q),
    .setup_busy(setup_busy),
    .issue_valid(issue_valid),
    .issue_load(issue_load),
    .issue_zero(issue_zero),
    .issue_index(issue_index),
    .issue_stage(issue_stage),
    .control_valid(control_valid),
    .control(control),
    .pass_start(pass_start),
    .pass_base(pass_base),
    .pass_final(pass_final),
    .merge_idle(merge_idle),
    .merge_collecting(merge_collecting),
    .busy(sequencer_busy)
  );

  prach_top_coefgen u_coefgen (
    .clk(clk),
    .rst_n(core_rst_n),
    .setup_start(setup_start),
    .setup_u(setup_u),
    .setup_q(setup_q),
    .setup_busy(setup_busy),
    .issue_valid(issue_valid),
    .issue_load(issue_load),
    .issue_zero(issue_zero),
    .issue_index(issue_index),
    .issue_stage(issue_stage),
    .coef(coef)
  );

  // broadcast
  logic                      bc_valid;
  logic [BC_CTRL_WIDTH-1:0]  bc_ctrl;
  logic [31:0]               bc_data;
  logic [31:0]               bc_coef;
  logic [NUM_BANKS-1:0][4:0] cfg_doppler;
  logic [9:0]                cfg_scale;
  logic [9:0]                cfg_ncs;
  logic [15:0]               cfg_threshold;
  logic [6:0]                cfg_zones;
  logic [6:0]                cfg_group;
  logic [9:0]                cfg_dstart;

  prach_top_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .control_valid(control_valid),
    .control(control),
    .data(read_word),
    .coef(coef),
    .doppler(shadow_doppler),
    .scale(shadow_scale),
    .ncs(shadow_ncs),
    .threshold(shadow_threshold),
    .zones(pass_zones),
    .group(pass_group),
    .dstart(pass_dstart),
    .bc_valid(bc_valid),
    .bc_ctrl(bc_ctrl),
    .bc_data(bc_data),
    .bc_coef(bc_coef),
    .cfg_doppler(cfg_doppler),
    .cfg_scale(cfg_scale),
    .cfg_ncs(cfg_ncs),
    .cfg_threshold(cfg_threshold),
    .cfg_zones(cfg_zones),
    .cfg_group(cfg_group),
    .cfg_dstart(cfg_dstart)
  );

  // hypothesis banks
  logic [NUM_BANKS-1:0]                res_valid;
  logic [NUM_BANKS-1:0][RES_WIDTH-1:0] res_data;

  prach_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .bc_coef(bc_coef),
    .bc_ctrl(bc_ctrl),
    .cfg_doppler(cfg_doppler[0]),
    .cfg_scale(cfg_scale),
    .cfg_ncs(cfg_ncs),
    .cfg_zones(cfg_zones),
    .cfg_group(cfg_group),
    .cfg_dstart(cfg_dstart),
    .cfg_threshold(cfg_threshold),
    .res_valid(res_valid[0]),
    .res_data(res_data[0])
  );

  prach_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .bc_coef(bc_coef),
    .bc_ctrl(bc_ctrl),
    .cfg_doppler(cfg_doppler[1]),
    .cfg_scale(cfg_scale),
    .cfg_ncs(cfg_ncs),
    .cfg_zones(cfg_zones),
    .cfg_group(cfg_group),
    .cfg_dstart(cfg_dstart),
    .cfg_threshold(cfg_threshold),
    .res_valid(res_valid[1]),
    .res_data(res_data[1])
  );

  prach_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .bc_coef(bc_coef),
    .bc_ctrl(bc_ctrl),
    .cfg_doppler(cfg_doppler[2]),
    .cfg_scale(cfg_scale),
    .cfg_ncs(cfg_ncs),
    .cfg_zones(cfg_zones),
    .cfg_group(cfg_group),
    .cfg_dstart(cfg_dstart),
    .cfg_threshold(cfg_threshold),
    .res_valid(res_valid[2]),
    .res_data(res_data[2])
  );

  prach_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .bc_valid(bc_valid),
    .bc_data(bc_data),
    .bc_coef(bc_coef),
    .bc_ctrl(bc_ctrl),
    .cfg_doppler(cfg_doppler[3]),
    .cfg_scale(cfg_scale),
    .cfg_ncs(cfg_ncs),
    .cfg_zones(cfg_zones),
    .cfg_group(cfg_group),
    .cfg_dstart(cfg_dstart),
    .cfg_threshold(cfg_threshold),
    .res_valid(res_valid[3]),
    .res_data(res_data[3])
  );

  // the flow stitches the top's own chains
  assign scan_out[SCAN_WIDTH-1:NUM_BANKS*BANK_SCAN_CHAINS] = '0;

  // merge and reports
  logic [NUM_BANKS-1:0]    merge_valid;
  logic                    report_load;
  logic [REPORT_WIDTH-1:0] report_word;
  logic                    report_space;

  // A masked bank's results stop here, but its done word passes, so the pass still ends when every
  // bank is done.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_merge_valid
    assign merge_valid[b] = res_valid[b] && (shadow_bank_enable[b] || res_data[b][RES_DONE]);
  end

  prach_top_merge u_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_base(pass_base),
    .pass_final(pass_final),
    .doppler(shadow_doppler),
    .res_valid(merge_valid),
    .res_data(res_data),
    .report_load(report_load),
    .report_word(report_word),
    .report_space(report_space),
    .end_word_sent(end_word_sent),
    .occasions(occasions),
    .idle(merge_idle),
    .collecting(merge_collecting),
    .reports_pending(reports_pending),
    .arrival_drops(arrival_drops)
  );

  prach_top_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .load(report_load),
    .word(report_word),
    .space(report_space),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .end_word_sent(end_word_sent)
  );

endmodule
