Run 15: constant drivers free, every other cell in its region
=============================================================

Commit 3afd327 leaves only the two constant drivers free and constrains
every other fabric cell, with the lane slices, the reset glue and the slice
groups placed as in run 14. The netlist is run 08's (commit 52de5f9).
Seeds 1 to 4 ran side by side with the static placer through
``flow/pnr.sh`` with its defaults, which is what ``make pnr`` runs with
``FLOORPLAN=1``.

Result
------

For the first time the whole design legalised inside the regions, on all
four seeds, and the annealing refinement went past the tenth iteration
where run 13 had stopped:

.. code-block:: text

    floorplan: 289 slice groups spanned two regions, 289 cells moved to the group's region
    Info: Strict legalising 52496 cells...
    Info: HPWL after legalise: 546659.000000 (delta: 189260.812500)
    Info:   at iteration #10: temp = 0.000000, timing cost = 947, wirelen = 454112
    Info:   at iteration #30: temp = 0.000000, timing cost = 851, wirelen = 439283

This confirms the causes found in runs 13 and 14. A constant driver held
in one region stalls the legalisation, and a free cell lets the
refinement carry constrained cells out of their regions.

==============================  ============  ============  ============  ============
Item                            Seed 1        Seed 2        Seed 3        Seed 4
==============================  ============  ============  ============  ============
HPWL after legalise             546,659       548,082       549,692       550,105
Wirelength at iteration 30      439,283       437,757       436,843       435,797
==============================  ============  ============  ============  ============

Run 08's free placement ended its refinement at a wirelength of 342,848
after 25 iterations. The floorplan costs 27 to 28 % more wirelength at
this point of the refinement.

Timing after placement
----------------------

The refinement ended after 426 to 628 s. nextpnr's estimate after
placement, before routing, misses clk_render and clk_mem on every seed by
far more than run 08's free placement did (its seed 1 estimate is in the
last column):

==========  ==========  ========  ========  ========  ========  ========
Clock       Target MHz  Seed 1    Seed 2    Seed 3    Seed 4    Run 08
==========  ==========  ========  ========  ========  ========  ========
clk_osc     25.00       134.54    136.93    162.21    122.71    284.82
qspi_sclk   50.00       148.81    145.14    141.46    140.10    91.73
clk_ctl     50.00       55.73     57.95     53.49     56.53     60.58
clk_render  90.00       56.64     60.90     56.40     61.38     78.71
clk_mem     125.00      53.78     54.88     54.69     54.32     110.49
clk_pix     33.33       66.68     77.59     77.59     77.96     100.88
==========  ==========  ========  ========  ========  ========  ========

Routing
-------

Routing with router1 was far slower than on the free placement, where it
took 534 s in run 08. The runs were stopped to close the day's work with
the router still at these lines (routed arcs, arcs still to route, and the
elapsed router time in seconds in the last column):

.. code-block:: text

    seed 1  Info:     130000 |    30892      98590 |  438   561 |    109187|       7.02     425.21|
    seed 2  Info:     139000 |    34510     103901 |  332   652 |    106622|       5.21     431.96|
    seed 3  Info:     163000 |    43104     119089 |  305   688 |     98072|       4.68     632.48|
    seed 4  Info:      44000 |    10236      33763 |  171   829 |    152967|       2.36     498.22|

No routed timing, hold check, crossing bound, pad register check,
utilization report or placement picture exists for this run, because the
placement dump and the reports are written after routing. The estimate
above is the only timing figure of the floorplan.

Likely cause of the miss
------------------------

The estimate names no path, so the cause is not shown by this run. Two
reads of the floorplan fit the figures. The memory unit is split across
the die, with its list side on the right edge and everything else,
including its clk_mem reset synchronizers, on the left edge, so any
clk_mem path shared by the two sides crosses about 115 tiles in an 8 ns
period. In clk_render, the walker on the right feeds the four span
pipelines and each pipeline reaches its crossing FIFO on the left edge
through a single long hop, where the free placement could put the lane
slices halfway.
