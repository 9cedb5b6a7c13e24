// Gray code encoder

module gray_encode #(
  parameter int WIDTH = 4
) (
  input  wire [WIDTH-1:0] binary,
  output wire [WIDTH-1:0] gray
);

  assign gray = binary ^ (binary >> 1);

endmodule
