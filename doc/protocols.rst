Protocol models
===============

Two parts of the gateway stand or fall with an ordering rule. The stream
parser must turn a lossy, reordering datagram stream into NAL units that are
either exactly what the source sent or marked corrupt, and the lanes must
pass the neighbor-row stores around so that every top read sees the row
above and no entry is overwritten before it has been read. We model each in
Murphi at the smallest size at which its requests collide, and check every
reachable state with rumur.

``make model`` (the same as ``make -f formal/murphi.mk``) installs rumur if
it is missing, generates each verifier, compiles it with ``cc -O2 -mcx16``
and runs it with a five-minute limit. It is not part of CI. A check passes
only when the verifier finishes and reports no error. A verifier that cannot
be built, a violated property, a stuck state and a run past the limit all
fail. Each variant is the committed model with one or more constants or
lines changed by ``sed``, and ``formal/check_model.sh`` refuses a variant
whose change does not apply. The committed models hold the rules that the
documents now give. Two groups of variants must fail with the property named
in the make file. The first puts back the old rules that counterexamples C1
and C2 broke, and the second plants a fault. A check that has gone blind
therefore fails the run too.

Source transport
----------------

``formal/transport.m`` follows one source through the channel into the
parser. The source sends NAL units of one to three fragments with one
sequence number per datagram, and each unit either continues the current
picture or opens the next one. The sequence numbers wrap at ``WRAP`` (4 in
the main check, 2 in a second one) instead of 65,536, so wrap effects appear
within a dozen datagrams.

The channel may lose up to four datagrams, repeat one, and hold one back
while up to ``WRAP`` + 1 later datagrams pass it. The source may also break
its own stream rules once, by sending a unit's next fragment first or by
starting the next unit before the current one has ended (the interleaved
rows of design review finding R5). Four units are open to all of this. Two
more follow, each opening a picture, which the channel must deliver
untouched and only after a held datagram has been released.

The parser state is the one ``stream_parser.v`` keeps per source: whether
it is in sync, the expected sequence number, whether a NAL unit is open, the
open unit's header fields and next offset, whether the open unit is
corrupt, and the current picture with its corrupt flag. A fragment of a
picture before the current one takes the first row of this table whatever
the state. Every other fragment lands in exactly one of the rows below it.
The table is the RTL's decision written out.

=========================  ===============================  ===================================================
Parser state               Fragment                         Action
=========================  ===============================  ===================================================
any                        picture before the current one   drop it as a gap, mark the current picture and the
                                                            open unit, keep the rest of the state
waiting for offset 0       offset 0                         start a unit, take its sequence number
waiting for offset 0       any other offset                 ignore
in sync, no unit open      offset 0, expected sequence      start a unit
in sync, no unit open      offset 0, sequence gap           mark the previous picture, start a unit (corrupt
                                                            when in the same picture)
in sync, no unit open      any other offset                 mark both pictures, wait for offset 0
unit open                  expected sequence, next offset,  append
                           same header fields
unit open                  expected sequence, otherwise     close the unit corrupt, mark both pictures, start
                                                            a corrupt unit at offset 0, else wait
unit open                  sequence gap, offset 0           close the unit corrupt, mark the previous
                                                            picture, start a unit (corrupt when in the same
                                                            picture)
unit open                  sequence gap, any other offset   close the unit corrupt, mark both pictures, wait
=========================  ===============================  ===================================================

A checker beside the parser knows each datagram's position in the source's
send order, which the datagram does not carry. It checks the following.

* A fragment is appended only to its own unit and only at the next offset,
  so a unit that is delivered good holds exactly its fragments in order.
* No unit is delivered good twice.
* When a unit is delivered good, every unit between it and the newest unit
  delivered good before it has been reported, as a corrupt unit or a
  picture marked corrupt.
* The last unit of every run is delivered good, whatever the channel and the
  source did before. The parser therefore always resynchronizes.
* A run without faults reports nothing, and no state is stuck.

Repeats and losses that the sequence check cannot see are allowed in the
second and third checks, but only when the datagram taken after them is a
whole number of wraps away from the expected one, has offset 0, and finds
no unit open. Cover properties make sure that these cases, a good unit
right after a fault, and a late unit delivered good all occur.

Wavefront
---------

``formal/wavefront.m`` runs the lanes clock by clock. Lane k takes rows k,
k + LANES and so on from one in-order job queue, and holds a store with one
entry per column. Its decode half reads top entry x from the previous lane's
store once the start rule allows it, and may run up to two macroblocks ahead
of its encode half (the syntax buffer). The top entry travels with the
macroblock, the encode half keeps it as the next macroblock's top-left
entry, and writes the macroblock's own entry into the lane's store. The lane
then shows the next lane its progress, the row and the number of columns it
has written. Once the row has written its last entry and the row above has
finished, it counts as finished and shows every column as passed. Until then
the lane holds the row and takes no new one. The top row of a mosaic waits
under the start rule but reads nothing.

The main check has three lanes, so a lane reuses its store every third row,
three pictures of two mosaics, a 4-column mosaic of two rows above a
2-column mosaic of one row. Either half of any lane may stall in any clock,
which covers a slow row and a late source. Every store entry records which
row wrote it and whether the row below has read it. The checker asserts
that every top read sees the entry of row g-1 at the same column, that the
top-left entry is row g-1's at column x-1, that no entry is overwritten
before the row below its writer has passed that column, that no row passes
a column before the row above it, and that a clock without stalls always
moves some lane until every row has finished.

Each half reads only the state before the clock and reads come before
writes, so a clock in which several halves move ends where a few clocks
moving them one at a time would end. The verifier therefore explores clocks
in which one half moves, which reach the same states as every stall pattern
and cost 2 x LANES rules per state instead of 4^LANES. An earlier version
that fired every stall pattern reached the same number of states at three
and at six lanes with three columns, 253 and 1,209.

Decisions
---------

Writing the models forced a few rules that the documents leave open. We
took each from the RTL where it has one.

* A NAL unit is named by its header fields (picture, row, type,
  ``nal_length``). The model gives every unit its own name, which holds for
  any stretch of a source shorter than 65,536 pictures.
* Until the first fragment at offset 0 the parser has no expected sequence
  number, so units lost before it are not faults. In the same way, a resync
  takes the next offset-0 fragment without a sequence check, and units lost
  while waiting are covered by the fault that started the wait.
* After a gap the parser marks the picture of the previous fragment, and the
  new fragment's picture when the fragment is in the middle of a unit or in
  the same picture. A unit that starts a new picture right after a gap is
  delivered good. Gateway behavior says the new picture is also marked when
  the fragment carries a slice, and ``model/mosaic/gateway.py`` does so, but
  ``stream_parser.v`` and its testbench do not. We model the RTL. The header
  unit fails such a picture anyway, because its header or an earlier row is
  missing, but it does so at the end of the slice rather than at its first
  fragment.
* A stale fragment marks the current picture and the open unit, as the
  transport chapter asks of every gap. The check passes without those marks
  too, because a stale fragment leaves the expected sequence number alone
  and so cannot hide a loss. The marks only keep a stale fragment in line
  with any other repeated datagram.
* A row has passed column x when both words of its entry are in the store,
  as in ``lane.v``, where the progress moves after the second word.
* ``lane.v`` samples the previous lane's progress one clock late. Progress
  only ever opens the gate further, so a late view only delays a read, and
  the model uses the current one.
* ``lane.v`` fetches a top entry twice, once for each half, where the
  architecture fetches it once. Both fetches pass the gate, and ownership is
  checked against the row below having passed the column, not just read it,
  which covers the second fetch and the two-clock read of the block RAM.

Results
-------

The figures are from one run of ``make model`` with two verifier threads.
Sizes are given as lanes, columns of the two mosaics, rows of the two
mosaics and pictures for the wavefront, and as the wrap and the losses for
the transport.

==================================  ==================  =================  ==========  ==========  =======
Check                               Size                Outcome            States      Rules       Seconds
==================================  ==================  =================  ==========  ==========  =======
transport                           wrap 4, 4 losses    passes             8,636,592   19,759,831  45.3
transport_wrap_2                    wrap 2, 2 losses    passes             3,360,727   6,894,685   18.2
wavefront                           3; 4, 2; 2, 1; 3    passes             1,005       6,030       0.0
wavefront_6_lanes                   6; 4, 2; 2, 4; 3    passes             8,707       104,484     1.7
wavefront_6_lanes_7_rows            6; 4, 2; 3, 4; 3    passes             13,489      161,868     2.6
wavefront_2_lanes                   2; 4, 2; 2, 1; 3    passes             394         1,576       0.0
wavefront_narrow_first              3; 2, 4; 1, 2; 3    passes             861         5,166       0.0
transport_no_picture_rule           wrap 4, 4 losses    fails (C2)         2,663       3,036       0.0
wavefront_no_finish_rule            3; 4, 2; 2, 1; 3    fails (C1)         310         1,640       0.0
wavefront_no_finish_rule_6_lanes    6; 4, 2; 2, 4; 3    fails (C1)         2,563       30,398      0.4
transport_no_sequence               planted fault       fails as expected  49          48          0.0
transport_no_offset                 planted fault       fails as expected  118         117         0.0
transport_no_identity               planted fault       fails as expected  352         363         0.0
transport_no_resync                 planted fault       fails as expected  102,724     230,259     0.3
wavefront_gate_early                planted fault       fails as expected  3           9           0.0
==================================  ==================  =================  ==========  ==========  =======

A failing check stops at its first counterexample, so its state count is
only what the search had reached, and it varies a little from run to run
with two threads. The whole run takes a little over two minutes.

Counterexamples
---------------

**C1, a store entry overwritten at a change of mosaic width.** Under the old
rule, a row counted as finished as soon as it had written its own last
entry. In ``wavefront_no_finish_rule``, row 0 (4 columns) finishes. Row 1 (4
columns, lane 1) passes columns 0 and 1, reads top entry 2 in its decode
half and stalls. Row 2 is the single row of the 2-column mosaic. It needs
row 1 past columns 0 and 1 only, finishes, and from then on counts as past
every column. Row 3, the first row of the next picture, goes to lane 0,
passes the start rule at every column, and overwrites row 0's entry 2 in
lane 0's store before row 1 has passed column 2. In ``lane.v`` that is
before row 1's encode half fetches the entry, and entry 3, which row 1 has
not read at all, would be next. With six lanes the same happens when the
narrower mosaic has at most four rows, as in
``wavefront_no_finish_rule_6_lanes`` (rows 2 to 5 are a 2-column mosaic).
Every finished narrow row between the reader and the writer breaks the chain
of waits that the architecture relies on, because row g + 6 reaches x only
after row g + 1 has passed it when every row in between is at least x + 1
wide. Mosaic heights of 1 to 136 macroblock rows are legal, so a wide mosaic
above a banner of up to 64 lines meets this. Two lanes never meet it,
because no row lies between the reader and the writer.

The fix is the finish rule of the behavior chapter. A row counts as
finished only once it has written its last entry and row g-1 has finished
too. Until then it shows only its own columns as passed, and its lane takes
no new row. Rows then finish in order, which the lane-time argument in the
source contract already assumes. The committed model has the rule, and
``wavefront`` and its 6-lane and narrow-first variants pass with it. The
two variants without it stay in and must fail. ``model/mosaic/schedule.py``
follows the rule, and ``tests/model/test_contract.py`` times the trace
above with it. The lane testbench case for it is a mosaic of at most four
rows below a wider one with a slow last row in the wider mosaic, where the
testbench's no-overwrite assertion fires under the old rule.

**C2, a stale whole NAL unit delivered good again.** Without the picture
rule (``transport_no_picture_rule``), unit 0 is a one-fragment NAL unit of
picture 0 and is delivered, and the channel keeps a copy. Unit 1 opens
picture 1 and is delivered. The copy of unit 0 then arrives with a sequence
gap, at offset 0, with no unit open and in a picture other than the current
one. The parser marks picture 1, starts unit 0 as a fresh unit and delivers
it good a second time. A unit held back rather than repeated is delivered
good after units that were sent later in the same way. Replayed on
``stream_parser.v`` in Icarus, a PPS of picture 10 sent again after picture
11's header got a good header descriptor.

Before the fix, the gateway as a whole survived this only because
``header_unit.v`` drops every descriptor whose picture comes before the
newest picture it has seen from that source, so the stale PPS was parsed
and then ignored. The parser of ``model/mosaic/gateway.py`` had no such
rule and took a stale SPS or PPS as the current one. The fix puts the rule
where the transport chapter expects the checks to be. The parser drops a
fragment whose picture number comes before the current picture (a 16-bit
serial comparison, since picture numbers follow the shared picture clock)
and counts it as a sequence gap, which marks the current picture and the
open unit. The expected sequence number and the open unit's place stay as
they were. ``transport`` and ``transport_wrap_2`` pass with the rule, and
``transport_no_picture_rule`` stays in and must fail. The parser testbench
sends a PPS of picture 10, picture 11's header and the PPS again with its
old sequence number, then the same inside a slice and across the 16-bit
wrap of the picture number, and ``tests/model/test_faults.py`` does the same
for the model's parser.

**Planted faults.** A parser without the sequence check delivers a repeated
unit good twice. Without the offset check, a source that sends a unit's
fragments out of order gets them appended in the wrong place, and without
the header comparison, a source that starts the next unit early gets the
old unit's fragment appended to the new one. A parser that never leaves the
wait for offset 0 loses the last unit, and a start rule that lets row g
start column x when row g-1 has only passed x-1 reads an entry that was
never written. Each of these is a check in ``formal/murphi.mk`` that must
fail with exactly that property.

Sequence wrap
-------------

The runs with a wrap of 4 and of 2 show exactly where the sequence check is
blind. It misses a fault only when the first datagram taken after it is a
whole number of wraps away from the expected one, has offset 0, and finds
no NAL unit open. A loss of that size drops whole NAL units without a
report, and a repeat or a late datagram of that age starts its unit again.
A fault that leaves a unit open is always caught by the offset and header
checks, and no delivered unit ever holds a foreign or misplaced fragment.

A source sends at most about 187 datagrams per picture (48 for 533,333 bits
of payload, plus one more for each of up to 139 NAL units), so 5,610 per
second, and 65,536 datagrams last at least 11.7 s. A loss that long has long
made the source late, and it rejoins only at an intra picture, so the lost
units were never going to be used. A datagram repeated or delayed by 11.7 s
is not something a switched network produces, and with the picture rule of
C2 it is dropped anyway, unless its picture number has wrapped too
(65,536 pictures, 36 minutes). The transport chapter states this limit.

What the models leave out
-------------------------

The transport model leaves out the CRC, the length, version and type faults
of a single fragment, oversize pictures and ring overflow, all of which the
parser judges from the fragment alone, and the header unit's order rules. It
has one source. The parser keeps each source's state in its own entry of a
state RAM and handles one frame at a time, so a second source adds only
interleavings of independent copies. It also makes no difference between
header and slice NAL units, except that units of one fragment stand for
both.

The wavefront model leaves out tile segments, filler, the failed flag that
travels down a tile, lane resets and the wrap of the 32-bit row number.
A macroblock's many clocks of decoding and encoding are folded into one step
of each half, with stalls standing in for the rest. Sizes of four columns
and three pictures were enough to show every case above. The 6-lane check
at four columns finishes in a few seconds, so nothing had to be cut for
time.
