// Post-processing, color cache and panel

module post #(
  parameter int LINES       = 480,
  parameter int LINES_TOTAL = 525
) (
  input  wire              clk_render,
  input  wire              rst_render,
  // The hard reset also enters clk_pix as data
  /* verilator lint_off SYNCASYNCNET */
  input  wire              rst_render_hard,
  /* verilator lint_on SYNCASYNCNET */
  input  wire              clk_pix,
  input  wire              rst_pix,

  input  wire  [3:0]       pair_done,
  input  wire  [4*8-1:0]   pair_number,
  output wire  [4*11-1:0]  lb_addr,
  input  wire  [4*64-1:0]  lb_data,
  output wire  [3:0]       pair_release,
  input  wire              frame_flush,

  input  wire  [4*8-1:0]   pal_addr,
  output wire  [4*16-1:0]  pal_data,

  input  wire              log_apply_toggle,
  output wire              log_applied_toggle,
  input  wire  [9:0]       log_count,
  output wire  [8:0]       log_raddr,
  input  wire  [32:0]      log_rdata,

  output wire  [7:0]       panel_r,
  output wire  [7:0]       panel_g,
  output wire  [7:0]       panel_b,
  output wire              panel_de,
  output wire              panel_hsync,
  output wire              panel_vsync,
  output wire              panel_pclk,
  output wire              frame_start_toggle,
  output wire  [9:0]       lines_released,

  output wire              underflow_toggle,
  output wire              underflow_seen
);

  generate
    if (LINES < 2 || LINES > 480 || LINES % 2 != 0 || LINES_TOTAL - LINES < 34 || LINES_TOTAL > 1023) begin : g_size_check
      $error("post: LINES must be even, 2 to 480, and LINES_TOTAL at least LINES + 34");
    end
  endgenerate

  // Render state
  logic [23:0]     bg_color;
  logic [23:0]     fog_color;
  logic            fog_enable;
  logic [4:0]      fog_shift;
  logic [23:0]     fog_start;
  logic            edge_enable;
  logic            antialias_enable;
  logic [4*24-1:0] edge_colors;
  logic [32*8-1:0] toon_table;
  logic [32*8-1:0] fog_table;
  logic [23:0]     shade_lit;
  logic [23:0]     shade_color;

  post_state state (
    .clk                (clk_render),
    .rst_hard           (rst_render_hard),
    .log_apply_toggle   (log_apply_toggle),
    .log_applied_toggle (log_applied_toggle),
    .log_count          (log_count),
    .log_raddr          (log_raddr),
    .log_rdata          (log_rdata),
    .pal_addr           (pal_addr),
    .pal_data           (pal_data),
    .bg_color           (bg_color),
    .fog_color          (fog_color),
    .fog_enable         (fog_enable),
    .fog_shift          (fog_shift),
    .fog_start          (fog_start),
    .edge_enable        (edge_enable),
    .antialias_enable   (antialias_enable),
    .edge_colors        (edge_colors),
    .toon_table         (toon_table),
    .fog_table          (fog_table),
    .shade_lit          (shade_lit),
    .shade_color        (shade_color)
  );

  // Restart on the walker's frame flush, in the same cycle as the span
  // pipelines drop their pairs, so that every pair shown after the restart
  // belongs to the new frame. The walker takes the panel's frame start and
  // flushes once it has ended or aborted the previous frame.
  logic alive;
  logic restart;
  logic active;

  always_ff @(posedge clk_render or posedge rst_render) begin
    if (rst_render) begin
      alive  <= 1'b0;
      active <= 1'b0;
    end else begin
      alive <= 1'b1;
      if (restart)
        active <= 1'b1;
    end
  end

  assign restart = alive && frame_flush;

  // Bring the panel's released line count across (Gray, one step per line)
  logic [9:0] released_gray;
  logic [9:0] released_sum;
  logic [9:0] released;

  genvar i;
  generate
    for (i = 0; i < 10; i++) begin : g_released
      sync_bit #(.STAGES(2), .RESET_VALUE(1'b0)) released_sync (
        .clk(clk_render), .rst(rst_render), .d(lines_released[i]), .q(released_gray[i]));
    end
  endgenerate

  gray_decode #(.WIDTH(10)) released_decode (.gray(released_gray), .binary(released_sum));

  always_ff @(posedge clk_render or posedge rst_render) begin
    if (rst_render)
      released <= 10'd0;
    else
      released <= released_sum;
  end

  // Copy the pipelines' line buffers into the two-line window
  logic        window_write;
  logic        window_slot;
  logic [9:0]  window_write_address;
  logic [62:0] window_write_data;
  logic [8:0]  lines_copied;
  logic [8:0]  lines_started;

  post_copy #(.LINES(LINES)) copy (
    .clk            (clk_render),
    .rst            (rst_render),
    .restart        (restart),
    .active         (active),
    .pair_done      (pair_done),
    .pair_number    (pair_number),
    .lb_addr        (lb_addr),
    .lb_data        (lb_data),
    .pair_release   (pair_release),
    .lines_started  (lines_started),
    .bg_color       (bg_color),
    .toon_table     (toon_table),
    .shade_lit      (shade_lit),
    .shade_color    (shade_color),
    .window_write   (window_write),
    .window_slot    (window_slot),
    .window_address (window_write_address),
    .window_data    (window_write_data),
    .lines_copied   (lines_copied)
  );

  // Window, one block RAM group per line slot
  logic [9:0]  window_read_address;
  logic        window_reading;
  logic        window_reading_slot;
  logic [62:0] window_slot0;
  logic [62:0] window_slot1;

  post_ram #(.WIDTH(63), .DEPTH(1024)) window0 (
    .write_clk     (clk_render),
    .write_enable  (window_write && !window_slot),
    .write_address (window_write_address),
    .write_data    (window_write_data),
    .read_clk      (clk_render),
    .read_address  (window_read_address),
    .read_data     (window_slot0)
  );

  post_ram #(.WIDTH(63), .DEPTH(1024)) window1 (
    .write_clk     (clk_render),
    .write_enable  (window_write && window_slot),
    .write_address (window_write_address),
    .write_data    (window_write_data),
    .read_clk      (clk_render),
    .read_address  (window_read_address),
    .read_data     (window_slot1)
  );

  // Process lines in order and write them into the cache
  logic [9:0]  lines_written;
  logic [12:0] cache_write_enable;
  logic [10:0] cache_write_address;
  logic [23:0] cache_write_data;

  post_process #(.LINES(LINES)) process (
    .clk                 (clk_render),
    .rst                 (rst_render),
    .restart             (restart),
    .active              (active),
    .lines_copied        (lines_copied),
    .lines_released      (released),
    .lines_started       (lines_started),
    .lines_written       (lines_written),
    .window_read_address (window_read_address),
    .window_reading      (window_reading),
    .window_reading_slot (window_reading_slot),
    .window_slot0        (window_slot0),
    .window_slot1        (window_slot1),
    .fog_color           (fog_color),
    .fog_enable          (fog_enable),
    .fog_shift           (fog_shift),
    .fog_start           (fog_start),
    .edge_enable         (edge_enable),
    .antialias_enable    (antialias_enable),
    .edge_colors         (edge_colors),
    .fog_table           (fog_table),
    .cache_write_enable  (cache_write_enable),
    .cache_write_address (cache_write_address),
    .cache_write_data    (cache_write_data)
  );

`ifndef SYNTHESIS
  // Stop on a copy that overtakes the processing in the window. While a line
  // is read, the copy may only write words of that line's slot that the
  // processing has already read.
  always @(posedge clk_render) begin
    if (window_write && window_reading
        && (window_slot != window_reading_slot || window_write_address >= window_read_address))
      $fatal(1, "post: window write to slot %0d at %0d overtakes the read at %0d", window_slot,
             window_write_address, window_read_address);
  end
`endif

  // Send the written line count to the panel side in Gray code
  logic [9:0] lines_written_gray;
  logic [9:0] lines_written_gray_next;

  gray_encode #(.WIDTH(10)) written_encode (.binary(lines_written), .gray(lines_written_gray_next));

  always_ff @(posedge clk_render or posedge rst_render) begin
    if (rst_render)
      lines_written_gray <= 10'd0;
    else
      lines_written_gray <= lines_written_gray_next;
  end

  // Color cache
  logic [14:0] cache_read_address;
  logic [23:0] cache_read_data;

  post_cache cache (
    .write_clk     (clk_render),
    .write_enable  (cache_write_enable),
    .write_address (cache_write_address),
    .write_data    (cache_write_data),
    .read_clk      (clk_pix),
    .read_address  (cache_read_address),
    .read_data     (cache_read_data)
  );

  // Panel timing and pads
  post_panel #(.LINES(LINES), .LINES_TOTAL(LINES_TOTAL)) panel (
    .clk_pix            (clk_pix),
    .rst_pix            (rst_pix),
    .rst_render_hard    (rst_render_hard),
    .cache_read_address (cache_read_address),
    .cache_read_data    (cache_read_data),
    .lines_written_gray (lines_written_gray),
    .panel_r            (panel_r),
    .panel_g            (panel_g),
    .panel_b            (panel_b),
    .panel_de           (panel_de),
    .panel_hsync        (panel_hsync),
    .panel_vsync        (panel_vsync),
    .panel_pclk         (panel_pclk),
    .frame_start_toggle (frame_start_toggle),
    .lines_released     (lines_released),
    .underflow_toggle   (underflow_toggle),
    .underflow_seen     (underflow_seen)
  );

endmodule
