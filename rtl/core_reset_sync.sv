// The core reset. The pin clears stage_0 and stage_1 at once, and stage_1 clears
// the beam port registers from the fall (port_reset_n) and releases them at the
// second rising edge after the pin rises. Every other register of the core takes
// core_reset_n, which changes only at clock edges: it falls at the second edge
// after the pin falls, once assert_0 has sampled stage_1 and settled, and rises
// one edge after stage_1. A low pulse between two edges still gives one cycle of
// core reset, since stage_1 holds it until assert_0 has seen it. The registers
// that drive macro pins take sync_reset_n, the same register without the scan
// bypass, as a synchronous reset, and sync_reset_late_n follows it one edge later.
module core_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic port_reset_n,
  output logic core_reset_n,
  output logic sync_reset_n,
  output logic sync_reset_late_n
);

  logic stage_0;
  logic stage_1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= 1'b1;
      stage_1 <= stage_0;
    end
  end

  // None of these has a clear. The fall of stage_1 reaches core_state through
  // assert_0 alone, except in the cycle after stage_1 rises, when the pin falls
  // again and the core is still in its reset state.
  logic assert_0;
  logic assert_1;
  logic core_state;
  logic core_late;

  always_ff @(posedge clock) begin
    assert_0 <= stage_1;
    assert_1 <= assert_0;
    core_state <= assert_0 || (stage_1 && !assert_1);
    core_late <= core_state;
  end

  // the tester drives the reset pin directly in the scan modes
  assign port_reset_n = test_mode ? reset_n : stage_1;
  assign core_reset_n = test_mode ? reset_n : core_state;
  assign sync_reset_n = core_state;
  assign sync_reset_late_n = core_late;

endmodule
