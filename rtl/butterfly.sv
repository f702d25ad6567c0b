module butterfly (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        valid,
  input  logic [31:0] first_word,
  input  logic [31:0] second_word,
  input  logic [2:0]  twiddle_index,
  input  logic        scale,
  output logic [31:0] first_result,
  output logic [31:0] second_result,
  output logic        saturated
);

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7fff;
    end else if (value < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic overflows16(input logic signed [31:0] value);
    return (value > 32'sd32767) || (value < -32'sd32768);
  endfunction

  // twiddle table, 2048 is unity
  function automatic logic signed [11:0] twiddle_real(input logic [2:0] index);
    case (index)
      3'd0: return 12'sd2047;
      3'd1: return 12'sd1892;
      3'd2: return 12'sd1448;
      3'd3: return 12'sd784;
      3'd4: return 12'sd0;
      3'd5: return -12'sd784;
      3'd6: return -12'sd1448;
      default: return -12'sd1892;
    endcase
  endfunction

  function automatic logic signed [11:0] twiddle_imag(input logic [2:0] index);
    case (index)
      3'd0: return 12'sd0;
      3'd1: return -12'sd784;
      3'd2: return -12'sd1448;
      3'd3: return -12'sd1892;
      3'd4: return -12'sd2048;
      3'd5: return -12'sd1892;
      3'd6: return -12'sd1448;
      default: return -12'sd784;
    endcase
  endfunction

  // stage 1: sum, difference and twiddle
  logic               valid_1;
  logic               scale_1;
  logic signed [16:0] sum_real_1;
  logic signed [16:0] sum_imag_1;
  logic signed [16:0] difference_real_1;
  logic signed [16:0] difference_imag_1;
  logic signed [11:0] twiddle_real_1;
  logic signed [11:0] twiddle_imag_1;

  logic signed [15:0] first_real;
  logic signed [15:0] first_imag;
  logic signed [15:0] second_real;
  logic signed [15:0] second_imag;

  assign first_real = first_word[15:0];
  assign first_imag = first_word[31:16];
  assign second_real = second_word[15:0];
  assign second_imag = second_word[31:16];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
      scale_1 <= 1'b0;
      sum_real_1 <= '0;
      sum_imag_1 <= '0;
      difference_real_1 <= '0;
      difference_imag_1 <= '0;
      twiddle_real_1 <= '0;
      twiddle_imag_1 <= '0;
    end else begin
      valid_1 <= valid;
      scale_1 <= scale;
      sum_real_1 <= 17'(first_real) + 17'(second_real);
      sum_imag_1 <= 17'(first_imag) + 17'(second_imag);
      difference_real_1 <= 17'(first_real) - 17'(second_real);
      difference_imag_1 <= 17'(first_imag) - 17'(second_imag);
      twiddle_real_1 <= twiddle_real(twiddle_index);
      twiddle_imag_1 <= twiddle_imag(twiddle_index);
    end
  end

  // stage 2: scaled sum, and partial products on the two halves of each twiddle
  logic signed [31:0] sum_real_rounded;
  logic signed [31:0] sum_imag_rounded;
  logic signed [6:0]  twiddle_real_low;
  logic signed [6:0]  twiddle_imag_low;
  logic signed [5:0]  twiddle_real_high;
  logic signed [5:0]  twiddle_imag_high;

  assign sum_real_rounded = scale_1 ? ((32'(sum_real_1) + 32'sd1) >>> 1) : 32'(sum_real_1);
  assign sum_imag_rounded = scale_1 ? ((32'(sum_imag_1) + 32'sd1) >>> 1) : 32'(sum_imag_1);
  assign twiddle_real_low = {1'b0, twiddle_real_1[5:0]};
  assign twiddle_imag_low = {1'b0, twiddle_imag_1[5:0]};
  assign twiddle_real_high = twiddle_real_1[11:6];
  assign twiddle_imag_high = twiddle_imag_1[11:6];

  logic               valid_2;
  logic               scale_2;
  logic [31:0]        first_result_2;
  logic               first_saturated_2;
  logic signed [23:0] real_by_real_low_2;
  logic signed [23:0] real_by_real_high_2;
  logic signed [23:0] real_by_imag_low_2;
  logic signed [23:0] real_by_imag_high_2;
  logic signed [23:0] imag_by_real_low_2;
  logic signed [23:0] imag_by_real_high_2;
  logic signed [23:0] imag_by_imag_low_2;
  logic signed [23:0] imag_by_imag_high_2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_2 <= 1'b0;
      scale_2 <= 1'b0;
      first_result_2 <= '0;
      first_saturated_2 <= 1'b0;
      real_by_real_low_2 <= '0;
      real_by_real_high_2 <= '0;
      real_by_imag_low_2 <= '0;
      real_by_imag_high_2 <= '0;
      imag_by_real_low_2 <= '0;
      imag_by_real_high_2 <= '0;
      imag_by_imag_low_2 <= '0;
      imag_by_imag_high_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      scale_2 <= scale_1;
      first_result_2 <= {saturate16(sum_imag_rounded), saturate16(sum_real_rounded)};
      first_saturated_2 <= overflows16(sum_real_rounded) || overflows16(sum_imag_rounded);
      real_by_real_low_2 <= 24'(difference_real_1) * 24'(twiddle_real_low);
      real_by_real_high_2 <= 24'(difference_real_1) * 24'(twiddle_real_high);
      real_by_imag_low_2 <= 24'(difference_real_1) * 24'(twiddle_imag_low);
      real_by_imag_high_2 <= 24'(difference_real_1) * 24'(twiddle_imag_high);
      imag_by_real_low_2 <= 24'(difference_imag_1) * 24'(twiddle_real_low);
      imag_by_real_high_2 <= 24'(difference_imag_1) * 24'(twiddle_real_high);
      imag_by_imag_low_2 <= 24'(difference_imag_1) * 24'(twiddle_imag_low);
      imag_by_imag_high_2 <= 24'(difference_imag_1) * 24'(twiddle_imag_high);
    end
  end

  // stage 3: the two halves of the complex product, each with its own sum
  logic signed [31:0] rounding;

  assign rounding = scale_2 ? 32'sd2048 : 32'sd1024;

  logic               valid_3;
  logic               scale_3;
  logic [31:0]        first_result_3;
  logic               first_saturated_3;
  logic signed [31:0] real_high_3;
  logic signed [31:0] real_low_3;
  logic signed [31:0] imag_high_3;
  logic signed [31:0] imag_low_3;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
      scale_3 <= 1'b0;
      first_result_3 <= '0;
      first_saturated_3 <= 1'b0;
      real_high_3 <= '0;
      real_low_3 <= '0;
      imag_high_3 <= '0;
      imag_low_3 <= '0;
    end else begin
      valid_3 <= valid_2;
      scale_3 <= scale_2;
      first_result_3 <= first_result_2;
      first_saturated_3 <= first_saturated_2;
      real_high_3 <= 32'(real_by_real_high_2) - 32'(imag_by_imag_high_2);
      real_low_3 <= 32'(real_by_real_low_2) - 32'(imag_by_imag_low_2) + rounding;
      imag_high_3 <= 32'(real_by_imag_high_2) + 32'(imag_by_real_high_2);
      imag_low_3 <= 32'(real_by_imag_low_2) + 32'(imag_by_real_low_2) + rounding;
    end
  end

  // stage 4: complex product at full width
  logic               valid_4;
  logic               scale_4;
  logic [31:0]        first_result_4;
  logic               first_saturated_4;
  logic signed [31:0] product_real_4;
  logic signed [31:0] product_imag_4;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_4 <= 1'b0;
      scale_4 <= 1'b0;
      first_result_4 <= '0;
      first_saturated_4 <= 1'b0;
      product_real_4 <= '0;
      product_imag_4 <= '0;
    end else begin
      valid_4 <= valid_3;
      scale_4 <= scale_3;
      first_result_4 <= first_result_3;
      first_saturated_4 <= first_saturated_3;
      product_real_4 <= (real_high_3 <<< 6) + real_low_3;
      product_imag_4 <= (imag_high_3 <<< 6) + imag_low_3;
    end
  end

  // stage 5: narrowing of the product
  logic signed [31:0] product_real_shifted;
  logic signed [31:0] product_imag_shifted;
  logic               second_saturated;

  assign product_real_shifted = scale_4 ? (product_real_4 >>> 12) : (product_real_4 >>> 11);
  assign product_imag_shifted = scale_4 ? (product_imag_4 >>> 12) : (product_imag_4 >>> 11);
  assign second_saturated = overflows16(product_real_shifted) || overflows16(product_imag_shifted);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_result <= '0;
      second_result <= '0;
      saturated <= 1'b0;
    end else begin
      first_result <= first_result_4;
      second_result <= {saturate16(product_imag_shifted), saturate16(product_real_shifted)};
      saturated <= valid_4 && (first_saturated_4 || second_saturated);
    end
  end

endmodule
