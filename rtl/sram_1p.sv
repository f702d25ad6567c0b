module sram_1p (
  input  logic        clock,
  input  logic        disable_access,
  input  logic        bist_enable,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // the same registers drive the functional and the test pins, and the macro
  // takes whichever set bist_enable selects
  logic access;

  assign access = enable && !disable_access;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (access),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (access),
    .A_BIST_WEN  (write),
    .A_BIST_REN  (read),
    .A_BIST_ADDR (address),
    .A_BIST_DIN  (write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
