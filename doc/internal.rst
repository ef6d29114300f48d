Internal formats
================

These records pass between the gateway's units. Their layouts are fixed here
so that the RTL, the model and the testbenches agree on them. Bit 0 is the
least significant bit. Fields marked B are written as zero until the field
upgrade adds B slices.

Slice descriptor
----------------

The stream parser writes a slice NAL unit into its source's ring in SDRAM and,
when the NAL unit has ended, passes one descriptor to the header unit. Header
NAL units (SPS, PPS, picture header) go to the header unit byte by byte
through a separate FIFO, each preceded by the same descriptor with a length
and no ring address.

The header unit pairs a header descriptor with the bytes that follow it only
by their order, so a clk_sys reset, which empties both FIFOs, could leave it
waiting for the rest of a NAL unit that will never come. It therefore watches
the read side of both FIFOs. While either is held in reset it takes no
descriptor, and a header NAL unit whose descriptor it took before then fails
as a corrupt one does. The first descriptor taken afterwards starts again
with the first byte that arrives after the reset.

=======  ========================================================================
Bits     Field
=======  ========================================================================
3:0      source (0..15)
4        corrupt: a transport, CRC, size or ring check failed for this NAL unit
5        header: a header NAL unit that follows in the header FIFO
10:6     nal_type
26:11    picture number
34:27    row (source macroblock row)
57:35    ring byte address of the NAL header byte (within the source's 2 MB ring
         at ``source * 2 MB``; 21 bits used, 2 spare)
74:58    length in bytes, CRC included
=======  ========================================================================

A slice NAL unit in the ring gets its descriptor when it ends, or, marked
corrupt, as soon as it is abandoned. A corrupt descriptor marks its picture
corrupt from the moment it is issued. When a fault makes a picture corrupt
and no such descriptor carries the news, the parser issues a corrupt
descriptor of length 0 at once. It stands for no stored NAL unit, its header
bit is clear, and its address is where the source's ring stands. For example,
a slice over the row limit, a slice that does not fit in the ring, a header
NAL unit in more than one fragment, and a sequence gap found after the
previous NAL unit had ended each give one.

The slices of a source follow each other in its ring without a gap, because
the parser allocates NAL units back to back. The header unit treats a slice
(other than row 0) that does not start where the source's previous slice
ended as corrupt.

Each source ring holds 2 MB, so the 16 rings fill the 32 MB SDRAM. A ring
address wraps at 2 MB. When a new NAL unit does not fit in the space that the
lanes have not yet released, the parser drops the rest of the picture, marks
it corrupt and counts a ring overflow.

Row job
-------

The header unit issues one row job per mosaic row, in the running row order,
to lane ``g mod 6``. A job is two header words followed by one segment word and
two parameter words per segment, left to right, covering the mosaic row
exactly. A row has at most 33 segments (16 tiles and the 17 gaps around them),
so a job has at most 134 words. The job queue marks a job's last word, and the
lane counts the segments as it loads them.

Header word:

=======  ========================================================================
Bits     Field
=======  ========================================================================
31:0     g, the running row number (never restarts)
=======  ========================================================================

=======  ========================================================================
Bits     Field (second header word)
=======  ========================================================================
7:0      mosaic row y
8        mosaic id
9        slice is I (only in IDR pictures)
10       IDR picture
11       first row of the mosaic picture (no top neighbor in the mosaic view)
27:12    picture number
31:28    reserved (zero)
=======  ========================================================================

Segment word (64 bits):

=======  ========================================================================
Bits     Field
=======  ========================================================================
7:0      first mosaic column x0 of the segment
15:8     width in macroblocks
17:16    kind: 0 source, 1 skip filler, 2 intra filler (I16x16 DC, no residual)
21:18    source
22       tile top row: no top neighbor in the source view
23       no reference: filler in this segment is intra filler
44:24    ring byte address of the source slice NAL (kind 0)
45       cut (kind 0): set by the lane, see below
46       reserved (zero)
63:47    NAL length in bytes (kind 0)
=======  ========================================================================

Each segment word is followed by two parameter words. The lane needs them
because the slice header alone does not give the slice QP, the default
number of references or the bin limit, and because the lane checks the
slice header against the picture that the header unit expects. The header
unit fills them from the source's active SPS, PPS and picture state. They are
zero for filler.

The bin limit is floor(1.4 R(h)) of the source contract, with h the height of
the SPS that the picture uses. The header unit keeps it beside R(h) in one
table of every height and looks it up with the picture record's SPS height.
It needs 18 bits (133,000 for h up to 6), so its two high bits sit in
parameter word 0 and the rest in parameter word 1. The lane latches it with
the segment and compares the slice's bins with it as the behavior chapter
describes.

=======  ========================================================================
Bits     Field of parameter word 0
=======  ========================================================================
5:0      pic_init_qp (26 + pic_init_qp_minus26), so SliceQP is this value plus
         slice_qp_delta
7:6      num_ref_idx_l0_default_minus1
9:8      max_num_ref_frames minus 1
11:10    highest ref_idx that the last reference barrier allows (3 when it
         allows all)
12       intra picture: the slice must be an I slice
17:13    pic_parameter_set_id of the picture
25:18    source row, so first_mb_in_slice must be row times the width
27:26    bin limit, bits 17:16
31:28    reserved
=======  ========================================================================

=======  ========================================================================
Bits     Field of parameter word 1
=======  ========================================================================
15:0     source picture number, as the slice header must carry it
31:16    bin limit, bits 15:0
=======  ========================================================================

A segment of kind 0 whose slice turns out corrupt in the lane (decode error,
bin limit, a ref_idx above the allowed one, or CRC) is finished from the
failing macroblock as intra filler when bit 23 is set and as skip filler
otherwise, and the lane reports the source to the header unit. Bit 23 is set
in every segment of an IDR picture and wherever a layout change left the
tile without a reference.

When the SDRAM read port raises ``rd_abort`` (a clk_sys reset), the
segment being read fails at its first macroblock not yet decoded, unless all
of its words have come. A macroblock whose record has not ended when the
segment fails is not decoded, even if its last bin was read, and its record
is dropped with the segment. Every later kind 0 segment of the row, and of
a row taken during the abort, fails at its first column without a read.
Each of them is finished as filler and reported like a corrupt slice.

The reset also loses the slices of every job already in the job queue,
including rows that a lane takes only after the abort. When the header unit
sees the reset it marks the queue's write position, and the queue hands every
word written before that position to the lane with ``job_cut`` set. The lane
keeps the flag of a segment's second word in bit 45 of the segment word, and
such a kind 0 segment fails at its first column without a read, as in an
abort. At the same time the header unit fails every picture record it holds,
with no rows left (see the clock chapter), so no row that it issues later
reads the lost ring either.

A lane reports a failed segment (``seg_error_valid``) no later than the
``row_done`` of its row. The header unit decides a source's next picture only
after every row with that source's slices is done, and it relies on the
report having arrived by then. It holds one report per lane and moves it into
the source state and DECODE_ERRORS within 12 cycles, whatever its engine is
doing, and it decides no tile's entry while a report is on its way. A lane
therefore leaves at least 12 cycles between two reports. A segment that fails
in decode is that far apart anyway, because the lane loads it from its table
and reads its slice from SDRAM first, but the segments that a read abort cuts
can end a few cycles apart, so the lane holds such a report back until 12
cycles have passed.

Syntax buffer record
--------------------

The decode half of a lane writes one record per macroblock into the syntax
buffer, and the encode half reads it. The record holds the macroblock's
view-independent content: absolute intra modes, motion vectors and QP rather
than the predicted or differential values, because the two halves predict in
different views. Words are 32 bits.

Word 0, macroblock header:

=======  ========================================================================
Bits     Field
=======  ========================================================================
3:0      kind: 0 P_Skip, 1 P16x16, 2 P16x8, 3 P8x16, 4 P8x8, 5 I4x4, 6 I16x16
9:4      QP (coded macroblocks)
13:10    cbp luma (one bit per 8x8 block, block 0 in bit 0)
15:14    cbp chroma (0, 1, 2)
17:16    intra_chroma_pred_mode
19:18    I16x16 prediction mode
27:20    mosaic column x
28       last macroblock of the segment
29       filler: the encode half generates the macroblock itself
31:30    reserved
=======  ========================================================================

Then, by kind:

* I4x4: two words of eight 4-bit modes each, 4x4 block ``i`` (H.264 luma4x4BlkIdx
  order) in bits ``4*(i mod 8)+3 .. 4*(i mod 8)`` of word ``i / 8``.
* P types: one word per partition (1, 2, 2 or 4) with ``ref_idx`` in bits 1:0,
  mvx in bits 15:2 and mvy in bits 27:16 (two's complement), bits 31:28 zero.
  B adds a second word per partition for list 1.

Then, for each residual block in coding order that the cbp admits, one block
word and its coefficients:

=======  ========================================================================
Bits     Field of the block word
=======  ========================================================================
2:0      category (0 luma DC, 1 luma AC, 2 luma 4x4, 3 chroma DC, 4 chroma AC)
7:3      block index (luma4x4BlkIdx 0..15, chroma AC 0..7 and chroma DC 0..1
         with Cb first, 0 for luma DC)
8        coded_block_flag
13:9     number of nonzero coefficients that follow
=======  ========================================================================

Coefficient word: scan position in bits 3:0, level in bits 31:16 (two's
complement, nonzero, magnitude at most 2^15 - 1). The scan position is the
index in the block's coefficient list (0..14 for the AC categories). The
coefficient words follow in the order the levels are coded, highest scan
position first.

A record of a filler macroblock is word 0 alone. The buffer holds at least
two maximum-size records (1 + 2 + 4 + 27 + 384 words), so decode of
macroblock x+1 overlaps encode of macroblock x.

The row below decodes in the source view, so the source-view absMvdComp of
the bottom 8x8 blocks must reach the neighbor-row store. They travel in the
record: a P type carries one more word right after its partition words, with
the bottom-left x in bits 5:0, bottom-left y in bits 11:6, bottom-right x in
bits 17:12 and bottom-right y in bits 23:18, each clamped to 63, and bits
31:24 zero. I types and P_Skip have no such word, because their values are 0.

The decode half stops writing when a segment fails. The words written since
the last word of the last complete record then belong to a record that will
never be finished, and the reader drops them.

Neighbor-row store entry
------------------------

Each lane's rewrite unit owns a store of 240 entries, one per mosaic column.
Lane k writes the entries of its current row and lane k+1 reads them as the
top neighbors of the next row. An entry is 288 bits, stored as two 144-bit
words at addresses ``2x`` and ``2x+1`` of four 512 x 36 block RAMs. Word 0
holds everything that the decode half needs for I and P slices, so it reads
word 0 alone. The encode half also reads word 1, because the mosaic-view
absMvdComp y of the bottom-right partition did not fit in word 0.

Word 0:

=========  ======================================================================
Bits       Field
=========  ======================================================================
3:0        kind, as the syntax buffer record (15 = not written)
4          intra
5          tile top row in the source view (the row below sees its top as
           the tile above, not its own source)
9:6        source (for the source-view availability of the row below)
25:10      intra 4x4 modes of the bottom blocks 10, 11, 14, 15 (4 bits each,
           2 for a non-I4x4 macroblock)
27:26      intra_chroma_pred_mode
31:28      cbp luma
33:32      cbp chroma
37:34      coded_block_flag of the bottom luma blocks 10, 11, 14, 15
38         coded_block_flag of luma DC (I16x16)
40:39      coded_block_flag of chroma DC (Cb, Cr)
44:41      coded_block_flag of the bottom chroma AC blocks (Cb 2, Cb 3, Cr 2, Cr 3)
46:45      ref_idx of the bottom-left 8x8 partition, list 0 (3 for intra; the
           kind tells it from ref_idx 3)
48:47      ref_idx of the bottom-right 8x8 partition, list 0
62:49      mvx, bottom-left, list 0
74:63      mvy, bottom-left, list 0
88:75      mvx, bottom-right, list 0
100:89     mvy, bottom-right, list 0
106:101    source-view absMvdComp x, bottom-left, clamped to 63
112:107    source-view absMvdComp y, bottom-left
118:113    source-view absMvdComp x, bottom-right
124:119    source-view absMvdComp y, bottom-right
130:125    mosaic-view absMvdComp x, bottom-left
136:131    mosaic-view absMvdComp y, bottom-left
142:137    mosaic-view absMvdComp x, bottom-right
143        failed: filler because the source segment failed at or above this
           column; the row below turns its segment of the same source to
           filler from here unless it is the tile's top row
=========  ======================================================================

Word 1:

=========  ======================================================================
Bits       Field
=========  ======================================================================
5:0        mosaic-view absMvdComp y, bottom-right
7:6        B: ref_idx list 1, bottom-left (3 = none)
9:8        B: ref_idx list 1, bottom-right
61:10      B: list-1 motion vectors, as bits 100:49 of word 0
109:62     B: list-1 source and mosaic absMvdComp, as bits 142:101 and 5:0
143:110    reserved
=========  ======================================================================

The entry for column x is written when the lane finishes rewriting macroblock
x, and its write is the event that lets row g+1 start macroblock x. A lane
fetches the top entry once per macroblock and keeps it as the top-left entry
of the next macroblock, so the top-left neighbor costs no second read.

Decode half of a lane
---------------------

``lane_decode`` takes one source segment at a time, fetches its slice NAL
unit through the lane's SDRAM read port and writes the segment's syntax
buffer records. It decodes in the source view: the left neighbor is the
previous macroblock of the segment, and the top neighbor is the row-store
entry of the same column, which it requests one macroblock ahead.

====================  =======  =====  ==================================================
Port                  Dir      Width  Function
====================  =======  =====  ==================================================
seg_valid             in       1      segment command, taken with seg_ready
seg_ready             out      1      high only between segments
seg_x0                in       8      first mosaic column
seg_width             in       8      width in macroblocks
seg_tile_top          in       1      tile top row (segment word bit 22)
seg_nal_length        in       17     NAL length in bytes, CRC included
seg_param0            in       32     parameter word 0 of the segment
seg_param1            in       32     parameter word 1 of the segment
bin_limit             in       24     bins allowed in the slice, taken with the command
in_valid, in_ready    in, out  1      slice words from the two-word buffer of the read port
in_data               in       32     first byte in bits 31:24
in_abort              in       1      the read port has dropped the segment's words
top_req               out      1      request for the row-store entry at top_x
top_x                 out      8      mosaic column of the request
top_valid             in       1      the entry is on top_entry in this cycle
top_entry             in       144    word 0 of the entry
rec_valid, rec_ready  out, in  1      syntax buffer record words
rec_data              out      32     record word
rec_last              out      1      last word of a record
seg_done              out      1      one-cycle pulse at the end of a segment
seg_error             out      1      with seg_done: the segment failed
seg_mb_count          out      8      with seg_done: complete records delivered
seg_qp_valid          out      1      pulse: the slice header passed its checks
seg_qp                out      6      SliceQP, from seg_qp_valid to the next segment
bin_strobe            out      1      one pulse per decoded bin
====================  =======  =====  ==================================================

The read command for the segment must deliver exactly ceil(length / 4) words,
and the decode half takes all of them, also when the segment fails early.
``in_abort`` before the last word has passed the CRC check fails the segment
instead. The decode half then stops at once (after the context
initialization, if that runs) and expects no more words. It
takes at most one word every four cycles, because it checks the CRC-32 one
byte per cycle as the words arrive. A request holds ``top_req`` and ``top_x``
until the cycle in which ``top_valid`` is high, and ``top_entry`` is taken in
that cycle. The decode half requests nothing in a tile's top row.

A record's words leave once its word 0 is known (after mb_qp_delta, and after
the motion vectors in a P type), always one word behind the newest, and its
last word waits until the macroblock has ended without error. ``seg_done``
comes after the last complete record has been taken. While ``rst`` is high,
``seg_ready``, ``in_ready``, ``rec_valid`` and ``top_req`` are low. A segment fails with ``seg_error``
when the NAL header or the slice header does not match the parameter words
or the limits of the format, when a syntax element is out of range, a motion
vector leaves its range, a ref_idx is above the limit of the last reference
barrier, the bins of the slice before an end_of_slice_flag exceed
``bin_limit``, end_of_slice_flag comes at the wrong macroblock, the decoder
reads past the end of the payload, the stop bit or the zero bits after it are
wrong, or the CRC-32 does not match. A CRC mismatch is found after the last
record. A failure in the trailing bits withholds the last macroblock's
record, as the model does. When a requested entry carries the failed bit
(bit 143), the segment ends before that column without an error, and
``seg_mb_count`` tells where.

Lane fragment
-------------

Each encode lane packs its slice into fragments of at most 1400 payload bytes
and passes them to the assembler of the row's mosaic as 32-bit words. The
assembler adds the frame and fragment headers and the sequence number.

=====  =======================================================================
Word   Content
=====  =======================================================================
0      bit 31 last, bit 30 mosaic id, bits 29:25 nal_type, bits 15:0 row
1      bits 31:16 picture number, bits 10:0 payload bytes
2      byte offset of the payload in the NAL unit
3      NAL length in bytes (last fragment only, else 0)
4..    payload, four bytes a word, first byte in bits 31:24, the last word
       padded with zero bytes
=====  =======================================================================

The lane writes a fragment into its double buffer and hands it over whole, so
the assembler never sees a partial fragment. The header unit passes the
mosaic's SPS, PPS and picture headers to the assembler in the same format.

After a clk_sys reset each assembler raises ``idr_request`` (clk_lane) in the
first cycle in which its synchronizer shows the reset. It keeps taking
fragments and drops each one whole until it has taken the header words of a
fragment with nal_type 7 and offset 0, and only then lowers the request. A
clk_lane reset of the assembler lowers it too. The lanes can still hand over
rows of pictures before that IDR, since they run behind the header unit, so
the assembler also drops every fragment of a picture before the IDR's number.
It stops comparing once a fragment 1,024 pictures past the IDR has come, well
before the 16-bit picture number wraps. The header unit makes every
picture of mosaic m that it starts an IDR while bit m of its ``idr_request``
is high. A rise of the bit also sets the mosaic's pending IDR, which a
picture start clears, so a request that rises while a start is being decided
still makes the next picture an IDR.

Layout shadow vector
--------------------

The host's layout shadow registers reach the header unit as one flat vector,
``layout_shadow[1151:0]``, of 36 register images of 32 bits. Word ``w`` sits
in bits ``32w+31 .. 32w``.

=======  ========================================================================
Words    Register
=======  ========================================================================
0, 1     MOSAIC_CONFIG and MOSAIC_OUTPUT of mosaic 0 (0x040, 0x041)
2, 3     MOSAIC_CONFIG and MOSAIC_OUTPUT of mosaic 1 (0x042, 0x043)
4 + 2s   SOURCE_CONFIG of source s (0x080 + 2s)
5 + 2s   SOURCE_TILE of source s (0x081 + 2s)
=======  ========================================================================

So word ``w`` is the register at 0x040 + w for w below 4, and at
0x080 + (w - 4) above. The header unit reads the enable, size and crop bits of
the mosaics, the enable and mosaic bits of the sources and the whole tile
word. It ignores the stream ids, which the parser and the packetizers take
from the register synchronizer.

``layout_commit_req`` is the host's pending flag, synchronized to clk_lane.
When the header unit takes the layout it copies the vector and toggles
``layout_commit_ack``, and the host clears its pending flag on the toggle, so
the vector must not change between the request and the toggle. The header
unit takes a request at the start of the next picture, or at once while no
picture has started since its reset. If no request comes before the first
picture after a reset, it takes the vector at that picture anyway.

