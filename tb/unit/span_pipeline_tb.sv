// Span pipeline unit testbench

module span_pipeline_tb;

  localparam int MAX_ITEMS = 16384;
  localparam int MAX_PAIRS = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic         span_valid = 1'b0;
  logic         span_ready;
  logic         span_kind = 1'b0;
  logic [451:0] span_data = '0;
  logic         treq_valid;
  logic         treq_ready = 1'b0;
  logic [18:0]  treq_addr;
  logic [7:0]   treq_pair;
  logic         tret_valid = 1'b0;
  logic [63:0]  tret_data = '0;
  logic [7:0]   pal_addr;
  logic [15:0]  pal_data;
  logic         pair_done;
  logic [7:0]   pair_number;
  logic [10:0]  lb_addr = 11'h3FF;
  logic [63:0]  lb_data;
  logic         pair_release = 1'b0;
  logic         frame_flush = 1'b0;

  span_pipeline dut (
    .clk_render(clk), .rst_render(rst),
    .span_valid(span_valid), .span_ready(span_ready), .span_kind(span_kind),
    .span_data(span_data),
    .treq_valid(treq_valid), .treq_ready(treq_ready), .treq_addr(treq_addr),
    .treq_pair(treq_pair), .tret_valid(tret_valid), .tret_data(tret_data),
    .pal_addr(pal_addr), .pal_data(pal_data),
    .pair_done(pair_done), .pair_number(pair_number), .lb_addr(lb_addr),
    .lb_data(lb_data), .pair_release(pair_release),
    .frame_flush(frame_flush));

  // Bookkeeping

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL: %s", what);
    end
  endtask

  // Give each process its own generator, so that the stimulus does not
  // depend on the order in which a simulator runs the processes
  logic [63:0] rng_state  = 64'h2545F4914F6CDD1D;
  logic [63:0] post_state = 64'h9E3779B97F4A7C15;
  logic [63:0] mem_state  = 64'hD1B54A32D192ED03;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    return value ^ (value << 17);
  endfunction

  function automatic logic [31:0] rand32();
    rng_state = xorshift(rng_state);
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic int post_range(input int low, input int high);
    post_state = xorshift(post_state);
    return low + int'(post_state[63:32] % 32'(high - low + 1));
  endfunction

  function automatic int mem_range(input int low, input int high);
    mem_state = xorshift(mem_state);
    return low + int'(mem_state[63:32] % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] rand64();
    logic [31:0] high;
    high = rand32();
    return {high, rand32()};
  endfunction

  // Texture memory, palette and the reference pipeline

  int texture_version = 0;
  logic [15:0] palette [0:255];

  function automatic logic [63:0] texture_word(input logic [18:0] address, input int version);
    logic [63:0] x;
    x = {45'd0, address} ^ (64'(version) * 64'h9E3779B97F4A7C15);
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Model dumps replace the generated texture with the model's own words
  bit          dump_mode = 1'b0;
  logic [63:0] texture_store [0:524287];

  function automatic logic [63:0] memory_word(input logic [18:0] address, input int version);
    if (dump_mode)
      return texture_store[address];
    return texture_word(address, version);
  endfunction

  always @(posedge clk)
    pal_data <= palette[pal_addr];

  logic [63:0] expected [0:2047];

  function automatic int leading_zeros24(input logic [23:0] value);
    for (int n = 23; n >= 0; n--)
      if (value[n])
        return 23 - n;
    return 24;
  endfunction

  function automatic longint clamp_long(input longint value, input longint low, input longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint wrap48(input logic [47:0] value);
    return longint'($signed(value));
  endfunction

  // Reference L1: lookups in execution order, as the model counts them
  localparam int CACHE_LINES = 1024;

  int ref_tag [0:CACHE_LINES-1];
  int ref_misses = 0;

  task automatic ref_invalidate();
    for (int n = 0; n < CACHE_LINES; n++)
      ref_tag[n] = -1;
  endtask

  // Apply one span to the expected line buffers, as the specification reads
  task automatic reference_span(input logic [451:0] d, input int version);
    int          line, x_first, x_end, format, ps, s, k;
    longint      width, height;
    logic [47:0] acc_q, acc_u, acc_v, acc_i;
    logic [47:0] step_q, step_u, step_v, step_i;
    longint      q, u, v, i, depth, reach, stored, m, r0, e, r, u16, v16, tu, tv;
    longint      block_w, block_h, stride, address;
    logic [63:0] word;
    logic [15:0] texel;
    logic [7:0]  index;
    line    = int'(d[0]);
    x_first = int'(d[18:9]);
    x_end   = int'(d[28:19]);
    format  = int'(d[46:45]);
    width   = 64'sd8 << d[51:49];
    height  = 64'sd8 << d[54:52];
    ps      = int'(d[82:78]);
    acc_q   = d[130:83];
    step_q  = {{4{d[174]}}, d[174:131]};
    acc_u   = d[222:175];
    step_u  = {{4{d[266]}}, d[266:223]};
    acc_v   = d[314:267];
    step_v  = {{4{d[358]}}, d[358:315]};
    acc_i   = d[406:359];
    step_i  = {{4{d[450]}}, d[450:407]};
    for (int x = x_first; x < x_end; x++) begin
      q = clamp_long(wrap48(acc_q) >>> 16, 1, (64'sd1 << 24) - 1);
      u = clamp_long(wrap48(acc_u) >>> 16, -(64'sd1 << 23), (64'sd1 << 23) - 1);
      v = clamp_long(wrap48(acc_v) >>> 16, -(64'sd1 << 23), (64'sd1 << 23) - 1);
      i = clamp_long(wrap48(acc_i) >>> 16, 0, 255);
      depth = q >>> ps;

      s  = leading_zeros24(q[23:0]);
      m  = ((q << s) >>> 6) & 64'h3FFFF;
      k  = int'((m >>> 8) & 511);
      r0 = longint'((64'd1 << 28) / (1025 + 2 * k));
      e  = ((64'sd1 << 36) - m * r0) >>> 18;
      r  = (r0 * e) >>> 17;
      if (r > (64'sd1 << 18) - 1)
        r = (64'sd1 << 18) - 1;
      u16 = (u * r) >>> (25 - s);
      v16 = (v * r) >>> (25 - s);
      tu  = u16 >>> 4;
      tv  = v16 >>> 4;
      tu  = d[47] ? clamp_long(tu, 0, width - 1) : (tu & (width - 1));
      tv  = d[48] ? clamp_long(tv, 0, height - 1) : (tv & (height - 1));

      block_w = (format == 1) ? 2 : 4;
      block_h = (format == 3) ? 4 : 2;
      stride  = (format == 1) ? width / 2 : width / 4;
      address = (longint'(d[77:59]) + (tv / block_h) * stride + (tu / block_w)) % (64'sd1 << 19);
      word    = memory_word(19'(address), version);
      if (format != 0 && ref_tag[address[9:0]] != int'(address >>> 10)) begin
        ref_tag[address[9:0]] = int'(address >>> 10);
        ref_misses++;
      end
      case (format)
        0: texel = 16'hFFFF;
        1: texel = word[16 * int'(2 * (tv & 1) + (tu & 1)) +: 16];
        2: begin
          index = word[8 * int'(4 * (tv & 1) + (tu & 3)) +: 8];
          texel = palette[index];
        end
        default: begin
          index = {d[58:55], word[4 * int'(4 * (tv & 3) + (tu & 3)) +: 4]};
          texel = palette[index];
        end
      endcase

      // Shadows reach depth >> 8 behind the stored depth and mark the pixel
      stored = longint'(expected[{line[0], 10'(x)}][52:29]);
      reach  = d[451] ? depth + (depth >>> 8) : depth;
      if (!(d[44] && !texel[15]) && reach >= stored) begin
        if (d[451])
          expected[{line[0], 10'(x)}][28] = 1'b1;
        else
          expected[{line[0], 10'(x)}] = {d[39:29], 24'(depth), 1'b0, 1'b1, d[43:42], d[41], d[40],
                                         8'(i), texel[14:0]};
      end

      acc_q = acc_q + step_q;
      acc_u = acc_u + step_u;
      acc_v = acc_v + step_v;
      acc_i = acc_i + step_i;
    end
  endtask

  // Items and pairs

  logic [451:0] item_data [0:MAX_ITEMS-1];
  logic         item_kind [0:MAX_ITEMS-1];
  int           item_count = 0;

  int pair_first [0:MAX_PAIRS-1];
  int pair_last  [0:MAX_PAIRS-1];
  int pair_tag   [0:MAX_PAIRS-1];
  int pair_ver   [0:MAX_PAIRS-1];
  bit pair_skip  [0:MAX_PAIRS-1];
  int pair_count = 0;
  int building_pair = 0;

  task automatic begin_pair(input int number);
    building_pair = number;
    pair_first[pair_count] = item_count;
    pair_tag[pair_count]   = number;
    pair_ver[pair_count]   = texture_version;
    pair_skip[pair_count]  = 1'b0;
  endtask

  task automatic end_pair();
    item_kind[item_count] = 1'b1;
    item_data[item_count] = 452'(building_pair & 255);
    pair_last[pair_count] = item_count;
    item_count++;
    pair_count++;
  endtask

  typedef struct packed {
    int          line;
    int          x_first, x_end;
    int          id;
    bit          toon, fog;
    int          edge_index;
    bit          alpha;
    bit          shadow;
    int          format;
    bit          clamp_u, clamp_v;
    int          width_code, height_code;
    int          bank;
    int          base;
    int          ps;
    logic [47:0] q0, u0, v0, i0;
    logic [43:0] dq, du, dv, di;
  } span_t;

  function automatic span_t blank_span();
    span_t sp;
    sp.line = 0; sp.x_first = 0; sp.x_end = 1; sp.id = 1; sp.toon = 0; sp.fog = 0;
    sp.edge_index = 0; sp.alpha = 0; sp.shadow = 0; sp.format = 0; sp.clamp_u = 0; sp.clamp_v = 0;
    sp.width_code = 3; sp.height_code = 3; sp.bank = 0; sp.base = 0; sp.ps = 0;
    sp.q0 = 48'h0040_0000_0000; sp.u0 = '0; sp.v0 = '0; sp.i0 = 48'h0080_0000;
    sp.dq = '0; sp.du = '0; sp.dv = '0; sp.di = '0;
    return sp;
  endfunction

  task automatic add_span(input span_t sp);
    logic [8:0] y;
    y = 9'((building_pair << 1) | sp.line);
    item_kind[item_count] = 1'b0;
    item_data[item_count] = {sp.shadow, sp.di, sp.i0, sp.dv, sp.v0, sp.du, sp.u0, sp.dq, sp.q0,
                             5'(sp.ps), 19'(sp.base), 4'(sp.bank), 3'(sp.height_code),
                             3'(sp.width_code), sp.clamp_v, sp.clamp_u, 2'(sp.format),
                             sp.alpha, 2'(sp.edge_index), sp.fog, sp.toon, 11'(sp.id),
                             10'(sp.x_end), 10'(sp.x_first), y};
    item_count++;
  endtask

  // Affine span: q fixed, texel coordinates in 1/16 texel at x_first and per pixel
  function automatic span_t flat_span(input span_t sp, input longint q,
                                      input longint u_start, input longint u_step,
                                      input longint v_start, input longint v_step);
    sp.q0 = 48'(q << 16);
    sp.dq = '0;
    sp.u0 = 48'(u_start * q);
    sp.du = 44'(u_step * q);
    sp.v0 = 48'(v_start * q);
    sp.dv = 44'(v_step * q);
    return sp;
  endfunction

  // Span driver

  int gap_percent = 10;

  // Inputs change and outputs are sampled at the falling edge
  task automatic drive_items(input int first, input int last);
    for (int n = first; n <= last; n++) begin
      @(negedge clk);
      while (rand_range(0, 99) < gap_percent) begin
        span_valid = 1'b0;
        @(negedge clk);
      end
      span_valid = 1'b1;
      span_kind  = item_kind[n];
      span_data  = item_data[n];
      while (!(span_ready && !rst)) @(negedge clk);
    end
    @(negedge clk);
    span_valid = 1'b0;
  endtask

  // Texel memory: in-order returns after 10 (or +latency) to 60 cycles

  int ready_percent = 80;
  int latency_min = 10;
  logic [18:0] pending_address [0:255];
  longint      pending_due [0:255];
  int          pending_head = 0, pending_tail = 0;
  longint      last_due = 0;
  int          words_fetched = 0;
  int          pair_in_render = 0;
  int          memory_requests = 0;
  int          memory_returns = 0;

  always @(negedge clk) begin
    if (rst) begin
      pending_head = 0;
      pending_tail = 0;
      memory_requests = 0;
      memory_returns = 0;
      treq_ready   = 1'b0;
      tret_valid   = 1'b0;
    end else begin
      treq_ready = (mem_range(0, 99) < ready_percent);
      if (treq_valid && treq_ready) begin
        pending_address[pending_tail[7:0]] = treq_addr;
        pending_due[pending_tail[7:0]]     = cycle + longint'(mem_range(latency_min, 60));
        if (pending_due[pending_tail[7:0]] <= last_due)
          pending_due[pending_tail[7:0]] = last_due + 1;
        last_due = pending_due[pending_tail[7:0]];
        pending_tail++;
        words_fetched++;
        memory_requests++;
        if (int'(treq_pair) != (pair_tag[pair_in_render] & 255)) begin
          failed++;
          $display("  FAIL: request for pair %0d while pair %0d renders", treq_pair, pair_tag[pair_in_render]);
        end
      end
      if (pending_head != pending_tail && pending_due[pending_head[7:0]] <= cycle) begin
        tret_valid = 1'b1;
        memory_returns++;
        tret_data  = memory_word(pending_address[pending_head[7:0]], texture_version);
        pending_head++;
      end else begin
        tret_valid = 1'b0;
        tret_data  = {mem_state[31:0], mem_state[63:32]};
      end
    end
  end

  // Post: read both lines, compare, release

  int pairs_checked = 0;
  int read_gap_percent = 5;
  bit post_enable = 1'b1;

  int          lines_file = 0;
  logic [15:0] dump_capture = '0;

  // Take the model's pixels of the pair, after checking the reference against them
  task automatic read_model_lines(input int p);
    logic [15:0] capture;
    logic [11:0] y, x;
    logic [63:0] pixel;
    int          differ, fields;
    differ = 0;
    // Skip the lines of pairs that this run leaves out
    do
      fields = $fscanf(lines_file, "%h %h %h %h\n", capture, y, x, pixel);
    while (fields == 4 && (capture < dump_capture || (capture == dump_capture && int'(y) < 2 * pair_tag[p])));
    for (int n = 0; n < 1600; n++) begin
      if (n > 0)
        fields = $fscanf(lines_file, "%h %h %h %h\n", capture, y, x, pixel);
      if (fields != 4 || capture != dump_capture || int'(y) != 2 * pair_tag[p] + n / 800 ||
          int'(x) != n % 800) begin
        check(1'b0, $sformatf("lines.hex out of step at pair %0d pixel %0d", pair_tag[p], n));
        return;
      end
      if (expected[{1'(n / 800), 10'(n % 800)}] !== pixel)
        differ++;
      expected[{1'(n / 800), 10'(n % 800)}] = pixel;
    end
    check(differ == 0, $sformatf("pair %0d: testbench reference differs from the model in %0d pixels",
                                 pair_tag[p], differ));
  endtask

  int words_checkpoint = 0;

  task automatic read_pair(input int p);
    int          errors;
    logic [10:0] address;
    errors = 0;
    ref_misses = 0;
    for (int n = 0; n < 2048; n++)
      expected[n] = '0;
    for (int n = pair_first[p]; n < pair_last[p]; n++)
      reference_span(item_data[n], pair_ver[p]);
    if (dump_mode)
      read_model_lines(p);
    check(words_fetched - words_checkpoint == ref_misses,
          $sformatf("pair %0d: %0d words fetched, the reference cache misses %0d", pair_tag[p],
                    words_fetched - words_checkpoint, ref_misses));
    words_checkpoint = words_fetched;
    check(pair_number == 8'(pair_tag[p]), $sformatf("pair %0d: pair_number %0d", pair_tag[p], pair_number));
    for (int n = 0; n <= 1600; n++) begin
      @(negedge clk);
      if (n > 0) begin
        if (lb_data !== expected[address]) begin
          errors++;
          if (errors <= 5)
            $display("  pair %0d line %0d x %0d: got %h expected %h", pair_tag[p], address[10],
                     address[9:0], lb_data, expected[address]);
        end
      end
      if (n < 1600) begin
        while (post_range(0, 99) < read_gap_percent) begin
          lb_addr = 11'h3FF;
          @(negedge clk);
        end
        address = {1'(n / 800), 10'(n % 800)};
        lb_addr = address;
      end
    end
    lb_addr = 11'h3FF;
    check(errors == 0, $sformatf("pair %0d: %0d pixels differ", pair_tag[p], errors));
    repeat (post_range(0, 4)) @(negedge clk);
    pair_release = 1'b1;
    @(negedge clk);
    pair_release = 1'b0;
    @(negedge clk);
    check(!pair_done, $sformatf("pair %0d: pair_done held after release", pair_tag[p]));
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (!rst && post_enable && pair_done) begin
        while (pair_skip[pairs_checked])
          pairs_checked++;
        read_pair(pairs_checked);
        pairs_checked++;
        pair_in_render = pairs_checked;
        while (pair_skip[pair_in_render])
          pair_in_render++;
      end
    end
  end

  // Control outputs must never be unknown out of reset. The reduction stands
  // in for $isunknown, which Icarus gets wrong on a concatenation of nets.
  always @(negedge clk) begin
    if (!rst && (^{span_ready, treq_valid, pair_done}) === 1'bx) begin
      failed++;
      $display("  FAIL: unknown control output at cycle %0d", cycle);
    end
  end

  // Entry statistics

  longint stat_issued, stat_active, stat_full, stat_request, stat_flush;
  longint stat_first, stat_last;

  task automatic clear_stats();
    stat_issued = 0; stat_active = 0; stat_full = 0; stat_request = 0; stat_flush = 0;
    stat_first = -1; stat_last = -1;
  endtask

  always @(negedge clk) begin
    if (!rst && dut.active) begin
      stat_active++;
      if (dut.issue) begin
        stat_issued++;
        if (stat_first < 0)
          stat_first = cycle;
        stat_last = cycle;
      end else if (dut.credit[6])
        stat_full++;
      else if (!dut.request_room)
        stat_request++;
      else
        stat_flush++;
    end
  end

  // Fragments that leave the head within four cycles of an earlier one at
  // the same pixel, by kind (0 ordinary, 1 shadow) and distance, and shadows
  // that leave between two ordinary fragments of one window
  int         window_count [2][2][1:4];
  int         window_between = 0;
  longint     last_leave [0:2047];
  bit         last_shadow [0:2047];
  bit         between_open [0:2047];

  initial begin
    for (int n = 0; n < 2048; n++)
      last_leave[n] = -100;
    for (int a = 0; a < 2; a++)
      for (int b = 0; b < 2; b++)
        for (int d = 1; d <= 4; d++)
          window_count[a][b][d] = 0;
  end

  always @(negedge clk) begin
    logic [10:0] address;
    bit          shadow;
    longint      distance;
    if (!rst && dut.fire) begin
      address  = dut.attr_head[10:0];
      shadow   = dut.attr_head[65];
      distance = cycle - last_leave[address];
      if (distance >= 1 && distance <= 4) begin
        window_count[last_shadow[address]][shadow][int'(distance)]++;
        if (between_open[address] && !shadow && distance <= 3)
          window_between++;
        between_open[address] = shadow && !last_shadow[address] && distance <= 3;
      end else begin
        between_open[address] = 1'b0;
      end
      last_leave[address]  = cycle;
      last_shadow[address] = shadow;
    end
  end

  task automatic report_window();
    $display("  same pixel within four cycles, ordinary then shadow at 1 to 4: %0d %0d %0d %0d",
             window_count[0][1][1], window_count[0][1][2], window_count[0][1][3], window_count[0][1][4]);
    $display("  same pixel within four cycles, shadow then ordinary at 1 to 4: %0d %0d %0d %0d",
             window_count[1][0][1], window_count[1][0][2], window_count[1][0][3], window_count[1][0][4]);
    $display("  shadow between two ordinary fragments inside the window: %0d", window_between);
  endtask

  // Fail unless every distance of both orders and a shadow between two
  // ordinary fragments went through the head
  task automatic check_window();
    for (int d = 1; d <= 4; d++) begin
      check(window_count[0][1][d] > 0, $sformatf("no shadow left the head %0d cycles after an ordinary fragment", d));
      check(window_count[1][0][d] > 0, $sformatf("no ordinary fragment left the head %0d cycles after a shadow", d));
    end
    check(window_between > 0, "no shadow left the head between two ordinary fragments");
  endtask

  task automatic report_stats(input string name);
    $display("  %s: %0d fragments in %0d active cycles (%0d from first to last), stalls: miss FIFO full %0d, request queue %0d, flush %0d",
             name, stat_issued, stat_active, stat_last - stat_first + 1, stat_full,
             stat_request, stat_flush);
  endtask

  // Sequencing

  task automatic run_pairs(input int first, input int last);
    drive_items(pair_first[first], pair_last[last]);
    while (pairs_checked <= last) @(negedge clk);
  endtask

  task automatic flush_frame();
    ref_invalidate();
    @(negedge clk);
    frame_flush = 1'b1;
    @(negedge clk);
    frame_flush = 1'b0;
    texture_version++;
  endtask

  task automatic wait_ready_after_reset(input string name);
    longint start;
    start = cycle;
    while (!span_ready) @(negedge clk);
    $display("  %s: span_ready after %0d cycles", name, cycle - start);
    check((^{span_ready, treq_valid, pair_done, pair_number}) !== 1'bx,
          $sformatf("%s: unknown control output after reset", name));
    check(cycle - start >= 2047, $sformatf("%s: line buffer clear too short", name));
  endtask

  // Test cases

  task automatic build_flat_formats(input int number);
    span_t sp;
    longint qs [0:3];
    qs[0] = 'h345678; qs[1] = 'h000123; qs[2] = 'hFFFFFF; qs[3] = 'h080001;
    begin_pair(number);
    for (int line = 0; line < 2; line++) begin
      for (int format = 0; format < 4; format++) begin
        sp = blank_span();
        sp.line = line;
        sp.x_first = format * 200;
        sp.x_end = format * 200 + 200 - 7 * format;
        sp.id = 16 + format;
        sp.format = format;
        sp.clamp_u = (line == 1);
        sp.clamp_v = (line == 1);
        sp.width_code = 3 - format / 2;
        sp.height_code = 2 + format % 2;
        sp.base = 'h1000 * (format + 1) + 5;
        sp.bank = 9 + format;
        sp.ps = format * 3;
        sp.toon = format[0];
        sp.fog = format[1];
        sp.edge_index = format;
        sp = flat_span(sp, qs[format], -40 * 16, 11, -3 * 16, 5);
        sp.i0 = 48'((format * 60 + 10) << 16);
        sp.di = 44'(1 << 14);
        add_span(sp);
      end
    end
    end_pair();
  endtask

  task automatic build_perspective(input int number);
    span_t sp;
    begin_pair(number);
    for (int n = 0; n < 6; n++) begin
      sp = blank_span();
      sp.line = n % 2;
      sp.x_first = rand_range(0, 300);
      sp.x_end = sp.x_first + rand_range(100, 499);
      sp.id = 100 + n;
      sp.format = 1 + n % 3;
      sp.clamp_u = n[1];
      sp.clamp_v = n[2];
      sp.width_code = rand_range(0, 7);
      sp.height_code = rand_range(0, 7);
      sp.base = rand_range(0, 524287);
      sp.bank = rand_range(0, 15);
      sp.ps = rand_range(0, 6);
      sp.q0 = 48'(longint'(rand_range('h100000, 'hF00000)) << 16);
      sp.dq = 44'(longint'(rand_range(-16384, 'h4000)) << 16);
      sp.u0 = 48'(longint'(int'(rand32())) << 6);
      sp.du = 44'(longint'(rand_range(-1048576, 'h100000)) << 4);
      sp.v0 = 48'(longint'(int'(rand32())) << 6);
      sp.dv = 44'(longint'(rand_range(-1048576, 'h100000)) << 4);
      sp.i0 = 48'(longint'(rand_range(0, 255)) << 16);
      sp.di = 44'(longint'(rand_range(-2000, 2000)) << 8);
      add_span(sp);
    end
    end_pair();
  endtask

  task automatic build_overlap(input int number);
    span_t sp;
    begin_pair(number);
    for (int n = 0; n < 60; n++) begin
      sp = blank_span();
      sp.line = (n % 7 == 3) ? 1 : 0;
      sp.x_first = 100 + (n % 5 == 4 ? 1 : 0);
      sp.x_end = sp.x_first + 1 + (n % 3 == 2 ? 1 : 0);
      sp.id = 200 + n;
      sp.shadow = (n % 4 == 3);
      sp.format = (n % 4 == 1) ? 1 : 0;
      sp.width_code = 0;
      sp.height_code = 0;
      sp.base = 'h2000;
      case (n % 6)
        0: sp.q0 = 48'(longint'('h100000 + n * 'h1000) << 16);
        1: sp.q0 = 48'(('h100000 + 'h1000 * (60 - longint'(n))) << 16);
        2: sp.q0 = 48'(longint'('h180000) << 16);
        default: sp.q0 = 48'(longint'(rand_range('h0F0000, 'h1C0000)) << 16);
      endcase
      sp.dq = 44'(longint'(rand_range(-32768, 'h8000)) << 8);
      sp.i0 = 48'(longint'(n * 4) << 16);
      add_span(sp);
    end
    end_pair();
  endtask

  // A cold texel miss holds the head while 1-pixel spans queue behind it, so
  // they leave the head back to back at the distances of the pattern
  task automatic build_forward_groups(input int number);
    span_t sp;
    int    letters, count, letter, level;
    int    seen [0:4];
    int    levels [0:7];
    levels[0] = 5; levels[1] = 7; levels[2] = 6; levels[3] = 8;
    levels[4] = 7; levels[5] = 8; levels[6] = 9; levels[7] = 3;
    begin_pair(number);
    for (int g = 0; g < 48; g++) begin
      sp = blank_span();
      sp.x_first = 700 + g % 50;
      sp.x_end = sp.x_first + 1;
      sp.id = 600 + g;
      sp.format = 1;
      sp.base = 'h40000 + 2048 * g;
      add_span(sp);
      letters = 1 + g % 5;
      count = (g % 3 == 2) ? 12 : 3 * letters;
      for (int k = 0; k < 5; k++)
        seen[k] = 0;
      for (int n = 0; n < count; n++) begin
        letter = (g >= 40) ? rand_range(0, 4) : n % letters;
        level = (g >= 40) ? rand_range(0, 9) : levels[seen[letter] % 8];
        seen[letter]++;
        sp = blank_span();
        sp.line = (letter == 4) ? 1 : 0;
        sp.x_first = 100 + 5 * g + ((letter == 4) ? 0 : letter);
        sp.x_end = sp.x_first + 1;
        sp.id = 1000 + 16 * g + n;
        // Put every shadow in front, so that it passes and forwards the word it saw
        sp.shadow = (g % 2 == 1) && (n % 3 == 1);
        if (sp.shadow)
          level = 10;
        sp.q0 = 48'(longint'('h100000 + 'h10000 * level) << 16);
        sp.i0 = 48'(longint'(n) << 16);
        add_span(sp);
      end
    end
    end_pair();
  endtask

  task automatic build_alpha_overlap(input int number, input int size_code, input int base_step);
    span_t sp;
    begin_pair(number);
    for (int n = 0; n < 16; n++) begin
      sp = blank_span();
      sp.line = n % 2;
      sp.x_first = 20 * (n / 2);
      sp.x_end = sp.x_first + 320;
      sp.id = 300 + n;
      sp.alpha = 1'b1;
      sp.format = 1 + n % 2;
      sp.width_code = size_code;
      sp.height_code = size_code;
      sp.base = 'h4000 + base_step * n;
      sp.q0 = 48'(longint'('h200000 + n * 'h8000) << 16);
      sp.dq = 44'((longint'(n) % 3 - 1) * 'h400 << 16);
      sp.u0 = 48'(longint'(n * 37 * 16) * ('h200000 + n * 'h8000));
      sp.du = 44'(longint'(9) * 'h200000);
      sp.v0 = 48'(longint'(n * 16) * 'h200000);
      sp.dv = 44'(longint'(2) * 'h200000);
      add_span(sp);
    end
    end_pair();
  endtask

  task automatic build_tag_conflict(input int number);
    span_t sp;
    int pattern [0:11];
    pattern[0] = 0; pattern[1] = 1; pattern[2] = 0; pattern[3] = 1;
    pattern[4] = 0; pattern[5] = 0; pattern[6] = 1; pattern[7] = 1;
    pattern[8] = 2; pattern[9] = 0; pattern[10] = 1; pattern[11] = 2;
    begin_pair(number);
    for (int n = 0; n < 120; n++) begin
      sp = blank_span();
      sp.line = (n / 60);
      sp.x_first = n % 60 + 10;
      sp.x_end = sp.x_first + 1;
      sp.id = 400 + n;
      sp.format = 1 + n % 3;
      sp.width_code = 1;
      sp.height_code = 1;
      sp.base = 'h7100 + 1024 * pattern[n % 12] + 2048 * (n % 5 == 0 ? 1 : 0);
      sp = flat_span(sp, 'h200000, (longint'(n) % 4) * 16, 0, (longint'(n) % 3) * 16, 0);
      add_span(sp);
    end
    end_pair();
  endtask

  task automatic build_random(input int number, input int spans);
    span_t sp;
    int    shift;
    begin_pair(number);
    for (int n = 0; n < spans; n++) begin
      sp = blank_span();
      sp.line = rand_range(0, 1);
      sp.x_first = rand_range(0, 799);
      sp.x_end = rand_range(sp.x_first, 800);
      if (rand_range(0, 3) == 0)
        sp.x_end = sp.x_first + 1;
      sp.id = rand_range(0, 2047);
      sp.shadow = (sp.id % 5 == 0);
      sp.toon = 1'(rand_range(0, 1));
      sp.fog = 1'(rand_range(0, 1));
      sp.edge_index = rand_range(0, 3);
      sp.alpha = (rand_range(0, 3) == 0);
      sp.format = rand_range(0, 3);
      sp.clamp_u = 1'(rand_range(0, 1));
      sp.clamp_v = 1'(rand_range(0, 1));
      sp.width_code = rand_range(0, 7);
      sp.height_code = rand_range(0, 7);
      sp.bank = rand_range(0, 15);
      sp.base = rand_range(0, 524287);
      sp.ps = rand_range(0, 31);
      case (rand_range(0, 4))
        0: begin
          sp.q0 = 48'(rand64());
          sp.dq = 44'(rand64());
        end
        1: begin
          sp.q0 = 48'(longint'(rand_range(1, 255)) << 16);
          sp.dq = 44'(longint'(rand_range(-2, 2)) << 16);
        end
        default: begin
          sp.q0 = 48'(longint'(rand_range('h010000, 'hFFFFFF)) << 16);
          sp.dq = 44'(longint'(rand_range(-32768, 'h8000)) << 8);
        end
      endcase
      if (rand_range(0, 4) == 0) begin
        sp.u0 = 48'(rand64());
        sp.du = 44'(rand64());
        sp.v0 = 48'(rand64());
        sp.dv = 44'(rand64());
        sp.i0 = 48'(rand64());
        sp.di = 44'(rand64());
      end else begin
        shift = rand_range(0, 14);
        sp.u0 = 48'(longint'(int'(rand32())) << shift);
        shift = rand_range(0, 10);
        sp.du = 44'(longint'(rand_range(-4194304, 4194304)) << shift);
        shift = rand_range(0, 14);
        sp.v0 = 48'(longint'(int'(rand32())) << shift);
        shift = rand_range(0, 10);
        sp.dv = 44'(longint'(rand_range(-4194304, 4194304)) << shift);
        sp.i0 = 48'(longint'(rand_range(-20, 270)) << 16);
        sp.di = 44'(longint'(rand_range(-30000, 30000)) << 4);
      end
      add_span(sp);
    end
    end_pair();
  endtask

  // Shadows one step inside and one step beyond their reach of depth >> 8
  // behind a surface, over the whole depth range
  task automatic build_shadow_offset(input int number);
    span_t  sp;
    longint surface, passing, failing;
    longint surfaces [0:5];
    surfaces[0] = 5000; surfaces[1] = 256; surfaces[2] = 'h123456;
    surfaces[3] = 'h800000; surfaces[4] = 'hFFFF00; surfaces[5] = 'hFFFFFF;
    begin_pair(number);
    for (int n = 0; n < 6; n++) begin
      surface = surfaces[n];
      passing = surface;
      while (passing > 0 && (passing - 1) + ((passing - 1) >>> 8) >= surface)
        passing--;
      failing = passing - 1;
      for (int line = 0; line < 2; line++) begin
        sp = blank_span();
        sp.line = line;
        sp.x_first = 40 * n + 10;
        sp.x_end = sp.x_first + 4;
        sp.id = 700 + n;
        sp = flat_span(sp, surface, 0, 0, 0, 0);
        add_span(sp);
      end
      for (int line = 0; line < 2; line++) begin
        sp = blank_span();
        sp.line = line;
        sp.shadow = 1'b1;
        sp.x_first = 40 * n + 10 + 2 * line;
        sp.x_end = sp.x_first + 2;
        sp.id = 710 + n;
        sp = flat_span(sp, (line == 0) ? passing : failing, 0, 0, 0, 0);
        add_span(sp);
      end
    end
    end_pair();
  endtask

  task automatic build_rate(input int number, input int copies);
    span_t sp;
    begin_pair(number);
    for (int n = 0; n < copies; n++) begin
      sp = blank_span();
      sp.line = n % 2;
      sp.x_first = 0;
      sp.x_end = 800;
      sp.id = 500 + n;
      sp.format = 1;
      sp.width_code = 1;
      sp.height_code = 1;
      sp.base = 'h9000;
      sp = flat_span(sp, 'h300000, 0, 5, 0, 3);
      add_span(sp);
    end
    end_pair();
  endtask

  // Model dumps: spans.hex, texture.hex and state.hex in, lines.hex to compare

  // With +pipeline=K only the pairs of pipeline K are driven, so the words
  // fetched can be compared with the model's cache statistics
  int pipeline_filter = -1;

  task automatic check_cache_words(input string path);
    int          file, fields, frame, pipeline;
    longint      fragments, words, total;
    string       name, line;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, {"cannot open ", path});
      return;
    end
    total = 0;
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%s %d %d %d %d", name, frame, pipeline, fragments, words);
      if (fields == 5 && pipeline == pipeline_filter)
        total += words;
    end
    $fclose(file);
    $display("  pipeline %0d: model fetches %0d words, this run %0d", pipeline_filter, total, words_fetched);
    check(total == longint'(words_fetched), "texel words fetched differ from the model's cache statistics");
  endtask

  task automatic run_dump(input string directory);
    int           spans_file, texture_file, state_file;
    logic [15:0]  span_capture, texture_capture, state_capture;
    logic [7:0]   span_pair;
    logic [3:0]   span_kind_read;
    logic [451:0] span_bits;
    logic [19:0]  texture_address;
    logic [63:0]  texture_value;
    logic [11:0]  state_address;
    logic [23:0]  state_value;
    bit           span_more, texture_more, state_more;
    int           captures;
    string        cache_path;

    spans_file   = $fopen({directory, "/spans.hex"}, "r");
    texture_file = $fopen({directory, "/texture.hex"}, "r");
    state_file   = $fopen({directory, "/state.hex"}, "r");
    lines_file   = $fopen({directory, "/lines.hex"}, "r");
    if (spans_file == 0 || texture_file == 0 || state_file == 0 || lines_file == 0) begin
      check(1'b0, {"cannot open the model dump in ", directory});
      return;
    end

    span_more    = ($fscanf(spans_file, "%h %h %h %h\n", span_capture, span_pair, span_kind_read, span_bits) == 4);
    texture_more = ($fscanf(texture_file, "%h %h %h\n", texture_capture, texture_address, texture_value) == 3);
    state_more   = ($fscanf(state_file, "%h %h %h\n", state_capture, state_address, state_value) == 3);
    check(span_more, "spans.hex holds no span");
    captures = 0;
    clear_stats();

    while (span_more) begin
      dump_capture = span_capture;
      $display("  capture %0d", dump_capture);
      while (texture_more && texture_capture == dump_capture) begin
        texture_store[texture_address[18:0]] = texture_value;
        texture_more = ($fscanf(texture_file, "%h %h %h\n", texture_capture, texture_address, texture_value) == 3);
      end
      while (state_more && state_capture == dump_capture) begin
        if (state_address >= 12'h0F0 && state_address <= 12'h1EF)
          palette[8'(state_address - 12'h0F0)] = state_value[15:0];
        state_more = ($fscanf(state_file, "%h %h %h\n", state_capture, state_address, state_value) == 3);
      end
      flush_frame();

      item_count = 0;
      pair_count = 0;
      pairs_checked = 0;
      pair_in_render = 0;
      while (span_more && span_capture == dump_capture) begin
        if (pipeline_filter >= 0 && int'(span_pair) % 4 != pipeline_filter) begin
          // skip another pipeline's pair
        end else if (span_kind_read == 4'd0) begin
          if (item_count == 0 || item_kind[item_count - 1])
            begin_pair(int'(span_pair));
          item_kind[item_count] = 1'b0;
          item_data[item_count] = span_bits;
          item_count++;
        end else begin
          if (item_count == 0 || item_kind[item_count - 1])
            begin_pair(int'(span_pair));
          end_pair();
        end
        span_more = ($fscanf(spans_file, "%h %h %h %h\n", span_capture, span_pair, span_kind_read, span_bits) == 4);
      end
      if (pair_count > 0)
        run_pairs(0, pair_count - 1);
      captures++;
    end
    $display("  %0d captures, %0d words fetched", captures, words_fetched);
    report_stats("model dump");
    if (pipeline_filter >= 0 && $value$plusargs("cache=%s", cache_path))
      check_cache_words(cache_path);
    $fclose(spans_file);
    $fclose(texture_file);
    $fclose(state_file);
    $fclose(lines_file);
  endtask

  // Frame flush cases

  localparam longint SWEEP_CYCLES = 2048;
  localparam longint DRAIN_LIMIT  = 1000;

  // One full-width span on each line, offered in the flush cycle so that a
  // span the pipeline failed to drop shows in the next pair
  task automatic build_stray(input int number);
    span_t sp;
    begin_pair(number);
    for (int line = 0; line < 2; line++) begin
      sp = blank_span();
      sp.line = line;
      sp.x_first = 0;
      sp.x_end = 800;
      sp.id = 2000 + line;
      add_span(sp);
    end
    end_pair();
  endtask

  function automatic bit flush_point(input int mode);
    if (mode == 0)
      return dut.active && dut.credit >= 8 && pending_tail - pending_head >= 2;
    return dut.state == 2 && dut.credit >= 4;
  endfunction

  // Drive items until the pipeline reaches the flush point of the case, and
  // return the first item not yet taken
  task automatic drive_until_flush_point(input int first, input int last, input int mode,
                                         output int next_item);
    int     n;
    longint start;
    n = first;
    start = cycle;
    forever begin
      @(negedge clk);
      if (flush_point(mode))
        break;
      if (pair_done || cycle - start > 50000) begin
        check(1'b0, $sformatf("flush point %0d never reached", mode));
        break;
      end
      span_valid = (n <= last);
      if (span_valid) begin
        span_kind = item_kind[n];
        span_data = item_data[n];
        if (span_ready)
          n++;
      end
    end
    next_item = n;
  endtask

  // Read the first count pixels of pair p and leave the next address on
  // lb_addr, so that the flush cycle carries a read
  task automatic read_part(input int p, input int count);
    int          errors;
    logic [10:0] address;
    for (int n = 0; n < 2048; n++)
      expected[n] = '0;
    for (int n = pair_first[p]; n < pair_last[p]; n++)
      reference_span(item_data[n], pair_ver[p]);
    errors = 0;
    for (int n = 0; n <= count; n++) begin
      @(negedge clk);
      if (n > 0 && lb_data !== expected[address])
        errors++;
      address = {1'(n / 800), 10'(n % 800)};
      lb_addr = address;
    end
    check(errors == 0, $sformatf("pair %0d: %0d of the first %0d pixels differ before the flush",
                                 pair_tag[p], errors, count));
  endtask

  // Pulse frame_flush for the cycle that starts at this falling edge, with
  // item offer on the span port (none if negative)
  task automatic pulse_flush(input int offer, output bit offer_taken, output bit done_at_flush);
    frame_flush = 1'b1;
    span_valid = (offer >= 0);
    if (offer >= 0) begin
      span_kind = item_kind[offer];
      span_data = item_data[offer];
    end
    offer_taken = span_valid && span_ready;
    done_at_flush = pair_done;
    @(negedge clk);
    frame_flush = 1'b0;
    span_valid = 1'b0;
    lb_addr = 11'h3FF;
    ref_invalidate();
  endtask

  // Follow the pipeline from the cycle after the flush until it takes spans
  // again, offering none
  task automatic check_after_flush(input string name, input bit expect_sweep);
    longint start, low_run, longest, issued;
    bit     ready_first, done_seen;
    start = cycle;
    check(!pair_done, {name, ": pair_done high in the cycle after the flush"});
    ready_first = span_ready;
    low_run = 0;
    longest = 0;
    issued = 0;
    done_seen = 1'b0;
    while (cycle - start < SWEEP_CYCLES + DRAIN_LIMIT) begin
      if (dut.issue)
        issued++;
      if (pair_done)
        done_seen = 1'b1;
      if (!span_ready) begin
        low_run++;
      end else begin
        if (low_run > longest)
          longest = low_run;
        low_run = 0;
        if (longest >= SWEEP_CYCLES || (!expect_sweep && cycle - start >= 8))
          break;
      end
      @(negedge clk);
    end
    $display("  %s: span_ready back %0d cycles after the flush, longest low run %0d", name,
             cycle - start, longest);
    check(span_ready, {name, ": span_ready not back after the flush"});
    if (expect_sweep)
      check(longest >= SWEEP_CYCLES, $sformatf("%s: span_ready low for %0d cycles, no 2,048-cycle sweep",
                                               name, longest));
    else
      check(ready_first && longest == 0, {name, ": span_ready not high from the cycle after the flush"});
    check(issued == 0, $sformatf("%s: %0d fragments issued after the flush cycle", name, issued));
    check(!done_seen, {name, ": pair_done raised with no pair"});
    check(memory_requests == memory_returns && !treq_valid && dut.credit == 0 && !dut.return_valid,
          $sformatf("%s: %0d texel requests, %0d returns, treq_valid %b, credit %0d, return queued %b", name,
                    memory_requests, memory_returns, treq_valid, dut.credit, dut.return_valid));
  endtask

  // Mode 0 mid-span with misses outstanding, 1 draining, 2 readout,
  // 3 idle with no span taken, 4 readout of a pair with no span
  task automatic flush_case(input int mode, input int number, input string name);
    int first, stray, offer, next_item, after;
    bit taken, done_at_flush;
    post_enable = 1'b0;
    gap_percent = 0;
    ready_percent = (mode <= 1) ? 40 : 80;

    // Build the pair that the flush ends and a stray span
    first = pair_count;
    case (mode)
      0, 1: build_alpha_overlap(number, 4, 'h100);
      2: build_random(number, 20);
      4: begin
        begin_pair(number);
        end_pair();
      end
      default: ;
    endcase
    stray = pair_count;
    build_stray(number + 1);
    pair_skip[stray] = 1'b1;
    offer = pair_first[stray];
    if (mode != 3) begin
      pair_skip[first] = 1'b1;
      pair_in_render = first;
    end

    // Run up to the flush point
    case (mode)
      0, 1: begin
        drive_until_flush_point(pair_first[first], pair_last[first], mode, next_item);
        if (next_item <= pair_last[first])
          offer = next_item;
      end
      2, 4: begin
        drive_items(pair_first[first], pair_last[first]);
        while (!pair_done) @(negedge clk);
        read_part(first, (mode == 2) ? post_range(300, 1500) : 100);
      end
      default: @(negedge clk);
    endcase

    pulse_flush(offer, taken, done_at_flush);
    $display("  %s: %s", name, taken ? "offered span taken in the flush cycle" : "no span taken in the flush cycle");
    if (mode == 2 || mode == 4)
      check(done_at_flush, {name, ": pair_done low during the readout"});
    if (mode == 3)
      check(taken, {name, ": idle pipeline did not take the span offered in the flush cycle"});
    check_after_flush(name, mode != 3);

    // The next pair holds the new spans only
    texture_version++;
    after = pair_count;
    build_random(number + 2, 20);
    pairs_checked = after;
    pair_in_render = after;
    words_checkpoint = words_fetched;
    gap_percent = 10;
    post_enable = 1'b1;
    run_pairs(after, after);
  endtask

  // A flush during the clear after a reset must not move span_ready
  task automatic flush_in_reset_clear(input int number);
    longint cycles [0:1];
    longint start;
    int     first;
    bit     taken, done_at_flush;
    post_enable = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      @(negedge clk);
      #2 rst = 1'b1;
      repeat (4) @(posedge clk);
      #1 rst = 1'b0;
      start = cycle;
      if (pass == 1) begin
        repeat (1000) @(negedge clk);
        pulse_flush(-1, taken, done_at_flush);
      end
      while (!span_ready) @(negedge clk);
      cycles[pass] = cycle - start;
      check(!pair_done, "reset clear: pair_done high");
    end
    $display("  span_ready %0d cycles after the reset, %0d with a flush in the clear", cycles[0], cycles[1]);
    check(cycles[0] == cycles[1], "reset clear: a flush in the clear moved span_ready");
    texture_version++;
    ref_invalidate();
    first = pair_count;
    build_random(number, 20);
    pairs_checked = first;
    pair_in_render = first;
    words_checkpoint = words_fetched;
    post_enable = 1'b1;
    run_pairs(first, first);
  endtask

  task automatic run_directed();
    int first, last;

    $display("test 1: flat spans of every format, wrap and clamp");
    first = pair_count;
    build_flat_formats(0);
    run_pairs(first, pair_count - 1);

    $display("test 2: perspective spans");
    first = pair_count;
    build_perspective(1);
    build_perspective(2);
    run_pairs(first, pair_count - 1);

    $display("test 3: overlapping spans at one x inside the forwarding window");
    first = pair_count;
    ready_percent = 100;
    gap_percent = 0;
    build_overlap(3);
    build_overlap(4);
    build_forward_groups(14);
    run_pairs(first, pair_count - 1);

    $display("test 4: alpha-tested overlapping spans");
    first = pair_count;
    ready_percent = 80;
    clear_stats();
    build_alpha_overlap(5, 4, 'h100);
    run_pairs(first, pair_count - 1);
    report_stats("alpha overlap, 128 x 128 textures");
    first = pair_count;
    ready_percent = 100;
    build_alpha_overlap(12, 0, 'h10);
    run_pairs(first, pair_count - 1);
    clear_stats();
    first = pair_count;
    build_alpha_overlap(13, 0, 'h10);
    run_pairs(first, pair_count - 1);
    report_stats("alpha overlap, 8 x 8 textures in the cache");
    ready_percent = 80;

    $display("test 5: tag conflicts inside the lookup window");
    first = pair_count;
    gap_percent = 0;
    build_tag_conflict(6);
    run_pairs(first, pair_count - 1);

    $display("test 6: frame flush with new texture contents");
    first = pair_count;
    build_flat_formats(7);
    run_pairs(first, pair_count - 1);
    flush_frame();
    first = pair_count;
    build_flat_formats(8);
    run_pairs(first, pair_count - 1);

    $display("test 7: fragment rate with every texel a hit");
    ready_percent = 100;
    gap_percent = 0;
    first = pair_count;
    build_rate(9, 2);
    run_pairs(first, pair_count - 1);
    clear_stats();
    first = pair_count;
    build_rate(10, 4);
    run_pairs(first, pair_count - 1);
    report_stats("all hits");
    check(stat_issued == 3200 && stat_last - stat_first + 1 <= 3204,
          "fragment rate below one per clock");

    $display("test 8: random spans with treq stalls");
    ready_percent = 60;
    gap_percent = 10;
    clear_stats();
    first = pair_count;
    for (int n = 0; n < 24; n++)
      build_random(11 + n, rand_range(1, 40));
    run_pairs(first, pair_count - 1);
    report_stats("random");

    $display("test 9: reset in mid-traffic, span offered in the first cycle after");
    ready_percent = 30;
    first = pair_count;
    build_random(40, 30);
    pair_skip[first] = 1'b1;
    last = pair_count;
    build_flat_formats(41);
    post_enable = 1'b0;
    drive_items(pair_first[first], pair_last[first] - 8);
    repeat (150) @(negedge clk);
    check(!pair_done, "reset test: pair finished before the reset");
    #2 rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    span_valid = 1'b1;
    span_kind  = item_kind[pair_first[last]];
    span_data  = item_data[pair_first[last]];
    @(negedge clk);
    check(!span_ready, "reset test: span_ready in the first cycle after reset");
    pairs_checked = last;
    pair_in_render = last;
    ref_invalidate();
    words_checkpoint = words_fetched;
    post_enable = 1'b1;
    wait_ready_after_reset("mid-traffic reset");
    ready_percent = 80;
    run_pairs(last, last);

    $display("test 10: random spans after the reset");
    first = pair_count;
    for (int n = 0; n < 8; n++)
      build_random(50 + n, rand_range(1, 40));
    run_pairs(first, pair_count - 1);

    $display("test 11: frame flush mid-span with texel misses outstanding");
    flush_case(0, 60, "mid-span flush");

    $display("test 12: frame flush while the pair drains");
    flush_case(1, 64, "draining flush");

    $display("test 13: frame flush while post reads the pair");
    flush_case(2, 68, "readout flush");

    $display("test 14: frame flush with no span taken");
    flush_case(3, 72, "idle flush");

    $display("test 15: frame flush while post reads a pair with no span");
    flush_case(4, 76, "empty readout flush");

    $display("test 16: frame flush during the line buffer clear after a reset");
    flush_in_reset_clear(80);

    $display("test 17: shadows at the limit of their depth offset");
    first = pair_count;
    build_shadow_offset(84);
    run_pairs(first, pair_count - 1);
  endtask

  // Main sequence

  initial begin
    int    seed;
    string dump_dir;
    if ($value$plusargs("seed=%d", seed)) begin
      rng_state  = 64'(seed) * 64'h9E3779B97F4A7C15 + 1;
      post_state = xorshift(rng_state ^ 64'h5555);
      mem_state  = xorshift(rng_state ^ 64'hAAAA);
    end
    for (int n = 0; n < 256; n++)
      palette[n] = 16'(rand32());
    ref_invalidate();

    $display("span_pipeline_tb: reset and line buffer clear");
    repeat (3) @(negedge clk);
    @(posedge clk);
    #1 rst = 1'b0;
    wait_ready_after_reset("power-on");

    if ($value$plusargs("dump=%s", dump_dir)) begin
      dump_mode = 1'b1;
      ready_percent = 80;
      if (!$value$plusargs("pipeline=%d", pipeline_filter))
        pipeline_filter = -1;
      if ($value$plusargs("gap=%d", gap_percent) | $value$plusargs("ready=%d", ready_percent)
          | $value$plusargs("latency=%d", latency_min))
        $display("entry gaps %0d %%, treq ready %0d %%, texel latency %0d to 60 cycles", gap_percent,
                 ready_percent, latency_min);
      $display("model dump %s", dump_dir);
      run_dump(dump_dir);
    end else begin
      run_directed();
    end
    report_window();
    if (!dump_mode || $test$plusargs("window"))
      check_window();

    $display("%0d words fetched", words_fetched);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish(0);
  end

  // Guard against a hang
  initial begin
    #50_000_000;
    $display("  FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
