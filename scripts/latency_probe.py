#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import json
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LIMIT_CYCLES = 12
CORE_PERIOD_PS = 1000
CORE_EDGE_PS = 500
TILES = 16
BUILD_LIMIT_S = 1200
RUN_LIMIT_S = 900
JOBS = 2
BOX_TILES = 4
IDLE_GAP = 255

# rx clock of each run: high and low time and the delay of its first edge, in ps
RUNS = [
    ("rx 1000 ps, phase 37 ps", 500, 500, 37),
    ("rx 1000 ps, phase 287 ps", 500, 500, 287),
    ("rx 1000 ps, phase 537 ps", 500, 500, 537),
    ("rx 1000 ps, phase 787 ps", 500, 500, 787),
    ("rx 999 ps, drifting", 500, 499, 121),
    ("rx 1001 ps, drifting", 501, 500, 403),
]

# the one change that the self-test makes: three more stages on the write pointer's way to the read side
MUTANT_FILE = "rtl/channel/rx_fifo.sv"
MUTANT_FROM = "    .WIDTH (6)\n  ) u_write_pointer_sync ("
MUTANT_TO = "    .STAGES (6),\n    .WIDTH (6)\n  ) u_write_pointer_sync ("

TILE_HEADER = 1
TILE_END = 2
COVERED = 3
RUN = 4
BOX = 5


class Stream:
    def __init__(self, value, gap):
        self.value = value
        self.gap = gap
        self.words = []
        self.depth_word = {}
        self.color_word = {}
        self.record_kind = {}
        self.end_word = {}
        self.tiles = 0
        self.tile = None
        self.pending = []

    def add(self, word, first=False, gap=None):
        self.words.append((self.gap() if gap is None else gap, int(first), word & 0xFFFFFFFF))
        return len(self.words) - 1

    def release(self, below, word):
        # a later box row goes out ahead of the first entry that starts above it, or at the tile end,
        # so its count starts at the last word of that entry
        while True:
            waiting = [row for row in self.pending if row[0] < below]
            if not waiting:
                return
            row = min(waiting)
            self.pending.remove(row)
            start, last_row = row
            self.depth_word[(self.tile, start)] = word
            self.record_kind[(self.tile, start)] = "box row"
            if start // 16 < last_row:
                self.pending.append((start + 16, last_row))

    def tile_header(self, tile, gap=None):
        self.tile = tile
        self.tiles += 1
        self.add((TILE_HEADER << 28) | (int(tile == 0) << 16) | tile, True, gap)

    def covered(self, row, mask):
        self.add((COVERED << 28) | (row << 16) | mask, True)
        for x in range(16):
            if mask >> x & 1:
                pixel = 16 * row + x
                color = self.add(self.value(32))
                depth = self.add(self.value(24))
                self.release(pixel, depth)
                self.color_word[(self.tile, pixel)] = color
                self.depth_word[(self.tile, pixel)] = depth
                self.record_kind[(self.tile, pixel)] = "covered"

    def span(self, header, start, kind):
        self.add(header, True)
        color = self.add(self.value(32))
        depth = self.add(self.value(24))
        self.release(start, depth)
        self.color_word[(self.tile, start)] = color
        self.depth_word[(self.tile, start)] = depth
        self.record_kind[(self.tile, start)] = kind

    def run(self, start, length):
        self.span((RUN << 28) | (length << 8) | start, start, "run")

    def box(self, x0, y0, x1, y1):
        start = 16 * y0 + x0
        self.span((BOX << 28) | (y1 << 12) | (x1 << 8) | (y0 << 4) | x0, start, "box")
        if y1 > y0:
            self.pending.append((start + 16, y1))

    def fill(self, first, last):
        for row in range(first // 16, last // 16 + 1):
            low = max(first, 16 * row) % 16
            high = min(last, 16 * row + 15) % 16
            self.covered(row, ((1 << (high + 1)) - 1) & ~((1 << low) - 1))

    def tile_end(self):
        word = self.add(TILE_END << 28, True)
        self.release(256, word)
        self.end_word[self.tile] = word


def mixed_spans(seed, idle=True):
    # every tile is covered from pixel 0 to 255 without holes, in pieces that the aligner takes
    # no slower than the link brings them, so that the peer queue does not back up. the link
    # idles now and then, as a peer does between bursts, unless it is kept full.
    rng = random.Random(seed)

    def gap():
        draw = rng.random()
        if draw < 0.9:
            return 0
        length = rng.randint(1, 3) if draw < 0.99 else rng.randint(16, 48)
        return length if idle else 0

    stream = Stream(rng.getrandbits, gap)
    for tile in range(TILES):
        stream.tile_header(tile)
        for y in range(16):
            x = 0
            while x < 16:
                choice = rng.random()
                if x == 0 and choice < 0.15:
                    kind, length = COVERED, 16
                elif choice < 0.45:
                    kind, length = COVERED, rng.randint(1, 16 - x)
                elif choice < 0.75:
                    kind, length = RUN, rng.randint(1, min(4, 16 - x))
                else:
                    kind, length = BOX, rng.randint(1, min(4, 16 - x))
                if kind == COVERED:
                    stream.covered(y, ((1 << length) - 1) << x)
                elif kind == RUN:
                    stream.run(16 * y + x, length)
                else:
                    stream.box(x, y, x + length - 1, y)
                x += length
        stream.tile_end()
    return stream


# the box cases use boxes of one column, whose rows the aligner takes one a cycle as the expander
# sends them, so every cycle added is the expander's. every tile is covered without holes. on an
# idle link the tile that holds the boxes starts IDLE_GAP rx cycles after the word before, so the
# receive buffer is empty again. on a full link the words follow back to back, and the words that
# wait behind released rows keep the buffer filled.
def boxes_4_rows_2(stream, tile, gap):
    stream.tile_header(tile, gap)
    stream.fill(0, 11)
    for x in range(12, 16):
        stream.box(x, 0, x, 1)
    stream.fill(16, 27)
    stream.covered(2, 0x0001)
    stream.fill(33, 255)


def boxes_16_rows_2(stream, tile, gap):
    stream.tile_header(tile, gap)
    for x in range(16):
        stream.box(x, 0, x, 1)
    stream.covered(2, 0x0001)
    stream.fill(33, 255)


def boxes_16_rows_15(stream, tile, gap):
    stream.tile_header(tile, gap)
    for x in range(16):
        stream.box(x, 0, x, 14)
    stream.covered(15, 0x0001)
    stream.fill(241, 255)


def boxes_16_rows_16(stream, tile, gap):
    # the tile end releases 240 rows, and the first pixel of the next tile waits behind them
    if tile % 2 == 1:
        stream.tile_header(tile, 0)
        stream.fill(0, 255)
        return
    stream.tile_header(tile, gap)
    for x in range(16):
        stream.box(x, 0, x, 15)


def boxes(pattern, idle):
    def build_stream(seed):
        rng = random.Random(seed)
        stream = Stream(rng.getrandbits, lambda: 0)
        for tile in range(BOX_TILES):
            pattern(stream, tile, IDLE_GAP if idle else 0)
            stream.tile_end()
        return stream
    return build_stream


CASES = [
    ("mixed_spans", mixed_spans),
    ("boxes_4_rows_2", boxes(boxes_4_rows_2, True)),
    ("boxes_16_rows_2", boxes(boxes_16_rows_2, True)),
    ("boxes_16_rows_15", boxes(boxes_16_rows_15, True)),
    ("boxes_16_rows_16", boxes(boxes_16_rows_16, True)),
    ("mixed_spans_full", lambda seed: mixed_spans(seed, False)),
    ("boxes_16_rows_2_full", boxes(boxes_16_rows_2, False)),
    ("boxes_16_rows_16_full", boxes(boxes_16_rows_16, False)),
]


def local_words(tiles):
    words = []
    for tile in range(tiles + 8):
        words.append((TILE_HEADER << 28) | (int(tile == 0) << 16) | tile)
        words.append(TILE_END << 28)
    return words


def build(root, folder):
    design = json.load(open(os.path.join(root, "designs", "cmp_channel.json")))
    cells = os.path.join(root, "tb", "cells")
    sources = [os.path.join(root, name) for name in design["files"]]
    sources += sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v"))
    sources.append(os.path.join(root, "scripts", "sim", "latency_probe_tb.sv"))
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-j", str(JOBS), "--top-module", "latency_probe_tb",
               "-Mdir", os.path.join(folder, "obj"), "-o", "latency_probe_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_LIMIT_S)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError("Verilator build failed:\n" + "\n".join((result.stdout + result.stderr).splitlines()[-15:]))
    return os.path.join(folder, "obj", "latency_probe_tb")


def edges_between(start_ps, end_ps):
    return (end_ps - CORE_EDGE_PS) // CORE_PERIOD_PS - (start_ps - CORE_EDGE_PS) // CORE_PERIOD_PS


def run(binary, folder, case, index, setting):
    name, builder = case
    label, high, low, phase = setting
    stream = builder(1000 + index)
    run_folder = os.path.join(folder, name, f"run{index}")
    os.makedirs(run_folder, exist_ok=True)
    link_file = os.path.join(run_folder, "link.hex")
    local_file = os.path.join(run_folder, "local.hex")
    with open(link_file, "w") as handle:
        for gap, first, word in stream.words:
            handle.write(f"{gap:02x}{first:01x}{word:08x}\n")
    local = local_words(stream.tiles)
    with open(local_file, "w") as handle:
        for word in local:
            handle.write(f"{word:032x}\n")
    limit_ps = (4 * len(stream.words) + 20000) * CORE_PERIOD_PS
    command = [binary, f"+link={link_file}", f"+local={local_file}", f"+link_count={len(stream.words)}",
               f"+local_count={len(local)}", f"+rx_high_ps={high}", f"+rx_low_ps={low}",
               f"+rx_phase_ps={phase}", f"+limit_ps={limit_ps}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_LIMIT_S, cwd=run_folder)
    with open(os.path.join(run_folder, "run.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)

    problems = []
    captured = {}
    pushes = []
    heads = []
    ended = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["WORD"] and len(fields) == 3:
            captured[int(fields[1])] = int(fields[2])
        elif fields[:1] == ["PUSH"] and len(fields) == 2:
            pushes.append(int(fields[1]))
        elif fields[:1] == ["HEAD"] and len(fields) == 6:
            heads.append([int(field) for field in fields[1:]])
        elif fields[:1] == ["END"]:
            ended = True
        elif line.startswith("- "):
            continue
        else:
            problems.append(f"unparsed line: {line}")
    if result.returncode != 0:
        problems.append(f"simulation stopped with exit {result.returncode}: {result.stderr.strip()[-300:]}")
    if not ended:
        problems.append("the link did not finish sending")
    if len(captured) != len(stream.words):
        problems.append(f"{len(captured)} of {len(stream.words)} words were sent")
    if not heads:
        problems.append("the aligner input probe never fired")
    if len(heads) != len(pushes):
        problems.append(f"{len(pushes)} entries pushed but {len(heads)} reached the aligner input")

    # each head entry, matched to the words that complete its pixels
    pixel_cycles = collections.defaultdict(list)
    color_cycles = []
    end_cycles = []
    waited = 0
    seen = set()
    tile = 0
    worst = None
    for order, (time, start, stop, last, group) in enumerate(heads):
        if order < len(pushes) and pushes[order] != time:
            waited += 1
        if last:
            word = stream.end_word.get(tile)
            if word is None or word not in captured:
                problems.append(f"tile end at {time} ps matches no word sent")
                break
            end_cycles.append(edges_between(captured[word], time))
            tile += 1
            continue
        pixels = range(start, stop + 1) if group else [start]
        for pixel in pixels:
            word = stream.depth_word.get((tile, pixel))
            if word is None or word not in captured or (tile, pixel) in seen:
                problems.append(f"entry {start}..{stop} of tile {tile} at {time} ps matches no word")
                continue
            seen.add((tile, pixel))
            kind = stream.record_kind[(tile, pixel)]
            cycles = edges_between(captured[word], time)
            pixel_cycles[kind].append(cycles)
            if (tile, pixel) in stream.color_word:
                color_cycles.append(edges_between(captured[stream.color_word[(tile, pixel)]], time))
            if worst is None or cycles > worst[0]:
                worst = (cycles, (time - captured[word]) / 1000.0, word, tile, pixel, kind)
    missing = len(stream.depth_word) - len(seen)
    if missing:
        problems.append(f"{missing} pixel words never reached the aligner input")
    if tile != stream.tiles and not problems:
        problems.append(f"{tile} of {stream.tiles} tile ends reached the aligner input")
    return {"case": name, "label": label, "pixel": pixel_cycles, "color": color_cycles, "end": end_cycles,
            "waited": waited, "worst": worst, "problems": problems}


def figure(values):
    return f"{max(values):3}" if values else "  -"


def measure(root, build_folder, limit, cases):
    os.makedirs(build_folder, exist_ok=True)
    try:
        binary = build(root, build_folder)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL latency_probe: cannot build the probe\n{error}")
        return 2, None

    jobs = [(case, index, setting) for case in cases for index, setting in enumerate(RUNS)]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        futures = [pool.submit(run, binary, build_folder, case, index, setting) for case, index, setting in jobs]
        for (case, index, setting), future in zip(jobs, futures):
            try:
                results.append(future.result())
            except subprocess.TimeoutExpired:
                results.append({"case": case[0], "label": setting[0], "problems": [f"time-out after {RUN_LIMIT_S} s"]})
            except Exception as error:
                results.append({"case": case[0], "label": setting[0], "problems": [f"probe error: {error!r}"]})

    broken = False
    for result in results:
        if result["problems"]:
            broken = True
            print(f"latency_probe: {result['case']}, {result['label']}: cannot measure")
            for problem in result["problems"][:10]:
                print(f"  {problem}")
            continue
        every = [value for values in result["pixel"].values() for value in values]
        cycles, ns, word, tile, pixel, kind = result["worst"]
        print(f"latency_probe: {result['case']}, {result['label']}: {len(every)} pixel words, max {cycles} core cycles "
              f"({ns:.3f} ns, {kind} word {word}, tile {tile} pixel {pixel}), mean {sum(every) / len(every):.2f}, "
              f"{result['waited']} entries waited behind another")
    if broken:
        print("FAIL latency_probe: cannot measure")
        return 2, None

    # per case, the largest count of each kind over the rx clock settings
    print("  core cycles to the entry at the aligner input, from the pixel's depth word, or for a later box row")
    print("  from the last word of the span or tile end that releases it:")
    print(f"    {'case':22} covered  run  box  box row  tile end  worst")
    figures = {}
    for name, _ in cases:
        own = [result for result in results if result["case"] == name]
        kinds = collections.defaultdict(list)
        for result in own:
            for kind, values in result["pixel"].items():
                kinds[kind].extend(values)
        end = [value for result in own for value in result["end"]]
        worst = max(own, key=lambda result: result["worst"][0])
        figures[name] = kinds
        print(f"    {name:22} {figure(kinds['covered']):>7}  {figure(kinds['run'])}  {figure(kinds['box'])}  "
              f"{figure(kinds['box row']):>7}  {figure(end):>8}  {worst['worst'][0]:5}  "
              f"({worst['worst'][5]}, tile {worst['worst'][3]} pixel {worst['worst'][4]}, {worst['label']})")
    color = [value for result in results for value in result["color"]]
    print(f"  from the color word instead: max {max(color)}")
    print(f"  {sum(result['waited'] for result in results)} entries waited one or more cycles behind the entry before")

    every = [value for result in results for values in result["pixel"].values() for value in values]
    worst = max(results, key=lambda result: result["worst"][0])
    cycles = worst["worst"][0]
    verdict = "PASS" if cycles <= limit else "FAIL"
    over = sum(value > limit for value in every)
    print(f"{verdict} latency_probe: max {cycles} core cycles from last capture edge to aligner input "
          f"(limit {limit}) in case {worst['case']} ({worst['worst'][5]}, tile {worst['worst'][3]} pixel "
          f"{worst['worst'][4]}, {worst['label']}), {over} of {len(every)} words over, in {len(results)} runs")
    return (0 if verdict == "PASS" else 1), figures


def self_test(build_folder, limit):
    copy = os.path.join(build_folder, "mutant")
    shutil.rmtree(copy, ignore_errors=True)
    for folder in ("designs", "rtl", "tb/cells", "scripts/sim"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(copy, folder))
    path = os.path.join(copy, MUTANT_FILE)
    text = open(path).read()
    if text.count(MUTANT_FROM) != 1:
        print(f"self-test: cannot find the write pointer synchronizer in {MUTANT_FILE}")
        return 1
    open(path, "w").write(text.replace(MUTANT_FROM, MUTANT_TO))
    print(f"self-test: {MUTANT_FILE} with a 6-stage write pointer synchronizer")

    # the box cases go over the limit on the design as it stands, so only the case without
    # pending box rows shows whether the probe sees the four added cycles.
    code, figures = measure(copy, os.path.join(build_folder, "mutant_run"), limit, CASES[:1])
    if code == 2 or max(figures[CASES[0][0]]["covered"]) <= limit:
        print(f"self-test: the probe did not see the four added cycles in case {CASES[0][0]}")
        return 1
    print(f"self-test: covered words of case {CASES[0][0]} went over the limit, as they should")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Latency from peer capture to the aligner input.")
    parser.add_argument("--root", default=ROOT, help="repository whose RTL is simulated")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "latency_probe"))
    parser.add_argument("--limit", type=int, default=LIMIT_CYCLES, help="core cycles allowed")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    # runs start in folders of their own, so every path they are given is absolute
    arguments.build = os.path.abspath(arguments.build)

    if shutil.which("verilator") is None:
        print("FAIL latency_probe: verilator is needed")
        return 2
    if arguments.self_test:
        return self_test(arguments.build, arguments.limit)
    code, _ = measure(arguments.root, arguments.build, arguments.limit, CASES)
    return code


if __name__ == "__main__":
    sys.exit(main())
