module apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  output logic        write,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        error,
  input  logic        core_reset_flag,
  output logic        core_reset_flag_ack
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACKNOWLEDGE,
    SETTLE_0,
    SETTLE_1,
    WAIT_RELEASE,
    RESPOND
  } state_t;

  state_t state;
  logic   acknowledge_synced;
  logic   core_in_reset;
  logic   access_phase;
  logic   start_request;
  logic   error_held;

  // After presetn the acknowledge reads high until its real value has passed
  // the synchronizer, so no request starts while the core may still hold one.
  bit_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clock   (pclk),
    .reset_n (presetn),
    .d       (acknowledge),
    .q       (acknowledge_synced)
  );

  bit_sync u_core_reset_sync (
    .clock   (pclk),
    .reset_n (presetn),
    .d       (core_reset_flag),
    .q       (core_in_reset)
  );

  // A request starts in the setup phase, or in the access phase of a transfer
  // that was under way at the release of presetn. The bridge refuses in the
  // access phase, so a refusal always takes one wait state.
  assign access_phase = apb_psel && apb_penable;
  assign start_request = (state == IDLE) && apb_psel && !core_in_reset
                         && !acknowledge_synced && !core_reset_flag_ack;

  // access registers
  // They have no reset and load only with request and acknowledge low, so a
  // presetn pulse cannot change an access that the core is about to sample.
  always_ff @(posedge pclk) begin
    if (start_request) begin
      address <= apb_paddr[11:2];
      write_data <= apb_pwdata;
      write <= apb_pwrite;
    end
  end

  // transfer control
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      state <= IDLE;
      request <= 1'b0;
      error_held <= 1'b0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (access_phase && core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= RESPOND;
          end else if (start_request) begin
            request <= 1'b1;
            state <= WAIT_ACKNOWLEDGE;
          end
        end

        // the core ignores requests while its reset flag is set
        WAIT_ACKNOWLEDGE: begin
          if (core_in_reset) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state <= RESPOND;
          end else if (acknowledge_synced) begin
            request <= 1'b0;
            apb_prdata <= read_data;
            error_held <= error;
            state <= SETTLE_0;
          end
        end

        // The answer waits three edges after the request fell, so a core
        // reset that came while the request was high has passed the flag
        // synchronizer and turns the answer into PSLVERR.
        SETTLE_0: begin
          state <= SETTLE_1;
        end

        SETTLE_1: begin
          state <= WAIT_RELEASE;
        end

        WAIT_RELEASE: begin
          if (!acknowledge_synced || core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= error_held || core_in_reset;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // core reset flag acknowledge, raised only with the request low
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      core_reset_flag_ack <= 1'b0;
    end else begin
      core_reset_flag_ack <= core_in_reset && !request;
    end
  end

endmodule
