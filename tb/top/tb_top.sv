// Top-level testbench

// The clocks follow the dividers and the forwarding phase of this clock_gen
`ifndef TB_CLOCK_GEN
`define TB_CLOCK_GEN dut.clocks
`endif

module tb_top #(
  parameter LINES       = 480,
  parameter LINES_TOTAL = 525,
  // Nominal board delays of the SRAM timing budget: tOP and tTR out, tTR and
  // tIB back, with the DELAYF cells at setting 0
  parameter real BOARD_OUT_NS = 2.8,
  parameter real BOARD_IN_NS  = 1.5
);

  timeunit 1ns;
  timeprecision 1ps;

  // Drift a half period on a slow triangular ramp
  function automatic real drifted(input real half_period, input real ppm, input longint edges, input longint ramp);
    longint position;
    real    slope;
    position = edges % (2 * ramp);
    if (position < ramp)
      slope = 2.0 * position / ramp - 1.0;
    else
      slope = 3.0 - 2.0 * position / ramp;
    return half_period * (1.0 + ppm * 1.0e-6 * slope);
  endfunction

  // Oscillator
  real    osc_drift_ppm;
  logic   clk_osc = 1'b0;
  longint osc_edges = 0;

  initial begin
    if (!$value$plusargs("osc_drift_ppm=%f", osc_drift_ppm))
      osc_drift_ppm = 0.0;
  end

  always begin
    #(drifted(20.0, osc_drift_ppm, osc_edges, 997));
    clk_osc = ~clk_osc;
    osc_edges++;
  end

  // PLL outputs, which clock_gen takes through CLOCK_GEN_SOURCE. The periods
  // and the forwarding phase follow the dividers and MEM_FWD_PHASE_STEPS of
  // the instance. clock_gen has a model of its own, but Verilator gives its
  // delayed non-blocking assignment the value at the end of the delay, which
  // shifts a phase longer than half a period by half a period.
  real  clock_drift_ppm;
  real  fwd_delay;
  logic clk_mem = 1'b0;
  logic clk_mem_fwd = 1'b0;
  logic clk_ctl = 1'b0;
  logic clk_pix = 1'b0;
  logic clk_render = 1'b0;
  logic pll_a_locked = 1'b0;
  logic pll_b_locked = 1'b0;

  initial begin
    real vco_a;
    real vco_b;
    real mem_half;
    real ctl_half;
    real pix_half;
    real render_half;
    if (!$value$plusargs("clock_drift_ppm=%f", clock_drift_ppm))
      clock_drift_ppm = 0.0;
    vco_a = 40.0 * `TB_CLOCK_GEN.PLL_A_CLKI_DIV / (`TB_CLOCK_GEN.PLL_A_CLKFB_DIV * `TB_CLOCK_GEN.PLL_A_CLKOP_DIV);
    vco_b = 40.0 * `TB_CLOCK_GEN.PLL_B_CLKI_DIV / (`TB_CLOCK_GEN.PLL_B_CLKFB_DIV * `TB_CLOCK_GEN.PLL_B_CLKOS_DIV);
    mem_half = vco_a * `TB_CLOCK_GEN.PLL_A_CLKOP_DIV / 2.0;
    ctl_half = vco_a * `TB_CLOCK_GEN.PLL_A_CLKOS2_DIV / 2.0;
    pix_half = vco_a * `TB_CLOCK_GEN.PLL_A_CLKOS3_DIV / 2.0;
    render_half = vco_b * `TB_CLOCK_GEN.PLL_B_CLKOP_DIV / 2.0;
    fwd_delay = vco_a * `TB_CLOCK_GEN.MEM_FWD_PHASE_STEPS / 8.0;
    $display("tb: clk_mem_fwd %.2f ns after clk_mem, SRAM traces %.3f ns out and %.3f ns back",
             fwd_delay, BOARD_OUT_NS, BOARD_IN_NS);

    // Refuse a trace of zero, which mem_board_delay passes late under Verilator
    if (BOARD_OUT_NS < 0.002 || BOARD_IN_NS < 0.001)
      $fatal(1, "tb: BOARD_OUT_NS must be at least 0.002 and BOARD_IN_NS at least 0.001");

    // Start the clocks at unrelated phases
    fork
      for (longint edges = 0; ; edges++)
        #(drifted(mem_half, clock_drift_ppm, edges, 1009)) clk_mem = ~clk_mem;
      begin
        #1.3;
        for (longint edges = 0; ; edges++)
          #(drifted(ctl_half, clock_drift_ppm, edges, 1499)) clk_ctl = ~clk_ctl;
      end
      begin
        #2.9;
        for (longint edges = 0; ; edges++)
          #(drifted(pix_half, clock_drift_ppm, edges, 2003)) clk_pix = ~clk_pix;
      end
      begin
        #0.7;
        for (longint edges = 0; ; edges++)
          #(drifted(render_half, clock_drift_ppm, edges, 2503)) clk_render = ~clk_render;
      end
    join_none
  end

  // Follow clk_mem at the forwarding phase, one process per edge. Verilator
  // does not settle an always block that only forks, so the loop waits itself.
  task automatic forward_edge(input logic level);
    #(fwd_delay) clk_mem_fwd = level;
  endtask

  initial
    forever begin
      @(clk_mem);
      fork
        forward_edge(clk_mem);
      join_none
    end

  // Raise the locks after 33 and 36 reference edges
  initial begin
    repeat (33) @(posedge clk_osc);
    pll_a_locked = 1'b1;
    repeat (3) @(posedge clk_osc);
    pll_b_locked = 1'b1;
  end

  // Engine
  wire        host_reset_n;
  wire        qspi_sclk;
  wire        qspi_cs_n;
  wire [3:0]  qspi_io;
  wire        host_rdy;
  wire        host_irq_n;
  wire [18:0] tex_addr;
  wire [1:0]  tex_clk;
  wire        tex_ce_n;
  wire        tex_we_n;
  wire        tex_adv_ld_n;
  wire        tex_oe_n;
  wire [63:0] tex_data;
  wire [18:0] list_addr;
  wire        list_clk;
  wire        list_ce_n;
  wire        list_we_n;
  wire        list_adv_ld_n;
  wire        list_oe_n;
  wire [35:0] list_data;
  wire [7:0]  panel_r;
  wire [7:0]  panel_g;
  wire [7:0]  panel_b;
  wire        panel_pclk;
  wire        panel_de;
  wire        panel_hsync;
  wire        panel_vsync;

  pilcomayo_top #(.LINES(LINES), .LINES_TOTAL(LINES_TOTAL)) dut (
    .clk_osc(clk_osc), .host_reset_n(host_reset_n),
    .qspi_sclk(qspi_sclk), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io),
    .host_rdy(host_rdy), .host_irq_n(host_irq_n),
    .tex_addr(tex_addr), .tex_clk(tex_clk), .tex_ce_n(tex_ce_n), .tex_we_n(tex_we_n),
    .tex_adv_ld_n(tex_adv_ld_n), .tex_oe_n(tex_oe_n), .tex_data(tex_data),
    .list_addr(list_addr), .list_clk(list_clk), .list_ce_n(list_ce_n), .list_we_n(list_we_n),
    .list_adv_ld_n(list_adv_ld_n), .list_oe_n(list_oe_n), .list_data(list_data),
    .panel_r(panel_r), .panel_g(panel_g), .panel_b(panel_b), .panel_pclk(panel_pclk),
    .panel_de(panel_de), .panel_hsync(panel_hsync), .panel_vsync(panel_vsync));

  // Host
  wire ready_seen;
  wire restart_expected;
  wire host_done;
  wire host_aborted;
  int  frame_starts;
  int  captures_finished;

  // The netlist keeps no name for the port's output enable, so a read that
  // must not be driven cannot be checked there
`ifndef TB_NETLIST
  wire engine_drive = dut.qspi_io_oe;
  wire engine_drive_seen = 1'b1;
`else
  wire engine_drive = 1'b0;
  wire engine_drive_seen = 1'b0;
`endif

  qspi_host host (
    .sclk(qspi_sclk), .cs_n(qspi_cs_n), .io(qspi_io), .rdy(host_rdy), .irq_n(host_irq_n),
    .reset_n(host_reset_n), .frame_starts(frame_starts), .captures_finished(captures_finished),
    .engine_drive(engine_drive), .engine_drive_seen(engine_drive_seen),
    .ready_seen(ready_seen), .restart_expected(restart_expected),
    .done(host_done), .aborted(host_aborted));

  // SRAM board. Clocks, addresses, controls and write data reach the SRAM
  // pins BOARD_OUT_NS after the pads, and read data reaches the pads
  // BOARD_IN_NS after the SRAM pins.
  wire [1:0]  tex_clk_pin;
  wire [18:0] tex_addr_pin;
  wire        tex_ce_n_pin, tex_we_n_pin, tex_adv_ld_n_pin, tex_oe_n_pin;
  wire [63:0] tex_data_pin;
  wire        list_clk_pin;
  wire [18:0] list_addr_pin;
  wire        list_ce_n_pin, list_we_n_pin, list_adv_ld_n_pin, list_oe_n_pin;
  wire [35:0] list_data_pin;

  mem_board_delay #(.WIDTH(25), .DELAY(BOARD_OUT_NS)) tex_trace (
    .a({tex_clk, tex_addr, tex_ce_n, tex_we_n, tex_adv_ld_n, tex_oe_n}),
    .y({tex_clk_pin, tex_addr_pin, tex_ce_n_pin, tex_we_n_pin, tex_adv_ld_n_pin, tex_oe_n_pin}));

  mem_board_delay #(.WIDTH(24), .DELAY(BOARD_OUT_NS)) list_trace (
    .a({list_clk, list_addr, list_ce_n, list_we_n, list_adv_ld_n, list_oe_n}),
    .y({list_clk_pin, list_addr_pin, list_ce_n_pin, list_we_n_pin, list_adv_ld_n_pin, list_oe_n_pin}));

  // Texture bank as two x32 parts, each on its own forwarded clock, and the list bank
  nobl_sram #(.WIDTH(32), .NAME("texture SRAM, bits 31:0")) tex_low (
    .clk(tex_clk_pin[0]), .addr(tex_addr_pin), .ce_n(tex_ce_n_pin), .we_n(tex_we_n_pin),
    .adv_ld_n(tex_adv_ld_n_pin), .oe_n(tex_oe_n_pin), .data(tex_data_pin[31:0]), .check(ready_seen));

  nobl_sram #(.WIDTH(32), .NAME("texture SRAM, bits 63:32")) tex_high (
    .clk(tex_clk_pin[1]), .addr(tex_addr_pin), .ce_n(tex_ce_n_pin), .we_n(tex_we_n_pin),
    .adv_ld_n(tex_adv_ld_n_pin), .oe_n(tex_oe_n_pin), .data(tex_data_pin[63:32]), .check(ready_seen));

  nobl_sram #(.WIDTH(36), .NAME("list SRAM")) list_sram (
    .clk(list_clk_pin), .addr(list_addr_pin), .ce_n(list_ce_n_pin), .we_n(list_we_n_pin),
    .adv_ld_n(list_adv_ld_n_pin), .oe_n(list_oe_n_pin), .data(list_data_pin), .check(ready_seen));

  // Return the read data to the pads, with a flag that the word is valid
  wire [63:0] tex_sram_out    = {tex_high.dout, tex_low.dout};
  wire [1:0]  tex_sram_drive  = {tex_high.driving, tex_low.driving};
  wire [1:0]  tex_sram_valid  = {tex_high.valid, tex_low.valid};
  wire [35:0] list_sram_out   = list_sram.dout;
  wire        list_sram_drive = list_sram.driving;
  wire        list_sram_valid = list_sram.valid;
  wire [63:0] tex_read_pad;
  wire [1:0]  tex_read_drive;
  wire [1:0]  tex_read_valid;
  wire [35:0] list_read_pad;
  wire        list_read_drive;
  wire        list_read_valid;

  mem_board_delay #(.WIDTH(68), .DELAY(BOARD_IN_NS)) tex_read_trace (
    .a({tex_sram_out, tex_sram_drive, tex_sram_valid}), .y({tex_read_pad, tex_read_drive, tex_read_valid}));

  mem_board_delay #(.WIDTH(38), .DELAY(BOARD_IN_NS)) list_read_trace (
    .a({list_sram_out, list_sram_drive, list_sram_valid}), .y({list_read_pad, list_read_drive, list_read_valid}));

  assign tex_data[31:0]  = tex_read_drive[0] ? tex_read_pad[31:0] : 32'bz;
  assign tex_data[63:32] = tex_read_drive[1] ? tex_read_pad[63:32] : 32'bz;
  assign list_data       = list_read_drive ? list_read_pad : 36'bz;

  // Tell the write data apart on the pad nets, because one net cannot carry a
  // delay both ways. The pads drive when a net is not floating, or, while a
  // returned word is on it, when it differs from that word. The result
  // settles for 1 ps to drop the zero-time steps of two drivers changing
  // together, and its trace is shorter by as much.
  localparam real SETTLE_NS = 0.001;
  localparam real WRITE_NS  = BOARD_OUT_NS - SETTLE_NS;

  wire        tex_low_driven   = tex_read_drive[0] ? tex_data[31:0] !== tex_read_pad[31:0] : tex_data[31:0] !== 32'bz;
  wire        tex_high_driven  = tex_read_drive[1] ? tex_data[63:32] !== tex_read_pad[63:32] : tex_data[63:32] !== 32'bz;
  wire        list_pads_driven = list_read_drive ? list_data !== list_read_pad : list_data !== 36'bz;
  wire [66:0] tex_pads;
  wire [37:0] list_pads;

  assign #(SETTLE_NS) tex_pads  = {tex_data, tex_low_driven || tex_high_driven, tex_read_drive};
  assign #(SETTLE_NS) list_pads = {list_data, list_pads_driven, list_read_drive};

  wire [63:0] tex_write_pin;
  wire        tex_write_drive;
  wire [35:0] list_write_pin;
  wire        list_write_drive;

  mem_board_delay #(.WIDTH(65), .DELAY(WRITE_NS)) tex_write_trace (
    .a(tex_pads[66:2]), .y({tex_write_pin, tex_write_drive}));

  mem_board_delay #(.WIDTH(37), .DELAY(WRITE_NS)) list_write_trace (
    .a(list_pads[37:1]), .y({list_write_pin, list_write_drive}));

  assign tex_data_pin  = tex_write_drive ? tex_write_pin : 64'bz;
  assign list_data_pin = list_write_drive ? list_write_pin : 36'bz;

  // Bus contention at both ends of the traces
  localparam MESSAGE_LIMIT = 10;

  int contentions = 0;

  task automatic contention(input string text);
    contentions++;
    if (contentions <= MESSAGE_LIMIT)
      $display("%t tb: FAIL %s", $realtime, text);
  endtask

  always @(tex_write_drive or tex_sram_drive or list_write_drive or list_sram_drive) begin
    if (ready_seen && tex_write_drive && tex_sram_drive != 2'b00)
      contention("texture bus driven by both sides at the SRAM pins");
    if (ready_seen && list_write_drive && list_sram_drive)
      contention("list bus driven by both sides at the SRAM pins");
  end

  always @(tex_pads[2:0] or list_pads[1:0]) begin
    if (ready_seen && tex_pads[2] && tex_pads[1:0] != 2'b00)
      contention("texture bus driven by both sides at the pads");
    if (ready_seen && list_pads[1] && list_pads[0])
      contention("list bus driven by both sides at the pads");
  end

  // Check the read capture at the input flops, which need 0.5 ns of setup and
  // hold. A read is captured by the third clk_mem edge after the one that
  // launched its address.
  localparam real T_SU_IN = 0.5;
  localparam real T_H_IN  = 0.5;

  realtime tex_read_change  = 0.0;
  realtime list_read_change = 0.0;
  realtime tex_capture      = -100.0;
  realtime list_capture     = -100.0;
  bit      tex_read_driven  = 1'b0;
  bit      list_read_driven = 1'b0;
  bit [1:0] tex_reads       = 2'b00;
  bit [1:0] list_reads      = 2'b00;
  real     capture_setup    = 100.0;
  real     capture_hold     = 100.0;
  int      captures         = 0;
  int      capture_errors   = 0;

  task automatic capture_error(input string text);
    capture_errors++;
    if (capture_errors <= MESSAGE_LIMIT)
      $display("%t tb: FAIL %s", $realtime, text);
  endtask

  task automatic read_changed(input string bank, input realtime captured);
    if (ready_seen && $realtime - captured < capture_hold)
      capture_hold = $realtime - captured;
    if (ready_seen && $realtime - captured < T_H_IN)
      capture_error($sformatf("%s read data hold %.3f ns at the input flops", bank, $realtime - captured));
  endtask

  task automatic read_captured(input string bank, input realtime changed, input bit driven);
    captures++;
    if (ready_seen && $realtime - changed < capture_setup)
      capture_setup = $realtime - changed;
    if (ready_seen && $realtime - changed < T_SU_IN)
      capture_error($sformatf("%s read data setup %.3f ns at the input flops", bank, $realtime - changed));
    if (ready_seen && !driven)
      capture_error($sformatf("%s read captured while no SRAM drives a valid word", bank));
  endtask

  always @(tex_read_pad or tex_read_drive or tex_read_valid) begin
    tex_read_change = $realtime;
    tex_read_driven = tex_read_drive == 2'b11 && tex_read_valid == 2'b11;
    read_changed("texture", tex_capture);
  end

  always @(list_read_pad or list_read_drive or list_read_valid) begin
    list_read_change = $realtime;
    list_read_driven = list_read_drive && list_read_valid;
    read_changed("list", list_capture);
  end

  // Count the edges from the pads, which still show what the previous edge launched
  always @(posedge clk_mem) begin
    if (tex_reads[1]) begin
      tex_capture = $realtime;
      read_captured("texture", tex_read_change, tex_read_driven);
    end
    if (list_reads[1]) begin
      list_capture = $realtime;
      read_captured("list", list_read_change, list_read_driven);
    end
    tex_reads  = {tex_reads[0], tex_ce_n === 1'b0 && tex_we_n === 1'b1};
    list_reads = {list_reads[0], list_ce_n === 1'b0 && list_we_n === 1'b1};
  end

  // Panel
  panel_monitor #(.LINES(LINES), .LINES_TOTAL(LINES_TOTAL)) panel (
    .pclk(panel_pclk), .de(panel_de), .hsync(panel_hsync), .vsync(panel_vsync),
    .r(panel_r), .g(panel_g), .b(panel_b), .check(ready_seen), .restart_expected(restart_expected),
    .frame_starts(frame_starts), .captures_finished(captures_finished));

  // Unknown control outputs after reset
  wire [11:0] controls = {host_rdy, host_irq_n, panel_pclk, panel_de, panel_hsync, panel_vsync,
                          tex_clk, list_clk, tex_ce_n, list_ce_n, tex_adv_ld_n};
  wire [4:0]  memory_controls = {tex_we_n, tex_oe_n, list_we_n, list_adv_ld_n, list_oe_n};
  int         unknown_outputs = 0;

  task automatic check_controls();
    if (ready_seen && ($isunknown(controls) || $isunknown(memory_controls))) begin
      unknown_outputs++;
      if (unknown_outputs <= MESSAGE_LIMIT)
        $display("%t tb: FAIL unknown control output: RDY %b IRQ_N %b PCLK %b DE %b HSYNC %b VSYNC %b tex_clk %b list_clk %b CE_N %b %b ADV_LD_N %b %b WE_N %b %b OE_N %b %b",
                 $realtime, host_rdy, host_irq_n, panel_pclk, panel_de, panel_hsync, panel_vsync,
                 tex_clk, list_clk, tex_ce_n, list_ce_n, tex_adv_ld_n, list_adv_ld_n,
                 tex_we_n, list_we_n, tex_oe_n, list_oe_n);
    end
  endtask

  always @(controls or memory_controls or ready_seen)
    check_controls();

  always begin
    #100;
    check_controls();
  end

  // Color cache underflow against the ledger of the model. A visible line may
  // miss its deadline only in a frame where the ledger drops work for time, at
  // or after the line the ledger names.
  localparam MAX_FRAMES = 4096;

  bit  ledger_late [0:MAX_FRAMES-1];
  int  ledger_line [0:MAX_FRAMES-1];
  int  underflows = 0;
  int  underflow_errors = 0;

  task automatic load_ledger(input string dir);
    int    fd;
    int    frame;
    int    values [0:6];
    string token;

    // Keep the labels in plain strings, because Icarus cannot write an
    // element of a string array
    string name0, name1, name2, name3, name4, name5, name6;
    fd = $fopen({dir, "/ledger.txt"}, "r");
    if (fd == 0)
      $fatal(1, "tb: cannot open %s/ledger.txt", dir);
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token != "frame" || $fscanf(fd, "%d %s", frame, name0) != 2 || name0 != "list")
        continue;
      if ($fscanf(fd, "%d %s %d %s %d %s %d %s %d %s %d %s %d", values[0], name1, values[1], name2,
                  values[2], name3, values[3], name4, values[4], name5, values[5], name6, values[6]) != 13
          || name5 != "time_overflow" || name6 != "time_line")
        $fatal(1, "tb: unreadable frame line in %s/ledger.txt", dir);
      if (frame >= 0 && frame < MAX_FRAMES) begin
        ledger_late[frame] = values[5] != 0;
        ledger_line[frame] = values[6];
      end
    end
    $fclose(fd);
  endtask

  initial begin
    string dir;
    if ($value$plusargs("expect=%s", dir))
      load_ledger(dir);
  end

  always @(dut.underflow_toggle) begin
    int frame;
    int c;
    if (ready_seen) begin
      underflows++;
      frame = frame_starts - 1;
      c = (frame >= 0 && frame < MAX_FRAMES) ? panel.frame_capture[frame] : -1;
      if (c >= 0 && panel.capture_exact[c] && !(ledger_late[frame] && panel.v + 1 >= ledger_line[frame])) begin
        underflow_errors++;
        if (underflow_errors <= MESSAGE_LIMIT)
          $display("%t tb: FAIL color cache underflow at line %0d of render frame %0d, which the ledger has on time",
                   $realtime, panel.v, frame);
      end
    end
  end

`ifndef TB_NETLIST
  // Count texel cache lookups and fetched words in every pipeline, and the
  // deepest span queue in beats of 2,048 (seven beats a span)
  longint texel_lookups = 0;
  longint texel_words   = 0;
  int     queue_peak [0:3];
  int     queue_used [0:3];

  initial
    for (int k = 0; k < 4; k++)
      queue_peak[k] = 0;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : g_render_stats
      always @(posedge dut.clk_render) begin
        if (dut.pipe[lane].pipeline.front_valid[17] === 1'b1 && dut.pipe[lane].pipeline.fetch_17 === 1'b1)
          texel_lookups++;
        if (dut.pipe[lane].pipeline.alloc_18 === 1'b1)
          texel_words++;
        queue_used[lane] = 2048 - int'(dut.walk.g_queue[lane].queue.free_beats);
        if (queue_used[lane] > queue_peak[lane])
          queue_peak[lane] = queue_used[lane];
      end
    end
  endgenerate

  // Time each list against the render frame starts, in nominal line periods
  localparam real LINE_NS = 1056 * 30.0;

  realtime frame_start_time = 0.0;
  int      frame_starts_seen = 0;
  realtime list_begin_time = 0.0;
  real     list_begin_line = 0.0;
  real     list_end_line = 0.0;
  real     upload_ms = 0.0;
  int      list_begin_frame = -1;
  int      list_end_frame = -1;
  int      lists_timed = 0;
  bit      list_complete_last = 1'b0;

  // Poll the frame count, because an event control on it did not wake under Verilator
  always @(posedge clk_ctl) begin
    if (frame_starts != frame_starts_seen) begin
      frame_start_time = $realtime;
      frame_starts_seen = frame_starts;
    end
    if (dut.host.list_begin === 1'b1) begin
      list_begin_time = $realtime;
      list_begin_line = ($realtime - frame_start_time) / LINE_NS;
      list_begin_frame = frame_starts - 1;
    end
    if (dut.host.list_end === 1'b1) begin
      list_end_line = ($realtime - frame_start_time) / LINE_NS;
      list_end_frame = frame_starts - 1;
      upload_ms = ($realtime - list_begin_time) * 1.0e-6;
    end
    if (dut.host.list_complete === 1'b1 && !list_complete_last) begin
      $display("%t tb: list %0d: LIST_START at line %.2f of render frame %0d, LIST_END at line %.2f of render frame %0d, upload %.3f ms at SCLK %.2f ns, complete at line %.2f of render frame %0d",
               $realtime, lists_timed, list_begin_line, list_begin_frame, list_end_line, list_end_frame, upload_ms,
               host.sclk_ns, ($realtime - frame_start_time) / LINE_NS, frame_starts - 1);
      lists_timed++;
    end
    list_complete_last = dut.host.list_complete === 1'b1;
  end

  task automatic report_render_stats();
    $display("tb: texel caches: %0d lookups, %0d words fetched, %.3f fragments per word",
             texel_lookups, texel_words, texel_words > 0 ? real'(texel_lookups) / real'(texel_words) : 0.0);
    $display("tb: span queue peak occupancy in beats: %0d %0d %0d %0d of 2048",
             queue_peak[0], queue_peak[1], queue_peak[2], queue_peak[3]);
  endtask
`else
  task automatic report_render_stats();
  endtask
`endif

`ifndef TB_NETLIST
  // Reset clk_render at a chosen cycle of one log application, and hold it
  // until the next render frame start reaches the walker, so that the
  // walker takes that frame start in the first cycles after the release.
  // The render frame of the reset is not compared.
  string render_reset_point = "";
  int    render_reset_swap = 1;
  bit    render_reset_armed = 1'b0;
  bit    render_reset_fired = 1'b0;
  int    render_frames = 0;
  int    log_applications = 0;
  bit    applying_seen = 1'b0;

  initial begin
    if ($value$plusargs("render_reset_apply=%s", render_reset_point)) begin
      if (render_reset_point != "first" && render_reset_point != "middle" && render_reset_point != "last")
        $fatal(1, "tb: +render_reset_apply=%s, expected first, middle or last", render_reset_point);
      if (!$value$plusargs("render_reset_swap=%d", render_reset_swap))
        render_reset_swap = 1;
      render_reset_armed = 1'b1;
      $display("tb: clk_render reset armed at the %0s cycle of log application %0d",
               render_reset_point, render_reset_swap);
    end
  end

  always @(posedge dut.clk_render) begin
    bit hit;
    int frame;
    int c;
    if (dut.walk.frame_event === 1'b1 && dut.rst_render_hard === 1'b0)
      render_frames++;
    if (dut.finish.state.applying === 1'b1 && !applying_seen)
      log_applications++;
    applying_seen = dut.finish.state.applying === 1'b1;
    hit = 1'b0;
    if (render_reset_armed && !render_reset_fired && applying_seen && log_applications == render_reset_swap) begin
      case (render_reset_point)
        "first":  hit = dut.finish.state.issued == 10'd0;
        "middle": hit = dut.finish.state.issued == dut.finish.state.apply_count / 2 && dut.finish.state.issued != 10'd0;
        default:  hit = dut.finish.state.apply_done === 1'b1;
      endcase
    end
    if (hit) begin
      render_reset_fired = 1'b1;
      frame = render_frames - 1;
      c = (frame >= 0 && frame < MAX_FRAMES) ? panel.frame_capture[frame] : -1;
      if (c >= 0)
        panel.capture_exact[c] = 1'b0;
      $display("%t tb: clk_render reset at the %0s cycle of log application %0d (entry %0d of %0d), render frame %0d not compared",
               $realtime, render_reset_point, log_applications, dut.finish.state.issued,
               dut.finish.state.apply_count, frame);
      fork
        begin
          #0.1;
          force dut.rst_render = 1'b1;
          @(dut.frame_start_toggle);
          @(posedge dut.clk_render);
          #0.1;
          release dut.rst_render;
          $display("%t tb: clk_render reset released as the render frame start reaches the walker", $realtime);
        end
      join_none
    end
  end

  function automatic int render_reset_missed();
    if (render_reset_armed && !render_reset_fired) begin
      $display("tb: FAIL the clk_render reset of +render_reset_apply=%0s never fired", render_reset_point);
      return 1;
    end
    return 0;
  endfunction

  // Reset clk_ctl at a chosen point of one swap, for as long as the reset
  // controller holds a soft reset, and release it on a clk_ctl edge. Until
  // RDY rises again the walker must have finished the swap and the shadow
  // replay must have ended.
  localparam real CTL_RESET_NS = 1280.0;

  // Icarus cannot compare an empty string with a literal, so the points and
  // meetings are kept as codes once the plusargs are read
  localparam int AT_SAMPLE = 1, AT_ACKNOWLEDGE = 2, AT_REPLAY_FIRST = 3, AT_REPLAY_MIDDLE = 4, AT_REPLAY_LAST = 5;

  string ctl_reset_point = "";
  int    ctl_reset_at = 0;
  int    ctl_reset_swap = 1;
  bit    ctl_reset_armed = 1'b0;
  bit    ctl_reset_fired = 1'b0;
  bit    ctl_reset_watch = 1'b0;
  int    ctl_reset_early_ready = 0;
  int    replays = 0;
  int    walker_swaps = 0;
  int    walker_takes = 0;

  initial begin
    if ($value$plusargs("ctl_reset_at=%s", ctl_reset_point)) begin
      if (ctl_reset_point == "sample")             ctl_reset_at = AT_SAMPLE;
      else if (ctl_reset_point == "acknowledge")   ctl_reset_at = AT_ACKNOWLEDGE;
      else if (ctl_reset_point == "replay_first")  ctl_reset_at = AT_REPLAY_FIRST;
      else if (ctl_reset_point == "replay_middle") ctl_reset_at = AT_REPLAY_MIDDLE;
      else if (ctl_reset_point == "replay_last")   ctl_reset_at = AT_REPLAY_LAST;
      else
        $fatal(1, "tb: +ctl_reset_at=%s, expected sample, acknowledge, replay_first, replay_middle or replay_last",
               ctl_reset_point);
      if (!$value$plusargs("ctl_reset_swap=%d", ctl_reset_swap))
        ctl_reset_swap = 1;
      ctl_reset_armed = 1'b1;
      $display("tb: clk_ctl reset armed at %0s of swap %0d", ctl_reset_point, ctl_reset_swap);
    end
  end

  task automatic force_ctl_reset(input string where);
    ctl_reset_fired = 1'b1;
    $display("%t tb: clk_ctl reset at %0s", $realtime, where);
    fork
      begin
        #0.1;
        force dut.rst_ctl = 1'b1;
        ctl_reset_watch = 1'b1;
        #(CTL_RESET_NS);
        @(posedge clk_ctl);
        #0.1;
        release dut.rst_ctl;
      end
    join_none
  endtask

  // Take the list one clk_render cycle before S, or see the swap toggle flip
  always @(posedge dut.clk_render) begin
    if (dut.walk.alive === 1'b1 && dut.walk.frame_taken === 1'b1 && dut.walk.running === 1'b0 &&
        dut.walk.list_complete_sync === 1'b1 && dut.walk.complete_half !== dut.walk.front_half) begin
      walker_takes++;
      if (ctl_reset_armed && !ctl_reset_fired && ctl_reset_at == AT_SAMPLE && walker_takes == ctl_reset_swap)
        force_ctl_reset($sformatf("the walker's sample of swap %0d, one clk_render cycle before S", walker_takes));
    end
  end

  always @(dut.list_swapped_toggle) begin
    if (ready_seen)
      walker_swaps++;
    if (ctl_reset_armed && !ctl_reset_fired && ctl_reset_at == AT_ACKNOWLEDGE && walker_swaps == ctl_reset_swap)
      force_ctl_reset($sformatf("the swap acknowledge of swap %0d, as the walker flips its toggle", walker_swaps));
  end

  // Entry and length of the shadow replay
  function automatic int replay_entry();
    logic [10:0] offset;
    offset = dut.host.log_ctl.replay_position - dut.host.log_ctl.apply_base;
    return int'(offset);
  endfunction

  function automatic int replay_length();
    logic [10:0] length;
    length = dut.host.log_ctl.replay_end - dut.host.log_ctl.apply_base;
    return int'(length);
  endfunction

  // Count the shadow replays and find the entry of the current one
  always @(posedge clk_ctl) begin
    int entry;
    int count;
    bit hit;
    entry = replay_entry();
    count = replay_length();
    if (dut.host.log_ctl.swap_late === 1'b1)
      replays++;
    hit = 1'b0;
    if (ctl_reset_armed && !ctl_reset_fired && replays == ctl_reset_swap && dut.host.log_ctl.replay_busy === 1'b1 &&
        dut.host.log_ctl.swap_late === 1'b0 && count > 0) begin
      case (ctl_reset_at)
        AT_REPLAY_FIRST:  hit = entry == 0;
        AT_REPLAY_MIDDLE: hit = entry == count / 2;
        AT_REPLAY_LAST:   hit = entry == count - 1;
        default:          hit = 1'b0;
      endcase
    end
    if (hit)
      force_ctl_reset($sformatf("entry %0d of %0d of shadow replay %0d", entry, count, replays));

    // RDY must wait for the walker and the replay after the reset
    if (ctl_reset_watch && host_rdy === 1'b1) begin
      if (dut.walk.swap_pending !== 1'b0 || dut.host.log_ctl.replay_busy !== 1'b0) begin
        ctl_reset_early_ready++;
        $display("%t tb: FAIL RDY high after the clk_ctl reset while the %0s", $realtime,
                 dut.walk.swap_pending !== 1'b0 ? "walker still applies the swap" : "shadow replay runs");
      end
      ctl_reset_watch = 1'b0;
    end
  end

  // Report every clk_ctl reset and watchdog expiry
  always @(posedge dut.rst_ctl)
    if (ready_seen && dut.list_complete === 1'b1)
      $display("%t tb: clk_ctl reset asserted with a complete list waiting", $realtime);
    else if (ready_seen)
      $display("%t tb: clk_ctl reset asserted", $realtime);

  always @(negedge dut.rst_ctl)
    if (ready_seen)
      $display("%t tb: clk_ctl reset released", $realtime);

  always @(posedge clk_ctl)
    if (dut.host.ctl.watchdog_expire === 1'b1 && dut.rst_ctl === 1'b0)
      $display("%t tb: watchdog expiry", $realtime);

  always @(posedge dut.rst_mem_ctl)
    if (ready_seen)
      $display("%t tb: clk_mem reset reaches clk_ctl", $realtime);

  always @(posedge clk_ctl)
    if (dut.host.ctl.swap_event === 1'b1 && dut.rst_ctl === 1'b0)
      $display("%t tb: swap acknowledge taken in clk_ctl", $realtime);

  // Report a render state read taken during a shadow replay
  always @(posedge clk_ctl)
    if (dut.host.ctl.read_stage2 === 1'b1 && dut.host.ctl.read_address_q >= 16'h0010 &&
        dut.host.log_ctl.replay_busy === 1'b1)
      $display("%t tb: REG_READ of %h taken during the shadow replay, at entry %0d of %0d", $realtime,
               dut.host.ctl.read_address_q, replay_entry(), replay_length());

  // Report a clk_ctl reset that reaches the port during a shadow replay
  always @(posedge dut.rst_ctl)
    if (dut.host.log_ctl.replay_busy === 1'b1)
      $display("%t tb: clk_ctl reset during the shadow replay, at entry %0d of %0d", $realtime,
               replay_entry(), replay_length());

  function automatic int ctl_reset_missed();
    if (ctl_reset_armed && !ctl_reset_fired) begin
      $display("tb: FAIL the clk_ctl reset of +ctl_reset_at=%0s never fired", ctl_reset_point);
      return 1;
    end
    return ctl_reset_early_ready > 0 ? 1 : 0;
  endfunction

  // Requests that a script makes meet in one clk_ctl cycle, or in one state.
  // +meeting=NAME fails the run unless the meeting was seen at least once.
  localparam int MEET_WATCHDOG_TEXTURE = 1, MEET_START_REFUSED = 2, MEET_WATCHDOG_COMPLETE = 3,
                 MEET_MEM_RESET_COMPLETE = 4, MEET_STATUS_SWAP = 5, MEET_WATCHDOG_LOG_WRITE = 6,
                 MEET_PARSE_ERROR_LOG_WRITE = 7, MEET_MEM_RESET_FETCH = 8;

  string meeting = "";
  int    meeting_code = 0;
  int    meetings = 0;
  int    refused_complete = 0;
  bit    mem_reset_seen = 1'b1;
  bit    swap_seen_late = 1'b0;

  initial begin
    if ($value$plusargs("meeting=%s", meeting)) begin
      if (meeting == "watchdog_texture")            meeting_code = MEET_WATCHDOG_TEXTURE;
      else if (meeting == "start_refused_draining") meeting_code = MEET_START_REFUSED;
      else if (meeting == "watchdog_complete")      meeting_code = MEET_WATCHDOG_COMPLETE;
      else if (meeting == "mem_reset_complete")     meeting_code = MEET_MEM_RESET_COMPLETE;
      else if (meeting == "status_swap")            meeting_code = MEET_STATUS_SWAP;
      else if (meeting == "watchdog_log_write")     meeting_code = MEET_WATCHDOG_LOG_WRITE;
      else if (meeting == "parse_error_log_write")  meeting_code = MEET_PARSE_ERROR_LOG_WRITE;
      else if (meeting == "mem_reset_fetch")        meeting_code = MEET_MEM_RESET_FETCH;
      else
        $fatal(1, "tb: +meeting=%s is not a meeting the testbench knows", meeting);
      $display("tb: waiting for the meeting %0s", meeting);
    end
  end

  always @(posedge clk_ctl)
    if (meeting_code == MEET_STATUS_SWAP && dut.host.ctl.read_stage2 === 1'b1 && dut.host.ctl.read_address_q == 16'h0001)
      $display("%t tb: STATUS read taken", $realtime);

  // Show how near each discard comes to the staged render state writes
  always @(posedge clk_ctl) begin
    string cause;
    if ((meeting_code == MEET_WATCHDOG_LOG_WRITE || meeting_code == MEET_PARSE_ERROR_LOG_WRITE) &&
        dut.rst_ctl === 1'b0) begin
      if (dut.host.ctl.write_render === 1'b1)
        $display("%t tb: render state write of %h staged, list state %0d", $realtime,
                 dut.host.ctl.write_address_q, dut.host.ctl.list_state);
      if (dut.host.ctl.log_discard === 1'b1) begin
        cause = "log discarded";
        if (dut.host.ctl.watchdog_expire === 1'b1)
          cause = {cause, " at a watchdog expiry"};
        if (dut.host.ctl.geom_parse_error === 1'b1)
          cause = {cause, " at a parse error"};
        $display("%t tb: %s", $realtime, cause);
      end
    end
  end

  // Vertex fetch of the triangle unit
  function automatic string vertex_fetch_state();
    return $sformatf("triangle unit fetch state %0d, %0d of 12 vertex reads issued, %0d returned, %0s",
                     dut.geom.triangle_unit.fetch_state, dut.geom.triangle_unit.issued,
                     dut.geom.triangle_unit.received,
                     dut.geom.lsw_valid === 1'b1 && dut.geom.lsw_write === 1'b0 ?
                       "a read waits in the geometry output register" : "no read waits in the geometry output register");
  endfunction

  function automatic bit vertex_fetch_open();
    return dut.geom.triangle_unit.fetch_state === 2'd1 && dut.geom.triangle_unit.received < 4'd12;
  endfunction

  task automatic meeting_seen(input string what);
    meetings++;
    $display("%t tb: meeting %0s: %0s", $realtime, meeting, what);
  endtask

  // A render state write staged while the list still reads building, in the cycle that discards the list
  function automatic bit discard_meets_write();
    return dut.host.ctl.log_discard === 1'b1 && dut.host.ctl.write_render === 1'b1 &&
           dut.host.ctl.list_state === 3'd1;
  endfunction

  always @(posedge clk_ctl) begin
    if (dut.rst_ctl === 1'b0) begin
      case (meeting_code)
        MEET_WATCHDOG_TEXTURE:
          if (dut.host.ctl.watchdog_expire === 1'b1 && dut.host.tex_reader.free !== 8'd128)
            meeting_seen($sformatf("watchdog expiry with %0d committed texture words queued",
                                   128 - int'(dut.host.tex_reader.free)));
        MEET_START_REFUSED:
          if (dut.host.ctl.error_set[7] === 1'b1) begin
            if (dut.host.ctl.state_next == 3'd3) begin
              meeting_seen("LIST_START refused with the back list draining");
            end else begin
              refused_complete++;
              $display("%t tb: FAIL LIST_START refused with the back list complete, not draining", $realtime);
            end
          end
        MEET_WATCHDOG_COMPLETE:
          if (dut.host.ctl.watchdog_expire === 1'b1 && dut.host.ctl.complete_load === 1'b1)
            meeting_seen("watchdog expiry and list completion in one clk_ctl cycle");
        MEET_MEM_RESET_COMPLETE:
          if (dut.rst_mem_ctl === 1'b1 && !mem_reset_seen && dut.host.ctl.complete_load === 1'b1)
            meeting_seen("first clk_ctl cycle of a clk_mem reset and list completion in one cycle");
        MEET_MEM_RESET_FETCH:
          if (dut.rst_mem_ctl === 1'b1 && !mem_reset_seen) begin
            if (vertex_fetch_open())
              meeting_seen($sformatf("first clk_ctl cycle of a clk_mem reset during a vertex fetch, %0s",
                                     vertex_fetch_state()));
            else
              $display("%t tb: first clk_ctl cycle of a clk_mem reset outside a vertex fetch, %0s", $realtime,
                       vertex_fetch_state());
          end
        MEET_STATUS_SWAP:
          if (dut.host.ctl.read_stage2 === 1'b1 && dut.host.ctl.read_address_q == 16'h0001 &&
              (dut.host.ctl.swap_event === 1'b1 || swap_seen_late))
            meeting_seen($sformatf("STATUS read taken in the %0s cycle of a swap",
                                   dut.host.ctl.swap_event === 1'b1 ? "first" : "second"));
        MEET_WATCHDOG_LOG_WRITE:
          if (dut.host.ctl.watchdog_expire === 1'b1 && discard_meets_write())
            meeting_seen($sformatf("render state write of %h staged in the clk_ctl cycle of the watchdog discard",
                                   dut.host.ctl.write_address_q));
        MEET_PARSE_ERROR_LOG_WRITE:
          if (dut.host.ctl.geom_parse_error === 1'b1 && discard_meets_write())
            meeting_seen($sformatf("render state write of %h staged in the clk_ctl cycle of the parse error discard",
                                   dut.host.ctl.write_address_q));
        default: ;
      endcase
    end
    mem_reset_seen = dut.rst_mem_ctl === 1'b1;
    swap_seen_late = dut.host.ctl.swap_event === 1'b1;
  end

  function automatic int meeting_missed();
    if (meeting_code == MEET_WATCHDOG_TEXTURE || meeting_code == MEET_WATCHDOG_COMPLETE ||
        meeting_code == MEET_MEM_RESET_COMPLETE || meeting_code == MEET_STATUS_SWAP ||
        meeting_code == MEET_WATCHDOG_LOG_WRITE || meeting_code == MEET_PARSE_ERROR_LOG_WRITE ||
        meeting_code == MEET_MEM_RESET_FETCH) begin
      if (meetings == 0) begin
        $display("tb: FAIL the meeting %0s of +meeting was never seen", meeting);
        return 1;
      end
    end else if (meeting_code == MEET_START_REFUSED) begin
      if (meetings == 0) begin
        $display("tb: FAIL no LIST_START was refused, +meeting=%0s", meeting);
        return 1;
      end
      return refused_complete > 0 ? 1 : 0;
    end
    return 0;
  endfunction
`else
  function automatic int render_reset_missed();
    return 0;
  endfunction

  function automatic int ctl_reset_missed();
    return 0;
  endfunction

  function automatic int meeting_missed();
    return 0;
  endfunction
`endif

  // Short frames must match the build
  int     lines_arg;
  int     lines_total_arg;
  real    timeout_ms;
  int     progress;
  realtime progress_time = 0.0;

  initial begin
    if ($value$plusargs("lines=%d", lines_arg) && lines_arg != LINES)
      $fatal(1, "tb: +lines=%0d but the testbench was built with LINES %0d", lines_arg, LINES);
    if ($value$plusargs("lines_total=%d", lines_total_arg) && lines_total_arg != LINES_TOTAL)
      $fatal(1, "tb: +lines_total=%0d but the testbench was built with LINES_TOTAL %0d", lines_total_arg, LINES_TOTAL);
    if (!$value$plusargs("timeout_ms=%f", timeout_ms))
      timeout_ms = 6.0 * LINES_TOTAL * 1056 * 30.0e-6;
    $display("tb: %0d of %0d lines, time-out %0.1f ms without progress", LINES, LINES_TOTAL, timeout_ms);
  end

`ifndef TB_NETLIST
  // Swap timing: the render frame start, the walker's sample edge S (the fifth
  // clk_render edge after it while the walker is idle), the rise of
  // list_complete and the last list write at the SRAM pins
  realtime last_list_write = 0.0;

  always @(posedge list_clk_pin) begin
    #0.01;
    if (list_sram.wrote)
      last_list_write = $realtime;
  end

  // Take the nominal frame period until two frame starts have been seen, so
  // that a transfer can be placed against the second one
  always @(dut.frame_start_toggle) begin
    realtime started;
    if (host.render_frame_start != 0.0)
      host.render_frame_period = $realtime - host.render_frame_start;
    else
      host.render_frame_period = LINES_TOTAL * LINE_NS;
    host.render_frame_start = $realtime;
    started = $realtime;
    repeat (5) @(posedge clk_render);
    $display("tb: swap timing: render frame start %0.3f ns, S %0.3f ns", started, $realtime);
  end

  always @(posedge dut.list_complete)
    $display("tb: swap timing: list_complete rose %0.3f ns, last list write %0.3f ns", $realtime, last_list_write);
`endif

  // End the run when nothing has moved for the time-out
  always begin
    #1000;
    if (host.commands + frame_starts + panel.frames_seen != progress) begin
      progress = host.commands + frame_starts + panel.frames_seen;
      progress_time = $realtime;
    end else if ($realtime - progress_time > timeout_ms * 1.0e6) begin
      $display("%t tb: FAIL no progress for %0.1f ms, %0d of %0d captured frames finished",
               $realtime, timeout_ms, captures_finished, panel.captures);
      finish_run(1);
    end
  end

  // Results
  task automatic finish_run(input int extra_failures);
    int passed;
    int failed;
    int skipped;
    int missing;
    int violations;
    real setup;
    real hold;
    missing = panel.frames_missing();
    violations = tex_low.violations + tex_high.violations + list_sram.violations;
    setup = tex_low.setup_margin < tex_high.setup_margin ? tex_low.setup_margin : tex_high.setup_margin;
    setup = list_sram.setup_margin < setup ? list_sram.setup_margin : setup;
    hold = tex_low.hold_margin < tex_high.hold_margin ? tex_low.hold_margin : tex_high.hold_margin;
    hold = list_sram.hold_margin < hold ? list_sram.hold_margin : hold;
    passed = panel.frames_passed + host.reads_passed;
    skipped = panel.frames_skipped + host.reads_skipped;
    failed = panel.frames_failed + missing + host.reads_failed + host.checks_failed + extra_failures
           + render_reset_missed() + ctl_reset_missed() + meeting_missed()
           + (panel.timing_errors > 0) + (panel.unknown_errors > 0) + (unknown_outputs > 0) + (violations > 0)
           + (underflow_errors > 0) + (contentions > 0) + (capture_errors > 0);
    $display("tb: frames %0d matched, %0d differ, %0d not finished, %0d undefined",
             panel.frames_passed, panel.frames_failed, missing, panel.frames_skipped);
    $display("tb: reads %0d matched, %0d differ, %0d not compared",
             host.reads_passed, host.reads_failed, host.reads_skipped);
    $display("tb: %0d panel timing errors, %0d timing breaks during resets, %0d unknown panel values, %0d unknown control outputs",
             panel.timing_errors, panel.timing_breaks, panel.unknown_errors, unknown_outputs);
    $display("tb: %0d color cache underflows, %0d of them in lines the ledger has on time", underflows, underflow_errors);
    $display("tb: SRAM protocol violations %0d, %0d reads and %0d writes on the texture bank, %0d and %0d on the list bank",
             violations, tex_low.reads, tex_low.writes, list_sram.reads, list_sram.writes);
    $display("tb: %0d bus contentions, SRAM input margins of %.2f ns setup and %.2f ns hold",
             contentions, setup, hold);
    $display("tb: read capture margins at the input flops: setup %.2f ns, hold %.2f ns over %0d reads, %0d errors",
             capture_setup, capture_hold, captures, capture_errors);
    report_render_stats();
    $display("tb: %0d host check failures, script %0s", host.checks_failed,
             host_aborted ? "aborted" : (host_done ? "finished" : "not finished"));
    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed != 0)
      $fatal(1, "tb: %0d failed", failed);
    $finish;
  endtask

  initial begin
    wait (host_done === 1'b1);
    if (!host_aborted) begin
      $display("%t tb: script done, waiting for %0d captured frames", $realtime, panel.captures - captures_finished);
      wait (captures_finished >= panel.captures);
    end
    #1000;
    finish_run(0);
  end

endmodule
