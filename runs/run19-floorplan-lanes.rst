Run 19: lane regions around the free placement
==============================================

This is the seventh floorplan attempt, and the first that does not give
every unit a region. Only the four span pipelines and their texel lanes
are constrained, each to a box drawn around where the free placement of
run 18 (seed 1) put it, and every other cell is placed freely. A lane is
every cell under ``mem.core.g_lane[k]``: its request slices, request FIFO,
clk_mem head buffer, return FIFO, return slices and its two reset
synchronizers. The RTL has two request slices and two return slices per
lane (``REQUEST_SLICES`` and ``RETURN_SLICES`` of ``memory``, which the top
level leaves at their defaults), and this run keeps them. The regions and
their sizing are in the floorplan document, section Lane regions.

The netlist was synthesized from commit 80906ee, whose RTL, flow and
constraints are those of run 18 (commit 33a6958). Every run used the
static placer and router1 with no allow-fail option, two seeds side by
side. Seeds 1 and 2 were first placed freely again (``make pnr``) for the
placement dump that the regions are drawn from. Both repeated run 18 to the
last digit, and the placement picture of seed 1 is byte for byte that of
run 18.

First attempt
-------------

``make pnr-seeds SEEDS="1 2" FLOORPLAN=lanes`` ran the floorplan of commit
02bd9d6 (the runs were made from the tree before that commit, which differs
from it in one log line). Both seeds legalised, and seed 2 met every clock
with no hold violation. Seed 1 printed its fifth refinement iteration six
minutes after the start and then nothing for 46 minutes, where the free
placement of seed 1 ran all 33 iterations of its refinement in 522 s. It
was stopped after 53 minutes, so seed 1 has no placement, timing or
picture:

.. code-block:: text

    Info: Running simulated annealing placer for refinement.
    Info:   at iteration #1: temp = 0.000000, timing cost = 2244, wirelen = 366997
    Info:   at iteration #5: temp = 0.000000, timing cost = 2448, wirelen = 341384

Three stack samples taken with gdb found the main thread in the same short
loop inside the placer each time (the binary has no symbols). nextpnr's
annealing swap tests the region of the cell that it moves but not that of
the cell it displaces, so a free cell of another unit can push a
constrained cell out of its region. The new site of such a cell is then
searched for, with no limit, in a window around the nearest point of its
region. For a block RAM or multiplier pushed onto another block RAM or
multiplier row, that window can hold no site of its type, and the search
never ends. This was read from the placer source and fits the samples, but
the displaced cell was not identified.

Second attempt
--------------

Commit cce5daa fixes the 104 block RAMs and multipliers of the regions
before placement: 83 on the sites they had in run 18, and 21 that run 18
had put outside their unit's box on the nearest free site of their region.
Seed 1 then ran its refinement to the end in 506 s, and both seeds met
every clock with no hold violation:

.. code-block:: text

    floorplan: 83 EBR and MULT18 fixed on their free-placement sites, 21 on the nearest free site of their region
    Info: Max frequency for clock              '$glbnet$clk_render': 97.87 MHz (PASS at 90.00 MHz)
    Info: Max frequency for clock                 '$glbnet$clk_mem': 139.94 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                 '$glbnet$clk_ctl': 51.99 MHz (PASS at 50.00 MHz)
    check_timing: 7 passed, 0 failed
    check_crossings: 27 passed, 0 failed

Figures
-------

The free columns are run 18, which the repeat matched exactly. The first
attempt's seed 1 has no figures.

==============  ==========  ========  ========  ========  ========  ========
Clock           Target MHz  Free 1    Free 2    Lanes 2   Fixed 1   Fixed 2
==============  ==========  ========  ========  ========  ========  ========
clk_osc         25.00       194.51    212.18    205.30    189.86    223.86
qspi_sclk       50.00       108.80    100.60    93.06     95.77     91.80
clk_ctl         50.00       64.46     60.83     66.11     51.99     67.06
clk_render      90.00       112.18    104.50    102.69    97.87     95.54
clk_mem         125.00      134.95    147.34    144.93    139.94    145.73
clk_pix         33.33       115.05    119.80    109.52    112.83    115.53
hold                        met       met       met       met       met
crossings                   27 of 27  27 of 27  27 of 27  27 of 27  27 of 27
outside region              free      free      31        11        18
placer, router  s           522, 396  343, 460  455, 357  506, 430  550, 447
==============  ==========  ========  ========  ========  ========  ========

Every SRAM pin of the three floorplan placements has its I/O logic (149 of
149, ``scripts/check_pad_registers.py``), and both placements of the second
attempt pack (``ecppack --compress``, 1,441,503 and 1,441,223 bytes).

The worst clk_render paths of the second attempt lie in post, which has no
region. They run into the enables of post's read address:

.. code-block:: text

    fixed 1  clk_render 10.22 ns, 2.83 logic + 7.39 routing
      finish.process.line_last -> finish.process.read_x (CE)
    fixed 2  clk_render 10.47 ns, 2.38 logic + 8.09 routing
      finish.process.lines_started -> finish.process.read_x (CE)
    free 1   clk_render  8.92 ns, 2.83 logic + 6.09 routing
      finish.process.lines_started -> finish.process.read_x (CE)

The likely cause is that post loses block RAM sites to the regions. On seed
1 it held 18 sites of row 70 in run 18 and 10 here. Three block RAMs of
pipeline 0 that run 18 had placed in row 82, outside pipe0's box, were
fixed on the nearest sites of the region in row 70, and the walker and the
host port took four more sites of that row. Post then spreads over rows 48
to 86 instead of 53 to 83 (10th to 90th percentile), its read-address
enables take 7.39 and 8.09 ns of routing against 6.09 ns, and the
clk_render margin falls from 24.6 and 16.1 % to 8.7 and 6.2 %. The smallest
clk_ctl margin, 4.0 % on seed 1, is a path of the host list reader, which
has no region either.

Cells outside their regions
---------------------------

The swap fault of the first attempt also moves logic cells. Their search
always finds a logic site, so they do not stall the placer, but some end
outside their regions, and ``scripts/check_regions.py`` fails on every
floorplan placement of this run:

.. code-block:: text

    check_regions: FAIL lane0       617 inside,     2 outside, farthest 15 tiles
    check_regions: FAIL pipe1      7677 inside,     1 outside, farthest 6 tiles
    check_regions: 2 passed, 6 failed

In the second attempt 11 and 18 of the 33,506 constrained cells lie
outside, most of them one or two tiles beyond the edge. The farthest is a
reset LUT of lane 0's head buffer, 15 tiles out on seed 1. No repair step
was tried. The same check rejects the free placement of run 18 against the
lane regions (1,835 cells outside) and the bad case of ``make
check-floorplan-bad``, which passed with both of its cases.

Noticed and left alone
----------------------

The last stage of ``resets.mem_reset_sync``, which drives rst_mem, is named
``mem.core.g_lane[0].request_fifo.rd_reset_sync.rst_TRELLIS_FF_Q`` in the
netlist, after one of the nets it drives. The prefix rule therefore puts it
into lane 0's region, although rst_mem reaches clk_mem registers across the
memory unit and the reset synchronizers of every span pipeline. On seed 2
of the first attempt it is the source of the worst clk_mem path, from
(32, 32) to a data pad of the list SRAM at (126, 86), 6.91 ns with 6.41 ns
of routing.

Not checked
-----------

Seeds 3 and 4 were not run on this floorplan. The stencil upgrade cannot
be placed yet, so it is not shown to close in these regions. The netlist
crossing check, the SRAM and panel budgets, the flash image and the frames
were not repeated, because the netlist is that of run 18.

Placement pictures
------------------

The picture of the free seed 1 is that of run 18. Each tile takes the
colour of the unit with most cells in it:

==================  ================
Colour              Unit
==================  ================
red                 memory unit
vermilion           pipeline 0
pink                pipeline 1
yellow              pipeline 2
blue                pipeline 3
green               walker
sky blue            geometry
orange              host port
lavender            post
grey                other
==================  ================

Free placement, seed 2:

.. image:: run19-free-seed2.png

First attempt, seed 2:

.. image:: run19-lanes-seed2.png

Second attempt, seed 1:

.. image:: run19-anchored-seed1.png

Second attempt, seed 2:

.. image:: run19-anchored-seed2.png
