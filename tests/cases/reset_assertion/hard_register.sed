# A listed hard reset register is also set from a soft request
# expect: FAIL listed hard reset register resets.ctl_base_hold is reset from soft_request, which is not a hard reset source
s/^  reg ctl_base_hold;$/  wire base_set = hard_reset | soft_request;\n  reg  ctl_base_hold;/
s/^  always @(posedge clk_osc or posedge hard_reset) begin$/  always @(posedge clk_osc or posedge base_set) begin/
s/^    if (hard_reset)$/    if (base_set)/
