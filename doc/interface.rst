Interface
=========

This chapter describes what is seen at the gateway's pins and registers. The
pin numbers and banks are in the pin and bank plan (``doc/pins.rst``).

Ports
-----

=================  =====  =======  =============================================
Port               Dir    Width    Function
=================  =====  =======  =============================================
clk_50             in     1        50 MHz board oscillator
board_reset_n      in     1        board reset, active low, asynchronous
rgmii_a_rxc        in     1        port A receive clock, 125 MHz
rgmii_a_rx_ctl     in     1        port A RX_CTL (DDR: RX_DV, RX_ER xor RX_DV)
rgmii_a_rxd        in     4        port A receive data, DDR
rgmii_a_txc        out    1        port A transmit clock, 125 MHz
rgmii_a_tx_ctl     out    1        port A TX_CTL (idle only)
rgmii_a_txd        out    4        port A transmit data (idle only)
rgmii_b_rxc        in     1        port B receive clock
rgmii_b_rx_ctl     in     1        port B RX_CTL (received frames are ignored)
rgmii_b_rxd        in     4        port B receive data
rgmii_b_txc        out    1        port B transmit clock, clk_sys_90
rgmii_b_tx_ctl     out    1        port B TX_CTL
rgmii_b_txd        out    4        port B transmit data, DDR
phy_mdc            out    1        MDIO clock, 2.5 MHz, both PHYs
phy_mdio           inout  1        MDIO data
phy_reset_n        out    1        both PHYs, low while CONTROL.phy_reset is set
sdram_clk          out    1        SDRAM clock, 125 MHz, shifted phase
sdram_cke          out    1
sdram_cs_n         out    1
sdram_ras_n        out    1
sdram_cas_n        out    1
sdram_we_n         out    1
sdram_ba           out    2
sdram_a            out    13
sdram_dq           inout  16
sdram_dqm          out    2
qspi_sclk          in     1        host clock, at most 12.5 MHz, mode 0
qspi_cs_n          in     1        host chip select, active low
qspi_io            inout  4        host data
host_irq_n         out    1        interrupt, active low, open-drain style
=================  =====  =======  =============================================

QSPI protocol
-------------

Every phase uses all four data lines, most significant nibble first. The host
drives data while SCLK is low and the gateway samples it on the rising edge.
The gateway changes read data two to three clk_host cycles (40 to 60 ns) after
the rising edge on which the host sampled the previous nibble, which at
12.5 MHz is after the falling edge. A transaction is:

#. command byte (2 clocks): 0x02 write, 0x0B read; any other value makes the
   gateway ignore the rest of the transaction,
#. word address (16 bits, 4 clocks),
#. for a read, 4 turnaround clocks during which the gateway does not drive,
#. data words of 32 bits (8 clocks each) for as long as CS# stays low, the
   address incrementing after each word.

A write takes effect when the word's eighth nibble has been sampled. A word
cut short by CS# going high is discarded. The first read word is the
register's value in the clk_host cycle after the address is complete, and each
following word is read in the cycle in which the gateway starts to send the
word before it.
The gateway drives ``qspi_io`` only during the data phase of a read and
releases it within one clk_host cycle of CS# going high.

Because the host domain samples SCLK at 50 MHz, SCLK high and low times must
each be at least 40 ns, and CS# must stay high for at least 40 ns between
transactions.

Register map
------------

Registers are 32 bits at word addresses. Reserved bits read as zero and
ignore writes. Addresses not listed read as zero.

General
~~~~~~~

=======  ==================  ====  ==============================================
Address  Name                Type  Content
=======  ==================  ====  ==============================================
0x000    ID                  RO    0x4D4F5341
0x001    VERSION             RO    0x00010000
0x002    CONTROL             RW    bit 0 enable, bit 1 phy_reset, bits 11:8 soft
                                   reset of clk_sys, clk_lane, rx_a, rx_b
0x003    STATUS              RO    bit 0 PLL 1 lock, bit 1 PLL 2 lock, bits 3:2
                                   rx_a and rx_b clock present, bits 11:8 domain
                                   in reset (clk_sys, clk_lane, rx_a, rx_b),
                                   bit 16 layout commit pending, bit 17 a shadow
                                   write was refused since the last read
0x004    IRQ_STATUS          W1C   bit 0 source state changed, bit 1 layout
                                   committed, bit 2 counter snapshot taken
0x005    IRQ_ENABLE          RW    as IRQ_STATUS; host_irq_n is low while any
                                   enabled status bit is set
0x008    PICTURE_PERIOD      RW    clk_lane cycles, default 3,000,000
0x009    LATE_J              RW    clk_lane cycles, default 450,000 (5 ms)
=======  ==================  ====  ==============================================

While the enable bit is 0 the parser takes no source. A soft-reset bit holds
its domain in reset while it is 1. The soft reset of clk_host does not exist,
because the register port would reset itself.

Network
~~~~~~~

=======  ==================  ====  ==============================================
Address  Name                Type  Content
=======  ==================  ====  ==============================================
0x010    A_MAC_HIGH          RW    bits 15:0 port A MAC address bytes 0..1
0x011    A_MAC_LOW           RW    port A MAC address bytes 2..5
0x012    A_IP                RW    port A IPv4 address
0x013    A_UDP               RW    bits 15:0 port A UDP port, default 5004
0x018    B_MAC_HIGH          RW    port B source MAC bytes 0..1
0x019    B_MAC_LOW           RW    port B source MAC bytes 2..5
0x01A    B_IP                RW    port B source IPv4 address
0x01B    B_UDP               RW    bits 15:0 port B source UDP port
0x01C    B_DEST_MAC_HIGH     RW    destination MAC bytes 0..1
0x01D    B_DEST_MAC_LOW      RW    destination MAC bytes 2..5
0x01E    B_DEST_IP           RW    destination IPv4 address
0x01F    B_DEST_UDP          RW    bits 15:0 mosaic 0 port, bits 31:16 mosaic 1
0x020    MDIO_COMMAND        RW    bit 31 start (reads 1 while busy), bit 30
                                   read, bits 29:25 PHY address, bits 24:20
                                   register, bits 15:0 write data
0x021    MDIO_DATA           RO    bits 15:0 read data, bit 16 valid
=======  ==================  ====  ==============================================

Network registers are sampled by the receive parser and the packetizer at the
start of each frame, through the register synchronizer described in the clock
and reset plan, so a change applies from a frame boundary.

PHY setup
~~~~~~~~~

Both RGMII ports expect the PHY to add its clock delay on receive and not on
transmit. The PHY must send RXC shifted by about 2 ns against RXD and RX_CTL
(RGMII-ID on receive). The gateway already places each TXC edge 2 ns after
the data change, so the PHY must sample TXD and TX_CTL as they arrive. The
RGMII budget in the budgets chapter derives both. Many PHYs take these modes
from strap pins, so the host writes them after every PHY reset (CONTROL bit
1) and before it sets CONTROL bit 0. Both PHYs get the same setting.

We assume a TI DP83867 on the board. Its modes are in extended registers,
which the host reaches through REGCR (0x0D) and ADDAR (0x0E).

=========  =======  ===========================================================
Register   Address  Setting
=========  =======  ===========================================================
RGMIICTL   0x0032   bit 0 (receive clock delay) 1, bit 1 (transmit clock delay)
                    0, bit 7 (RGMII enable) 1, other bits as read
RGMIIDCTL  0x0086   0x0077: bits 3:0 give 2.00 ns of receive delay, bits 7:4
                    are unused while the transmit delay is off
=========  =======  ===========================================================

An extended write is four MDIO writes to the PHY: REGCR 0x001F, ADDAR the
register address, REGCR 0x401F, ADDAR the value. An extended read ends with a
read of ADDAR instead. For the PHY at address 1 the writes of RGMIIDCTL are
these MDIO_COMMAND values, each issued once the one before has finished:

=============  ==================
MDIO_COMMAND   Effect
=============  ==================
0x82D0001F     REGCR = 0x001F
0x82E00086     ADDAR = 0x0086
0x82D0401F     REGCR = 0x401F
0x82E00077     RGMIIDCTL = 0x0077
=============  ==================

A PHY without a receive delay needs about 2 ns of extra trace on RXC
instead.

Layout
~~~~~~

The layout registers are shadow registers. A write to LAYOUT_COMMIT asks for
the shadow copy to become active at the next picture boundary.

=============  ==================  ====  ========================================
Address        Name                Type  Content
=============  ==================  ====  ========================================
0x040 + 2m     MOSAIC_CONFIG       RW    bit 0 enable, bits 15:8 width in
                                         macroblocks (1..240), bits 23:16
                                         height in macroblocks (1..136)
0x041 + 2m     MOSAIC_OUTPUT       RW    bits 4:0 crop bottom lines, bits
                                         15:8 output stream id
0x07F          LAYOUT_COMMIT       RW    write 1 to request; reads bit 0
                                         pending
0x080 + 2s     SOURCE_CONFIG       RW    bit 0 enable, bit 1 mosaic id, bits
                                         15:8 stream id
0x081 + 2s     SOURCE_TILE         RW    bits 7:0 tile x, 15:8 tile y, 23:16
                                         width, 31:24 height, in macroblocks
=============  ==================  ====  ========================================

``m`` is the mosaic (0, 1) and ``s`` the source (0..15). While a commit is
pending, writes to the shadow registers are refused: they change nothing and
set STATUS bit 17. A commit is also requested each time clk_lane leaves
reset, power-up included, so the header unit starts again from the shadow
layout. A layout is committed at the picture boundary whatever its content;
a source whose SPS size differs from its tile, or whose tile leaves its mosaic
or overlaps another, is shown as skip filler and its state reads
"mismatch". A change of a mosaic's size or enable makes that mosaic's next
picture an IDR.

Sources and counters
~~~~~~~~~~~~~~~~~~~~

=============  ==================  ====  ========================================
Address        Name                Type  Content
=============  ==================  ====  ========================================
0x100 + s      SOURCE_STATUS       RO    bits 2:0 state (0 disabled, 1 waiting
                                         for intra, 2 live, 3 late, 4 corrupt,
                                         5 mismatch), bits 31:16 last complete
                                         picture number
0x200          SNAPSHOT            RW    write 1 to take a snapshot; reads bit
                                         0 busy
0x210          RX_A_FRAMES         RO    frames received with a good FCS
0x211          RX_A_FCS_ERRORS     RO    frames with a bad FCS, RX_ER, or a
                                         length outside 64..1,522 bytes
0x212          RX_A_DROPPED        RO    frames lost to a full receive FIFO
                                         or cut by an rx_a reset
0x213          RX_A_FILTERED       RO    frames not addressed to the gateway
0x214          TX_B_FRAMES         RO
0x215          MOSAIC0_PICTURES    RO    mosaic pictures whose picture header
                                         has been sent
0x216          MOSAIC1_PICTURES    RO
0x217          LANE_BINS           RO    bins decoded by all lanes
0x218          LANE_BUSY_CYCLES    RO    lane cycles with a row job, all lanes
0x220 + s      SEQUENCE_GAPS       RO
0x230 + s      CRC_ERRORS          RO
0x240 + s      OVERSIZE            RO    pictures or rows over the contract
0x250 + s      LATE_PICTURES       RO
0x260 + s      RING_OVERFLOWS      RO
0x270 + s      PICTURES            RO    complete pictures received, as in
                                         the behavior chapter's counter table
0x280 + s      DECODE_ERRORS       RO
=============  ==================  ====  ========================================

A mosaic picture's header carries capture_time, so it is sent once a source
picture header of that picture has arrived, and at the picture's deadline when
none has. A picture that the timer started while every source is silent is
therefore counted at its deadline.

RX_A_FRAMES counts every frame with a good FCS, also those that
RX_A_DROPPED then counts. For a source slice that fails in a lane, the
LANE_BINS count is free, because the lane may decode a few bins past the
failing element before it stops.

Counters are 32 bits and wrap. The host reads only snapshots: a write to
SNAPSHOT copies every counter at one instant of its own domain, and SNAPSHOT
reads 1 until the copies of all domains have arrived. A counter read while
its counter runs therefore returns the value of the last snapshot. A read of
a snapshot register while a snapshot is being taken returns either the old or
the new value of that register, and the order is free.

Where requests meet
-------------------

=========================================  ========================================
Case                                       Outcome
=========================================  ========================================
two lanes' fragments for one assembler     round robin between lanes, whole
                                           fragments; the order is free
host write during a layout commit          refused, STATUS bit 17 set
counter read while it counts               the snapshot value
parser writes and lane reads in one ring   writes first; a lane reads only
                                           NAL units whose descriptor was issued
transfer offered to a port whose domain    not accepted: the port holds its
is in reset                                ready low, and a frame on an RGMII
                                           input is dropped whole
access in the first cycle after a reset    accepted normally
MDIO command while MDIO is busy            ignored
write to SNAPSHOT while busy               ignored
=========================================  ========================================

What each domain's reset does
-----------------------------

=========  ===================================================================
Domain     Effect of its reset alone
=========  ===================================================================
rx_a       port A frames are dropped; the parser sees no frames and the
           sources become late; the rest runs
rx_b       nothing visible (port B receive is unused)
clk_sys    parser, rings, SDRAM controller, packetizers and transmit MAC
           restart empty; every source picture that the gateway holds or
           receives in part is lost, its tile shows filler, and a live
           source turns corrupt and rejoins at its next intra picture; the
           lanes stall on their fetches and finish rows as filler from the
           source segment they were reading, and each source segment cut
           this way counts in DECODE_ERRORS; port B then sends nothing until
           the next IDR of each mosaic, which is the first picture whose
           headers and rows the header unit begins after the reset, so no
           picture that the reset cut reaches port B in part or is referred
           to
clk_lane   pictures in flight are aborted; the next mosaic picture of each
           mosaic is an IDR with intra filler for every source until its
           next intra picture
clk_host   by board reset only; registers return to their defaults
=========  ===================================================================
