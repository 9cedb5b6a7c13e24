Run 09: reset synchronizers per texel lane and a registered entry decision
==========================================================================

On seeds 1, 3 and 4 of run 08 the worst clk_render path was the clk_mem
reset as seen in clk_render. It left the memory unit's single synchronizer
(``mem_render_sync``), which the walker's list port pulls to the right of
the die, and reached the texel port gating (``treq_ready``) and, through
it, the request count and entry flops of a pipeline on the far side. The
span pipeline alone also missed its out-of-context aim of 120 MHz with
nextpnr's default seed (112.83 MHz, run 07), on ``take_span`` and ``issue``
fanning out to some 450 accumulator and span field enables.

The fix has three parts. Each texel lane takes ``rst_mem`` through two
``sync_bit`` cells of its own (``mem.core.g_lane[k].request_reset_sync``
for the request slice and the port, ``return_reset_sync`` for the return
slice), and each pipeline's ``pipe[k].reset_sync`` takes ``rst_render`` and
``rst_mem`` directly. The port closes on the lane's clk_mem synchronizer
alone, because a render reset also holds the pipeline that would request.
In the pipeline, two registers (``load_span``, ``step``) set a cycle ahead
from the next state of the entry control drive the generator enables, the
request room is compared for both outcomes of the handshake before
``treq_ready`` arrives, and the span-end and pixel compares are registered,
so that ``issue`` and ``take_span`` only select between registers.
Assertions check every cycle that the registers equal ``take_span``,
``issue`` and the pixel count, so the pipeline runs cycle for cycle as
before.

Whole design, seed 1
--------------------

``make pnr SEED=1`` (free placement, static placer, router1) placed each
netlist. The first two placements missed clk_render and led to the second
and third parts of the fix.

==========  ==========  ========  ========  ========  ========
Clock       Target MHz  Run 08    30cc73f   47eddb6   fdd71e3
==========  ==========  ========  ========  ========  ========
clk_osc     25.00       237.36    209.73    222.77    214.18
qspi_sclk   50.00       98.60     84.55     98.47     98.30
clk_ctl     50.00       68.58     69.34     65.96     66.70
clk_render  90.00       100.31    81.93     89.45     103.10
clk_mem     125.00      146.69    132.56    148.02    149.79
clk_pix     33.33       116.78    115.77    92.84     112.69
hold                    met       met       met       met
crossings               29 of 29  29 of 29  28 of 29  29 of 29
==========  ==========  ========  ========  ========  ========

.. code-block:: text

    30cc73f  clk_render 12.21 ns, 3.08 logic + 9.13 routing
      rst_render (60,39) -> mem.core.g_lane[0].render_port_rst (10,16)
        -> pipe[0].pipeline.request_fill_next -> request_room_next
        -> issue_next -> take_span_next -> load_span
    47eddb6  clk_render 11.18 ns, 2.91 logic + 8.27 routing
      pipe[3].pipeline request_room -> issue (14,56)
        -> x_now + 1 == x_last compare -> at_last_next -> take_span_next -> load_span
    47eddb6  async -> clk_mem 8.78 ns of 8.00 ns
      host_reset_n pad -> resets.mem_reset_sync.chain
    fdd71e3  clk_render 9.70 ns, 3.35 logic + 6.35 routing
      finish.copy.address_write -> finish.copy.discard_hit
        -> pipe[3].pipeline.pair_release logic

At 30cc73f the render reset still reached ``treq_ready``, and the new
registered decision sat behind it, which made the path longer than the one
it replaced. At 47eddb6 the port gating was clean, but the pixel compare
for ``at_last`` was synthesized with ``issue`` at its start. The same run
also put the clk_mem reset synchronizer of the reset controller 8.78 ns
from the RESET_N pad, above the crossing bound. With fdd71e3 every clock
and every crossing is met, clk_render gains 2.8 % over run 08, and the
worst clk_render path is post-processing's copy logic, which run 08 showed
on seed 2. No reset net is on it.

=============  =======  =======  ===============
Resource       Run 08   Run 09   Customer budget
=============  =======  =======  ===============
TRELLIS_COMB   36,664   36,909   50,000 LUT4
TRELLIS_FF     39,730   39,770
DP16KD         186      186      129
MULT18X18D     47       47       101
=============  =======  =======  ===============

Span pipeline out of context
----------------------------

``make pnr-pipe-seeds`` at fdd71e3, run as two pairs of seeds, gave
143.08, 140.86, 142.09 and 139.59 MHz against 120 MHz with seeds 1 to 4.
Run 07's "seed 1" was nextpnr's default seed, because the target passed no
``--seed`` then. Without a seed, the netlist of 3ce209e, where this work
started, gave 112.83 MHz again, that of cfc97f4 (registered entry decision
only) 138.06 MHz and that of fdd71e3 143.49 MHz.

==========  ===========  ========  ========  ========  ========
Commit      Default      Seed 1    Seed 2    Seed 3    Seed 4
==========  ===========  ========  ========  ========  ========
3ce209e     112.83       139.66    130.46    135.37    131.13
fdd71e3     143.49       143.08    140.86    142.09    139.59
==========  ===========  ========  ========  ========  ========

Not checked
-----------

A first version, which copied ``mem_rst_render`` into each lane and
pipeline through registers (2a48997), was replaced before it was placed,
because it let a texel port take a transfer in the first clk_render cycle
of a clk_mem reset.

Only seed 1 of the whole design was placed. Seeds 2 to 4 were not run
again, so the reset paths that limited seeds 3 and 4 of run 08 are gone
only by construction there. The crossing bound of the reset controller's
pad path was missed once (47eddb6) and met once (fdd71e3), so it depends
on placement. No bitstream was packed from this run.

.. image:: run09-reset-fanout.png
