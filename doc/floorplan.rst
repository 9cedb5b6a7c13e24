Floorplan
=========

The floorplan follows the sides that the pins give each interface. The
texel side of the memory unit, with the arbiter and the four per-pipeline
crossing FIFOs, runs down the left edge beside the texture data banks 6 and
7. The list side of the memory unit runs down the right edge beside banks 2
and 3, with the edge walker inside it. The host port and geometry take the
top strip and the upper right corner under bank 1. Post, with the color
cache and the panel timing, sits along the bottom above banks 4 and 8. The
four span pipelines fill the middle in a two by two grid, each in a region
of its own, and reach the texel bus on the left through the lane register
slices in clk_render.

The regions are written in ``flow/floorplan.py``, which nextpnr runs after
packing (``--pre-place``). You get them with ``flow/pnr.sh`` by default, or
with ``FLOORPLAN=1`` from the make targets. The script is given after
packing because the packer replaces every carry and distributed RAM cell
with new cells, which would not keep a region given before it.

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

Regions
-------

Each region is a union of rectangles given as (x0, y0, x1, y1), both
corners included. The regions share no site, which the script checks.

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
------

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
--------------------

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

Checking a region table
-----------------------

``make check-floorplan-bad`` runs the script on the regions of run 01 and
passes only if the script rejects them before placement. It loads and packs
the whole netlist, so it runs outside CI and takes under two minutes. The
rejection lists every shared site, every unit without a region and every
resource that is short.

Placement status
----------------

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
check, to stay within its time. The regions above are the plan that the
release placement does not yet follow.

Where the units sit in the free placement
-----------------------------------------

The table gives the middle 80 % of each unit's logic, block RAM and
multiplier cells in the free placement of run 08 (seed 1), as the 10th to
90th percentile of the column and the row, and the share of those cells
that lies outside the unit's region above.

=====================  ============  ===========  ================
Unit                   Columns       Rows         Outside region
=====================  ============  ===========  ================
Texel side and lanes   5 to 21       15 to 57     75.4 %
Host port              63 to 79      32 to 65     99.0 %
Geometry               73 to 117     55 to 89     100.0 %
Pipeline 0             19 to 64      24 to 43     36.4 %
Pipeline 1             21 to 68      9 to 37      85.0 %
Pipeline 2             9 to 56       42 to 66     41.7 %
Pipeline 3             20 to 63      45 to 77     78.9 %
Walker                 66 to 105     9 to 45      95.1 %
List side              96 to 124     41 to 75     69.2 %
Post                   40 to 71      58 to 90     35.6 %
=====================  ============  ===========  ================

The lane register slices are not counted. The figures
come from the placement dump of run 08 against the regions above.

In the free placement the pipelines share the left half, the walker takes
the upper right, and geometry and the host port sit in the lower right
rather than under the host pins. The pins hold the texel side to the left
edge and post to the bottom.
