Clock and reset plan
====================

The gateway runs in five clock domains. The 50 MHz board oscillator clocks
the host port directly and is the reference of two PLLs. PLL 1 makes the
125 MHz system clock with two more phases of it, and PLL 2 makes the 90 MHz
lane clock. The two Ethernet receive clocks come from the PHYs. The 90 and
125 MHz clocks share a reference but have no usable phase relation, so every
path between domains is treated as asynchronous and is made safe by
structure: Gray-pointer FIFOs for data, handshakes for register bundles and
two-flop synchronizers for single bits.

Clocks
------

==========  ===========================  =========  =====================================
Clock       Source                       Frequency  Users
==========  ===========================  =========  =====================================
clk_host    ``clk_50`` pin (PCLKT0_0)    50 MHz     host port, PLL references
rx_a        ``rgmii_a_rxc`` (PCLKT7_1)   125 MHz    port A receive front end
rx_b        ``rgmii_b_rxc`` (PCLKT6_1)   125 MHz    port B receive front end
clk_sys     PLL 1 CLKOP                  125 MHz    parser, SDRAM, transmit MAC,
                                                    assembler output sides
clk_sys_90  PLL 1 CLKOS, +90 degrees     125 MHz    RGMII TXC of both ports
clk_sdram   PLL 1 CLKOS2, +180 degrees   125 MHz    forwarded SDRAM clock
clk_lane    PLL 2 CLKOP                  90 MHz     header unit, lanes, assembler
                                                    input sides
==========  ===========================  =========  =====================================

Both PLL settings come from ``ecppll`` and are recorded beside the instances
in ``rtl/top/gateway_top.v``.

=====  =====================================================  ========  =========
PLL    ecppll command                                         Dividers  VCO
=====  =====================================================  ========  =========
1      ``ecppll -i 50 -o 125 --clkout1 125 --phase1 90``      in 2,     625 MHz
       ``--clkout2 125 --phase2 180``                         fb 5,
                                                              out 5
2      ``ecppll -i 50 -o 90``                                 in 5,     630 MHz
                                                              fb 9,
                                                              out 7
=====  =====================================================  ========  =========

clk_sys_90 and clk_sdram have a fixed phase to clk_sys, so nextpnr times the
paths between these three as ordinary synchronous paths.

The SDRAM clock phase, 180 degrees (4.0 ns, two coarse and four fine steps
of the 625 MHz VCO), is the value that the SDRAM interface budget in the SDRAM
chapter asks for. That budget also sets the five-cycle read capture.

RGMII transmit uses clk_sys_90 for TXC with the PHY's transmit delay off, so
data launched on clk_sys edges are centered 2 ns from each TXC edge. Each
receive clock reaches its IDDRX1F cells over the primary network, and a
DELAYG on every data pin makes up for that insertion delay. The RGMII budget
in the budgets chapter gives the margins of both.

Resets
------

Each domain has a reset synchronizer (``cdc_reset_sync``). It asserts as
soon as any of its sources asserts, whether or not the clock runs, and
releases 16 cycles after the last source has gone, synchronously to its
own clock. The units use the result as a synchronous active-high reset.
The last two of the 16 stages are repeated once for each large unit (the
header unit, each lane, the parser, the SDRAM controller, each side of the
assemblers, the transmit MAC, the host port), and the small units share one
more copy. A single reset net across the device took 6 to 7 ns of routing
in a trial placement, while each copy is placed between the chain and its
own loads. Every copy releases in the same cycle.

clk_lane has a second synchronizer without CONTROL bit 9. It resets only the
header unit's record of the last picture started, which must outlive a soft
reset of the domain (see IDR pictures in the behavior chapter).

=========  ==========================================================
Domain     Reset sources
=========  ==========================================================
clk_host   board reset
clk_sys    board reset, PLL 1 not locked, CONTROL bit 8
clk_lane   board reset, PLL 2 not locked, CONTROL bit 9
rx_a       board reset, rx_a clock absent, CONTROL bit 10
rx_b       board reset, rx_b clock absent, CONTROL bit 11
=========  ==========================================================

Receive clock presence is measured in clk_sys. A three-bit counter runs on
the receive clock, and its top bit, which changes every four receive cycles,
crosses into clk_sys through a two-flop synchronizer. The clock counts as
absent after 15 clk_sys cycles (120 ns) without a change, and as present
again after 15 changes in a row. Only 125 MHz receive clocks count as
present, because a 25 MHz clock changes the bit only every 160 ns. The
presence flag is a clk_sys register, so a clk_sys reset also holds both
receive domains in reset.

Every FIFO and handshake between two domains holds each of its sides in
reset while the other side's reset, seen through a synchronizer, is
asserted, so both pointers restart together. A reset of one domain therefore
also empties the far side of every FIFO that it shares, and the far side
holds its valid or ready low until the reset has ended.

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table adds the crossing effects to the one in the interface chapter.

=========  ===================================================================
Domain     Effect of its reset alone
=========  ===================================================================
rx_a       The port A receive FIFO empties and the frame in progress is
           dropped whole. The parser sees no frames, so sources become late.
rx_b       Nothing visible, because port B receive frames are ignored.
clk_sys    The parser, rings, SDRAM controller, transmit MAC and the
           assemblers' output sides restart empty. The descriptor and header
           FIFOs, the release FIFO, the lanes' SDRAM read ports and both
           receive domains are reset with it. The header unit fails a
           header NAL unit that the reset cut, as it does a corrupt one.
           It also fails every source picture it holds at the reset, with
           none of its rows left, as a picture whose first slice failed:
           its tile shows filler and a live source turns corrupt until its
           next intra picture. The picture is not counted late. Rows
           already in the job queue have their source segments cut in the
           lanes (internal formats chapter, row job).
           The read ports drop every
           command and raise ``rd_abort`` for the lanes. A lane that holds a
           row then stops waiting for its words and finishes the row as
           filler from the segment it was reading, or from its next source
           segment, because its read commands were dropped. Each source segment
           cut this way fails as a decode fault does, so its source is
           corrupt until its next intra picture. The clk_sys counters restart
           from zero and the host sends the clk_sys registers again. Each
           assembler's input side sees the reset through its own
           synchronizer, drops every fragment from then on until the first
           fragment of an SPS, and asks the header unit for an IDR. The
           header unit makes the first picture of that mosaic whose headers
           and rows it begins after the request an IDR, which can be a
           picture that the timer started before the reset. An SPS
           comes only at an IDR and before all of its NAL units, and the
           assembler drops the rows of earlier pictures that the lanes still
           hand over after it, so port B restarts at an IDR whose every NAL
           unit came after the reset.
clk_lane   The header unit, lanes and assemblers' input sides restart, and
           the descriptor, header and release FIFOs and the lanes' SDRAM read
           ports are emptied from both sides. The host sends the clk_lane
           registers again and commits the shadow layout again as the reset
           ends, so the header unit starts from the last layout. Shadow
           writes made since the last commit take effect then too. The next
           mosaic picture of each mosaic is an IDR, and the clk_lane counters
           restart from zero.
clk_host   Board reset only, which resets every domain.
=========  ===================================================================

Host registers in other domains
-------------------------------

The host port keeps every register in clk_host. Two bundles go to the other
domains through ``cdc_handshake``, one word per bundle, whenever a register of
the bundle is written, a layout is committed, or the destination domain
leaves reset.

===========  =========  ==============================================================
Bundle       To         Content
===========  =========  ==============================================================
clk_sys      clk_sys    port A MAC, IP and UDP port, committed source enables (gated
                        by CONTROL.enable) and stream ids
clk_lane     clk_lane   PICTURE_PERIOD, LATE_J, port B addresses and ports, committed
                        mosaic stream ids
===========  =========  ==============================================================

The layout shadow does not go through a handshake. A write to LAYOUT_COMMIT
sets the pending flag, which reaches the header unit as ``layout_commit_req``
through a two-flop synchronizer. The host refuses shadow writes while the
flag is set, so the header unit may copy the shadow whenever it sees the
request. It toggles ``layout_commit_ack`` when it has taken the copy, and the
host clears the flag when it sees the toggle. The acknowledge goes through
one more flop than the clk_lane reset flag, so the drop of the acknowledge
in a clk_lane reset is never taken for a commit.

The header unit's row limits go to the parser, and its source status to the
host, through handshakes that repeat continuously.

Counter snapshots
~~~~~~~~~~~~~~~~~

Counters live in the domain of their events, in one counter bank per
domain: clk_sys for the receive, transmit and parser counters, clk_lane for
the mosaic, lane, lateness, decode and PICTURES counters. PICTURES belongs to
clk_lane because only the header unit knows when a picture's last row has
arrived with its picture header and SPS. A write to SNAPSHOT toggles a
request level that reaches each bank through a synchronizer.

A bank keeps its counts in a block RAM. Events go into small accumulators,
and a scanner folds one accumulator into its count each cycle, so a pass over
the bank takes 82 clk_sys or 66 clk_lane cycles. The accumulators come in two
sets that swap at the end of each pass, so a pass folds exactly the events
up to the swap. A snapshot is a pass that also writes the idle half of a
dual-clock snapshot RAM, after which the halves flip. The active half is the
acknowledge back to the host, which reads the half it last saw. SNAPSHOT
reads busy until both banks have answered or are in reset.

Every clk_lane counter and the MAC counters of the clk_sys bank count
exactly with an event every cycle. The 64 per-source counters of the clk_sys
bank have 2-bit accumulators and count exactly while no counter sees more
than three events in one 82-cycle pass. The parser gives at most two,
because a frame takes at least 62 header bytes and five states. The
per-source pulses of one cycle must all belong to one source, which holds
for the parser and the header unit, and the simulation stops on a violation
of either rule.

Clock crossings
---------------

Crossing registers carry names that the crossing check relies on.

===================  =========================================================
Name contains        Register
===================  =========================================================
``cdc_meta``         first flop of a synchronizer, the only register that
                     samples a signal of another domain
``cdc_hold``         handshake source register, unchanged while the request
                     crosses
``cdc_shadow``       host register that the host keeps unchanged while a
                     commit is pending
``cdc_reset_chain``  flops of a reset synchronizer
===================  =========================================================

The bound of a crossing depends on its kind. The bits of a Gray pointer must
arrive with less skew than one period of the clock that moves the pointer.
The destination period is not the bound: a pointer that steps every 8 ns,
sampled by the 11.1 ns clk_lane, shows a value that was never written if one
bit arrives 10 ns late, although 10 ns is less than the sampling period.
Handshake data must settle within one destination period, because the
request takes at least that long through its synchronizer. A shadow register
changes at least one QSPI word (640 ns at 12.5 MHz) before the request that
lets clk_lane read it, so its bound is far above any routed delay. We keep 25%
of margin on every bound.

``scripts/check_crossings.py`` finds every crossing in the synthesized
netlist, takes the delays from nextpnr's routed report, and fails on a
crossing that does not use a named register, on logic in front of a
synchronizer, on a bound that is not met, and on any difference from the
table below. Data kept in a dual-clock memory (FIFO storage, the assembler
frame RAM, the snapshot RAMs) crosses inside the memory, guarded by the
pointers or acknowledge listed here.

====================================================  ========  ========  ======  ==========
Crossing                                              From      To        Kind    Bound (ns)
====================================================  ========  ========  ======  ==========
``rx_a.crossing.write_gray_cdc_meta``                 rx_a      clk_sys   gray    6.0 skew
``rx_a.crossing.read_gray_cdc_meta``                  clk_sys   rx_a      gray    6.0 skew
``rx_b.crossing.write_gray_cdc_meta``                 rx_b      clk_sys   gray    6.0 skew
``rx_b.crossing.read_gray_cdc_meta``                  clk_sys   rx_b      gray    6.0 skew
``desc_fifo.write_gray_cdc_meta``                     clk_sys   clk_lane  gray    6.0 skew
``desc_fifo.read_gray_cdc_meta``                      clk_lane  clk_sys   gray    8.3 skew
``hdr_fifo.write_gray_cdc_meta``                      clk_sys   clk_lane  gray    6.0 skew
``hdr_fifo.read_gray_cdc_meta``                       clk_lane  clk_sys   gray    8.3 skew
``release_fifo.write_gray_cdc_meta``                  clk_lane  clk_sys   gray    8.3 skew
``release_fifo.read_gray_cdc_meta``                   clk_sys   clk_lane  gray    6.0 skew
``sdram.*.command_crossing.cdc_hold``                 clk_lane  clk_sys   hold    6.0
``sdram.*.data_fifo.write_gray_cdc_meta``             clk_sys   clk_lane  gray    6.0 skew
``sdram.*.data_fifo.read_gray_cdc_meta``              clk_lane  clk_sys   gray    8.3 skew
``assembler_*.write_gray_cdc_meta``                   clk_lane  clk_sys   gray    8.3 skew
``assembler_*.read_gray_cdc_meta``                    clk_sys   clk_lane  gray    6.0 skew
``sys_config.crossing.cdc_hold``                      clk_host  clk_sys   hold    6.0
``lane_config.crossing.cdc_hold``                     clk_host  clk_lane  hold    8.3
``limit_crossing.cdc_hold``                           clk_lane  clk_sys   hold    6.0
``status_crossing.cdc_hold``                          clk_lane  clk_host  hold    15.0
``host.*_cdc_shadow``                                 clk_host  clk_lane  shadow  480
``sync_commit.cdc_meta``                              clk_host  clk_lane  level
``presence_*.sync_toggle.cdc_meta``                   *         clk_sys   level
``host.sync_pair*.sync_rx.cdc_meta``                  clk_sys   clk_host  level
``*_counters.sync_half.cdc_meta``                     *         clk_host  level
``*.sync_request.cdc_meta``                           *         *         level
``*.sync_ack.cdc_meta``                               *         *         level
``*reset*.cdc_meta``                                  *         *         level
``*rst*.cdc_meta``                                    *         *         level
``reset_sys*cdc_reset_chain*``                        clk_host  clk_sys   reset
``reset_lane*cdc_reset_chain*``                       clk_host  clk_lane  reset
``reset_rx_*cdc_reset_chain*``                        *         *         reset
====================================================  ========  ========  ======  ==========

The single-bit rows cover families because synthesis merges synchronizers
that sample the same signal in the same domain, so which instance name
survives is not fixed. The pins (QSPI, MDIO, board reset) and the PLL lock
outputs are asynchronous inputs, sampled through the same synchronizers, and
are not crossings between clock domains.
