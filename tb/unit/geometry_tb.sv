// Geometry unit testbench

`timescale 1ns / 1ps

module geometry_tb;

  parameter  int LINES        = 480;
  localparam int MAX_ITEMS    = 65536;
  localparam int MAX_VERTICES = 6144;
  localparam int MAX_RECORDS  = 4096;
  localparam int SRAM_WORDS   = 524288;
  localparam int MAX_READS    = 16;
  localparam logic [35:0] FILL = 36'hC0FFEE123;

  // Clocks and reset
  logic clk_ctl = 1'b0;
  logic clk_render = 1'b0;
  logic rst_ctl = 1'b1;

  // clk_mem reset as geometry sees it (mem_reset) and as the memory unit
  // does (memory_reset), which can differ by a cycle at either end
  logic mem_reset = 1'b0;
  logic memory_reset = 1'b0;

  always #10.0 clk_ctl = !clk_ctl;
  always #5.55 clk_render = !clk_render;

  // Device under test
  logic        list_valid = 1'b0;
  logic        list_ready;
  logic [1:0]  list_kind = '0;
  logic [31:0] list_word = '0;
  logic        geom_parse_error, geom_drained;
  logic        back_half = 1'b0;
  logic        lsw_valid, lsw_ready, lsw_write;
  logic [18:0] lsw_addr;
  logic [35:0] lsw_wdata;
  logic        lsr_valid;
  logic [35:0] lsr_data;
  logic [8:0]  head_addr = '0;
  logic        head_half = 1'b0;
  logic [13:0] head_data;

  logic list_writes_done;

  geometry #(.LINES(LINES)) dut (
    .clk_ctl          (clk_ctl),
    .rst_ctl          (rst_ctl),
    .mem_reset        (mem_reset),
    .list_valid       (list_valid),
    .list_ready       (list_ready),
    .list_kind        (list_kind),
    .list_word        (list_word),
    .geom_parse_error (geom_parse_error),
    .geom_drained     (geom_drained),
    .back_half        (back_half),
    .lsw_valid        (lsw_valid),
    .lsw_ready        (lsw_ready),
    .lsw_write        (lsw_write),
    .lsw_addr         (lsw_addr),
    .lsw_wdata        (lsw_wdata),
    .lsr_valid        (lsr_valid),
    .lsr_data         (lsr_data),
    .list_writes_done (list_writes_done),
    .clk_render       (clk_render),
    .head_addr        (head_addr),
    .head_half        (head_half),
    .head_data        (head_data)
  );

  // Case data
  logic [35:0]  stim      [0:MAX_ITEMS-1];
  logic [143:0] vertex_expected [0:MAX_VERTICES-1];
  logic [863:0] record_expected [0:MAX_RECORDS-1];
  logic [13:0]  head_expected   [0:LINES-1];
  logic [13:0]  front_before    [0:LINES-1];
  logic [13:0]  head_read       [0:LINES-1];
  logic [31:0]  info [0:9];

  int passed = 0;
  int failed = 0;
  int case_failed;
  int seed = 1;
  int stream_mode;
  int reset_at;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      case_failed++;
      if (case_failed <= 10)
        $display("  MISS %s", what);
    end
  endtask

  // List SRAM: in-order reads with random latency, random back-pressure
  logic [35:0] sram [0:SRAM_WORDS-1];
  logic [35:0] read_data  [0:255];
  longint      read_due   [0:255];
  int          read_head = 0, read_tail = 0;
  longint      cycle = 0;
  longint      last_due = 0;
  int          outstanding = 0;
  int          max_outstanding = 0;
  bit          ready_random = 1'b1;
  int          stray_writes = 0;
  int          late_writes = 0;
  bit          drained_seen = 1'b0;
  int          list_starts_seen = 0;
  int          final_start = 0;
  int          vertex_limit = 0, record_limit = 0;
  bit          final_list = 1'b0;

  logic ready_draw;

  always_ff @(posedge clk_ctl) begin
    cycle <= cycle + 1;
    ready_draw <= ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  assign lsw_ready = ready_draw && !memory_reset;

  // Perform the accepted writes some cycles later, as the memory unit does
  int   writes_handed = 0;
  int   writes_performed = 0;
  int   early_drains = 0;

  // A clk_mem reset loses the queued writes and restarts both counts
  assign list_writes_done = writes_handed == writes_performed && !memory_reset;

  always @(posedge clk_ctl) begin
    if (rst_ctl || memory_reset) begin
      writes_handed    = 0;
      writes_performed = 0;
    end else begin
      if (writes_performed != writes_handed && $urandom_range(0, 3) == 0)
        writes_performed++;
      if (lsw_valid && lsw_ready && lsw_write)
        writes_handed++;
      if (geom_drained && writes_performed != writes_handed)
        early_drains++;
    end
  end

  always @(posedge clk_ctl) begin
    if (lsw_valid && lsw_ready && !rst_ctl) begin
      if (lsw_write) begin
        sram[lsw_addr] = lsw_wdata;
        if (final_list && drained_seen)
          late_writes++;
        if (final_list) begin
          if (lsw_addr[18] != back_half)
            stray_writes++;
          else if (lsw_addr[17:0] < 18'd32768 && lsw_addr[17:0] >= 18'(4 * vertex_limit))
            stray_writes++;
          else if (lsw_addr[17:0] >= 18'd32768 && lsw_addr[17:0] >= 18'(32768 + 24 * record_limit))
            stray_writes++;
        end
      end else begin
        longint due;
        due = cycle + $urandom_range(3, 24);
        if (due <= last_due)
          due = last_due + 1;
        last_due = due;
        read_data[read_tail] = sram[lsw_addr];
        read_due[read_tail]  = due;
        read_tail = (read_tail + 1) % 256;
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
      end
    end
  end

  // A clk_ctl or clk_mem reset drops the reads in flight, as the memory
  // unit does. A return due in the first cycle of a clk_mem reset is lost too.
  logic return_valid;

  always @(posedge clk_ctl) begin
    return_valid <= 1'b0;
    if (rst_ctl || memory_reset) begin
      read_head   = read_tail;
      outstanding = 0;
    end else if (read_head != read_tail && read_due[read_head] <= cycle) begin
      return_valid <= 1'b1;
      lsr_data     <= read_data[read_head];
      read_head = (read_head + 1) % 256;
      outstanding--;
    end
  end

  assign lsr_valid = return_valid && !memory_reset;

  // Count the pulses
  int parse_errors = 0;
  int drains = 0;

  always @(posedge clk_ctl) begin
    if (!rst_ctl) begin
      if (geom_parse_error)
        parse_errors++;
      if (geom_drained) begin
        drains++;
        drained_seen = final_list;
      end
    end
  end

  // Measure how long the triangle unit is busy
  longint busy_cycles = 0;
  int     jobs = 0;

  always @(posedge clk_ctl) begin
    if (!dut.triangle_idle)
      busy_cycles++;
    if (dut.job_valid && dut.job_ready)
      jobs++;
  end

  // Feed the list stream
  task automatic reset_unit();
    @(negedge clk_ctl);
    list_valid = 1'b0;
    rst_ctl = 1'b1;
    repeat (4) @(negedge clk_ctl);
    rst_ctl = 1'b0;
    parse_errors = 0;
    drains = 0;
  endtask

  // Mode 0 leaves random gaps, mode 1 offers an item every cycle and mode 2
  // paces items at the host link rate of one word per 8 cycles
  task automatic feed(input int items);
    int k;
    bit accepted;
    longint begin_cycle;
    k = 0;
    begin_cycle = cycle;
    while (k < items) begin
      // Offer the next item in the first cycle after the reset ends
      if (reset_at != 0 && k == reset_at) begin
        $display("case reset: clk_ctl reset after %0d items, mid-list", k);
        reset_unit();
        reset_at = 0;
      end else begin
        @(negedge clk_ctl);
      end
      case (stream_mode)
        0:       list_valid = $urandom_range(0, 3) != 0;
        1:       list_valid = 1'b1;
        default: list_valid = cycle - begin_cycle >= 8 * k;
      endcase
      list_kind  = stim[k][33:32];
      list_word  = stim[k][31:0];
      #1;
      accepted = list_valid && list_ready;
      @(posedge clk_ctl);
      if (accepted) begin
        if (stim[k][33:32] == 2'd1) begin
          list_starts_seen++;
          final_list = list_starts_seen == final_start;
        end
        k++;
      end
    end
    @(negedge clk_ctl);
    list_valid = 1'b0;
  endtask

  // Read one half of the head table through the walker port
  task automatic read_heads(input logic half);
    for (int y = 0; y < LINES; y++) begin
      @(negedge clk_render);
      head_addr = 9'(y);
      head_half = half;
      @(negedge clk_render);
      head_read[y] = head_data;
    end
  endtask

  // Compare the stored list with the expected one
  task automatic compare(input string name);
    int vertices, records;
    logic [18:0] base;
    vertices = info[1];
    records  = info[2];
    for (int n = 0; n < vertices; n++) begin
      logic [143:0] stored;
      for (int w = 0; w < 4; w++)
        stored[36*w +: 36] = sram[{back_half, 18'(4 * n + w)}];
      check(stored == vertex_expected[n],
            $sformatf("%s vertex %0d: got %036h expected %036h", name, n, stored,
                      vertex_expected[n]));
    end
    for (int r = 0; r < records; r++) begin
      logic [863:0] stored;
      base = {back_half, 18'(32768 + 24 * r)};
      for (int w = 0; w < 24; w++)
        stored[36*w +: 36] = sram[base + 19'(w)];
      check(stored == record_expected[r],
            $sformatf("%s record %0d: got\n    %0216h\n  expected\n    %0216h", name, r,
                      stored, record_expected[r]));
    end
    if (final_start == 1) begin
      base = {back_half, 18'(32768 + 24 * records)};
      check(sram[base] == FILL, $sformatf("%s no record beyond %0d", name, records));
    end
    check(stray_writes == 0, $sformatf("%s %0d writes outside the list", name, stray_writes));
    check(late_writes == 0, $sformatf("%s %0d writes after drained", name, late_writes));
    check(early_drains == 0, $sformatf("%s drained %0d times with writes not performed", name, early_drains));
    read_heads(back_half);
    for (int y = 0; y < LINES; y++)
      check(head_read[y] == head_expected[y],
            $sformatf("%s head %0d: got %04h expected %04h", name, y, head_read[y],
                      head_expected[y]));
    read_heads(!back_half);
    for (int y = 0; y < LINES; y++)
      check(head_read[y] == front_before[y],
            $sformatf("%s front half head %0d changed to %04h", name, y, head_read[y]));
  endtask

  // Run one case from a fresh reset
  task automatic run_case(input string dir, input string name);
    string prefix;
    int items, timeout;
    longint start_cycle;
    prefix = {dir, "/", name};
    case_failed = 0;
    $readmemh({prefix, ".info"}, info);
    $readmemh({prefix, ".stim"}, stim, 0, info[0] - 1);
    if (info[1] != 0)
      $readmemh({prefix, ".vtx"}, vertex_expected, 0, info[1] - 1);
    if (info[2] != 0)
      $readmemh({prefix, ".rec"}, record_expected, 0, info[2] - 1);
    $readmemh({prefix, ".head"}, head_expected);
    items         = info[0];
    back_half     = info[5][0];
    stream_mode   = info[6];
    ready_random  = info[6] == 0;
    reset_at      = info[8];
    vertex_limit  = info[1];
    record_limit  = info[2];
    final_start   = info[7];
    list_starts_seen = 0;
    final_list    = 1'b0;
    stray_writes  = 0;
    late_writes   = 0;
    drained_seen  = 1'b0;
    for (int a = 0; a < SRAM_WORDS; a++)
      sram[a] = FILL;

    reset_unit();
    max_outstanding = 0;
    read_heads(!back_half);
    for (int y = 0; y < LINES; y++)
      front_before[y] = head_read[y];
    jobs = 0;
    busy_cycles = 0;
    @(posedge clk_ctl);

    start_cycle = cycle;
    feed(items);
    timeout = 0;
    while (drains < info[4] && timeout < 4000000) begin
      @(posedge clk_ctl);
      timeout++;
    end
    repeat (200) @(posedge clk_ctl);
    $display("case %-9s %0d items, drained after %0d cycles, %0d reads at most in flight",
             name, items, cycle - start_cycle - 200, max_outstanding);
    if (jobs != 0)
      $display("case %-9s %0d triangles, triangle unit busy %0d cycles, %0d per triangle",
               name, jobs, busy_cycles, busy_cycles / jobs);
    check(drains == info[4], $sformatf("%s drains %0d expected %0d", name, drains, info[4]));
    check(parse_errors == info[3],
          $sformatf("%s parse errors %0d expected %0d", name, parse_errors, info[3]));
    check(max_outstanding <= MAX_READS, $sformatf("%s %0d reads in flight", name, max_outstanding));
    if (info[9] != 0)
      check(cycle - start_cycle - 200 <= info[9],
            $sformatf("%s drained after %0d cycles, budget %0d", name,
                      cycle - start_cycle - 200, info[9]));
    if (info[4] != 0)
      compare(name);
    $display("case %-9s %s", name, case_failed == 0 ? "passed" : "FAILED");
  endtask

  initial begin
    string dir, name, list;
    int file, status;
    if (!$value$plusargs("cases=%s", dir)) begin
      $display("geometry_tb: give +cases=DIR");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("list=%s", list))
      list = "cases.txt";
    void'($urandom(seed));
    file = $fopen({dir, "/", list}, "r");
    if (file == 0) begin
      $display("geometry_tb: cannot open %s/%s", dir, list);
      $fatal(1);
    end
    while (!$feof(file)) begin
      status = $fscanf(file, "%s\n", name);
      if (status == 1)
        run_case(dir, name);
    end
    $fclose(file);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "geometry_tb: misses");
    $finish;
  end

endmodule
