Span pipeline design
--------------------

Each span pipeline turns spans into line buffer pixels at one fragment per
clock while its texels hit. Once a fragment has entered, it moves through
every stage at a fixed cadence up to the head of the miss FIFO, where it
may wait for its texel word, and from the head on it never waits again.
The only other place where a fragment waits is the entry. Everything in
the unit runs on clk_render, so the unit owns no clock crossing.

Stages
~~~~~~

A fragment is issued in cycle 0 and holds one miss FIFO credit until it
leaves the head. Stage ``n`` is the logic that runs in cycle ``n - 1``
after issue and ends in the registers of stage ``n``.

=========  ==================================================================
Stage      Work
=========  ==================================================================
0          issue, then step the four 48-bit accumulators or load the next
           span
1          clamp ``q``, ``u``, ``v`` and ``i``
2          ``depth = q >> ps``, first half of the normalization of ``q``
3          second half of the normalization, ``s = lzc24(q)``; the fragment
           attributes (x, line, depth, i, id, material, format, palette
           bank, shadow flag) go into the attribute queue
4 to 5     read ``RT[k]`` from the seed table
6 to 9     ``m * r0``, ``e``, ``r0 * e``, clamp of ``r``
10 to 12   ``u * r`` and ``v * r`` from two 18 x 18 partial products each
13         arithmetic shift by ``29 - s``, which gives ``tu`` and ``tv``
14         wrap or clamp to the texture size
15         block row and column
16         word address, tag array read
17         tag registered
18         hit or allocate
19         tag written and request queued on a miss, lookup result (miss,
           line, texel select) into the lookup queue
H0         the head leaves the FIFO: a miss writes its fill into the data
           array, a hit reads the data array
H1 to H2   texel word, texel select, palette address
H3 to H4   palette and line buffer reads, depth reach of a shadow
H5         alpha test, depth test and the word to write
H6         line buffer write
=========  ==================================================================

The multiplies map to six MULT18X18D, each with a register on its inputs
and on its output.

Entry
~~~~~

The generator issues a fragment in every cycle in which a span is active,
unless one of these holds:

* all 64 miss FIFO credits are in use, which counts every fragment between
  the entry and the head (``credit``);
* the request queue could not take a miss from every fragment already in
  stages 1 to 18 (``request_room``), which is how an unready ``treq`` stalls
  the entry;
* a tag flush is pending or running (see below).

The next span is loaded in the cycle that issues the last fragment of the
current one, so back-to-back spans lose no cycle. A span of one pixel takes
two cycles, because the span register refills one cycle after it empties.

The accumulators, the pixel counter and the span fields of the generator,
about 450 flip-flops, do not take their enables from ``take_span`` and
``issue``. Two registers, ``load_span`` and ``step``, are set one cycle
ahead from the next state of the entry control (the span register, the pair
state, ``active``, ``at_last``, ``credit``, ``request_room`` and the tag
flush) and drive those enables instead. They equal ``take_span`` and
``issue`` in every cycle, which an assertion in the RTL checks, so the
entry behaves exactly as described above and adds no cycle.

Texel cache lookup
~~~~~~~~~~~~~~~~~~

Stage 16 reads the tag of line ``address[9:0]``. A tag holds a valid bit
and ``address[18:10]``. The tag array is written three cycles after the
read, so the three fragments ahead of a lookup may have allocated its line
without the read seeing it. Stage 17 compares the line and tag with those
three fragments, and stage 18 takes the newest allocation to the same line
in place of the tag read. A miss writes the new tag and queues
``{pair, address}`` in the 32-entry request queue. The pair number is
``y[8:1]`` of the span. Lookups therefore happen in execution order, and
the words fetched equal those of the model's cache statistics.

Format 0 fragments skip the lookup. They pass through the queues as hits,
so the depth test stays in span order.

Miss FIFO
~~~~~~~~~

The miss FIFO is two queues that are written at different stages and read
together: the attribute queue (written in stage 3) and the lookup queue
(written in stage 19). Texel returns go into a third queue, which needs no
back-pressure because no more requests are outstanding than credits.

The head leaves when its lookup result is a hit, or when it is a miss and
the next returned word is waiting. Returns arrive in request order and
misses leave in the same order, so the head miss always takes the oldest
return. Its word is written into the data array at that moment, never
earlier, so an older fragment still in the FIFO never sees its word
replaced.

You can derive the depth from the latency of a fragment. A hit reaches the
head 21 cycles after issue. A miss reaches it ``24 + L`` cycles after
issue, where ``L`` is the number of cycles from the ``treq`` handshake to
``tret_valid``. At one fragment per clock the FIFO must hold every fragment
that enters while a miss is outstanding, so 64 credits keep the full rate
for ``L`` up to 40 cycles. Beyond that the entry stalls and the rate of a
stream of misses falls to ``64 / (24 + L)``.

Depth test and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer is read in H3 and written in H6, and fragments leave the
head back to back, so a write lands three cycles after the read of the
next fragment. The rule is forwarding, not stalling. In H5 a fragment takes
as its stored word the whole 64-bit word written by the newest of the three
fragments ahead of it that wrote the same pixel (same line and x), and the
line buffer read only if none did. A fragment that failed the alpha or
depth test writes nothing and is not forwarded.

An ordinary fragment passes when its depth is at least the depth of the
stored word, and it writes its own pixel with the stencil bit (bit 28)
clear. A shadow fragment passes when its reach, ``depth + (depth >> 8)``
formed in 25 bits in H4, is at least that depth. It writes the stored word
back with the stencil bit set, so the word that it forwards carries the
depth, cover and ID that it saw and not its own.

Both halves of the rule are needed. If only the depth were forwarded, a
shadow one to three cycles behind an ordinary fragment at the same pixel
would write back the stale word that it read in H3, and the ordinary
fragment would be lost. If a shadow forwarded its own depth, an ordinary
fragment right behind it would be tested against the shadow instead of the
surface and keep the shade that the sequential test clears.

The write word register is forced to zero in every cycle that follows one
with no fragment in H5. The readout and sweep clears only happen when no
fragment is in flight, so they write that register unmasked, and an
assertion in the RTL checks that a clear never writes a nonzero word.

Alpha-tested fragments take the same path. The optional reject-only depth
test at the entry is not built, so the full test and the write happen only
at the head, in order, and an alpha-tested span causes no stall of its own.

Line buffers and readout
~~~~~~~~~~~~~~~~~~~~~~~~

The two lines of a pair share one 2,048 x 64 memory. Bit 10 of the
address selects the line and bits 9:0 are x. When the pair end item
arrives, the pipeline finishes every fragment of the pair, then raises
``pair_done``. From then on post owns the read port through ``lb_addr``,
and ``lb_data`` follows one cycle later.

Every address on ``lb_addr`` in a cycle where ``pair_done`` is high counts
as a read. The pipeline writes zero to that pixel in the next cycle, so a
pixel read twice returns zero the second time. You must therefore park
``lb_addr`` on an x of 800 or above (for example ``0x3FF``) in cycles where
post does not read. After ``pair_release`` the pipeline takes the next
item.

Reset and frame flush
~~~~~~~~~~~~~~~~~~~~~

After a reset the pipeline writes zero to all 2,048 line buffer pixels and
invalidates all 1,024 tags before it raises ``span_ready``, which takes
2,048 cycles. Outstanding texel requests are lost with the reset, as the
memory unit drops them too.

The pipeline's reset comes from its own synchronizer beside it, which takes
both ``rst_render`` and ``rst_mem``, so either domain reset asserts it at
once. It ends two ``clk_render`` edges after ``rst_render`` falls, or two
to three after ``rst_mem`` falls, whichever is later. The memory unit holds
the pipeline's texel port through a clk_mem reset from synchronizers of its
own, which release within one cycle of the pipeline's. A pipeline that
leaves reset first waits on ``treq_ready``, and one that leaves it last
sends nothing before then, so the order is free. A render reset alone does
not lower ``treq_ready``, because the pipeline it holds raises no request.

``frame_flush`` holds the entry until stages 1 to 18 are empty, then clears
one tag per cycle for 1,024 cycles. The data array is not cleared. A flush
at the render frame start normally finds the pipeline idle, so the entry is
held only if the first span arrives within those 1,024 cycles.

``frame_flush`` also ends the pair in progress, in whatever state it is:

* the span register is emptied, including a span accepted from the queue in
  the flush cycle, and the span being generated issues no fragment after the
  flush cycle; the fragments already issued run through the cache, and the
  memory unit's returns for them are taken as usual;
* ``pair_done`` falls in the cycle after the flush, also when post is
  reading the pair;
* once no fragment is in flight, the pipeline sweeps all 2,048 line buffer
  pixels to zero (2,048 cycles, with ``span_ready`` low) if a span of the
  pair was taken into the generator, up to and including the flush cycle,
  or if the pair's end item had been taken before the flush cycle, which
  covers every pair that was shown; otherwise it returns to taking spans at
  once.

While the issued fragments drain, ``span_ready`` may be high, and a span
taken then waits in the span register through the sweep. A flush during the
sweep after a reset changes nothing. So no pair of the old frame is shown
after a flush, and no pixel of it is left in the line buffer. A pipeline
that a flush meets idle (no span taken) loses one cycle, which is the case
at every frame start whose previous frame finished.

Memories
~~~~~~~~

=====================  ==========  ===============================  =====
Memory                 Size        Mapping                          EBR
=====================  ==========  ===============================  =====
Line buffers           2048 x 64   DP16KD                           8
L1 data array          1024 x 64   DP16KD                           4
L1 tag array           1024 x 10   DP16KD                           1
Seed table ``RT``      512 x 18    DP16KD, initialized              1
Attribute queue        64 x 66     PDPW16KD, 6 bits spare           2
Return queue           64 x 64     PDPW16KD                         2
Lookup queue           64 x 15     distributed RAM                  0
Request queue          32 x 27     distributed RAM                  0
Total                                                               18
=====================  ==========  ===============================  =====

The palette copy (256 x 16, one EBR) belongs to post, which serves
``pal_addr`` and ``pal_data``. With it a pipeline uses 19 EBR.

No memory's read data is used in a cycle where the same address is written
through the other port. The forwarding windows above cover the tag array
and the line buffers, and a queue never reads an entry in the cycle it is
written. The design therefore does not depend on how a DP16KD resolves a
collision between its ports.

Shadow window test
~~~~~~~~~~~~~~~~~~

The hazards of the forwarding rule are tested by spans that put shadow and
ordinary fragments of one pixel at every distance inside the window.
``make unit-pipe`` writes them with ``tb/unit/pipe_shadow_spans.py``, draws
them into ``lines.hex`` with the model library (``tb/unit/pipe_model_lines``)
and replays them under Verilator and Icarus, comparing every pixel of both
pairs with the model. Each group of spans queues behind a one-pixel span
that misses the texel cache. The run gives the texel memory at least 30
cycles and the entry no gaps, so the group leaves the head back to back, and
a filler span on the other line sets the distance between the two fragments
of the case. The groups are:

* a shadow span that starts on the last pixel of an ordinary span, 1 to 4
  cycles behind it, over an empty pixel and over an older surface;
* an ordinary span that starts on the last pixel of a shadow span, 1 to 4
  cycles behind it, over an older surface;
* a shadow between two ordinary fragments, 1 to 3 cycles from each, with
  the second ordinary fragment passing or failing;
* shadows inside and beyond the depth offset, and one whose reach needs bit
  24, right behind an ordinary fragment;
* two shadows on one pixel with an ordinary fragment behind them, and a
  shadow on an uncovered pixel.

The testbench counts the fragments that leave the head within four cycles
of another at the same pixel. The run fails unless every distance of both
orders and a shadow between two ordinary fragments went through the head,
and the directed run makes the same check on its forwarding groups, in
which every other group has shadows. Its test 17 puts shadows one step
inside and one step beyond their offset behind surfaces from 256 to
``2^24 - 1``. One more Verilator run replays the
model's dump of the walker's basic case, in which every third material is
a shadow, so shadow spans are also checked as the model's walker emits them.

Planted faults
~~~~~~~~~~~~~~

The table of planted faults is ``MUTANTS`` in ``tb/unit/pipe_mutants.py``.
Each row names a fault, the file and the text that it replaces. You run it
with::

    make mutants-pipe PIPE_MUTANTS_PARALLEL=5 PIPE_MUTANTS_JOBS=1

The script first runs the unmodified pipeline through every run of ``make
unit-pipe`` and takes any check that fails there as a known miss. It then
plants each row in its own copy of ``rtl/pipe``, builds the testbench under
Verilator and Icarus and makes all eleven runs again. A row is caught by a
run that fails a check the unmodified run passes, raises a design check of
the RTL, ends without its summary line, exits with an error but no failed
check, or runs past its time limit (600 s under Verilator, 3,600 s under
Icarus). Every run is made for every row, so the result names each run
that caught it.

==========================  =========  ===============================================
Variable                    Default    Meaning
==========================  =========  ===============================================
``PIPE_MUTANTS_PARALLEL``   1          rows built and run at once
``PIPE_MUTANTS_JOBS``       2          compile jobs of each Verilator build
``PIPE_MUTANTS_ONLY``       all rows   row numbers to run, for example ``"11 26"``
==========================  =========  ===============================================

A row follows its line. When the line is renamed, moved or rewritten, the
row's text is changed so that the same fault lands on the new line. A row
leaves the table only if it no longer builds or the logic that it changes
is deleted, and new rows are only added. A row that is shown to be
equivalent stays in the table with its reason as a fifth field, is still
run, and is reported as equivalent rather than missed. Another row is then
drawn for it with the operators of the CI fault table
(``scripts/mutate.py``). The target fails if any other row survives or if
a row does not build.

The results below are from run 24 at commit 2096db5, whose RTL is that of
966b374. Cache words stands for the four runs that compare the words
fetched by each pipeline with the model's cache statistics.

===  ========================================  ===========================================  ========================
Row  Fault                                     Verilator runs that fail                     Icarus runs that fail
===  ========================================  ===========================================  ========================
0    depth test strict                         directed, model, cache words of pipeline 3   directed, model
1    no depth forward from one ahead           directed, shadow                             directed, shadow
2    no depth forward from three ahead         directed, shadow                             directed, shadow
3    no tag forward from one ahead             directed, model, scene, cache words          directed, model
4    no tag forward from two ahead             directed, model, scene, cache words          directed, model
5    no tag forward from three ahead           directed, model, scene, cache words          directed, model
6    flush never sweeps                        directed, scene                              directed
7    no clear after readout                    all eight                                    all three
8    fill written at lookup order              directed, model, cache words                 directed, model
9    wrap without mask                         directed, model, scene, cache words          directed, model
10   clamp below to the top                    directed, model, scene, cache words          directed, model
11   reciprocal error term rounding            directed                                     directed
12   alpha test inverted                       directed, scene                              directed
13   4-bit block row                           directed, model, scene, cache words          directed, model
14   q clamped to 2                            directed                                     directed
15   palette bank dropped                      directed                                     directed
16   tag sweep covers half the lines           directed, scene                              directed, model
17   tag read on nine index bits               directed, model, scene, cache words          directed, model
18   tag top bit ignored                       directed, scene                              directed
19   flush does not drop the pair              directed                                     directed
20   dropped pair not swept                    directed                                     directed
21   span register kept at a flush             directed                                     directed
22   span generation not stopped by a flush    directed                                     directed
23   sweep starts with fragments in flight     directed                                     directed
24   shown pair without spans not swept        directed                                     directed
25   registered issue ignores the credits      all eight                                    all three
26   registered span load ignores the last     all eight                                    all three
     pixel
27   shadow without its depth offset           directed, shadow, scene                      directed, shadow
28   shadow writes its own fields              directed, shadow, scene                      directed, shadow
29   ordinary write keeps the stencil          directed, shadow, scene                      directed, shadow
===  ========================================  ===========================================  ========================

Every row is caught under both simulators, and no row is equivalent. Rows
11, 14, 15 and 19 to 24 are caught by the directed run alone. The model
runs flush only at the frame start, with the pipeline idle, so the flush
rules rest on directed tests 11 to 16. Rows 25 and 26 are caught first by
the RTL's check that ``load_span`` and ``step`` equal ``take_span`` and
``issue``, which ends a Verilator run. Icarus carries on after the check,
and there row 25 also fails the pixel and word checks. Row 26 keeps the
directed and model runs under Icarus from finishing until the testbench's
50 ms time-out and fails the pixel checks of the shadow run. Row 16 also
differs between the simulators. Icarus starts the tag lines that the half
sweep never clears as unknown, so its directed and model runs hang, and
Verilator starts them at zero, so its directed run fails only once a
second flush leaves stale tags (test 6).

Results
~~~~~~~

The figures below come from ``make synth-pipe``, ``make pnr-pipe-seeds``
(one instance out of context, ``--placer static``, 120 MHz target, seeds 1
to 4), ``make unit-sizes`` (the pipelines in the synthesized design, held
against the baseline of the upgrade) and the Verilator runs of ``make
unit-pipe``, whose texel memory answers after 10 to 60 cycles. The release
column is commit fdd71e3, with the unit sizes of c6770d3 (run 20). The
stencil column is commit aca3b33 (run 21), placed two seeds at a time with
``PIPE_SEEDS="1 2"`` and ``PIPE_SEEDS="3 4"``, and its unit test ran at
7767e89, whose RTL is the same. The flush figure is from the
run on the model's features scene, in which the testbench offers the first
span right after the flush, and the others are from the directed tests.

=====================================  =====================  =====================
Figure                                 Release                Stencil
=====================================  =====================  =====================
LUT4 (TRELLIS_COMB after packing)      3,092                  3,262
Synthesis LUT4, CCU2C, DPR16X4         2,172, 295, 30         2,312, 308, 30
Flip-flops                             4,505                  4,554
MULT18X18D                             6                      6
EBR                                    18                     18
In the design: LUT4 with carry and     2,844 and 2,859        3,016 (+6.0 %) and
distributed RAM cells as two each,                            3,014 (+5.4 %)
pipeline 0 and pipelines 1 to 3
In the design: flip-flops              4,564                  4,613 (+1.1 %)
Fmax, clk_render, out of context,      143.08, 140.86,        134.73, 144.45,
seeds 1 to 4 (MHz)                     142.09, 139.59         135.61, 150.31
Fragment rate, every texel a hit       1.00 per clock         1.00 per clock
                                       (3,200 in 3,200)       (3,200 in 3,200)
Alpha-tested overlap, textures cached  0 stall cycles for     0 stall cycles for
                                       5,120 fragments        5,120 fragments
Alpha-tested overlap, 128 x 128        1,043 stall cycles     1,043 stall cycles
textures                               (miss FIFO full) for   (miss FIFO full) for
                                       5,120 fragments        5,120 fragments
Entry held by the frame flush          1,022 cycles           1,022 cycles
                                       (features scene)       (features scene)
=====================================  =====================  =====================

The growth limit of a tenth allows 3,128 and 3,145 LUT4, 5,020
flip-flops, one EBR and no MULT18. The growth is the stencil write, the
whole-word forwarding and the reach adder (13 CCU2C). With only the depth forwarded,
the same synthesis takes 65 LUT4 fewer. Holding the write word at zero
instead of gating the write data with ``write_h6`` saves 126 flip-flops and
14 LUT4 in the same synthesis.

Every seed's critical path still ends at the ``load_span`` register, from
the pair state through ``span_ready`` (seed 1, 1.08 ns of logic and 5.95 ns
of routing) or from the request count through the request room (seeds 2 to
4, 2.59 to 2.61 ns of logic and 3.67 to 4.39 ns of routing). No seed's
critical path passes through the stencil logic of H4 and H5. Before the
entry decision was registered, the path ran on to the accumulator enables
and the unit reached 112.83 MHz with nextpnr's default seed.

The ledger starts every pipeline at ``START_TICKS`` (1,600 cycles) after
the render frame start, which covers the log apply, the flush and the
1,024-cycle tag sweep of a frame that starts normally. The 2,048-pixel
sweep follows only a flush that meets a pair still being drawn, after a
late pair or a clk_pix reset in mid-frame. It is not covered, and the
frame that follows is outside the ledger's bound.
