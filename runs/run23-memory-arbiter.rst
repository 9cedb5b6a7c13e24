Run 23: texel arbiter out of context
====================================

The memory unit alone missed its clk_mem aim of 166.7 MHz, a third above
125 MHz, with the release RTL. The core (``mem_core``, pads left out) was
synthesized and routed out of context with ``nextpnr-ecp5 --placer static``
on seeds 1 to 4 (nextpnr 0.11.1, yosys 0.69), first on the release commit
33a6958, then on 6309ca3, where this work started, and then on the changed
arbiter.

Cause
-----

The release figures came back exactly: 161.71, 161.50, 177.37 and 160.80
MHz. On seeds 1, 2 and 4 the worst path runs from a head buffer's pair
number through the oldest-pair comparison and the grant into the command
address:

.. code-block:: text

    clk_mem 6.19 ns, 2.15 logic + 4.04 routing, seed 1 at 33a6958
      g_lane[1].request_head_buffer.head_data -> comparator carry chain
      -> winner (2 LUTs) -> address mux (2 LUTs) -> texture.cmd_addr

The grant needs the valid bit of every other head beside three comparisons,
seven inputs, so it takes two LUTs behind the carry chain, and the spacing
count of host writes (a six-bit compare with zero) sits in front of the
read slot. On 6309ca3 the same logic reaches 173.91, 174.37, 170.91 and
174.70 MHz against 166.67 MHz. That commit only shares the Gray-code
encoder and decoder of the crossing FIFOs, which moves the placement, and
the arbiter path is still the worst one on seeds 1 and 2 (5.75 ns, 1.97
logic and 3.78 routing). The figure of this path therefore depends on the
placement more than on the logic around it.

Fix
---

Each pair of lanes i < j is now ordered by one subtraction, ``{valid i,
pair j} - {valid j, pair i}``, whose borrow puts lane j first. A head that
is not valid goes last, every operand bit comes from a flop, and the grant
is one LUT behind the chain. The end of the write spacing is kept in a flop
(``write_spaced``). The rule and every latency are unchanged: a bounded
equivalence check (yosys ``miter -equiv`` and ``sat -seq 90`` from reset)
of the old and new ``mem_texture`` found no difference in any output over
90 clk_mem cycles, and the same check fails at once when the pair operands
are swapped. The check was run by hand against ``mem_texture`` of 6309ca3
and is not kept in the repository.

The subtraction reads the pair of every head, valid or not. An empty head
used to load whatever its FIFO offered, unwritten words at first, and under
Icarus the unknown bits made the grants unknown and 6 of the 20 unit cases
failed. A head buffer with no entry to take now clears its head.

============  ========  ========  ========  ========  ==========================
Variant       Seed 1    Seed 2    Seed 3    Seed 4    Worst path
============  ========  ========  ========  ========  ==========================
6309ca3       173.91    174.37    170.91    174.70    arbiter on seeds 1 and 2
8b414df       175.04    175.62    178.83    182.48    crossing FIFO pointers
============  ========  ========  ========  ========  ==========================

On 8b414df clk_render reaches 175.01, 170.33, 169.55 and 162.44 MHz and
clk_ctl 166.58, 170.91, 168.83 and 181.88 MHz.

The first form of the fix subtracted ``{!valid, pair}`` and routed at
178.67, 172.62, 175.16 and 173.16 MHz, but it put an inverter LUT in front
of the chain, so the operands were crossed as above. Three other forms were
routed on the working tree and dropped, each worse than 6309ca3:

* the order of every two heads kept in a flop and reloaded from the pair
  numbers that the heads take next, so the grant had no comparator (166.31
  to 168.46 MHz). The reload then crosses from the FIFO heads of two lanes
  through a comparator and a select into the flop, six LUTs.
* the same with the reload chosen per grant outcome (146.07 to 158.98 MHz)
* the comparison written as ``{!valid, pair} <=``, which yosys built as a
  short chain and an equality tree of LUTs (152.70 to 166.89 MHz)

Checks
------

===============================  =============================================
Command                          Result
===============================  =============================================
``make pnr-mem-seeds``           4 of 4 seeds meet every clock (table above)
``make unit-mem``                61 passed, 0 failed: 20 of 20 cases under
                                 Verilator, Verilator with four-word list
                                 return FIFOs and Icarus, and the unit lint
``make lint``                    clean
``make unit-mem-mutants``        13 of 13 planted faults caught
``make tb-ci JOBS=2``            22 of 23 directed scripts match the model on
                                 short frames; the 23rd is the listed miss
                                 list_ctl_reset_in_replay
===============================  =============================================

The planted-fault table did not build before this run, because the script
left out the shared Gray-code files that the crossing FIFO now needs. The
two arbiter faults and the spacing fault follow their rewritten lines: "by
pipeline number only" zeroes both pair operands, "serves the highest pair"
swaps them, and "host writes without spacing" drops ``write_spaced``.

The make target now judges only the figures after routing, as run 16 found
that the placer's estimate failed seed 3 although the routed figure passed,
and its clk_mem target is 166.67 MHz instead of 160.

Not run here: the whole device (``make pnr-seeds``), the netlist crossing
check, ``make full-frames``, the four-state run and the netlist smoke test.
The release figures of run 18 therefore still come from the arbiter before
this change.
