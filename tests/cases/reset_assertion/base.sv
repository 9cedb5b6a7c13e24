// Reset assertion case

module reset_case_resets (
  input  wire clk_osc,
  input  wire host_reset_n,
  input  wire pll_a_locked,
  input  wire pll_b_locked,
  input  wire clk_ctl,
  input  wire clk_render,
  input  wire soft_request,
  output wire rst_ctl,
  output wire rst_render
);

  wire hard_reset = ~host_reset_n | ~pll_a_locked | ~pll_b_locked;

  // Oscillator reset and lock wait
  wire rst_osc;
  wire locks_at_osc;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) osc_reset_sync (
    .clk(clk_osc), .rst(~host_reset_n), .d(1'b0), .q(rst_osc));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) lock_sync (
    .clk(clk_osc), .rst(rst_osc | ~pll_a_locked | ~pll_b_locked), .d(1'b1), .q(locks_at_osc));

  reg ctl_base_hold;

  always @(posedge clk_osc or posedge hard_reset) begin
    if (hard_reset)
      ctl_base_hold <= 1'b1;
    else
      ctl_base_hold <= ~locks_at_osc;
  end

  // Soft render reset request into clk_osc
  wire request_at_osc;
  reg  render_hold;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) request_sync (
    .clk(clk_osc), .rst(rst_osc), .d(soft_request), .q(request_at_osc));

  always @(posedge clk_osc or posedge rst_osc) begin
    if (rst_osc)
      render_hold <= 1'b1;
    else
      render_hold <= request_at_osc;
  end

  // Assert each soft hold as data in the domain clock
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) ctl_reset_sync (
    .clk(clk_ctl), .rst(hard_reset | ctl_base_hold), .d(1'b0), .q(rst_ctl));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) render_reset_sync (
    .clk(clk_render), .rst(hard_reset | ctl_base_hold), .d(render_hold), .q(rst_render));

endmodule

module reset_case (
  input  wire       clk_osc,
  input  wire       host_reset_n,
  input  wire       soft_request,
  input  wire [7:0] data,
  output reg  [7:0] render_count,
  output reg  [7:0] ctl_count
);

  wire clk_mem, clk_mem_fwd, clk_ctl, clk_pix, clk_render, pll_a_locked, pll_b_locked;

  clock_gen clocks (
    .clk_osc(clk_osc), .clk_mem(clk_mem), .clk_mem_fwd(clk_mem_fwd), .clk_ctl(clk_ctl),
    .clk_pix(clk_pix), .clk_render(clk_render), .pll_a_locked(pll_a_locked),
    .pll_b_locked(pll_b_locked));

  wire rst_ctl, rst_render;

  reset_case_resets resets (
    .clk_osc(clk_osc), .host_reset_n(host_reset_n), .pll_a_locked(pll_a_locked),
    .pll_b_locked(pll_b_locked), .clk_ctl(clk_ctl), .clk_render(clk_render),
    .soft_request(soft_request), .rst_ctl(rst_ctl), .rst_render(rst_render));

  // Domain logic
  always @(posedge clk_ctl or posedge rst_ctl) begin
    if (rst_ctl)
      ctl_count <= 8'd0;
    else
      ctl_count <= ctl_count + data;
  end

  always @(posedge clk_render or posedge rst_render) begin
    if (rst_render)
      render_count <= 8'd0;
    else
      render_count <= render_count + 8'd1;
  end

endmodule
