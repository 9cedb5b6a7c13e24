Run 24: span pipeline planted faults
====================================

The planted-fault table of the span pipeline had been rerun for 6 of its
30 rows since the stencil was added (run 21), and only through the
directed test under Verilator. This run takes all 30 rows through every
run of ``make unit-pipe`` under Verilator 5.046 and Icarus 13.0, at commit
2096db5, whose RTL is that of 966b374 (the stencil pipelines, the host
replay fix and the memory arbiter fix).

Cause
-----

``tb/unit/pipe_mutants.py`` built each row under Verilator alone and ran
the directed test without a model dump. A fault that only the model,
shadow window, walker scene or cache-word runs can see, or that only Icarus
sees, would have counted as a survivor.

Fix
---

The script now runs the unmodified pipeline and every row through the
eleven runs of ``unit-pipe`` (directed, model and shadow window under both
simulators, the walker scene and the four cache-word runs under
Verilator), and ``make mutants-pipe`` builds the model dumps first. A row
is caught by a new failed check, a design check, a missing summary line, a
time-out, or an error exit with no failed check. The command was::

    make mutants-pipe BUILD=<build folder> PIPE_MUTANTS_PARALLEL=5 PIPE_MUTANTS_JOBS=1

It took 115 minutes on five cores of a shared machine. Row 26 alone took
the last 38 of them, because its Icarus directed and model runs ran to the
testbench's 50 ms time-out.

::

    unmodified pipeline, directed.verilator: 270 passed, 0 failed, 0 known misses
    unmodified pipeline, directed.icarus: 270 passed, 0 failed, 0 known misses
    unmodified pipeline, shadow.icarus: 22 passed, 0 failed, 0 known misses
    unmodified pipeline, scene.verilator: 243 passed, 0 failed, 0 known misses
    mutant 11 reciprocal error term rounding: caught by directed.verilator directed.icarus (...)
    mutant 23 sweep starts with fragments in flight: caught by directed.verilator directed.icarus (directed.verilator: no summary line)
    mutant 16 tag sweep covers half the lines: caught by directed.verilator directed.icarus model.icarus scene.verilator (...)
    pipe mutants: 30 of 30 caught by the verilator runs
    pipe mutants: 30 of 30 caught by the icarus runs
    pipe mutants: 30 caught, 0 equivalent, 0 survived, 0 broken

The first failed check of each row in the directed run under Verilator:

===========  ================================================================
Rows         First failed check
===========  ================================================================
0 to 2       pair 14 (forwarding groups): 4, 6 and 13 pixels differ
3 to 5       pair 0: 245, 223 and 217 words fetched against 137 reference
             misses
6, 16        pair 8, after the flush of test 6: 60 and 130 words against 137
7, 8, 15     pairs 1 and 0: 785, 476 and 358 pixels differ
9, 10, 13,   pair 0: 146, 143, 136 and 160 words fetched against 137
17
11, 14       pair 12 (alpha overlap, 8 x 8 textures): 144 and 133 pixels
             differ
12           pair 5 (alpha overlap): 920 pixels differ
18           pair 17 (random spans): 1,192 words against 1,198
19, 20, 24   mid-span and empty-readout flush: no 2,048-cycle sweep
21           mid-span flush: 1 fragment issued after the flush cycle
22           mid-span flush: ``span_ready`` not back after the flush
23           design check: line buffer clear writes a nonzero word
25, 26       design check: registered entry decision differs from
             ``take_span`` or ``issue``
27           pair 84 (test 17, shadow offset): 10 pixels differ
28, 29       pair 3 (overlap): 2 pixels differ
===========  ================================================================

============================  ==============================  ==============================
Figure                        Before (run 21)                 After (run 24)
============================  ==============================  ==============================
Rows run at the current RTL   6 of 30                         30 of 30
Runs per row                  directed, Verilator             11, Verilator and Icarus
Caught                        6 of 6                          30 of 30 under each simulator
Equivalent, survived, broken  none rerun                      0, 0, 0
============================  ==============================  ==============================

No row survived, so no test was added and no row was drawn. Nine rows
(11, 14, 15 and 19 to 24) are caught by the directed run alone, which
leaves those faults to one test sequence and one seed. Rows 25 and 26 are
caught under Verilator only by the RTL's own check, because the first
failed ``$error`` ends the run. Under Icarus row 25 also fails the
testbench's pixel and word checks. Row 26 hangs the Icarus directed and
model runs until the 50 ms time-out, with about five million design check
lines in each log, and fails 11 pixels of each pair of the shadow run.

The script was changed after this run to name a failed check ahead of the
simulator's stop line in each row's result. The run above printed the
stop line (``Verilog $stop``) for most rows, and the table of first failed
checks was read from the logs of the run.

Not checked: other seeds of the directed test, and a formal equivalence
check, which no row needed.
