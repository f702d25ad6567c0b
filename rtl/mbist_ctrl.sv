module mbist_ctrl (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        datapath_idle,
  output logic        running,
  output logic        done,
  output logic        fail,
  output logic [13:0] fail_map,
  output logic        bist_enable,
  output logic        bist_port_b,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_write_ones,
  output logic        bist_compare,
  output logic        bist_expected_ones,
  output logic        bist_clear,
  input  logic [13:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DATAPATH,
    ENTER,
    SETTLE,
    MARCH,
    BETWEEN,
    LEAVE,
    FINISH
  } state_t;

  state_t     state;
  logic [3:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;

  // march sequence
  // Elements 0 to 5 are w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0.
  // Elements 1 to 4 read and then write each address.
  logic       paired;
  logic       descending;
  logic       last_address;
  logic       issue_read;
  logic       issue_write;
  logic       read_ones;
  logic       write_ones;
  logic       next_descending;

  assign paired = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign issue_read = paired ? !second_operation : (element == 3'd5);
  assign issue_write = paired ? second_operation : (element == 3'd0);
  assign read_ones = (element == 3'd2) || (element == 3'd4);
  assign write_ones = element[0];

  // the controller stands still between tests
  logic test_clock;

  clock_gate u_test_gate (
    .clock       (clock),
    .enable      (state != IDLE || start),
    .test_enable (test_enable),
    .gated_clock (test_clock)
  );

  always_ff @(posedge test_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_map <= '0;
      bist_enable <= 1'b0;
      bist_port_b <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= '0;
      bist_write_ones <= 1'b0;
      bist_compare <= 1'b0;
      bist_expected_ones <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            running <= 1'b1;
            done <= 1'b0;
            fail <= 1'b0;
            fail_map <= '0;
            bist_clear <= 1'b1;
            bist_port_b <= 1'b0;
            state <= WAIT_DATAPATH;
          end
        end

        // two idle cycles before and after bist_enable changes
        WAIT_DATAPATH: begin
          if (datapath_idle) begin
            wait_count <= 4'd1;
            state <= ENTER;
          end
        end

        ENTER: begin
          if (wait_count == 4'd0) begin
            bist_enable <= 1'b1;
            wait_count <= 4'd0;
            state <= SETTLE;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        SETTLE: begin
          if (wait_count == 4'd0) begin
            element <= 3'd0;
            address <= 8'd0;
            second_operation <= 1'b0;
            state <= MARCH;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        MARCH: begin
          bist_read <= issue_read;
          bist_write <= issue_write;
          bist_address <= address;
          bist_write_ones <= write_ones;
          bist_compare <= issue_read;
          bist_expected_ones <= read_ones;
          if (paired && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? 8'd255 : 8'd0;
            end else if (!bist_port_b) begin
              wait_count <= 4'd1;
              state <= BETWEEN;
            end else begin
              wait_count <= 4'd1;
              state <= LEAVE;
            end
          end
        end

        BETWEEN: begin
          if (wait_count == 4'd0) begin
            bist_port_b <= 1'b1;
            element <= 3'd0;
            address <= 8'd0;
            second_operation <= 1'b0;
            state <= MARCH;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        // The compares of the last reads arrive after each bank port's read
        // latency, so the result is taken with a margin of eight cycles.
        LEAVE: begin
          if (wait_count == 4'd0) begin
            bist_enable <= 1'b0;
            wait_count <= 4'd9;
            state <= FINISH;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        FINISH: begin
          if (wait_count == 4'd0) begin
            running <= 1'b0;
            done <= 1'b1;
            fail <= |bist_fail;
            fail_map <= bist_fail;
            bist_port_b <= 1'b0;
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
