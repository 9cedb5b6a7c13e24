// Dual-clock FIFO

module async_fifo #(
  parameter WIDTH      = 32,
  parameter DEPTH_LOG2 = 4,
  parameter LATE_FREE  = 0
) (
  input  wire                  wr_clk,
  input  wire                  wr_rst,
  input  wire                  wr_announce,
  input  wire                  wr_en,
  input  wire [WIDTH-1:0]      wr_data,
  output wire                  wr_full,
  output wire [DEPTH_LOG2:0]   wr_free,

  input  wire                  rd_clk,
  input  wire                  rd_rst,
  input  wire                  rd_announce,
  input  wire                  rd_en,
  output wire [WIDTH-1:0]      rd_data,
  output wire                  rd_empty,
  output wire [DEPTH_LOG2:0]   rd_count
);

  localparam PTR_BITS = DEPTH_LOG2 + 1;
  localparam [PTR_BITS-1:0] DEPTH = {1'b1, {DEPTH_LOG2{1'b0}}};

  // Hold both sides while either reset is asserted. A side's own reset holds
  // it at once, and the other side's reset reaches it as data through a
  // synchronizer, so every hold asserts on an edge of the local clock.
  // The other side's announce comes from the reset controller ahead of its
  // reset and ends with it, and is synchronized apart from the reset, so a
  // side closes before the other side resets and stays closed until that
  // reset has ended.
  wire rd_rst_at_wr;
  wire wr_rst_at_rd;
  wire rd_announce_at_wr;
  wire wr_announce_at_rd;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) rd_reset_sync (
    .clk(wr_clk), .rst(1'b0), .d(rd_rst), .q(rd_rst_at_wr));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) wr_reset_sync (
    .clk(rd_clk), .rst(1'b0), .d(wr_rst), .q(wr_rst_at_rd));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) rd_announce_sync (
    .clk(wr_clk), .rst(1'b0), .d(rd_announce), .q(rd_announce_at_wr));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) wr_announce_sync (
    .clk(rd_clk), .rst(1'b0), .d(wr_announce), .q(wr_announce_at_rd));

  // The holds are also sampled by the release check below
  /* verilator lint_off SYNCASYNCNET */
  wire wr_side_rst = wr_rst | rd_rst_at_wr | rd_announce_at_wr;
  wire rd_side_rst = rd_rst | wr_rst_at_rd | wr_announce_at_rd;
  /* verilator lint_on SYNCASYNCNET */

  // Register each hold, set at once and cleared one clock after it ends
  reg wr_held;
  reg rd_held;

  always @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst)
      wr_held <= 1'b1;
    else
      wr_held <= 1'b0;
  end

  always @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst)
      rd_held <= 1'b1;
    else
      rd_held <= 1'b0;
  end

  // Clear a side's pointers only once the other side is seen held. A pointer
  // that jumped back to zero earlier could be read by a side still running,
  // as words that were never written or space that is not free.
  wire rd_held_at_wr;
  wire wr_held_at_rd;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) rd_held_sync (
    .clk(wr_clk), .rst(1'b0), .d(rd_held), .q(rd_held_at_wr));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) wr_held_sync (
    .clk(rd_clk), .rst(1'b0), .d(wr_held), .q(wr_held_at_rd));

  /* verilator lint_off SYNCASYNCNET */
  wire wr_clear = wr_side_rst & rd_held_at_wr;
  wire rd_clear = rd_side_rst & wr_held_at_rd;
  /* verilator lint_on SYNCASYNCNET */

  // Storage
  reg [WIDTH-1:0] storage [0:(1<<DEPTH_LOG2)-1];

  // Write pointer
  reg  [PTR_BITS-1:0] wr_bin;
  reg  [PTR_BITS-1:0] wr_gray;
  wire [PTR_BITS-1:0] rd_gray_at_wr;
  wire [PTR_BITS-1:0] rd_bin_at_wr;
  wire [PTR_BITS-1:0] wr_gray_next;
  wire [PTR_BITS-1:0] wr_used = wr_bin - rd_bin_at_wr;
  wire                wr_accept = wr_en && !wr_full;
  wire [PTR_BITS-1:0] wr_bin_next = wr_bin + {{(PTR_BITS-1){1'b0}}, wr_accept};

  always @(posedge wr_clk or posedge wr_clear) begin
    if (wr_clear) begin
      wr_bin  <= {PTR_BITS{1'b0}};
      wr_gray <= {PTR_BITS{1'b0}};
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
    end
  end

  gray_encode #(.WIDTH(PTR_BITS)) wr_encode (.binary(wr_bin_next), .gray(wr_gray_next));
  gray_decode #(.WIDTH(PTR_BITS)) rd_decode (.gray(rd_gray_at_wr), .binary(rd_bin_at_wr));

  always @(posedge wr_clk) begin
    if (wr_accept)
      storage[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // Report no space while the write side is held, so no write is taken then.
  // With LATE_FREE the hold is taken from a local flop that ends one write
  // clock after the reset, which keeps the domain reset net off the pointer
  // logic. Use it only where the writer cannot write in its first cycle out
  // of reset.
  wire wr_hold = (LATE_FREE != 0) ? wr_held : wr_side_rst;

  assign wr_free = wr_hold ? {PTR_BITS{1'b0}} : DEPTH - wr_used;
  // Compare Gray codes directly for full and empty, which keeps the
  // binary decode off the read-ahead path
  assign wr_full = wr_hold || (wr_gray == (rd_gray_at_wr ^ {2'b11, {(PTR_BITS-2){1'b0}}}));

  // Read pointer
  reg  [PTR_BITS-1:0] rd_bin;
  reg  [PTR_BITS-1:0] rd_gray;
  wire [PTR_BITS-1:0] wr_gray_at_rd;
  wire [PTR_BITS-1:0] wr_bin_at_rd;
  wire [PTR_BITS-1:0] rd_gray_next;
  wire [PTR_BITS-1:0] rd_used = wr_bin_at_rd - rd_bin;
  wire                rd_accept = rd_en && !rd_empty;
  wire [PTR_BITS-1:0] rd_bin_next = rd_bin + {{(PTR_BITS-1){1'b0}}, rd_accept};

  always @(posedge rd_clk or posedge rd_clear) begin
    if (rd_clear) begin
      rd_bin  <= {PTR_BITS{1'b0}};
      rd_gray <= {PTR_BITS{1'b0}};
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_gray_next;
    end
  end

  gray_encode #(.WIDTH(PTR_BITS)) rd_encode (.binary(rd_bin_next), .gray(rd_gray_next));
  gray_decode #(.WIDTH(PTR_BITS)) wr_decode (.gray(wr_gray_at_rd), .binary(wr_bin_at_rd));

  // Read ahead at the next pointer on every clock. A word becomes visible only
  // after its pointer has crossed two stages, so the copy taken on that edge is
  // at least one read clock older than the write.
  reg [WIDTH-1:0] head;

  always @(posedge rd_clk) begin
    head <= storage[rd_bin_next[DEPTH_LOG2-1:0]];
  end

  // Report empty while the read side is held, because the pointers may still
  // differ until both sides are held. The registered hold keeps the domain
  // reset net off the read-ahead address. The FIFO is empty in the one cycle
  // that it adds, because a write after the hold takes two more read clocks
  // to show.
  assign rd_data  = head;
  assign rd_count = rd_held ? {PTR_BITS{1'b0}} : rd_used;
  assign rd_empty = rd_held || (rd_gray == wr_gray_at_rd);

  // Pointer synchronizers
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < PTR_BITS; bit_index = bit_index + 1) begin : g_ptr_sync
      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) wr_ptr_sync (
        .clk(rd_clk), .rst(rd_clear), .d(wr_gray[bit_index]), .q(wr_gray_at_rd[bit_index]));

      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) rd_ptr_sync (
        .clk(wr_clk), .rst(wr_clear), .d(rd_gray[bit_index]), .q(rd_gray_at_wr[bit_index]));
    end
  endgenerate

`ifndef SYNTHESIS
  // Flag a hold that ended before its side was cleared, which a reset shorter
  // than the handshake would cause
  reg wr_held_before;
  reg wr_cleared;
  reg rd_held_before;
  reg rd_cleared;

  always @(posedge wr_clk) begin
    if (wr_held_before && !wr_side_rst && !wr_cleared)
      $error("async_fifo: write side released before its pointers were cleared");
    wr_held_before <= wr_side_rst;
    wr_cleared     <= wr_side_rst && (wr_cleared || wr_clear);
  end

  always @(posedge rd_clk) begin
    if (rd_held_before && !rd_side_rst && !rd_cleared)
      $error("async_fifo: read side released before its pointers were cleared");
    rd_held_before <= rd_side_rst;
    rd_cleared     <= rd_side_rst && (rd_cleared || rd_clear);
  end
`endif

endmodule
