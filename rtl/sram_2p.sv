module sram_2p (
  input  logic        clock,
  input  logic        disable_access,
  input  logic        bist_enable,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [7:0]  b_address,
  input  logic [31:0] write_data,
  output logic [31:0] a_read_data,
  output logic [31:0] b_read_data
);

  // the same registers drive the functional and the test pins, and the macro
  // takes whichever set bist_enable selects
  logic a_access;
  logic b_access;

  assign a_access = a_enable && !disable_access;
  assign b_access = b_enable && !disable_access;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (a_access),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (a_access),
    .A_BIST_WEN  (a_write),
    .A_BIST_REN  (a_read),
    .A_BIST_ADDR (a_address),
    .A_BIST_DIN  (write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clock),
    .B_MEN       (b_access),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clock),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (b_access),
    .B_BIST_WEN  (b_write),
    .B_BIST_REN  (b_read),
    .B_BIST_ADDR (b_address),
    .B_BIST_DIN  (write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
