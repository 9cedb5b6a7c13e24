Design review
=============

The plan was given, with the customer requirements and nothing else, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults they could show. The table keeps each fault, its fix
and the test or run that covers it. A second reading of the plan against
the requirements added the cases S1 to S5, and the model's scene set added
M1, a change of the cache size that the architecture fixed. Two later
changes of the architecture, the list hand-off and the work ledger with its bound on real time,
were reviewed the same way from their specification sections and the
requirements alone, which added H1 to H12 and L1 to L6. The shadow-polygon
upgrade was reviewed in the same way before its RTL was written, and its
cases U1 to U6 have a table of their own at the end, after the cases V1 to
V4 of the revised time accounting. The status column
says whether the covering test exists and passes in the current tree.

Load P, used in several cases, is legal: lines ``4m`` carry 12 fragments
per pixel and the others 4, so any 32 consecutive lines average 6.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 22 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Round-robin texel arbitration gives load P's heavy line a quarter of
       the bus; the in-order copy-out idles the other pipelines and the
       32-line lead is gone near line 144.
     - high
     - The arbiter grants the oldest pair first.
     - Full-length Verilator run of load P with no time overflow and the
       ledger assertion on.
     - met: load P at 480 lines through the RTL matches the model in both frames with no time overflow and
       no color cache underflow (``make full-frames`` in run 18)
   * - R2
     - With charges known only at each pipeline's tag lookup the ledger is
       either serialized (drops from line 45 at six per pixel) or too
       pessimistic (load P dropped at line 28), and an unordered ledger is
       not a bound.
     - high
     - The walker keeps the ledger in pair order with a texel-word bound
       fixed at setup and one bus server, which the oldest-first arbiter
       makes true.
     - Proof in the specification (work ledger); testbench assertion that
       the color cache never underflows while the ledger says on time;
       model runs of the scene set at rated load.
     - partly: the specification gives the charges and a step-by-step argument that names the RTL mechanism
       of each step, but the texel word bound is not a bound and the walker's work per pair is not capped
       (L1, L4); the testbench assertion found no underflow on an accepted line in the 19 full-length
       scenes of run 18; rot45_layers and ledger_alpha_cards overflow at rated load (L5)
   * - R3
     - Lines dealt one by one split the two rows of a 2x2 texel block
       between pipelines, capping reuse at 1.33 to 2.00 fragments per word.
     - medium
     - Lines are dealt in pairs and each polygon's two spans of a pair are
       emitted together. No shared L2.
     - Model table of fragments per texel word per scene, at least 1.73 on
       rated-load scenes; RTL counters in a full-length run.
     - 2.655, 2.384, 2.657 and 2.517 fragments per word on the rated-load scenes with the 1,024-line L1
       (case M1); at full length the RTL's lookups and fetched words equal the model's on every scene
       (``make full-frames`` in run 18)
   * - R4
     - A palette write lands at a render line set by QSPI timing; a texture
       write is seen by one pipeline's L1 and not another's.
     - high
     - Render state goes through a pending-write log applied at the swap.
       A texture write into a live word is a host error the model reports.
     - Testbench case writing the palette during a frame; model test that
       flags a texture write into a live area.
     - met: the palette_frame script passes bit-exact; a model unit test flags the live texture write
   * - R5
     - An alpha-tested polygon reads depth at FIFO entry and writes it at
       the head, about 30 clocks apart; overlapping alpha cards stall for
       4.49 periods of work against 4.0.
     - medium
     - Only a reject-only depth test may happen at entry; the full test and
       write happen in order at the head with forwarding, so nothing
       stalls across the FIFO.
     - Directed unit test of overlapping alpha-tested spans on one line,
       bit-exact, with the stall count reported.
     - met: the pipeline unit test runs overlapping alpha spans bit-exact with 0 stall cycles when cached; no stall bound is specified
   * - R6
     - A synchronous release of the SCLK domain eats the first two SCLK
       edges, which carry the command byte of the next transfer.
     - high
     - The SCLK logic is held in reset while CS_N is high or the hold
       request is asserted and is released by the falling edge of CS_N.
     - Testbench cases of a register access in the first transfer after
       each host-side reset, and a watchdog expiry with CS_N low mid-burst.
     - met: first_transfer and watchdog_stall pass, and the host unit test covers each host-side reset
   * - R7
     - A clk_mem reset alone leaves crossing FIFO pointers on one side;
       requests are served twice and a fragment waits forever.
     - high
     - A crossing FIFO is held on both sides while either domain is in
       reset; a clk_mem or clk_render reset aborts the render frame.
     - For each domain, a testbench case with that reset alone in
       mid-traffic, an access in the first cycle after it, then bit-exact
       frames.
     - the reset scripts of clk_ctl, clk_render, clk_mem, clk_pix and the framing pass in ``make tb-ci``; reset_pix
       passes since the span pipelines drop their pairs on the walker's frame flush and post restarts on it
   * - R8
     - A list with a dropped burst still completes and swaps; a list
       resumed after a watchdog discard is accepted as new.
     - high
     - LIST_START command; an overrun, parse error or discard marks the
       list bad until the next LIST_START, and a bad list never completes.
     - Testbench cases of an overrun burst, a parse error and a host that
       stops mid-list past the watchdog and then resumes.
     - met: list_overrun, cut_transfer and watchdog_silent pass; the committed-FIFO overrun is covered by the host unit test
   * - R9
     - Polygons dropped "for that line" cannot come back, so the model and
       the RTL could drop different work.
     - medium
     - A refused or evicted record stays dropped for the rest of the
       frame, chosen by highest record index.
     - Testbench case with more than 128 active polygons and a late
       low-index polygon that evicts.
     - met: the walker unit test covers eviction bit-exact against the model, and the over128 scene at 480 lines
       through the RTL, in which polygon 0 evicts blade 128 at line 201, matches the model in both frames, with
       the range-overflow bit and the range first line 201 read back as the model gives them (``make full-frames``
       in run 18)
   * - R10
     - One ECP5 I/O cell cannot hold registers on two clocks.
     - high
     - Every SRAM pad register on clk_mem; the SRAM clocks are forwarded
       from a phase-shifted copy through ODDRX1F.
     - Full-device place and route with every SRAM pad register in its
       I/O cell, and the SRAM timing budget from the routed report.
     - partly: ``make check-pad-registers`` on the four seeds of run 08 finds I/O logic on all 149 SRAM pins and no pad
       flop in the fabric, and CI checks its own placement the same way; the budget still uses assumed pad delays
   * - R11
     - Span queues of 8 spans starve three pipelines at six fragments per
       pixel.
     - medium
     - Each pipeline's queue holds a whole pair of lines.
     - The load P run of R1, with the maximum queue occupancy reported.
     - met: the span queues peak at 2,044 of 2,048 beats on load P and six_per_pixel, so they fill rather
       than starve, with no color cache underflow (``make full-frames`` in run 18)
   * - R12
     - PLL B with CLKOP feedback needs a 5 MHz phase detector, below the
       10 MHz minimum.
     - medium
     - CLKI_DIV 1, feedback from a 75 MHz CLKOS with CLKFB_DIV 3.
     - Clock-plan check script, run in CI, shown to reject the bad
       setting.
     - met: the clock-plan check rejects the 5 MHz phase detector in CI
   * - R13
     - A ledger ahead by eight line periods calls lines 240 to 362 on time
       although the cache cannot hold that lead.
     - high
     - A pair starts no earlier than the panel's release of the cache slot
       of its second line.
     - Model and testbench case of exactly this overload, bit-exact, with
       the time-overflow bit and first line matching.
     - met: a model unit test shows the clamp, and the overload_r13 scene, now 40 full-width layers below
       line 240, matches the model at 480 lines through the RTL, with the time-overflow bit, the time first
       line 243 and no color cache underflow (``make full-frames`` in run 18)
   * - S1
     - The ledger charged spans in line order while a pipeline runs the two
       lines of a pair interleaved, so line 2j really ends at 14,400 cycles
       against a deadline of 12,000 that the ledger met.
     - high
     - Spans are charged in emission order, and a pair's deadline leaves one
       line period and two post-processing lines before the panel reads
       its first line.
     - The walker unit test, bit-exact with the model's ledger; the
       testbench assertion on cache underflow.
     - met in the model and walker; real time checked only by the assertion
   * - S2
     - Six layers turned 45 degrees are charged about 567 words per span,
       3,400 per line against 2,772 at 70 %, so the ledger drops from about
       line 135.
     - medium
     - The bus is charged at 90 %, derived from the host link's write
       rate, which gives 3,564 words per line; the pair union bound was
       not adopted.
     - The rot45_layers scene in the model, with no time overflow.
     - open: under the ledger with interference charges rot45_layers drops from line 171 (L5), while its L1 figure is 2.384
   * - S3
     - After a watchdog expiry with SCLK stopped, a FIFO reset that waits
       for an acknowledge from the SCLK side never completes.
     - high
     - The SCLK side's FIFO pointers are reset by the hold request alone,
       which clk_ctl drops only after it has seen CS_N high, so no SCLK
       edge is needed.
     - The host unit test with SCLK stopped; the broken Murphi variant that
       needs an SCLK edge is caught.
     - met
   * - S4
     - A clk_mem reset during an upload loses list words, and the damaged
       list still swaps.
     - high
     - A clk_mem reset marks a building or draining list bad, sets the
       memory-reset bit, and RDY stays low while any domain is in reset.
     - The reset_mem script and the host unit test.
     - met
   * - S5
     - Swapping two palette banks brings back stale values for entries the
       host did not rewrite.
     - medium
     - Render state goes through a pending-write log tied to the list
       under construction, so unwritten entries keep their displayed
       values.
     - The host unit test and the model unit tests of the log.
     - met
   * - M1
     - Six layers turned 45 degrees at one texel per pixel cross about 567
       texel words per span, so a 512-line direct-mapped L1 evicts the
       words before the pair's second span uses them; 1.717 fragments per
       word against 1.73.
     - medium
     - The L1 grows to 1,024 lines (index bits 9:0), two more EBR per
       pipeline, 186 of 208 in the device.
     - The model's scene statistics, 2.397 on that scene; the pipeline unit
       test's fetch counts equal the model's.
     - met in the model (2.384 on rot45_layers, equal in the RTL at full length); the EBR headroom for the
       upgrade is below a tenth of the device
   * - H1
     - A host that sends LIST_START right after the frame interrupt, with a 256-entry log being applied, is
       refused (the back list still reads complete for up to 6 us), and its frames differ from the model.
     - high
     - The interface states the polls of CREDIT and STATUS before LIST_START with the bound from the frame
       start to idle; the testbench host polls.
     - Script list_start_after_sync_full_palette; ``make tb-host-poll-bad`` shows it failing without the
       polls.
     - met
   * - H2
     - A clk_ctl reset during the shadow replay of a swap leaves up to about 400 shadow entries stale, and
       a swap acknowledge that flips during the reset is not counted in SWAPS.
     - medium
     - The shadow replay and the swap acknowledge receiver run on the pin and PLL reset of clk_ctl, so the
       replay runs on and an acknowledge that arrives in the reset is counted after it; RDY stays low after
       the reset until the replay has ended.
     - Script list_ctl_reset_in_replay; scripts list_ctl_reset_replay_first, _middle and _last and
       list_ctl_reset_acknowledge, whose reset the testbench places; the host unit test.
     - met: the five scripts pass under Verilator (``make tb-ci`` at b0ff645) and under Icarus (``make tb-run
       SIM=icarus``, run 27), and each fails on a copy of the previous RTL; ``make -f mk/host.mk unit-host``
       passes with 485 checks
   * - H3
     - complete_half, complete_base and complete_count were cleared by a clk_ctl reset while the walker
       could still take the list, so a swap could apply no log or a mixed one.
     - medium
     - The three fields have no reset and load only on the rise of list_complete.
     - Host unit check that the fields hold through a clk_ctl reset, seen failing on the previous RTL.
     - met
   * - H4
     - A domain reset in the last 32 lines of a panel frame was said to spoil that panel frame, while it
       spoils the next, which shows the aborted render frame.
     - medium
     - The specification names the panel frame of the render frame in progress, as the model already did.
     - Scripts reset_render, reset_mem and reset_pix_after_frame_start.
     - met
   * - H5
     - A LIST_END placed a few clk_ctl cycles before the frame start is drawn a frame later than a model
       that ignores the placement predicts.
     - medium
     - place_before and place_after are sweep commands, whose expected frames come from two model runs and
       the specification's window.
     - ``make swap-sweep``.
     - see the swap sweep in the README
   * - H6
     - SOFT_RESET bit 4 and the watchdog cleared the upload FIFOs in one section and kept committed bursts
       in another.
     - medium
     - Every section keeps committed FIFO contents, as the RTL and the model do.
     - Host unit check of CREDIT and of a committed texture burst after bit 4; script
       watchdog_committed_texture for the watchdog.
     - met: the script passes under both simulators, and fails when the watchdog also resets the texture
       FIFO (run 27)
   * - H7
     - LIST_START while a list is building or draining had contradictory or no outcomes.
     - medium
     - A restart keeps the log; LIST_START while draining is refused with bit 7.
     - Scripts list_restart_with_log and list_start_refused_draining.
     - met: both scripts pass; the refusal is seen with the list draining, and a copy that accepts the
       start fails (run 27)
   * - H8
     - The swap window assumed a routed delay of the list_complete level that nothing bounded.
     - low
     - The routed crossing check bounds the worst path of every clock pair within the faster period, which
       covers the level.
     - ``scripts/check_crossings.py`` on every placed seed.
     - met on the release seeds
   * - H9
     - A render state read during the shadow replay can return an intermediate value.
     - low
     - Stated in the interface with the replay bound of 585 cycles.
     - Script list_read_in_replay, whose reads the model gives as the set of allowed values.
     - met: the three reads land at entries 45, 81 and 117 of a 512-entry replay and return allowed values,
       under both simulators (run 27)
   * - H10
     - Outcomes missing for (a) a clk_ctl reset at the sample, (b) the watchdog or (c) a clk_mem reset
       meeting completion, (d) split STATUS bits, and (e) data after a refused LIST_START.
     - low
     - Rows added to the interface from the RTL.
     - Scripts (a) list_ctl_reset_at_sample, (b) list_watchdog_at_completion, (c)
       list_mem_reset_at_completion, (d) status_at_swap and (e) list_data_after_refused_start. The
       testbench fails a run whose meeting it does not see.
     - partly: (a), (b), (d) and (e) pass under both simulators, and (a), (b) and (d) fail on a planted
       fault; (d) first failed on the RTL, whose front bit led the list state by a cycle, which is fixed;
       (c) is a listed miss, because its placement no longer reaches the meeting since the clk_mem
       reset crosses into clk_ctl as data
   * - H11
     - A read during a clk_ctl reset was said to return zero, while IO is not driven.
     - low
     - Stated as undefined, IO not driven.
     - Script read_in_ctl_reset, which checks that the engine does not drive IO.
     - met: both reads are undriven under both simulators, and a copy whose serial side ignores the hold
       drives them (run 27)
   * - H12
     - STATUS bit 5 can never be read as 1, yet a test description required it.
     - low
     - The test checks ERROR bit 3, and the interface says bit 5 reads 0.
     - Script status_held_bit, and the testbench host's check of bit 5 in every STATUS read.
     - met: the reads after a framing reset, a clk_ctl reset and a watchdog expiry show bit 5 clear, and a
       copy that reports CS_N low as bit 5 fails (run 27)
   * - L1
     - A pair that keeps no span was never checked against its deadline, and the walker's work per pair has
       no cap: a bucket of 2,042 records makes line 1 late by about 6 line periods while the ledger accepts
       it.
     - high
     - Every pair is checked, and a pair whose start is past its deadline is dropped whole with the time-
       overflow bit. The cap on the walker's work per pair is not built.
     - Model test ledger_late_walker, seen failing before the fix.
     - partly: the check is met, the cap is open (README known issue 2)
   * - L2
     - free_j ignored post's backlog when several pairs finish together, so an accepted overload underflows
       lines 39 to 41 by 395,200 ticks.
     - high
     - The ledger carries post's running line time from pair to pair.
     - Model test ledger_post_backlog against a line-by-line schedule of post, seen failing before the fix.
     - met
   * - L3
     - After a clk_pix reset, requests of the aborted frame keep their old pair numbers and lose every
       grant, and START_TICKS does not cover the sweep after an aborted frame.
     - medium
     - None: the first frame after a clk_pix reset is stated to be outside the bound, and it is still
       compared.
     - The reset_pix scripts, which pass.
     - open (README known issue 2)
   * - L4
     - The texel word bound w_s is not a bound: the truncation before the reciprocal moves the computed
       texel across block rows, and rows by and by + 2 share L1 lines.
     - medium
     - None that keeps the rated load: one word per fragment is the only proven bound and overflows it.
     - ``make cmodel-words``: 962 of 20,000 random spans and a constructed span exceed the bound.
     - open: listed misses, README known issue 2
   * - L5
     - Six layers of 16-bit texels turned 45 degrees, and load P at 45 degrees, are dropped, although the
       requirement demands six fragments per pixel without overflow.
     - medium
     - None found: the interference charge counts every older word. The limit is stated in the
       specification.
     - The rot45_layers scene in the model and at full length through the RTL.
     - open: missed requirement, README known issue 1
   * - L6
     - The span pipeline chapter, the walker chapter's wrap argument and the swap timing section disagreed
       with the proof.
     - low
     - The three texts follow the proof.
     - none
     - met

Revised time accounting
-----------------------

The revision of the work ledger, the walker's rate and the floorplan
attempt were reviewed from the architecture's sections and the
requirements by a reviewer who had no part in them, by reading and
arithmetic. A first draft gave each pipeline a fixed quarter of the texel
bus, which V1 withdrew. The cases below stand until the revised ledger is
built, and their status says what covers them in the current tree.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 22 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - Twelve full-width 16-bit layers on lines ``8m`` and ``8m + 1`` and
       four elsewhere are within the rating, but every heavy pair falls on
       pipeline 0. With a fixed quarter of the bus its words alone take 12.1
       line periods per 8, and pair 20 drops, while the real bus, serving
       the oldest pair first, would finish at 76 % of its capacity.
     - high
     - Keep the oldest-pair arbiter and charge the bus as one server: each
       pipeline's virtual clock, fed with exact miss counts, passes time
       ``t`` only after the clocks of older pairs in flight have passed it.
     - The pipeline_aligned scene at full length through the RTL with no
       drop and the virtual-finish assertion on, and its model run.
     - open: the arbiter serves the oldest pair first; the virtual clocks
       are not built. The revised ledger keeps this load whole in the model
       (test revised_pipeline_aligned, 2,880 of 2,880 spans); the scene
       does not exist yet
   * - V2
     - 2,048 one-line slivers, 128 starting on each of lines 0 to 15: while
       geometry writes the next list the walker gets one list word in four
       memory cycles, a 24-word record costs at least 69 render cycles, a
       pair of 256 record loads takes 6.2 line periods, and lines 12 to 15
       drop.
     - high
     - Pace geometry to one list access in eight memory cycles while the
       walker needs the port, read records ahead along the bucket links of
       this pair and the next, and charge loads at the paced rate.
     - The slivers scene at full length with no drop, and max_list complete
       within its frame with the completion line reported.
     - open: the pacing and read-ahead are not built; the revised ledger
       charges loads at the paced rate and keeps ledger_short_spans whole in
       the model
   * - V3
     - Pair 0 carries 48 layers, so pairs 4 and 5 start late. With drops
       decided at four tag stages, pair 5 can drop a span of line 10 before
       pair 4 drops one of line 8 or 9, and the register reads 10 where the
       model reads 8 or 9.
     - medium
     - Each pipeline reports its first drop as (pair, span, line), and the
       register keeps the lowest in the frame.
     - A directed script of this case that reads TIME_LINE against the
       model.
     - open: the release ledger decides drops in the walker in list order,
       so the case cannot arise in the current RTL; the revised ledger's
       model keeps the lowest (pair, span) (test revised_first_line)
   * - V4
     - The ledger charges a fixed miss round trip. If a placement needs one
       more register slice each way between a pipeline and its lane, the
       round trip grows by two render cycles, and either the frames of
       overload scenes change or the bound falls short.
     - medium
     - Fix the slice count per direction in the specification and the model
       at the largest that the floorplan needs, and close timing to it.
     - The specification's latency table with the slice count, and the
       virtual-finish assertion in every full-length run.
     - partly: the chapter "Revised work ledger" fixes three slices each
       way; the RTL has two, and the assertion is not built

Shadow-polygon upgrade
----------------------

The upgrade was reviewed from its specification change at commit 7148353
(MATERIAL bit 17, the shadow field of the polygon record, the stencil rule
and its table of cases, step 1 of post-processing with SHADOW_LEVEL, and
register 0x0015 with its two rows of "Where requests meet"), from the field
upgrade section of the architecture and from the requirements, together
with the sections that the change touches: the fragment, the depth test and
its forwarding, the line buffers and their readout, post-processing and the
post unit, the render registers and the pending-write log, the span vector
and the work ledger. The review was done by reading and arithmetic, with
runs of the bit-exact model at commit 7148353 and Yosys synthesis
(``synth_ecp5 -nowidelut``) of stand-alone shade stages. No RTL of the
upgrade existed at the review. A case stays open until its covering test
passes.

Depths below are the line buffer's ``depth``, which grows toward the
viewer, so a fragment whose depth is below the stored one fails the test.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 28 22 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - A shadow fragment that leaves the head within three cycles after an
       ordinary fragment at the same pixel writes back a stale word. Polygon
       O, whose last line is ``2j``, ends its span at x = 103 with depth 500,
       and the next record, shadow S, starts its span on the same line at x =
       103 with depth 600, so with both hitting in the cache S leaves the
       head one cycle after O. S reads the line buffer in H3, two
       cycles before O writes in H6, and the forwarding rule gives it only
       O's depth. S passes and, to leave every other bit as it is, writes the
       word that it read (zero, cover 0) with the stencil set. O is lost and
       the pixel shows BG_COLOR, where the model shows O shaded. In the other
       order, if a shadow write is forwarded with its own depth, which the
       rule does not exclude, an ordinary fragment at depth 300 that follows
       S (600) over a stored surface at 100 fails against 600 and keeps the
       shade, while the sequential test passes it and clears the bit.
     - high
     - The forwarding rule must say that a shadow write forwards the depth
       that it saw, not its own, and the shadow's write must not depend on
       a stale read. Either the whole 64-bit word of the three writes ahead
       is forwarded, which by count adds about 120 flip-flops and 190 LUT4
       against a tenth of the pipeline (450 and 309), or the stencil is kept
       in a memory of its own with its own write, so a shadow needs no read
       (one more EBR, 19 of the 20 sites of a pipeline region). Adopted: the
       whole word of the three writes ahead is forwarded, and a shadow
       write forwards the word it wrote, whose depth is the one it saw.
     - Pipeline unit test with a shadow span that starts on the last pixel
       of an ordinary span of the same line, one to four cycles behind it,
       in both orders and with a shadow between two ordinary fragments,
       bit-exact against the model's line buffer dump. A planted fault that
       forwards the shadow's own depth must be caught.
     - met: the shadow window run of the pipeline unit test sees every
       distance of both orders and passes bit-exact; faults that forward
       only the depth or the shadow's own depth were caught (run 21)
   * - U2
     - A shadow drawn in the plane of the surface that it falls on almost
       never has that surface's depth, so the equal-depth case does not help
       the host. A floor of two triangles (y = -200, z from 300 to 3,000) and
       a shadow quad of two triangles in the same plane (x from -200 to 200,
       z from 800 to 1,400) were drawn in separate model runs and their
       dumped depths compared. The quad is below the floor at 3,151 of its 6,751
       pixels (worst by 315, 4.1 x 10^-4 of the depth) and equal at none, so
       about half of the shadow is missing in a speckled pattern. 100 small
       random triangles in the floor's plane are below at 4,902 of 7,006
       pixels (worst 1.3 x 10^-3 of the depth), and 100 on a slanted plane
       at 908 of 2,162.
     - high
     - Shadow fragments get a depth offset that grows with depth, for
       example a pass when ``depth + (depth >> k) >= stored`` with ``k`` a
       render state field, sized from the worst coplanar error that the
       model finds over a sweep of planes and triangle sizes. Without an
       offset, the interface must give that error bound and tell the host to
       move shadows toward the viewer by it. The equal-depth row of the
       shadow table then describes the offset. Adopted: a shadow passes
       when ``depth + (depth >> 8) >= stored`` (3.9 x 10^-3 against the 1.3
       x 10^-3 found). The shift is fixed, because a host-chosen shift needs
       a barrel shifter in every pipeline.
     - A scene of coplanar shadows on a floor and on a slope, in the model
       with a count of footprint pixels left unshaded (zero expected), and
       at full length through the RTL.
     - met: the shadow_coplanar scene leaves 0 of 15,107 footprint pixels
       unshaded in the model (``make shadow-check``, which fails on decals
       moved 1.5 % back) and matches the model at 480 lines through the RTL
       (run 26); its deepest decal is 2.04 x 10^-3 below the surface
   * - U3
     - The shade of step 1 does not fit post's growth limit as written.
       Written as a product, ``(L * s) >> 5`` on three channels is mapped by
       Yosys to three MULT18X18D, which takes post from 6 to 9 multipliers,
       where a tenth of 6 allows none, and past the 8 multiplier sites of the
       post_bottom region. Built in logic (``-nodsp``) the stage takes 309
       LUT4 and 21 CCU2C, or 198 LUT4 and 72 CCU2C as shift and add, which
       are 351 and 342 packed LUT cells counting a carry cell as two. A tenth
       of post is 277 (2,777 cells in run 15, RTL unchanged since), before
       the SHADOW_LEVEL register and the added copy stage are counted.
     - high
     - Specify a shade that fits and state its implementation in the post
       unit section. For example one SHADOW_LEVEL value for all three
       channels can be folded into the intensity scale ahead of the existing
       products, ``scale = ((ie + 1) * s) >> 5`` for a shaded pixel, one u9
       by u6 product in logic (116 LUT4 and 7 CCU2C in the same synthesis).
       The added copy stage fits, because post's line takes 1,622 of the
       1,632 cycles of ``PP_TICKS``. Adopted instead, keeping the
       per-channel shade: SHADOW_LEVEL changes only at a swap, so post
       fills two 16-entry tables per channel after the log is applied,
       ``n * s`` and ``(n * s) >> 4``, by adding ``s`` once per entry, and
       the copy forms ``(L * s) >> 5`` exactly from the two entries of
       ``L >> 4`` and ``L & 15``, in distributed RAM with no EBR and no
       multiplier. A 256-entry table in one EBR was dropped because the copy
       needs three reads per cycle.
     - Synthesis and out-of-context place and route of post at the commit
       before the upgrade and after it, with LUT4, flip-flops, EBR and
       MULT18 held against 1.1 times the first, in a run record.
     - built with two 16-entry tables per channel in distributed RAM
       instead, because the copy needs three lookups a cycle and a block
       RAM has two ports; post-processing 2,163 LUT4, 2,643 flip-flops, 12
       EBR and 6 MULT18 against 2,052, 2,561, 12 and 6, and 137.74 MHz out
       of context (run 22)
   * - U4
     - SHADOW_LEVEL cannot be read back as reset. Reads of render state come
       from the host port's copy of the displayed state, a RAM that is zero
       at configuration and has no reset. After power-up a read of 0x0015
       returns 0 while post shades by 0x101010. After a list that sets
       0x080808 and a host_reset_n pulse, post returns to 0x101010 while the
       read still returns 0x080808. The same stale read after a pin reset
       holds today for every render state register, for which the
       specification and the model give zero, and no script reads render
       state after ``reset_pin``.
     - medium
     - The read path must be reset with post. Either the copy is loaded with
       the reset values after a pin reset (a 512-cycle sweep while RDY is
       low, 0x101010 at SHADOW_LEVEL) and holds them as its initial content,
       or SHADOW_LEVEL is served from a register with its reset value.
       Adopted: the copy is cleared after a pin reset, and SHADOW_LEVEL is
       held in it and in post exclusive-ORed with its reset value.
     - A directed script that reads 0x0011 and 0x0015 after ``reset_pin``
       at the start and again after a list that wrote both, against the
       model.
     - met: SHADOW_LEVEL is held exclusive-ORed in the copy and in post,
       and the copy is cleared by 512 writes after every pin or PLL reset
       while RDY is low. The script reset_pin_render_state reads 0x0015,
       0x0013 and 0x0010 after ``reset_pin`` and again after a swap, and
       its frames match the model; on the RTL before the clear 6 of its 12
       checks failed
   * - U5
     - The span vector does not place the shadow flag. The specification
       says that the span carries it among the material fields, while the
       span queue interface, the walker's ``span_data`` port (1,804 bits for
       four queues) and the dumped ``spans.hex`` still have 451 bits with the
       kind bit at 451, so the walker and pipeline unit tests, which compare
       every item, have no expected layout.
     - low
     - Append the flag at bit 451, which gives 452 bits, the kind bit at 452
       and a ``span_data`` of 1,808 bits. Seven 72-bit beats still hold an
       item (453 of 504 bits), so ``QUEUE_ITEMS`` is unchanged, and the
       pipeline's attribute queue word grows from 65 to 66 of its 72 bits.
       Adopted as proposed.
     - The walker and pipeline unit tests on a scene with shadow polygons,
       bit-exact against the dumped spans.
     - met: the walker cases make every third material a shadow, and the
       pipeline unit test replays the walker's basic case
   * - U6
     - Sections that the change touches still describe the release. The post
       unit lists the render state registers without SHADOW_LEVEL, says that
       its hard reset clears render state and that the lit color depends only
       on the pixel, BG_COLOR and TOON, and the reset table of the
       specification says that render state is cleared after a pin reset.
       The word shadow already names the host port's copy of the displayed
       render state and its replay, which now stand beside the shadow
       polygon in the same section.
     - low
     - Add SHADOW_LEVEL and its reset value to the post unit and the reset
       table, and give the host port's copy another name, for example the
       displayed-state copy and its replay.
     - none
     - open: the post unit and the specification's reset table give
       SHADOW_LEVEL and its reset value; the host port's copy is still called
       the shadow copy

Confirmed without a fault
~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below were worked through and hold as specified.

* The shadow field sits at bit 802, the first bit after ``dIdy`` (758 to
  801), which is bit 10 of word 22. The walker's record store keeps words 1
  to 22, so it loads the field with no change of the store.
* Bit 28 is inside the 64-bit line buffer word, so the line buffers do not
  grow. The pipeline writes zero to every pixel after post has read it and
  its sweeps write zero, so no stencil bit outlives its pair, and a pixel
  that post reads twice returns zero with the bit clear.
* The two lines of a pair have separate addresses (bit 10), and the
  forwarding compares line and x, so a shadow on one line never meets a
  write of the other.
* A shadow listed before its surface, a later ordinary fragment that passes
  or fails, a shadow on an uncovered pixel, two shadows, a shadow that fails
  the alpha test or lies behind the stored depth, and a dropped shadow all
  follow from the sequential test in span order, apart from the hazard of
  U1. A shadow comes after its surfaces in list order, and both kinds of
  drop remove the later records first, so a shadow is never kept while a
  surface listed before it in the same pair is dropped.
* A SHADOW_LEVEL write in mid-frame goes through the pending-write log and
  takes effect at the swap. Post computes the lit color at copy from render
  state that does not change within a frame, so the shade needs no stencil
  bit in the window.
* A shadow changes no ``cover``, ``id`` or ``depth``, so edge marking and
  antialiasing treat the pixel as before. The border of a shadow inside one
  ID is neither marked nor smoothed, an edge pixel takes the unshaded
  EDGE_COLOR, and antialiasing blends the shaded neighbours, all as the
  rule is written.
* Fog blends the shaded color, so a shadow fades into FOG_COLOR with its
  surface.
* A shadow span is charged to the ledger like any span, and an untextured
  one (format 0) fetches no word (``w_s = 0``). Its fragments count in the
  rated load, and the ledger's own shortfall at that load (L5) is
  unchanged.
* The span pipeline needs no multiplier for the upgrade, so its MULT18
  count stays at 6, and the changes of U1 and U5 fit a tenth of its 3,092
  LUT4, 4,505 flip-flops and 18 EBR.
