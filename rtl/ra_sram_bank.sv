// SRAM bank

module ra_sram_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !write_enable;
  assign read_select_n = !read_enable;

  // Port 0 writes and port 1 reads, so web0 stays low
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
