// QSPI host model loopback test

module tb_qspi_loopback;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real FRAME_NS = 40000.0;

  wire       sclk;
  wire       cs_n;
  wire [3:0] io;
  wire       rdy;
  wire       irq_n;
  wire       reset_n;
  wire       ready_seen;
  wire       restart_expected;
  wire       done;
  wire       aborted;
  int        frame_starts = 0;
  int        restarts;

  qspi_host host (
    .sclk(sclk), .cs_n(cs_n), .io(io), .rdy(rdy), .irq_n(irq_n), .reset_n(reset_n),
    .frame_starts(frame_starts), .captures_finished(frame_starts - 1),
    .engine_drive(1'b0), .engine_drive_seen(1'b0),
    .ready_seen(ready_seen), .restart_expected(restart_expected),
    .done(done), .aborted(aborted));

  qspi_target target (
    .sclk(sclk), .cs_n(cs_n), .io(io), .reset_n(reset_n), .frame_starts(frame_starts),
    .rdy(rdy), .irq_n(irq_n), .restarts(restarts));

  // Frame starts at a fixed period, restarted at once by a target reset
  int      restarts_seen = 0;
  realtime next_start = 0.0;

  always begin
    #100;
    if (restarts != restarts_seen) begin
      restarts_seen = restarts;
      frame_starts++;
      next_start = $realtime + FRAME_NS;
    end else if (restarts_seen > 0 && $realtime >= next_start) begin
      frame_starts++;
      next_start = next_start + FRAME_NS;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
      $display("pass %s", what);
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Compare the target log with the expected transfers, leaving out the
  // interrupt clears and status polls that the host adds on its own
  function automatic bit host_internal(input string line);
    return line == "reg_write 0006 00000001" || line == "reg_read 0001" || line == "reg_read 0009";
  endfunction

  task automatic compare_log(input string file);
    int    fd;
    int    index;
    int    mismatches;
    int    compared;
    string expected;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      expect_true(1'b0, $sformatf("expected transfer log %s opens", file));
      return;
    end
    index = 0;
    mismatches = 0;
    compared = 0;
    while ($fgets(expected, fd) != 0) begin
      while (index < target.log_count && host_internal(target.log_lines[index]))
        index++;
      if (index >= target.log_count) begin
        mismatches++;
        $display("  missing transfer: %s", expected);
      end else if ({target.log_lines[index], "\n"} != expected) begin
        mismatches++;
        if (mismatches <= 5)
          $display("  transfer %0d: expected %0s  got %0s", compared, expected, target.log_lines[index]);
      end
      index++;
      compared++;
    end
    $fclose(fd);
    while (index < target.log_count && host_internal(target.log_lines[index]))
      index++;
    if (index < target.log_count) begin
      mismatches++;
      $display("  %0d transfers beyond the expected log, first: %0s", target.log_count - index, target.log_lines[index]);
    end
    expect_true(mismatches == 0, $sformatf("%0d transfers match %s", compared, file));
  endtask

  real   sclk_ns;
  real   drift_ppm;
  real   cs_setup_ns;
  real   cs_hold_ns;
  real   cs_high_ns;
  int    read_failures;
  int    reads_expected;
  string transfers_file;

  initial begin
    if (!$value$plusargs("sclk_ns=%f", sclk_ns))               sclk_ns = 20.0;
    if (!$value$plusargs("sclk_drift_ppm=%f", drift_ppm))      drift_ppm = 0.0;
    if (!$value$plusargs("cs_setup_ns=%f", cs_setup_ns))       cs_setup_ns = 5.0;
    if (!$value$plusargs("cs_hold_ns=%f", cs_hold_ns))         cs_hold_ns = 5.0;
    if (!$value$plusargs("cs_high_ns=%f", cs_high_ns))         cs_high_ns = 40.0;
    if (!$value$plusargs("read_failures=%d", read_failures))   read_failures = 0;
    if (!$value$plusargs("reads_expected=%d", reads_expected)) reads_expected = 0;
    if (!$value$plusargs("transfers=%s", transfers_file))
      $fatal(1, "no +transfers=FILE given");

    wait (done === 1'b1);
    #1000;
    $display("host done after %0d transfers, %0d frame starts", target.transfers, frame_starts);

    expect_true(!aborted, "script ran to its end");
    expect_true(host.checks_failed == 0, "host alignment and reset checks");
    expect_true(host.reads_failed == read_failures,
                $sformatf("%0d read mismatches, %0d expected", host.reads_failed, read_failures));
    expect_true(host.reads_passed + host.reads_failed == reads_expected,
                $sformatf("%0d reads compared", host.reads_passed + host.reads_failed));
    compare_log(transfers_file);
    expect_true(target.bursts_while_busy == 1,
                $sformatf("only force_list_data starts while RDY is low (%0d seen)", target.bursts_while_busy));
    expect_true(target.min_setup_ns >= cs_setup_ns + sclk_ns / 2.0 - 0.5,
                $sformatf("CS_N setup %0.2f ns", target.min_setup_ns));
    expect_true(target.min_hold_ns >= cs_hold_ns - 0.01,
                $sformatf("CS_N hold %0.2f ns", target.min_hold_ns));
    expect_true(target.min_high_ns >= cs_high_ns - 0.01,
                $sformatf("CS_N high %0.2f ns", target.min_high_ns));
    expect_true(target.min_sclk_ns >= sclk_ns * (1.0 - drift_ppm * 1.0e-6) - 0.01,
                $sformatf("SCLK period %0.4f ns", target.min_sclk_ns));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "QSPI loopback failed");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "QSPI loopback timed out");
  end

endmodule
