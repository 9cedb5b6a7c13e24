Run 29: soft resets asserted on a clock edge of their domain
============================================================

The reset controller asserted every domain reset through the asynchronous
reset of the domain's synchronizer, soft resets included. A soft reset
therefore reached its domain at any point of the domain's clock cycle, while
some registers kept their state through it and took data from registers that
it cleared. The walker's ``front_half``, ``front_valid``,
``list_swapped_toggle`` and ``swap_pending`` update under ``alive`` and
``state``, which ``rst_render`` clears. A reset that reached ``alive`` just
before an edge of ``clk_render`` could be seen by some of those four and not
by others, and ``front_half`` and the swap acknowledge could part for good.
The host port's ``swap_owed`` samples ``ctl_running`` in the same way, and
every crossing FIFO and pulse synchronizer asserted the other side's reset
into its own side directly, so a ``clk_ctl`` reset cleared the texture write
FIFO's read side while ``clk_mem`` logic was popping it. Zero-delay
simulation cannot place a reset inside a cycle, so no test showed this.

Each soft hold now enters its domain synchronizer as data, and only the pin
and the PLL locks reach the synchronizer reset. Every soft domain reset
asserts on a clock edge of its domain, and the reset nets stay timed paths
from the synchronizer flops. Every reset that crosses to another clock does
so as data as well: the neighbour resets of the memory unit, the per-lane
pipeline reset, the panel's copy of ``rst_render_hard`` and the reset
exchange inside ``async_fifo`` and ``pulse_sync``. A FIFO side now clears its
pointers only when it sees the other side held, because a side that is still
running would otherwise read a pointer that jumped back to zero. The hold
register stays up one ``clk_osc`` cycle longer than ``SOFT_HOLD_CYCLES``, so
every domain still sees at least 32 ``clk_osc`` cycles after sampling it at
both ends.

A neighbour now learns of a reset two to three cycles of its own clock
later, so a port can take a transfer in that window. The transfer is
discarded with its FIFO, and an accepted texture word among them is reported
by ``mem_texw_lost``. ``mem_tb`` was changed to allow exactly that window,
to follow ``mem_rst_ctl`` as a data synchronizer, and to hold every reset for
at least 120 ns, because the FIFO handshake needs three cycles of each clock
and the reset controller never gives less than 1.28 us. ``async_fifo_tb``
resets now last 12 to 15 cycles for the same reason.

Results
-------

"Before" is the RTL of commit d17b043, synthesized and placed from a copy in
the build folder.

=============================================  ===================  ===================
Measure                                        Before               After
=============================================  ===================  ===================
registers with an asynchronous reset or set    196, of which 80 in  80, all in the SCLK
pin driven from a register of another clock    the SCLK domain      domain
``make check-netlist-crossings``               not run              110 passed, 0 failed
                                                                    (706 paths through
                                                                    92 cells, 817
                                                                    exceptions)
LUT4, TRELLIS_FF, CCU2C after synthesis        26,403, 41,358,      26,379, 41,451,
                                               4,704                4,701
seed 1, lane floorplan: clk_render, clk_mem,   104.26, 144.59,      98.68, 137.95,
clk_ctl, qspi_sclk, clk_pix (MHz)              60.25, 87.34,        68.57, 96.98,
                                               120.11               112.56
seed 2, the same clocks (MHz)                  102.88, 141.60,      100.75, 145.39,
                                               61.28, 90.61,        65.95, 94.90,
                                               107.19               115.34
seeds 1 and 2: hold, routed crossings          met, 27 of 27        met, 27 of 27
seeds 1 and 2: lane regions held               1 and 2 of 8         1 and 3 of 8
``make unit-cdc``                              not run              55 passed, 0 failed
``make unit-mem``                              not run              61 passed, 0 failed
``make unit-post``, ``unit-host``,             not run              all passed (491 in
``unit-walker``                                                     ``unit-host``, 96,891
                                                                    in ``unit-walker``)
``make tb-ci JOBS=3`` (41 scripts, Verilator)  not run              40 passed, 1 listed
                                                                    miss, in 9 min 54 s
``make tb-four-state`` (Icarus)                not run              6 passed, 0 failed, 0
                                                                    unknown control
                                                                    outputs
=============================================  ===================  ===================

The first row was counted once for this run, by tracing every asynchronous
reset and set pin back through logic with the clock tracing of
``check_netlist_crossings.py``, with a script that is not committed. The
committed check of the rule, ``make check-reset-assertion`` (run 28), passes
on this RTL once merged (2,638 passed, 0 failed).
The 80 pins that remain are the SCLK exceptions listed in the clock and reset
plan, section Asynchronous reset pins.

::

    check_timing: PASS clk_render    98.68 MHz at   90.00 MHz (+9.6 %)
    check_timing: PASS clk_mem      137.95 MHz at  125.00 MHz (+10.4 %)
    check_timing: hold: no violation reported
    check_crossings: 27 passed, 0 failed

Both placements used ``make pnr`` with the lane floorplan (the "before"
netlist through ``flow/pnr.sh`` with ``FLOORPLAN=lanes``), and the "before"
figures equal those of run 25. The worst ``clk_render`` path of seed 1 after
the change is in post's copy control, and the worst ``clk_mem`` path starts
at the ``rst_mem`` synchronizer before and after it. The changes, up to 6.6
MHz, go both ways between the two seeds, and every clock keeps at least
9.6 % of margin.

The listed miss ``list_mem_reset_at_completion`` no longer fails for its
listed cause. The memory unit's ``mem_rst_ctl`` is now a two-stage data
synchronizer like the host port's ``rst_mem_ctl``, so it no longer withdraws
``list_writes_done`` two cycles early, and the three reads now match the
model. The script still fails because its placement was tuned to the old
reset latency and the reset now reaches ``clk_ctl`` one cycle after the
completion:

::

    tb: clk_mem reset reaches clk_ctl
    tb: FAIL the meeting mem_reset_complete of +meeting was never seen

A copy of the script placed one 20 ns step earlier (``place_before C7``)
meets the completion cycle and passes with the same three reads. The
committed script is unchanged and stays a listed miss, with its reason
brought up to date. The two synchronizers of ``rst_mem`` into ``clk_ctl``
can resolve one cycle apart in hardware, so that meeting is met in
simulation only.

Not checked here: seeds 3 and 4, free placement and the netlist smoke test.
