Verification
============

The Python model is the reference. It writes every test case from fixed
seeds, and every testbench compares the RTL with it, either bit for bit or
through the mosaic decoder's per-tile check. Each check prints a closing
"N passed, M failed" line and fails when it cannot run.

Checks in ``make test``
-----------------------

==============================  ================================================
Check                           What it shows
==============================  ================================================
lint                            Verilator -Wall on the whole top level
flow-check                      the LPF is what ``scripts/pinplan.py`` writes
                                from the Trellis database; every clock has its
                                frequency; device and tool options are as
                                specified (``scripts/check_flow.py``)
tables-check, cases-check       generated tables and committed cases regenerate
                                byte for byte
model-test                      about 700 pytest cases written from the format,
                                contract, transport and behavior chapters
tb/eth                          receive with drifting clocks, FCS, filtering,
                                parser faults of every kind, assembler, transmit
tb/sdram                        controller against a reference with 16 writers
                                and six readers at 90 and 166 MHz, resets; the
                                SDRAM model's 22 timing checks each fire once,
                                and its contents survive a CKE drop only
                                within the refresh period
tb/host                         QSPI protocol, registers, refused writes during
                                a commit, snapshots, MDIO, IRQ, first-cycle
                                access after reset
tb/header                       row jobs and mosaic headers of every case
                                against the model, word for word; the job
                                queue alone against a reference queue with
                                random lane stalls, cuts and a reset; the row
                                bit and slice bin limits of every source
                                height
tb/lane_dec                     every record word of the decode half against
                                the model, error segments, forwarding assertion
tb/lane                         encode half bit for bit; six chained lanes with
                                store-order assertions (R1), including a narrow
                                mosaic below a wide one, a mid-run reset and a
                                read port abort while a lane waits for words;
                                job words that the queue cut, whose segments
                                must be filler from the first column, read
                                nothing and be reported 12 cycles apart; the
                                decode half at chosen slice bin limits, one
                                bin over or exactly at an end_of_slice_flag,
                                some of them above 65,535
top level                       the CI set (4x4 grid, single 1080p source, two
                                mosaics), a stall, a lost datagram, a CRC
                                error, a QP step at a seam, a source failing
                                inside an IDR row, a soft reset of each domain
                                in mid-traffic, a four-state Icarus run after
                                reset, a run whose wrong register
                                expectation must fail it, and the 22 cases
                                with register expectations: silent sources,
                                a commit during silence, rejoins within and
                                after start(N) + J (one of them wide), a
                                mismatched source's rejoin in two orders,
                                stalls of live sources, 32 segments a row,
                                PICTURES on time and late, two reports of one
                                lane, a clk_lane reset in flight, the port B
                                latency of joins and stops (one with a
                                clk_lane reset), five clk_sys resets (during a
                                fetch, cutting a picture header, with rows
                                lost, behind a waiting picture, and with a
                                second source's rows in the job queue, which
                                must fail without a read and count in
                                DECODE_ERRORS), three tiles that move at one
                                commit, and slices of 68-row sources one bin
                                over their limit of 10,980 at a middle column
                                and in a tile's last row, beside two at the
                                limit that must be used whole
synth, pack                     the whole design through synth_ecp5 and
                                nextpnr packing; the LUT overflow is listed
mutants                         planted faults (tests/mutants.tsv), drawn at
                                random or written by hand, in copies of the
                                RTL, the constraints and the flow must each be
                                caught
==============================  ================================================

Outside CI
----------

``make -f tb/top/top.mk CASE=all`` runs every case at the top level.
``make coverage`` runs every case and the four reset runs with a
line-coverage model and judges the RTL's lines against 90 %.
``make -f tb/top/top.mk rate`` writes two cases at the source encoder's
highest load (16 sources of 960 x 544, a mixed IDR and P case and an intra
period), checks port B bit for bit and measures lane efficiency and L per
picture (scripts/lane_efficiency.py, runs/rate-runs.md).
``make model`` runs the Murphi models of the transport and the wavefront
(doc/protocols.rst). ``make ooc`` times each unit alone. ``make release``
places and routes the whole design on four seeds and checks timing, hold and
every crossing's routed skew, and draws a placement picture.
``make netlist-smoke`` runs the synthesized netlist in place of the RTL in
the top-level testbench on the qp_seam case and checks port B bit for bit
(tb/netlist/README.rst). Our own models of the ECP5 logic cells are first
compared with the RTL on a small probe design.

Not yet run
-----------

* Rate runs at the contract's full load and for 60 pictures. The source
  encoder stops near 455 kbit and 1.13 bins per bit, about 70 % of the
  bins that the contract allows.
