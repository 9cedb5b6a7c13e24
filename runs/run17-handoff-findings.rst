Run 17: faults found in the list hand-off specification
========================================================

The changed sections of the list hand-off were read alone, against the
customer requirements, and worked through with concrete cases, which found
twelve faults. This record gives the runs that closed them or left
them open. Every run used the short frame (``LINES`` 48, ``LINES_TOTAL``
93) under Verilator.

LIST_START after the frame interrupt
------------------------------------

At the render frame start the walker applies the whole pending-write log
before it flips ``list_swapped_toggle``, so the back list reads complete
for several microseconds after the frame interrupt when the log is long.
A host that sends LIST_START at once is refused. The interface now has a
section "Starting a list" with the polls a host must make and the bound
from the frame start to STATUS idle (6.0 us for 512 entries, derived, not
measured). The testbench's ``sync`` already polled STATUS while it read
complete, so no directed script had shown the refusal. ``list_start`` now
also polls CREDIT and STATUS, and ``+list_start_wait=0`` removes both
polls. With that plusarg the new script fails as a host without the polls
would, which ``make tb-host-poll-bad`` checks:

.. code-block:: text

    panel: FAIL render frame 3 has 38400 pixels that differ from capture 1
    host: FAIL read 1 of 0002: expected 00000000, got 00000180

The fields of ``list_complete``
-------------------------------

``complete_half``, ``complete_base`` and ``complete_count`` were cleared by
``rst_ctl``. A walker whose synchronizer had already taken
``list_complete`` high before the reset could then swap with a log count
of zero. The three registers now have no reset and load only on the rise
of ``list_complete``. The host unit testbench resets clk_ctl with a list
waiting and compares the fields. On the previous RTL that check failed
under both simulators:

.. code-block:: text

    FAIL complete fields hold through a clk_ctl reset (at 865950000)
    unit-host: 343 passed, 2 failed

Resets in the last 32 lines
---------------------------

The model already marks the render frame in progress, not the panel frame
in which the reset happens, and only the specification's sentence was
wrong. Three scripts place a soft reset of clk_render, clk_mem and clk_pix
12 lines after the render frame start, with ``place_before 1F530``, which
needed the placement limit raised from FFFF to FFFFF cycles. They pass. To
see that the clk_render script can fail, it was run against the model
output of the same script without the reset, which compares render frame
2:

.. code-block:: text

    panel: FAIL render frame 2 has 6731 pixels that differ from capture 1
    tb: 48 color cache underflows, 48 of them in lines the ledger has on time

Results
-------

==================================================  =======================  =======================
Command                                             Before                   After
==================================================  =======================  =======================
``make -f mk/host.mk unit-host``                    343 passed, 2 failed     349 passed, 0 failed
``make tb-host-poll-bad``                           no target                rejected as expected
``make tb-ci JOBS=3``                               16 of 16 (run 09)        22 passed, 1 listed miss
``make cmodel-test``                                not run                  66 passed, 0 failed
``make lint``                                       not run                  passed
``make check-docs``                                 not run                  21 passed, 0 failed
``make -f mk/host.mk unit-host-mutants``            10 of 10 (run 09)        13 caught, 0 missed
``make tb-four-state``                              not run                  passed, 0 unknown control outputs
==================================================  =======================  =======================

The ``before`` column of ``unit-host`` is the new testbench on the RTL
before the change.

Open and unchecked
------------------

A clk_ctl reset during the shadow replay stops the replay, and reads of
render state then return values from before the swap.
``list_ctl_reset_in_replay`` shows it (PALETTE 0x100 reads 3e0 where the
model expects 7c00) and is a listed miss. An acknowledge lost in the reset
is not counted in SWAPS, which was found by reasoning and has no test.

The sweeps of the meeting rows added to the interface (a clk_ctl reset
against the walker's sample, the watchdog or a clk_mem reset in the
completion cycle, STATUS bits at a swap, a render state read during the
replay, a read during a clk_ctl reset) were not written. Their outcomes
come from the RTL as read, not from a run. The new scripts
``list_restart_with_log`` and ``list_data_after_refused_start`` pass, but
were not seen to fail on a bad input. The host unit check of a committed
texture burst through SOFT_RESET bit 4 passes and was not run against a
faulty copy either.

Not run here: ``make model`` (the Murphi model still empties every
crossing at a reset, so it cannot reach the stale ``list_complete`` of the
fields fault), the swap sweep, ``unit-walker`` (the walker was not
changed), and every place and route run, so the routed bound of
``list_complete`` has no new figure. In the four-state run the three
fields are unknown until the first list completes, and the walker ignores
them while ``list_complete`` is low.
