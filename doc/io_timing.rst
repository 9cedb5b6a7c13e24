Host and panel interface timing
===============================

The SRAM interfaces have their own budget in the SRAM interface timing
document. This page budgets the two other external interfaces, the host
quad SPI port and the panel. No host processor, translator or panel part is
named, and nextpnr reports neither pad delays nor clock arrival at the I/O
cells, so every figure below is assumed unless a run is named with it.

Host quad SPI
-------------

The host drives SCLK, CS_N and IO[3:0] in SPI mode 0 at up to 50 MHz
(T = 20 ns), and changes its data on the falling edge of SCLK. SCLK enters
the device on the bank 1 primary clock pin (PCLKT1_0) and clocks the
port's shift registers in the fabric. The engine samples IO[3:0] on the
rising edge. It drives each REG_READ nibble from the rising edge before the
one at which the host samples it, so read data has a whole period to reach
the host.

=================================================  ==========  ===========  ==========
Figure (assumed)                                   Symbol      Min (ns)     Max (ns)
=================================================  ==========  ===========  ==========
Host clock to data out after SCLK falls            tHCO        1.0          6.0
Host input setup before SCLK rises                 tHSU        3.0
Host input hold after SCLK rises                   tHH         1.0
Board trace, each way                              tTR         0.2          0.5
SCLK pad to shift register clock                   tCK         2.5          4.5
IO pad to shift register D                         tIN         1.5          4.0
Output register to IO pad                          tOUT        3.0          6.0
Shift register setup and hold                      tSU, tH     0.3          0.3
=================================================  ==========  ===========  ==========

Host to engine, sampled on the rising edge at ``T``:

* latest data: ``T/2 + tHCO + tTR + tIN = 10 + 6.0 + 0.5 + 4.0 = 20.5`` ns
* setup: ``T + tCK,min - tSU - 20.5 = 20 + 2.5 - 0.3 - 20.5 = 1.7`` ns
* earliest change: ``3T/2 + tHCO,min + tTR,min + tIN,min = 32.7`` ns
* hold: ``32.7 - (T + tCK,max + tH) = 32.7 - 24.8 = 7.9`` ns

Engine to host, launched by the rising edge at 0 and sampled by the host at
the next rising edge at ``T``. SCLK crosses the board to the engine and the
data crosses it back, so the trace counts twice:

* latest data: ``2 tTR + tCK,max + tOUT,max = 1.0 + 4.5 + 6.0 = 11.5`` ns
* setup at the host: ``T - 11.5 - tHSU = 20 - 11.5 - 3.0 = 5.5`` ns
* earliest change of the next nibble: ``T + 2 tTR,min + tCK,min + tOUT,min = 20 + 0.4 + 2.5 + 3.0 = 25.9`` ns
* hold at the host: ``25.9 - (T + tHH) = 4.9`` ns

Both directions are met at 50 MHz. The read setup holds down to
``T = 11.5 + 3.0 = 14.5`` ns, and the read hold does not depend on ``T``.
A launch from the falling edge would put the latest data at
``T/2 + 11.5 = 21.5`` ns, 4.5 ns past the host's setup at 50 MHz, which is
why the read nibbles leave on the rising edge.

The testbench host models apply these worst-case figures in the
testbench's zero-delay time. Host data changes 8.0 ns after the falling
edge (``tHCO,max + tTR,max + tIN,max - tCK,min``). A read nibble must not
change on the bus from 14.5 ns (``tHSU`` plus the latest data) to 4.9 ns
(the earliest change less ``tHH``) before the host's rising edge, and the
host samples it at the end of that window. ``make -f mk/host.mk
unit-host-bad`` rebuilds the unit testbench with the falling-edge launch and
passes only if the window check rejects it, and ``make unit-host-bad-top``
does the same with the top-level testbench on the smoke script.

CS_N release
~~~~~~~~~~~~

The SCLK-side registers of the port are held in reset by the framing reset
(``frame_rst = qspi_cs_n | hold_at_cs``), which drives their asynchronous
reset inputs (LSR). ``hold_at_cs`` is clocked by the falling edge of CS_N,
so CS_N falling releases the reset along two legs: through the clock pin and
output of ``hold_at_cs``, and directly through the CS_N net into the OR. The
later of the two decides. The host may give the first SCLK edge 10 ns after
CS_N falls at the pin (interface document, Host timing), so the release must
reach the reset input of every register that the framing reset clears within
10 ns less the recovery time of that input.

The figure runs from the CS_N pin to each reset input:

=================================================  ==========  ===========  ==================================
Term                                               Symbol      Max (ns)     Source
=================================================  ==========  ===========  ==================================
CS_N input buffer                                  tIB         2.0          assumed
CS_N net to the clock pin of ``hold_at_cs``        tCSC        routed       SDF of the run
``hold_at_cs`` clock to Q                          tCQ         0.395        nextpnr speed-8 data
CS_N net to the OR, direct leg                     tCSD        routed       SDF of the run
``hold_at_cs`` to the OR                           tHO         routed       SDF of the run
OR, any input to output                            tLUT        0.180        nextpnr speed-8 data
Framing reset net to each LSR                      tRST        routed       SDF of the run
Recovery of the LSR input                          tREC        0.287        nextpnr speed-8 data, assumed
                                                                            to stand for recovery
=================================================  ==========  ===========  ==================================

For each register the release arrives at
``tIB + max(tCSC + tCQ + tHO, tCSD) + tLUT + tRST``, and it must not exceed
``10 - tREC = 9.71`` ns. The routed terms are the largest of the three
figures of each net and sink in the SDF that nextpnr writes after routing.
If synthesis places more logic between CS_N and a reset input, the check
follows every cell with its own delays, so the formula above is the present
netlist's case.

The framing reset also reaches other clocked inputs of the SCLK side through
logic, such as the clock enables of ``transfer_toggle`` and the write
registers. These must have settled when the first SCLK edge samples them, so
each is held to 10 ns less its own setup time in nextpnr's data (0 ns for
the data and clock enable of a slice flip-flop).

The write ports of the list and texture upload RAMs are reported but not
judged. Their write enables are ``active & list_write`` and
``active & (tex_write | slot_write)``, and the release leaves the port in
the command phase, in which all three write terms are 0. Both enables are
therefore low at the first SCLK edge whether or not the release has reached
them, and the RAM ignores its address and data. An assertion in the host
port's SCLK side stops any simulation in which a write term is 1 at the
first SCLK edge of a transfer.

Two figures are not read from nextpnr. nextpnr gives the input cell of a pad
no delay, so tIB is assumed at 2.0 ns. nextpnr's data has one setup time for
the LSR input of a slice flip-flop (``SETUPHOLD`` on LSR in the SDF) and no
recovery time. That setup time is taken as tREC, and this is an
assumption. No delay of SCLK from its pin to the registers is credited,
which leaves the insertion delay of its global network as margin.

``scripts/check_crossings.py`` makes this check on every placed seed, from
the routed SDF and report that ``flow/pnr.sh`` has nextpnr write. It prints
the worst reset input and the worst other input, each with its path term by
term and its two legs, and the worst RAM write port as a note. It fails if
a reset input or another judged input is late. It also fails if the
SDF has a line it cannot read, a cell on the path without a delay arc, no
reset input in reach, a reset input of another clock in reach, or a shorter
figure than the report's own critical path from ``hold_at_cs`` to the SCLK
side. The seed gate of ``make pnr-seeds`` counts a seed whose release is late
as a seed that misses. ``make check-crossings-release-bad`` runs the check
on a planted report and SDF and on eight planted faults (a slow CS_N route
to ``hold_at_cs``, a slow direct leg, a late clock enable, a long recovery
time, a missing delay arc, an unreadable line, no CS_N pad and a report path
longer than the SDF), and passes only if the base case passes and every
fault is rejected.

The figures of run 32 (lane floorplan, RTL of commit a50cb18) are below,
with the latest leg and, in parentheses, the direct CS_N leg. The RAM write
ports are the note that is not judged.

====  =====================  =====================  =====================  ==========
Seed  Reset inputs (ns)      Other inputs (ns)      RAM write ports (ns)   Verdict
      bound 9.71             bound 10.00            9.80
====  =====================  =====================  =====================  ==========
1     8.31 (6.96)            9.58 (8.22)            10.14                  met
2     7.33 (5.87)            8.21 (6.76)            9.82                   met
3     7.22 (6.58)            8.32 (7.68)            9.58                   met
4     7.71 (6.74)            8.24 (7.27)            9.96                   met
====  =====================  =====================  =====================  ==========

On seeds 1, 2 and 4 the release reaches a RAM write port later than 9.80
ns, which is harmless because the write enables are low at the first SCLK
edge. The figure depends on where the seed places ``hold_at_cs``: in run 30
seed 3 was late (9.80 ns at a reset input and 11.56 ns at another input),
with a CS_N route of 4.05 ns to the clock pin of ``hold_at_cs``. The
floorplan has no region that keeps ``hold_at_cs`` and the SCLK-side
registers near the host pins.

Panel
-----

The panel takes 24-bit RGB with PCLK, DE, HSYNC and VSYNC at 33.333 MHz
(T = 30 ns) and samples on the rising edge of PCLK. Every panel output
register sits in its I/O cell on clk_pix. PCLK leaves through an
``ODDRX1F`` whose first half-cycle drives 0 and second half 1, so PCLK
rises in the middle of each data cycle. The 24 color bits leave the bottom
banks at 3.3 V. PCLK, DE, HSYNC and VSYNC leave bank 6 at 2.5 V through a
4-bit dual-supply translator on the board, as the pin and bank plan
derives.

=================================================  ==========  ===========  ==========
Figure (assumed)                                   Symbol      Min (ns)     Max (ns)
=================================================  ==========  ===========  ==========
I/O cell clock to pad, output flop or ODDRX1F      tOP         1.5          3.0
Skew between I/O cells of different banks          tSK         -0.5         0.5
Level translator delay                             tLT         1.0          5.0
Board trace, any panel signal                      tTR         0.3          1.0
Panel input setup before PCLK rises                tPSU        5.0
Panel input hold after PCLK rises                  tPH         5.0
=================================================  ==========  ===========  ==========

With the data launched at 0 and PCLK rising at ``T/2 = 15`` ns at the I/O
cells, the worst cases at the panel pins are:

* color setup: PCLK at least ``15 + tOP,min + tLT,min + tTR,min = 17.8``
  ns, color at most ``tOP,max + tSK + tTR,max = 4.5`` ns, so 13.3 ns
  against 5.0 ns.
* color hold: next color change at least ``30 + 1.5 - 0.5 + 0.3 = 31.3`` ns,
  PCLK at most ``15 + 3.0 + 5.0 + 1.0 = 24.0`` ns, so 7.3 ns against 5.0 ns.
* DE and syncs pass the same translator as PCLK, so they keep the half
  period of 15 ns less the translator's channel-to-channel skew, which is
  assumed under 1 ns.

Both panel checks are met with these figures.

One color bit leaves from the fabric. Ball AD3 (``panel_g[1]``) is also
the WRITEN configuration pin, and its I/O logic sits in a configuration
tile that ``ecppack`` cannot set, so ``finish.panel.pads.green1_q`` is an
ordinary flip-flop on clk_pix and its output is routed to the pad. The
routed delay from the flop's clock to the pad's input comes from the
cross-domain report of each placed seed (``clk_pix -> <async>``):

=======  ===========  ===============  ==========
Seed     Clock to Q   Routing to pad   Total (ns)
=======  ===========  ===============  ==========
1        0.40         4.11             4.50
2        0.40         3.56             3.96
3        0.40         3.10             3.50
4        0.40         2.63             3.02
=======  ===========  ===============  ==========

These are the figures of run 18, the release run. Two more figures are
assumed: the output buffer takes between tOP,min and tOP,max (1.5 to 3.0
ns), as it does behind an I/O register, and the global clock reaches the
fabric flop within 1.0 ns of the I/O cells (tCF). The worst cases at the
panel pin for this bit are then:

* color setup: color at most ``tCF + 4.50 + 3.0 + tSK + tTR,max = 10.0``
  ns, PCLK at least 17.8 ns, so 7.8 ns against 5.0 ns.
* color hold: next color change at least ``30 - tCF + 3.02 + 1.5 - 0.5 +
  0.3 = 33.3`` ns, PCLK at most 24.0 ns, so 9.3 ns against 5.0 ns.

Both checks are met for ``panel_g[1]`` too.
