Run 11: disjoint floorplan, HeAP placer
=======================================

This run placed the netlist of run 08 on the floorplan of commit 02a8247,
as run 10 did, but with ``PLACER=heap`` and seed 1. HeAP was chosen because
its solver clamps every constrained cell into the bounding box of its
region after each solve, where the static placer's solver ignores regions
(run 10). Seed 2 was started beside it and stopped to free a core for run
12.

Result
------

The initial placement finished and the run then spent 28 minutes
in the first iteration of the main placer before it failed:

.. code-block:: text

    Info:     at initial placer iter 3, wirelen = 150054
    Info: Running main analytical placer, max placement attempts per cell = 210368899.
    ERROR: Unable to find legal placement for cell 'walk.writer.load_end_LUT4_Z_D_...'
      of type 'TRELLIS_COMB' after 210368900 attempts, check constraints and utilisation.

The walker region was 57 % full of LUTs and 63 % of flip-flops, so the
error is not one of capacity. HeAP's legaliser searches around the cell's
spread position with a radius that is capped at half the size of the
region's bounding box, and drops every site outside the region without
moving the search towards it. The spreader, which does not see regions,
had moved the cell where that window holds no walker site. The walker
region is a union of two rectangles (tiles 100 to 120 over rows 40 to 69,
and 75 to 120 over rows 70 to 93), so its bounding box also covers a corner
of pipeline 3's region, and a clamped cell can sit there. The texel and
list regions, six and four tiles wide, give a window of only three and two
tiles. HeAP was not tried again, and run 12 returns to the static placer.

=========================  ====================  ====================
Item                       Run 10                Run 11
=========================  ====================  ====================
Placer                     static                HeAP
Regions                    commit 02a8247        commit 02a8247
Legalisation               stopped after 27 min  failed after 28 min
                           with logic cells      with a walker cell
=========================  ====================  ====================

Later finding
-------------

Runs 12 and 13 showed that the decisive fault was another. The packer puts
a LUT and the flip-flop it feeds into one slice, and 289 such groups had
their two cells in two disjoint regions, so no site could hold them and
the legaliser never finished. Commit 5577abf keeps every such group in one
region, and with it run 13 legalises in about a minute.

No timing, utilization, crossing or pad register figure exists for this
run, and there is no placement picture, because placement never finished.
