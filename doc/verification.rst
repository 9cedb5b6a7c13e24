Release verification
====================

Three checks are run on a release candidate beyond what CI runs: the smoke
script of the top-level testbench on the synthesized netlist, a short
four-state run in Icarus with unknown SRAM contents, and the line coverage
of the RTL over every directed script and every short scene. Each one is a
target of ``mk/release.mk``, and ``make release`` runs all three. Every check
fails when it cannot run, when its log has no pass line, or when a time
limit ends it.

==========================  ==================================================
Target                      Pass condition
==========================  ==================================================
``netlist-smoke``           ``tests/cases/tb/smoke.hs`` on the gate-level
                            netlist ends with ``N passed, 0 failed``
``release-four-state``      ``tests/cases/tb/four_state.hs`` under Icarus with
                            ``+sram_init=x`` ends with ``N passed, 0 failed``
                            and no unknown control output after reset
``release-coverage``        at least 90 % of the instrumented RTL lines are hit
==========================  ==================================================

All three run the short frame (``LINES`` 48, ``LINES_TOTAL`` 93) whatever
``LINES`` is set to, and need the model, which they build with
``make -f mk/cmodel.mk cmodel`` into the same ``BUILD`` folder.

Netlist smoke test
------------------

You run the test with::

    make netlist-smoke

The target synthesizes the design with ``flow/synth_netlist.tcl``, builds the
top-level testbench around the netlist under Verilator, runs the smoke script
through the model and then through the netlist, and compares every frame and
register read as ``tb-run`` does. The synthesis follows the main flow
(``read_slang`` with ``-DSYNTHESIS``, ``synth_ecp5 -nowidelut``) with these
differences:

* ``LINES`` and ``LINES_TOTAL`` are set to 48 and 93 with ``-G``, so the
  netlist has no parameters left.
* ``rtl/top/clock_gen.sv`` is left out and ``clock_gen`` is a black box
  (``tb/netlist/clock_gen_box.v``). Simulation then uses the
  ``CLOCK_GEN_SOURCE`` branch of the real file, with the testbench making
  the PLL outputs at the phase parameter that the netlist instance carries. The black box is read again with
  ``read_verilog -lib`` after elaboration, because the SystemVerilog front end
  imports a black box without its parameters.
* ``underflow_toggle`` of the top level carries ``keep``, because the
  testbench watches it and nothing in the design reads it.
* The top is renamed ``pilcomayo_netlist``. The wrapper
  ``tb/netlist/pilcomayo_top.sv`` gives it back the name and parameters that
  ``tb_top`` instantiates. The wrapper does not compare its parameters with
  the synthesized frame shape, which the target sets to 48 and 93 for both.

The netlist is simulated with ``ecp5/cells_sim.v`` from the data folder of
the installed yosys (``yosys-config --datdir``), read at build time, and with
the models of ``tb/netlist/ecp5_cells.v``:

================  ============================================================
Cell              Model
================  ============================================================
``MULT18X18D``    unregistered signed or unsigned 18 x 18 product, the only
                  mode synthesis maps; any register setting stops the run
``ODDRX1F``       ``D0`` on the high half of ``SCLK`` and ``D1`` on the low
                  half, both taken at the rising edge
``DELAYF``        a plain wire, as in the behavioural pads of the RTL
``DP16KD``        1,024 words of 18 bits with the initial values of the
                  instance, in the configurations that synthesis maps (9 or 18
                  bits read before write, or 36 bits written on port A and
                  read on port B); the library declares the cell without a
                  body, and any other configuration stops the run
``TRELLIS_IO``    the library model without its high-impedance test on
                  ``T``, which Verilator rejects as a tristate input
================  ============================================================

The file must be read before the library, because Verilator keeps the first
of two modules of one name.

Note that the netlist simulation has no cell delays, and that the input
delay of the SRAM data pads is not modelled, so the test shows that the
mapped logic behaves as the RTL does, not that the pads meet their timing.
The flip-flop models start at their reset value, as after configuration,
where the RTL simulation starts at zero (Verilator) or unknown (Icarus).

The netlist gives about 120 MB of C++ in 104 files. It is compiled without
optimization (``-CFLAGS -O0``), because at the default ``-Os`` a single file
of 3 MB took several minutes.

Four-state run
--------------

You run the check with::

    make release-four-state

It calls ``tb-four-state`` of ``mk/tb.mk``, which runs
``tests/cases/tb/four_state.hs`` under Icarus with ``+sram_init=x``. The
script writes registers, a texture and a list of two triangles and captures
one frame. The target adds ``+host_wait_us=9000 +timeout_ms=9``, three short
frames, because every wait of the script is shorter than one frame, and it
stops the run after ``REL_FOUR_STATE_LIMIT`` seconds (3,600 by default). It
passes only when the log has ``N passed, 0 failed`` and reports zero unknown
control outputs.

The host model flushes its output after every line, so you can follow an
Icarus run in its log while it runs.

Coverage
--------

You run the measurement with::

    make release-coverage

It generates the scene set (``make scenes``), builds the testbench with
``--coverage-line``, runs every script of ``tests/cases/tb`` and every
short scene of ``$(BUILD)/scenes/short`` through ``tb-run`` (``REL_JOBS`` at
a time, 2 by default), merges the coverage files with ``verilator_coverage``
and counts the instrumented lines of the files under ``rtl/``. The table of
files is written to ``$(BUILD)/release/coverage.txt``. A run that fails ends
with ``$fatal`` and writes no coverage data, so it is listed as failed in
``$(BUILD)/release/coverage/runs.txt`` and adds no lines.

Reset assertion
---------------

Every asynchronous reset must reach its flops at an edge of their own clock,
or come from the pin or a PLL lock. A soft reset that arrives at any point
of a running clock cycle can clear one register of a domain while a register
that survives the reset still takes that cycle's data from it. This check
is part of CI rather than of ``make release``. You run it with::

    make check-reset-assertion

The target reads the RTL as the lint target does (``read_slang`` with
``-DSYNTHESIS``, the ECP5 cell library and ``flow/ecp5_io_cells.v``).
``flow/synth_reset.tcl`` then runs ``proc``, ``flatten`` and ``opt_clean``
only, so every flop is still one generic cell (``$aldff``, ``$adff``,
``$dffsr`` or ``$dff``) or an I/O register. ``scripts/check_reset_assertion.py``
names the clock of every flop by following its clock net through inverters
and clock buffers to a ``clock_gen`` output or a port. It then follows every
asynchronous reset, set or load input back through combinational cells. Where
it meets a flop, it goes on through that flop's own asynchronous inputs,
because they change its output without a clock edge. A flop passes when
every source found is one of these:

=========================  =====================================================
Source                     Condition
=========================  =====================================================
register                   clocked by the same clock as the flop, on either edge
``host_reset_n``           the port
PLL lock                   the ``LOCK`` output of an ``EHXPLLL``
hard reset register        ``resets.osc_reset_sync``, ``resets.lock_sync`` and
                           ``resets.ctl_base_hold``, which can assert only
                           asynchronously from the pin or the locks. The check
                           confirms that each one exists, runs on ``clk_osc``
                           and is reset from hard sources only
exception                  a row of the table below
=========================  =====================================================

The QSPI port is the by-design exception, because SCLK does not run while
CS_N is high, so CS_N is its frame reset.

================================  ===========================================  ================================
Flop clock                        Source                                       Reason
================================  ===========================================  ================================
``qspi_sclk``                     port ``qspi_cs_n``                           frame reset while CS_N is high
``qspi_sclk``                     ``host.qspi.hold_at_cs``                     holds the frame reset until the
                                                                               next CS_N falling edge
``qspi_sclk``                     ``host.ctl.hold``, and registers of          the framing hold, which SCLK
                                  ``clk_ctl`` that reach the SCLK logic        cannot release
                                  through it
``qspi_cs_n``, falling edge       ``host.ctl.hold``, as above                  ``hold_at_cs`` takes the hold
                                                                               on the CS_N edge that ends it
================================  ===========================================  ================================

Anything that the check cannot classify fails: a clock that leads to neither
a ``clock_gen`` output nor a port, a cell type that it does not know
anywhere in the netlist (a latch, for example), and a listed hard reset
register that is missing, runs on another clock or is reset from a soft
source. It prints one line for each failing register, grouped by RTL name.
The registers that take a reset from another clock or a soft source directly
come first, followed by those that take it through a reset register of their
own clock. The last line gives the passed and failed register groups.

After the failures the check lists the registers in which such a reset can
do harm. Each is a register with a reset of its own that keeps its state
through an offending reset and takes data, through combinational logic, from
a register of its clock that the same reset clears (for example
``walk.front_half``, which takes data from ``walk.state``). The list does not
change the verdict, and it leaves out registers that have no reset at all.

``make check-reset-assertion-bad`` builds ``tests/cases/reset_assertion/base.sv``,
a small reset controller that carries its soft render hold into
``clk_render`` as data, and five planted variants of it: a ``clk_ctl``
register cleared by ``rst_render``, the render reset asserted from the
``clk_osc`` hold through the synchronizer's asynchronous reset (as
``reset_ctrl`` did before run 29), a register clocked by a divided clock, a listed hard
reset register that a soft request also sets, and a latch. It passes
only if the base case passes and each variant is rejected with its expected
message. Both targets are part of ``ci-checks``, and both pass on the
current RTL. The check failed on the RTL before every soft reset was carried
into its domain as data (run 28).

The check reads structure only. It does not show that a reset release meets
recovery and removal, it ignores the clock edge outside the QSPI exception,
and the hard reset registers rest on the written argument in the script
rather than on a proof that they assert only asynchronously. It demands
synchronous assertion, so a design that kept asynchronous assertion and
made every surviving register independent of the registers that the reset
clears would still fail it. A register that asserts only on a hard reset
passes as a source only if it is one of the three listed ``clk_osc``
registers, so ``render_hard_sync`` and ``ctl_base_sync`` fail where they
reset a register of another clock. The list of surviving registers follows
word-level cells from every input bit to every output bit, so it can name a
register that does not really depend on the cleared one, and it does not
look through memories.

Results
-------

==================  ==================================  =========  ===========================================
Check               Command                             Commit     Result
==================  ==================================  =========  ===========================================
Four-state run      ``make release-four-state``         33a6958    passed in 1,733 s: 6 passed, 0 failed, 0
                                                                   unknown control outputs and 0 unknown
                                                                   panel values after reset (run 18)
Coverage            ``make release-coverage``           33a6958    96.5 % of 3,796 RTL lines hit (3,663), 41
                                                                   of 42 runs passed, the failure being the
                                                                   listed miss list_ctl_reset_in_replay
                                                                   (run 18)
Netlist synthesis   ``make netlist-smoke``,             7340b74    25,782 LUT4, 41,085 TRELLIS_FF, 186
                    first step                                     DP16KD, 47 MULT18X18D
Netlist smoke run   ``make netlist-smoke``              7340b74    passed: 13 passed, 0 failed, 2 frames and
                                                                   11 reads matched, simulation 2,067 s
Netlist smoke run   ``make netlist-smoke``              52de5f9    passed: 13 passed, 0 failed, 2 frames and
                                                                   11 reads matched, simulation 2,573 s
Reset assertion     ``make check-reset-assertion``      2a8b78d    failed, as listed: 1,392 passed, 1,184
                                                                   failed, 53 of them taking a reset from
                                                                   another clock or a soft source directly,
                                                                   7.2 s (run 28)
Reset assertion,    ``make check-reset-assertion-bad``  2a8b78d    passed: 6 passed, 0 failed, 1.5 s
planted cases                                                      (run 28)
Reset assertion     ``make check-reset-assertion``      4992362    passed: 2,638 passed, 0 failed, 36
                                                                   groups under the QSPI exceptions
                                                                   (``make ci`` at that commit)
==================  ==================================  =========  ===========================================

In run 18 the netlist smoke test did not build at 33a6958, because the
testbench's swap timing report named two internal signals that the netlist
does not have. Commit 7340b74 keeps that report out of the netlist build and
changes no RTL, and the test was run there from an empty build folder.

The coverage figure counts the lines of the files under ``rtl/`` that
Verilator instruments, over every directed script and every short scene
(``$(BUILD)/release/coverage.txt`` has the table per file). The four-state
run is the only top-level run under Icarus, because Icarus simulates the
whole engine at about 3 us per second.

The netlist simulation runs at about 3.6 us per second, so the smoke script
(8.4 ms of simulated time) takes about 43 minutes after a 4 to 5 minute
synthesis and the build of the testbench. An earlier run at commit 77a17c3,
before the testbench modelled the SRAM board traces, was stopped at 2.95 ms.
