Source contract
===============

The gateway's latency and stall figures hold only if every source keeps to a
few limits on size, timing and references. The endpoints' rate control keeps
to them, and the gateway treats a picture that breaks one as corrupt. This
chapter states the limits and derives the per-row limit from the lane
schedule.

Limits
------

======================  =====================================================
Item                    Limit
======================  =====================================================
Picture size            533,333 bits (16 Mb/s over a 1/30 s period), counted
                        as 8 times the bytes of the picture's slice NAL units
                        (header byte, padding and CRC included)
Slice size              R(h) = min(floor(533,333 / h), floor(95,000 /
                        ceil(h / 6))) bits, h the source height in
                        macroblocks
Slice bins              floor(1.4 * R(h)) regular, bypass and terminate bins,
                        the end_of_slice_flags included (a slice over the
                        limit by its final end_of_slice_flag alone is still
                        used, see decode errors in the behavior chapter)
Picture bins            746,666 (1.4 per bit of the picture limit), which the
                        slice limits already imply
Delivery                the last datagram of picture N by its due time
                        start(N) + P; the gateway admits J more
Rejoin                  the picture header of the intra picture at which a
                        source that is not live rejoins by start(N) + J
References              ref_idx k of picture N refers to picture N-1-k, never
                        before the source's last intra picture
Picture numbers         the shared picture clock's count, so every source
                        gives one instant the same number
======================  =====================================================

For the usual source heights this gives:

===============  ========  ===========  ==========  ======================
Source           h         R(h) bits    bins        largest picture
===============  ========  ===========  ==========  ======================
960 x 544        34        15,686       21,960      533,324 bits
1280 x 720       45        11,851       16,591      533,295 bits
1920 x 1088      68        7,843        10,980      533,324 bits
960 x 480        30        17,777       24,887      533,310 bits
960 x 112        7         47,500       66,500      332,500 bits (62 %)
===============  ========  ===========  ==========  ======================

The picture limit covers intra pictures too, so an endpoint spends no more
on an intra picture than on any other. The bin limit of a slice is a fixed
number rather than 1.4 times the slice's own bits, because a row of mostly
skipped macroblocks codes more than 1.4 bins per bit and costs the lanes
little. Every source height up to 68 rows keeps the full 16 Mb/s. Only
tiles shorter than about 30 rows with a height that six does not divide
lose rate, because the chain cap binds there (a 960 x 112 source sends at
most 10 Mb/s).

A source also keeps to the stream rules of the transport chapter (one NAL
unit at a time, fragments in offset order, ``length_valid`` in every
fragment, one sequence of datagram numbers), sends its SPS and PPS before
every intra picture, and codes an intra picture (picture_kind 1 or 2) with I
slices only. Its SPS size must equal its tile, and max_num_ref_frames is at
most 4.

Why the per-row limit
---------------------

The lane time of one picture, L, is the time the six lanes need for every
row of the period when all data is there and the lanes are idle. With 16
sources at the picture limit, a period holds 16 x 746,666 = 11.95 Mbin. Six
lanes at 90 MHz and an efficiency of 0.85 take 11.95 Mbin / (6 x 76.5
Mbin/s) = 26.0 ms, but only if the bins are shared evenly between the lanes.

The start and finish rules decide how evenly. Row g cannot finish before
row g-1 (it waits for it at every column, and a row narrower than the one
above it finishes only with that row), and it cannot start before row g-6
has finished (the same lane). So any set of rows that lie at least six apart
runs one after the other, and L is at least the sum of their lane times.

A legal picture under the picture limit alone defeats this. Take a 4x4 mosaic
of 60x34 tiles where every source puts its 746,666 bins in rows 10, 11 and 12.
Mosaic row 10 then holds four tiles' worth, 995,555 bins, which is 13.0 ms in
one lane. Rows 10 to 12 run side by side, but row 44 (lane 2) waits behind
them, row 78 behind row 44 and row 112 behind row 78, so the four tile rows
take 52.5 ms against 26.0 ms. Had the sources used rows 0, 6 and 12, every
heavy row would be six apart, and L would be 156 ms.

The limit must therefore cap what any source can put into rows six apart.
Such a set visits at most ceil(h/6) rows of a source of height h. We cap
those rows at 95,000 bits together, so 16 sources put at most
16 x 1.4 x 95,000 = 2.13 Mbin into any chain, which is 27.8 ms in one lane
whatever the layout. The cap comes from the stall bound below: with J = 5 ms
and 0.2 ms of wavefront fill, L may be at most 33.3 - 5 - 0.2 = 28.1 ms.
The even share of the picture, 533,333 / h, is the other half of the rule,
so a picture at the limit must be spread evenly over its rows. For h = 34 the
chain cap allows six rows of 15,833 bits, so the even share of 15,686 bits
binds and the source keeps the full 16 Mb/s that the requirements give it.

Note that L exceeds the 26.0 ms of the balanced figure for two reasons that
no row limit removes. A 136-row mosaic gives 23 rows to some lanes and 22 to
others, so a picture spread evenly at the limit already takes 26.4 ms. And
short tiles can concentrate up to 27.8 ms of work in one chain. The
requirements fix the source rate at 16 Mb/s and the latency at one period,
so we keep both and let L rise to 27.8 ms, which narrows the range of J
(see Timing). A stricter limit of 533,333 / (6 ceil(h/6)) would hold L at
26.0 ms, but it would cut a 960 x 544 source to 15.1 Mb/s.

The event model in ``model/mosaic/schedule.py`` (``python3 -m
mosaic.schedule``) gives these figures. It runs the six lanes with the start
and finish rules of the behavior chapter at macroblock level and a lane time
of bins / (90 MHz x 0.85) per macroblock, with the bins of a slice spread
evenly over its segment unless stated.

========================================================  ==========  =======
16 sources, each at its limit                             Bins        L
========================================================  ==========  =======
4x4 of 60x34, every picture in rows 10 to 12              11.95 M     52.5 ms
4x4 of 60x34, every picture in rows 0, 6 and 12           11.95 M     156.2 ms
4x4 of 60x34, 533,333 / 34 per row (spread evenly)        11.95 M     26.4 ms
4x4 of 60x34, R(34), worst placement                      11.95 M     26.4 ms
4x4 of 60x30, R(30), worst placement                      11.95 M     26.1 ms
16x1 of 15x126, R(126), worst placement                   11.94 M     26.0 ms
4x4 of 60x6, R(6), worst placement                        11.95 M     26.2 ms
16x1 of 15x7, 533,333 / 7 per row                         11.95 M     44.6 ms
16x1 of 15x7, R(7), worst placement                       7.45 M      27.8 ms
16x1 of 15x1, R(1), worst placement                       2.13 M      27.8 ms
4x4 of 60x34, R(34), diagonal, 2 macroblocks a row                    39.1 ms
4x4 of 60x34, R(34), diagonal, 5 macroblocks a row                    36.4 ms
4x4 of 60x34, R(34), diagonal, 8 macroblocks a row                    26.9 ms
========================================================  ==========  =======

The worst placement puts R(h) into every row that a set of rows six apart
can reach and spreads the rest. Where the limit is exact, L comes out up to
0.2 ms above the chain's own figure, which is the wavefront filling and
draining (row g starts one macroblock after row g-1).

The per-row limit does not cover how the bins lie inside a row. Because row g
waits for row g-1 at every macroblock, a picture whose heavy macroblocks run
down a diagonal (each row's bins in a few macroblocks, a little to the right
of the row above) serializes the rows. Under R(34) this gives 39.1 ms with
two heavy macroblocks a row and 36.4 ms with five, taking the worst of
several slopes of the diagonal. Endpoint content spreads its bins far more
widely, but the contract itself does not bound this case, so it stays a
known limit of the lane budget.

Timing
------

The picture timer starts picture N at the first datagram of picture N from
any enabled source that was not late for picture N-1 (counting only
datagrams after picture N-1 has started), or one period after
picture N-1 when no such datagram has come by start(N-1) + P + J. Picture N
is due at start(N) + P, and a source whose picture N is not complete by
start(N) + P + J is late for N. J is the LATE_J register, 5 ms by default.

Three bounds limit J. We give each for the balanced L of 26.0 ms and for the
worst L that the row limit permits, 27.8 ms plus 0.2 ms of wavefront fill,
with P = 33.3 ms:

=============================================  =================  ======  =======
Case                                           Needs              L 26.0  L 28.0
=============================================  =================  ======  =======
latency with idle lanes                        L within P         (any)   (any)
picture N-1 late by J, picture N on time       2L + J within 2P   14.6    10.6
source stops right after picture N-1           P + J + L in 2P    7.3     5.3
=============================================  =================  ======  =======

The last two columns give J at most, in milliseconds. The default of 5 ms
meets the worst case, and LATE_J must not be set above 5.3 ms.

Late, corrupt and rejoin
------------------------

A source's open picture turns corrupt at once on a sequence gap, an offset or
order fault, a length fault, a CRC-32 failure, a slice over R(h), or a
picture over 533,333 bits. The lane adds decode faults: a syntax fault, a
slice over its bin limit, or a reference to a picture before the source's
last intra picture. A source is late for picture N when the picture is not
complete by start(N) + P + J.

A late or corrupt source shows filler for the rest of that picture, and after
it until its next intra picture whose picture header arrives by start(N) +
J, where it rejoins. The header unit waits no longer for a source that is
not live, so a source that has stopped delays the other tiles by J at most. A source that is not live
keeps its state if its intra picture turns late or corrupt before the picture
header has arrived. Once the header is in, the source counts as live from its
tile's top row, so a later fault shows the rows before it and leaves the
source late or corrupt until the following intra picture. The intra picture is
a reference barrier, so the picture after a rejoin at picture R may only use
ref_idx 0, the one after that ref_idx 0 and 1, and so on. A later reference
makes the source corrupt again at the macroblock that carries it. The behavior
chapter gives the exact rows and macroblocks that turn to filler.
