Host port
---------

The host port is built from three parts. The serial side runs on
``qspi_sclk`` and decodes each transfer, writes upload data into block RAM
and records how the transfer would end if CS_N rose now. The control side
runs on ``clk_ctl`` and holds the registers, the list state machine, the
watchdog, the read side of both upload FIFOs and the write side of the
pending-write log. The log RAM has a read port on ``clk_render`` that
serves the log to post-processing at the position the walker names. The serial side has no state that outlives a transfer
except its event toggles and its record of the last transfer, so every
decision about committed data is taken in ``clk_ctl``.

============================  ===============================================
Module                        Contents
============================  ===============================================
``host_port``                 top level, RAMs and wiring
``host_qspi``                 framing, nibble shifter, tentative FIFO writes,
                              read word output (``qspi_sclk``)
``host_ctl``                  transfer end, registers, list state, watchdog,
                              hold request, RDY and IRQ_N (``clk_ctl``)
``host_list_reader``          list FIFO read side, list stream items
``host_tex_reader``           texture FIFO read side, texture write stream
``host_log_ctl``              log writes, discards, the log fields of the
                              list_complete bundle and the shadow replay
``host_log_render``           read offset of the swap being applied
                              (``clk_render``)
``host_toggle_rx``            toggle synchronizer and edge detector
============================  ===============================================

Transfers
~~~~~~~~~

The serial side counts nibbles from the falling edge of CS_N. At every
rising edge of SCLK it updates an end record that holds the command, the
number of whole words, the overrun flag and whether the transfer is at a
clean end. A transfer is at a clean end after LIST_START or LIST_END,
after the address and any number of whole words of REG_WRITE, after the
eighth read nibble of REG_READ, and after one or more whole words of
LIST_DATA or TEX_DATA. Anything else, including a burst of no words, a
command byte with extra clocks and a 65th list word or 33rd texture word,
ends as a framing error.

The first rising edge of a transfer flips ``transfer_toggle``. The control
side takes the transfer as ended when it sees CS_N high, through its own
synchronizer, in a cycle after the one in which it saw the toggle change.
It then samples the end record and acts on it. The record stays constant
from the last SCLK edge of the transfer to the first edge of the next one,
which is why the host must keep CS_N high for the time given below.

Register writes are applied word by word. Each whole word flips
``write_toggle`` and holds its address and data until the next word, eight
SCLK periods later. A transfer that is cut inside a later word keeps the
words already written and sets the parse bit.

A register read flips ``read_toggle`` with the last address nibble. The
control side reads the register or the shadow RAM and loads ``read_data``
within seven ``clk_ctl`` cycles, and the serial side copies that word on
the 16th dummy clock. At 50 MHz the copy is 320 ns after the request,
against at most 160 ns for the response including the synchronizer. The
same rising edge drives bits 31:28 onto IO, and each later rising edge
drives the next nibble, so every nibble is on the pins for a whole period
before the host samples it. The port releases IO at the rising edge of the
last data clock, where the host takes bits 3:0. The timing budget is in the
host section of the host and panel interface timing document.

The register side applies the events of one ``clk_ctl`` cycle together. A
W1C write that clears a bit of ERROR or IRQ_STATUS in the cycle in which
the hardware sets it leaves the bit set, and a cleared ERROR bit 4 or 5
lets the frame report of that cycle load RANGE_LINE or TIME_LINE. FRAMES
and SWAPS count synchronized events in ``clk_ctl``, so a read returns the
count before or after an event, whole.

Upload FIFOs
~~~~~~~~~~~~

The list FIFO holds 1,024 words of 32 bits and the texture FIFO 128 words
of 64 bits. Both are written on SCLK and read on ``clk_ctl``. At the command
byte the serial side copies the committed write position of each FIFO from
``clk_ctl``, writes burst words from there on, and stops writing when the
FIFO has no room, judged from a Gray copy of the read pointer that it
synchronizes on SCLK. When the transfer ends, the control side adds the
word count to the committed position if the burst fits and ends cleanly.
Otherwise the position is left alone, so the tentative words are
overwritten by the next burst. A burst is therefore committed or dropped
whole, and no word of it reaches geometry or memory before CS_N rises.

A burst over its length limit is a framing error and sets no overrun bit,
because the serial side stops writing at the limit and never reaches the
end of the free space. An overrun needs a burst within the limit that finds
less room than its length, which depends on how far geometry or memory has
drained the FIFO. The bit-exact model cannot know that, so it never
reports an overrun, and the top-level scripts send no such burst. The
overrun of a committed FIFO is covered deterministically by the unit
testbench, which stalls the read side until the FIFO is full.

Every texture word carries a flag that marks the first word of its burst.
The burst address is written into one of 128 address slots in the same RAM
when the address phase ends, and the reader takes the next slot whenever it
meets a first word. A slot is only written while the FIFO has a word free,
so an unread slot is never overwritten.

LIST_START and LIST_END are not stored in the FIFO. The control side keeps
the FIFO position of the accepted start and end of the current list, and
the reader sends the start item, the data words and the end item in that
order. When the list turns bad, the reader sends a discard item at once
and then skips every word committed so far at one word per cycle, counting
a burst committed in the cycle in which the list turns bad. A
LIST_START while a list is building restarts the list, which sends a
discard item before the new start item. The log is kept on a restart.

=================  =========================================================
RAM                Organization and blocks
=================  =========================================================
List FIFO          1,024 x 32, SCLK write, ``clk_ctl`` read, 2 DP16KD
Texture FIFO       256 x 65 (128 words with their first-word flag and 128
                   address slots), SCLK write, ``clk_ctl`` read, 2 DP16KD
Pending-write log  1,024 x 33, read-write port on ``clk_ctl``, read port on
                   ``clk_render``, 2 DP16KD
Shadow             512 x 24, ``clk_ctl`` only, 1 DP16KD
=================  =========================================================

Pending-write log and shadow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The log is a ring of 1,024 entries of ``{addr[8:0], data[23:0]}`` with a
head and a tail in ``clk_ctl``. A write of a listed render state register
is masked to its listed bits and appended at the tail while the back list
is building and fewer than 512 entries are pending. Otherwise the write is
refused and sets ERROR bit 8. Unlisted addresses in the render state range
are ignored. A discard moves the head to the tail, past a write appended in
the same cycle, so that write is discarded with its list and sets no error
bit.

When the back list becomes complete, ``clk_ctl`` freezes the head as
``complete_base`` and the number of pending entries as ``complete_count``
on the same edge on which ``list_complete`` rises, together with
``complete_half``, the back half at that edge. The three fields hold until
the next list completes. They are loaded only on that edge and have no
reset, because the walker can still take the list after ``rst_ctl`` has
cleared ``list_complete``. Its first synchronizer stage may already hold
the high level, and the take must then read the fields of that list. No
entry is added while the list is draining or complete, so the frozen
fields name exactly the writes of that list.

The walker copies the fields when it takes the list and keeps them as
``apply_base`` and ``apply_count`` until its next swap, also through a soft
render reset. Post reads entry ``i`` of the swap at ``apply_base + i``
and takes ``apply_count`` entries. Because ``clk_ctl`` moves its head only
after the swap has been committed, the entries of a swap in progress are
never overwritten, however often the log is applied again.

When ``clk_ctl`` sees the swap toggle, it takes ``apply_base`` and
``apply_count`` one cycle later, sets both head and tail to the entry after
the last applied one, and replays the applied entries into the shadow RAM,
one entry per cycle in which no host write uses the port. Setting the tail
as well keeps a list that starts after a ``clk_ctl`` reset clear of the
entries of a swap that the reset interrupted. Reads of render state return
the shadow, masked to the listed bits. A host REG_WRITE takes the port for
at most one cycle in eight, so the replay of 512 entries ends within 585
cycles (11.7 us) of the swap acknowledge. A read in that time can return
the value from before the swap, a value of an earlier entry of the same
log, or the displayed value.

The replay position, its end, its two pipeline stages and the cycle that
takes the applied fields run on ``rst_ctl_hard``, the pin and PLL reset of
``clk_ctl``. A ``clk_ctl`` reset therefore lets the replay run on to its
end, and the log entries it reads stay in place, because no host write can
reach the log before RDY rises again. ``replay_busy`` is high from the swap
event until the last shadow write, and the hold request after ``rst_ctl``
waits for it to fall.

SHADOW_LEVEL (0x0015) is the one render state register whose reset value
is not zero. It is stored in the shadow exclusive-ORed with 0x101010, so
the zero RAM of configuration reads as the reset value. The replay writes
``value ^ 0x101010`` at entry 0x005, and a read of 0x0015 returns the
stored word exclusive-ORed with 0x101010 again, masked to 0x3F3F3F. The
log carries the plain value, and post keeps its own register
exclusive-ORed in the same way.

The shadow returns to the reset values with post after every pin or PLL
reset. When ``rst_ctl_hard`` is released, ``host_log_ctl`` writes the reset
value of each of the 512 entries in turn, one per cycle, which stores zero
everywhere. ``replay_busy`` is high for the first 513 cycles after the
release, and a replay waits until the clear has ended. The hold request
therefore keeps RDY low for at least 516 ``clk_ctl`` cycles (10.3 us) after
the release, and the unit testbench measures both figures. That is later
than the reset controller releases ``rst_ctl`` (2.84 us after RESET_N
rises). A reset of ``clk_ctl`` alone does not clear the shadow.

List hand-off
~~~~~~~~~~~~~

``host_ctl`` raises ``list_complete`` when the list is draining, geometry
reports it drained and the LIST_END item has been passed on. Geometry
reports drained only when ``list_writes_done`` from the memory unit shows
every list write performed in the list SRAM. ``back_half`` is the inverse
of the synchronized ``list_swapped_toggle`` level, which equals the
walker's ``front_half``, and a change of that level is the swap
acknowledge that returns a complete list to idle.

After ``rst_ctl``, the port keeps the hold request raised until the
synchronized ``swap_idle`` from the walker has been high with the hold
counter at three and ``replay_busy`` is low. The walker keeps ``swap_idle``
low while a swap is sampled or pending and while it still sees
``list_complete`` high, so a swap that the walker took before the reset
reached it is finished, and its log replayed into the shadow, before the
host can start a list in its half, write its log entries or read render
state. While the port is held no host write competes for the log, so a
replay of 512 entries that starts in the hold ends at most 515 cycles
(10.3 us) after clk_ctl takes the acknowledge, and one that started before
the reset ends within the 585 cycles above.

The swap acknowledge is received on ``rst_ctl_hard`` as well, so its
synchronizer and its last level survive ``rst_ctl``. A toggle that arrives
while ``rst_ctl`` is asserted, or in the first cycle after it, sets
``swap_owed``, and ``swap_event`` fires in the first cycle in which the
control side runs again. The swap is then counted in SWAPS and replayed
like any other.

Host timing
~~~~~~~~~~~

===================================  ===========  =========================
Parameter                            Limit        Reason
===================================  ===========  =========================
SCLK frequency                       50 MHz max   read response time
CS_N high between transfers          100 ns min   end record and commit
CS_N falling edge to first SCLK      10 ns min    framing reset release
rising edge
CS_N rising edge to RDY showing      120 ns max   commit and RDY register
the burst
===================================  ===========  =========================

The control side samples the end record and updates the committed FIFO
positions at most 100 ns after CS_N rises. That covers one ``clk_ctl`` cycle
to reach the synchronizer, one more if its first stage resolves late, two
stages and two processing cycles. The next transfer changes the end record
at its first SCLK edge and copies the positions at its second, so a CS_N
high time of 100 ns leaves at least 10 ns in hand. The unit testbench runs
at 100 ns. At 30 ns it fails, because transfers then merge or lose their
end.

RDY is registered from the committed positions one cycle later, so it
shows the burst at most six ``clk_ctl`` cycles (120 ns) after CS_N rises,
plus the delay from the RDY flop to the pin. A host that samples RDY
earlier can still see the room that the burst has just taken and overrun
the list FIFO with its next burst.

Clock crossings
~~~~~~~~~~~~~~~

=========================  ==========  ==========  ===========================  ==========================
Signal                     From        To          Method                       Routed bound
=========================  ==========  ==========  ===========================  ==========================
``qspi_cs_n``              pin         clk_ctl     ``sync_bit``, level          none
``transfer_toggle``        qspi_sclk   clk_ctl     toggle, ``sync_bit``, edge   none
``end_command``,           qspi_sclk   clk_ctl     quasi-static, sampled after  20 ns
``end_clean``,                                     CS_N is seen high
``end_words``,
``end_overrun``
``write_toggle`` with      qspi_sclk   clk_ctl     toggle, quasi-static data    20 ns on the data
``write_address``,                                 held 160 ns
``write_data``
``read_toggle`` with       qspi_sclk   clk_ctl     toggle, quasi-static         20 ns on the address
``read_address``                                   address
``read_data``              clk_ctl     qspi_sclk   quasi-static, copied on the  20 ns
                                                   16th dummy clock
``list_commit``,           clk_ctl     qspi_sclk   quasi-static, copied on the  20 ns
``tex_commit``,                                    second SCLK edge
``slot_commit``
``list_read_gray``,        clk_ctl     qspi_sclk   Gray pointer, ``sync_bit``   20 ns skew
``tex_read_gray``                                  per bit
``hold``                   clk_ctl     qspi_sclk   asynchronous reset,          none
                                                   released at a CS_N falling
                                                   edge through ``hold_at_cs``
``hold_at_cs`` and         CS_N pin    qspi_sclk   asynchronous reset release   10 ns less recovery, from
``qspi_cs_n`` into                                 through ``hold_at_cs`` and   the pin to every reset
``frame_rst``                                      the direct CS_N net          input
``frame_start_toggle``     clk_pix     clk_ctl     toggle, ``sync_bit``, edge   none
``frame_report_toggle``    clk_render  clk_ctl     toggle, quasi-static values  20 ns on the values
with ``range_hit``,                                held for a frame
``range_line``,
``time_hit``,
``time_line``
``list_swapped_toggle``    clk_render  clk_ctl     toggle, ``sync_bit``, edge,  none
                                                   level gives ``back_half``
``swap_idle``              clk_render  clk_ctl     level, ``sync_bit``          none
``list_complete``,         clk_ctl     clk_render  level in the walker's        11.1 ns, level and fields
``complete_half``,                                 ``sync_bit``, the fields
``complete_base``,                                 quasi-static while it is
``complete_count``                                 high
``apply_base``,            clk_render  clk_ctl     quasi-static, sampled one    20 ns
``apply_count``                                    cycle after the swap event
``front_valid_render``     clk_render  clk_ctl     ``sync_bit`` of four         none
                                                   stages, level
list and texture RAM       qspi_sclk   clk_ctl     dual-clock EBR, read only    none
                                                   after the commit
log RAM                    clk_ctl     clk_render  dual-clock EBR, entries      none
                                                   written before the list
                                                   completes
=========================  ==========  ==========  ===========================  ==========================

STATUS takes bit 3 from the port's own record of the swap acknowledge, set
in the cycle in which the back list returns to idle, or from the walker's
``front_valid``. The walker sets ``front_valid`` on the edge on which it
flips ``list_swapped_toggle``, so its synchronizer has four stages. It then
arrives at least one cycle after the acknowledge, even when the two
synchronizers resolve a cycle apart, and a read never shows the front list
while the back list still reads complete.

The receivers of ``frame_start_toggle`` and ``frame_report_toggle`` ignore
edges for three cycles after their own reset, because those senders keep
their toggles through a ``clk_ctl`` reset. The receiver of
``list_swapped_toggle`` is reset only with the pin and PLL locks, together
with the walker that sends it, so it needs no such guard and loses no
acknowledge. The serial side toggles are reset together with their
receivers by the hold request.

Resets
~~~~~~

The serial side framing is held in reset while CS_N is high or while
``hold_at_cs`` is set. The hold request from ``clk_ctl`` sets
``hold_at_cs`` at once, and ``hold_at_cs`` clears only at a falling edge of
CS_N with the request low. The request is raised by ``rst_ctl``, by
SOFT_RESET bit 4 and by the watchdog, and ``clk_ctl`` lowers it once it has
seen CS_N high at least three cycles after raising it. A host that stalls
in the middle of a transfer is therefore ignored until it raises CS_N, and
a host that has stopped SCLK with CS_N high is served again at its next
transfer without any SCLK edge in between. RDY is low while the request is
raised.

=====================  ======================================================
Reset                  Effect on the host port
=====================  ======================================================
``rst_ctl``            Clears the registers, the list state, both FIFOs, the
                       log pointers, FRAMES and SWAPS, and raises the hold
                       request until the walker reports ``swap_idle`` and
                       the shadow replay has ended.
                       ``complete_half``, ``complete_base`` and
                       ``complete_count`` keep their values. A shadow
                       replay in progress runs on, and a swap acknowledge
                       that arrives in the reset is counted in SWAPS and
                       replayed after it.
                       The shadow keeps the displayed render state, and
                       STATUS bit 3 keeps the front list, which it takes
                       from the walker's ``front_valid``.
``rst_ctl_hard``       Pin and PLL reset of ``clk_ctl``. Clears the shadow
                       replay and the swap acknowledge receiver as well,
                       and then the shadow, while RDY is low.
SOFT_RESET bit 4       Raises the hold request, so a transfer in progress is
                       lost. A building list turns bad. Committed FIFO
                       contents are kept and delivered.
Watchdog               As bit 4, and a building, draining or bad list turns
                       bad with its log. A complete list is kept.
``rst_mem_ctl``        A building or draining list turns bad and ERROR bit 6
                       is set. RDY is low.
``rst_render``         RDY is low through ``rst_any_ctl``. The log entries of
                       a pending swap stay in place for the walker.
clk_pix reset          RDY is low through ``rst_any_ctl``.
=====================  ======================================================

The register file, the state machine and the FIFO read sides reset on
``rst_ctl``, the shadow replay and the swap acknowledge receiver on
``rst_ctl_hard`` alone. Data paths and RAMs have no reset. The serial side
registers also start at their reset values at configuration, because CS_N
is high from power-up and their reset shows no edge.

Verification
~~~~~~~~~~~~

``make -f mk/host.mk unit-host`` lints the unit and runs
``tb/unit/host_port_tb.sv`` under Verilator and Icarus. The testbench drives
the QSPI pins, models geometry, texture memory, the walker and post, and
checks register access, list and texture bursts, overruns, framing errors,
a cut transfer, restarts and refused starts, the log with its overflow,
render state writes refused outside a building list, SHADOW_LEVEL read at
its reset value before any swap and masked as displayed after one, the
shadow clear after power-up and after a pin reset with render state
displayed and a list building, with RDY low until the 512 writes have ended,
a render state write and a LIST_DATA burst taken in the ``clk_ctl`` cycle in
which their list is discarded, the frame report, the
watchdog with CS_N held low in a burst, in a read and with SCLK stopped,
and each domain reset alone in traffic followed by an access in the first
transfer, and a clk_ctl reset while the walker applies a swap, after which
RDY must stay low until the swap has finished and the shadow must hold the
swap's render state write, and a clk_ctl reset with a complete list
waiting, which must leave the three ``list_complete`` fields unchanged.
A clk_ctl reset lands at the first, the middle and the last entry of a
replay of 512 entries, after which RDY must stay low until the replay has
ended and the palette must read as displayed. The walker's acknowledge is
then swept from ten cycles before the end of a clk_ctl reset to four cycles
after it, and every swap must be counted once in SWAPS and held in the
shadow.
It also sweeps a W1C write of IRQ_STATUS and of ERROR across a frame start
until the clear and the set meet in one cycle, reads FRAMES while it
counts, reads at once after a framing reset, and lets a soft reset of
``clk_ctl`` land on the read that follows it, 160 ns after
the pulse as the reset controller would.

The testbench host drives and samples with the worst-case delays of the
host budget and fails any read nibble that changes inside the host's setup
and hold window. ``make -f mk/host.mk unit-host-bad``, which ``unit-host``
runs first, rebuilds the testbench with the falling-edge launch of
``tests/cases/host/read_launch_falling.sed`` and passes only if that copy
is rejected. ``make -f mk/host.mk unit-host-mutants`` plants fifteen faults
in copies of the RTL and fails unless the testbench catches every one.
