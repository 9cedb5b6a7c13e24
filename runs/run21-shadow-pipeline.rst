Run 21: span pipeline with the shadow stencil
=============================================

Commit aca3b33, the first with the stencil rule in the span pipelines.
Yosys 0.69 and nextpnr-ecp5 0.11.1, the commands of the span pipeline
chapter: ``make unit-sizes``, ``make synth-pipe``, ``make pnr-pipe-seeds``
with ``PIPE_SEEDS="1 2"`` and then ``PIPE_SEEDS="3 4"`` (two placements at a
time on a shared machine), and ``make unit-pipe`` at commit 7767e89 (same
RTL), after the model's shadow support was merged.
``tb/unit/pipe_mutants.py --only`` ran the planted-fault rows named below.

The first version built the shadow's reach with a gate in front of the
adder, and it took 3,037 LUT4 in the design for pipeline 0 (+6.8 %). The
offset of an ordinary fragment is now cleared through the reset of its
register, a stage earlier, which gave back 15 LUT4 out of context for 16
flip-flops. A pre-merge of the two older forwarded words in H4, which
would put a multiplexer behind the line buffer's read data, saved only 9
LUT4 out of context and was not kept.

::

    unit_sizes: pass span pipeline 0 LUT4 total: 3016 against 2844 (+6.0 %, limit 3128.4)
    unit_sizes: pass span pipeline 0 TRELLIS_FF: 4613 against 4564 (+1.1 %, limit 5020.4)
    unit_sizes: pass span pipeline 0 DP16KD: 18 against 18 (+0.0 %, limit 19.8)
    unit_sizes: pass span pipeline 0 MULT18X18D: 6 against 6 (+0.0 %, limit 6.6)
    unit_sizes: pass span pipeline 1 LUT4 total: 3014 against 2859 (+5.4 %, limit 3144.9)
    unit_sizes: pass post-processing LUT4 total: 2054 against 2052 (+0.1 %, limit 2257.2)
    unit_sizes: 20 passed, 0 failed

    pnr-pipe-seeds: seed 1 met: Info: Max frequency for clock 'clk_render': 134.73 MHz (PASS at 120.00 MHz)
    pnr-pipe-seeds: seed 2 met: Info: Max frequency for clock 'clk_render': 144.45 MHz (PASS at 120.00 MHz)
    pnr-pipe-seeds: seed 3 met: Info: Max frequency for clock 'clk_render': 135.61 MHz (PASS at 120.00 MHz)
    pnr-pipe-seeds: seed 4 met: Info: Max frequency for clock 'clk_render': 150.31 MHz (PASS at 120.00 MHz)
    Info:           TRELLIS_COMB:    3262/  83640     3%

    unit-pipe: shadow.verilator
      same pixel within four cycles, ordinary then shadow at 1 to 4: 12 12 12 4
      same pixel within four cycles, shadow then ordinary at 1 to 4: 14 8 4 2
      shadow between two ordinary fragments inside the window: 17
      22 passed, 0 failed
    unit-pipe: scene.verilator
      243 passed, 0 failed
    unit-pipe: 1210 passed, 0 failed

    mutant  0 depth test strict: caught (223 passed, 43 failed; ...)
    mutant  1 no depth forward from one ahead: caught (265 passed, 1 failed; ...)
    mutant  2 no depth forward from three ahead: caught (265 passed, 1 failed; ...)
    mutant 27 shadow without its depth offset: caught (269 passed, 1 failed; ...)
    mutant 28 shadow writes its own fields: caught (228 passed, 38 failed; ...)
    mutant 29 ordinary write keeps the stencil: caught (236 passed, 30 failed; ...)

=================================  ==========================  ==========================
Figure                             c6770d3 (run 20) or         aca3b33
                                   fdd71e3 (out of context)
=================================  ==========================  ==========================
LUT4 in the design, pipeline 0     2,844                       3,016
LUT4 in the design, pipelines 1-3  2,859                       3,014
Flip-flops in the design           4,564                       4,613
EBR, MULT18X18D                    18, 6                       18, 6
TRELLIS_COMB, out of context       3,092                       3,262
Fmax seeds 1 to 4 (MHz)            143.08, 140.86, 142.09,     134.73, 144.45, 135.61,
                                   139.59                      150.31
=================================  ==========================  ==========================

Every seed's critical path ends at ``load_span``, as before: seed 1 from
the pair state through ``span_ready`` (1.08 ns of logic, 5.95 ns of
routing), seeds 2 to 4 from ``alloc_18`` through the request count and
``request_room_next`` (2.59 to 2.61 ns of logic).

Two faults were planted by hand in copies of the pipeline, which were not
committed, and run under Icarus. Forwarding only the depth of the three
writes ahead failed the shadow window run in 9 pixels of each pair (a
shadow one cycle behind an ordinary fragment wrote back the stale word,
``got 0000003e90000000 expected 0040003e99257fff`` at x 12) and the
directed run in 4 pixels of its forwarding groups. Forwarding a shadow's
own depth failed the shadow window run in 10 pixels of each pair and the
directed run in 16.

The planted-fault table of ``tb/unit/pipe_mutants.py`` had three rows on
lines that the stencil rewrote (the depth test and the forwarding from one
and from three ahead). Their anchors now follow the new lines, and three
rows were added for the stencil: a shadow without its offset, a shadow that
writes its own fields and an ordinary write that keeps the stencil bit. The
offset row survived the directed run at first, because no directed shadow
lay inside its offset, so the directed run gained test 17 (shadows one step
inside and one step beyond the offset) and the row was then caught. The
other 24 rows were not rerun.

Not checked here: the whole device was not placed and routed, so the
upgrade's closure in the full design and in the floorplan is open, and
post-processing is changed on another branch and measured there.
