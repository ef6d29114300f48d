Budgets
=======

This chapter derives the gateway's main rates, sizes and margins. The lane
time L and the lateness J are derived in the contract chapter, the SDRAM
bandwidth and interface timing in the SDRAM chapter, and the clock-crossing
bounds in the clock chapter. The RGMII interface timing is derived below.
The figures here are design figures; measured ones are in ``runs/``.

Rates
-----

=====================================  ==========================  ==========
Figure                                 Derivation                  Value
=====================================  ==========================  ==========
input                                  16 sources x 16 Mb/s        256 Mb/s
bins in each direction                 256 Mb/s x 1.4 bins/bit     358 Mbin/s
share of the lanes' peak               358 / (6 x 90)              66 %
bins per picture period                358 Mbin/s / 30             11.95 Mbin
L, bins shared evenly                  11.95 M / (6 x 90 M x 0.85) 26.0 ms
L, worst under the row limit           contract chapter            27.8 ms
macroblocks per lane                   2 x 32,640 x 30 / 6         326 k/s
lane cycles per macroblock             90 MHz / 326 k              276
output on port B                       input plus about 5 %        270 Mb/s
=====================================  ==========================  ==========

Lane efficiency counts every lane cycle that does not decode a bin: slice
start (header parsing and the initialization of about 280 contexts, about
340 cycles a segment in the decode half), macroblock overhead (5 to 6 cycles),
wavefront waits and fetch stalls. The contract's figures need 0.85. The
decode half alone reaches 0.93 to 0.98 bins per cycle on full-rate content
and the encode half 0.91 on full-width rows (tb/lane_dec and tb/lane). The
whole gateway, measured at the source encoder's highest load, reaches 0.87
on an intra period and 0.83 to 0.84 on P pictures (runs/rate-runs.md).

Latency
-------

The gateway may add one picture period, 33.3 ms, counted from the slowest
source's last packet. With idle lanes the worst case is the slowest source at
the top of a mosaic, where every row waits for it and all of L remains: 27.8
ms at most under the row limit. A source that is not live and sends
nothing holds the rows of its tile until start(N) + J, and the sources that
do send finish after start(N), so the mosaic leaves within J + L of their
last packet, which the contract's bound on J keeps within P. The assembler adds at most one fragment time
per lane, and port B sends a 1,466-byte frame in 11.9 us, so the output side
adds well under a millisecond.

SDRAM
-----

=====================================  ==========================  ==========
Figure                                 Derivation                  Value
=====================================  ==========================  ==========
traffic at full rate                   32 MB/s in, 32 MB/s out    64 MB/s
peak                                   16 bits x 125 MHz           250 MB/s
line-rate burst with every lane        125 + 48 MB/s               173 MB/s
jitter buffer                          2 MB per source / 2 MB/s    1.05 s
=====================================  ==========================  ==========

RGMII interface timing
----------------------

Both ports run gigabit RGMII: four data lines and a control line at double
data rate on a 125 MHz clock, so each bit lasts 4 ns. One of the two sides
must shift the clock by about a quarter period. We let the PHY shift RXC on
receive (its receive delay on) and shift TXC ourselves on transmit (the PHY's
transmit delay off). The host sets both modes in the PHY over MDIO, as the
interface chapter describes. nextpnr does not time pads, so this budget is
the only check of the two interfaces.

On receive, RXD and RX_CTL pass through a ``DELAYG`` with ``DEL_MODE``
``SCLK_CENTERED`` into an ``IDDRX1F``, which is clocked by RXC from its PCLK
pin over the primary clock network. On transmit, data leave ``ODDRX1F``
cells on clk_sys and TXC leaves an ``ODDRX1F`` on clk_sys_90 (D0 high, D1
low), 2.0 ns later. That is one coarse and two fine steps of the 625 MHz VCO.

The figures are below, each marked with where it was read or as assumed.
The RGMII figures are those of the RGMII version 2.0 specification, as its
table is repeated in PHY data sheets (Microchip KSZ9031RNX data sheet,
section on RGMII timing).

=============================================  ============  ================================
Figure                                         Value         Source
=============================================  ============  ================================
PHY data valid around RXC, receive delay on    1.2 ns min    RGMII v2.0 (TsetupT, TholdT)
PHY setup and hold at TXC, transmit delay off  1.0 ns min    RGMII v2.0 (TsetupR, TholdR)
RGMII clock duty cycle at 1 Gb/s               45 to 55 %    RGMII v2.0
IDDRX1F setup, hold at the cell                0.31, 0.20    Trellis timing database, speed
                                               ns            grade 8
LVCMOS25 input buffer, pad to cell             0.83 to 0.88  Trellis timing database
                                               ns
ODDRX1F clock to output                        0.74 ns       Trellis timing database
LVCMOS25 output buffer                         1.74 to 1.77  Trellis timing database
                                               ns
RXC pad to its clock buffer                    0.25 ns       nextpnr 0.11.1 routing
Clock buffer and primary network to IDDRX1F    0.75 ns       assumed, not in the timing
                                                             database, nextpnr counts 0
DELAYG steps for ``SCLK_CENTERED``             39            nextpnr 0.11.1 bitstream
                                                             (``SCLK_ALIGNED`` 50,
                                                             ``SCLK_ZEROHOLD`` 59)
DELAYG step                                    25 ps         assumed
Capture window at the pins, setup and hold     0.52 ns each  assumed, the data sheet's
                                                             GDDRX1_RX.SCLK.Centered
                                                             figure, to be checked
Flight mismatch between a clock and its data   0.2 ns        assumed, flight 0.4 to 0.6 ns
                                                             as for the SDRAM
Skew between two DDR outputs of a bank         0.4 ns        assumed, as for the SDRAM
PLL phase error, CLKOS against CLKOP           0.2 ns        assumed, as for the SDRAM
PLL output duty-cycle error                    0.1 ns        assumed
=============================================  ============  ================================

Receive. With its receive delay on, the PHY keeps the data valid 1.2 ns
before and after each RXC edge at its own pins, and after 0.2 ns of flight
mismatch 1.0 ns on each side is left at ours. Inside the FPGA the clock takes
a longer path than the data. Both go through the same input buffer, but RXC
then needs 0.25 ns to its clock buffer and about 0.75 ns more across the
primary network, so it reaches the IDDRX1F about 1.0 ns after a data edge
that left the pins at the same time. Without a delay element the sampling
point therefore moves 1.0 ns toward the next bit. Setup then has 1.0 + 1.0 -
0.31 - 0.05 (the buffer spread) = 1.6 ns, and hold has 1.0 - 1.0 - 0.20 -
0.05 = -0.25 ns, so the capture fails on hold.

``SCLK_CENTERED`` is the vendor's preset for this case. It delays the data
by the amount that balances the PCLK clock path (39 steps, about 1.0 ns), and
the data sheet gives the window of the whole capture at the pins. Against
1.0 ns of valid data on each side that leaves 1.0 - 0.52 = 0.48 ns of setup
and of hold margin.

Transmit. Data and TXC leave through the same cell and buffer type, so only
their skews count. Each TXC edge comes 2.0 ns after the data change before
it, and a half period of clk_sys minus 2.0 ns before the next one. At the PHY
the setup is 2.0 - 0.4 (pad skew) - 0.2 (phase error) - 0.2 (flight) =
1.2 ns against 1.0 ns. The hold loses the duty-cycle error as well and is
1.1 ns. The margins are 0.2 ns of setup and 0.1 ns of hold. A fine step of
the VCO is 0.2 ns, so no other phase balances them better.

=====================================  ============  ============
Side                                   Setup margin  Hold margin
=====================================  ============  ============
receive, ``DELAYG`` ``SCLK_CENTERED``  0.48 ns       0.48 ns
receive, no delay element              1.6 ns        -0.25 ns
transmit, TXC on clk_sys_90            0.2 ns        0.1 ns
=====================================  ============  ============

Both sides close only on assumed figures, and transmit closes narrowly. If
the board's figures differ, the receive delay can be set by hand
(``DEL_MODE`` ``USER_DEFINED`` with a ``DEL_VALUE`` of 0 to 127 steps), and
the transmit side can move to the PHY's own transmit delay, which a DP83867
sets in 0.25 ns steps, with TXC then taken from clk_sys.

Block RAM per unit
------------------

A DP16KD holds 18 kbit, as 512 x 36, 1K x 18 or 2K x 9.

=================================  =====  ======  =============================
Memory                             Count  EBR     Geometry
=================================  =====  ======  =============================
decode context RAM copies          6      2 each  2K x 9: states 0..511, then
                                                  (m or n) for I, P and B
encode context RAM copies          6      2 each  as the decode copies
encode rangeLPS table              6      1 each  64 states x 4 quarters x 8
encode context index table         6      1 each  2K x 9: kind, group and
                                                  increment to context index
lane segment and parameter words   6      1 each  the row job's words
neighbor-row store                 6      4 each  240 entries x 288 bits as
                                                  480 x 144 over 4 x 512 x 36
syntax buffer                      6      2 each  1K x 36, two maximum records
fragment double buffer             6      2 each  2 x 1400 bytes
header unit tables                 1      8       picture records, row lengths
                                                  (5), R(h) and bin limit, row jobs
mosaic assembler FIFOs             2      4 each  frames across to clk_sys
SDRAM write combining, prefetch    1      8       16 x 2 slots of 64 bytes
                                                  with a tag copy, 6 dual-clock
                                                  landing FIFOs of 128 words
receive frame buffer and lengths   1      3       4 KB in clk_sys, frame
                                                  lengths (port A)
stream parser                      1      11      per-source state (16 x 202
                                                  bits), descriptor and ring
                                                  FIFOs
host counters and snapshots        1      5       counts and snapshot halves
                                                  of two banks, readback image
=================================  =====  ======  =============================

The row store is 240 x 288 = 69,120 bits in 73,728, so the second list's
motion vectors, references and mvd magnitudes (word 1 of the entry, internal
chapter) fit without another block RAM. The decode half keeps its bitstream
window and record queue in LUT RAM, so it uses 2 block RAMs where the
estimate allowed 4.
