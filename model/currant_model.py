import collections
import dataclasses

REC_TILE_HEADER = 0x1
REC_TILE_END = 0x2
REC_COVERED = 0x3
REC_RUN = 0x4
REC_BOX = 0x5

MERGE_WIDTH = 2
BOX_ENTRIES = 16
CHANNELS = 8
TILE_PIXELS = 256
ADDRESS_MASK = (1 << 40) - 1


class ModelError(Exception):
    pass


# record headers

def tile_header_word(tile_x, tile_y, frame_first=False):
    return REC_TILE_HEADER << 28 | int(frame_first) << 16 | tile_y << 8 | tile_x


def tile_end_word():
    return REC_TILE_END << 28


def covered_word(row, mask):
    return REC_COVERED << 28 | row << 16 | mask


def run_word(start, length):
    return REC_RUN << 28 | length << 8 | start


def box_word(x0, y0, x1, y1):
    return REC_BOX << 28 | y1 << 12 | x1 << 8 | y0 << 4 | x0


def tile_id(tile_x, tile_y):
    return tile_y << 8 | tile_x


# records

@dataclasses.dataclass(frozen=True)
class Pixel:
    color: int
    depth: int

    def slot(self):
        return self.depth << 32 | self.color


@dataclasses.dataclass(frozen=True)
class TileHeader:
    tile_x: int
    tile_y: int
    frame_first: bool = False
    pixels = ()

    def header(self):
        return tile_header_word(self.tile_x, self.tile_y, self.frame_first)


@dataclasses.dataclass(frozen=True)
class TileEnd:
    pixels = ()

    def header(self):
        return tile_end_word()


@dataclasses.dataclass(frozen=True)
class Covered:
    row: int
    mask: int
    pixels: tuple

    def header(self):
        return covered_word(self.row, self.mask)


@dataclasses.dataclass(frozen=True)
class Run:
    start: int
    length: int
    pixel: Pixel

    @property
    def pixels(self):
        return (self.pixel,)

    def header(self):
        return run_word(self.start, self.length)


@dataclasses.dataclass(frozen=True)
class Box:
    x0: int
    y0: int
    x1: int
    y1: int
    pixel: Pixel

    @property
    def pixels(self):
        return (self.pixel,)

    def header(self):
        return box_word(self.x0, self.y0, self.x1, self.y1)


@dataclasses.dataclass(frozen=True)
class Raw:
    word: int
    pixels: tuple = ()

    def header(self):
        return self.word


@dataclasses.dataclass(frozen=True)
class PeerWords:
    words: tuple


@dataclasses.dataclass(frozen=True)
class LocalWords:
    words: tuple


def encode_peer(records):
    words = []
    for record in records:
        if isinstance(record, PeerWords):
            words.extend(record.words)
            continue
        if isinstance(record, LocalWords):
            continue
        words.append((1, record.header()))
        for pixel in record.pixels:
            words.append((0, pixel.color))
            words.append((0, pixel.depth))
    return words


def encode_local(records):
    words = []
    for record in records:
        if isinstance(record, LocalWords):
            words.extend(record.words)
            continue
        if isinstance(record, PeerWords):
            continue
        pixels = list(record.pixels)
        first = pixels[0].slot() if pixels else 0
        words.append(first << 64 | record.header())
        rest = pixels[1:]
        for i in range(0, len(rest), 2):
            low = rest[i].slot()
            high = rest[i + 1].slot() if i + 1 < len(rest) else 0
            words.append(high << 64 | low)
    return words


# merge

def divide_255(x):
    return (2 * x + 255) // 510


def divide_255_hardware(x):
    t = x + 128
    return (t + (t >> 8)) >> 8


def blend(near_color, far_color):
    transparency = 255 - (near_color >> 24)
    color = 0
    for k in range(4):
        near = near_color >> 8 * k & 0xFF
        far = far_color >> 8 * k & 0xFF
        color |= min(255, near + divide_255(far * transparency)) << 8 * k
    return color


def merge_pixel(local, peer, clear):
    if local is None and peer is None:
        return clear
    if peer is None:
        return local
    if local is None:
        return peer
    if local.depth <= peer.depth:
        near, far = local, peer
    else:
        near, far = peer, local
    return Pixel(blend(near.color, far.color), near.depth)


# span expansion

@dataclasses.dataclass
class Counters:
    format: int = 0
    order: int = 0
    overlap: int = 0
    overflow: int = 0

    def register(self):
        fields = (self.format, self.order, self.overlap, self.overflow)
        return sum(min(255, value) << 8 * k for k, value in enumerate(fields))


@dataclasses.dataclass
class Entry:
    start: int
    stop: int
    values: tuple
    group: bool


@dataclasses.dataclass
class Tile:
    tile_id: int
    first: bool
    entries: list


@dataclasses.dataclass
class OpenBox:
    x0: int
    x1: int
    row: int
    y1: int
    pixel: Pixel

    def row_start(self):
        return 16 * self.row + self.x0


class SpanExpander:

    def __init__(self, counters, merge_width):
        self.counters = counters
        self.merge_width = merge_width
        self.tiles = collections.deque()
        self.reset()

    def reset(self):
        self.tiles.clear()
        self.open = None
        self.boxes = []
        self.previous_first = -1
        self.last_emitted = -1

    def header(self, tile_x, tile_y, frame_first):
        self.cut()
        self.open = Tile(tile_id(tile_x, tile_y), frame_first, [])
        self.boxes = []
        self.previous_first = -1
        self.last_emitted = -1

    # a tile closed by the next tile's header counts one format error
    def cut(self):
        if self.open is not None:
            self.counters.format += 1
            self.close()

    def end(self):
        if self.open is None:
            self.counters.format += 1
            return
        self.close()

    def close(self):
        self.emit_rows_below(TILE_PIXELS)
        self.tiles.append(self.open)
        self.open = None

    def run(self, start, stop, pixel):
        if not self.accept(start):
            return
        self.emit_rows_below(start)
        self.emit(start, stop, (pixel,), False)

    def covered(self, row, mask, pixels):
        columns = [x for x in range(16) if mask >> x & 1]
        first = 16 * row + columns[0]
        if not self.accept(first):
            return
        self.emit_rows_below(first)

        # maximal runs of set bits, then groups of at most merge_width
        groups = []
        for x, pixel in zip(columns, pixels):
            index = 16 * row + x
            if groups and groups[-1][-1][0] == index - 1 and len(groups[-1]) < self.merge_width:
                groups[-1].append((index, pixel))
            else:
                groups.append([(index, pixel)])
        # box rows between two groups of one span go out between them
        for group in groups:
            self.emit_rows_below(group[0][0])
            self.emit(group[0][0], group[-1][0], tuple(pixel for _, pixel in group), True)

    def box(self, x0, y0, x1, y1, pixel):
        first = 16 * y0 + x0
        if not self.accept(first):
            return
        self.emit_rows_below(first)
        # entries are kept by x0, so an open box with the same x0 has a pending row at this first pixel
        if any(box.x0 == x0 for box in self.boxes) or first <= self.last_emitted:
            self.counters.overlap += 1
            return

        # the first row goes out at once, since no later span can start below it
        self.emit(first, 16 * y0 + x1, (pixel,), False)
        if y1 > y0:
            self.boxes.append(OpenBox(x0, x1, y0 + 1, y1, pixel))

    def accept(self, first):
        if self.open is None:
            self.counters.format += 1
            return False
        if first < self.previous_first:
            self.counters.order += 1
            return False
        self.previous_first = first
        return True

    # on equal row starts the box entered first is emitted first, which only overlapping boxes can reach
    def emit_rows_below(self, limit):
        while True:
            pending = [box for box in self.boxes if box.row_start() < limit]
            if not pending:
                return
            box = min(pending, key=OpenBox.row_start)
            start = box.row_start()
            if start <= self.last_emitted:
                self.counters.overlap += 1
                self.boxes.remove(box)
                continue
            self.emit(start, 16 * box.row + box.x1, (box.pixel,), False)
            box.row += 1
            if box.row > box.y1:
                self.boxes.remove(box)

    def emit(self, start, stop, values, group):
        if start <= self.last_emitted:
            self.counters.overlap += 1
            return
        self.open.entries.append(Entry(start, stop, values, group))
        self.last_emitted = stop


def decode_span(expander, header, pixels):
    kind = header >> 28
    counters = expander.counters
    if kind == REC_COVERED:
        row = header >> 16 & 0xF
        mask = header & 0xFFFF
        if mask == 0:
            counters.format += 1
            return
        expander.covered(row, mask, pixels)
    elif kind == REC_RUN:
        start = header & 0xFF
        length = header >> 8 & 0x1FF
        if length == 0 or start + length - 1 > 255:
            counters.format += 1
            return
        expander.run(start, start + length - 1, pixels[0])
    elif kind == REC_BOX:
        x0 = header & 0xF
        y0 = header >> 4 & 0xF
        x1 = header >> 8 & 0xF
        y1 = header >> 12 & 0xF
        if x0 > x1 or y0 > y1:
            counters.format += 1
            return
        expander.box(x0, y0, x1, y1, pixels[0])


def span_pixels(header):
    kind = header >> 28
    if kind == REC_COVERED:
        return bin(header & 0xFFFF).count("1")
    if kind in (REC_RUN, REC_BOX):
        return 1
    return 0


def start_record(expander, header):
    kind = header >> 28
    if kind == REC_TILE_HEADER:
        expander.header(header & 0xFF, header >> 8 & 0xFF, bool(header >> 16 & 1))
        return True
    if kind == REC_TILE_END:
        expander.end()
        return True
    if kind in (REC_COVERED, REC_RUN, REC_BOX):
        return True
    expander.counters.format += 1
    return False


# decoders

class PeerDecoder:

    def __init__(self, merge_width=MERGE_WIDTH):
        self.counters = Counters()
        self.expander = SpanExpander(self.counters, merge_width)
        self.tiles = self.expander.tiles
        self.flush()

    # after a flush or core reset, words are dropped without a count until a frame-first TILE_HEADER
    def flush(self):
        self.expander.reset()
        self.state = "sync"
        self.header = 0
        self.needed = 0
        self.payload = []

    def push(self, record_start, word):
        if self.state == "sync":
            is_frame_first = word >> 28 == REC_TILE_HEADER and word >> 16 & 1
            if not (record_start and is_frame_first):
                return
        elif self.state == "payload":
            if not record_start:
                self.payload.append(word)
                if len(self.payload) == self.needed:
                    self.finish()
                return
            self.counters.format += 1
            self.cut_short()
        elif self.state == "drop":
            if not record_start:
                return

        # a word without record start where a header is due is dropped like an unknown record
        if not record_start:
            self.counters.format += 1
            self.state = "drop"
            return
        self.state = "header"
        if not start_record(self.expander, word):
            self.state = "drop"
            return
        if word >> 28 in (REC_TILE_HEADER, REC_TILE_END):
            return
        self.header = word
        self.needed = 2 * span_pixels(word)
        self.payload = []
        if self.needed == 0:
            self.finish()
        else:
            self.state = "payload"

    # covered pixels already complete have left for the expander, so a cut-short covered record keeps them
    def cut_short(self):
        complete = len(self.payload) // 2
        if self.header >> 28 != REC_COVERED or complete == 0:
            return
        mask = self.header & 0xFFFF
        kept = 0
        for x in range(16):
            if mask >> x & 1 and bin(kept).count("1") < complete:
                kept |= 1 << x
        self.header = self.header & ~0xFFFF | kept
        self.payload = self.payload[:2 * complete]
        self.finish()

    def finish(self):
        words = self.payload
        pixels = tuple(Pixel(words[i], words[i + 1] & 0xFFFFFF) for i in range(0, len(words), 2))
        decode_span(self.expander, self.header, pixels)
        self.state = "header"


class LocalDecoder:

    def __init__(self, merge_width=MERGE_WIDTH):
        self.counters = Counters()
        self.expander = SpanExpander(self.counters, merge_width)
        self.tiles = self.expander.tiles
        self.header = 0
        self.count = 0
        self.pixels = []

    def cut(self):
        self.expander.cut()

    def push(self, word):
        if len(self.pixels) < self.count:
            self.pixels.append(slot_pixel(word))
            if len(self.pixels) < self.count:
                self.pixels.append(slot_pixel(word >> 64))
            if len(self.pixels) == self.count:
                decode_span(self.expander, self.header, tuple(self.pixels))
            return

        header = word & 0xFFFFFFFF
        if not start_record(self.expander, header):
            return
        if header >> 28 in (REC_TILE_HEADER, REC_TILE_END):
            return
        self.header = header
        self.count = span_pixels(header)
        self.pixels = [slot_pixel(word >> 64)] if self.count else []
        if len(self.pixels) == self.count:
            decode_span(self.expander, header, tuple(self.pixels))


def slot_pixel(bits):
    return Pixel(bits & 0xFFFFFFFF, bits >> 32 & 0xFFFFFF)


def local_record_words(header):
    if header >> 28 != REC_COVERED:
        return 1
    return 1 + bin(header & 0xFFFF).count("1") // 2


# top and partitions

class SpanDistributor:

    def __init__(self):
        self.target = 0
        self.next = 0
        self.open = False
        self.remaining = 0
        self.first_due = [False] * CHANNELS

    # Tiles are counted by their headers, so tile k of a frame reaches channel k mod 8 whatever tile ends the
    # stream holds. A header that finds the last tile still open first closes it in its own channel, given here as
    # a None word. Tile ends and spans go to the channel of the last header.
    def push(self, word):
        if self.remaining:
            self.remaining -= 1
            return [(self.target, word)]

        header = word & 0xFFFFFFFF
        kind = header >> 28
        self.remaining = local_record_words(header) - 1
        delivered = []
        if kind == REC_TILE_HEADER:
            if self.open:
                delivered.append((self.target, None))
            channel = self.next
            if header >> 16 & 1:
                channel = 0
                self.first_due = [True] * CHANNELS

            # the first TILE_HEADER that each channel receives after a frame-first header is written with
            # frame_first set, so that every channel sees the start of the frame in its own tile stream
            if self.first_due[channel]:
                word |= 1 << 16
                self.first_due[channel] = False
            self.target = channel
            self.next = (channel + 1) % CHANNELS
            self.open = True
        elif kind == REC_TILE_END:
            self.open = False
        delivered.append((self.target, word))
        return delivered


class Channel:

    def __init__(self, merge_width=MERGE_WIDTH):
        self.peer = PeerDecoder(merge_width)
        self.local = LocalDecoder(merge_width)
        self.peer_absent = True
        self.mismatches = 0
        self.tiles_merged = 0

    def link_reset(self):
        self.peer.flush()
        self.peer_absent = True

    def merge_tile(self, clear):
        if not self.local.tiles:
            raise ModelError("channel waits for a local tile")
        local = self.local.tiles[0]
        peer_tiles = self.peer.tiles
        if self.peer_absent and local.first and peer_tiles and peer_tiles[0].first:
            self.peer_absent = False

        peer = None
        if not self.peer_absent:
            if not peer_tiles:
                raise ModelError("channel waits for a peer tile")
            peer = peer_tiles.popleft()
            if peer.tile_id != local.tile_id:
                self.mismatches += 1
        self.local.tiles.popleft()

        local_pixels = expand(local)
        peer_pixels = expand(peer) if peer else [None] * TILE_PIXELS
        pixels = [merge_pixel(a, b, clear) for a, b in zip(local_pixels, peer_pixels)]
        self.tiles_merged += 1
        return local.tile_id, pixels


def expand(tile):
    pixels = [None] * TILE_PIXELS
    previous = -1
    for entry in tile.entries:
        if not previous < entry.start <= entry.stop < TILE_PIXELS:
            raise ModelError("entries out of order")
        for index in range(entry.start, entry.stop + 1):
            pixels[index] = entry.values[index - entry.start] if entry.group else entry.values[0]
        previous = entry.stop
    return pixels


@dataclasses.dataclass
class Frame:
    fb_base: int
    fb_pitch: int
    frame_tiles: int
    clear_color: int
    clear_depth: int
    local_words: list
    peer_words: list


@dataclasses.dataclass
class FrameResult:
    tiles: list
    rows: list
    peer_errors: int
    local_errors: int
    mismatches: int


def row_address(frame, tile, row):
    tile_x = tile & 0xFF
    tile_y = tile >> 8
    return (frame.fb_base + (16 * tile_y + row) * frame.fb_pitch + 64 * tile_x) & ADDRESS_MASK


def tile_rows(frame, tile, pixels):
    rows = []
    for row in range(16):
        colors = tuple(pixel.color for pixel in pixels[16 * row:16 * row + 16])
        rows.append((row_address(frame, tile, row), colors))
    return rows


def summed_register(counter_list):
    total = 0
    for k in range(4):
        field = sum(min(255, counters.register() >> 8 * k & 0xFF) for counters in counter_list)
        total |= min(255, field) << 8 * k
    return total


class Compositor:

    def __init__(self, merge_width=MERGE_WIDTH):
        self.channels = [Channel(merge_width) for _ in range(CHANNELS)]
        self.distributor = SpanDistributor()

    def send_local(self, words):
        for word in words:
            for channel, stored in self.distributor.push(word):
                if stored is None:
                    self.channels[channel].local.cut()
                else:
                    self.channels[channel].local.push(stored)

    def send_peer(self, channel, words):
        for record_start, word in words:
            self.channels[channel].peer.push(record_start, word)

    def run_frame(self, frame):
        self.send_local(frame.local_words)
        for channel, words in enumerate(frame.peer_words):
            self.send_peer(channel, words)

        clear = Pixel(frame.clear_color, frame.clear_depth)
        tiles = []
        rows = []
        for channel in range(CHANNELS):
            for _ in range(channel, frame.frame_tiles, CHANNELS):
                tile, pixels = self.channels[channel].merge_tile(clear)
                tiles.append((tile, pixels))
                rows.extend(tile_rows(frame, tile, pixels))

        return FrameResult(
            tiles,
            rows,
            summed_register([channel.peer.counters for channel in self.channels]),
            summed_register([channel.local.counters for channel in self.channels]),
            min(255, sum(min(255, channel.mismatches) for channel in self.channels)),
        )


def run_case(frames, merge_width=MERGE_WIDTH):
    compositor = Compositor(merge_width)
    results = [compositor.run_frame(frame) for frame in frames]
    written = {}
    for result in results:
        for address, colors in result.rows:
            written[address] = colors
    return results, sorted(written.items())
