// Broadcast register stage driving all four banks
module prach_top_broadcast
  import prach_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      control_valid,
  input  logic [BC_CTRL_WIDTH-1:0]  control,
  input  logic [31:0]               data,
  input  logic [31:0]               coef,
  input  logic [NUM_BANKS-1:0][4:0] doppler,
  input  logic [9:0]                scale,
  input  logic [9:0]                ncs,
  input  logic [15:0]               threshold,
  input  logic [6:0]                zones,
  input  logic [6:0]                group,
  input  logic [9:0]                dstart,

  output logic                      bc_valid,
  output logic [BC_CTRL_WIDTH-1:0]  bc_ctrl,
  output logic [31:0]               bc_data,
  output logic [31:0]               bc_coef,
  output logic [NUM_BANKS-1:0][4:0] cfg_doppler,
  output logic [9:0]                cfg_scale,
  output logic [9:0]                cfg_ncs,
  output logic [15:0]               cfg_threshold,
  output logic [6:0]                cfg_zones,
  output logic [6:0]                cfg_group,
  output logic [9:0]                cfg_dstart
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_ctrl <= '0;
      cfg_doppler <= '0;
      cfg_scale <= '0;
      cfg_ncs <= '0;
      cfg_threshold <= '0;
      cfg_zones <= '0;
      cfg_group <= '0;
      cfg_dstart <= '0;
    end else begin
      bc_valid <= control_valid;
      bc_ctrl <= control;
      cfg_doppler <= doppler;
      cfg_scale <= scale;
      cfg_ncs <= ncs;
      cfg_threshold <= threshold;
      cfg_zones <= zones;
      cfg_group <= group;
      cfg_dstart <= dstart;
    end
  end

  always_ff @(posedge clk) begin
    bc_data <= data;
    bc_coef <= coef;
  end

endmodule
