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
width_in_mbs_minus1           ue(v)   picture width in macroblocks, minus 1
height_in_mbs_minus1          ue(v)   picture height in macroblocks, minus 1
crop_bottom                   ue(v)   luma lines cropped at the bottom (0..15)
max_num_ref_frames            ue(v)   1..4
picture_period_ticks          u(32)   picture period in 90 kHz ticks (3000)
============================  ======  ==========================================

Picture parameter set
~~~~~~~~~~~~~~~~~~~~~

============================  ======  ==========================================
Field                         Code    Meaning
============================  ======  ==========================================
pic_parameter_set_id          ue(v)   0..31
seq_parameter_set_id          ue(v)
pic_init_qp_minus26           se(v)
num_ref_idx_l0_default_minus1 ue(v)   0..3
num_tiles_minus1              ue(v)   0..15 (0 in a source's PPS)
for each tile:
  tile_x                      ue(v)   left column in macroblocks
  tile_y                      ue(v)   top row in macroblocks
  tile_width_minus1           ue(v)
  tile_height_minus1          ue(v)
============================  ======  ==========================================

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

============================  ======  ==========================================
Field                         Code    Meaning
============================  ======  ==========================================
first_mb_in_slice             ue(v)   row * width_in_mbs
slice_type                    ue(v)   0 = P, 2 = I
pic_parameter_set_id          ue(v)
picture_number                u(16)   as the picture header
if P: num_ref_idx_override    u(1)
  if override: num_ref_idx_l0_active_minus1  ue(v)
slice_qp_delta                se(v)   SliceQP = 26 + pic_init_qp_minus26 + delta
cabac_alignment_one_bit       f(1)s   up to the next byte boundary
============================  ======  ==========================================

Slice data follows as H.264 clause 7.3.4 with CABAC: for each macroblock of the
row, ``mb_skip_flag`` in P slices, the macroblock layer if not skipped, and
``end_of_slice_flag``. There is no ``mb_field_decoding_flag`` and no skip run.
The arithmetic coder is flushed after the last ``end_of_slice_flag`` as H.264
clause 9.3.4.5, which also writes the rbsp stop bit; zero bits then fill the
byte, and the CRC-32 follows.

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
* ``ref_idx_l0`` is present when ``num_ref_idx_l0_active_minus1`` > 0.

The residual is H.264 clause 7.3.5.3 for 4x4 transforms and 4:2:0 chroma: luma
DC (I16x16 only), luma AC or luma 4x4 blocks for each 8x8 block whose cbp bit
is set, chroma DC (Cb, Cr) when the chroma cbp is 1 or 2, then chroma AC (the
four Cb blocks, then the four Cr blocks) when the chroma cbp is 2.

Motion-vector prediction
~~~~~~~~~~~~~~~~~~~~~~~~

Motion vectors are in quarter samples, horizontal in [-8192, 8191] and
vertical in [-2048, 2047]. A motion vector is its predictor plus mvd. The
predictor is H.264 clause 8.4.1.3 with one change: a neighbor partition C
that lies in the top-right macroblock is unavailable, so D takes its place as
H.264 already specifies for an unavailable C. A neighbor C inside the current
macroblock or inside the top macroblock is used as H.264 uses it. A skipped
neighbor counts as an available inter macroblock with reference 0 and zero
motion. An intra neighbor counts as available with reference -1.

Intra 4x4 mode prediction
~~~~~~~~~~~~~~~~~~~~~~~~~

As H.264 clause 8.3.1.1 with ``constrained_intra_pred_flag`` = 0: the
predicted mode is 2 when A or B is unavailable, otherwise Min(modeA, modeB),
where the mode of a neighbor that is not I4x4 counts as 2.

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
bins, and the same renormalization. The state tables ``rangeTabLPS``,
``transIdxLPS`` and ``transIdxMPS`` and the initialization values (m, n) are
our own and are written by ``model/mosaic/tables.py``:

* ``p(s) = 0.5 * a**s`` with ``a = (0.01875 / 0.5) ** (1 / 63)`` for states
  s = 0..62, state 63 being the non-adapting terminate state,
* ``rangeTabLPS[s][q]`` is ``p(s)`` times the midpoint of quarter ``q`` of
  [256, 511], rounded, and held within [6, 240],
* ``transIdxMPS[s] = min(s + 1, 62)`` and ``transIdxLPS[s]`` is the state whose
  probability is nearest to ``a * p + (1 - a)`` for the LPS after an LPS,
* (m, n) per context and slice type (I, P, and B for the field upgrade) are
  drawn by the generator from a seeded model of each syntax element's
  statistics, with m in [-64, 63] and n in [-128, 127].

Context initialization is H.264 clause 9.3.1.1:
``pre = Clip3(1, 126, ((m * Clip3(0, 51, SliceQP)) >> 4) + n)``, then state
``63 - pre`` with MPS 0 when ``pre <= 63``, else state ``pre - 64`` with MPS 1.

Context indices
~~~~~~~~~~~~~~~

Context index ranges, binarizations and ctxIdxInc rules are those of H.264
clause 9.3.2 and 9.3.3.1 for the syntax elements used here, with the H.264
frame-coding ctxIdx numbering (so the state of context ``i`` sits at address
``i`` of the context RAM). Contexts 0..275 are used by I and P slices; 27..39
(B mb_type and sub_mb_type) are reserved for the field upgrade; end_of_slice
uses the terminate state. The neighbor rules follow from the availability
above; in particular a macroblock across a slice boundary is available.

=========================  ===========  =========================================
Syntax element             ctxIdx       ctxIdxInc from neighbors
=========================  ===========  =========================================
mb_type (I slice)          3..10        bin 0: A, B not I4x4 and available
mb_skip_flag               11..13       A, B available and not skipped
mb_type (P slice)          14..20       prefix, then I suffix from 17
mvd_l0 x, y                40..46,      sum of A and B absMvdComp (0, 1, 2 at
                           47..53       < 3, 3..32, > 32)
ref_idx_l0                 54..59       A, B refIdx > 0 (skip counts as 0)
mb_qp_delta                60..63       previous macroblock of the slice coded
                                        and its mb_qp_delta nonzero
intra_chroma_pred_mode     64..67       A, B available, intra, mode nonzero
prev_intra4x4_pred_mode    68
rem_intra4x4_pred_mode     69
coded_block_pattern        73..84       as H.264 clause 9.3.3.1.1.4
coded_block_flag           85..104      as H.264 clause 9.3.3.1.1.9
significant_coeff_flag     105..165     position in scan
last_significant_coeff     166..226     position in scan
coeff_abs_level_minus1     227..275     counts of decoded levels
end_of_slice_flag          276          terminate
=========================  ===========  =========================================

In the coded_block_flag rule an unavailable neighbor counts as 1 for an intra
macroblock and 0 for an inter macroblock, a skipped neighbor counts as 0, and
a neighbor whose 8x8 block has its cbp bit clear counts as 0, as H.264.

Outstanding bits
~~~~~~~~~~~~~~~~

The encoder's count of outstanding bits grows by at most one per
renormalization step, and a slice has at most 8 renormalization steps per
regular bin, so it is bounded by the bits of the slice. Under the source
contract a mosaic slice stays below 2^20 bits, and the encode lane keeps a
20-bit counter.
