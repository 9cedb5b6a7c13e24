// Gray code decoder

module gray_decode #(
  parameter int WIDTH = 4
) (
  input  wire [WIDTH-1:0] gray,
  output wire [WIDTH-1:0] binary
);

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      assign binary[bit_index] = ^gray[WIDTH-1:bit_index];
    end
  endgenerate

endmodule
