// Span queue of one pipeline

module walker_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic         write_enable,
  input  logic [71:0]  write_data,
  input  logic         rewind,
  input  logic         commit,
  output logic [11:0]  free_beats,

  output logic         span_valid,
  input  logic         span_ready,
  output logic         span_kind,
  output logic [451:0] span_data
);

  localparam int BEATS = 7;

  // Beat storage in eight lanes of 2,048 x 9, one EBR each, so that the
  // read side needs no output multiplexer. The reader never reads the beat
  // being written, because the writer keeps out of a full queue, so no
  // collision bypass is built.
  logic [71:0] read_data;
  logic [11:0] write_pointer;
  logic [11:0] commit_pointer;
  logic [11:0] read_pointer;
  logic        read_enable;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : g_lane
      (* no_rw_check *) logic [8:0] beats [0:2047];

      always_ff @(posedge clk) begin
        if (write_enable)
          beats[write_pointer[10:0]] <= write_data[9*lane +: 9];
        read_data[9*lane +: 9] <= beats[read_pointer[10:0]];
      end
    end
  endgenerate

  // Tentative writes become visible on commit
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer  <= 12'd0;
      commit_pointer <= 12'd0;
    end else if (flush) begin
      write_pointer  <= 12'd0;
      commit_pointer <= 12'd0;
    end else begin
      if (rewind)
        write_pointer <= commit_pointer;
      else if (write_enable)
        write_pointer <= write_pointer + 12'd1;
      if (commit)
        commit_pointer <= commit_pointer + 12'(BEATS);
    end
  end

  assign free_beats = 12'd2048 - (write_pointer - read_pointer);

  // Gather the beats of the next item
  logic [2:0]   issued;
  logic [2:0]   arrived;
  logic         data_pending;
  logic [503:0] item;
  logic         item_valid;

  assign read_enable = !item_valid && (issued != 3'(BEATS)) && (commit_pointer != read_pointer);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pointer <= 12'd0;
      issued       <= 3'd0;
      arrived      <= 3'd0;
      data_pending <= 1'b0;
      item_valid   <= 1'b0;
    end else if (flush) begin
      read_pointer <= 12'd0;
      issued       <= 3'd0;
      arrived      <= 3'd0;
      data_pending <= 1'b0;
      item_valid   <= 1'b0;
    end else begin
      data_pending <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer + 12'd1;
        issued       <= issued + 3'd1;
      end
      if (data_pending) begin
        if (arrived == 3'(BEATS - 1)) begin
          arrived    <= 3'd0;
          item_valid <= 1'b1;
        end else begin
          arrived <= arrived + 3'd1;
        end
      end
      if (item_valid && span_ready) begin
        item_valid <= 1'b0;
        issued     <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_pending)
      item <= {read_data, item[503:72]};
  end

  assign span_valid = item_valid;
  assign span_kind  = item[452];
  assign span_data  = item[451:0];

endmodule
