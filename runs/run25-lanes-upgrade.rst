Run 25: lane floorplan with the stencil upgrade
===============================================

The lane floorplan of run 19 (regions for the four span pipelines and their
texel lanes, pinned EBR and MULT18 sites, every other cell free) was placed
again with the RTL of the stencil upgrade. The netlist was synthesized at
commit 966b374, whose RTL is that of commit 4c45204 (shadow polygons in
geometry, walker, pipelines and post, the host replay kept through a
clk_ctl reset, and the texel arbiter of run 23). The LPF, the PLL settings
of ``clock_gen`` and the pins are those of release 1.0 (``git diff 33a6958
-- constraints rtl/top/clock_gen.sv`` is empty). Every run used
``make pnr-seeds FLOORPLAN=lanes``, the static placer and router1 with no
allow-fail option, two seeds side by side on a machine shared with other
runs.

All four seeds meet every clock with no hold violation, every routed
crossing is within its bound, and every SRAM pin has its I/O logic. The
region check fails on every seed, as in run 19: nextpnr leaves a few
constrained cells outside their regions.

=====  ==========  ========  =======  =========  =======  ======  =========  ===========
Seed   clk_render  clk_mem   clk_ctl  qspi_sclk  clk_pix  Hold    Crossings  Regions
=====  ==========  ========  =======  =========  =======  ======  =========  ===========
1      104.26      144.59    60.25    87.34      120.11   met     27 of 27   1 of 8 held
2      102.88      141.60    61.28    90.61      107.19   met     27 of 27   2 of 8 held
3      97.64       140.08    60.97    90.01      116.25   met     27 of 27   3 of 8 held
4      96.47       146.28    60.44    98.27      114.06   met     27 of 27   4 of 8 held
=====  ==========  ========  =======  =========  =======  ======  =========  ===========

Figures are MHz against 90, 125, 50, 50 and 33.33. A region that is not
held has between 1 and 12 of its 700 to 8,040 cells outside it, at most 8
tiles away (seed 1, lane 0).

Against run 19, before the upgrade, clk_render rose from 97.87 and 95.54
MHz to 104.26 and 102.88 MHz on seeds 1 and 2. The same netlist placed
freely on seeds 1 to 4 met every clock too, with clk_render at 96.45,
92.27 (seed 3) and 99.34 MHz, the worst path in post's copy control, so the
lane regions leave clk_render more margin than free placement on this
netlist.

::

    check_timing: PASS clk_render   104.26 MHz at   90.00 MHz (+15.8 %)
    check_timing: PASS clk_mem      144.59 MHz at  125.00 MHz (+15.7 %)
    check_timing: hold: no violation reported
    check_crossings: 27 passed, 0 failed
    check_pad_registers: 15 passed, 0 failed
    check_regions: FAIL lane0       785 inside,     1 outside, farthest 8 tiles
    check_regions: 1 passed, 7 failed

Not checked here: the bitstream and flash image of these placements, and
the frames, which do not depend on placement. The free placement of the
same RTL is run 26.

Placement pictures
------------------

Each tile takes the colour of the unit with most cells in it, with the
legend of run 19 (red memory unit, vermilion pipeline 0, pink pipeline 1,
yellow pipeline 2, blue pipeline 3, green walker, sky blue geometry, orange
host port, lavender post, grey other).

Seed 1:

.. image:: run25-lanes-seed1.png

Seed 2:

.. image:: run25-lanes-seed2.png

Seed 3:

.. image:: run25-lanes-seed3.png

Seed 4:

.. image:: run25-lanes-seed4.png
