"""Test-case writer: source streams, port A frames, register program, expected mosaics."""

import json
import math
import multiprocessing
import os
from dataclasses import dataclass, field

from . import errors, schedule
from .gateway import (A_IP, A_MAC_HIGH, A_MAC_LOW, A_UDP, B_DEST_IP, B_DEST_MAC_HIGH,
                      B_DEST_MAC_LOW, B_DEST_UDP, B_IP, B_MAC_HIGH, B_MAC_LOW, B_UDP,
                      CONTROL, DISABLED, LANE_HZ, LATE_J, LAYOUT_COMMIT, MISMATCH,
                      PICTURE_PERIOD, SOURCES, STATE_NAMES, LaneReset, Layout, MosaicConfig,
                      RegisterWrite, SourceConfig, TimedFrame, run)
from .headers import nal_type
from .source import SourceEncoder
from .transport import MAX_PAYLOAD, Endpoint, FragmentHeader, build_frame, fragment_nal

BYTE_TIME = 8e-9
PREAMBLE = 8
MIN_GAP = 12
GENERATOR = "scripts/make_cases.py"
MARGIN = 0.05
QSPI_WORD = 0.7e-6
READ_AFTER = 0.3
RESET_MARGIN = 10e-6

# Registers that a case can expect at its end
SOURCE_STATUS = 0x100
SNAPSHOT = 0x200
RX_A_FILTERED = 0x213
MOSAIC_PICTURES = 0x215
LATE_PICTURES = 0x250
PICTURES = 0x270
DECODE_ERRORS = 0x280

PORT_A = Endpoint(0x02000000000A, 0x0A00000A, 5004)
PORT_B = Endpoint(0x02000000000B, 0x0A00010B, 5006)
WALL = Endpoint(0x020000000100, 0x0A000164, 6000)
WALL_PORT_1 = 6001


def source_endpoint(s):
    return Endpoint(0x020000001000 + s, 0x0A000064 + s, 7000 + s)


@dataclass
class SourceSpec:
    width: int
    height: int
    seed: int
    rate_bits: int = 4000
    intra_period: int = 30
    initial_qp: int = 40
    phase: float = 0.05
    spread: float = 0.4
    fragment_bytes: int = MAX_PAYLOAD
    regions: int = 2
    intra_pictures: tuple = None
    sizes: tuple = ()
    phases: tuple = ()


@dataclass
class SoftReset:
    """A soft reset from the register program, timed from one port A frame of a picture."""
    domain: str
    picture: int
    delay: float
    hold: float
    source: int = None
    last: bool = False
    # Source slices that a clk_sys reset cuts in the lanes. Each counts in
    # DECODE_ERRORS, and the model, which has no clk_sys reset, cannot count them.
    cut_slices: dict = None


# Soft reset bits of CONTROL, and the counters that restart with each domain
RESET_BITS = {"sys": 0x100, "lane": 0x200}
COUNTER_DOMAINS = {"MOSAIC_PICTURES": "lane", "LATE_PICTURES": "lane", "DECODE_ERRORS": "lane",
                   "PICTURES": "sys", "RX_A_FILTERED": "sys"}
# After a clk_sys reset the SDRAM runs its power-up sequence again.
SDRAM_POWER_UP = 210e-6


@dataclass
class TimedWrites:
    """Register writes from the program, timed from the first port A frame of a picture."""
    picture: int
    delay: float
    words: tuple


@dataclass
class Case:
    name: str
    summary: str
    pictures: int
    sources: dict
    layouts: list
    period_cycles: int = 180_000
    late_cycles: int = 27_000
    faults: list = field(default_factory=list)
    resets: list = field(default_factory=list)
    expect: list = field(default_factory=list)
    timed_layouts: bool = False
    run_on: bool = False
    writes: list = field(default_factory=list)
    latency: bool = False
    first_picture: int = 0

    @property
    def period(self):
        return self.period_cycles / LANE_HZ

    @property
    def late(self):
        return self.late_cycles / LANE_HZ


def grid_layout(columns, rows, width, height, sources=None, mosaic=0, crop=0, stream=0x40,
                first_source=0, layout=None):
    """Sources in a grid of equal tiles filling one mosaic."""
    mosaics = list(layout.mosaics) if layout else [MosaicConfig(), MosaicConfig()]
    entries = list(layout.sources) if layout else [SourceConfig() for _ in range(SOURCES)]
    mosaics[mosaic] = MosaicConfig(True, columns * width, rows * height, crop, stream + mosaic)
    count = sources if sources is not None else columns * rows
    for k in range(count):
        s = first_source + k
        entries[s] = SourceConfig(True, mosaic, 0x10 + s, (k % columns) * width,
                                  (k // columns) * height, width, height)
    return Layout(tuple(mosaics), tuple(entries))


def network_writes():
    return [
        (A_MAC_HIGH, PORT_A.mac >> 32), (A_MAC_LOW, PORT_A.mac & 0xFFFFFFFF),
        (A_IP, PORT_A.ip), (A_UDP, PORT_A.port),
        (B_MAC_HIGH, PORT_B.mac >> 32), (B_MAC_LOW, PORT_B.mac & 0xFFFFFFFF),
        (B_IP, PORT_B.ip), (B_UDP, PORT_B.port),
        (B_DEST_MAC_HIGH, WALL.mac >> 32), (B_DEST_MAC_LOW, WALL.mac & 0xFFFFFFFF),
        (B_DEST_IP, WALL.ip), (B_DEST_UDP, WALL.port | WALL_PORT_1 << 16),
    ]


# Sources

def encode_source(spec, count, keep, first=0):
    """One source's NAL units per picture from picture `first` on, and its grids of the
    pictures in `keep`."""
    encoder = SourceEncoder(spec.width, spec.height, seed=spec.seed, rate_bits=spec.rate_bits,
                            intra_period=spec.intra_period, initial_qp=spec.initial_qp,
                            regions=spec.regions, first_picture_number=first)
    sizes = {picture: (width, height) for picture, width, height in spec.sizes}
    pictures = []
    grids = {}
    for number in range(first, first + count):
        intra = None
        if spec.intra_pictures is not None:
            intra = number in spec.intra_pictures

        # A new size starts a new sequence, with its SPS in an intra picture.
        if number in sizes:
            width, height = sizes[number]
            previous = encoder
            encoder = SourceEncoder(width, height, seed=spec.seed + number,
                                    rate_bits=spec.rate_bits, intra_period=spec.intra_period,
                                    initial_qp=spec.initial_qp, regions=spec.regions,
                                    first_picture_number=number,
                                    capture_time=previous.capture_time)
            encoder.index = previous.index
            intra = True
        pictures.append([bytes(nal) for nal in encoder.next_picture(intra)])
        if number in keep:
            grids[number] = encoder.grid
    return pictures, grids


PICTURE_FAULTS = ("oversize", "syntax", "bad_header", "bad_reference", "bins")


def encode_sources(case, jobs=1):
    """NAL units per source and picture, with the faults that act on them."""
    keep = {s: {f[2] for f in case.faults if f[0] in ("bad_reference", "bins") and f[1] == s}
            for s in case.sources}
    first = case.first_picture
    work = [(spec, case.pictures, keep[s], first) for s, spec in case.sources.items()]
    if jobs > 1:
        with multiprocessing.Pool(jobs) as pool:
            results = pool.starmap(encode_source, work)
    else:
        results = [encode_source(*item) for item in work]
    streams = {}
    grids = {}
    for s, (pictures, kept) in zip(case.sources, results):
        streams[s] = pictures
        for number, grid in kept.items():
            grids[(s, number)] = grid
    notes = []
    for fault in case.faults:
        kind, s = fault[0], fault[1]
        if kind not in PICTURE_FAULTS:
            continue
        pictures = streams[s]
        number = fault[2]
        index = number - first
        if kind == "oversize":
            pictures[index] = errors.oversize(pictures[index])
        elif kind == "syntax":
            row = fault[3]
            sps, pps = errors.parameter_sets(pictures[:index + 1])
            pictures[index], column = errors.syntax_error(pictures[index], row, sps, pps,
                                                          number, seed=s + 17 * number)
            notes.append(f"source {s} picture {number} row {row}: decode fails at column "
                         f"{column}")
        elif kind == "bad_header":
            row = fault[3]
            pictures[index] = errors.wrong_picture_number(pictures[index], row)
        elif kind == "bad_reference":
            row, column = fault[3], fault[4]
            sps, pps = errors.parameter_sets(pictures[:index + 1])
            pictures[index] = errors.bad_reference(pictures[index], grids[(s, number)], sps,
                                                   pps, number, row, column)
        elif kind == "bins":
            row, column, count = fault[3], fault[4], fault[5]
            length = fault[6] if len(fault) > 6 else None
            sps, pps = errors.parameter_sets(pictures[:index + 1])
            pictures[index], flags, size = errors.bin_count(pictures[index], grids[(s, number)],
                                                            sps, pps, row, column, count, length)
            notes.append(f"source {s} picture {number} row {row}: {size} bytes, bins before "
                         f"the end_of_slice_flags {flags}")
    return streams, notes


def source_datagrams(case, s, pictures):
    spec = case.sources[s]
    datagrams = []
    for index, nals in enumerate(pictures):
        number = case.first_picture + index
        pieces = []
        for nal in nals:
            kind = nal_type(nal)
            row = 0
            if kind in (1, 5):
                row = sum(1 for p in pieces if p[0] in (1, 5) and p[2] == 0)
            for offset in range(0, len(nal), spec.fragment_bytes):
                pieces.append((kind, row, offset, nal))
        phase = dict(spec.phases).get(number, spec.phase)
        start = index * case.period + phase * case.period
        for k, (kind, row, offset, nal) in enumerate(pieces):
            # Parameter sets and the picture header go out at the picture's start,
            # so that a source rejoining at an intra picture keeps well inside J.
            step = k if kind in (1, 5) else 0
            time = start + spec.spread * case.period * step / max(1, len(pieces))
            datagrams.append(errors.Datagram(s, number, kind, row, len(nal), offset,
                                             nal[offset:offset + spec.fragment_bytes], time))
    return datagrams


def apply_datagram_faults(case, s, datagrams):
    for fault in case.faults:
        if fault[1] != s:
            continue
        kind = fault[0]
        if kind == "drop":
            datagrams = errors.drop(datagrams, fault[2], fault[3], *fault[4:])
        elif kind == "corrupt":
            datagrams = errors.corrupt(datagrams, fault[2], fault[3])
        elif kind == "swap":
            datagrams = errors.swap(datagrams, fault[2], fault[3])
        elif kind == "interleave":
            datagrams = errors.interleave(datagrams, fault[2], fault[3])
        elif kind == "stall":
            datagrams = errors.stall(datagrams, *fault[2:])
        elif kind == "delay":
            datagrams = errors.delay(datagrams, fault[2], fault[3] * case.period)
    return datagrams


def source_frames(s, datagrams):
    """Frames of one source in send order, as (time, bytes); lost datagrams keep a number."""
    frames = []
    sequence = 0
    previous = 0.0
    for d in datagrams:
        header = FragmentHeader(stream=0x10 + s, sequence=sequence & 0xFFFF, picture=d.picture,
                                nal_type=d.nal_type, row=d.row, payload_length=len(d.payload),
                                nal_length=d.nal_length, offset=d.offset, last=d.last)
        sequence += 1
        if d.lost:
            continue
        data = build_frame(source_endpoint(s), PORT_A, header.pack() + d.payload)
        previous = max(d.time, previous)
        frames.append((previous, s, data))
        previous += (PREAMBLE + MIN_GAP + len(data)) * BYTE_TIME
    return frames


def serialize(frames):
    """Frames on the port A wire: idle gap in byte times before each, and end times."""
    frames = sorted(frames, key=lambda f: (f[0], f[1]))
    wire = 0.0
    out = []
    for desired, _, data in frames:
        gap = max(MIN_GAP, math.ceil((desired - wire) / BYTE_TIME - 1e-6))
        wire += (gap + PREAMBLE + len(data)) * BYTE_TIME
        out.append((gap, data, wire))
    return out


# Register program

def register_program(case, wire):
    """Lines of the register program and the writes as the model sees them."""
    lines = []
    writes = []

    def write(address, value, time, note=None):
        if note:
            lines.append(f"# {note}")
        lines.append(f"write 0x{address:03X} 0x{value & 0xFFFFFFFF:08X}")
        writes.append(RegisterWrite(time, address, value))

    for address, value in network_writes():
        write(address, value, -1.0)
    write(PICTURE_PERIOD, case.period_cycles, -1.0, "picture period and lateness")
    write(LATE_J, case.late_cycles, -1.0)
    lines.append("# layout")
    for address, value in case.layouts[0][1].writes():
        write(address, value, -1.0)
    write(LAYOUT_COMMIT, 1, -1.0)
    write(CONTROL, 1, -1.0, "enable")
    lines.append("poll 0x07F 0x00000001 0x00000000")

    ends = [end for _, _, end in wire]
    steps = []
    for picture, layout in case.layouts[1:]:
        moment = (picture - case.first_picture - 0.5) * case.period
        if not case.timed_layouts:
            moment = ends[max(i for i, end in enumerate(ends) if end < moment)]
        steps.append((moment, 0, picture, layout))
    for reset in case.resets:
        moment = round((ends[reset_anchor(reset, wire)] + reset.delay) * 1e9) * 1e-9
        steps.append((moment, 1, reset.picture, reset))
    for timed in case.writes:
        moment = round((ends[reset_anchor(timed, wire)] + timed.delay) * 1e9) * 1e-9
        steps.append((moment, 2, timed.picture, timed))

    for moment, kind, picture, item in sorted(steps, key=lambda step: step[:2]):
        if kind == 2:
            lines.append(f"wait_ns {round(moment * 1e9)}")
            lines.append(f"# register writes in picture {picture}")
            for address, value in item.words:
                write(address, value, moment)
                moment += QSPI_WORD
            continue
        if kind == 1:
            release = moment + round(item.hold * 1e9) * 1e-9
            lines.append(f"wait_ns {round(moment * 1e9)}")
            lines.append(f"# clk_{item.domain} reset in picture {picture}")
            write(CONTROL, 1 | RESET_BITS[item.domain], moment)
            lines.append(f"wait_ns {round(release * 1e9)}")
            write(CONTROL, 1, release)
            continue
        if case.timed_layouts:
            lines.append(f"wait_ns {round(moment * 1e9)}")
            lines.append(f"# layout for picture {picture}")
            for address, value in item.writes():
                write(address, value, moment)
                moment += QSPI_WORD
            write(LAYOUT_COMMIT, 1, moment)
            continue
        lines.append(f"wait_frame {ends.index(moment)}")
        lines.append(f"# layout for picture {picture}")
        for address, value in item.writes():
            write(address, value, moment)
        write(LAYOUT_COMMIT, 1, moment)
    return lines, writes


def soft_resets(writes):
    """Soft resets that CONTROL writes make, as (domain, start, end) in seconds."""
    resets = []
    held = {}
    for write in writes:
        if write.address != CONTROL:
            continue
        for domain, bit in RESET_BITS.items():
            if write.value & bit and domain not in held:
                held[domain] = write.time
            elif not write.value & bit and domain in held:
                resets.append((domain, held.pop(domain), write.time))
    return resets + [(domain, start, float("inf")) for domain, start in held.items()]


def lane_resets(writes):
    return [LaneReset(start) for domain, start, _ in soft_resets(writes) if domain == "lane"]


def frame_source(data):
    """Source index and picture number of a port A frame."""
    return data[43] - 0x10, int.from_bytes(data[46:48], "big")


def reset_anchor(reset, wire):
    """Index of the frame after which a soft reset or a timed write is made."""
    source, last = getattr(reset, "source", None), getattr(reset, "last", False)
    frames = [i for i, (_, data, _) in enumerate(wire)
              if frame_source(data)[1] == reset.picture
              and source in (None, frame_source(data)[0])]
    if not frames:
        raise ValueError(f"no port A frame of picture {reset.picture} to time a reset from")
    return frames[-1] if last else frames[0]


def check_resets(case, wire, resets, gateway):
    """Refuse resets whose outcome the model cannot predict.

    A clk_lane reset makes the next picture an IDR, so it must lie clear of
    every picture start. The model has no clk_sys reset, so we allow one only
    while no source picture is open and no frame arrives until the SDRAM has
    powered up again.
    """
    for domain, start, end in resets:
        if domain == "lane":
            near = min(abs(t - moment) for t in gateway.starts.values() for moment in (start, end))
            if near < RESET_MARGIN:
                raise ValueError(f"case {case.name}: a clk_lane reset lies {near * 1e6:.1f} us "
                                 f"from a picture start")
            continue
        before = {}
        for _, data, time in wire:
            source, picture = frame_source(data)
            if start <= time <= end + SDRAM_POWER_UP:
                raise ValueError(f"case {case.name}: a frame arrives during the clk_sys reset "
                                 f"or the SDRAM power-up")
            if time < start:
                before[source] = picture
            elif before.get(source) == picture:
                raise ValueError(f"case {case.name}: source {source} picture {picture} is "
                                 f"open at the clk_sys reset")


def read_time(case, gateway, wire):
    """When the registers are read: with `run_on`, after the deadline of the last picture
    sent, once the timer has started one more picture alone; otherwise halfway between
    the last frame and that deadline."""
    deadline = gateway.starts[gateway.last_picture] + case.period + case.late
    if case.run_on:
        return deadline + READ_AFTER * case.period
    return (wire[-1][2] + deadline) / 2


def picture_sent(gateway, picture, time):
    """A mosaic picture's header goes out once a shown source's picture header has
    arrived (it carries capture_time), and at the latest at the picture's deadline."""
    number = picture.number
    period = gateway.registers.seconds(PICTURE_PERIOD)
    late = gateway.registers.seconds(LATE_J)
    if gateway.starts[number] + period + late <= time:
        return True
    for s in picture.outcomes:
        pic = gateway.parsers[s].pictures.get(number)
        if pic is not None and pic.header_time is not None and pic.header_time <= time:
            return True
    return False


def source_state(gateway, s, time):
    """SOURCE_STATUS state of source s after the last picture whose deadline has passed."""
    period = gateway.registers.seconds(PICTURE_PERIOD)
    late = gateway.registers.seconds(LATE_J)
    state = None
    for picture in gateway.pictures:
        if gateway.starts[picture.number] + period + late > time:
            continue
        source = gateway.layouts[picture.number].sources[s]
        if not source.enable:
            state = DISABLED
        elif s in picture.outcomes:
            state = picture.outcomes[s].state
        elif source.mosaic == picture.mosaic:
            state = MISMATCH
    return state


def register_checks(case, gateway, time, resets=()):
    """(address, mask, value, name) of every register the case expects at `time`."""
    checks = []
    domains = {domain for domain, _, _ in resets}
    for name, index in case.expect:
        if name == "MOSAIC_PICTURES":
            count = sum(1 for p in gateway.pictures
                        if p.mosaic == index and picture_sent(gateway, p, time))
            checks.append((MOSAIC_PICTURES + index, 0xFFFFFFFF, count,
                           f"MOSAIC{index}_PICTURES"))
        elif name == "LATE_PICTURES":
            count = gateway.parsers[index].counters.late_pictures
            checks.append((LATE_PICTURES + index, 0xFFFFFFFF, count, f"LATE_PICTURES[{index}]"))
        elif name == "PICTURES":
            count = gateway.parsers[index].counters.pictures
            checks.append((PICTURES + index, 0xFFFFFFFF, count, f"PICTURES[{index}]"))
        elif name == "DECODE_ERRORS":
            count = gateway.parsers[index].counters.decode_errors
            count += sum((r.cut_slices or {}).get(index, 0) for r in case.resets)
            checks.append((DECODE_ERRORS + index, 0xFFFFFFFF, count, f"DECODE_ERRORS[{index}]"))
        elif name == "SOURCE_STATUS":
            state = source_state(gateway, index, time)
            checks.append((SOURCE_STATUS + index, 0x7, state,
                           f"SOURCE_STATUS[{index}] {STATE_NAMES[state]}"))
        elif name == "LAST_COMPLETE":
            number = gateway.parsers[index].last_complete
            if number is None:
                raise ValueError(f"case {case.name}: source {index} completes no picture")
            checks.append((SOURCE_STATUS + index, 0xFFFF0000, (number & 0xFFFF) << 16,
                           f"SOURCE_STATUS[{index}] last complete picture {number}"))
        elif name == "RX_A_FILTERED":
            count = sum(n for reason, n in gateway.frame_drops.items()
                        if reason.startswith("filter:"))
            checks.append((RX_A_FILTERED, 0xFFFFFFFF, count, "RX_A_FILTERED"))
        elif name == "LAYOUT_COMMIT":
            checks.append((LAYOUT_COMMIT, 0x1, int(gateway.registers.pending),
                           "LAYOUT_COMMIT pending" if gateway.registers.pending
                           else "LAYOUT_COMMIT taken"))
        else:
            raise ValueError(f"case {case.name}: no register {name} to expect")

        # A soft reset restarts the counters of its domain, and the model keeps counting.
        domain = COUNTER_DOMAINS.get(name)
        if domain in domains and checks[-1][2]:
            raise ValueError(f"case {case.name}: {name} restarts with the clk_{domain} reset, "
                             f"so {checks[-1][2]} cannot be expected")
    return checks


def check_lines(checks, time):
    lines = [f"wait_ns {round(time * 1e9)}", "# counters and states at the end",
             f"write 0x{SNAPSHOT:03X} 0x00000001", f"poll 0x{SNAPSHOT:03X} 0x00000001 0x00000000"]
    for address, mask, value, name in checks:
        lines.append(f"# {name}")
        lines.append(f"expect 0x{address:03X} 0x{mask:08X} 0x{value:08X}")
    return lines


# Case writer

def build(case, jobs=1):
    streams, notes = encode_sources(case, jobs)
    frames = []
    for s in case.sources:
        datagrams = source_datagrams(case, s, streams[s])
        datagrams = apply_datagram_faults(case, s, datagrams)
        frames.extend(source_frames(s, datagrams))
    wire = serialize(frames)
    lines, writes = register_program(case, wire)
    resets = soft_resets(writes)
    timed = [TimedFrame(end, data) for _, data, end in wire]
    gateway = run(timed, writes, lane_resets(writes))
    margin = gateway.margin = gateway.timing_margin(writes)
    if margin < MARGIN * case.period:
        raise ValueError(f"case {case.name}: an input event lies {margin * 1e6:.0f} us from a "
                         f"timing decision, closer than {MARGIN:.0%} of a period")
    check_resets(case, wire, resets, gateway)
    gateway.read_time = None
    if case.expect:
        # Replay again up to the reads, with the timer running on alone.
        time = read_time(case, gateway, wire)
        gateway = run(timed, writes, lane_resets(writes), until=time)
        gateway.margin = margin
        gateway.read_time = time
        lines += check_lines(register_checks(case, gateway, time, resets), time)
    return streams, wire, lines, gateway, notes


def tile_map(picture):
    """Run-length rows of the expected macroblock kinds: s source, k skip, i intra."""
    letters = "ski"
    rows = []
    for kinds in picture.expected:
        runs = []
        for kind in kinds:
            letter = letters[kind]
            if runs and runs[-1][0] == letter:
                runs[-1][1] += 1
            else:
                runs.append([letter, 1])
        rows.append(" ".join(f"{letter}{count}" for letter, count in runs))
    return rows


def summary(case, gateway, wire, notes):
    periods = {}
    for picture in gateway.pictures:
        periods.setdefault(picture.number, []).append(picture)
    lane_times = {number: schedule.period_lane_time(group) for number, group in periods.items()}
    pictures = []
    for picture in gateway.pictures:
        tiles = {}
        for s, outcome in picture.outcomes.items():
            entry = {"use": outcome.use, "filler": ("source", "skip", "intra")[outcome.filler],
                     "rows": outcome.rows, "state": STATE_NAMES[outcome.state]}
            if outcome.columns:
                entry["columns"] = {str(r): c for r, c in sorted(outcome.columns.items())}
            if outcome.reason:
                entry["reason"] = outcome.reason
            tiles[str(s)] = entry
        pictures.append({"mosaic": picture.mosaic, "picture": picture.number,
                         "first_row": picture.jobs[0].g, "idr": picture.idr,
                         "bins": sum(picture.row_bins),
                         "lane_time_us": round(lane_times[picture.number] * 1e6), "tiles": [list(t) for t in picture.tiles],
                         "row_qp": picture.row_qp, "sources": tiles, "map": tile_map(picture)})
    counters = {}
    for s in case.sources:
        c = gateway.parsers[s].counters
        counters[str(s)] = {"SEQUENCE_GAPS": c.sequence_gaps, "CRC_ERRORS": c.crc_errors,
                            "OVERSIZE": c.oversize, "LATE_PICTURES": c.late_pictures,
                            "RING_OVERFLOWS": c.ring_overflows, "PICTURES": c.pictures,
                            "DECODE_ERRORS": c.decode_errors}
    layouts = []
    for picture, layout in case.layouts:
        layouts.append({"picture": picture,
                        "mosaics": [vars(m) for m in layout.mosaics],
                        "sources": {str(s): vars(src) for s, src in enumerate(layout.sources)
                                    if src.enable}})
    return {
        "generated": f"by {GENERATOR}, do not edit",
        "name": case.name,
        "summary": case.summary,
        "picture_period_cycles": case.period_cycles,
        "late_j_cycles": case.late_cycles,
        "pictures": case.pictures,
        "first_picture": gateway.first_picture,
        "last_picture": gateway.last_picture,
        "frames": len(wire),
        "timing_margin_ns": round(gateway.margin * 1e9),
        "largest_lane_time_us": round(max(lane_times.values(), default=0) * 1e6),
        "port_a_end_ns": round(wire[-1][2] * 1e9) if wire else 0,
        **({"read_time_ns": round(gateway.read_time * 1e9)}
           if getattr(gateway, "read_time", None) else {}),
        "network": {"port_a": endpoint_json(PORT_A), "port_b": endpoint_json(PORT_B),
                    "wall": endpoint_json(WALL), "wall_port_1": WALL_PORT_1},
        "sources": {str(s): {**source_json(spec), **endpoint_json(source_endpoint(s)),
                             "stream": 0x10 + s} for s, spec in case.sources.items()},
        "layouts": layouts,
        "faults": [list(f) for f in case.faults],
        **({"resets": [reset_json(r) for r in case.resets]} if case.resets else {}),
        **({"register_writes": [{"picture": w.picture, "delay_ns": round(w.delay * 1e9),
                                 "words": [[a, v] for a, v in w.words]} for w in case.writes]}
           if case.writes else {}),
        **({"latency_check": True} if case.latency else {}),
        "notes": notes,
        "frame_drops": gateway.frame_drops,
        "counters": counters,
        "mosaic_pictures": pictures,
    }


def reset_json(reset):
    return {key: value for key, value in vars(reset).items()
            if key != "cut_slices" or value}


def source_json(spec):
    """The source's settings, without the per-picture options that it leaves unset."""
    return {key: value for key, value in vars(spec).items()
            if key not in ("intra_pictures", "sizes", "phases") or value}


def endpoint_json(endpoint):
    return {"mac": f"{endpoint.mac:012x}", "ip": f"{endpoint.ip:08x}", "port": endpoint.port}


def write(case, directory, jobs=1):
    _, wire, lines, gateway, notes = build(case, jobs)
    os.makedirs(directory, exist_ok=True)
    stamp = f"Generated by {GENERATOR} (case {case.name}); do not edit."

    with open(os.path.join(directory, "frames.txt"), "w") as out:
        out.write(f"# {stamp}\n")
        for gap, data, _ in wire:
            out.write(f"{gap} {data.hex()}\n")

    with open(os.path.join(directory, "registers.txt"), "w") as out:
        out.write(f"# {stamp}\n")
        out.write("\n".join(lines) + "\n")

    with open(os.path.join(directory, "expected.txt"), "w") as out:
        out.write(f"# {stamp}\n")
        for nal in sorted(gateway.output, key=lambda n: n.mosaic):
            out.write(f"{nal.mosaic} {nal.picture & 0xFFFF} {nal.nal_type} {nal.row} "
                      f"{nal.data.hex()}\n")

    data = summary(case, gateway, wire, notes)
    text = json.dumps(data, indent=1)
    with open(os.path.join(directory, "case.json"), "w") as out:
        out.write("{" + text[1:].lstrip("\n ") if text.startswith("{\n") else text)
        out.write("\n")
    return gateway


def port_b_frames(nals, layout):
    """Port B frames for mosaic NAL units in the given order, as the packetizer builds them."""
    sequence = {}
    frames = []
    ports = (WALL.port, WALL_PORT_1)
    for nal in nals:
        mosaic = layout.mosaics[nal.mosaic]
        first = sequence.get(nal.mosaic, 0)
        pieces = fragment_nal(nal.data, mosaic.stream, nal.picture & 0xFFFF, nal.nal_type,
                              nal.row, first, length_in_every=False)
        sequence[nal.mosaic] = first + len(pieces)
        destination = Endpoint(WALL.mac, WALL.ip, ports[nal.mosaic])
        for header, payload in pieces:
            frames.append(build_frame(PORT_B, destination, header.pack() + payload))
    return frames
