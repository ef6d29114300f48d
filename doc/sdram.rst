SDRAM controller
================

The SDRAM is the gateway's jitter buffer. It holds one 2 MB ring per source,
which the stream parser fills and the six lanes read back. ``sdram_ctrl``
runs the memory at 125 MHz (clk_sys) with CAS latency 3 and burst length 8.
It gathers the parser's word writes into 64-byte chunks per source, cuts the
lanes' read commands into jobs of up to one chunk, and serves refresh, writes
and reads in that order of priority. Each lane port has its own clock
crossing into clk_lane.

The memory is a 256-Mbit x16 SDR part organized as 4 banks of 8192 rows of
512 columns, like a common 16M x 16 device. We assume the 133 MHz CL 3 speed
grade of such a part. Its figures below are assumptions taken from a typical
data sheet of that grade, to be replaced by those of the part on the board.

Ports
-----

==================  =====  ========  ==========  =================================
Port                Dir    Width     Clock       Function
==================  =====  ========  ==========  =================================
clk_sys, rst_sys    in     1, 1                  controller clock and reset
clk_sdram           in     1                     clk_sys shifted by the SDRAM
                                                 clock phase, for ``sdram_clk``
clk_lane, rst_lane  in     1, 1                  lane port clock and reset
ring_wr_valid       in     1         clk_sys     parser ring write
ring_wr_ready       out    1         clk_sys
ring_wr_addr        in     25        clk_sys     byte address, multiple of 4
ring_wr_data        in     32        clk_sys     first byte in bits 31:24
rd_cmd_valid        in     6         clk_lane    lane read command, lane k in bit k
rd_cmd_ready        out    6         clk_lane
rd_cmd_addr         in     6 x 25    clk_lane    byte address, multiple of 4
rd_cmd_len          in     6 x 17    clk_lane    length in bytes
rd_data_valid       out    6         clk_lane    ceil(len / 4) words per command, one
                                                 per cycle, each against a credit
rd_data_credit      in     6         clk_lane    one pulse per word the lane has
                                                 passed on
rd_data             out    6 x 32    clk_lane    first byte in bits 31:24
rd_abort            out    1         clk_lane    every command taken so far is
                                                 dropped with its words
sdram_*             pins                         as in the interface chapter
==================  =====  ========  ==========  =================================

Parameters are ``INIT_CYCLES`` (25,000, the power-up wait), ``REFRESH_CYCLES``
(900) and ``CAPTURE_EDGE`` (5, see the interface timing below).

Addresses and rings
-------------------

A byte address maps onto the memory as below. A 1 KB row holds 16 chunks of
64 bytes, and a chunk holds four bursts of 8 beats.

==============  ============================================================
Address bits    Use
==============  ============================================================
24:12           row
11:10           bank
9:1             column
5:4             burst within the chunk
3:2             word within the burst
==============  ============================================================

Source ``s`` owns the ring from ``s * 2 MB`` to ``(s + 1) * 2 MB - 1``, which
is rows ``512 s`` to ``512 s + 511`` in every bank. Its ring offset is address
bits 20:0, the field that the slice descriptor carries. Consecutive kilobytes
of a ring rotate through the four banks, so a stream that crosses a row
boundary opens its next row in another bank while the current one is still in
use.

A read command that runs past the end of its ring continues at the start of
the same ring, because the controller increments only the ring offset. A
write address is taken as given, so the parser wraps its own pointer.

Write path
----------

The parser writes one word at a time, and it switches sources only between
NAL units. We therefore combine a source's consecutive words into chunks in a
block RAM of 32 slots of 16 words. Source ``s`` has the two slots ``2s`` and
``2s + 1``, picked by address bit 6, so it can fill one chunk while the other
waits for the SDRAM. Each slot keeps the chunk's tag and a mask of the words
written, and it is in one of three states.

=========  ============================================================
State      Meaning
=========  ============================================================
empty      holds nothing
filling    holds words of one chunk and takes more words of that chunk
queued     waits for the SDRAM or is being written, takes no words
=========  ============================================================

A slot is queued when the chunk's last word (word 15) arrives, when a word of
another chunk with the same parity needs the slot, or when a lane read needs
the words it holds (see the ordering rule). A word for a queued slot waits,
and ``ring_wr_ready`` falls once two more words have queued up behind it.
Queued slots are written in round-robin order. The burst of a chunk that
holds no written word is skipped, and DQM masks the words of a written burst
that the mask does not cover, so a partly filled chunk never overwrites data
around it. The slot becomes empty once the last word of its last burst has
left the block RAM.

With this, a long NAL unit goes out as full chunks, and only its tail costs a
partial write. When the source's next NAL unit follows, it continues the same
chunk.

Read path
---------

A lane command crosses into clk_sys in a ``cdc_handshake``. The lane gets
``rd_cmd_ready`` back only when clk_sys has taken the command into its lane
engine, so at most one command per lane waits in the crossing while another
is being read. Each command first waits for its write barrier and is then
cut into jobs that end at a chunk boundary or at the end of the command. One
shared datapath prepares the jobs, one lane at a time in round-robin order.

Read data land in a dual-clock block RAM FIFO of 128 words per lane, which
is written in clk_sys and read in clk_lane, where it drives the ``rd_data``
port. Its gray-coded pointers cross each way through two-flop synchronizers.

The lane takes words on credit. It holds two words, so the port starts with
two credits, sends a word (``rd_data_valid`` high for one cycle) only while
it has one, and gets a credit back for every ``rd_data_credit`` pulse. The
word, its valid and the credit pulse are registers at both ends, and the
port registers the pulse once more before it counts it. No handshake signal
of the read data therefore passes through logic on its way between the lane
and the FIFO, which can be placed far apart. A credit can be used again five
cycles after its word left the FIFO, and the lane takes at most one word
every four cycles, so two credits keep it fed.
A job reserves room for its words in its lane's FIFO before the sequencer
issues it, because read data arrive at a fixed time and cannot wait, and a
lane takes a new job only while at most 112 of its words are reserved.
Words of a burst outside the command are dropped. A lane that stops taking
data therefore stops only its own prefetch, after 128 words.

A command with ``rd_cmd_len`` 0 is taken and returns no data.

Ordering rule
-------------

Every word that a read command returns is at least as new as the last ring
write to that word whose handshake (``ring_wr_valid`` and ``ring_wr_ready``
high at a clk_sys edge) came before the handshake of the read command
(``rd_cmd_valid`` and ``rd_cmd_ready`` high at a clk_lane edge). For a write
whose handshake comes later, the read returns the old or the new word, and
the order is free. The parser issues a slice descriptor only after the NAL
unit's last word, so a lane that reads a NAL unit after its descriptor always
gets the whole unit.

The write barrier implements the rule. When a command enters its lane engine,
which is later than its handshake, the barrier first waits until the words
that were already in the input skid have reached their slots. It then notes
which of the source's two slots hold data, queues any of them that is still
filling, and holds the command's jobs until each noted slot has been written
out. The sequencer issues commands in order, and a READ never starts before
the bursts of an earlier WRITE have ended, so the SDRAM returns the new data.

Because writes have priority in the sequencer, the forced write of a slot
usually goes out before the command's first job would anyway. The barrier
matters when the SDRAM is idle, for example when a lane reads a short NAL
unit right after the parser published it.

Sequencer
---------

After reset the sequencer holds CKE low for ``INIT_CYCLES`` (200 us), raises
it, and then issues PRECHARGE ALL, two REFRESH commands and LOAD MODE (burst
length 8, sequential, CAS latency 3). It then runs one job at a time. In each
free cycle it takes, in this order, a due refresh, a queued chunk, or the
prepared read job. A job is taken one cycle after it is offered, so that its
row state is registered by then.

Rows stay open after a job. A job to an open row goes straight to its
bursts, a job to a closed bank activates first, and a job to another row of
an open bank precharges first. The next job's PRECHARGE and ACTIVE are issued
while the last burst of the current job is still on the bus, so a job in
another bank follows without a gap. Consecutive bursts go out every 8
cycles. A READ follows a WRITE after 8 cycles, and a WRITE follows a READ
after 13, which leaves two idle bus cycles for the memory to release DQ.

Every timer counts clk_sys cycles of 8 ns.

==========  =========  ======  ============================================
Figure      Assumed    Cycles  Use
==========  =========  ======  ============================================
tRCD        20 ns      3       ACTIVE to READ or WRITE
tRP         20 ns      3       PRECHARGE to ACTIVE or REFRESH
tRAS        44 ns      6       ACTIVE to PRECHARGE
tRC         66 ns      9       ACTIVE to ACTIVE, same bank
tRRD        15 ns      2       ACTIVE to ACTIVE, other bank
tWR         15 ns      2       last write beat to PRECHARGE
tRFC        66 ns      9       REFRESH to any command
tMRD        2 tCK      2       LOAD MODE to any command
tREF        64 ms              8192 refreshes
power-up    100 us     25,000  we wait 200 us
==========  =========  ======  ============================================

Commands leave through three pipeline stages and the output pad registers,
because a write burst's first word is read from block RAM when the command
is decided and must reach the pads with it. The timers count decision
cycles, which the pipeline keeps intact.

Refresh
-------

The memory needs 8192 refreshes in 64 ms, one per 7.81 us (976 cycles) when
they are spread evenly. The sequencer asks for one every 900 cycles (7.2 us).
A request waits for the running job, which takes at most about 52 cycles to
its last burst and to the PRECHARGE ALL that follows, so no interval between
two REFRESH commands exceeds 952 cycles (7.6 us). That gives 8,889 refreshes
in 64 ms.

A refresh costs at most 18 cycles of bus time: PRECHARGE ALL after the last
burst, tRP, tRFC and the reopening of the next job's row. That is 2.0% of
the bus.

Bandwidth
---------

The bus moves 2 bytes per cycle, 250 MB/s at 125 MHz.

On average the sources write 32 MB/s (16 x 16 Mb/s), and the lanes read the
same, so the memory must move 64 MB/s, a quarter of its peak. The hard case is
a line-rate burst on port A while every lane reads. A 1,476-byte frame carries
at most 1,400 bytes of NAL data, and a frame takes 1,496 bytes of line time
with preamble and gap, so port A delivers at most 117 MB/s of ring data. We
use 125 MB/s to leave room for NAL padding. The lanes at their full 540
Mbin/s read 48 MB/s of slices coded at 1.4 bins per bit, and 68 MB/s of
slices coded at one bin per bit. With the first figure the two together are
173 MB/s, 69% of the peak.

A full job moves 64 bytes in 32 bus cycles. In the worst case it loses 10
more: 7 when it needs another row of the bank that the previous job left
open (PRECHARGE after tWR, then tRP and tRCD), and 3 when it reads right
after a write (the CAS latency). A job in another bank, or in the open row,
loses nothing, and a WRITE after a READ loses 2. So a job costs at most 42
cycles.

Writes alone then reach 64 bytes per 42 cycles, 190 MB/s, so a line-rate
burst is always written. Its 1.95 million jobs per second take at most 82
million cycles, 66% of the bus, refresh takes 2%, and the 32% left gives the
lanes at least 61 MB/s. If every NAL unit of about 1 KB also costs one
partial job on each side, the lanes still get 50 MB/s. Every job taking the
worst case at once is far more than happens, though. The parser's chunks
follow one another in the same row, and only one job in four can meet
another row of its own bank.

We measured the bus in the unit testbench with 16 sources and six lanes
whose commands are short NAL units at random places (results below). With
the parser at line rate and every lane reading, 90% of all cycles carry
data. With the parser at full speed alone it is 98%, and with the six lanes
alone 93%.

Interface timing
----------------

Commands, addresses, DQM and write data leave through output registers in
the I/O cells on clk_sys. ``sdram_clk`` leaves through an ODDRX1F on
``clk_sdram``, which lags clk_sys by a phase ``p``. Read data are captured by
input registers in the I/O cells on clk_sys. Every pad register is an
explicit ``OFS1P3IX``, ``OFS1P3JX`` or ``IFS1P3IX`` cell in ``sdram_phy.v``,
and a placement with real pins shows all 39 pads using their IOLOGIC and no
register in the fabric.

=======================================  ==========  ==========================
Figure                                   Value       Source
=======================================  ==========  ==========================
SDRAM input setup, hold (tIS, tIH)       1.5, 0.8    assumed, CL 3 grade
SDRAM data setup, hold (tDS, tDH)        1.5, 0.8    assumed, CL 3 grade
SDRAM access time at CL 3 (tAC)          5.4 ns      assumed, CL 3 grade
SDRAM output hold (tOH)                  3.0 ns      assumed, CL 3 grade
SDRAM output off (tHZ)                   5.4 ns      assumed, CL 3 grade
FPGA output register clock to pad        2.0 to 4.0  assumed, over process,
                                         ns          voltage and temperature
Skew between two such outputs            0.4 ns      assumed, same bank
FPGA input register setup, hold          0.5, 1.0    assumed
Board flight, every line                 0.5 ns      assumed, matched to 0.1 ns
PLL phase error                          0.2 ns      assumed
=======================================  ==========  ==========================

Output side. The clock and the signals leave on the same kind of pad
register, so only their skew counts. At the memory the clock edge trails a
command by ``p``, less 0.4 ns of pad skew, 0.2 ns of trace mismatch and
0.2 ns of phase error. Setup needs ``p - 0.8 >= 1.5``, so ``p >= 2.3`` ns,
and hold needs ``8 - p - 0.8 >= 0.8``, so ``p <= 6.4`` ns. Write data take
the same path and have the same limits.

Read side. The memory takes a READ on the clock edge ``p + c + f`` after the
clk_sys edge that launched it, with ``c`` the pad clock-to-out and ``f`` the
flight. Beat 0 then leaves the memory three edges later and is valid at the
FPGA pins from ``24 + p + c + 2f + tAC`` to ``32 + p + c + 2f + tOH``. With
``c`` at 4.0 ns and ``f`` at 0.6 ns for the start, ``c`` at 2.0 ns and ``f``
at 0.4 ns for the end, and the phase error on both sides, the window runs
from ``p + 34.8`` to ``p + 37.6`` ns. The input register samples it at the
clk_sys edge 40 ns after launch (``CAPTURE_EDGE`` 5), and its setup and hold
need ``p + 34.8 <= 39.5`` and ``p + 37.6 >= 41.0``. So ``p`` must lie
between 3.4 and 4.7 ns.

Both sides hold for ``p`` from 3.4 to 4.7 ns. We ask for 4.0 ns (180
degrees, two coarse and four fine steps of the 625 MHz VCO), which leaves
0.7 ns of read setup and 0.6 ns of read hold margin, and 1.7 ns of command
setup and 2.4 ns of command hold margin. The read window is the tight part,
and most of it is spent on the assumed 2 ns spread of the clock-to-out,
which enters the round trip once. If the board's figures differ, ``p`` is
the first thing to move, and ``CAPTURE_EDGE`` the second.

The unit testbench models this board. The I/O register models delay their
outputs by ``+io_tco``, every trace by 0.5 ns, and the memory model drives
read data at tAC and holds it for tOH, with unknown values in between. The
runs at 2, 3 and 4 ns of clock-to-out all read back correct data. The model
also checks tIS, tIH, tDS and tDH on every edge.

Bus turnaround. The memory lets go of DQ at most tHZ after the edge that
ends its last read beat. Our write data leave the pads about half a cycle
before the memory's clock edge, so a WRITE 12 cycles after a READ would
drive DQ up to 2 ns before the memory has let go. We wait 13 cycles, and
the memory model stops on a WRITE less than three cycles after a read beat.

Clock crossings
---------------

================================================  =========  =========  ======
Crossing (below ``core.read_ports.lane_port*``)   From       To         Kind
================================================  =========  =========  ======
``command_crossing`` (``cdc_handshake``, 40 b)    clk_lane   clk_sys    hold
``sync_ack`` (command taken, toggle)              clk_sys    clk_lane   level
``data_fifo`` (dual-clock RAM, 32 x 128)          clk_sys    clk_lane   gray
================================================  =========  =========  ======

``core.read_ports.lane_reset_sync`` carries ``rst_lane`` into clk_sys, and
``core.read_ports.sys_reset_sync`` carries the clk_sys side's channel reset
into clk_lane. Nothing else crosses.

Resets
------

=========  ===================================================================
Reset      Effect
=========  ===================================================================
rst_sys    Everything in clk_sys restarts empty: write slots, lane engines,
           the write sides of the landing FIFOs and the sequencer. CKE goes low and the power-up
           sequence runs again. The memory keeps its contents, but the rings restart
           empty, so nothing written before the reset is read again. The lane
           sides of the crossings reset with it, commands in flight are
           dropped and no data arrive for them. ``rd_abort`` is high while
           the lane sides are held. A word can still arrive in its first
           cycle, so from the next cycle a lane gives up the words of every
           command it has sent and withdraws a command it still offers. ``rd_cmd_ready`` stays low until the second cycle
           after ``rd_abort`` falls, so a command offered before the abort
           is never taken. ``ring_wr_ready`` is low while ``rst_sys`` is
           high and rises in the first cycle after.
rst_lane   The six lane channels reset on both sides. Their commands and
           prefetched words are dropped, and the clk_sys side stays in reset
           32 cycles longer, so that bursts already on the bus land and are
           dropped. ``rd_abort`` is high for that time too. ``rd_cmd_ready``
           is low during the reset and ``rd_data_valid`` from its first
           edge. ``rd_cmd_ready`` rises about 300 ns after ``rst_lane``
           falls (27 cycles at 90 MHz), and a command offered after
           ``rd_abort`` has fallen is taken then. The write path and the
           SDRAM contents are not touched.
=========  ===================================================================

Resources and timing
--------------------

Out of context, ``sdram_core`` (everything but the pad cells) was synthesized
with ``synth_ecp5`` and placed and routed with ``nextpnr-ecp5 --85k --package
CABGA554 --speed 8 --out-of-context --placer static``, with both clocks
constrained to 166.7 MHz, a third above the 125 MHz of clk_sys
(``flow/ooc.sh``).

=========================================  ==========================
Figure                                     Value
=========================================  ==========================
Slice LUTs reported (TRELLIS_COMB)         2,741
Flip-flops                                 2,383
Block RAM (DP16KD)                         8
clk_sys Fmax, seeds 1, 2, 3                165.8, 157.5, 153.4 MHz
clk_lane Fmax, seeds 1, 2, 3               213.9, 197.8, 172.0 MHz
=========================================  ==========================

The block RAMs are the write slots with their tag copy and the six landing
FIFOs. The pad cells add 39 IOLOGIC sites and nothing in the fabric. No seed
reaches 166.7 MHz on clk_sys. The worst path starts at the write buffer's
slot scan or its slot metadata RAM and ends at the tag match, and the
slowest seed leaves 23 % of margin at 125 MHz. The short adders of the core
stay in carry chains in the whole-design flow; the figures above are for
that mapping.

Verification
------------

``tb/sdram/run_sdram_tests.py`` builds both testbenches in Verilator and
Icarus and runs every case below. It ends with one line ``N passed, M
failed`` and exits non-zero on any failure, a missing tool or a missing
source.

``tb/sdram/tb_sdram_model_checks.v`` drives command sequences straight into
the memory model. Each case runs twice. With ``+bad`` the sequence breaks
one rule by one clock, and the run passes only if the model stops with that
rule's message. Without it the same sequence is legal and must run to the
end. The cases are the power-up wait, the initialization order, tRCD, tRP,
tRAS, tRC (at a 4 ns clock, the only way to miss tRC alone), tRRD, tWR, tRFC,
tMRD, the refresh interval, READ and WRITE to an idle bank, ACTIVE to an open
bank, REFRESH with a bank open, bus turnaround, an unsupported mode, tIS,
tIH, tDS, tDH and, in Icarus only, a write of undriven data. The retention
case writes a burst, drops CKE, runs the power-up sequence and reads the
burst back. It must match when CKE stays low for 200 us, and with ``+bad``,
where the first REFRESH comes one clock more than 64 ms after the last one,
the testbench must find every beat lost.

``tb/sdram/tb_sdram_ctrl.v`` runs the controller against the model. A parser
model writes NAL units of 1 byte to 6 KB for 16 sources at random rates, some
of them cut and written again from their start and some written again over a
unit that a lane has read. Every ring starts in its last 8 KB, so the
rings wrap and some commands read across the wrap. Each unit is published when
its last word is accepted. Six lane models take published units at once,
hold their credits back at random (lane 5 for up to 3,000 cycles), keep up to
two commands open, and check every word against a reference copy and the
word count of every command. A word that comes without a credit fails. One
phase writes short units one at a time into an idle controller, so that a
read overtaking a write would show. The run resets clk_lane and later
clk_sys in mid-traffic, offers a word and a command in the first cycle after
each reset, and checks that no port is ready in reset or valid after its
first edge, that no control output is unknown after it, and that
``rd_cmd_ready`` is back within 400 ns of a clk_lane reset. The lane models
drop their commands on ``rd_abort`` alone, so a word that arrives for a
dropped command, or a command taken during the abort, fails.

====================  ==========  =========================================
Run                   Simulator   Setting
====================  ==========  =========================================
lane_90mhz            Verilator   200,000 cycles, 3 ns clock-to-out
io_tco_2ns            Verilator   80,000 cycles, 2 ns clock-to-out
io_tco_4ns            Verilator   80,000 cycles, 4 ns clock-to-out
lane_166mhz           Verilator   80,000 cycles, clk_lane faster than clk_sys
four_state            Icarus      40,000 cycles
====================  ==========  =========================================

The long run measures four traffic mixes over 25,000 cycles each (3,125 for
the last).

========================================  =========  ========  ==========
Mix                                       Written    Read      Bus busy
========================================  =========  ========  ==========
parser at line rate, lanes reading        125 MB/s   99 MB/s   90%
parser at full speed, lanes stopped       241 MB/s   5 MB/s    98%
line rate, lanes reading a backlog        125 MB/s   97 MB/s   90%
lanes alone, reading a backlog            10 MB/s    214 MB/s  93%
========================================  =========  ========  ==========

At line rate the write port held ``ring_wr_ready`` low for about 2% of the
cycles, when a source's next chunk met its own previous chunk still waiting
for the bus. A parser buffer of 19 words covered every such stall. The lanes
read 97 to 99 MB/s next to a line-rate burst, twice the 48 MB/s they need.
All five runs pass (225, 93, 97, 86 and 42 read commands checked).

Known limits
------------

* The interface budget rests on assumed figures, and its read window keeps
  only about 0.6 ns on each side.
* A lane's commands wait for the write barrier even when the NAL unit they
  read was written long ago, because the barrier does not look at
  addresses. It costs at most two chunk writes.
* The memory model does not model self refresh, burst terminate, auto
  precharge or full-page bursts, and it stops on them. It takes CKE low
  after initialization only as the controller's reset, which must be
  followed by the power-up sequence. The array keeps its contents through
  it when the first REFRESH after the drop comes within 64 ms of the last
  one before, and becomes unknown otherwise.
