module sram_2p (
  input  logic        clock,
  input  logic        disable_access,
  input  logic        a_enable,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] write_data,
  output logic [31:0] a_read_data,
  output logic [31:0] b_read_data,
  input  logic        bist_enable,
  input  logic        bist_a_access,
  input  logic        bist_b_access,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_write_ones
);

  // port A only reads and port B only writes in function, and the memory test
  // takes both ports through the test pins, which bist_enable selects. Port A's
  // data inputs are tied, since every toggle there costs energy while it reads.
  logic a_access;
  logic b_access;
  logic bist_a_access_allowed;
  logic bist_b_access_allowed;

  assign a_access = a_enable && !disable_access;
  assign b_access = b_enable && !disable_access;
  assign bist_a_access_allowed = bist_a_access && !disable_access;
  assign bist_b_access_allowed = bist_b_access && !disable_access;

  // The datasheet asks for no access on either pin set in the cycle before a
  // change of BIST_EN, in its cycle and in the cycle after it. The first
  // change, out of the unknown state before reset, is not one.
  quiet_before_bist_switch : assert property (@(posedge clock)
    !$isunknown($past(bist_enable)) && $changed(bist_enable) |-> !$past(a_access || b_access || bist_a_access_allowed || bist_b_access_allowed));
  quiet_at_bist_switch : assert property (@(posedge clock)
    !$isunknown($past(bist_enable)) && $changed(bist_enable) |-> !(a_access || b_access || bist_a_access_allowed || bist_b_access_allowed));
  quiet_after_bist_switch : assert property (@(posedge clock)
    !$isunknown($past(bist_enable)) && $changed(bist_enable) |=> !(a_access || b_access || bist_a_access_allowed || bist_b_access_allowed));

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (a_access),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       ({32{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_access_allowed),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({32{bist_write_ones}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clock),
    .B_MEN       (b_access),
    .B_WEN       (b_write),
    .B_REN       (1'b0),
    .B_ADDR      (b_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clock),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_access_allowed),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  ({32{bist_write_ones}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
