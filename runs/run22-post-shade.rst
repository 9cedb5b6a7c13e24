Run 22: post-processing with the shade tables
=============================================

``make unit-sizes`` at commit 666bf18 and ``make -f mk/post.mk synth-post
pnr-post`` (seed 1) at commit 1ada95c, whose post RTL is the same. The
baseline timing was routed from the RTL of c6770d3 with the same make
target and seed.

The review adopted one block RAM that holds a 256-entry table of ``(L * s)
>> 5`` for each channel (review table, case U3). The copy takes one pixel
per cycle, because its 800 cycles and the processing's 801 are counted in
series within ``PP_TICKS``, and each pixel needs three lookups, one per
channel at its own ``L``. A DP16KD has two ports, so the table cannot serve
them. The shade was built instead from two 16-entry tables per channel,
one per nibble of ``L``, in distributed RAM, with an adder per channel
(see the post unit chapter, Shade). It takes no block RAM and no
multiplier.

The first version reset the fill sums with the hard reset and cleared
them through logic at each restart, and it chose between the shaded, the
lit and the background color in one multiplexer. Post synthesized alone with the flow's Yosys
options grew by 188 LUT4 (counting carry and distributed RAM cells as two)
against 205 allowed. The sums and the fill index now have no asynchronous
reset, so the restart is the flip-flops' own synchronous clear, and an
uncovered pixel gets a scale of zero and has BG_COLOR ORed in after the
shade, which needs 24 flip-flops but no wider multiplexer. The same
synthesis then grew by 124.

::

    unit_sizes: pass post-processing LUT4 total: 2163 against 2052 (+5.4 %, limit 2257.2)
    unit_sizes: pass post-processing TRELLIS_FF: 2643 against 2561 (+3.2 %, limit 2817.1)
    unit_sizes: pass post-processing DP16KD: 12 against 12 (+0.0 %, limit 13.2)
    unit_sizes: pass post-processing MULT18X18D: 6 against 6 (+0.0 %, limit 6.6)

    Info: Max frequency for clock 'clk_render': 137.74 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock    'clk_pix': 116.27 MHz (PASS at 45.00 MHz)
    Info: 2.59 ns logic, 4.67 ns routing

==================================  =======================  =====================
Figure                              Before (c6770d3)         After (666bf18)
==================================  =======================  =====================
LUT4 total, post-processing         2,052                    2,163 (+111)
LUT4, CCU2C, TRELLIS_DPR16X4        1,660, 196, 0            1,687, 223, 15
Flip-flops, post-processing         2,561                    2,643 (+82)
EBR, MULT18X18D                     12, 6                    12, 6
TRELLIS_COMB, whole post (routed)   2,933                    3,158
clk_render, seed 1                  139.53 MHz, 7.17 ns      137.74 MHz, 7.26 ns
clk_pix, seed 1                     118.60 MHz               116.27 MHz
==================================  =======================  =====================

Both critical paths on clk_render run from the processing's line position
to its line start control (``read_x`` before, ``lines_started`` after), so
the shade lookup is not on them.

On the same RTL, ``make -f mk/post.mk unit-post`` passed every case (82
hand-built checks under Verilator and 47 short ones under Icarus, the five
model cases with the new shadow_shade among them), and
``unit-post-mutants`` caught 21 planted faults, with the two listed as
equivalent surviving. ``make -f mk/host.mk unit-host`` passed 355 checks,
and ``make tb-ci`` passed 23 scripts, shadow_level_read among them, with
list_ctl_reset_in_replay failing as listed.

Not run: the other seeds of the unit, and the whole device with the
upgrade, whose pipelines are changed on another branch. The figures of the
span pipelines in the same ``make unit-sizes`` are those of the baseline,
because their RTL is not changed here.
