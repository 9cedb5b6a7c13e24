// Crossing check case, correct

module crossing_case (
  input  wire       clk_a,
  input  wire       clk_b,
  input  wire       rst_a,
  input  wire       rst_b,
  input  wire [7:0] data,
  input  wire       write,
  input  wire       read,
  output wire [7:0] result,
  output wire       level,
  output reg  [7:0] held_b
);

  // Register the level in its own clock
  reg level_a;

  always @(posedge clk_a)
    level_a <= data[0];

  sync_bit #(.STAGES(2)) level_sync (.clk(clk_b), .rst(rst_b), .d(level_a), .q(level));

  // Pass words through a crossing FIFO
  wire full, empty;
  wire [4:0] free, count;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) words (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_announce(1'b0), .wr_en(write), .wr_data(data), .wr_full(full), .wr_free(free),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_announce(1'b0), .rd_en(read), .rd_data(result), .rd_empty(empty), .rd_count(count));

  // Take a byte that stays still while the level is high
  reg [7:0] held_a;

  always @(posedge clk_a)
    if (write && !data[0])
      held_a <= data;

  always @(posedge clk_b)
    if (level)
      held_b <= held_a;

endmodule
