Protocol models
---------------

Two protocols of the engine are model-checked in Murphi with Rumur. The
list-buffer ownership model follows the messages that the host port, the
list writer, the walker and the list SRAM controller exchange across
clk_ctl, clk_render and clk_mem. The texel cache model follows
two span pipelines, their L1 caches, the arbiter and the texture SRAM cycle by
cycle. The rules below are rules of the design. Where they are stricter than
another section of this specification, the rule here is the one the models
were checked against.

You run both models and their broken variants with::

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
=======================================  =======================================

Results
~~~~~~~

The figures below are from ``make -f mk/model.mk model`` run on 2026-12-21
with Rumur v2025.02.02-1, two verifier threads each, on the 15-core
development machine shared with other jobs. The two models passed in a
first invocation, and the broken variants were checked in a second one,
after a patch was allowed more than one ``Expect:`` line. The broken
variants stop at their first error, and both their counts and, for
``complete_without_half``, the first error found change from run to run
with the thread interleaving. That variant reaches either of its two
expected failures at the same depth of the search.

The list ownership model is the same as in the previous run, so its state
count is unchanged. The RTL now follows rules 4, 6 and 8 as the model
states them, and the two new variants show that breaking rule 6 or rule 8
is caught.

===========================================  ===========  ============  ========
Run                                          States       Rules fired   Time (s)
===========================================  ===========  ============  ========
list_ownership                               8,433,548    60,847,874    95
texel_cache                                  469,968      9,707,078     54
list_ownership.complete_without_half         152,199      809,408       1
list_ownership.drained_at_handoff            14,137       66,671        0
list_ownership.front_before_log              393,885      2,280,549     3
list_ownership.memory_reset_keeps_list       33,980       178,137       0
list_ownership.overrun_tag_ignored           59,543       314,371       0
list_ownership.port_reset_needs_sclk         7,687,176    55,829,762    196
list_ownership.render_reset_drops_swap       199,699      1,135,623     1
list_ownership.swap_with_reads_queued        169,357      1,007,679     1
texel_cache.fill_on_arrival                  207,940      2,026,199     21
texel_cache.hit_under_miss                   462          623           1
texel_cache.host_writes_live_word            30,422       96,398        1
texel_cache.no_flush                         265,079      3,608,273     57
texel_cache.tag_at_head                      38,696       126,482       3
===========================================  ===========  ============  ========

No run needed cutting to stay under five minutes. The longest,
``port_reset_needs_sclk``, took 196 s of its 300 s limit.

Test cases
~~~~~~~~~~

The list ownership model found the counterexamples below while it was
written, each against an earlier form of the rules above. Each one is a
testbench case. The texel cache model found none against the rules above,
so its cases come from the traces of its broken variants and check that the
RTL does not make those faults. Host script commands are those of the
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
