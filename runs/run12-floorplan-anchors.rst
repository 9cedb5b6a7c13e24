Run 12: block RAM and multiplier anchors
========================================

Commit 083a5c1 fixes every DP16KD and MULT18X18D of a region on a
contiguous run of the region's sites before placement, so that the static
placer's solver, which treats placed cells as fixed, pulls each unit's
logic towards its own region. The regions are those of runs 10 and 11. The
netlist is run 08's. Seeds 1 to 4 ran with the static placer, and seed 1
also ran with HeAP.

Result
------

The anchors changed the block RAM step, which now has only the cells
without a group left to legalise, but not the outcome:

.. code-block:: text

    floorplan: pipe0 EBR fixed on sites 2 to 19 of 20
    floorplan: walker EBR fixed on sites 4 to 49 of 52
    floorplan: post_bottom MULT fixed on sites 2 to 7 of 8
    Info: Strict legalising 372 cells...
    Info: HPWL after legalise: 448218.875000 (delta: 0.000000)
    Info: Strict legalising 52496 cells...

Seed 1 stayed in the logic legalisation for 32 minutes before it was
stopped. Seeds 2 and 3 were stopped after 22 minutes in it, and seed 4
after 7 minutes, to free cores for run 13. The HeAP run of seed 1 spent 13
minutes in the first iteration of its main placer without finishing it and
was stopped as well. Run 13's HeAP run, with the fix below, finished that
iteration in 7 minutes.

Cause
-----

Run 12 showed that stranding alone does not explain the stall, since cells
with their block RAMs fixed in the region still never legalised. The
packer pairs a flip-flop with the LUT that feeds it into one slice (13,046
pairs in run 08's log), joins the links of a carry chain, and keeps the
halves of a wide LUT together. When the LUT and the flip-flop carry the
instance prefixes of two units, for example a LUT of the walker feeding an
input register of a pipeline, the pair was constrained to two disjoint
regions. No site satisfies both, and neither legaliser gives up on such a
group: the static placer has no limit, and HeAP stops only after 210
million attempts, which is the failure of run 11 on a walker cell. The
floorplan script of commit 5577abf counts 289 such groups in this netlist
and moves them into one region each (run 13).

=========================  ====================  ====================  ==============
Item                       Run 10                Run 11                Run 12
=========================  ====================  ====================  ==============
Placer                     static                HeAP                  static, HeAP
Anchors                    none                  none                  186 EBR, 47
                                                                       MULT18
Groups split over regions  289                   289                   289
Result                     stopped in logic      failed after          stopped in
                           legalisation          210 million tries     logic
                                                                       legalisation
=========================  ====================  ====================  ==============

The 289 split groups were counted afterwards by the script of commit
5577abf, which assigns cells by the same prefixes as runs 10 to 12.

No timing, utilization, crossing or pad register figure exists for this
run, and there is no placement picture, because placement never finished.
