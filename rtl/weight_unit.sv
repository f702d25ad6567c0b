module weight_unit (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            sync_reset_n,
  input  logic            test_enable,

  input  logic            sample_valid,
  input  logic [23:0]     sample_data,
  input  logic [3:0]      sample_element,
  input  logic [5:0]      sample_subchannel,
  input  logic            sample_last,
  input  logic [1:0]      sample_buffer,
  input  logic            active_weights,

  input  logic            weight_request,
  input  logic            weight_write,
  input  logic [7:0]      weight_address,
  input  logic [31:0]     weight_write_data,
  output logic            weight_done,
  output logic [31:0]     weight_read_data,

  output logic            fill_valid,
  output logic [1:0]      fill_buffer,
  output logic [1:0]      fill_bank,
  output logic [7:0]      fill_address,
  output logic [31:0]     fill_data,
  output logic            fill_last,
  output logic            busy,

  input  logic            bist_enable,
  input  logic            bist_clear,
  input  logic            bist_check,
  input  logic            bist_check_port_b,
  input  logic            bist_expected_ones,
  output logic [1:0]      bist_fail,

  output logic [1:0]      macro_enable,
  output logic [1:0]      macro_write,
  output logic [1:0]      macro_read,
  output logic [1:0][7:0] macro_address,
  output logic [31:0]     macro_write_data,
  input  logic [1:0][31:0] macro_read_data
);

  // sample register; the weight macros swap at the end of a frame start cycle, so
  // the first weight of a frame is read one cycle after that
  logic        valid_0;
  logic [23:0] data_0;
  logic [3:0]  element_0;
  logic [5:0]  subchannel_0;
  logic        last_0;
  logic [1:0]  buffer_0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_0 <= 1'b0;
      data_0 <= '0;
      element_0 <= '0;
      subchannel_0 <= '0;
      last_0 <= 1'b0;
      buffer_0 <= '0;
    end else begin
      valid_0 <= sample_valid;
      data_0 <= sample_data;
      element_0 <= sample_element;
      subchannel_0 <= sample_subchannel;
      last_0 <= sample_last;
      buffer_0 <= sample_buffer;
    end
  end

  // register access to the shadow macro, one per rising edge of the request
  logic request_seen;
  logic access_issue;
  logic access_shadow;

  assign access_issue = weight_request && !request_seen;
  assign access_shadow = !active_weights;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= weight_request;
    end
  end

  // macro pin registers
  // They take sync_reset_n as a synchronous reset, so the pins change only at clock
  // edges; the write data gate opens in reset.
  logic [1:0]       enable_next;
  logic [1:0]       write_next;
  logic [1:0][7:0]  address_next;
  logic             write_data_load;
  logic [31:0]      write_data_next;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (valid_0 && (active_weights == m[0])) begin
        enable_next[m] = 1'b1;
        write_next[m] = 1'b0;
        address_next[m] = {subchannel_0[5:2], element_0};
      end else begin
        enable_next[m] = access_issue && (access_shadow == m[0]);
        write_next[m] = access_issue && (access_shadow == m[0]) && weight_write;
        address_next[m] = weight_address;
      end
    end
    write_data_load = access_issue && weight_write;
    write_data_next = weight_write_data;
  end

  always_ff @(posedge clock) begin
    if (!sync_reset_n) begin
      macro_enable <= '0;
      macro_write <= '0;
      macro_read <= '0;
      macro_address <= '0;
    end else begin
      macro_enable <= enable_next;
      macro_write <= write_next;
      macro_read <= enable_next & ~write_next;
      for (int m = 0; m < 2; m++) begin
        if (enable_next[m]) begin
          macro_address[m] <= address_next[m];
        end
      end
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_data_load || !sync_reset_n),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!sync_reset_n) begin
      macro_write_data <= '0;
    end else begin
      macro_write_data <= write_data_next;
    end
  end

  // sample and access state through the macro read
  logic [3:1]       valid_pipe;
  logic [3:1][23:0] data_pipe;
  logic [3:1][3:0]  element_pipe;
  logic [3:1][5:0]  subchannel_pipe;
  logic [3:1]       last_pipe;
  logic [3:1][1:0]  buffer_pipe;
  logic [3:1]       select_pipe;
  logic [3:1]       access_pipe;
  logic [3:1]       access_macro_pipe;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_pipe <= '0;
      data_pipe <= '0;
      element_pipe <= '0;
      subchannel_pipe <= '0;
      last_pipe <= '0;
      buffer_pipe <= '0;
      select_pipe <= '0;
      access_pipe <= '0;
      access_macro_pipe <= '0;
    end else begin
      valid_pipe[1] <= valid_0 && !bist_enable;
      data_pipe[1] <= data_0;
      element_pipe[1] <= element_0;
      subchannel_pipe[1] <= subchannel_0;
      last_pipe[1] <= last_0;
      buffer_pipe[1] <= buffer_0;
      select_pipe[1] <= active_weights;
      access_pipe[1] <= access_issue && !bist_enable;
      access_macro_pipe[1] <= access_shadow;
      for (int i = 2; i <= 3; i++) begin
        valid_pipe[i] <= valid_pipe[i-1];
        data_pipe[i] <= data_pipe[i-1];
        element_pipe[i] <= element_pipe[i-1];
        subchannel_pipe[i] <= subchannel_pipe[i-1];
        last_pipe[i] <= last_pipe[i-1];
        buffer_pipe[i] <= buffer_pipe[i-1];
        select_pipe[i] <= select_pipe[i-1];
        access_pipe[i] <= access_pipe[i-1];
        access_macro_pipe[i] <= access_macro_pipe[i-1];
      end
    end
  end

  // read data straight from the macro pins
  // A macro holds its outputs until its next read, so each register loads only
  // at the edge after a read of its macro, or for a memory test compare.
  logic [1:0]       read_done;
  logic [1:0]       read_data_load;
  logic [1:0]       read_data_clock;
  logic [1:0][31:0] read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_done <= '0;
    end else begin
      read_done <= macro_read;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : gen_read_data
    assign read_data_load[m] = read_done[m] || bist_check;

    clock_gate u_read_data_gate (
      .clock       (clock),
      .enable      (read_data_load[m]),
      .test_enable (test_enable),
      .gated_clock (read_data_clock[m])
    );

    always_ff @(posedge read_data_clock[m] or negedge reset_n) begin
      if (!reset_n) begin
        read_data[m] <= '0;
      end else begin
        read_data[m] <= macro_read_data[m];
      end
    end
  end

  assign weight_done = access_pipe[3];
  assign weight_read_data = read_data[access_macro_pipe[3]];

  // weight of the sample from the macro that was active for it
  logic        valid_4;
  logic [23:0] data_4;
  logic [3:0]  element_4;
  logic [5:0]  subchannel_4;
  logic        last_4;
  logic [1:0]  buffer_4;
  logic [31:0] weight_4;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_4 <= 1'b0;
      data_4 <= '0;
      element_4 <= '0;
      subchannel_4 <= '0;
      last_4 <= 1'b0;
      buffer_4 <= '0;
      weight_4 <= '0;
    end else begin
      valid_4 <= valid_pipe[3];
      data_4 <= data_pipe[3];
      element_4 <= element_pipe[3];
      subchannel_4 <= subchannel_pipe[3];
      last_4 <= last_pipe[3];
      buffer_4 <= buffer_pipe[3];
      weight_4 <= read_data[select_pipe[3]];
    end
  end

  // complex multiply, first stage: partial products on the two bytes of each weight
  logic signed [11:0] sample_real;
  logic signed [11:0] sample_imag;
  logic signed [8:0]  weight_real_low;
  logic signed [8:0]  weight_imag_low;
  logic signed [7:0]  weight_real_high;
  logic signed [7:0]  weight_imag_high;

  assign sample_real = data_4[11:0];
  assign sample_imag = data_4[23:12];
  assign weight_real_low = {1'b0, weight_4[7:0]};
  assign weight_real_high = weight_4[15:8];
  assign weight_imag_low = {1'b0, weight_4[23:16]};
  assign weight_imag_high = weight_4[31:24];

  logic               valid_5;
  logic [3:0]         element_5;
  logic [5:0]         subchannel_5;
  logic               last_5;
  logic [1:0]         buffer_5;
  logic signed [23:0] real_by_real_low_5;
  logic signed [23:0] real_by_real_high_5;
  logic signed [23:0] real_by_imag_low_5;
  logic signed [23:0] real_by_imag_high_5;
  logic signed [23:0] imag_by_real_low_5;
  logic signed [23:0] imag_by_real_high_5;
  logic signed [23:0] imag_by_imag_low_5;
  logic signed [23:0] imag_by_imag_high_5;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_5 <= 1'b0;
      element_5 <= '0;
      subchannel_5 <= '0;
      last_5 <= 1'b0;
      buffer_5 <= '0;
      real_by_real_low_5 <= '0;
      real_by_real_high_5 <= '0;
      real_by_imag_low_5 <= '0;
      real_by_imag_high_5 <= '0;
      imag_by_real_low_5 <= '0;
      imag_by_real_high_5 <= '0;
      imag_by_imag_low_5 <= '0;
      imag_by_imag_high_5 <= '0;
    end else begin
      valid_5 <= valid_4;
      element_5 <= element_4;
      subchannel_5 <= subchannel_4;
      last_5 <= last_4;
      buffer_5 <= buffer_4;
      real_by_real_low_5 <= 24'(sample_real) * 24'(weight_real_low);
      real_by_real_high_5 <= 24'(sample_real) * 24'(weight_real_high);
      real_by_imag_low_5 <= 24'(sample_real) * 24'(weight_imag_low);
      real_by_imag_high_5 <= 24'(sample_real) * 24'(weight_imag_high);
      imag_by_real_low_5 <= 24'(sample_imag) * 24'(weight_real_low);
      imag_by_real_high_5 <= 24'(sample_imag) * 24'(weight_real_high);
      imag_by_imag_low_5 <= 24'(sample_imag) * 24'(weight_imag_low);
      imag_by_imag_high_5 <= 24'(sample_imag) * 24'(weight_imag_high);
    end
  end

  // second stage: full-width sums and rounding; the shifted sum fits 17 bits
  logic signed [31:0] product_real;
  logic signed [31:0] product_imag;
  logic signed [31:0] rounded_real;
  logic signed [31:0] rounded_imag;

  assign product_real = ((32'(real_by_real_high_5) - 32'(imag_by_imag_high_5)) <<< 8)
                      + 32'(real_by_real_low_5) - 32'(imag_by_imag_low_5) + 32'sd16384;
  assign product_imag = ((32'(real_by_imag_high_5) + 32'(imag_by_real_high_5)) <<< 8)
                      + 32'(real_by_imag_low_5) + 32'(imag_by_real_low_5) + 32'sd16384;
  assign rounded_real = product_real >>> 15;
  assign rounded_imag = product_imag >>> 15;

  logic               valid_6;
  logic [3:0]         element_6;
  logic [5:0]         subchannel_6;
  logic               last_6;
  logic [1:0]         buffer_6;
  // a 12-bit sample times a 16-bit weight, narrowed by 15 bits, fits in 14 bits and never saturates
  logic signed [13:0] weighted_real_6;
  logic signed [13:0] weighted_imag_6;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_6 <= 1'b0;
      element_6 <= '0;
      subchannel_6 <= '0;
      last_6 <= 1'b0;
      buffer_6 <= '0;
      weighted_real_6 <= '0;
      weighted_imag_6 <= '0;
    end else begin
      valid_6 <= valid_5;
      element_6 <= element_5;
      subchannel_6 <= subchannel_5;
      last_6 <= last_5;
      buffer_6 <= buffer_5;
      weighted_real_6 <= rounded_real[13:0];
      weighted_imag_6 <= rounded_imag[13:0];
    end
  end

  // bank and row of the fill write
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_valid <= 1'b0;
      fill_buffer <= '0;
      fill_bank <= '0;
      fill_address <= '0;
      fill_data <= '0;
      fill_last <= 1'b0;
    end else begin
      fill_valid <= valid_6;
      fill_buffer <= buffer_6;
      fill_bank <= {element_6[3] ^ element_6[2], element_6[1] ^ element_6[0]};
      fill_address <= {subchannel_6, element_6[3], element_6[1]};
      fill_data <= {16'(weighted_imag_6), 16'(weighted_real_6)};
      fill_last <= valid_6 && last_6;
    end
  end

  // memory test compare, port A pass only, with local copies of the far controls
  logic check_local;
  logic check_port_b_local;
  logic expected_ones_local;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_local <= 1'b0;
      check_port_b_local <= 1'b0;
      expected_ones_local <= 1'b0;
    end else begin
      check_local <= bist_check;
      check_port_b_local <= bist_check_port_b;
      expected_ones_local <= bist_expected_ones;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (bist_clear) begin
          bist_fail[m] <= 1'b0;
        end else if (check_local && !check_port_b_local && (read_data[m] != {32{expected_ones_local}})) begin
          bist_fail[m] <= 1'b1;
        end
      end
    end
  end

  assign busy = valid_0 || (|valid_pipe) || valid_4 || valid_5 || valid_6 || fill_valid;

endmodule
