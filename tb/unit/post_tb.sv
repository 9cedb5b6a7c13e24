// Post unit testbench

module post_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LINES       = 48;
  parameter int LINES_TOTAL = 93;

  localparam int WIDTH         = 800;
  localparam int PIXELS        = LINES * WIDTH;
  localparam int PAIRS         = LINES / 2;
  localparam int FRAME_START_V = LINES_TOTAL - 32;
  localparam int SLOTS         = 4;
  localparam int MAX_FRAMES    = 64;
  localparam int MAX_CAPTURES  = 8;
  localparam int LINE_CYCLES   = 2851;
  localparam int MESSAGES      = 10;

  // Clocks at unrelated phases
  logic clk_render = 1'b0;
  logic clk_pix    = 1'b0;

  always #5.5555 clk_render = ~clk_render;

  initial begin
    #3.3;
    forever #15 clk_pix = ~clk_pix;
  end

  // Resets, all asserted at time zero
  logic rst_render      = 1'b1;
  logic rst_render_hard = 1'b1;
  logic rst_pix         = 1'b1;

  // Unit under test
  logic [3:0]      pair_done;
  logic [4*8-1:0]  pair_number;
  wire  [4*11-1:0] lb_addr;
  logic [4*64-1:0] lb_data;
  wire  [3:0]      pair_release;
  logic            frame_flush = 1'b0;
  logic [4*8-1:0]  pal_addr;
  wire  [4*16-1:0] pal_data;
  logic            log_apply_toggle = 1'b0;
  wire             log_applied_toggle;
  logic [9:0]      log_count = 10'd0;
  wire  [8:0]      log_raddr;
  logic [32:0]     log_rdata;
  wire  [7:0]      panel_r, panel_g, panel_b;
  wire             panel_de, panel_hsync, panel_vsync, panel_pclk;
  wire             frame_start_toggle;
  wire  [9:0]      lines_released;
  wire             underflow_toggle;
  wire             underflow_seen;

  post #(.LINES(LINES), .LINES_TOTAL(LINES_TOTAL)) dut (
    .clk_render         (clk_render),
    .rst_render         (rst_render),
    .rst_render_hard    (rst_render_hard),
    .clk_pix            (clk_pix),
    .rst_pix            (rst_pix),
    .pair_done          (pair_done),
    .pair_number        (pair_number),
    .lb_addr            (lb_addr),
    .lb_data            (lb_data),
    .pair_release       (pair_release),
    .frame_flush        (frame_flush),
    .pal_addr           (pal_addr),
    .pal_data           (pal_data),
    .log_apply_toggle   (log_apply_toggle),
    .log_applied_toggle (log_applied_toggle),
    .log_count          (log_count),
    .log_raddr          (log_raddr),
    .log_rdata          (log_rdata),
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

  // ---------------------------------------------------------------------
  // Results

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("%t pass %0s", $realtime, what);
    end else begin
      failed++;
      $display("%t FAIL %0s", $realtime, what);
    end
  endtask

  int protocol_errors = 0;

  task automatic protocol_error(input string what);
    protocol_errors++;
    if (protocol_errors <= MESSAGES)
      $display("%t FAIL %0s", $realtime, what);
  endtask

  // ---------------------------------------------------------------------
  // Random numbers, the same in every simulator

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % int'(limit));
  endfunction

  // ---------------------------------------------------------------------
  // Expected render state, written with the masks of the specification

  logic [23:0] st_bg, st_fog_color, st_fog_start;
  logic [12:0] st_fog_control;
  logic [1:0]  st_edge_control;
  logic [23:0] st_shadow_level;
  logic [23:0] st_edge_color [0:3];
  logic [7:0]  st_toon [0:31];
  logic [7:0]  st_fog_table [0:31];
  logic [15:0] st_palette [0:255];

  task automatic state_clear();
    st_bg = '0;
    st_fog_color = '0;
    st_fog_start = '0;
    st_fog_control = '0;
    st_edge_control = '0;
    st_shadow_level = 24'h101010;
    for (int n = 0; n < 4; n++)
      st_edge_color[n] = '0;
    for (int n = 0; n < 32; n++) begin
      st_toon[n] = '0;
      st_fog_table[n] = '0;
    end
    for (int n = 0; n < 256; n++)
      st_palette[n] = '0;
  endtask

  task automatic state_write(input int address, input logic [23:0] data);
    if (address == 'h000)
      st_bg = data;
    else if (address == 'h001)
      st_fog_color = data;
    else if (address == 'h002)
      st_fog_control = data[12:0] & 13'h1F01;
    else if (address == 'h003)
      st_fog_start = data;
    else if (address == 'h004)
      st_edge_control = data[1:0];
    else if (address == 'h005)
      st_shadow_level = data & 24'h3F3F3F;
    else if (address >= 'h008 && address <= 'h00B)
      st_edge_color[address - 'h008] = data;
    else if (address >= 'h010 && address <= 'h02F)
      st_toon[address - 'h010] = data[7:0];
    else if (address >= 'h030 && address <= 'h04F)
      st_fog_table[address - 'h030] = data[7:0];
    else if (address >= 'h0F0 && address <= 'h1EF)
      st_palette[address - 'h0F0] = data[15:0];
  endtask

  // ---------------------------------------------------------------------
  // Pending-write log as the host port presents it

  logic [32:0] log_ram [0:511];
  int          log_fill = 0;
  bit          palette_stable = 1'b0;

  always @(posedge clk_render)
    log_rdata <= log_ram[log_raddr];

  task automatic log_add(input int address, input logic [23:0] data);
    if (log_fill < 512) begin
      log_ram[log_fill] = {9'(address), data};
      log_fill++;
      state_write(address, data);
    end
  endtask

  // Apply the log as the walker does at a swap, and wait for post
  // Apply the log as the walker does at a swap, and wait for post. With
  // at_edge set the caller stands on a clock edge, and the request goes out
  // with it.
  task automatic apply_log(input bit at_edge);
    int  cycles;
    logic seen;
    palette_stable = 1'b0;
    log_count = 10'(log_fill);
    if (!at_edge)
      @(posedge clk_render);
    seen = log_applied_toggle;
    log_apply_toggle <= !log_apply_toggle;
    cycles = 0;
    while (log_applied_toggle == seen && cycles < 5000) begin
      @(posedge clk_render);
      cycles++;
    end
    check(log_applied_toggle != seen, $sformatf("log of %0d entries applied after %0d cycles", log_fill, cycles));
    log_fill = 0;
    @(posedge clk_render);
    palette_stable = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Line buffer pixels and the reference post-processing

  logic [63:0] frame_pixels [0:SLOTS*PIXELS-1];
  logic [23:0] expected [0:SLOTS*PIXELS-1];

  function automatic logic [63:0] make_pixel(input bit covered, input int id, input int depth, input int color,
                                             input int intensity, input bit toon, input bit fog, input int edge_index);
    if (!covered)
      return 64'd0;
    return {11'(id), 24'(depth), 1'b0, 1'b1, 2'(edge_index), fog, toon, 8'(intensity), 15'(color)};
  endfunction

  function automatic logic [7:0] expand5(input logic [4:0] c);
    return {c, c[4:2]};
  endfunction

  function automatic int shade_of(input logic [5:0] level);
    return (level > 6'd32) ? 32 : int'(level);
  endfunction

  function automatic logic [23:0] lit(input logic [63:0] p);
    int ie;
    logic [7:0] red, green, blue;
    if (!p[27])
      return st_bg;
    ie = p[23] ? int'(st_toon[p[22:18]]) : int'(p[22:15]);
    red   = 8'((int'(expand5(p[4:0])) * (ie + 1)) >> 8);
    green = 8'((int'(expand5(p[9:5])) * (ie + 1)) >> 8);
    blue  = 8'((int'(expand5(p[14:10])) * (ie + 1)) >> 8);
    if (p[28]) begin
      red   = 8'((int'(red) * shade_of(st_shadow_level[21:16])) >> 5);
      green = 8'((int'(green) * shade_of(st_shadow_level[13:8])) >> 5);
      blue  = 8'((int'(blue) * shade_of(st_shadow_level[5:0])) >> 5);
    end
    return {red, green, blue};
  endfunction

  function automatic logic [23:0] reference_pixel(input int slot, input int y, input int x);
    logic [63:0] p, r, d;
    bit          has_right, has_down, edge_hit, h, v;
    logic [23:0] c, lr, ld;
    int          channel, cc, cr, cd, index, f, fc;
    longint      gap;
    logic [23:0] result;
    p = frame_pixels[slot*PIXELS + y*WIDTH + x];
    has_right = (x + 1 < WIDTH);
    has_down  = (y + 1 < LINES);
    r = has_right ? frame_pixels[slot*PIXELS + y*WIDTH + x + 1] : 64'd0;
    d = has_down ? frame_pixels[slot*PIXELS + (y+1)*WIDTH + x] : 64'd0;
    c  = lit(p);
    lr = lit(r);
    ld = lit(d);

    // Edge marking
    if (st_edge_control[0] && p[27]) begin
      edge_hit = 1'b0;
      if (has_right && (!r[27] || r[63:53] != p[63:53]) && p[52:29] >= r[52:29])
        edge_hit = 1'b1;
      if (has_down && (!d[27] || d[63:53] != p[63:53]) && p[52:29] >= d[52:29])
        edge_hit = 1'b1;
      if (edge_hit)
        c = st_edge_color[p[26:25]];
    end

    // Antialiasing
    if (st_edge_control[1]) begin
      h = has_right && (r[27] != p[27] || r[63:53] != p[63:53]);
      v = has_down && (d[27] != p[27] || d[63:53] != p[63:53]);
      for (channel = 0; channel < 3; channel++) begin
        cc = int'(c[8*channel +: 8]);
        cr = int'(lr[8*channel +: 8]);
        cd = int'(ld[8*channel +: 8]);
        if (h && v)
          cc = (2*cc + cr + cd) >> 2;
        else if (h)
          cc = (3*cc + cr) >> 2;
        else if (v)
          cc = (3*cc + cd) >> 2;
        c[8*channel +: 8] = 8'(cc);
      end
    end

    // Fog
    result = c;
    if (st_fog_control[0] && p[27] && p[24]) begin
      gap = (longint'(st_fog_start) - longint'(p[52:29])) >>> st_fog_control[12:8];
      index = (gap < 0) ? 0 : (gap > 31) ? 31 : int'(gap);
      f = (int'(st_fog_table[index]) > 128) ? 128 : int'(st_fog_table[index]);
      for (channel = 0; channel < 3; channel++) begin
        cc = int'(c[8*channel +: 8]);
        fc = int'(st_fog_color[8*channel +: 8]);
        result[8*channel +: 8] = 8'((cc*(128 - f) + fc*f) >> 7);
      end
    end
    return result;
  endfunction

  task automatic compute_expected(input int slot);
    for (int y = 0; y < LINES; y++)
      for (int x = 0; x < WIDTH; x++)
        expected[slot*PIXELS + y*WIDTH + x] = reference_pixel(slot, y, x);
  endtask

  // Fill a frame with runs of polygons. Half of the lines repeat the line
  // above with new depths and intensities, so vertical neighbours often share
  // an id and compare on depth.
  task automatic make_lines(input int slot, input int kind);
    int x, run, id, depth, slope, color, edge_index, last_depth;
    bit covered, toon, fog, stencil;
    logic [63:0] above;
    for (int i = 0; i < PIXELS; i++)
      frame_pixels[slot*PIXELS + i] = 64'd0;
    if (kind == 0)
      return;
    for (int y = 0; y < LINES; y++) begin
      if (y > 0 && random_below(2) == 0) begin
        for (x = 0; x < WIDTH; x++) begin
          above = frame_pixels[slot*PIXELS + (y-1)*WIDTH + x];
          if (above[27]) begin
            above[52:29] = 24'(int'(above[52:29]) + random_below(5) - 2);
            above[22:15] = 8'(random_below(256));
          end
          frame_pixels[slot*PIXELS + y*WIDTH + x] = above;
        end
      end else begin
        x = 0;
        last_depth = 'h380000;
        while (x < WIDTH) begin
          run        = (random_below(4) == 0) ? 1 + random_below(3) : 1 + random_below(40);
          covered      = (random_below(5) != 0);
          id         = random_below(4) + ((kind == 2) ? 1000 : 0);
          depth      = (random_below(4) == 0) ? last_depth : 'h360000 + random_below('hC0000);
          slope      = (random_below(2) == 0) ? 0 : random_below(2001) - 1000;
          color      = random_below(32768);
          toon       = random_below(2);
          fog        = random_below(2);
          edge_index = random_below(4);
          stencil    = (random_below(3) == 0);
          for (int n = 0; n < run && x < WIDTH; n++) begin
            frame_pixels[slot*PIXELS + y*WIDTH + x] =
                make_pixel(covered, id, depth + n*slope, color, random_below(256), toon, fog, edge_index)
                | {35'd0, stencil, 28'd0};
            last_depth = depth + n*slope;
            x++;
          end
        end
      end
    end
  endtask

  // Hand-worked pixels on the first, second and last lines
  task automatic place_anchors(input int slot);
    int base0, base1, last;
    base0 = slot*PIXELS;
    base1 = slot*PIXELS + WIDTH;
    last  = slot*PIXELS + (LINES-1)*WIDTH;
    for (int x = 0; x < 15; x++) begin
      frame_pixels[base0 + x] = 64'd0;
      frame_pixels[base1 + x] = 64'd0;
    end
    frame_pixels[base0 + 1] = make_pixel(1, 5, 'h3F0000, 'h7FFF, 127, 0, 1, 1);
    frame_pixels[base0 + 2] = make_pixel(1, 5, 'h3F0000, 'h7FFF, 127, 0, 0, 2);
    frame_pixels[base0 + 5] = make_pixel(1, 9, 'h100000, 'h168A, 'h9F, 1, 0, 3);
    frame_pixels[base0 + 6] = make_pixel(1, 9, 'h3E8000, 'h168A, 'h9F, 0, 1, 0);
    frame_pixels[base0 + 8] = make_pixel(1, 7, 'h200, 'h7FFF, 63, 0, 0, 1);
    frame_pixels[base0 + 9] = make_pixel(1, 8, 'h300, 'h7FFF, 255, 0, 0, 0);
    frame_pixels[base0 + 12] = make_pixel(1, 10, 'h250000, 'h7FFF, 255, 0, 0, 3);
    frame_pixels[base0 + 13] = make_pixel(1, 11, 'h250000, 'h001F, 255, 0, 0, 0);
    frame_pixels[base1 + 1] = make_pixel(1, 6, 'h3F0000, 'h001F, 255, 0, 0, 0);
    frame_pixels[base1 + 2] = make_pixel(1, 5, 'h3F0001, 'h7FFF, 127, 0, 0, 0);
    frame_pixels[base1 + 5] = make_pixel(1, 9, 'h100000, 'h168A, 'h9F, 0, 0, 0);
    frame_pixels[base1 + 6] = make_pixel(1, 9, 'h100000, 'h168A, 'h9F, 0, 0, 0);
    frame_pixels[base1 + 8] = make_pixel(1, 7, 'h200, 'h7FFF, 63, 0, 0, 0);
    frame_pixels[base1 + 9] = make_pixel(1, 8, 'h300, 'h7FFF, 63, 0, 0, 0);
    frame_pixels[base1 + 12] = make_pixel(1, 10, 'h250000, 'h7FFF, 255, 0, 0, 0);
    frame_pixels[base1 + 13] = make_pixel(1, 11, 'h250000, 'h001F, 255, 0, 0, 0);
    frame_pixels[last + 798] = make_pixel(1, 4, 10, 'h7FFF, 255, 0, 0, 2);
    frame_pixels[last + 799] = make_pixel(1, 3, 5, 'h7FFF, 255, 0, 0, 1);
  endtask

  // Shaded pixels on lines 2 and 3: under fog, as an edge, under
  // antialiasing and as an antialiasing neighbour, and a stencil bit on an
  // uncovered pixel
  function automatic logic [63:0] with_stencil(input logic [63:0] p);
    return p | 64'h1000_0000;
  endfunction

  task automatic place_shade_cases(input int slot);
    int base2, base3;
    base2 = slot*PIXELS + 2*WIDTH;
    base3 = slot*PIXELS + 3*WIDTH;
    for (int x = 0; x < 16; x++) begin
      frame_pixels[base2 + x] = 64'd0;
      frame_pixels[base3 + x] = 64'd0;
    end
    for (int x = 0; x < 2; x++) begin
      frame_pixels[base2 + x] = with_stencil(make_pixel(1, 20, 'h3F0000, 'h7FFF, 255, 0, 1, 0));
      frame_pixels[base3 + x] = with_stencil(make_pixel(1, 20, 'h3F0000, 'h7FFF, 255, 0, 1, 0));
    end
    frame_pixels[base2 + 2] = with_stencil(make_pixel(1, 21, 'h300000, 'h168A, 'h9F, 0, 0, 1));
    frame_pixels[base3 + 2] = with_stencil(make_pixel(1, 21, 'h300000, 'h168A, 'h9F, 0, 0, 1));
    frame_pixels[base2 + 3] = make_pixel(1, 22, 'h200000, 'h7FFF, 255, 0, 0, 0);
    frame_pixels[base2 + 5] = with_stencil(make_pixel(1, 23, 'h100000, 'h7FFF, 200, 0, 0, 2));
    frame_pixels[base3 + 5] = with_stencil(make_pixel(1, 23, 'h100000, 'h7FFF, 200, 0, 0, 2));
    frame_pixels[base2 + 6] = make_pixel(1, 24, 'h380000, 'h03E0, 255, 0, 0, 0);
    frame_pixels[base3 + 6] = make_pixel(1, 24, 'h380000, 'h03E0, 255, 0, 0, 0);
    frame_pixels[base2 + 7] = with_stencil(make_pixel(1, 25, 'h3A0000, 'h7C1F, 180, 1, 1, 3));
    frame_pixels[base3 + 7] = with_stencil(make_pixel(1, 25, 'h3A0000, 'h7C1F, 180, 1, 1, 3));
    frame_pixels[base2 + 8] = with_stencil(64'd0);
    frame_pixels[base2 + 9] = make_pixel(1, 26, 'h100, 'h0000, 0, 0, 0, 0);
  endtask

  // Values worked out by hand from the specification, for state A and for
  // the shade cases in state D
  int          anchor_count = 0;
  int          anchor_y [0:31];
  int          anchor_x [0:31];
  logic [23:0] anchor_rgb [0:31];
  bit          anchor_shade [0:31];

  task automatic add_anchor(input int y, input int x, input logic [23:0] rgb);
    anchor_y[anchor_count] = y;
    anchor_x[anchor_count] = x;
    anchor_rgb[anchor_count] = rgb;
    anchor_shade[anchor_count] = 1'b0;
    anchor_count++;
  endtask

  task automatic add_shade_anchor(input int x, input logic [23:0] rgb);
    add_anchor(2, x, rgb);
    anchor_shade[anchor_count - 1] = 1'b1;
  endtask

  initial begin
    add_anchor(0, 0, 24'h37434F);          // antialiased background beside white
    add_anchor(0, 1, 24'h5ABA36);          // edge below, antialiased, fog index 4
    add_anchor(0, 2, 24'h080CCF);          // edge right, antialiased, no fog
    add_anchor(0, 3, 24'h203040);          // background
    add_anchor(0, 5, 24'h418220);          // toon entry 19
    add_anchor(0, 6, 24'hB6515A);          // edge right, antialiased, fog index 6
    add_anchor(0, 8, 24'h6F6F6F);          // nearer right neighbour, no edge
    add_anchor(0, 9, 24'hC70C10);          // edge right, antialiased
    add_anchor(0, 10, 24'h203040);         // background
    add_anchor(0, 12, 24'hFFBF00);         // edge right at equal depth, antialiased
    add_anchor(0, 13, 24'hC70C10);         // edge right, antialiased
    add_anchor(LINES-1, 798, 24'h3F3FFF);  // last line, edge right
    add_anchor(LINES-1, 799, 24'hFFFFFF);  // last pixel, no neighbours
    add_shade_anchor(0, 24'h498CE7);       // shaded 39 127 247, fog index 4
    add_shade_anchor(1, 24'hB73A3A);       // edge right, antialiased with a shaded neighbour, fog
    add_shade_anchor(2, 24'h3FFF3F);       // shaded edge pixel takes the edge color
    add_shade_anchor(4, 24'h1F3D60);       // background antialiased with a shaded neighbour
    add_shade_anchor(5, 24'h178A90);       // shaded 31 100 193, antialiased
    add_shade_anchor(6, 24'h02BF0D);       // antialiased with a shaded neighbour, no edge
    add_shade_anchor(8, 24'h182430);       // stencil on an uncovered pixel, unshaded background
  end

  // ---------------------------------------------------------------------
  // Frame program

  typedef struct packed {
    int kind;            // 0 empty, 1 and 2 random, 3 model capture
    int capture;         // model capture for kind 3
    int apply;           // 0 none, 1 state A, 2 state B, 3 full palette twice, 4 empty log, 5 model state,
                         // 6 three entries, 7 state C, 8 state D
    bit anchors;
    int shade_cases;     // 0 none, 1 placed, 2 placed and checked against the worked values
    bit fill_reset;      // soft render reset while the shade tables fill after the log
    bit check;
    bit expect_underflow;
    int underflow_exact;  // exact count of underflows, or -1
    int withhold;        // pair that never arrives, or -1
    int late_pair;       // pair held back by late_lines line periods, or -1
    int late_lines;
    int reset_kind;      // 0 none, 1 soft render, 2 soft pixel, 3 hard
    int reset_line;      // line periods after the frame start
    int apply_after_reset;
    int max_delay;       // render cycles before a free pipeline shows its next pair
    int first_delay;     // the same for the first pair after the flush, or -1
    int flush_delay;     // render cycles from the frame start to the flush, or -1
    int old_pair;        // 1 flush while post reads the pair withheld last frame, 2 show it old_lead cycles before
    int old_lead;
    int bogus_pair;      // pair preceded by one with an unexpected number, or -1
  } frame_plan_t;

  frame_plan_t program_list [0:MAX_FRAMES-1];
  int          program_size = 0;
  int          program_next = 0;

  frame_plan_t plan [0:MAX_FRAMES-1];

  function automatic frame_plan_t plain(input int kind, input int apply);
    frame_plan_t p;
    p.kind = kind;
    p.capture = 0;
    p.apply = apply;
    p.anchors = 1'b0;
    p.shade_cases = 0;
    p.fill_reset = 1'b0;
    p.check = 1'b1;
    p.expect_underflow = 1'b0;
    p.underflow_exact = -1;
    p.withhold = -1;
    p.late_pair = -1;
    p.late_lines = 0;
    p.reset_kind = 0;
    p.reset_line = 0;
    p.apply_after_reset = 0;
    p.max_delay = 3000;
    p.first_delay = -1;
    p.flush_delay = -1;
    p.old_pair = 0;
    p.old_lead = 0;
    p.bogus_pair = -1;
    return p;
  endfunction

  bit bogus_planned = 1'b0;

  task automatic program_add(input frame_plan_t p);
    if (p.bogus_pair >= 0)
      bogus_planned = 1'b1;
    program_list[program_size] = p;
    program_size++;
  endtask

  // ---------------------------------------------------------------------
  // Model captures

  string       model_out;
  string       model_dump;
  bit          model_mode = 1'b0;
  int          captures = 0;
  logic [63:0] capture_pixels [0:MAX_CAPTURES*PIXELS-1];
  int          capture_state_count [0:MAX_CAPTURES-1];
  int          capture_state_address [0:MAX_CAPTURES*512-1];
  logic [23:0] capture_state_value [0:MAX_CAPTURES*512-1];
  logic [23:0] capture_frame [0:PIXELS-1];

  task automatic load_model();
    int fd, capture, line, x, address, count;
    logic [63:0] pixel;
    logic [23:0] value;
    string status;
    fd = $fopen({model_out, "/frames.txt"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %0s/frames.txt", model_out);
    while ($fscanf(fd, "%d %s", capture, status) == 2) begin
      if (status != "exact" || capture != captures)
        $fatal(1, "capture %0d is %0s, the testbench needs exact captures in order", capture, status);
      captures++;
    end
    $fclose(fd);
    if (captures == 0 || captures > MAX_CAPTURES)
      $fatal(1, "%0d captures in %0s, expected 1 to %0d", captures, model_out, MAX_CAPTURES);

    fd = $fopen({model_dump, "/lines.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %0s/lines.hex", model_dump);
    count = 0;
    while ($fscanf(fd, "%h %h %h %h", capture, line, x, pixel) == 4) begin
      if (capture >= captures || line >= LINES || x >= WIDTH)
        $fatal(1, "lines.hex entry %0d %0d %0d out of range", capture, line, x);
      capture_pixels[capture*PIXELS + line*WIDTH + x] = pixel;
      count++;
    end
    $fclose(fd);
    if (count != captures * PIXELS)
      $fatal(1, "lines.hex has %0d pixels, expected %0d", count, captures * PIXELS);

    for (int c = 0; c < MAX_CAPTURES; c++)
      capture_state_count[c] = 0;
    fd = $fopen({model_dump, "/state.hex"}, "r");
    if (fd == 0)
      $fatal(1, "cannot open %0s/state.hex", model_dump);
    while ($fscanf(fd, "%h %h %h", capture, address, value) == 3) begin
      if (capture >= captures || capture_state_count[capture] == 512)
        $fatal(1, "state.hex entry for capture %0d out of range", capture);
      capture_state_address[capture*512 + capture_state_count[capture]] = address;
      capture_state_value[capture*512 + capture_state_count[capture]] = value;
      capture_state_count[capture]++;
    end
    $fclose(fd);
    $display("model: %0d captures, %0d line buffer pixels, %0d state entries in capture 0",
             captures, count, capture_state_count[0]);
  endtask

  task automatic load_capture_frame(input int c, input int slot);
    string file;
    int fd;
    for (int i = 0; i < PIXELS; i++)
      capture_frame[i] = 24'hxxxxxx;
    file = $sformatf("%0s/frame_%04d.hex", model_out, c);
    fd = $fopen(file, "r");
    if (fd == 0)
      $fatal(1, "cannot open %0s", file);
    $fclose(fd);
    $readmemh(file, capture_frame);
    for (int i = 0; i < PIXELS; i++) begin
      if ($isunknown(capture_frame[i]))
        $fatal(1, "%0s is short", file);
      expected[slot*PIXELS + i] = capture_frame[i];
    end
  endtask

  // ---------------------------------------------------------------------
  // Render side: frame starts as the walker sees them

  logic [2:0] start_sync = 3'b000;
  int         render_frames = 0;

  // Follow the toggle like the walker, whose detector is cleared by the hard reset
  always @(posedge clk_render) begin
    if (rst_render_hard) begin
      start_sync <= 3'b000;
    end else begin
      start_sync <= {start_sync[1:0], frame_start_toggle};
      if (start_sync[2] != start_sync[1])
        render_frames <= render_frames + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Behavioural span pipelines: each holds one pair, answers reads one cycle
  // later, clears what was read and frees the pair on release. The flush
  // drops the pair in progress, as the span pipelines do.

  logic [63:0] line_store [0:4*2048-1];
  bit          line_read [0:4*2048-1];
  int          next_pair [0:3];
  int          delay_left [0:3];
  int          quiet_left [0:3];
  int          since_drop [0:3];
  int          dropped_pair [0:3];
  bit          bogus_shown [0:3];
  bit          showing_bogus [0:3];
  int          bogus_released = 0;
  bit          release_last [0:3];
  int          pipe_frame = -1;
  int          flush_frame = -1;
  bit          show_withheld = 1'b0;
  int          pairs_shown = 0;
  int          pairs_dropped = 0;
  int          flushes_seen = 0;
  longint      render_cycle = 0;
  longint      flush_cycle = 0;
  int          early_errors = 0;

  // A pipeline shows no new pair for two cycles after a release. A dropped
  // pair that was shown or had spans is swept after the fragments in flight
  // drain, which keeps pair_done low for at least SWEEP_CYCLES.
  localparam int RELEASE_GAP  = 2;
  localparam int SWEEP_CYCLES = 2048;
  localparam int DRAIN_CYCLES = 120;

  initial begin
    pair_done = 4'd0;
    pair_number = '0;
    for (int k = 0; k < 4; k++) begin
      next_pair[k] = PAIRS;
      delay_left[k] = 0;
      quiet_left[k] = 0;
      since_drop[k] = 1000;
      dropped_pair[k] = -1;
      bogus_shown[k] = 1'b0;
      showing_bogus[k] = 1'b0;
      release_last[k] = 1'b0;
    end
  end

  // Copy a plan entry out before reading its fields, which Icarus needs
  function automatic frame_plan_t plan_of(input int frame);
    frame_plan_t entry;
    entry = plan[frame];
    return entry;
  endfunction

  function automatic int pair_delay(input int frame, input int pair);
    int cycles;
    frame_plan_t entry;
    entry = plan_of(frame);
    cycles = random_below(entry.max_delay + 1);
    if (pair == entry.late_pair)
      cycles += entry.late_lines * LINE_CYCLES;
    return cycles;
  endfunction

  function automatic bit pair_has_pixels(input int frame, input int pair);
    int base;
    base = (frame % SLOTS)*PIXELS + 2*pair*WIDTH;
    for (int i = 0; i < 2*WIDTH; i++)
      if (frame_pixels[base + i] != 64'd0)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_render) begin
    render_cycle++;
    for (int k = 0; k < 4; k++) begin
      logic [10:0] address;

      // Answer the read
      address = lb_addr[11*k +: 11];
      if (pair_done[k]) begin
        lb_data[64*k +: 64] <= line_store[k*2048 + address];
        line_store[k*2048 + address] = 64'd0;
        line_read[k*2048 + address] = 1'b1;
      end else begin
        lb_data[64*k +: 64] <= 64'hDEAD_BEEF_DEAD_BEEF;
      end

      if (pair_release[k] && release_last[k])
        protocol_error($sformatf("pipeline %0d: pair_release high for two cycles", k));
      release_last[k] = pair_release[k];
    end

    if (rst_render) begin
      pair_done <= 4'd0;
      for (int k = 0; k < 4; k++) begin
        next_pair[k] = PAIRS;
        quiet_left[k] = 0;
        showing_bogus[k] = 1'b0;
      end
      pipe_frame = -1;
    end else if (frame_flush) begin
      // Drop every pair and start the frame of the flush
      flushes_seen++;
      flush_cycle = render_cycle;
      for (int k = 0; k < 4; k++) begin
        bit dirty;
        dirty = pair_done[k] || (pipe_frame >= 0 && next_pair[k] < PAIRS && pair_has_pixels(pipe_frame, next_pair[k]));
        dropped_pair[k] = pair_done[k] ? int'(pair_number[8*k +: 8]) : -1;
        if (pair_done[k])
          pairs_dropped++;
        pair_done[k] <= 1'b0;
        showing_bogus[k] = 1'b0;
        bogus_shown[k] = 1'b0;
        since_drop[k] = 0;
        quiet_left[k] = dirty ? SWEEP_CYCLES + random_below(DRAIN_CYCLES + 1) : 1;
        next_pair[k] = k;
      end
      pipe_frame = flush_frame;
      for (int k = 0; k < 4; k++) begin
        frame_plan_t entry;
        entry = plan_of(pipe_frame);
        delay_left[k] = (entry.first_delay >= 0) ? random_below(entry.first_delay + 1) : pair_delay(pipe_frame, k);
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (quiet_left[k] > 0)
          quiet_left[k]--;
        if (since_drop[k] < 1000)
          since_drop[k]++;
      end

      for (int k = 0; k < 4; k++) begin
        bit all_read;
        int slot;
        frame_plan_t entry;
        entry = plan_of((pipe_frame >= 0) ? pipe_frame : 0);
        if (pair_release[k]) begin
          if (!pair_done[k]) begin
            // Post can release a pair in the cycle after the flush dropped it
            if (since_drop[k] > 2)
              protocol_error($sformatf("pipeline %0d: release without a pair", k));
          end else begin
            all_read = 1'b1;
            for (int x = 0; x < WIDTH; x++)
              if (!line_read[k*2048 + x] || !line_read[k*2048 + 1024 + x])
                all_read = 1'b0;
            if (!all_read)
              protocol_error($sformatf("pipeline %0d: pair %0d released before every pixel was read",
                                       k, pair_number[8*k +: 8]));
            pair_done[k] <= 1'b0;
            quiet_left[k] = RELEASE_GAP;
            if (showing_bogus[k]) begin
              showing_bogus[k] = 1'b0;
              bogus_released++;
            end else if (next_pair[k] < PAIRS) begin
              next_pair[k] += 4;
              delay_left[k] = (pipe_frame >= 0) ? pair_delay(pipe_frame, next_pair[k]) : 0;
            end
          end
        end else if (!pair_done[k] && pipe_frame >= 0 && next_pair[k] < PAIRS
                     && (next_pair[k] != entry.withhold || show_withheld)) begin
          if (next_pair[k] == entry.withhold)
            delay_left[k] = 0;
          if (delay_left[k] > 0 || quiet_left[k] > 0) begin
            if (delay_left[k] > 0)
              delay_left[k]--;
          end else begin
            int shown_pair;
            slot = pipe_frame % SLOTS;
            shown_pair = next_pair[k];

            // Show the lines of another pair under an unexpected number first
            if (next_pair[k] == entry.bogus_pair && !bogus_shown[k]) begin
              bogus_shown[k] = 1'b1;
              showing_bogus[k] = 1'b1;
              shown_pair = (next_pair[k] + 1) % PAIRS;
              $display("%t pipeline %0d shows the lines of pair %0d as pair %0d before pair %0d", $realtime,
                       k, shown_pair, next_pair[k] + 4, next_pair[k]);
            end
            for (int x = 0; x < 2048; x++) begin
              line_store[k*2048 + x] = 64'd0;
              line_read[k*2048 + x] = 1'b0;
            end
            for (int x = 0; x < WIDTH; x++) begin
              line_store[k*2048 + x] = frame_pixels[slot*PIXELS + (2*shown_pair)*WIDTH + x];
              line_store[k*2048 + 1024 + x] = frame_pixels[slot*PIXELS + (2*shown_pair+1)*WIDTH + x];
            end
            pair_number[8*k +: 8] <= showing_bogus[k] ? 8'(next_pair[k] + 4) : 8'(next_pair[k]);
            pair_done[k] <= 1'b1;
            pairs_shown++;
            if (entry.first_delay >= 0 && next_pair[k] == k) begin
              $display("%t pipeline %0d shows pair %0d %0d cycles after the flush", $realtime, k, k,
                       render_cycle - flush_cycle);
              if (render_cycle - flush_cycle > entry.first_delay + 2)
                early_errors++;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Palette ports: random reads checked against the applied palette

  int palette_reads = 0;
  int palette_errors = 0;

  initial pal_addr = '0;

  // Ask one port per cycle. An address set at one edge is taken by the RAM at
  // the next, and its data is compared at the edge after that.
  int          palette_port = 0;
  int          asked_port [0:1];
  logic [8:0]  asked_entry [0:1];

  initial begin
    asked_entry[0] = 9'h100;
    asked_entry[1] = 9'h100;
  end

  always @(posedge clk_render) begin
    int k;
    k = asked_port[1];
    if (palette_stable && !rst_render_hard && !asked_entry[1][8]) begin
      palette_reads++;
      if (pal_data[16*k +: 16] !== st_palette[asked_entry[1][7:0]]) begin
        palette_errors++;
        if (palette_errors <= MESSAGES)
          $display("%t FAIL palette port %0d entry %02h: %04h, expected %04h", $realtime, k,
                   asked_entry[1][7:0], pal_data[16*k +: 16], st_palette[asked_entry[1][7:0]]);
      end
    end
    asked_port[1] = asked_port[0];
    asked_entry[1] = asked_entry[0];
    palette_port = (palette_port + 1) % 4;
    asked_port[0] = palette_port;
    asked_entry[0] = {1'b0, 8'(next_random())};
    pal_addr[8*palette_port +: 8] <= asked_entry[0][7:0];
  end

  // ---------------------------------------------------------------------
  // Panel side: timing, pixels, released lines and underflows

  int  pix_frames = 0;
  logic start_last = 1'b0;
  int  shown [0:MAX_FRAMES-1];
  int  wrong [0:MAX_FRAMES-1];
  int  underflows [0:MAX_FRAMES-1];
  bit  finished [0:MAX_FRAMES-1];
  logic underflow_last = 1'b0;

  initial begin
    for (int f = 0; f < MAX_FRAMES; f++) begin
      shown[f] = 0;
      wrong[f] = 0;
      underflows[f] = 0;
      finished[f] = 1'b0;
    end
  end

  always @(posedge clk_pix) begin
    if (rst_render_hard)
      start_last <= 1'b0;
    else begin
      if (frame_start_toggle !== start_last)
        pix_frames <= pix_frames + 1;
      start_last <= frame_start_toggle;
    end
    if (underflow_toggle !== underflow_last && pix_frames > 0 && pix_frames <= MAX_FRAMES)
      underflows[pix_frames - 1]++;
    underflow_last <= underflow_toggle;
  end

  bit   locked = 1'b0;
  int   h = 0;
  int   v = 0;
  logic hsync_last = 1'b1;
  int   timing_errors = 0;
  int   unknown_errors = 0;
  int   released_errors = 0;
  int   released_checks = 0;
  int   start_offset = -1;
  int   start_offset_errors = 0;
  logic start_seen_pix = 1'b0;

  function automatic int gray_to_binary(input logic [9:0] gray);
    int value;
    value = 0;
    for (int i = 9; i >= 0; i--)
      value |= (((value >> (i + 1)) & 1) ^ int'(gray[i])) << i;
    return value;
  endfunction

  always @(posedge panel_pclk) begin
    int   frame;
    bit   de_expected, hsync_expected, vsync_expected;
    logic [23:0] rgb;
    int   released_expected;
    frame_plan_t entry;

    rgb = {panel_r, panel_g, panel_b};
    if (rst_pix) begin
      locked = 1'b0;
      hsync_last = 1'b1;

      // The toggle keeps its level through a reset of clk_pix alone
      if (!rst_render_hard && frame_start_toggle !== start_seen_pix) begin
        start_offset_errors++;
        $display("%t FAIL frame start toggle moved during a clk_pix reset", $realtime);
      end
      start_seen_pix = frame_start_toggle;
    end else begin
      if ($isunknown(panel_de) || $isunknown(panel_hsync) || $isunknown(panel_vsync)) begin
        unknown_errors++;
        if (unknown_errors <= MESSAGES)
          $display("%t FAIL unknown panel control DE %b HSYNC %b VSYNC %b", $realtime, panel_de, panel_hsync, panel_vsync);
      end
      if (locked) begin
        h++;
        if (h == 1056) begin
          h = 0;
          v = (v + 1) % LINES_TOTAL;
        end
      end
      if (hsync_last === 1'b1 && panel_hsync === 1'b0) begin
        if (!locked) begin
          locked = 1'b1;
          h = 840;
          v = FRAME_START_V;
        end else if (h != 840) begin
          timing_errors++;
          if (timing_errors <= MESSAGES)
            $display("%t FAIL HSYNC fell at line %0d clock %0d", $realtime, v, h);
        end
      end
      hsync_last = panel_hsync;

      if (locked) begin
        de_expected    = (h < WIDTH) && (v < LINES);
        hsync_expected = !(h >= 840 && h < 968);
        vsync_expected = !(v >= LINES + 13 && v < LINES + 16);
        if (panel_de !== de_expected || panel_hsync !== hsync_expected || panel_vsync !== vsync_expected) begin
          timing_errors++;
          if (timing_errors <= MESSAGES)
            $display("%t FAIL line %0d clock %0d: DE %b HSYNC %b VSYNC %b, expected %b %b %b", $realtime,
                     v, h, panel_de, panel_hsync, panel_vsync, de_expected, hsync_expected, vsync_expected);
        end

        // The frame on the panel is the last one whose start was signalled
        frame = pix_frames - 1;
        entry = plan_of((frame >= 0 && frame < MAX_FRAMES) ? frame : 0);
        if (de_expected && frame >= 0 && frame < MAX_FRAMES) begin
          if ($isunknown(rgb)) begin
            unknown_errors++;
            if (unknown_errors <= MESSAGES)
              $display("%t FAIL unknown color at line %0d clock %0d", $realtime, v, h);
          end
          if (entry.check) begin
            if (rgb !== expected[(frame % SLOTS)*PIXELS + v*WIDTH + h]) begin
              wrong[frame]++;
              if (wrong[frame] <= MESSAGES)
                $display("%t FAIL frame %0d pixel x %0d y %0d: %06h, expected %06h", $realtime, frame, h, v,
                         rgb, expected[(frame % SLOTS)*PIXELS + v*WIDTH + h]);
            end
            if (entry.anchors || entry.shade_cases == 2) begin
              for (int a = 0; a < anchor_count; a++)
                if (anchor_y[a] == v && anchor_x[a] == h
                    && (anchor_shade[a] ? entry.shade_cases == 2 : entry.anchors))
                  check(rgb === anchor_rgb[a], $sformatf("frame %0d anchor x %0d y %0d: %06h, worked %06h",
                                                         frame, h, v, rgb, anchor_rgb[a]));
            end
          end
          shown[frame]++;
          if (v == LINES - 1 && h == WIDTH - 1)
            finished[frame] = 1'b1;
        end

        // Released lines, read in the middle of each line
        if (h == 400) begin
          released_expected = (v < LINES) ? v : (v >= FRAME_START_V) ? 0 : LINES;
          released_checks++;
          if (gray_to_binary(lines_released) != released_expected) begin
            released_errors++;
            if (released_errors <= MESSAGES)
              $display("%t FAIL lines_released %0d at line %0d, expected %0d", $realtime,
                       gray_to_binary(lines_released), v, released_expected);
          end
        end

        // The frame start toggle flips at one fixed place in the frame
        if (frame_start_toggle !== start_seen_pix) begin
          if (start_offset < 0) begin
            start_offset = v * 1056 + h;
            $display("%t frame start toggle seen at line %0d clock %0d of the panel output", $realtime, v, h);
          end else if (v * 1056 + h != start_offset) begin
            start_offset_errors++;
            if (start_offset_errors <= MESSAGES)
              $display("%t FAIL frame start toggle at line %0d clock %0d", $realtime, v, h);
          end
        end
      end
      start_seen_pix = frame_start_toggle;
    end
  end

  // ---------------------------------------------------------------------
  // State sets of the hand-built cases

  task automatic log_state_a();
    log_add('h000, 24'h203040);
    log_add('h001, 24'hA0B0C0);
    log_add('h002, 24'hFFEE01);
    log_add('h003, 24'h400000);
    log_add('h004, 24'hFFFFFF);
    log_add('h008, 24'hFF0000);
    log_add('h009, 24'h00FF00);
    log_add('h00A, 24'h0000FF);
    log_add('h00B, 24'hFFFF00);
    for (int n = 0; n < 32; n++)
      log_add('h010 + n, 24'h5A0000 | 24'((n*37 + 11) & 255));
    for (int n = 0; n < 32; n++)
      log_add('h030 + n, 24'((n*9 > 255) ? 255 : n*9) | 24'hA500);
    log_add('h04F, 24'd77);
    for (int n = 0; n < 256; n++)
      log_add('h0F0 + n, 24'(next_random()));
    // Addresses that hold no render state
    log_add('h006, 24'h123456);
    log_add('h007, 24'h3F3F3F);
    log_add('h00C, 24'h654321);
    log_add('h050, 24'h0F0F0F);
    log_add('h0EF, 24'hFFFFFF);
    log_add('h1F0, 24'hABCDEF);
    log_add('h1FF, 24'h777777);
  endtask

  task automatic log_state_b();
    log_add('h000, 24'h010203);
    log_add('h004, 24'h000002);
    log_add('h002, 24'h000C01);
    log_add('h013, 24'h000080);
    log_add('h000, 24'h405060);
    log_add('h040, 24'h000040);
    log_add('h1EF, 24'h00BEEF);
    log_add('h0F0, 24'h00CAFE);
    log_add('h005, 24'h3F3F3F);
    log_add('h005, 24'hC0C0C0);
  endtask

  task automatic log_state_c();
    log_add('h004, 24'h000003);
    log_add('h005, 24'hFFE1E0);
  endtask

  task automatic log_state_d();
    log_state_a();
    log_add('h005, 24'hC5D01F);
  endtask

  task automatic log_palette_twice();
    for (int pass = 0; pass < 2; pass++)
      for (int n = 0; n < 256; n++)
        log_add('h0F0 + n, 24'(next_random()));
  endtask

  task automatic log_capture(input int c);
    for (int n = 0; n < capture_state_count[c]; n++)
      log_add(capture_state_address[c*512 + n], capture_state_value[c*512 + n]);
  endtask

  task automatic prepare_log(input int apply, input int capture);
    palette_stable = 1'b0;
    log_fill = 0;
    case (apply)
      1: log_state_a();
      2: log_state_b();
      3: log_palette_twice();
      5: log_capture(capture);
      7: log_state_c();
      8: log_state_d();
      6: begin
        log_add('h000, 24'h112233);
        log_add('h0F5, 24'h004321);
        log_add('h1EE, 24'h008765);
      end
      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Apply a log in the first cycle after the release when asked to
  task automatic reset_render_soft(input int apply);
    $display("%t soft reset of clk_render", $realtime);
    rst_render = 1'b1;
    if (apply != 0)
      prepare_log(apply, 0);
    repeat (40) @(posedge clk_render);
    rst_render <= 1'b0;
    if (apply != 0)
      apply_log(1'b1);
  endtask

  task automatic reset_pix_soft();
    $display("%t soft reset of clk_pix", $realtime);
    rst_pix = 1'b1;
    repeat (20) @(posedge clk_pix);
    rst_pix <= 1'b0;
  endtask

  // Release a hard reset, optionally applying a log in the first cycle
  task automatic reset_hard(input int apply);
    $display("%t hard reset", $realtime);
    #0.2;
    rst_render_hard = 1'b1;
    rst_render = 1'b1;
    rst_pix = 1'b1;
    palette_stable = 1'b0;
    log_apply_toggle = 1'b0;
    state_clear();
    if (apply != 0)
      prepare_log(apply, 0);
    repeat (20) @(posedge clk_pix);
    @(posedge clk_render);
    rst_render_hard <= 1'b0;
    rst_render <= 1'b0;
    if (apply != 0) begin
      apply_log(1'b1);
    end else begin
      repeat (300) @(posedge clk_render);
      palette_stable = 1'b1;
    end
    @(posedge clk_pix);
    rst_pix <= 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Frame control, as the walker sees each frame start

  int walker_frame = -1;

  // Wait from the frame start to the flush, as the walker does while it
  // ends the frame and applies the log
  function automatic int flush_wait(input frame_plan_t p);
    if (p.flush_delay >= 0)
      return p.flush_delay;
    if (random_below(2) == 0)
      return 1 + random_below(6);
    return 100 + random_below(800);
  endfunction

  // Flush while post reads the pair that the last frame withheld, with the
  // end of its first line still in post's pipeline
  task automatic flush_on_old_readout(input int pair, input int offset);
    int  pipe;
    int  cycles;
    pipe = pair % 4;
    show_withheld <= 1'b1;
    cycles = 0;
    while (lb_addr[11*pipe +: 11] != 11'd799 && cycles < 10000) begin
      @(posedge clk_render);
      cycles++;
    end
    check(cycles < 10000, $sformatf("old pair %0d read by post after the frame start (%0d cycles)", pair, cycles));
    repeat (offset) @(posedge clk_render);
  endtask

  task automatic start_frame(input int f);
    frame_plan_t p;
    frame_plan_t last;
    int slot;
    int wait_cycles;
    int dropped_before;

    if (program_next < program_size) begin
      p = program_list[program_next];
      program_next++;
    end else begin
      p = plain(0, 0);
      p.check = 1'b0;
    end
    plan[f] = p;
    slot = f % SLOTS;
    $display("%t frame %0d starts: kind %0d, log %0d%0s%0s", $realtime, f, p.kind, p.apply,
             p.check ? ", checked" : "", p.reset_kind != 0 ? ", with a reset" : "");

    // Apply the log, then build the pixels and the expected frame
    if (p.apply != 0 && p.apply_after_reset == 0) begin
      prepare_log(p.apply, p.capture);
      apply_log(1'b0);
      if (p.fill_reset) begin
        $display("%t soft reset of clk_render while the shade tables fill", $realtime);
        rst_render <= 1'b1;
        repeat (4) @(posedge clk_render);
        check(dut.state.filling === 1'b1, $sformatf("frame %0d: soft render reset inside the table fill", f));
        rst_render <= 1'b0;
      end
    end
    if (p.kind == 3) begin
      for (int i = 0; i < PIXELS; i++)
        frame_pixels[slot*PIXELS + i] = capture_pixels[p.capture*PIXELS + i];
      compute_expected(slot);
      check_reference(p.capture, slot);
      load_capture_frame(p.capture, slot);
    end else begin
      make_lines(slot, p.kind);
      if (p.anchors)
        place_anchors(slot);
      if (p.shade_cases != 0)
        place_shade_cases(slot);
      compute_expected(slot);
    end

    // Let the old frame run on until the flush
    last = plan_of((f > 0) ? f - 1 : 0);
    if (p.old_pair == 1) begin
      wait_cycles = random_below(4);
      $display("%t frame %0d: flush %0d cycles after post reads x 799 of old pair %0d", $realtime, f,
               wait_cycles, last.withhold);
      flush_on_old_readout(last.withhold, wait_cycles);
    end else if (p.old_pair == 2) begin
      $display("%t frame %0d: old pair %0d shown %0d cycles before the flush", $realtime, f, last.withhold,
               p.old_lead);
      show_withheld <= 1'b1;
      repeat (p.old_lead) @(posedge clk_render);
    end else begin
      wait_cycles = flush_wait(p);
      $display("%t frame %0d: flush after %0d cycles", $realtime, f, wait_cycles);
      repeat (wait_cycles) @(posedge clk_render);
    end

    // Flush for one cycle
    dropped_before = pairs_dropped;
    flush_frame = f;
    frame_flush <= 1'b1;
    @(posedge clk_render);
    frame_flush <= 1'b0;
    show_withheld <= 1'b0;
    @(posedge clk_render);
    if (pairs_dropped != dropped_before)
      $display("%t frame %0d: flush dropped %0d pairs", $realtime, f, pairs_dropped - dropped_before);
    if (p.old_pair != 0)
      check(dropped_pair[last.withhold % 4] == last.withhold,
            $sformatf("frame %0d: old pair %0d shown at the flush", f, last.withhold));
  endtask

  // Compare the testbench reference with the model on a capture
  task automatic check_reference(input int c, input int slot);
    int differ;
    load_capture_frame(c, SLOTS - 1 - slot);
    differ = 0;
    for (int i = 0; i < PIXELS; i++)
      if (expected[slot*PIXELS + i] !== expected[(SLOTS - 1 - slot)*PIXELS + i])
        differ++;
    check(differ == 0, $sformatf("testbench reference agrees with the model on capture %0d (%0d pixels differ)",
                                 c, differ));
  endtask

  // ---------------------------------------------------------------------
  // Programs

  // A frame whose pair w never arrives finishes lines 0 to 2w - 2, so the
  // panel finds lines 2w - 1 onwards unwritten
  task automatic add_missing_pair(input int pair);
    frame_plan_t p;
    p = plain(1, 0);
    p.check = 1'b0;
    p.withhold = pair;
    p.expect_underflow = 1'b1;
    p.underflow_exact = (pair == 0) ? LINES : LINES - 2*pair + 1;
    program_add(p);
  endtask

  task automatic build_spec_program(input bit short_run);
    frame_plan_t p;
    program_add(plain(0, 0));                              // background after reset
    p = plain(1, 1); p.anchors = 1'b1; p.shade_cases = 1;
    program_add(p);                                        // state A with anchors, shades at the reset level
    p = plain(1, 8); p.anchors = 1'b1; p.shade_cases = 2;
    program_add(p);                                        // state D, a shade of its own per channel
    if (!short_run) begin
      program_add(plain(2, 2));                            // partial log, repeated address, shade 0
      p = plain(1, 3); p.max_delay = 200; program_add(p);  // 512-entry log, fast pipelines
      program_add(plain(2, 4));                            // empty log
      p = plain(1, 7); p.shade_cases = 1; program_add(p);  // state C, shades of 32 and above
      p = plain(2, 8); p.shade_cases = 1; p.fill_reset = 1'b1;
      program_add(p);                                      // soft render reset during the table fill
      p = plain(1, 0); p.shade_cases = 1; program_add(p);  // no log, the tables keep state D
      p = plain(1, 0); p.check = 1'b0; p.expect_underflow = 1'b1;
      p.late_pair = 9; p.late_lines = 60; program_add(p);  // late pair
      program_add(plain(2, 0));
      add_missing_pair(10);                                // pairs 11 to 13 shown at the flush
      program_add(plain(2, 0));
      add_missing_pair(1);                                 // pairs 2 to 4 shown at the flush
      program_add(plain(2, 0));
      add_missing_pair(0);
      p = plain(2, 0); p.old_pair = 1; program_add(p);     // flush while post reads old pair 0
      add_missing_pair(1);
      p = plain(2, 0); p.old_pair = 2; p.old_lead = 1; program_add(p);
      add_missing_pair(2);                                 // old pair 2 taken by post before the flush
      p = plain(1, 0); p.old_pair = 2; p.old_lead = 8; program_add(p);
      p = plain(2, 0); p.first_delay = 2; program_add(p);  // first pairs right after the flush
      p = plain(1, 0); p.bogus_pair = 5; program_add(p);   // pair 9 shown where pair 5 is due
      p = plain(1, 0); p.check = 1'b0; p.reset_kind = 1; p.reset_line = 20; p.apply_after_reset = 2;
      program_add(p);                                      // soft render reset, then a log
      p = plain(2, 2); p.apply_after_reset = 1; program_add(p);
      p = plain(1, 0); p.check = 1'b0; p.reset_kind = 2; p.reset_line = 40;
      program_add(p);                                      // soft pixel reset, twice
      program_add(p);
      program_add(plain(2, 0));
    end
    p = plain(1, 0); p.check = 1'b0; p.reset_kind = 3; p.reset_line = 20; p.apply_after_reset = 6;
    program_add(p);                                        // hard reset
    p = plain(1, 6); p.apply_after_reset = 1; program_add(p);
    if (!short_run)
      program_add(plain(2, 0));
  endtask

  task automatic build_model_program();
    frame_plan_t p;
    program_add(plain(0, 0));
    for (int c = 0; c < captures; c++) begin
      p = plain(3, 5);
      p.capture = c;
      program_add(p);
    end
  endtask

  // ---------------------------------------------------------------------
  // Director

  int seed;
  int frames_to_run;
  frame_plan_t idle;
  frame_plan_t current;

  initial begin
    state_clear();
    for (int f = 0; f < MAX_FRAMES; f++) begin
      idle = plain(0, 0);
      idle.check = 1'b0;
      plan[f] = idle;
    end
    for (int i = 0; i < 512; i++)
      log_ram[i] = '0;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h9E37_79B9;
    if ($value$plusargs("model_out=%s", model_out)) begin
      model_mode = 1'b1;
      if (!$value$plusargs("model_dump=%s", model_dump))
        $fatal(1, "+model_out needs +model_dump");
      load_model();
      build_model_program();
    end else begin
      build_spec_program($test$plusargs("short"));
    end
    frames_to_run = program_size;
    $display("post_tb: %0s cases, %0d frames, LINES %0d, LINES_TOTAL %0d", model_mode ? "model" : "hand-built",
             frames_to_run, LINES, LINES_TOTAL);

    // Leave reset: render first, then the panel
    repeat (10) @(posedge clk_render);
    rst_render_hard <= 1'b0;
    rst_render <= 1'b0;
    repeat (300) @(posedge clk_render);
    palette_stable = 1'b1;
    @(posedge clk_pix);
    rst_pix <= 1'b0;

    // Run the program
    while (program_next < program_size || walker_frame < 0) begin
      @(posedge clk_render);
      if (render_frames - 1 != walker_frame && !rst_render_hard) begin
        walker_frame = render_frames - 1;
        start_frame(walker_frame);
        current = plan_of(walker_frame);
        if (current.reset_kind != 0) begin
          repeat (current.reset_line * LINE_CYCLES) @(posedge clk_render);
          case (current.reset_kind)
            1: reset_render_soft(current.apply_after_reset);
            2: reset_pix_soft();
            default: reset_hard(current.apply_after_reset);
          endcase
        end
      end
    end

    // Wait for the last frame on the panel, then one more frame start
    while (render_frames - 1 <= walker_frame)
      @(posedge clk_render);
    repeat (200) @(posedge clk_pix);
    report();
  end

  // Give up on a hung run
  initial begin
    #(400ms);
    $display("FAIL time-out");
    report();
  end

  // ---------------------------------------------------------------------
  // Summary

  task automatic report();
    frame_plan_t entry;
    for (int f = 0; f <= walker_frame && f < MAX_FRAMES; f++) begin
      entry = plan_of(f);
      if (entry.check)
        check(finished[f] && shown[f] == PIXELS && wrong[f] == 0 && underflows[f] == 0,
              $sformatf("frame %0d: %0d pixels shown, %0d wrong, %0d underflows", f, shown[f], wrong[f],
                        underflows[f]));
      if (entry.expect_underflow && entry.underflow_exact < 0)
        check(underflows[f] > 0, $sformatf("frame %0d with a late pair reports %0d underflows", f, underflows[f]));
      if (entry.expect_underflow && entry.underflow_exact >= 0)
        check(underflows[f] == entry.underflow_exact,
              $sformatf("frame %0d with a missing pair reports %0d underflows, expected %0d", f, underflows[f],
                        entry.underflow_exact));
    end
    check(pairs_shown > 0 && protocol_errors == 0,
          $sformatf("%0d pairs shown by the pipelines, %0d protocol errors", pairs_shown, protocol_errors));
    if (bogus_planned)
      check(bogus_released > 0, $sformatf("%0d pairs with an unexpected number read out and released",
                                          bogus_released));
    check(flushes_seen > walker_frame && early_errors == 0,
          $sformatf("%0d flushes, %0d pairs dropped, %0d first pairs later than planned", flushes_seen,
                    pairs_dropped, early_errors));
    check(palette_reads > 0 && palette_errors == 0,
          $sformatf("%0d palette reads, %0d wrong", palette_reads, palette_errors));
    check(timing_errors == 0 && unknown_errors == 0,
          $sformatf("panel timing: %0d errors, %0d unknown values", timing_errors, unknown_errors));
    check(released_checks > 0 && released_errors == 0,
          $sformatf("lines_released: %0d checks, %0d wrong", released_checks, released_errors));
    check(start_offset >= 0 && start_offset_errors == 0,
          $sformatf("frame start toggle position: %0d misplaced", start_offset_errors));
    if (!model_mode)
      check(anchor_count > 0, "hand-worked pixels present");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "post_tb failed");
    $finish;
  endtask

endmodule
