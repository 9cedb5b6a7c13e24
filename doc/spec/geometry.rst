Geometry unit design
--------------------

The geometry unit runs in clk_ctl. It parses the list stream, transforms
and lights each vertex as it arrives and stores the vertex vector in the
back half, then reads the three vertices of each triangle back from the
list SRAM, clips, projects, culls and sets up the triangle, and appends the
finished record to its bucket. Four blocks work side by side: the list
parser, the vertex unit, the triangle unit and the list writer. They share
one request stream to the list SRAM through a single output register, with
vertex writes first, vertex reads second and record writes last.

===================  ===================================================
Block                Work
===================  ===================================================
``geometry``         list parser and list state, vertex stores, SRAM port
``geom_vertex``      transform and lighting, two MULT18 slices
``geom_triangle``    vertex fetch, near clipping, projection, culling and
                     setup, with ``geom_mul`` and ``geom_div``
``geom_mul``         signed 52 x 35 bit product from six MULT18 slices,
                     followed by an arithmetic shift right
``geom_div``         radix-8 restoring divider, three quotient bits a clock
``geom_writer``      record and link writes, tail table, head table clear
``geom_head_table``  head tables of both halves in one dual-clock EBR
===================  ===================================================

The unit takes the parameter ``LINES`` (480 by default) for the line
range of the setup. Its ports are those of the list stream, list SRAM and
head table interfaces in the unit list, plus ``back_half`` and
``mem_reset``.

Parsing and order
~~~~~~~~~~~~~~~~~

The parser takes one list word a clock. It holds a word back only when the
block that needs it is busy: the first word of a MATRIX or LIGHT record
waits until the vertex unit is idle, the last word of a VERTEX waits for a
free vertex unit, and the last word of a TRIANGLE waits until the triangle
unit can take a job and every earlier vertex write has entered the output
register. The triangle job carries a copy of the focal length, texture and
material, so later state records can be parsed while it is worked on. The
shadow flag of the material (bit 17) goes with the job and is written to
bit 802 of the record, the first bit after ``dIdy``.

Because the list SRAM port keeps request order, a vertex read that follows
the vertex write in the output register returns the new vector. The unit
needs no other ordering rule.

The parser checks the opcode and the vertex and triangle limits on the
first word of a record, and the three vertex indices on the last word of a
TRIANGLE. On any of these errors, and when a list ends inside a record, it
pulses ``geom_parse_error`` and ignores data until the next list start. A
data word or list end outside a list also pulses ``geom_parse_error``. A
discard item stops the parser in the same way without a pulse and cancels
a pending drain. Work already handed to the vertex and triangle units
finishes, and its writes land in the back half, whose tables the next list
start clears. A list start is taken only when every block is idle and the
last write has left the output register. ``geom_drained`` pulses once after
a list end, when the parser, every block and the output register are idle,
the head table clear has finished and ``list_writes_done`` from the memory
unit shows every list write performed in the list SRAM.

A clk_mem reset loses every list SRAM read in flight, so a triangle job
whose vertex words have not all returned cannot finish. The unit takes the
clk_ctl view of that reset on ``mem_reset``, which the top level drives
from ``rst_mem_ctl``. It rises two or three clk_ctl cycles after the
announce of the clk_mem reset and falls two or three cycles after
``rst_mem`` falls. While it is high, the triangle unit abandons such a job
without a record, drops every job handed to it and issues no vertex read,
and a read waiting in the output register is dropped. A job whose 12 words
had all returned before the first cycle of the reset is finished, and one
whose last word returns in that cycle is abandoned with the others. Writes
wait in the output register and go out after the reset. Every job and write
concerned belongs to a list that the same reset has turned bad, because the
host port sees ``rst_mem_ctl`` in the same cycle. The first fetch after the
reset counts only the returns of its own reads, because every read issued
before it was dropped with the memory unit's FIFOs, head buffer and SRAM
pipeline or in the output register.

Vertex unit
~~~~~~~~~~~

Each slot issues two 18 x 18 products into one accumulator, so a sum of
three terms takes two slots. Slots 0 to 5 form the view-space normal, slots
6 to 11 the position, slots 12 and 13 the dot product and slot 16 the
diffuse product, with the clamped dot split into a 17-bit and a 5-bit part.
The vector is ready after 20 clocks and is written as four words, so a
vertex occupies the unit for about 25 clocks. The host link delivers a
vertex in no less than 32 clocks.

Triangle unit
~~~~~~~~~~~~~

The triangle unit fetches the 12 vertex words of the next job while it
works on the current one, so at most 12 reads are in flight. Every product
goes through ``geom_mul``, whose result is written eight clocks after issue,
already shifted (by 16 for the clip and ``u * Q`` products, 26 for
projection, 4 for edge X and ``e + 11`` for gradients). The divider takes
one clock to form the multiples of the divisor, then three quotient bits a
clock.

==========  ================================================  ==================
Step        Operations                                        Divisions
==========  ================================================  ==================
Clip        two crossings, five products each                 ``t``, 18 bits,
                                                              7 clocks each
Project     ``xv * F`` and ``yv * F`` for every vertex, then  ``q``, 24 bits,
            ``(xv * F) * q`` and ``(yv * F) * q`` as each     9 clocks each
            ``q`` arrives
Cull        area from two products, drop tests, stable sort
Setup       six ``u * Q`` and ``v * Q`` products, 16          ``ra``, 33 bits,
            gradient numerator products, 8 ``nx * ra``        12 clocks; steps,
            products, up to three edge X products             36 bits, 13 clocks
==========  ================================================  ==================

The clip crossings and the polygon order follow a table indexed by the
vertices that are in front of the near plane. The setup area is the cull
area with its sign flipped when the stable sort is an odd permutation,
which is exact for a determinant, so the setup needs no second area
product. The setup divisions run back to back (the long edge step, then
``ra``, then the short edge steps that have lines) while the gradient
products issue. A short edge without lines keeps ``X`` and ``step`` at
zero. Because ``(xv * F) * q`` equals ``xv * F * q`` exactly, the
projection products are formed before the reciprocal is known.

The U and V gradient numerators are issued eight or more clocks after the
``u * Q`` and ``v * Q`` products they use. This order relies on the fixed
multiplier latency. A simulation check in ``geom_triangle`` stops the run
when a numerator is issued while its product is still in flight.

List writer and head tables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The writer copies each record into its own register, so setup goes on with
the next triangle while the 24 words are written. It reads the tail entry
of the bucket, writes the head entry when the bucket is empty or rewrites
word 0 of the tail record with the new link, and updates the tail. Record
indices count from 0 in each list.

The head tables of both halves sit in one 1,024 x 14 EBR, addressed by the
half and the line. Geometry writes it in clk_ctl and the walker reads it in
clk_render, one clock after ``head_addr``. The tail table holds only the
half being built. At a list start a clear sweep writes zero to all 512
head entries of the back half and to the tail table, one entry a clock,
before the first record is linked. The sweep does not hold up the parser.

Clock crossing
~~~~~~~~~~~~~~

==================  ==========  ==========  ====================================
Signal              From        To          Method
==================  ==========  ==========  ====================================
head table entries  clk_ctl     clk_render  dual-clock EBR, halves owned by the
                                            list protocol
==================  ==========  ==========  ====================================

The walker reads only the front half and geometry writes only the back
half, so the two ports never meet on one address. The last head write of a
list lands at least one clk_ctl period before ``geom_drained``. The host
port then raises ``list_complete``, which the walker synchronizes before it
swaps, so the EBR write needs only its normal clk_ctl timing and no bound
on routed delay beyond it. ``head_addr``, ``head_half`` and ``head_data``
are all in clk_render.

Reset
~~~~~

A clk_ctl reset returns every block to idle and drops the list under
construction. Read data that arrives after the reset is ignored, and the
memory must drop the reads that were in flight. The head table keeps its
contents, so the walker keeps the front list.

Cycle budget and resources
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make unit-geom`` (Verilator 5.046, seed 1).
Case ``load`` offers one item a clock and has 100 triangles that are all
split in two. Case ``budget`` is a full list of 6,144 vertices and 2,048
split triangles, paced at the host link rate of one word per 8 clocks with
all vertices first.

====================================  ========  ==========
Measure                               Clocks    Case
====================================  ========  ==========
Triangle split in two, per triangle   246       ``load``
Full list, list start to drained      700,507   ``budget``
Frame budget                          831,600
====================================  ========  ==========

In the split triangle, clipping takes about 31 clocks, projecting the four
vertices 59 and each of the two output triangles 78, of which 51 are the
setup divisions. The vertices of the ``budget`` list arrive no faster than
the host link allows, so about 197,000 of its clocks are spent waiting for
vertex words.

The resource figures come from ``make synth-geom`` (Yosys 0.69,
``synth_ecp5 -nowidelut``) and the clock figure from ``make pnr-geom``
(nextpnr-ecp5, out of context, static placer, 66 MHz target). The LUT4
count as placed is the one nextpnr reports, with the carry and
distributed RAM cells included, and it is 36 over the budget.

===============  ========  ========================================
Resource         Used      Budget
===============  ========  ========================================
LUT4             7,357
CCU2C            1,278
TRELLIS_DPR16X4  44
LUT4 as placed   10,236    10,200 (7,200 geometry, 3,000 writer)
TRELLIS_FF       6,648
DP16KD           2         10
MULT18X18D       8         8
clk_ctl Fmax     67.6 MHz  66.7 MHz, a third above 50 MHz
===============  ========  ========================================
