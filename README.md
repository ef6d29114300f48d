# Mosaic gateway

An FPGA gateway for the LFE5U-85F (speed grade 8, CABGA554) that takes up to
16 camera streams in our H.264-like format on one gigabit Ethernet port and
sends one or two mosaics of up to 3840 x 2176 on a second port, without
reconstructing pixels. Six lanes at 90 MHz arithmetic-decode each source row,
rewrite the syntax that changes at tile seams, and arithmetic-encode the
mosaic row again.

The specification is in `doc/` (start at `doc/index.rst`). The Python model
in `model/mosaic/` is bit-exact and defines the format.

## Test command

    make test

CI runs `.ci/run`, which installs what is missing (Debian packages, a Python
virtual environment with pytest) and then runs `make test`: RTL lint, the
table and case reproducibility checks, the model tests, the unit
testbenches, the short top-level testbench, synthesis of the whole design
with `synth_ecp5` and device packing with `nextpnr-ecp5 --pack-only`.

Outside CI:

| Target | What it does |
|---|---|
| `make release` | synthesis, place and route on seeds 1 to 4, routed crossing and timing checks, bitstream (`flow/pnr.sh`) |
| `make ooc` | out-of-context timing of the lane halves at 120 MHz |
| `make cases-full` | full-length cases (16 sources, 60 pictures) under `build/` |
| `make model` | Murphi models of the transport and the lane wavefront (`formal/`) |

`build/` holds every generated file and may be a link to a cache folder.

STATUS
