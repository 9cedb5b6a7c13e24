Run 28: asynchronous assertion of the soft resets
===================================================

A soft reset reaches its domain at any point of the domain's clock cycle.
``reset_ctrl`` counts each soft hold in a ``clk_osc`` register and asserts
the domain reset through the asynchronous reset of the domain's
synchronizer, so the reset clears a register such as the walker's
``alive`` and ``state`` between two edges of ``clk_render``. Registers that
survive the reset (``front_half``, ``list_swapped_toggle``) take their next
value from those registers, and the two groups can see the reset on
different edges. Zero-delay simulation cannot place a reset inside a clock
edge, so the test is a check over a generic netlist of the RTL,
``make check-reset-assertion``. It fails on every flop whose asynchronous
reset, set or load can change without an edge of the flop's own clock, other
than from the pin, the PLL locks, three listed ``clk_osc`` registers and the
QSPI exceptions.

The run used the RTL of d17b043, with the check at 2a8b78d, which changes no
RTL. The check names the four domain synchronizers of ``reset_ctrl`` as the
cause and every register that they clear through a reset of its own clock:

.. code-block:: text

    check-reset-assertion: FAIL resets.render_reset_sync.chain (clk_render, 2 bits) asserted asynchronously by resets.g_hold[1].hold (clk_osc)
    check-reset-assertion: FAIL resets.ctl_reset_sync.chain (clk_ctl, 2 bits) asserted asynchronously by resets.g_hold[0].hold (clk_osc)
    check-reset-assertion: FAIL walk.alive (clk_render, 1 bits) asserted asynchronously by resets.g_hold[1].hold (clk_osc) through resets.render_reset_sync.chain
    check-reset-assertion: FAIL host.ctl.ctl_running (clk_ctl, 1 bits) asserted asynchronously by resets.g_hold[0].hold (clk_osc) through resets.ctl_reset_sync.chain
    check-reset-assertion: FAIL mem.core.texw_head_buffer.second_valid (clk_mem, 1 bits) asserted asynchronously by resets.ctl_reset_sync.chain (clk_ctl), resets.g_hold[0].hold (clk_osc), resets.g_hold[2].hold (clk_osc) through mem.core.ctl_reset_sync.chain, resets.mem_reset_sync.chain
    check-reset-assertion: 1392 passed, 1184 failed

Beyond the four domain synchronizers, 49 register groups take a reset from
another clock directly:

* The reset synchronizers on both sides of every ``async_fifo`` (the
  geometry, texture write, walker and lane FIFOs), which assert the other
  side's reset into their own clock at once.
* The memory unit's copies of the neighbour resets (``ctl_reset_sync``,
  ``render_reset_sync``, ``mem_ctl_sync``, ``mem_render_sync``), the lanes'
  ``request_reset_sync`` and ``return_reset_sync``, and each span
  pipeline's ``reset_sync``, which takes ``rst_mem``.
* ``finish.panel.hard_reset_sync`` in ``clk_pix``, reset from
  ``render_hard_sync`` in ``clk_render``, and the ``clk_osc`` side of the
  four soft-reset ``pulse_sync`` cells, reset from ``ctl_base_sync`` in
  ``clk_ctl``. Both sources assert only from the pin and the locks, so these
  two assert only on a hard reset. They still fail, because the rule admits
  hard-only registers in ``clk_osc`` alone.

The check also lists 98 registers (186 pairs of register and source) that
keep their state through one of these resets and take data from a register
that it clears. They include the cases that the walker's swap depends on:

.. code-block:: text

    check-reset-assertion: walk.front_half (clk_render) takes data from walk.state, which resets.g_hold[1].hold clears asynchronously
    check-reset-assertion: walk.list_swapped_toggle (clk_render) takes data from walk.state, which resets.g_hold[1].hold clears asynchronously
    check-reset-assertion: host.ctl.swap_owed (clk_ctl) takes data from host.ctl.ctl_running, which resets.g_hold[0].hold clears asynchronously
    check-reset-assertion: mem.core.texture.cmd_write (clk_mem) takes data from mem.core.write_valid, which resets.ctl_reset_sync.chain clears asynchronously

The QSPI registers fail only through ``resets.g_hold[0].hold`` by way of
``host.ctl.hold``. Their CS_N frame reset and the framing hold are the
listed exceptions.

To see what the domain synchronizers leave, the check was also run on a
copy of the RTL, not committed, in which the four synchronizers of
``reset_ctrl`` take their hold as data (``.rst(hard_reset |
ctl_base_hold), .d(domain_hold[...])``) and nothing else is changed. It was
then run on the RTL of a25cdf7, where every soft reset and every
neighbour's hold reaches a domain as data through a synchronizer of its
clock.

==============================  ==============  ==============  ==============
Result                          RTL of d17b043  Copy with the   RTL of a25cdf7
                                                hold as data
==============================  ==============  ==============  ==============
register groups passed          1,392           2,073           2,637
register groups failed          1,184           503             0
failing directly                53              49              0
registers that keep their       98 (186 pairs)  76 (86 pairs)   0
state and take cleared data
QSPI groups under exceptions    0               36              36
run time                        7.2 s           not timed       6.5 s
==============================  ==============  ==============  ==============

In the copy the walker's swap registers and ``host.ctl.swap_owed`` are no
longer listed. What remains comes from the neighbour resets that the
crossing FIFOs, the memory unit and the span pipelines assert into their own
clocks at once, among them ``mem.core.texture.cmd_write``, which takes data
from ``mem.core.write_valid`` that a ``clk_ctl`` reset clears through
``mem.core.ctl_reset_sync``. The two hard-only registers above also remain.

``make check-reset-assertion-bad`` passed, 6 passed and 0 failed, in 1.5 s.
The failure on the RTL of d17b043 is listed as
``ci-checks/check-reset-assertion``, and the entry must go once the RTL of
a25cdf7 is in, because the listed check then passes. The check sees
structure only, so the recovery and removal timing of the reset releases is
not checked here.
