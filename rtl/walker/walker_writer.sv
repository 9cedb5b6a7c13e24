// Span queue writer

module walker_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic [1:0]   queue,

  input  logic         span_load,
  input  logic [451:0] span_item,
  output logic         span_room,

  input  logic         pair_end_request,
  input  logic [7:0]   pair_number,
  output logic         pair_end_done,

  input  logic         decision_valid,
  input  logic         decision_keep,

  output logic [3:0]   write_enable,
  output logic [71:0]  write_data,
  output logic [3:0]   rewind,
  output logic [3:0]   commit,
  input  logic [47:0]  free_beats,

  output logic         idle
);

  localparam int BEATS = 7;

  typedef enum logic [2:0] {W_IDLE, W_SPAN, W_REWIND, W_END_WAIT, W_END, W_COMMIT} writer_state_t;

  writer_state_t state;
  logic [503:0]  shifter;
  logic [2:0]    beat;
  logic [11:0]   room;

  assign room       = free_beats[12*queue +: 12];
  assign write_data = shifter[71:0];

  // Judge the room a cycle late, with one beat to spare for a write that
  // was still landing, to keep the queue pointers off the load path
  logic room_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      room_ok <= 1'b0;
    else
      room_ok <= (room >= 12'(BEATS + 1));
  end

  assign span_room = (state == W_IDLE) && room_ok;

  // Shift out one beat per cycle
  logic load_span;
  logic load_end;

  assign load_span = span_load && span_room;
  assign load_end  = (state == W_END_WAIT) && room_ok;

  always_ff @(posedge clk) begin
    if (load_span)
      shifter <= {51'd0, 1'b0, span_item};
    else if (load_end)
      shifter <= {51'd0, 1'b1, 444'd0, pair_number};
    else
      shifter <= {72'd0, shifter[503:72]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= W_IDLE;
      beat          <= 3'd0;
      pair_end_done <= 1'b0;
    end else if (clear) begin
      state         <= W_IDLE;
      beat          <= 3'd0;
      pair_end_done <= 1'b0;
    end else begin
      pair_end_done <= 1'b0;
      case (state)
        W_IDLE: begin
          beat <= 3'd0;
          if (load_span)
            state <= W_SPAN;
          else if (pair_end_request)
            state <= W_REWIND;
        end
        W_SPAN: begin
          beat <= beat + 3'd1;
          if (beat == 3'(BEATS - 1))
            state <= W_IDLE;
        end
        W_REWIND: state <= W_END_WAIT;
        W_END_WAIT: begin
          if (load_end)
            state <= W_END;
        end
        W_END: begin
          beat <= beat + 3'd1;
          if (beat == 3'(BEATS - 1))
            state <= W_COMMIT;
        end
        W_COMMIT: begin
          pair_end_done <= 1'b1;
          state         <= W_IDLE;
        end
        default: state <= W_IDLE;
      endcase
    end
  end

  // Queue controls
  logic writing;

  assign writing = (state == W_SPAN) || (state == W_END);

  always_comb begin
    write_enable = 4'd0;
    rewind       = 4'd0;
    commit       = 4'd0;
    write_enable[queue] = writing;
    rewind[queue]       = (state == W_REWIND);
    commit[queue]       = (decision_valid && decision_keep) || (state == W_COMMIT);
  end

  assign idle = (state == W_IDLE);

endmodule
