Pilcomayo interface
===================

You connect the engine to a host processor over quad SPI, to three
pipelined NoBL SRAMs and to an 800 x 480 RGB panel. This document lists
what is seen at the ports and in the registers. The formats behind the
ports (command stream, display list, texels, arithmetic) are in the
specification, and the balls and I/O standards in the pin and bank plan.

Ports
-----

=================  ===  =====  =============================================
Port               Dir  Width  Function
=================  ===  =====  =============================================
clk_osc            in   1      25 MHz oscillator, reference of both PLLs
host_reset_n       in   1      asynchronous reset of every domain, low
qspi_sclk          in   1      host serial clock, up to 50 MHz, mode 0
qspi_cs_n          in   1      transfer framing, low during a transfer
qspi_io            io   4      command, address and data nibbles
host_rdy           out  1      high when a maximum burst may be sent
host_irq_n         out  1      low while an enabled interrupt is pending
tex_addr           out  19     texture SRAM word address
tex_clk            out  2      forwarded 125 MHz clock, one per device
tex_ce_n           out  1      chip enable, low
tex_we_n           out  1      write enable, low
tex_adv_ld_n       out  1      load a new address, low
tex_oe_n           out  1      output enable, low
tex_data           io   64     texture data
list_addr          out  19     list SRAM word address
list_clk           out  1      forwarded 125 MHz clock
list_ce_n          out  1      chip enable, low
list_we_n          out  1      write enable, low
list_adv_ld_n      out  1      load a new address, low
list_oe_n          out  1      output enable, low
list_data          io   36     list data
panel_r            out  8      red
panel_g            out  8      green
panel_b            out  8      blue
panel_pclk         out  1      33.333 MHz pixel clock, data valid on the
                               rising edge
panel_de           out  1      data enable, high on visible pixels
panel_hsync        out  1      horizontal sync, low
panel_vsync        out  1      vertical sync, low
=================  ===  =====  =============================================

Host timing
-----------

=====================================  ========  ==========================
Parameter                              Limit     Reason
=====================================  ========  ==========================
SCLK frequency                         50 MHz    maximum
CS_N high between transfers            100 ns    minimum; the SCLK side is
                                                 reset and the hold release
                                                 is sampled in clk_ctl
CS_N falling to the first SCLK edge    10 ns     minimum; the SCLK side
                                                 leaves reset at CS_N fall
Last SCLK edge to CS_N rising          10 ns     minimum
CS_N rising to RDY showing that burst  120 ns    maximum, plus the RDY
                                                 output delay; six clk_ctl
                                                 cycles
=====================================  ========  ==========================

The derivation of each limit is in the host port section of the
specification.

A REG_READ takes 30 SCLK clocks. The engine samples the host's nibbles on
the rising edges and drives the read word from the rising edge before the
one at which the host samples each nibble. Clocks are counted from the
first rising edge after CS_N falls.

===========  ===================================  ==========================
Clocks       Phase                                IO[3:0]
===========  ===================================  ==========================
1 to 2       command 0x0B                         driven by the host
3 to 6       address, bits 15:12 first            driven by the host
7 to 22      16 dummy clocks                      released by the host; the
                                                  engine drives from the
                                                  rising edge of clock 22
23 to 30     data, bits 31:28 at clock 23 and     driven by the engine; the
             bits 3:0 at clock 30                 host samples at each
                                                  rising edge
after 30     CS_N may rise                        released by the engine at
                                                  the rising edge of clock
                                                  30
===========  ===================================  ==========================

==============================================  ========  ========
Read data at the engine pins (assumed)          Min (ns)  Max (ns)
==============================================  ========  ========
SCLK rising edge to IO changed                  5.5       10.5
==============================================  ========  ========

With the host budget of the host and panel interface timing document, read
data meets the host's setup by 5.5 ns and its hold by 4.9 ns at 50 MHz.

Registers
---------

Registers are 32 bits wide at 16-bit word addresses. Bits not listed read as
zero and are ignored on write. Render state is written through the
pending-write log of the specification and takes effect at the next swap.
W1C bits are cleared by writing 1.

=============  ============  ====  ==============================================
Address        Name          Type  Contents
=============  ============  ====  ==============================================
0x0000         ID            RO    0x50494C31
0x0001         STATUS        RO    [2:0] back list state (0 idle, 1 building,
                                   2 bad, 3 draining, 4 complete); [3] front
                                   list valid; [4] clk_ctl, clk_render, clk_mem
                                   and clk_pix all out of reset; [5] host port
                                   SCLK side held
0x0002         ERROR         W1C   [0] list FIFO overrun, [1] texture FIFO
                                   overrun, [2] parse or framing error,
                                   [3] watchdog expired, [4] range overflow,
                                   [5] time overflow, [6] memory reset lost
                                   data, [7] list start refused, [8] render
                                   state write refused
0x0003         RANGE_LINE    RO    [8:0] range-first-line
0x0004         TIME_LINE     RO    [8:0] time-first-line
0x0005         CREDIT        RO    [10:0] free list FIFO words, [23:16] free
                                   texture FIFO words
0x0006         IRQ_STATUS    W1C   [0] render frame start
0x0007         IRQ_ENABLE    RW    [0] render frame start, reset value 1
0x0008         FRAMES        RO    render frame starts since reset, 32
                                   bits, the render frame start at once
                                   after a pin reset included
0x0009         SWAPS         RO    swaps since reset, 32 bits
0x000A         WATCHDOG      RW    [7:0] frames, reset value 8, 0 disables
0x000B         SOFT_RESET    WO    [0] clk_ctl, [1] clk_render, [2] clk_mem,
                                   [3] clk_pix, [4] host port framing and
                                   uncommitted bursts
0x0010         BG_COLOR      R     [23:0] background RGB
0x0011         FOG_COLOR     R     [23:0] fog RGB
0x0012         FOG_CTRL      R     [0] enable, [12:8] FOG_SHIFT
0x0013         FOG_START     R     [23:0]
0x0014         EDGE_CTRL     R     [0] edge marking, [1] antialiasing
0x0015         SHADOW_LEVEL  R     [21:16] red, [13:8] green, [5:0] blue shade
                                   of a shadowed pixel in 32nds, values above
                                   32 act as 32, reset value 0x101010
0x0018-0x001B  EDGE_COLOR    R     [23:0] edge color 0 to 3
0x0020-0x003F  TOON          R     [7:0] toon intensity table, 32 entries
0x0040-0x005F  FOG_TABLE     R     [7:0] fog density table, 32 entries
0x0100-0x01FF  PALETTE       R     [15:0] palette entry
=============  ============  ====  ==============================================

Type R is render state: written through the pending-write log, read back as
displayed once the replay after a swap has ended (see the table below).
Every render state value but SHADOW_LEVEL is zero after a pin or PLL-lock
reset, and your reads return these values from the moment RDY rises. A soft
reset of any domain keeps render state as displayed.

STATUS bit 5 is 1 while the host port holds its SCLK side in reset. Your
own reads cannot see it as 1, because the hold ends within 80 ns of CS_N
rising and a read needs 100 ns of CS_N high before it. Use RDY, and ERROR
bit 3 after a watchdog expiry, instead.

SOFT_RESET bit 4 and a watchdog expiry lose a burst that has not been
committed, and set no error bit for it. Bursts that were committed before are kept, delivered and
counted in CREDIT as usual.

The status registers that change during rendering (ERROR bits 4 and 5,
RANGE_LINE, TIME_LINE) are updated at the render frame start with the
results of the frame that has just ended, so a read after the frame
interrupt of frame ``k`` reports frames up to ``k - 1``.

Starting a list
---------------

You send one list per frame as LIST_START, LIST_DATA bursts with the render
state writes of the list between them, and LIST_END. Before every
LIST_START you must poll CREDIT until the list FIFO is empty (1,024 free
words) and then poll STATUS until the back list reads idle or bad. STATUS
alone is not enough, because it still reads idle while your own earlier
LIST_START waits in the FIFO. A LIST_START that arrives while the back list
is draining or complete is refused and sets ERROR bit 7, and the list data
and render state writes that follow it are ignored until an accepted
LIST_START.

The frame interrupt does not free the back half. At the render frame start
the engine first applies the whole pending-write log of the waiting list,
and only then does the back list return to idle. With no reset and the
walker idle at the frame start, STATUS reads idle at most
``56 + (n + 12) x 11.1 + 100`` ns after the render frame start for a log of
``n`` entries, which is 6.0 us for a full log of 512 entries. The terms are
the walker's frame-start cycle, the log application with its two toggle
crossings, and the crossing of the swap acknowledge into clk_ctl. A frame
that is still walked at the frame start adds the time to abort it, and
after a clk_render reset the swap finishes only at the next render frame
start. Do not replace the poll with a fixed wait.

Where requests meet
-------------------

====================================  ========================================
Requests                              Outcome
====================================  ========================================
Two host writes to one render state   applied in arrival order at the swap
Render state write and a swap         the write belongs to the list under
                                      construction; outside a list it is
                                      refused
Render state write and a discard of   the write is discarded with the log of
its list in one clk_ctl cycle         the list and ERROR bit 8 is not set
LIST_DATA burst and a discard of its  the burst is discarded with the list
list in one clk_ctl cycle             and never reaches geometry
LIST_END and the render frame start   the list swaps at this frame start if
                                      it was complete two or more clk_ctl
                                      cycles before the walker sampled it,
                                      and at the next one if less than one
                                      cycle before; in between the order is
                                      free, and a frame shows the whole old
                                      or the whole new list with its log
Last list write and the render frame  the list is complete only once the
start                                 write is performed in the list SRAM,
                                      and the rule above applies
LIST_START and the swap acknowledge   a LIST_START that the engine decides
                                      before the clk_ctl cycle in which
                                      STATUS turns idle is refused (ERROR
                                      bit 7) and its list is ignored; one
                                      decided in that cycle or later is
                                      accepted. The host cannot place its
                                      start against that cycle, so it polls
                                      as under "Starting a list"
LIST_START and a building list        the list restarts and keeps its log,
                                      so render state written before the
                                      restart belongs to the new list
LIST_START and a draining list        refused like a complete list (ERROR
                                      bit 7)
LIST_DATA or LIST_END after a         ignored; no error bit is set
refused LIST_START
Watchdog expiry and list completion   the list completes and is kept;
in one clk_ctl cycle                  ERROR bit 3 is set
clk_mem reset and list completion in  the list completes and ERROR bit 6 is
one clk_ctl cycle                     not set for it; a reset seen in an
                                      earlier cycle turns the list bad
clk_mem reset while geometry reads    the list turns bad and ERROR bit 6 is
a triangle's vertices                 set; the triangle is dropped, and the
                                      next LIST_START is taken once RDY is
                                      high again
STATUS list state and bit 3 at a      both change in the same clk_ctl
swap                                  cycle, so a read returns the state
                                      before or after the swap, never a mix
Render state read and the replay      within 11.7 us after the swap
after a swap                          acknowledge a read can return the
                                      value from before the swap, one of an
                                      earlier entry of the same log, or the
                                      displayed value
clk_ctl reset and a frame start with  the list is discarded when the reset
a complete list waiting               comes 34 ns or more before the
                                      walker's sample and swaps when it
                                      comes less than 22.2 ns before it;
                                      in between the order is free. RDY
                                      stays low until a swap has finished
clk_ctl reset and the replay after a  the replay runs on through the reset
swap                                  at any entry, and RDY stays low until
                                      it has ended, so every read of render
                                      state after RDY rises returns the
                                      displayed value
clk_ctl reset and the swap            an acknowledge that clk_ctl has not
acknowledge                           taken when the reset is asserted is
                                      taken when the reset ends, so the swap
                                      is counted once in SWAPS after the
                                      reset and its log is replayed; one
                                      taken before the reset is cleared
                                      with SWAPS
clk_render reset and the log          the swap finishes at the next frame
application                           start with the whole log applied
                                      again; the frame of the reset is
                                      undefined
clk_ctl reset and a swap in progress  the swap finishes; RDY stays low until
                                      it has and its log is replayed, and
                                      SWAPS counts it as above
TEX_DATA write and a texel read of    host error; texels of that frame are
the same word                         undefined
Two pipelines requesting texel words  the oldest pair is served first
Shadow polygon and an ordinary        list order decides: a shadow drawn
polygon on one pixel                  after the surface shades it when it
                                      passes the depth test with its
                                      offset, and an ordinary fragment
                                      that passes after the shadow clears
                                      the shade. The specification's
                                      shadow table lists every case
SHADOW_LEVEL write and a frame in     the write belongs to the list under
progress                              construction and takes effect at its
                                      swap, like any render state
Host texture write and texel reads    the write is issued between reads; the
                                      order is free
Geometry and walker on the list SRAM  each owns its own half; the order is
                                      free
ERROR W1C write and a hardware set    the set wins and the bit stays 1, the
of the same bit in one clk_ctl cycle  other bits of the write are cleared.
                                      Bit 4 or 5 counts as cleared, so
                                      RANGE_LINE or TIME_LINE takes the line
                                      of the new report
IRQ_STATUS W1C write and a render     the set wins, bit 0 stays 1 and IRQ_N
frame start in one clk_ctl cycle      stays low
FRAMES or SWAPS read while it counts  the whole count from before or after
                                      the event, never a mix of the two
RANGE_LINE or TIME_LINE read at a     the whole line from before or after
frame report                          the report
SOFT_RESET write with bit 0 or bit 4  the read is cut; the engine stops
and a REG_READ in flight              driving IO and the host reads
                                      undefined data
SOFT_RESET write with bits 1 to 3     the read is served; STATUS bit 4 reads
only and a REG_READ in flight         0 until the domains leave reset
SOFT_RESET write with bit 0 or bit 4  the transfer is lost; the host port is
and any other transfer in flight      not ready until the reset has ended
====================================  ========================================

FRAMES, SWAPS, RANGE_LINE and TIME_LINE are kept in clk_ctl. The counters
step by one on the synchronized frame-start and swap events, and the lines
are loaded at the synchronized frame report from values that the render
side holds for a whole frame, so no register changes while its bits cross
a clock. A read takes its whole word in one clk_ctl cycle, the second after
the request is seen, and the word is held until the engine has driven it.
The host cannot tell on which side of an event its read falls. To pair
ERROR bits 4 and 5 with their lines, read all three between two frame
interrupts.

SOFT_RESET bit 4 raises the hold request at most five clk_ctl cycles after
the last SCLK edge of the write. Bit 0 resets clk_ctl through the reset
controller on clk_osc, up to about 670 ns after that edge, and the reset
also raises the hold. Either can land while the next transfer runs, so
after a SOFT_RESET write you must wait until RDY has fallen and risen again
before the next transfer.
