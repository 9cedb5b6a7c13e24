Scene set
=========

The scene set is a group of host scripts that drive the engine the way a
handheld or arcade game would. Each scene aims at one limit of the design
(a format, a rate, a list size or an overflow rule) and is built from real 3D
objects, each with its own camera matrix. ``tools/scenegen.py`` writes every
scene for full-size frames of 480 lines and for short frames of 48 lines. The
bit-exact model runs the full-size scenes and reports the load each one puts
on the engine, and the top-level testbench can replay any of them against
the RTL, because the model and the testbench read the same host script.

Generating the scenes
---------------------

You generate and check the whole set with::

    make scenes

which writes ``$(BUILD)/scenes/full/<scene>.hs`` (``LINES`` 480,
``LINES_TOTAL`` 525) and ``$(BUILD)/scenes/short/<scene>.hs`` (``LINES`` 48,
``LINES_TOTAL`` 93), runs the script check on both sets and compares the
committed short scripts in ``tests/cases/scenes/short/`` with freshly
generated ones. Only the short scripts below 64 KB are committed
(``closed_mesh``, ``magnify_minify``, ``over128``, ``shadow_coplanar``,
``shadow_only``, ``shadow_under_opaque`` and ``ui_overlay``). The others
carry more texels and are generated at build time.

The generator can also be called on its own:

==========================  ================================================
Command                     Action
==========================  ================================================
``scenegen.py [SCENE...]``  write the named scenes, or all of them, into
                            ``--out-dir``
``--lines N``               visible lines, 480 by default
``--lines-total N``         lines per frame, ``LINES + 45`` by default
``--check FILE...``         check scripts written for ``--lines-total``
``--collect RUNS``          tabulate the model runs in ``RUNS/<scene>``
                            into the file named by ``--table``
``--list``                  print the scene names
``--tune MODEL``            search the heavy-half load of
                            ``ledger_near_budget`` with the model binary
                            MODEL, for ``--lines``
==========================  ================================================

The script check parses every display list record and fails on a burst of
more than 64 list words or 32 texture words, a vertex index that has not
arrived, more than 6,144 vertices or 2,048 triangles, a list that ends
inside a record, a texture used before all its words are written, a texture
write into a word that the front or waiting list reads, a render state write
outside a list under construction or beyond the 512 entries of the
pending-write log, and a window of host traffic that exceeds its budget
(below). It follows the model's ordering of ``sync`` and ``frames`` to know
which list is live.

Script layout
-------------

Every static scene follows the same sequence:

#. ``sync`` consumes the frame start that comes with reset.
#. ``tex_data`` bursts of at most 32 words for every texture.
#. ``list_start``, then ``reg_write`` of the render state (BG_COLOR,
   FOG_COLOR, FOG_CTRL, FOG_START, EDGE_CTRL, the edge colors and the toon
   and fog tables as the scene needs) and of the palette. The engine logs a
   render state write only while a list is being built, so these writes
   must come after ``list_start``.
#. ``list_data`` bursts of at most 64 words, ``list_end``,
   ``wait_complete`` and ``sync``, at which the list swaps and its render
   state takes effect.
#. ``frames 2`` captures the swap frame and a redraw of the same list, which
   checks that a frame without a new list draws the previous one whole.
#. ``sync`` until a frame start has followed the last capture, then
   ``reg_read`` of ERROR, RANGE_LINE, TIME_LINE, FRAMES and SWAPS.

Numbers in a script are hexadecimal, counts included, so ``frames 10``
captures sixteen frames.

The model takes the commands between two ``sync`` commands to arrive before
the next render frame start. The engine agrees only when each window of
traffic ends before the frame start that follows the one its ``sync``
consumed. A ``sync`` that finds its interrupt already pending returns at
once, up to one window after that frame start. The generator therefore
closes a window with ``sync`` before it exceeds a quarter of a frame, so a
window ends at most half a frame after the frame start its ``sync``
consumed, and geometry has the other half to drain a list. The budget counts
SCLK cycles at 50 MHz:

================================  ==========================================
Item                              SCLK cycles
================================  ==========================================
Frame of 525 lines                831,600 (525 x 1,056 pixel clocks x 1.5)
Frame of 93 lines                 147,312
Window, full size                 207,900
Window, short frames              36,828
REG_WRITE of n words              2 + 4 + 8n
REG_READ                          2 + 4 + 16 + 8
LIST_DATA of n words              2 + 8n
TEX_DATA of n words               2 + 6 + 16n
Every transfer, in addition       16 for CS_N high and the RDY check
================================  ==========================================

A window of texture data therefore holds about 12,500 words at full size
and 2,100 words in short frames. A long list is split across windows, which
is harmless because a list only swaps once it is complete.

A list of 2,048 triangles and 6,144 vertices takes about 237,000 SCLK
cycles, more than a quarter frame. To show that such a list uploads within
one frame, a scene can open a long window of up to half a frame (415,800
cycles at full size). The window must open with a ``sync`` that waits for
its frame start, so the window before it must have been a short one, and it
must close with another such ``sync``. It then starts at its frame start
and ends half a frame before the next, like a short window that starts
late. ``max_list`` and ``ledger_short_spans`` send their list in a long
window at full size. Short frames are too short for it, so there the list
is split. If your
testbench runs SCLK below 50 MHz, every window stretches in proportion, and
at 25 MHz a window still ends within half a frame.

Scenes
------

Every scene lights its objects with LIGHT, sets VIEW to a focal length of
400, and winds front faces clockwise on the screen. Objects use
back-face culling where they are closed. The stress scenes (6 to 11, 20 and
21) are built from camera-facing quads and triangles whose edges are placed
on exact pixel boundaries, so their per-line loads are exact.

==  =====================  ===================================  =========================================
No  Scene                  Stands for                           Stresses
==  =====================  ===================================  =========================================
1   characters             four low-poly fighters on a tiled    lighting, toon shading, edge marking and
                           arena                                antialiasing, with 16-bit cloth, 8-bit
                                                                trousers and 4-bit faces magnified
2   floor_track            a racing game seen from the car      near clipping of the ground and track
                                                                under the camera, perspective to the
                                                                horizon, fog, wrapped 16-bit textures,
                                                                alpha-tested trees
3   terrain                a flight or strategy game over       8-bit palette path, smooth lighting, fog
                           hills
4   ui_overlay             a first-person game with its HUD     4-bit palette banks with index 0
                                                                transparent, alpha test, clamping, glyphs
                                                                magnified three times
5   max_list               a particle storm of independent      the list limits, geometry throughput and
                           shards                               the largest record count
6   six_per_pixel          a parallax backdrop of six           rated load at one texel per pixel
                           full-screen planes
7   rot45_layers           the same backdrop turned 45          texel-word charge and L1 reuse along a
                           degrees                              diagonal
8   twelve_line            a horizon where many bands meet on   the twelve-per-pixel single-line rating
                           one line
9   load_p                 a scanline curtain effect            the 32-line averaging of the rating
10  over128                rain streaks with a late sprite      the 128-polygon active list and eviction
11  overload_r13           a cheap sky over a heavy sea         time overflow and the 32 lines of cache
12  magnify_minify         one brick texture near and far       texel cache at both extremes
13  animation              moving objects with palette cycling  pending-write log, swaps and a
                                                                double-buffered texture
14  ledger_distinct_words  four layers of noise, each pixel on  one texel word per fragment
                           a word of its own
15  ledger_large_texture   four turned layers on one large      a texture four times the L1 each way
                           texture
16  ledger_short_spans     sixteen rows of 128 one-pixel        the walker's record loading
                           slivers
17  ledger_alpha_cards     six staggered grids of               alpha-tested spans that overlap on every
                           alpha-tested cards                   line
18  ledger_near_budget     a cheap sky over a sea tuned to the  the ledger's margin itself
                           ledger's limit
19  closed_mesh            a torus and a cube, each with one    edge marking by polygon ID
                           polygon ID
20  pipeline_aligned       a parallax backdrop whose extra      rated load with every heavy pair on
                           layers fall on lines 8m and 8m + 1   pipeline 0, which then needs more than
                                                                its quarter of the texel bus
21  slivers                a shower of 2,048 thin sparks        record loading with 128 new polygons on
                           across the top of the screen         each of 16 lines in a row
==  =====================  ===================================  =========================================

The scenes are designed to the loads below. Fragments are textured
fragments per pixel of a line.

================  ============================================================
Scene             Designed load
================  ============================================================
six_per_pixel     six layers at view depths 7,680 down to 6,720, every one
                  covering all 800 pixels of every line, so 6.00 fragments per
                  pixel on every line. Each layer has its own 1,024 x 64 16-bit
                  texture (1,024 x 16 in short frames) at 1.0, 0.95, 1.05,
                  1.1, 0.9 and 1.0 texels per pixel. The farthest layer is
                  opaque and the others have alpha holes.
rot45_layers      the layers of six_per_pixel with the texture coordinates
                  turned 45 degrees, 6.00 fragments per pixel on every line
twelve_line       five full layers, a sixth that leaves lines 234 to 239 and
                  241 to 246 open, and six one-line strips on line 240. Line
                  240 carries 12, the twelve open lines 5 and every other line
                  6, so every 32-line window averages at most 6.00. In short
                  frames the heavy line is 24.
load_p            four full layers and eight layers of one-line strips on every
                  line ``4m``, so lines ``4m`` carry 12 and the others 4
                  (1,928 triangles)
pipeline_aligned  four full layers on every line and eight layers of two-line
                  strips on lines ``8m`` and ``8m + 1``, so those lines carry
                  12 and the others 4, and every 32 consecutive lines average
                  exactly 6.00. The layers use the textures, scales and
                  offsets of six_per_pixel. Lines are dealt to pipeline
                  ``(y / 2) mod 4``, so every heavy pair falls on pipeline 0.
slivers           2,048 one-line triangles, each with its own three vertices
                  (6,144), 128 starting on each of lines 0 to 15 in a row of
                  six pixels each (768 fragments, 0.96 per pixel). Each
                  triangle covers only its own line, so every line from 0 to
                  15 has exactly 128 active polygons, all of them new. The
                  list is sent in one long window at full size.
max_list          2,048 triangles, each with its own three vertices (6,144),
                  in bands of 15 lines with 64 triangles each (bands of 2 lines
                  with 85 or 86 in short frames), all stored and drawn
over128           polygon 0 is listed first and covers lines 201 to 259. 128
                  grass blades cover lines 40 to 439 and 24 more blades start
                  at line 300. At line 201 polygon 0 evicts blade 128, which
                  keeps its span on line 200. At line 300 the later blades
                  exceed the limit and all but one are refused. The
                  range-first-line is 201 (21 in short frames).
overload_r13      lines 0 to 239 hold one 270-pixel quad, 0.1 line period of
                  pipeline time. Lines 240 to 479 hold 40 full-width layers,
                  about 2.8 line periods of pipeline time per line. The ledger
                  must drop with the time-overflow bit, and no line before 240
                  may be dropped.
================  ============================================================

The game scenes (characters, floor_track, terrain, ui_overlay,
magnify_minify and animation) have no designed load. They must draw without
any overflow.

The animation scene sends three lists, each captured once. Between two
captured frames one frame is left uncaptured, so that each list has a whole
frame of host traffic. Before list 1 and list 2 the script writes the next
cube image into the texture area that the front list does not read, and
inside each list it rotates the 16 water entries of the palette by five
places through the pending-write log. The cube images alternate between two
areas, so no write touches a live word.

Rated load
----------

The requirements rate the engine for six textured fragments per pixel
averaged over any 32 consecutive lines, twelve on any one line and 128
active polygons on a line. A scene within that rating must keep all of its
work, whatever it was built to test, so the table targets decide from the
scene's own load, not from its name, whether a time overflow fails it.

``tools/scene_rating.py`` reads the model's ``load.txt``, which gives for
every captured frame and line the textured fragments of every span that the
walker emits, before the ledger drops any, and the ``max_active`` figure of
``summary.txt``, which counts the active polygons of a line before the 128
limit is applied. It compares whole fragment counts, so a scene at exactly
6.00 is within the rating:

========================  ==================================================
Limit                     Fragments or polygons
========================  ==================================================
any 32 consecutive lines  at most 153,600 (6 x 800 x 32)
any one line              at most 9,600 (12 x 800)
active polygons           at most 128 on any line
========================  ==================================================

In short frames the window is still 32 lines. Note that twelve_line puts 24
fragments per pixel on its heavy line in short frames, so it is beyond the
rating there. You can run the check by hand on model output folders::

    python3 tools/scene_rating.py [--lines N] RUN...

It prints one line per folder and fails when a folder exceeds the rating or
cannot be read. A scene beyond the rating has its time overflow reported,
and judged only where its expectation names one (overload_r13, over128 and
ledger_near_budget).

Ledger scenes
-------------

The ledger decides what is dropped for time, and the testbench asserts that
the color cache never underflows on a line that the ledger has on time.
Each ledger scene is built to break one assumption of that bound, and a run
must match the model with no underflow in an on-time line. Every ledger
scene but ``ledger_near_budget`` is within the rating, so like any other
scene it also fails when the ledger drops work. ``ledger_near_budget``
carries 7.10 fragments per pixel over 32 lines and is beyond the rating, but
it is designed to keep every span and fails when it drops.

``ledger_distinct_words`` attacks the assumption that texel fetches keep
pace with the pixels. Four full layers, back to front, each use a 128 x 128
16-bit texture of their own (4,096 words, four times the L1). A span steps
one 2 x 2 block per pixel and one block row every 64 pixels, so its 800
fragments read 800 different words, and the odd line of each pair starts 13
block rows below the even one, beyond every row the even line read. Each
pair has its own strip of two lines to keep ``v`` within 16 bits. The model
gives exactly 1.000 fragment per word, so every lookup misses. The ledger charges about 815 words per span, 91 % of the
bus over a line period.

``ledger_large_texture`` attacks the charge's count of blocks crossed and
the reuse of words between the two lines of a pair. Four full layers share
one 256 x 256 16-bit texture (16,384 words, while an L1 holds 64 x 64
texels), turned by 30, -30, 60 and -60 degrees and minified 1.5 times. A
span crosses rows and columns of blocks, about 1.03 blocks per pixel, and
its path advances 49 to 84 word addresses per pixel, so the words of one
span spread over the whole direct-mapped L1 and collide, and the second
line of a pair finds only part of the first line's words. The model gives
1.572 fragments per word.

``ledger_short_spans`` attacks the walker's own time, which the ledger does
not charge. Sixteen consecutive pairs (lines 224 to 255, lines 8 to 39 in
short frames) each start 128 slivers that cover one pixel on both lines, so
each pair loads 128 new records, 3,072 list words, and emits 256 one-pixel
spans. That is 2,048 triangles and 6,144 vertices, sent in one long window.
The ledger charges each span 17 pipeline cycles and 3 words and keeps
26.29 line periods of slack.

``ledger_alpha_cards`` attacks the assumption that a pipeline issues one
fragment per cycle. Six grids of 128 x 48 cards, offset 45 pixels and 17
lines from one grid to the next and clipped to the screen, cover every
pixel six times on every line. Every card is alpha tested with holes in
its texture, and its depth is drawn at random between 6,000 and
7,500, so overlapping spans on one line pass and fail the depth test in
mixed order. Alpha-tested fragments take the full depth test at the head of
the miss FIFO, so spans that overlap at the same ``x`` meet the forwarding
and stall rules, which the ledger does not charge.

``ledger_near_budget`` attacks the ledger's margin itself. It has the
cheap upper half of overload_r13 over a lower half of full-width layers,
the last of them cut to a fraction of the width, so that the ledger keeps
every span with the least slack. ``scenegen.py --tune MODEL`` searches the
load of the lower half with the model and reports the largest one without a
drop: 7.1081 layers at full size, with a smallest slack of 0.313 line
periods, and 15.6839 in short frames, with 0.001. The load must be searched
again whenever a charge of the ledger changes, and the table target fails
the scene if it drops.

Polygon IDs and the closed mesh
-------------------------------

MATERIAL ``w0[16:6]`` carries the polygon ID (11 bits), which the engine
stores in every polygon record and which edge marking and antialiasing
compare. A mesh drawn under one ID is outlined only where it meets the
background or another ID. characters gives the floor ID 1 and each fighter
an ID of its own (2 to 5), and closed_mesh draws a closed torus (576
triangles, seam vertices at equal positions) with ID 1 beside a cube with
ID 2 that covers part of it. Edge marking is on, antialiasing is off
because it would blend the edge color, and both objects have the edge color
255, 0, 255, which no lit texel reaches.

You run the check in short frames with::

    make edge-check

It runs closed_mesh and closed_mesh_split through the model with
``--dump`` and calls ``scripts/edge_check.py`` on both captures. The script
reads the frame and the line buffer dump, takes each object from the edge
color index of its material, and fails when an edge-colored pixel has no
neighbour ``r`` or ``d`` that is background or another object, when an
object carries more than one polygon ID, or when no pixel has the edge
color. closed_mesh must pass. closed_mesh_split gives alternate quads of
the torus ID 3 and must be rejected for edge pixels inside one object.

``make edge-check`` runs both through the model in short frames, and CI
runs it. With the ID taken from MATERIAL, closed_mesh passes. When the ID
was the triangle number, 664 of its 822 edge pixels lay inside one object.

Shadow scenes
-------------

Five scenes draw shadow polygons (MATERIAL bit 17), which set the stencil
bit of the pixels they pass and leave color, depth and ID alone, so that
post-processing shades those pixels by SHADOW_LEVEL. Each scene writes
SHADOW_LEVEL with its own value per channel, and shadow_under_opaque
writes a new one between its two frames. The rules are in the
specification's Fragment section.

===================  ====================================  =========================================
Scene                Stands for                            Stresses
===================  ====================================  =========================================
shadow_fighters      the characters arena with a blob      alpha-tested 16-bit blob shadows on the
                     shadow under each fighter             floor, each listed after the floor and
                                                           just before its fighter, so later blobs
                                                           follow earlier fighters
shadow_only          a crowd's shadows over ground that    a list of shadow polygons only, 48 blobs
                     is not drawn                          and 4 long quads that overlap each other
shadow_under_opaque  crates standing in their shadows      ordinary polygons listed after the
                                                           shadows clear the shade where they pass,
                                                           the buried half of a sunken block fails
                                                           and leaves it, and SHADOW_LEVEL changes
                                                           between the two frames
shadow_coplanar      decals on a floor and on a slope      shadows drawn in the plane of their
                                                           surface, which pass only by the depth
                                                           offset
shadow_rated_load    twelve_line with four of its layers   shadow fragments inside the rated load
                     as shadows
===================  ====================================  =========================================

shadow_rated_load is the load of twelve_line, with layers 2 and 4 (hills
and fence) and the strips of layers 8 and 10 drawn as shadows. Two of the
six fragments per pixel of an ordinary line and four of the twelve on line
240 are shadow fragments, and the ledger charges them as any other. The
other shadow scenes have no designed load. Every shadow scene is within the
rating (six fragments per pixel over any 32 lines, twelve on one line and
128 active polygons), so each must keep all of its work and is judged for
no overflow of either kind. shadow_rated_load is also held to 1.73
fragments per texel word like the other rated scenes.

Footprint and background checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shadow_coplanar the floor and a slope that rises one unit in four are
drawn first, and 4 shadow quads and 100 small triangles follow in their
planes, with whole vertex coordinates that lie exactly in the plane. The
shadows are interpolated from their own vertices, so many of their pixels
lie a little below the surface and pass only by the offset of ``depth >>
8``. Every footprint pixel must then be shaded.
In shadow_only nothing is covered, so every pixel must show BG_COLOR.

You run both checks in short frames with::

    make shadow-check

and at full size with ``make shadow-check SHADOW_SIZE=full``. The target
runs the model with ``--dump`` and calls ``scripts/shadow_check.py`` on
both captures. The footprint is the set of pixels of the kept shadow spans
without alpha test in ``spans.hex``. The script fails when a footprint
pixel is covered and has its stencil bit clear in ``lines.hex``, when it is
uncovered, or when there is no footprint at all, and it reports how far
below the stored depth the deepest shadow fragment lies. With
``--background`` it fails when a frame pixel differs from BG_COLOR, when a
pixel is covered or when no stencil bit is set. Two planted variants must
be rejected: shadow_coplanar_behind, with the decals pushed 1.5 % farther
along their view rays (the same footprint, beyond the offset), and
shadow_only_drawn, with the shadow flag cleared. CI runs the short frames.

================  ======================  ==================================  ==========================
Size              Footprint pixels        Below the surface, deepest          Planted variants
================  ======================  ==================================  ==========================
full, 480 lines   15,107, 0 unshaded, 0   7,305, by 2.04 x 10^-3 of the       15,077 of 15,077
                  uncovered               depth (offset 3.91 x 10^-3)         unshaded; 40,979 pixels
                                                                              not BG_COLOR
short, 48 lines   5,080, 0 unshaded, 0    3,694, by 1.26 x 10^-3              5,062 of 5,062 unshaded;
                  uncovered                                                   11,567 pixels not BG_COLOR
================  ======================  ==================================  ==========================

Both rows are from commit f7fa5fb, the first from ``make shadow-check
SHADOW_SIZE=full`` and the second from ``make shadow-check``, and both
captures of each run gave the same counts. shadow_only shows BG_COLOR on every pixel at
both sizes, with 40,979 and 11,567 pixels stencilled. The deepest error at
full size is larger than the 1.3 x 10^-3 of the review table (case U2), so
the offset leaves a margin of about 1.9 times there.

Shadow scene results
~~~~~~~~~~~~~~~~~~~~

Results of ``make scene-stats`` at commit f7fa5fb, model only, with the
columns of the model table below:

===================  ======  =======  =====  ==========  ================  ===========  =========  ======  =======  =====  =============  ==============
Scene                frames  records  drawn  frag/px 32  frag/px line (y)  frag/px min  frag/word  active  dropped  slack  time overflow  range overflow
===================  ======  =======  =====  ==========  ================  ===========  =========  ======  =======  =====  =============  ==============
shadow_fighters      2       567      5      1.00        1.00 (276)        0.00         19.636     108     0        26.54  none           none
shadow_only          2       104      1      1.69        1.92 (234)        0.00         77.148     52      0        26.17  none           none
shadow_under_opaque  2       226      4      1.90        1.99 (256)        0.00         37.522     53      0        26.14  none           none
shadow_coplanar      2       284      3      1.52        1.57 (231)        0.00         36.760     43      0        26.50  none           none
shadow_rated_load    2       28       1      6.00        12.00 (240)       5.00         2.657      24      0        21.57  none           none
===================  ======  =======  =====  ==========  ================  ===========  =========  ======  =======  =====  =============  ==============

Every shadow scene meets its expectation. shadow_rated_load gives the same
figures as twelve_line, because a shadow span is walked, fetched and
charged as an ordinary one. The shadow scenes have not been run at full
length through the RTL, which does not yet set the stencil bit or shade by
SHADOW_LEVEL.

Short frames
------------

In a short frame the projection still centers on line 240, so the 3D
scenes tilt the camera down by ``atan(216 / 400)`` to bring the center of
view to line 24, and they move their objects so that they fit the 48 lines.
The characters stand in a row 5,500 units away, floor_track and terrain
lower the camera so that the horizon falls near the top line, and
floor_track uses every other ground row because all rows meet on a few
lines. The stress scenes keep their per-line loads, scaled to lines 0 to 47.

Model results
-------------

You run the model on every full-size scene and collect the table with::

    make scene-stats

which builds the model, runs ``pilcomayo_model --script S --out D --dump
D/dump --stats`` on each scene into ``$(BUILD)/scenes/full/run/<scene>/``
and writes ``$(BUILD)/scenes/stats.txt``. The per-line fragment counts are
the offered load of ``load.txt``, the same figures that the rating check
uses, so for a scene with time drops they show the load that was asked for,
not the load drawn. ``lines.hex`` is deleted after each run because it takes
12 MB per frame and the table does not use it. The target writes a pass or
FAIL line per scene to ``$(BUILD)/scenes/stats_results.txt`` and holds it
against ``tests/known_misses.txt``, so it fails when a run is missing or a
scene misses its expectation without being a listed miss. ``make
scene-stats-short`` does the same for the short scripts and writes
``$(BUILD)/scenes/short/stats.txt``, and fails on any miss, because the list
of known misses holds the full-size results only.

================  ==========================================================
Column            Meaning
================  ==========================================================
frames            captured frames
records           polygon records stored for the drawn list (after clipping
                  and culling)
drawn             polygons with at least one kept span
frag/px 32        textured fragments per pixel over the busiest 32
                  consecutive lines
frag/px line (y)  textured fragments per pixel on the busiest line, and that
                  line
frag/px min       textured fragments per pixel on the quietest line
frag/word         textured fragments served per texel word fetched, L1
                  caches only
active            largest number of polygons active on a line before the
                  128 limit is applied
rated             ``yes`` when the scene is within the rating
dropped           spans dropped for time
slack             smallest margin of a kept span, its deadline less its end
                  and ``LATENCY_TICKS``, in line periods
time overflow     time-first-line of the captured frames
range overflow    range-first-line of the captured frames
================  ==========================================================

Results of ``make scene-stats`` on the full-size scenes at commit 8d97eb1.
The drawn column counts the polygon IDs that reach a span, so it counts
objects where the host gives one ID to a mesh:

=====================  ======  =======  =====  ==========  ================  ===========  =========  ======  =====  =======  =====  =============  ==============
Scene                  frames  records  drawn  frag/px 32  frag/px line (y)  frag/px min  frag/word  active  rated  dropped  slack  time overflow  range overflow
=====================  ======  =======  =====  ==========  ================  ===========  =========  ======  =====  =======  =====  =============  ==============
characters             2       559      5      1.00        1.00 (276)        0.00         21.939     106     yes    0        26.58  none           none
floor_track            2       263      1      1.97        2.00 (289)        0.00         29.282     90      yes    0        26.28  none           none
terrain                2       724      1      1.00        1.00 (239)        0.00         8.654      47      yes    0        26.85  none           none
ui_overlay             2       403      1      1.52        1.58 (255)        0.00         37.853     55      yes    0        26.34  none           none
max_list               2       2048     2048   0.41        0.53 (195)        0.27         300.473    64      yes    0        24.96  none           none
six_per_pixel          2       12       1      6.00        6.00 (0)          6.00         2.655      12      yes    0        22.22  none           none
rot45_layers           2       12       1      6.00        6.00 (0)          6.00         2.384      12      yes    1239     0.00   line 171       none
twelve_line            2       28       1      6.00        12.00 (240)       5.00         2.657      24      yes    0        21.57  none           none
load_p                 2       1928     1      6.00        12.00 (0)         4.00         2.517      24      yes    0        21.01  none           none
over128                2       153      1      0.93        0.96 (439)        0.00         221.747    151     no     0        25.81  none           line 201
overload_r13           2       82       1      40.00       40.00 (240)       0.34         2.675      80      no     47031    0.00   line 243       none
magnify_minify         2       6        1      0.72        0.72 (256)        0.00         103.668    6       yes    0        27.33  none           none
animation              3       225      1      1.07        1.09 (239)        0.00         79.256     46      yes    0        26.76  none           none
ledger_distinct_words  2       1920     1      4.00        4.00 (0)          4.00         1.000      8       yes    0        24.10  none           none
ledger_large_texture   2       8        1      4.00        4.00 (0)          4.00         1.572      8       yes    0        24.10  none           none
ledger_short_spans     2       2048     1      0.16        0.16 (224)        0.00         16.000     128     yes    6912     0.24   line 237       none
ledger_alpha_cards     2       954      1      6.00        6.00 (0)          6.00         33.346     88      yes    8022     0.00   line 189       none
ledger_near_budget     2       18       1      7.10        7.10 (240)        0.34         2.621      16      no     0        0.31   none           none
closed_mesh            2       281      2      0.38        0.41 (268)        0.00         42.489     41      yes    0        27.14  none           none
pipeline_aligned       2       968      1      6.00        12.00 (0)         4.00         2.725      24      yes    297      0.01   line 297       none
slivers                2       2048     1      0.48        0.96 (0)          0.00         96.000     128     yes    4608     2.17   line 3         none
=====================  ======  =======  =====  ==========  ================  ===========  =========  ======  =====  =======  =====  =============  ==============

Every scene of the set but five meets the expectation that the table target
checks. rot45_layers, ledger_short_spans, ledger_alpha_cards,
pipeline_aligned and slivers are within the rating and drop work under the
current ledger, so they are listed misses. The other scenes give the same
figures as in run 18, apart from the fragment columns, which now count the
offered load. The expectations are:

====================  ========================================================
Scene                 Expectation
====================  ========================================================
every scene           exact frames only, no host error, no model warning, and
                      an ERROR read at the end that shows only the expected
                      overflow bits
within the rating     no time overflow
rated scenes          at least 1.73 fragments per texel word
(6 to 9 and 20)
six_per_pixel,        6.00 fragments per pixel on the busiest 32 lines, the
rot45_layers          busiest line and the quietest line
twelve_line           12.00 on the busiest line, 5.00 on the quietest, at most
                      6.00 over 32 lines
load_p,               6.00 over 32 lines, 12.00 on the busiest line, 4.00 on
pipeline_aligned      the quietest
slivers               2,048 records, at most 128 polygons active, reached
max_list              2,048 records, 2,048 polygons drawn
over128               range overflow with first line 201, no time overflow
overload_r13          time overflow with first line 240 or later, no range
                      overflow
ledger_near_budget    no overflow of either kind
other scenes          no range overflow
====================  ========================================================

A scene beyond the rating that is not named above has its time overflow
reported and not judged. None of the set is such a scene today.

rot45_layers crosses about 567 texel words per span, more than the earlier
512-line L1 could hold for the second span of a pair, and gave 1.717
fragments per texel word with it. The 1,024-line L1 gives 2.384. The work
ledger, which charges every pair the words that older pairs can still fetch,
drops this scene from line 171, although the bus would carry it.

pipeline_aligned puts 48 spans and 19,200 fragments on every fourth pair,
all on pipeline 0. The ledger charges such a pair 7.00 line periods of
fragments and 0.35 to 0.53 of the older pairs' texel words, and pipeline 0
may start it only when post has copied out its previous pair, 1.15 line
periods after that pair's finish. That comes to about 8.6 line periods for
every eight lines, and the lead is used up at line 297. Note that the
fragments, the copy-out and ``LATENCY_TICKS`` alone take 8.18 line periods
for every eight lines, so even with no bus charge pipeline 0 falls behind
the panel by 0.18 line periods every eight lines, 10.8 over 480 lines,
which the 32-line lead covers.

slivers loads 256 new records in each of its first eight pairs. The ledger
charges the walker 113 cycles per loaded record and 36 per union entry,
13.5 line periods per pair, so pair 2 starts at 41.2 line periods against
its deadline of 33.9 and pairs 2 to 7 are dropped whole. The time-first-line
is 3, the line that a late pair 2 hits. ledger_short_spans is dropped from
line 237 for the same charges (6.86 line periods for each pair of 128 new
records), and ledger_alpha_cards from line 189, where the span queue cannot
hold a pair of about 170 spans beside the one before it, so each pair waits
for its pipeline and then carries the walker's charge on top of its
fragments and texel words.

Full-length frames
------------------

You run every scene of the set at 480 lines through the RTL with::

    make full-frames

which builds the model and the Verilator testbench for 480 of 525 lines,
runs ``make tb-run`` on each full-size script, four at a time
(``FULL_JOBS``), and then ``scripts/scene_table.py``, which writes the
table ``$(BUILD)/tb/full_table.rst`` and one result line per scene for the
list of known misses. ``FULL_SCENES`` narrows the set. A run takes about
20 minutes of one core. Each static scene captures two frames after its
list swaps, and the testbench compares them with the model's frames and
the five status reads with the model's.

==================================  ========================================
Column                              Meaning
==================================  ========================================
Within rating                       ``yes`` when the model run of the
                                    testbench is within the rating
Frames matched                      frames the panel monitor matched, of the
                                    frames the model captured
Swaps RTL / model                   SWAPS read at the end, and the model's
                                    count
Underflows (on time)                color cache underflows, and those in a
                                    line the ledger has on time
RTL frag/word                       texel cache lookups per word fetched, all
                                    pipelines, whole run
Model frag/word                     the model's fragments per word, all
                                    rendered frames
Time overflow, range overflow       first line in the captured frames
Slack (T)                           smallest slack of a kept span, in line
                                    periods
Last list: start / end / complete,  line of LIST_START, of LIST_END and of
line (frame)                        list complete, each counted from the
                                    start of its render frame
==================================  ========================================

A scene fails when its run crashed, timed out or lacks a report line, when
a frame or read differs, when no swap was read, when the cache underflowed
on a line the ledger has on time, or when its overflows miss the
expectation of the model table above, which the rating of the testbench's
own model run selects. A rated scene also fails below 1.73 fragments per word
in the RTL counters. For max_list the table also checks that the script
carries 2,048 triangles and 6,144 vertices and that the list started, ended
and completed within one render frame with SCLK at 20 ns (50 MHz).

Results of ``make full-frames`` at commit 8d97eb1 with ``FULL_SCENES`` set
to the two new scenes, the four ledger scenes whose judgement changed with
the rating and the four rated scenes. The runs took 436 to 1,531 s of one
core each (in the Verilator summary), four side by side:

=====================  =============  ==============  =================  ====================  =============  ===============  =============  ==============  =========  ===============================================  ======
Scene                  Within rating  Frames matched  Swaps RTL / model  Underflows (on time)  RTL frag/word  Model frag/word  Time overflow  Range overflow  Slack (T)  Last list: start / end / complete, line (frame)  Result
=====================  =============  ==============  =================  ====================  =============  ===============  =============  ==============  =========  ===============================================  ======
ledger_alpha_cards     yes            2 of 2          1 / 1              0 (0)                 33.346         33.346           line 189       none            0.000      42.6 (0) / 107.5 (0) / 115.1 (0)                 FAIL
pipeline_aligned       yes            2 of 2          1 / 1              0 (0)                 2.725          2.725            line 297       none            0.013      120.6 (7) / 54.9 (8) / 62.5 (8)                  FAIL
slivers                yes            2 of 2          1 / 1              0 (0)                 96.000         96.000           line 3         none            2.173      0.1 (1) / 150.3 (1) / 155.8 (1)                  FAIL
ledger_short_spans     yes            2 of 2          1 / 1              0 (0)                 16.000         16.000           line 237       none            0.238      0.1 (1) / 150.3 (1) / 155.8 (1)                  FAIL
rot45_layers           yes            2 of 2          1 / 1              0 (0)                 2.384          2.384            line 171       none            0.000      120.6 (7) / 121.7 (7) / 122.2 (7)                FAIL
load_p                 yes            2 of 2          1 / 1              0 (0)                 2.517          2.517            none           none            21.015     120.6 (7) / 127.3 (8) / 134.8 (8)                pass
six_per_pixel          yes            2 of 2          1 / 1              0 (0)                 2.655          2.655            none           none            22.222     120.6 (7) / 121.7 (7) / 122.2 (7)                pass
twelve_line            yes            2 of 2          1 / 1              0 (0)                 2.657          2.657            none           none            21.573     120.6 (7) / 122.9 (7) / 123.4 (7)                pass
ledger_distinct_words  yes            2 of 2          1 / 1              0 (0)                 1.000          1.000            none           none            24.103     41.6 (1) / 11.8 (2) / 17.8 (2)                   pass
ledger_large_texture   yes            2 of 2          1 / 1              0 (0)                 1.572          1.572            none           none            24.103     41.6 (1) / 42.3 (1) / 42.8 (1)                   pass
=====================  =============  ==============  =================  ====================  =============  ===============  =============  ==============  =========  ===============================================  ======

Every frame of the ten scenes matches the model, no color cache underflow
was seen, and the RTL counters give the model's fragments per word in every
scene. The five scenes that drop work fail and are listed misses with the
reasons of the model results above. The RTL drops what the model drops,
and TIME_LINE reads the model's line in each of them. The slivers list of
2,048 triangles and 6,144 vertices is uploaded in render frame 1 from line
0.1 to line 150.3 and is complete at line 155.8.

Checking the checks
-------------------

``make scenes-selftest`` runs every check on an input it must reject:

* the script check on each file of ``tests/cases/scenes/bad/``, whose second
  line names the message that the check must print;
* the script check on the short six_per_pixel scene with every window
  ``sync`` after the first removed, which must exceed the window budget;
* the table on a six_per_pixel run filed as overload_r13, which must miss
  for want of a time overflow;
* the table on a missing run, which must fail;
* the rating check on the short overload_r13, which must exceed the rating,
  and on the short six_per_pixel run, which must be within it;
* the script check on the full-size max_list with the ``sync`` that opens
  its long window removed, and with every list burst sent twice, which
  must exceed a quarter and half a frame;
* the full-length table on a spoiled copy of a testbench log: one cut off
  before its result line, one that timed out, one without its underflow
  line, one with underflows on on-time lines and one missing, and a model
  run without its ``load.txt``, each of which must fail.

It ends with a line ``N passed, M failed`` and fails on any miss.
