Run 26: make full on the stencil upgrade
========================================

``make -j 4 full`` ran on commit 4c45204 from a clean checkout with an
empty build folder. The commit holds the shadow polygons in geometry,
walker, pipelines and post, the host replay kept through a clk_ctl reset
and the texel arbiter of run 23, with the release ledger. It is a release
candidate run, not release 1.1, because the revised time accounting is not
in the RTL. It passed all seven stages and took 2 hours 39 minutes, from
02:24 to 05:03, on a machine shared with other runs, which slowed the long
simulations. The full-length runs were held for about ten minutes to let
the coverage runs through. At that commit ``make pnr`` still placed freely, so
this run's implementation is free placement. The lane floorplan on the
same RTL is run 25.

==========================  ===============================================
Stage                       Result
==========================  ===============================================
scene-stats                 26 scenes, 21 pass and 5 fail as listed misses
                            (rot45_layers, ledger_alpha_cards,
                            ledger_short_spans, pipeline_aligned, slivers)
full-frames                 26 of 26 scenes at 480 lines, every frame
                            matching, no color-cache underflow; five listed
                            misses for time overflow
swap-sweep                  26 of 26
check-pins                  187 ports, 0 failures
check-netlist-crossings     110 passed, 0 failed
release-four-state          passed in 2,170 s
release-coverage            96.7 % (3,726 of 3,855 lines), 66 of 67 runs
                            passed; the failure is the listed miss
                            list_mem_reset_at_completion
netlist-smoke               passed, 2 frames and 11 reads, 2,720 s
implementation              seeds 1, 3 and 4 meet every clock with hold;
                            seed 2 misses clk_render; pad registers 149 of
                            149 on every seed; flash image checked
==========================  ===============================================

=====  ==========  ========  =======  =========  =======  =========
Seed   clk_render  clk_mem   clk_ctl  qspi_sclk  clk_pix  Crossings
=====  ==========  ========  =======  =========  =======  =========
1      96.45       151.42    60.85    95.19      118.86   27 of 27
2      87.93       129.82    58.86    112.26     112.10   27 of 27
3      92.27       137.01    65.00    96.81      108.33   27 of 27
4      99.34       145.22    61.53    91.12      119.56   27 of 27
=====  ==========  ========  =======  =========  =======  =========

Seed 1 uses 40,003 TRELLIS_COMB, 40,986 TRELLIS_FF, 186 DP16KD and 47
MULT18X18D, against 39,163, 40,671, 186 and 47 in run 18. The bitstream of
seed 1 is 1,457,567 bytes.

Seed 2's worst clk_render path starts in post's copy control and runs
through the comparisons behind ``discard_hit`` and ``take_discard``, about
fourteen levels with wires across the die, for 11.37 ns against 11.11.
Whether the shade tables that post gained in this round lengthen it was not
analysed. The lane floorplan closes all four seeds on this RTL (run 25), and it was
made the default of ``make pnr`` afterwards.

::

    check_timing: FAIL clk_render    87.93 MHz at   90.00 MHz (-2.3 %)
    check_timing: hold: no violation reported
    check_timing: 6 passed, 1 failed
    pnr-seeds: 3 of 4 seeds meet every clock and hold
    release-coverage: 96.7 % of RTL lines hit, passed
    full: pass scene-stats
    full: pass full-frames
    full: pass swap-sweep
    full: pass check-pins
    full: pass check-netlist-crossings
    full: pass release
    full: pass implementation

Not run here: ``make model`` (run at 9a69ac7), ``make unit-sizes`` (run at
4c45204 on its own) and the lane floorplan (run 25).

Placement pictures, with the legend of run 19:

Seed 1:

.. image:: run26-free-seed1.png

Seed 2:

.. image:: run26-free-seed2.png
