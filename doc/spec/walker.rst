Edge walker implementation
--------------------------

The walker runs entirely at clk_render. It reads the front list half, keeps
the active list on chip, sets up every span with one shared multiplier,
charges the work ledger and fills the four span queues. It is built from
the blocks below, all in ``rtl/walker``.

===================  =========================================================
Block                Contents
===================  =========================================================
``walker``           frame control, swap, crossings, frame report
``walker_list``      pair sequencer, order lists, record store, free slots,
                     list SRAM reads, record buffer
``walker_setup``     span setup: edges, columns, attribute starts, the end
                     values that the ledger needs
``walker_mul``       s19 x s44 multiplier from three MULT18X18D
``walker_ledger``    texel-word bound of each span and the time keeper
``walker_writer``    beat writer, commit and rewind of the queues
``walker_queue``     one span queue, 2,048 x 72 bits
===================  =========================================================

Ports
~~~~~

The line count is the module parameter ``LINES`` (480 by default). Every
port is in clk_render except ``frame_start_toggle`` (clk_pix) and the
``list_complete`` bundle (clk_ctl).

=========================  ===  ======  ==========================================
Port                       Dir  Width   Function
=========================  ===  ======  ==========================================
``clk_render``             in   1       render clock
``rst_render``             in   1       domain reset, soft reset included
``rst_render_hard``        in   1       pin and PLL reset of the domain
``frame_start_toggle``     in   1       flips at every render frame start
``list_complete``          in   1       a complete list waits (clk_ctl level)
``complete_half``          in   1       half of the complete list (clk_ctl,
                                        held while ``list_complete`` is high)
``complete_base``          in   11      log position of its first render state
                                        write (clk_ctl, held likewise)
``complete_count``         in   10      number of its log entries, at most 512
                                        (clk_ctl, held likewise)
``list_swapped_toggle``    out  1       flips at every swap; its level equals
                                        ``front_half``
``swap_idle``              out  1       no swap sampled or in progress and
                                        ``list_complete`` low
``apply_base``             out  11      log position of the swap taken last
``apply_count``            out  10      its number of log entries
``front_half``             out  1       half being drawn
``front_valid``            out  1       a list has been swapped in
``log_apply_toggle``       out  1       flips when the log must be applied
``log_applied_toggle``     in   1       flips when post has applied the log
``frame_flush``            out  1       one-cycle pulse at the frame start, to
                                        the span pipelines and post
``head_addr``              out  9       head table line
``head_half``              out  1       head table half
``head_data``              in   14      head entry one cycle later, bit 13 valid
``lwr_valid``              out  1       list SRAM read request
``lwr_ready``              in   1       request taken
``lwr_addr``               out  19      list SRAM word address
``lwd_valid``              in   1       read data, in request order
``lwd_data``               in   36      read data word
``list_port_reset``        in   1       high while the list read path is held in
                                        reset; every read not yet answered is lost
``span_valid``             out  4       one per queue
``span_ready``             in   4       one per queue
``span_kind``              out  4       0 span, 1 pair end
``span_data``              out  1,808   queue ``k`` on bits ``452k + 451:452k``
``frame_report_toggle``    out  1       flips when the report below changes
``range_hit``              out  1       range overflow in the frame just ended
``range_line``             out  9       its first line
``time_hit``               out  1       time overflow in the frame just ended
``time_line``              out  9       its first line
=========================  ===  ======  ==========================================

When ``list_port_reset`` rises during a walk, the walker forgets its
outstanding reads and ends the frame, and the next frame start draws the
front list again.

Frame sequence
~~~~~~~~~~~~~~

At a render frame start the walker first publishes the frame report of the
frame that has just ended and flips ``frame_report_toggle``. In the same
cycle (state ``F_START``) it samples ``list_complete``. It takes the list
when the synchronized level is high and ``complete_half`` differs from
``front_half``, and it then copies ``complete_base`` and ``complete_count``
to ``apply_base`` and ``apply_count`` and marks the swap as pending. With a
swap pending, taken now or at an earlier frame start, it flips
``log_apply_toggle`` and waits for ``log_applied_toggle``. Only then does it
flip ``front_half``, set ``front_valid``, flip ``list_swapped_toggle`` and
clear the pending swap. It then pulses ``frame_flush``, which also
empties the span queues, clears setup and ledger, makes every span pipeline
drop its pair and restarts post, and walks pairs 0 to
``LINES / 2 - 1``. While ``front_valid`` is low every bucket reads as empty,
so each pair still gets its pair end item.

A frame start that arrives while a frame is walked stops the sequencer
after its current step. List reads already issued are absorbed, and the new
frame then starts with the steps above. A frame start that arrives while the
walker waits for the log is held and taken once the log is applied.

Sequence per pair
~~~~~~~~~~~~~~~~~

For pair ``j`` the sequencer runs the steps below in order.

1. The first-line pass merges the carry list with bucket ``2j`` in record
   order into the first-line list. Entries past the 128th are evicted, and
   bucket records past it are refused, for which only the link word is read.
2. The second-line pass merges the first-line list with bucket ``2j + 1``
   into the union list. An entry whose last line is ``2j``, or that is
   evicted on line ``2j + 1``, stays in the union list with its second-line
   flag clear, so that it keeps its span on line ``2j``.
3. A begin item goes to the ledger with the walker's charge of the pair
   (``walk_cycles``) and the size of the union list. The ledger computes the
   earliest start, the interference and the deadline of the pair.
4. Emission reads the union list in record order. Each record is copied
   from the record store into the record buffer and handed to setup with
   its two line flags. Entries active on line ``2j + 1`` with
   ``y_end > 2j + 2`` are written to the carry list of the next pair, and
   the slots of all others are freed.
5. Setup hands each non-empty span to the writer and the ledger together.
   The writer stores it in the queue of pipeline ``j mod 4`` at once, but
   the read side sees it only after the ledger keeps it.
6. An end item goes to the ledger. Once every span has its decision, the
   writer moves the write pointer back to the last kept span, writes the
   pair end item and commits it.

The record store needs 256 slots although a line has at most 128 active
records. The union of a pair can hold 128 records whose last line is
``2j`` together with 128 that start on line ``2j + 1``, and every one of
them must be readable during emission.

Span setup
~~~~~~~~~~

Setup issues one product per cycle into ``walker_mul``, which returns it
four cycles later. Per record and line the issue order is below. An empty
span stops after the column check.

======  ==================================  ==================================
Step    Product                             Use
======  ==================================  ==================================
0       ``(y - y_start) * step_long``       long edge X
1       ``(y - y_start or y_mid) * step``   short edge X
2-5     ``(16y + 8 - yA) * dPdy``           line term of Q, U, V, I
6-9     ``(16 x_first + 8 - xA) * dPdx``    column term and ``P_start``
10-12   ``(x_end - x_first - 1) * dPdx``    Q, U, V at ``x_end - 1`` (48-bit
                                            wrap) for the ledger
======  ==================================  ==================================

The span takes the header fields of the record as they are, and the shadow
flag from bit 802 of the record (bit 10 of word 22, which the record store
keeps) into bit 451.

The edge X is formed from the record value and the product instead of being
accumulated line by line. Both give exactly ``X(y)``, and no per-record
state has to be written back. The products are exact in 63 bits, and the
start sum uses 64 bits before the clamp.

Work ledger
~~~~~~~~~~~

Each span enters a 15-stage charge pipeline twice, once for ``x_first``
and once for ``x_end - 1``. The stages clamp q, u and v, count the leading
zeros, read the seed table (``RT``), apply the two reciprocal products,
multiply u and v by ``r`` and shift them down to block coordinates. The
word count saturates at ``2^22 - 1``, which changes nothing because only
``min(w_s, len_s)`` is used.

The sequencer counts the pair's charge ``A_j`` in ``walk_cycles`` as it
works: ``PAIR_CYCLES`` at the start of the pair, ``MERGE_CYCLES`` for every
entry taken from the held order list in either pass, ``LOAD_CYCLES`` or
``REFUSE_CYCLES`` for every bucket record, and ``EMIT_CYCLES`` per union
entry when the second pass has drained. The count needs 20 bits, because a
list has at most 4,096 records.

The time keeper runs the rules of the specification in 32-bit ticks. A
begin item takes eleven cycles (walker time, pipeline start, the earliest
starts of the next three pairs, the three overlap tests and the
interference sum), a span four and an end item six (finish and post's line
time for lines ``2j - 1`` and ``2j``). The ledger therefore takes a new
item at most every seven cycles, and twelve after a begin item. It keeps
the finish times of the last four pairs and the latest finish of all older
ones, post's line time ``E'`` of the last four pairs, the kept span count
of the last pair of every pipeline, and three late word counts for each of
the last three pairs, held as ticks (``40 * V_i[d]``).

No time can wrap in 32 bits. ``START_LIMIT`` caps only a pair's first span
start and never binds in practice, because ``S_j + I_j`` stays below 1.7 x
10^8 ticks. ``W`` and ``S_j`` are not capped. They stay small because
every record is loaded or refused at most once per frame, so the sum of
``A_j`` over a frame is at most 240 x (96 + 768 + 9,216) + 113 x 4,096,
about 2.9 million cycles, and ``W`` stays below 1.5 x 10^8 ticks. A pair
adds at most 2.5 x 10^7 ticks of interference, and ``E'`` exceeds the
latest finish by at most 480 post lines.

Span queues
~~~~~~~~~~~

A queue item is seven 72-bit beats: the 452-bit span vector, then the kind
bit at bit 452, so an item uses 453 of its 504 bits. A pair can need 256 spans and its pair end item, which is
1,799 beats, so each queue holds 2,048 beats (292 items) in four by two
DP16KD of 512 x 36 bits. The read side gathers the seven beats of the next
committed item into a register and presents it, which takes nine cycles per
item.

Memories
~~~~~~~~

==================  ==================  =====  ================================
Memory              Organization        EBR    Contents
==================  ==================  =====  ================================
Record store        2 x 2,816 x 36      12     words 1 to 22 of 256 records,
                                               11 rows of 72 bits each
Order lists         512 x 32            1      carry (0), first line (128),
                                               union (256)
Seed table          512 x 18            1      ``RT``, set at elaboration
Span queues         4 x 2,048 x 72      32     seven beats per item
Free slots          256 x 8             0      distributed RAM
Total                                   46
==================  ==================  =====  ================================

An order list entry holds the record index (bits 12:0), the slot (20:13),
``y_end`` (29:21) and the first- and second-line flags (30, 31).

Cycle budget
~~~~~~~~~~~~

A pair has two line periods, 5,702 render cycles. The walker spends them as
follows, and the ledger charges each item at the bound in the last column:

==========================  ==============================================  ======
Work                        Cycles                                          Charge
==========================  ==============================================  ======
entry of a held order list  ``Q_DECIDE``, ``Q_OLD_WAIT``, ``Q_OLD_TAKE``    3
bucket record loaded        decision, 24 list reads at one per four memory  113
                            cycles (70), one round trip (40), ``Q_LINK``
bucket record refused       decision, one list read, one round trip         46
union entry                 four order-list states and a handshake, setup   36
                            of two lines at 15 cycles each, the ledger and
                            the writer behind them
fixed per pair              two head reads, two drains, begin and end       96
                            tokens, the last decision, the pair end item
==========================  ==============================================  ======

The list rate assumes that the geometry port writes without pause, so that
the sequencer alternates the ports with a deselect cycle between them.
Without geometry traffic a loaded record takes 24 cycles, so a bucket of
128 records takes 3,072 cycles where the ledger charges 14,464. With 128
records active on both lines of a pair the walker takes about 4,700 cycles.
The overflow case of the unit test (219 spans and 128 active records per
pair) took 109,887 cycles for its 24 pairs, about 4,580 per pair, until the
last item had left the queues (``unit-walker``, Verilator, seed 1, with the
compares of run 04).

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

=======================  ============  ========  ==============================
Signal                   From          To        Method
=======================  ============  ========  ==============================
``frame_start_toggle``   clk_pix       walker    toggle, ``sync_bit``, edge
                                                 detect
``list_complete``        clk_ctl       walker    level, ``sync_bit``
``complete_half``,       clk_ctl       walker    quasi-static, read only while
``complete_base``,                               the synchronized
``complete_count``                               ``list_complete`` is high
``log_applied_toggle``   clk_render    walker    toggle, ``sync_bit``, edge
                         (post)                  detect
``list_swapped_toggle``  walker        clk_ctl   toggle, synchronized by the
                                                 host port
``front_half``           walker        clk_ctl   quasi-static, changed only
                                                 with ``list_swapped_toggle``
``swap_idle``            walker        clk_ctl   level, ``sync_bit`` in the
                                                 host port
``apply_base``,          walker        clk_ctl   quasi-static, changed only at
``apply_count``                                  a sample, read one cycle after
                                                 the swap toggle is seen
frame report             walker        clk_ctl   quasi-static, changed only
                                                 with ``frame_report_toggle``
=======================  ============  ========  ==============================

``rst_render`` clears the sequencer, the record store pointers, setup, the
ledger and the queues. ``front_half``, ``front_valid``, the three output
toggles, the pending swap with ``apply_base`` and ``apply_count``,
``swap_idle``, the published frame report, the ``list_complete``
synchronizer and the two toggle detectors are cleared only by
``rst_render_hard``. A soft reset therefore neither loses a frame start nor
makes up an event from a toggle level that the far side kept, and a swap
that was pending when it came is finished at the next frame start with the
whole log applied again. Because the ``list_complete`` synchronizer keeps
running, the walker can take a frame start in the first cycle after a soft
reset.
Note that post must keep ``log_applied_toggle`` through a soft reset in the
same way.

Results
~~~~~~~

The figures below come from ``make -f mk/walker.mk walker-timing`` (Yosys
``synth_ecp5 -nowidelut``, then nextpnr-ecp5 out of context with the static
placer at 120 MHz), from ``unit-walker`` and from ``walker-full``. The
first two were run again after the ledger started to carry post's line
time and to drop late pairs, with seed 1, and ``walker-full`` was not, so
its figure is from an earlier run.

=======================  ===================  ================================
Item                     Result               Budget or target
=======================  ===================  ================================
LUT4 (Yosys)             5,547                about 4,600
CCU2C (Yosys)            1,564                not budgeted
LUT4 with carry and RAM  9,633 (nextpnr)      not budgeted
TRELLIS_FF               9,076
DP16KD                   46                   8 plus the queues
MULT18X18D               9                    12
Fmax, clk_render         120.95 MHz           120 MHz out of context
Unit test checks         96,891 passed        no miss
Full-size checks         200,245 passed       no miss
Walker cycles per pair   at most 85.6 % of    within the charge
                         ``A_j``
=======================  ===================  ================================

The active list takes 14 EBR (record store, order lists and seed table)
against the 8 of the budget, because the record store must hold the 256
records of a pair union. The time keeper of the ledger adds about 1,350
LUT4 and 575 CCU2C over the previous ledger, because every rule of the
specification has its own 32-bit comparator or adder. A keeper that shares
one comparator and one adder over more states would be smaller, since a
pair leaves it thousands of cycles.

Verification
~~~~~~~~~~~~

``make -f mk/walker.mk unit-walker`` lints the unit and runs
``tb/unit/walker_tb.sv`` under Verilator and Icarus with a list SRAM of
random latency and grant, and with span consumers of random ready. Every
item of every queue is compared in order, together with the swap, the flush
pulse and the frame report. The vector sets are:

* ``tb/unit/walker_ref.py``, which sets up triangles in screen space with
  the rules of the specification, every third of them a shadow, and runs
  eleven frames: no list, a plain
  list, redraws, more than 128 active records with late low-index records
  that evict, a ledger drop (seventy triangles as wide as the panel on
  lines 10 to 17, dropped from line 11), a frame start in mid-frame, a soft
  reset in mid-frame and one while the log is applied,
* the bit-exact model on the host scripts in ``tests/cases/walker``
  (written by ``tb/unit/walker_scene.py``, every third material a shadow),
  whose dumped records are loaded into the list SRAM and whose dumped spans
  are the expected items.

The unit test runs 48-line frames. Every Verilator run is repeated with
three seeds, and one expected item is corrupted on purpose to show that the
comparison catches it. The testbench also counts the walker's cycles of
every completed pair, leaving out the cycles in which the writer waits for
queue room, and checks them against the ledger's charge ``A_j``. Its list
SRAM answers within 4 to 12 cycles, so the list reads take less than the
charge assumes and the check mostly covers the merge, emission and fixed
cycles. One Verilator run with the charge cut to a quarter must report an
excess. ``walker-full`` runs the same sets at 480 lines under Verilator. There the
overflow case took 1,065,685 cycles for its 240 pairs, 4,440 per pair.
