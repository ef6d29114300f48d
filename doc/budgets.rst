Budgets
=======

This chapter derives the gateway's main rates, sizes and margins. The lane
time L and the lateness J are derived in the contract chapter, the SDRAM
bandwidth and interface timing in the SDRAM chapter, and the clock-crossing
bounds in the clock chapter. The figures here are design figures; measured
ones are in ``runs/``.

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
ms at most under the row limit. The assembler adds at most one fragment time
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
                                                  (5), R(h), row jobs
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
