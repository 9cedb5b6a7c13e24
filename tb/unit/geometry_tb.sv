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
  logic [31:0]  info [0:15];

  // Triangle jobs through the fetch, numbered from 1 in the order the
  // triangle unit takes them. Each read carries the number of its job.
  localparam int MAX_JOBS = 8192;
  localparam logic [1:0] F_FETCH = 2'd1;
  localparam logic [1:0] F_FULL  = 2'd2;

  bit     mem_checks = 1'b0;
  bit     job_dropped   [0:MAX_JOBS-1];
  bit     job_abandoned [0:MAX_JOBS-1];
  int     job_number;
  int     register_job;
  int     reset_cycles;
  bit     reset_ended, memory_reset_ended;
  bit     full_at_reset, full_handed;
  int     full_job;
  bit     write_watch, write_held;
  logic [18:0] watch_addr;
  logic [35:0] watch_data;
  longint last_drop_cycle;
  int     jobs_dropped, jobs_after_reset;
  int     reads_issued_in_reset, reads_in_reset, dropped_job_reads;
  int     abandoned_reads_sent, stale_returns, writes_lost;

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
  int          read_job   [0:255];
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
  bit   ready_stall = 1'b0;
  bit   slow_read = 1'b0;

  always_ff @(posedge clk_ctl) begin
    cycle <= cycle + 1;
    ready_draw <= ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  assign lsw_ready = ready_draw && !memory_reset && !ready_stall;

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
      if (write_watch) begin
        write_watch = 1'b0;
        if (!lsw_write || lsw_addr != watch_addr || lsw_wdata != watch_data)
          writes_lost++;
      end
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
        if (slow_read) begin
          due = cycle + 24;
          slow_read = 1'b0;
        end
        if (due <= last_due)
          due = last_due + 1;
        last_due = due;
        if (mem_checks && memory_reset_ended && job_abandoned[register_job % MAX_JOBS])
          abandoned_reads_sent++;
        read_data[read_tail] = sram[lsw_addr];
        read_due[read_tail]  = due;
        read_job[read_tail]  = register_job;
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
  int   return_job;

  always @(posedge clk_ctl) begin
    return_valid <= 1'b0;
    if (rst_ctl || memory_reset) begin
      read_head   = read_tail;
      outstanding = 0;
    end else if (read_head != read_tail && read_due[read_head] <= cycle) begin
      return_valid <= 1'b1;
      lsr_data     <= read_data[read_head];
      return_job   <= read_job[read_head];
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

  // Follow every triangle job through the fetch. reset_cycles counts the
  // edges at which mem_reset has already been seen high.
  logic [1:0] fetch_state;
  assign fetch_state = dut.triangle_unit.fetch_state;

  always @(posedge clk_ctl) begin
    if (mem_checks && !rst_ctl) begin
      reset_cycles <= mem_reset ? reset_cycles + 1 : 0;

      // Take a job, or drop it while the reset lasts
      if (dut.job_valid && dut.job_ready) begin
        job_dropped[(job_number + 1) % MAX_JOBS]   = mem_reset;
        job_abandoned[(job_number + 1) % MAX_JOBS] = 1'b0;
        job_number <= job_number + 1;
        if (mem_reset) begin
          last_drop_cycle <= cycle;
          jobs_dropped++;
        end else if (reset_ended && list_starts_seen < final_start)
          jobs_after_reset++;
      end

      // Abandon the fetch
      if (mem_reset && fetch_state == F_FETCH)
        job_abandoned[job_number % MAX_JOBS] = 1'b1;

      // Load a vertex read into the output register
      if (dut.rd_valid && dut.rd_ready) begin
        register_job <= job_number;
        if (mem_reset)
          reads_issued_in_reset++;
        if (job_dropped[job_number % MAX_JOBS])
          dropped_job_reads++;
      end

      // A read may wait in the register only in the first cycle of the reset
      if (mem_reset && reset_cycles != 0 && lsw_valid && !lsw_write)
        reads_in_reset++;

      // Count returns only of the fetch's own reads
      if (lsr_valid && fetch_state == F_FETCH && !mem_reset && return_job != job_number)
        stale_returns++;

      // A fetch that is full when the reset starts must reach setup as it is
      if (mem_reset && reset_cycles == 0 && fetch_state == F_FULL) begin
        full_at_reset = 1'b1;
        full_job = job_number;
      end
      if (full_at_reset && dut.triangle_unit.handoff && job_number == full_job)
        full_handed = 1'b1;
    end
  end

  // Placements of the clk_mem reset in the bad list
  localparam int MEM_FETCH    = 1;
  localparam int MEM_REGISTER = 2;
  localparam int MEM_WRITE    = 3;
  localparam int MEM_FULL     = 4;
  localparam int MEM_LATE     = 5;
  localparam int MEM_EDGE     = 6;

  // Time limit for the next list start, from the list turning bad
  localparam int START_LIMIT = 5000;

  string  case_name;
  int     placement, good_start, reset_length, reset_lead, reset_lag, ready_hold;
  bit     placement_go = 1'b0;
  bit     placement_fired, read_held, edge_hit;
  bit     list_bad, discard_sent, case_aborted;
  int     feed_position;
  longint reset_end_cycle, bad_list_cycle;

  function automatic string placement_name(input int kind);
    case (kind)
      MEM_FETCH:    return "vertex reads in flight and a return in its first cycle";
      MEM_REGISTER: return "a read waiting in the output register";
      MEM_WRITE:    return "a write waiting in the output register";
      MEM_FULL:     return "a full fetch waiting for setup";
      MEM_LATE:     return "a triangle held in the stream behind a vertex";
      MEM_EDGE:     return "a job taken in the last cycle of the reset";
      default:      return "none";
    endcase
  endfunction

  // Wait for the placement in the bad list, then run the reset. Signals are
  // sampled and driven 2 ns after the falling edge, once the feed has set
  // the stream item of the cycle.
  task automatic place_mem_reset();
    bit     fire;
    int     stall;
    longint handoff_last, handoff_gap, predicted;
    int     mem_rise, memory_rise, mem_fall, memory_fall, last;
    fire = 1'b0;
    stall = 0;
    handoff_last = 0;
    handoff_gap = 0;
    predicted = 0;
    while (!fire) begin
      @(negedge clk_ctl);
      #2;
      if (feed_position >= good_start) begin
        ready_stall = 1'b0;
        return;
      end
      if (rst_ctl || job_number < 3)
        continue;
      case (placement)
        MEM_FETCH:
          fire = fetch_state == F_FETCH && outstanding >= 3 && lsr_valid;
        MEM_REGISTER:
          fire = lsw_valid && !lsw_write;
        MEM_WRITE:
          fire = lsw_valid && lsw_write && outstanding != 0;
        MEM_FULL:
          fire = fetch_state == F_FULL && dut.job_valid && dut.triangle_unit.state != 0;
        // Hold a read in the register, as a full memory FIFO does, until the
        // vertex behind it has its words ready and the triangle that uses it
        // waits in the stream
        MEM_LATE:
          if (stall == 0) begin
            if (lsw_valid && !lsw_write && !dut.vertex_in_ready) begin
              ready_stall = 1'b1;
              stall = 1;
            end
          end else if (lsw_valid && !lsw_write && dut.vertex_out_valid && list_valid
                       && !list_ready && dut.item_opcode == 8'h07 && !dut.first_word) begin
            fire = 1'b1;
          end else if (stall == 40) begin
            ready_stall = 1'b0;
            stall = 0;
          end else begin
            stall++;
          end
        // Time the reset from the spacing of two equal handoffs, so that its
        // last cycle falls on the cycle after the next one
        MEM_EDGE: begin
          if (dut.triangle_unit.handoff) begin
            if (handoff_last != 0 && cycle - handoff_last == handoff_gap)
              predicted = cycle + handoff_gap;
            handoff_gap  = cycle - handoff_last;
            handoff_last = cycle;
          end
          if (predicted != 0 && cycle == predicted + 2 - reset_length) begin
            if (fetch_state == F_FULL && dut.job_valid)
              fire = 1'b1;
            else
              predicted = 0;
          end
        end
        default:
          return;
      endcase
    end

    // Run the reset with the memory unit's view leading or lagging by a cycle
    placement_fired = 1'b1;
    $display("case %-9s clk_mem reset for %0d cycles at cycle %0d, %s", case_name,
             reset_length, cycle, placement_name(placement));
    mem_rise    = reset_lead > 0 ? 1 : 0;
    memory_rise = reset_lead < 0 ? 1 : 0;
    mem_fall    = mem_rise + reset_length;
    memory_fall = mem_fall + reset_lag;
    last        = mem_fall > memory_fall + ready_hold ? mem_fall : memory_fall + ready_hold;
    for (int n = 0; n <= last; n++) begin
      if (n != 0) begin
        @(negedge clk_ctl);
        #2;
      end
      if (n == mem_rise) begin
        mem_reset = 1'b1;
        read_held = lsw_valid && !lsw_write;
      end
      if (n == memory_rise) begin
        memory_reset = 1'b1;
        ready_stall  = 1'b0;
        if (lsw_valid && lsw_write) begin
          write_watch = 1'b1;
          write_held  = 1'b1;
          watch_addr  = lsw_addr;
          watch_data  = lsw_wdata;
        end
      end
      // The host port turns the list bad on the same signal, and its reader
      // offers the discard two cycles later
      if (n == mem_rise + 2) begin
        list_bad = 1'b1;
        bad_list_cycle = cycle;
      end
      if (n == mem_fall) begin
        mem_reset = 1'b0;
        reset_ended = 1'b1;
        reset_end_cycle = cycle;
        edge_hit = last_drop_cycle == cycle - 1;
      end
      // Serve the first read after the reset as late as the model allows, so
      // that a read held through the reset would return inside the next fetch
      if (n == memory_fall) begin
        memory_reset = 1'b0;
        memory_reset_ended = 1'b1;
        ready_stall  = ready_hold != 0;
        slow_read    = placement == MEM_LATE;
      end
    end
    ready_stall = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk_ctl);
      if (placement_go) begin
        place_mem_reset();
        placement_go = 1'b0;
      end
    end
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
  // paces items at the host link rate of one word per 8 cycles. Once a
  // clk_mem reset has turned the list bad, the item on offer is held until
  // it is taken, a discard follows and the next list start is offered from
  // the first cycle after the reset, as the host port does.
  task automatic feed(input int items);
    int k;
    bit accepted, held;
    longint begin_cycle;
    k = 0;
    held = 1'b0;
    begin_cycle = cycle;
    while (k < items) begin
      feed_position = k;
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
      if (list_bad) begin
        if (cycle - bad_list_cycle > START_LIMIT) begin
          check(1'b0, $sformatf("%s list start not taken within %0d cycles of the reset",
                                case_name, START_LIMIT));
          case_aborted = 1'b1;
          break;
        end
        if (held) begin
          list_valid = 1'b1;
        end else if (!discard_sent) begin
          list_valid = 1'b1;
          list_kind  = 2'd3;
          list_word  = '0;
        end else if (mem_reset) begin
          list_valid = 1'b0;
        end
      end
      #1;
      accepted = list_valid && list_ready;
      held = list_valid && !accepted;
      @(posedge clk_ctl);
      if (accepted && list_bad && !discard_sent && list_kind == 2'd3) begin
        discard_sent = 1'b1;
        k = good_start;
      end else if (accepted) begin
        if (stim[k][33:32] == 2'd1) begin
          list_starts_seen++;
          final_list = list_starts_seen == final_start;
          if (list_bad) begin
            list_bad = 1'b0;
            $display("case %-9s list start taken %0d cycles after the reset", case_name,
                     cycle - reset_end_cycle);
          end
        end
        k++;
      end
    end
    feed_position = k;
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

  // Check the unit against the clk_mem reset rules
  task automatic check_mem_reset(input string name);
    $display("case %-9s %0d jobs dropped during the reset, %0d fetched after it in the bad list",
             name, jobs_dropped, jobs_after_reset);
    check(placement_fired, $sformatf("%s placement not reached: %s", name,
                                     placement_name(placement)));
    if (placement_fired)
      case (placement)
        MEM_REGISTER:
          check(read_held, $sformatf("%s no read in the output register at the reset", name));
        MEM_WRITE:
          check(write_held, $sformatf("%s no write in the output register at the reset", name));
        MEM_FULL:
          check(full_at_reset, $sformatf("%s no full fetch at the reset", name));
        MEM_LATE:
          check(jobs_after_reset != 0,
                $sformatf("%s no job of the bad list fetched after the reset", name));
        MEM_EDGE:
          check(edge_hit, $sformatf("%s no job taken in the last cycle of the reset", name));
        default: ;
      endcase
    check(reads_issued_in_reset == 0,
          $sformatf("%s %0d vertex reads issued during the reset", name, reads_issued_in_reset));
    check(reads_in_reset == 0,
          $sformatf("%s a read waited in the output register for %0d cycles of the reset", name,
                    reads_in_reset));
    check(dropped_job_reads == 0,
          $sformatf("%s %0d reads for jobs handed over during the reset", name, dropped_job_reads));
    check(abandoned_reads_sent == 0,
          $sformatf("%s %0d reads of an abandoned fetch sent after the reset", name,
                    abandoned_reads_sent));
    check(stale_returns == 0,
          $sformatf("%s %0d returns of earlier reads counted by a later fetch", name, stale_returns));
    check(!full_at_reset || full_handed,
          $sformatf("%s the full fetch was not handed to setup", name));
    check(!write_watch && writes_lost == 0,
          $sformatf("%s the write held through the reset was not the first request after it", name));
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
    placement     = info[10];
    good_start    = info[11];
    reset_length  = info[12];
    reset_lead    = $signed(info[13]);
    reset_lag     = $signed(info[14]);
    ready_hold    = info[15];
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

    case_name       = name;
    mem_checks      = placement != 0;
    job_number      = 0;
    register_job    = 0;
    reset_cycles    = 0;
    reset_ended     = 1'b0;
    memory_reset_ended = 1'b0;
    full_at_reset   = 1'b0;
    full_handed     = 1'b0;
    write_watch     = 1'b0;
    write_held      = 1'b0;
    last_drop_cycle = -1;
    jobs_dropped    = 0;
    jobs_after_reset = 0;
    reads_issued_in_reset = 0;
    reads_in_reset  = 0;
    dropped_job_reads = 0;
    abandoned_reads_sent = 0;
    stale_returns   = 0;
    writes_lost     = 0;
    placement_fired = 1'b0;
    read_held       = 1'b0;
    edge_hit        = 1'b0;
    list_bad        = 1'b0;
    discard_sent    = 1'b0;
    case_aborted    = 1'b0;
    feed_position   = 0;
    for (int j = 0; j < MAX_JOBS; j++) begin
      job_dropped[j]   = 1'b0;
      job_abandoned[j] = 1'b0;
    end

    reset_unit();
    max_outstanding = 0;
    read_heads(!back_half);
    for (int y = 0; y < LINES; y++)
      front_before[y] = head_read[y];
    jobs = 0;
    busy_cycles = 0;
    @(posedge clk_ctl);

    start_cycle = cycle;
    placement_go = placement != 0;
    feed(items);
    while (placement_go)
      @(negedge clk_ctl);
    timeout = 0;
    while (drains < info[4] && timeout < 4000000 && !case_aborted) begin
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
    if (placement != 0)
      check_mem_reset(name);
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
