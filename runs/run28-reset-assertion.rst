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

The run used the RTL of d17b043, with the check at 0c11199, which changes no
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

The QSPI registers fail only through ``resets.g_hold[0].hold`` by way of
``host.ctl.hold``. Their CS_N frame reset and the framing hold are the
listed exceptions.

========================================  ==============================  ==============================
Check                                     RTL of d17b043                  Fixed RTL
========================================  ==============================  ==============================
``make check-reset-assertion``            1,392 passed, 1,184 failed      not run
                                          (6.8 s)
``make check-reset-assertion-bad``        5 passed, 0 failed (1.1 s)      not run
========================================  ==============================  ==============================

The failure is listed as ``ci-checks/check-reset-assertion`` until the
domain resets are asserted in their own clocks. The check was not run on
any fixed RTL. It sees structure only, so the recovery and removal timing
of the reset releases is not checked here.
