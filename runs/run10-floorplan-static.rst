Run 10: disjoint floorplan, static placer
=========================================

This run placed the netlist of run 08 (commit 52de5f9) on the new
floorplan of commit 02a8247 with the static placer and seed 1, as
``flow/pnr.sh`` does with ``FLOORPLAN=1``. Seed 2 was started beside it
and stopped at the same stage to free a core for run 12.

Cause of the run 01 stall
-------------------------

Run 01's regions were given before packing, overlapped, and left the span
pipelines free. Its post region (tiles 25 to 101, rows 72 to 94) holds one
row of block RAM, 33 DP16KD sites, and no MULT18X18D site, for the 51 EBR
and 6 multipliers of post. The static placer legalises block RAMs and
multipliers first by a random search around each cell's solver position,
and a cell whose region has no free site is never placed, so the run could
not finish. ``make check-floorplan-bad`` now feeds run 01's table to the
floorplan script, which stops before placement:

.. code-block:: text

    floorplan: post_bottom        2836/12936  22%  2789/12936  22%  51/33  155%  6/0  0%
    floorplan: FAIL list_edge and walker share 23894 sites
    floorplan: FAIL 7701 cells belong to pipe0, which the table lacks
    floorplan: FAIL post_bottom holds 51 EBR, x 1.10 above 33
    floorplan: FAIL post_bottom holds 6 MULT, x 1.10 above 0

The regions of commit 02a8247 are disjoint, are applied after packing so
that they also reach the carry and RAM cells the packer creates, and hold
every cell of their units (doc/floorplan.rst gives the table). In this run
1,392 cells were left free on purpose (the lane register slices, the reset
glue and the constant drivers) and 28 carry feed cells of free logic
matched no unit.

Result
------

The block RAMs and multipliers legalised, and the placer then stayed in
the legalisation of the logic cells:

.. code-block:: text

    Info: Strict legalising 605 cells...
    Info: HPWL after legalise: 428615.125000 (delta: 187411.562500)
    ...
    Info: overlap: COMB=9.8%, FF=7.8%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 52496 cells...

It was stopped after 27 minutes in that step (16.6 minutes of processor
time on a shared machine). A free placement of the same design started
beside it by another branch passed the same step and was routing within 15
minutes of its start.

The static placer's solver spreads the cells over the whole die and does
not see the regions. Only the legaliser tests them, searching around the
solver position with a radius that grows by one tile after every
10 (r + 1) tries, and ripping up placed cells once the radius passes two
tiles. In run 08's free placement, which the same solver produced, 76.6 %
of the 73,283 constrained cells lie outside their new region, geometry
99.9 % at a median of 37 tiles and the walker 95.1 % at 25 tiles (counted
from run 08's placement dump). Each of those cells needs a long search, and
each placement may evict another cell. Run 11 tries the HeAP placer, whose
solver clamps cells into their regions, and run 12 gives the static solver
anchors inside the regions.

=============================  =========================  ===========================
Item                           Run 01                     Run 10
=============================  =========================  ===========================
Regions                        5, overlapping             9, disjoint
Applied                        before packing             after packing
Cells constrained              40,613                     75,525, of them 1,864 by
                                                          neighbour
Span pipelines                 free                       one region each
Region too small               post, 51 EBR in 33 sites   none
Stalled in                     block RAM legalisation     logic legalisation
=============================  =========================  ===========================

Later finding
-------------

Runs 12 and 13 showed that the decisive fault was another. The packer puts
a LUT and the flip-flop it feeds into one slice, and 289 such groups had
their two cells in two disjoint regions, so no site could hold them and
the legaliser never finished. Commit 5577abf keeps every such group in one
region, and with it run 13 legalises in about a minute.

No timing, utilization, crossing or pad register figure exists for this
run, and there is no placement picture, because placement never finished.
