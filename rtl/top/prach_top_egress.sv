// Report stage and output register
//
// A word from the merge waits in a stage register and then moves to the output register, which
// drives the rpt_ pins and nothing else. The merge may offer a word while the stage is empty, or
// while the output register is empty, since the stage then moves on in the same cycle. rpt_ready
// therefore reaches only this module's registers.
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

  logic                    stage_valid;
  logic [REPORT_WIDTH-1:0] stage_word;
  logic                    output_valid;
  logic                    output_end;
  logic                    output_free;
  logic                    output_load;

  assign space = !stage_valid || !output_valid;
  assign output_free = !output_valid || rpt_ready;
  assign output_load = output_free && stage_valid;

  // stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (space) begin
      stage_valid <= load;
    end else if (output_free) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (space) begin
      stage_word <= word;
    end
  end

  // output register
  // rpt_valid and the top data bit each have an internal twin, so that the port flops drive only
  // their pins. Both copies are kept, since synthesis would merge them into one.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (output_free) begin
      rpt_valid <= stage_valid;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= stage_valid;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else if (output_load) begin
      rpt_data <= stage_word;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_end <= 1'b0;
    end else if (output_load) begin
      output_end <= stage_word[REPORT_WIDTH-1];
    end
  end

  // registered to keep rpt_ready off the occasion counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_word_sent <= 1'b0;
    end else begin
      end_word_sent <= output_valid && rpt_ready && output_end;
    end
  end

endmodule
