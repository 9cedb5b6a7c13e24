Revised work ledger
-------------------

The revised ledger charges what the hardware does. Each span pipeline counts
the L1 misses of the spans it keeps, eight fragments at a time, and keeps a
virtual clock that follows its own entry, miss FIFO and memory lane with the
worst-case latencies of this chapter. The texel bus is charged as one
server, handed out in pair order through a table of bus windows, so a
pipeline is charged the larger of its fragment time and its word time, not
their sum.
A span is kept when it would still meet its deadline if every fragment missed
and the older pairs held the bus until their own deadlines. The values that
chain from pair to pair are kept by one sequencer in pair order.

The RTL still implements the ledger of the section "Work ledger", and every
RTL frame is compared with the model's default run. This chapter is the
revision that the RTL will follow, and it is not built. The model runs it
when you give ``pilcomayo_model`` the option ``--ledger revised`` (the
``ledger`` field of ``Options`` in the library), and
``make scene-stats LEDGER=revised`` runs the scene set with it. Time is
counted in ticks of 2/9 ns from the render frame start as in the release
ledger, so a render cycle is 50 ticks, a memory cycle 36 ticks and a line
period ``T = 142,560`` ticks.

Miss counts
~~~~~~~~~~~

The pipeline looks up every fragment of a span that it takes, in issue
order, at its tag stage (stages 16 to 19), because the reject-only depth
test at the entry is not built. Format 0 fragments skip the lookup and count
as hits. The L1 is direct mapped, allocates its tags in lookup order and is
cleared only at the render frame start, so whether a lookup misses is a
function of the sequence of kept fragments of the pipeline in the frame. The
model runs the same sequence through its own copy of each L1, and a dropped
span is never looked up in either. A shadow span of the field upgrade is
looked up and charged like any other. The count is therefore exact, and the
words that the ledger charges are the words that the pipeline fetches. Note
that an early reject would remove lookups at times that depend on the clock
phases. It would keep the charge a bound, because a direct-mapped line misses
no more often on a subsequence of its accesses, but it would make the count
differ from the fetches.

The tag stage splits each kept span into chunks of ``CHUNK_FRAGMENTS`` = 8
consecutive fragments from its first one (the last chunk of a span may be
shorter) and hands the ledger one item per chunk:

============  =====  ========================================================
Field         Bits   Meaning
============  =====  ========================================================
fragments     4      fragments of the chunk, 1 to 8
misses        4      lookups of the chunk that allocated a tag, 0 to 8
last          1      last chunk of its span
============  =====  ========================================================

A count per span is not enough, because a span whose misses all come first is
not served in the larger of its fragment time and word time. The pipeline
can run ahead of its oldest outstanding miss by at most 64 fragments, the
credits of the miss FIFO, and the chunk recurrence below follows those
credits eight fragments at a time.

Virtual clock
~~~~~~~~~~~~~

For chunk ``c`` of pair ``j`` with ``f`` fragments and ``m`` misses, the
clock of pipeline ``k = j mod 4`` computes four times:

============  ===============================================================
Time          Meaning
============  ===============================================================
``a_c``       the chunk's first fragment issues
``e_c``       ``a_c + 50 f``, one cycle after its last fragment issues
``b_c``       every word of the chunk has been granted, the end of the window
              in which the bus table places its last word
``h_c``       every fragment of the chunk has left the miss FIFO head
============  ===============================================================

The chunk starts at the latest of:

* ``S_j + FIRST_TICKS`` for the first chunk of the pair's first span;
* for the first chunk of a later span, ``e`` of the previous span's last chunk
  and ``a`` of its first chunk plus ``ITEM_TICKS``;
* ``e_(c-1)`` for any other chunk;
* ``h_(c-8) + CREDIT_TICKS``, the credits of the chunk eight back;
* the window end of the pair's word ``M - 36`` (counting from 0) plus
  ``BUS_SLACK_TICKS`` and one render cycle, where ``M`` is the number of
  words of the pair's earlier chunks, so that at most ``ROOM_WORDS`` = 35
  words stand ungranted.

The words of the chunk are placed in the bus table as if they all arrived
with the request of its last fragment, at ``e_c - 50 + REQUEST_TICKS``, and
``b_c`` is the end of the last word's window. Then::

    h_c = max(h_(c-1) + 50 f,
              e_c + HIT_TICKS,
              b_c + RETURN_TICKS + 50 (f - m) + 14 (m - 1))      (last term when m > 0)

The last term holds wherever the misses fall in the chunk. The k-th miss sits
at position ``k - 1`` or later, it is granted no later than the last one less
36 ticks per word between them, and each fragment after it leaves at most one
render cycle later than the one before, so the worst case is the first miss
at the front of the chunk with every hit behind it.

A kept span finishes at ``h`` of its last chunk plus ``DRAIN_TICKS`` and
``PACE_SLACK_TICKS``. The clock of the pair stops at its finish ``F_j`` (see
"Sequencer").

Bus table
~~~~~~~~~

The table has one count per window of ``WINDOW_TICKS`` = 200 ticks from the
render frame start, and a window holds ``WINDOW_SLOTS`` = 5 words. Pairs
place their words in pair order. A word that arrives at time ``r`` goes into
the first window, at or after the window of the pair's previous word, whose
count is below the slots of 40 ticks that start at or after ``r`` in that
window (every slot for a window that starts after ``r``). The count then
grows by one, and the word is charged as granted at the end of the window.
The rule assumes that the older words of a window may all fall after ``r``,
so it holds wherever in the window they really are.

Pair ``j`` may place a word in window ``w`` only when every older pair still
in flight has placed every chunk that starts before the end of ``w``,
because a later chunk's words arrive after ``w``. This is the rule that a
clock passes a time only after the clocks of the older pairs have passed it.
An older pair never waits for a younger one, so the rule cannot deadlock,
and the table holds the same counts whatever the clock phases. The model
places the pairs in pair order, which gives the same table.

Decision
~~~~~~~~

Span ``s`` of pair ``j``, which starts at ``a_s`` (its first chunk's start),
is kept when::

    max(a_s, D_(j-1)) + WORST_TICKS + 50 len_s <= D_j

``D_j`` is the deadline of the release ledger, ``(2j + 31) T - 163,200``,
and ``D_(-1)`` is 0. ``WORST_TICKS`` is the time that a span takes, after a
full miss FIFO of earlier fragments, when every one of its fragments misses
and the pair has the bus to itself, together with room to skip the rest of
the pair and the pacing slack. The older pairs of pair ``j`` are ``j - 1`` to
``j - 3``, because pipeline ``k`` takes pair ``j`` only after post has
released pair ``j - 4``, which post does in line order. Their kept work ends
by their deadlines, the latest of which is ``D_(j-1)``, so from ``max(a_s,
D_(j-1))`` on no older word takes the bus.

The decision needs only ``a_s``. It depends on the counts of chunks at
least four back (eight for the credits, and four or more for the request
room, because a chunk has at most eight words), so the pipeline does not
wait for the counts of the span before it. A dropped span drops the rest of
its pair. The pipeline then skips to the pair's end item instead of
gathering every dropped item.

A pair is late when ``S_j + SETTLE_TICKS > D_j``: even skipping all of its
items would finish after the deadline. Every span of a late pair is dropped
unseen, and line ``2j - 1`` (line 0 for pair 0) is the line hit, because
post needs line ``2j`` before it can finish line ``2j - 1``.

The time-overflow bit is set by any drop. Each pipeline reports its first
drop of the frame as (pair, span index, line), and the time-first-line
register takes the line of the lowest (pair, span), which is the model's
first drop in list order, whatever the order in which the four pipelines
decide. A pair that the walker does not walk (see "Walker") reports (pair, 0,
line ``2j``).

Sequencer
~~~~~~~~~

One sequencer computes, when a pipeline starts a pair and in pair order, the
values that chain from pair to pair. They are those of the release ledger
with the walker charges below, and two changes: the walker waits for
pipeline ``k`` to start pair ``j - 4`` before it walks pair ``j``, and every
span is emitted, because the pipeline decides::

    G_j  = max(S_(j-4), F_0, ..., F_(j-5))
    Q_j  = G_j                              if n_(j-4) + n_j + 2 <= QUEUE_ITEMS
         = max(G_j, F_(j-4))                otherwise
    W_j  = max(W_(j-1), Q_j) + A_j
    R_j  = (2j + 1 >= 32) ? (2j + 2) T : 0
    L_j  = max(R_j, E'_(j-4))
    S_j  = max(F_(j-4), L_j, W_j)
    E_j  = max(E'_(j-1), F_j, gate(2j - 1)) + PP_TICKS
    E'_j = max(E_j, gate(2j)) + PP_TICKS

``n_j`` is the number of spans of pair ``j``, ``QUEUE_ITEMS`` = 292,
``PP_TICKS`` = 81,600 and ``gate(y) = (y >= 32) ? (y + 1) T : 0``, as in the
release ledger. At the frame start ``W`` and every pipeline's free time are
``START_TICKS``. The finish of a pair is::

    F_j = max(h_last + DRAIN_TICKS, a_drop + SKIP_TICKS + DRAIN_TICKS,
              S_j + FIRST_TICKS + DRAIN_TICKS) + PACE_SLACK_TICKS

where ``h_last`` is ``h`` of the last kept chunk and ``a_drop`` the start of
the first dropped span, if any. A late pair finishes at ``S_j +
SETTLE_TICKS``. The decision keeps ``F_j <= D_j`` for every pair that is not
late and that the walker walked, and the model stops with an error if that
ever fails. The slack of a kept span is ``D_j`` less its finish.

Walker
~~~~~~

The walker of the architecture sets up spans in a pipeline, reads records
ahead along the bucket links of this pair and the next, and has geometry
paced to at most one list access in every eight memory cycles while it needs
the list port, which leaves it five in eight. It also stops reading a bucket
at its first refused record: records are in ascending index order, so once a
record is refused every later one of the bucket is, and its index is known
from the previous record's link. A refused record therefore costs no read.
The charge of pair ``j`` in ticks is::

    A_j = 50 (PAIR_CYCLES + MERGE_CYCLES (c_j + f_j + l_j + x_j)
              + ENTRY_CYCLES u_j + WRITE_CYCLES (n_j + 1)) + LOAD_TICKS l_j

with the counts of the release ledger (``c_j`` carried, ``f_j`` first-line,
``l_j`` loaded, ``u_j`` union entries), ``x_j`` the lines of the pair whose
bucket was cut by a refusal, and ``n_j`` the spans emitted. The sustained
rates behind it are:

==============================  ============================================
Work                            Rate
==============================  ============================================
record load                     24 words at five in eight memory cycles,
                                1,383 ticks (27.7 render cycles); a bucket
                                of 128 records in 1.24 ``T``
span emission                   one span every 7 render cycles, the queue
                                writer's seven beats
held-list entry                 3 render cycles
union entry                     4 render cycles of order-list work
pair of 128 active records on   158,750 ticks (1.11 ``T``) without loads
both lines                      against the 2 ``T`` of a pair
pair of 256 new records         ``WALK_MAX_TICKS`` = 577,098 ticks (4.05
                                ``T``), the largest charge of a pair
==============================  ============================================

The extreme case of the architecture, 128 one-line slivers starting on each
of lines 0 to 15, loads 256 records per pair, 2.48 ``T`` of list port time,
eight such pairs in a row, which the 32-line lead absorbs.

The walker also keeps its own bound on ``W``::

    Wb_j = max(Wb_(j-1), max over i <= j - 4 of B_i) + A_j

with ``B_i = F_i`` for a late or unwalked pair and ``B_i = D_i`` otherwise.
``Wb_j >= W_j``, because ``Q_j`` is a finish or a start of pairs up to ``j -
4`` and each of them is at most its ``B_i``. Before it walks pair ``j`` the
walker checks::

    max(Wb_(j-1), max over i <= j - 4 of B_i) + WALK_MAX_TICKS <= (LINES_TOTAL - 1) T

and once the check fails it stops walking for the rest of the frame. It
writes only the pair end item of every later pair, and those pairs are
dropped for time. So the walk of a frame (its merges, loads and spans), late
pairs included, ends at least one line period before the next render frame
start, and a late pair cannot carry it further. The walker needs ``B_i`` of
pairs up to ``j - 4`` for the check, which is why it waits for pipeline
``k`` to start pair ``j - 4``.

Constants
~~~~~~~~~

==========================  ========  =========================================================
Constant                    Ticks     Derivation
==========================  ========  =========================================================
``LANE_SLICES``             3         register slices per direction between each pipeline and
                                      its memory lane (count, not ticks); see "Latencies"
``CHUNK_FRAGMENTS``         8         fragments per chunk (count)
``ROOM_WORDS``              35        words that may stand ungranted while the entry issues:
                                      the request queue's 32 less the 18 stages ahead of it,
                                      and the lane's 3 slices, 16-word crossing FIFO and
                                      2-entry head buffer (count)
``SLOT_TICKS``              40        one texel word: 37 reads fit in every 40 memory cycles
                                      beside host writes (38.9 ticks a read), with margin
``WINDOW_TICKS``            200       five slots
``REQUEST_TICKS``           1,330     issue to the head of the arbiter: 19 cycles to the
                                      request queue, 1 out of it, 3 slices, then 5 memory
                                      cycles (the next edge, two synchronizer stages of the
                                      Gray pointer, the FIFO read and the head buffer)
``BUS_SLACK_TICKS``         216       6 memory cycles: up to 4 words short of the table after
                                      host writes (a window has 5.56 memory cycles, a host
                                      write takes 3 in every 40), the memory cycle grid, and
                                      one grant to a younger pair already made
``RETURN_TICKS``            868       grant to the head leaving: 7 memory cycles to the return
                                      FIFO, 3 render cycles to cross, 3 slices, 2 through the
                                      return queue to the head, and ``BUS_SLACK_TICKS``
``HIT_TICKS``               1,000     a hit reaches the head 21 cycles after issue, 20 after
                                      ``e_c``
``CREDIT_TICKS``            50        a credit is free in the cycle after its fragment leaves
``FIRST_TICKS``             600       pair start to first fragment: 9 cycles to gather the
                                      item, 1 into the hold register, 1 into the generator,
                                      1 to take it after ``pair_release``
``ITEM_TICKS``              500       the next span of a short one: 9 cycles of gathering
                                      and 1 into the hold register
``DRAIN_TICKS``             400       6 cycles from the head to the line-buffer write in H6,
                                      2 to ``pair_done``
``SKIP_TICKS``              600       the read side jumps to the pair end item, gathers it in
                                      9 cycles and hands it over in 3
``PACE_SLACK_TICKS``        800       the older words of 4 windows, which may reach the bus a
                                      chunk and a crossing ahead of their own windows
``BACKLOG_TICKS``           2,560     64 outstanding words at ``SLOT_TICKS``
``WORST_TICKS``             7,538     ``ITEM + BACKLOG + REQUEST + 2 SLOT + RETURN + 7 x 50 +
                                      CREDIT + DRAIN + SKIP + PACE_SLACK``, the span beyond its
                                      ``50 len_s``
``SETTLE_TICKS``            2,400     ``FIRST + SKIP + DRAIN + PACE_SLACK``
``START_TICKS``             120,000   2,400 render cycles from the frame start; see "Frame
                                      start"
``PAIR_CYCLES``             96        walker cycles of a pair that no count scales (release
                                      figure)
``MERGE_CYCLES``            3         per held-list entry or bucket decision (release figure)
``ENTRY_CYCLES``            4         order-list states per union entry
``WRITE_CYCLES``            7         queue beats per item
``LOAD_TICKS``              1,383     24 list words at 8/5 memory cycles each
``WALK_MAX_TICKS``          577,098   ``A_j`` of 128 carried, 128 first-line, 256 loaded,
                                      2 cut lines, 256 union entries and 256 spans
==========================  ========  =========================================================

A pipeline alone on the bus, missing on every fragment, needs 3,296 ticks from
a chunk's start to the credit of its last fragment, against the 3,200 ticks
of 64 fragments at one a cycle. The clock therefore charges such a span 3 %
above its fragment time. At the miss rates of the rated-load scenes (about
three misses in eight) the chain is 3,276 ticks.

Latencies
~~~~~~~~~

The slice count is fixed at three per direction, one more than the release
RTL's ``REQUEST_SLICES`` and ``RETURN_SLICES`` of 2, for the longer hop of a
floorplan with the lanes at the left edge. The RTL must set both parameters
to 3 and close timing to them. A placement that needs more slices changes
this table and the frames that overflow. The table is the path of one miss
when no other word waits, in render cycles (50 ticks) and memory cycles (36
ticks).

============================================  ========  ========  ============
Step                                          Render    Memory    Ticks
============================================  ========  ========  ============
issue to the request queue (stage 19)         19                  950
out of the request queue                      1                   50
request slices                                3                   150
to the next clk_mem edge                                1         36
Gray pointer synchronizer                               2         72
FIFO read and head buffer                               2         72
``REQUEST_TICKS``                                                 1,330
grant to the return FIFO write                          7         252
to the next clk_render edge, synchronizer     3                   150
return slices                                 3                   150
return queue and head decision                2                   100
bus slack                                               6         216
``RETURN_TICKS``                                                  868
============================================  ========  ========  ============

A miss alone therefore reaches the head within 2,198 ticks (44 render
cycles) of its issue, plus up to one slot of waiting, so the 64 credits keep
a lone pipeline at one fragment a cycle.

Frame start
~~~~~~~~~~~

``START_TICKS`` covers three starts. A normal frame start takes 1,570 render
cycles, as in the release ledger (synchronizer, report, log application,
flush and tag clear). After a clk_render or clk_mem reset each pipeline
sweeps its 2,048 line-buffer pixels, which ends at most 2,051 cycles after
the reset is released. A flush that meets a pair in progress, which a clk_pix
reset causes, first lets the issued fragments drain, at most 64 misses per
pipeline or 256 words on the bus (10,240 ticks, 205 cycles, and one round
trip of 44), and then sweeps 2,048 cycles, 2,297 cycles in all. 2,400 cycles
cover all three.

The drain needs the words of the aborted frame to be served first. Their
requests carry the old frame's pair numbers, and the arbiter, which grants
the lowest pair number, would hold them behind the new frame's early pairs.
The arbiter must therefore rank every request of the previous frame above
every request of the current one (a frame parity bit in each request).
With that, the frame after a flush or a clk_pix reset is inside the bound
and is compared as every other. The walk cap makes a flush at a normal frame
start meet no walk in progress, and every pair that is not late has finished
by its deadline, the last of which, ``D_(LINES/2 - 1)``, lies 17 ``T`` before
the next frame start. A flush that still meets a late pair in progress is the
third case above.

Bound on real time
~~~~~~~~~~~~~~~~~~

The claim is that for every pair ``j`` of a frame the walker has committed
every item of pair ``j`` by ``W_j``, pipeline ``k`` issues no fragment of a
chunk before ``a_c`` and has issued it by ``a_c + PACE_SLACK_TICKS``, and the
last pixel of the pair is in its line buffer by ``F_j <= D_j``. Post then
writes lines ``2j`` and ``2j + 1`` before the panel reads them, as in step 8
of the release proof. The proof is by induction over the pairs in order and
over the chunks of a pair. Each step names the mechanism that it rests on
and whether the RTL has it.

1. Frame start. Every pipeline can take spans by ``START_TICKS`` (section
   "Frame start"). Rests on the release frame start (built), the line-buffer
   sweep (built), and the previous-frame-first arbitration (not built).

2. Walker. The walker's work on pair ``j`` takes at most ``A_j``, and it
   waits only for queue room and for pipeline ``k`` to start pair ``j - 4``,
   which ``Q_j`` bounds by the release argument. Rests on the pipelined
   setup, the record read-ahead, the geometry pacing and the bucket cut (not
   built), and on ``walker_writer`` and the 292-item queue (built). The
   walker unit test must hold the measured cycles of every pair against
   ``A_j`` as it does for the release charge.

3. Walk cap. ``Wb_j >= W_j`` (section "Walker"), so the walk ends by
   ``(LINES_TOTAL - 1) T``. Rests on the walker's bound register, its check
   and its wait for the start of pair ``j - 4`` (not built).

4. Pipeline start. Pipeline ``k`` takes pair ``j`` once the walker has
   committed it, once it has finished pair ``j - 4`` and once post has
   released pair ``j - 4``, all by ``S_j``, and it starts the pair no earlier
   than ``S_j``. Rests on ``pair_release`` and the queue (built) and on
   pacing (not built, step 6).

5. Counts. The chunk counts are those of the model (section "Miss counts").
   Rests on in-order lookup at stages 16 to 19 and the absent early reject
   (built) and on the chunk counters at the tag stage (not built).

6. Entry. The entry issues one fragment per cycle unless credits, request
   room, an item gather or a tag flush hold it (built), and with pacing it
   also holds each chunk until a real-time count of render cycles since the
   render frame start reaches ``a_c`` (not built). The start rules of
   ``a_c`` cover the first four holds: credits through ``h_(c-8)``, request
   room through ``ROOM_WORDS`` (every earlier word counts as requested, and a
   word is granted by its window end plus ``BUS_SLACK_TICKS``), and the
   gather through ``FIRST_TICKS`` and ``ITEM_TICKS``. So once the chunks
   before it meet their times, chunk ``c`` issues from ``a_c`` at one
   fragment per cycle.

7. Request path. A miss reaches the head of the arbiter by its issue plus
   ``REQUEST_TICKS`` (section "Latencies"). Rests on the request queue, the
   lane and its crossing (built) with three slices (the RTL has two).

8. Bus. Every word that the table places in window ``w`` is granted by the
   end of ``w`` plus ``BUS_SLACK_TICKS`` plus the pipeline's lag behind its
   clock, at most ``PACE_SLACK_TICKS``. The arbiter grants the lowest pair
   first (built) and the table never holds more than five words in a window,
   against 5.56 memory cycles less host writes. This step is open. It holds
   only when no older word is granted earlier than its own window, less the
   band of a chunk and a crossing that pacing leaves, and it needs paced
   pipelines (not built). Without pacing a pipeline runs ahead of its clock,
   because the clock is an upper bound, and an older pair's early words take
   bus time that the table gave a younger pair (see "Results").

9. Return. A granted word lets its fragment leave the head by the grant plus
   ``RETURN_TICKS - BUS_SLACK_TICKS`` (built, with three slices).

10. Departure. The head leaves in order, one fragment per cycle, a hit 21
    cycles after issue and a miss once its word has returned (built). With
    steps 6 to 9 this gives ``h_c`` for any placement of the misses in the
    chunk (section "Virtual clock"), and the credits of chunk ``c + 8``.

11. Decision. If span ``s`` starts by ``a_s`` (plus the lag) and ``a_s >=
    D_(j-1)``, the pair has the bus to itself from ``a_s`` on, and the span
    finishes within ``WORST_TICKS + 50 len_s``. If ``a_s < D_(j-1)``, the
    older pairs may hold the bus until ``D_(j-1)``, when at most 64 fragments
    of the pair wait, and the same bound holds from ``D_(j-1)``. Older kept
    work ends by its deadline by the induction. A kept span therefore ends by
    ``D_j``, and a dropped one lets the pipeline skip to the pair end item by
    ``a_drop + SKIP_TICKS``. Rests on the per-pipeline decision at the entry
    and the skip to the end item through a FIFO of end-item addresses per
    queue (not built).

12. Finish and post. The pair's last pixel is in the line buffer by ``F_j <=
    D_j``, and post's line chain and the panel release are those of the
    release proof (built).

13. First line. The time-first-line register takes the lowest (pair, span)
    reported by the four pipelines (not built).

Open steps
~~~~~~~~~~

The steps below are not closed.

* Step 8. No proof bounds how far a paced pipeline lags its clock. The
  allowance ``PACE_SLACK_TICKS`` is argued from the band of four windows in
  which an older word may come early, not proven, and the ledger probe finds
  a lag of at most 48 ticks in 2,882 paced pairs. Unpaced pipelines break the
  per-pair claim, although the probe found no deadline missed.
* The RTL's virtual clocks must produce each chunk's start before real time
  reaches it, and a pair must wait for the older clocks before it places a
  word. No cycle-level design of that logic exists, so this is a requirement
  on it. An RTL assertion must report any chunk held because its start was
  not yet computed.
* The latencies and the frame-start figures are derived from stage counts of
  the pipeline and memory chapters, not measured at their worst case.
* ``BUS_SLACK_TICKS`` is derived, and the fragment-level unit check of the
  chunk recurrence passes without it, so no test shows it to be needed.
* The walker rates rest on a walker that is not built.
* Ticks assume nominal clocks, as in the release ledger.

What the RTL must add
~~~~~~~~~~~~~~~~~~~~~

===============================================  =============================================  ============
Addition                                         Where                                          Estimate
===============================================  =============================================  ============
chunk counters (fragments, misses, last flag)    each span pipeline, tag stage                  40 LUT4,
and a small FIFO to the clock                                                                   20 FF each
virtual clock: chunk recurrence, ring of eight   each span pipeline                             600 LUT4,
departures, ring of 64 word windows for the                                                     300 FF each,
request room, decision and first-drop report                                                    distributed
                                                                                                RAM
bus table of 4,096 window counts (3 bits) with   shared, beside the four clocks                 1 EBR,
the older-clock comparisons                                                                     250 LUT4
pacing: render-cycle count since the frame       shared count, compare per pipeline             150 LUT4
start and a hold of each chunk until its start
skip to the pair end item: FIFO of end-item      each span queue                                60 LUT4 each
addresses
sequencer: the release time keeper with the      ``walker_ledger``                              +300 LUT4
revised charges and the walker bound; the                                                       net
release charge pipeline and its multipliers
go (the walker has 9 MULT18X18D, 3 in
``walker_mul``)
previous-frame-first arbitration: a parity bit   memory lanes and arbiter                       30 LUT4
per request
time-first-line merge of four reports            walker report                                  80 LUT4
lane slices raised from 2 to 3 each way          memory unit parameters                         250 FF
===============================================  =============================================  ============

Together about 3,600 LUT4 and 1,600 flip-flops, one EBR, and fewer
multipliers than the release walker. These are estimates from the widths
above, not synthesis results. The walker's own changes (pipelined
setup with a second multiplier lane, record read-ahead, bucket cut, geometry
pacing in the list sequencer) come on top and belong to the walker's
revision. The testbench must add the virtual-finish assertion of the
architecture and an assertion that no chunk issues before its ``a_c``.

Results
~~~~~~~

The figures below come from ``make scene-stats LEDGER=revised``, ``make
cmodel-test`` and ``make cmodel-ledger-probe`` at commit f49bb11, and the
release column from ``make scene-stats`` at the same commit. Slack is the
smallest slack of a kept span in line periods. The rated-load scenes are
six_per_pixel, rot45_layers, twelve_line, load_p, ledger_alpha_cards,
ledger_short_spans and ledger_near_budget.

=====================  =========  =======  ===========  ======  =========  ===========  ======
Scene                  Frag/word  Dropped  Time         Slack   Rated      Release      Release
                                  spans    overflow     (T)     load kept  overflow     slack
=====================  =========  =======  ===========  ======  =========  ===========  ======
characters             21.939     0        none         27.11              none         26.58
floor_track            29.282     0        none         26.69              none         26.28
terrain                8.654      0        none         27.18              none         26.85
ui_overlay             37.853     0        none         26.85              none         26.34
max_list               300.473    0        none         27.38              none         24.96
six_per_pixel          2.655      0        none         24.42   yes        none         22.22
rot45_layers           2.397      0        none         24.35   yes        line 171     0.00
twelve_line            2.657      0        none         23.03   yes        none         21.57
load_p                 2.517      0        none         23.16   yes        none         21.01
over128                221.747    0        none         26.79              none         25.81
overload_r13           2.678      40,902   line 247     0.03               line 243     0.00
magnify_minify         103.668    0        none         27.40              none         27.33
animation              79.256     0        none         27.14              none         26.76
ledger_distinct_words  1.000      0        none         24.56              none         24.10
ledger_large_texture   1.572      0        none         25.49              none         24.10
ledger_short_spans     16.000     0        none         26.94   yes        line 237     0.24
ledger_alpha_cards     34.783     0        none         23.87   yes        line 189     0.00
ledger_near_budget     2.621      0        none         23.78   yes        none         0.31
closed_mesh            42.489     0        none         27.45              none         27.14
=====================  =========  =======  ===========  ======  =========  ===========  ======

Every rated-load scene keeps all of its work, so no limit remains on the
scene set. rot45_layers reads 2.397 fragments per word against 2.384 under
the release ledger because it now keeps the spans that the release ledger
dropped. ledger_near_budget was tuned to the release ledger and is no longer
near the budget of this one.

The unit tests (``ledger_revised`` group of ``make cmodel-test``, 8 cases)
cover the derived constants, the decision at its boundary and before
``D_(j-1)``, pair order on the bus, the chunk recurrence against a
fragment-level schedule of one pipeline over 300 random pairs (236,833
chunks), the first-line register, the walker cap, and an engine run. The
pipeline-aligned load of review case V1 (twelve layers on lines ``8m`` and
``8m + 1``, four elsewhere, 1.71 fragments per word) keeps all 2,880 spans
with 21.04 ``T`` of slack. A pair with three misses in eight beside an older
pair with five in eight takes 964,586 ticks for 960,000 ticks of fragments.

``make cmodel-ledger-probe`` runs the four pipelines fragment by fragment on
one priority bus with host writes, against the ledger's times:

===============================  =========  =========================  ==========================
Run                              Pairs      Past their virtual finish  Largest real minus virtual
===============================  =========  =========================  ==========================
random spans, paced              1,440      0                          -752 ticks
half all-miss spans, paced       1,440      0                          -752 ticks
older pair 3 ``T`` early, paced  2          0                          -790 ticks
random spans, unpaced            1,440      496                        225,534 ticks
half all-miss spans, unpaced     1,440      544                        370,218 ticks
older pair 3 ``T`` early,        2          1                          162,284 ticks
unpaced
===============================  =========  =========================  ==========================

No run of either kind finished a pair after its deadline. The target fails
when a paced pair finishes after its virtual finish, and when the unpaced
runs do not.
