// Domain reset controller testbench

`timescale 1ps / 1ps

module reset_ctrl_tb;

  localparam OSC_HALF   = 20001;
  localparam HOLD       = 32;
  localparam ANNOUNCE   = 8;
  localparam SETTLE     = 64;

  // Clocks on a 3 ps grid, asynchronous stimulus one picosecond off it
  reg clk_osc = 1'b0;
  reg clk_ctl = 1'b0;
  reg clk_render = 1'b0;
  reg clk_mem = 1'b0;
  reg clk_pix = 1'b0;

  integer ctl_half    = 9999;
  integer render_half = 5556;
  integer mem_half    = 3999;
  integer pix_half    = 15000;
  reg     render_run  = 1'b1;

  always #(OSC_HALF) clk_osc = ~clk_osc;

  initial begin
    #3;
    forever #(ctl_half) clk_ctl = ~clk_ctl;
  end

  initial begin
    #6;
    forever begin
      #(render_half);
      if (render_run)
        clk_render = ~clk_render;
    end
  end

  initial begin
    #9;
    forever #(mem_half) clk_mem = ~clk_mem;
  end

  initial begin
    #12;
    forever #(pix_half) clk_pix = ~clk_pix;
  end

  // Drift the domain clocks on ramps of different lengths
  integer drift_step = 0;

  function integer wobble(input integer base, input integer step, input integer length, input integer swing);
    integer position;
    integer offset;
    begin
      position = step % (2 * length);
      if (position < length)
        offset = -swing + (2 * swing * position) / length;
      else
        offset = 3 * swing - (2 * swing * position) / length;
      wobble = ((base + offset) / 3) * 3;
    end
  endfunction

  always begin
    #50001;
    drift_step = drift_step + 1;
    ctl_half    = wobble(9999, drift_step, 41, 600);
    render_half = wobble(5556, drift_step, 29, 450);
    mem_half    = wobble(3999, drift_step, 53, 300);
    pix_half    = wobble(15000, drift_step, 37, 1200);
  end

  // Device under test
  reg        host_reset_n = 1'b0;
  reg        pll_a_locked = 1'b0;
  reg        pll_b_locked = 1'b0;
  reg  [3:0] soft_reset = 4'b0;
  wire       rst_ctl;
  wire       rst_render;
  wire       rst_mem;
  wire       rst_pix;
  wire       announce_ctl;
  wire       announce_render;
  wire       announce_mem;
  wire       announce_pix;

  reset_ctrl #(.SOFT_HOLD_CYCLES(HOLD), .ANNOUNCE_CYCLES(ANNOUNCE), .LOCK_SETTLE_CYCLES(SETTLE)) dut (
    .clk_osc(clk_osc), .host_reset_n(host_reset_n),
    .pll_a_locked(pll_a_locked), .pll_b_locked(pll_b_locked),
    .clk_ctl(clk_ctl), .clk_render(clk_render), .clk_mem(clk_mem), .clk_pix(clk_pix),
    .soft_reset(soft_reset),
    .rst_ctl(rst_ctl), .rst_render(rst_render), .rst_mem(rst_mem), .rst_pix(rst_pix),
    .announce_ctl(announce_ctl), .announce_render(announce_render), .announce_mem(announce_mem),
    .announce_pix(announce_pix));

  wire [3:0] domain_rst  = {rst_pix, rst_mem, rst_render, rst_ctl};
  wire [3:0] announces   = {announce_pix, announce_mem, announce_render, announce_ctl};
  wire [3:0] domain_clks = {clk_pix, clk_mem, clk_render, clk_ctl};

  integer errors = 0;
  integer passed = 0;
  integer failed = 0;

  task automatic fail(input string what);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("  error at %0t ps: %0s", $time, what);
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

  // Record every edge and every reset change per domain
  time    last_rise [0:3];
  time    rst_rise  [0:3];
  time    rst_fall  [0:3];
  time    announce_rise [0:3];
  time    announce_fall [0:3];
  integer releases  [0:3];

  initial
    for (int index = 0; index < 4; index++)
      releases[index] = 0;

  genvar domain;
  generate
    for (domain = 0; domain < 4; domain = domain + 1) begin : g_watch
      always @(posedge domain_clks[domain])
        last_rise[domain] = $time;

      // Check that a soft reset asserts on an edge of the own clock. Only the
      // pin and the locks may assert a domain reset between edges.
      always @(posedge domain_rst[domain]) begin
        rst_rise[domain] = $time;
        if (host_reset_n && pll_a_locked && pll_b_locked && last_rise[domain] != $time)
          fail("soft reset asserted away from its own clock edge");
      end

      always @(posedge announces[domain])
        announce_rise[domain] = $time;

      always @(negedge announces[domain])
        announce_fall[domain] = $time;

      // Check that every release lands on an edge of the own clock
      always @(negedge domain_rst[domain]) begin
        rst_fall[domain] = $time;
        releases[domain] = releases[domain] + 1;
        if (last_rise[domain] != $time)
          fail("reset released away from its own clock edge");
      end
    end
  endgenerate

  // Check for unknown reset outputs
  always @(clk_osc) begin
    if ($time > 0 && ^{dut.rst_osc, domain_rst, announces} === 1'bx)
      fail("unknown reset output");
  end

  // Pulse soft reset bits for one clk_ctl cycle. The pulse is driven one
  // picosecond after the edge because Verilator can commit a nonblocking
  // assignment from a task before the design samples the same edge.
  task automatic soft_pulse(input [3:0] bits);
    begin
      @(posedge clk_ctl);
      #1;
      soft_reset = bits;
      @(posedge clk_ctl);
      #1;
      soft_reset = 4'b0;
    end
  endtask

  // Wait until every domain is out of reset
  task automatic wait_all_released(input integer limit_osc_cycles);
    integer count;
    begin
      count = 0;
      while (domain_rst != 4'b0 && count < limit_osc_cycles) begin
        @(posedge clk_osc);
        count = count + 1;
      end
      if (domain_rst != 4'b0)
        fail("domains still in reset");
    end
  endtask

  // Apply a soft reset and measure every domain
  task automatic soft_case(input string name, input [3:0] bits);
    integer start_errors;
    integer index;
    integer held;
    reg [3:0] seen;
    time issued;
    begin
      start_errors = errors;
      seen = 4'b0;
      issued = $time;
      fork
        soft_pulse(bits);
        begin
          repeat (HOLD + ANNOUNCE + 12) begin
            @(posedge clk_osc);
            seen = seen | domain_rst;
          end
        end
      join
      wait_all_released(10);
      for (index = 0; index < 4; index = index + 1) begin
        if (seen[index] != bits[index])
          fail("soft reset reached the wrong domains");
        if (bits[index]) begin
          held = int'((rst_fall[index] - rst_rise[index]) / (2 * OSC_HALF));
          if (rst_rise[index] < issued)
            fail("soft reset never asserted");
          if (rst_fall[index] - rst_rise[index] < HOLD * 2 * OSC_HALF)
            fail("soft reset held for fewer than 32 clk_osc cycles");
          if (held > HOLD + 2)
            fail("soft reset held too long");
          if (announce_rise[index] < issued || rst_rise[index] - announce_rise[index] < ANNOUNCE * 2 * OSC_HALF)
            fail("soft reset asserted too soon after its announce");
          if (announce_fall[index] < rst_rise[index] || announce_fall[index] > rst_fall[index])
            fail("announce ended after the soft reset");
        end
      end
      $display("  %0s: domains %b held", name, seen);
      for (index = 0; index < 4; index = index + 1)
        if (bits[index])
          $display("    domain %0d held %0d ns, announced %0d ns ahead", index,
                   (rst_fall[index] - rst_rise[index]) / 1000, (rst_rise[index] - announce_rise[index]) / 1000);
      check(name, errors == start_errors);
    end
  endtask

  integer start_errors;
  integer release_total;
  integer osc_cycles;
  time    cause;

  initial begin
    $display("reset_ctrl_tb: hold %0d, settle %0d clk_osc cycles", HOLD, SETTLE);

    // Power-up with the host reset and both PLLs down
    #1000;
    check("all domains in reset at power-up", dut.rst_osc && domain_rst == 4'hf);

    start_errors = errors;
    #100000;
    pll_a_locked = 1'b1;
    #37001;
    pll_b_locked = 1'b1;
    #50002;
    host_reset_n = 1'b1;
    cause = $time;
    osc_cycles = 0;
    while (domain_rst != 4'b0 && osc_cycles < 200) begin
      @(posedge clk_osc);
      osc_cycles = osc_cycles + 1;
    end
    $display("  released %0d clk_osc cycles after the host reset", osc_cycles);
    check("release after host reset and lock", errors == start_errors && domain_rst == 4'b0 &&
          !dut.rst_osc && osc_cycles >= SETTLE);

    // Soft reset of each domain alone
    repeat (5) @(posedge clk_osc);
    soft_case("soft reset of clk_ctl alone", 4'b0001);
    soft_case("soft reset of clk_render alone", 4'b0010);
    soft_case("soft reset of clk_mem alone", 4'b0100);
    soft_case("soft reset of clk_pix alone", 4'b1000);

    // Soft resets that include clk_ctl with others in the same cycle
    soft_case("soft reset of clk_ctl and clk_render together", 4'b0011);
    soft_case("soft reset of every domain", 4'b1111);

    // A repeated soft reset restarts the hold
    start_errors = errors;
    fork
      soft_pulse(4'b0100);
      begin
        repeat (12) @(posedge clk_osc);
        soft_pulse(4'b0100);
      end
    join
    wait_all_released(HOLD + ANNOUNCE + 10);
    $display("  repeated clk_mem soft reset held %0d ns", (rst_fall[2] - rst_rise[2]) / 1000);
    check("repeated soft reset extends the hold",
          errors == start_errors && rst_fall[2] - rst_rise[2] >= (HOLD + 10) * 2 * OSC_HALF);

    // Host reset asserts every domain at once, even with clk_render stopped
    start_errors = errors;
    repeat (3) @(posedge clk_osc);
    render_run = 1'b0;
    #(7 * 5556 + 1);
    host_reset_n = 1'b0;
    cause = $time;
    #1;
    check("host reset asserts every domain without a clock",
          domain_rst == 4'hf && rst_rise[0] == cause && rst_rise[1] == cause &&
          rst_rise[2] == cause && rst_rise[3] == cause);
    #200001;
    render_run = 1'b1;
    host_reset_n = 1'b1;
    wait_all_released(SETTLE + 20);
    check("release after host reset", errors == start_errors && domain_rst == 4'b0);

    // Loss of PLL B lock resets every domain
    start_errors = errors;
    repeat (7) @(posedge clk_osc);
    #4001;
    pll_b_locked = 1'b0;
    cause = $time;
    #1;
    check("lost lock asserts every domain at once",
          domain_rst == 4'hf && rst_rise[0] == cause && rst_rise[3] == cause);
    #300001;
    pll_b_locked = 1'b1;
    cause = $time;
    wait_all_released(SETTLE + 20);
    check("release after the lock returns",
          errors == start_errors && domain_rst == 4'b0 && rst_fall[0] - cause >= SETTLE * 2 * OSC_HALF);

    // A one-nanosecond drop of PLL A lock still resets every domain fully
    start_errors = errors;
    release_total = releases[0] + releases[1] + releases[2] + releases[3];
    repeat (5) @(posedge clk_osc);
    #2002;
    pll_a_locked = 1'b0;
    #1000;
    pll_a_locked = 1'b1;
    cause = $time;
    wait_all_released(SETTLE + 20);
    $display("  lock glitch: render released %0d ns after the lock returned", (rst_fall[1] - cause) / 1000);
    check("lock glitch resets every domain until the PLLs settle",
          errors == start_errors && domain_rst == 4'b0 && rst_fall[1] - cause >= SETTLE * 2 * OSC_HALF &&
          releases[0] + releases[1] + releases[2] + releases[3] == release_total + 4);

    // A soft reset during a lock loss is dropped, not replayed afterwards
    start_errors = errors;
    repeat (3) @(posedge clk_osc);
    #1001;
    pll_a_locked = 1'b0;
    soft_pulse(4'b0010);
    #100000;
    pll_a_locked = 1'b1;
    wait_all_released(SETTLE + 20);
    cause = $time;
    repeat (HOLD + 8) @(posedge clk_osc);
    check("no soft reset replayed after a lock loss",
          errors == start_errors && domain_rst == 4'b0 && rst_rise[1] < cause);

    check("no soft assertion or release away from the own clock and no unknown output", errors == 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "reset_ctrl_tb failed");
    $finish(0);
  end

  initial begin
    #1000000000;
    $display("reset_ctrl_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "reset_ctrl_tb timed out");
  end

endmodule
