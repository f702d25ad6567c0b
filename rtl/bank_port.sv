module bank_port #(
  parameter logic [1:0] BUFFER = 2'd0,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            test_enable,

  input  logic            engine_read_valid,
  input  logic [1:0]      engine_read_buffer,
  input  logic [3:0]      engine_read_enable,
  input  logic [3:0][7:0] engine_read_address,

  input  logic            drain_read_valid,
  input  logic [1:0]      drain_read_buffer,
  input  logic [1:0]      drain_read_bank,
  input  logic [7:0]      drain_read_address,

  input  logic            fill_valid,
  input  logic [1:0]      fill_buffer,
  input  logic [1:0]      fill_bank,
  input  logic [7:0]      fill_address,
  input  logic [31:0]     fill_data,

  input  logic            engine_write_valid,
  input  logic [1:0]      engine_write_buffer,
  input  logic [3:0]      engine_write_enable,
  input  logic [3:0][7:0] engine_write_address,
  input  logic [3:0][31:0] engine_write_data,

  output logic [31:0]     read_data,

  input  logic            bist_enable,
  input  logic            bist_port_b,
  input  logic            bist_read,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic            bist_write_ones,
  input  logic            bist_clear,
  input  logic            bist_check,
  input  logic            bist_check_port_b,
  input  logic            bist_expected_ones,
  output logic            bist_fail,

  output logic            macro_bist_enable,
  output logic            macro_a_enable,
  output logic            macro_a_write,
  output logic            macro_a_read,
  output logic [7:0]      macro_a_address,
  output logic            macro_b_enable,
  output logic            macro_b_write,
  output logic            macro_b_read,
  output logic [7:0]      macro_b_address,
  output logic [31:0]     macro_write_data,
  input  logic [31:0]     macro_a_read_data,
  input  logic [31:0]     macro_b_read_data
);

  // requests for this bank, matched on the buffer number each one carries
  logic engine_read_hit;
  logic drain_read_hit;
  logic engine_write_hit;
  logic fill_hit;

  assign engine_read_hit = engine_read_valid && (engine_read_buffer == BUFFER) && engine_read_enable[BANK];
  assign drain_read_hit = drain_read_valid && (drain_read_buffer == BUFFER) && (drain_read_bank == BANK);
  assign engine_write_hit = engine_write_valid && (engine_write_buffer == BUFFER) && engine_write_enable[BANK];
  assign fill_hit = fill_valid && (fill_buffer == BUFFER) && (fill_bank == BANK);

  // port A: transform and drain reads, memory test on the port A pass
  logic       a_enable_next;
  logic       a_write_next;
  logic [7:0] a_address_next;

  always_comb begin
    if (bist_enable) begin
      a_enable_next = !bist_port_b && (bist_read || bist_write);
      a_write_next = !bist_port_b && bist_write;
      a_address_next = bist_address;
    end else begin
      a_enable_next = engine_read_hit || drain_read_hit;
      a_write_next = 1'b0;
      a_address_next = engine_read_hit ? engine_read_address[BANK] : drain_read_address;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_bist_enable <= 1'b0;
      macro_a_enable <= 1'b0;
      macro_a_write <= 1'b0;
      macro_a_read <= 1'b0;
      macro_a_address <= '0;
    end else begin
      macro_bist_enable <= bist_enable;
      macro_a_enable <= a_enable_next;
      macro_a_write <= a_write_next;
      macro_a_read <= a_enable_next && !a_write_next;
      if (a_enable_next) begin
        macro_a_address <= a_address_next;
      end
    end
  end

  // port B: fill and transform write-back, memory test on the port B pass
  logic        b_enable_next;
  logic        b_write_next;
  logic [7:0]  b_address_next;
  logic [31:0] write_data_next;
  logic        write_data_load;

  always_comb begin
    if (bist_enable) begin
      b_enable_next = bist_port_b && (bist_read || bist_write);
      b_write_next = bist_port_b && bist_write;
      b_address_next = bist_address;
      write_data_next = {32{bist_write_ones}};
      write_data_load = bist_write;
    end else begin
      b_enable_next = engine_write_hit || fill_hit;
      b_write_next = engine_write_hit || fill_hit;
      b_address_next = engine_write_hit ? engine_write_address[BANK] : fill_address;
      write_data_next = engine_write_hit ? engine_write_data[BANK] : fill_data;
      write_data_load = engine_write_hit || fill_hit;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_b_enable <= 1'b0;
      macro_b_write <= 1'b0;
      macro_b_read <= 1'b0;
    end else begin
      macro_b_enable <= b_enable_next;
      macro_b_write <= b_write_next;
      macro_b_read <= b_enable_next && !b_write_next;
    end
  end

  // port B address and write data load on a write or a test access alone
  logic write_clock;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_data_load || b_enable_next),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_b_address <= '0;
      macro_write_data <= '0;
    end else begin
      macro_b_address <= b_address_next;
      macro_write_data <= write_data_next;
    end
  end

  // read data straight from the macro pins
  logic [31:0] b_read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
      b_read_data <= '0;
    end else begin
      read_data <= macro_a_read_data;
      b_read_data <= macro_b_read_data;
    end
  end

  // memory test compare
  // The compare controls come a long way from the memory test controller, so
  // each port takes them into registers of its own before it uses them.
  logic        check_local;
  logic        check_port_b_local;
  logic        expected_ones_local;
  logic [31:0] checked_data;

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

  assign checked_data = check_port_b_local ? b_read_data : read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_local && (checked_data != {32{expected_ones_local}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
