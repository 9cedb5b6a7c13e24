Protocol models
---------------

Three protocols of the engine are model-checked in Murphi with Rumur. The
list-buffer ownership model follows the messages that the host port, the
list writer, the walker and the list SRAM controller exchange across
clk_ctl, clk_render and clk_mem. The texel cache model follows
two span pipelines, their L1 caches, the arbiter and the texture SRAM cycle by
cycle. The ledger order model follows the virtual clocks that the span
pipelines keep in the revised work ledger, with the ledger sequencer and
post, and was written before the RTL of that ledger. The rules below are
rules of the design. Where they are stricter than another section of this
specification, the rule here is the one the models were checked against.

You run the three models and their broken variants with::

    make -f mk/model.mk model

The target needs ``rumur``, ``cc``, ``patch`` and ``timeout`` on the PATH. It
generates each verifier with two threads, compiles it with ``-O2 -mcx16``,
and writes the verifiers and their logs to ``build/model/`` (``BUILD``
moves the build folder). It fails when a model reports an error, when a
broken variant is not caught with the failure its patch names, when a run
takes more than 300 s, or when a tool is missing. A result stays valid
until its model or patch changes, so you remove ``build/model/`` to repeat
every run. The run is not part of CI.

List buffer ownership
~~~~~~~~~~~~~~~~~~~~~

The list SRAM has two halves. The walker draws the front half and the list
writer fills the back half. The host sends a list as bursts through the
list FIFO, and the writer stores it through the clk_mem queue of the list
SRAM controller. The walker samples the list_complete bundle at its render
frame start, has post apply the pending-write log, and then changes
front_half. clk_ctl sees the new front_half and returns the back list to
idle. The model holds one palette entry with two colours, one list word per
list and one write per list word.

The messages of the model are carried in the RTL by the signals below.

=====================  =======================================================
Message                RTL
=====================  =======================================================
list_complete bundle   ``list_complete`` level with ``complete_half``,
                       ``complete_base`` and ``complete_count``, loaded on the
                       edge at which the level rises and held until the next
                       list completes; the walker reads the fields only while
                       its synchronized level is high
front_half report      ``list_swapped_toggle``, whose level equals
                       ``front_half``, with ``swap_idle``, a level that is high
                       while no swap is sampled or in progress
write done             ``list_writes_done`` in clk_ctl, high while the count
                       of performed writes, brought across in Gray code,
                       equals the count of writes that geometry has handed
                       to the memory port
=====================  =======================================================

The walker samples ``list_complete`` once per render frame, at the
clk_render edge S that ends its frame-start cycle. When ``list_complete``
rises at clk_ctl edge C and no reset intervenes, the list is first drawn in
the frame that starts at S if C is two or more clk_ctl cycles before S
(``C <= S - 40 ns``), and in the next frame if C is less than one clk_ctl
cycle before S or later (``C > S - 20 ns``) but two or more cycles before
the next frame start. Between those bounds the order is free. Either way the frame shows the whole old list or the whole
new one with its whole log. The section on lists, swap and watchdog relates
S to the panel's frame start and C to the LIST_END transfer and the last
list write.

=====================  ===========================  ===========================
Message                From, to                     Contents
=====================  ===========================  ===========================
list FIFO entry        SCLK side to clk_ctl         LIST_START, render state
                                                    write, LIST_DATA or
                                                    LIST_END, with the mark
                                                    "a burst was dropped before
                                                    this one"
list_complete bundle   clk_ctl to clk_render        complete, the half it
                                                    names, log_count
front_half report      clk_render to clk_ctl        front_half
list write             clk_ctl to clk_mem           half, performed in order
write done             clk_mem to clk_ctl           one per performed write
list read, read data   clk_render to clk_mem, back  half
=====================  ===========================  ===========================

A message that a state does not expect stops the model with an error. Each
synchronizer has an arbitrary delay. A domain reset is one atomic event that
empties every crossing of that domain on both sides, and the neighbour sees
it at once through the reset request and acknowledge. Any sequence of
resets of clk_ctl, clk_render and clk_mem is explored, one domain at a time.

The model checked these rules:

1. The host starts a list only after CREDIT has shown the list FIFO empty
   and STATUS has then shown the back list idle or bad. STATUS alone is not
   enough, because it reads idle while the host's own earlier LIST_START is
   still in the FIFO. CREDIT must count a committed burst before a later
   register read can sample it.
2. Render state writes travel through the list FIFO in order with the list
   words. The pending log takes them only while a list is building, and
   ignores them in every other state, like list data.
3. A burst that is dropped for lack of room marks the next burst that the
   port commits. The writer marks the open list bad before it handles the
   marked burst, so a later LIST_END can never complete a list with a hole.
4. A list is drained when clk_mem has performed every one of its writes, not
   when the writes are queued.
5. A reset of clk_mem alone, the watchdog and a parse error turn a building
   or draining list bad and clear the log. A complete list is left waiting.
6. list_complete crosses with the half it names and with log_count, and both
   hold still while complete is high. The walker swaps only when the named
   half is not its front half, so a complete level that is still high after
   the swap is never taken twice.
7. The walker samples list_complete only after every list read it has
   issued has returned, because the old front goes back to the writer as
   soon as clk_ctl sees the swap.
8. The walker changes front_half only after post has applied the whole log.
   A swap that has been sampled always finishes. front_half, the target of a
   swap in progress and its log_count survive a clk_render reset, and the
   walker finishes the swap at its next frame start, applying the whole log
   again.
9. clk_ctl takes a change of front_half as the swap acknowledge. A report
   that names the complete half is the acknowledge, however late it comes.
10. After a clk_ctl reset, back_half is unknown. clk_ctl neither reads the
    list FIFO nor reports idle until the walker has reported front_half, and
    the walker reports it only when no swap is in progress. The log RAM
    keeps its contents through the reset.
11. After a clk_render reset, the walker takes no frame start until its
    list_complete synchronizer has been out of reset for its whole latency.
    This rule serves only the bit-exact model. A run of the model without it,
    made on the same day as the results below, also found no error
    (10,676,960 states).
12. The framing reset of the watchdog and of a clk_ctl reset holds the SCLK
    side without an SCLK edge. The port then ignores SCLK until CS_N has been
    high.

When a clk_ctl reset meets a render frame start, the outcome depends on
timing. If the walker sampled the complete list before the reset reached its
synchronizer, the list swaps, and the swap finishes by rule 8. Otherwise it
is discarded. The order is free, so a testbench must accept both results or
keep the reset away from the frame start by more than the synchronizer
latency. In the RTL the report of rule 10 is ``swap_idle``. After a clk_ctl
reset the host port keeps its serial side held and RDY low until it has
seen ``swap_idle`` high for three cycles after its own synchronizer left
reset, which is later than a stale ``list_complete`` can still reach the
walker.

The model checks the properties below. Each property is checked in every
reachable state or at the event named. The liveness properties are checked
from states in which the faults (resets, parse errors and overruns) have
ended, while the watchdog and a host that stops SCLK for good stay possible.

==================================================  ==========================
Property                                            Where
==================================================  ==========================
the render side never reads a half that the writer  every list read
owns
the writer never writes a half that the render      every list write
side may read
a bad or incomplete list never becomes front        every swap commit
a complete list leaves its state only by a swap or  every list word, every
a clk_ctl reset                                     reset
the displayed palette entry is the one written by   every state in which the
the last swapped list                               walker draws
no message arrives that its state does not expect   every message
the host can always start a list again, also with   liveness
SCLK stopped mid-burst
a complete list is always taken                     liveness
the render side always draws again                  liveness
==================================================  ==========================

Lists swap only at a render frame start because the swap is entered only
from the frame start rule. This is structural in the model and is not a
separate check.

The model leaves out the geometry, the bucket tables (they have the
ownership of their half), records longer than one write, render state other
than one palette entry, log overflow, the texture stream, clk_pix and
host_reset_n resets, the watchdog count (it may expire at any time) and
LIST_START refusal, which rule 1 keeps from happening. A LIST_START while a
list is building or draining is reported as an error, so the model shows
that a host keeping to rule 1 never sends one. The engine restarts a
building list and keeps its log, and it refuses a LIST_START while the
list is draining, as it does while the list is complete.

Texel cache pipeline
~~~~~~~~~~~~~~~~~~~~

Each of the two pipelines has an L1 of two lines, direct mapped over three
word addresses (words 0 and 2 share line 0), a miss FIFO of three fragments,
a request queue of two and a return FIFO of three. A fragment looks up its
tag as it enters. On a miss the tag is allocated at once and the request goes
into the queue. The arbiter grants one request per cycle, the oldest pair
first and ties to the lower pipeline. A word granted in cycle ``t`` is read
from the SRAM in cycle ``t`` and is in the return FIFO at the start of cycle
``t + 2``. The head of the miss FIFO leaves one fragment per cycle. A hit
reads its line, and a miss takes the word at the head of its return FIFO and
writes it into the line as it leaves. Every cache is invalidated at the
render frame start.

Each frame is one of two kinds. A low frame reads words 0 and 1, and
the host writes word 2 during it. A high frame reads all three words, and the
host writes nothing. Every fragment must leave with the value that its word
had in the SRAM at the start of its frame.

The model checked these rules:

1. The tag is allocated at lookup. The data is written at the head.
2. Entry stalls when the miss FIFO is full at the start of the cycle. No
   fragment enters in the cycle in which the last entry leaves.
3. Entry stalls when the request queue is full at the start of the cycle,
   for a hit as well as a miss, so the stall does not wait for the tag
   compare.
4. Nothing else stalls. The head never waits for a later stage. The return
   FIFO holds as many words as the miss FIFO, so it can never be full when a
   word arrives and the arbiter needs no credit.
5. Nothing bypasses. A hit never passes a waiting miss, and the next fragment
   reads a line written at the head one cycle later.
6. The arbiter grants whenever a request waits. Pair numbers are those of the
   fragment's line pair, and a pipeline may start a new pair at most one pair
   ahead of the oldest pair still queued.
7. The walker starts a frame only when every miss FIFO, request queue, return
   FIFO and SRAM read is empty.

==================================================  ==========================
Property                                            Where
==================================================  ==========================
a hit finds the word it looked up in its line       every hit at the head
a return belongs to the miss at the head            every miss at the head
fragments leave in entry order                      every fragment leaving
the value is the word's SRAM value at the frame     every fragment leaving
start
a texture write into a word the frame reads is      every fragment leaving
reported as a host error
the return FIFO never overflows                     every returned word
a cycle without new fragments lowers the work left  every idle cycle
==================================================  ==========================

The last property shows deadlock freedom. The work left is four per miss
FIFO entry, three per queued request, two for an SRAM read and one per
returned word, and every step of a fill lowers it. Because an idle cycle
always lowers it, the pipes drain from every reachable state.

The model leaves out the third and fourth pipelines, the real cache and FIFO
sizes, the clk_render to clk_mem crossing (one clock is used), the early depth
reject, the palette, the texture formats, resets, and the SRAM cycle that a
host write takes. A host write is an atomic event between two cycles.

Ledger order
~~~~~~~~~~~~

In the revised work ledger each span pipeline keeps a virtual clock, which
it advances at its tag stage from the fragments and the counted misses of
each span. The clock models the pipeline's entry, its miss FIFO and the one
texel bus with worst-case latencies. The bus serves the oldest pair first,
and the ledger accounts it per window of virtual time. A window has a fixed
number of word slots, and a pair may use only the slots that the older
pairs left in it. The model checks the order in which the clocks of the
pipelines may advance, so that every pipeline reaches the decisions and
finishes that an evaluation of the same spans in pair order gives.

The model has three pipelines and the four pairs of a frame, pair ``j`` on
pipeline ``j mod 3``. Time is counted in ticks of the model, one tick for
each fragment that a pipeline takes in. Each pair has two spans, and each
span is one of three kinds, drawn independently: one fragment that misses,
three fragments that hit, or three fragments that all miss. A window is two
ticks long and has two slots, so the bus carries one word a tick, and a
word is charged at the end of the window that holds its slot. The deadline
of pair ``j`` is ``4 + 4j`` ticks. Post releases a pair nine ticks after the later
of the pair's finish and post's time for the pair before. Post is thus
slower than the deadlines advance, so pair 3 can begin after the deadline
of pair 2 while pairs 1 and 2 are still at work. The frame ends when post
has released pair 3, and the next frame starts from an empty state.

=================  ================================  ===========================
Message            From, to                          Contents
=================  ================================  ===========================
published clock    each pipeline to the pipelines    pair, virtual clock and
                   of younger pairs                  done flag, as one snapshot
begin item         ledger sequencer to the span      pair, start bound (post's
                   queue of the pair's pipeline      time of pair ``j - 3``)
release            post to the ledger sequencer      pair, in order, with post's
                                                     time
=================  ================================  ===========================

A reader may see any earlier snapshot of a published clock, as it can
across the real handshake. The deadlines are a function of the pair in the
model, so the begin item carries none.

The model checked these rules:

1. A pipeline moves its clock in three steps of each span. It decides the
   span at its clock, takes slots for the span's misses in the window that
   holds its clock, and closes the span. When the window has fewer free
   slots than misses left, the pipeline takes the free ones, moves its clock
   to the end of the window and goes on in the next window. The span closes
   at the later of its start plus its fragments and the end of the last
   window in which it took a slot.
2. A pipeline takes slots in a window only when every older pair still in
   flight has passed the end of the window, as its pipeline publishes it.
   An older pair has passed time ``t`` when its pipeline shows a later pair,
   shows the pair done, or shows a clock of at least ``t``. For an older
   pair that its pipeline has not begun yet, the clock of that pipeline is
   the bound, because a pipeline begins a pair at the later of its own clock
   and the start bound, so its clock never decreases from one pair to the
   next.
3. Every older pair in flight is compared on its own. The clock of the next
   older pair does not bound the pairs before it, because a pair can begin
   at a late start bound, ahead of older pairs that are still at work.
4. The pair, the clock and the done flag are published as one snapshot. The
   snapshots of a pipeline only grow in the order of pair, done and clock,
   so a stale one never shows more progress than was made. The pair must
   never be published ahead of the clock and the done flag, because a
   reader would then take the done flag of the pipeline's previous pair for
   the new one.
5. The acceptance test waits for nothing. A span of ``f`` fragments at clock
   ``c`` is accepted when the later of ``c + f`` and the end of
   ``ceil(f / 2)`` windows (two slots a window), counted from the first window boundary at or
   after the later of ``c`` and the deadline of the pair before, is at or
   before the pair's own deadline. No older pair takes a slot after its own
   deadline, because its kept spans close by then.
6. A dropped span and the rest of its pair are dropped at once, and the pair
   finishes at the clock of the decision.
7. Each pipeline reports its first drop of the frame. The time-first-line
   register takes a report only when its (pair, span) is lower than the one
   it holds.
8. The ledger sequencer begins the pairs in pair order. It begins pair ``j``
   only after post has released pair ``j - 3``, and it hands the pipeline
   post's time of that pair as the start bound. The pipeline applies the
   bound before it decides the first span of the pair.
9. Post releases the pairs in order, each once its pipeline has finished
   it. Post keeps its time for the last pair released on each pipeline, so
   the sequencer can still take the time of pair ``j - 3`` after post has
   moved on, and post never waits for the sequencer.

The model also settled three points that the rules as first stated left
open. The runs named here were made by hand on the model of the results
below, each with the one change named, and are not part of ``make model``.
First, a pipeline needs to wait only before it takes slots. A run
without the wait before a span closes, in which the clock of a span without
misses passes the older pairs at once, found no error in 1,853,777 states.
The decisions and finishes of a pair depend only on its own clock and on
windows that the older pairs have passed, so the RTL has to hold a span at
the tag stage only while it has a miss to charge in a window that an older
pair has not passed. Second, the older-deadline term of rule 5 changes no
decision in the model, and a run without it found no error in the same
1,278,570 states. With the deadlines evenly spaced, the term can change a
decision only for a span whose worst case is longer than the time between
two deadlines, and the test then never accepts such a span after pair 0.
In the engine the deadlines are two line periods (285,120 ticks of 2/9 ns)
apart, and the words of an 800-fragment span take at most 32,000 ticks at
``BUS_TICKS`` and one window of 2,560 ticks for the rounding, so the term
does not bind there either. It is kept, because the argument that an accepted
span meets its deadline rests on it. Third, a pair never takes a slot in a
window in which it took slots for an earlier span, because its clock moves
to the end of every window in which it takes slots. A run that leaves the
pair's own slots out of its count found no error in the same 1,278,570
states. The model counts them anyway.

Two sizes were decided by trial on earlier forms of the model. With three
ticks between deadlines, a span of three fragments that miss needs two
windows, which is more than the spacing, so no such span was accepted after
pair 0, and the spacing was raised to four ticks. A walker time of zero or one tick drawn for each pair
took the run past 300 s (more than 9.7 million states), and with five of
the nine span pairs it still took 235 s, so the walker's time is left out.

==================================================  ==========================
Property                                            Where
==================================================  ==========================
every accept or drop equals the pair-order          every decision
reference
every virtual finish equals the reference           every span close and pair
                                                    finish
an accepted span finishes by its deadline           every span close
no window's slots are over-used                     every slot taken
a pipeline never takes slots in a window that an    every slot taken
older pair has not passed
the time-first-line register holds the lowest       every frame end
dropped (pair, span)
some rule stays enabled until the frame ends        every state (deadlock
                                                    check)
the frame always ends                               liveness
==================================================  ==========================

The reference evaluates each pair when the sequencer begins it, in pair
order, with its own copy of the window slots, the clocks and post's times,
and stores the decisions and finishes that the pipeline must reach. The
check of slots against older pairs reads the pipelines' own state, not the
published snapshots, so it shows that a stale snapshot can only delay a
pipeline. No broken variant fails the liveness property first, because the
deadlock check stops its search earlier. In a run by hand with deadlock
detection off, ``done_ignored`` fails it (618,247 states).

The model leaves out the real latencies and sizes (a fragment takes one
tick, a word is charged at the end of its window and the miss FIFO has no
depth limit), the register slices, the walker's own time, the panel's
release of cache slots, the host's share of the bus, resets and flushes, the
range overflow, spans beyond two a pair, and the line field of the
time-first-line register, which it keeps as the (pair, span). With four
pairs only pair 3 waits for post.

Broken variants
~~~~~~~~~~~~~~~

Each broken variant is a patch in ``model/murphi/bad/`` whose ``Expect:``
lines name the failures that the checker may report with a trace. A
variant passes when the trace reports one of them. A variant gets a second
line only when the multithreaded search can reach two failures at the same
depth.

=======================================  =======================================
Variant                                  Caught as
=======================================  =======================================
list_ownership.overrun_tag_ignored       a bad or incomplete list becomes front
list_ownership.memory_reset_keeps_list   a bad or incomplete list becomes front
list_ownership.drained_at_handoff        the writer writes a half that the
                                         render side may read
list_ownership.swap_with_reads_queued    the render side reads a half that the
                                         writer owns
list_ownership.render_reset_drops_swap   the displayed palette entry invariant
list_ownership.complete_without_half     the displayed palette entry invariant,
                                         or a swap report with no complete
                                         list
list_ownership.front_before_log          the displayed palette entry invariant
list_ownership.port_reset_needs_sclk     the host can always start a list
                                         again (liveness)
texel_cache.fill_on_arrival              a hit reads a line that holds another
                                         word
texel_cache.tag_at_head                  a hit reads a line that holds another
                                         word
texel_cache.hit_under_miss               a fragment leaves out of entry order
texel_cache.no_flush                     a fragment got a value that was not in
                                         the SRAM at the frame start
texel_cache.host_writes_live_word        host error
ledger_order.no_wait                     a pipeline uses slots in a window that
                                         an older pair has not passed
ledger_order.nearest_older_only          a pipeline uses slots in a window that
                                         an older pair has not passed
ledger_order.unstarted_passed            a pipeline uses slots in a window that
                                         an older pair has not passed
ledger_order.pair_before_clock           a pipeline uses slots in a window that
                                         an older pair has not passed
ledger_order.whole_window                a window's slots are over-used
ledger_order.second_line_deadline        an accepted span finishes after its
                                         deadline
ledger_order.decides_before_bound        a span decision differs from the
                                         pair-order reference
ledger_order.begins_before_release       a virtual finish or a span decision
                                         differs from the pair-order reference
ledger_order.first_in_real_order         the time-first-line register does not
                                         hold the lowest dropped (pair, span)
ledger_order.done_ignored                deadlock
=======================================  =======================================

Results
~~~~~~~

The figures below are from one invocation of ``make model`` on 2026-12-22
at commit 9a69ac7, from an empty build folder, with Rumur v2025.02.02-1 and
two verifier threads each, on the 15-core development machine shared with
other jobs (load average about 21 to 25). The whole target took 10 min 28 s.
All three models found no error, and all 23 broken variants were caught
with a failure that their patch names. The broken variants stop at their
first error, and both their counts and, for the variants with two
``Expect:`` lines, the first error found change from run to run with the
thread interleaving. Five further runs of each ledger variant's verifier
gave the same failure every time for the variants with one line, and both
failures for ``begins_before_release`` and ``decides_before_bound``.

The list ownership and texel cache models are unchanged since the run of
2026-12-21, and their state counts are the same. The RTL follows rules 4, 6
and 8 of the list ownership model as the model states them.

===========================================  ===========  ============  ========
Run                                          States       Rules fired   Time (s)
===========================================  ===========  ============  ========
list_ownership                               8,433,548    60,847,874    92
texel_cache                                  469,968      9,707,078     58
ledger_order                                 1,278,570    4,312,098     58
list_ownership.complete_without_half         149,976      841,086       0
list_ownership.drained_at_handoff            6,807        30,490        0
list_ownership.front_before_log              209,274      1,171,756     1
list_ownership.memory_reset_keeps_list       41,742       218,094       0
list_ownership.overrun_tag_ignored           79,530       382,622       0
list_ownership.port_reset_needs_sclk         7,687,176    55,829,762    161
list_ownership.render_reset_drops_swap       329,907      1,698,805     1
list_ownership.swap_with_reads_queued        164,209      972,061       1
texel_cache.fill_on_arrival                  103,018      920,256       6
texel_cache.hit_under_miss                   284          383           0
texel_cache.host_writes_live_word            69,336       250,522       1
texel_cache.no_flush                         470,747      9,063,491     44
texel_cache.tag_at_head                      180,090      1,161,523     6
ledger_order.begins_before_release           12,445       25,363        0
ledger_order.decides_before_bound            120,552      314,509       2
ledger_order.done_ignored                    57,042       148,100       0
ledger_order.first_in_real_order             433,035      1,302,023     5
ledger_order.nearest_older_only              310,097      876,874       3
ledger_order.no_wait                         271          301           0
ledger_order.pair_before_clock               578          840           0
ledger_order.second_line_deadline            10,739       21,867        0
ledger_order.unstarted_passed                354          390           0
ledger_order.whole_window                    18,554       40,648        0
===========================================  ===========  ============  ========

The list ownership and texel cache models needed no cutting to stay under
five minutes. The ledger order model was cut to the sizes given in its
section. The longest run, ``port_reset_needs_sclk``, took 161 s of its
300 s limit.

Test cases
~~~~~~~~~~

The list ownership model found the counterexamples below while it was
written, each against an earlier form of the rules above. Each one is a
testbench case. The texel cache model and the ledger order model found none
against their rules, so their cases come from the traces of their broken
variants and check that the RTL does not make those faults. The ledger
cases are for the RTL of the revised ledger. Each of them compares every
accept, drop and virtual finish with the model and reads the time-first-line
register at the end of the frame. Host script commands are those of the
specification section on host scripts.

``list_status_before_fifo_empty`` (rule 1)
   Send LIST_START and LIST_DATA, then read CREDIT and STATUS in the next
   transfers at the full SCLK rate. Whenever STATUS still reads idle, CREDIT
   must show the FIFO not empty. Repeat with the LIST_END burst overrunning
   (``force_list_data`` before it). A host that waits for an empty FIFO
   must then see the list stay open until the watchdog, and its next list
   must be drawn exactly.

``list_render_write_order`` (rule 2)
   Send LIST_START, a palette REG_WRITE, LIST_DATA and LIST_END back to back
   at the full SCLK rate.
   The frame after the swap must show the new palette entry, and the frame
   after the next swap of a list without a palette write must still show it.

``list_overrun_then_end`` (rule 3)
   Send LIST_START and a palette write, then a LIST_DATA burst with
   ``force_list_data`` into a full FIFO, then LIST_END. The list must end
   bad, the overrun bit must be set, and the previous list must be redrawn
   with its palette.

``list_complete_after_swap`` (rule 6)
   Let one list swap, and send no list before the next two frame starts.
   SWAPS must rise by exactly one and front_half must not change again.
   Repeat with the next list completing within a few clk_render cycles of
   the swap acknowledge.

``list_ctl_reset_in_log_apply`` (rules 8 and 10)
   Complete a list with a palette write. Reset clk_ctl within the log
   application after the render frame start. The list must be drawn with its
   palette entry from that frame on, and the next list must be built in the
   other half.

``list_render_write_outside_list`` (rule 2)
   Send LIST_START, stay silent past the watchdog, reset clk_ctl, and then
   send the rest of that list, a palette write of a new colour, LIST_DATA
   and LIST_END. Then send a list without palette writes. When it swaps, the
   palette entry must still show the colour it had before the first list.

``list_swap_with_queued_reads`` (rule 7)
   Hold the list SRAM read data back across a render frame start with a
   complete list waiting. A testbench assertion checks that the walker has
   no list read outstanding when it samples list_complete, and the frames
   must match.

``list_render_reset_in_log_apply`` (rule 8)
   Complete a list with a palette write and reset clk_render while post
   applies the log. The next frame must show the new list with its palette
   entry, and STATUS must return to idle. The scripts
   ``reset_render_apply_first``, ``reset_render_apply_middle`` and
   ``reset_render_apply_last`` apply a log of six entries and have the
   testbench reset clk_render in the first cycle in which post applies it,
   in the cycle in which entry 3 is read and in the cycle in which the last
   entry is written (``+render_reset_apply``). The reset is held until the
   next render frame start reaches the walker, which therefore takes that
   frame start straight out of reset. The frame of the reset is not
   compared, every later frame must match the model, and STATUS, ERROR,
   SWAPS and two render state registers are read afterwards. The
   testbench fails when the reset never fires.

``list_ctl_reset_in_swap`` (rules 9 and 10)
   Reset clk_ctl after the walker has sampled a complete list and before it
   changes front_half. Then send a new list at once. The new list must go to
   the half that is not displayed, and both lists must be drawn exactly.

``list_ctl_reset_then_list_start`` (rule 10)
   Read STATUS idle, reset clk_ctl, and send LIST_START in the first cycle
   after the reset ends. The list must be accepted after the walker's report
   and built in the back half.

``list_render_reset_after_commit`` (rule 9)
   Reset clk_render in the cycles after the walker has changed front_half
   and before clk_ctl has seen it. STATUS must return to idle, no error bit
   may be set, and the next list must swap normally.

``list_ctl_then_render_reset_in_apply`` (rule 8)
   Complete a list with a palette write. Reset clk_ctl during the log
   application and then clk_render before the walker changes front_half.
   From the next frame on the list must be drawn with its palette entry.

``list_memory_reset_draining``
   Reset clk_mem while a list is draining with writes queued. The list must
   end bad with the memory-reset bit set, and the previous list must be
   redrawn.

``list_sclk_stopped_watchdog`` (rule 12)
   Stop SCLK in a burst with CS_N low (``stall_sclk``) until the watchdog
   expires. ERROR bit 3 must be set after CS_N rises, and the next list
   must be accepted and drawn exactly. STATUS bit 5 cannot show the hold
   to the host, because the request falls within 80 ns of CS_N rising and
   the read that follows needs at least 100 ns of CS_N high.

``texel_fill_behind_older_hit`` (texel cache rule 1)
   On one pipeline send a miss on word A of line 1, a hit on word B of line
   0 and a miss on word C of line 0, while a second pipeline on an older
   pair keeps the bus busy so that the fill of C arrives right after that
   of A. The hit must get word B.

``texel_refetch_after_reallocation`` (texel cache rule 1)
   On one line send word X, word Y and word X again, all three missing, with
   the fills of X and Y still outstanding when the second X enters. The
   second X must be fetched again and get word X.

``texel_hit_behind_waiting_miss`` (texel cache rule 5)
   Send a miss followed by a hit on another line of the same pipeline. The
   fragments must leave in that order.

``texel_write_visible_next_frame`` (texel cache rule 7)
   Read word W in one frame, write W in a frame that does not read it, and
   read W in the frame after. The last frame must get the new texel.

``texel_host_write_live`` (texel cache checks)
   Write a texture word that the current frame reads. The model must list the
   write in its host error output, and the testbench must not compare the
   texels of the frames that the specification calls undefined.

``ledger_begin_held`` (ledger rule 2)
   Queue pairs 0 and 1, hold pipeline 0 before it begins pair 0, and let
   pipeline 1 begin pair 1 with a first span that misses. Pipeline 1 must
   charge no slot in the first window until pipeline 0 has begun pair 0 and
   its clock has passed the end of that window. Repeat with pipeline 0
   already begun and stalled in its first window.

``ledger_late_pair_waits_for_oldest`` (ledger rule 3)
   Give pair 1 a long span that misses on every fragment, give pair 2 one
   short span, and load pair 0 so that post releases it late. Pair 3 then
   begins at post's time while pair 2 is done and pair 1 is still charging
   words in earlier windows. Pair 3 must wait for pair 1 although the
   pipeline of pair 2 shows it done.

``ledger_back_to_back_begins`` (ledger rule 4)
   Begin pairs 0 and 1 in consecutive cycles, each with a first span that
   misses, right after a frame start and again right after both pipelines
   have finished the pairs before. Pair 1 must not take the done flag that
   pipeline 0 showed for its previous pair as that of pair 0.

``ledger_partial_window`` (ledger rule 1)
   Let pair 0 take one slot of a window and let a span of pair 2 that
   misses on every fragment start in the same window. Pair 2 may take only
   the slots that pair 0 left, and the count of slots charged in the window
   must never exceed its size.

``ledger_second_line_deadline`` (ledger rule 5)
   Give pair 0 a span that misses on every fragment and closes at the
   pair's deadline, followed by a short span whose worst case ends after
   the deadline of line 0 and before that of line 1. The second span must
   be dropped.

``ledger_bound_before_decision`` (ledger rule 8)
   Let post release pair 0 long after pipeline 0 has finished it, so that
   the start bound of pair 3 is far above the pipeline's clock, and make the
   first span of pair 3 one that fits from the pipeline's clock but not
   from the bound. The span must be dropped.

``ledger_begin_before_release`` (ledger rule 8)
   Fill the span queue of pipeline 0 with pair 3 while post is still busy
   with pair 0 and pipeline 0 is idle. Pipeline 0 must not begin pair 3
   before post has released pair 0, and pair 3 must start at post's time.

``ledger_first_drop_order`` (ledger rule 7)
   Make pair 1 drop its second span, and let pair 3 begin late at post's
   time and drop its first span at once. Stall the misses of pipeline 1 so
   that pair 3 drops first in real time. The time-first-line register must
   hold the line of pair 1's dropped span.

``ledger_last_pairs_done`` (ledger rule 2)
   End a frame with pairs whose older pairs are done and whose pipelines
   have no later pair to begin. The younger pairs must take the done flags
   and finish, and the frame must end.
