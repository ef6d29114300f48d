#!/usr/bin/env python3
"""Header unit stimulus and expected jobs from a model test case.

usage: make_stimulus.py CASE_DIR OUT_DIR [--reset-at PICTURE]

The case's port A frames and register program are replayed through the model.
The model's stream parser is watched so that each NAL unit becomes the
descriptor (and header bytes) that the stream parser hands to the header unit,
at the frame's end time. The model's row jobs, mosaic header NAL units, decode
errors and counters become the expected results.
"""

import argparse
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(root, "model"))

from mosaic import gateway as gw  # noqa: E402
from mosaic.bits import DecodeError  # noqa: E402
from mosaic.headers import check_crc  # noqa: E402
from mosaic.schedule import row_limit_bins  # noqa: E402

LANE_HZ = 90e6
# the stream parser and the clock crossing, seen from the header unit
PARSER_DELAY = 2e-6
RING_BYTES = 1 << 21
SLICES = (1, 5)


def cycles(seconds):
    return max(0, int(round(seconds * LANE_HZ)))


def read_frames(path):
    frames = []
    wire = 0.0
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        gap, data = line.split()
        data = bytes.fromhex(data)
        wire += (int(gap) + 8 + len(data)) * 8e-9
        frames.append(gw.TimedFrame(wire, data))
    return frames


def read_registers(path, frames):
    writes = []
    time = -1.0
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "write":
            writes.append(gw.RegisterWrite(time, int(words[1], 16), int(words[2], 16)))
        elif words[0] == "wait_frame":
            time = frames[int(words[1])].time
    return writes


class Recorder:
    """Descriptors as the stream parser would send them, by source."""

    def __init__(self):
        self.events = []
        self.slices = {}

    def descriptor(self, time, source, corrupt, header, nal_type, picture, row, addr, length,
                   data=b""):
        word = (source | corrupt << 4 | header << 5 | nal_type << 6 | (picture & 0xFFFF) << 11
                | (row & 0xFF) << 27 | addr << 35 | length << 58)
        self.events.append((time + PARSER_DELAY, "D", word, data))


recorder = Recorder()


class WatchedParser(gw.SourceParser):
    def __init__(self, index):
        super().__init__(index)
        self.allocation = 0
        self.time = 0.0

    def fail(self, number, time, reason):
        if self.nal is not None and reason in ("gap", "order", "oversize"):
            self.nal["hit"] = True
        super().fail(number, time, reason)

    def slice_start(self, header, time):
        before = self.counters.oversize
        super().slice_start(header, time)
        nal = self.nal
        nal["addr"] = self.allocation
        self.allocation = (self.allocation + ((header.nal_length + 3) & ~3)) % RING_BYTES
        if self.counters.oversize != before:
            nal["hit"] = True

    def fragment(self, header, payload, time):
        self.time = time
        open_before = self.nal
        refused = self.nal is None and not self.resync and header.offset != 0
        gap = (not self.resync and self.expected is not None and header.sequence != self.expected
               and open_before is None and self.last_picture is not None)
        if gap:
            # a gap after the last NAL unit ended: a corrupt descriptor for that picture
            pic = self.pictures.get(self.last_picture)
            if pic is not None and pic.fail_time is None and pic.complete_time is None:
                recorder.descriptor(time, self.index, 1, 0, 1, self.last_picture, 0,
                                    self.allocation, 0)
        super().fragment(header, payload, time)
        if open_before is not None and self.nal is not open_before and not open_before.get("done"):
            first = open_before["header"]
            if first.nal_type in SLICES:
                # the parser reports an abandoned slice as a corrupt descriptor
                recorder.descriptor(time, self.index, 1, 0, first.nal_type, first.picture,
                                    first.row, open_before["addr"], first.nal_length)
        if refused:
            # a NAL unit refused at its first fragment
            slice_nal = header.nal_type in SLICES
            recorder.descriptor(time, self.index, 1, int(not slice_nal), header.nal_type,
                                header.picture, header.row, self.allocation if slice_nal else 0, 0)

    def nal_end(self, first, data, time):
        nal = self.nal_record
        nal["done"] = True
        if first.nal_type in SLICES:
            try:
                check_crc(data)
                bad = False
            except DecodeError:
                bad = True
            corrupt = int(bad or nal.get("hit", False))
            recorder.descriptor(time, self.index, corrupt, 0, first.nal_type, first.picture,
                                first.row, nal["addr"], first.nal_length)
            recorder.slices[(self.index, first.picture, first.row)] = (nal["addr"], first.nal_length)
        else:
            recorder.descriptor(time, self.index, int(nal.get("hit", False)), 1, first.nal_type,
                                first.picture, 0, 0, len(data), data)
        super().nal_end(first, data, time)


# nal_end runs after self.nal is cleared, so the parser keeps the last NAL record
def _set_nal(self, value):
    if value is not None:
        self.__dict__["nal_record"] = value
    self.__dict__["nal"] = value


def _get_nal(self):
    return self.__dict__.get("nal")


WatchedParser.nal = property(_get_nal, _set_nal)

decode_errors = []
_original_decode = gw.Gateway.decode_picture


def _decode_picture(self, s, pic, barrier):
    rows = _original_decode(self, s, pic, barrier)
    for r, row in enumerate(rows):
        if row.error:
            decode_errors.append((s, pic.number, r))
    return rows


gw.Gateway.decode_picture = _decode_picture
gw.SourceParser = WatchedParser


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case")
    parser.add_argument("out")
    args = parser.parse_args()

    frames = read_frames(os.path.join(args.case, "frames.txt"))
    writes = read_registers(os.path.join(args.case, "registers.txt"), frames)
    gateway = gw.Gateway()
    gateway.parsers = [WatchedParser(s) for s in range(gw.SOURCES)]
    gateway.replay(frames, writes)
    gateway.build()

    os.makedirs(args.out, exist_ok=True)
    events = list(recorder.events)
    for w in writes:
        events.append((max(w.time, 0.0), "W", w.address, w.value))
    for s, number, r in decode_errors:
        addr, _ = recorder.slices[(s, number, r)]
        events.append((0.0, "L", s, addr))
    events.sort(key=lambda e: (e[0], {"W": 0, "L": 1, "D": 2}[e[1]]))
    end = max(e[0] for e in events)
    period = gateway.registers.seconds(gw.PICTURE_PERIOD)
    late = gateway.registers.seconds(gw.LATE_J)

    with open(os.path.join(args.out, "stimulus.txt"), "w") as out:
        for event in events:
            if event[1] == "W":
                out.write(f"W {cycles(event[0])} {event[2]:x} {event[3]:x}\n")
            elif event[1] == "L":
                out.write(f"L 0 {event[2]:x} {event[3] >> 2:x}\n")
            else:
                data = event[3]
                out.write(f"D {cycles(event[0])} {event[2]:x} {len(data)} "
                          f"{data.hex() if data else '0'}\n")
        out.write(f"T {cycles(end + 3 * (period + late))}\n")

    # barriers as the model keeps them, for the reference window of each row
    barriers = {}
    with open(os.path.join(args.out, "expected.txt"), "w") as out:
        out.write(f"F {gateway.first_picture} {gateway.last_picture}\n")
        for picture in gateway.pictures:
            layout = gateway.layouts[picture.number]
            for s, outcome in picture.outcomes.items():
                pic = gateway.parsers[s].pictures.get(picture.number)
                if outcome.use in ("live", "rejoin") and pic is not None and pic.intra:
                    barriers[s] = picture.number
            for job in picture.jobs:
                width = sum(seg.width for seg in job.segments)
                out.write(f"J {job.g} {job.lane} {job.mosaic} {job.y} {job.picture & 0xFFFF} "
                          f"{int(job.idr)} {len(job.segments)} {width}\n")
                for seg in job.segments:
                    addr = length = first = second = 0
                    if seg.kind == gw.SOURCE:
                        row = job.y - layout.sources[seg.source].y
                        addr, length = recorder.slices[(seg.source, job.picture, row)]
                        pic = gateway.parsers[seg.source].pictures[job.picture]
                        barrier = barriers.get(seg.source)
                        if pic.intra:
                            reference = 0
                        elif barrier is None:
                            reference = 3
                        else:
                            reference = min(3, job.picture - 1 - barrier)
                        bins = row_limit_bins(pic.sps.height_in_mbs)
                        first = (pic.pps.pic_init_qp | (pic.pps.num_ref_idx_l0_default - 1) << 6
                                 | (pic.sps.max_num_ref_frames - 1) << 8 | reference << 10
                                 | int(pic.intra) << 12 | pic.pps.pic_parameter_set_id << 13
                                 | row << 18 | (bins >> 16) << 26)
                        second = (job.picture & 0xFFFF) | (bins & 0xFFFF) << 16
                    word = (seg.x0 | seg.width << 8 | seg.kind << 16 | seg.source << 18
                            | int(seg.tile_top) << 22 | int(seg.no_reference) << 23 | addr << 24
                            | length << 47)
                    out.write(f"S {word:016x} {first:08x} {second:08x}\n")
        for nal in gateway.output:
            if nal.nal_type in (7, 8, 9):
                out.write(f"N {nal.mosaic} {nal.picture & 0xFFFF} {nal.nal_type} {len(nal.data)} "
                          f"{nal.data.hex()}\n")
        final = {}
        for picture in gateway.pictures:
            for s, outcome in picture.outcomes.items():
                final[s] = outcome.state
        for s, counters in enumerate(gateway.counters()):
            state = final.get(s, -1)
            out.write(f"C {s} {counters.late_pictures} {counters.decode_errors} {counters.pictures} "
                      f"{state}\n")
    print(f"{len(recorder.events)} descriptors, {sum(len(p.jobs) for p in gateway.pictures)} jobs, "
          f"{len(decode_errors)} decode errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
