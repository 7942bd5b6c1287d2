// Report output register
module prach_top_egress
  import prach_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  logic [REPORT_WIDTH-1:0] word,
  output logic                    space,

  output logic                    rpt_valid,
  input  logic                    rpt_ready,
  output logic [REPORT_WIDTH-1:0] rpt_data,

  output logic                    end_word_sent
);

  // the word on offer is taken when the register is empty or being emptied
  assign space = !rpt_valid || rpt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data <= '0;
    end else if (space) begin
      rpt_valid <= load;
      rpt_data <= word;
    end
  end

  // registered to keep rpt_ready off the occasion counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_word_sent <= 1'b0;
    end else begin
      end_word_sent <= rpt_valid && rpt_ready && rpt_data[REPORT_WIDTH-1];
    end
  end

endmodule
