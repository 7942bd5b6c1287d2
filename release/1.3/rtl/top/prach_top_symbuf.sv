// Occasion buffers A (RAMs 0 and 1) and B (RAMs 2 and 3)
//
// Ingress writes one buffer while the sequencer reads the other, so a RAM never sees both in a cycle.
// Read data leave the wrapper capture registers two cycles after the address and are steered to
// the requested antenna without another register, which keeps the broadcast at four cycles.
module prach_top_symbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic        write_ram,
  input  logic [8:0]  write_row,
  input  logic        write_antenna,
  input  logic [31:0] write_data,

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic        read_ram,
  input  logic [8:0]  read_row,
  input  logic        read_antenna,
  output logic [31:0] read_word
);

  localparam int RAMS = 4;

  logic [RAMS-1:0] write_hit;
  logic [RAMS-1:0] read_hit;
  logic [63:0]     write_mask;
  logic [63:0]     ram_rdata [RAMS];

  assign write_mask = write_antenna ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    assign write_hit[i] = write_valid && ({write_buffer, write_ram} == 2'(i));
    assign read_hit[i] = read_valid && ({read_buffer, read_ram} == 2'(i));

    prach_ram_1p512x64 u_ram (
      .clk(clk),
      .enable(write_hit[i] || read_hit[i]),
      .write(write_hit[i]),
      .addr(write_hit[i] ? write_row : read_row),
      .wdata({write_data, write_data}),
      .wmask(write_mask),
      .rdata(ram_rdata[i])
    );
  end

  // read steering, aligned with the capture registers
  logic       read_valid_macro;
  logic [1:0] read_select_macro;
  logic       read_antenna_macro;
  logic       read_valid_capture;
  logic [1:0] read_select_capture;
  logic       read_antenna_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_macro <= 1'b0;
      read_valid_capture <= 1'b0;
    end else begin
      read_valid_macro <= read_valid;
      read_valid_capture <= read_valid_macro;
    end
  end

  always_ff @(posedge clk) begin
    read_select_macro <= {read_buffer, read_ram};
    read_antenna_macro <= read_antenna;
    read_select_capture <= read_select_macro;
    read_antenna_capture <= read_antenna_macro;
  end

  logic [63:0] selected_row;

  assign selected_row = ram_rdata[read_select_capture];

  always_comb begin
    if (!read_valid_capture) begin
      read_word = '0;
    end else if (read_antenna_capture) begin
      read_word = selected_row[63:32];
    end else begin
      read_word = selected_row[31:0];
    end
  end

  // one access per RAM and cycle
  for (genvar i = 0; i < RAMS; i++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        single_access: assert (!(write_hit[i] && read_hit[i]));
      end
    end
  end

endmodule
