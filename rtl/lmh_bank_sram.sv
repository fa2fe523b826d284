// Accumulate bank storage on one two-port SRAM macro, reading on port A and writing on port B.
module lmh_bank_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data
);

  // SCAN SHIFT HOLD
  // Every enable is held low while scan_en is high, so a shift neither writes nor reads the array.
  logic read_access;
  logic write_access;

  assign read_access  = read_enable & ~scan_en;
  assign write_access = write_enable & ~scan_en;

  // BIST off, all bits written, port B output unused
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_access),
    .A_WEN       (1'b0),
    .A_REN       (read_access),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_access),
    .B_WEN       (write_access),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
