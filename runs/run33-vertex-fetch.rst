Run 33: a clk_mem reset during a vertex fetch
=============================================

A clk_mem reset sent while geometry worked through a long list left every
later list waiting. The triangle unit fetches the three vertex vectors of a
job as 12 list SRAM reads and stayed in its fetch state until all 12 had
returned. The reset drops the geometry reads in the request FIFO, the head
buffer, the SRAM pipeline and the return FIFO, and the triangle unit, which
is reset by clk_ctl alone, was never told. Its idle stayed low, so the
parser refused the next LIST_START and STATUS stayed at draining.

Cause and fix
-------------

The triangle unit now takes the clk_ctl view of the clk_mem reset
(``rst_mem_ctl``, the signal on which the host port turns the list bad).
While it is high a fetch goes back to idle, no vertex read issues and a job
handed over is dropped. A vertex read that waits in the geometry output
register through the reset is dropped as well, because it would go out
after the reset and its return would be counted as the first word of a
later fetch. Writes in the register wait and go out after the reset.

The other requesters that wait for returns were read for the same fault.
The walker clears its count of outstanding reads and ignores returns while
``mem_rst_render`` is high, and it requests straight into the FIFO, with no
register in between. The span pipelines are reset whole by the clk_mem
reset. The texture write count and ``list_writes_done`` are cleared by it.
None of them waits for a lost return.

Tests
-----

``tests/cases/tb/mem_reset_vertex_fetch.hs`` sends a list of 255
off-screen triangles six times and resets clk_mem 1, 8, 13, 26, 44 and 60
us after each LIST_END, then sends a list of two textured triangles, which
must complete and swap. The meeting ``mem_reset_fetch`` fails the run
unless a reset reaches clk_ctl during a fetch. Under Verilator:

======================  ==========================================================
RTL                     Result
======================  ==========================================================
before the fix          the second reset reaches clk_ctl with 10 of 12 reads
(82d3859)               issued and 3 returned; ``host: ABORT wait_complete: back
                        list still in state 3``; 3 passed, 6 failed
fixed (858effa)         four of the six resets meet a fetch; 6 frames and 13
                        reads match the model; 19 passed, 0 failed, 6 skipped;
                        38 ms simulated in 169 s
======================  ==========================================================

The geometry unit testbench gained six placements of the reset
(``mem_fetch``, ``mem_register``, ``mem_write``, ``mem_full``, ``mem_late``
and ``mem_edge``), each followed by a good list checked whole. Temporary
mutants of the geometry RTL, not committed, gave:

==========================================  ===========================================
Mutant                                      Result
==========================================  ===========================================
fetch ignores the reset (the old RTL)       5 of 6 cases fail; ``mem_full``, whose
                                            fetch is full through the reset, passes
read kept in the output register            ``mem_register`` and ``mem_late`` fail
                                            (``1 returns of earlier reads counted by a
                                            later fetch``)
jobs taken during the reset                 only ``mem_edge`` fails, because a job
                                            taken mid-reset issues no read
full fetch abandoned too                    ``mem_full`` fails
writes in the register dropped too          ``mem_write`` fails
==========================================  ===========================================

``make -f mk/geom.mk unit-geom`` then passed 19,375 checks under Verilator
and Icarus at 480 lines and 3,514 at 48 lines. The 43 other directed
scripts of ``make tb-ci`` passed on the fixed RTL, and the listed miss
``list_mem_reset_at_completion`` failed as listed.

Place and route
---------------

``make pnr-seeds`` ran on the fixed RTL (commit 838ad99) from an empty
build folder, as a probe before the release run.

=====  ==========  ========  =======  =========  =======  =========  ================
Seed   clk_render  clk_mem   clk_ctl  qspi_sclk  clk_pix  Crossings  CS_N release
=====  ==========  ========  =======  =========  =======  =========  ================
1      93.21       140.08    65.30    87.75      122.20   28 of 28   7.15 of 9.71 ns
2      101.09      128.40    65.05    87.34      122.90   28 of 28   6.30 of 9.71 ns
3      97.84       139.24    66.81    94.99      119.37   28 of 28   6.22 of 9.71 ns
4      91.11       148.74    54.82    90.81      120.37   28 of 28   7.83 of 9.71 ns
=====  ==========  ========  =======  =========  =======  =========  ================

Every seed meets every clock with no hold violation, and the gate printed
``check_seeds: pass, committed seed 1 passes, 3 of 3 others pass (2 3 4)``.
Seed 1 has 40,197 TRELLIS_COMB (19 more than run 32) and 41,189 FF. Seed
4's worst clk_ctl path, 18.24 ns, runs from the list word of the host port
through geometry's record length and index check to the list reader's
read issue, a path that the fix does not touch.

The release run 34 placed the same netlist with the same seeds, and every
seed's configuration came out bit for bit the same as here.

The script also passed once under Icarus on the fixed RTL, with the same
counts, the same four meetings and no unknown control output, in 48
minutes 50 seconds. CI runs it under Verilator only.
