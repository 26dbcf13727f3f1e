import argparse
import dataclasses
import pathlib
import random

from currant_model import (
    CHANNELS,
    Box,
    Covered,
    Frame,
    PeerWords,
    Pixel,
    Raw,
    Run,
    TileEnd,
    TileHeader,
    box_word,
    covered_word,
    encode_local,
    encode_peer,
    local_record_words,
    run_case,
    run_word,
    span_pixels,
)

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_CLEAR = (0x00000000, 0xFFFFFF)


# pixels

def random_pixel(rng, depths=()):
    alpha = rng.choice((0, 255, rng.randrange(256), rng.randrange(256)))
    if rng.randrange(10) == 0:
        channels = [rng.randrange(256) for _ in range(3)]
    else:
        channels = [rng.randrange(alpha + 1) for _ in range(3)]
    color = alpha << 24 | channels[2] << 16 | channels[1] << 8 | channels[0]
    if depths and rng.randrange(5) < 2:
        depth = rng.choice(depths)
    else:
        depth = rng.randrange(1 << 24)
    return Pixel(color, depth)


def opaque_pixel(rng):
    return Pixel(0xFF000000 | rng.randrange(1 << 24), rng.randrange(1 << 24))


# legal span layouts

def cells_of_run(start, length):
    return range(start, start + length)


def cells_of_box(x0, y0, x1, y1):
    return [16 * y + x for y in range(y0, y1 + 1) for x in range(x0, x1 + 1)]


# a covered span reserves every pixel between its lowest and highest set bit, because the decoder emits
# the whole span before any open box row that starts after its first pixel
def legal_spans(rng, kinds, count, longest, widest, pixel, attempts=400):
    taken = [False] * 256
    spans = []
    for _ in range(attempts):
        if len(spans) == count:
            break
        kind = rng.choice(kinds)
        if kind == "run":
            start = rng.randrange(256)
            length = rng.randint(1, min(longest, 256 - start))
            cells = cells_of_run(start, length)
            record = Run(start, length, pixel())
        elif kind == "box":
            x0 = rng.randrange(16)
            y0 = rng.randrange(16)
            x1 = min(15, x0 + rng.randrange(widest))
            y1 = min(15, y0 + rng.randrange(widest))
            cells = cells_of_box(x0, y0, x1, y1)
            record = Box(x0, y0, x1, y1, pixel())
        else:
            row = rng.randrange(16)
            mask = rng.randrange(1, 1 << 16)
            if rng.randrange(4) == 0:
                mask = 0xFFFF
            columns = [x for x in range(16) if mask >> x & 1]
            cells = range(16 * row + columns[0], 16 * row + columns[-1] + 1)
            record = Covered(row, mask, tuple(pixel() for _ in columns))
        if any(taken[cell] for cell in cells):
            continue
        for cell in cells:
            taken[cell] = True
        spans.append((min(cells), record))
    return [record for _, record in sorted(spans, key=lambda item: item[0])]


def full_covered_tile(pixel):
    return [Covered(row, 0xFFFF, tuple(pixel() for _ in range(16))) for row in range(16)]


def five_boxes(pixel):
    return [Box(3 * i, 0, 3 * i + 2, 15, pixel()) for i in range(5)]


def column_boxes(pixel):
    return [Box(x, 0, x, 15, pixel()) for x in range(16)]


# streams

def tile_position(k):
    return k % 16, k // 16


def local_stream(tiles):
    records = []
    for k, spans in enumerate(tiles):
        tile_x, tile_y = tile_position(k)
        records += [TileHeader(tile_x, tile_y, k == 0), *spans, TileEnd()]
    return records


def peer_streams(tiles):
    streams = [[] for _ in range(CHANNELS)]
    for k, spans in enumerate(tiles):
        tile_x, tile_y = tile_position(k)
        streams[k % CHANNELS] += [TileHeader(tile_x, tile_y, k < CHANNELS), *spans, TileEnd()]
    return streams


# ignored bits

def fill_local_ignored_bits(rng, words):
    filled = []
    remaining = 0
    pixels = 0
    for word in words:
        if remaining == 0:
            header = word & 0xFFFFFFFF
            remaining = local_record_words(header) - 1
            pixels = span_pixels(header)
            word |= rng.getrandbits(8) << 20 | rng.getrandbits(32) << 32
            if pixels:
                word |= rng.getrandbits(8) << 120
            else:
                word |= rng.getrandbits(64) << 64
            pixels -= 1
        else:
            remaining -= 1
            word |= rng.getrandbits(8) << 56
            if pixels >= 2:
                word |= rng.getrandbits(8) << 120
            else:
                word |= rng.getrandbits(64) << 64
            pixels -= 2
        filled.append(word)
    return filled


def fill_peer_ignored_bits(rng, words):
    filled = []
    position = 0
    for record_start, word in words:
        if record_start:
            position = 0
            word |= rng.getrandbits(8) << 20
        else:
            position += 1
            if position % 2 == 0:
                word |= rng.getrandbits(8) << 24
        filled.append((record_start, word))
    return filled


def make_frame(registers, local_records, peer_records):
    fb_base, fb_pitch, frame_tiles, clear = registers
    return Frame(
        fb_base,
        fb_pitch,
        frame_tiles,
        clear[0],
        clear[1],
        encode_local(local_records),
        [encode_peer(records) for records in peer_records],
    )


def simple_frame(registers, local_tiles, peer_tiles):
    return make_frame(registers, local_stream(local_tiles), peer_streams(peer_tiles))


# cases

def case_workload():
    rng = random.Random(0x5701)
    pixel = lambda: random_pixel(rng)
    local = [legal_spans(rng, ("run", "box"), rng.randint(8, 28), 64, 8, pixel) for _ in range(128)]
    peer = [legal_spans(rng, ("run",), rng.randint(4, 20), 96, 1, pixel) for _ in range(128)]
    return [simple_frame((0x3FFFFFC000, 0x400, 128, DEFAULT_CLEAR), local, peer)]


def case_covered_link():
    rng = random.Random(0x5702)
    pixel = lambda: random_pixel(rng)
    local = []
    for k in range(32):
        if k % 2:
            local.append(legal_spans(rng, ("run", "covered", "box"), rng.randint(1, 4), 24, 4, pixel))
        else:
            local.append([])
    peer = [full_covered_tile(pixel) for _ in range(32)]
    return [simple_frame((0x0040000000, 0x1000, 32, DEFAULT_CLEAR), local, peer)]


def case_covered_local():
    rng = random.Random(0x5703)
    depths = (0x000400, 0x7FFFFF, 0xFFFFFE)
    pixel = lambda: random_pixel(rng, depths)
    local = [full_covered_tile(pixel) for _ in range(32)]
    peer = []
    for k in range(32):
        if k % 4 == 3:
            peer.append([])
        else:
            peer.append(legal_spans(rng, ("run",), rng.randint(1, 6), 80, 1, pixel))
    return [simple_frame((0x0080000040, 0x440, 32, (0x20100804, 0xFFFFFF)), local, peer)]


def random_tiles(rng, tiles, depths):
    pixel = lambda: random_pixel(rng, depths)
    kinds = ("run", "box", "covered")
    result = []
    for _ in range(tiles):
        shape = rng.randrange(8)
        if shape == 0:
            result.append([])
        elif shape == 1:
            result.append([Run(0, 256, pixel())])
        else:
            result.append(legal_spans(rng, kinds, rng.randint(1, 20), 48, 6, pixel))
    return result


def case_random(seed, registers):
    rng = random.Random(seed)
    depths = tuple(rng.randrange(1 << 24) for _ in range(3)) + (0, 0xFFFFFF)
    local = random_tiles(rng, 48, depths)
    peer = random_tiles(rng, 48, depths)
    return [simple_frame(registers, local, peer)]


def case_random_1():
    return case_random(0x5704, (0xFF00000000, 0x800, 48, DEFAULT_CLEAR))


# every bit that the receivers ignore is set at random here
def case_random_2():
    frames = case_random(0x5705, (0x0001234540, 0x4C0, 48, (0xFF204060, 0x000010)))
    rng = random.Random(0x5709)
    for frame in frames:
        frame.local_words = fill_local_ignored_bits(rng, frame.local_words)
        frame.peer_words = [fill_peer_ignored_bits(rng, words) for words in frame.peer_words]
    return frames


def format_errors(pixel):
    return [
        Raw(run_word(20, 0), (pixel(),)),
        Raw(run_word(250, 10), (pixel(),)),
        Raw(covered_word(3, 0x0000)),
        Raw(box_word(5, 0, 4, 2), (pixel(),)),
        Raw(box_word(0, 9, 3, 8), (pixel(),)),
    ]


def box_overlaps(pixel):
    return [
        Box(0, 0, 3, 3, pixel()),
        Box(2, 0, 5, 2, pixel()),
        Box(8, 4, 9, 6, pixel()),
        Run(88, 3, pixel()),
    ]


def box_overflow(pixel):
    return column_boxes(pixel) + [Box(15, 0, 15, 0, pixel())]


def case_malformed():
    rng = random.Random(0x5706)
    pixel = lambda: random_pixel(rng)
    legal = lambda: legal_spans(rng, ("run", "box", "covered"), rng.randint(2, 8), 32, 4, pixel)

    # local source
    local = [
        TileHeader(0, 0, True),
        Run(0, 8, pixel()),
        Raw(0x70001234),
        *format_errors(pixel),
        Run(200, 16, pixel()),
        TileEnd(),
        TileHeader(1, 0),
        Run(100, 11, pixel()),
        Run(50, 5, pixel()),
        Run(105, 16, pixel()),
        Run(120, 6, pixel()),
        Covered(7, 1 << 13 | 1 << 15, (pixel(), pixel())),
        TileEnd(),
        TileHeader(2, 0),
        *box_overlaps(pixel),
        TileEnd(),
        TileHeader(3, 0),
        *box_overflow(pixel),
        TileEnd(),
        Run(16, 4, pixel()),
        TileHeader(4, 0),
        *legal(),
        TileEnd(),
        TileHeader(5, 0),
        Run(0, 40, pixel()),
        TileHeader(13, 0),
        Box(2, 2, 9, 5, pixel()),
        TileEnd(),
    ]
    for k in (6, 7, 8, 9, 10, 11, 12):
        local += [TileHeader(k, 0), *legal(), TileEnd()]
    local += [TileEnd()]
    local += [TileHeader(14, 0), *legal(), TileEnd()]
    local += [TileHeader(15, 0), Raw(0x00000000), *legal(), TileEnd()]

    # peer source
    peer = [[] for _ in range(CHANNELS)]
    peer[0] = [
        TileHeader(0, 0, True),
        Run(0, 8, pixel()),
        PeerWords(((1, 0xA0001234), (0, 0x00005555), (0, 0x00006666))),
        *format_errors(pixel),
        Run(200, 16, pixel()),
        TileEnd(),
        TileHeader(8, 0),
        *legal(),
        TileEnd(),
    ]
    truncated_covered = (
        (1, covered_word(5, 0x0011)),
        (0, pixel().color),
        (0, 0x00000100),
        (0, pixel().color),
    )
    peer[1] = [
        TileHeader(1, 0, True),
        Run(10, 5, pixel()),
        PeerWords(((1, run_word(40, 4)), (0, pixel().color))),
        Run(60, 4, pixel()),
        Run(30, 2, pixel()),
        Run(62, 4, pixel()),
        PeerWords(truncated_covered),
        Run(100, 4, pixel()),
        Covered(6, 1 << 7 | 1 << 9, (pixel(), pixel())),
        TileEnd(),
        TileHeader(9, 0),
        *legal(),
        TileEnd(),
    ]
    peer[2] = [TileHeader(2, 0, True), *box_overlaps(pixel), TileEnd(), TileHeader(10, 0), *legal(), TileEnd()]
    peer[3] = [TileHeader(3, 0, True), *box_overflow(pixel), TileEnd(), TileHeader(11, 0), *legal(), TileEnd()]
    peer[4] = [
        TileHeader(4, 0, True),
        *legal(),
        TileEnd(),
        Run(32, 8, pixel()),
        TileHeader(12, 0),
        *legal(),
        TileEnd(),
    ]
    peer[5] = [
        TileHeader(5, 0, True),
        Run(8, 24, pixel()),
        TileHeader(13, 0),
        Box(6, 1, 12, 4, pixel()),
        TileEnd(),
        TileEnd(),
    ]
    peer[6] = [TileHeader(6, 0, True), *legal(), TileEnd(), TileHeader(14, 1), *legal(), TileEnd()]
    peer[7] = [
        TileHeader(7, 0, True),
        *legal(),
        TileEnd(),
        TileHeader(15, 0),
        PeerWords(((1, 0xF0000000),)),
        *legal(),
        TileEnd(),
    ]

    # Third tiles. Each peer sends a full covered row cut short after a different number of pixels, so that one
    # cut arrives while the decoder waits for room with a pixel in hand (the peer words of a tile queue up while
    # the channel's merged bank drains), a word without record start after a complete record, and records cut
    # where a color word was due. Each local tile ends with a covered span out of order whose first two pixels
    # form one group across two words. Every peer tile ends with a covered span whose first pixel is out of order
    # and whose last group would fit after the previous span, and every local tile but the last is followed by a
    # span outside any tile, which stays in the channel of that tile.
    stray = random.Random(0x570A)
    stray_pixel = lambda: random_pixel(stray)
    for channel in range(CHANNELS):
        local += [
            TileHeader(channel, 1),
            *legal(),
            Run(200, 8, pixel()),
            Covered(2, 0x0003, (pixel(), pixel())),
            TileEnd(),
        ]
        if channel < CHANNELS - 1:
            local += [Run(16 * channel, 4, stray_pixel())]
        kept = 6 + channel
        words = [(1, covered_word(2, 0xFFFF))]
        for _ in range(kept):
            words += [(0, pixel().color), (0, pixel().depth)]
        words += [(0, pixel().color)]
        one_pixel = ((1, covered_word(10, 0x0007)), (0, pixel().color), (0, pixel().depth))
        peer[channel] += [
            TileHeader(channel, 1),
            PeerWords(tuple(words)),
            Run(80, 6, pixel()),
            PeerWords(((0, 0x0BAD0000 | channel),)),
            Run(120, 3, pixel()),
            PeerWords(((1, run_word(140, 4)),)),
            PeerWords(one_pixel),
            Run(200, 5, pixel()),
            Covered(12, 1 << 4 | 1 << 14 | 1 << 15, (stray_pixel(), stray_pixel(), stray_pixel())),
            TileEnd(),
        ]

    return [make_frame((0x1000000000, 0x400, 24, DEFAULT_CLEAR), local, peer)]


def case_review():
    rng = random.Random(0x5707)
    pixel = lambda: random_pixel(rng)
    sparse = lambda: legal_spans(rng, ("run", "box", "covered"), rng.randint(1, 5), 20, 4, pixel)
    local = [[] for _ in range(16)]
    peer = [[] for _ in range(16)]

    # offset heads
    local[0] = [Box(4, 0, 11, 1, Pixel(0x80302010, 0x000100))]
    peer[0] = [Run(0, 16, Pixel(0xFF0000F0, 0x000200))]
    local[5] = [Run(0, 16, Pixel(0xFF0000F0, 0x000200))]
    peer[5] = [Box(4, 0, 11, 1, Pixel(0x80302010, 0x000100))]
    local[7] = [Box(4, 0, 11, 1, Pixel(0x40101010, 0x345678))]
    peer[7] = [Run(0, 16, Pixel(0xC0604020, 0x345678))]

    # side-by-side and open boxes
    local[1] = [Box(0, 0, 7, 15, Pixel(0xFF112233, 0x001000)), Box(8, 0, 15, 15, Pixel(0x80404040, 0x001000))]
    peer[1] = [Covered(3, 0x8181, tuple(pixel() for _ in range(4)))]
    local[2] = [Run(40, 20, pixel())]
    peer[2] = [Box(0, 0, 7, 15, Pixel(0xFF332211, 0x002000)), Box(8, 0, 15, 15, Pixel(0x40202020, 0x002000))]
    local[3] = five_boxes(pixel)
    peer[4] = five_boxes(pixel)
    local[4] = [Covered(9, 0x0FF0, tuple(pixel() for _ in range(8)))]

    for k in range(8, 16):
        local[k] = sparse()
        peer[k] = sparse()
    return [simple_frame((0x0020000000, 0x400, 16, (0x80402010, 0x800000)), local, peer)]


# the last row becomes one covered span of 16 pixels, which a merge without the peer takes in 8 cycles
def end_with_covered_row(spans, pixel):
    def last_pixel(span):
        if isinstance(span, Run):
            return span.start + span.length - 1
        if isinstance(span, Box):
            return 16 * span.y1 + span.x1
        return 16 * span.row + 15
    kept = [span for span in spans if last_pixel(span) < 240]
    return kept + [Covered(15, 0xFFFF, tuple(pixel() for _ in range(16)))]


# a leading covered span gives its first pixel to a run of one, which is a single local word
def split_leading_covered(spans):
    if not spans or not isinstance(spans[0], Covered):
        return spans
    first = spans[0]
    x = (first.mask & -first.mask).bit_length() - 1
    lead = Run(16 * first.row + x, 1, first.pixels[0])
    rest = first.mask & ~(1 << x)
    if rest == 0:
        return [lead, *spans[1:]]
    return [lead, Covered(first.row, rest, first.pixels[1:]), *spans[1:]]


# The last local tile of each channel in the first frame ends with a covered row, and the first one of each
# channel in the second frame starts with a record of one local word. Where a local decoder runs ahead, the
# header of the next frame's first tile then reaches the expander just behind the tile end and just ahead of the
# tile's first entry.
def case_two_frames():
    rng = random.Random(0x5708)
    rows = random.Random(0x570D)
    depths = (0x100000, 0x200000)
    frames = []
    registers = (
        (0x0000100000, 0x400, 16, (0x11223344, 0xFFFFFF)),
        (0x0180000000, 0x400, 16, (0xFF000000, 0x400000)),
    )
    for f, frame_registers in enumerate(registers):
        local = random_tiles(rng, 16, depths)
        peer = random_tiles(rng, 16, depths)
        if f == 0:
            local = local[:CHANNELS] + [end_with_covered_row(spans, lambda: random_pixel(rows, depths))
                                        for spans in local[CHANNELS:]]
        else:
            local = [split_leading_covered(spans) for spans in local[:CHANNELS]] + local[CHANNELS:]
        frames.append(simple_frame(frame_registers, local, peer))
    return frames


# One tile per channel. Every channel's sources raise each error counter and a tile id mismatch, and leave
# pixels uncovered for the clear pixel. Channel 0's peer then sends 260 runs out of order, so that its order
# count saturates.
def case_registers():
    rng = random.Random(0x570B)
    pixel = lambda: random_pixel(rng)
    local = []
    peer = [[] for _ in range(CHANNELS)]
    for channel in range(CHANNELS):
        local += [
            TileHeader(channel, 0, channel == 0),
            Run(16, 8, pixel()),
            Raw(run_word(40, 0), (pixel(),)),
            Run(8, 2, pixel()),
            Run(20, 10, pixel()),
            Run(100 + 8 * channel, 20, pixel()),
            TileEnd(),
        ]
        peer[channel] = [
            TileHeader(channel, 1, True),
            Run(60, 10, pixel()),
            Raw(run_word(5, 0), (pixel(),)),
            Run(30, 4, pixel()),
            Run(65, 3, pixel()),
            Box(2 + channel, 8, 9, 10, pixel()),
            Run(200, 8, pixel()),
        ]
        if channel == 0:
            peer[channel] += [Run(k % 199, 1, pixel()) for k in range(260)]
        peer[channel] += [TileEnd()]
    return [make_frame((0x0030000000, 0x400, CHANNELS, (0x90C0A0B0, 0x123456)), local, peer)]


# First tiles for the credits' timing. Two boxes a column wide hold a row pending at x 0 and x 1 of every row,
# so the first covered pixel of each later row releases two box rows at once. The tiles differ in length, so
# that channels 2 and 3 finish first and drain together while channels 0 and 1 finish, and those two drain as a
# pair next, bank 0 first. Channels 0 and 1 have a second tile, a full run from both sources, which channel 1
# merges behind the drain of its bank while the bench holds channel 0's peer words back.
BOX_ROWS = (13, 14, 12, 12, 16, 16, 16, 16)


def case_box_rows():
    rng = random.Random(0x570C)
    pixel = lambda: random_pixel(rng)
    local = [[] for _ in range(CHANNELS)] + [[Run(0, 256, pixel())] for _ in range(2)]
    peer = []
    for rows in BOX_ROWS:
        covered = [Covered(row, 0xFFFC, tuple(pixel() for _ in range(14))) for row in range(rows)]
        peer.append([Box(0, 0, 0, rows - 1, pixel()), Box(1, 0, 1, rows - 1, pixel()), *covered])
    peer += [[Run(0, 256, pixel())] for _ in range(2)]
    return [simple_frame((0x0050000000, 0x400, CHANNELS + 2, (0x40404040, 0xFFFFFF)), local, peer)]


# Sparse tiles leave most pixels to the clear pixel. The bench writes the second clear color to one channel in
# mid-frame, so each of that channel's tiles must match the rows of one of the two colors. The peer tiles are
# short runs spread over the tile, so that a slow link paces the whole merge.
def case_clear_write():
    rng = random.Random(0x570E)
    pixel = lambda: random_pixel(rng)
    local = [legal_spans(rng, ("run", "box", "covered"), rng.randint(1, 4), 12, 3, pixel) for _ in range(40)]
    peer = [legal_spans(rng, ("run",), rng.randint(12, 20), 3, 1, pixel) for _ in range(40)]
    return [simple_frame((0x0060000000, 0x400, 40, (0x40302010, 0xFFFFFF)), local, peer)]


def sparse_tiles(rng, tiles):
    pixel = lambda: random_pixel(rng)
    return [legal_spans(rng, ("run", "box", "covered"), rng.randint(1, 5), 24, 4, pixel) for _ in range(tiles)]


# a tile end ahead of the first tile header, and a second one right behind tile 2's end
def case_stray_end():
    rng = random.Random(0x570F)
    local = sparse_tiles(rng, 16)
    records = [TileEnd(), *local_stream(local)]
    third = records.index(TileHeader(3, 0))
    records.insert(third, TileEnd())
    return [make_frame((0x0070000000, 0x400, 16, DEFAULT_CLEAR), records, peer_streams(sparse_tiles(rng, 16)))]


# tile 2's end left out, so tile 3's header closes it
def case_missing_end():
    rng = random.Random(0x5710)
    local = sparse_tiles(rng, 24)
    records = local_stream(local)
    third = records.index(TileHeader(3, 0))
    del records[third - 1]
    return [make_frame((0x0078000000, 0x400, 24, DEFAULT_CLEAR), records, peer_streams(sparse_tiles(rng, 24)))]


# Channel 5's peer stays silent until the bench releases it, and meanwhile the channel reads 17 words of tile 5
# ahead into its reader and decoder. Tile 13 is cut to 127 words, so that bank 5 holds exactly 256 unread words
# when tile 21's header comes. The tiles of bank 0 stay short, so that bank 0 is never full.
FULL_CHANNEL = 5
READ_AHEAD = 17


def tile_words(spans):
    return len(encode_local([TileHeader(0, 0), *spans, TileEnd()]))


def case_full_bank():
    rng = random.Random(0x5711)
    depths = (0x000400, 0x7FFFFF, 0xFFFFFE)
    pixel = lambda: random_pixel(rng, depths)
    local = sparse_tiles(rng, 3 * CHANNELS)
    local[FULL_CHANNEL] = full_covered_tile(pixel)
    cut_row = Covered(13, 0x3FFF, tuple(pixel() for _ in range(14)))
    local[FULL_CHANNEL + CHANNELS] = full_covered_tile(pixel)[:13] + [cut_row]
    local[FULL_CHANNEL + 2 * CHANNELS] = full_covered_tile(pixel)
    assert tile_words(local[FULL_CHANNEL]) + tile_words(local[FULL_CHANNEL + CHANNELS]) == 256 + READ_AHEAD
    assert sum(tile_words(local[k]) for k in range(0, 3 * CHANNELS, CHANNELS)) < 256
    peer = [legal_spans(rng, ("run",), rng.randint(1, 6), 80, 1, pixel) for _ in range(3 * CHANNELS)]
    return [simple_frame((0x0088000000, 0x400, 3 * CHANNELS, (0x30201008, 0xFFFFFF)), local, peer)]


# cases whose rows are also written as merged without the peer, for runs that reset a link in mid-frame
ALONE = ("two_frames",)

# cases whose rows are also written with a second clear color
SECOND_CLEAR = {"clear_write": 0xC0A08060}

CASES = {
    "workload": (case_workload, "sustained run-length traffic for the drain rate"),
    "covered_link": (case_covered_link, "fully covered peer tiles at the link bound"),
    "covered_local": (case_covered_local, "fully covered local tiles, merge above one pixel per cycle"),
    "random_1": (case_random_1, "mixed legal traffic"),
    "random_2": (case_random_2, "mixed legal traffic, other seed and clear pixel, ignored bits set"),
    "malformed": (case_malformed, "every malformed outcome in both sources"),
    "review": (case_review, "offset heads, side-by-side and open boxes, clear pixel"),
    "two_frames": (case_two_frames, "two frames at different bases and clear pixels"),
    "registers": (case_registers, "every error counter and a tile id mismatch in every channel, a saturated count"),
    "box_rows": (case_box_rows, "two box rows released ahead of each covered row, a write into a draining pair"),
    "clear_write": (case_clear_write, "sparse tiles for a clear color written in mid-frame"),
    "stray_end": (case_stray_end, "local tile ends ahead of the first tile header and behind a tile end"),
    "missing_end": (case_missing_end, "a local tile end left out"),
    "full_bank": (case_full_bank, "a local bank full when its next tile header comes, the bank of tile 0 not full"),
}


# files

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def row_lines(rows):
    lines = []
    for address, colors in rows:
        line = address << 512
        for x, color in enumerate(colors):
            line |= color << 32 * x
        lines.append(line)
    return lines


def write_case(folder, frames, alone=False, second_clear=None):
    folder.mkdir(parents=True, exist_ok=True)
    results, rows = run_case(frames)

    local_words = [word for frame in frames for word in frame.local_words]
    peer_words = [[word for frame in frames for word in frame.peer_words[n]] for n in range(CHANNELS)]

    meta = [len(local_words), *(len(words) for words in peer_words), len(rows), len(frames)]
    for frame, result in zip(frames, results):
        meta += [
            frame.fb_base,
            frame.fb_pitch,
            frame.frame_tiles,
            frame.clear_color,
            frame.clear_depth,
            result.peer_errors,
            result.local_errors,
            result.mismatches,
        ]

    write_lines(folder / "meta.hex", meta, 10)
    write_lines(folder / "local.hex", local_words, 32)
    for n in range(CHANNELS):
        write_lines(folder / f"peer{n}.hex", [first << 32 | word for first, word in peer_words[n]], 9)
    write_lines(folder / "expect.hex", row_lines(rows), 138)

    # every tile merged with the local pixels and the clear pixel only, as after a link reset
    if alone:
        silent = [dataclasses.replace(frame, peer_words=[[] for _ in range(CHANNELS)]) for frame in frames]
        write_lines(folder / "alone.hex", row_lines(run_case(silent)[1]), 138)

    if second_clear is not None:
        cleared = [dataclasses.replace(frame, clear_color=second_clear) for frame in frames]
        write_lines(folder / "second.hex", row_lines(run_case(cleared)[1]), 138)

    return {
        "tiles": sum(frame.frame_tiles for frame in frames),
        "frames": len(frames),
        "local": len(local_words),
        "peer": sum(len(words) for words in peer_words),
        "peer_max": max(len(words) for words in peer_words),
        "rows": len(rows),
        "peer_errors": results[-1].peer_errors,
        "local_errors": results[-1].local_errors,
        "mismatches": results[-1].mismatches,
    }


README_HEAD = """\
Test cases
==========

Every file in this folder is generated by ``model/gen_cases.py`` from the reference model in
``model/currant_model.py``. Do not edit them by hand. To regenerate them, run ``python3 model/gen_cases.py``
from the repository root. The generator uses fixed seeds, so the output is bit-identical on every run, and
``python3 -m unittest discover model`` checks that the committed files match it.

Files
-----

Each case is a folder of plain hex files for ``$readmemh``, one lowercase value per line at a fixed width.

================  ======  ================================================================================
file              digits  content
================  ======  ================================================================================
``meta.hex``      10      word and line counts, frame count and, per frame, registers and expected counters
``local.hex``     32      every ``ls_data`` word in send order, all frames
``peerN.hex``     9       ``{record_start, word[31:0]}`` of every valid link word of channel N, in send order
``expect.hex``    138     ``{address[39:0], color[511:0]}`` of every tile row written, sorted by address
``alone.hex``     138     as ``expect.hex``, with every tile merged without its peer (only some cases)
``second.hex``    138     as ``expect.hex``, with a second ``CLEAR_COLOR`` (only some cases)
================  ======  ================================================================================

Lines of ``meta.hex`` are the number of local words, the number of peer words of channels 0 to 7, the number
of ``expect.hex`` lines and the number of frames. Eight lines follow for each frame: ``FB_BASE``,
``FB_PITCH``, ``FRAME_TILES``, ``CLEAR_COLOR``, ``CLEAR_DEPTH``, then ``PEER_ERRORS`` and ``LOCAL_ERRORS``
summed field by field over the eight channels (saturating at 255), and the sum of the tile id mismatch counts.
The expected counters are cumulative from the start of the case. A row written in both frames appears once,
with the data of the last frame.

Tile k of a frame is at ``tile_x = k mod 16`` and ``tile_y = k div 16``, except where a case sends another
tile id on purpose. The local stream sets ``frame_first`` on tile 0 only, and each peer link sets it on the
first tile of the frame that the link carries.

Cases
-----

"""


def write_readme(path, summary):
    header = ("case", "tiles", "local words", "peer words", "rows", "purpose")
    table = []
    for name, sizes in summary.items():
        table.append((
            name,
            str(sizes["tiles"]),
            str(sizes["local"]),
            f'{sizes["peer"]} (at most {sizes["peer_max"]} a channel)',
            str(sizes["rows"]),
            CASES[name][1],
        ))
    widths = [max(len(row[i]) for row in [header] + table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    path.write_text(README_HEAD + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=pathlib.Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()

    summary = {}
    for name, (build, _) in CASES.items():
        summary[name] = write_case(arguments.output / name, build(), name in ALONE, SECOND_CLEAR.get(name))
    write_readme(arguments.output / "README.rst", summary)

    for name, sizes in summary.items():
        print(
            f'{name:14s} tiles {sizes["tiles"]:4d} local {sizes["local"]:5d} peer {sizes["peer"]:5d}'
            f' rows {sizes["rows"]:5d} peer_errors {sizes["peer_errors"]:08x}'
            f' local_errors {sizes["local_errors"]:08x} mismatches {sizes["mismatches"]}'
        )


if __name__ == "__main__":
    main()
