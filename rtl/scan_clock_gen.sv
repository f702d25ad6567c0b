module scan_clock_gen (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clock,
  output logic       scan_enable
);

  logic [1:0] slot;
  logic       scan_enable_sample;
  logic [3:0] group_enable;

  // slot holds the slot of the next counted edge. Its clear value makes the
  // first counted edge a slot 3 edge of a capture cycle, so that edge samples
  // scan_en and clocks no group.
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      slot <= 2'd3;
      scan_enable_sample <= 1'b0;
    end else begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        scan_enable_sample <= scan_en;
      end
    end
  end

  // scan_en is taken only at the slot 3 edge, which the capture mode's
  // constraints count on for their four-cycle path from scan_en
  sampled_at_slot_3 : assert property (@(posedge scan_clk) disable iff (!test_mode)
    slot != 2'd3 |=> $stable(scan_enable_sample));

  // shift clocks group g in slot g, capture clocks every group in slot 2
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (scan_enable_sample) begin
        group_enable[g] = slot == 2'(g);
      end else begin
        group_enable[g] = slot == 2'd2;
      end
    end
  end

  clock_gate group_gate_0 (
    .clock       (scan_clk),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gated_clock (group_clock[0])
  );

  clock_gate group_gate_1 (
    .clock       (scan_clk),
    .enable      (group_enable[1]),
    .test_enable (1'b0),
    .gated_clock (group_clock[1])
  );

  clock_gate group_gate_2 (
    .clock       (scan_clk),
    .enable      (group_enable[2]),
    .test_enable (1'b0),
    .gated_clock (group_clock[2])
  );

  clock_gate group_gate_3 (
    .clock       (scan_clk),
    .enable      (group_enable[3]),
    .test_enable (1'b0),
    .gated_clock (group_clock[3])
  );

  // the gate on test_mode lets timing analysis hold scan_enable at 0 in
  // functional mode, which it cannot see through the register's clear
  assign scan_enable = scan_enable_sample & test_mode;

endmodule
