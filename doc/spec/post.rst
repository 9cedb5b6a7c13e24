Post unit
---------

Post works in two clocks. In clk_render it copies each finished line out of
its span pipeline into a two-line window, processes line ``y`` once line
``y + 1`` is in the window, and writes the result into the color cache. In
clk_pix the panel timing generator counts the frame, reads the cache and
drives the panel pads. The render state and the four palette copies are also
kept in clk_render.

Window
~~~~~~

The window has two slots of 1,024 words, and line ``y`` uses slot ``y mod
2``. Each slot is a RAM of 63-bit words with one write and one read port,
built from four DP16KD blocks in 1024 x 18 mode, so the window takes eight
blocks. The lit color ``L(p)`` is computed once, as the pixel is copied,
because it depends only on the pixel and on BG_COLOR, TOON and
SHADOW_LEVEL, which do not change within a frame. The window holds it
already shaded (see Shade below).

=======  ================================================
Bits     Field
=======  ================================================
23:0     lit color ``L(p)``, red in bits 23:16
24       fog
26:25    edge color index
27       cover
51:28    depth
62:52    id
=======  ================================================

The stencil bit is not kept, because the shade is applied before the
window. Nine bits of each 72-bit word are spare.

Shade
~~~~~

A covered pixel with its stencil bit set is shaded as it is copied, after
its lit color is formed and before it is written into the window, so edge
marking, antialiasing and fog all see the shaded ``L``. Each channel takes
``s = min(level, 32)`` from its field of SHADOW_LEVEL and looks ``(L * s)
>> 5`` up in two tables of 16 entries, one for each nibble of ``L``::

    high[n] = n * s
    low[n]  = (n * s) >> 4
    (L * s) >> 5 = (high[L >> 4] + low[L & 15]) >> 1

The lookup is exact, because ``16 * (L >> 4) * s`` has no bits below bit
4, so ``(L * s) >> 4`` equals the sum. The copy makes three lookups per
cycle, one per channel at its own ``L``, which is more than the two ports
of a block RAM, so the tables are distributed RAM. Each channel has a 9-bit
high table in three TRELLIS_DPR16X4 cells, a 5-bit low table in two, and a
9-bit adder. No multiplier is used.

An uncovered pixel shows BG_COLOR unshaded, also when its stencil bit is
set. The copy gives it a scale of zero, so its lit value is zero, and ORs
BG_COLOR in after the shade.

SHADOW_LEVEL changes only when a log is applied and at the hard reset, so
post refills the tables after each. In the cycle after
``log_applied_toggle`` flips, or after ``rst_render_hard`` is released, the
fill clears its sums. In the 16 cycles that follow it writes entry ``n`` of
all six tables, from 0 to 15, and adds ``s`` to each channel's sum once per
entry. The tables
therefore match SHADOW_LEVEL 17 clk_render cycles after
``log_applied_toggle`` flips. Every apply refills them, whether or not its
log writes SHADOW_LEVEL, so a frame without such a write keeps tables of
the displayed value.

The fill always ends before the copy meets a covered pixel of the new
frame. After ``log_applied_toggle`` flips, the walker needs three cycles
to see it before it pulses ``frame_flush``, and every span pipeline then
holds its entry until stages 1 to 18 are empty and clears its 1,024 tags
before it issues a fragment (see the span pipeline's Reset and frame
flush). A covered pixel of the new frame therefore reaches the copy at
least 1,027 cycles after the flip, against 17 for the fill. A pair without
fragments can be shown sooner, but all of its pixels are uncovered and use
no table. A line of the ending frame that the copy still reads during the
fill is late already, because the frame start comes after the panel has
read the last visible line. The fill and the tables run on ``rst_render_hard`` alone, like
the render state, so a soft render reset during the fill does not stop it.

Copy order
~~~~~~~~~~

Lines are copied in order. Line ``c`` is taken from pipeline ``(c >> 1) mod
4`` once that pipeline has shown ``pair_done`` with pair number ``c >> 1``
for three cycles. The copy presents ``lb_addr = {c mod 2, x}`` for ``x`` = 0
to 799, one address per cycle, and takes ``lb_data`` one cycle later. After
the last address of the second line of the pair, post pulses
``pair_release`` for one cycle and takes nothing more from that pipeline
until it has seen ``pair_done`` low. A pipeline that is not being read sees
``lb_addr`` at 0x7FF, a pixel that no span writes, because a pipeline clears
every address it is shown while it holds a pair.

Line ``c`` (``c >= 2``) goes into the slot of line ``c - 2``, so its copy
starts only after the processing of line ``c - 2`` has started. The copy
writes pixel ``x`` seven cycles after it presents its address, and the
processing has read that word of the slot before then, so the copy trails the
processing through the slot. A simulation check stops the run if a copy ever
writes a word that the processing has still to read. Line ``y`` is processed once line ``y + 1`` has
been copied, or at once if it is the last line, and only when the write
pacing below allows it. In steady state the copy of line ``y + 2`` runs beside
the processing of line ``y``, so a line takes 800 cycles plus about ten of
latency, against the 1,632 cycles of ``PP_TICKS``.

Processing
~~~~~~~~~~

The processing reads both slots at addresses 0 to 800, one per cycle. Pixel
``x`` takes ``p`` and ``d`` from address ``x`` and ``r`` from address ``x +
1``. Address 800 only supplies ``r`` of pixel 799, which is ignored, and the
last line ignores ``d``. The steps are those of the Post-processing section
in a pipeline of eleven stages. The fog blend is computed as ``(C*128 +
(FOG_COLOR - C)*f) >> 7``, which equals the specification's expression and
needs one product per channel.

=========================  ==========  =====================================
Product                    MULT18X18D  Operands
=========================  ==========  =====================================
lit color, at copy         3           ``expand(c)`` u8 by ``ie + 1`` u9
fog, at processing         3           ``FOG_COLOR - C`` s9 by ``f`` u8
=========================  ==========  =====================================

Color cache
~~~~~~~~~~~

Line ``y`` is stored from address ``(y mod 32) * 800``, so the cache holds
25,600 pixels. It is built from 13 banks of 2,048 words of 24 bits. Address
bits 14:11 choose the bank and bits 10:0 the word. Each bank is three DP16KD
blocks in 2048 x 9 mode, 39 blocks in all, and the last bank uses 1,024 of its
words. Post writes in clk_render with one write enable per bank. The panel
reads in clk_pix and selects the bank one cycle after the address, with the
block outputs.

Panel timing
~~~~~~~~~~~~

The counters ``h`` and ``v`` follow the Frame timing section. The read
address counts visible pixels from 0 at the render frame start and wraps at
25,600. DE, HSYNC, VSYNC and the color leave through output registers in the
I/O cells, three clk_pix cycles after the counters. ``panel_pclk`` is clk_pix
inverted by an ODDRX1F (D0 0, D1 1), so the outputs change on the falling
edge of ``panel_pclk`` and you sample them on its rising edge. The color is
zero outside DE. During a reset of clk_pix the outputs hold DE low, HSYNC and
VSYNC high and the color at zero.

Write pacing
~~~~~~~~~~~~

``lines_released`` counts the visible lines that the cache has finished
reading in the current frame. It steps in the clk_pix cycle in which the cache
takes the address of pixel 799 of a visible line, holds ``LINES`` through the
vertical blanking and returns to 0 at the render frame start. It is Gray
coded. Post starts line ``y`` only when ``y < 32`` or ``lines_released >= y -
31`` after synchronization, so a line never overwrites the slot of line ``y -
32`` before the panel has read it.

Underflow check
~~~~~~~~~~~~~~~

Post counts the lines of the frame that it has written into the cache and
sends the count, Gray coded, to clk_pix. In the clk_pix cycle with ``h = 0``
of visible line ``v``, a count that is not above ``v`` is an underflow:
``underflow_toggle`` flips and ``underflow_seen`` rises. Both are cleared
only by the hard reset. The count reaches clk_pix about three clk_pix cycles
after the last pixel of a line is written, so a line that is finished within
that time of its display is reported too. The ledger's deadline keeps every
line that it calls on time at least one line period ahead.

Render state
~~~~~~~~~~~~

BG_COLOR, FOG_COLOR, FOG_CONTROL, FOG_START, EDGE_CONTROL, SHADOW_LEVEL,
EDGE_COLOR, TOON and FOG_TABLE are registers. The hard reset clears them to
zero. SHADOW_LEVEL keeps its three 6-bit fields exclusive-ORed with 16, so
that zero stands for its reset value of 0x101010. The palette has four copies of 256 x 16 bits, one
DP16KD block each, and ``pal_data`` follows ``pal_addr`` by one cycle. After a
hard reset post clears the four copies in 256 cycles, and an apply request
waits until they are clear.

When ``log_apply_toggle`` changes, post samples ``log_count`` (at most 512)
and reads the entries from 0 upwards, one per cycle. Each entry is written
two cycles after its address is presented, and ``log_applied_toggle`` flips
once the last one is written, within ``n + 6`` clk_render cycles of the change
of ``log_apply_toggle`` for a log of ``n`` entries. An entry at an address that
holds no render state is ignored, and every value is cut to the bits of its
register, for example bits 12:8 and 0 of FOG_CONTROL.

Frame restart
~~~~~~~~~~~~~

``frame_start_toggle`` flips at ``v = LINES_TOTAL - 32``, ``h = 0``. The
walker takes it (see the edge walker's frame control) and, once it has ended
or aborted the previous frame and applied the pending log, raises
``frame_flush`` for one clk_render cycle. Post restarts on that pulse, in the
same cycle as the span pipelines drop their pairs, so every start that the
walker takes restarts post exactly once. The copy and the processing return
to line 0, and the pixels in flight are dropped.

A pipeline that shows a pair at the restart (``pair_done`` high in the
restart cycle or the cycle before) is marked stale until it has kept
``pair_done`` low for three cycles. A stale pair, or a pair whose number is
not the next one expected from its pipeline, is read out in full, so that
the pipeline clears it, and released without a copy. Because the pipelines
drop their pairs on the same flush and a pipeline that drops a shown pair
sweeps its line buffer for 2,048 cycles, a stale mark always sees its three
quiet cycles before the pipeline shows a pair of the new frame. The walker
cannot pulse ``frame_flush`` in the first cycle after the render reset, which
post would ignore. If a pipeline lowers ``pair_done``
while post reads its pair, post gives the pair up without a release.

Resets
~~~~~~

==========================  ================================================  =================================================
Reset                       Clears                                            Keeps
==========================  ================================================  =================================================
``rst_render_hard``         render state (SHADOW_LEVEL to 0x101010),          nothing
                            palettes (cleared in 256 cycles after the
                            release), shade tables (refilled in 17 cycles
                            after the release), ``log_applied_toggle``; in
                            clk_pix, through a
                            ``sync_bit``, ``frame_start_toggle`` and the
                            underflow record
``rst_render``              window, copy, processing, written line count,     render state, palettes, shade tables and
                            released line synchronizers                       their fill, the log apply in progress
``rst_pix``                 panel timing, cache read address, released line   ``frame_start_toggle``, ``underflow_toggle``,
                            count, written line synchronizers, panel outputs  ``underflow_seen``
==========================  ================================================  =================================================

After ``rst_pix`` the counters start at the render frame start position, so
``frame_start_toggle`` flips in the first clk_pix cycle after the release and
the walker aborts the frame in progress and flushes.

Clock crossings
~~~~~~~~~~~~~~~

=========================  ============  ============  ==========================================  ===========================================
Signal                     From          To            Method                                      Routed delay to bound
=========================  ============  ============  ==========================================  ===========================================
``frame_start_toggle``     clk_pix       clk_render    taken by the walker's ``sync_bit`` and      register to first stage, one clk_render
                                                       edge detect; post restarts on the           period
                                                       walker's ``frame_flush``
``lines_released[9:0]``    clk_pix       clk_render    Gray count, one ``sync_bit`` per bit, one   spread of the ten bit delays below one
                                                       step per line                               clk_render period
written line count         clk_render    clk_pix       Gray count, one ``sync_bit`` per bit, one   spread of the ten bit delays below one
                                                       step per line                               clk_pix period
``rst_render_hard``        clk_render    clk_pix       ``sync_bit`` with ``RESET_VALUE`` 1         recovery and removal of the synchronizer
color cache                clk_render    clk_pix       dual-clock DP16KD; write before read        none; the order is kept by whole line
                                                       ordered by the write pacing                 periods
=========================  ============  ============  ==========================================  ===========================================

Log reads (``log_raddr``, ``log_rdata``, ``log_count``) and the toggles to and
from the walker are all in clk_render and need no synchronizer.

Memories
~~~~~~~~

==================  ==============================  ===================  =====
Memory              Size                            Mapping              EBR
==================  ==============================  ===================  =====
Window              2 slots of 1024 x 63            DP16KD, 1024 x 18    8
Palette copies      4 of 256 x 16                   DP16KD               4
Shade tables        3 of 16 x 9 and 3 of 16 x 5     15 TRELLIS_DPR16X4   0
Color cache         13 banks of 2048 x 24           DP16KD, 2048 x 9     39
Total                                                                    51
==================  ==============================  ===================  =====

Post-processing, which is post without the color cache and the panel
timing, therefore has 12 EBR.

Results
~~~~~~~

The figures below are from run 22. The sizes come from ``make unit-sizes``
and are held against the baseline of the commit before the stencil upgrade
(see the upgrade chapter, Growth limit). LUT4 counts a CCU2C and a
TRELLIS_DPR16X4 as two each. The timing comes from ``make -f mk/post.mk
pnr-post`` (out of context, ``--placer static``, seed 1, clk_render at 120
MHz and clk_pix at 45 MHz), which the baseline was routed with too.

=================================  ===========  ===========  ============
Figure                             Baseline     Upgrade      Limit or aim
=================================  ===========  ===========  ============
LUT4 (LUT4 + 2 CCU2C + 2 DPR16X4)  2,052        2,163        2,257.2
LUT4 cells                         1,660        1,687
CCU2C                              196          223
TRELLIS_DPR16X4                    0            15
Flip-flops                         2,561        2,643        2,817.1
EBR                                12           12           13.2
MULT18X18D                         6            6            6.6
Fmax clk_render, seed 1            139.53 MHz   137.74 MHz   120 MHz
Fmax clk_pix, seed 1               118.60 MHz   116.27 MHz   45 MHz
=================================  ===========  ===========  ============

Both critical paths on clk_render run from the processing's line position
into its line start control, and the shade is not on them.
