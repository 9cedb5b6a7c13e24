Pilcomayo engine specification
==============================

Pilcomayo draws an 800 x 480 panel at 60 frames per second without a frame
buffer. The host sends one display list per frame over quad SPI. Geometry
transforms, lights, clips and sets up every triangle, and the list writer
files each polygon record into the bucket of its top line in the back half
of the list SRAM. At the render frame start the halves swap. The edge
walker then merges each line's bucket into an active list, steps the edges
and deals the spans of every pair of lines to one of four span pipelines.
The pipelines texture the spans in perspective against a per-line depth
buffer. Post-processing lights the pixels and applies toon shading, edge
marking, antialiasing and fog, and writes finished lines into a 32-line
color cache that the panel timing generator reads at the pixel clock.

This document fixes every format and every rounding rule. The bit-exact
model (``model/``) implements it, and the RTL must produce the same pixels
and status. The ports and registers are listed in the interface document,
the pins in the pin and bank plan, and the clocks and resets in the clock
and reset plan.

Notation
--------

All arithmetic is on two's-complement integers of unlimited width unless a
width is given. ``a >> n`` is an arithmetic shift right, so it rounds toward
minus infinity. ``clamp(a, lo, hi)`` saturates. ``sN`` is an N-bit signed
field and ``uN`` an unsigned one. ``floordiv(a, b)`` rounds toward minus
infinity. ``lzc24(a)`` is the number of leading zeros of a 24-bit value.
``wrapN(a)`` keeps the low N bits and reads them as signed. A "subpixel" is
1/16 pixel.

Frame timing
------------

The panel timing generator counts ``h`` from 0 to 1,055 and ``v`` from 0
to ``LINES_TOTAL - 1`` at clk_pix.

===============================  ==============  ======================================
Quantity                         Shipping value  Rule
===============================  ==============  ======================================
Visible pixels per line          800             ``h < 800``
Clocks per line                  1,056
Visible lines ``LINES``          480             ``v < LINES``
Lines per frame ``LINES_TOTAL``  525
HSYNC low                                        ``840 <= h < 968``
VSYNC low                                        ``LINES + 13 <= v < LINES + 16``
DE high                                          ``h < 800`` and ``v < LINES``
Render frame start                               ``v = LINES_TOTAL - 32`` and ``h = 0``
===============================  ==============  ======================================

``LINES`` and ``LINES_TOTAL`` are parameters of the RTL and options of the
model so that the testbench can run short frames (for example 48 and 93).
``LINES_TOTAL - LINES`` must be at least 34. Every other rule is unchanged
in a short frame. After reset the counters start at ``v = LINES_TOTAL - 32``
and ``h = 0``, so the first render frame starts at once and panel frame 0
shows render frame 0. Panel frame ``k`` always shows render frame ``k``.

Line ``y`` of a frame is read by the panel during line period ``32 + y``
counted from its render frame start. Render work for line ``y`` may be
written into the color cache once the panel has finished line ``y - 32``,
because both use cache slot ``y mod 32``.

Host protocol
-------------

The host port is a quad SPI target in mode 0. Data is sampled on the
rising edge of SCLK. The host drives its nibbles after the falling edge,
and the engine drives each read nibble from the rising edge before the one
at which the host samples it. Every phase uses all four IO lines, most
significant nibble first. A transfer begins when CS_N falls and ends when
it rises. A CS_N pulse without an SCLK rising edge is not a transfer and is
ignored. SCLK may run at any rate up to 50 MHz and may stop while CS_N is
low.

==========  ===============  ================================================
Command     Name             Phases after the command byte (2 clocks)
==========  ===============  ================================================
``0x02``    REG_WRITE        address 16 bits, then one or more 32-bit words.
                             The address increments after each word.
``0x0B``    REG_READ         address 16 bits, 16 dummy clocks, then one
                             32-bit word driven by the engine.
``0x10``    LIST_START       none
``0x11``    LIST_DATA        1 to 64 list words of 32 bits
``0x12``    LIST_END         none
``0x20``    TEX_DATA         word address 24 bits (bits 18:0 used), then
                             1 to 32 texture words of 64 bits. The address
                             increments after each word.
==========  ===============  ================================================

An unknown command byte, a transfer that ends inside a word, a LIST_DATA
burst of more than 64 words or a TEX_DATA burst of more than 32 words is a
framing error. The transfer is ignored and the parse-error bit is set. A
framing error during LIST_DATA also marks the back list bad.

The engine drives IO[3:0] only from the rising edge of the 16th dummy
clock of a REG_READ to the rising edge of its last data clock. The 16 dummy
clocks carry the request into clk_ctl and the data back, so a read works at
any SCLK rate up to 50 MHz.

A LIST_DATA or TEX_DATA burst is held in its upload FIFO as tentative
entries until CS_N rises. If the burst fits, it is committed whole. If the
FIFO runs out of room during the burst, the burst is dropped whole, the
overrun bit for that FIFO is set and, for list data, the back list is
marked bad. The list FIFO holds 1,024 words and the texture FIFO 128 words.
RDY is high when every domain is out of reset, the port is not holding its
SCLK side in reset, and both FIFOs have room for a maximum burst (64 list
words and 32 texture words). The host must see RDY high before it starts a
LIST_DATA or TEX_DATA transfer, sampled no earlier than the time that the
interface's host timing table gives after the CS_N rise of its previous
burst. The CREDIT register gives the free space
when the host wants to send more than one burst per check.

IRQ_N is low while any enabled bit of IRQ_STATUS is set. Bit 0 is set at
every render frame start.

After any reset of the host side (a reset of clk_ctl, a soft reset of the
port or a watchdog expiry) the port ignores SCLK until CS_N has been seen
high. The SCLK-side logic is held in reset while CS_N is high or while its
hold request from clk_ctl is asserted, and it is released by the falling
edge of CS_N. This release needs no SCLK edge, so the port recovers even
when the host has stopped its clock.

Display list
------------

A display list is the sequence of 32-bit words sent by LIST_DATA between a
LIST_START and a LIST_END. It is a series of records. The opcode of a record
is in bits 31:24 of its first word.

======  =========  =====  ===================================================
Opcode  Record     Words  Fields
======  =========  =====  ===================================================
0x01    VIEW       1      w0[15:0] focal length ``F`` in pixels (u16)
0x02    MATRIX     9      w1 = {m01, m00}, w2 = {m10, m02}, w3 = {m12, m11},
                          w4 = {m21, m20}, w5[15:0] = m22, each s16 with 12
                          fractional bits; w6, w7, w8 = tx, ty, tz (s32)
0x03    LIGHT      3      w0[15:8] ambient, w0[7:0] diffuse (u8);
                          w1 = {ly, lx}, w2[15:0] = lz, each s16 with 14
                          fractional bits, in view space, toward the light
0x04    VERTEX     4      w0[23:16] nx, w0[15:8] ny, w0[7:0] nz (s8, 128 is
                          1.0); w1 = {y, x}, w2 = {u, z}, w3[15:0] = v;
                          x, y, z are s16 object units; u, v are s16 texels
                          with 4 fractional bits
0x05    TEXTURE    2      w0[1:0] format, w0[2] clamp u, w0[3] clamp v,
                          w0[6:4] width code, w0[9:7] height code,
                          w0[13:10] palette bank, w0[14] alpha test;
                          w1[18:0] base word address
0x06    MATERIAL   1      w0[0] toon, w0[1] fog, w0[3:2] edge color index,
                          w0[4] cull back faces, w0[5] cull front faces,
                          w0[16:6] polygon ID (u11), w0[17] shadow
0x07    TRIANGLE   2      w0[12:0] = i0, w1[12:0] = i1, w1[25:13] = i2
======  =========  =====  ===================================================

Pairs such as ``{m01, m00}`` put the first name in bits 31:16. Unused bits
are ignored. Texture width is ``8 << code`` and height ``8 << code``, so
both run from 8 to 1,024 texels.

LIST_START resets the list state to focal length 400, the identity matrix
(m00 = m11 = m22 = 4,096, everything else 0), ambient 255 and diffuse 0,
every TEXTURE field 0 and material 0, so the polygon ID is 0 until the first
MATERIAL record. Vertices are numbered from 0 in the order they arrive and
polygons in the order of their TRIANGLE records.

Every triangle takes the polygon ID of the MATERIAL record in force when
its TRIANGLE record arrives. Edge marking and antialiasing act where the ID
changes between neighbouring pixels, so a closed mesh with one ID is
outlined only against the background and against other IDs, and the edges
it shares within itself are not marked. Give each object that you want
outlined an ID of its own, and note that a part of a mesh that lies in
front of another part of the same ID is not outlined either. The ID takes
no part in list order, drops or depth ties, which follow the record order.

The parser marks the list bad and sets the parse-error bit on an unknown
opcode, a 6,145th vertex, a 2,049th triangle, or a triangle that names a
vertex that has not arrived. List data outside a LIST_START and LIST_END
pair is ignored and sets the parse-error bit. LIST_START while a complete
list is still waiting for its swap is refused and sets the
list-start-refused bit, and the list data that follows is ignored until an
accepted LIST_START.

Texture memory and texels
-------------------------

Texture memory holds 524,288 words of 64 bits, written by TEX_DATA. A word
holds a block of texels.

======  ==================  ==========  ===========  =========================
Format  Texel               Block       Word stride  Texel ``k`` in the word
======  ==================  ==========  ===========  =========================
0       none, white         none        none         value 0xFFFF, no fetch
1       16-bit direct       2 x 2       ``w / 2``    bits ``16k+15:16k``,
                                                     ``k = 2(tv & 1) + (tu & 1)``
2       8-bit palettized    4 x 2       ``w / 4``    bits ``8k+7:8k``,
                                                     ``k = 4(tv & 1) + (tu & 3)``
3       4-bit palettized    4 x 4       ``w / 4``    bits ``4k+3:4k``,
                                                     ``k = 4(tv & 3) + (tu & 3)``
======  ==================  ==========  ===========  =========================

The word address of texel ``(tu, tv)`` is
``(base + (tv / bh) * stride + (tu / bw)) mod 2^19`` with the block width
``bw`` and height ``bh`` of the table. A 16-bit texel and a palette entry
use the 15-bit BGR layout of the SPPU VHDL source (the color math section)
plus an alpha bit: red in bits 4:0, green in bits 9:5, blue in bits 14:10
and alpha in bit 15. An 8-bit texel indexes the 256-entry palette directly
and a 4-bit texel indexes entry ``16 * bank + index``.

Geometry
--------

Geometry runs in clk_ctl on the list stream in order.

Transform
~~~~~~~~~

For each row ``r`` of the matrix::

    acc_r = m[r][0]*x + m[r][1]*y + m[r][2]*z
    p_r   = clamp((acc_r >> 12) + t[r], -(2^23 - 1), 2^23 - 1)

which gives the view-space position ``(xv, yv, zv) = (p_0, p_1, p_2)``. The
view looks along +z, with x to the right and y up.

Lighting
~~~~~~~~

::

    n_r = (m[r][0]*nx + m[r][1]*ny + m[r][2]*nz) >> 12
    dot = n_0*lx + n_1*ly + n_2*lz
    d   = clamp(dot, 0, 2^21)
    I   = min(255, ambient + ((diffuse * d) >> 21))

The vertex keeps ``xv, yv, zv, u, v, I``.

Near clipping
~~~~~~~~~~~~~

A vertex is inside when ``zv >= ZNEAR`` with ``ZNEAR = 64``. A triangle
with every vertex outside is dropped. Otherwise the polygon ``(v0, v1, v2)``
is clipped in order: for each edge from ``a = v_i`` to ``b = v_(i+1 mod 3)``,
``a`` is output if it is inside, and when exactly one of ``a`` and ``b`` is
inside, the crossing is output. The crossing is computed from the inside
vertex ``p`` toward the outside vertex ``o``::

    t = floordiv((p.zv - 64) << 16, p.zv - o.zv)
    A = p.A + (((o.A - p.A) * t) >> 16)    for A in xv, yv, u, v, I
    zv = 64

A clipped polygon with four vertices ``w0..w3`` becomes the triangles
``(w0, w1, w2)`` and ``(w0, w2, w3)``, in that order, with the same polygon
ID.

Projection
~~~~~~~~~~

For each vertex of each output triangle::

    q  = floordiv(2^30 - 1, zv)                     (128 <= q < 2^24)
    sx = clamp(6400 + ((xv * F * q) >> 26), -2^17, 2^17 - 1)
    sy = clamp(3840 - ((yv * F * q) >> 26), -2^17, 2^17 - 1)

``sx`` and ``sy`` are in subpixels with the screen origin at the top left
corner of pixel (0, 0). The product ``xv * F * q`` needs 64 bits.

Culling
~~~~~~~

::

    area = (x1 - x0)*(y2 - y0) - (x2 - x0)*(y1 - y0)

using ``sx, sy`` in the triangle's own vertex order. ``area > 0`` is a front
face (clockwise on the screen). The triangle is dropped when ``area = 0``,
when the material culls back faces and ``area < 0``, when it culls front
faces and ``area > 0``, when every ``sx < 0``, when every ``sx >= 12800``,
or when it covers no line (below).

Setup
~~~~~

The vertices are sorted by ``sy``, stably, into ``A`` (top), ``B`` and
``C`` (bottom). The line range is::

    y_start = clamp((yA - 8 + 15) >> 4, 0, LINES)
    y_mid   = clamp((yB - 8 + 15) >> 4, 0, LINES)
    y_end   = clamp((yC - 8 + 15) >> 4, 0, LINES)

and the triangle is dropped when ``y_start >= y_end``. Line ``y`` is covered
when its center ``16y + 8`` satisfies ``yA <= 16y + 8 < yC``.

The perspective term is normalized per triangle::

    ps = lzc24(max(qA, qB, qC))
    Q  = q << ps                    (u24)
    U  = (u * Q) >> 16              (s24)
    V  = (v * Q) >> 16              (s24)

and ``I`` is taken as it is. For each attribute ``P`` in ``Q, U, V, I``::

    ex1 = xB - xA   ey1 = yB - yA   ex2 = xC - xA   ey2 = yC - yA
    area = ex1*ey2 - ex2*ey1
    a    = |area|,  e = bit length of a,  ra = floordiv(2^(e+31), a)
    nx   = (PB - PA)*ey2 - (PC - PA)*ey1
    ny   = (PC - PA)*ex1 - (PB - PA)*ex2
    gx   = (nx * ra) >> (e + 11)
    gy   = (ny * ra) >> (e + 11)
    dPdx = clamp(sign(area) * gx, -(2^43 - 1), 2^43 - 1)
    dPdy = clamp(sign(area) * gy, -(2^43 - 1), 2^43 - 1)

The gradients are per pixel with 16 fractional bits. ``nx * ra`` needs 80
bits.

Each edge runs from its upper vertex ``T`` to its lower vertex ``D``. The
long edge is ``AC``, and the short edges are ``AB`` (lines ``y_start`` to
``y_mid - 1``) and ``BC`` (lines ``y_mid`` to ``y_end - 1``). An edge with no
lines is never used. For an edge with ``yD > yT``::

    step = floordiv((xD - xT) << 16, yD - yT)
    X(y) = (xT << 12) + (((16y + 8 - yT) * step) >> 4)

``X`` is in pixels with 16 fractional bits. The record holds ``X`` at the
first line of the edge, and the walker adds ``step`` once per line, which
gives exactly ``X(y)``. The long edge is on the left when ``area > 0``.

Polygon record
--------------

The list writer stores one record per triangle. The record is a 864-bit
vector, packed from the fields below starting at bit 0 in the order given,
with the remainder zero, and stored as 24 words of 36 bits (word 0 holds
bits 35:0). Word 0 holds only the link, so the writer can update a link
with a whole-word write.

=============  =====  ========================================================
Field          Bits   Meaning
=============  =====  ========================================================
next           13     record index of the next record of the bucket, 0x1FFF
                      at the end
(pad)          23     zero
id             11     polygon ID, from the material
toon           1      material
fog            1      material
edge_index     2      material
alpha_test     1      texture
format         2      texture
clamp_u        1      texture
clamp_v        1      texture
width_code     3      texture
height_code    3      texture
palette_bank   4      texture
base           19     texture
ps             5      perspective normalization shift
y_start        9
y_mid          9
y_end          9
long_left      1
xA             18     s18 subpixels
yA             18     s18 subpixels
x_long         36     s36, X of edge AC at ``y_start``
step_long      36     s36
x_ab           36     X of edge AB at ``y_start`` (zero if AB has no line)
step_ab        36
x_bc           36     X of edge BC at ``y_mid`` (zero if BC has no line)
step_bc        36
Q_A            24     u24
dQdx, dQdy     44     s44 each
U_A            24     s24
dUdx, dUdy     44     s44 each
V_A            24     s24
dVdx, dVdy     44     s44 each
I_A            8      u8
dIdx, dIdy     44     s44 each
shadow         1      material, at bit 802 (word 22, bit 10)
=============  =====  ========================================================

List SRAM layout
----------------

The list SRAM holds 524,288 words of 36 bits in two halves of 262,144
words. Within a half, vertex ``n`` occupies the four words from ``4n`` and
record ``r`` the 24 words from ``32,768 + 24r``. A half holds up to 4,096
records, which covers 2,048 triangles that are all split by near clipping.

A vertex is stored as a 144-bit vector of ``xv`` (s24), ``yv`` (s24), ``zv``
(s24), ``u`` (s16), ``v`` (s16) and ``I`` (u8), packed from bit 0 in that
order and split into four 36-bit words like a record.

Every half has a head table and a tail table of ``LINES`` entries in block
RAM. The list writer appends record ``r`` to bucket ``y_start``: if the
bucket is empty, ``head[y_start] = r``; otherwise word 0 of record
``tail[y_start]`` is rewritten with ``next = r``. Then ``tail[y_start] = r``.
Records are therefore in list order within every bucket. LIST_START clears
the back half's tables before any record is written.

Edge walker
-----------

The walker handles the lines of a render frame in pairs. Pair ``j`` is
lines ``2j`` and ``2j + 1`` and goes to pipeline ``j mod 4``.

Active list
~~~~~~~~~~~

The active list holds polygon records in record order, at most 128 per
line. For each line ``y`` of the pair in turn:

1. Records with ``y_end <= y`` leave the list.
2. Bucket ``y`` is merged in record order. Records that were dropped
   earlier in the frame never return.
3. If more than 128 records are then active, the records with the highest
   record indices are dropped until 128 remain. A dropped record is dropped
   for the rest of the frame, but a record that was already counted for
   line ``2j`` keeps its span on that line. The range-overflow bit is set,
   and if it was clear, the range-first-line register is loaded with ``y``.

The pair's spans are then emitted in record order. For each record the span
of line ``2j`` comes first, if the record has one, then the span of line
``2j + 1``.

Spans
~~~~~

For line ``y`` of a record, the short edge is ``AB`` when ``y < y_mid``
and ``BC`` otherwise. With ``left`` and ``right`` the X values of the long
and short edges, assigned by ``long_left``::

    x_first = clamp((left  + 32767) >> 16, 0, 800)
    x_end   = clamp((right + 32767) >> 16, 0, 800)

The span is empty, and is not emitted, when ``x_first >= x_end``. For each
attribute ``P`` the walker computes the value at the center of the first
pixel::

    P_start = clamp(P_A*2^16 + (((16*x_first + 8 - xA)*dPdx
                                 + (16*y + 8 - yA)*dPdy) >> 4),
                    -2^47, 2^47 - 1)

The sum needs 64 bits. The span sent to the pipeline holds ``y``,
``x_first``, ``x_end``, the polygon ID, the material and texture fields,
``ps``, and ``P_start`` and ``dPdx`` for the four attributes, in 451 bits,
and the shadow flag in bit 451.

Span pipeline
-------------

A pipeline renders the pixels ``x_first`` to ``x_end - 1`` of a span in
order. Each attribute is carried in a 48-bit accumulator that starts at
``P_start`` and adds ``dPdx`` per pixel, wrapping at 48 bits. At every
pixel::

    q = clamp(Q >> 16, 1, 2^24 - 1)
    u = clamp(U >> 16, -2^23, 2^23 - 1)
    v = clamp(V >> 16, -2^23, 2^23 - 1)
    i = clamp(I >> 16, 0, 255)
    depth = q >> ps

Reciprocal
~~~~~~~~~~

::

    s   = lzc24(q)
    m   = ((q << s) >> 6) & 0x3FFFF            (2^17 <= m < 2^18)
    k   = (m >> 8) & 511
    r0  = RT[k],  RT[k] = floordiv(2^28, 1025 + 2k)
    e   = (2^36 - m*r0) >> 18
    r   = min((r0*e) >> 17, 2^18 - 1)

``r * 2^s / 2^41`` approximates ``1/q``. The table ``RT`` has 512 entries of
18 bits and is the same in every implementation. The texel coordinates in
texels with 4 fractional bits are::

    u16 = (u * r) >> (25 - s)
    v16 = (v * r) >> (25 - s)
    tu  = u16 >> 4,   tv = v16 >> 4

Each coordinate is then wrapped (``tu & (w - 1)``) or clamped
(``clamp(tu, 0, w - 1)``) by its clamp bit.

Fragment
~~~~~~~~

The texel is fetched for formats 1 to 3 and looked up in the palette for
formats 2 and 3. When alpha test is set and the texel's bit 15 is 0, the
fragment is discarded. Otherwise the fragment passes the depth test when
``depth`` is greater than or equal to the depth in the line buffer. A
passing fragment writes the line buffer pixel.

=========  =======  ==========================================================
Bits       Field    Meaning
=========  =======  ==========================================================
14:0       color    texel, 15-bit BGR
22:15      i        interpolated intensity
23         toon     material
24         fog      material
26:25      edge     material edge color index
27         cover    1 for a pixel written by a fragment
28         stencil  set by a shadow fragment, cleared by every write
52:29      depth
63:53      id       polygon ID
=========  =======  ==========================================================

A line buffer starts every line with every pixel zero.

A fragment of a shadow polygon (MATERIAL bit 17) takes the alpha test like
any other fragment. Its depth test passes when ``depth + (depth >> 8) >=``
the stored depth, computed in 25 bits. The offset moves the shadow toward the viewer, because a
shadow drawn in the plane of its surface is interpolated from other
vertices and does not reproduce the surface's depth. Small triangles drawn
in the model in the plane of a floor lay up to 1.3 x 10^-3 of the depth
below it (review table, case U2), the decals of the shadow_coplanar scene
up to 2.04 x 10^-3 on a floor and a slope, and the offset allows 3.9 x
10^-3. The
offset is fixed, because a shift chosen by the host would need a barrel
shifter in every pipeline beyond the growth that the upgrade may take. When
a shadow fragment passes both tests it sets only the stencil bit of the
stored pixel and leaves every other bit as it is. It writes no color, intensity, flag, depth or ID, and it does not set
``cover``. Every fragment of an ordinary polygon that passes writes the
whole pixel with ``stencil = 0``. The stencil bit therefore marks a pixel
whose surface, as it stands when the shadow is drawn, lies at or behind
the shadow. Shadow polygons are walked, set up, textured, cached and
charged to the ledger exactly as ordinary ones, and a shadow span that is
dropped for range or time sets no bit. The cases below follow from these
rules.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Shadow in the plane of its surface          the shadow passes within its depth
                                            offset and the surface is shaded
Shadow listed before the surface it should  the surface fragment clears the
fall on                                     bit, so the surface is not shaded;
                                            the host draws shadows after the
                                            surfaces they fall on
Later ordinary fragment over a shaded       it clears the bit when it passes
pixel                                       the depth test; a fragment that
                                            fails leaves the bit set
Shadow over an uncovered pixel              the bit is set on the zero pixel,
                                            which stays uncovered and shows
                                            BG_COLOR unshaded
Two shadows over one pixel                  one bit, shaded once
Shadow fragment that fails the alpha test   no change
Shadow span dropped for range or time       no change, as the model drops it
Shadow behind the stored depth by more      no change
than its offset
==========================================  ==================================

Note that a shadow over an uncovered pixel leaves its depth at zero, so a
second shadow there passes too and an ordinary fragment later clears the
bit as usual.

The depth test is exactly the sequential test in span order. The RTL may
reject a fragment early when its depth is below the depth already in the
line buffer, because the stored depth of a pixel never decreases within a
line. The full test and the write happen in order at the head of the miss
FIFO.

Post-processing
---------------

Post-processing works on line ``y`` once line ``y + 1`` has arrived (the
last visible line uses itself as its lower neighbour). For pixel ``p`` at
``x``, ``r`` is the pixel at ``x + 1`` on the same line (absent at ``x =
799``) and ``d`` is the pixel at ``x`` on line ``y + 1`` (absent on the last
line). Every step works per channel on 8-bit values.

1. Lit color ``L(p)``. A pixel with ``cover = 0`` has the BG_COLOR value.
   Otherwise ``ie = TOON[i >> 3]`` if ``toon`` is set, else ``ie = i``, and
   ``L = (expand(c) * (ie + 1)) >> 8`` for each 5-bit channel ``c``, with
   ``expand(c) = (c << 3) | (c >> 2)``. When the pixel is covered and its
   ``stencil`` bit is set, each channel is then shaded as ``L = (L * s) >>
   5``, with ``s = min(level, 32)`` and ``level`` the channel's field of
   SHADOW_LEVEL. Every later step uses the shaded ``L``, also as the
   neighbour ``L(r)`` or ``L(d)`` of antialiasing. Edge marking and
   antialiasing decide on ``cover``, ``id`` and ``depth`` only, which a
   shadow does not change.
2. Edge marking, when EDGE_CONTROL bit 0 is set. A covered pixel ``p`` is an
   edge pixel when a present neighbour ``n`` in ``{r, d}`` has ``cover = 0``
   or another id, and ``p.depth >= n.depth``. Then ``C = EDGE_COLOR[edge]``,
   otherwise ``C = L(p)``.
3. Antialiasing, when EDGE_CONTROL bit 1 is set. ``h`` is true when ``r`` is
   present and differs from ``p`` in ``cover`` or ``id``, and ``v``
   likewise for ``d``. ``C`` becomes ``(2C + L(r) + L(d)) >> 2`` when both
   are true, ``(3C + L(r)) >> 2`` when only ``h`` is, and ``(3C + L(d)) >>
   2`` when only ``v`` is.
4. Fog, when FOG_CONTROL bit 0 is set and the pixel is covered with its
   ``fog`` bit set::

       idx = clamp((FOG_START - depth) >> FOG_SHIFT, 0, 31)
       f   = min(FOG_TABLE[idx], 128)
       C   = (C*(128 - f) + FOG_COLOR*f) >> 7

The result is written to the color cache as 24-bit RGB, red in bits 23:16.

Render registers and palette
----------------------------

BG_COLOR, FOG_COLOR, FOG_CONTROL, FOG_START, EDGE_CONTROL, EDGE_COLOR,
SHADOW_LEVEL, TOON, FOG_TABLE and the palette are render state, and render
state belongs to a list. SHADOW_LEVEL is 0x101010 after reset, which
shades a covered pixel to half of its lit color, and every other render
state value is zero. A host write to render state between an accepted LIST_START and
its LIST_END goes into the pending-write log of 512 entries and does not
change what is displayed. At the swap of that list the log is applied in
order, before the first line of the new list is drawn, and cleared. When
the list is discarded (bad list, watchdog, reset) the log is cleared with
it, together with a write that the port takes in the clk_ctl cycle of the
discard. An entry the host did not write therefore keeps its displayed
value. A
render state write outside a list under construction, or beyond 512
pending entries, is dropped and sets the log-refused bit. Because the log
is tied to its list, a write never races a frame start. A LIST_START while
a list is building restarts the list and keeps its log, so render state
written before the restart belongs to the restarted list. A read of render
state returns the displayed value once the shadow replay of the last swap
has ended (see the host port's pending-write log). After a reset of clk_ctl
RDY rises only once that replay has ended (see Resets).

Lists, swap and watchdog
------------------------

The back half goes through the states below. The front half is the one the
walker reads.

==========  ==================================================================
State       Meaning
==========  ==================================================================
idle        no list under construction; LIST_START is accepted
building    between an accepted LIST_START and LIST_END
bad         an overrun, framing error, parse error, clk_mem reset or
            watchdog discard hit the list; data is ignored until
            LIST_START, and a whole LIST_DATA burst or a LIST_END then sets
            no error bit (a framing error still sets bit 2 and an overrun
            bit 0)
draining    LIST_END received, the writer is still storing records
complete    every record is stored and every list write has been performed
            in the list SRAM; waits for the render frame start
==========  ==================================================================

A list write counts as performed once the list SRAM controller has given
the SRAM its address and data, so that every later list read sees it. A
write that is only queued in the controller does not count, and a list is
never complete while one of its writes is still queued.

At its frame start the render side swaps when a complete list is waiting.
Otherwise the front list is drawn again, whole, with the render state it
had. A list that is not complete at a frame start waits for the next one. A
bad list never becomes complete. A swap runs in the steps below.

1. When the list becomes complete, clk_ctl raises ``list_complete``. On the
   same clk_ctl edge it loads the half the list was built in, the log
   position of its first pending render state write and the number of
   pending writes. The three fields hold still while ``list_complete`` is
   high and until the next list becomes complete. They have no reset, so a
   clk_ctl reset that clears ``list_complete`` just after the walker's
   synchronizer has sampled it high leaves the walker a consistent list to
   take.
2. The walker samples ``list_complete`` through a two-flop synchronizer once
   per render frame, in its frame-start cycle. It takes the list when
   ``list_complete`` is high and the half it names is not the front half.
   It then keeps the half, the log position and the count as the swap in
   progress.
3. Post applies the whole pending-write log in order.
4. The walker changes ``front_half`` and flips ``list_swapped_toggle``. Only
   then does it flush the pipelines and draw line 0 of the new list.
5. clk_ctl sees the toggle, returns the back half to idle, moves its log
   head past the applied writes and copies them into its shadow of the
   displayed render state. SWAPS counts the swap here, or when a clk_ctl
   reset ends if the toggle arrived during it (see Resets).

Because the walker decides once per frame and changes ``front_half`` only
after the whole log is applied, every frame shows either the whole old list
with its render state or the whole new list with every write of its log,
never a mix. A ``list_complete`` that is still high after the swap names
the new front half, so it is never taken twice.

Swap timing
~~~~~~~~~~~

The frame in which a list first appears depends only on two edges:

* C, the clk_ctl edge at which ``list_complete`` rises (from that edge on
  STATUS reads complete);
* S, the clk_render edge that ends the walker's frame-start cycle, at which
  the walker samples ``list_complete``.

When the walker is idle at the render frame start, S is the fifth
clk_render edge after the clk_pix edge that starts the render frame
(``v = LINES_TOTAL - 32``, ``h = 0``). The previous frame can still be
walked then only after a late pair (see "Bound on real time" under "Work
ledger"), or when a clk_pix reset starts a render frame in mid-frame. The
walker then aborts the walk first and S comes later. The rule below is
stated against S and holds in both cases.

Let S be a frame start and S' the next one. When no reset intervenes, the
list is first drawn as follows.

================================================  ==========================
Time of C                                         The list is first drawn
================================================  ==========================
two or more clk_ctl cycles before S               in the frame that starts
(``C <= S - 40 ns``)                              at S
less than one clk_ctl cycle before S, or later,   in the frame that starts
but two or more before S'                         at S'
(``S - 20 ns < C <= S' - 40 ns``)
between one and two clk_ctl cycles before S       in the frame that starts
(``S - 40 ns < C <= S - 20 ns``)                  at S or in the one that
                                                  starts at S'; the order is
                                                  free
================================================  ==========================

The order is free in that window because the first stage of the
synchronizer samples ``list_complete`` two clk_render cycles (22.2 ns)
before S, and a level that changes near that edge can be taken either way.
A frame that starts at S still shows either the whole old list or the whole
new one. The bounds hold for any routed delay of ``list_complete`` up to one
clk_render period. The release check of the routed crossings
(``scripts/check_crossings.py``) bounds the worst routed path of every
clock pair within the period of the faster clock, and for the pair from
clk_ctl to clk_render that bound covers the ``list_complete`` level and its
three fields.

C follows the later of two events. The first is the end of the LIST_END
transfer, whose CS_N rise reaches clk_ctl through a two-flop synchronizer,
so C is the fifth clk_ctl edge after CS_N rises at the earliest. The second
is the performance of the last list write in the list SRAM, which reaches
clk_ctl as a Gray count of performed writes through a two-flop
synchronizer, so C is the fourth clk_ctl edge after the clk_mem edge that
performs it at the earliest. A list whose last write is performed after
the clk_pix edge that starts the render frame therefore completes more than
40 ns after that edge, which is later than S minus one clk_ctl cycle when
the walker is idle. Such a list is drawn from the next frame on. When the
walker must first abort a frame, only the rule against S applies.

The testbench can observe both edges: C as the rise of ``list_complete``
at the host port output, and S as the end of the walker's ``F_START``
cycle.

The host sees the swap in STATUS (idle again, front bit set) and in SWAPS.
Both change only after step 5, a few clk_ctl cycles after the walker
changes ``front_half``.

Watchdog
~~~~~~~~

The watchdog counts render frame starts since the last transfer that ended
with CS_N rising. When the count reaches WATCHDOG (0 disables it), the back
list under construction is discarded with its pending-write log, host
framing is reset, the watchdog bit is set and the count restarts. A burst
that was not yet committed is lost, and the committed contents of both
upload FIFOs are kept and delivered. A complete list is not discarded, and
the front list is drawn again in every frame, so the panel holds the last
frame until a new list completes.

A reset of clk_mem alone while a list is building or draining marks it bad
and sets the memory-reset bit, because list or texture words in flight are
lost. The same bit is set when a texture burst was accepted but not yet
written.

Texture writes are not double-buffered. A TEX_DATA write to a word that the
front list or a waiting complete list can read is a host error, and the
texels of the frames drawn until the next swap are undefined. The model
reports every such write in its own output, because the hardware does not
check it.

Texel caches and arbiter
------------------------

Each pipeline has a read-only L1 cache of 1,024 lines of one 64-bit word,
direct mapped on word address bits 9:0, with a 9-bit tag. A fragment looks
up its word as it enters the pipeline. On a miss the tag is allocated at
once and a request goes to the arbiter. The fragment then waits in the miss
FIFO, which holds 64 fragments. The fill data is written into the cache only
when the fragment that missed reaches the head of the FIFO, so a fill never
evicts a word that an older queued fragment still needs, and a later
fragment that hits on an allocated tag finds the data written by the time
it reaches the head. Every cache is invalidated at the render frame start.

The arbiter grants the request whose pair number is lowest, which is the
oldest line, and returns data to each pipeline in request order. A texture
write from the host is issued between reads. The protocol rules that the
Murphi models settled are in the protocol section.

The model reports, per scene, the textured fragments and the words fetched
by each L1 when every fragment of every span is looked up in execution
order. Their ratio is the fragments served per texel word. The real
hardware fetches no more, because an early depth reject only removes
lookups.

Work ledger
-----------

This section is the ledger that the release RTL implements. Its revision,
which charges exact miss counts and the texel bus as one server in pair
order and which the RTL will follow, is the chapter "Revised work ledger".
It is not yet built, and the model runs it only with ``--ledger revised``.

The ledger decides deterministically what is dropped for time. The walker
computes it pair by pair, and the model computes the same values bit for
bit. Time is counted in ticks of 2/9 ns from the render frame start, so a
render cycle is 50 ticks, a memory cycle 36 ticks, a pixel clock 135 ticks
and a line period ``T = 142,560`` ticks. Every value is an integer, and the
RTL keeps the times in 32 bits.

The ledger charges three servers. The walker is one sequential server that
loads records and sets up spans. Each span pipeline is a server that takes
one pair at a time. The texel bus is charged as interference: a pair is
delayed by every word that an older pair can still fetch after the pair
starts, and by nothing else, because the bus serves one pipeline faster
than the pipeline can ask.

Constants
~~~~~~~~~

=================  ========  ====================================================
Constant           Value     Derivation
=================  ========  ====================================================
``START_TICKS``    80,000    1,600 render cycles from the frame start to the
                             first fragment that a pipeline can issue
``PAIR_CYCLES``    96        walker cycles of a pair that no count scales
``MERGE_CYCLES``   3         walker cycles per entry of the carry and first-line
                             lists
``LOAD_CYCLES``    113       walker cycles per bucket record loaded
``REFUSE_CYCLES``  46        walker cycles per bucket record refused
``EMIT_CYCLES``    36        walker cycles per entry of the union list
``QUEUE_ITEMS``    292       items that a span queue holds beside the writer's
                             spare beat, ``floor((2,048 - 1) / 7)``
``SPAN_CYCLES``    16        pipeline cycles per span besides its pixels
``BUS_TICKS``      40        one texel word at 90 % of the bus (36 / 0.9)
``WINDOW_TICKS``   2,560     64 words at ``BUS_TICKS``
``FLIGHT_WORDS``   64        words of an older pair in flight at a pair's start
``START_LIMIT``    2^30      ceiling of a pair's first span start, far above
                             every deadline
``PP_TICKS``       81,600    one post-processing line, 1,632 render cycles
``LATENCY_TICKS``  5,000     last fragment to line buffer, 100 render cycles
=================  ========  ====================================================

The bus is charged at 90 % because the only other traffic is host texture
writes. The host link carries at most one 64-bit word per 40 memory cycles,
and a write with its read-write turnaround takes at most 3 cycles, which is
7.5 %.

Charges
~~~~~~~

Each emitted span ``s`` has a length ``len_s = x_end - x_first`` and a
bound ``w_s`` on the texel words it can fetch. The texel path of a span is a
straight line in texture space, so it crosses at most ``|bx1 - bx0| + |by1
- by0| + 1`` blocks, where ``(bx, by)`` are the block coordinates, before
wrapping, of the texels at ``x_first`` and ``x_end - 1`` computed as in the
span pipeline. ``w_s`` is 0 for format 0 and that count plus 2 otherwise.
The 2 covers the rounding of the reciprocal. A fragment fetches at most one
word, so the words that a span can fetch are ``v_s = min(w_s, len_s)``.

Note that ``w_s`` is not a bound in every case. The pipeline truncates
``V`` and ``Q`` to ``v`` and ``q`` before the reciprocal multiply, so the
computed texel path of a span is straight only within that rounding. Where
the exact path runs close to a block boundary, or where ``q`` is small, the
computed texel crosses the boundary back and forth, and block rows ``by``
and ``by + 2`` share L1 lines, so such a span can miss on nearly every
fragment. ``make cmodel-words`` counts the words that each span fetches
from a cold L1 in issue order and holds them against ``v_s``. On 20,000
random perspective spans, 962 exceed it (worst 70 words against 22), and a
779-pixel span near a block-row boundary fetches 475 words against 7. Only
``len_s`` is a proven bound for such spans, and the step of the proof that
uses ``v_s`` (step 6) holds only where ``v_s`` covers the span's words.

The walker's work for pair ``j`` is counted from the active list rules:

=========  ===============================================================
Count      Records
=========  ===============================================================
``c_j``    active on line ``2j - 1`` with ``y_end > 2j`` (the carry list)
``f_j``    active on line ``2j`` after step 3 (the first-line list)
``l_j``    of buckets ``2j`` and ``2j + 1`` that are active on their own
           line after step 3 (loaded)
``r_j``    of buckets ``2j`` and ``2j + 1`` that are dropped by step 3 on
           their own line (refused)
``u_j``    active on line ``2j`` or on line ``2j + 1`` (the union list)
=========  ===============================================================

::

    A_j = PAIR_CYCLES + MERGE_CYCLES*(c_j + f_j) + LOAD_CYCLES*l_j
          + REFUSE_CYCLES*r_j + EMIT_CYCLES*u_j

For pair ``j`` on pipeline ``k = j mod 4`` the ledger keeps ``P[k]``, the
pipeline's free time, ``W``, the walker's free time, and for every earlier
pair ``i`` its finish time ``F_i``, its kept span count ``n_i``, three
late word counts ``V_i[d]`` for ``d = 1, 2, 3`` (below) and the time
``E'_i`` by which post has finished line ``2i``. At the frame start every
``P[k]`` and ``W`` are ``START_TICKS``. Values of pairs before pair 0 are 0.
``R_j`` and ``free_j`` depend only on earlier pairs::

    R_j    = (2j + 1 >= 32) ? (2j + 2) * T : 0
    free_j = (j >= 4) ? E'_(j-4) : 0
    L_j    = max(R_j, free_j)

The pair is charged in this order::

    G_j    = max(F_0, ..., F_(j-5))
    Q_j    = (n_(j-4) + 2*u_j + 2 <= QUEUE_ITEMS) ? G_j : P[k]
    W      = max(W, Q_j) + 50*A_j
    S_j    = max(P[k], L_j, W)
    I_j    = WINDOW_TICKS + BUS_TICKS * (sum over d = 1, 2, 3 with j - d >= 0
                 and F_(j-d) > S_j of (V_(j-d)[d] + FLIGHT_WORDS))
    D_j    = (2j + 31) * T - 2 * PP_TICKS
    start  = min(S_j + I_j, START_LIMIT)

If ``S_j + LATENCY_TICKS > D_j``, the pair is late: every span of the pair
is dropped unseen, and line ``2j - 1`` (line 0 for pair 0) is the line hit,
because post needs line ``2j`` before it can finish line ``2j - 1``.
Otherwise, for each span of the pair in emission order::

    end = start + (len_s + SPAN_CYCLES) * 50
    if end + LATENCY_TICKS > D_j:  drop s and every later span of the pair
    else:                          start = end, and for d = 1, 2, 3 add v_s
                                   to V_j[d] when end > L_(j+d)

``L_(j+d)`` needs ``E'`` of pairs up to ``j - 1`` only. ``F_j`` and the new
``P[k]`` are the last ``start`` plus ``LATENCY_TICKS``. A pair that keeps no
span issues no fragment and suffers no interference, so it finishes at
``S_j + LATENCY_TICKS``. Every pair therefore ends with ``F_j <= D_j`` or
is late. Post's line time then follows the pair, with ``gate(y)`` the
panel's release of the cache slot that line ``y`` reuses::

    gate(y) = (y >= 32) ? (y + 1) * T : 0
    E_j     = max(E'_(j-1), F_j, gate(2j - 1)) + PP_TICKS
    E'_j    = max(E_j, gate(2j)) + PP_TICKS

A drop or a late pair sets the time-overflow bit and, if it was clear,
loads the time-first-line register with the line of the first dropped span
or the line hit by the late pair. The slack of a kept span is ``D_j - end -
LATENCY_TICKS``.

Bound on real time
~~~~~~~~~~~~~~~~~~

The claim is that for every pair ``j`` of a frame the walker has committed
the pair end item of pair ``j`` by ``W`` as charged for ``j``, pipeline
``k`` has issued every fragment of each kept span by the span's ``end``,
and it has written the last pixel of the pair into its line buffer by
``F_j``. Post then writes lines ``2j`` and ``2j + 1`` into the color cache
before the panel reads them (step 8), so the cache never underflows on a
pair that the ledger accepts. The proof is by induction over the pairs in order,
and every step below names the mechanism that it rests on. Real times are
measured from the same render frame start as the ledger.

1. Frame start. The walker sees ``frame_start_toggle`` through a two-stage
   ``sync_bit`` and an edge detector (4 cycles with the clk_pix phase),
   publishes the report and samples ``list_complete`` (2 cycles), flips
   ``log_apply_toggle``, and post applies a log of at most 512 entries
   within 518 cycles. ``log_applied_toggle`` returns through a two-stage
   ``sync_bit`` (3 cycles) and the walker pulses ``frame_flush``. The span
   pipeline then holds its entry until stages 1 to 18 are empty (18 cycles)
   and clears 1,024 tags. The sum is 1,570 cycles, within ``START_TICKS``,
   so by ``START_TICKS`` the walker has started pair 0 and every pipeline
   can take spans. This step needs the walk of the previous frame to have
   ended by the frame start. It has when that frame had no late pair,
   because every pair then has ``W <= S_j <= D_j - LATENCY_TICKS``, and
   the last one ends by ``D_(LINES/2 - 1)``, about 507.9 ``T`` against the
   525 ``T`` of a frame. The walker does not cap its own work per pair, so
   after a late pair the walk can run past the frame start, and the next
   frame is outside the claim.

2. Walker. The sequencer of ``walker_list`` spends 3 cycles on every entry
   that it takes from the held order list (``Q_DECIDE``, ``Q_OLD_WAIT``,
   ``Q_OLD_TAKE``) in both merge passes. A loaded record issues 24 list
   reads and waits in ``Q_LINK`` for words 0 and 3, and a refused record
   issues one read and waits for its link. The list sequencer alternates
   between the geometry and walker ports and puts a deselect cycle between
   a read and a write, so the walker port is served at least once in every
   four memory cycles (2.88 render cycles per word), and a read that finds
   the request FIFO empty returns within 40 render cycles (crossing, head
   buffer, one geometry access with its deselect, the seven-cycle read and
   the crossing back). A loaded record therefore takes at most 3 + 70 + 40
   cycles and a refused one 3 + 3 + 40. In emission each union entry costs
   the four order-list states and one record handshake, and setup takes at
   most 15 cycles per line, so two lines take at most 36 cycles with the
   ledger (one item per 7 cycles) and the writer (7 beats per span)
   running behind them. The fixed cycles of a pair (head reads, two
   drains, end token, the ledger's last decision and the pair end item)
   are below ``PAIR_CYCLES``. The walker can stall only on a full span
   queue: ``walker_writer`` takes a span when 8 beats are free. Pair ``j``
   writes at most ``2*u_j + 1`` items, and pipeline ``k`` has taken every
   item of a pair when it finishes the pair. Once pipeline ``k`` has
   finished every pair up to ``j - 8`` (by ``G_j``, by induction) the queue
   holds at most ``n_(j-4) + 1`` older items, so the writer never waits
   when the condition of ``Q_j`` holds. Otherwise it waits at most until
   pipeline ``k`` has finished pair ``j - 4``, which is ``P[k]``. Every
   stall ends by ``Q_j`` and the work takes at most ``50*A_j`` ticks, so
   the walker finishes the pair by the charged ``W``.

3. Pipeline start. Pipeline ``k`` takes the first span of pair ``j`` once
   the queue presents it, which the walker has committed by ``W``, once
   the pipeline has finished pair ``j - 4`` (by ``P[k]``), and once post
   has copied pair ``j - 4`` out and pulsed ``pair_release`` (by
   ``free_j``, see below). The pipeline does not wait for ``R_j``, but an
   earlier real start only moves real times earlier. So every input of
   pair ``j`` is in place by ``S_j``.

4. Pixels. Without stalls the pipeline issues one fragment per cycle and
   loads the next span in the cycle of the last fragment of the current
   one. The queue read side gathers an item in nine cycles, within
   ``SPAN_CYCLES``. The entry stalls only for a tag flush (step 1), for a
   full miss FIFO (``credit``) and for a full request queue
   (``request_room``). The last two hold only while a requested word has
   not returned.

5. Texel words. A fragment requests at most one word, so a pipeline
   requests at most one word per render cycle (50 ticks), while the bus
   serves one read per memory cycle and loses at most 10 % to host writes
   (``BUS_TICKS``, 40 ticks). The arbiter grants the lowest pair number and
   each pipeline's requests in order, so a request of pair ``j`` waits only
   for words of older pairs, for its own earlier requests and for one grant
   already made. Without older words a miss returns within 24 render
   cycles of the request (two request slices, the request crossing and head
   buffer, one host write with its deselect, the seven-cycle read, the
   return crossing and two return slices, against the 12 to 13 cycles
   measured in ``make unit-mem``). It reaches the miss FIFO head within 48
   cycles of issue, so the 64 credits cover it with 16 cycles to spare,
   which also absorbs the one host write that can start inside a stall.
   Hence the entry stalls only while the bus serves an older pair's word,
   and each such word delays pair ``j`` by at most ``BUS_TICKS``. In
   addition, at ``S_j`` up to 64 requests of pair ``j`` may already wait,
   which the bus clears within ``WINDOW_TICKS``.

6. Older words. Every pair up to ``j - 4`` finished by ``free_j``, which
   is at least every ``F_i`` with ``i <= j - 4``, and by ``S_j``, so none of
   its words is fetched after ``S_j``. The same holds for a pair ``i`` of
   ``j - 3`` to ``j - 1`` with ``F_i <= S_j``. Dropped spans are rewound out
   of the queue, so only kept spans fetch, each at most ``v_s`` words. The
   argument of step 7 applied to pair ``i`` shows that its pipeline has
   issued every fragment of a kept span by the span's ``end``. A span of
   pair ``i = j - d`` with ``end <= L_j <= S_j`` therefore fetches after
   ``S_j`` only the words of fragments still in the miss FIFO, at most
   ``FLIGHT_WORDS`` for the whole pair, and every other kept span is counted
   in ``V_i[d]``. The stall of pair ``j`` after ``S_j`` is therefore at most
   ``I_j``.

7. Finish. From ``S_j`` the pair needs its pixel cycles and span overheads,
   which the ``end`` chain counts, plus the stalls of step 5, which ``I_j``
   counts, so every fragment of a kept span has issued by its ``end``.
   ``START_LIMIT`` binds only on a pair that can keep no span. After the
   last fragment issues it reaches the head within 48 cycles and leaves H6
   seven cycles later, within ``LATENCY_TICKS``. The older words that delay
   the drain are among those of step 6 and are counted once. So the pair's
   last pixel is in the line buffer by ``F_j``.

8. Post and deadline. Post copies lines strictly in order and processes
   line ``y`` once line ``y + 1`` is in its window, once line ``y - 1`` is
   done and once the write pacing allows it. The copy of line ``y + 1``
   (800 addresses, three cycles of ``pair_done`` and seven of write
   latency) and the processing of line ``y`` (801 addresses through eleven
   stages) take about 1,622 cycles in series, within ``PP_TICKS``, so
   ``E_j`` bounds the end of line ``2j - 1`` and ``E'_j`` that of line
   ``2j``. The copy of line ``2j + 1`` ends before line ``2j`` is
   processed, and post pulses ``pair_release`` for pair ``j`` then, so
   pipeline ``k`` can take pair ``j + 4`` by ``free_(j+4) = E'_j``. The
   chain through ``E'_(j-1)`` carries post's backlog when several pairs
   finish close together. ``D_j`` leaves one line period
   and two post-processing lines before the panel reads line ``2j``,
   because line ``2j - 1`` waits for line ``2j`` to arrive. ``R_j`` is the
   panel's release of the cache slot of line ``2j + 1``, so the ledger
   never counts lead that the color cache cannot hold.

The proof leaves out frames in which a clk_render, clk_mem or clk_pix reset
happens, whose pixels are undefined anyway. It also does not cover the
frame that follows a flush in mid-pair, which comes after a late pair or
when a clk_pix reset starts a render frame. There the flushed pipelines
sweep 2,048 pixels, which ``START_TICKS`` does not include, and their texel
requests still carry the old frame's pair numbers, so the arbiter, which
grants the lowest pair number, can hold them behind the early pairs of the
new frame. That frame is still
compared with the model and is not marked undefined, so a late line in it
is a known weakness of the bound. The two round-trip figures of
steps 2 and 5 are derived from the memory unit's stages, not measured at
their worst case. The testbench asserts that the color cache never
underflows while the ledger says a line is on time.

Rated load
~~~~~~~~~~

The ledger does not accept the whole rated load. With every span 800
pixels wide, it keeps six layers on every line when a span is charged at
most 496 words (1.61 fragments per charged word), and load P (four layers
on every line and eight one-line layers on lines ``4m``) at most 481 words
(1.66). These figures come from the ``ledger_rated_load_limit`` case of
``make cmodel-test``. The requirement budgets 1.73 fragments per word, or
462 words per span, so both loads are accepted up to that budget. Six
layers of 16-bit texels at 0 degrees are accepted with 22.2 line periods of
slack (six_per_pixel, ``make scene-stats``).

16-bit texels turned 45 degrees are charged about 567 words per span in
rot45_layers, and both loads then overflow. Over the 11 render frames of
its run, rot45_layers drops 1,239 of 17,100 spans, from line 171 (``make
scene-stats``). At 569 words the unit case drops from line 179 for
six layers and from line 192 for load P. The cause lies in the charge,
because ``v_s`` credits no reuse between the two spans of a record,
which are emitted back to back into the same L1, and ``I_j`` charges every
late word of the three older pairs against each pair. No sound tightening
that closes this case has been found, so it stays a known miss.

Host scripts and model output
-----------------------------

The model and the testbench read the same host script, a text file with one
command per line. Numbers are hexadecimal without a prefix, and ``#``
starts a comment.

==========================  ================================================
Command                     Action
==========================  ================================================
``reg_write A D...``        REG_WRITE of one or more words from address A
``reg_read A``              REG_READ; the testbench compares the value with
                            the model's
``reg_read_replay A``       REG_READ of render state that may land in the
                            shadow replay of the last swap; the model gives
                            the value before that swap and the value after
                            each entry of its log that writes A, and the
                            read may return any of them
``force_reg_read A``        REG_READ without waiting for RDY; after a
                            ``reg_write`` of SOFT_RESET bit 0, with no other
                            command between, the model expects the read not
                            to be driven
``list_start``              poll CREDIT until the list FIFO is empty and
                            STATUS until the back list is neither draining
                            nor complete, then send LIST_START
``list_data W...``          LIST_DATA burst, 1 to 64 words
``list_end``                LIST_END
``tex_data A W...``         TEX_DATA burst of 64-bit words from word A
``sync``                    wait for IRQ_N low, write 1 to IRQ_STATUS, then
                            poll STATUS until the back list no longer
                            reads complete
``wait_complete``           poll STATUS until the back list is complete
``silent N``                send nothing for N render frame starts
``force_list_data W...``    LIST_DATA without waiting for RDY, any length
``cut_transfer N``          start LIST_DATA and raise CS_N after N nibbles
``stall_sclk N``            stop SCLK for N microseconds in the next burst;
                            the model converts N into frame periods of
                            1,056 x ``LINES_TOTAL`` clocks of 30 ns and
                            decides the watchdog only when the stall is a
                            whole frame period past or short of its limit,
                            otherwise it stops with an error
``pause N``                 send nothing until N microseconds after CS_N
                            rose at the end of the last transfer; the
                            model places the pause against the frame
                            starts as it places a stall, and a pause
                            straight after ``list_end`` holds the list
                            draining (see "Script timing" under
                            "Bit-exact model")
``reset_pin``               pulse host_reset_n
``reset_domain D``          REG_WRITE of SOFT_RESET bit D
``frames N``                capture N more panel frames, then stop
``place_before N``,         end the next transfer, with CS_N rising, N
``place_after N``           clk_ctl cycles (20 ns each, N up to FFFFF)
                            before or after the next render frame start;
                            the model ignores it
==========================  ================================================

A burst waits for RDY high before CS_N falls, except ``force_list_data``.
The polls of ``list_start`` and ``sync`` follow the host rule of the
interface section "Starting a list", and ``list_start`` sends at once when
the back list is building, which restarts it. The testbench plusarg
``+list_start_wait=0`` leaves both polls out, so that a script shows the
refused LIST_START of a host that does not poll.
For a placed transfer the testbench starts the transfer early and holds
CS_N low with SCLK stopped until the placed time. The render frame start is
the clk_pix edge at which the panel position reaches ``v = LINES_TOTAL -
32``, ``h = 0``. The next render frame start is the first one that comes at
least 2 us after the placement command, and the placement counts from it
in both directions. Until the testbench has seen two render frame starts it
takes the second a nominal frame period (``LINES_TOTAL`` x 1,056 clocks of
30 ns) after the first. The model takes a placed transfer, like every other,
before the next frame start.

``place_before`` and ``place_after`` are therefore sweep commands. A
LIST_END placed within a few clk_ctl cycles of the frame start can swap at
either frame start, so the swap sweep (``scripts/swap_sweep.py``) runs the
model twice for each placement, once as placed and once with the frame
start first, and accepts the frame that the rule of "Swap timing" gives for
the C and S measured in that run. A directed script may place a transfer
only where the model's order holds, that is, with the placed time before
the next render frame start, as the ``reset_*_after_frame_start`` scripts
do with ``place_before`` after a ``sync``.
The model treats everything between two ``sync`` commands as arriving
before the next render frame start, so a script must leave each list
enough time to complete, which ``wait_complete`` before ``sync`` ensures.

``pilcomayo_model --script FILE --out DIR [--lines N --lines-total N]``
writes:

=======================  ===================================================
File                     Contents
=======================  ===================================================
``frame_NNNN.hex``       one 24-bit RGB pixel per line, 800 per panel line,
                         ``LINES`` lines, for every panel frame
``frame_NNNN.ppm``       the same frame as a binary PPM image
``reads.txt``            the expected value of every read, one per line:
                         a word, words joined by ``/`` of which the read
                         may return any, ``z`` where the engine must not
                         drive IO, or ``x`` where the value depends on
                         timing
``ledger.txt``           per pair and span: start, end, deadline, drops;
                         per pair also ``W`` and ``I_j`` (``walker`` and
                         ``interference`` at the end of its line)
``cache.txt``            per frame and pipeline: fragments and words fetched
``load.txt``             per frame and line: textured fragments offered to
                         the ledger and kept by it
``host_errors.txt``      texture writes into live words
``summary.txt``          frames, swaps, overflows, fragments per word, and
                         the smallest ledger slack (below)
=======================  ===================================================

``summary.txt`` holds one ``name value`` pair per line. The ledger's fields
cover every kept span of every captured exact frame:

===========================  ==============================================
Field                        Value
===========================  ==============================================
``ledger_min_slack_ticks``   smallest ``D_j - end - LATENCY_TICKS`` of a
                             kept span, in ticks, or ``none``
``ledger_min_slack_line``    line of that span (the first such span in
                             frame and emission order), or ``none``
``ledger_min_slack_frame``   render frame of that span, or ``none``
===========================  ==============================================

With ``--dump DIR`` it also writes the intermediate results that unit
testbenches compare against: ``vertices.hex`` (144-bit vertex vectors),
``records.hex`` (864-bit records with their bucket), ``spans.hex`` (the
452-bit spans of every pair in emission order) and ``lines.hex`` (the 64-bit
line buffer pixels of every line before post-processing).
Resets
------

The pin reset (RESET_N) and the PLL locks assert every domain reset
asynchronously. A soft reset asserts its domain reset synchronously, on an
edge of the domain clock, and every domain reset is released synchronously
in its own clock. A soft reset is announced to the neighbour domains eight
clk_osc cycles (320 ns) before it asserts, and the announce ends on the
clk_osc edge that ends the hold. A neighbour closes every port into the
domain within three of its own cycles of the announce and opens it again
only once it has seen the domain reset released. A crossing FIFO is held on
both sides from the announce of either side's domain until that domain has
left reset, and the pointers restart from zero only when both sides are
held. Words that the FIFO holds at that point are discarded, and a texture
word among them is reported by ``mem_texw_lost``. The pin and the PLL locks
assert every domain and every hold at once.

No port accepts a transfer while the logic behind it is in reset. RDY is
low, and a REG_WRITE or REG_READ that arrives while clk_ctl is in reset is
lost. The engine does not drive IO for such a read, so the host reads
undefined data.

===========================  ==========================================  =======================================  ==========================================
Reset                        Clears                                      Neighbours see                           Panel shows
===========================  ==========================================  =======================================  ==========================================
host_reset_n or PLL lock     everything; render state returns to its     RDY low until every domain is released   background from the next frame
                             reset values (SHADOW_LEVEL 0x101010, the    and the host port has returned its copy
                             rest zero) and the front list is cleared    of render state to the reset values,
                             after release                               which reads then return
clk_ctl                      registers in clk_ctl, error bits, FRAMES,   walker keeps the front list and a swap   front list, unchanged; a swap in
                             SWAPS, back list state (idle), pending      in progress; a waiting complete list is  progress is finished
                             log, upload FIFOs, geometry; the shadow     discarded unless the walker has sampled
                             replay and the swap acknowledge survive     it (see below); memory drops queued
                                                                         list and texture writes; RDY stays low
                                                                         until the walker reports no swap in
                                                                         progress and the shadow replay has
                                                                         ended
clk_render                   walker, span queues, pipelines, caches,     memory drops pending texel requests;     the frame in progress is undefined; the
                             post-processing window; render state,       host port sees no swap until the next    next frame is drawn exactly, with a
                             front half, front list and a swap in        frame start                              sampled swap finished
                             progress survive
clk_mem                      both SRAM controllers, arbiter, crossing    a building or draining list turns bad    the frame in progress is undefined; the
                             FIFOs                                       and the memory-reset bit is set;         next frame is drawn exactly
                                                                         render aborts its frame; geometry drops
                                                                         the triangle jobs whose vertex reads
                                                                         are lost
clk_pix                      panel timing, color cache read side         an immediate render frame start; the     the current panel frame is cut short and
                                                                         frame in progress is aborted             a new frame begins
host port framing (SOFT      SCLK side and an uncommitted burst          a building list turns bad                unchanged
RESET bit 4) or watchdog
===========================  ==========================================  =======================================  ==========================================

The model marks as undefined the panel frame that shows the render frame
in progress when a clk_render, clk_mem or clk_pix reset happens, and the
testbench skips its comparison. Because render frame ``k`` starts at ``v =
LINES_TOTAL - 32`` of panel frame ``k - 1``, a reset in the last 32 lines
of panel frame ``k - 1`` marks panel frame ``k``. A reset between the last
visible line and the render frame start finds no render frame in progress
and marks none. The render frame that a clk_pix reset aborts is never
shown, because the panel restarts at once with a new render frame. Every
later frame must match.

A swap that the walker has sampled always finishes. When a clk_render reset
hits it before ``front_half`` has changed, at any cycle of the log
application, the walker keeps the half, the log position and the count.
At the next render frame start it has post apply the whole log again from
its first write and then changes ``front_half``. Writes that were already
applied are simply written again with the same values, because every log
entry replaces whole fields. That frame therefore shows the new list with
its whole log, SWAPS counts the swap once, and the log and the back half
stay reserved for the swap until it has finished. A clk_ctl reset during a
swap leaves the swap to finish in the same way, and the host port keeps
RDY low until the walker reports that no swap is in progress, so no new
list can reuse the half or the log entries of the swap.

A clk_ctl reset that meets a frame start with a complete list waiting is
decided by the walker's synchronizer. When ``rst_ctl`` is asserted 34 ns
or more before S (two clk_render cycles and the routed delay), the walker
sees ``list_complete`` low and the list is discarded. When it is asserted
less than 22.2 ns before S, or later, the first stage has already taken the
high level, the list swaps with its whole log, and the three fields it
reads are intact because they have no reset. In between the order is free.

The shadow replay and the receiver of the swap acknowledge are reset only
with the pin and the PLL locks. A clk_ctl reset during the replay, which
runs for up to 11.7 us after clk_ctl sees the swap, therefore neither stops
it nor loses its place, whatever entry it has reached. A swap acknowledge
that arrives while clk_ctl is in reset is kept and taken in the first cycle
after the reset. That swap is then counted in SWAPS, which the reset has
cleared, and its log is replayed into the shadow. Every swap is counted
once, before the reset or after it. A swap that clk_ctl took before the
reset is cleared from SWAPS with the rest, and one that it had not yet taken
counts as 1 once RDY is high again. The port keeps RDY low after the reset
until the walker reports no swap in progress and the replay has ended, so
the first read of render state that you make after RDY rises returns the
displayed value.

.. include:: spec/units.rst

.. include:: spec/protocols.rst

.. include:: spec/host_port.rst

.. include:: spec/geometry.rst

.. include:: spec/walker.rst

.. include:: spec/span_pipeline.rst

.. include:: spec/memory.rst

.. include:: spec/ledger_revised.rst

.. include:: spec/post.rst

.. include:: spec/model.rst
