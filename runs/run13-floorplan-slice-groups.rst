Run 13: slice groups kept in one region
=======================================

Commit 5577abf keeps every group of cells that the packer puts into one
slice in one region. The groups are found from the slice links (a LUT
output to a flip-flop input, carry out to carry in, the wide LUT mux
inputs, and the write ports of distributed RAM), and a group that spans
two regions moves to the region of most of its cells. Block RAMs and
multipliers stay fixed as in run 12. The netlist is run 08's. Seeds 1 to 4
ran side by side with the static placer (``flow/pnr.sh`` with its defaults,
as ``make pnr`` would run it with ``FLOORPLAN=1``), and seed 1 also ran
with HeAP.

Result
------

The fix ended the stall of runs 10 to 12. Every run found and moved the
same groups, and the static placer legalised all logic cells within about
a minute:

.. code-block:: text

    floorplan: 289 slice groups spanned two regions, 289 cells moved to the group's region
    Info: Strict legalising 52496 cells...
    Info: HPWL after legalise: 536145.000000 (delta: 182638.812500)
    Info: Running simulated annealing placer for refinement.
    Info:   at iteration #1: temp = 0.000000, timing cost = 1387, wirelen = 535010
    Info:   at iteration #10: temp = 0.000000, timing cost = 1249, wirelen = 443276

HeAP completed its analytical placement in 20 iterations (1,404 s, of
which 1,114 s in legalisation), where run 12's HeAP run had not finished
its first.

Every run, static and HeAP, then stopped reporting in the annealing
refinement after its tenth iteration. Seed 1 made no further report for
more than 20 minutes, against 25 iterations in 300 s for run 08's free
placement. A stack sample of seeds 1 and 3 shows both processes in the same
short loop under the same caller. The cause was not found before the runs
were stopped, so no run reached routing.

===========================  ====================  =======================
Item                         Run 12                Run 13
===========================  ====================  =======================
Groups split over regions    289                   0
Logic legalisation, static   not finished in 32    about 1 minute, 4 of 4
                             minutes                seeds
HeAP analytical placement    first iteration not   20 iterations, 1,404 s
                             finished in 13 min
Refinement                   not reached           stops reporting after
                                                   iteration 10
Wirelength after legalise    not reached           536,145 to 544,781
                                                   (run 08 free: 382,289)
===========================  ====================  =======================

Later finding: the refinement moves a free cell with a constrained one
without testing the region of the latter, so the 1,420 free cells of this
run could carry constrained cells out of their regions (run 14). With only
the two constant drivers free, run 15 refined past the tenth iteration on
every seed and finished its placement.

The wirelength figures are the static placer's HPWL after legalisation of
seeds 1 to 4, and run 08's is the same figure from its free placement. No
timing, utilization, crossing or pad register figure exists, and there is
no placement picture, because no run reached the placement dump, which is
written after routing.
