Mosaic gateway specification
============================

The gateway takes up to 16 camera streams on Ethernet port A and sends one
or two mosaic pictures, each up to 3840 x 2176 (cropped to 2160 lines), on
port B. It never reconstructs a pixel. Each source slice is arithmetic
decoded, the syntax that changes where its tile meets another tile is
rewritten, and the result is arithmetic encoded again into the mosaic's
slice. The device is an LFE5U-85F, speed grade 8, in the CABGA554 package.

A mosaic row is the unit of work. Six identical lanes at 90 MHz take the
mosaic rows in turn: lane k codes rows k, k+6, k+12 and so on, walking each
row's tile segments from left to right. A lane decodes a source segment in
the source's own view of its neighbors, passes each macroblock's content
through a small syntax buffer, and encodes it in the mosaic's view. Because
the format lets syntax see across slice boundaries, a lane needs the row
above, which the previous lane has just coded. Each lane therefore keeps a
neighbor-row store that the next lane reads, and a simple start rule keeps
the lanes in a wavefront.

.. code-block:: text

   port A -> RGMII RX -> MAC -> stream parser -> SDRAM rings (16 x 2 MB)
                                     |                    |
                                     v                    v
                             header unit ----row jobs--> lanes 0..5 --+
                                     |                  (decode,      |
                                     |                   rewrite,     |
                                     |                   encode)      |
                                     +----mosaic headers--+           |
                                                          v           v
                                                 mosaic assemblers 0, 1
                                                          |
                                             TX MAC -> RGMII TX -> port B

Chapters
--------

========================  ====================================================
Chapter                   Content
========================  ====================================================
format.rst                the bitstream, the arithmetic coder and its tables
contract.rst              what a source must keep to, lateness and rejoin
transport.rst             datagrams, fragment header, output order
behavior.rst              rows, lanes, filler, slice types, errors, layouts
internal.rst              records between the units
interface.rst             ports, QSPI, register map, resets seen from outside
clocks.rst                clocks, resets and every clock crossing
pins.rst                  pin and bank plan
sdram.rst                 SDRAM controller, rings and interface timing
budgets.rst               rates, latency, bandwidth and memory sizes
protocols.rst             Murphi models of the transport and the wavefront
design_review.rst         review findings and the tests that cover them
verification.rst          testbenches, cases and what each one shows
========================  ====================================================
