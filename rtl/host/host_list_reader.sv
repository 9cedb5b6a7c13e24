// List FIFO read side and list stream

module host_list_reader (
  input  wire        clk,
  input  wire        rst,

  input  wire        commit_valid,
  input  wire [6:0]  commit_words,
  input  wire        begin_list,
  input  wire        end_list,
  input  wire        drop_list,

  output wire        start_sent,
  output wire        end_sent,
  output reg  [10:0] commit,
  output reg  [10:0] read_gray,
  output wire [10:0] free,

  output wire [9:0]  ram_raddr,
  input  wire [31:0] ram_rdata,

  output reg         list_valid,
  input  wire        list_ready,
  output reg  [1:0]  list_kind,
  output reg  [31:0] list_word
);

  localparam [1:0] KIND_DATA    = 2'd0;
  localparam [1:0] KIND_START   = 2'd1;
  localparam [1:0] KIND_END     = 2'd2;
  localparam [1:0] KIND_DISCARD = 2'd3;

  reg [10:0] read;
  reg [10:0] flush_end;
  reg [10:0] start_position;
  reg [10:0] end_position;
  reg        flushing;
  reg        start_pending;
  reg        end_pending;
  reg        discard_pending;
  reg        read_busy;

  assign start_sent = ~start_pending;
  assign end_sent   = ~end_pending;
  assign free       = 11'd1024 - (commit - read);
  assign ram_raddr  = read[9:0];

  wire output_free = ~list_valid | list_ready;
  wire have_data   = (read != commit);

  // Choose the next item
  wire send_discard = output_free & ~read_busy & discard_pending;
  wire send_start   = output_free & ~read_busy & ~discard_pending & ~flushing &
                      start_pending & (read == start_position);
  wire issue_read   = output_free & ~read_busy & ~discard_pending & ~flushing &
                      ~start_pending & have_data;
  wire send_end     = output_free & ~read_busy & ~discard_pending & ~flushing &
                      ~start_pending & ~have_data & end_pending & (read == end_position);

  wire [10:0] commit_next = commit + (commit_valid ? {4'd0, commit_words} : 11'd0);
  wire [10:0] read_next   = read + {10'd0, issue_read | (flushing & (read != flush_end))};
  wire [10:0] read_gray_next;

  gray_encode #(.WIDTH(11)) read_encode (.binary(read_next), .gray(read_gray_next));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read            <= 11'd0;
      read_gray       <= 11'd0;
      commit          <= 11'd0;
      flush_end       <= 11'd0;
      start_position  <= 11'd0;
      end_position    <= 11'd0;
      flushing        <= 1'b0;
      start_pending   <= 1'b0;
      end_pending     <= 1'b0;
      discard_pending <= 1'b0;
      read_busy       <= 1'b0;
      list_valid      <= 1'b0;
      list_kind       <= KIND_DATA;
    end else begin
      read      <= read_next;
      read_gray <= read_gray_next;
      read_busy <= issue_read;

      commit <= commit_next;

      if (flushing && read == flush_end)
        flushing <= 1'b0;

      // Load the output register
      if (list_valid && list_ready)
        list_valid <= 1'b0;
      if (read_busy) begin
        list_valid <= 1'b1;
        list_kind  <= KIND_DATA;
      end else if (send_discard) begin
        list_valid      <= 1'b1;
        list_kind       <= KIND_DISCARD;
        discard_pending <= 1'b0;
      end else if (send_start) begin
        list_valid    <= 1'b1;
        list_kind     <= KIND_START;
        start_pending <= 1'b0;
      end else if (send_end) begin
        list_valid  <= 1'b1;
        list_kind   <= KIND_END;
        end_pending <= 1'b0;
      end

      // Take list control from the state machine, a drop before a begin.
      // A drop flushes a burst committed in its own cycle too, because the
      // burst belongs to the list being dropped.
      if (end_list) begin
        end_position <= commit;
        end_pending  <= 1'b1;
      end
      if (drop_list) begin
        discard_pending <= 1'b1;
        flushing        <= 1'b1;
        flush_end       <= commit_next;
        start_pending   <= 1'b0;
        end_pending     <= 1'b0;
      end
      if (begin_list) begin
        start_position <= commit;
        start_pending  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_busy)
      list_word <= ram_rdata;
    else if (send_discard || send_start || send_end)
      list_word <= 32'd0;
  end

endmodule
