module sram_1p (
  input  logic        clock,
  input  logic        disable_access,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_ones
);

  // the memory test drives the test pins alone, and bist_enable selects them
  logic access;
  logic bist_access_allowed;

  assign access = enable && !disable_access;
  assign bist_access_allowed = bist_access && !disable_access;

  // The datasheet asks for no access on either pin set in the cycle before a
  // change of BIST_EN, in its cycle and in the cycle after it. The first
  // change, out of the unknown state before reset, is not one.
  quiet_before_bist_switch : assert property (@(posedge clock)
    !$isunknown($past(bist_enable)) && $changed(bist_enable) |-> !$past(access || bist_access_allowed));
  quiet_at_bist_switch : assert property (@(posedge clock)
    !$isunknown($past(bist_enable)) && $changed(bist_enable) |-> !(access || bist_access_allowed));
  quiet_after_bist_switch : assert property (@(posedge clock)
    !$isunknown($past(bist_enable)) && $changed(bist_enable) |=> !(access || bist_access_allowed));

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
    .A_BIST_MEN  (bist_access_allowed),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_write_ones}}),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
