Run 16: units of the list hand-off out of context
==================================================

The swap now waits for the log application, ``list_complete`` carries the
half and the log fields, the memory unit counts performed list writes back
to clk_ctl, and the host port waits for the walker's ``swap_idle`` after a
clk_ctl reset. The four units that changed were synthesized and routed out
of context again with the make targets of run 07, with seed 1 unless the
table says otherwise. The aims are a third above each clock: 66.7 MHz for
clk_ctl, 120 MHz for clk_render and 166.7 MHz for clk_mem.

=========  ======================  ==========  ===========  ===========  =======
Unit       Make target             Clock       Run 07 MHz   Run 16 MHz   Aim MHz
=========  ======================  ==========  ===========  ===========  =======
host_port  ``host-pnr``            clk_ctl     127.53       126.21       66.7
host_port  ``host-pnr``            qspi_sclk   138.05       146.07       66.7
geometry   ``pnr-geom``            clk_ctl     69.51        67.59        66.7
walker     ``walker-timing``       clk_render  131.70       123.03       120
mem_core   ``pnr-mem``             clk_mem     170.85       151.08       166.7
mem_core   ``pnr-mem``, seed 2     clk_mem                  170.27       166.7
mem_core   ``pnr-mem``             clk_render  165.62       172.32       120
mem_core   ``pnr-mem``             clk_ctl     170.33       188.75       66.7
=========  ======================  ==========  ===========  ===========  =======

The host port no longer has clk_render flops of its own, because the log
count and its freeze moved into the walker, so its render clock has no
figure. The memory core misses its clk_mem aim with seed 1. The failing
path is the texel arbiter's read issue, not the new write count:

.. code-block:: text

    clk_mem 6.62 ns, 1.65 logic + 4.96 routing
      g_lane[0].request_head_buffer.head_data -> texture.issue_read -> texture.cmd_addr

The memory core was then routed with seeds 2 to 4 (``make pnr-mem
MEM_SEED=n`` in separate build folders), and so was the memory RTL of the
commit before the change, to tell the change from placement noise.

======  ==================  ==================
Seed    Before, clk_mem     After, clk_mem
======  ==================  ==================
1       170.85 (run 07)     151.08
2       174.83              170.27
3       166.03              162.18
4       171.12              158.93
======  ==================  ==================

The aim of 166.7 MHz is met with one seed of four after the change,
against three of four before, and the mean falls from 170.7 to 160.6 MHz.
The failing paths stay in the texel arbiter, which the change does not
touch, and the only new clk_mem logic is a six-bit count of performed
writes with its Gray register. The loss is therefore placement of the
arbiter around the new cells rather than a longer path, but it is
consistent over the seeds and is not resolved here. The make target also
reports a failure for seed 3, because its pre-route estimate (157.18 MHz)
is below 160 MHz, although the routed figure passes.

Geometry keeps 0.9 MHz over its aim, less than the 3.5 MHz of run 07, and
its path was not examined.

The Murphi model of the list ownership protocol and the broken variants
were run again, with the results in the protocol section of the
specification. The top-level scripts ``reset_render_apply_first``,
``reset_render_apply_middle`` and ``reset_render_apply_last`` pass. To see
that they can fail, the walker's ``apply_base`` and ``apply_count`` were put
on the soft render reset in a copy of the RTL. ``reset_render_apply_middle``
then failed: render frame 3 had 6,112 pixels that differed from the model,
and the reads of the background register and palette entry 3 returned the
values of the list before.

The unit and directed tests were run on the final RTL of this change.

==========================  ==============================================
Command                     Result
==========================  ==============================================
``make tb-ci JOBS=2``       16 of 16 scripts pass, no listed miss
``make unit-host``          317 checks passed, 0 failed
``make unit-walker``        84,230 checks passed, 0 failed
``make unit-geom``          12,418 checks passed, 0 failed
``make unit-mem``           60 passed, 0 failed
``make unit-cdc``           55 passed, 0 failed
``make unit-mem-mutants``   13 of 13 planted faults caught
``make unit-host-mutants``  10 of 10 planted faults caught
``make model``              both models pass, 13 of 13 variants caught
==========================  ==============================================

The memory table gained the row "list writes done before they are
performed", which the new ``list_writes_done`` check of ``mem_tb`` catches
(``list writes reported done with 1 not yet in the SRAM``). The host table
gained ``resync_ignored``, which lets the hold go after three cycles
without the walker's ``swap_idle``. In its first form the fault left a
signal unused, so the mutant did not build under the lint flags and the
run counted it as missed. It was rewritten to keep both signals in use.

Not run here: the full-device place and route, the crossing bound check
over routed delays, ``walker-full``, ``full-frames``, coverage, the
four-state run and the netlist smoke test. The crossing count of run 08
(29) no longer holds, because the log pointer synchronizers were removed
and the bundle, ``swap_idle`` and performed-write crossings were added.
