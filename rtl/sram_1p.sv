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

`ifndef SYNTHESIS
  // pins driven from logic may change only in the time step of a rising clock
  // edge, at which the macro samples them. A change out of an unknown value is
  // the power-up's. disable_access changes only with the clocks stopped, so the
  // pins are not judged while it is high or until the first edge after it falls.
  localparam int PINS = 11;
  localparam string PIN_NAMES [PINS] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BIST_EN", "A_BIST_MEN",
                                         "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN"};
  logic [0:PINS-1][31:0] pins;
  logic [0:PINS-1][31:0] pins_before;
  realtime rise_time = -1.0;
  logic disabled_since_rise = 1'b1;

  assign pins = '{32'(access), 32'(write), 32'(read), 32'(address), write_data, 32'(bist_enable),
                  32'(bist_access_allowed), 32'(bist_write), 32'(bist_read), 32'(bist_address), {32{bist_write_ones}}};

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
