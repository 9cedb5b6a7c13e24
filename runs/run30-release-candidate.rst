Run 30: make full with the discard, pin-reset and soft-reset changes
====================================================================

``make -j 4 full`` ran on commit 4992362 from a clean checkout with an
empty build folder, from 00:05 to 01:10. The commit adds to the RTL of run
26 the log discard that takes the write of its own cycle, the list flush
that takes a burst committed in the cycle of a drop, the clear of the
render state copy after a pin or PLL reset, and every soft reset asserted
on a clock edge of its own domain (run 29). The flow has the restored seed
gate and the CS_N release bound. The run is a release candidate, not
release 1.1, because the revised time accounting is not in the RTL. It
passed all seven stages in 1 hour 5 minutes on a machine that was
otherwise idle for most of the run, which is why the four-state run and the
netlist smoke test took a quarter and a half of their time in run 26.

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
check-netlist-crossings     110 passed, 0 failed
release-four-state          passed in 497 s
release-coverage            96.8 % (3,762 of 3,886 lines), 69 of 70 runs
                            passed; the failure is the listed miss
                            list_mem_reset_at_completion
netlist-smoke               passed, 2 frames and 11 reads, 1,241 s
implementation              the seed gate passes on seed 1 with seeds 2
                            and 4; seed 3 meets every clock but misses the
                            CS_N release; pad registers 149 of 149 on every
                            seed; bitstream 1,455,298 bytes; flash image
                            checked
==========================  ===============================================

All four seeds were placed on the lane floorplan, side by side, in about
ten minutes each after synthesis.

=====  ==========  ========  =======  =========  =======  =========  ================
Seed   clk_render  clk_mem   clk_ctl  qspi_sclk  clk_pix  Crossings  CS_N release
=====  ==========  ========  =======  =========  =======  =========  ================
1      93.18       135.81    72.68    104.23     114.69   28 of 28   6.87 of 9.71 ns
2      91.70       142.86    62.99    103.48     114.25   28 of 28   6.64 of 9.71 ns
3      98.07       139.06    66.20    99.89      109.11   27 of 28   9.80 of 9.71 ns
4      94.66       147.73    66.15    93.57      115.94   28 of 28   6.34 of 9.71 ns
=====  ==========  ========  =======  =========  =======  =========  ================

Targets are 90 MHz for clk_render, 125 MHz for clk_mem, 50 MHz for clk_ctl
and qspi_sclk and 33.33 MHz for clk_pix. No seed reports a hold violation.
The 28th crossing row is the CS_N release, which the crossing check now
bounds from the pin. The gate printed::

    check_seeds:   seed 3 misses: CS_N release resets 9.80 ns of 9.71 ns at host.qspi.qspi_io_out_TRELLIS_FF_Q_1/LSR; CS_N release inputs 11.56 ns of 10.00 ns at host.qspi.write_data_TRELLIS_FF_Q_19/CE
    check_seeds: pass, committed seed 1 passes, 2 of 3 others pass (2 4)

Seed 3's release is late through the leg that passes ``hold_at_cs``. The
CS_N route to its clock pin takes 4.05 ns against 2.11 ns on seed 1, and
the framing reset then needs 1.83 ns to the latest reset input. No region
of the floorplan holds the SCLK side near the host pins, so this depends on
the seed.

Against run 25 (the same floorplan on the RTL of 4c45204), clk_render lost
margin on seeds 1, 2 and 4 (104.26, 102.88 and 96.47 MHz there) and gained
on seed 3 (97.64). Seed 1's worst clk_render path runs from post's copy
control (``finish.copy.second``) to the clock enable of its process stage,
10.73 ns with 7.96 ns of routing. Seed 1's worst clk_mem path is ``rst_mem``
from its synchronizer to an SRAM pad register across the die, 6.87 ns of
routing. Every clock still meets its target on every seed.

The lane regions again leave cells outside: 24, 27, 34 and 18 cells on
seeds 1 to 4, at most 20 of one region and at most 11 tiles away. The check
reports and does not stop the run.

Not run here: ``make model`` (the Murphi models do not read the RTL), the
revised ledger, the unit timing runs out of context and the planted-fault
tables other than the CI table and the host table.
