// Receive stream into the symbol buffers
//
// Words are counted per occasion as (antenna, subcarrier) and written into the buffer being filled.
// An occasion whose rx_last comes early is dropped at that word, and one that runs past 1,678 words
// is dropped up to its rx_last; both count as receive errors. rx_ready is registered, so it is
// computed from the state after the transfer of the current cycle.
module prach_top_ingress
  import prach_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,

  // buffer ownership
  input  logic        release_valid,
  input  logic        release_buffer,
  output logic [1:0]  buffer_full,

  // symbol buffer write
  output logic        write_valid,
  output logic        write_buffer,
  output logic        write_ram,
  output logic [8:0]  write_row,
  output logic        write_antenna,
  output logic [31:0] write_data,

  output logic        rx_error
);

  localparam logic [9:0] LAST_SUBCARRIER = 10'(NUM_SUBCARRIERS - 1);

  logic       accept;
  logic       ready;
  logic       ready_next;
  logic       fill_buffer;
  logic       antenna;
  logic [9:0] subcarrier;
  logic       dropping;
  logic       final_word;

  assign accept = rx_valid && ready;
  assign final_word = antenna && (subcarrier == LAST_SUBCARRIER);

  // next state
  logic       complete;
  logic       fill_buffer_next;
  logic [1:0] buffer_full_next;

  assign complete = accept && !dropping && rx_last && final_word;

  always_comb begin
    buffer_full_next = buffer_full;
    if (release_valid) begin
      buffer_full_next[release_buffer] = 1'b0;
    end
    if (complete) begin
      buffer_full_next[fill_buffer] = 1'b1;
    end
    fill_buffer_next = complete ? !fill_buffer : fill_buffer;
    ready_next = enable && !buffer_full_next[fill_buffer_next];
  end

  // rx_ready has an internal twin, so that the port flop drives only its pin. Both copies are kept,
  // since synthesis would merge them into one.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ready_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      fill_buffer <= 1'b0;
      antenna <= 1'b0;
      subcarrier <= '0;
      dropping <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      fill_buffer <= fill_buffer_next;
      rx_error <= 1'b0;

      if (accept) begin
        if (dropping) begin
          if (rx_last) begin
            dropping <= 1'b0;
          end
        end else if (rx_last || final_word) begin
          antenna <= 1'b0;
          subcarrier <= '0;
          if (!complete) begin
            rx_error <= 1'b1;
            dropping <= !rx_last;
          end
        end else if (subcarrier == LAST_SUBCARRIER) begin
          antenna <= 1'b1;
          subcarrier <= '0;
        end else begin
          subcarrier <= subcarrier + 10'd1;
        end
      end
    end
  end

  // write stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept && !dropping && (rx_last == final_word);
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= fill_buffer;
    write_ram <= subcarrier[9];
    write_row <= subcarrier[8:0];
    write_antenna <= antenna;
    write_data <= rx_data;
  end

endmodule
