module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_out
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

  // the tester drives the reset pin directly in the scan modes
  assign reset_n_out = test_mode ? reset_n : stage_1;

endmodule
