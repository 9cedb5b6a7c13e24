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

