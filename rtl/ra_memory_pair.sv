// 1,024-word array from two banks

module ra_memory_pair (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic        write_both,
  input  logic [3:0]  write_mask,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data
);

  logic        bank0_write;
  logic        bank1_write;
  logic        bank0_read;
  logic        bank1_read;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;
  logic        read_bank;

  // Select banks on address bit 9
  assign bank0_write = write_enable && (write_both || !write_address[9]);
  assign bank1_write = write_enable && (write_both || write_address[9]);
  assign bank0_read = read_enable && !read_address[9];
  assign bank1_read = read_enable && read_address[9];

  ra_sram_bank u_bank0 (
    .clk           (clk),
    .write_enable  (bank0_write),
    .write_mask    (write_mask),
    .write_address (write_address[8:0]),
    .write_data    (write_data),
    .read_enable   (bank0_read),
    .read_address  (read_address[8:0]),
    .read_data     (bank0_data)
  );

  ra_sram_bank u_bank1 (
    .clk           (clk),
    .write_enable  (bank1_write),
    .write_mask    (write_mask),
    .write_address (write_address[8:0]),
    .write_data    (write_data),
    .read_enable   (bank1_read),
    .read_address  (read_address[8:0]),
    .read_data     (bank1_data)
  );

  // Register the bank of each read for the data mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (read_enable) begin
      read_bank <= read_address[9];
    end
  end

  assign read_data = read_bank ? bank1_data : bank0_data;

endmodule
