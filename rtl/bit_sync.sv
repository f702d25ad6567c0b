module bit_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic stage_0;
  logic stage_1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_0 <= RESET_VALUE;
      stage_1 <= RESET_VALUE;
    end else begin
      stage_0 <= d;
      stage_1 <= stage_0;
    end
  end

  assign q = stage_1;

endmodule
