# A second synchronizer that the crossing list does not name
# expect: extra_sync (sync_bit, clk_a to clk_b) is not in the crossing list
s/^  output wire       level,/  output wire       level,\n  output wire       extra,/
/^endmodule/i\  sync_bit #(.STAGES(2)) extra_sync (.clk(clk_b), .rst(rst_b), .d(held_a[7]), .q(extra));\n
