// Dual-clock FIFO testbench

`timescale 1ps / 1ps

module async_fifo_tb;

  localparam WIDTH      = 24;
  localparam DEPTH_LOG2 = 3;
  localparam DEPTH      = 1 << DEPTH_LOG2;

  // Clocks on a 3 ps grid. Every clock edge falls on a multiple of 3 ps and
  // every asynchronous reset assertion one picosecond later, so no reset ever
  // lands in the same time step as an edge and the scoreboard order is exact.
  reg     wr_clk = 1'b0;
  reg     rd_clk = 1'b0;
  integer wr_half = 5001;
  integer rd_half = 6501;

  always begin
    #(wr_half);
    wr_clk = ~wr_clk;
  end

  initial begin
    #3;
    forever begin
      #(rd_half);
      rd_clk = ~rd_clk;
    end
  end

  // Drift both periods on triangular ramps of different lengths
  integer wr_base = 5001;
  integer rd_base = 6501;
  integer wr_swing = 0;
  integer rd_swing = 0;
  integer drift_step = 0;

  function integer on_grid(input integer value);
    on_grid = (value / 3) * 3;
  endfunction

  function integer ramp(input integer step, input integer length, input integer swing);
    integer position;
    begin
      position = step % (2 * length);
      if (position < length)
        ramp = -swing + (2 * swing * position) / length;
      else
        ramp = 3 * swing - (2 * swing * position) / length;
    end
  endfunction

  always begin
    #20001;
    drift_step = drift_step + 1;
    wr_half = on_grid(wr_base + ramp(drift_step, 37, wr_swing));
    rd_half = on_grid(rd_base + ramp(drift_step, 53, rd_swing));
  end

  // Device under test
  reg              wr_rst = 1'b1;
  reg              rd_rst = 1'b1;
  reg              wr_announce = 1'b1;
  reg              rd_announce = 1'b1;
  reg              wr_en = 1'b0;
  reg  [WIDTH-1:0] wr_data = {WIDTH{1'b0}};
  wire             wr_full;
  wire [DEPTH_LOG2:0] wr_free;
  reg              rd_en = 1'b0;
  wire [WIDTH-1:0] rd_data;
  wire             rd_empty;
  wire [DEPTH_LOG2:0] rd_count;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_announce(wr_announce), .wr_en(wr_en), .wr_data(wr_data),
    .wr_full(wr_full), .wr_free(wr_free),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_announce(rd_announce), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(rd_count));

  // Scoreboard and counters
  reg [WIDTH-1:0] expected [$];
  integer errors = 0;
  integer writes = 0;
  integer reads = 0;
  integer full_refusals = 0;
  integer empty_refusals = 0;
  integer write_percent = 70;
  integer read_percent = 70;
  integer force_write = 0;
  integer force_read = 0;
  integer passed = 0;
  integer failed = 0;

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("  error at %0t ps: %0s", $time, what);
    end
  endtask

  // Write side
  reg     wr_rst_last = 1'b1;
  integer first_writes = 0;
  integer first_write_misses = 0;

  always @(posedge wr_clk) begin
    if (wr_rst || rd_rst) begin
      if (!wr_full)
        fail("write side not full while a reset is asserted");
    end else begin
      if (wr_full != (wr_free == 0))
        fail("wr_full disagrees with wr_free");
      if (int'(wr_free) > DEPTH - expected.size())
        fail("wr_free above the real free space");
    end

    if (wr_rst_last && !wr_rst && !rd_rst) begin
      if (wr_full)
        first_write_misses = first_write_misses + 1;
      else if (wr_en)
        first_writes = first_writes + 1;
    end
    wr_rst_last <= wr_rst;

    if (wr_en && !wr_full) begin
      expected.push_back(wr_data);
      writes = writes + 1;
    end else if (wr_en) begin
      full_refusals = full_refusals + 1;
    end

    if (wr_en && !wr_full)
      wr_data <= wr_data + 1'b1;
    wr_en   <= force_write > 0 || ($urandom % 100) < write_percent;
  end

  // Read side
  integer first_reads = 0;

  always @(posedge rd_clk) begin
    if (rd_rst || wr_rst) begin
      if (!rd_empty)
        fail("read side not empty while a reset is asserted");
    end else begin
      if (rd_empty != (rd_count == 0))
        fail("rd_empty disagrees with rd_count");
      if (int'(rd_count) > expected.size())
        fail("rd_count above the real fill level");
    end

    if (rd_en && !rd_empty) begin
      if (expected.size() == 0)
        fail("read from a FIFO the model holds empty");
      else begin
        if (rd_data !== expected[0]) begin
          $display("  read %h expected %h", rd_data, expected[0]);
          fail("read data out of order or lost");
        end
        void'(expected.pop_front());
      end
      reads = reads + 1;
      if (force_read > 0)
        first_reads = first_reads + 1;
    end else if (rd_en) begin
      empty_refusals = empty_refusals + 1;
    end

    rd_en <= force_read > 0 || ($urandom % 100) < read_percent;
  end

  // Discard the scoreboard once both sides are held. Until then the side that
  // is not reset still moves words, and they are checked in order. The check
  // runs off the clock grid, so it never shares a time step with a transfer.
  initial begin
    #2;
    forever begin
      if (dut.wr_side_rst && dut.rd_side_rst)
        expected.delete();
      #3;
    end
  end

  // Check that a hold caused by the other side starts on a local clock edge
  time wr_edge = 0;
  time rd_edge = 0;

  always @(posedge wr_clk)
    wr_edge = $time;

  always @(posedge rd_clk)
    rd_edge = $time;

  always @(posedge dut.wr_side_rst)
    if (!wr_rst && wr_edge != $time)
      fail("write side held away from a write clock edge");

  always @(posedge dut.rd_side_rst)
    if (!rd_rst && rd_edge != $time)
      fail("read side held away from a read clock edge");

  // Reset tasks. The announce rises off the clock grid and leads the reset
  // by four edges of the other clock, the least that the reset controller
  // gives. The reset assertion is asynchronous and one picosecond off the
  // grid. The announce falls with the hold, and the release comes two own
  // cycles later, one picosecond after an edge of the own clock, like a
  // synchronizer output. A nonblocking release from this task is avoided
  // because Verilator can commit it before the design samples the same edge.
  task automatic reset_write_side(input integer cycles);
    begin
      #3;
      wr_announce = 1'b1;
      repeat (4) @(posedge rd_clk);
      @(negedge wr_clk);
      #1;
      wr_rst = 1'b1;
      force_write = 1;
      repeat (cycles) @(posedge wr_clk);
      #1;
      wr_announce = 1'b0;
      repeat (2) @(posedge wr_clk);
      #1;
      wr_rst = 1'b0;
      repeat (4) @(posedge wr_clk);
      force_write = 0;
    end
  endtask

  task automatic reset_read_side(input integer cycles);
    begin
      #3;
      rd_announce = 1'b1;
      repeat (4) @(posedge wr_clk);
      @(negedge rd_clk);
      #1;
      rd_rst = 1'b1;
      force_read = 1;
      repeat (cycles) @(posedge rd_clk);
      #1;
      rd_announce = 1'b0;
      repeat (2) @(posedge rd_clk);
      #1;
      rd_rst = 1'b0;
      repeat (8) @(posedge rd_clk);
      force_read = 0;
    end
  endtask

  task automatic check(input string name, input bit ok);
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  task automatic run_phase(input string name, input integer words);
    integer start_errors;
    integer start_reads;
    integer start_full;
    integer start_empty;
    begin
      start_errors = errors;
      start_reads  = reads;
      start_full   = full_refusals;
      start_empty  = empty_refusals;
      while (reads - start_reads < words)
        @(posedge rd_clk);
      $display("  %0s: %0d reads, %0d refused while full, %0d refused while empty",
               name, reads - start_reads, full_refusals - start_full, empty_refusals - start_empty);
      check(name, errors == start_errors && full_refusals > start_full && empty_refusals > start_empty);
    end
  endtask

  integer round;
  integer start_errors;
  integer start_first;
  integer start_first_reads;

  initial begin
    $display("async_fifo_tb: WIDTH %0d, DEPTH %0d", WIDTH, DEPTH);
    write_percent = 0;
    read_percent = 0;

    // Release both sides and check the idle flags
    repeat (3) @(posedge wr_clk);
    #1;
    wr_announce = 1'b0;
    rd_announce = 1'b0;
    wr_rst = 1'b0;
    repeat (3) @(posedge rd_clk);
    #1;
    rd_rst = 1'b0;
    repeat (6) @(posedge rd_clk);
    check("flags after reset", rd_empty && rd_count == 0 && !wr_full && wr_free == DEPTH);

    // Traffic with drifting periods
    write_percent = 70; read_percent = 70;
    wr_base = 5001; rd_base = 6501; wr_swing = 900; rd_swing = 1500;
    run_phase("drift, writer faster", 3000);

    wr_base = 9000; rd_base = 3501; wr_swing = 1500; rd_swing = 600;
    write_percent = 95; read_percent = 40;
    run_phase("drift, reader faster", 3000);

    wr_base = 6000; rd_base = 6000; wr_swing = 2400; rd_swing = 2700;
    write_percent = 50; read_percent = 50;
    run_phase("drift, periods crossing", 3000);

    wr_base = 2499; rd_base = 17001; wr_swing = 300; rd_swing = 3000;
    write_percent = 14; read_percent = 90;
    run_phase("drift, ratio near seven", 1500);

    // Write side reset alone in mid-traffic
    wr_base = 5001; rd_base = 5499; wr_swing = 1200; rd_swing = 1200;
    write_percent = 80; read_percent = 60;
    start_errors = errors;
    start_first = first_writes;
    for (round = 0; round < 40; round = round + 1) begin
      repeat (3 + ($urandom % 20)) @(posedge wr_clk);
      reset_write_side(12 + round % 4);
    end
    $display("  write reset: %0d rounds, %0d first-cycle writes, %0d missed", 40,
             first_writes - start_first, first_write_misses);
    check("write side reset alone", errors == start_errors);
    check("write in the first cycle after reset", first_writes - start_first == 40 && first_write_misses == 0);

    // Read side reset alone in mid-traffic
    write_percent = 60; read_percent = 80;
    start_errors = errors;
    start_first_reads = first_reads;
    for (round = 0; round < 40; round = round + 1) begin
      repeat (3 + ($urandom % 20)) @(posedge rd_clk);
      reset_read_side(12 + round % 4);
    end
    $display("  read reset: %0d rounds, %0d reads in the first cycles after release", 40,
             first_reads - start_first_reads);
    check("read side reset alone", errors == start_errors && first_reads > start_first_reads);

    // Overlapping resets of both sides
    start_errors = errors;
    for (round = 0; round < 20; round = round + 1) begin
      fork
        reset_write_side(12 + round % 3);
        begin
          repeat (round % 5) @(posedge rd_clk);
          reset_read_side(12 + round % 4);
        end
      join
      repeat (10 + ($urandom % 10)) @(posedge wr_clk);
    end
    check("overlapping resets", errors == start_errors);

    // Traffic again after the resets
    run_phase("traffic after resets", 2000);

    // Drain
    write_percent = 0; read_percent = 100;
    repeat (40) @(posedge rd_clk);
    check("drain", errors == 0 && expected.size() == 0 && rd_empty);

    $display("async_fifo_tb: %0d writes, %0d reads, %0d errors", writes, reads, errors);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "async_fifo_tb failed");
    $finish(0);
  end

  initial begin
    #2000000000;
    $display("async_fifo_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "async_fifo_tb timed out");
  end

endmodule
