import filecmp
import fractions
import math
import pathlib
import subprocess
import sys
import tempfile
import unittest

import currant_model as model
from currant_model import Box, Covered, Pixel, Run, TileEnd, TileHeader

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"
CLEAR = Pixel(0x80402010, 0x800000)


def single_tile(local_records, peer_records, clear=CLEAR):
    frame = model.Frame(
        0x0100000000,
        0x400,
        1,
        clear.color,
        clear.depth,
        model.encode_local([TileHeader(0, 0, True), *local_records, TileEnd()]),
        [model.encode_peer([TileHeader(0, 0, True), *peer_records, TileEnd()])] + [[]] * 7,
    )
    compositor = model.Compositor()
    result = compositor.run_frame(frame)
    return result.tiles[0][1], compositor.channels[0], result


def local_entries(records):
    decoder = model.LocalDecoder()
    for word in model.encode_local([TileHeader(0, 0, True), *records, TileEnd()]):
        decoder.push(word)
    return [(entry.start, entry.stop) for entry in decoder.tiles[0].entries], decoder.counters


def peer_entries(words):
    decoder = model.PeerDecoder()
    for record_start, word in words:
        decoder.push(record_start, word)
    return [[(entry.start, entry.stop) for entry in tile.entries] for tile in decoder.tiles], decoder.counters


class Rounding(unittest.TestCase):

    def test_hardware_form_is_exact(self):
        for x in range(65026):
            exact = math.floor(fractions.Fraction(x, 255) + fractions.Fraction(1, 2))
            self.assertEqual(model.divide_255(x), exact)
            self.assertEqual(model.divide_255_hardware(x), exact)

    def test_half_alpha(self):
        self.assertEqual(model.blend(0x80302010, 0xFF0000F0), 0xFF302088)

    def test_near_alpha_one(self):
        self.assertEqual(model.blend(0x01000000, 0xFF8001FF), 0xFF7F01FE)

    def test_near_alpha_254(self):
        self.assertEqual(model.blend(0xFE000000, 0xFF7F80FF), 0xFF000101)

    def test_transparent_and_opaque_near(self):
        self.assertEqual(model.blend(0x00000000, 0x12345678), 0x12345678)
        self.assertEqual(model.blend(0xFF102030, 0xFFFFFFFF), 0xFF102030)

    def test_saturation(self):
        self.assertEqual(model.blend(0x40C8C8C8, 0x80808080), 0xA0FFFFFF)
        self.assertEqual(model.blend(0x00FF0000, 0xFF010000), 0xFFFF0000)


class MergeRule(unittest.TestCase):

    def test_tie_takes_local_as_near(self):
        local = Pixel(0x80000080, 0x123456)
        peer = Pixel(0xFF00FF00, 0x123456)
        self.assertEqual(model.merge_pixel(local, peer, CLEAR), Pixel(0xFF007F80, 0x123456))

    def test_nearer_peer(self):
        local = Pixel(0x80000080, 0x123456)
        peer = Pixel(0xFF00FF00, 0x123455)
        self.assertEqual(model.merge_pixel(local, peer, CLEAR), peer)

    def test_single_source_and_clear(self):
        pixel = Pixel(0x01020304, 0x000005)
        self.assertEqual(model.merge_pixel(pixel, None, CLEAR), pixel)
        self.assertEqual(model.merge_pixel(None, pixel, CLEAR), pixel)
        self.assertEqual(model.merge_pixel(None, None, CLEAR), CLEAR)


class ReviewCases(unittest.TestCase):

    def test_offset_heads(self):
        box = Pixel(0x80302010, 0x000100)
        run = Pixel(0xFF0000F0, 0x000200)
        pixels, channel, result = single_tile([Box(4, 0, 11, 1, box)], [Run(0, 16, run)])

        expected = [CLEAR] * 256
        for index in range(16):
            expected[index] = run
        for index in range(4, 12):
            expected[index] = Pixel(0xFF302088, 0x000100)
        for index in range(20, 28):
            expected[index] = box
        self.assertEqual(pixels, expected)
        self.assertFalse(channel.peer_absent)
        self.assertEqual(result.rows[0][0], 0x0100000000)
        self.assertEqual(result.rows[1][0], 0x0100000400)
        self.assertEqual(result.rows[0][1][4], 0xFF302088)

    def test_side_by_side_boxes(self):
        left = Pixel(0xFF112233, 0x001000)
        right = Pixel(0x80404040, 0x001000)
        entries, counters = local_entries([Box(0, 0, 7, 15, left), Box(8, 0, 15, 15, right)])
        expected = []
        for y in range(16):
            expected += [(16 * y, 16 * y + 7), (16 * y + 8, 16 * y + 15)]
        self.assertEqual(entries, expected)
        self.assertEqual(counters, model.Counters())

        pixels, _, _ = single_tile([Box(0, 0, 7, 15, left), Box(8, 0, 15, 15, right)], [])
        self.assertEqual(pixels, [left if index % 16 < 8 else right for index in range(256)])

    def test_five_open_boxes(self):
        colors = [Pixel(0xFF000000 | i, 0x10 + i) for i in range(5)]
        records = [Box(3 * i, 0, 3 * i + 2, 15, colors[i]) for i in range(5)]
        entries, counters = local_entries(records)
        expected = [(16 * y + 3 * i, 16 * y + 3 * i + 2) for y in range(16) for i in range(5)]
        self.assertEqual(entries, expected)
        self.assertEqual(counters, model.Counters())

        pixels, _, _ = single_tile(records, [])
        for index in range(256):
            x = index % 16
            self.assertEqual(pixels[index], CLEAR if x == 15 else colors[x // 3])

    def test_seventeenth_box_overlaps(self):
        pixel = Pixel(0xFF0000FF, 0x000001)
        records = [Box(x, 0, x, 15, pixel) for x in range(16)] + [Box(15, 0, 15, 0, pixel)]
        entries, counters = local_entries(records)
        self.assertEqual(counters, model.Counters(overlap=1))
        self.assertEqual(len(entries), 256)

    def test_box_row_between_covered_groups(self):
        pixel = Pixel(0xFF0000FF, 0x000001)
        records = [Box(3, 0, 5, 1, pixel), Covered(1, 0b0000010000000011, [pixel, pixel, pixel])]
        entries, counters = local_entries(records)
        self.assertEqual(counters, model.Counters())
        self.assertEqual(entries, [(3, 5), (16, 17), (19, 21), (26, 26)])


class Decoding(unittest.TestCase):
    pixel = Pixel(0xFF00FF00, 0x000400)

    def test_peer_unknown_record_drops_to_next_start(self):
        words = model.encode_peer([TileHeader(0, 0, True)])
        words += [(1, 0xA0000000), (0, 0x11), (0, 0x22)]
        words += model.encode_peer([Run(0, 4, self.pixel), TileEnd()])
        tiles, counters = peer_entries(words)
        self.assertEqual(tiles, [[(0, 3)]])
        self.assertEqual(counters, model.Counters(format=1))

    def test_peer_covered_cut_short_keeps_complete_pixels(self):
        words = model.encode_peer([TileHeader(0, 0, True)])
        words += [(1, model.covered_word(1, 0b1110)), (0, 0x11), (0, 0x22), (0, 0x33), (0, 0x44), (0, 0x55)]
        words += model.encode_peer([Run(40, 4, self.pixel), TileEnd()])
        tiles, counters = peer_entries(words)
        self.assertEqual(tiles, [[(17, 18), (40, 43)]])
        self.assertEqual(counters, model.Counters(format=1))

    def test_peer_record_cut_short(self):
        words = model.encode_peer([TileHeader(0, 0, True)])
        words += [(1, model.run_word(0, 4)), (0, 0x33)]
        words += model.encode_peer([Run(8, 4, self.pixel), TileEnd()])
        tiles, counters = peer_entries(words)
        self.assertEqual(tiles, [[(8, 11)]])
        self.assertEqual(counters, model.Counters(format=1))

    def test_peer_waits_for_frame_first(self):
        words = model.encode_peer([TileHeader(3, 0), Run(0, 4, self.pixel), TileEnd()])
        words += model.encode_peer([TileHeader(3, 0, True), Run(4, 4, self.pixel), TileEnd()])
        tiles, counters = peer_entries(words)
        self.assertEqual(tiles, [[(4, 7)]])
        self.assertEqual(counters, model.Counters())

    def test_local_unknown_record_is_one_word(self):
        records = [model.Raw(0x70000000, (self.pixel,)), Run(0, 4, self.pixel)]
        entries, counters = local_entries(records)
        self.assertEqual(entries, [(0, 3)])
        self.assertEqual(counters, model.Counters(format=1))

    def test_malformed_fields(self):
        records = [
            model.Raw(model.run_word(20, 0), (self.pixel,)),
            model.Raw(model.run_word(250, 10), (self.pixel,)),
            model.Raw(model.covered_word(3, 0)),
            model.Raw(model.box_word(5, 0, 4, 2), (self.pixel,)),
            model.Raw(model.box_word(0, 9, 3, 8), (self.pixel,)),
            Run(250, 6, self.pixel),
        ]
        entries, counters = local_entries(records)
        self.assertEqual(entries, [(250, 255)])
        self.assertEqual(counters, model.Counters(format=5))

    def test_order_and_overlap(self):
        records = [
            Run(100, 11, self.pixel),
            Run(50, 5, self.pixel),
            Run(105, 16, self.pixel),
            Run(120, 6, self.pixel),
            Covered(7, 1 << 13 | 1 << 15, (self.pixel, self.pixel)),
        ]
        entries, counters = local_entries(records)
        self.assertEqual(entries, [(100, 110), (120, 125), (127, 127)])
        self.assertEqual(counters, model.Counters(order=1, overlap=2))

    def test_overlapping_box_is_closed(self):
        records = [
            Box(0, 0, 3, 3, self.pixel),
            Box(2, 0, 5, 2, self.pixel),
            Box(8, 4, 9, 6, self.pixel),
            Run(88, 3, self.pixel),
        ]
        entries, counters = local_entries(records)
        self.assertEqual(entries, [(0, 3), (16, 19), (32, 35), (48, 51), (72, 73), (88, 90)])
        self.assertEqual(counters, model.Counters(overlap=2))

    def test_covered_groups(self):
        records = [Covered(2, 0b0111111100001101, tuple([self.pixel] * 10))]
        entries, _ = local_entries(records)
        width = model.MERGE_WIDTH
        expected = [(32, 32), (34, 35)] + [(start, min(start + width - 1, 46)) for start in range(40, 47, width)]
        self.assertEqual(entries, expected)

    def test_header_inside_tile_and_stray_records(self):
        decoder = model.LocalDecoder()
        records = [
            Run(0, 4, self.pixel),
            TileEnd(),
            TileHeader(1, 0),
            Run(0, 4, self.pixel),
            TileHeader(2, 0),
            Run(8, 4, self.pixel),
            TileEnd(),
        ]
        for word in model.encode_local(records):
            decoder.push(word)
        self.assertEqual([tile.tile_id for tile in decoder.tiles], [1, 2])
        self.assertEqual(decoder.counters, model.Counters(format=3))


class Channels(unittest.TestCase):
    pixel = Pixel(0xFF0000FF, 0x000010)

    def test_distributor_marks_first_tile_of_each_channel(self):
        records = []
        for k in range(10):
            records += [TileHeader(k, 0, k == 0), TileEnd()]
        distributor = model.SpanDistributor()
        headers = []
        for word in model.encode_local(records):
            for channel, stored in distributor.push(word):
                if stored >> 28 == model.REC_TILE_HEADER:
                    headers.append((channel, stored >> 16 & 1))
        self.assertEqual(headers, [(k % 8, int(k < 8)) for k in range(10)])

    def routed(self, records):
        distributor = model.SpanDistributor()
        return [delivered for word in model.encode_local(records) for delivered in distributor.push(word)]

    def test_stray_tile_end_stays_in_channel(self):
        records = [TileEnd()]
        for k in range(4):
            records += [TileHeader(k, 0, k == 0), Run(0, 4, self.pixel), TileEnd()]
            if k == 1:
                records += [TileEnd()]
        routed = self.routed(records)
        self.assertEqual(routed[0], (0, model.tile_end_word()))
        headers = [channel for channel, word in routed if word >> 28 == model.REC_TILE_HEADER]
        self.assertEqual(headers, [0, 1, 2, 3])
        ends = [channel for channel, word in routed if word >> 28 == model.REC_TILE_END]
        self.assertEqual(ends, [0, 0, 1, 1, 2, 3])

    def test_missing_tile_end_closed_in_old_channel(self):
        records = []
        for k in range(10):
            records += [TileHeader(k, 0, k == 0), Run(0, 4, self.pixel)]
            if k != 2:
                records += [TileEnd()]
        routed = self.routed(records)
        self.assertIn((2, None), routed)
        self.assertEqual(routed.index((2, None)) + 1, routed.index((3, model.tile_header_word(3, 0, True))))
        headers = [channel for channel, word in routed if word is not None and word >> 28 == model.REC_TILE_HEADER]
        self.assertEqual(headers, [k % 8 for k in range(10)])

    def test_tile_ends_counted_and_frame_completes(self):
        frame = model.Frame(
            0x0100000000,
            0x400,
            16,
            CLEAR.color,
            CLEAR.depth,
            [],
            [[] for _ in range(8)],
        )
        records = [TileEnd()]
        for k in range(16):
            records += [TileHeader(k, 0, k == 0), Run(k, 4, self.pixel)]
            if k != 5:
                records += [TileEnd()]
            if k == 2:
                records += [TileEnd()]
        frame.local_words = model.encode_local(records)
        compositor = model.Compositor()
        result = compositor.run_frame(frame)
        self.assertEqual([tile for tile, _ in result.tiles], [c + 8 * n for c in range(8) for n in range(2)])
        formats = [channel.local.counters.format for channel in compositor.channels]
        self.assertEqual(formats, [1, 0, 1, 0, 0, 1, 0, 0])
        for tile, pixels in result.tiles:
            self.assertEqual(pixels[tile:tile + 4], [self.pixel] * 4)

    def test_peer_absent_until_both_first(self):
        channel = model.Channel()
        local = [TileHeader(0, 0, True), Run(0, 4, self.pixel), TileEnd()]
        local += [TileHeader(8, 0), Run(0, 4, self.pixel), TileEnd()]
        local += [TileHeader(0, 0, True), Run(0, 4, self.pixel), TileEnd()]
        for word in model.encode_local(local):
            channel.local.push(word)
        peer = Pixel(0xFF00FF00, 0x000001)
        merged = []

        for record_start, word in model.encode_peer([TileHeader(0, 0, True), Run(4, 4, peer), TileEnd()]):
            channel.peer.push(record_start, word)
        merged.append(channel.merge_tile(CLEAR)[1][4])
        channel.link_reset()

        for record_start, word in model.encode_peer([TileHeader(0, 0, True), Run(4, 4, peer), TileEnd()]):
            channel.peer.push(record_start, word)
        merged.append(channel.merge_tile(CLEAR)[1][4])
        self.assertTrue(channel.peer_absent)
        merged.append(channel.merge_tile(CLEAR)[1][4])
        self.assertFalse(channel.peer_absent)
        self.assertEqual(merged, [peer, CLEAR, peer])


class GeneratedCases(unittest.TestCase):

    def test_committed_cases_match_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run(
                [sys.executable, str(MODEL / "gen_cases.py"), "--output", folder],
                check=True,
                stdout=subprocess.DEVNULL,
            )
            generated = sorted(path.relative_to(folder) for path in pathlib.Path(folder).rglob("*") if path.is_file())
            committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*") if path.is_file())
            self.assertEqual(generated, committed)
            for path in generated:
                self.assertTrue(filecmp.cmp(pathlib.Path(folder) / path, CASES / path, shallow=False), str(path))

    def test_review_case_leaves_clear_pixels_in_every_channel(self):
        lines = (CASES / "review" / "expect.hex").read_text().split()
        channels = set()
        for line in lines:
            value = int(line, 16)
            address = value >> 512
            tile_x = (address - 0x0020000000) % 0x400 // 64
            if any(value >> 32 * x & 0xFFFFFFFF == 0x80402010 for x in range(16)):
                channels.add(tile_x % 8)
        self.assertEqual(channels, set(range(8)))


if __name__ == "__main__":
    unittest.main()
