Run 32: make full with the soft-reset announce
==============================================

``make -j 4 full`` ran on the RTL of commit a50cb18 from a clean checkout
with an empty build folder, from 02:36 to 03:37. The RTL is that of run 30
with every soft reset announced to the neighbour domains 320 ns before it
asserts (run 31), so that no port takes a transfer while the logic behind
it is in reset. It is a release candidate, not release 1.1, because the
revised time accounting is not in the RTL. All seven stages passed in 1
hour 1 minute.

==========================  ===============================================
Stage                       Result
==========================  ===============================================
scene-stats                 26 scenes, 21 pass and 5 fail as listed misses
                            (rot45_layers, ledger_alpha_cards,
                            ledger_short_spans, pipeline_aligned, slivers)
full-frames                 26 of 26 scenes at 480 lines, every frame
                            matching, no color-cache underflow; the same
                            five listed misses for time overflow
swap-sweep                  26 of 26
check-pins                  187 ports, 0 failures
check-netlist-crossings     128 passed, 0 failed (110 crossing cells, 752
                            paths, 817 of 817 exceptions)
release-four-state          passed in 506 s
release-coverage            96.8 % (3,768 of 3,892 lines), 69 of 70 runs
                            passed; the failure is the listed miss
                            list_mem_reset_at_completion
netlist-smoke               passed, 2 frames and 11 reads, 1,150 s
implementation              the seed gate passes on seed 1 with seeds 2
                            and 3; seed 4 misses clk_mem; pad registers 149
                            of 149 on every seed; bitstream 1,453,843
                            bytes; flash image checked
==========================  ===============================================

=====  ==========  ========  =======  =========  =======  =========  ================
Seed   clk_render  clk_mem   clk_ctl  qspi_sclk  clk_pix  Crossings  CS_N release
=====  ==========  ========  =======  =========  =======  =========  ================
1      95.28       148.94    64.47    90.24      114.82   28 of 28   8.31 of 9.71 ns
2      100.52      135.48    68.18    82.38      104.17   28 of 28   7.33 of 9.71 ns
3      94.94       130.68    64.55    94.15      117.67   28 of 28   7.22 of 9.71 ns
4      95.59       122.67    67.79    95.32      112.63   28 of 28   7.71 of 9.71 ns
=====  ==========  ========  =======  =========  =======  =========  ================

Targets are 90 MHz for clk_render, 125 MHz for clk_mem, 50 MHz for clk_ctl
and qspi_sclk and 33.33 MHz for clk_pix. No seed reports a hold violation.
The gate printed::

    check_seeds:   seed 4 misses: clk_mem at 122.67 MHz
    check_seeds: pass, committed seed 1 passes, 2 of 3 others pass (2 3)

Seed 4's worst clk_mem path is the write-side accept of the geometry return
FIFO in the memory unit, 8.15 ns with 6.39 ns of routing: ``wr_accept``
leaves tile (105,42) for (96,66) and comes back to the pointer adder. The
path runs through no reset logic. Seed 1's worst clk_render path is in
post's copy control, as in run 30.

The CS_N release met its bound on every seed this time, and the RAM write
ports, which the check reports without judging, were reached after 9.80 ns
on seeds 1, 2 and 4. Run 30's seed 3 missed the release bound on the RTL
before the announce, so the figure depends on the placement of
``hold_at_cs`` more than on the RTL.

The lane regions leave 32, 31, 19 and 16 cells outside on seeds 1 to 4, at
most 18 of one region and at most 16 tiles away.

Not run here: ``make model``, the revised ledger, the unit timing runs out
of context, and the planted-fault tables other than the host table (15 of
15 on the host RTL of run 30, which this run does not change).
