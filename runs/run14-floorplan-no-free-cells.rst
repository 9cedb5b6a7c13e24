Run 14: no free fabric cell
===========================

Run 13 legalised, but the annealing refinement then stopped reporting
after its tenth iteration on every run. The refinement picks a new site
for a cell inside that cell's region and swaps it with whatever cell sits
there, and it tests the region of the cell that moves, not of the one that
is swapped back. Run 13 left 1,420 cells free (the lane register slices,
the reset glue and the constant drivers). A free cell could therefore
carry a constrained cell out of its region, and the search for a site
near such a cell, in a window that shrinks to three tiles, then finds no
site of its region where the region is a union of rectangles. This was
read from the placer, not observed in the run.

Commit 350704d leaves no fabric cell free. The request slices of a lane go
to its pipeline and the return slices to the texel edge, so that the long
hop between them starts and ends at registers, and the reset glue and the
constant drivers go to host_geometry.

Result
------

The logic legalisation stalled again, on all four seeds:

.. code-block:: text

    floorplan: 289 slice groups spanned two regions, 289 cells moved to the group's region
    Info: Strict legalising 372 cells...
    Info: HPWL after legalise: 429806.437500 (delta: 0.000000)
    Info: Strict legalising 52496 cells...

The runs were stopped after 9 minutes in that step. The only cells whose
region changed against run 13, where this step took about a minute, are
the lane slices, the reset glue and the two constant drivers. The constant
driver is a LUT, and the packer pairs a LUT with a flip-flop on its
output. The reset synchronizers of the pipelines take a constant D input,
so a constant driver fixed in host_geometry and paired with a pipeline's
synchronizer has no legal site. This is the likely cause, and run 15
leaves the two constant drivers free again.

=================================  ===================  ===================
Item                               Run 13               Run 14
=================================  ===================  ===================
Free fabric cells                  1,420                0
Logic legalisation                 about 1 minute       not finished in 9
                                                        minutes
=================================  ===================  ===================

No timing, utilization, crossing or pad register figure exists for this
run, and there is no placement picture, because placement never finished.
