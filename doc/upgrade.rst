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
