Floorplan
=========

The pins fix the side of each interface. The texel side of the memory unit
sits against the left edge beside the texture data banks 6 and 7 and the
address bank 0, the list side against the right edge beside banks 2 and 3,
and post, with the color cache and the panel timing, along the bottom above
banks 4 and 8. Release 1.0 was placed freely (run 18), and the table of unit
positions below records where the placer puts everything else.

The floorplan of the release and of the stencil upgrade constrains only the
four span pipelines and their texel lanes, each to a region drawn around
its place in that free placement, and leaves every other cell to the
placer. It met every clock with no hold violation on seeds 1 and 2 before
the upgrade (run 19) and on seeds 1 to 4 with it (run 25), so it is the
default of ``make pnr``. nextpnr leaves a few constrained cells outside their
regions, between 1 and 12 of a region's 700 to 8,040 cells and at most 8
tiles away, so the region check that ``flow/pnr.sh`` runs after routing
fails on every seed of both runs. The check's result is reported and does
not stop the run. The six earlier attempts gave every unit a disjoint
region and did not close (runs 10 to 15). Those unit regions are described
at the end.

The regions are written in ``flow/floorplan.py``, which nextpnr runs after
packing (``--pre-place``). The script is given after packing because the
packer replaces every carry and distributed RAM cell with new cells, which
would not keep a region given before it. You choose the floorplan with the
``FLOORPLAN`` variable of the make targets and of ``flow/pnr.sh``:

=============  =============================  =====================================
FLOORPLAN      Placement                      Folder of ``make pnr``
=============  =============================  =====================================
0              free                           ``build/pnr/seed<N>``
lanes          lane regions, default of       ``build/pnr/floorplan-lanes/seed<N>``
               ``make pnr``
1              unit regions, default of       ``build/pnr/floorplan-1/seed<N>``
               ``flow/pnr.sh``
=============  =============================  =====================================

For example, ``make pnr-seeds SEEDS="1 2" FLOORPLAN=0`` places seeds 1 and
2 freely side by side. After routing, ``flow/pnr.sh`` checks
that every constrained cell lies in its region and writes the result to
``regions.txt`` in the output folder (``scripts/check_regions.py``).

Device grid
-----------

Tile coordinates run from column 0 at the left edge to 126 at the right,
and from row 0 at the top to 95 at the bottom. Logic tiles, each with eight
LUTs and eight flip-flops, fill columns 2 to 124 in 85 of the rows 2 to 93.
Block RAM and multipliers sit in rows of their own, which every region has
to cut across to get its share:

==========  =====================  ============  ======
Site        Rows                   Per row       Total
==========  =====================  ============  ======
DP16KD      22, 46, 70, 82         52            208
MULT18X18D  10, 34, 58             52            156
Logic tile  2 to 93, less those    123           10,455
==========  =====================  ============  ======

The design uses 186 of the 208 DP16KD sites, so the block RAM rows decide
the shape of the regions. Post needs two block RAM rows and a multiplier
row, the walker needs most of the right end of three block RAM rows, and
each pipeline needs 20 sites of one row.

Where the units sit in the free placement
-----------------------------------------

The table gives the middle 80 % of each unit's logic, block RAM and
multiplier cells in the free placement of run 18 (seed 1), as the 10th to
90th percentile of the column and the row. ``scripts/unit_positions.py``
prints it from the placement dump of a run.

==========================  ============  ===========
Unit (instance prefix)      Columns       Rows
==========================  ============  ===========
Texel side                  2 to 26       6 to 77
(``mem.core.texture.``)
Lane 0                      20 to 32      6 to 40
Lane 1                      17 to 33      2 to 57
Lane 2                      13 to 23      9 to 79
Lane 3                      9 to 31       6 to 54
List side                   100 to 123    37 to 74
(``mem.core.list``)
Rest of the memory unit     9 to 110      27 to 74
Pipeline 0                  28 to 69      26 to 73
Pipeline 1                  20 to 68      7 to 35
Pipeline 2                  7 to 34       45 to 75
Pipeline 3                  8 to 47       15 to 45
Host port                   43 to 74      29 to 50
Geometry                    90 to 121     36 to 88
Walker                      62 to 97      7 to 57
Post                        35 to 74      53 to 83
==========================  ============  ===========

The four pipelines share the left half and overlap one another. The walker
takes the upper right and geometry the right edge below it, and the host
port sits in the middle rather than under its pins in the top right. The
texel side follows the texture pins down the left edge and into the top
left corner beside the address bank. Each lane has its request side in
that corner next to the texture controller and its return side further
down the left quarter.

Lane regions
------------

Each of the eight regions is one rectangle (x0, y0, x1, y1), both corners
included, read from ``flow/lane_regions.txt``. The regions overlap one
another.

======  =================  ========================================================
Region  Rectangle          Contents (instance prefix)
======  =================  ========================================================
pipe0   (19, 20, 77, 77)   ``pipe[0].``
pipe1   (13, 2, 79, 43)    ``pipe[1].``
pipe2   (2, 39, 39, 80)    ``pipe[2].``
pipe3   (2, 9, 64, 50)     ``pipe[3].``
lane0   (16, 3, 37, 45)    ``mem.core.g_lane[0].``: request slices, request FIFO,
                           clk_mem head buffer, return FIFO, return slices and the
                           lane's two reset synchronizers
lane1   (13, 2, 43, 68)    ``mem.core.g_lane[1].``
lane2   (10, 5, 28, 83)    ``mem.core.g_lane[2].``
lane3   (5, 2, 44, 83)     ``mem.core.g_lane[3].``
======  =================  ========================================================

A region is the 5th to 95th percentile of its unit's columns and rows in
the free placement of run 18 (seed 1), widened by three tiles on every side
and clipped to the logic area. The percentiles leave out the few cells that
the free placer put far from the rest of their unit (pipeline 1 has a block
RAM in column 116), which would otherwise stretch a region across the die.
You redraw the regions and the fixed block RAM and multiplier sites from a
placement dump with::

    python3 scripts/unit_positions.py build/pnr/seed1/placement.csv --margin 3 \
        --write flow/lane_regions.txt --anchors flow/lane_anchors.csv \
        --source "the free placement of run 18, seed 1"

Each lane has two request slices (``mem_slice`` skid stages) and two return
slices (``mem_pipe`` stages) between its pipeline and its crossing FIFOs,
the defaults of ``REQUEST_SLICES`` and ``RETURN_SLICES``, which the top
level does not override. The work ledger charges their latency, and the
floorplan keeps that count. The arbiter, the texture controller, the list
side and every unit other than the pipelines are free.

A free cell that the packer puts into one slice with a constrained cell
joins the region of that cell (876 cells in this netlist), and a slice
group with cells of two regions goes to the region of most of them (62
groups), because the legaliser places a group as a whole.

Sizing
~~~~~~

The table is the script's own output for the netlist of run 19. Each entry
is cells against sites in the region.

======  ===============  ===============  =======  =======  ===========
Region  LUT              FF               EBR      MULT18   RAMW
======  ===============  ===============  =======  =======  ===========
pipe0   3,121 / 25,016   4,576 / 25,016   18 / 75  6 / 48   30 / 3,127
pipe1   3,080 / 20,904   4,544 / 20,904   18 / 29  6 / 60   30 / 2,613
pipe2   3,092 / 11,856   4,548 / 11,856   18 / 32  6 / 16   30 / 1,482
pipe3   3,071 / 19,152   4,528 / 19,152   18 / 56  6 / 56   30 / 2,394
lane0   201 / 7,040      409 / 7,040      2 / 10   0 / 20   7 / 880
lane1   247 / 15,376     437 / 15,376     2 / 28   0 / 42   7 / 1,922
lane2   245 / 10,944     439 / 10,944     2 / 36   0 / 24   7 / 1,368
lane3   257 / 24,000     459 / 24,000     2 / 72   0 / 54   7 / 3,000
======  ===============  ===============  =======  =======  ===========

Every region keeps a tenth of spare capacity for the stencil upgrade.
Because the regions share sites, a site cannot count as spare in two of
them, so the script checks every set of regions and not only each region.
It stops before placement unless, for every set, 1.1 times the cells of
the set fit in the sites of the union of its regions, with LUTs and
flip-flops within 80 % of the logic sites. Every cell can then be given a
site of its own region with a tenth to spare. The tightest sets, with 1.1
times their cells as a share of the limit (the sites, or 80 % of the logic
sites), are:

============================  =========  ================  =====
Set                           Resource   Cells / sites     Share
============================  =========  ================  =====
pipe0 to pipe3, lane0, lane1  EBR        76 / 97           86 %
all eight                     FF         19,940 / 44,688   61 %
pipe2                         MULT18     6 / 16            41 %
============================  =========  ================  =====

The free units may use sites inside the regions, so the spare is not held
empty. The placer can move free cells out when the pipelines grow.

Fixed block RAM and multiplier sites
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script fixes the 104 block RAMs and multipliers of the regions before
placement. ``flow/lane_anchors.csv`` lists the site that run 18 gave each
of them. 83 keep that site. The other 21 lay outside their unit's region in
run 18 and are fixed on the nearest free site of their region, and a block
RAM or multiplier that a later netlist adds goes to the free site of its
region nearest the region's centre.

Without the fixed sites the refinement stalled on seed 1 (run 19). Its
swap tests the region of the cell that it moves but not that of the cell
it displaces, so a free cell can push a constrained one out of its region.
A block RAM or multiplier pushed onto a row outside its region is then
searched for, without end, in a window at the region's edge that holds no
site of its type.

Placement status
~~~~~~~~~~~~~~~~

The lane regions meet every clock with no hold violation on seeds 1 and 2
(run 19), so they are the candidate floorplan of the release. The margins
are smaller than in the free placement of run 18:

==========  ==========  ========  ========  ========  ========
Clock       Target MHz  Lanes 1   Lanes 2   Free 1    Free 2
==========  ==========  ========  ========  ========  ========
clk_render  90.00       97.87     95.54     112.18    104.50
clk_mem     125.00      139.94    145.73    134.95    147.34
clk_ctl     50.00       51.99     67.06     64.46     60.83
==========  ==========  ========  ========  ========  ========

The worst clk_render paths lie in post, which loses block RAM sites of row
70 to the pipeline regions and spreads further than in the free placement.
Open points:

* the check after routing finds 11 and 18 of the 33,506 constrained cells
  outside their regions on seeds 1 and 2, most one or two tiles beyond the
  edge and the farthest 15 tiles, because the annealing swap moves logic
  cells out as it moves block RAMs, and no repair step exists,
* the last stage of ``resets.mem_reset_sync``, which drives rst_mem, is
  named under lane 0 in the netlist, so it is placed in lane 0's region,
* seeds 3 and 4 and the stencil upgrade have not been placed on the lane
  regions.

Unit regions
------------

The six earlier attempts (runs 10 to 15) gave every unit a region of its
own, which you still get with ``FLOORPLAN=1``. Each region is a union of
rectangles given as (x0, y0, x1, y1), both corners included. The regions
share no site, which the script checks.

==============  ==========================================  ===================================================
Region          Rectangles                                  Contents (instance prefix)
==============  ==========================================  ===================================================
texel_edge      (2, 2, 7, 93)                               ``mem.``: texture controller, arbiter, crossing
                                                            FIFOs of the four lanes, texture writes
host_geometry   (8, 2, 124, 18), (100, 19, 120, 39)         ``host.``, ``geom.``, host pad logic
pipe0           (8, 19, 52, 45)                             ``pipe[0].``
pipe1           (53, 19, 99, 45)                            ``pipe[1].``
pipe2           (8, 46, 52, 57), (8, 58, 34, 58),           ``pipe[2].``
                (8, 59, 52, 69)
pipe3           (53, 46, 99, 69)                            ``pipe[3].``
walker          (100, 40, 120, 69), (75, 70, 120, 93)       ``walk.``
list_edge       (121, 19, 124, 93)                          ``mem.core.list``, ``mem.core.geom_``,
                                                            ``mem.core.walk_``, ``mem.list_pads``
post_bottom     (8, 70, 74, 93), (35, 58, 52, 58)           ``finish.``
==============  ==========================================  ===================================================

The second rectangle of post_bottom is a strip of eight multiplier sites in
row 58, because no multiplier row crosses the bottom band. pipe2 leaves that
strip out.

Cells are assigned by instance prefix, and the first match wins, so the
list side of the memory unit is named before the rest of it. A new
instance under a unit's prefix lands in that unit's region without an edit.
Cells that match no prefix, such as the carry feed cells that the packer
creates and glue logic of the top level, take the region of the cells they
connect to over nets of at most 32 users. A cell that still has no region
is reported by name and placed freely.

The packer puts a LUT and the flip-flop it feeds into one slice, and joins
the links of a carry chain and the halves of a wide LUT. Such a group must
lie in one region, or no site can hold it and the legaliser searches
without end (runs 10 to 12). The script follows the slice links (``F`` to
``DI``, ``FCO`` to ``FCI``, ``OFX`` to ``FXA``, ``FXB`` and ``DI``, and the
write ports of distributed RAM) and moves every group that spans two
regions into the region of most of its cells. In this netlist 289 groups
spanned two regions.

Every fabric cell has a region except the two constant drivers. A
constant driver is a LUT that the packer may pair with a tied-off
flip-flop of any unit, so it cannot take one unit's region (run 14). No
other cell may stay free, because the annealing refinement swaps a free
cell with a constrained one without testing the region of the latter,
which can carry that cell out of its region (run 13). The request slices
of each lane (``mem.core.g_lane[k].request_slice``) are placed with the
lane's pipeline and the return slices with the crossing FIFO on the texel
edge, so that the long hop between the two regions starts and ends at a
register in clk_render. The reset glue of the top level (``resets.``,
``render_hard_sync``, ``mem_reset_sync``, ``any_reset_sync``) is placed
with host and geometry.

The script also fixes every block RAM and multiplier of a region on a
contiguous run of the region's sites, centred in the region, so that the
static placer's solver, which does not see regions, is drawn towards them.

Sizing
~~~~~~

The table is the script's own output for the netlist of commit 52de5f9
(run 15). Each entry is cells against sites in the region. LUT counts the
packed TRELLIS_COMB cells, which include the carry halves and the
distributed RAM slices.

==============  =============  =============  ========  ========  ========
Region          LUT            FF             EBR       MULT18    RAMW
==============  =============  =============  ========  ========  ========
texel_edge      1,142 / 4,080  1,927 / 4,080  8 / 8     0 / 6     49 / 510
host_geometry   12,152 /       7,706 /        9 / 10    8 / 60    44 / 2,271
                18,168         18,168
pipe0           3,164 / 9,000  4,708 / 9,000  18 / 20   6 / 20    30 / 1,125
pipe1           3,114 / 9,400  4,664 / 9,400  18 / 20   6 / 20    30 / 1,175
pipe2           3,098 / 7,920  4,661 / 7,920  18 / 20   6 / 12    30 / 990
pipe3           3,184 / 8,272  4,683 / 8,272  18 / 20   6 / 20    30 / 1,034
walker          7,300 /        8,080 /        46 / 52   9 / 10    59 / 1,600
                12,800         12,800
list_edge       731 / 2,208    687 / 2,208    0 / 0     0 / 0     46 / 276
post_bottom     2,777 /        2,614 /        51 / 58   6 / 8     0 / 1,474
                11,792         11,792
==============  =============  =============  ========  ========  ========

The script holds two rules and stops before placement when either fails:

* block RAM, multiplier and RAMW sites must hold every cell,
* LUTs and flip-flops must stay within 80 % of the region's logic sites,
  because the two flip-flops of a slice share their clock, set/reset and
  enable.

Room for the upgrade
~~~~~~~~~~~~~~~~~~~~

The stencil upgrade may grow the span pipelines, their line buffers and
post by a tenth. For the pipeline and post regions the script applies both
rules to 1.1 times the cells. Each pipeline region keeps 2 of 20 block RAM
sites (11 %), at least 6 multiplier sites, and its flip-flops reach at most
65 % after growth (pipe2, 4,661 x 1.1 of 7,920). post_bottom keeps 7 of 58
block RAM sites (14 %, 51 x 1.1 = 56.1 needed) and 2 of 8 multiplier sites
(6 x 1.1 = 6.6 needed). The other regions are sized for their present
cells. texel_edge uses all 8 of its block RAM sites and host_geometry 9 of
10.

Every one of the 208 DP16KD sites belongs to a region, and 22 are free: 8
in the pipelines, 7 in post, 6 in the walker and 1 in host_geometry.

Placement status
~~~~~~~~~~~~~~~~

nextpnr 0.11 places the whole design on these regions with the static
placer, on all four seeds of run 15, once every slice group lies in one
region and every cell but the two constant drivers has a region. Runs 10
to 14 record the faults found on the way. The placement misses timing by
far, however: nextpnr's estimate after placement is 56.40 to 61.38 MHz for
clk_render against 90 MHz and 53.78 to 54.88 MHz for clk_mem against 125
MHz, where the free placement of run 08 was estimated at 78.71 and 110.49
MHz and met both after routing. Routing on the floorplan was much slower
than on the free placement and was stopped unfinished, so no routed figure
exists yet. The release runs therefore place freely
(``FLOORPLAN=0`` in ``make pnr``), and so does the CI implementation
check, to stay within its time. The unit regions stay in the script for
reference.

Checking a region table
-----------------------

``make check-floorplan-bad`` runs two cases and passes only if both are
rejected. The script must reject the regions of run 01 before placement,
listing every shared site, every unit without a region and every resource
that is short. ``scripts/check_regions.py`` must reject a small placement
in which one flip-flop of pipe0 lies two tiles outside its region
(``tests/cases/floorplan/outside_region.txt``). The first case loads and
packs the whole netlist, so the target runs outside CI and takes under two
minutes.
