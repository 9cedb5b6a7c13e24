// Host port testbench

`timescale 1ns / 1ps

module host_port_tb;

  // Clocks
  real ctl_half    = 10.0;
  real render_half = 5.5556;
  real pix_half    = 15.0;

  reg clk_ctl    = 1'b0;
  reg clk_render = 1'b0;
  reg clk_pix    = 1'b0;

  always #(ctl_half) clk_ctl = ~clk_ctl;

  initial begin
    #3.1;
    forever #(render_half) clk_render = ~clk_render;
  end

  initial begin
    #7.3;
    forever #(pix_half) clk_pix = ~clk_pix;
  end

  // Host timing, 50 MHz SCLK by default
  real sclk_half = 10.0;
  real cs_setup  = 10.0;
  real cs_hold   = 5.0;
  real cs_high   = 100.0;

  // Worst-case host timing of the host budget at the pins, in the
  // testbench's zero-delay time. Host data reaches the engine's flops
  // host_drive_ns after the falling edge. Read data reaches the host between
  // read_early_ns and read_late_ns after the engine's clock edge, so the bus
  // must not change from setup plus read_late_ns before the host's rising
  // edge to read_early_ns less hold before it.
  real host_drive_ns = 8.0;
  real read_early_ns = 5.9;
  real read_late_ns  = 11.5;
  real host_setup_ns = 3.0;
  real host_hold_ns  = 1.0;

  initial begin
    if ($value$plusargs("sclk_half_ns=%f", sclk_half))
      $display("host_port_tb: SCLK half period from the command line");
    if ($value$plusargs("cs_high_ns=%f", cs_high))
      $display("host_port_tb: CS_N high time from the command line");
  end

  // Domain resets. Each is asserted at once and released on its own clock.
  // They rise after time zero so that every asynchronous reset sees an edge.
  reg hard_reset   = 1'b0;
  reg ctl_reset    = 1'b0;
  reg render_reset = 1'b0;
  reg mem_reset    = 1'b0;
  reg pix_reset    = 1'b0;

  reg rst_ctl_hard = 1'b0;
  reg rst_ctl     = 1'b0;
  reg rst_render  = 1'b0;
  reg rst_mem_ctl = 1'b0;
  reg rst_any_ctl = 1'b0;

  initial begin
    #1;
    hard_reset   = 1'b1;
    ctl_reset    = 1'b1;
    render_reset = 1'b1;
    mem_reset    = 1'b1;
    pix_reset    = 1'b1;
  end

  always @(posedge clk_ctl or posedge hard_reset)
    if (hard_reset) rst_ctl_hard <= 1'b1; else rst_ctl_hard <= 1'b0;

  always @(posedge clk_ctl or posedge ctl_reset)
    if (ctl_reset) rst_ctl <= 1'b1; else rst_ctl <= 1'b0;

  always @(posedge clk_render or posedge render_reset)
    if (render_reset) rst_render <= 1'b1; else rst_render <= 1'b0;

  always @(posedge clk_ctl or posedge mem_reset)
    if (mem_reset) rst_mem_ctl <= 1'b1; else rst_mem_ctl <= 1'b0;

  wire other_reset = render_reset | mem_reset | pix_reset;

  always @(posedge clk_ctl or posedge other_reset)
    if (other_reset) rst_any_ctl <= 1'b1; else rst_any_ctl <= 1'b0;

  // QSPI pins, with a pull-down where nobody drives
  reg        qspi_sclk = 1'b0;
  reg        qspi_cs_n = 1'b1;
  reg  [3:0] host_drive = 4'd0;
  reg        host_oe = 1'b0;
  wire [3:0] target_drive;
  wire       target_oe;
  wire [3:0] qspi_io = host_oe ? host_drive : (target_oe ? target_drive : 4'd0);
  integer    contention = 0;

  always @(posedge qspi_sclk or negedge qspi_sclk)
    if (host_oe && target_oe)
      contention = contention + 1;

  // Count the clk_ctl cycles in which a W1C clear meets a hardware set of
  // the same bit, and check the bit one cycle later
  integer    irq_collisions = 0;
  integer    error_collisions = 0;
  integer    collisions_lost = 0;
  reg        irq_collided = 1'b0;
  reg        error_collided = 1'b0;
  reg  [8:0] collided_line = 9'd0;

  always @(posedge clk_ctl) begin
    if (irq_collided && dut.ctl.irq_status !== 1'b1)
      collisions_lost = collisions_lost + 1;
    if (error_collided && (dut.ctl.error[4] !== 1'b1 || dut.ctl.range_line_q !== collided_line))
      collisions_lost = collisions_lost + 1;
    irq_collided = dut.ctl.write_irq && dut.ctl.write_data_q[0] && dut.ctl.frame_event;
    error_collided = dut.ctl.write_error && dut.ctl.write_data_q[4] && dut.ctl.report_event &&
                     dut.ctl.range_hit;
    collided_line = dut.ctl.range_line;
    if (irq_collided)
      irq_collisions = irq_collisions + 1;
    if (error_collided)
      error_collisions = error_collisions + 1;
  end

  // Count the reads that the port drives
  integer drive_starts = 0;

  always @(posedge target_oe)
    drive_starts = drive_starts + 1;

  // Time the last change of the bus for the read window check
  realtime io_changed = 0.0;
  reg      read_window = 1'b0;
  integer  read_timing_misses = 0;

  // Wait on the bus in a loop, because Verilator runs an always block with
  // a bare sensitivity list as logic and never advances its time stamp
  initial
    forever begin
      @(qspi_io);
      io_changed = $realtime;
    end

  // Geometry model
  reg         geom_stall = 1'b0;
  reg         geom_random = 1'b0;
  reg         auto_drain = 1'b1;
  reg         list_ready = 1'b1;
  reg         geom_parse_error = 1'b0;
  reg         geom_drained = 1'b0;
  wire        list_valid;
  wire [1:0]  list_kind;
  wire [31:0] list_word;
  integer     geom_count = 0;
  integer     drain_timer = 0;
  reg  [1:0]  geom_kind [0:4095];
  reg  [31:0] geom_word [0:4095];

  always @(posedge clk_ctl) begin
    geom_drained <= 1'b0;
    if (list_valid && list_ready) begin
      geom_kind[geom_count] = list_kind;
      geom_word[geom_count] = list_word;
      geom_count = geom_count + 1;
      if (list_kind == 2'd2 && auto_drain)
        drain_timer = 40;
    end
    if (drain_timer > 0) begin
      drain_timer = drain_timer - 1;
      if (drain_timer == 0)
        geom_drained <= 1'b1;
    end
    list_ready <= !geom_stall && (!geom_random || ($urandom % 4) != 0);
  end

  // Texture memory model
  reg         mem_stall = 1'b0;
  reg         texw_ready = 1'b1;
  reg         mem_texw_lost = 1'b0;
  wire        texw_valid;
  wire [18:0] texw_addr;
  wire [63:0] texw_data;
  integer     mem_count = 0;
  reg  [18:0] mem_addr [0:1023];
  reg  [63:0] mem_data [0:1023];

  always @(posedge clk_ctl) begin
    if (texw_valid && texw_ready) begin
      mem_addr[mem_count] = texw_addr;
      mem_data[mem_count] = texw_data;
      mem_count = mem_count + 1;
    end
    texw_ready <= !mem_stall && (($urandom % 3) != 0);
  end

  // Walker and post model: take a complete list of the other half at the
  // frame start, apply its log, then change the front half
  reg         frame_start_toggle = 1'b0;
  reg         frame_report_toggle = 1'b0;
  reg         list_swapped_toggle = 1'b0;
  reg         swap_idle = 1'b1;
  reg         swap_pending = 1'b0;
  reg         apply_hold = 1'b0;
  reg  [10:0] apply_base = 11'd0;
  reg  [9:0]  apply_count = 10'd0;
  reg         range_hit = 1'b0;
  reg  [8:0]  range_line = 9'd0;
  reg         time_hit = 1'b0;
  reg  [8:0]  time_line = 9'd0;
  reg         next_range_hit = 1'b0;
  reg  [8:0]  next_range_line = 9'd0;
  reg         next_time_hit = 1'b0;
  reg  [8:0]  next_time_line = 9'd0;
  reg  [8:0]  log_raddr = 9'd0;
  wire [9:0]  log_count;
  wire [10:0] log_pending = dut.log_ctl.tail - dut.log_ctl.head;
  wire [32:0] log_rdata;
  wire        list_complete;
  wire        complete_half;
  wire [10:0] complete_base;
  wire [9:0]  complete_count;
  wire        back_half;

  reg  [23:0] displayed [0:511];
  reg  [1:0]  frame_sync = 2'd0;
  reg         frame_seen = 1'b0;
  reg  [1:0]  complete_sync = 2'd0;
  reg         applying = 1'b0;
  reg         apply_first = 1'b0;
  reg  [9:0]  apply_total = 10'd0;
  reg  [9:0]  apply_issued = 10'd0;
  reg  [9:0]  apply_done = 10'd0;
  reg  [1:0]  apply_pipe = 2'd0;
  integer     walker_swaps = 0;
  integer     applied_entries = 0;
  reg         walker_front = 1'b0;
  reg         walker_front_valid = 1'b0;

  always @(posedge clk_render) begin
    swap_idle     <= !swap_pending && !complete_sync[1];
    frame_sync    <= {frame_sync[0], frame_start_toggle};
    frame_seen    <= frame_sync[1];
    complete_sync <= {complete_sync[0], list_complete};
    if (rst_render) begin
      applying   <= 1'b0;
      apply_pipe <= 2'd0;
    end else begin
      if (frame_sync[1] != frame_seen) begin
        range_hit           <= next_range_hit;
        range_line          <= next_range_line;
        time_hit            <= next_time_hit;
        time_line           <= next_time_line;
        frame_report_toggle <= ~frame_report_toggle;
        if (!swap_pending && complete_sync[1] && complete_half != walker_front) begin
          apply_base   <= complete_base;
          apply_count  <= complete_count;
          swap_pending <= 1'b1;
          applying     <= 1'b1;
          apply_first  <= 1'b1;
        end else if (swap_pending) begin
          applying     <= 1'b1;
          apply_first  <= 1'b1;
        end
      end
      apply_pipe <= {apply_pipe[0], 1'b0};
      if (applying && !apply_hold) begin
        if (apply_first) begin
          apply_first  <= 1'b0;
          apply_total  <= log_count;
          apply_issued <= 10'd0;
          apply_done   <= 10'd0;
        end else if (apply_issued != apply_total) begin
          log_raddr    <= apply_issued[8:0];
          apply_issued <= apply_issued + 10'd1;
          apply_pipe   <= {apply_pipe[0], 1'b1};
        end else if (apply_done == apply_total && apply_pipe == 2'd0) begin
          applying            <= 1'b0;
          swap_pending        <= 1'b0;
          list_swapped_toggle <= ~list_swapped_toggle;
          walker_front        <= ~walker_front;
          walker_front_valid  <= 1'b1;
          walker_swaps        = walker_swaps + 1;
        end
        if (apply_pipe[1]) begin
          displayed[log_rdata[32:24]] = log_rdata[23:0];
          apply_done      <= apply_done + 10'd1;
          applied_entries = applied_entries + 1;
        end
      end
    end
  end

  // Device under test
  wire       host_rdy;
  wire       host_irq_n;
  wire [4:0] soft_reset;

  host_port dut (
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io_in(qspi_io),
    .qspi_io_out(target_drive), .qspi_io_oe(target_oe),
    .clk_ctl(clk_ctl), .rst_ctl(rst_ctl), .rst_ctl_hard(rst_ctl_hard), .clk_render(clk_render),
    .rst_mem_ctl(rst_mem_ctl), .rst_any_ctl(rst_any_ctl),
    .host_rdy(host_rdy), .host_irq_n(host_irq_n), .soft_reset(soft_reset),
    .list_valid(list_valid), .list_ready(list_ready), .list_kind(list_kind), .list_word(list_word),
    .geom_parse_error(geom_parse_error), .geom_drained(geom_drained),
    .texw_valid(texw_valid), .texw_ready(texw_ready), .texw_addr(texw_addr), .texw_data(texw_data),
    .mem_texw_lost(mem_texw_lost),
    .list_complete(list_complete), .complete_half(complete_half), .complete_base(complete_base),
    .complete_count(complete_count), .list_swapped_toggle(list_swapped_toggle), .swap_idle(swap_idle),
    .front_valid_render(walker_front_valid), .back_half(back_half),
    .frame_start_toggle(frame_start_toggle), .frame_report_toggle(frame_report_toggle),
    .range_hit(range_hit), .range_line(range_line), .time_hit(time_hit), .time_line(time_line),
    .apply_base(apply_base), .apply_count(apply_count),
    .log_count(log_count), .log_raddr(log_raddr), .log_rdata(log_rdata));

  // Time the swap acknowledge against the end of the last clk_ctl reset, in
  // clk_ctl cycles, negative while the reset is still asserted
  integer ctl_cycles_since_reset = 0;
  integer arrival_after_reset = 0;

  always @(posedge clk_ctl) begin
    if (rst_ctl)
      ctl_cycles_since_reset = -1000;
    else if (ctl_cycles_since_reset < 0)
      ctl_cycles_since_reset = 0;
    else
      ctl_cycles_since_reset = ctl_cycles_since_reset + 1;
    if (dut.ctl.swap_arrived === 1'b1)
      arrival_after_reset = rst_ctl ? -1 : ctl_cycles_since_reset;
  end

  // Count clk_ctl cycles from the end of the pin reset to the end of the
  // shadow clear and to RDY
  integer hard_cycles = 0;
  integer clear_cycles = -1;
  integer clear_writes = 0;
  integer rdy_cycles = -1;

  always @(posedge clk_ctl) begin
    if (rst_ctl_hard) begin
      hard_cycles  = 0;
      clear_cycles = -1;
      clear_writes = 0;
      rdy_cycles   = -1;
    end else begin
      hard_cycles = hard_cycles + 1;
      if (dut.log_ctl.replay_busy === 1'b0 && clear_cycles < 0)
        clear_cycles = hard_cycles - 1;
      if (clear_cycles < 0 && dut.shadow_we === 1'b1)
        clear_writes = clear_writes + 1;
      if (host_rdy === 1'b1 && rdy_cycles < 0)
        rdy_cycles = hard_cycles - 1;
    end
  end

  // Raise a geometry parse error in the clk_ctl cycle in which the next
  // staged register write or the next transfer end is acted on
  reg     discard_on_write = 1'b0;
  reg     discard_on_end = 1'b0;
  integer write_discard_meets = 0;
  integer commit_discard_meets = 0;

  always @(negedge clk_ctl)
    if ((discard_on_write && dut.ctl.write_event === 1'b1) ||
        (discard_on_end && dut.ctl.transfer_end === 1'b1)) begin
      discard_on_write = 1'b0;
      discard_on_end = 1'b0;
      @(posedge clk_ctl);
      #1 geom_parse_error = 1'b1;
      @(posedge clk_ctl);
      #1 geom_parse_error = 1'b0;
    end

  always @(negedge clk_ctl) begin
    if (dut.ctl.log_write_valid === 1'b1 && dut.ctl.log_discard === 1'b1)
      write_discard_meets = write_discard_meets + 1;
    if (dut.ctl.list_commit_valid === 1'b1 && dut.ctl.list_drop === 1'b1)
      commit_discard_meets = commit_discard_meets + 1;
  end

  // Soft reset pulses seen at the port
  integer soft_pulses [0:4];
  integer soft_index;

  initial
    for (soft_index = 0; soft_index < 5; soft_index = soft_index + 1)
      soft_pulses[soft_index] = 0;

  always @(posedge clk_ctl)
    for (int i = 0; i < 5; i++)
      if (soft_reset[i])
        soft_pulses[i] = soft_pulses[i] + 1;

  // Reset clk_ctl on a bit 0 pulse when asked. The reset controller does the
  // same through clk_osc, 100 to 180 ns after the pulse.
  reg emulate_ctl_soft = 1'b0;

  always @(posedge clk_ctl)
    if (soft_reset[0] && emulate_ctl_soft)
      fork
        begin
          #160;
          ctl_reset = 1'b1;
          #400;
          ctl_reset = 1'b0;
        end
      join_none

  // Results
  integer passed = 0;
  integer failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) begin
      passed = passed + 1;
      $display("PASS %0s", name);
    end else begin
      failed = failed + 1;
      $display("FAIL %0s (at %0t)", name, $time);
    end
  endtask

  // Register addresses
  localparam [15:0] REG_ID         = 16'h0000;
  localparam [15:0] REG_STATUS     = 16'h0001;
  localparam [15:0] REG_ERROR      = 16'h0002;
  localparam [15:0] REG_RANGE_LINE = 16'h0003;
  localparam [15:0] REG_TIME_LINE  = 16'h0004;
  localparam [15:0] REG_CREDIT     = 16'h0005;
  localparam [15:0] REG_IRQ_STATUS = 16'h0006;
  localparam [15:0] REG_IRQ_ENABLE = 16'h0007;
  localparam [15:0] REG_FRAMES     = 16'h0008;
  localparam [15:0] REG_SWAPS      = 16'h0009;
  localparam [15:0] REG_WATCHDOG   = 16'h000A;
  localparam [15:0] REG_SOFT_RESET = 16'h000B;
  localparam [15:0] REG_BG_COLOR   = 16'h0010;
  localparam [15:0] REG_FOG_COLOR  = 16'h0011;
  localparam [15:0] REG_FOG_CTRL   = 16'h0012;
  localparam [15:0] REG_EDGE_CTRL  = 16'h0014;
  localparam [15:0] REG_TOON       = 16'h0020;
  localparam [15:0] REG_PALETTE    = 16'h0100;

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] BUILDING = 3'd1;
  localparam [2:0] BAD      = 3'd2;
  localparam [2:0] DRAINING = 3'd3;
  localparam [2:0] COMPLETE = 3'd4;

  // QSPI host
  reg [63:0] burst [0:127];
  integer    nibbles_sent = 0;

  task automatic select();
    qspi_cs_n = 1'b0;
    nibbles_sent = 0;
    #(cs_setup);
  endtask

  task automatic deselect();
    #(cs_hold);
    qspi_cs_n = 1'b1;
    host_oe = 1'b0;
    #(cs_high);
  endtask

  task automatic send_nibble(input [3:0] nibble);
    #(host_drive_ns);
    host_drive = nibble;
    host_oe = 1'b1;
    #(sclk_half - host_drive_ns);
    qspi_sclk = 1'b1;
    #(sclk_half);
    qspi_sclk = 1'b0;
    nibbles_sent = nibbles_sent + 1;
  endtask

  // Sample where the host's window ends, and fail a read nibble whose bus
  // changed inside the window
  task automatic receive_nibble(output [3:0] nibble);
    real lead;
    real since;
    lead = read_early_ns - host_hold_ns;
    host_oe = 1'b0;
    #(sclk_half - lead);
    nibble = qspi_io;
    since = $realtime - io_changed;
    if (read_window && since < host_setup_ns + read_late_ns - lead) begin
      read_timing_misses = read_timing_misses + 1;
      if (read_timing_misses <= 3)
        $display("  read nibble changed %0.1f ns before the host's rising edge, window %0.1f to %0.1f ns",
                 since + lead, host_setup_ns + read_late_ns, lead);
    end
    #(lead);
    qspi_sclk = 1'b1;
    #(sclk_half);
    qspi_sclk = 1'b0;
    nibbles_sent = nibbles_sent + 1;
  endtask

  task automatic send_value(input [63:0] value, input integer nibbles);
    for (int i = nibbles - 1; i >= 0; i--)
      send_nibble(value[4*i +: 4]);
  endtask

  task automatic wait_ready(input string what);
    integer waited;
    waited = 0;
    while (host_rdy !== 1'b1 && waited < 200000) begin
      #10;
      waited = waited + 1;
    end
    if (host_rdy !== 1'b1)
      check({what, ": RDY high before the burst"}, 1'b0);
  endtask

  task automatic reg_write(input [15:0] address, input [31:0] data);
    select();
    send_value(8'h02, 2);
    send_value(address, 4);
    send_value(data, 8);
    deselect();
  endtask

  // Several words in one transfer, from burst[]
  task automatic reg_write_words(input [15:0] address, input integer count);
    select();
    send_value(8'h02, 2);
    send_value(address, 4);
    for (int i = 0; i < count; i++)
      send_value(burst[i], 8);
    deselect();
  endtask

  task automatic reg_read(input [15:0] address, output [31:0] data);
    reg [3:0] nibble;
    select();
    send_value(8'h0B, 2);
    send_value(address, 4);
    for (int i = 0; i < 16; i++)
      receive_nibble(nibble);
    data = 32'd0;
    read_window = 1'b1;
    for (int i = 0; i < 8; i++) begin
      receive_nibble(nibble);
      data = {data[27:0], nibble};
    end
    read_window = 1'b0;
    deselect();
  endtask

  task automatic expect_read(input string name, input [15:0] address, input [31:0] expected);
    reg [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      $display("  read %04h gave %08h, expected %08h", address, value, expected);
    check(name, value === expected);
  endtask

  task automatic expect_status(input string name, input [2:0] state, input bit front);
    expect_read(name, REG_STATUS, {26'd0, 1'b0, 1'b1, front, state});
  endtask

  task automatic command(input [7:0] code);
    select();
    send_value(code, 2);
    deselect();
  endtask

  task automatic list_start();
    command(8'h10);
  endtask

  task automatic list_end();
    command(8'h12);
  endtask

  task automatic list_data(input string name, input integer count, input bit force_send);
    if (!force_send)
      wait_ready(name);
    select();
    send_value(8'h11, 2);
    for (int i = 0; i < count; i++)
      send_value(burst[i], 8);
    deselect();
  endtask

  task automatic tex_data(input string name, input [23:0] address, input integer count, input bit force_send);
    if (!force_send)
      wait_ready(name);
    select();
    send_value(8'h20, 2);
    send_value(address, 6);
    for (int i = 0; i < count; i++)
      send_value(burst[i], 16);
    deselect();
  endtask

  task automatic fill_burst(input [31:0] seed, input integer count);
    for (int i = 0; i < count; i++)
      burst[i] = {seed ^ 32'hA5A50000, seed + i[31:0]};
  endtask

  // Panel frame start, then time for the swap and the log
  task automatic frame_start();
    @(posedge clk_pix);
    frame_start_toggle <= ~frame_start_toggle;
    #3000;
  endtask

  task automatic ctl_cycles(input integer count);
    repeat (count) @(posedge clk_ctl);
  endtask

  task automatic wait_complete(input string name);
    integer waited;
    waited = 0;
    while (list_complete !== 1'b1 && waited < 1000) begin
      ctl_cycles(10);
      waited = waited + 1;
    end
    check(name, list_complete === 1'b1);
  endtask

  task automatic parse_error();
    @(posedge clk_ctl);
    geom_parse_error <= 1'b1;
    @(posedge clk_ctl);
    geom_parse_error <= 1'b0;
  endtask

  task automatic release_all();
    #1;
    hard_reset = 1'b0;
    ctl_reset = 1'b0;
    render_reset = 1'b0;
    mem_reset = 1'b0;
    pix_reset = 1'b0;
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h1FF);
  endtask

  // Search the captured list items
  function automatic integer count_kind(input integer from, input [1:0] kind);
    integer total;
    total = 0;
    for (int i = from; i < geom_count; i++)
      if (geom_kind[i] == kind)
        total = total + 1;
    return total;
  endfunction

  function automatic bit has_word(input integer from, input [31:0] word);
    has_word = 1'b0;
    for (int i = from; i < geom_count; i++)
      if (geom_kind[i] == 2'd0 && geom_word[i] == word)
        has_word = 1'b1;
  endfunction

  // Finish the list under construction and wait until it is complete
  task automatic finish_list(input string name, input [31:0] seed, input integer count);
    fill_burst(seed, count);
    list_data(name, count, 1'b0);
    list_end();
    wait_complete({name, ": complete"});
  endtask

  // Build a small good list
  task automatic good_list(input string name, input [31:0] seed, input integer count);
    list_start();
    finish_list(name, seed, count);
  endtask

  // Reset clk_ctl for about as long as the reset controller holds it
  task automatic pulse_ctl_reset();
    ctl_reset = 1'b1;
    #1300;
    ctl_reset = 1'b0;
  endtask

  // Wait for RDY and fail if the shadow replay is still running then
  task automatic wait_ready_after_replay(input string name);
    wait_ready(name);
    check({name, ": RDY only once the replay has ended"}, dut.log_ctl.replay_busy === 1'b0);
  endtask

  // Swap a list whose log writes palette entries 0 to 255 twice, the second
  // time with the value seed + entry, and reset clk_ctl when the shadow
  // replay reaches the given entry of the 512
  task automatic replay_reset(input string name, input integer entry, input [15:0] seed);
    list_start();
    for (int half = 0; half < 4; half++) begin
      for (int i = 0; i < 128; i++)
        burst[i] = {16'd0, (half < 2 ? 16'h4000 : seed) + 16'(128 * (half % 2) + i)};
      reg_write_words(REG_PALETTE + 16'(128 * (half % 2)), 128);
    end
    finish_list({name, ": list"}, 32'h8F500, 1);
    fork
      frame_start();
      begin
        wait (dut.log_ctl.swap_late === 1'b1);
        @(posedge clk_ctl);
        while (dut.log_ctl.replay_position - dut.log_ctl.apply_base != entry[10:0])
          @(posedge clk_ctl);
        #1;
        $display("  clk_ctl reset at entry %0d of the replay", entry);
        pulse_ctl_reset();
      end
    join
    wait_ready_after_replay(name);
    expect_read({name, ": palette 0 displayed"}, REG_PALETTE, {16'd0, seed});
    expect_read({name, ": palette 127 displayed"}, REG_PALETTE + 16'd127, {16'd0, seed + 16'd127});
    expect_read({name, ": palette 255 displayed"}, REG_PALETTE + 16'd255, {16'd0, seed + 16'd255});
    expect_read({name, ": SWAPS cleared after a swap acknowledged before the reset"}, REG_SWAPS, 32'd0);
  endtask

  // Tests
  reg [31:0] value;
  reg        held_half;
  reg [10:0] held_base;
  reg [9:0]  held_count;
  integer    mark;
  integer    mem_mark;
  integer    swaps_before;
  integer    entries_before;
  integer    frames_base;
  integer    new_counts;
  bit        ok;

  initial begin
    for (int i = 0; i < 512; i++)
      displayed[i] = 24'd0;
    $display("host_port_tb: SCLK %0.1f MHz, CS_N high %0.0f ns", 500.0 / sclk_half, cs_high);

    // Power-up
    #200;
    release_all();
    #400;
    check("RDY low while the shadow is cleared", host_rdy === 1'b0);
    wait_ready("power-up");
    ctl_cycles(1);
    $display("  shadow clear of %0d writes ended %0d clk_ctl cycles after the pin reset, RDY after %0d",
             clear_writes, clear_cycles, rdy_cycles);
    check("shadow clear writes every entry once", clear_writes == 512 && clear_cycles == 513);
    check("RDY after power-up", host_rdy === 1'b1);
    check("IRQ_N high after power-up", host_irq_n === 1'b1);

    // ---------------------------------------------------------------------
    $display("-- registers");
    expect_read("ID", REG_ID, 32'h50494C31);
    expect_status("STATUS after reset", IDLE, 1'b0);
    expect_read("ERROR after reset", REG_ERROR, 32'd0);
    expect_read("CREDIT empty", REG_CREDIT, {8'd0, 8'd128, 5'd0, 11'd1024});
    expect_read("IRQ_ENABLE reset value", REG_IRQ_ENABLE, 32'd1);
    expect_read("WATCHDOG reset value", REG_WATCHDOG, 32'd8);
    reg_write(REG_WATCHDOG, 32'hFFFF_FF05);
    expect_read("WATCHDOG write", REG_WATCHDOG, 32'd5);
    reg_write(REG_IRQ_ENABLE, 32'd0);
    expect_read("IRQ_ENABLE write", REG_IRQ_ENABLE, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'd1);
    reg_write(REG_ID, 32'h12345678);
    expect_read("ID ignores writes", REG_ID, 32'h50494C31);
    expect_read("unlisted register reads zero", 16'h0016, 32'd0);
    expect_read("SHADOW_LEVEL reset value after the clear", 16'h0015, 32'h0010_1010);

    // Refuse render state outside a list
    reg_write(REG_BG_COLOR, 32'h00AB_CDEF);
    expect_read("render state write outside a list sets bit 8", REG_ERROR, 32'h100);
    check("refused write not logged", log_pending == 11'd0);
    reg_write(16'h0016, 32'h0000_0077);
    expect_read("unlisted address outside a list ignored quietly", REG_ERROR, 32'h100);
    clear_errors();

    // ---------------------------------------------------------------------
    $display("-- list burst, drain and swap");
    mark = geom_count;
    list_start();
    expect_status("STATUS building", BUILDING, 1'b0);

    // Log render state in the list and read it back as displayed
    burst[0] = 32'hFF11_2233;
    burst[1] = 32'h0044_5566;
    burst[2] = 32'hFFFF_FFFF;
    reg_write_words(REG_BG_COLOR, 3);
    reg_write(REG_PALETTE + 16'd5, 32'hABCD_1234);
    reg_write(16'h0016, 32'h0000_0077);
    reg_write(16'h0015, 32'hFFE5_C0A1);
    expect_read("render state not displayed before a swap", REG_BG_COLOR, 32'd0);
    expect_read("SHADOW_LEVEL not displayed before a swap", 16'h0015, 32'h0010_1010);
    check("log counts three listed registers, one palette entry and SHADOW_LEVEL", log_pending == 11'd5);
    expect_read("no error from render state in a list", REG_ERROR, 32'd0);

    fill_burst(32'h1000, 64);
    list_data("list burst", 64, 1'b0);
    auto_drain = 1'b0;
    list_end();
    expect_status("STATUS draining until geometry has drained", DRAINING, 1'b0);
    reg_write(REG_FOG_COLOR, 32'h00DE_AD00);
    expect_read("render state write after LIST_END is refused", REG_ERROR, 32'h100);
    check("write after LIST_END not logged", log_pending == 11'd5);
    clear_errors();
    auto_drain = 1'b1;
    @(posedge clk_ctl);
    geom_drained <= 1'b1;
    @(posedge clk_ctl);
    geom_drained <= 1'b0;
    wait_complete("list complete after drain");
    ok = (geom_count - mark == 66) && geom_kind[mark] == 2'd1 && geom_kind[mark + 65] == 2'd2;
    for (int i = 0; i < 64; i++)
      if (geom_kind[mark + 1 + i] != 2'd0 || geom_word[mark + 1 + i] != burst[i][31:0])
        ok = 1'b0;
    check("geometry sees start, 64 words in order, end", ok);
    expect_status("STATUS complete", COMPLETE, 1'b0);
    reg_write(REG_PALETTE + 16'd5, 32'h0000_4321);
    expect_read("render state write to a complete list is refused", REG_ERROR, 32'h100);
    clear_errors();
    check("back half before the first swap", back_half === 1'b1);
    frame_start();
    check("walker swapped", walker_swaps == 1);
    expect_status("STATUS idle with a front list", IDLE, 1'b1);
    expect_read("SWAPS", REG_SWAPS, 32'd1);
    expect_read("FRAMES", REG_FRAMES, 32'd1);
    check("back half follows the swap", back_half === 1'b0);
    check("log applied by post", displayed[0] == 24'h112233 && displayed[1] == 24'h445566 &&
          displayed[2] == 24'h001F01 && displayed[9'h0F5] == 24'h001234 && displayed[5] == 24'h250021);
    check("post applied five entries", applied_entries == 5);
    expect_read("BG_COLOR displayed", REG_BG_COLOR, 32'h0011_2233);
    expect_read("FOG_CTRL masked", REG_FOG_CTRL, 32'h0000_1F01);
    expect_read("SHADOW_LEVEL displayed and masked", 16'h0015, 32'h0025_0021);
    expect_read("palette entry", REG_PALETTE + 16'd5, 32'h0000_1234);
    check("log empty after the swap", log_pending == 11'd0);
    check("IRQ_N low after a frame start", host_irq_n === 1'b0);
    expect_read("IRQ_STATUS set by the frame start", REG_IRQ_STATUS, 32'd1);
    reg_write(REG_IRQ_STATUS, 32'd1);
    ctl_cycles(3);
    check("IRQ_N high after clearing", host_irq_n === 1'b1);
    expect_read("IRQ_STATUS cleared", REG_IRQ_STATUS, 32'd0);

    $display("-- back-to-back bursts");
    mark = geom_count;
    list_start();
    for (int b = 0; b < 4; b++) begin
      fill_burst(32'h0C000 + b * 32, 20);
      list_data("back-to-back burst", 20, 1'b0);
    end
    list_end();
    wait_complete("back-to-back list complete");
    ok = (geom_count - mark == 82) && geom_kind[mark] == 2'd1 && geom_kind[mark + 81] == 2'd2;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 20; i++)
        if (geom_kind[mark + 1 + b * 20 + i] != 2'd0 || geom_word[mark + 1 + b * 20 + i] != 32'h0C000 + b * 32 + i)
          ok = 1'b0;
    check("four bursts arrive whole and in order", ok);
    expect_read("no error from back-to-back transfers", REG_ERROR, 32'd0);
    frame_start();
    reg_write(REG_IRQ_STATUS, 32'd1);
    fill_burst(32'h63000, 2);
    list_data("data outside a list", 2, 1'b0);
    expect_read("data outside a list sets the parse bit", REG_ERROR, 32'h004);
    clear_errors();
    list_end();
    expect_read("LIST_END outside a list sets the parse bit", REG_ERROR, 32'h004);
    clear_errors();

    // ---------------------------------------------------------------------
    $display("-- texture bursts");
    mem_mark = mem_count;
    fill_burst(32'h7000, 32);
    tex_data("texture burst", 24'hF12345, 32, 1'b0);
    ctl_cycles(300);
    ok = (mem_count - mem_mark == 32);
    for (int i = 0; i < 32; i++)
      if (mem_addr[mem_mark + i] != 19'h12345 + i[18:0] || mem_data[mem_mark + i] != burst[i])
        ok = 1'b0;
    check("32 texture words at consecutive addresses", ok);
    mem_mark = mem_count;
    mem_stall = 1'b1;
    fill_burst(32'h7100, 5);
    tex_data("texture burst A", 24'h00_0010, 5, 1'b0);
    fill_burst(32'h7200, 3);
    tex_data("texture burst B", 24'h07_FFFF, 3, 1'b0);
    expect_read("CREDIT with eight texture words queued", REG_CREDIT, {8'd0, 8'd120, 5'd0, 11'd1024});
    mem_stall = 1'b0;
    ctl_cycles(200);
    ok = (mem_count - mem_mark == 8) &&
         mem_addr[mem_mark] == 19'h00010 && mem_addr[mem_mark + 4] == 19'h00014 &&
         mem_addr[mem_mark + 5] == 19'h7FFFF && mem_addr[mem_mark + 6] == 19'h00000 &&
         mem_data[mem_mark + 7] == {32'h7200 ^ 32'hA5A50000, 32'h7202};
    check("two queued bursts keep their own addresses", ok);

    $display("-- framing reset with a committed texture burst queued");
    mem_mark = mem_count;
    mem_stall = 1'b1;
    fill_burst(32'h7300, 4);
    tex_data("texture burst before bit 4", 24'h00_0200, 4, 1'b0);
    reg_write(REG_SOFT_RESET, 32'h10);
    ctl_cycles(10);
    wait_ready("first transfer after bit 4");
    expect_read("CREDIT keeps the committed burst through bit 4", REG_CREDIT, {8'd0, 8'd124, 5'd0, 11'd1024});
    mem_stall = 1'b0;
    ctl_cycles(200);
    ok = (mem_count - mem_mark == 4) && mem_addr[mem_mark] == 19'h00200 &&
         mem_data[mem_mark + 3] == {32'h7300 ^ 32'hA5A50000, 32'h7303};
    check("committed burst delivered after bit 4", ok);

    // ---------------------------------------------------------------------
    $display("-- list FIFO overrun dropped whole");
    clear_errors();
    geom_stall = 1'b1;
    mark = geom_count;
    list_start();
    for (int b = 0; b < 16; b++) begin
      fill_burst(32'h20000 + b * 64, 64);
      list_data("fill", 64, 1'b0);
    end
    ctl_cycles(10);
    check("RDY low with the list FIFO full", host_rdy === 1'b0);
    expect_read("CREDIT with the list FIFO full", REG_CREDIT, {8'd0, 8'd128, 5'd0, 11'd0});
    fill_burst(32'h30000, 20);
    list_data("overrun", 20, 1'b1);
    expect_read("list overrun bit", REG_ERROR, 32'h001);
    expect_status("list bad after overrun", BAD, 1'b1);
    geom_stall = 1'b0;
    ctl_cycles(2500);
    check("overrun burst never reaches geometry", !has_word(mark, 32'h30000) && !has_word(mark, 32'h30013));
    check("discard item sent", count_kind(mark, 2'd3) == 1);
    check("flushed words never reach geometry", !has_word(mark, 32'h203FF));
    expect_read("CREDIT after the flush", REG_CREDIT, {8'd0, 8'd128, 5'd0, 11'd1024});
    list_end();
    ctl_cycles(100);
    check("a bad list never completes", list_complete === 1'b0);
    expect_status("LIST_END ignored while bad", BAD, 1'b1);
    expect_read("no parse error for an end while bad", REG_ERROR, 32'h001);

    $display("-- texture FIFO overrun dropped whole");
    clear_errors();
    mem_stall = 1'b1;
    mem_mark = mem_count;
    for (int b = 0; b < 4; b++) begin
      fill_burst(32'h40000 + b * 32, 32);
      tex_data("texture fill", 24'h001000 + b * 32, 32, 1'b0);
    end
    ctl_cycles(10);
    check("RDY low with the texture FIFO full", host_rdy === 1'b0);
    fill_burst(32'h50000, 2);
    tex_data("texture overrun", 24'h002000, 2, 1'b1);
    expect_read("texture overrun bit", REG_ERROR, 32'h002);
    mem_stall = 1'b0;
    ctl_cycles(1500);
    ok = (mem_count - mem_mark == 128);
    for (int i = 0; i < 128; i++)
      if (mem_addr[mem_mark + i] != 19'h01000 + i[18:0])
        ok = 1'b0;
    check("texture FIFO delivers the 128 committed words only", ok);

    // ---------------------------------------------------------------------
    $display("-- framing errors and a cut transfer");
    clear_errors();
    good_list("list before the cut", 32'h60000, 4);
    frame_start();
    mark = geom_count;
    list_start();
    fill_burst(32'h61000, 10);
    list_data("burst before the cut", 10, 1'b0);
    wait_ready("cut");
    select();
    send_value(8'h11, 2);
    send_value(32'h6CC00001, 8);
    send_value(32'h6CC00002, 3);
    deselect();
    expect_read("cut transfer sets the framing bit", REG_ERROR, 32'h004);
    expect_status("cut transfer marks the list bad", BAD, 1'b1);
    ctl_cycles(100);
    check("cut words never reach geometry", !has_word(mark, 32'h6CC00001));
    check("discard after the cut", count_kind(mark, 2'd3) == 1);
    clear_errors();
    command(8'h55);
    expect_read("unknown command", REG_ERROR, 32'h004);
    expect_status("unknown command leaves a bad list bad", BAD, 1'b1);
    clear_errors();
    list_start();
    fill_burst(32'h62000, 65);
    list_data("long burst", 65, 1'b0);
    expect_read("65-word burst is a framing error", REG_ERROR, 32'h004);
    expect_status("65-word burst marks the list bad", BAD, 1'b1);
    clear_errors();
    list_start();
    list_data("empty burst", 0, 1'b0);
    expect_read("empty burst is a framing error", REG_ERROR, 32'h004);
    clear_errors();
    select();
    send_value(8'h10, 2);
    send_value(4'h0, 1);
    deselect();
    expect_read("LIST_START with extra clocks is a framing error", REG_ERROR, 32'h004);
    clear_errors();
    // ---------------------------------------------------------------------
    $display("-- restart, refused start and geometry parse error");
    mark = geom_count;
    list_start();
    fill_burst(32'h64000, 3);
    list_data("first try", 3, 1'b0);
    list_start();
    fill_burst(32'h65000, 2);
    list_data("second try", 2, 1'b0);
    list_end();
    wait_complete("restarted list completes");
    check("restart sends a discard before the new start",
          geom_kind[geom_count - 5] == 2'd3 && geom_kind[geom_count - 4] == 2'd1 &&
          geom_word[geom_count - 3] == 32'h65000 && geom_kind[geom_count - 1] == 2'd2);
    list_start();
    expect_read("start refused while complete", REG_ERROR, 32'h080);
    fill_burst(32'h66000, 2);
    list_data("data after a refused start", 2, 1'b0);
    list_end();
    expect_read("refused list data is ignored quietly", REG_ERROR, 32'h080);
    expect_status("complete list kept", COMPLETE, 1'b1);
    swaps_before = walker_swaps;
    frame_start();
    check("complete list swapped", walker_swaps == swaps_before + 1);
    clear_errors();
    list_start();
    fill_burst(32'h67000, 4);
    list_data("list with a parse error", 4, 1'b0);
    ctl_cycles(50);
    parse_error();
    ctl_cycles(5);
    expect_status("parse error marks the list bad", BAD, 1'b1);
    list_end();
    frame_start();
    check("bad list is not swapped", walker_swaps == swaps_before + 1);
    expect_read("parse error bit", REG_ERROR, 32'h004);
    clear_errors();

    // ---------------------------------------------------------------------
    $display("-- unwritten render state keeps its displayed value");
    list_start();
    reg_write(REG_BG_COLOR, 32'h111111);
    reg_write(REG_FOG_COLOR, 32'h222222);
    finish_list("render list 1", 32'h70000, 2);
    frame_start();
    list_start();
    reg_write(REG_FOG_COLOR, 32'h333333);
    reg_write(REG_TOON + 16'd3, 32'h1FF);
    finish_list("render list 2", 32'h71000, 2);
    frame_start();
    check("TOON entry masked to eight bits", displayed[9'h013] == 24'h0000FF);
    check("post keeps the unwritten entry", displayed[0] == 24'h111111 && displayed[1] == 24'h333333);
    expect_read("unwritten BG_COLOR still displayed", REG_BG_COLOR, 32'h111111);
    expect_read("written FOG_COLOR displayed", REG_FOG_COLOR, 32'h333333);
    list_start();
    reg_write(REG_EDGE_CTRL, 32'h3);
    ctl_cycles(20);
    parse_error();
    ctl_cycles(5);
    reg_write(REG_EDGE_CTRL, 32'h2);
    expect_read("render state write to a bad list is refused", REG_ERROR, 32'h104);
    clear_errors();
    good_list("render list 3", 32'h72000, 2);
    frame_start();
    check("a discarded list takes its log with it", displayed[4] == 24'd0);
    expect_read("EDGE_CTRL not applied after the discard", REG_EDGE_CTRL, 32'd0);
    list_start();
    reg_write(REG_EDGE_CTRL, 32'h1);
    list_start();
    finish_list("restarted render list", 32'h74000, 2);
    frame_start();
    expect_read("a restarted list keeps its log", REG_EDGE_CTRL, 32'h1);
    clear_errors();

    $display("-- log overflow");
    entries_before = applied_entries;
    list_start();
    for (int i = 0; i < 513; i++)
      reg_write(REG_PALETTE + i[15:0] % 16'd256, {16'd0, i[15:0]});
    expect_read("log overflow bit", REG_ERROR, 32'h100);
    check("log holds 512 entries", log_pending == 11'd512);
    finish_list("list after overflow", 32'h73000, 1);
    frame_start();
    #20000;
    check("512 entries applied", applied_entries == entries_before + 512);
    check("last entry wins", displayed[9'h0F0 + 9'd255] == 24'd511 && displayed[9'h0F0] == 24'd256);
    expect_read("palette 255 after the replay", REG_PALETTE + 16'd255, 32'd511);
    clear_errors();

    $display("-- render state write in the cycle of a discard");
    list_start();
    fill_burst(32'h75000, 1);
    list_data("burst before the discarded write", 1, 1'b0);
    ctl_cycles(20);
    discard_on_write = 1'b1;
    reg_write(REG_PALETTE + 16'd7, 32'h1007);
    ctl_cycles(5);
    check("write and discard met in one cycle", write_discard_meets == 1);
    check("write discarded with the log", log_pending == 11'd0);
    expect_read("discard without the log-refused bit", REG_ERROR, 32'h004);
    clear_errors();
    good_list("list after the discarded write", 32'h76000, 2);
    frame_start();
    check("post keeps palette 7", displayed[9'h0F7] == 24'd263);
    expect_read("palette 7 keeps its displayed value", REG_PALETTE + 16'd7, 32'd263);

    $display("-- list burst committed in the cycle of a discard");
    mark = geom_count;
    list_start();
    fill_burst(32'h77000, 2);
    list_data("burst before the discarded burst", 2, 1'b0);
    ctl_cycles(20);
    fill_burst(32'h78000, 4);
    discard_on_end = 1'b1;
    list_data("burst committed with the discard", 4, 1'b0);
    ctl_cycles(20);
    check("commit and discard met in one cycle", commit_discard_meets == 1);
    check("burst of the discard cycle never reaches geometry",
          !has_word(mark, 32'h78000) && !has_word(mark, 32'h78003));
    clear_errors();
    mark = geom_count;
    good_list("list after the discarded burst", 32'h79000, 2);
    check("next list reaches geometry whole",
          count_kind(mark, 2'd1) == 1 && has_word(mark, 32'h79001) && count_kind(mark, 2'd2) == 1);
    frame_start();
    expect_read("CREDIT after the discarded burst", REG_CREDIT, {8'd0, 8'd128, 5'd0, 11'd1024});
    clear_errors();

    // ---------------------------------------------------------------------
    $display("-- frame report and interrupt");
    next_range_hit = 1'b1;
    next_range_line = 9'd77;
    frame_start();
    next_range_line = 9'd99;
    next_time_hit = 1'b1;
    next_time_line = 9'd150;
    frame_start();
    next_range_hit = 1'b0;
    next_time_hit = 1'b0;
    expect_read("range and time bits", REG_ERROR, 32'h030);
    expect_read("first range line kept", REG_RANGE_LINE, 32'd77);
    expect_read("time line", REG_TIME_LINE, 32'd150);
    clear_errors();
    next_range_hit = 1'b1;
    next_range_line = 9'd12;
    frame_start();
    next_range_hit = 1'b0;
    expect_read("range line reloaded after clearing", REG_RANGE_LINE, 32'd12);
    clear_errors();
    reg_write(REG_IRQ_STATUS, 32'd1);

    // ---------------------------------------------------------------------
    $display("-- W1C clear in the cycle of a frame start");
    ok = 1'b1;
    for (int step = 0; step < 24; step++) begin
      mark = irq_collisions;
      fork
        reg_write(REG_IRQ_STATUS, 32'd1);
        begin
          #(270.0 + 2.5 * step);
          frame_start_toggle = ~frame_start_toggle;
        end
      join
      ctl_cycles(5);
      if (irq_collisions != mark) begin
        reg_read(REG_IRQ_STATUS, value);
        if (value !== 32'd1)
          ok = 1'b0;
      end
      reg_write(REG_IRQ_STATUS, 32'd1);
    end
    $display("  %0d of 24 offsets met the frame start in one cycle", irq_collisions);
    check("IRQ_STATUS clear and frame start in one cycle: the set wins", ok && irq_collisions > 0);

    $display("-- W1C clear in the cycle of a frame report");
    ok = 1'b1;
    next_range_hit = 1'b1;
    for (int step = 0; step < 32; step++) begin
      next_range_line = 9'd300;
      frame_start_toggle = ~frame_start_toggle;
      #300;
      next_range_line = 9'd301 + step[8:0];
      mark = error_collisions;
      fork
        reg_write(REG_ERROR, 32'h010);
        begin
          #(230.0 + 2.5 * step);
          frame_start_toggle = ~frame_start_toggle;
        end
      join
      ctl_cycles(5);
      if (error_collisions != mark) begin
        reg_read(REG_ERROR, value);
        if (value !== 32'h010)
          ok = 1'b0;
        reg_read(REG_RANGE_LINE, value);
        if (value !== 32'd301 + step)
          ok = 1'b0;
      end
      clear_errors();
    end
    next_range_hit = 1'b0;
    $display("  %0d of 32 offsets met the frame report in one cycle", error_collisions);
    check("ERROR clear and range overflow in one cycle: the set wins and RANGE_LINE reloads",
          ok && error_collisions > 0);
    check("no collision lost a set", collisions_lost == 0);

    $display("-- FRAMES read while it counts");
    reg_read(REG_FRAMES, value);
    frames_base = value;
    new_counts = 0;
    ok = 1'b1;
    for (int step = 0; step < 24; step++) begin
      fork
        reg_read(REG_FRAMES, value);
        begin
          #(120.0 + 2.5 * step);
          frame_start_toggle = ~frame_start_toggle;
        end
      join
      if (value === frames_base + step + 1)
        new_counts = new_counts + 1;
      else if (value !== frames_base + step)
        ok = 1'b0;
    end
    $display("  %0d of 24 reads saw the new count", new_counts);
    check("FRAMES read in its update returns the old or the new count whole",
          ok && new_counts > 0 && new_counts < 24);
    reg_write(REG_IRQ_STATUS, 32'd1);

    // ---------------------------------------------------------------------
    $display("-- watchdog with CS_N held low in a burst");
    reg_write(REG_WATCHDOG, 32'd2);
    mark = geom_count;
    list_start();
    wait_ready("stalled burst");
    select();
    send_value(8'h11, 2);
    send_value(32'h80000001, 8);
    send_value(32'h80000002, 8);
    send_value(32'h8000, 4);
    frame_start();
    check("no expiry after one frame", host_rdy === 1'b1);
    frame_start();
    check("RDY low while the serial side is held", host_rdy === 1'b0);
    send_value(32'h00038000, 8);
    send_value(32'h80000004, 8);
    check("RDY still low with CS_N low", host_rdy === 1'b0);
    deselect();
    ctl_cycles(10);
    check("RDY back once CS_N has been high", host_rdy === 1'b1);
    expect_read("first transfer after the watchdog", REG_ERROR, 32'h008);
    expect_status("watchdog marks the list bad", BAD, 1'b1);
    check("stalled burst never reaches geometry",
          !has_word(mark, 32'h80000001) && !has_word(mark, 32'h80000004));
    clear_errors();

    $display("-- watchdog with SCLK stopped and CS_N high");
    list_start();
    fill_burst(32'h81000, 3);
    list_data("burst before silence", 3, 1'b0);
    frame_start();
    frame_start();
    check("watchdog handshake ends without an SCLK edge", host_rdy === 1'b1);
    expect_read("first transfer after a silent expiry", REG_ERROR, 32'h008);
    expect_status("silent host: list bad", BAD, 1'b1);
    clear_errors();

    $display("-- watchdog during a stalled register read");
    select();
    send_value(8'h0B, 2);
    send_value(REG_WATCHDOG, 4);
    for (int i = 0; i < 4; i++)
      receive_nibble(value[3:0]);
    frame_start();
    frame_start();
    value = 32'd0;
    for (int i = 0; i < 12; i++)
      receive_nibble(value[3:0]);
    value = 32'd0;
    for (int i = 0; i < 8; i++) begin
      reg [3:0] nibble;
      receive_nibble(nibble);
      value = {value[27:0], nibble};
    end
    check("port stays off the bus after the expiry", value == 32'd0 && target_oe === 1'b0);
    deselect();
    ctl_cycles(10);
    expect_read("first transfer after the expiry in a read", REG_WATCHDOG, 32'd2);
    expect_read("watchdog bit from the read stall", REG_ERROR, 32'h008);

    reg_write(REG_WATCHDOG, 32'd0);
    frame_start();
    frame_start();
    frame_start();
    expect_read("watchdog 0 disables", REG_ERROR, 32'h008);
    clear_errors();
    reg_write(REG_WATCHDOG, 32'd8);

    // ---------------------------------------------------------------------
    $display("-- clk_ctl reset in the middle of a burst");
    if (list_swapped_toggle == 1'b0) begin
      good_list("list to set the swap toggle", 32'h8F000, 1);
      frame_start();
    end
    if (frame_start_toggle == 1'b0)
      frame_start();
    check("swap and frame toggles high before the reset",
          list_swapped_toggle === 1'b1 && frame_start_toggle === 1'b1);
    list_start();
    wait_ready("burst cut by a reset");
    select();
    send_value(8'h11, 2);
    send_value(32'h90000001, 8);
    send_value(32'h9000, 4);
    ctl_reset = 1'b1;
    #100;
    ctl_reset = 1'b0;
    #200;
    check("RDY low until CS_N is seen high", host_rdy === 1'b0);
    send_value(32'h0002, 4);
    deselect();
    ctl_cycles(10);
    check("RDY after the clk_ctl reset", host_rdy === 1'b1);
    expect_status("first transfer after the clk_ctl reset, front list kept", IDLE, 1'b1);
    expect_read("ERROR cleared by the reset", REG_ERROR, 32'd0);
    expect_read("SWAPS cleared, no false swap", REG_SWAPS, 32'd0);
    expect_read("FRAMES cleared, no false frame", REG_FRAMES, 32'd0);
    check("back half still the inverse of the walker front", back_half === ~walker_front);
    expect_read("render state survives the clk_ctl reset", REG_FOG_COLOR, 32'h333333);

    $display("-- clk_ctl reset while the walker applies a swap");
    list_start();
    reg_write(REG_FOG_COLOR, 32'h445566);
    finish_list("list of the interrupted swap", 32'h8F100, 2);
    apply_hold = 1'b1;
    frame_start();
    check("walker holds a sampled swap", swap_pending === 1'b1);
    ctl_reset = 1'b1;
    #100;
    ctl_reset = 1'b0;
    #600;
    check("RDY low while the walker applies the swap", host_rdy === 1'b0);
    apply_hold = 1'b0;
    mark = 0;
    while (host_rdy !== 1'b1 && mark < 200) begin
      ctl_cycles(1);
      mark = mark + 1;
    end
    check("RDY once the swap has finished", host_rdy === 1'b1 && swap_pending === 1'b0);
    check("back half the inverse of the new front", back_half === ~walker_front);
    expect_status("list of the swap is front, back idle", IDLE, 1'b1);
    expect_read("shadow holds the write of the interrupted swap", REG_FOG_COLOR, 32'h445566);
    good_list("list after the interrupted swap", 32'h8F200, 1);
    frame_start();
    ctl_cycles(20);
    expect_status("next list swaps normally", IDLE, 1'b1);
    list_start();
    reg_write(REG_FOG_COLOR, 32'h333333);
    finish_list("list to restore the fog colour", 32'h8F300, 1);
    frame_start();
    ctl_cycles(20);

    $display("-- clk_ctl reset with SCLK stopped");
    ctl_reset = 1'b1;
    #100;
    ctl_reset = 1'b0;
    #300;
    check("hold released without an SCLK edge", host_rdy === 1'b1);
    reg_write(REG_WATCHDOG, 32'd6);
    expect_read("first transfer after an idle reset", REG_WATCHDOG, 32'd6);
    reg_write(REG_WATCHDOG, 32'd8);

    $display("-- clk_ctl reset with a complete list waiting");
    list_start();
    reg_write(REG_FOG_COLOR, 32'h778899);
    reg_write(REG_BG_COLOR, 32'h112233);
    finish_list("list waiting through a reset", 32'h8F400, 1);
    held_half  = complete_half;
    held_base  = complete_base;
    held_count = complete_count;
    check("waiting list carries its two log entries", held_count == 10'd2);
    ctl_reset = 1'b1;
    #100;
    ctl_reset = 1'b0;
    #100;
    check("list_complete cleared by the clk_ctl reset", list_complete === 1'b0);
    check("complete fields hold through a clk_ctl reset",
          complete_half === held_half && complete_base === held_base && complete_count === held_count);
    wait_ready("first transfer after the reset with a waiting list");
    expect_status("waiting list discarded by the reset", IDLE, 1'b1);

    $display("-- clk_ctl reset during the shadow replay");
    replay_reset("reset at the first replay entry", 0, 16'h1000);
    replay_reset("reset at the middle replay entry", 256, 16'h2000);
    replay_reset("reset at the last replay entry", 511, 16'h3000);

    $display("-- clk_ctl reset as the swap acknowledge arrives");
    for (int lead = 0; lead < 10; lead++) begin
      list_start();
      reg_write(REG_FOG_COLOR, {24'h00D0E0, 8'(lead)});
      finish_list("list acknowledged near the reset", 32'h8F700 + lead, 1);
      apply_hold = 1'b1;
      frame_start();
      ctl_reset = 1'b1;
      #600;
      @(posedge clk_ctl);
      apply_hold = 1'b0;
      ctl_cycles(lead);
      ctl_reset = 1'b0;
      wait_ready_after_replay("acknowledge near the reset");
      $display("  walker released %0d cycles before the reset ends, acknowledge arrived %0d cycles after it",
               lead, arrival_after_reset);
      expect_read($sformatf("SWAPS counts the swap, walker released %0d cycles before the reset ends", lead),
                  REG_SWAPS, 32'd1);
      expect_read($sformatf("shadow holds the swap, walker released %0d cycles before the reset ends", lead),
                  REG_FOG_COLOR, {24'h00D0E0, 8'(lead)});
      expect_status("list of the swap is front, back idle", IDLE, 1'b1);
    end

    // ---------------------------------------------------------------------
    $display("-- soft resets");
    list_start();
    fill_burst(32'hA0000, 4);
    list_data("burst before bit 4", 4, 1'b0);
    for (int i = 0; i < 5; i++)
      soft_pulses[i] = 0;
    reg_write(REG_SOFT_RESET, 32'h10);
    ctl_cycles(10);
    check("bit 4 pulse", soft_pulses[4] == 1 && soft_pulses[0] == 0);
    check("RDY after the framing reset", host_rdy === 1'b1);
    expect_status("framing reset marks a building list bad", BAD, 1'b1);
    reg_write(REG_SOFT_RESET, 32'h0E);
    ctl_cycles(10);
    check("domain soft reset pulses", soft_pulses[1] == 1 && soft_pulses[2] == 1 &&
          soft_pulses[3] == 1 && soft_pulses[4] == 1);

    $display("-- REG_READ at once after a framing reset");
    reg_write(REG_SOFT_RESET, 32'h10);
    mark = drive_starts;
    reg_read(REG_WATCHDOG, value);
    check("read in the framing reset is not driven", drive_starts == mark && value == 32'd0);
    wait_ready("read after the framing reset");
    expect_read("read once RDY is high again", REG_WATCHDOG, 32'd8);

    $display("-- REG_READ in flight when a soft reset of clk_ctl lands");
    reg_write(REG_WATCHDOG, 32'd6);
    emulate_ctl_soft = 1'b1;
    reg_write(REG_SOFT_RESET, 32'h01);
    mark = drive_starts;
    reg_read(REG_WATCHDOG, value);
    emulate_ctl_soft = 1'b0;
    check("read cut by the clk_ctl reset is not driven", drive_starts == mark && value == 32'd0);
    wait_ready("read after the clk_ctl soft reset");
    expect_read("read once RDY is high again, WATCHDOG reset", REG_WATCHDOG, 32'd8);

    // ---------------------------------------------------------------------
    $display("-- clk_mem reset while building");
    clear_errors();
    list_start();
    fill_burst(32'hB0000, 4);
    list_data("burst before clk_mem reset", 4, 1'b0);
    mem_reset = 1'b1;
    ctl_cycles(20);
    check("RDY low during clk_mem reset", host_rdy === 1'b0);
    mem_reset = 1'b0;
    ctl_cycles(10);
    check("RDY after clk_mem reset", host_rdy === 1'b1);
    expect_read("memory reset bit", REG_ERROR, 32'h040);
    expect_status("clk_mem reset marks the list bad", BAD, 1'b1);
    clear_errors();
    @(posedge clk_ctl);
    mem_texw_lost <= 1'b1;
    @(posedge clk_ctl);
    mem_texw_lost <= 1'b0;
    expect_read("lost texture writes set the memory reset bit", REG_ERROR, 32'h040);
    clear_errors();

    $display("-- clk_render and clk_pix resets in traffic");
    list_start();
    wait_ready("burst across a render reset");
    select();
    send_value(8'h11, 2);
    send_value(32'hC0000001, 8);
    render_reset = 1'b1;
    send_value(32'hC0000002, 8);
    render_reset = 1'b0;
    send_value(32'hC0000003, 8);
    deselect();
    ctl_cycles(10);
    expect_status("first transfer after a render reset", BUILDING, 1'b1);
    pix_reset = 1'b1;
    ctl_cycles(10);
    check("RDY low during clk_pix reset", host_rdy === 1'b0);
    pix_reset = 1'b0;
    ctl_cycles(10);
    list_end();
    wait_complete("list across render and pixel resets");
    mark = geom_count;
    check("all three words kept", has_word(0, 32'hC0000001) && has_word(0, 32'hC0000003));
    frame_start();
    expect_status("first transfer after a pixel reset", IDLE, 1'b1);

    // ---------------------------------------------------------------------
    $display("-- pin reset with render state displayed and a list building");
    list_start();
    reg_write(16'h0015, 32'h1F0203);
    reg_write(16'h0013, 32'h123456);
    reg_write(REG_BG_COLOR, 32'h405060);
    reg_write(REG_PALETTE + 16'd9, 32'h4321);
    finish_list("list before the pin reset", 32'hD0000, 2);
    frame_start();
    expect_read("SHADOW_LEVEL displayed before the pin reset", 16'h0015, 32'h1F0203);
    list_start();
    reg_write(REG_FOG_COLOR, 32'h0A0B0C);
    hard_reset = 1'b1;
    ctl_reset = 1'b1;
    render_reset = 1'b1;
    mem_reset = 1'b1;
    pix_reset = 1'b1;
    #1000;
    // Reset the walker and post model with the engine
    list_swapped_toggle = 1'b0;
    walker_front = 1'b0;
    walker_front_valid = 1'b0;
    swap_pending = 1'b0;
    for (int i = 0; i < 512; i++)
      displayed[i] = (i == 5) ? 24'h101010 : 24'd0;
    release_all();
    #400;
    check("RDY low while the shadow is cleared after the pin reset", host_rdy === 1'b0);
    wait_ready("pin reset");
    ctl_cycles(1);
    $display("  shadow clear of %0d writes ended %0d clk_ctl cycles after the pin reset, RDY after %0d",
             clear_writes, clear_cycles, rdy_cycles);
    check("shadow clear after the pin reset writes every entry once",
          clear_writes == 512 && clear_cycles == 513);
    expect_read("SHADOW_LEVEL reset value after the pin reset", 16'h0015, 32'h101010);
    expect_read("FOG_START zero after the pin reset", 16'h0013, 32'd0);
    expect_read("BG_COLOR zero after the pin reset", REG_BG_COLOR, 32'd0);
    expect_read("palette zero after the pin reset", REG_PALETTE + 16'd9, 32'd0);
    expect_status("list discarded by the pin reset", IDLE, 1'b0);
    good_list("list after the pin reset", 32'hD1000, 2);
    frame_start();
    expect_read("SHADOW_LEVEL reset value after a swap", 16'h0015, 32'h101010);
    expect_read("BG_COLOR zero after a swap", REG_BG_COLOR, 32'd0);
    expect_read("FOG_COLOR write of the lost list not displayed", REG_FOG_COLOR, 32'd0);

    // ---------------------------------------------------------------------
    $display("-- slow SCLK with stalls in the dummy clocks");
    sclk_half = 71.0;
    expect_read("ID at 7 MHz", REG_ID, 32'h50494C31);
    select();
    send_value(8'h0B, 2);
    send_value(REG_WATCHDOG, 4);
    for (int i = 0; i < 16; i++) begin
      receive_nibble(value[3:0]);
      if (i == 5)
        #2000;
    end
    value = 32'd0;
    for (int i = 0; i < 8; i++) begin
      reg [3:0] nibble;
      receive_nibble(nibble);
      value = {value[27:0], nibble};
    end
    deselect();
    check("read with a stall in the dummy clocks", value == 32'd8);
    sclk_half = 10.0;

    check("no bus contention", contention == 0);
    check("read data meets the host's setup and hold", read_timing_misses == 0);
    $display("host_port_tb: %0d list items, %0d texture writes, %0d log entries applied",
             geom_count, mem_count, applied_entries);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host_port_tb failed");
    $finish(0);
  end

  initial begin
    #20000000;
    $display("host_port_tb: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "host_port_tb timed out");
  end

endmodule
