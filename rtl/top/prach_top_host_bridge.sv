// Register port crossing between host_clk and clk
//
// A four-phase handshake carries each access. The host side holds address, write flag and write data
// and the core side holds read data, in registers without reset that load only while their own
// enable flop is set. Those enable flops are reset and stay clear from the start of a transfer to
// its end, so a reset of the other side never changes held data while it is being sampled.
module prach_top_host_bridge (
  // host side
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  // host side handshake
  logic        host_request;
  logic        host_hold_enable;
  logic        host_write;
  logic [7:0]  host_addr;
  logic [31:0] host_wdata;
  logic        core_ack_synced;
  logic        core_ack;
  logic [31:0] core_rdata;

  logic        host_request_next;
  logic        reg_ack_next;
  logic        host_capture_read;

  prach_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk(host_clk),
    .rst_n(host_rst_n),
    .d(core_ack),
    .q(core_ack_synced)
  );

  always_comb begin
    host_request_next = host_request;
    reg_ack_next = reg_ack;
    host_capture_read = 1'b0;
    if (!host_request && !reg_ack) begin
      if (host_hold_enable && reg_req) begin
        host_request_next = 1'b1;
      end
    end else if (host_request && !reg_ack) begin
      if (core_ack_synced) begin
        reg_ack_next = 1'b1;
        host_capture_read = !host_write;
      end
    end else if (!reg_req) begin
      host_request_next = 1'b0;
      reg_ack_next = 1'b0;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_request <= 1'b0;
      reg_ack <= 1'b0;
      host_hold_enable <= 1'b0;
      reg_rdata <= '0;
    end else begin
      host_request <= host_request_next;
      reg_ack <= reg_ack_next;
      host_hold_enable <= !host_request_next && !reg_ack_next && !core_ack_synced;
      if (host_capture_read) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // held request, no reset
  always_ff @(posedge host_clk) begin
    if (host_hold_enable) begin
      host_write <= reg_we;
      host_addr <= reg_addr;
      host_wdata <= reg_wdata;
    end
  end

  // core side handshake
  // A write is performed in the pending cycle and acknowledged at its end. A read also takes the
  // next cycle, in which the register file's registered read data reach the held read data.
  logic core_request_synced;
  logic core_pending;
  logic core_reading;

  prach_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(host_request),
    .q(core_request_synced)
  );

  logic core_start;

  assign core_start = core_request_synced && !core_ack && !core_pending && !core_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pending <= 1'b0;
      core_reading <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_pending <= core_start;
      core_reading <= core_pending && !access_write;
      if ((core_pending && access_write) || core_reading) begin
        core_ack <= 1'b1;
      end else if (!core_request_synced) begin
        core_ack <= 1'b0;
      end
    end
  end

  // request copy, loaded on the synchronized request edge
  always_ff @(posedge clk) begin
    if (core_start) begin
      access_write <= host_write;
      access_addr <= host_addr;
      access_wdata <= host_wdata;
    end
  end

  // held read data, loaded only in the read cycle before the acknowledge rises
  always_ff @(posedge clk) begin
    if (core_reading) begin
      core_rdata <= read_data;
    end
  end

  assign access_valid = core_pending;

endmodule
