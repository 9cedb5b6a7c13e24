Run 31: soft resets announced to the neighbours
===============================================

After run 29 a neighbour learned of a soft reset two to three cycles of its
own clock after the domain had entered it, because both the domain and the
neighbour took the same hold through synchronizers in turn. In those cycles
a port into the domain could still take a transfer, for example
``texw_ready``, ``treq_ready`` or the write side of a return FIFO in
``clk_mem``, so a port accepted transfers while the logic behind it was in
reset. The specification stated this as an exception to its own rule, and
``mem_tb`` marked the words taken then as unknown.

``reset_ctrl`` now raises an announce for the domain on the soft request and
the domain hold 8 ``clk_osc`` cycles (320 ns) later, and both fall on the
same edge. The count was extended by the 8 cycles, so every domain reset is
as long as before. Every neighbour sees the domain held from the announce
until the domain reset has ended, as the OR of two synchronizers in its own
clock, one for the announce and one for the reset. This applies to both
sides of every ``async_fifo`` (new inputs ``wr_announce`` and
``rd_announce``), to the neighbour-reset synchronizers of the memory unit and
to the lane pipeline reset, ``rst_mem_ctl`` and ``rst_any_ctl`` of the top
level. The lane pipeline reset is registered after the OR, so one flop still
drives its net. The clock and reset plan derives the lead (120 ns needed for
a ``clk_ctl`` neighbour, 320 ns given).

Results
-------

"Before" is the RTL of run 30 (commit 4992362). Its placement figures are
those of run 29, whose RTL is the same.

===========================================  ==========================  ==========================
Measure                                      Before                      After
===========================================  ==========================  ==========================
``make unit-mem``, with no transfer allowed  24 passed, 37 failed        61 passed, 0 failed
while the logic behind a port is in reset
``async_fifo_tb`` with the same rule         7 passed, 4 failed per      11 passed, 0 failed per
                                             simulator                   simulator
``make unit-cdc``                            47 passed, 8 failed         55 passed, 0 failed
``make check-netlist-crossings``             110 passed, 0 failed        128 passed, 0 failed
                                             (run 29)                    (110 cells, 752 paths)
``make check-reset-assertion``               2,638 passed, 0 failed      2,692 passed, 0 failed
                                             (run 29)
``make unit-host``, ``unit-walker``,          not run                     543, 96,891 and 201 passed,
``unit-post``                                                            0 failed
``make tb-ci JOBS=2`` (Verilator)            not run                     43 passed, 1 listed miss,
                                                                         in 22 min
``make tb-four-state`` (Icarus)              not run                     6 passed, 0 failed, 0
                                                                         unknown control outputs
LUT4, TRELLIS_FF, CCU2C after synthesis      26,379, 41,451, 4,701       26,546, 41,561, 4,714
seed 1, lane floorplan: clk_render,          98.68, 137.95, 68.57,       95.28, 148.94, 64.47,
clk_mem, clk_ctl, qspi_sclk, clk_pix (MHz)   96.98, 112.56               90.24, 114.82
seed 1: hold, routed crossings               met, 27 of 27               met, 28 of 28
seed 1: lane regions held                    1 of 8                      1 of 8
===========================================  ==========================  ==========================

The first failing lines of ``mem_tb`` on the RTL of run 30 under Verilator:

::

    492814000 ERROR request FIFO 1 read side took a word while the other side is in reset
    492814000 ERROR return FIFO 1 write side took a word while the other side is in reset
    537734000 ERROR render port accepted a transfer while clk_mem is in reset
    564122000 ERROR geometry return FIFO write side took a word while the other side is in reset

and of ``async_fifo_tb``, in the write-reset, read-reset, overlapping and
drain cases:

::

    error at 253938492 ps: read side not empty while a reset is asserted

The placement of seed 1:

::

    check_timing: PASS clk_render    95.28 MHz at   90.00 MHz (+5.9 %)
    check_timing: PASS clk_mem      148.94 MHz at  125.00 MHz (+19.2 %)
    check_timing: hold: no violation reported
    check_crossings: ok    clk_osc -> clk_render   1.82 ns of  11.11 ns
    check_crossings: 28 passed, 0 failed

The new crossing pair is ``clk_osc`` into ``clk_render``, ``clk_mem`` and
``clk_ctl`` through the announce synchronizers, which the routed check now
sees alongside the holds. The worst ``clk_render`` path is in post's copy
control and the worst ``clk_mem`` path is a pointer of ``geom_fifo``, so
neither runs through the new reset logic. ``clk_render`` lost 3.4 MHz and
``clk_mem`` gained 11.0 MHz against run 29 on the same seed, within the
spread between seeds that run 29 saw.

``reset_ctrl_tb`` checks that each announce leads its reset by at least 8
``clk_osc`` cycles and ends within it. With ``ANNOUNCE_CYCLES`` set to 0 in
the instance, it fails every soft reset case with "soft reset asserted too
soon after its announce".

The listed miss ``list_mem_reset_at_completion`` still fails with "the
meeting mem_reset_complete of +meeting was never seen". The clk_mem reset
reaches ``clk_ctl`` in the cycle in which ``list_complete`` rises, one cycle
after the completion, as its listed reason says.

``make tb-ci`` ran with two jobs rather than four, to keep the number of
heavy processes within the limit of the shared machine while the placement
ran. Not checked here: seeds 2 to 4, free placement, the netlist smoke test and
the planted faults of ``mem_mutants.py``. ``pulse_sync`` takes no announce,
because its only users run on resets that are never soft.
