// Edge walker testbench

`timescale 1ns / 1ps

module walker_tb;

  parameter int LINES = 48;

  localparam int FRAMES_MAX = 32;
  localparam int ITEMS_MAX  = 65536;
  localparam int TIMEOUT    = 4000000;
  localparam int IDLE_LIMIT = 100000;

  // Clock and resets
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_hard = 1'b1;

  always #5.5 clk = !clk;

  // Ports of the walker
  logic          frame_start_toggle = 1'b0;
  logic          list_complete = 1'b0;
  logic          complete_half = 1'b0;
  logic [10:0]   complete_base = 11'd0;
  logic [9:0]    complete_count = 10'd0;
  logic          list_swapped_toggle;
  logic          swap_idle;
  logic [10:0]   apply_base;
  logic [9:0]    apply_count;
  logic          front_half;
  logic          front_valid;
  logic          log_apply_toggle;
  logic          log_applied_toggle = 1'b0;
  logic          frame_flush;
  logic [8:0]    head_addr;
  logic          head_half;
  logic [13:0]   head_data;
  logic          lwr_valid;
  logic          lwr_ready;
  logic [18:0]   lwr_addr;
  logic          lwd_valid;
  logic [35:0]   lwd_data;
  logic          list_port_reset = 1'b0;
  logic [3:0]    span_valid;
  logic [3:0]    span_ready;
  logic [3:0]    span_kind;
  logic [1807:0] span_data;
  logic          frame_report_toggle;
  logic          range_hit;
  logic [8:0]    range_line;
  logic          time_hit;
  logic [8:0]    time_line;

  walker #(.LINES(LINES)) dut (
    .clk_render          (clk),
    .rst_render          (rst),
    .rst_render_hard     (rst_hard),
    .frame_start_toggle  (frame_start_toggle),
    .list_complete       (list_complete),
    .complete_half       (complete_half),
    .complete_base       (complete_base),
    .complete_count      (complete_count),
    .list_swapped_toggle (list_swapped_toggle),
    .swap_idle           (swap_idle),
    .apply_base          (apply_base),
    .apply_count         (apply_count),
    .front_half          (front_half),
    .front_valid         (front_valid),
    .log_apply_toggle    (log_apply_toggle),
    .log_applied_toggle  (log_applied_toggle),
    .frame_flush         (frame_flush),
    .head_addr           (head_addr),
    .head_half           (head_half),
    .head_data           (head_data),
    .lwr_valid           (lwr_valid),
    .lwr_ready           (lwr_ready),
    .lwr_addr            (lwr_addr),
    .lwd_valid           (lwd_valid),
    .lwd_data            (lwd_data),
    .list_port_reset     (list_port_reset),
    .span_valid          (span_valid),
    .span_ready          (span_ready),
    .span_kind           (span_kind),
    .span_data           (span_data),
    .frame_report_toggle (frame_report_toggle),
    .range_hit           (range_hit),
    .range_line          (range_line),
    .time_hit            (time_hit),
    .time_line           (time_line)
  );

  // Score
  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("walker_tb: miss at cycle %0d: %s", cycle, what);
    end
  endtask

  // List SRAM: in-order reads after a varying latency, never held back
  logic [35:0] list_memory [0:524287];
  logic [35:0] half_image [0:262143];
  logic [13:0] head_memory [0:1023];
  logic [13:0] head_image [0:511];

  logic [18:0] pending_addr [0:255];
  integer      pending_due [0:255];
  integer      pending_write = 0;
  integer      pending_read = 0;
  integer      last_due = 0;
  integer      ready_percent = 80;

  always @(posedge clk) begin
    lwr_ready <= !list_port_reset && (($urandom % 100) < ready_percent);
    head_data <= head_memory[{head_half, head_addr}];
  end

  // A reset of the list port drops every read in flight
  always @(posedge clk) begin
    integer due;
    if (list_port_reset) begin
      pending_read = pending_write;
    end else if (lwr_valid && lwr_ready) begin
      due = cycle + 4 + ($urandom % 9);
      if (due <= last_due)
        due = last_due + 1;
      last_due = due;
      pending_addr[pending_write % 256] = lwr_addr;
      pending_due[pending_write % 256] = due;
      pending_write = pending_write + 1;
    end
    lwd_valid <= 1'b0;
    if (!list_port_reset && pending_read != pending_write && pending_due[pending_read % 256] <= cycle) begin
      lwd_valid <= 1'b1;
      lwd_data <= list_memory[pending_addr[pending_read % 256]];
      pending_read = pending_read + 1;
    end
  end

  task automatic load_list(input string directory, input integer number, input integer half);
    string name;
    for (int i = 0; i < 262144; i++)
      half_image[i] = 36'd0;
    name = $sformatf("%s/list%0d.mem", directory, number);
    $readmemh(name, half_image);
    for (int i = 0; i < 262144; i++)
      list_memory[half * 262144 + i] = half_image[i];
    name = $sformatf("%s/list%0d.head", directory, number);
    $readmemh(name, head_image);
    for (int i = 0; i < 512; i++)
      head_memory[half * 512 + i] = head_image[i];
  endtask

  // Expected queue items
  logic [452:0] expected [4][0:ITEMS_MAX-1];
  integer       expected_count [4];
  integer       frame_first [FRAMES_MAX][4];
  integer       frame_items [FRAMES_MAX][4];
  integer       frame_list [FRAMES_MAX];
  integer       frame_half [FRAMES_MAX];
  integer       frame_abort [FRAMES_MAX];
  integer       frame_reset [FRAMES_MAX];
  integer       frame_port_reset [FRAMES_MAX];
  integer       frame_report [FRAMES_MAX][4];
  integer       frames = 0;

  task automatic load_expected(input string directory);
    integer file;
    integer fields;
    integer value [14];
    logic         kind;
    logic [451:0] data;
    for (int k = 0; k < 4; k++) begin
      expected_count[k] = 0;
      file = $fopen($sformatf("%s/queue%0d.hex", directory, k), "r");
      if (file == 0)
        $fatal(1, "walker_tb: no expected items for queue %0d", k);
      while (!$feof(file)) begin
        fields = $fscanf(file, "%h %h\n", kind, data);
        if (fields == 2) begin
          expected[k][expected_count[k]] = {kind, data};
          expected_count[k] = expected_count[k] + 1;
        end
      end
      $fclose(file);
    end
    file = $fopen($sformatf("%s/frames.txt", directory), "r");
    if (file == 0)
      $fatal(1, "walker_tb: no frame plan");
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12], value[13]);
      if (fields == 14) begin
        frame_list[frames]  = value[1];
        frame_half[frames]  = value[2];
        frame_abort[frames] = value[3];
        frame_reset[frames] = value[4];
        frame_port_reset[frames] = value[13];
        for (int k = 0; k < 4; k++) begin
          frame_items[frames][k] = value[5 + k];
          frame_first[frames][k] = (frames == 0) ? 0 : frame_first[frames-1][k] + frame_items[frames-1][k];
          frame_report[frames][k] = value[9 + k];
        end
        frames = frames + 1;
      end
    end
    $fclose(file);
  endtask

  // Count the walker's own cycles of every pair against the ledger's charge.
  // Cycles in which the writer waits for queue room are left out, because
  // the ledger charges that wait through the pipeline's finish instead.
  integer pair_cycles = 0;
  integer pair_charge = 0;
  integer charged_pairs = 0;
  integer charge_worst = 0;
  integer charge_percent = 100;

  // Let a run shrink the charge, to show that the comparison fails
  initial begin
    if ($value$plusargs("charge_percent=%d", charge_percent))
      $display("walker_tb: walker charge taken at %0d %%", charge_percent);
  end

  always @(posedge clk) begin
    if (frame_flush || dut.list.pair_end_done) begin
      if (dut.list.pair_end_done) begin
        check(pair_cycles <= pair_charge, $sformatf("pair %0d took %0d walker cycles, charged %0d",
                                                    dut.list.pair, pair_cycles, pair_charge));
        charged_pairs = charged_pairs + 1;
        if (pair_charge > 0 && pair_cycles * 1000 / pair_charge > charge_worst)
          charge_worst = pair_cycles * 1000 / pair_charge;
      end
      pair_cycles = 0;
    end else if (dut.running && dut.writer.room_ok) begin
      pair_cycles = pair_cycles + 1;
    end
    if (dut.list.token_valid && dut.list.token_ready && dut.list.token_kind == 2'd1)
      pair_charge = dut.list.walk_cycles * charge_percent / 100;
  end

  // Span consumers with random ready, checked item by item. Items of a frame
  // that was cut short can still leave the queues until the flush of the
  // next frame, so counting starts at that flush.
  logic   counting = 1'b0;
  integer received [4];
  integer received_total = 0;
  integer current_frame = 0;
  integer ready_share = 70;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      span_ready[k] <= ($urandom % 100) < ready_share;
  end

  always @(posedge clk) begin
    if (frame_flush)
      counting <= 1'b1;
  end

  always @(posedge clk) begin
    if (counting) begin
      for (int k = 0; k < 4; k++) begin
        if (span_valid[k] && span_ready[k]) begin
          if (received[k] >= frame_items[current_frame][k]) begin
            check(1'b0, $sformatf("queue %0d gave an item beyond frame %0d", k, current_frame));
          end else begin
            if ({span_kind[k], span_data[452*k +: 452]} !== expected[k][frame_first[current_frame][k] + received[k]]) begin
              check(1'b0, $sformatf("queue %0d item %0d of frame %0d", k, received[k], current_frame));
              $display("walker_tb:   got      %h %h", span_kind[k], span_data[452*k +: 452]);
              $display("walker_tb:   expected %h", expected[k][frame_first[current_frame][k] + received[k]]);
            end else begin
              passed = passed + 1;
            end
          end
          received[k] = received[k] + 1;
          received_total = received_total + 1;
        end
      end
    end
  end

  // Count the flush pulses to the pipelines
  integer flush_count = 0;

  always @(posedge clk) begin
    if (frame_flush)
      flush_count <= flush_count + 1;
  end

  // Post answers a log apply after a short while
  logic log_apply_seen = 1'b0;

  always @(posedge clk) begin
    if (log_apply_toggle != log_apply_seen) begin
      log_apply_seen <= log_apply_toggle;
      repeat (40) @(posedge clk);
      log_applied_toggle <= !log_applied_toggle;
    end
  end

  // Frame sequence
  integer frame_total;
  integer wait_cycles;
  logic   swapped_before;
  logic   report_before;
  logic   report_expected;
  integer report_frame;
  integer flushes_before;
  integer last_total;
  integer last_change;

  // Toggle the frame start, at once when it should meet the end of a reset
  logic start_at_once = 1'b0;

  task automatic frame_start();
    if (!start_at_once)
      @(posedge clk);
    start_at_once = 1'b0;
    counting <= 1'b0;
    frame_start_toggle <= !frame_start_toggle;
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/walker/vectors";
    $display("walker_tb: vectors from %s", directory);
    load_expected(directory);
    $display("walker_tb: %0d frames, %0d %0d %0d %0d items per queue", frames,
             expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
    for (int k = 0; k < 4; k++)
      received[k] = 0;
    for (int i = 0; i < 524288; i++)
      list_memory[i] = 36'd0;
    for (int i = 0; i < 1024; i++)
      head_memory[i] = 14'd0;

    repeat (5) @(posedge clk);
    rst_hard <= 1'b0;
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    // Outputs after reset
    check(front_valid === 1'b0 && front_half === 1'b0, "front list after reset");
    check(span_valid === 4'd0 && lwr_valid === 1'b0, "no requests after reset");

    report_expected = 1'b1;
    report_frame = -1;
    for (int f = 0; f < frames; f++) begin
      $display("walker_tb: frame %0d, list %0d into half %0d", f, frame_list[f], frame_half[f]);
      if (frame_list[f] != 0) begin
        load_list(directory, frame_list[f], frame_half[f]);
        complete_half  <= frame_half[f][0];
        complete_base  <= 11'(f * 37);
        complete_count <= 10'(f + 1);
        list_complete  <= 1'b1;
      end
      swapped_before = list_swapped_toggle;
      report_before = frame_report_toggle;
      flushes_before = flush_count;
      current_frame = f;
      for (int k = 0; k < 4; k++)
        received[k] = 0;
      received_total = 0;
      frame_start();

      // Swap and frame report
      wait_cycles = 0;
      while (frame_report_toggle == report_before && wait_cycles < 1000) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
      end
      check(frame_report_toggle != report_before, "frame report at the frame start");
      if (report_expected) begin
        if (report_frame < 0)
          check({range_hit, time_hit} === 2'b00, "report after reset is clear");
        else
          check(range_hit === frame_report[report_frame][0][0] && range_line === 9'(frame_report[report_frame][1])
                && time_hit === frame_report[report_frame][2][0] && time_line === 9'(frame_report[report_frame][3]),
                $sformatf("report of frame %0d: range %0d line %0d, time %0d line %0d", report_frame,
                          range_hit, range_line, time_hit, time_line));
      end
      if (frame_list[f] != 0) begin
        check(list_swapped_toggle == swapped_before, "front half kept while the log is applied");
        check(swap_idle === 1'b0, "swap reported busy while the log is applied");
        check(apply_base === 11'(f * 37) && apply_count === 10'(f + 1), "log position and count taken");
        wait_cycles = 0;
        while (list_swapped_toggle == swapped_before && wait_cycles < 1000) begin
          @(posedge clk);
          wait_cycles = wait_cycles + 1;
        end
        check(list_swapped_toggle != swapped_before, "list swapped");
        check(front_half === frame_half[f][0] && front_valid === 1'b1, "front half after the swap");
        list_complete <= 1'b0;
      end else begin
        check(list_swapped_toggle == swapped_before, "no swap without a complete list");
      end

      // Collect the items of the frame
      frame_total = 0;
      for (int k = 0; k < 4; k++)
        frame_total = frame_total + frame_items[f][k];
      wait_cycles = 0;
      last_total = 0;
      last_change = 0;
      while (wait_cycles < TIMEOUT && wait_cycles - last_change < IDLE_LIMIT) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
        if (received_total != last_total) begin
          last_total = received_total;
          last_change = wait_cycles;
        end
        if (frame_abort[f] >= 0 && received_total >= frame_abort[f])
          break;
        if (frame_reset[f] >= 0 && received_total >= frame_reset[f])
          break;
        if (frame_port_reset[f] >= 0 && received_total >= frame_port_reset[f])
          break;
        if (received_total >= frame_total)
          break;
      end

      report_expected = 1'b1;
      report_frame = f;
      if (frame_abort[f] >= 0) begin
        $display("walker_tb: frame %0d cut by a new frame start after %0d items", f, received_total);
        report_expected = 1'b0;
      end else if (frame_port_reset[f] >= 0) begin
        $display("walker_tb: frame %0d cut by a list port reset after %0d items", f, received_total);
        list_port_reset <= 1'b1;
        repeat (6) @(posedge clk);
        list_port_reset <= 1'b0;
        wait_cycles = 0;
        while (dut.running && wait_cycles < 100) begin
          @(posedge clk);
          wait_cycles = wait_cycles + 1;
        end
        check(!dut.running && lwr_valid === 1'b0, "walk stops after a list port reset");
        report_expected = 1'b0;
      end else if (frame_reset[f] >= 0) begin
        $display("walker_tb: frame %0d cut by a soft reset after %0d items", f, received_total);
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        check(front_valid === 1'b1 && front_half === frame_half[f][0], "front list survives a soft reset");
        check(span_valid === 4'd0 && lwr_valid === 1'b0, "quiet in reset");
        rst <= 1'b0;
        start_at_once = 1'b1;
        report_frame = -1;
      end else begin
        check(received_total == frame_total, $sformatf("frame %0d complete, %0d of %0d items", f,
                                                       received_total, frame_total));
        check(flush_count == flushes_before + 1, "one flush pulse at the frame start");
        repeat (200) @(posedge clk);
        check(span_valid === 4'd0, "no items after the frame");
        $display("walker_tb: frame %0d done after %0d cycles", f, wait_cycles);
      end
    end

    $display("walker_tb: %0d pairs held against their walker charge, largest share %0d per mille",
             charged_pairs, charge_worst);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "walker_tb: %0d checks failed", failed);
    $finish;
  end

endmodule
