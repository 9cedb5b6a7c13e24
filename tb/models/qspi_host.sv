// QSPI host model and script runner

module qspi_host (
  output logic        sclk,
  output logic        cs_n,
  inout  wire  [3:0]  io,
  input  wire         rdy,
  input  wire         irq_n,
  output logic        reset_n,
  input  wire  [31:0] frame_starts,
  input  wire  [31:0] captures_finished,
  input  wire         engine_drive,
  input  wire         engine_drive_seen,
  output logic        ready_seen,
  output logic        restart_expected,
  output logic        done,
  output logic        aborted
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam MAX_ARGS  = 4096;
  localparam MAX_READS = 65536;
  localparam MAX_ALTERNATIVES = 65536;

  localparam [15:0] REG_STATUS     = 16'h0001;
  localparam [15:0] REG_IRQ_STATUS = 16'h0006;
  localparam [15:0] REG_CREDIT     = 16'h0005;
  localparam [15:0] REG_SWAPS      = 16'h0009;
  localparam [15:0] REG_SOFT_RESET = 16'h000B;

  localparam [7:0] CMD_REG_WRITE  = 8'h02;
  localparam [7:0] CMD_REG_READ   = 8'h0B;
  localparam [7:0] CMD_LIST_START = 8'h10;
  localparam [7:0] CMD_LIST_DATA  = 8'h11;
  localparam [7:0] CMD_LIST_END   = 8'h12;
  localparam [7:0] CMD_TEX_DATA   = 8'h20;

  localparam [2:0] LIST_BAD      = 3'd2;
  localparam [2:0] LIST_DRAINING = 3'd3;
  localparam [2:0] LIST_COMPLETE = 3'd4;
  localparam [2:0] LIST_IDLE     = 3'd0;

  // Timing plusargs
  real sclk_ns;
  real sclk_drift_ppm;
  real cs_setup_ns;
  real cs_hold_ns;
  real cs_high_ns;
  real host_drive_ns;
  real read_early_ns;
  real read_late_ns;
  real host_setup_ns;
  real host_hold_ns;
  real reset_pulse_ns;
  real wait_limit_us;
  real poll_us;
  real settle_ns;
  int  list_start_wait;

  task automatic read_plusargs();
    if (!$value$plusargs("sclk_ns=%f", sclk_ns))               sclk_ns = 20.0;
    if (!$value$plusargs("sclk_drift_ppm=%f", sclk_drift_ppm)) sclk_drift_ppm = 0.0;
    if (!$value$plusargs("cs_setup_ns=%f", cs_setup_ns))       cs_setup_ns = 10.0;
    if (!$value$plusargs("cs_hold_ns=%f", cs_hold_ns))         cs_hold_ns = 10.0;
    if (!$value$plusargs("cs_high_ns=%f", cs_high_ns))         cs_high_ns = 100.0;
    if (!$value$plusargs("host_drive_ns=%f", host_drive_ns))   host_drive_ns = 8.0;
    if (!$value$plusargs("read_early_ns=%f", read_early_ns))   read_early_ns = 5.9;
    if (!$value$plusargs("read_late_ns=%f", read_late_ns))     read_late_ns = 11.5;
    if (!$value$plusargs("host_setup_ns=%f", host_setup_ns))   host_setup_ns = 3.0;
    if (!$value$plusargs("host_hold_ns=%f", host_hold_ns))     host_hold_ns = 1.0;
    if (!$value$plusargs("reset_pulse_ns=%f", reset_pulse_ns)) reset_pulse_ns = 2000.0;
    if (!$value$plusargs("host_wait_us=%f", wait_limit_us))    wait_limit_us = 40000.0;
    if (!$value$plusargs("poll_us=%f", poll_us))               poll_us = 2.0;
    if (!$value$plusargs("settle_ns=%f", settle_ns))           settle_ns = 2000.0;
    if (!$value$plusargs("list_start_wait=%d", list_start_wait)) list_start_wait = 1;
  endtask

  // Results
  int reads_passed = 0;
  int reads_failed = 0;
  int reads_skipped = 0;
  int checks_failed = 0;
  int commands = 0;
  int transfers = 0;

  // Flush every line, because Icarus holds its output back when it goes to a file
  task automatic report(input string text);
    $display("%t host: %s", $realtime, text);
    $fflush();
  endtask

  task automatic fail(input string text);
    checks_failed++;
    report($sformatf("FAIL %s", text));
  endtask

  // Stop the script for good and leave the end of the run to the testbench
  task automatic abort_run(input string text);
    report($sformatf("ABORT %s", text));
    checks_failed++;
    aborted = 1'b1;
    done = 1'b1;
    wait (aborted === 1'b0);
  endtask

  // Pins
  logic [3:0] io_out;
  logic       io_oe;

  assign io = io_oe ? io_out : 4'bzzzz;

  // Time the last change of IO for the read window check. Verilator needs
  // the wait in a loop to advance the time stamp.
  realtime io_changed = 0.0;

  initial
    forever begin
      @(io);
      io_changed = $realtime;
    end

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    io_oe = 1'b0;
    io_out = 4'h0;
    reset_n = 1'b0;
    ready_seen = 1'b0;
    restart_expected = 1'b0;
    done = 1'b0;
    aborted = 1'b0;
  end

  // Drift each SCLK half period on a slow triangular ramp
  longint sclk_edges = 0;

  function automatic real half_period();
    longint position;
    real    slope;
    position = sclk_edges % 4006;
    if (position < 2003)
      slope = 2.0 * position / 2003 - 1.0;
    else
      slope = 3.0 - 2.0 * position / 2003;
    return sclk_ns / 2.0 * (1.0 + sclk_drift_ppm * 1.0e-6 * slope);
  endfunction

  // Stall armed by stall_sclk for the next data burst
  bit  stall_armed = 1'b0;
  real stall_us;
  int  stall_at = -1;
  int  nibble_count;

  task automatic stall_if_due();
    if (nibble_count == stall_at) begin
      report($sformatf("SCLK stopped for %0.1f us with CS_N low", stall_us));
      #(stall_us * 1000.0);
      stall_at = -1;
    end
  endtask

  // Shift one nibble out. IO changes host_drive_ns after the falling edge,
  // where the host budget's latest data reaches the engine's flops.
  task automatic shift_out(input logic [3:0] nibble);
    real half;
    stall_if_due();
    half = half_period();
    #(host_drive_ns);
    io_out = nibble;
    io_oe = 1'b1;
    #(half - host_drive_ns);
    sclk = 1'b1;
    sclk_edges++;
    #(half_period());
    sclk = 1'b0;
    sclk_edges++;
    nibble_count++;
  endtask

  // Clock one nibble in. Read data reaches the host pins between
  // read_early_ns and read_late_ns after the engine's clock edge, so a read
  // nibble must not change from host_setup_ns + read_late_ns before the
  // rising edge until read_early_ns - host_hold_ns before it. The nibble is
  // sampled where that window ends.
  task automatic shift_in(output logic [3:0] nibble, input bit read_nibble);
    real half;
    real lead;
    real since;
    stall_if_due();
    half = half_period();
    lead = read_early_ns - host_hold_ns;
    io_oe = 1'b0;
    #(half - lead);
    nibble = io;
    since = $realtime - io_changed;
    if (read_nibble && since < host_setup_ns + read_late_ns - lead)
      fail($sformatf("read data misses the host's setup or hold, nibble changed %0.1f ns before the rising edge (window %0.1f to %0.1f ns)",
                     since + lead, host_setup_ns + read_late_ns, lead));
    #(lead);
    sclk = 1'b1;
    sclk_edges++;
    #(half_period());
    sclk = 1'b0;
    sclk_edges++;
    nibble_count++;
  endtask

  task automatic shift_value(input logic [63:0] value, input int nibbles);
    for (int i = nibbles - 1; i >= 0; i--)
      shift_out(value[4*i +: 4]);
  endtask

  task automatic wait_ready();
    realtime start;
    start = $realtime;
    while (rdy !== 1'b1) begin
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run($sformatf("RDY stayed low for %0.0f us", wait_limit_us));
      #10;
    end
  endtask

  // Note whether the engine drives IO during the current transfer
  bit engine_drove = 1'b0;

  always @(posedge engine_drive)
    if (cs_n === 1'b0)
      engine_drove = 1'b1;

  // Placement of the next transfer against the render frame start. The
  // testbench top writes the time and period of the render frame start here.
  realtime render_frame_start = 0.0;
  realtime render_frame_period = 0.0;
  bit      place_armed = 1'b0;
  real     place_offset_ns;
  realtime place_target;

  // Start early enough that CS_N can rise exactly at the target
  task automatic place_start(input int total_nibbles);
    realtime next_start;
    realtime lead;
    if (render_frame_period == 0.0)
      abort_run("a placed transfer needs two render frame starts seen first");
    next_start = render_frame_start + render_frame_period;
    while (next_start + place_offset_ns < $realtime + 2000.0)
      next_start += render_frame_period;
    place_target = next_start + place_offset_ns;
    lead = total_nibbles * sclk_ns * 1.01 + cs_setup_ns + cs_hold_ns + 200.0;
    if (place_target - lead > $realtime)
      #(place_target - lead - $realtime);
  endtask

  task automatic begin_transfer(input bit check_ready, input int total_nibbles, input bit data_burst);
    if (check_ready)
      wait_ready();
    if (place_armed) begin
      place_start(total_nibbles);
      if (check_ready)
        wait_ready();
    end
    nibble_count = 0;
    if (data_burst && stall_armed) begin
      stall_at = total_nibbles / 2;
      stall_armed = 1'b0;
    end
    cs_n = 1'b0;
    engine_drove = engine_drive === 1'b1;
    #(cs_setup_ns);
    transfers++;
  endtask

  // CS_N rise of the last transfer, which pause counts from
  realtime last_cs_rise = 0.0;

  task automatic end_transfer();
    #(cs_hold_ns);

    // Hold CS_N low with SCLK stopped until the placed end
    if (place_armed) begin
      place_armed = 1'b0;
      if ($realtime > place_target)
        abort_run($sformatf("placed transfer ends %0.1f ns after its target", $realtime - place_target));
      #(place_target - $realtime);
      report($sformatf("placed transfer ends at %0.3f ns, %0.1f ns from the render frame start at %0.3f ns",
                       $realtime, place_offset_ns, place_target - place_offset_ns));
    end
    cs_n = 1'b1;
    last_cs_rise = $realtime;
    io_oe = 1'b0;
    stall_at = -1;
    #(cs_high_ns);
  endtask

  // Hold the next transfer until the given time after the last CS_N rise
  task automatic pause_after_transfer(input int line, input real pause_us);
    realtime resume_at;
    resume_at = last_cs_rise + pause_us * 1000.0;
    report($sformatf("line %0d pause of %0.1f us, next transfer from %0.3f ns", line, pause_us, resume_at));
    if (resume_at > $realtime)
      #(resume_at - $realtime);
  endtask

  // Command arguments of the current script line
  logic [63:0] args [0:MAX_ARGS-1];
  int          arg_count;

  // Register write of args[first] onwards
  task automatic reg_write(input logic [15:0] address, input int first, input int count);
    begin_transfer(1'b1, 6 + 8 * count, 1'b0);
    shift_value(64'(CMD_REG_WRITE), 2);
    shift_value(64'(address), 4);
    for (int i = 0; i < count; i++)
      shift_value(args[first + i], 8);
    end_transfer();
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] word);
    begin_transfer(1'b1, 14, 1'b0);
    shift_value(64'(CMD_REG_WRITE), 2);
    shift_value(64'(address), 4);
    shift_value(64'(word), 8);
    end_transfer();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] word);
    reg_read_ready(address, 1'b1, word);
  endtask

  // A STATUS read that the engine drove never shows bit 5 or an unlisted bit
  task automatic reg_read_ready(input logic [15:0] address, input bit check_ready, output logic [31:0] word);
    logic [3:0] nibble;
    begin_transfer(check_ready, 30, 1'b0);
    shift_value(64'(CMD_REG_READ), 2);
    shift_value(64'(address), 4);
    for (int i = 0; i < 16; i++)
      shift_in(nibble, 1'b0);
    for (int i = 0; i < 8; i++) begin
      shift_in(nibble, 1'b1);
      word = {word[27:0], nibble};
    end
    end_transfer();
    if (address == REG_STATUS && engine_drove && word[31:5] !== 27'd0)
      fail($sformatf("STATUS read %h shows bit 5 or an unlisted bit", word));
  endtask

  task automatic command_only(input logic [7:0] command);
    begin_transfer(1'b1, 2, 1'b0);
    shift_value(64'(command), 2);
    end_transfer();
  endtask

  task automatic list_data(input bit check_ready);
    begin_transfer(check_ready, 2 + 8 * arg_count, 1'b1);
    shift_value(64'(CMD_LIST_DATA), 2);
    for (int i = 0; i < arg_count; i++)
      shift_value(args[i], 8);
    end_transfer();
  endtask

  task automatic tex_data();
    begin_transfer(1'b1, 8 + 16 * (arg_count - 1), 1'b1);
    shift_value(64'(CMD_TEX_DATA), 2);
    shift_value(args[0], 6);
    for (int i = 1; i < arg_count; i++)
      shift_value(args[i], 16);
    end_transfer();
  endtask

  // Raise CS_N after the given count of nibbles, the command nibbles included
  task automatic cut_transfer(input int nibbles);
    logic [7:0] command;
    command = CMD_LIST_DATA;
    begin_transfer(1'b1, nibbles, 1'b1);
    for (int i = 0; i < nibbles; i++)
      shift_out(i == 0 ? command[7:4] : (i == 1 ? command[3:0] : 4'h0));
    end_transfer();
  endtask

  // Expected read values. A read is compared (1), not compared (0), must
  // not be driven (2), or may return any of its alternatives (3).
  logic [31:0] read_value [0:MAX_READS-1];
  int          read_known [0:MAX_READS-1];
  int          read_first [0:MAX_READS-1];
  int          read_count [0:MAX_READS-1];
  logic [31:0] alternative [0:MAX_ALTERNATIVES-1];
  int          alternatives = 0;
  int          read_total = 0;
  int          read_index = 0;

  // Split a token of words joined by slashes into the alternatives
  task automatic load_alternatives(input string file, input string token);
    int          start;
    logic [32:0] parsed;
    read_first[read_total] = alternatives;
    read_count[read_total] = 0;
    start = 0;
    for (int i = 0; i <= token.len(); i++) begin
      if (i == token.len() || token[i] == "/") begin
        parsed = parse_hex(token.substr(start, i - 1));
        if (!parsed[32])
          abort_run($sformatf("%s: cannot read '%s' as hex words joined by slashes", file, token));
        if (alternatives == MAX_ALTERNATIVES)
          abort_run($sformatf("more than %0d alternatives in %s", MAX_ALTERNATIVES, file));
        alternative[alternatives] = parsed[31:0];
        alternatives++;
        read_count[read_total]++;
        start = i + 1;
      end
    end
    read_known[read_total] = 3;
    read_value[read_total] = alternative[read_first[read_total] + read_count[read_total] - 1];
  endtask

  task automatic load_reads(input string file);
    int    fd;
    string token;
    logic [32:0] parsed;
    fd = $fopen(file, "r");
    if (fd == 0)
      abort_run($sformatf("cannot open expected reads %s", file));
    while ($fscanf(fd, "%s", token) == 1) begin
      if (read_total == MAX_READS)
        abort_run($sformatf("more than %0d expected reads in %s", MAX_READS, file));
      if (token == "x" || token == "X") begin
        read_known[read_total] = 0;
        read_value[read_total] = '0;
      end else if (token == "z" || token == "Z") begin
        read_known[read_total] = 2;
        read_value[read_total] = '0;
      end else if (has_slash(token)) begin
        load_alternatives(file, token);
      end else begin
        parsed = parse_hex(token);
        if (!parsed[32])
          abort_run($sformatf("%s: cannot read '%s' as a hex word", file, token));
        read_known[read_total] = 1;
        read_value[read_total] = parsed[31:0];
      end
      read_total++;
    end
    $fclose(fd);
    $display("host: %0d expected reads from %s", read_total, file);
  endtask

  function automatic bit has_slash(input string text);
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "/")
        return 1'b1;
    return 1'b0;
  endfunction

  // Return the value with bit 32 set when the text is a hex word
  function automatic logic [32:0] parse_hex(input string text);
    int          digit;
    logic [31:0] value;
    value = '0;
    if (text.len() == 0 || text.len() > 8)
      return '0;
    for (int i = 0; i < text.len(); i++) begin
      digit = hex_digit(text[i]);
      if (digit < 0)
        return '0;
      value = {value[27:0], 4'(digit)};
    end
    return {1'b1, value};
  endfunction

  function automatic int hex_digit(input byte c);
    int code;
    code = int'(c);
    if (code >= 48 && code <= 57)  return code - 48;
    if (code >= 97 && code <= 102) return code - 87;
    if (code >= 65 && code <= 70)  return code - 55;
    return -1;
  endfunction

  task automatic check_read(input logic [15:0] address, input logic [31:0] word);
    if (read_index >= read_total) begin
      reads_failed++;
      report($sformatf("FAIL read %0d of %h has no expected value", read_index, address));
    end else if (read_known[read_index] == 0) begin
      reads_skipped++;
      report($sformatf("read %0d of %h = %h, not compared", read_index, address, word));
    end else if (read_known[read_index] == 2) begin
      if (!engine_drive_seen) begin
        reads_failed++;
        report($sformatf("FAIL read %0d of %h: expected no drive, which this testbench cannot see", read_index, address));
      end else if (engine_drove) begin
        reads_failed++;
        report($sformatf("FAIL read %0d of %h: expected no drive, the engine drove IO", read_index, address));
      end else begin
        reads_passed++;
        report($sformatf("read %0d of %h not driven, as expected", read_index, address));
      end
    end else if (read_known[read_index] == 3) begin
      int match;
      match = -1;
      for (int i = 0; i < read_count[read_index]; i++)
        if (match < 0 && word === alternative[read_first[read_index] + i])
          match = i;
      if (match < 0) begin
        reads_failed++;
        report($sformatf("FAIL read %0d of %h: got %h, none of the %0d allowed values", read_index, address, word,
                         read_count[read_index]));
      end else begin
        reads_passed++;
        report($sformatf("read %0d of %h = %h ok, allowed value %0d of %0d", read_index, address, word, match + 1,
                         read_count[read_index]));
      end
    end else if (word !== read_value[read_index]) begin
      reads_failed++;
      report($sformatf("FAIL read %0d of %h: expected %h, got %h", read_index, address, read_value[read_index], word));
    end else begin
      reads_passed++;
      report($sformatf("read %0d of %h = %h ok", read_index, address, word));
    end
    read_index++;
  endtask

  // Frame starts and captured frames seen on the panel
  int captures_waited = 0;

  task automatic wait_frame_starts(input int target);
    realtime start;
    start = $realtime;
    while (frame_starts < target) begin
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run($sformatf("render frame start %0d never seen on the panel", target));
      #100;
    end
  endtask

  task automatic wait_captures(input int target);
    realtime start;
    start = $realtime;
    while (captures_finished < target) begin
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run($sformatf("captured frame %0d never finished on the panel", target - 1));
      #100;
    end
  endtask

  task automatic wait_irq(input real limit_us, output bit seen);
    realtime start;
    start = $realtime;
    seen = 1'b1;
    while (irq_n !== 1'b0) begin
      if ($realtime - start > limit_us * 1000.0) begin
        seen = 1'b0;
        return;
      end
      #20;
    end
  endtask

  // Wait for the restart of the panel timing after a reset of the pin or of clk_pix
  task automatic wait_restart(input int starts_before);
    wait_frame_starts(starts_before + 1);
    restart_expected = 1'b0;
  endtask

  task automatic pin_reset(input bit first);
    int starts_before;
    starts_before = frame_starts;
    ready_seen = 1'b0;
    if (!first)
      restart_expected = 1'b1;
    reset_n = 1'b0;
    #(reset_pulse_ns);
    reset_n = 1'b1;
    wait_ready();
    ready_seen = 1'b1;
    report("RDY high after the pin reset");
    wait_restart(starts_before);
  endtask

  task automatic domain_reset(input int domain);
    realtime start;
    int      starts_before;
    bit      went_low;
    starts_before = frame_starts;
    if (domain == 3)
      restart_expected = 1'b1;
    reg_write_word(REG_SOFT_RESET, 32'(1) << domain);

    // Wait for RDY to show the reset, then for its end
    start = $realtime;
    went_low = 1'b0;
    while ($realtime - start < 10000.0) begin
      if (rdy !== 1'b1) begin
        went_low = 1'b1;
        break;
      end
      #5;
    end
    if (!went_low && domain != 4)
      fail($sformatf("RDY stayed high through the soft reset of domain %0d", domain));
    wait_ready();
    report($sformatf("RDY high after the soft reset of domain %0d", domain));
    if (domain == 3)
      wait_restart(starts_before);
  endtask

  task automatic sync_frame();
    bit          seen;
    logic [31:0] status;
    logic        front;
    realtime     start;
    wait_irq(wait_limit_us, seen);
    if (!seen)
      abort_run("sync: IRQ_N never went low");
    reg_write_word(REG_IRQ_STATUS, 32'h1);

    // Wait for the swap of a waiting list to reach the register side
    if (list_start_wait == 0)
      return;
    start = $realtime;
    reg_read(REG_STATUS, status);
    front = status[3];
    while (status[2:0] == LIST_COMPLETE) begin
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run("sync: the complete list never swapped");
      #(poll_us * 1000.0);
      reg_read(REG_STATUS, status);

      // The list state and the front bit change in one cycle at a swap
      if ((status[2:0] == LIST_IDLE && status[3] !== 1'b1) || (status[2:0] == LIST_COMPLETE && status[3] !== front))
        fail($sformatf("sync: STATUS %h mixes the list state and the front bit of a swap", status));
    end
  endtask

  // Wait before LIST_START until the list FIFO is empty and the back list
  // is no longer draining or complete. A building list is restarted at once.
  task automatic wait_list_free();
    logic [31:0] credit;
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    reg_read(REG_CREDIT, credit);
    while (credit[10:0] != 11'd1024) begin
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run($sformatf("list_start: list FIFO still holds %0d words", 1024 - credit[10:0]));
      #(poll_us * 1000.0);
      reg_read(REG_CREDIT, credit);
    end
    reg_read(REG_STATUS, status);
    while (status[2:0] == LIST_DRAINING || status[2:0] == LIST_COMPLETE) begin
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run($sformatf("list_start: back list still in state %0d", status[2:0]));
      #(poll_us * 1000.0);
      reg_read(REG_STATUS, status);
    end
    if ($realtime - start > 2.0 * poll_us * 1000.0)
      report($sformatf("list_start waited %0.2f us for the back list", ($realtime - start) / 1000.0));
  endtask

  task automatic wait_complete();
    logic [31:0] status;
    logic [31:0] swaps_before;
    logic [31:0] swaps;
    realtime     start;
    start = $realtime;
    reg_read(REG_SWAPS, swaps_before);
    forever begin
      reg_read(REG_STATUS, status);
      if (status[2:0] == LIST_COMPLETE || status[2:0] == LIST_BAD || status[2:0] == LIST_IDLE)
        break;
      reg_read(REG_SWAPS, swaps);
      if (swaps !== swaps_before)
        break;
      if ($realtime - start > wait_limit_us * 1000.0)
        abort_run($sformatf("wait_complete: back list still in state %0d", status[2:0]));
      #(poll_us * 1000.0);
    end
    if (status[2:0] != LIST_COMPLETE)
      report($sformatf("wait_complete ends with back list state %0d", status[2:0]));
  endtask

  // Script reader
  int          script_fd;
  string       script_name;
  int          line_number = 1;
  logic [127:0] command_word;
  bit          end_of_file = 1'b0;

  function automatic bit is_space(input int c);
    return c == 32 || c == 9 || c == 13;
  endfunction

  // Read one command line into command_word and args
  task automatic read_line(output bit got);
    int          c;
    int          state;
    int          digits;
    logic [63:0] value;
    got = 1'b0;
    command_word = '0;
    arg_count = 0;
    state = 0;
    digits = 0;
    value = '0;
    while (1) begin
      c = $fgetc(script_fd);
      if (c == 35) begin
        while (c != 10 && c >= 0)
          c = $fgetc(script_fd);
      end
      if (c < 0 || c == 10 || is_space(c)) begin
        if (state == 2) begin
          if (arg_count == MAX_ARGS)
            abort_run($sformatf("%s:%0d: more than %0d arguments", script_name, line_number, MAX_ARGS));
          args[arg_count] = value;
          arg_count++;
          value = '0;
          digits = 0;
        end
        if (state != 0)
          state = 3;
        if (c < 0) begin
          end_of_file = 1'b1;
          got = (state != 0);
          return;
        end
        if (c == 10) begin
          line_number++;
          if (state != 0) begin
            got = 1'b1;
            return;
          end
        end
      end else if (state == 0 || state == 1) begin
        command_word = {command_word[119:0], 8'(c)};
        state = 1;
      end else begin
        if (hex_digit(8'(c)) < 0 || digits == 16)
          abort_run($sformatf("%s:%0d: bad number at character %0d (state %0d, digits %0d)", script_name, line_number, c, state, digits));
        value = {value[59:0], 4'(hex_digit(8'(c)))};
        digits++;
        state = 2;
      end
    end
  endtask

  task automatic need_args(input int low, input int high, input string name);
    if (arg_count < low || arg_count > high)
      abort_run($sformatf("%s:%0d: %s takes %0d to %0d arguments, got %0d",
                          script_name, line_number - 1, name, low, high, arg_count));
  endtask

  // Run one script command
  task automatic run_command();
    logic [31:0] value;
    int          line;
    line = line_number - (end_of_file ? 0 : 1);
    commands++;
    if (command_word == "reg_write") begin
      need_args(2, MAX_ARGS, "reg_write");
      report($sformatf("line %0d reg_write %h, %0d words", line, args[0][15:0], arg_count - 1));
      reg_write(args[0][15:0], 1, arg_count - 1);
    end else if (command_word == "reg_read" || command_word == "reg_read_replay") begin
      need_args(1, 1, "reg_read");
      reg_read(args[0][15:0], value);
      check_read(args[0][15:0], value);
    end else if (command_word == "force_reg_read") begin
      need_args(1, 1, "force_reg_read");
      report($sformatf("line %0d force_reg_read %h without RDY", line, args[0][15:0]));
      reg_read_ready(args[0][15:0], 1'b0, value);
      check_read(args[0][15:0], value);
    end else if (command_word == "list_start") begin
      need_args(0, 0, "list_start");
      report($sformatf("line %0d list_start", line));
      if (list_start_wait != 0)
        wait_list_free();
      command_only(CMD_LIST_START);
    end else if (command_word == "list_data") begin
      need_args(1, MAX_ARGS, "list_data");
      list_data(1'b1);
    end else if (command_word == "list_end") begin
      need_args(0, 0, "list_end");
      report($sformatf("line %0d list_end", line));
      command_only(CMD_LIST_END);
    end else if (command_word == "tex_data") begin
      need_args(2, MAX_ARGS, "tex_data");
      tex_data();
    end else if (command_word == "sync") begin
      need_args(0, 0, "sync");
      sync_frame();
      report($sformatf("line %0d sync, panel at render frame %0d", line, frame_starts - 1));
    end else if (command_word == "wait_complete") begin
      need_args(0, 0, "wait_complete");
      wait_complete();
      report($sformatf("line %0d wait_complete done", line));
    end else if (command_word == "silent") begin
      need_args(1, 1, "silent");
      // Leave the engine time to act on the last frame start, a watchdog
      // expiry among it, before the next transfer
      report($sformatf("line %0d silent for %0d frame starts", line, args[0]));
      wait_frame_starts(frame_starts + int'(args[0]));
      #(settle_ns);
    end else if (command_word == "force_list_data") begin
      need_args(1, MAX_ARGS, "force_list_data");
      report($sformatf("line %0d force_list_data, %0d words without RDY", line, arg_count));
      list_data(1'b0);
    end else if (command_word == "cut_transfer") begin
      need_args(1, 1, "cut_transfer");
      report($sformatf("line %0d cut_transfer after %0d nibbles", line, args[0]));
      cut_transfer(int'(args[0]));
    end else if (command_word == "stall_sclk") begin
      need_args(1, 1, "stall_sclk");
      stall_armed = 1'b1;
      stall_us = real'(args[0]);
    end else if (command_word == "reset_pin") begin
      need_args(0, 0, "reset_pin");
      report($sformatf("line %0d reset_pin", line));
      pin_reset(1'b0);
    end else if (command_word == "reset_domain") begin
      need_args(1, 1, "reset_domain");
      if (args[0] > 4)
        abort_run($sformatf("%s:%0d: no reset domain %0d", script_name, line, args[0]));
      report($sformatf("line %0d reset_domain %0d", line, args[0]));
      domain_reset(int'(args[0]));
    end else if (command_word == "place_before" || command_word == "place_after") begin
      need_args(1, 1, "place_before or place_after");
      place_offset_ns = 20.0 * real'(args[0]) * (command_word == "place_before" ? -1.0 : 1.0);
      place_armed = 1'b1;
      report($sformatf("line %0d next transfer ends %0.1f ns from a render frame start", line, place_offset_ns));
    end else if (command_word == "pause") begin
      need_args(1, 1, "pause");
      pause_after_transfer(line, real'(args[0]));
    end else if (command_word == "frames") begin
      need_args(1, 1, "frames");
      report($sformatf("line %0d frames %0d", line, args[0]));
      captures_waited += int'(args[0]);
      wait_captures(captures_waited);
    end else begin
      abort_run($sformatf("%s:%0d: unknown command '%0s'", script_name, line, command_word));
    end
  endtask

  // Run the script after the power-on reset
  initial begin
    string expect_dir;
    string reads_file;
    bit    got;

    read_plusargs();
    if (!$value$plusargs("script=%s", script_name))
      abort_run("no +script=FILE given");
    if ($value$plusargs("reads=%s", reads_file))
      load_reads(reads_file);
    else if ($value$plusargs("expect=%s", expect_dir))
      load_reads({expect_dir, "/reads.txt"});
    else
      abort_run("no +expect=DIR or +reads=FILE given");
    script_fd = $fopen(script_name, "r");
    if (script_fd == 0)
      abort_run($sformatf("cannot open script %s", script_name));

    pin_reset(1'b1);
    report($sformatf("running %s", script_name));

    while (!end_of_file) begin
      read_line(got);
      if (got)
        run_command();
    end
    $fclose(script_fd);

    if (read_index != read_total)
      fail($sformatf("script made %0d reads, %0d expected", read_index, read_total));
    report($sformatf("%0d commands, %0d transfers, script done", commands, transfers));
    done = 1'b1;
  end

endmodule
