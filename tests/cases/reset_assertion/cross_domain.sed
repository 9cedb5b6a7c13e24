# A soft clk_render reset clears a clk_ctl register asynchronously
# expect: FAIL stolen (clk_ctl, 1 bits) asserted asynchronously by resets.render_reset_sync.chain (clk_render)
s/^  output reg  \[7:0\] ctl_count$/  output reg  [7:0] ctl_count,\n  output reg        stolen/
$i\  always @(posedge clk_ctl or posedge rst_render) begin\n    if (rst_render)\n      stolen <= 1'b0;\n    else\n      stolen <= data[0];\n  end\n
