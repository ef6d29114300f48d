"""The gateway's behavior, from port A frames and register writes to mosaic NAL units.

The model runs in two passes. The first replays the input in time order:
the stream parser checks every fragment, the picture timer starts each
picture and declares late sources, and layout commits take effect at picture
starts. The second pass builds the mosaic pictures one period at a time,
decoding the usable source rows in source view and encoding every mosaic row.
Nothing in either pass depends on lane timing, which holds while the lanes
keep up with the picture period.
"""

import heapq
from dataclasses import dataclass, field

from .bits import DecodeError
from .cabac import SLICE_I, SLICE_P, Decoder
from .grid import Grid
from .headers import (NAL_IDR_SLICE, NAL_PICTURE_HEADER, NAL_PPS, NAL_SLICE, NAL_SPS,
                      PICTURE_IDR, PICTURE_P, PPS, SLICE_TYPE_I, SLICE_TYPE_P, SPS,
                      PictureHeader, SliceHeader, Tile, check_crc, nal_type)
from .schedule import PICTURE_BITS, row_limit_bins, row_limit_bits
from .slicecodec import encode_slice, parse_slice_header
from .syntax import Macroblock, SliceState, decode_macroblock
from .transport import TransportError, parse_frame

LANES = 6
SOURCES = 16
MOSAICS = 2
LANE_HZ = 90e6
MOSAIC_REFERENCES = 4
FILLER_QP = 26

# Register word addresses
CONTROL = 0x002
PICTURE_PERIOD, LATE_J = 0x008, 0x009
A_MAC_HIGH, A_MAC_LOW, A_IP, A_UDP = 0x010, 0x011, 0x012, 0x013
B_MAC_HIGH, B_MAC_LOW, B_IP, B_UDP = 0x018, 0x019, 0x01A, 0x01B
B_DEST_MAC_HIGH, B_DEST_MAC_LOW, B_DEST_IP, B_DEST_UDP = 0x01C, 0x01D, 0x01E, 0x01F
MOSAIC_CONFIG, MOSAIC_OUTPUT = 0x040, 0x041
LAYOUT_COMMIT = 0x07F
SOURCE_CONFIG, SOURCE_TILE = 0x080, 0x081
SHADOW = range(0x040, 0x0A0)

DEFAULTS = {PICTURE_PERIOD: 3_000_000, LATE_J: 450_000, A_UDP: 5004}

# SOURCE_STATUS states
DISABLED, WAITING, LIVE, LATE, CORRUPT, MISMATCH = range(6)
STATE_NAMES = ("disabled", "waiting", "live", "late", "corrupt", "mismatch")

# Filler kinds, as the segment word
SOURCE, SKIP_FILLER, INTRA_FILLER = 0, 1, 2


def bin_limit(height_mbs):
    """Bins allowed in one slice: 1.4 times the row limit in bits."""
    return row_limit_bins(height_mbs)


def intra_filler(qp):
    return Macroblock(kind="i16x16", qp=qp, i16_mode=2, chroma_mode=0,
                      blocks={(0, 0): [0] * 16})


# Layout

@dataclass(frozen=True)
class MosaicConfig:
    enable: bool = False
    width: int = 0
    height: int = 0
    crop: int = 0
    stream: int = 0


@dataclass(frozen=True)
class SourceConfig:
    enable: bool = False
    mosaic: int = 0
    stream: int = 0
    x: int = 0
    y: int = 0
    width: int = 0
    height: int = 0

    @property
    def tile(self):
        return Tile(self.x, self.y, self.width, self.height)


@dataclass(frozen=True)
class Layout:
    mosaics: tuple = (MosaicConfig(), MosaicConfig())
    sources: tuple = tuple(SourceConfig() for _ in range(SOURCES))

    @classmethod
    def from_registers(cls, regs):
        mosaics = []
        for m in range(MOSAICS):
            config = regs.get(MOSAIC_CONFIG + 2 * m, 0)
            output = regs.get(MOSAIC_OUTPUT + 2 * m, 0)
            mosaics.append(MosaicConfig(bool(config & 1), (config >> 8) & 0xFF,
                                        (config >> 16) & 0xFF, output & 0x1F,
                                        (output >> 8) & 0xFF))
        sources = []
        for s in range(SOURCES):
            config = regs.get(SOURCE_CONFIG + 2 * s, 0)
            tile = regs.get(SOURCE_TILE + 2 * s, 0)
            sources.append(SourceConfig(bool(config & 1), (config >> 1) & 1,
                                        (config >> 8) & 0xFF, tile & 0xFF, (tile >> 8) & 0xFF,
                                        (tile >> 16) & 0xFF, (tile >> 24) & 0xFF))
        return cls(tuple(mosaics), tuple(sources))

    def writes(self):
        """Register writes that program this layout, without the commit."""
        words = []
        for m, mosaic in enumerate(self.mosaics):
            words.append((MOSAIC_CONFIG + 2 * m, int(mosaic.enable) | mosaic.width << 8
                          | mosaic.height << 16))
            words.append((MOSAIC_OUTPUT + 2 * m, mosaic.crop | mosaic.stream << 8))
        for s, source in enumerate(self.sources):
            words.append((SOURCE_CONFIG + 2 * s, int(source.enable) | source.mosaic << 1
                          | source.stream << 8))
            words.append((SOURCE_TILE + 2 * s, source.x | source.y << 8 | source.width << 16
                          | source.height << 24))
        return words

    def valid_tiles(self, m):
        """Sources whose tiles lie inside mosaic m and overlap no other tile."""
        mosaic = self.mosaics[m]
        if not mosaic.enable:
            return []
        members = [s for s, source in enumerate(self.sources)
                   if source.enable and source.mosaic == m]
        inside = [s for s in members
                  if self.sources[s].width and self.sources[s].height
                  and self.sources[s].x + self.sources[s].width <= mosaic.width
                  and self.sources[s].y + self.sources[s].height <= mosaic.height]
        valid = []
        for s in inside:
            a = self.sources[s]
            overlap = False
            for t in members:
                b = self.sources[t]
                if t == s or not b.width or not b.height:
                    continue
                if (a.x < b.x + b.width and b.x < a.x + a.width
                        and a.y < b.y + b.height and b.y < a.y + a.height):
                    overlap = True
            if not overlap:
                valid.append(s)
        return valid

    def owners(self, m):
        """Macroblock owner map of mosaic m: (source, tile) or None for a gap."""
        mosaic = self.mosaics[m]
        owner = [[None] * mosaic.width for _ in range(mosaic.height)]
        for s in self.valid_tiles(m):
            tile = self.sources[s].tile
            for y in range(tile.y, tile.y + tile.height):
                for x in range(tile.x, tile.x + tile.width):
                    owner[y][x] = (s, tile)
        return owner


# Register file

class Registers:
    def __init__(self):
        self.values = dict(DEFAULTS)
        self.pending = False
        self.refused = 0
        self.active = Layout()
        self.running = False

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == LAYOUT_COMMIT:
            if value & 1:
                self.pending = True
            # Before the picture timer runs there is no boundary to wait for.
            if not self.running:
                self.picture_boundary()
            return
        if address in SHADOW and self.pending:
            self.refused += 1
            return
        self.values[address] = value

    def picture_boundary(self):
        if self.pending:
            self.active = Layout.from_registers(self.values)
            self.pending = False
            return True
        return False

    def seconds(self, address):
        return self.values.get(address, DEFAULTS.get(address, 0)) / LANE_HZ

    def port_a(self):
        mac = (self.values.get(A_MAC_HIGH, 0) & 0xFFFF) << 32 | self.values.get(A_MAC_LOW, 0)
        return mac, self.values.get(A_IP, 0), self.values.get(A_UDP, 0) & 0xFFFF


# Stream parser

@dataclass
class SourcePicture:
    number: int
    first_time: float = None
    header: PictureHeader = None
    header_time: float = None
    sps: SPS = None
    pps: PPS = None
    slices: dict = field(default_factory=dict)
    next_row: int = 0
    bits: int = 0
    fail_time: float = None
    fail_reason: str = None
    complete_time: float = None
    arrivals: list = field(default_factory=list)

    @property
    def intra(self):
        return self.header is not None and self.header.picture_kind != PICTURE_P

    def usable_rows(self):
        rows = 0
        while rows in self.slices:
            rows += 1
        return rows


@dataclass
class Counters:
    sequence_gaps: int = 0
    crc_errors: int = 0
    oversize: int = 0
    late_pictures: int = 0
    ring_overflows: int = 0
    pictures: int = 0
    decode_errors: int = 0


def picture_before(a, b):
    """Serial order of 16-bit picture numbers: a comes before b."""
    return 0 < ((b - a) & 0xFFFF) < 0x8000


class SourceParser:
    """Per-source checks of the stream parser, with one NAL unit open at a time."""

    def __init__(self, index):
        self.index = index
        self.expected = None
        self.resync = False
        self.nal = None
        self.last_picture = None
        self.sps = None
        self.pps = None
        self.pictures = {}
        self.counters = Counters()
        self.passed = set()
        self.sps_history = []
        self.last_complete = None

    def sps_at(self, time):
        """The SPS in force at `time`; the last one parsed when `time` is None."""
        if time is None:
            return self.sps
        found = None
        for moment, sps in self.sps_history:
            if moment > time:
                break
            found = sps
        return found

    def picture(self, number):
        pic = self.pictures.get(number)
        if pic is None:
            pic = self.pictures[number] = SourcePicture(number)
        return pic

    def fail(self, number, time, reason):
        if number is None:
            return
        self.passed.add(number)
        pic = self.picture(number)
        if pic.fail_time is None and pic.complete_time is None:
            pic.fail_time = time
            pic.fail_reason = reason

    def fragment(self, header, payload, time):
        # A stale fragment is a gap that marks the current picture. The
        # expected sequence number and any open NAL unit stay as they were.
        if self.last_picture is not None and picture_before(header.picture, self.last_picture):
            self.counters.sequence_gaps += 1
            self.fail(self.last_picture, time, "gap")
            return

        if self.resync:
            if header.offset != 0:
                return
            self.resync = False
            self.expected = header.sequence
        if self.expected is not None and header.sequence != self.expected:
            self.counters.sequence_gaps += 1
            self.fail(self.last_picture, time, "gap")
            # The lost datagrams may have started this picture.
            if (header.offset != 0 or header.picture == self.last_picture
                    or header.nal_type in (NAL_SLICE, NAL_IDR_SLICE)):
                self.fail(header.picture, time, "gap")
            self.error_resync(header)
            if self.resync:
                self.last_picture = header.picture
                return
        self.expected = (header.sequence + 1) & 0xFFFF
        self.last_picture = header.picture

        if self.picture(header.picture).first_time is None:
            self.picture(header.picture).first_time = time

        end = header.offset + header.payload_length
        broken = (header.version != 1 or not header.length_valid
                  or end > header.nal_length or header.last != (end == header.nal_length)
                  or (header.nal_type not in (NAL_SLICE, NAL_IDR_SLICE)
                      and header.payload_length != header.nal_length))
        if self.nal is not None:
            first = self.nal["header"]
            if (broken or header.offset != len(self.nal["data"])
                    or header.nal_length != first.nal_length or header.nal_type != first.nal_type
                    or header.picture != first.picture or header.row != first.row):
                self.fail(first.picture, time, "order")
                self.fail(header.picture, time, "order")
                self.nal = None
                self.error_resync(header)
                if self.resync:
                    return
        elif header.offset != 0 or broken:
            self.fail(header.picture, time, "order")
            self.error_resync(header, force=True)
            return

        if self.nal is None:
            if broken:
                self.fail(header.picture, time, "order")
                self.error_resync(header, force=True)
                return
            self.nal = {"header": header, "data": bytearray()}
            if header.nal_type in (NAL_SLICE, NAL_IDR_SLICE):
                self.slice_start(header, time)
        self.nal["data"] += payload
        if len(self.nal["data"]) == header.nal_length:
            first = self.nal["header"]
            data = bytes(self.nal["data"])
            self.nal = None
            self.nal_end(first, data, time)

    def error_resync(self, header, force=False):
        """Abandon the open NAL unit and resynchronize on a fragment at offset 0."""
        self.nal = None
        if header.offset == 0 and not force:
            self.resync = False
            self.expected = (header.sequence + 1) & 0xFFFF
        else:
            self.resync = True

    def slice_start(self, header, time):
        pic = self.picture(header.picture)
        bits = 8 * header.nal_length
        height = self.sps.height_in_mbs if self.sps is not None else None
        if height is not None and pic.fail_time is None and pic.complete_time is None:
            if bits > row_limit_bits(height) or pic.bits + bits > PICTURE_BITS:
                self.counters.oversize += 1
                self.fail(header.picture, time, "oversize")
        pic.bits += bits

    def nal_end(self, first, data, time):
        number = first.picture
        self.passed.add(number)
        kind = first.nal_type
        if kind in (NAL_SLICE, NAL_IDR_SLICE):
            self.picture(number).arrivals.append(time)
            try:
                check_crc(data)
            except DecodeError:
                self.counters.crc_errors += 1
                self.fail(number, time, "crc")
                return
            pic = self.picture(number)
            if pic.fail_time is not None or pic.complete_time is not None:
                return
            if (pic.header is None or pic.sps is None or first.row != pic.next_row
                    or first.row >= pic.sps.height_in_mbs):
                self.fail(number, time, "order")
                return
            pic.slices[first.row] = (data, time)
            pic.next_row += 1
            if pic.next_row == pic.sps.height_in_mbs:
                pic.complete_time = time
                self.counters.pictures += 1
                self.last_complete = number
            return
        try:
            if nal_type(data) != kind:
                raise DecodeError("NAL type differs from the fragment header")
            if kind == NAL_SPS:
                self.sps = SPS.from_nal(data)
                self.sps_history.append((time, self.sps))
            elif kind == NAL_PPS:
                self.pps = PPS.from_nal(data)
            elif kind == NAL_PICTURE_HEADER:
                header = PictureHeader.from_nal(data)
                pic = self.picture(number)
                if (pic.header is not None or header.picture_number != number & 0xFFFF
                        or pic.slices):
                    raise DecodeError("picture header out of order")
                pic.header = header
                pic.header_time = time
                pic.sps = self.sps
                pic.pps = self.pps
        except (DecodeError, ValueError):
            self.fail(number, time, "order")


# Input events

@dataclass
class TimedFrame:
    time: float
    data: bytes


@dataclass
class RegisterWrite:
    time: float
    address: int
    value: int


@dataclass
class LaneReset:
    time: float


# Mosaic results

@dataclass
class OutputNal:
    mosaic: int
    picture: int
    nal_type: int
    row: int
    data: bytes


@dataclass
class TileOutcome:
    source: int
    use: str
    filler: int
    rows: int
    columns: dict = field(default_factory=dict)
    state: int = WAITING
    reason: str = None


@dataclass
class Segment:
    x0: int
    width: int
    kind: int
    source: int = 0
    tile_top: bool = False
    no_reference: bool = False


@dataclass
class RowJob:
    g: int
    lane: int
    mosaic: int
    y: int
    picture: int
    idr: bool
    segments: list


@dataclass
class MosaicPicture:
    mosaic: int
    number: int
    idr: bool
    tiles: list
    outcomes: dict
    expected: list
    row_qp: list
    jobs: list
    row_bins: list


class Gateway:
    def __init__(self):
        self.registers = Registers()
        self.parsers = [SourceParser(s) for s in range(SOURCES)]
        self.frame_drops = {}
        self.starts = {}
        self.layouts = {}
        self.resets = []
        self.first_picture = None
        self.last_picture = None
        self.output = []
        self.pictures = []
        self.next_row = 0
        self.late_for = set()
        self.late_writes = []
        self.join_checks = []

    # Pass 1: parser, timer and layout

    def replay(self, frames, writes, resets=(), until=None):
        """Replay the input; with `until`, the timer runs on alone to that time and stops."""
        events = []
        for order, write in enumerate(writes):
            heapq.heappush(events, (write.time, 0, order, "write", write))
        for order, frame in enumerate(frames):
            heapq.heappush(events, (frame.time, 1, order, "frame", frame))
        for order, reset in enumerate(resets):
            heapq.heappush(events, (reset.time, 0, order, "reset", reset))
        current = None
        serial = 0
        swept = {"deadline": set(), "fallback": set()}

        def schedule_picture(number, time):
            nonlocal current, serial
            current = number
            self.starts[number] = time
            self.last_picture = max(self.last_picture or number, number)
            self.registers.running = True
            self.registers.picture_boundary()
            self.layouts[number] = self.registers.active
            period = self.registers.seconds(PICTURE_PERIOD)
            late = self.registers.seconds(LATE_J)
            serial += 1
            heapq.heappush(events, (time + period + late, 2, serial, "deadline", number))
            heapq.heappush(events, (time + period + late, 3, serial, "fallback", number))

        while events:
            time, _, _, kind, item = heapq.heappop(events)
            if until is not None and time > until:
                break
            if kind in swept:
                # A timer event is stale when a register write has moved its picture's deadline.
                if item in swept[kind] or time < self.due(item):
                    continue
                swept[kind].add(item)
            if kind == "write":
                self.registers.write(item.address, item.value)
                if item.address == LATE_J:
                    self.late_writes.append((time, item.value))
                # A new period or lateness applies at once, also to pictures already started.
                if item.address in (PICTURE_PERIOD, LATE_J):
                    for number in sorted(set(self.starts) - swept["deadline"]):
                        serial += 1
                        due = max(time, self.due(number))
                        heapq.heappush(events, (due, 2, serial, "deadline", number))
                        heapq.heappush(events, (due, 3, serial, "fallback", number))
            elif kind == "reset":
                self.resets.append(item.time)
            elif kind == "frame":
                accepted = self.frame(item)
                if accepted is None:
                    continue
                source, number = accepted
                if self.eligible(source, number):
                    if current is None:
                        self.first_picture = number
                        schedule_picture(number, time)
                    elif number == current + 1:
                        schedule_picture(number, time)
                if self.first_picture is not None and number >= self.first_picture:
                    self.last_picture = max(self.last_picture or number, number)
            elif kind == "deadline":
                self.deadline(item, time)
            elif kind == "fallback":
                # Without `until` the timer runs on alone only while input is
                # still to come, so the output ends with the last picture sent.
                more = until is not None or any(event[3] == "frame" for event in events)
                if current == item and (more or item < (self.last_picture or item)):
                    schedule_picture(item + 1, self.starts[item]
                                     + self.registers.seconds(PICTURE_PERIOD))

    def frame(self, item):
        if not self.registers.values.get(CONTROL, 0) & 1:
            self.frame_drops["disabled"] = self.frame_drops.get("disabled", 0) + 1
            return None
        mac, ip, port = self.registers.port_a()
        try:
            frame = parse_frame(item.data, mac, ip, port)
        except TransportError as error:
            reason = str(error)
            self.frame_drops[reason] = self.frame_drops.get(reason, 0) + 1
            return None
        for s, source in enumerate(self.registers.active.sources):
            if source.enable and source.stream == frame.header.stream:
                # Only a datagram that the parser passes on, with a NAL unit that it
                # ends or a fault of its own picture, can start a picture.
                parser = self.parsers[s]
                parser.passed.clear()
                parser.fragment(frame.header, frame.payload, item.time)
                if frame.header.picture not in parser.passed:
                    return None
                return s, frame.header.picture
        self.frame_drops["filter: stream"] = self.frame_drops.get("filter: stream", 0) + 1
        return None

    def due(self, number):
        """Time at which picture `number` is late, with the registers as they stand."""
        period = self.registers.seconds(PICTURE_PERIOD)
        late = self.registers.seconds(LATE_J)
        return self.starts[number] + period + late

    def join_time(self, number):
        """start(N) + J, with J as LATE_J stands at that moment, also after a new value."""
        start = self.starts[number]
        late = DEFAULTS[LATE_J]
        for moment, value in self.late_writes:
            if moment <= start:
                late = value
        decided = start + late / LANE_HZ
        for moment, value in self.late_writes:
            if moment <= start:
                continue
            if moment >= decided:
                break
            decided = max(moment, start + value / LANE_HZ)
        return decided

    def eligible(self, source, number):
        """A source takes part in the timer unless it was late for the previous picture."""
        return (source, number - 1) not in self.late_for

    def deadline(self, number, time):
        layout = self.layouts[number]
        for s, source in enumerate(layout.sources):
            if not source.enable:
                continue
            parser = self.parsers[s]
            pic = parser.picture(number)
            if pic.complete_time is None and pic.fail_time is None:
                pic.fail_time = time
                pic.fail_reason = "late"
                parser.counters.late_pictures += 1
                self.late_for.add((s, number))

    # Pass 2: mosaic pictures

    def build(self):
        if self.first_picture is None:
            return
        states = [DISABLED] * SOURCES
        barriers = [None] * SOURCES
        previous = [None] * MOSAICS
        previous_config = [None] * MOSAICS
        previous_tiles = [None] * MOSAICS
        reset_index = 0
        for number in range(self.first_picture, self.last_picture + 1):
            layout = self.layouts[number]
            start = self.starts[number]
            lane_reset = False
            while reset_index < len(self.resets) and self.resets[reset_index] < start:
                lane_reset = True
                reset_index += 1
            for s, source in enumerate(layout.sources):
                if not source.enable:
                    states[s] = DISABLED
                elif states[s] == DISABLED:
                    states[s] = WAITING
            next_states = list(states)
            shown = set()
            for m in range(MOSAICS):
                shown.update(layout.valid_tiles(m))
                config = layout.mosaics[m]
                if not config.enable:
                    previous[m] = None
                    previous_config[m] = config
                    continue
                idr = (previous[m] is None or lane_reset
                       or (config.width, config.height)
                       != (previous_config[m].width, previous_config[m].height))
                picture = self.mosaic_picture(m, number, layout, idr, previous[m],
                                              previous_tiles[m], states, barriers, next_states)
                self.pictures.append(picture)
                previous[m] = layout.owners(m)
                previous_config[m] = config
                previous_tiles[m] = picture.tiles
            for s, source in enumerate(layout.sources):
                if source.enable and s not in shown:
                    next_states[s] = MISMATCH
            states = next_states

    def mosaic_picture(self, m, number, layout, idr, previous_owner, previous_tiles, states,
                       barriers, next_states):
        config = layout.mosaics[m]
        owner = layout.owners(m)
        valid = layout.valid_tiles(m)
        tiles = [layout.sources[s].tile for s in valid]
        width, height = config.width, config.height

        # A gap keeps its reference only while the tile list stays the same.
        tiles_changed = tiles != previous_tiles

        def no_reference(x, y):
            if idr or previous_owner is None:
                return True
            if owner[y][x] is None:
                return tiles_changed
            return previous_owner[y][x] != owner[y][x]

        # Tile outcomes
        outcomes = {}
        decoded = {}
        for s in valid:
            outcome, rows = self.source_picture(s, number, layout.sources[s], idr,
                                                any(no_reference(x, y) for x, y in
                                                    _tile_cells(layout.sources[s].tile)),
                                                states[s], barriers, next_states)
            outcomes[s] = outcome
            decoded[s] = rows

        # Parameter sets and picture header
        sps = SPS(width_in_mbs=width, height_in_mbs=height, crop_bottom=config.crop,
                  max_num_ref_frames=MOSAIC_REFERENCES,
                  picture_period_ticks=self.registers.values.get(PICTURE_PERIOD) // 1000)
        pps = PPS(num_ref_idx_l0_default=MOSAIC_REFERENCES,
                  tiles=tiles or [Tile(0, 0, width, height)])
        capture = self.capture_time(number, layout, valid)
        header = PictureHeader(number & 0xFFFF, 0, PICTURE_IDR if idr else PICTURE_P,
                               1 if idr else 0, capture)
        if idr:
            self.output.append(OutputNal(m, number, NAL_SPS, 0, sps.to_nal()))
        if idr or tiles != previous_tiles:
            self.output.append(OutputNal(m, number, NAL_PPS, 0, pps.to_nal(sps)))
        self.output.append(OutputNal(m, number, NAL_PICTURE_HEADER, 0, header.to_nal()))

        # Rows
        grid = Grid(width, height, pps.tiles)
        expected = [[None] * width for _ in range(height)]
        row_qp = []
        row_bins = []
        jobs = []
        slice_type = SLICE_TYPE_I if idr else SLICE_TYPE_P
        for y in range(height):
            jobs.append(self.row_job(m, number, idr, y, owner, decoded, no_reference))
            qp = FILLER_QP
            first = owner[y][0]
            if first is not None:
                s, tile = first
                rows = decoded[first[0]]
                source_row = y - tile.y
                if rows is not None and source_row < len(rows) and rows[source_row].qp is not None:
                    qp = rows[source_row].qp
            last_qp = qp
            for x in range(width):
                cell = owner[y][x]
                mb = None
                if cell is not None:
                    s, tile = cell
                    rows = decoded[s]
                    source_row = y - tile.y
                    if rows is not None and source_row < len(rows):
                        row = rows[source_row]
                        column = x - tile.x
                        if column < row.valid:
                            mb = row.mbs[column]
                if mb is not None:
                    kind = SOURCE
                elif idr or no_reference(x, y):
                    kind = INTRA_FILLER
                    mb = intra_filler(last_qp)
                else:
                    kind = SKIP_FILLER
                    mb = Macroblock()
                if mb.kind != "skip":
                    last_qp = mb.qp
                grid.place(x, y, mb)
                expected[y][x] = kind
            header_y = SliceHeader(first_mb_in_slice=y * width, slice_type=slice_type,
                                   picture_number=number & 0xFFFF, slice_qp_delta=qp - 26)
            nal = encode_slice(grid, y, header_y, pps, idr=idr)
            self.output.append(OutputNal(m, number, NAL_IDR_SLICE if idr else NAL_SLICE, y,
                                         bytes(nal)))
            row_qp.append(qp)
            row_bins.append(nal.bins)
        return MosaicPicture(m, number, idr, tiles, outcomes, expected, row_qp, jobs, row_bins)

    def row_job(self, m, number, idr, y, owner, decoded, no_reference):
        """The header unit's job for mosaic row y: segments cut at tile edges."""
        segments = []
        for x, cell in enumerate(owner[y]):
            if segments and owner[y][segments[-1].x0] == cell:
                segments[-1].width += 1
                continue
            missing = no_reference(x, y)
            kind = INTRA_FILLER if missing else SKIP_FILLER
            segment = Segment(x, 1, kind, no_reference=missing)
            if cell is not None:
                s, tile = cell
                rows = decoded[s]
                segment.source = s
                segment.tile_top = y == tile.y
                if rows is not None and y - tile.y < len(rows):
                    segment.kind = SOURCE
            segments.append(segment)
        g = self.next_row
        self.next_row += 1
        return RowJob(g, g % LANES, m, y, number, idr, segments)

    def capture_time(self, number, layout, valid):
        for s in valid:
            pic = self.parsers[s].pictures.get(number)
            if pic is not None and pic.header is not None:
                return pic.header.capture_time
        for earlier in range(number - 1, self.first_picture - 1, -1):
            for s in range(SOURCES):
                pic = self.parsers[s].pictures.get(earlier)
                if pic is not None and pic.header is not None:
                    ticks = self.registers.values.get(PICTURE_PERIOD) // 1000
                    return (pic.header.capture_time + (number - earlier) * ticks) & 0xFFFFFFFF
        return 0

    def source_picture(self, s, number, source, idr, moved, state, barriers, next_states):
        """Decide how source s appears in picture `number` and decode its usable rows."""
        parser = self.parsers[s]
        pic = parser.pictures.get(number)
        filler = INTRA_FILLER if idr or moved else SKIP_FILLER
        outcome = TileOutcome(s, "waiting", filler, 0, state=state)

        # A live source's header counts until the picture fails. One that is not
        # live must send it by start(N) + J, when the header unit stops waiting.
        joined = self.join_time(number)
        in_time = (pic is not None and pic.header is not None
                   and (pic.fail_time is None or pic.header_time < pic.fail_time)
                   and (state == LIVE or pic.header_time <= joined))
        if state != LIVE and pic is not None and pic.header is not None and pic.intra:
            self.join_checks.append((pic.header_time, joined))

        # Without a header in time, the SPS that stood when the decision fell is used.
        if in_time:
            sps = pic.sps
        elif state != LIVE:
            sps = parser.sps_at(joined)
        else:
            sps = parser.sps_at(pic.fail_time if pic is not None else None)
        if sps is None or (sps.width_in_mbs, sps.height_in_mbs) != (source.width, source.height):
            if sps is not None or state == MISMATCH:
                outcome.use = "mismatch"
                next_states[s] = outcome.state = MISMATCH
            return outcome, None

        usable = in_time and (pic.intra or (state == LIVE and not idr and not moved))
        if not usable:
            if state == LIVE and pic is not None and pic.fail_reason:
                next_states[s] = LATE if pic.fail_reason == "late" else CORRUPT
                outcome.reason = pic.fail_reason
            elif pic is None and state == LIVE and not idr and not moved:
                # The replay ended before this picture's deadline.
                pass
            elif state in (LIVE, MISMATCH):
                next_states[s] = WAITING
                outcome.reason = "no reference" if state == LIVE else None
            outcome.state = next_states[s]
            return outcome, None

        outcome.use = "rejoin" if state != LIVE and pic.intra else "live"
        if pic.intra:
            barriers[s] = number
        rows = self.decode_picture(s, pic, barriers[s])
        usable_rows = pic.usable_rows()
        outcome.rows = usable_rows
        failure = None
        for r, row in enumerate(rows):
            if row.valid < source.width:
                outcome.columns[r] = row.valid
            if row.error and failure is None:
                failure = "decode"
        if usable_rows < source.height:
            failure = pic.fail_reason or "late"
        if failure is None:
            next_states[s] = LIVE
        else:
            next_states[s] = LATE if failure == "late" else CORRUPT
            outcome.reason = failure
        outcome.state = next_states[s]
        return outcome, rows

    def decode_picture(self, s, pic, barrier):
        sps, pps = pic.sps, pic.pps
        grid = Grid(sps.width_in_mbs, sps.height_in_mbs)
        rows = []
        limit = sps.width_in_mbs
        counters = self.parsers[s].counters
        for r in range(pic.usable_rows()):
            nal, _ = pic.slices[r]
            row = decode_source_row(nal, grid, r, sps, pps, pic, barrier, limit)
            if row.error:
                counters.decode_errors += 1
            limit = min(limit, row.valid)
            rows.append(row)
        return rows

    # Results

    def counters(self):
        return [parser.counters for parser in self.parsers]

    def timing_margin(self, writes=()):
        """Smallest distance between an input event and a timing decision it meets.

        A deadline meets the slices of its picture, a picture start meets the
        timer's fallback moment, and a layout commit meets the picture starts.
        """
        period = self.registers.seconds(PICTURE_PERIOD)
        late = self.registers.seconds(LATE_J)
        margin = float("inf")
        for number, start in self.starts.items():
            deadline = start + period + late
            for parser in self.parsers:
                pic = parser.pictures.get(number)
                if pic is not None:
                    margin = min([margin] + [abs(t - deadline) for t in pic.arrivals])
            if number - 1 in self.starts:
                margin = min(margin, abs(start - (self.starts[number - 1] + period + late)))
        for header_time, joined in self.join_checks:
            margin = min(margin, abs(header_time - joined))
        for write in writes:
            if write.address == LAYOUT_COMMIT and write.time >= 0:
                margin = min([margin] + [abs(write.time - s) for s in self.starts.values()])
        return margin


@dataclass
class DecodedRow:
    mbs: list
    valid: int
    qp: int = None
    error: str = None
    bins: int = 0


def decode_source_row(nal, grid, row, sps, pps, pic, barrier, limit):
    """Decode a source slice as a lane does, up to the first failing macroblock.

    `limit` is the first column whose top neighbor failed in an earlier row of
    this picture; decoding stops there without an error of its own.
    """
    width = grid.width
    mbs = []
    try:
        header, start = parse_slice_header(nal)
        qp = header.slice_qp(pps)
        references = header.num_ref_idx(pps)
        if (header.first_mb_in_slice != row * width or header.picture_number != pic.number & 0xFFFF
                or header.pic_parameter_set_id != pps.pic_parameter_set_id
                or not 0 <= qp <= 51 or references > sps.max_num_ref_frames
                or (pic.intra and header.slice_type != SLICE_TYPE_I)):
            raise DecodeError("slice header does not fit the picture")
    except DecodeError as error:
        return DecodedRow([], 0, None, str(error))

    slice_class = SLICE_I if header.slice_type == SLICE_TYPE_I else SLICE_P
    allowed = pic.number - 1 - barrier if barrier is not None else MOSAIC_REFERENCES - 1
    state = SliceState(slice_class, qp, references)
    end = len(nal) - 4
    bins_allowed = bin_limit(sps.height_in_mbs)
    dec = Decoder(nal, start, end)
    dec.init_contexts(slice_class, qp)
    for x in range(width):
        if x >= limit:
            return DecodedRow(mbs, x, qp, None, dec.bins)
        try:
            mb = decode_macroblock(dec, grid, x, row, state)
            if dec.bins > bins_allowed:
                raise DecodeError(f"slice exceeds {bins_allowed} bins")
            if any(ref > allowed for ref, _, _ in mb.partitions):
                raise DecodeError("reference before the last reference barrier")
            if dec.decode_terminate() != (x == width - 1):
                raise DecodeError("end_of_slice_flag at the wrong macroblock")
        except DecodeError as error:
            return DecodedRow(mbs, x, qp, str(error), dec.bins)
        mbs.append(mb)

    position = dec.bit_position()
    trailing = None
    if not nal[(position - 1) // 8] >> (7 - (position - 1) % 8) & 1:
        trailing = "missing stop bit"
    elif position % 8 and nal[position // 8] & ((1 << (8 - position % 8)) - 1):
        trailing = "nonzero alignment bits"
    elif any(nal[(position + 7) // 8:end]):
        trailing = "nonzero bytes before the CRC"
    if trailing:
        return DecodedRow(mbs[:-1], width - 1, qp, trailing, dec.bins)
    return DecodedRow(mbs, width, qp, None, dec.bins)


def _tile_cells(tile):
    for y in range(tile.y, tile.y + tile.height):
        for x in range(tile.x, tile.x + tile.width):
            yield x, y


def run(frames, writes, resets=(), until=None):
    gateway = Gateway()
    gateway.replay(frames, writes, resets, until)
    gateway.build()
    return gateway
