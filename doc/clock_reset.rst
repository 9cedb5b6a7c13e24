Clock and reset plan
====================

A 25 MHz oscillator feeds two PLLs. PLL A makes the memory, control and pixel
clocks, PLL B makes the render clock, and the host brings its own serial
clock. The two PLLs share the oscillator but are treated as unrelated, so
every signal that passes between two clocks goes through one of the crossing
cells described below, or is one of the listed exceptions. Every domain has
its own active-high reset, released synchronously in its own clock. The pin
reset and the PLL locks assert it asynchronously. A soft reset is announced
to the neighbour domains first and then asserts synchronously, on an edge of
the domain clock.

Clocks
------

===============  ============  =============================  ===================================================
Clock            Frequency     Source                         Users
===============  ============  =============================  ===================================================
``clk_osc``      25 MHz        oscillator, ball A2 (bank 0)   PLL reference, reset controller, watchdog prescaler
``clk_mem``      125 MHz       PLL A CLKOP                    SRAM controllers, texel arbiter back end, SRAM pads
``clk_mem_fwd``  125 MHz       PLL A CLKOS, phase adjustable  ODDRX1F cells that forward the SRAM clocks only
``clk_ctl``      50 MHz        PLL A CLKOS2                   register bus, upload FIFO read side, geometry
``clk_pix``      33.333 MHz    PLL A CLKOS3                   panel timing, colour cache read side
``clk_render``   90 MHz        PLL B CLKOP                    edge walker, span pipelines, post-processing
``qspi_sclk``    up to 50 MHz  host, ball D13 (``PCLKT1_0``)  QSPI shift logic, upload FIFO write side
===============  ============  =============================  ===================================================

The LPF constrains ``clk_osc`` and ``qspi_sclk`` as ports and the five PLL
outputs as nets under the names that ``clock_gen`` drives. nextpnr also
derives each PLL output from the ``clk_osc`` constraint and the divider
settings. In a trial run on a stand-in top level with the same ports, it took
the stated net constraints and derived only the unnamed 75 MHz feedback net
of PLL B.

PLL settings
------------

Both PLLs run from the 25 MHz reference without an input divider, so each
phase detector runs at 25 MHz.

===  ========  ========  =========  ======  =======  =========================================
PLL  CLKI_DIV  Feedback  CLKFB_DIV  PFD     VCO      Output dividers
===  ========  ========  =========  ======  =======  =========================================
A    1         CLKOP     5          25 MHz  500 MHz  CLKOP 4 (125), CLKOS 4 (125),
                                                     CLKOS2 10 (50), CLKOS3 15 (33.333)
B    1         CLKOS     3          25 MHz  450 MHz  CLKOP 5 (90), CLKOS 6 (75, feedback only)
===  ========  ========  =========  ======  =======  =========================================

The feedback output runs at PFD times CLKFB_DIV, and the VCO runs at that
frequency times the divider of the feedback output.

PLL B shows why the feedback output matters. With CLKOP feedback, 90 MHz must
equal 25 MHz / CLKI_DIV times CLKFB_DIV, so CLKFB_DIV / CLKI_DIV = 3.6 = 18/5.
The smallest solution is CLKI_DIV 5 and CLKFB_DIV 18, a 5 MHz phase detector,
which is below the 10 MHz minimum. ``ecppll -i 25 -o 90 --clkout1 75``
proposes exactly this (reference divisor 5, feedback divisor 18), so the tool
gives no warning. A spare output at 75 MHz is a whole multiple of 25 MHz, so
feedback from CLKOS needs only CLKFB_DIV 3 with CLKI_DIV 1. CLKOS_DIV 6 puts
the VCO at 450 MHz, inside the 400 to 800 MHz range, and CLKOP_DIV 5 gives
90 MHz.

The limits are those of the ECP5 and ECP5-5G Family Data Sheet, section
sysCLOCK PLL timing: input 8 to 400 MHz, PFD 10 to 400 MHz, VCO 400 to
800 MHz and output 3.125 to 400 MHz. The data sheet itself was not at hand.
The input, VCO and output ranges agree with the table as quoted in public
ECP5 PLL notes. The PFD range is the specification figure and is unconfirmed,
because open-source PLL calculators accept a PFD down to 3.125 MHz.

Forwarded SRAM clock phase
--------------------------

``clk_mem_fwd`` drives only the ODDRX1F cells that forward the SRAM clocks.
Its lag behind ``clk_mem`` is set by the ``clock_gen`` parameter
``MEM_FWD_PHASE_STEPS`` in eighths of a VCO period, 0.25 ns (11.25 degrees of
the 8 ns cycle) per step, 0 to 31 for a full cycle. The SRAM timing budget
chooses the value and the top level passes it. Phase is counted from the
setting CPHASE = DIV - 1 of each output. That zero point follows the vendor
convention and has not been measured on hardware.

PLL A is placed on the upper-left PLL (``EHXPLL_UL``), whose dedicated input
is the oscillator ball, by a ``BEL`` attribute in ``clock_gen``. PLL B is left
to nextpnr, which put it on the lower-left PLL in the trial run.

Synthesis
---------

``clock_gen`` instantiates ``EHXPLLL`` under ``SYNTHESIS``, which
``read_slang`` defines. Read the primitive library with
``read_slang -v <yosys data folder>/ecp5/cells_bb.v`` (in a yosys Tcl script,
``[exec yosys-config --datdir]/ecp5/cells_bb.v``). A library read with
``read_verilog -lib +/ecp5/cells_bb.v`` gives ``read_slang`` a black box
without parameters, so elaboration fails on the first PLL parameter. If that
error is demoted to a warning, both PLLs reach the netlist with no parameters
at all.

Simulation
----------

In simulation ``clock_gen`` has no PLL. You choose the clock source with a
macro.

=========================  =========================================================================
Macro                      Behaviour
=========================  =========================================================================
``CLOCK_GEN_SOURCE=path``  every output is read from signals of the same names in the instance
                           ``path`` (for example ``+define+CLOCK_GEN_SOURCE=tb.clocks``), so the
                           testbench drives each domain clock and both lock signals directly
``CLOCK_GEN_MODEL``        a built-in model runs every clock at its planned period from unrelated
                           start phases. ``+clock_drift_ppm=N`` drifts each period by up to N ppm on
                           its own triangular ramp. The locks rise after 32 (PLL A) and 36 (PLL B)
                           edges of ``clk_osc``
neither                    the simulation stops at time zero with a message. Lint is unaffected
=========================  =========================================================================

The model declares ``timeunit 1ns`` only when ``CLOCK_GEN_MODEL`` is defined,
so a plain lint run sees no module with a timescale.

Resets
------

``reset_ctrl`` runs on ``clk_osc``, which runs whenever the board is powered.

Normal operation
~~~~~~~~~~~~~~~~

RESET_N low or either PLL lock low asserts ``rst_ctl``, ``rst_render``,
``rst_mem`` and ``rst_pix`` at once, without a clock edge. Each reset is
released through a two-stage synchronizer in its own clock. Release waits
until both locks have stayed high for 64 ``clk_osc`` cycles (2.56 us). A drop
of either lock, however short, clears the lock synchronizer at once and
restarts the count, so no domain leaves reset between a lock glitch and the
new count.

===========================================  ============================
Step after RESET_N rises (locks already up)  ``clk_osc`` cycles
===========================================  ============================
oscillator domain reset released             2
lock synchronizer                            2
lock settle count                            65
hold register                                1
domain reset released                        2 cycles of the domain clock
measured in ``reset_ctrl_tb``                71
===========================================  ============================

Two state holders need a reset that soft resets leave alone, so the top
level releases the pin and lock reset into their clocks as well:
``rst_render_hard`` for the walker's front list and swap in progress, and
``rst_ctl_hard`` for the host port's swap acknowledge, shadow replay and
the clear of the shadow to the reset values of render state.
Both assert with the other domain resets and are released through a
two-stage synchronizer in their own clock, without the settle count.

The clk_mem reset enters ``clk_render`` through several ``sync_bit``
cells rather than one, each placed beside the logic it holds: the memory
unit's ``mem_render_sync`` for the walker's list port, a
``request_reset_sync`` and a ``return_reset_sync`` for each texel lane, and
each span pipeline's ``reset_sync``, which is also reset by ``rst_render``.
Each takes ``rst_mem`` as data, so they assert and release within one
``clk_render`` cycle of each other, two to three cycles after ``rst_mem``
changes, and no reset net crosses the die in one cycle. Each of them has a
twin for ``announce_mem`` beside it (next section).

Soft resets
~~~~~~~~~~~

The register bus pulses ``soft_reset[3:0]`` for one ``clk_ctl`` cycle, with bit
0 for ``clk_ctl``, 1 for ``clk_render``, 2 for ``clk_mem`` and 3 for
``clk_pix``. Each bit crosses into ``clk_osc`` through a ``pulse_sync``, and
the controller then raises the announce of the chosen domain and, 8
``clk_osc`` cycles later, its hold register, which stays up for
``SOFT_HOLD_CYCLES`` plus one ``clk_osc`` cycles. The hold enters the domain
synchronizer as data, so the domain reset asserts and releases on edges of
the domain clock, two to three cycles after the hold changes. Sampling at
both ends can shorten the hold by up to one domain cycle, and every domain
clock is faster than ``clk_osc``, so the extra cycle keeps every domain reset
at least 32 ``clk_osc`` cycles (1.28 us) long. A second pulse during the
announce or the hold restarts the count, and a hold that is already up
stays up.

Each domain also has an announce, a second ``clk_osc`` register that the
controller sets on the soft request and that ``reset_ctrl`` drives out as
``announce_ctl``, ``announce_render``, ``announce_mem`` and ``announce_pix``.
The hold itself rises ``ANNOUNCE_CYCLES`` (8) ``clk_osc`` cycles after the
announce, and both fall on the same edge. The count runs for
``SOFT_HOLD_CYCLES`` plus ``ANNOUNCE_CYCLES`` plus one cycles, so the hold
keeps its length. A neighbour sees the domain in reset from the announce
until the domain reset has ended. It synchronizes the announce and the
domain reset apart, each through its own ``sync_bit`` in the neighbour
clock, and ORs the two outputs. Signals of two clocks are never combined
ahead of a synchronizer.

The lead must cover a neighbour that takes three of its own cycles to see
the announce and close its ports, and then the synchronizer that can add
up to three more. The slowest neighbour with a port into another domain is
``clk_ctl`` (20 ns), whose RDY and memory ports close on the announces of
``clk_render``, ``clk_mem`` and ``clk_pix``. ``clk_pix`` has no port that
closes on a neighbour reset.

==========================================  =========
Step                                        Time
==========================================  =========
neighbour sees the announce, 3 cycles       60 ns
synchronizer uncertainty, 3 cycles          60 ns
required lead                               120 ns
lead given, 8 ``clk_osc`` cycles            320 ns
margin                                      200 ns
==========================================  =========

The domain reset itself adds two to three cycles of the domain clock after
the hold rises, which the table does not count. At release the domain leaves
reset two to three of its own cycles after the hold falls, and a neighbour
opens only two to three of its own cycles after that. A soft reset therefore
lands 320 ns later than it would without the announce. The pin and the
locks set every announce and every hold at once, as they assert every
domain reset.

A soft reset leaves some registers running, and several of them take data
from registers that the reset clears: the walker's ``front_half``,
``front_valid``, ``list_swapped_toggle`` and ``swap_pending`` from ``alive``
and ``state``, the host port's ``swap_owed`` from ``ctl_running``, and the
neighbour sides of the crossing FIFOs from their pointers. A reset that
arrived between clock edges could reach the cleared registers in time for
one edge and the survivors' inputs only after it, so the two groups would
disagree. Asserted on a clock edge, the reset clears its registers early in
the cycle, and the reset net is a timed path from the synchronizer flop, so
every survivor samples the cleared state at the next edge. The pin and the
locks are still asserted asynchronously, because a lost lock can stop the
clock, and they clear every register that a soft reset keeps.

The ``clk_ctl`` side of these crossings runs on a reset that soft resets leave
alone. A soft reset of ``clk_ctl`` is therefore captured in ``clk_osc`` before
``rst_ctl`` asserts and is kept while ``clk_ctl`` is being reset. This also
matters when ``clk_ctl`` and another domain are reset in the same cycle. If
``rst_ctl`` cleared the crossing, a second bit that resolved one ``clk_osc``
cycle later in its synchronizer would be lost. Zero-delay simulation cannot
show that race, so this rule rests on the argument given here.

Two pulses of the same bit must be at least 4 ``clk_osc`` cycles (8 ``clk_ctl``
cycles) apart, which any register write over QSPI meets. A pulse given while
RESET_N is low or a lock is down is dropped, because every domain is in reset
then anyway.

Crossing FIFOs
~~~~~~~~~~~~~~

An ``async_fifo`` holds both of its sides while either ``wr_rst`` or
``rd_rst`` is asserted, and also while ``wr_announce`` or ``rd_announce`` is
high. A side's own reset holds it at once. The other side's reset and its
announce reach it as data through two-stage synchronizers, so that side is
held within three of its own clock cycles of the announce, before the other
side's reset asserts, and it is released two to three cycles after that
reset ends. While a side is held, ``wr_full`` is high and ``wr_free`` is
zero, or ``rd_empty`` is high and ``rd_count`` is zero, so no port accepts a
transfer while the logic behind it is in reset. A side's own announce does
not hold it, and a writer whose reset ends alone can write in the first
cycle after it.

Each side clears its pointers and its copy of the other side's pointer only
while it is held and sees, through a second synchronizer, that the other
side is held too. A pointer that jumped back to zero earlier would reach a
side that is still running as words that were never written, or as free
space that is not free. Until both sides are held, the side that is not reset
goes on moving words in order. The words left when both sides are held are
discarded, both pointer pairs restart from zero, and the side released first
sees an empty FIFO.

The handshake needs each reset to last longer than three cycles of each of
the two clocks. Every domain reset lasts at least 32 ``clk_osc`` cycles. In
simulation the FIFO reports an error when a side is released before its
pointers were cleared.

``pulse_sync`` follows the same rule. The toggle is cleared only when the
destination is seen held, and a pulse is dropped while the source is held,
so a reset of one side alone never fires a false pulse. It takes no
announce, because its only users are the soft-reset crossings of
``reset_ctrl``, whose resets (``ctl_base_rst`` and the oscillator domain
reset) are never soft.

The SCLK domain
~~~~~~~~~~~~~~~

``qspi_sclk`` runs only while CS_N is low, so a synchronous release would use
the first SCLK edges of a transfer. The host port therefore holds its SCLK
logic in reset while CS_N is high or its hold request is asserted, and
releases it at the falling edge of CS_N. This is the one asynchronous reset
release in the design. It is timed against the host's CS_N-to-SCLK setup
time, which must exceed the reset recovery time of the SCLK registers plus the
skew of the CS_N net to them. The host interface budget carries those figures.

Asynchronous reset pins
~~~~~~~~~~~~~~~~~~~~~~~

The asynchronous reset or set pin of every register is driven, through logic
only, by registers of its own clock or by the pin and the locks. A reset from
another clock always enters as data through a ``sync_bit`` whose own reset is
local, the pin and locks, or absent. The SCLK domain is the exception by
design, because ``qspi_sclk`` does not run between transfers and cannot clock
a hold in:

=======================================  ===================  ===============================================
Driven pin                               Driver               Reason
=======================================  ===================  ===============================================
``hold_at_cs`` set                       ``host.ctl.hold``    the hold request must reach the CS_N register
                                         (``clk_ctl``)        with no SCLK running
SCLK registers of ``host.qspi``          ``host.ctl.hold``    as above, the hold clears the SCLK side at once
                                         (``clk_ctl``)
SCLK registers of ``host.qspi``          ``hold_at_cs`` and   frame reset while CS_N is high, released by
                                         CS_N                 the falling edge of CS_N
=======================================  ===================  ===============================================

Crossing cells
--------------

==============  ============================  =====================================  ====================================
Cell            Carries                       Rule                                   Routed delay to bound
==============  ============================  =====================================  ====================================
``sync_bit``    a level, a reset release      source is a register, level held for   source register to first stage
                (``RESET_VALUE`` 1, ``d`` 0)  at least 2 destination cycles,         (metastability settling only)
                or a reset as data            ``STAGES`` 2 or more
``pulse_sync``  single pulses                 pulses at least 4 destination cycles   toggle register to first stage
                                              apart, both sides held while either
                                              reset is asserted, toggle cleared
                                              only with both sides held
``async_fifo``  data words, first-word        Gray pointers through two stages,      every Gray pointer bit within one
                fall-through                  both sides held while either reset is  destination period, storage write to
                                              asserted, pointers cleared only with   the read-ahead register within one
                                              both sides held, ``wr_free`` and       read period
                                              ``rd_count`` never overstate
``reset_ctrl``  RESET_N, locks, soft resets   pin and locks asserted                 none beyond recovery and removal of
                                              asynchronously, soft holds carried     the synchronizer registers
                                              as data, two stages per domain,
                                              each announce synchronized by the
                                              neighbour
==============  ============================  =====================================  ====================================

The FIFO reads ahead at the next read pointer on every clock. A word becomes
visible to the reader only after its pointer has crossed two stages, so the
head copy taken on that edge is at least one read clock older than the write.
That is why the storage path is bounded by one read period. Small FIFOs map to
distributed RAM (a 16 by 32 FIFO used 8 ``TRELLIS_DPR16X4``) and deep ones to
block RAM (a 512 by 64 FIFO used 2 ``DP16KD``).

Crossing list
-------------

Every path in the synthesized netlist that starts at a register or memory
on one clock and ends at one on another clock must end in a crossing cell of
this list or in an exception of the next table. ``make
check-netlist-crossings`` reads ``pilcomayo.json`` from the synthesis stage,
finds the clock of every register by tracing its clock net back to a PLL
output or a pad, and follows every combinational path back from each
register input. A path is taken by a crossing cell only where it ends in the
first stage of a ``sync_bit`` (or at any stage's asynchronous reset), or in
the head register of an ``async_fifo`` fed by that FIFO's own storage.
``host_toggle_rx`` and ``pulse_sync`` are listed as cells of their own
although they take their paths through the ``sync_bit`` inside. The check
finds each cell instance by the ports and registers of the cell's source, so
a new instance fails the check until it is listed, and a listed instance that
has gone fails it too.

The Instance column is matched against the hierarchical instance name with
``*`` as a wildcard, and From and To must be exactly what the check finds.
From is ``pin`` where only a pad or a PLL lock output drives the cell, and
for the two-clock cells it is the write or source clock.

============================================  ==============  ===============  ==========  ====================================
Instance                                      Cell            From             To          Carries
============================================  ==============  ===============  ==========  ====================================
``resets.osc_reset_sync``                     sync_bit        pin              clk_osc     RESET_N release
``resets.lock_sync``                          sync_bit        pin              clk_osc     both PLL locks
``resets.ctl_base_sync``                      sync_bit        clk_osc          clk_ctl     base reset of the soft-reset sources
``resets.ctl_reset_sync``                     sync_bit        clk_osc          clk_ctl     ``rst_ctl`` hold, as data
``resets.render_reset_sync``                  sync_bit        clk_osc          clk_render  ``rst_render`` hold, as data
``resets.mem_reset_sync``                     sync_bit        clk_osc          clk_mem     ``rst_mem`` hold, as data
``resets.pix_reset_sync``                     sync_bit        clk_osc          clk_pix     ``rst_pix`` hold, as data
``resets.g_soft[*].soft_sync``                pulse_sync      clk_ctl          clk_osc     ``soft_reset[3:0]`` pulses
``render_hard_sync``                          sync_bit        pin              clk_render  ``rst_render_hard`` release
``ctl_hard_sync``                             sync_bit        pin              clk_ctl     ``rst_ctl_hard`` release
``mem_reset_sync``                            sync_bit        clk_mem          clk_ctl     ``rst_mem`` for the host port and geometry
``mem_announce_sync``                         sync_bit        clk_osc          clk_ctl     ``announce_mem`` for the host port and geometry
``any_reset_sync``                            sync_bit        clk_mem,         clk_ctl     any neighbour reset, for RDY
                                                              clk_pix,
                                                              clk_render
``any_announce_sync``                         sync_bit        clk_osc          clk_ctl     any neighbour announce, for RDY
``host.ctl.cs_sync``                          sync_bit        pin              clk_ctl     CS_N level
``host.ctl.transfer_rx``                      host_toggle_rx  qspi_sclk        clk_ctl     ``transfer_toggle``
``host.ctl.write_rx``                         host_toggle_rx  qspi_sclk        clk_ctl     ``write_toggle``
``host.ctl.read_rx``                          host_toggle_rx  qspi_sclk        clk_ctl     ``read_toggle``
``host.ctl.frame_rx``                         host_toggle_rx  clk_pix          clk_ctl     ``frame_start_toggle``
``host.ctl.report_rx``                        host_toggle_rx  clk_render       clk_ctl     ``frame_report_toggle``
``host.ctl.swapped_rx``                       host_toggle_rx  clk_render       clk_ctl     ``list_swapped_toggle``
``host.ctl.front_sync``                       sync_bit        clk_render       clk_ctl     ``front_valid_render``
``host.qspi.g_list_read[*].list_read_bit``    sync_bit        clk_ctl          qspi_sclk   ``list_read_gray``, one per bit
``host.qspi.g_tex_read[*].tex_read_bit``      sync_bit        clk_ctl          qspi_sclk   ``tex_read_gray``, one per bit
``host.ctl.swap_idle_synchronizer``           sync_bit        clk_render       clk_ctl     ``swap_idle``
``walk.frame_start_synchronizer``             sync_bit        clk_pix          clk_render  ``frame_start_toggle``
``walk.list_complete_synchronizer``           sync_bit        clk_ctl          clk_render  ``list_complete``
``finish.g_released[*].released_sync``        sync_bit        clk_pix          clk_render  ``lines_released``, Gray, one per bit
``finish.panel.hard_reset_sync``              sync_bit        clk_render       clk_pix     ``rst_render_hard``
``mem.core.ctl_reset_sync``                   sync_bit        clk_ctl          clk_mem     ``rst_ctl``
``mem.core.ctl_announce_sync``                sync_bit        clk_osc          clk_mem     ``announce_ctl``
``mem.core.render_reset_sync``                sync_bit        clk_render       clk_mem     ``rst_render``
``mem.core.render_announce_sync``             sync_bit        clk_osc          clk_mem     ``announce_render``
``mem.core.mem_ctl_sync``                     sync_bit        clk_mem          clk_ctl     ``rst_mem``
``mem.core.mem_ctl_announce_sync``            sync_bit        clk_osc          clk_ctl     ``announce_mem``
``mem.core.mem_render_sync``                  sync_bit        clk_mem          clk_render  ``rst_mem``
``mem.core.mem_render_announce_sync``         sync_bit        clk_osc          clk_render  ``announce_mem``
``mem.core.g_lane[*].request_reset_sync``     sync_bit        clk_mem          clk_render  ``rst_mem`` beside a lane's request slice
``mem.core.g_lane[*].request_announce_sync``  sync_bit        clk_osc          clk_render  ``announce_mem`` beside the same slice
``mem.core.g_lane[*].return_reset_sync``      sync_bit        clk_mem          clk_render  ``rst_mem`` beside a lane's return slice
``mem.core.g_lane[*].return_announce_sync``   sync_bit        clk_osc          clk_render  ``announce_mem`` beside the same slice
``mem.core.g_performed[*].performed_sync``    sync_bit        clk_mem          clk_ctl     performed list writes, Gray, one per bit
``pipe[*].reset_sync``                        sync_bit        clk_mem          clk_render  ``rst_mem`` as data, beside the pipeline
``pipe[*].announce_sync``                     sync_bit        clk_osc          clk_render  ``announce_mem``, beside the pipeline
``mem.core.g_lane[*].request_fifo``           async_fifo      clk_render       clk_mem     texel requests
``mem.core.g_lane[*].return_fifo``            async_fifo      clk_mem          clk_render  texel returns
``mem.core.texw_fifo``                        async_fifo      clk_ctl          clk_mem     texture writes
``mem.core.texw_done_fifo``                   async_fifo      clk_mem          clk_ctl     texture write done
``mem.core.geom_fifo``                        async_fifo      clk_ctl          clk_mem     geometry list requests
``mem.core.geom_return_fifo``                 async_fifo      clk_mem          clk_ctl     geometry list returns
``mem.core.walk_fifo``                        async_fifo      clk_render       clk_mem     walker list requests
``mem.core.walk_return_fifo``                 async_fifo      clk_mem          clk_render  walker list returns
============================================  ==============  ===============  ==========  ====================================

The written line count that the panel synchronizes for its underflow check
(``finish.panel.g_written[*].written_sync``) has no load in the synthesized
design, so synthesis removes it and it is not listed.

Exceptions
~~~~~~~~~~

The paths below cross between clocks without a crossing cell. Each is either
a value that is held still while a synchronized event tells the other side to
read it, a reset that is asserted asynchronously and released through a
synchronizer, or a memory with one port on each clock whose two sides never
meet on one address. The Register column is matched against the names of the
register at either end of the path. Synthesis leaves some registers without a
name. Those are named by their source file and line, so an edit that moves
them makes the check fail until the row is updated.

==========================================  ==========  ==========  ==================================================
Register                                    From        To          Reason
==========================================  ==========  ==========  ==================================================
``*``                                       qspi_cs_n   qspi_sclk   CS_N release: ``hold_at_cs``, the one register on
                                                                    the CS_N edge, releases the SCLK logic at the
                                                                    falling edge of CS_N. It is timed against the
                                                                    host's CS_N-to-SCLK setup time
``host.ctl.hold``                           clk_ctl     qspi_cs_n   ``hold`` sets ``hold_at_cs`` asynchronously, which
                                                                    is released only by a CS_N falling edge
``host.ctl.hold``                           clk_ctl     qspi_sclk   ``hold`` resets the SCLK logic asynchronously, and
                                                                    its release follows ``hold_at_cs``
``host.qspi.out_word``                      clk_ctl     qspi_sclk   ``read_data``, quasi-static, copied on the 16th
                                                                    dummy clock
``host.qspi.*_base``                        clk_ctl     qspi_sclk   ``list_commit``, ``tex_commit`` and
                                                                    ``slot_commit``, quasi-static, copied on the
                                                                    second SCLK edge
``host.ctl.end_*_q``                        qspi_sclk   clk_ctl     end record, sampled after CS_N is seen high
``host.ctl.*write_*``                       qspi_sclk   clk_ctl     ``write_address`` and ``write_data``, held 160 ns,
                                                                    sampled after ``write_toggle``
``host.ctl.read_address_q``                 qspi_sclk   clk_ctl     ``read_address``, sampled after ``read_toggle``
``walk.*_line``                             clk_render  clk_ctl     ``range_line`` and ``time_line`` of the frame
                                                                    report, held for a frame
``walker.sv:177``                           clk_render  clk_ctl     ``front_half``, ``apply_base``, ``apply_count`` and
                                                                    ``range_hit`` and ``time_hit`` of the frame report,
                                                                    held from one swap or report to the next and read
                                                                    only after ``list_swapped_toggle``,
                                                                    ``frame_report_toggle`` or ``front_valid`` crossed
``host.ctl.complete_half``                  clk_ctl     clk_render  ``complete_half``, no reset, loaded on the rise of
                                                                    ``list_complete`` and held while it is high
``host.log_ctl.complete_*``                 clk_ctl     clk_render  ``complete_base`` and ``complete_count``, as
                                                                    ``complete_half``
``host.qspi.qspi_io_out``                   clk_ctl     qspi_sclk   ``read_data``, loaded by the read request and held
                                                                    through the dummy clocks, whose first nibble is
                                                                    taken on the edge before the first read nibble
``finish.cache.g_bank[*].lines.memory``     clk_render  clk_pix     color cache, order kept by whole line periods
``geom.writer.head_table.table_mem``        clk_ctl     clk_render  head table, halves owned by the list protocol
``host.list_ram.memory``                    qspi_sclk   clk_ctl     list upload FIFO, pointers through
                                                                    ``list_read_bit`` and ``list_commit``
``host.tex_ram.memory``                     qspi_sclk   clk_ctl     texture upload FIFO, pointers through
                                                                    ``tex_read_bit`` and ``tex_commit``
``host.log_ram.memory``                     clk_ctl     clk_render  pending-write log, read in clk_render only between
                                                                    ``complete_base`` and the end that
                                                                    ``complete_count`` gives, both frozen before
                                                                    ``list_complete`` rises
==========================================  ==========  ==========  ==================================================

The check then compares the list with the netlist both ways and prints the
crossing cells it found in the same form, so a new or renamed instance shows
up as one line to add. ``make check-netlist-crossings-bad`` synthesizes a
small two-clock design from ``tests/cases/crossings`` and four planted
variants of it (a register that samples another clock directly, a second
synchronizer that is not listed, a listed FIFO that is gone and a dual-clock
block RAM outside a FIFO), and passes only if the correct design passes and
each variant is rejected with its expected message.

What was run
------------

=====================================  ==================================  ===============================================
Run                                    Result                              Note
=====================================  ==================================  ===============================================
``make unit-cdc``                      55 passed, 0 failed                 lint, then ``async_fifo_tb`` (11 checks) and
                                                                           ``reset_ctrl_tb`` (16 checks) under Verilator
                                                                           5.046 and Icarus 13.0, RTL of run 31
``make check-clock-plan``              2 PLLs, 0 failures                  every output on its planned frequency
``make check-clock-plan-bad``          1 passed, 0 failed                  ``pfd_below_minimum.sv`` rejected for its 5 MHz
                                                                           PFD
yosys ``synth_ecp5`` of                2 ``EHXPLLL`` with the dividers of  read with ``read_slang -v`` as above
``clock_gen``                          the table
``make check-netlist-crossings``       110 crossing cells take 752 paths,  netlist synthesized from the RTL of run 31, with
                                       817 other paths match 18            every soft reset announced to the neighbours
                                       exceptions, 128 passed, 0 failed
``make check-netlist-crossings-bad``   5 passed, 0 failed                  the correct case passes and the four planted
                                                                           cases are rejected, 10 s
=====================================  ==================================  ===============================================

``async_fifo_tb`` runs a 24-bit FIFO of depth 8 between two clocks whose
periods drift on separate ramps (ratios from about 1:7 to 7:1 and crossing
each other), resets each side alone 40 times in mid-traffic and both sides
overlapping 20 times, checks every word against a scoreboard and checks that
``wr_free`` and ``rd_count`` never overstate. Each reset lasts 12 to 15
cycles of its own clock, and its announce leads it by four edges of the
other clock and ends two own cycles before it. The scoreboard drops its words only once both sides
are held, so the words that the other side moves meanwhile are checked in
order. It also checks that a write is taken in the first cycle after a
write-side reset ends, that a side held by the other side's announce or
reset is held from a clock edge of its own, that neither side takes a word
while either reset is asserted, and that the side in reset is held at once. ``reset_ctrl_tb`` drifts all four domain clocks and
checks asynchronous assertion by the pin and a lock with a stopped clock,
soft assertion and release on the own clock edge, each soft reset alone and
together, the hold length, a lead of at least 8 ``clk_osc`` cycles from each
announce to its reset, an announce that ends within the reset, a lock
glitch and the absence of unknown outputs.

In run 31 the rule of ``async_fifo_tb`` became strict. Before, a side was
allowed three of its own cycles after the other side's reset asserted. On
the RTL of run 30, which has no announce, the strict rule fails in the
write-reset, read-reset, overlapping and drain cases ("read side not empty
while a reset is asserted"). With ``ANNOUNCE_CYCLES`` set to 0 in the
instance, ``reset_ctrl_tb`` fails every soft reset case with "soft reset
asserted too soon after its announce".

The two new edge checks fail on the RTL before run 29, ``async_fifo_tb``
with "read side held away from a read clock edge" and
``reset_ctrl_tb`` with "soft reset asserted away from its own clock edge" in
each soft reset case. With every write-side reset cut to one cycle, the
FIFO's own release check reports "write side released before its pointers
were cleared" 40 times and four checks of ``async_fifo_tb`` fail.

Before run 29, seeded faults in copies of ``async_fifo`` and ``reset_ctrl``
were caught by these testbenches, except a change to ``rd_empty`` that is
equivalent and the ``clk_ctl`` soft-reset race described above. They have not
been seeded again in the RTL of run 29.

Not covered
-----------

* The routed delays of the crossings are bounded by
  ``scripts/check_crossings.py``, which ``flow/pnr.sh`` runs on the routed
  report of every seed, and the seed gate of ``make pnr-seeds`` fails a
  seed whose crossing check fails. For a pair of clocks it sees only the
  worst path that nextpnr reports, not every path of the crossing list. The
  CS_N release alone is bounded from the pin to every reset input that it
  releases (host and panel timing document). nextpnr takes no max-delay
  constraint from the LPF.
* The netlist crossing check knows the timing arcs of the cells that
  ``synth_ecp5`` produces here and fails on any other cell type. It finds a
  crossing cell instance by the names of its ports and registers in the
  netlist, and a register that synthesis leaves unnamed is known only by its
  source line. It checks structure only: that a synchronizer has at least
  two stages is checked by ``sync_bit`` itself, and that a quasi-static
  value is really held while it is read rests on the protocol of its row.
* ``pulse_sync`` has no testbench of its own and is exercised through
  ``reset_ctrl_tb`` only.
* ``async_fifo_tb`` runs one width and depth.
* The PFD lower limit is unconfirmed, and the zero point of the CPHASE setting
  is assumed.
* Whether PLL A takes the dedicated pad path from the oscillator ball was not
  checked in the routed result.
