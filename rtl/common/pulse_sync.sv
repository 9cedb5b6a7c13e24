// Toggle pulse synchronizer

module pulse_sync (
  input  wire src_clk,
  input  wire src_rst,
  input  wire src_pulse,
  input  wire dst_clk,
  input  wire dst_rst,
  output wire dst_pulse
);

  // Hold both sides while either reset is asserted, so that a reset of one side
  // alone never leaves the toggle and its copy different and fires a false pulse.
  // The other side's reset arrives as data, so every hold asserts on an edge of
  // the local clock.
  wire dst_rst_at_src;
  wire src_rst_at_dst;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) dst_reset_sync (
    .clk(src_clk), .rst(1'b0), .d(dst_rst), .q(dst_rst_at_src));

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) src_reset_sync (
    .clk(dst_clk), .rst(1'b0), .d(src_rst), .q(src_rst_at_dst));

  wire src_side_rst = src_rst | dst_rst_at_src;
  wire dst_side_rst = dst_rst | src_rst_at_dst;

  // Register each hold, set at once and cleared one clock after it ends
  reg src_held;
  reg dst_held;

  always @(posedge src_clk or posedge src_side_rst) begin
    if (src_side_rst)
      src_held <= 1'b1;
    else
      src_held <= 1'b0;
  end

  always @(posedge dst_clk or posedge dst_side_rst) begin
    if (dst_side_rst)
      dst_held <= 1'b1;
    else
      dst_held <= 1'b0;
  end

  // Clear the toggle only once the destination is seen held, because a toggle
  // cleared earlier would reach a running destination as a pulse
  wire dst_held_at_src;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) dst_held_sync (
    .clk(src_clk), .rst(1'b0), .d(dst_held), .q(dst_held_at_src));

  wire toggle_clear = src_side_rst & dst_held_at_src;

  // Toggle on each source pulse
  reg toggle;

  always @(posedge src_clk or posedge toggle_clear) begin
    if (toggle_clear)
      toggle <= 1'b0;
    else if (src_pulse && !src_held)
      toggle <= ~toggle;
  end

  // Synchronize and detect the edge
  wire toggle_synced;
  reg  toggle_seen;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) toggle_sync (
    .clk(dst_clk), .rst(dst_side_rst), .d(toggle), .q(toggle_synced));

  always @(posedge dst_clk or posedge dst_side_rst) begin
    if (dst_side_rst)
      toggle_seen <= 1'b0;
    else
      toggle_seen <= toggle_synced;
  end

  assign dst_pulse = toggle_synced ^ toggle_seen;

endmodule
