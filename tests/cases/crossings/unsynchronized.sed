# A clk_b register samples a clk_a register directly
# expect: unsynchronized clk_a -> clk_b path from level_a into direct_b
s/^  output wire       level,/  output wire       level,\n  output reg        direct_b,/
/^endmodule/i\  always @(posedge clk_b)\n    direct_b <= level_a;\n
