module elem_rx (
  input  logic        clock,
  input  logic        reset_n,

  input  logic [23:0] elem_tdata,
  input  logic        elem_tvalid,
  input  logic        elem_tuser,
  input  logic        elem_tlast,

  input  logic        config_valid,
  input  logic        mbist_running,

  output logic        sample_valid,
  output logic [23:0] sample_data,
  output logic [3:0]  sample_element,
  output logic [5:0]  sample_subchannel,
  output logic        sample_last,

  output logic        frame_start,
  output logic        frame_complete,
  output logic        frame_malformed,
  output logic        frame_refused,
  output logic        receiver_idle,
  output logic        fill_active,
  output logic [10:0] fill_count
);

  // port registers
  logic [23:0] data_in;
  logic        valid_in;
  logic        user_in;
  logic        last_in;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_in <= '0;
      valid_in <= 1'b0;
      user_in <= 1'b0;
      last_in <= 1'b0;
    end else begin
      data_in <= elem_tdata;
      valid_in <= elem_tvalid;
      user_in <= elem_tuser;
      last_in <= elem_tlast;
    end
  end

  // frame check
  typedef enum logic [1:0] {
    WAIT_CLEAN,
    WAIT_COUNTED,
    IN_FRAME
  } receive_state_t;

  receive_state_t state;
  receive_state_t state_next;
  logic [9:0]     count;
  logic [9:0]     count_next;
  logic           accept;
  logic           take_sample;
  logic           start_next;
  logic           complete_next;
  logic           malformed_next;
  logic           second_malformed_next;
  logic           refused_next;
  logic           malformed_owed;
  logic [1:0]     malformed_total;

  assign accept = config_valid && !mbist_running;

  always_comb begin
    state_next = state;
    count_next = count;
    take_sample = 1'b0;
    start_next = 1'b0;
    complete_next = 1'b0;
    malformed_next = 1'b0;
    second_malformed_next = 1'b0;
    refused_next = 1'b0;
    if (valid_in && user_in) begin
      malformed_next = state == IN_FRAME;
      if (!accept) begin
        refused_next = 1'b1;
        state_next = WAIT_COUNTED;
      end else if (last_in) begin
        start_next = 1'b1;
        second_malformed_next = state == IN_FRAME;
        malformed_next = 1'b1;
        state_next = WAIT_CLEAN;
      end else begin
        start_next = 1'b1;
        take_sample = 1'b1;
        count_next = 10'd1;
        state_next = IN_FRAME;
      end
    end else if (state == IN_FRAME && mbist_running) begin
      // A frame cut short by the memory test counts as refused. A frame start in the
      // same cycle cuts it first, as malformed, and is itself refused above.
      refused_next = 1'b1;
      state_next = WAIT_COUNTED;
    end else if (valid_in) begin
      case (state)
        IN_FRAME: begin
          if (count == 10'd1023) begin
            if (last_in) begin
              take_sample = 1'b1;
              complete_next = 1'b1;
            end else begin
              malformed_next = 1'b1;
            end
            state_next = WAIT_CLEAN;
          end else if (last_in) begin
            malformed_next = 1'b1;
            state_next = WAIT_CLEAN;
          end else begin
            take_sample = 1'b1;
            count_next = count + 10'd1;
          end
        end
        WAIT_CLEAN: begin
          malformed_next = 1'b1;
          state_next = WAIT_COUNTED;
        end
        default: begin
        end
      endcase
    end
  end

  // a beat with both tuser and tlast, which ends a frame in progress, counts two
  // malformed frames, so the second one is reported a cycle later
  assign malformed_total = 2'(malformed_next) + 2'(second_malformed_next) + 2'(malformed_owed);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT_CLEAN;
      count <= '0;
      sample_valid <= 1'b0;
      sample_data <= '0;
      sample_element <= '0;
      sample_subchannel <= '0;
      sample_last <= 1'b0;
      frame_start <= 1'b0;
      frame_complete <= 1'b0;
      frame_malformed <= 1'b0;
      malformed_owed <= 1'b0;
      frame_refused <= 1'b0;
      fill_count <= '0;
    end else begin
      state <= state_next;
      count <= count_next;
      sample_valid <= take_sample;
      sample_data <= data_in;
      sample_element <= (user_in && valid_in) ? 4'd0 : count[3:0];
      sample_subchannel <= (user_in && valid_in) ? 6'd0 : count[9:4];
      sample_last <= complete_next;
      frame_start <= start_next;
      frame_complete <= complete_next;
      frame_malformed <= malformed_total != 2'd0;
      malformed_owed <= malformed_total == 2'd2;
      frame_refused <= refused_next;
      if (start_next) begin
        fill_count <= 11'd1;
      end else if (take_sample) begin
        fill_count <= fill_count + 11'd1;
      end
    end
  end

  // A frame's last sample still has its weight to read in the next cycle, so
  // the receiver counts as idle, and a commit may swap the weights, only after it.
  assign receiver_idle = state != IN_FRAME && !sample_valid;
  assign fill_active = state == IN_FRAME;

endmodule
