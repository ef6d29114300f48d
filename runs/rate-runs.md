# Full-rate runs: lane efficiency and lane time

These are the first runs of the whole gateway on full-size mosaics at the
real picture period. They measure lane efficiency (decoded bins per busy
lane cycle) and the lane time L of each picture, which the budget in
doc/budgets.rst rests on. The RTL is that of commit `0d903fe` ("Add make
coverage: line coverage of the RTL over the top-level runs"). The
testbench, case writer and scripts are the versions that land with this
record. The whole measurement is one command:

    make -f tb/top/top.mk -j2 rate

It writes the rate cases to `build/cases-rate` (`make_cases.py --rate`),
runs each in Verilator with `+lane_report=lanes.txt`, checks port B bit for
bit against the model with `check_top_output.py`, and runs
`scripts/lane_efficiency.py` on the report. It fails when either check fails,
or when the run as a whole or any one mosaic picture is under 0.85.

## Cases

Both cases have 16 sources of 960x544 in the 4x4 grid of one 3840x2176
mosaic, with PICTURE_PERIOD 3,000,000 and LATE_J 450,000 clk_lane cycles.

| Case | Pictures | Source pictures | Seeds |
|---|---|---|---|
| rate_mixed | 4 | IDR, then three P | 9101 to 9116 |
| rate_intra | 3 | every picture intra (intra period 1) | 9201 to 9216 |

The four sources of a tile row send their pictures together at line rate
in about 2 ms, and the tile rows follow each other from the top, so port A
is busy for the first 8 ms of each period. A row job is issued only once its
slices are in SDRAM. The lanes therefore start on the top tile row while the
rest arrives, and from the second tile row on the input is ahead of them.
L is then set by the lanes and not by port A.

## Load reached

We pushed the source encoder as far as its options go. The rate target is
set at the cap (533,333 bits), which holds every P picture at the encoder's
lowest QP of 10 from the start. Intra pictures aim at 0.8 of the cap and
settle at QP 12. Probes of one source alone (seed 9001, rate target 2 Mbit,
which ends at the same QP floor) gave the same ceiling for every setting we
tried:

| Regions | First QP | IDR kbit | P kbit (pictures 1 to 5) |
|---|---|---|---|
| 3 | 14 | 443 | 382 to 442 |
| 3 | 10 | 465 | 407 to 448 |
| 6 | 10 | 468 | 418 to 446 |
| 12 | 10 | 462 | 425 to 445 |

We take the ceiling to be the row limit (15,686 bits for a 34-row source).
The heaviest row of every probe picture came within 5 % of it, and a row
over it is coded again 3 QP higher (6 when it is twice the limit), which
leaves it well below. The pictures end at 80 to 88 % of the cap, and more
texture only sends more rows through that step. The cases use 6 regions.

| Picture | Source kbit, mean | Source kbit, max | Decoded Mbin | Bins per bit | Share of 11.95 Mbin |
|---|---|---|---|---|---|
| mixed 0 (IDR) | 451.6 | 473.5 | 8.26 | 1.143 | 69.1 % |
| mixed 1 (P) | 424.2 | 458.5 | 7.89 | 1.162 | 66.0 % |
| mixed 2 (P) | 425.8 | 470.2 | 7.92 | 1.162 | 66.3 % |
| mixed 3 (P) | 427.7 | 462.2 | 7.96 | 1.163 | 66.6 % |
| intra 0 (IDR) | 455.4 | 468.5 | 8.23 | 1.129 | 68.9 % |
| intra 1 | 452.3 | 479.3 | 8.19 | 1.132 | 68.6 % |
| intra 2 | 454.6 | 472.7 | 8.32 | 1.144 | 69.6 % |

So the lanes carried about two thirds of the contract load. Neither the
533 kbit cap nor 1.4 bins per bit was reached. The probes gave 1.09 to 1.22
bins per bit whatever the setting, and the cases 1.13 to 1.16.

## Lane efficiency

The testbench sorts every busy cycle of a lane (first job word to
row_done) into one class, in this order:

| Class | Counted when |
|---|---|
| bin | the decode half decodes a bin (ev_bin) |
| wavefront | the decode half waits at a macroblock start for its top entry |
| buffer | the value queue is full because the syntax buffer is |
| fetch | the decode half needs slice bits that are not there |
| slice | slice header, context initialization and the first arithmetic read |
| walk | decode idle while the job loads or the walker is between segments |
| tail | decode idle after the row's last segment, while the encode half finishes |
| finish | the row has finished and waits for row g-1 or its last fragment |
| other | everything else, mostly macroblock start and end |

Efficiency per lane, from `lane_efficiency.py`:

    rate_mixed
    lane  rows  busy cycles   bins        bins/cycle  wavefront  buffer  fetch  slice  walk  tail  finish  other
       0    91      6238225     5322317       0.853      0.040   0.006  0.003  0.019  0.001  0.057   0.000  0.022
       1    91      6280602     5402438       0.860      0.030   0.005  0.003  0.019  0.001  0.061   0.000  0.022
       2    91      6268798     5281303       0.842      0.056   0.006  0.003  0.019  0.001  0.052   0.000  0.022
       3    91      6268606     5358679       0.855      0.039   0.005  0.003  0.019  0.001  0.057   0.000  0.022
       4    90      6191526     5309095       0.857      0.028   0.008  0.003  0.019  0.001  0.063   0.000  0.022
       5    90      6235583     5343583       0.857      0.031   0.008  0.003  0.019  0.001  0.060   0.000  0.022
    all    544     37483340    32017415       0.854

    rate_intra
       0    68      4725532     4160712       0.880      0.015   0.000  0.003  0.019  0.001  0.060   0.000  0.021
       1    68      4735181     4110914       0.868      0.036   0.000  0.003  0.019  0.001  0.053   0.000  0.021
       2    68      4729723     4137707       0.875      0.020   0.002  0.003  0.019  0.001  0.060   0.000  0.021
       3    68      4747770     4131600       0.870      0.036   0.000  0.003  0.019  0.001  0.050   0.000  0.021
       4    68      4708587     4094491       0.870      0.032   0.001  0.003  0.019  0.001  0.054   0.000  0.021
       5    68      4717888     4106030       0.870      0.032   0.000  0.003  0.019  0.001  0.054   0.000  0.021
    all    408     28364681    24741454       0.872

Per picture:

| Picture | Efficiency | Wavefront | Tail | L (ms) | L scaled to 11.95 Mbin (ms) |
|---|---|---|---|---|---|
| mixed 0 (IDR) | 0.884 | 0.016 | 0.056 | 17.74 | 25.7 |
| mixed 1 (P) | 0.839 | 0.051 | 0.057 | 17.81 | 27.0 |
| mixed 2 (P) | 0.844 | 0.045 | 0.059 | 17.81 | 26.9 |
| mixed 3 (P) | 0.850 (0.84997) | 0.037 | 0.060 | 17.78 | 26.7 |
| intra 0 (IDR) | 0.866 | 0.041 | 0.049 | 18.07 | 26.3 |
| intra 1 | 0.878 | 0.017 | 0.061 | 17.71 | 25.8 |
| intra 2 | 0.873 | 0.028 | 0.055 | 18.07 | 26.0 |

The intra period passes at 0.866 to 0.878. The P pictures fail, at 0.839 to
0.850, and so does rate_mixed as a run:

    FAIL: picture 1 of mosaic 0: efficiency 0.8392 under 0.85
    FAIL: picture 2 of mosaic 0: efficiency 0.8436 under 0.85
    FAIL: picture 3 of mosaic 0: efficiency 0.8500 under 0.85

Port B matched the model in both cases (550 of 550 and 413 of 413 NAL
units, every mosaic picture passes the tile check), so the figures come
from a correct output.

## Where the cycles go

The fixed costs agree with doc/budgets.rst: slice start is 1.9 % (about
330 cycles for each of a row's four segments) and macroblock overhead 2.2 %
(about 6 cycles a macroblock). Two other losses are larger.

The tail costs 5 to 6 % in every picture, about 4,000 cycles a row. When
the decode half ends the row's last segment, the encode half still has the
records in the syntax buffer (1,024 words) to code, and the lane takes no
new job until the row is finished. The report does not show how full the
buffer is, so we have not split the tail into records left over and the
encode half's own top-entry waits. Letting the decode half start the next
row's job during the tail would recover most of it, whichever it is.

Wavefront waits are 1.6 % in the mixed IDR picture and 3.7 to 5.1 % in its
P pictures, probably because the moving regions make the bins very uneven
along a row.
Fetch stalls (0.3 %), a full syntax buffer (up to 0.8 %) and the finish rule
(below 0.05 %) do not matter at this load.

## Lane time

L (first row start to last row done) is 17.7 to 18.1 ms against 26.0 ms,
and the model's own estimate at 0.85 (`lane_time_us` in case.json) is 18.0
to 18.8 ms. At two thirds of the load this says little about the budget.
Scaled to 11.95 Mbin in proportion to the bins, the measured L comes to 25.7
to 27.0 ms, and the P pictures are over 26.0 ms. That scaling assumes that
the efficiency stays as it is, which we have not shown. Heavier macroblocks
should dilute the slice and macroblock costs, while the tail grows with the
bins per macroblock in the syntax buffer.

## After the area work (e95568b)

The same command on the RTL of `e95568b` (smaller decode input, value
datapath, encode half, lane top and host counters) gives the same bins and
port B output, but the P pictures lose about 0.008:

| Picture | Efficiency at 0d903fe | Efficiency at e95568b | Buffer class at e95568b | L scaled to 11.95 Mbin |
|---|---|---|---|---|
| mixed 0 (IDR) | 0.884 | 0.884 | 0.000 | 25.0 ms |
| mixed 1 (P) | 0.839 | 0.831 | 0.012 | 26.6 ms |
| mixed 2 (P) | 0.844 | 0.836 | 0.012 | 26.5 ms |
| mixed 3 (P) | 0.850 | 0.842 | 0.012 | 26.3 ms |
| intra 0 to 2 | 0.866 to 0.878 | 0.866 to 0.878 | 0.000 to 0.001 | 25.2 to 25.6 ms |

    all    544     37757487    32017415       0.848
    FAIL: overall efficiency 0.8480 under 0.85

The loss is in the buffer class, which rose from 0.005 to 0.008 to 0.012
in the P pictures: the encode half now routes the motion-vector neighbors of
each partition through one shared select, three cycles more per partition,
so it drains the syntax buffer more slowly behind inter macroblocks. The
intra period does not change. The previous section's figures (L scaled
there with the whole run's efficiency) are kept for comparison.

## Simulation time

Verilator ran at about 100 us of simulated time per second, one thread
each, the two cases side by side:

| Case | Simulated | Wall time |
|---|---|---|
| rate_mixed | 119 ms | 1,115 s |
| rate_intra | 86 ms | 832 s |
| whole `make -j2 rate` (build, both runs, checks) | | 1,406 s |

Writing both cases with the model takes about 3 minutes more when
`build/cases-rate` is empty. Two runs on the same RTL gave identical counts.

## Not covered

* The contract load. The cases reach 66 to 70 % of 11.95 Mbin and 1.13 to
  1.16 bins per bit, because the source encoder cannot go further.
* Long runs. Four and three pictures were run, not the 60 of `make
  cases-full`, and only one intra period.
* Two mosaics, filler, late or corrupt sources and resets at full rate.
* Efficiency as the bins of the encode half see it. The classes are taken
  from the decode half, and the encode half shows up only through the tail
  and the buffer class.
* The report reads lane internals (decode phase, walker and job state), so
  a rework of the lanes that renames them will stop the testbench from
  building until the names in tb/top/tb_gateway.v follow.

## Row overlap, measured and reverted (42a9cc4)

The lane's tail was the largest loss, so a lane was built that takes its
next row job while the encode half finishes the current row: two job banks,
the walker decoding the next row as soon as the last segment of the current
one is decoded, and the encode half taking that row once its own has
finished. The same command on the tree of `936ef6c` with and without it:

| Picture | Efficiency before | Efficiency with overlap | Tail | Buffer | Wavefront |
|---|---|---|---|---|---|
| mixed 0 (IDR) | 0.884 | 0.896 | 0.055 -> 0 | 0.000 -> 0.027 | 0.016 -> 0.028 |
| mixed 1 (P) | 0.831 | 0.846 | 0.059 -> 0 | 0.012 -> 0.041 | 0.054 -> 0.064 |
| mixed 2 (P) | 0.836 | 0.851 | 0.060 -> 0 | 0.012 -> 0.044 | 0.048 -> 0.057 |
| mixed 3 (P) | 0.842 | 0.853 | 0.061 -> 0 | 0.012 -> 0.046 | 0.040 -> 0.052 |
| intra 0, 1, 2 | 0.866, 0.878, 0.873 | 0.876, 0.887, 0.882 | about 0.055 -> 0 | up to 0.020-0.033 | up 0.012-0.016 |

rate_mixed as a run went from 0.848 to 0.861 and rate_intra from 0.872 to
0.881, and port B matched the model in both. Most of the tail became
syntax-buffer and wavefront waits, so at this load the encode half is the
slower half once the decode half no longer idles. The first P picture still
misses 0.85.

The lane grew by 99 cells (short adders in LUTs), and alone at 120 MHz it
fell from 97.2, 95.6, 93.7, 94.9, 95.5 MHz to 92.9, 93.9, 88.6, 90.8, 91.7
MHz on seeds 1 to 5, with the critical path inside the unchanged decode
half in every run. The change was reverted (02f0cfe), because the wavefront
model in formal/ and the review's R1 argument cover a decode half that stays
within its own row, not one that reads the store for the lane's next row,
and neither was redone. The rate runs were not repeated on the newer decode
loops.
