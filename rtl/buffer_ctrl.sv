module buffer_ctrl (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            flush,

  input  logic            frame_complete,
  input  logic [1:0]      fill_tag,
  output logic [1:0]      fill_buffer,
  input  logic            fill_done,
  input  logic [1:0]      fill_done_buffer,

  input  logic [3:0][3:0] tag_scaling,
  input  logic [3:0][31:0] tag_map,
  input  logic            engine_ready,
  output logic            engine_start,
  output logic [1:0]      engine_buffer,
  output logic [3:0]      engine_scaling,
  output logic [31:0]     engine_map,
  input  logic            engine_done,
  input  logic [1:0]      engine_done_buffer,

  input  logic            drain_ready,
  output logic            drain_start,
  output logic [1:0]      drain_buffer,
  output logic [1:0]      drain_tag
);

  // frame n fills buffer n mod 3, counting complete frames only, because a
  // dropped frame leaves its buffer to the next one
  logic [2:0][1:0] buffer_tag;

  function automatic logic [1:0] tag_of(input logic [2:0][1:0] tags, input logic [1:0] index);
    case (index)
      2'd0: return tags[0];
      2'd1: return tags[1];
      default: return tags[2];
    endcase
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_buffer <= '0;
      buffer_tag <= '0;
    end else if (frame_complete) begin
      fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
      buffer_tag[fill_buffer] <= fill_tag;
    end
  end

  // transform: starts when the fill's last write has landed
  logic       transform_pending;
  logic [1:0] transform_buffer;

  assign engine_start = transform_pending && engine_ready;
  assign engine_buffer = transform_buffer;
  assign engine_scaling = tag_scaling[tag_of(buffer_tag, transform_buffer)];
  assign engine_map = tag_map[tag_of(buffer_tag, transform_buffer)];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      transform_pending <= 1'b0;
      transform_buffer <= '0;
    end else if (flush) begin
      transform_pending <= 1'b0;
    end else if (fill_done) begin
      transform_pending <= 1'b1;
      transform_buffer <= fill_done_buffer;
    end else if (engine_start) begin
      transform_pending <= 1'b0;
    end
  end

  // frames waiting for the drain, oldest first
  logic [1:0]      queue_count;
  logic [1:0][1:0] queue_buffer;
  logic            push;
  logic            pop;

  assign push = engine_done && !flush;
  assign pop = (queue_count != 2'd0) && drain_ready && !flush;
  assign drain_start = pop;
  assign drain_buffer = queue_buffer[0];
  assign drain_tag = tag_of(buffer_tag, queue_buffer[0]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_buffer <= '0;
    end else if (flush) begin
      queue_count <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          queue_buffer[queue_count[0]] <= engine_done_buffer;
          queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          queue_buffer[0] <= queue_buffer[1];
          queue_count <= queue_count - 2'd1;
        end
        2'b11: begin
          if (queue_count == 2'd1) begin
            queue_buffer[0] <= engine_done_buffer;
          end else begin
            queue_buffer[0] <= queue_buffer[1];
            queue_buffer[1] <= engine_done_buffer;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
