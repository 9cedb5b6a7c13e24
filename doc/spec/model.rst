Bit-exact model
---------------

The model is a C++17 program that reads a host script, runs the list
parser, geometry, walker, ledger, span pipelines and post-processing of
this specification, and writes every captured panel frame together with
the register reads, the ledger and the cache statistics. Every RTL frame
is compared with its output. The same code is built as a static library,
so unit testbenches and unit tests can call each stage on its own.

Building and running
~~~~~~~~~~~~~~~~~~~~

You build the program and the library with::

    make -f mk/cmodel.mk cmodel

which leaves ``build/bin/pilcomayo_model`` and
``build/lib/libpilcomayo_model.a`` (set ``BUILD`` to move them). The
target ``cmodel-smoke`` runs every script in ``tests/cases/model/`` at the
short frame size. A run looks like this::

    build/bin/pilcomayo_model --script tests/cases/model/white_triangle.hs \
        --out build/run/white --lines 48 --lines-total 93

===================  ========================================================
Option               Meaning
===================  ========================================================
``--script FILE``    host script to run (required)
``--out DIR``        output folder, created if needed (required)
``--dump DIR``       also write the interface vectors into ``DIR``
``--lines N``        visible lines ``LINES``, 480 by default, at most 480
``--lines-total N``  lines per frame ``LINES_TOTAL``, 525 by default; it must
                     exceed ``LINES`` by at least 34
``--stats``          print the summary on standard output
``--ledger KIND``    ``release`` (the default, as the RTL) or ``revised``, the
                     ledger of the chapter "Revised work ledger"
===================  ========================================================

The exit code is 0 after a complete run, 2 for a bad option, a script
that does not parse or a script whose outcome the model cannot decide (the
message names the line) and 3 when an output file cannot be written.
Warnings about script timing go to standard error and into the summary.

Script timing
~~~~~~~~~~~~~

The model has no clock. It orders the script against the render frame
starts, and the rules below make that order the one the testbench sees
when the host follows them.

The first render frame start happens as the engine leaves reset, before
the first command, and sets the frame interrupt. ``sync`` returns at once
when the interrupt is already pending and otherwise waits for the next
render frame start. In both cases it then clears the interrupt. A script
therefore starts with ``sync`` to consume the start that came with reset,
and every later ``sync`` consumes one render frame start. Commands between
two ``sync`` commands arrive before the next render frame start.
``silent N`` lets ``N`` render frame starts pass. A clk_pix soft reset and
``reset_pin`` start a render frame at once.

``frames N`` captures the next ``N`` panel frames. When it follows a
``sync`` that waited, the first captured frame is the one whose render
frame has just started (line 0 of that panel frame is still 32 lines
away). After ``frames`` the script stands in the vertical blanking of the
last captured frame, so a following ``frames`` continues with the next
frame and a following ``sync`` returns at once. The model warns when a
list or texture burst, a LIST_END or a cut transfer comes between a render
frame start and ``frames``, because the first captured frame then depends
on how long the traffic takes. A LIST_START is a command byte alone, like a
register write, and raises no warning.

Captured frames are numbered from 0 in capture order, over every
``frames`` command of the script. ``summary.txt`` gives the render frame
of each capture.

The model completes a list at ``LIST_END``. A script must use
``wait_complete`` before the ``sync`` at which the list is meant to swap,
and it must leave a list complete before a clk_mem or clk_ctl reset that
should not hit it. Texture bursts are written at once, so a texture burst
followed by a clk_mem reset does not set the memory-reset bit in the
model. After a reset the next transfer is assumed to start once every
domain is out of reset (the host waits for RDY). The model also takes both
upload FIFOs as drained before every burst, so it never sets an overrun
bit, and a burst over its length limit is a framing error only.

``pause N`` keeps the host silent until ``N`` microseconds after CS_N rose
at the end of the last transfer. The model has no clock, so it cannot tell
how long a list takes to drain after LIST_END. A pause straight after
``list_end`` therefore holds the list draining through the pause and the
``reset_domain`` commands that follow it, and a clk_mem reset among them
turns the list bad and sets the memory-reset bit, as on the engine. Any
other command leaves the list complete again. You must keep such a pause
shorter than the drain of the list, and a STATUS read after the reset
shows whether it was.

``cut_transfer N`` sends zero nibbles after the LIST_DATA command byte. It
is a framing error unless the ``N - 2`` data nibbles are a whole number of
1 to 64 words, in which case the words arrive as list data.

SCLK stalls
~~~~~~~~~~~

``stall_sclk N`` stops SCLK for ``N`` microseconds in the middle of the
next list or texture burst or cut transfer, with CS_N low. The model
measures the stall in frame periods of 1,056 x ``LINES_TOTAL`` pixel clocks
of 30 ns, which is 2,946.24 us in the short frame and 16,632 us in the full
one. When ``W`` more frame starts would expire the watchdog, a stall of at
least ``W + 1`` frame periods expires it and a stall of at most ``W - 1``
does not. A stall in between stops the model with an error that names the
line, because the outcome then depends on where the stall falls in the
frame. When the watchdog expires, the stalled burst is lost without any
other error bit, and its end does not count as a transfer.

The frame starts that pass during the stall number the later captures, so
the model also counts them. It places the stall by the script position. In
the lead, the next render frame start is between one frame period less 33
lines and one frame period away. In the tail, it is at most ``LINES_TOTAL -
LINES - 31`` lines away. The count is exact when it is the same over the
whole range, and the model then runs that many frame starts before the
burst. Otherwise FRAMES reads ``x`` from then on, and a later ``frames``
command stops the model with an error that names both lines, as does a
``silent`` before the next transfer when the watchdog expired in the stall.
A stall that may or may not span a frame start also stops the model, and
so does a second stall before the next frame start or ``frames`` command,
because the first one leaves the script position unknown. A stall of a few
microseconds therefore belongs after a ``sync``, where it spans no frame
start, and a stall past the watchdog belongs after ``frames``.

A pause is measured and placed by the same rules, including the watchdog.
It leaves the script position unknown as a stall does, so a second pause
or a stall before the next frame start or ``frames`` command also stops
the model.

Outputs
~~~~~~~

===================  =======================================================
File                 Contents
===================  =======================================================
``frames.txt``       one line per captured frame, ``NNNN exact`` or
                     ``NNNN undefined``
``frame_NNNN.hex``   exact frames only: one pixel per line as 6 hex digits
                     (red in the top byte), ``LINES`` x 800 lines, row-major
``frame_NNNN.ppm``   the same frame as a binary PPM image
``reads.txt``        one line per ``reg_read``: 8 hex digits, or ``x``
``ledger.txt``       per render frame a ``frame`` line; per captured frame
                     the ``pair`` and ``span`` lines
``cache.txt``        per captured frame and pipeline: capture, render frame,
                     pipeline, textured fragments, words fetched
``load.txt``         per captured frame and line: capture, render frame,
                     line, textured fragments of every span that the
                     walker emits (offered) and of the spans that the
                     ledger keeps
``host_errors.txt``  per texture word written into a live area: script
                     line, word address, ``front``, ``waiting`` or both
``summary.txt``      totals, fragments per texel word, the render frame of
                     every capture, warnings
===================  =======================================================

A captured frame is undefined when a clk_render, clk_mem or clk_pix reset
(alone or through ``reset_pin``) happens while its render frame is in
progress, or when a texture write into a live area happens while it is in
progress or at any later time before the next swap. A live area is every
word of a texture rectangle that a record of the front list or of a
waiting complete list uses.

A register read is ``x`` where its value depends on timing:

* FRAMES after a stall whose count of frame starts is not exact, until a
  clk_ctl or pin reset clears the register.
* STATUS, ERROR and CREDIT after list or texture traffic, a cut transfer or
  a reset, until the next render frame start or a successful
  ``wait_complete``.
* ERROR bits 4 and 5, RANGE_LINE and TIME_LINE after a render frame with an
  overflow was aborted by a reset, because part of that frame may or may
  not have reached the overflow. The bit stays ``x`` until the host clears
  it, and the line register until a later overflow loads it.

Every other read is exact. CREDIT reads 1,024 list words and 128 texture
words once the FIFOs have drained. STATUS bit 4 reads 1 and bit 5 reads 0.

``ledger.txt`` has these lines (times in ticks from the render frame
start):

::

    frame F list L spans S kept K range_overflow R range_line Y time_overflow T time_line Y
    capture NNNN frame F
    pair J pipeline K release R_j free free_j start S finish F_j deadline D_j kept N dropped M
    span J LINE START END DEADLINE DROPPED WORDS

A dropped span after the first dropped one of its pair has ``- -`` for its
start and end. WORDS is the charge ``w_s``.

With ``--ledger revised`` the pair line ends with ``walker W older_deadline
D_(j-1) fragments N words M late L walked K`` instead of the interference,
and a span line gives the start of the span's first chunk, its finish (or
``-`` for the first dropped span) and the misses it counted. ``summary.txt``
then has the line ``ledger revised``, and its slack is the deadline less
the span's finish.

Interface vectors
~~~~~~~~~~~~~~~~~

With ``--dump`` the model writes six files. Every field is hexadecimal
and the vectors are printed most significant digit first.

=================  ==========================================================
File               Fields per line
=================  ==========================================================
``vertices.hex``   list number (4 digits), vertex index (4), 144-bit vertex
                   (36)
``records.hex``    list number (4), record index (4), bucket ``y_start``
                   (3), 864-bit record with its final link (216)
``spans.hex``      capture (4), pair (2), ``span_kind`` (1), 452-bit span
                   vector (113), in queue order with the pair end item last
``lines.hex``      capture (4), line (3), x (3), 64-bit line-buffer pixel
                   before post-processing (16)
``texture.hex``    capture (4), word address (5), texture word (16), for
                   every word the captured frame reads
``state.hex``      capture (4), render state address (3), displayed value
                   (6), for every defined render state entry
=================  ==========================================================

Lists are numbered from 0 in the order of accepted LIST_START commands.
Vertices and records are written when the list completes or is abandoned.
``spans.hex`` holds the spans that the ledger keeps. With ``texture.hex``
and ``state.hex`` a unit testbench can replay a captured frame from its
spans or its line-buffer pixels alone.

The span vector is the 451 bits of the span queue followed by the shadow
flag at bit 451, and a record carries the flag at bit 802. Both bits were
zero before shadow polygons existed and the line widths are unchanged, so
a reader of the older layout sees every list without shadow polygons
exactly as before. A pair end item has bit 451 clear. In ``lines.hex`` bit
28 of a pixel is its stencil bit, and ``state.hex`` lists SHADOW_LEVEL at
render state address 005.

Library
~~~~~~~

The library ``libpilcomayo_model.a`` has one header per stage in
``model/include``, all in namespace ``pilcomayo``.

======================  ============================================================
Header                  Stages
======================  ============================================================
``bits.h``              ``floordiv``, ``lzc24``, ``wrap_signed``, ``BitVector``
                        with hex conversion
``geometry.h``          ``apply_state_record``, ``transform_vertex``,
                        ``clip_triangle``, ``project_vertex``, ``setup_triangle``,
                        ``pack_vertex``/``unpack_vertex``,
                        ``pack_record``/``unpack_record``, ``ListBuilder`` (parser
                        and list writer)
``walker.h``            ``make_span``, ``Walker::walk_pair``,
                        ``pack_span``/``unpack_span``, ``span_texel_words``,
                        ``Ledger::charge_pair``
``ledger_revised.h``    ``revised::Ledger`` (``charge_pair`` and the
                        step interface ``begin_pair``, ``offer_span``,
                        ``add_chunk``, ``end_pair``), ``revised::BusTable``,
                        ``revised::walk_ticks``
``pipeline.h``          ``reciprocal``, ``reciprocal_table``, ``sample_pixel``,
                        ``texel_address``, ``texel_value``, ``TexelCache``,
                        ``shade_fragment``, ``render_span``,
                        ``pack_pixel``/``unpack_pixel``
``post.h``              ``RenderState``, ``post_line``
``engine.h``            ``parse_script``, ``walk_frame``, ``render_frame``,
                        ``Engine`` (host registers, lists, frames), ``run_model``
======================  ============================================================

A test of the shadow rules can work on either side of the line buffer.
``render_span`` draws into an 800-word line that you pass in, so after the
spans of a line ``line[x]`` is the line-buffer word of pixel ``x``
(``STENCIL_BIT`` is bit 28). ``post_line`` turns a line and the line below
it into RGB with the ``RenderState`` you give it, whose ``shadow_level``
holds SHADOW_LEVEL. ``render_frame`` keeps both results of a whole frame in
``FrameImage::line_buffer`` and ``FrameImage::rgb``, and
``Engine::read_register(0x0015)`` reads SHADOW_LEVEL as the host does. The
shadow flag is the ``shadow`` field of ``MaterialState``, ``Record`` and
``Span``.

Link with ``-Imodel/include build/lib/libpilcomayo_model.a`` and build
with ``-std=c++17``.

Scenes
~~~~~~

``model/tools/make_scene.py`` writes larger host scripts: a rated load of
screen-filling layers (``--kind load``), a scene with every texel format,
clamping, alpha test, near clipping and the post-processing steps
(``--kind features``) and a scene with more polygons on a line than the
active list holds (``--kind overflow``). Its scripts are generated into the
build folder and are not kept in the repository.
