# The render reset is asserted from a clk_osc hold through the synchronizer's asynchronous reset
# expect: FAIL resets.render_reset_sync.chain (clk_render, 2 bits) asserted asynchronously by resets.render_hold (clk_osc)
s/\.rst(hard_reset | ctl_base_hold), \.d(render_hold), \.q(rst_render)/.rst(hard_reset | render_hold), .d(1'b0), .q(rst_render)/
