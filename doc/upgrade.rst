Shadow polygon upgrade
======================

The upgrade adds shadow polygons. You flag a polygon as a shadow with
MATERIAL bit 17 and list it after the surfaces that it falls on. Its
fragments are walked, textured, alpha-tested and charged like any other, but
each one that passes the alpha test and the depth test (with the offset of
``depth >> 8``) only sets the stencil bit of its pixel in the line buffer.
Every ordinary fragment that writes a pixel clears the bit. Post-processing
shades the lit color of a covered pixel with the bit set by SHADOW_LEVEL
(register 0x0015, per channel in 32nds, 0x101010 after reset) before edge
marking, antialiasing and fog. The rules and their cases are in the
specification's Fragment and Post-processing sections, and the register in
the interface document.

Growth limit
------------

The upgrade may grow the span pipelines (with their line buffers) and
post-processing by a tenth at most, each against the same unit at the
commit before the upgrade's RTL, in LUT4, flip-flops, EBR and MULT18. The
units are measured by ``make unit-sizes``, which synthesizes the design
with Yosys (``synth_ecp5 -nowidelut -noflatten`` after ``read_slang
--best-effort-hierarchy``) and sums each unit's instances. Post-processing
is the post unit without the color cache and the panel timing. LUT4 counts
a carry cell (CCU2C) and a distributed RAM cell (TRELLIS_DPR16X4) as two
LUT4 each. The check fails when any figure exceeds 1.1 times its baseline,
and ``make unit-sizes-bad`` shows it failing on a planted table.

The baseline was measured at commit c6770d3 (run 20) and is kept in
``tests/cases/units/baseline.tsv``. It is not rebased.

=================  ====  =====  =====  ===========  =====  ====  ======
Unit               LUT4  (LUT)  CCU2C  DPR16X4      FF     EBR   MULT18
=================  ====  =====  =====  ===========  =====  ====  ======
Span pipeline 0    2844  2170   307    30           4564   18    6
Span pipeline 1    2859  2185   307    30           4564   18    6
Span pipeline 2    2859  2185   307    30           4564   18    6
Span pipeline 3    2859  2185   307    30           4564   18    6
Post-processing    2052  1660   196    0            2561   12    6
=================  ====  =====  =====  ===========  =====  ====  ======

A tenth therefore allows each pipeline about 285 LUT4, 456 flip-flops, one
EBR and no MULT18, and post-processing 205 LUT4, 256 flip-flops, one EBR and
no MULT18. The line buffers do not grow, because bit 28 was reserved in
their word.

Growth
------

The same check at commit 4c45204, which holds the upgrade's RTL, gives the
figures below. Every unit is within a tenth of its baseline in all four
measures, so the check passes (20 of 20).

=================  ===============  ===============  =========  ======
Unit               LUT4             FF               EBR        MULT18
=================  ===============  ===============  =========  ======
Span pipeline 0    3016 (+6.0 %)    4613 (+1.1 %)    18 (0)     6 (0)
Span pipeline 1    3014 (+5.4 %)    4613 (+1.1 %)    18 (0)     6 (0)
Span pipeline 2    3014 (+5.4 %)    4613 (+1.1 %)    18 (0)     6 (0)
Span pipeline 3    3014 (+5.4 %)    4613 (+1.1 %)    18 (0)     6 (0)
Post-processing    2181 (+6.3 %)    2643 (+3.2 %)    12 (0)     6 (0)
=================  ===============  ===============  =========  ======

In a pipeline the growth is the whole-word forwarding of the depth
read-modify-write (review case U1), the depth offset of shadow fragments
and one more bit through the attribute queue. In post it is the SHADOW_LEVEL
register and six 16-entry shade tables in distributed RAM, which the copy
adds as ``(high[L >> 4] + low[L & 15]) >> 1``. Run 21 and run 22 record the
two units out of context: the span pipeline reaches 134.73, 144.45, 135.61
and 150.31 MHz with seeds 1 to 4 against the aim of 120, and post 137.74 MHz
with seed 1.

Directed scripts
----------------

Three short-frame scripts in ``tests/cases/tb`` drive shadow polygons
through the top-level testbench, which compares every frame and every
register read with the model. ``make_shadow_cases.py`` writes them with the
scene generator's list builder, so you edit the generator and run it
again rather than the scripts.

==================  ==========================================================
Script              Cases
==================  ==========================================================
``shadow_stencil``  one 100-pixel column per case of the specification's
                    shadow table: a shadow quad and twelve small triangles in
                    the plane of a leaning surface, a shadow listed before
                    its surface, a nearer ordinary quad that clears the shade
                    and a farther one that fails and keeps it, shadows over
                    uncovered pixels with an ordinary quad over part of them,
                    two overlapping shadows, an alpha-tested blob, shadows
                    behind the surface by 0.2 % and by 1 %, and a shadow
                    across a surface edge onto the background. SHADOW_LEVEL
                    is read at reset and after the swap.
``shadow_post``     edge marking and antialiasing where a shadow crosses an
                    ID border and where a nearer polygon's edge lies inside a
                    shadow, fog over four half-shaded surfaces from near to
                    far, and a SHADOW_LEVEL write (0x3F0814, red above 32)
                    made in a list under construction while a frame is drawn:
                    that frame and a read of 0x0015 keep 0x0C1018, and the
                    frame after the swap shows the new value
``shadow_drops``    a kept shadow and three shadows refused beyond 128 active
                    polygons (range-first-line 6), and shadows listed after
                    40 layers on lines 24 to 47, dropped for time with the
                    layers (time-first-line 27)
==================  ==========================================================

In the model the coplanar column of ``shadow_stencil`` has 1,742 footprint
pixels, all shaded, of which 1,738 lie below the surface and pass only by
the offset. The three scripts, and ``shadow_level_read``, which reads 0x0015
after configuration and after a swap, pass on the RTL of the upgrade
(``make tb-ci`` at commit 966b374, whose RTL is that of 4c45204).
