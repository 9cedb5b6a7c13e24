Run 34: make full with the vertex fetch fix
===========================================

``make -j 4 full`` ran at commit 9bc91b7 from a clean checkout with an
empty build folder, from 07:59 to 09:06. The RTL is that of commit 858effa,
run 32's RTL with geometry abandoning a vertex fetch that a clk_mem reset
has cut (run 33). It is a release candidate, not release 1.1, because the
revised time accounting is not in the RTL. All seven stages passed in 1
hour 6 minutes. A CI dry run of the same commit shared the machine for the
first 19 minutes.

==========================  ===============================================
Stage                       Result
==========================  ===============================================
scene-stats                 26 scenes, 21 pass and 5 fail as listed misses
                            (rot45_layers, ledger_alpha_cards,
                            ledger_short_spans, pipeline_aligned, slivers)
full-frames                 26 of 26 scenes at 480 lines, every frame
                            matching, no color-cache underflow; the same
                            five listed misses for time overflow, and every
                            row of the scene table as in run 32
swap-sweep                  26 of 26
check-pins                  187 ports, 0 failures
check-netlist-crossings     128 passed, 0 failed (110 crossing cells, 752
                            paths, 817 of 817 exceptions)
release-four-state          passed in 731 s
release-coverage            96.8 % (3,772 of 3,896 lines), 70 of 71 runs
                            passed; the failure is the listed miss
                            list_mem_reset_at_completion
netlist-smoke               passed, 2 frames and 11 reads, 1,125 s
implementation              the seed gate passes on seed 1 with seeds 2, 3
                            and 4; pad registers 149 of 149 on every seed;
                            bitstream 1,454,089 bytes; flash image checked
==========================  ===============================================

=====  ==========  ========  =======  =========  =======  =========  ================
Seed   clk_render  clk_mem   clk_ctl  qspi_sclk  clk_pix  Crossings  CS_N release
=====  ==========  ========  =======  =========  =======  =========  ================
1      93.21       140.08    65.30    87.75      122.20   28 of 28   7.15 of 9.71 ns
2      101.09      128.40    65.05    87.34      122.90   28 of 28   6.30 of 9.71 ns
3      97.84       139.24    66.81    94.99      119.37   28 of 28   6.22 of 9.71 ns
4      91.11       148.74    54.82    90.81      120.37   28 of 28   7.83 of 9.71 ns
=====  ==========  ========  =======  =========  =======  =========  ================

Targets are 90 MHz for clk_render, 125 MHz for clk_mem, 50 MHz for clk_ctl
and qspi_sclk and 33.33 MHz for clk_pix. No seed reports a hold violation.
The gate printed::

    check_seeds: pass, committed seed 1 passes, 3 of 3 others pass (2 3 4)

These are the figures of the probe in run 33, whose configurations this
run reproduced bit for bit. Seed 4, which missed clk_mem in run 32, now
meets it by 19 %, while its clk_render margin is 1.2 % and its clk_ctl
margin 9.6 %. Seed 1 uses 40,197 TRELLIS_COMB, 41,189 FF, 186 DP16KD and 47
MULT18X18D.

The CS_N release met its bound on every seed. The RAM write ports, which
the check reports without judging, were reached after 10.21 and 10.43 ns
on seeds 1 and 2 against 9.80.

The lane regions leave 21, 21, 21 and 20 cells outside on seeds 1 to 4, at
most 16 of one region and at most 21 tiles away.

Not run here: ``make model``, the revised ledger, the unit timing runs out
of context, and the planted-fault tables other than the CI table (4 of 4
in the CI dry run).
