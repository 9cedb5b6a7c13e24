Run 27: clk_ctl reset in the shadow replay and the untested outcomes of the host port
======================================================================================

A soft reset of clk_ctl during the shadow replay of a swap cleared the
replay position and the toggle receiver of the swap acknowledge. The replay
stopped where it was and nothing resumed it, so reads of render state
returned values from before the swap while the panel showed the new ones
(listed miss ``list_ctl_reset_in_replay``). An acknowledge that reached
clk_ctl in the reset, or in the three cycles after it in which the receiver
ignores edges, was not counted in SWAPS and ran no replay.

The replay and the acknowledge receiver now run on ``rst_ctl_hard``, a pin
and lock reset of clk_ctl that the top level synchronizes as it does
``rst_render_hard``. A replay cut by a soft reset runs on to its end. An
acknowledge that arrives in the reset sets ``swap_owed`` and is taken in the
first cycle after it, so the swap is counted once and replayed. The hold
request after ``rst_ctl`` also waits for ``replay_busy``, so RDY rises only
once the replay has ended. The entries it reads cannot be overwritten
meanwhile, because no host write reaches the log while the port is held.

The scripts for the outcomes that had no test found one more fault. The
walker sets ``front_valid`` on the edge on which it flips its swap toggle,
and both crossed into clk_ctl through two stages, so STATUS bit 3 rose in
the cycle of the acknowledge, one cycle before the list state turned idle.
A poll in that cycle read the back list complete with the front list set:

.. code-block:: text

    tb: meeting status_swap: STATUS read taken in the first cycle of a swap
    host: FAIL sync: STATUS 0000001c mixes the list state and the front bit of a swap

The walker's flag now crosses through four stages, one cycle after the
acknowledge at the earliest even when the two synchronizers resolve a cycle
apart.

The clk_mem reset case of review row H10 (c) cannot be met. The memory
unit withdraws ``list_writes_done`` as soon as ``rst_mem`` asserts, two
clk_ctl cycles before ``rst_mem_ctl`` reaches the host port, so geometry
stops reporting the list drained before the host port sees the reset. With
the reset placed for the cycle after the undisturbed completion the list
turns bad:

.. code-block:: text

    host: FAIL read 0 of 0002: expected 00000000, got 00000040
    host: FAIL read 1 of 0001: expected 00000018, got 0000001a
    tb: FAIL the meeting mem_reset_complete of +meeting was never seen

The script stays in as a listed miss.

Results
-------

Every top-level run used the short frame (``LINES`` 48, ``LINES_TOTAL``
93). The forced resets and the meetings are described in the testbench
guide. "Previous RTL" is a copy of the tree before the change, with the
replay and the acknowledge receiver on ``rst_ctl`` and the hold without
``replay_busy``.

======================================================  ======================  ==========================
Command                                                 Before                  After
======================================================  ======================  ==========================
``make tb-run SCRIPT=.../list_ctl_reset_in_replay``     2 passed, 3 failed      6 passed, 0 failed
``make tb-run SIM=icarus`` of the same script           not run                 6 passed, 0 failed, 2,477 s
``make -f mk/host.mk unit-host``                        349 passed (run 17)     485 passed, 0 failed
``make -f mk/host.mk unit-host-mutants``                13 of 13 (run 17)       15 caught, 0 missed
``make tb-ci JOBS=1``                                   22 passed, 1 listed     35 passed, 1 listed miss
                                                        miss (CI dry run)       (``list_mem_reset_at_completion``),
                                                                                3,194 s
``make tb-run SIM=icarus``, 14 scripts                  four-state run only     13 passed, the 14th the
                                                                                listed miss, 2 to 2,616 s each
``make check-netlist-crossings``                        109 passed (run 18)     110 passed, 0 failed; 92
                                                                                cells with ``ctl_hard_sync``
``make release-four-state``                             passed, 1,733 s         passed, 1,270 s, 0 unknown
                                                        (run 18)                control outputs
``make netlist-smoke``                                  passed (7340b74)        passed, 2 frames and 11
                                                                                reads, 2,466 s
``make tb-selftest``                                    10 passed               10 passed, 0 failed
``make tb-host-poll-bad``                               rejected (run 17)       rejected as expected
``make cmodel-test``                                    71 passed               71 passed, 0 failed
``make lint``, ``tb-lint``, ``check-docs``              passed                  passed
======================================================  ======================  ==========================

Where a script's reset or meeting falls, under both simulators alike:

==============================  =========================================================
Script                          Seen in the log
==============================  =========================================================
list_ctl_reset_in_replay        soft reset at entry 59 of 512
list_ctl_reset_replay_first     forced reset at entry 0 of 512
list_ctl_reset_replay_middle    forced reset at entry 256 of 512
list_ctl_reset_replay_last      forced reset at entry 511 of 512
list_ctl_reset_acknowledge      forced reset as the walker flips its toggle; SWAPS reads 1
list_ctl_reset_at_sample        soft reset 638 ns before the walker's sample, list
                                discarded; forced reset one clk_render cycle before it,
                                list swapped
list_read_in_replay             reads taken at entries 45, 81 and 117 of 512
watchdog_committed_texture      expiry with 31 committed texture words queued
list_start_refused_draining     LIST_START refused with the back list draining
list_watchdog_at_completion     expiry and completion in one clk_ctl cycle
status_at_swap                  STATUS read in the first cycle of the acknowledge
read_in_ctl_reset               first read in flight when the reset asserts, second
                                inside it; neither driven
==============================  =========================================================

Each new script was also run once on a copy of the RTL with one planted
fault and failed:

================================  ======================================================  ========================
Script                            Fault                                                   Failure
================================  ======================================================  ========================
list_ctl_reset_in_replay, the     previous RTL                                            palette reads stale
three replay scripts and                                                                  (3, 5, 5, 2 and 5
list_ctl_reset_acknowledge                                                                reads), SWAPS 0 after
                                                                                          the acknowledge
read_in_ctl_reset                 serial side ignores the hold while CS_N is low          both reads driven
status_held_bit                   STATUS bit 5 reports CS_N low                           bit 5 set in every read
list_read_in_replay               replay writes each entry one address up                 reads after the replay
watchdog_committed_texture        watchdog and framing resets clear the texture FIFO      frame 2, 4,394 pixels
list_start_refused_draining       LIST_START refused only while complete                  no refusal seen
list_ctl_reset_at_sample          hold after a reset ignores the walker                   RDY high during the
                                                                                          replay
list_watchdog_at_completion       watchdog spoils a list by its registered state          list bad, SWAPS 1
status_at_swap                    front bit also set by the acknowledge itself            poll mixes the bits
================================  ======================================================  ========================

Open and unchecked
------------------

The clk_mem reset meeting of review row H10 (c) stays a listed miss, as
described above. The two ways to meet the row are a clk_ctl view of the
reset that is as early as the memory unit's, or a memory unit that keeps
``list_writes_done`` until clk_ctl has seen the reset. Neither was tried,
because both change units outside the host port.

Two weaknesses were found by reading the RTL and have no test (README
known issues 16 and 17). A second swap acknowledged while a replay still
runs, which only a clk_pix reset can bring about, restarts the replay at
its own log. A render state write that reaches the log in the cycle of a
discard stays pending for the next list.

The meeting scripts and the forced resets depend on cycle offsets found in
these runs. The testbench fails a run whose meeting or reset does not
happen, so a change of timing shows as a failure. The forced resets are
made by the testbench on ``rst_ctl`` and are invisible to the model, which
is why those scripts read only registers that such a reset does not change,
or SWAPS on the first swap of the run.

Not run here: the coverage run, the place-and-route runs and the routed
crossing bounds, ``make model``, the swap sweep and the full-length scenes.
The host port's out-of-context timing was not repeated.
