# A block RAM written in clk_a and read in clk_b outside a crossing FIFO
# expect: dual-clock memory lookup
s/^  output wire       level,/  output wire       level,\n  output reg [35:0] looked_up,/
/^endmodule/i\  reg [35:0] lookup [0:511];\n\n  always @(posedge clk_a)\n    if (write)\n      lookup[{data, data[0]}] <= {4{data, data[0]}};\n\n  always @(posedge clk_b)\n    looked_up <= lookup[{held_b, read}];\n
