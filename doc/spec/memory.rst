Memory unit
-----------

The memory unit owns both SRAM banks. It contains the texel arbiter and the
texture SRAM sequencer, the list SRAM sequencer, the pad cells of both banks
and every crossing FIFO between the requesters and clk_mem. Everything that
drives or samples an SRAM pin runs on clk_mem. The unit is split into
``mem_core``, which holds all the logic, and two ``mem_pads`` instances,
which hold the I/O cells.

Texel path
~~~~~~~~~~

Each of the four texel ports has its own path to the arbiter and back.

=================  ============  ============================================
Stage              Clock         Contents
=================  ============  ============================================
Request slices     clk_render    ``REQUEST_SLICES`` skid stages of
                                 ``{pair, addr}``, ready registered per stage
Request FIFO       crossing      ``async_fifo`` of 16 words of 27 bits
Head buffer        clk_mem       two registered entries, refilled from the
                                 FIFO whenever the second entry is free
Arbiter            clk_mem       one grant per cycle
Return FIFO        crossing      ``async_fifo`` of 64 words of 64 bits
Return slices      clk_render    ``RETURN_SLICES`` plain stages, no ready
=================  ============  ============================================

A pipeline never has more requests outstanding than its miss FIFO holds (64),
so the return FIFO takes every return without back-pressure. In simulation a
write into a full return FIFO is reported as an error.

The slices sit on the clk_render side because the pipelines are spread across
the die while the FIFOs and the arbiter sit at the left edge. Choose the slice
depths from the routed delays of the full design. Each stage adds one
clk_render cycle in each direction.

Arbiter
~~~~~~~

The arbiter looks at the oldest waiting request of each pipeline, which is the
head of its head buffer, and grants the one with the lowest pair number. Ties
go to the lower pipeline number. The arbiter grants one read in every cycle in
which a read waits and no host write is pending.

The grant is made in the cycle in which the heads are compared, from the head
buffer flops, so the arbiter adds no cycle to a request. That cycle holds
three steps:

=========  ====================================================================
Step       Logic
=========  ====================================================================
order      one subtraction per two lanes i < j, ``{valid i, pair j} - {valid j,
           pair i}``, whose borrow puts lane j first. A head that is not valid
           goes last, and the valid bit rides at the top of the carry chain.
grant      one LUT per lane: the head is valid and goes before the other three
command    the pop to the head buffer, and the granted address or the host
           write address into ``cmd_addr``
=========  ====================================================================

Every operand of the subtractions comes straight from a flop. The end of the
host write spacing is kept in a flop of its own (``write_spaced``), so the
spacing count is not in front of the grant either. A head buffer that has no
entry to take clears its head, because the subtraction reads the pair number
of every head, valid or not, and one unknown bit would make the grant unknown
in four-state simulation.

A host texture write has priority over reads, but host writes start at
least 40 clk_mem cycles apart, the rate at which the host link delivers
texture words. The SRAM and the I/O cells would drive the data bus together
for 2 to 5 ns if a write followed a read, or a read a write, in the next cycle
(see the SRAM interface timing document, section Bus turnaround). The
sequencer therefore puts one deselect cycle between a read and a write in
either direction. A write takes at most three bus cycles, so host writes take
at most 7.5 % of the bus in any 40 cycles, as the work ledger assumes, even
when the host port drains a burst from its upload FIFO. The spacing restarts
after a clk_mem reset.

Command pipeline
~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which the arbiter grants a request.

=====  ======================================================================
Edge   Action
=====  ======================================================================
1      command registers take the address, the operation and the pipeline
2      I/O cell output registers drive address, CE_N and WE_N, and the
       SRAM loads them on its clock edge 4.5 ns later
4      for a write, the I/O cells drive the write data and enable the bus
5      for a read, the I/O cell input registers capture the data
6      the read data is registered in the fabric next to the return FIFOs
7      the return FIFO of the pipeline takes the word
=====  ======================================================================

The read latency from grant to return FIFO is seven clk_mem cycles. The
testbench checks that a return reaches the FIFO write port exactly six cycles
after its grant. Add the crossing (two clk_render cycles after the pointer
update) and the slices for the latency seen at the port. With two slices on
each side the shortest time from ``treq_valid`` and ``treq_ready`` to
``tret_valid`` in ``make unit-mem`` was 12 clk_render cycles under Icarus and
13 under Verilator, whose clock phases differ.

List SRAM
~~~~~~~~~

The geometry port (clk_ctl, reads and writes) and the walker port
(clk_render, reads) each have a request FIFO of 16 words, a head buffer and a
return FIFO. The sequencer alternates between the two ports when both wait and
keeps the deselect cycle between reads and writes. Each port is served in its
own request order, and a geometry read after a geometry write to the same
address returns the new word. The two ports use different halves, so their
order against each other is free.

The sequencer counts a geometry write as performed in the cycle after it
issues the write, when its data goes to the pad registers, because every
later command of either port reaches the SRAM after it. A Gray counter of
performed writes crosses into clk_ctl, where ``list_writes_done`` is high
while it equals the count of writes that geometry has handed over
(``lsw_valid``, ``lsw_ready`` and ``lsw_write`` together). Geometry reports a
list drained only with ``list_writes_done`` high, so a list never becomes
complete while one of its writes still waits in the geometry FIFO or the
head buffer. A clk_ctl reset clears both counts. During a clk_mem reset the
handed-over count is held at zero and ``list_writes_done`` is low, because
the queued writes are lost and the list turns bad.

A read is issued only when its return FIFO has room. The sequencer counts the
reads of each port between issue and return FIFO, registers the free count of
the FIFO and issues only with three words to spare, because two more reads
can issue before the next check arrives. A return FIFO therefore needs at
least four words. With the shipping depths (16 words for the geometry port, 32
for the walker) the credit never binds, since each requester drains its FIFO
at the rate at which it can request. A testbench build with four-word FIFOs
makes it bind.

Memories
~~~~~~~~

Every memory of the unit is a crossing FIFO.

=========================  ======  ====
FIFO                       Words   Bits
=========================  ======  ====
texel request, four        16      27
texel return, four         64      64
texture write              16      83
texture write done         32      1
geometry request           16      56
geometry return            16      36
walker request             16      19
walker return              32      36
=========================  ======  ====

``make synth-mem`` maps the four texel return FIFOs to two ``DP16KD`` each,
8 in all, and the other FIFOs to 95 ``TRELLIS_DPR16X4``.

Pads
~~~~

Every address, control, write data, tristate and read capture flop is an
ECP5 I/O cell flop on clk_mem (``OFS1P3DX``, ``OFS1P3BX``, ``IFS1P3DX``).
An ECP5 I/O cell shares one LSR between its input, output and tristate flops,
so every pad flop takes ``rst_mem`` as its set or reset. The flops are
instantiated rather than inferred because yosys merges the identical tristate
flops of a bus into one. The SRAM clocks leave through ``ODDRX1F`` cells on
clk_mem_fwd with D0 = 1 and D1 = 0. A read data input passes a ``DELAYF``
with the fixed setting ``TEX_DELAY`` or ``LIST_DELAY`` only when that setting
is not 0. Both are 0, because ``ecppack`` cannot set the delay word in every
I/O tile, and the forwarded clock phase centres the capture instead. In
simulation the flops are behavioural with the same reset values and the
delay cell is a wire.

=============  ===============  ==============================================
Pad            In reset         Out of reset
=============  ===============  ==============================================
CE_N, WE_N     high             low for an access
OE_N           high             low
ADV_LD_N       low              low, so every access is a new load
data           high impedance   driven only in the data cycle of a write
=============  ===============  ==============================================

The unit targets in make read the I/O primitives from the yosys library
before the design::

    read_verilog -lib +/ecp5/cells_sim.v
    read_slang -v <yosys data folder>/ecp5/cells_bb.v -DSYNTHESIS ...

The first gives ``BB`` and the I/O flops as black boxes, the second
``DELAYF`` with its parameters. The pad flops pack into the I/O logic in the
same way when the I/O cell declarations of the project synthesis flow are
read instead.

SRAM behaviour assumed by the unit testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbench has its own model of a pipelined NoBL SRAM. It assumes:

* An access is loaded on a rising edge of the SRAM clock with ADV_LD_N low.
  CE_N high loads a deselect.
* Read data for an access loaded on edge k is driven after edge k + 1. The
  old value holds for 1.0 ns, the bus is unknown until 2.6 ns and then holds
  the new word until 1.0 ns after edge k + 2.
* Write data for an access loaded on edge k is taken on edge k + 2.
* The outputs turn on 1.0 ns after the edge that starts a read data cycle and
  turn off 2.6 ns after the edge that ends it.
* Address and control need 1.2 ns of setup and 0.3 ns of hold.

The board model delays the clock and all outputs of the pads by 2.8 ns and
the read data by 2.85 ns, the nominal figures of the SRAM interface timing
budget, and clk_mem_fwd lags clk_mem by 4.5 ns.

Ports added to the interface
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``announce_mem``, ``announce_render`` and ``announce_ctl`` (clk_osc, level)
are the reset controller's announces of the three domains. Each rises ahead
of its domain reset by the lead that the Resets section gives and falls no
later than the reset falls.

``mem_rst_render`` (clk_render, level) rises two to three clk_render cycles
after the announce of a clk_mem reset (``announce_mem``) and falls two to
three cycles after ``rst_mem`` falls. It is high while a clk_mem reset holds
the walker port. Every texel, walker and geometry
read outstanding when a clk_mem reset starts is lost, and no return follows
for it. The render side must treat the rising edge as a frame abort. In
clk_ctl, geometry takes the reset from ``rst_mem_ctl`` of the top level and
drops the triangle jobs whose vertex reads are lost (see Parsing and order
in the geometry unit design).

Each texel lane synchronizes ``rst_mem`` and ``announce_mem`` beside the
request slice and port (``g_lane[k].request_reset_sync`` and
``g_lane[k].request_announce_sync``) and again beside the return slice
(``g_lane[k].return_reset_sync`` and ``g_lane[k].return_announce_sync``),
and each span pipeline synchronizes both itself, so no reset net crosses the
die in one clk_render cycle. ``treq_ready`` falls only with the lane's
own clk_mem reset. It stays up through a clk_render reset alone, because the
pipeline behind it is then in reset too and raises no request.

Crossings
~~~~~~~~~

================================  ==========  ==========  ===================  ==========================================
Signal                            From        To          Method               Routed delay to bound
================================  ==========  ==========  ===================  ==========================================
texel requests, four              clk_render  clk_mem     ``async_fifo`` 16    Gray pointers within one clk_mem period,
                                                                               storage to head within one clk_mem period
texel returns, four               clk_mem     clk_render  ``async_fifo`` 64    the same in clk_render
texture writes                    clk_ctl     clk_mem     ``async_fifo`` 16    the same in clk_mem
texture write done                clk_mem     clk_ctl     ``async_fifo`` 32    the same in clk_ctl
geometry list requests            clk_ctl     clk_mem     ``async_fifo`` 16    the same in clk_mem
geometry list returns             clk_mem     clk_ctl     ``async_fifo`` 16    the same in clk_ctl
walker list requests              clk_render  clk_mem     ``async_fifo`` 16    the same in clk_mem
walker list returns               clk_mem     clk_render  ``async_fifo`` 32    the same in clk_render
performed list writes             clk_mem     clk_ctl     Gray count of six    within one clk_mem period, settling only
                                                          bits, ``sync_bit``
                                                          per bit
``rst_render``                    clk_render  clk_mem     ``sync_bit``         source to first stage, settling only
``rst_ctl``                       clk_ctl     clk_mem     ``sync_bit``         source to first stage, settling only
``rst_mem``                       clk_mem     clk_render  ``sync_bit``, one    source to first stage, settling only
                                                          for the walker port
                                                          and two per lane
``rst_mem``                       clk_mem     clk_ctl     ``sync_bit``         source to first stage, settling only
``announce_render``               clk_osc     clk_mem     ``sync_bit``         source to first stage, settling only
``announce_ctl``                  clk_osc     clk_mem     ``sync_bit``         source to first stage, settling only
``announce_mem``                  clk_osc     clk_render  ``sync_bit``, as     source to first stage, settling only
                                                          ``rst_mem``
``announce_mem``                  clk_osc     clk_ctl     ``sync_bit``         source to first stage, settling only
================================  ==========  ==========  ===================  ==========================================

The reset synchronizers take each reset as data, so it asserts and releases
in the receiving clock two to three cycles after it changes. A neighbour
reset is seen as the OR of its announce and its reset, each through its own
synchronizer in the receiving clock. Every ``async_fifo`` also takes the
announce of each side. clk_mem and clk_mem_fwd come from one PLL, and only the
clock-forwarding cells use clk_mem_fwd, so no signal crosses between them.

Resets
~~~~~~

=============  ==============================================================
Reset          Effect in the memory unit
=============  ==============================================================
clk_render     From the announce, the texel and walker FIFOs are held on both
               sides. The clk_mem side drops the head buffers of those ports
               and the reads in the SRAM pipeline. Texture and geometry
               traffic goes on.
clk_ctl        From the announce, the texture write and geometry FIFOs are
               held on both sides, and their head buffers and geometry reads
               in flight are dropped. A write already issued to an SRAM
               completes. ``mem_texw_lost`` does not pulse.
clk_mem        Within three cycles of their own clock after the announce,
               ``mem_rst_render`` is high, ``treq_ready``, ``lwr_ready``,
               ``lsw_ready`` and ``texw_ready`` are low and every FIFO is
               held on both sides. ``rst_mem`` asserts later, so no port
               takes a transfer while it is asserted. Everything on clk_mem
               then restarts, and the pads release the buses and deselect
               the SRAMs. If any accepted texture word had not been
               acknowledged by clk_mem when clk_ctl saw the announce,
               ``mem_texw_lost`` pulses once in clk_ctl. A word whose write
               was loaded into the SRAM but not yet given its data can be
               left with any value.
=============  ==============================================================

Every port accepts a transfer in the first cycle after the reset of its own
domain ends. After a clk_mem reset the render and control ports accept again
two or three cycles of their own clock after ``rst_mem`` falls.

``mem_texw_lost`` counts accepted texture words in clk_ctl until the clk_mem
side reports that the SRAM has taken their data, two cycles after the data
left the pads. The count stops at the announce of a clk_mem reset, while
clk_mem still runs, so a word that was written after the announce or in the
last few cycles before it can still be counted as lost. The pulse can therefore be a false alarm, but every lost
word is reported.

Parameters
~~~~~~~~~~

====================  =======  ==============================================
Parameter             Default  Meaning
====================  =======  ==============================================
``REQUEST_SLICES``    2        skid stages on each texel request path
``RETURN_SLICES``     2        stages on each texel return path
``GEOM_RETURN_LOG2``  4        log2 of the geometry return FIFO depth, 2 or
                               more
``WALK_RETURN_LOG2``  5        log2 of the walker return FIFO depth, 2 or more
``TEX_DELAY``         0        ``DELAYF`` setting of the texture data inputs,
                               0 leaves the cell out
``LIST_DELAY``        0        ``DELAYF`` setting of the list data inputs
====================  =======  ==============================================

The top level passes ``MEM_FWD_PHASE_STEPS`` = 18 (4.5 ns) to ``clock_gen``
for the phase that the SRAM interface timing budget chooses.

Results
~~~~~~~

``make pnr-mem-seeds`` synthesizes ``mem_core`` and routes it out of context
with ``nextpnr-ecp5 --placer static`` on seeds 1 to 4, with the aims a third
above each clock: 166.67 MHz for clk_mem, 120 MHz for clk_render and 67 MHz
for clk_ctl. Only the figures after routing are judged. ``make pnr-mem
MEM_SEED=n`` routes one seed. The table gives clk_mem in MHz (run 23).

======  ================  ================  ================
Seed    33a6958           6309ca3           8b414df
======  ================  ================  ================
1       161.71            173.91            175.04
2       161.50            174.37            175.62
3       177.37            170.91            178.83
4       160.80            174.70            182.48
======  ================  ================  ================

Commit 33a6958 is the release RTL, routed with its own ``make pnr-mem
MEM_SEED=n`` against the 160 MHz target of that time, and 6309ca3 with the
same command and ``MEM_FREQ_MEM=166.67``. Commit 6309ca3 has the same arbiter,
and its RTL differs only in sharing the Gray-code encoder and decoder of the
crossing FIFOs. The arbiter's path from the head pair through the comparator
and the grant to ``cmd_addr`` was the worst clk_mem path on seeds 1, 2 and 4
of 33a6958 (6.19 ns on seed 1) and on seeds 1 and 2 of 6309ca3 (5.75 ns). On
8b414df, which has the arbiter above, the worst path of every seed is in the
pointer logic of a crossing FIFO, and clk_render reaches 175.01, 170.33,
169.55 and 162.44 MHz and clk_ctl 166.58, 170.91, 168.83 and 181.88 MHz.

On 8b414df ``make unit-mem`` passes under Verilator, Verilator with
four-word list return FIFOs and Icarus (20 of 20 cases each), with the
shortest texel round trip at 12 clk_render cycles under Icarus and 13 under
Verilator as before, and ``make unit-mem-mutants`` catches 13 of 13 planted
faults.

