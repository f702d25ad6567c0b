module config_regs (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             request,
  input  logic [9:0]       address,
  input  logic [31:0]      write_data,
  input  logic             write,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic             error,
  output logic             core_reset_flag,
  input  logic             core_reset_flag_ack,
  input  logic             frame_start,
  input  logic             frame_complete,
  input  logic             receiver_idle,
  input  logic             frame_malformed,
  input  logic             frame_refused,
  input  logic             subchannel_dropped,
  input  logic             transform_saturated,
  input  logic             level_saturated,
  output logic             config_valid,
  output logic             commit_pending,
  output logic             active_weights,
  output logic [1:0]       fill_tag,
  output logic [3:0][3:0]  tag_scaling,
  output logic [3:0][31:0] tag_map,
  output logic [3:0][255:0] tag_level,
  output logic             weight_request,
  output logic             weight_write,
  output logic [7:0]       weight_address,
  output logic [31:0]      weight_write_data,
  input  logic             weight_done,
  input  logic [31:0]      weight_read_data,
  output logic             mbist_start,
  input  logic             mbist_running,
  input  logic             mbist_done,
  input  logic             mbist_fail,
  input  logic [13:0]      mbist_fail_map
);

  // major release in bits 7 to 4, minor in bits 3 to 0
  localparam logic [23:0] DESIGN_CODE = 24'h4246_4E;
  localparam logic [7:0] REVISION = 8'h13;

  // word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] COMMIT_ADDRESS = 10'h002;
  localparam logic [9:0] MBIST_ADDRESS = 10'h003;
  localparam logic [9:0] MBIST_FAIL_ADDRESS = 10'h004;
  localparam logic [9:0] FRAME_COUNT_ADDRESS = 10'h005;
  localparam logic [9:0] DRAIN_DROP_COUNT_ADDRESS = 10'h008;
  localparam logic [9:0] SCALING_ADDRESS = 10'h010;
  localparam logic [9:0] MAP_ADDRESS = 10'h011;
  localparam logic [5:0] LEVEL_PAGE = 6'h02;
  localparam logic [1:0] WEIGHT_PAGE = 2'h1;

  typedef enum logic [2:0] {
    IDLE,
    ALIGN,
    DECODE,
    WEIGHT_WAIT,
    ANSWER,
    HOLD
  } state_t;

  state_t             state;
  logic               request_synced;
  logic               flag_ack_synced;
  logic               request_dropped;
  logic [9:0]         access_address;
  logic [31:0]        access_data;
  logic               access_write;
  logic               commit_swap;
  logic [3:0]         shadow_scaling;
  logic [31:0]        shadow_map;
  logic [15:0][15:0]  shadow_level;
  logic [15:0]        frame_count;
  logic [15:0]        malformed_count;
  logic [15:0]        refused_count;
  logic [15:0]        drain_drop_count;
  logic [2:0]         sticky;
  logic               drain_dropped;

  logic       hit_id;
  logic       hit_status;
  logic       hit_commit;
  logic       hit_mbist;
  logic       hit_mbist_fail;
  logic       hit_counter;
  logic       hit_scaling;
  logic       hit_map;
  logic       hit_level;
  logic       hit_weight;
  logic       hit_id_next;
  logic       hit_status_next;
  logic       hit_commit_next;
  logic       hit_mbist_next;
  logic       hit_mbist_fail_next;
  logic       hit_counter_next;
  logic       hit_scaling_next;
  logic       hit_map_next;
  logic       hit_level_next;
  logic       hit_weight_next;
  logic       busy;
  logic       refused;
  logic       decode_write;
  logic       commit_accepted;
  logic       mbist_accepted;
  logic       scaling_load;
  logic       map_load;
  logic [15:0] level_load;
  logic       status_clear;
  logic [31:0] register_value;
  logic [7:0]  revision;

  logic       apply;
  logic [1:0] apply_tag;
  logic [1:0] copy_tag;
  logic [3:0] tag_from_shadow;
  logic [3:0] tag_load;
  logic [3:0] tag_clock;
  logic       map_clock;
  logic [15:0] level_clock;

  // revision cells
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_revision
    revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_revision_bit (
      .value (revision[bit_index])
    );
  end

  // handshake synchronizers
  bit_sync u_request_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (request),
    .q       (request_synced)
  );

  bit_sync u_flag_ack_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (core_reset_flag_ack),
    .q       (flag_ack_synced)
  );

  // core reset flag
  // The bridge raises its acknowledge only with its request low and starts no
  // request while the acknowledge is high, so a request that was in flight when
  // rst_n fell can never be taken after the flag clears.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_reset_flag <= 1'b1;
    end else if (flag_ack_synced && !request_synced) begin
      core_reset_flag <= 1'b0;
    end
  end

  // access decode
  // The address is decoded from the bridge's held register and taken with it,
  // so the register select is ready when the access is decoded.
  assign hit_id_next = address == ID_ADDRESS;
  assign hit_status_next = address == STATUS_ADDRESS;
  assign hit_commit_next = address == COMMIT_ADDRESS;
  assign hit_mbist_next = address == MBIST_ADDRESS;
  assign hit_mbist_fail_next = address == MBIST_FAIL_ADDRESS;
  assign hit_counter_next = (address >= FRAME_COUNT_ADDRESS) && (address <= DRAIN_DROP_COUNT_ADDRESS);
  assign hit_scaling_next = address == SCALING_ADDRESS;
  assign hit_map_next = address == MAP_ADDRESS;
  assign hit_level_next = address[9:4] == LEVEL_PAGE;
  assign hit_weight_next = address[9:8] == WEIGHT_PAGE;

  assign busy = commit_pending || mbist_running;

  always_comb begin
    refused = 1'b1;
    if (hit_id || hit_mbist_fail || hit_counter) begin
      refused = access_write;
    end else if (hit_status) begin
      refused = 1'b0;
    end else if (hit_commit) begin
      refused = access_write && busy;
    end else if (hit_mbist) begin
      refused = access_write && access_data[0] && busy;
    end else if (hit_scaling || hit_map || hit_level) begin
      refused = access_write && busy;
    end else if (hit_weight) begin
      refused = busy;
    end
  end

  assign decode_write = (state == DECODE) && access_write && !refused;
  assign commit_accepted = decode_write && hit_commit;
  assign mbist_accepted = decode_write && hit_mbist && access_data[0];
  assign scaling_load = decode_write && hit_scaling;
  assign map_load = decode_write && hit_map;
  assign status_clear = decode_write && hit_status;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      level_load[b] = decode_write && hit_level && (access_address[3:0] == 4'(b));
    end
  end

  // read data
  always_comb begin
    register_value = '0;
    if (!access_write) begin
      if (hit_id) begin
        register_value = {DESIGN_CODE, revision};
      end else if (hit_status) begin
        register_value = {19'd0, drain_dropped, sticky, 6'd0, config_valid, active_weights, commit_pending};
      end else if (hit_mbist) begin
        register_value = {29'd0, mbist_fail, mbist_done, mbist_running};
      end else if (hit_mbist_fail) begin
        register_value = {18'd0, mbist_fail_map};
      end else if (hit_counter) begin
        case (access_address[1:0])
          2'd1: register_value = {16'd0, frame_count};
          2'd2: register_value = {16'd0, malformed_count};
          2'd3: register_value = {16'd0, refused_count};
          default: register_value = {16'd0, drain_drop_count};
        endcase
      end else if (hit_scaling) begin
        register_value = {28'd0, shadow_scaling};
      end else if (hit_map) begin
        register_value = shadow_map;
      end else if (hit_level) begin
        register_value = {16'd0, shadow_level[access_address[3:0]]};
      end
    end
  end

  // access sequence
  // A request that falls before its answer was withdrawn by presetn. The access
  // completes with the acknowledge held high as a busy mark and gets no answer,
  // so the bridge cannot start a new request into a busy core.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      request_dropped <= 1'b0;
      acknowledge <= 1'b0;
      error <= 1'b0;
      weight_request <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      weight_request <= 1'b0;
      mbist_start <= 1'b0;
      request_dropped <= (state != IDLE) && (request_dropped || !request_synced);
      case (state)
        IDLE: begin
          if (request_synced && !core_reset_flag) begin
            state <= ALIGN;
          end
        end

        ALIGN: begin
          if (request_synced) begin
            state <= DECODE;
          end else begin
            state <= IDLE;
          end
        end

        DECODE: begin
          if (!request_synced) begin
            acknowledge <= 1'b1;
          end
          error <= refused;
          mbist_start <= mbist_accepted;
          if (hit_weight && !refused) begin
            weight_request <= 1'b1;
            state <= WEIGHT_WAIT;
          end else begin
            state <= ANSWER;
          end
        end

        WEIGHT_WAIT: begin
          if (!request_synced) begin
            acknowledge <= 1'b1;
          end
          if (weight_done) begin
            state <= ANSWER;
          end
        end

        ANSWER: begin
          if (request_dropped || !request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end else begin
            acknowledge <= 1'b1;
            state <= HOLD;
          end
        end

        HOLD: begin
          if (!request_synced) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access and answer registers, each loaded in one state alone
  // The answer's select is a register of its own, so the state decode stays out
  // of the register read path.
  logic access_load;
  logic access_clock;
  logic decoding;
  logic answer_load;
  logic answer_clock;

  assign access_load = (state == ALIGN) && request_synced;
  assign answer_load = decoding || ((state == WEIGHT_WAIT) && weight_done);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decoding <= 1'b0;
    end else begin
      decoding <= access_load;
    end
  end

  clock_gate access_gate (
    .clock       (clock),
    .enable      (access_load),
    .test_enable (scan_enable),
    .gated_clock (access_clock)
  );

  clock_gate answer_gate (
    .clock       (clock),
    .enable      (answer_load),
    .test_enable (scan_enable),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge access_clock or negedge reset_n) begin
    if (!reset_n) begin
      access_address <= '0;
      access_data <= '0;
      access_write <= 1'b0;
      hit_id <= 1'b0;
      hit_status <= 1'b0;
      hit_commit <= 1'b0;
      hit_mbist <= 1'b0;
      hit_mbist_fail <= 1'b0;
      hit_counter <= 1'b0;
      hit_scaling <= 1'b0;
      hit_map <= 1'b0;
      hit_level <= 1'b0;
      hit_weight <= 1'b0;
    end else begin
      access_address <= address;
      access_data <= write_data;
      access_write <= write;
      hit_id <= hit_id_next;
      hit_status <= hit_status_next;
      hit_commit <= hit_commit_next;
      hit_mbist <= hit_mbist_next;
      hit_mbist_fail <= hit_mbist_fail_next;
      hit_counter <= hit_counter_next;
      hit_scaling <= hit_scaling_next;
      hit_map <= hit_map_next;
      hit_level <= hit_level_next;
      hit_weight <= hit_weight_next;
    end
  end

  always_ff @(posedge answer_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (decoding) begin
      read_data <= register_value;
    end else begin
      read_data <= access_write ? 32'd0 : weight_read_data;
    end
  end

  assign weight_write = access_write;
  assign weight_address = access_address[7:0];
  assign weight_write_data = access_data;

  // commit and weight selection
  // Writes to the shadow set, commits and memory test starts are refused while
  // a commit is pending, so none of them can meet an apply in one cycle.
  assign apply = commit_pending && (frame_start || receiver_idle);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      commit_swap <= 1'b0;
      active_weights <= 1'b0;
      config_valid <= 1'b0;
      fill_tag <= 2'd0;
      shadow_scaling <= '0;
    end else begin
      if (commit_accepted) begin
        commit_pending <= 1'b1;
        commit_swap <= access_data[0];
      end else if (apply) begin
        commit_pending <= 1'b0;
      end
      if (apply && commit_swap) begin
        active_weights <= !active_weights;
      end
      if (apply) begin
        config_valid <= 1'b1;
      end else if (mbist_accepted) begin
        config_valid <= 1'b0;
      end
      if (frame_complete) begin
        fill_tag <= fill_tag + 2'd1;
      end
      if (scaling_load) begin
        shadow_scaling <= access_data[3:0];
      end
    end
  end

  // shadow map and levels
  clock_gate map_gate (
    .clock       (clock),
    .enable      (map_load),
    .test_enable (scan_enable),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_map <= '0;
    end else begin
      shadow_map <= access_data;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : level
    clock_gate level_gate (
      .clock       (clock),
      .enable      (level_load[b]),
      .test_enable (scan_enable),
      .gated_clock (level_clock[b])
    );

    logic [15:0] value;

    always_ff @(posedge level_clock[b] or negedge reset_n) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= access_data[15:0];
      end
    end

    assign shadow_level[b] = value;
  end

  // frame tags
  // At frame_complete the next tag takes a copy of the completed frame's tag.
  // An apply in the same cycle writes the shadow set into that next tag instead.
  assign copy_tag = fill_tag + 2'd1;
  assign apply_tag = frame_complete ? copy_tag : fill_tag;

  // The tag loads a cycle after its cause, because each select fans out to a
  // whole tag. No tag is read so soon after its load, and the shadow set cannot
  // change in that cycle, since a write needs longer to be decoded.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_from_shadow <= '0;
      tag_load <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        tag_from_shadow[t] <= apply && (apply_tag == 2'(t));
        tag_load[t] <= (apply && (apply_tag == 2'(t))) || (frame_complete && (copy_tag == 2'(t)));
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : tag
    clock_gate tag_gate (
      .clock       (clock),
      .enable      (tag_load[t]),
      .test_enable (scan_enable),
      .gated_clock (tag_clock[t])
    );

    logic [3:0]   scaling;
    logic [31:0]  map;
    logic [255:0] levels;

    always_ff @(posedge tag_clock[t] or negedge reset_n) begin
      if (!reset_n) begin
        scaling <= '0;
        map <= '0;
        levels <= '0;
      end else if (tag_from_shadow[t]) begin
        scaling <= shadow_scaling;
        map <= shadow_map;
        levels <= shadow_level;
      end else begin
        scaling <= tag_scaling[(t + 3) % 4];
        map <= tag_map[(t + 3) % 4];
        levels <= tag_level[(t + 3) % 4];
      end
    end

    assign tag_scaling[t] = scaling;
    assign tag_map[t] = map;
    assign tag_level[t] = levels;
  end

  // counters, each clocked on its own event
  logic [3:0] count_event;
  logic [3:0] count_clock;

  assign count_event = {subchannel_dropped, frame_refused, frame_malformed, frame_complete};

  for (genvar c = 0; c < 4; c++) begin : counter
    clock_gate count_gate (
      .clock       (clock),
      .enable      (count_event[c]),
      .test_enable (scan_enable),
      .gated_clock (count_clock[c])
    );
  end

  always_ff @(posedge count_clock[0] or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      malformed_count <= '0;
    end else begin
      malformed_count <= malformed_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[2] or negedge reset_n) begin
    if (!reset_n) begin
      refused_count <= '0;
    end else begin
      refused_count <= refused_count + 16'd1;
    end
  end

  always_ff @(posedge count_clock[3] or negedge reset_n) begin
    if (!reset_n) begin
      drain_drop_count <= '0;
    end else begin
      drain_drop_count <= drain_drop_count + 16'd1;
    end
  end

  // sticky status
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sticky <= '0;
      drain_dropped <= 1'b0;
    end else begin
      // a status bit set in the cycle of its clear stays set
      for (int i = 0; i < 3; i++) begin
        if (status_clear && access_data[9 + i]) begin
          sticky[i] <= 1'b0;
        end
      end
      if (transform_saturated) begin
        sticky[0] <= 1'b1;
      end
      if (level_saturated) begin
        sticky[1] <= 1'b1;
      end
      if (frame_malformed || frame_refused || subchannel_dropped) begin
        sticky[2] <= 1'b1;
      end
      // DRAIN_DROPPED: the drop that DRAIN_DROP_COUNT counts, with the same clear rule
      if (status_clear && access_data[12]) begin
        drain_dropped <= 1'b0;
      end
      if (subchannel_dropped) begin
        drain_dropped <= 1'b1;
      end
    end
  end

endmodule
