// Panel timing and color cache read

module post_panel #(
  parameter int LINES       = 480,
  parameter int LINES_TOTAL = 525
) (
  input  wire          clk_pix,
  input  wire          rst_pix,
  input  wire          rst_render_hard,

  output logic [14:0]  cache_read_address,
  input  wire  [23:0]  cache_read_data,
  input  wire  [9:0]   lines_written_gray,

  output wire  [7:0]   panel_r,
  output wire  [7:0]   panel_g,
  output wire  [7:0]   panel_b,
  output wire          panel_de,
  output wire          panel_hsync,
  output wire          panel_vsync,
  output wire          panel_pclk,

  output logic         frame_start_toggle,
  output logic [9:0]   lines_released,
  output logic         underflow_toggle,
  output logic         underflow_seen
);

  localparam int H_TOTAL       = 1056;
  localparam int H_VISIBLE     = 800;
  localparam int HSYNC_START   = 840;
  localparam int HSYNC_END     = 968;
  localparam int VSYNC_START   = LINES + 13;
  localparam int VSYNC_END     = LINES + 16;
  localparam int FRAME_START_V = LINES_TOTAL - 32;
  localparam int CACHE_PIXELS  = 32 * H_VISIBLE;

  // Bring the hard reset across. The frame start toggle and the underflow
  // record keep their value through a reset of clk_pix alone, so the
  // receivers neither lose a frame start nor see one that did not happen.
  // The reset arrives as data, two clk_pix cycles after rst_pix, which
  // already holds both registers still.
  logic rst_hard;
  logic rst_timing;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) hard_reset_sync (
    .clk(clk_pix), .rst(1'b0), .d(rst_render_hard), .q(rst_hard));

  assign rst_timing = rst_pix | rst_hard;

  // Count clocks and lines from the render frame start position
  logic [10:0] h;
  logic [9:0]  v;
  logic        visible;
  logic        frame_start;

  always_ff @(posedge clk_pix or posedge rst_timing) begin
    if (rst_timing) begin
      h <= 11'd0;
      v <= 10'(FRAME_START_V);
    end else if (h == 11'(H_TOTAL - 1)) begin
      h <= 11'd0;
      v <= (v == 10'(LINES_TOTAL - 1)) ? 10'd0 : v + 10'd1;
    end else begin
      h <= h + 11'd1;
    end
  end

  assign visible     = (h < 11'(H_VISIBLE)) && (v < 10'(LINES));
  assign frame_start = (h == 11'd0) && (v == 10'(FRAME_START_V));

  always_ff @(posedge clk_pix or posedge rst_hard) begin
    if (rst_hard)
      frame_start_toggle <= 1'b0;
    else if (!rst_pix && frame_start)
      frame_start_toggle <= !frame_start_toggle;
  end

  // Read the cache in panel order. Line y sits at (y mod 32) * 800.
  always_ff @(posedge clk_pix or posedge rst_timing) begin
    if (rst_timing)
      cache_read_address <= 15'd0;
    else if (frame_start)
      cache_read_address <= 15'd0;
    else if (visible)
      cache_read_address <= (cache_read_address == 15'(CACHE_PIXELS - 1)) ? 15'd0 : cache_read_address + 15'd1;
  end

  // Release a line once the cache has taken the address of its last pixel
  logic [9:0] released;
  logic [9:0] released_next;

  always_comb begin
    released_next = released;
    if (frame_start)
      released_next = 10'd0;
    else if (visible && h == 11'(H_VISIBLE - 1))
      released_next = released + 10'd1;
  end

  logic [9:0] released_gray_next;

  gray_encode #(.WIDTH(10)) released_encode (.binary(released_next), .gray(released_gray_next));

  always_ff @(posedge clk_pix or posedge rst_timing) begin
    if (rst_timing) begin
      released       <= 10'd0;
      lines_released <= 10'd0;
    end else begin
      released       <= released_next;
      lines_released <= released_gray_next;
    end
  end

  // Check at the start of each visible line that post has written it
  logic [9:0] written_gray;
  logic [9:0] written;

  genvar i;
  generate
    for (i = 0; i < 10; i++) begin : g_written
      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) written_sync (
        .clk(clk_pix), .rst(rst_timing), .d(lines_written_gray[i]), .q(written_gray[i]));
    end
  endgenerate

  gray_decode #(.WIDTH(10)) written_decode (.gray(written_gray), .binary(written));

  always_ff @(posedge clk_pix or posedge rst_hard) begin
    if (rst_hard) begin
      underflow_toggle <= 1'b0;
      underflow_seen   <= 1'b0;
    end else if (!rst_pix && visible && h == 11'd0 && written <= v) begin
      underflow_toggle <= !underflow_toggle;
      underflow_seen   <= 1'b1;
    end
  end

  // Delay the timing signals by the cache read
  logic de_1, de_2;
  logic hsync_1, hsync_2;
  logic vsync_1, vsync_2;

  always_ff @(posedge clk_pix or posedge rst_timing) begin
    if (rst_timing) begin
      de_1    <= 1'b0;
      de_2    <= 1'b0;
      hsync_1 <= 1'b1;
      hsync_2 <= 1'b1;
      vsync_1 <= 1'b1;
      vsync_2 <= 1'b1;
    end else begin
      de_1    <= visible;
      de_2    <= de_1;
      hsync_1 <= !(h >= 11'(HSYNC_START) && h < 11'(HSYNC_END));
      hsync_2 <= hsync_1;
      vsync_1 <= !(v >= 10'(VSYNC_START) && v < 10'(VSYNC_END));
      vsync_2 <= vsync_1;
    end
  end

  post_pads pads (
    .clk         (clk_pix),
    .rst         (rst_timing),
    .rgb         (cache_read_data),
    .de          (de_2),
    .hsync       (hsync_2),
    .vsync       (vsync_2),
    .panel_r     (panel_r),
    .panel_g     (panel_g),
    .panel_b     (panel_b),
    .panel_de    (panel_de),
    .panel_hsync (panel_hsync),
    .panel_vsync (panel_vsync),
    .panel_pclk  (panel_pclk)
  );

endmodule
