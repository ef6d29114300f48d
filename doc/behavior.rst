Gateway behavior
================

Every picture period the gateway builds one picture of each enabled mosaic.
The picture timer starts picture N, the header unit latches the layout, and
then it issues one row job per mosaic row to the lanes. A mosaic row is always
one slice. The lane that takes the row walks its tile segments from left to
right. For a source segment it decodes the source's slice for the matching
source row in the source's own view, and encodes the same macroblocks into
the mosaic row's slice in the mosaic view. For every other segment it encodes
filler. The rules below decide, for every macroblock of every mosaic picture,
which of the two it gets. None of them depends on lane timing as long as the
lanes keep up with the period, that is, as long as the lane time L of a
picture stays within P - J (see Timing in the source contract). The model in
``model/mosaic/gateway.py`` then predicts the output bit for bit from the
input frames and the register writes.

The header unit holds four pictures of each source, and its timer forces the
oldest picture's deadline when four are open. When the lanes fall that far
behind, a source that delivered a picture on time can be declared late for
it, and capture_time can come from a later picture's header. The model does
not predict late sources or capture_time then. The row limits of the source
contract keep L within 28.0 ms, so the rules hold whenever PICTURE_PERIOD -
LATE_J is at least 2,520,000 cycles (the defaults give 2,550,000). The
diagonal placement in the source contract, which the limits do not bound,
reaches L = 39.1 ms and would need 3,519,000 cycles. A long run of such
pictures at the default period can therefore fill the four pictures.

Picture timer
-------------

Sources share one picture clock and number their pictures from it, so
picture N of every source is the same instant (see the source contract). The
gateway follows that clock through the datagrams it receives.

* The timer starts picture N at the first datagram of picture N that arrives
  after picture N-1 has started, from any enabled source that was not late
  for picture N-1. That time is start(N). A datagram counts only when the
  parser passes something of picture N on with it, either the end of a NAL
  unit or a fault of picture N (a header NAL unit in more than one fragment,
  for example). A datagram that the parser drops without a report, such as
  a stale fragment or any fragment while it waits for offset 0, starts no
  picture.
* If no such datagram has arrived by start(N-1) + P + J, picture N starts at
  start(N-1) + P, so the mosaics run on while every source is silent.
* Picture N is due at start(N) + P. A source whose picture N is not complete
  by start(N) + P + J is late for N.

P is PICTURE_PERIOD and J is LATE_J, both in clk_lane cycles (defaults
3,000,000 and 450,000, that is 33.3 ms and 5 ms). A new value of either
applies at once, also to the deadlines of pictures already started and to the
next fallback start. Times are taken when the last byte of a frame has arrived
at port A. Before the first picture start there is no timer, and a layout
commit takes effect at once.

The mosaic picture takes the number N of the source pictures it shows. The
gateway emits a mosaic picture for every N from the first picture on.

Rows and lanes
--------------

Mosaic rows of both mosaics and of successive pictures are numbered in one
running sequence g that never restarts. Within a picture period, mosaic 0's
rows come first, then mosaic 1's. Row g goes to lane g mod 6. For example,
with two mosaics of 136 rows, picture N's mosaic 0 rows are g0 .. g0+135, its
mosaic 1 rows are g0+136 .. g0+271, and picture N+1 starts at g0+272.

Under the start rule, a lane may start macroblock x of row g only when row
g-1 has passed column x. A row passes each of its own columns when it has
written that column's store entry. Under the finish rule, it counts as
finished, and so past every x, only when it has written its last entry and
row g-1 has finished too. Until then it shows only its own columns as passed,
and its lane takes no new row. Rows therefore finish in order.

The finish rule matters where two rows belong to mosaics of different widths.
Take a 2-column mosaic of one row below a wider mosaic whose last row is slow.
If the narrow row counted as finished after its own two columns, the rows
below it would stop waiting for the slow row. The next row on the lane that
holds the slow row's top entries could then overwrite entries that the slow
row has not read yet. Both rules hold across picture and mosaic boundaries,
where row g has no top neighbor but still waits.

Row jobs and segments
---------------------

The header unit cuts each mosaic row into segments at tile edges. A segment
is one of:

=====  =================  ====================================================
Kind   Name               The lane
=====  =================  ====================================================
0      source             decodes the source slice and re-encodes it
1      skip filler        codes P_Skip macroblocks
2      intra filler       codes I16x16 DC macroblocks without residual
=====  =================  ====================================================

An intra filler macroblock is I16x16 with prediction mode 2 (DC), cbp 0,
intra_chroma_pred_mode 0 (DC), an all-zero luma DC block and mb_qp_delta 0,
so its QP is the QP of the previous coded macroblock of the slice, or the
slice QP.

For a source segment, the lane decodes the slice of source row y - tile_y in
a source-view grid of the source's size. Each macroblock keeps its content
(type, intra modes, motion vectors and reference indices, QP, cbp and
coefficients). The lane places it at (x, y) in the mosaic and encodes it with
mosaic-view neighbors, which recomputes every predictor, differential value
and context. Only the absolute values pass through.

Slice type and slice QP
-----------------------

Every mosaic row is a P slice, except in an IDR picture, where every row is
an I slice and every filler macroblock is intra filler. Intra source
macroblocks code as intra macroblocks in a P slice.

A row is not made an I slice just because all its segments are intra rows of
live sources. One of them can turn corrupt in the middle of the row after the
row has started as an I slice, and an I slice cannot code skip, so the rest
of that tile would need intra filler and lose the frozen picture it still
has a reference for. A P slice carries both kinds of filler, so only IDR
pictures use I slices.

Filler is intra filler throughout an IDR picture (start-up, lane-domain
reset, a change of the mosaic's size or enable). In a P slice it is skip
filler, except where the wall has no reference picture for the macroblock.
These macroblocks get intra filler:

* every macroblock of a tile that a layout change moved, resized, added or
  gave to another source,
* every gap macroblock in the first picture after the mosaic's tile list
  changed, so a gap that a removed tile left does not freeze its picture.

A macroblock that gets intra filler once has a reference from then on (the
filler itself), so its next filler is skip.

The slice QP of a mosaic row is the slice QP of the source slice in the row's
first segment, when that segment is a source segment whose slice header
decodes. Otherwise it is 26. For example, if source 0 (QP 32) owns the left
tile and source 1 (QP 28) the right one, the mosaic row starts at QP 32, and
source 1's first coded macroblock carries mb_qp_delta -4 in the mosaic.

Source states
-------------

Each enabled source has one state, which SOURCE_STATUS shows.

========  =====  ============================================================
State     Code   Meaning
========  =====  ============================================================
disabled  0      SOURCE_CONFIG bit 0 is clear
waiting   1      has no reference (start-up, IDR, tile change); waits for intra
live      2      its pictures are shown
late      3      went late while live; waits for intra
corrupt   4      turned corrupt while live; waits for intra
mismatch  5      its SPS size differs from its tile
========  =====  ============================================================

A source's picture N is shown when its picture header arrived in time, and
either it is an intra picture (picture_kind 1 or 2), or the source is live
and neither the mosaic picture is an IDR nor the source's tile changed. For
a live source the header is in time when it arrives before the picture turns
late or corrupt. A source that is not live must send it sooner, by start(N)
+ J, because the rows of the mosaic wait for its tile while nothing tells a
source that has stopped from one that is slow. Once start(N) + J has passed
without the header, the header unit stops waiting, and a source that has
stopped costs the other tiles at most J of latency. A waiting, late or
corrupt source therefore rejoins at its next intra picture whose picture
header arrives by start(N) + J, and a live source whose reference is gone
(IDR or tile change) goes to waiting until its next intra picture.

The tile's size is checked against the SPS in force when the picture header
arrived, since the parameter sets come before it. An intra picture whose new
SPS matches the tile therefore rejoins a source that read mismatch. Without
a picture header in time, the source's last SPS decides, and the source
reads mismatch when that SPS differs from the tile. Every source that is not shown gets the picture's filler over its whole tile.

A live source whose picture N is late or corrupt before any of its rows is
shown (a stall, for example) becomes late or corrupt in the same way. A shown
picture ends in one of three ways:

* all rows are used and decode: the source is live after picture N,
* rows are missing because the picture turned corrupt or late: the missing
  rows are filler and the source is corrupt or late after picture N,
* a row fails to decode in the lane: see below, and the source is corrupt
  after picture N.

Which rows are used
-------------------

A source slice is used when its NAL unit has arrived complete and correct
before the picture was marked corrupt or late. Since a source sends its
slices in row order, the used rows are always rows 0 to k-1 of the picture,
and rows k and below are filler. Rows that the lanes have already coded are
never taken back, and rows that arrive after the mark are never used, so k
depends only on the input.

The stream parser marks a picture corrupt at once on any of the transport
faults in the transport chapter (sequence gap, offset or order violation,
length fault, CRC-32 failure) and when a slice exceeds the row limit or takes
the picture over the picture limit of the source contract. These faults also
count, as listed here.

=====================  ======================================================
Counter                Counts
=====================  ======================================================
SEQUENCE_GAPS          datagrams whose sequence number is not the expected one,
                       and stale fragments (transport chapter)
CRC_ERRORS             slice NAL units with a wrong CRC-32
OVERSIZE               pictures that broke the row or picture limit
LATE_PICTURES          pictures neither complete nor corrupt when late
PICTURES               pictures whose every row arrived in order, with a
                       picture header and an SPS that parse, before the
                       picture turned corrupt or late, counted when the last
                       row arrives
DECODE_ERRORS          source slices that failed in a lane
RING_OVERFLOWS         pictures cut short because the source's ring was full
=====================  ======================================================

When a source's ring has no room for a NAL unit, the parser drops the rest
of the picture and marks it corrupt. The room depends on how fast the lanes
release earlier pictures, so the model has no ring and no test case relies on
an overflow.

A sequence gap marks the picture of the datagram before the gap (unless that
picture is already complete). It marks the new datagram's picture too when
that is the same picture, when the datagram starts in the middle of a NAL
unit, and when it carries a slice, because the lost datagrams may have held
the picture's first NAL units. When the new datagram is a header NAL unit of
a new picture, a loss in that picture is caught by the order rules instead (a
slice without its picture header, or a slice whose row is not the next one).

Decode errors in the lane
-------------------------

A lane can find a source slice faulty only while it decodes it:

* the slice header does not fit (first_mb_in_slice, picture number, PPS id,
  QP range, more active references than max_num_ref_frames, or a P slice in
  an intra picture),
* a syntax element is out of range, or end_of_slice_flag, the stop bit or the
  padding is wrong,
* the slice exceeds its bin limit from the source contract (below),
* a partition refers to a picture before the source's last reference barrier,
  that is, ref_idx > N - 1 - B where B is the number of the last intra
  picture shown from that source. After a rejoin at intra picture R this
  catches a reference back before R (picture R+1 may only use ref_idx 0).

The lane compares the bins of the slice with the limit at each
end_of_slice_flag, before that flag's own bin, so the macroblock whose layer
takes the count over floor(1.4 R(h)) fails. The earlier flags of the slice
count, and the final one is never checked. A slice whose only bin over the
limit is its final end_of_slice_flag is therefore used whole.

The macroblock in which the fault is found, and every later macroblock of the
segment, become filler. A fault after the last macroblock (stop bit,
padding) fails the last macroblock. The macroblocks before it keep their
content, because the lane has already encoded them.

The rows below cannot simply turn to filler, because their lanes may already
have encoded the columns left of the fault. The fault therefore travels down
the tile through the neighbor-row store. A failed macroblock's store entry
carries the failed flag, and a lane that reads a failed top entry of its own
source (not at the tile's top row) finishes its segment as filler from that
column and writes failed entries too. Row r of the tile thus keeps columns
0 to c_r - 1, where c_r is the smaller of c_(r-1) and the column of row r's
own fault. For example, if source 1's row 1 fails at column 3 in a 6x4 tile,
rows 1 to 3 keep columns 0 to 2 and show filler in columns 3 to 5.

The outcome of picture N+1 must not depend on whether a lane reported the
fault before or after the header unit issued picture N+1's rows. The header
unit therefore issues a source's segments of picture N+1 only after the
lanes have finished every segment of that source in picture N. In a normal
layout the tile's first row of picture N+1 comes many rows after its last row
of picture N, so this costs nothing.

IDR pictures
------------

A mosaic picture is an IDR when it is the mosaic's first picture, when a
reset of the lane domain came before its start or one of clk_sys before the
header unit began its headers and rows, and when its layout changed the
mosaic's size or enable. At every IDR, every source whose picture N is not an
intra picture goes to waiting and gets intra filler over its tile, whether
its tile moved or not, because the IDR empties the wall's references. It
shows skip filler in the following pictures until its next intra picture.
Pictures in flight when the lane domain is reset are aborted, and the model
does not predict what of them reaches port B. The header unit keeps the
number of the last picture it started through the reset, and afterwards the
timer starts only a later picture, so the picture that was in flight is not
started a second time and no picture number appears twice on port B.

Layout changes
--------------

The layout registers are shadow registers. A commit takes effect when the
timer starts the next picture, and the new layout holds for the whole
picture. A tile is valid when its source is enabled, it lies inside its
enabled mosaic and it overlaps no other enabled tile of that mosaic. Invalid
tiles are left out, their macroblocks are gaps, and their sources read
mismatch. A valid tile whose source's SPS size differs from it shows filler,
and the source reads mismatch too.

Mosaic parameter sets and headers
---------------------------------

Each mosaic is its own stream with seq_parameter_set_id 0 and
pic_parameter_set_id 0. The SPS precedes every IDR picture, and the PPS
precedes every IDR picture and every picture whose tile list differs from the
previous picture's.

=============================  ===============================================
Field                          Value
=============================  ===============================================
SPS width, height              MOSAIC_CONFIG width and height in macroblocks
SPS crop_bottom                MOSAIC_OUTPUT bits 4:0 (16 for 2176 to 2160)
SPS max_num_ref_frames         4
SPS picture_period_ticks       PICTURE_PERIOD / 1000 (90 kHz ticks)
PPS pic_init_qp                26
PPS num_ref_idx_l0_default     4, so ref_idx is present in every P macroblock
PPS tiles                      valid tiles in ascending source number; one
                               tile over the whole mosaic when none is valid
picture_kind, barrier flag     2 and 1 in an IDR picture, else 0 and 0
capture_time                   from picture N's header of the lowest-numbered
                               source with a valid tile that sent one, else
                               the last known value plus
                               picture_period_ticks per picture
slice_qp_delta                 slice QP - 26
num_ref_idx_override           0
=============================  ===============================================

The mosaic's reference index k refers to mosaic picture N-1-k, exactly as the
source's refers to source picture N-1-k, because the mosaic picture numbers
follow the source numbers without a gap.

Output
------

The packetizer sends each NAL unit in fragments of 1400 payload bytes, the
last one holding the rest, with ``stream`` set to MOSAIC_OUTPUT bits 15:8, the picture
number, the NAL type and, for slices, the mosaic row. Frames go from port B's
MAC, IPv4 address and UDP port to B_DEST_MAC and B_DEST_IP, at UDP port
B_DEST_UDP bits 15:0 for mosaic 0 and bits 31:16 for mosaic 1. The IPv4
identification field is 0. Sequence numbers, ``length_valid`` and the order
rules are those of the transport chapter.

The model
---------

``gateway.py`` replays the input twice. The first pass takes frames and
register writes in time order, runs the stream parser per source, starts
pictures, declares late sources and applies layout commits. The second pass
builds the mosaic pictures in order, decoding the used source rows and
encoding each mosaic row, and keeps the source states. ``mosaicdec.py`` decodes
mosaic NAL units (from the model or from port B frames of the RTL), checks
that every tile macroblock equals the source's decoded macroblock, that
every filler macroblock is filler of the kind expected, and that each PPS
carries the programmed tile map. The test cases and their file formats are
described in ``tests/cases/README.rst``.

Because the model times an event at the end of a frame on port A, and the
RTL a little later, test cases keep every timing decision (a picture start,
a deadline, a layout commit, start(N) + J for the picture header of a source
that is not live) at least 5 percent of a period away from the input that
could tip it.
