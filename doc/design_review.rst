Design review
=============

The plan was reviewed by working concrete cases through it: rates, buffer
depths, clock crossings, resources and pins. Every finding below was shown
with a failing case and has changed the plan. R1 to R10 come from the first
review of the architecture, S1 to S6 from a second reading of the plan
against the requirements. The last column names the test or run that covers
the finding and says whether it exists at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1 Row-store overwrite at a picture or mosaic boundary
     - Row 133 of picture N waits at x = 120 for a late bottom tile. Row 0 of
       picture N+1 restarts the numbering, has no predecessor to wait for and
       rewrites the store entries that row 133 still has to read.
     - high
     - One running row number g across pictures and mosaics, lane g mod 6,
       and the start rule applied across every boundary. A row counts as
       past every x only once it has written its last entry and row g-1 has
       finished, and its lane takes no new row before then. The wavefront
       model found this finish rule missing. Without it a finished narrow
       row let a lane overwrite entries that a wider row above it had still
       to read.
     - Lane chain testbench (tb/lane) with back-to-back pictures, a slow last
       row and a late bottom-tile source, asserting read-after-write and
       no-overwrite; wavefront model (formal/); schedule model test.
   * - R2 Aligned intra pictures exceed the lane budget
     - All 16 sources send intra pictures of 1.6 Mbit in one period: 35.8
       Mbin, 78 ms of lane time. Paced at 16 Mb/s instead, they arrive late
       and never rejoin.
     - high
     - Every source picture is capped at 533 kbit and 1.4 bins per bit and
       delivered within its period. Over the cap, the picture is corrupt.
     - Model test with an oversize picture; top-level case ``oversize``;
       full-length rate run with an all-intra period (make cases-full).
   * - R3 A late previous picture pushes the next past the latency bound
     - Picture N-1 completes 30 ms into its period, so picture N finishes
       38.7 ms after its last packet.
     - high
     - J is derived from L: 2L + J within two periods gives J at most
       14.6 ms, the stall bound gives 7.3 ms, and J defaults to 5 ms. With
       the worst L that the row limit permits (S1) the bounds become 10.6
       and 5.3 ms, which the default still meets.
     - Case ``late_previous`` with the latency measured in the model;
       full-length lane-efficiency figure.
   * - R4 One lost datagram holds the mosaic until the late deadline
     - The datagram with source 3, row 2 is lost and nothing marks the slice
       lost, so the healthy tiles leave about 55 ms after their last packet.
     - medium
     - A per-stream sequence number and the NAL length in every source
       fragment header. A gap marks the open slice corrupt at the next
       datagram.
     - Model test and case ``lost_datagram``; parser testbench.
   * - R5 Interleaved rows of one source
     - Row 11 arrives between two fragments of row 10, so the ring, the CRC
       and the allocation all break.
     - medium
     - One NAL at a time per source, fragments in offset order, one write
       pointer, CRC and expected sequence number per source. A violation
       makes the slice corrupt.
     - Parser testbench and cases ``out_of_order``, ``interleaved``.
   * - R6 A late tile in an intra period loses its frozen picture
     - Source 5 stalls at picture 45; at the intra period its tile would
       become flat intra filler.
     - medium
     - Slice type per mosaic row, with late tiles as skip in P rows (since
       S3, every row outside an IDR picture is a P slice). Intra filler only
       where a tile has no reference.
     - Case ``stall_intra``.
   * - R7 Rejoin at an intra picture that is not a reference barrier
     - Source 9 rejoins at intra picture 60, and picture 61 refers to its
       picture 59, which the mosaic holds as filler.
     - high
     - Every intra picture is a barrier, flagged in its picture header. A
       reference before the rejoin picture makes the source corrupt again.
     - Case ``rejoin_reference``.
   * - R8 Intra prediction and deblocking cross tile seams
     - An I16x16 DC macroblock in source 1's left column averages source 0's
       right column in the mosaic.
     - high
     - The mosaic PPS carries the tile map, and decoders treat a tile edge
       as a picture edge for sample prediction and the loop filter.
     - Model test that the PPS tile map equals the programmed layout in
       every case.
   * - R9 mb_qp_delta context after a segment's first coded macroblock
     - Macroblock 61's first mb_qp_delta bin depends on whether macroblock
       60's delta is nonzero, which differs between the two views.
     - medium
     - The encoder derives every context from mosaic-view state.
     - Model test and case ``qp_step``; top-level case ``qp_step``.
   * - R10 Context initialization tables have no block RAM
     - The (m, n) tables would take about 1,000 LUTs of ROM in each of
       twelve lanes.
     - medium
     - The two 2K x 9 context RAM copies hold m and n for I, P and B beside
       the states.
     - Out-of-context runs of the decode and encode halves (runs/).
   * - S1 A legal picture with its bits in a few rows overruns the lanes
     - 4 x 4 tiles of 60 x 34 macroblocks, every source's 747 kbin in rows
       10 to 12. Each busy mosaic row holds 995 kbin (11.1 ms in one lane
       at one bin per cycle), row g+6 waits for row g, and four tile rows
       take 44 ms (52.5 ms at a lane efficiency of 0.85) against
       L = 26.0 ms.
     - high
     - A per-row limit in the source contract, min(533,333 / h, 95,000 /
       ceil(h/6)) bits, enforced like the picture limit. The worst
       distribution it permits takes 27.8 ms, which keeps J = 5 ms within
       the stall bound and every common source at 16 Mb/s. A diagonal of
       heavy macroblocks is not bounded by any per-row limit and stays a
       known limit.
     - Schedule model test with the failing distribution and the worst case
       under the limit; parser and model tests of the row limit.
   * - S2 Gray-pointer skew bounded by the wrong period
     - A pointer from clk_sys (8 ns) into clk_lane (11.1 ns) with 10 ns skew
       passes a destination-period check, yet a clk_lane edge can sample a
       Gray value that was never written.
     - high
     - The skew between the bits of a Gray pointer is bounded by one period
       of the source clock, with margin. Handshake data keeps the
       destination-period bound.
     - scripts/check_crossings.py on the routed design (release flow).
   * - S3 A source that fails during an I-slice row leaves no legal filler
     - A mosaic row starts as an I slice, then a lost packet makes source 3
       corrupt. Skip cannot be coded in an I slice, and intra filler would
       freeze a flat band.
     - high
     - Every mosaic row is a P slice except in an IDR picture, where every
       tile is intra anyway.
     - Case ``fail_in_intra_row``.
   * - S4 Inter prediction at a tile edge reads the neighbor tile
     - A half-sample vector at a tile's left edge makes the six-tap filter
       read two columns of the tile to the left.
     - high
     - Decoders clamp reference sample coordinates to the tile, exactly as
       at a picture edge.
     - Decoding rule in the format chapter; syntax-only model, so no sample
       test (as R7 and R8).
   * - S5 The first output fragment needs a length not yet known
     - A mosaic row is about six fragments, but its length is known only
       after its last macroblock, and the lane's buffer cannot hold the row.
     - high
     - Output fragments carry a last flag, and the NAL length only in the
       last fragment.
     - Model transport test; assembler testbench; top-level comparison.
   * - S6 Unmoved tiles refer to pictures that an IDR removed
     - The mosaic grows, starting with an IDR. Source 0 did not move and is
       between intra pictures, so its P macroblocks refer to pictures the
       wall has dropped.
     - high
     - At every IDR, each source whose current picture is not intra waits
       for intra and shows intra filler in that picture.
     - Case ``size_change``.

Coverage at this commit
-----------------------

========  =====================================================================
Finding   Covering tests and runs: which exist and pass, and which do not
========  =====================================================================
R1        tb/lane six-lane chain with both store-order assertions, including
          the narrow-mosaic case; formal/wavefront.m; schedule tests. All pass.
R2        model tests and top-level case ``oversize`` pass. The full-length
          rate run with an all-intra period has not been run.
R3        ``late_previous`` passes in the model and at the top level. The
          full-length lane-efficiency figure does not exist yet.
R4        ``lost_datagram`` passes in the model, the parser testbench and at
          the top level (in CI).
R5        parser testbench and cases ``out_of_order`` and ``interleaved``
          pass; formal/transport.m passes.
R6        ``stall_intra`` passes in the model and at the top level.
R7        ``rejoin_reference`` passes in the model and at the top level.
R8        the model test of every case's PPS tile map passes.
R9        ``qp_seam`` passes in the model and at the top level (in CI).
R10       out-of-context runs exist (runs/ooc_decode.md, runs/ooc_encode.md):
          the context RAMs hold the tables in 2 block RAMs per half, but the
          decode half is over its LUT estimate (5,712 cells against 2,400)
          and misses 120 MHz alone.
S1        schedule and parser row-limit tests pass, and the header unit's
          R(h) and bin limit tables match the model for every height from 1
          to 255 (tb/header, row_limit). The row job carries each source
          segment's bin limit, and the lane enforces it: the lane case
          ``lanes_bins`` (in CI) and the top-level case ``bin_limit`` (in CI),
          which fails on the design whose lanes had a constant limit.
S2        scripts/check_crossings.py was shown to fail on bad input and
          passes on the routed whole design of full run 3 (116 crossings
          against 31 plan rows, runs/full-run3.md).
S3        the model case and the top-level case ``intra_row_fail`` pass (in
          CI). The top-level case first failed because the lane kept a failed
          segment's partial record; the syntax buffer now drops it.
S4        rule in the format chapter only (the model checks syntax).
S5        model transport tests, the assembler testbench and every top-level
          comparison check ``length_valid`` and the last flag.
S6        ``size_change`` passes in the model and at the top level.
========  =====================================================================
