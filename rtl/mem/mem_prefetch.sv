// Two-entry head buffer behind a crossing FIFO

module mem_prefetch #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             fifo_empty,
  input  logic [WIDTH-1:0] fifo_data,
  output logic             fifo_read,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;

  // Refill from the registered state only, so the pop never reaches the FIFO pointers
  assign fifo_read = !fifo_empty && !second_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (!head_valid || pop)
        head_valid <= second_valid || fifo_read;
      if (second_valid)
        second_valid <= !pop;
      else
        second_valid <= head_valid && !pop && fifo_read;
    end
  end

  // Clear a head that has no entry to take, rather than load whatever the
  // FIFO offers, so that it never holds an unknown value. The texel arbiter
  // subtracts the pair numbers of every head, valid or not, and in
  // four-state simulation one unknown bit there makes the whole grant
  // unknown.
  always_ff @(posedge clk) begin
    if (!head_valid || pop)
      head_data <= second_valid ? second_data : fifo_read ? fifo_data : '0;
    if (!second_valid)
      second_data <= fifo_data;
  end

endmodule
