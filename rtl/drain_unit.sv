module drain_unit (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              test_enable,
  input  logic              flush,

  input  logic              start,
  input  logic [1:0]        start_buffer,
  input  logic [1:0]        start_tag,
  output logic              ready,
  output logic              busy,

  input  logic [3:0][31:0]  tag_map,
  input  logic [3:0][255:0] tag_level,

  input  logic              fill_active,
  input  logic [1:0]        fill_buffer,
  input  logic [10:0]       fill_count,
  input  logic              frame_complete,

  output logic              read_valid,
  output logic [1:0]        read_buffer,
  output logic [1:0]        read_bank,
  output logic [7:0]        read_address,
  input  logic [11:0][31:0] bank_read_data,

  output logic [255:0]      beam_tdata,
  output logic [47:0]       beam_tuser,
  output logic [7:0]        beam_tvalid,
  output logic [7:0]        beam_tlast,
  input  logic [7:0]        beam_tready,

  output logic              subchannel_dropped,
  output logic              saturated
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

  // pipeline register index of each step, counted from the issue cycle's edge
  localparam int READ_DATA_STAGE = 2;
  localparam int LEVEL_STAGE = 3;
  localparam int LAST_STAGE = 5;

  // sequence: each sub-channel's eight reads, in the order in which the ports free up
  logic       active;
  logic       loading;
  logic [1:0] buffer;
  logic [1:0] tag;
  logic [5:0] subchannel;
  logic [2:0] port;
  logic [7:0] issued;
  logic       overwritten;
  logic [7:0] port_pending;
  logic [7:0] port_free;
  logic [7:0] held;
  logic       drop;
  logic       issue;
  logic       wrap;
  logic       last_subchannel;

  // A sub-channel is dropped once the next fill of this buffer has reached it,
  // checked in every cycle so that a waiting read is dropped as well. The
  // comparison is registered, for the sub-channel held and the one after it, so
  // it lags the receiver's count by a cycle. That count leads the fill's writes
  // by the weighting pipeline, so the lag never lets a read meet a write.
  logic reached_current;
  logic reached_following;
  logic advanced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reached_current <= 1'b0;
      reached_following <= 1'b0;
      advanced <= 1'b0;
    end else begin
      reached_current <= fill_active && fill_buffer == buffer && fill_count[10:4] >= {1'b0, subchannel};
      reached_following <= fill_active && fill_buffer == buffer && fill_count[10:4] > {1'b0, subchannel};
      advanced <= wrap;
    end
  end

  assign port_free = ~beam_tvalid & ~port_pending;
  assign drop = active && !loading && (overwritten || (advanced ? reached_following : reached_current));
  assign issue = active && !loading && !flush && !drop && port_free[port];
  assign wrap = drop || (issue && (issued | held) == 8'hff);
  assign last_subchannel = subchannel == 6'd63;
  assign ready = !active;

  // The port held next is the lowest one of the sub-channel that is free now and
  // not read yet, else the lowest one not read yet. It is chosen from registers
  // alone, so a port that beam_tready frees is served a cycle later. The choices
  // for this sub-channel and the next are made side by side, and wrap picks one.
  function automatic logic [2:0] lowest(input logic [7:0] mask);
    logic       low_half;
    logic [3:0] half;
    logic       low_quarter;
    logic [1:0] quarter;
    low_half = |mask[3:0];
    half = low_half ? mask[3:0] : mask[7:4];
    low_quarter = |half[1:0];
    quarter = low_quarter ? half[1:0] : half[3:2];
    return {!low_half, !low_quarter, !quarter[0]};
  endfunction

  logic [7:0] read_now;
  logic [7:0] unread;
  logic [7:0] free_unread;
  logic [7:0] free_next;
  logic [7:0] next_issued;
  logic [2:0] next_port;

  assign held = 8'd1 << port;
  assign read_now = issue ? held : 8'd0;
  assign unread = ~issued & ~read_now;
  assign free_unread = unread & port_free;
  assign free_next = port_free & ~read_now;
  assign next_issued = (loading || wrap) ? 8'd0 : issued | read_now;

  always_comb begin
    if ((loading || wrap) && free_next == 8'd0) begin
      next_port = 3'd0;
    end else if (loading || wrap) begin
      next_port = lowest(free_next);
    end else if (free_unread != 8'd0) begin
      next_port = lowest(free_unread);
    end else begin
      next_port = lowest(unread);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      loading <= 1'b0;
      buffer <= '0;
      tag <= '0;
      subchannel <= '0;
      port <= '0;
      issued <= '0;
      overwritten <= 1'b0;
      subchannel_dropped <= 1'b0;
    end else begin
      subchannel_dropped <= drop && !flush;
      loading <= 1'b0;
      if (flush) begin
        active <= 1'b0;
      end else if (!active) begin
        if (start) begin
          active <= 1'b1;
          loading <= 1'b1;
          buffer <= start_buffer;
          tag <= start_tag;
          subchannel <= '0;
          port <= '0;
          issued <= '0;
          overwritten <= 1'b0;
        end
      end else begin
        port <= next_port;
        issued <= next_issued;
        if (wrap) begin
          subchannel <= subchannel + 6'd1;
          if (last_subchannel) begin
            active <= 1'b0;
          end
        end
        if (frame_complete && fill_buffer == buffer) begin
          overwritten <= 1'b1;
        end
      end
    end
  end

  // Bank and row of the read that the sequence holds are looked up a cycle
  // ahead, so the bank ports take the read straight from registers. The
  // transform leaves beam b at position bitrev4(b).
  logic [3:0]  next_beam;
  logic [3:0]  next_position;
  logic [5:0]  next_subchannel;
  logic [1:0]  target_bank;
  logic [7:0]  target_row;
  logic [3:0]  target_beam;

  // the frame's map, copied from its tag at the start so that the port choice
  // reaches the lookup without the tag select
  logic        map_clock;
  logic [31:0] map;

  clock_gate u_map_gate (
    .clock       (clock),
    .enable      (start && !active && !flush),
    .test_enable (test_enable),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock or negedge reset_n) begin
    if (!reset_n) begin
      map <= '0;
    end else begin
      map <= tag_map[start_tag];
    end
  end

  assign next_beam = map[4 * next_port +: 4];
  assign next_position = {next_beam[0], next_beam[1], next_beam[2], next_beam[3]};
  assign next_subchannel = wrap ? subchannel + 6'd1 : subchannel;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      target_bank <= '0;
      target_row <= '0;
      target_beam <= '0;
    end else if (active) begin
      target_bank <= {next_position[3] ^ next_position[2], next_position[1] ^ next_position[0]};
      target_row <= {next_subchannel, next_position[3], next_position[1]};
      target_beam <= next_beam;
    end
  end

  assign read_valid = issue;
  assign read_buffer = buffer;
  assign read_bank = target_bank;
  assign read_address = target_row;

  // State carried with every read. The level is looked up from the frame's tag
  // a few stages down, off the sequence's own path, and the tag stays valid
  // until the frame has drained, so every read takes its own frame's level.
  logic [LAST_STAGE:0]           pipe_valid;
  logic [LAST_STAGE:0][2:0]      pipe_port;
  logic [LAST_STAGE:0][5:0]      pipe_subchannel;
  logic [READ_DATA_STAGE:0][1:0] pipe_buffer;
  logic [READ_DATA_STAGE:0][1:0] pipe_bank;
  logic [LEVEL_STAGE-1:0][3:0]   pipe_beam;
  logic [LEVEL_STAGE-1:0][1:0]   pipe_tag;
  logic [15:0]                   level;

  // the data stages stop while no read is on its way
  logic pipe_load;
  logic pipe_clock;

  assign pipe_load = issue || (|pipe_valid[LAST_STAGE-1:0]);

  clock_gate u_pipe_gate (
    .clock       (clock),
    .enable      (pipe_load),
    .test_enable (test_enable),
    .gated_clock (pipe_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid[0] <= issue;
      for (int i = 1; i <= LAST_STAGE; i++) begin
        pipe_valid[i] <= pipe_valid[i-1];
      end
    end
  end

  always_ff @(posedge pipe_clock or negedge reset_n) begin
    if (!reset_n) begin
      pipe_port <= '0;
      pipe_subchannel <= '0;
      pipe_buffer <= '0;
      pipe_bank <= '0;
      pipe_beam <= '0;
      pipe_tag <= '0;
      level <= '0;
    end else begin
      pipe_port[0] <= port;
      pipe_subchannel[0] <= subchannel;
      pipe_buffer[0] <= buffer;
      pipe_bank[0] <= target_bank;
      pipe_beam[0] <= target_beam;
      pipe_tag[0] <= tag;
      for (int i = 1; i <= LAST_STAGE; i++) begin
        pipe_port[i] <= pipe_port[i-1];
        pipe_subchannel[i] <= pipe_subchannel[i-1];
      end
      for (int i = 1; i <= READ_DATA_STAGE; i++) begin
        pipe_buffer[i] <= pipe_buffer[i-1];
        pipe_bank[i] <= pipe_bank[i-1];
      end
      for (int i = 1; i < LEVEL_STAGE; i++) begin
        pipe_beam[i] <= pipe_beam[i-1];
        pipe_tag[i] <= pipe_tag[i-1];
      end
      level <= tag_level[pipe_tag[LEVEL_STAGE-1]][16 * pipe_beam[LEVEL_STAGE-1] +: 16];
    end
  end

  // pending marks a port whose read is on its way, so the port register is free when it lands
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_pending <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (issue && port == 3'(p)) begin
          port_pending[p] <= 1'b1;
        end else if (pipe_valid[LAST_STAGE] && pipe_port[LAST_STAGE] == 3'(p)) begin
          port_pending[p] <= 1'b0;
        end
      end
    end
  end

  // buffer and bank select of the read data
  logic [31:0] beam_word;

  always_ff @(posedge pipe_clock or negedge reset_n) begin
    if (!reset_n) begin
      beam_word <= '0;
    end else begin
      case (pipe_buffer[READ_DATA_STAGE])
        2'd1: beam_word <= bank_read_data[4 + pipe_bank[READ_DATA_STAGE]];
        2'd2: beam_word <= bank_read_data[8 + pipe_bank[READ_DATA_STAGE]];
        default: beam_word <= bank_read_data[pipe_bank[READ_DATA_STAGE]];
      endcase
    end
  end

  // level multiply, first stage: partial products on the two bytes of the level
  logic signed [15:0] beam_real;
  logic signed [15:0] beam_imag;
  logic signed [8:0]  level_low;
  logic signed [8:0]  level_high;

  assign beam_real = beam_word[15:0];
  assign beam_imag = beam_word[31:16];
  assign level_low = {1'b0, level[7:0]};
  assign level_high = {1'b0, level[15:8]};

  logic signed [25:0] real_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imag_low;
  logic signed [25:0] imag_high;

  always_ff @(posedge pipe_clock or negedge reset_n) begin
    if (!reset_n) begin
      real_low <= '0;
      real_high <= '0;
      imag_low <= '0;
      imag_high <= '0;
    end else begin
      real_low <= 26'(beam_real) * 26'(level_low);
      real_high <= 26'(beam_real) * 26'(level_high);
      imag_low <= 26'(beam_imag) * 26'(level_low);
      imag_high <= 26'(beam_imag) * 26'(level_high);
    end
  end

  // second stage: sum, rounding and saturation into one register that feeds all eight ports
  logic signed [31:0] levelled_real;
  logic signed [31:0] levelled_imag;
  logic [31:0]        port_word;
  logic               port_load_valid;
  logic [2:0]         port_load_port;

  assign levelled_real = ((32'(real_high) <<< 8) + 32'(real_low) + 32'sd2048) >>> 12;
  assign levelled_imag = ((32'(imag_high) <<< 8) + 32'(imag_low) + 32'sd2048) >>> 12;

  always_ff @(posedge pipe_clock or negedge reset_n) begin
    if (!reset_n) begin
      port_word <= '0;
    end else begin
      port_word <= {saturate16(levelled_imag), saturate16(levelled_real)};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= pipe_valid[LAST_STAGE - 1] && (overflows16(levelled_real) || overflows16(levelled_imag));
    end
  end

  assign port_load_valid = pipe_valid[LAST_STAGE];
  assign port_load_port = pipe_port[LAST_STAGE];

  // port registers, held until taken
  // port_reset_n clears them from the fall of rst_n, before the rest of the core.
  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic port_load;
    logic port_clock;

    assign port_load = port_load_valid && port_load_port == 3'(p);

    always_ff @(posedge clock or negedge port_reset_n) begin
      if (!port_reset_n) begin
        beam_tvalid[p] <= 1'b0;
      end else if (port_load) begin
        beam_tvalid[p] <= 1'b1;
      end else if (beam_tready[p]) begin
        beam_tvalid[p] <= 1'b0;
      end
    end

    clock_gate u_port_gate (
      .clock       (clock),
      .enable      (port_load),
      .test_enable (test_enable),
      .gated_clock (port_clock)
    );

    logic [31:0] data;
    logic [5:0]  user;
    logic        last;

    always_ff @(posedge port_clock or negedge port_reset_n) begin
      if (!port_reset_n) begin
        data <= '0;
        user <= '0;
        last <= 1'b0;
      end else begin
        data <= port_word;
        user <= pipe_subchannel[LAST_STAGE];
        last <= pipe_subchannel[LAST_STAGE] == 6'd63;
      end
    end

    assign beam_tdata[32 * p +: 32] = data;
    assign beam_tuser[6 * p +: 6] = user;
    assign beam_tlast[p] = last;
  end

  assign busy = active || (|pipe_valid) || (|port_pending);

endmodule
