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

`ifndef SYNTHESIS
  // pins driven from logic may change only in the time step of a rising clock
  // edge, at which the macro samples them. A change out of an unknown value is
  // the power-up's. disable_access changes only with the clocks stopped, so the
  // pins are not judged while it is high or until the first edge after it falls.
  localparam int PINS = 14;
  localparam string PIN_NAMES [PINS] = '{"A_MEN", "A_REN", "A_ADDR", "B_MEN", "B_WEN", "B_ADDR", "B_DIN",
                                         "A_BIST_EN and B_BIST_EN", "A_BIST_MEN", "B_BIST_MEN",
                                         "A_BIST_WEN and B_BIST_WEN", "A_BIST_REN and B_BIST_REN",
                                         "A_BIST_ADDR and B_BIST_ADDR", "A_BIST_DIN and B_BIST_DIN"};
  logic [0:PINS-1][31:0] pins;
  logic [0:PINS-1][31:0] pins_before;
  realtime rise_time = -1.0;
  logic disabled_since_rise = 1'b1;

  assign pins = '{32'(a_access), 32'(a_read), 32'(a_address), 32'(b_access), 32'(b_write), 32'(b_address), write_data,
                  32'(bist_enable), 32'(bist_a_access_allowed), 32'(bist_b_access_allowed), 32'(bist_write),
                  32'(bist_read), 32'(bist_address), {32{bist_write_ones}}};

  always @(posedge clock) begin
    rise_time = $realtime;
    disabled_since_rise = disable_access;
  end

  always @(posedge disable_access)
    disabled_since_rise = 1'b1;

  always @(pins) begin
    for (int p = 0; p < PINS; p++)
      pin_change_at_clock_edge : assert (pins[p] === pins_before[p] || $isunknown(pins_before[p])
                                         || disable_access !== 1'b0 || disabled_since_rise !== 1'b0 || $realtime == rise_time)
        else $error("%m: %s changed at %0t, between rising edges of the clock", PIN_NAMES[p], $realtime);
    pins_before = pins;
  end
`endif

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
