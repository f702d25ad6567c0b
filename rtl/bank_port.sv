module bank_port #(
  parameter logic [1:0] BUFFER = 2'd0,
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            sync_reset_n,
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

  input  logic            bist_clear,
  input  logic            bist_check,
  input  logic            bist_check_port_b,
  input  logic            bist_expected_ones,
  output logic            bist_fail,

  output logic            macro_a_enable,
  output logic            macro_a_read,
  output logic [7:0]      macro_a_address,
  output logic            macro_b_enable,
  output logic            macro_b_write,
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

  // port A: transform and drain reads
  // The read strobe of port A and the write strobe of port B now equal the
  // enables, but each macro pin keeps its own register as before. Without them
  // the scan groups come out 2.2% apart.
  // The macro pin registers take sync_reset_n as a synchronous reset, so the pins
  // change only at clock edges; the address and data gates open in reset.
  logic       a_enable_next;
  logic [7:0] a_address_next;

  assign a_enable_next = engine_read_hit || drain_read_hit;
  assign a_address_next = engine_read_hit ? engine_read_address[BANK] : drain_read_address;

  always_ff @(posedge clock) begin
    if (!sync_reset_n) begin
      macro_a_enable <= 1'b0;
      macro_a_read <= 1'b0;
    end else begin
      macro_a_enable <= a_enable_next;
      macro_a_read <= a_enable_next;
    end
  end

  // port A address loads on a read alone
  logic a_address_clock;

  clock_gate u_read_gate (
    .clock       (clock),
    .enable      (a_enable_next || !sync_reset_n),
    .test_enable (test_enable),
    .gated_clock (a_address_clock)
  );

  always_ff @(posedge a_address_clock) begin
    if (!sync_reset_n) begin
      macro_a_address <= '0;
    end else begin
      macro_a_address <= a_address_next;
    end
  end

  // port B: fill and transform write-back
  logic        b_enable_next;
  logic [7:0]  b_address_next;
  logic [31:0] write_data_next;

  assign b_enable_next = engine_write_hit || fill_hit;
  assign b_address_next = engine_write_hit ? engine_write_address[BANK] : fill_address;
  assign write_data_next = engine_write_hit ? engine_write_data[BANK] : fill_data;

  always_ff @(posedge clock) begin
    if (!sync_reset_n) begin
      macro_b_enable <= 1'b0;
      macro_b_write <= 1'b0;
    end else begin
      macro_b_enable <= b_enable_next;
      macro_b_write <= b_enable_next;
    end
  end

  // port B address and write data load on a write alone
  logic write_clock;

  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (b_enable_next || !sync_reset_n),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (!sync_reset_n) begin
      macro_b_address <= '0;
      macro_write_data <= '0;
    end else begin
      macro_b_address <= b_address_next;
      macro_write_data <= write_data_next;
    end
  end

  // read data straight from the macro pins
  // A macro holds its outputs until its next read, so each register loads only
  // at the edge after a functional read of its port, or for a memory test compare.
  logic        a_read_done;
  logic        a_data_load;
  logic        a_data_clock;
  logic        b_data_clock;
  logic [31:0] b_read_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      a_read_done <= 1'b0;
    end else begin
      a_read_done <= macro_a_enable;
    end
  end

  assign a_data_load = a_read_done || bist_check;

  clock_gate u_a_data_gate (
    .clock       (clock),
    .enable      (a_data_load),
    .test_enable (test_enable),
    .gated_clock (a_data_clock)
  );

  clock_gate u_b_data_gate (
    .clock       (clock),
    .enable      (bist_check),
    .test_enable (test_enable),
    .gated_clock (b_data_clock)
  );

  always_ff @(posedge a_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_a_read_data;
    end
  end

  always_ff @(posedge b_data_clock or negedge reset_n) begin
    if (!reset_n) begin
      b_read_data <= '0;
    end else begin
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
