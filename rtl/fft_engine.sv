module fft_engine #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic                                clock,
  input  logic                                reset_n,
  input  logic                                flush,

  input  logic                                start,
  input  logic [1:0]                          start_buffer,
  input  logic [3:0]                          start_scaling,
  input  logic [31:0]                         start_map,
  output logic                                ready,
  output logic                                busy,

  output logic                                read_valid,
  output logic [1:0]                          read_buffer,
  output logic [3:0]                          read_enable,
  output logic [3:0][7:0]                     read_address,
  input  logic [11:0][31:0]                   bank_read_data,

  output logic [BUTTERFLY_UNITS-1:0]          butterfly_valid,
  output logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_first,
  output logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_second,
  output logic [BUTTERFLY_UNITS-1:0][2:0]     butterfly_twiddle,
  output logic [BUTTERFLY_UNITS-1:0]          butterfly_scale,
  input  logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_first_result,
  input  logic [BUTTERFLY_UNITS-1:0][31:0]    butterfly_second_result,

  output logic                                write_valid,
  output logic [1:0]                          write_buffer,
  output logic [3:0]                          write_enable,
  output logic [3:0][7:0]                     write_address,
  output logic [3:0][31:0]                    write_data,
  output logic                                frame_done,
  output logic [1:0]                          frame_done_buffer
);

  localparam int STEP_BITS = (BUTTERFLY_UNITS == 1) ? 3 : 2;
  localparam int COUNT_BITS = 2 + 6 + STEP_BITS;
  localparam int SLOTS = 2 * BUTTERFLY_UNITS;

  // pipeline register index of each step, counted from the issue register
  localparam int READ_DATA_STAGE = 3;
  localparam int SELECT_STAGE = 4;
  localparam int OPERAND_STAGE = 5;
  localparam int BUTTERFLY_LATENCY = 5;
  localparam int RESULT_STAGE = OPERAND_STAGE + BUTTERFLY_LATENCY;
  localparam int LAST_STAGE = RESULT_STAGE;

  // element of a slot: slot 2u is the lower element of unit u's pair, slot 2u+1 the upper
  function automatic logic [3:0] slot_element(input logic [1:0] stage, input logic [STEP_BITS-1:0] step, input int slot);
    logic [1:0] base_step;
    logic [3:0] base;
    logic [3:0] distance;
    logic [3:0] offset;
    logic       odd;
    base_step = step[STEP_BITS-1 -: 2];
    case (stage)
      2'd1: base = {base_step[1], 2'b00, base_step[0]};
      2'd3: base = {1'b0, base_step[1], base_step[0], 1'b0};
      default: base = {1'b0, base_step[1], 1'b0, base_step[0]};
    endcase
    distance = 4'b1000 >> stage;
    offset = stage[1] ? 4'b1000 : 4'b0010;
    if (BUTTERFLY_UNITS == 1) begin
      odd = step[0];
    end else begin
      odd = (slot / 2) % 2 == 1;
    end
    return base ^ (odd ? offset : 4'b0000) ^ ((slot % 2 == 1) ? distance : 4'b0000);
  endfunction

  function automatic logic [1:0] element_bank(input logic [3:0] element);
    return {element[3] ^ element[2], element[1] ^ element[0]};
  endfunction

  function automatic logic [7:0] element_row(input logic [5:0] subchannel, input logic [3:0] element);
    return {subchannel, element[3], element[1]};
  endfunction

  function automatic logic [2:0] element_twiddle(input logic [1:0] stage, input logic [3:0] element);
    logic [3:0] below;
    below = element & ((4'b1000 >> stage) - 4'd1);
    return 3'(below << stage);
  endfunction

  // positions of the beams that the port map sends; the transform leaves beam b at bitrev4(b)
  function automatic logic [15:0] sent_positions(input logic [31:0] map);
    logic [15:0] positions;
    logic [3:0]  beam;
    positions = '0;
    for (int p = 0; p < 8; p++) begin
      beam = map[4 * p +: 4];
      positions[{beam[0], beam[1], beam[2], beam[3]}] = 1'b1;
    end
    return positions;
  endfunction

  // schedule: stage, then sub-channel, then step
  logic                  active;
  logic [COUNT_BITS-1:0] count;
  logic [1:0]            buffer;
  logic [3:0]            scaling;
  logic                  last_issue;

  logic [1:0]            count_stage;
  logic [5:0]            count_subchannel;
  logic [STEP_BITS-1:0]  count_step;

  assign count_stage = count[COUNT_BITS-1 -: 2];
  assign count_subchannel = count[STEP_BITS +: 6];
  assign count_step = count[STEP_BITS-1:0];
  assign last_issue = active && (count == '1);
  assign ready = !active || last_issue;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      count <= '0;
      buffer <= '0;
      scaling <= '0;
    end else if (flush) begin
      active <= 1'b0;
      count <= '0;
    end else if (start && ready) begin
      active <= 1'b1;
      count <= '0;
      buffer <= start_buffer;
      scaling <= start_scaling;
    end else if (active) begin
      count <= count + 1'b1;
      if (last_issue) begin
        active <= 1'b0;
      end
    end
  end

  // state carried down the pipeline with every issue
  logic [LAST_STAGE:0]                     pipe_valid;
  logic [LAST_STAGE:0]                     pipe_last;
  logic [LAST_STAGE:0][1:0]                pipe_buffer;
  logic [LAST_STAGE:0][1:0]                pipe_stage;
  logic [LAST_STAGE:0][5:0]                pipe_subchannel;
  logic [LAST_STAGE:0][STEP_BITS-1:0]      pipe_step;
  logic [LAST_STAGE:0]                     pipe_scale;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pipe_valid <= '0;
      pipe_last <= '0;
      pipe_buffer <= '0;
      pipe_stage <= '0;
      pipe_subchannel <= '0;
      pipe_step <= '0;
      pipe_scale <= '0;
    end else begin
      pipe_valid[0] <= active && !flush;
      pipe_last[0] <= last_issue;
      pipe_buffer[0] <= buffer;
      pipe_stage[0] <= count_stage;
      pipe_subchannel[0] <= count_subchannel;
      pipe_step[0] <= count_step;
      pipe_scale[0] <= scaling[count_stage];
      for (int i = 1; i <= LAST_STAGE; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
        pipe_last[i] <= pipe_last[i-1];
        pipe_buffer[i] <= pipe_buffer[i-1];
        pipe_stage[i] <= pipe_stage[i-1];
        pipe_subchannel[i] <= pipe_subchannel[i-1];
        pipe_step[i] <= pipe_step[i-1];
        pipe_scale[i] <= pipe_scale[i-1];
      end
    end
  end

  // bank read addresses
  logic [3:0]      issue_enable;
  logic [3:0][7:0] issue_address;

  always_comb begin
    issue_enable = '0;
    issue_address = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [3:0] element;
      element = slot_element(count_stage, count_step, slot);
      issue_enable[element_bank(element)] = active;
      issue_address[element_bank(element)] = element_row(count_subchannel, element);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_buffer <= '0;
      read_enable <= '0;
      read_address <= '0;
    end else begin
      read_valid <= active && !flush;
      read_buffer <= buffer;
      read_enable <= flush ? 4'b0000 : issue_enable;
      read_address <= issue_address;
    end
  end

  // buffer select, then the bank to operand permutation
  logic [3:0][31:0] bank_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_word <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        case (pipe_buffer[READ_DATA_STAGE])
          2'd1: bank_word[bank] <= bank_read_data[4 + bank];
          2'd2: bank_word[bank] <= bank_read_data[8 + bank];
          default: bank_word[bank] <= bank_read_data[bank];
        endcase
      end
    end
  end

  logic [BUTTERFLY_UNITS-1:0][31:0] operand_first;
  logic [BUTTERFLY_UNITS-1:0][31:0] operand_second;
  logic [BUTTERFLY_UNITS-1:0][2:0]  operand_twiddle;

  always_comb begin
    for (int unit = 0; unit < BUTTERFLY_UNITS; unit++) begin
      logic [3:0] first_element;
      logic [3:0] second_element;
      first_element = slot_element(pipe_stage[SELECT_STAGE], pipe_step[SELECT_STAGE], 2 * unit);
      second_element = slot_element(pipe_stage[SELECT_STAGE], pipe_step[SELECT_STAGE], 2 * unit + 1);
      operand_first[unit] = bank_word[element_bank(first_element)];
      operand_second[unit] = bank_word[element_bank(second_element)];
      operand_twiddle[unit] = element_twiddle(pipe_stage[SELECT_STAGE], first_element);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      butterfly_valid <= '0;
      butterfly_first <= '0;
      butterfly_second <= '0;
      butterfly_twiddle <= '0;
      butterfly_scale <= '0;
    end else begin
      butterfly_valid <= {BUTTERFLY_UNITS{pipe_valid[SELECT_STAGE]}};
      butterfly_first <= operand_first;
      butterfly_second <= operand_second;
      butterfly_twiddle <= operand_twiddle;
      butterfly_scale <= {BUTTERFLY_UNITS{pipe_scale[SELECT_STAGE]}};
    end
  end

  // The last stage writes back only the beams that the drain will read. The mask
  // of a frame is taken at its start and moves into use once the results of the
  // frame before it have left the last stage.
  logic [15:0] sent_next;
  logic [15:0] sent;
  logic        last_stage_result;

  assign last_stage_result = pipe_valid[RESULT_STAGE] && (pipe_stage[RESULT_STAGE] == 2'd3);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sent_next <= '0;
      sent <= '0;
    end else begin
      if (start && ready) begin
        sent_next <= sent_positions(start_map);
      end
      if (!last_stage_result) begin
        sent <= sent_next;
      end
    end
  end

  // write-back to the rows that were read, in bank order
  logic [3:0]       result_enable;
  logic [3:0][7:0]  result_address;
  logic [3:0][31:0] result_data;

  always_comb begin
    result_enable = '0;
    result_address = '0;
    result_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [3:0] element;
      element = slot_element(pipe_stage[RESULT_STAGE], pipe_step[RESULT_STAGE], slot);
      result_enable[element_bank(element)] = pipe_valid[RESULT_STAGE] && (pipe_stage[RESULT_STAGE] != 2'd3 || sent[element]);
      result_address[element_bank(element)] = element_row(pipe_subchannel[RESULT_STAGE], element);
      if (slot % 2 == 0) begin
        result_data[element_bank(element)] = butterfly_first_result[slot / 2];
      end else begin
        result_data[element_bank(element)] = butterfly_second_result[slot / 2];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_buffer <= '0;
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
      frame_done <= 1'b0;
      frame_done_buffer <= '0;
    end else begin
      write_valid <= pipe_valid[RESULT_STAGE];
      write_buffer <= pipe_buffer[RESULT_STAGE];
      write_enable <= result_enable;
      write_address <= result_address;
      write_data <= result_data;
      frame_done <= pipe_valid[RESULT_STAGE] && pipe_last[RESULT_STAGE];
      frame_done_buffer <= pipe_buffer[RESULT_STAGE];
    end
  end

  assign busy = active || (|pipe_valid) || write_valid;

endmodule
