"""Random command streams for enc_engine and the slice bytes the model makes of them."""

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from mosaic.bits import BitWriter  # noqa: E402
from mosaic.cabac import PyEncoder  # noqa: E402

OP_REGULAR, OP_BYPASS, OP_TERMINATE, OP_RAW, OP_START, OP_INIT = range(6)


def command(op, payload):
    return (op << 21) | payload


def slice_commands(rng, slice_class, qp, bins, style):
    """One slice: header bits, coder start, bins, terminating flush."""
    commands = [command(OP_INIT, (slice_class << 6) | qp)]
    header = BitWriter()
    for _ in range(rng.randint(1, 6)):
        length = rng.randint(1, 16)
        value = rng.getrandbits(length)
        header.u(length, value)
        commands.append(command(OP_RAW, (length << 16) | value))
    commands.append(command(OP_START, 0))
    header.align(1)
    data = bytearray(header.bytes())

    encoder = PyEncoder()
    encoder.init_contexts(slice_class, qp)
    favored = [rng.random() < 0.5 for _ in range(512)]
    for _ in range(bins):
        kind = rng.random()
        if style == "runs" and kind < 0.6 or style == "longrun":
            # pick the bypass bin that leaves the low in the middle half, which
            # grows the outstanding count
            low2 = encoder.low << 1
            b = 1 if 512 <= low2 + encoder.range < 1024 else 0
            encoder.encode_bypass(b)
            commands.append(command(OP_BYPASS, b))
        elif kind < 0.75:
            ctx = rng.choice(range(0, 276)) if style == "spread" else rng.choice(range(40, 48))
            b = favored[ctx] if rng.random() < 0.85 else not favored[ctx]
            b = int(b)
            encoder.encode_decision(ctx, b)
            commands.append(command(OP_REGULAR, (ctx << 1) | b))
        elif kind < 0.9:
            b = rng.getrandbits(1)
            encoder.encode_bypass(b)
            commands.append(command(OP_BYPASS, b))
        else:
            encoder.encode_terminate(0)
            commands.append(command(OP_TERMINATE, 0))
    encoder.encode_terminate(1)
    commands.append(command(OP_TERMINATE, 1))
    data += encoder.finish()
    crc = zlib.crc32(bytes(data)) & 0xFFFFFFFF
    data += crc.to_bytes(4, "little")
    return commands, bytes(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slices", type=int, default=24)
    parser.add_argument("--long-run", type=int, default=0,
                        help="bins of one extra slice that keeps the outstanding count growing")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    commands = []
    expected = []
    styles = ["local", "spread", "runs"]
    for index in range(args.slices):
        slice_class = rng.choice([0, 1])
        qp = rng.choice([0, 12, 26, 37, 51, 63])
        bins = rng.choice([1, 5, 60, 400, 3000])
        more, data = slice_commands(rng, slice_class, qp, bins, styles[index % 3])
        commands += more
        expected.append(data)
    if args.long_run:
        more, data = slice_commands(rng, 1, 30, args.long_run, "longrun")
        commands += more
        expected.append(data)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "engine_commands.hex"), "w") as handle:
        handle.write(f"{len(commands):06x}\n")
        for word in commands:
            handle.write(f"{word:06x}\n")
    with open(os.path.join(args.out, "engine_expected.hex"), "w") as handle:
        handle.write(f"{sum(len(d) for d in expected):05x}\n")
        for data in expected:
            for i, byte in enumerate(data):
                last = 1 if i == len(data) - 1 else 0
                handle.write(f"{(last << 8) | byte:03x}\n")
    print(f"{len(commands)} commands, {sum(len(d) for d in expected)} bytes, {len(expected)} slices")


if __name__ == "__main__":
    main()
