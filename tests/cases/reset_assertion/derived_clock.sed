# A register is clocked by a divided clock that the check cannot name
# expect: FAIL divided_count: clock driven by
s/^  output reg  \[7:0\] ctl_count$/  output reg  [7:0] ctl_count,\n  output reg  [7:0] divided_count/
$i\  reg divided;\n\n  always @(posedge clk_render or posedge rst_render) begin\n    if (rst_render)\n      divided <= 1'b0;\n    else\n      divided <= ~divided;\n  end\n\n  always @(posedge divided or posedge rst_render) begin\n    if (rst_render)\n      divided_count <= 8'd0;\n    else\n      divided_count <= divided_count + 8'd1;\n  end\n
