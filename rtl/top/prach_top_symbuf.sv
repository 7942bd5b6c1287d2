// Occasion buffers A (RAMs 0 to 3) and B (RAMs 4 to 7)
//
// Subcarrier k of a buffer sits in its RAM k[9:8] at row k[7:0], so RAM 3 holds k 768 to 838.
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

  localparam int RAMS = 8;

  logic [2:0]      write_select;
  logic [2:0]      read_select;
  logic [RAMS-1:0] write_hit;
  logic [RAMS-1:0] read_hit;
  logic [63:0]     write_mask;
  logic [63:0]     ram_rdata [RAMS];

  assign write_select = {write_buffer, write_ram, write_row[8]};
  assign read_select = {read_buffer, read_ram, read_row[8]};
  assign write_mask = write_antenna ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar i = 0; i < RAMS; i++) begin : g_ram
    assign write_hit[i] = write_valid && (write_select == 3'(i));
    assign read_hit[i] = read_valid && (read_select == 3'(i));

    prach_ram_1p256x64 u_ram (
      .clk(clk),
      .enable(write_hit[i] || read_hit[i]),
      .write(write_hit[i]),
      .addr(write_hit[i] ? write_row[7:0] : read_row[7:0]),
      .wdata({write_data, write_data}),
      .wmask(write_mask),
      .rdata(ram_rdata[i])
    );
  end

  // read steering, aligned with the capture registers
  logic       read_valid_macro;
  logic [2:0] read_select_macro;
  logic       read_antenna_macro;
  logic       read_valid_capture;
  logic [2:0] read_select_capture;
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
    read_select_macro <= read_select;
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
  // The checks apply once the buffers have been in reset at a clock edge, and
  // unknown values are not counted.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) checks_armed <= 1'b1;
  end

  for (genvar i = 0; i < RAMS; i++) begin : g_check
    always @(posedge clk) begin
      if (checks_armed && rst_n) begin
        single_access: assert ((write_hit[i] && read_hit[i]) !== 1'b1);
      end
    end
  end

endmodule
