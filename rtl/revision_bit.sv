module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both tie cells stand side by side, so that a change of the metal layers alone can move the bit to the other.
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
