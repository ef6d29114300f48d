Bitstream format
================

The gateway's streams use an H.264-like format that we define ourselves. It
keeps the structure of ITU-T Rec. H.264 (Main profile, frame coding, CABAC) so
that an engineer who knows that standard can read it, and it departs from it
where parallel lanes and tile seams need something else. Where this chapter
says "as H.264" it means the named clause of ITU-T Rec. H.264 (08/2021). The
Python model in ``model/`` is the definition: where this text and the model
disagree, the model is right and this text is corrected.

Pictures, slices and tiles
--------------------------

A picture is coded as one slice per macroblock row. Every slice starts a new
arithmetic coder whose contexts are initialized from the slice QP, so a slice
can be decoded without the coder state of any other slice.

Syntax neighbors stay available across slice boundaries. The left (A), top
(B) and top-left (D) macroblocks of the picture are available to context
selection, motion-vector prediction and intra-mode prediction whenever they
lie inside the picture and earlier in raster order. The top-right macroblock
(C) is never available to syntax, so a decoder and an encoder can run row
``y+1`` one macroblock behind row ``y``.

A mosaic picture is divided into tiles by the tile map in its picture
parameter set. Sample prediction of every kind (intra 4x4, intra 16x16 and
chroma intra prediction including the DC modes, and inter prediction) and the
loop filter treat a tile edge exactly as a picture edge:

* intra prediction does not use samples across a tile edge,
* the reference sample coordinates of inter prediction are clamped to the
  tile in the reference picture, exactly as H.264 clamps them to the picture
  (clause 8.4.2.2), so the six-tap filter near a tile edge repeats the tile's
  own edge samples,
* the deblocking filter does not filter a tile edge.

A source picture is a mosaic of one tile, so an endpoint that codes each
picture as if its edges were the picture's own produces exactly the samples
that the wall reconstructs inside the tile. The gateway never touches samples,
and the model checks syntax only.

Macroblock types
----------------

===========  ===========  ======================================================
Type         Slices       Content
===========  ===========  ======================================================
I4x4         I, P         16 intra 4x4 modes, chroma mode, cbp, mb_qp_delta
I16x16       I, P         16x16 mode, chroma mode, cbp in mb_type, mb_qp_delta
P_Skip       P            nothing (mb_skip_flag = 1)
P16x16       P            one ref_idx and mvd
P16x8        P            two partitions, top then bottom
P8x16        P            two partitions, left then right
P8x8         P            four 8x8 partitions, each with one ref_idx and mvd
===========  ===========  ======================================================

There is no PCM, no 8x8 transform, no interlace and no partition below 8x8,
so P8x8 has no sub_mb_type syntax (each 8x8 is a single partition). A skipped
macroblock has zero motion, reference index 0 and no residual, and it carries
no quantizer. An all-skip tile therefore repeats its previous picture.

mb_qp_delta is present in every coded (non-skip) macroblock, whatever its cbp.
The quantizer of a coded macroblock is

    QP = (QPpred + mb_qp_delta + 52) mod 52

where QPpred is the QP of the previous coded macroblock of the slice, or the
slice QP for the first coded macroblock. mb_qp_delta lies in [-26, 25], so any
step between two QPs can be coded. A decoder that needs a QP for a skipped
macroblock (the loop filter) takes the QP of the coded neighbor across the
edge, or the slice QP where both are skipped.

Reference pictures
------------------

Every picture is a reference picture, kept in a sliding window of at most
four pictures (``max_num_ref_frames`` = 4). ref_idx k of picture N refers to
picture N-1-k of the same source. Every intra picture (a picture whose slices
are all I slices) is a reference barrier, flagged in its picture header: no
later picture of that source may refer to a picture before it. A mosaic IDR
picture empties the wall's reference window.

NAL units
---------

A NAL unit is a one-byte header followed by its payload. There are no start
codes and no emulation-prevention bytes, because every NAL unit travels in
datagrams that carry its length. The header byte is
``forbidden_zero_bit (1) | nal_ref_idc (2) | nal_unit_type (5)`` as H.264, with
``nal_ref_idc`` = 3 for every NAL unit in this format.

==============  ====================  ===========================================
nal_unit_type   Name                  Payload
==============  ====================  ===========================================
1               slice                 slice header, slice data, CRC-32
5               IDR slice             as type 1, in an IDR picture
7               sequence parameters   SPS, then rbsp trailing bits
8               picture parameters    PPS with tile map, then rbsp trailing bits
9               picture header        picture header, then rbsp trailing bits
==============  ====================  ===========================================

Every slice NAL ends with a CRC-32 of all its preceding bytes (NAL header
byte included): the IEEE 802.3 polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final XOR 0xFFFFFFFF, stored least significant byte first (the
Ethernet FCS convention). Header NALs carry no CRC.

Exp-Golomb fields ``ue(v)`` and ``se(v)`` and fixed fields ``u(n)`` are as
H.264 clause 7.2. Fields are listed in bitstream order.

Sequence parameter set
~~~~~~~~~~~~~~~~~~~~~~

============================  ======  ==========================================
Field                         Code    Meaning
============================  ======  ==========================================
profile_idc                   u(8)    77
seq_parameter_set_id          ue(v)   0..31
width_in_mbs_minus1           ue(v)   picture width in macroblocks (1..255), minus 1
height_in_mbs_minus1          ue(v)   picture height in macroblocks (1..255), minus 1
crop_bottom                   ue(v)   luma lines cropped at the bottom (0..31)
max_num_ref_frames            ue(v)   1..4
picture_period_ticks          u(32)   picture period in 90 kHz ticks (3000)
============================  ======  ==========================================

Picture parameter set
~~~~~~~~~~~~~~~~~~~~~

==============================  ======  ==========================================
Field                           Code    Meaning
==============================  ======  ==========================================
pic_parameter_set_id            ue(v)   0..31
seq_parameter_set_id            ue(v)
pic_init_qp_minus26             se(v)
num_ref_idx_l0_default_minus1   ue(v)   0..3
num_tiles_minus1                ue(v)   0..15 (0 in a source's PPS)
for each tile:
  tile_x                        ue(v)   left column in macroblocks
  tile_y                        ue(v)   top row in macroblocks
  tile_width_minus1             ue(v)
  tile_height_minus1            ue(v)
==============================  ======  ==========================================

Tiles do not overlap. Macroblocks outside every tile belong to no tile and are
coded as gap filler; for the edge rules each of them is a tile of its own.

Picture header
~~~~~~~~~~~~~~

============================  ======  ==========================================
Field                         Code    Meaning
============================  ======  ==========================================
picture_number                u(16)   increments by one per picture, wraps
pic_parameter_set_id          ue(v)
picture_kind                  u(2)    0 = P, 1 = intra, 2 = IDR
reference_barrier_flag        u(1)    1 in every intra and IDR picture
capture_time                  u(32)   90 kHz ticks of the shared picture clock
============================  ======  ==========================================

Slice header
~~~~~~~~~~~~

==================================  ======  ==========================================
Field                               Code    Meaning
==================================  ======  ==========================================
first_mb_in_slice                   ue(v)   row * width_in_mbs
slice_type                          ue(v)   0 = P, 2 = I
pic_parameter_set_id                ue(v)
picture_number                      u(16)   as the picture header
if P: num_ref_idx_override          u(1)
  num_ref_idx_l0_active_minus1      ue(v)   0..3, present when the override is 1
slice_qp_delta                      se(v)   SliceQP = 26 + pic_init_qp_minus26 + delta,
                                            in 0..51
cabac_alignment_one_bit             f(1)s   up to the next byte boundary
==================================  ======  ==========================================

Slice data follows as H.264 clause 7.3.4 with CABAC: for each macroblock of the
row, ``mb_skip_flag`` in P slices, the macroblock layer if not skipped, and
``end_of_slice_flag`` after every macroblock, skipped ones included.
``end_of_slice_flag`` is 1 at the last macroblock of the row and 0 before it.
There is no ``mb_field_decoding_flag`` and no skip run. The arithmetic coder
is flushed after the last ``end_of_slice_flag`` as H.264 clause 9.3.4.5,
which also writes the rbsp stop bit, and zero bits then fill the byte. An
encoder may add any number of zero bytes after that (padding, for example to
keep a picture at 1.4 bins per bit or less), and the CRC-32 follows. The
limits on the bits and bins of a source's slices and pictures are given in
the source contract chapter.

The last bit that a decoder's 9-bit offset register takes in before it
decodes the final ``end_of_slice_flag`` is the stop bit, so a decoder never
needs the padding. The model rejects a slice whose stop bit is missing or
whose fill bits or padding bytes are not zero.

Macroblock layer
----------------

The macroblock layer is H.264 clause 7.3.5 restricted to the types above,
with these differences:

* ``sub_mb_pred`` is absent; a P8x8 macroblock carries ``ref_idx_l0`` for its
  four 8x8 partitions, then ``mvd_l0`` for the four, in partition order.
* ``transform_size_8x8_flag`` and PCM syntax are absent.
* ``mb_qp_delta`` is present in every non-skip macroblock, after
  ``coded_block_pattern`` (I4x4 and P types) or after ``intra_chroma_pred_mode``
  (I16x16).
* ``ref_idx_l0`` is present when more than one reference is active, that is
  ``num_ref_idx_l0_active_minus1`` of the slice header when overridden, else
  ``num_ref_idx_l0_default_minus1``, is above 0. An I slice has none.

============  ==================================================================
Type          Syntax elements in order (after ``mb_skip_flag`` = 0 in P slices)
============  ==================================================================
P16x16        mb_type, ref_idx_l0 per partition, mvd_l0 (x then y) per
P16x8         partition, coded_block_pattern, mb_qp_delta, residual
P8x16
P8x8
I4x4          mb_type, for each 4x4 block in luma4x4BlkIdx order
              prev_intra4x4_pred_mode_flag and, when it is 0,
              rem_intra4x4_pred_mode, then intra_chroma_pred_mode,
              coded_block_pattern, mb_qp_delta, residual
I16x16        mb_type (carries the 16x16 mode and the cbp), intra_chroma_pred_mode,
              mb_qp_delta, residual
============  ==================================================================

Partitions are ordered top then bottom (P16x8), left then right (P8x16), and
top-left, top-right, bottom-left, bottom-right (P8x8). mb_type takes the H.264
values: in I slices 0 is I4x4 and ``1 + mode16 + 4 * cbp_chroma + 12 * (cbp_luma
== 15)`` is I16x16; in P slices 0..3 are P16x16, P16x8, P8x16 and P8x8, and
``5 + I-slice value`` is an intra type. An I16x16 macroblock has luma cbp 0
or 15. The I16x16 and chroma prediction modes are numbered as H.264 (0..3),
and intra 4x4 modes are 0..8.

An encoder codes ``mb_qp_delta = ((QP - QPpred + 26) mod 52) - 26``.

Residual blocks
~~~~~~~~~~~~~~~

The residual is H.264 clause 7.3.5.3 for 4x4 transforms and 4:2:0 chroma.
Each block is coded as ``residual_block_cabac`` (clause 7.3.5.3.3) with its
``coded_block_flag`` always present. Levels are listed in scan order, and a
nonzero level has a magnitude of at most 32,767. The blocks come in this
order:

=====  ======================  ===  ====================================  ======
Order  Block                   Cat  Present when                          Levels
=====  ======================  ===  ====================================  ======
1      luma DC                 0    I16x16                                16
2      luma AC, blk 0..15      1    I16x16 with luma cbp 15               15
2      luma 4x4, blk 0..15     2    other types, cbp bit ``blk / 4`` set  16
3      chroma DC, Cb then Cr   3    chroma cbp 1 or 2                     4
4      chroma AC, Cb 0..3      4    chroma cbp 2                          15
       then Cr 0..3
=====  ======================  ===  ====================================  ======

``blk`` is luma4x4BlkIdx, so 4x4 block ``blk`` has its top-left sample at
``x = 8 * (blk / 4 mod 2) + 4 * (blk mod 2)``, ``y = 8 * (blk / 8) + 4 *
(blk / 2 mod 2)``. Chroma 4x4 blocks 0..3 of a component are in raster order.
An AC list holds scan positions 1..15 as list entries 0..14.

Motion-vector prediction
~~~~~~~~~~~~~~~~~~~~~~~~

Motion vectors are in quarter samples, horizontal in [-8192, 8191] and
vertical in [-2048, 2047]. A motion vector is its predictor plus mvd, and a
decoder rejects a result outside these ranges. The predictor is H.264 clause
8.4.1.3 with one change: a neighbor partition C that lies in the top-right
macroblock is unavailable, so D takes its place as H.264 already specifies for
an unavailable C. A neighbor C inside the current macroblock or inside the top
macroblock is used as H.264 uses it. A skipped neighbor counts as an available
inter macroblock with reference 0 and zero motion. An intra neighbor counts as
available with reference -1 and zero motion, and a neighbor outside the picture
as unavailable with reference -1 and zero motion.

For a partition whose top-left 4x4 block is ``(x4, y4)`` (0..3 in the
macroblock) and whose width is ``w4`` blocks, the neighbors are the 4x4
blocks below. A coordinate of -1 falls in macroblock A, B or D.

========  ===================  =================================================
Neighbor  Block                Note
========  ===================  =================================================
A         (x4 - 1, y4)
B         (x4, y4 - 1)
C         (x4 + w4, y4 - 1)    unavailable when ``x4 + w4`` = 4
D         (x4 - 1, y4 - 1)     replaces C when C is unavailable
========  ===================  =================================================

The predictor then follows H.264:

#. P16x8: the top partition takes mvB when refIdxB equals its ref_idx, the
   bottom partition takes mvA when refIdxA equals its ref_idx. P8x16: the left
   partition takes mvA when refIdxA matches, the right partition takes mvC
   (C after the replacement) when refIdxC matches.
#. Otherwise, when B and C are both unavailable and A is available, B and C
   take A's reference and motion vector. If exactly one of refIdxA, refIdxB
   and refIdxC equals the ref_idx, that neighbor's vector is the predictor,
   else the median of the three, component by component.

For example, the right partition of a P8x16 has C in the top-right macroblock,
so it uses D, the block (1, 3) of macroblock B. The bottom-right partition of
a P8x8 uses D, the block (1, 1) of its own top-left partition.

Intra 4x4 mode prediction
~~~~~~~~~~~~~~~~~~~~~~~~~

As H.264 clause 8.3.1.1 with ``constrained_intra_pred_flag`` = 0: the
predicted mode is 2 when A or B is unavailable, otherwise Min(modeA, modeB),
where the mode of a neighbor that is not I4x4 counts as 2. A and B are the
4x4 blocks left of and above the current block. ``prev_intra4x4_pred_mode_flag``
is 1 when the mode equals the prediction, and ``rem_intra4x4_pred_mode`` is the
mode when it is below the prediction and the mode minus 1 otherwise.

Availability in two views
~~~~~~~~~~~~~~~~~~~~~~~~~

Every neighbor-dependent rule above (contexts, motion-vector prediction and
intra-mode prediction) is evaluated in one view:

* the **source view**, in which the picture is the source picture, and
* the **mosaic view**, in which the picture is the mosaic.

The gateway decodes each source segment in the source view and encodes it in
the mosaic view. Only macroblocks in the left column or top row of a tile can
see different neighbors in the two views, but a changed syntax value can
change the context of a later interior macroblock (an mvd magnitude, or the
nonzero-ness of the previous mb_qp_delta), so the encoder derives every
context from mosaic-view state.

Arithmetic coder
----------------

The coder is the H.264 binary arithmetic coder (clause 9.3.1.2, 9.3.3.2 and
9.3.4): a 9-bit range, a 9-bit decoder offset or 10-bit encoder low, a 6-bit
probability state and an MPS bit per context, regular, bypass and terminate
bins, and the same renormalization. After an LPS in state 0 the MPS flips, as
H.264. The state tables ``rangeTabLPS``, ``transIdxLPS`` and ``transIdxMPS``
and the initialization values (m, n) are our own and are written by
``model/mosaic/tables.py``:

* ``p(s) = 0.5 * a**s`` with ``a = (0.01875 / 0.5) ** (1 / 63)`` for states
  s = 0..62, state 63 being the non-adapting terminate state,
* ``rangeTabLPS[s][q] = floor(p(s) * (288 + 64 * q) + 0.5)``, held within
  [6, 240], for s = 0..62, and 2 for s = 63,
* ``transIdxMPS[s] = min(s + 1, 62)`` for s = 0..62, and
  ``transIdxLPS[s]`` is the state t in 0..62 that minimizes
  ``|p(t) - (a * p(s) + 1 - a)|`` (the lower t on a tie); both are 63 for
  s = 63,
* (m, n) per context and slice class (I, P, and B for the field upgrade) come
  from a seeded model of each syntax element, described below.

For example ``rangeTabLPS[0]`` is 144, 176, 208, 240 and ``rangeTabLPS[62]``
is 6, 7, 8, 9. ``transIdxLPS`` differs from the H.264 table by at most one
state.

Context initialization is H.264 clause 9.3.1.1:
``pre = Clip3(1, 126, ((m * Clip3(0, 51, SliceQP)) >> 4) + n)``, then state
``63 - pre`` with MPS 0 when ``pre <= 63``, else state ``pre - 64`` with MPS 1.
All 512 contexts are initialized at every slice start. Contexts 0..2, 21..23,
70..72 and 276..511, and 24..39 outside class B, have m = n = 0.

The generator gives each context a probability of a 1 bin at QP 26 and a
change of its logit per QP step, taken from a table of element models (for
example ``mb_skip_flag`` at 0.2, 0.55 and 0.85 for ctxIdxInc 0, 1 and 2, and
significance falling with scan position). It jitters both with a Gaussian
from Python's ``random.Random(0x4D4F5341)`` (standard deviation 0.25 on the
logit and 0.01 on the slope), drawn in context order for classes I, P and B,
after holding the probability within [0.03, 0.97].
A probability p maps to ``pre = 63 - s`` when p < 0.5 and ``64 + s``
otherwise, where s is the state whose ``log p(s)`` is nearest to
``log min(p, 1 - p)``. Then ``m = floor(16 * (pre40 - pre16) / 24 + 0.5)`` from
the values at QP 16 and 40, and ``n = pre26 - ((m * 26) >> 4)``, both clipped
to m in [-64, 63] and n in [-128, 127].

The generator also writes the memory images for the RTL. Each starts with one
comment line naming the generator.

======================  ======  ================================================
File (rtl/gen/)         Words   Content (hex, one word a line)
======================  ======  ================================================
context_init_m.mem      2048    9-bit two's complement m: addresses 0..511 zero,
                                512 + ctx for I, 1024 + ctx for P, 1536 + ctx
                                for B
context_init_n.mem      2048    n, arranged as m
range_lps.mem           256     rangeTabLPS, address ``4 * state + q``, 8 bits
trans_lps.mem           64      transIdxLPS, 6 bits
trans_mps.mem           64      transIdxMPS, 6 bits
======================  ======  ================================================

Binarization
~~~~~~~~~~~~

The binarizations are those of H.264 clause 9.3.2 with the H.264 frame-coding
ctxIdx numbering, so the state of context ``i`` sits at address ``i`` of the
context RAM. I slices use contexts 3..10, 60..69 and 73..275, P slices use
11..20 and 40..275 apart from 70..72, contexts 24..39 are reserved for the
field upgrade (B skip, mb_type and sub_mb_type), and ``end_of_slice_flag`` and
the second bin of an intra mb_type use the terminate bin (no context). Bins
are listed first to last, and ``inc`` is the ctxIdxInc of the next table.

============================  ===============================  =================
Syntax element                Bins                             ctxIdx per bin
============================  ===============================  =================
mb_skip_flag                  1 = skipped                      11 + inc
mb_type, I slice, I4x4        0                                3 + inc
mb_type, I slice, I16x16      1, T = 0, luma cbp = 15,         3 + inc, T, 6,
                              chroma cbp != 0, [chroma cbp     7, [8], 9, 10
                              = 2 when nonzero], mode16 bit
                              1, mode16 bit 0
mb_type, P slice, inter       P16x16 000, P16x8 011,           14, 15, 16 when
                              P8x16 010, P8x8 001              bin 1 is 0 else 17
mb_type, P slice, intra       prefix 1, then the I-slice       14, then 17, T,
                              bins                             18, 19, [19], 20,
                                                               20
ref_idx_l0                    unary (U): ref_idx ones, then 0  54 + inc, 58,
                                                               59, 59
mvd_l0 x                      UEG3, uCoff 9, signed: prefix    40 + inc, 43, 44,
                              TU of min(abs, 9), EG3 suffix    45, 46, 46, 46,
                              of abs - 9 when abs >= 9,        46, 46, then
                              sign when nonzero (1 negative)   bypass
mvd_l0 y                      as mvd_l0 x                      47 + inc, 50, 51,
                                                               52, 53 ..., bypass
mb_qp_delta                   U of the mapped value            60 + inc, 62,
                              (2k - 1 for k > 0, -2k else)     63, 63
intra_chroma_pred_mode        TU, cMax 3                       64 + inc, 67, 67
prev_intra4x4_pred_mode_flag  1 bin                            68
rem_intra4x4_pred_mode        3 bins, least significant        69, 69, 69
                              first
coded_block_pattern           luma bits b8 = 0..3, then        73 + inc (4
                              chroma TU cMax 2 (0, 10, 11)     bins), 77 + inc,
                                                               81 + inc
coded_block_flag              1 bin                            85 + 4 cat + inc
significant_coeff_flag        1 bin per position i <           SIG[cat] + inc
                              count - 1 until the last
last_significant_coeff_flag   1 bin after each significant     LAST[cat] + inc
                              flag of 1
coeff_abs_level_minus1        UEG0, uCoff 14: TU prefix of     ABS[cat] + inc0,
                              min(v, 14), EG0 suffix of        then ABS[cat] +
                              v - 14 when v >= 14              inc1, bypass
coeff_sign_flag               1 = negative                     bypass
end_of_slice_flag             1 at the last macroblock         T
============================  ===============================  =================

The category offsets are ``SIG`` = 105, 120, 134, 149, 152, ``LAST`` = 166,
181, 195, 210, 213 and ``ABS`` = 227, 237, 247, 257, 266 for categories 0..4.
Unary bins use H.264's form, so ref_idx 2 is ``110`` and mb_qp_delta -1 is
``110``. The decoder rejects a ref_idx at or above the number of active
references, a mapped mb_qp_delta above 52, an I16x16 terminate bin of 1 (PCM)
and a motion vector or level beyond the ranges above.

Context selection
~~~~~~~~~~~~~~~~~

A neighbor macroblock is available when it lies inside the picture, whatever
its slice. Where a rule names the neighbor block of a partition, it is the
4x4 block A or B of the partition's top-left block (table above). A block
inside the current macroblock is read with the values already coded.

======================  ========================================================
inc of                  Rule
======================  ========================================================
mb_skip_flag            condA + condB, condN = 1 when N is available and not
                        skipped
mb_type, I slice        condA + condB, condN = 1 when N is available and not
                        I4x4 (a P or skipped neighbor counts as 1)
ref_idx_l0              condA + 2 condB over the partition's neighbor blocks,
                        condN = 1 when N is available, inter, not skipped and
                        its ref_idx_l0 is above 0
mvd_l0                  0, 1 or 2 when ``s`` is below 3, 3..32 or above 32,
                        where ``s`` is the sum of absMvdComp of the
                        partition's neighbor blocks A and B in the component
                        (0 for an unavailable, skipped or intra block)
mb_qp_delta             1 when the previous macroblock of the slice exists, is
                        not skipped and has a nonzero mb_qp_delta, else 0
intra_chroma_pred_mode  condA + condB, condN = 1 when N is available, intra
                        and its intra_chroma_pred_mode is nonzero
cbp luma bit b8         condA + 2 condB over the 8x8 blocks left of and above
                        b8, condN = 0 when N's macroblock is unavailable or
                        N's cbp bit is 1, else 1 (a skipped neighbor counts 1)
cbp chroma, bin 0       condA + 2 condB, condN = 1 when N is available, not
                        skipped and its chroma cbp is nonzero
cbp chroma, bin 1       as bin 0 with chroma cbp equal to 2
coded_block_flag        condA + 2 condB, see below
significant, last       i for categories 0, 1, 2 and 4, ``min(i, 2)`` for
                        category 3, where i is the list entry
abs level, inc0         0 when a level above 1 has been coded in the block,
                        else ``min(4, 1 + e)``, e the levels equal to 1 coded
abs level, inc1         ``5 + min(g, 4)``, or ``5 + min(g, 3)`` in category 3,
                        g the levels above 1 coded before this one
======================  ========================================================

Levels are coded from the last significant entry back to the first, so the
counts e and g run in that order.

For coded_block_flag, condN is the flag of the neighbor block N of the same
category group, with these cases:

* N's macroblock is unavailable: 1 when the current macroblock is intra, 0
  when it is inter,
* luma DC: the DC flag of macroblock N when N is I16x16, else 0,
* luma AC and luma 4x4: the flag of the 4x4 luma block left of or above the
  current one, AC or 4x4, when it was coded (N not skipped and its cbp bit for
  that 8x8 set), else 0,
* chroma DC: the same component's DC flag when N is not skipped and its
  chroma cbp is nonzero, else 0,
* chroma AC: the flag of the chroma block of the same component left of or
  above the current one when N's chroma cbp is 2, else 0.

Outstanding bits
~~~~~~~~~~~~~~~~

The encoder's count of outstanding bits grows by at most one per
renormalization step, and a regular bin has at most 6 renormalization steps
(``rangeTabLPS`` is at least 6), so the count is bounded by the bits of the
slice. Under the source contract a mosaic slice stays below 2^20 bits, and the
encode lane keeps a 20-bit counter.
