#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_model.py   Self-checks of the reference model and the cases
# ----------------------------------------------------------------------

import argparse
import os
import sys
import time
import traceback

import numpy as np

import check_schedule
import make_cases
import memc_model
import memc_schedule
from memc_schedule import LUMA, BLOCK, CANDIDATE, RGB

# own copies of the tables, so a typo in the model's shows
UPDATE_TABLE = [
    (1, 0), (-1, 0), (0, 1), (0, -1), (2, 0), (-2, 0), (0, 2), (0, -2),
    (3, 0), (-3, 0), (1, 1), (-1, -1), (1, -1), (-1, 1), (4, 0), (-4, 0),
]
NEIGHBOUR_TABLE = [(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1)]
TAPS = [1, 2, 3, 4, 4, 5, 6, 7, 7, 6, 5, 4, 4, 3, 2, 1]

FAULTS = {
    "halving": "render displacement rounds (|v|+2)>>2 instead of (|v|+3)>>2",
    "rounding": "candidate rounding truncates the half-pel bit",
    "lfsr": "LFSR feedback mask 0xB800 instead of 0xB400",
    "penalty": "candidate 5 pays the penalty as well",
    "weights": "window taps 3 and 4 swapped",
    "credit": "RGB credit lo(n)+4 instead of lo(n)+3",
    "shifted-case": "pixels.hex of the small case read one pixel late",
}


# ----------------------------------------------------------------------
# Straightforward search, one block at a time
# ----------------------------------------------------------------------

def to_signed(byte):
    return byte - 256 if byte >= 128 else byte


def sign(value):
    return (value > 0) - (value < 0)


def clamp(value, low, high):
    return max(low, min(high, value))


def plain_search(previous, newest, words, penalty, seed, bw, bh):
    """Returns {(eye, b, s): (vx, vy, sad)} and the extreme pixel reach of
    every block relative to its own position."""
    width, height = 8 * bw, 8 * bh
    state = seed
    final = {}
    reach = [0, 0, 0, 0]

    def rounded(v):
        return sign(v) * ((abs(v) + 1) >> 1)

    for eye in range(2):
        prev = previous[eye].tolist()
        new = newest[eye].tolist()
        for s in range(bh):
            for b in range(bw):
                updates = []
                for _ in range(3):
                    state = (state >> 1) ^ (0xB400 if state & 1 else 0)
                    updates.append(UPDATE_TABLE[state & 15])

                word = int(words[eye, s, b])
                below = (to_signed(word & 0xFF), to_signed((word >> 8) & 0xFF))
                right = (to_signed((word >> 16) & 0xFF), to_signed((word >> 24) & 0xFF))
                upper = final[(eye, min(b + 1, bw - 1), s - 1)][:2] if s > 0 else (0, 0)
                left = final[(eye, b - 1, s)][:2] if b > 0 else (0, 0)
                sources = [((0, 0), (0, 0)), (below, (0, 0)), (right, (0, 0)),
                           (upper, (0, 0)), (upper, updates[0]), (left, (0, 0)),
                           (left, updates[1]), (left, updates[2])]

                block = [row[8 * b:8 * b + 8] for row in new[8 * s:8 * s + 8]]
                best = None
                for index, (source, update) in enumerate(sources):
                    cx = rounded(source[0]) + update[0]
                    cy = rounded(source[1]) + update[1]
                    cx = clamp(cx, max(-16, -8 * b), min(16, width - 8 - 8 * b))
                    cy = clamp(cy, max(-8, -8 * s), min(8, height - 8 - 8 * s))
                    sad = 0
                    for j in range(8):
                        line = prev[8 * s + j + cy]
                        for i in range(8):
                            sad += abs(block[j][i] - line[8 * b + i + cx])
                    score = sad + (penalty if index in (4, 6, 7) else 0)
                    if best is None or score < best[0]:
                        best = (score, cx, cy, sad)

                _, wx, wy, sad_w = best
                x0, y0 = 8 * b + wx, 8 * s + wy
                choice = (2 * wx, 2 * wy, sad_w)
                for ex, ey in NEIGHBOUR_TABLE:
                    if abs(2 * wx + ex) > 32 or abs(2 * wy + ey) > 16:
                        continue
                    if (ex == -1 and x0 == 0) or (ex == 1 and x0 == width - 8):
                        continue
                    if (ey == -1 and y0 == 0) or (ey == 1 and y0 == height - 8):
                        continue
                    sad = 0
                    for j in range(8):
                        for i in range(8):
                            X, Y = x0 + i, y0 + j
                            if ex == 0 and ey == 0:
                                sample = prev[Y][X]
                            elif ey == 0:
                                sample = (prev[Y][X] + prev[Y][X + ex] + 1) >> 1
                            elif ex == 0:
                                sample = (prev[Y][X] + prev[Y + ey][X] + 1) >> 1
                            else:
                                sample = (prev[Y][X] + prev[Y][X + ex] + prev[Y + ey][X]
                                          + prev[Y + ey][X + ex] + 2) >> 2
                            sad += abs(block[j][i] - sample)
                    if sad < choice[2]:
                        choice = (2 * wx + ex, 2 * wy + ey, sad)
                    reach[0] = min(reach[0], x0 + min(ex, 0) - 8 * b)
                    reach[1] = max(reach[1], x0 + 7 + max(ex, 0) - 8 * b)
                    reach[2] = min(reach[2], y0 + min(ey, 0) - 8 * s)
                    reach[3] = max(reach[3], y0 + 7 + max(ey, 0) - 8 * s)
                final[(eye, b, s)] = choice
    return final, reach


# ----------------------------------------------------------------------
# Straightforward render, one pixel at a time
# ----------------------------------------------------------------------

def plain_render(rgb, vectors, bw, bh):
    """Per-pixel render of one eye straight from the formula."""
    width, height = 8 * bw, 8 * bh
    image = rgb.tolist()
    out = [[None] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            total = [0, 0, 0]
            weight_sum = 0
            for bx in range(x // 8 - 2, x // 8 + 3):
                if not 8 * bx - 4 <= x <= 8 * bx + 11:
                    continue
                for by in range(y // 8 - 2, y // 8 + 3):
                    if not 8 * by - 4 <= y <= 8 * by + 11:
                        continue
                    vx, vy = vectors[clamp(by, 0, bh - 1)][clamp(bx, 0, bw - 1)]
                    dx = sign(vx) * ((abs(vx) + 3) >> 2)
                    dy = sign(vy) * ((abs(vy) + 3) >> 2)
                    weight = TAPS[x - (8 * bx - 4)] * TAPS[y - (8 * by - 4)]
                    weight_sum += weight
                    pixel = image[clamp(y + dy, 0, height - 1)][clamp(x + dx, 0, width - 1)]
                    for colour in range(3):
                        total[colour] += weight * pixel[colour]
            if weight_sum != 64:
                raise AssertionError("weights of pixel (%d, %d) sum to %d" % (x, y, weight_sum))
            out[y][x] = [(value + 32) >> 6 for value in total]
    return out


def plain_pixel_stream(frames, bw, bh):
    """Beats as (flags, data) with flags bit 1 tlast and bit 0 tuser."""
    width, height = 8 * bw, 8 * bh
    beats = []
    for eye in range(2):
        for r in range(bh + 1):
            if r == 0:
                rows = range(0, 4)
            elif r == bh:
                rows = range(height - 4, height)
            else:
                rows = range(8 * r - 4, 8 * r + 4)
            spans = [range(0, 4)] + [range(8 * c - 4, 8 * c + 4) for c in range(1, bw)]
            spans.append(range(width - 4, width))
            pixels = []
            for span in spans:
                for y in rows:
                    for x in span:
                        red, green, blue = frames[eye][y][x]
                        pixels.append(red | (green << 8) | (blue << 16))
            for index in range(0, len(pixels), 2):
                flags = 0
                if r == 0 and index == 0:
                    flags |= 1
                if index + 2 == len(pixels):
                    flags |= 2
                beats.append((flags, pixels[index] | (pixels[index + 1] << 24)))
    return beats


# ----------------------------------------------------------------------
# Fill stream from the beat plan
# ----------------------------------------------------------------------

def plan_fill_stream(data, geometry):
    previous, newest = data["previous"], data["newest"]
    rgb, words = data["newest_rgb"], data["candidate_words"]
    width, height = geometry.width, geometry.height
    beats = np.zeros((geometry.total_slots * memc_schedule.SLOT_CYCLES, 32), dtype=np.uint8)
    for slot, plan in geometry.fill_plan():
        for q, beat in enumerate(plan):
            if beat is None:
                continue
            target = beats[slot * memc_schedule.SLOT_CYCLES + q]
            if beat[0] == LUMA:
                _, row, word, pair = beat
                eye, by = divmod(row, geometry.bh)
                for half in range(2):
                    line = 8 * by - 8 + 2 * pair + half
                    if 0 <= line < height:
                        target[16 * half:16 * half + 16] = previous[eye, line, 8 * word:8 * word + 16]
            elif beat[0] == BLOCK:
                _, block, half = beat
                eye, rest = divmod(block, geometry.blocks_per_eye)
                by, bx = divmod(rest, geometry.bw)
                for row in range(4):
                    y = 8 * by + 4 * half + row
                    target[8 * row:8 * row + 8] = newest[eye, y, 8 * bx:8 * bx + 8]
            elif beat[0] == CANDIDATE:
                _, block = beat
                eye, rest = divmod(block, geometry.blocks_per_eye)
                by, bx = divmod(rest, geometry.bw)
                word = int(words[eye, by, bx])
                for byte in range(4):
                    target[byte] = (word >> (8 * byte)) & 0xFF
            elif beat[0] == RGB:
                _, group, line, colour = beat
                eye, r, k = geometry.group_row(group)
                for p in range(32):
                    if 24 * k + p < width:
                        target[p] = rgb[eye, line, 24 * k + p, colour]
    return beats


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Checker:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def run(self, name, function, *args):
        start = time.time()
        try:
            problem = function(*args)
        except Exception:
            problem = "crash\n" + traceback.format_exc()
        if problem:
            self.failed += 1
            print("FAIL  %s (%.1f s): %s" % (name, time.time() - start, problem))
        else:
            self.passed += 1
            print("pass  %s (%.1f s)" % (name, time.time() - start))


def check_arithmetic():
    # 0xACE1 steps to 0xE270, 0x7138, 0x389C
    expected = [0, 8, 12]
    got = memc_model.lfsr_updates(0xACE1, 1)[0].tolist()
    if got != expected:
        return "LFSR updates of seed 0xACE1 %s, expected %s" % (got, expected)
    if memc_model.lfsr_updates(0, 4).any():
        return "seed 0 does not keep the LFSR at zero"
    for v in range(-128, 128):
        r = sign(v) * ((abs(v) + 1) >> 1)
        if int(memc_model.round_to_pixels(np.array(v))) != r:
            return "rounding of %d" % v
    for v, d in ((0, 0), (1, 1), (2, 1), (3, 1), (4, 1), (5, 2), (-5, -2), (-3, -1),
                 (32, 8), (-32, -8), (16, 4), (-16, -4), (15, 4), (13, 4), (12, 3)):
        if int(memc_model.render_displacement(np.array(v))) != d:
            return "render displacement of %d is %d, expected %d" % (
                v, int(memc_model.render_displacement(np.array(v))), d)
    return None


def check_weights(geometry):
    """Window weights sum to 64 everywhere, border merging keeps the sum and
    every cell row needs at most four (8-pixel) or two (4-pixel) reads."""
    taps = memc_model.WINDOW_TAPS.tolist()
    if taps != TAPS:
        return "window taps %s differ from the window table" % taps
    for r in range(geometry.bh + 1):
        y_top, rows = geometry.cell_rows(r)
        for c, x_left, span in geometry.cells(r):
            blocks = geometry.cell_blocks(r, c)
            limit = 4 if span == 8 else 2
            if len(blocks) > limit:
                return "cell (%d, %d) needs %d reads per row" % (c, r, len(blocks))
            for y in range(y_top, y_top + rows):
                for x in range(x_left, x_left + span):
                    merged = {}
                    for bx in (c - 1, c):
                        for by in (r - 1, r):
                            i, j = x - (8 * bx - 4), y - (8 * by - 4)
                            if not (0 <= i < 16 and 0 <= j < 16):
                                return "pixel (%d, %d) outside window of block (%d, %d)" % (
                                    x, y, bx, by)
                            key = (clamp(bx, 0, geometry.bw - 1), clamp(by, 0, geometry.bh - 1))
                            merged[key] = merged.get(key, 0) + taps[i] * taps[j]
                    if sum(merged.values()) != 64 or max(merged.values()) > 64:
                        return "pixel (%d, %d) merged weights %s" % (x, y, merged)
                    if set(merged) != set(blocks):
                        return "pixel (%d, %d) blocks %s, cell lists %s" % (x, y, merged, blocks)
    return None


def check_search(name, generated):
    geometry, penalty, seed, data, result = generated
    final, reach = plain_search(data["previous"], data["newest"], data["candidate_words"],
                                penalty, seed, geometry.bw, geometry.bh)
    vectors, sads = result["vectors"], result["sads"]
    words = []
    for eye in range(2):
        for s in range(geometry.bh):
            for b in range(geometry.bw):
                vx, vy, sad = final[(eye, b, s)]
                got = (int(vectors[eye, s, b, 0]), int(vectors[eye, s, b, 1]), int(sads[eye, s, b]))
                if got != (vx, vy, sad):
                    return "%s eye %d block (%d, %d): model %s, plain %s" % (
                        name, eye, b, s, got, (vx, vy, sad))
                if not (-32 <= vx <= 32 and -16 <= vy <= 16 and 0 <= sad < 1 << 14):
                    return "%s eye %d block (%d, %d): %s out of range" % (name, eye, b, s, final[(eye, b, s)])
                words.append((eye << 30) | (sad << 16) | ((vy & 0xFF) << 8) | (vx & 0xFF))
    if result["vector_words"].tolist() != words:
        return "%s vector words differ" % name

    # luma reach: words b-3 to b+2 and lines 8s-8 to 8s+15
    if reach[0] < -24 or reach[1] > 31 or reach[2] < -8 or reach[3] > 15:
        return "%s search reaches x %d..%d, y %d..%d around its block" % (name,) + tuple(reach)
    return None


def check_render(name, generated):
    geometry, penalty, seed, data, result = generated
    vectors = result["vectors"].tolist()
    frames = [plain_render(data["newest_rgb"][eye], vectors[eye], geometry.bw, geometry.bh)
              for eye in range(2)]
    beats = plain_pixel_stream(frames, geometry.bw, geometry.bh)
    flags = (result["pixel_last"].astype(int) << 1) | result["pixel_user"].astype(int)
    if len(beats) != len(flags):
        return "%s: %d beats, plain render %d" % (name, len(flags), len(beats))
    for index, (flag, data_word) in enumerate(beats):
        if flag != flags[index] or data_word != int(result["pixel_data"][index]):
            return "%s beat %d: model %x/%012x, plain %x/%012x" % (
                name, index, flags[index], int(result["pixel_data"][index]), flag, data_word)
    return None


def check_fill(name, generated):
    geometry, penalty, seed, data, result = generated
    expected = plan_fill_stream(data, geometry)
    got = result["fill_data"]
    if got.shape != expected.shape:
        return "%s: %s beats, plan %s" % (name, got.shape, expected.shape)
    wrong = np.nonzero((got != expected).any(axis=1))[0]
    if len(wrong):
        beat = int(wrong[0])
        return "%s: %d beats differ, first beat %d (slot %d, q %d)" % (
            name, len(wrong), beat, beat // 45, beat % 45)
    user = result["fill_user"]
    if not user[0] or user[1:].any():
        return "%s: fill_tuser not on beat 0 alone" % name
    return None


def check_schedule_sizes(sizes):
    for width_blocks, height_blocks in sizes:
        outcome = check_schedule.check_one((width_blocks, height_blocks))
        if outcome["error"]:
            return "BW %d BH %d: %s" % (width_blocks, height_blocks, outcome["error"])
        if outcome["rgb_max"] > len(memc_schedule.RGB_POSITIONS) or outcome["buffer_max"] > 4:
            return "BW %d BH %d: limits exceeded" % (width_blocks, height_blocks)
    return None


def check_registers(generated):
    """The penalty case must change with PENALTY and with SEED."""
    geometry, penalty, seed, data, result = generated
    base = result["vectors"]
    for other_penalty, other_seed in ((memc_model.DEFAULT_PENALTY, seed),
                                      (penalty, memc_model.DEFAULT_SEED)):
        vectors, sads, trace = memc_model.search(data["previous"], data["newest"],
                                                 data["candidate_words"], other_penalty,
                                                 other_seed, geometry)
        if (vectors == base).all():
            return "vectors do not change with PENALTY 0x%x SEED 0x%x" % (other_penalty, other_seed)
    winners = result["trace"]["winner"]
    if not np.isin(winners, [4, 6, 7]).any():
        return "no update candidate wins"
    return None


def check_files(name, generated, folder, shift_pixels):
    geometry, penalty, seed, data, result = generated
    files = make_cases.case_files(geometry, penalty, seed, result)
    bw, bh = geometry.bw, geometry.bh
    expected = [(bh << 16) | bw, penalty, seed, 45 * (1 + 2 * bw * bh + 3 * bw // 2),
                2 * bw * bh, 64 * bw * bh]
    config = [int(line, 16) for line in files["config.hex"].split("\n")[1:] if line]
    if config != expected:
        return "%s config %s, expected %s" % (name, config, expected)
    for file_name, count in (("fill.hex", expected[3]), ("vectors.hex", expected[4]),
                             ("pixels.hex", expected[5])):
        if files[file_name].count("\n") != count + 1:
            return "%s %s has %d lines" % (name, file_name, files[file_name].count("\n"))
    for file_name, text in files.items():
        path = os.path.join(folder, name, file_name)
        if not os.path.isfile(path):
            return "%s missing" % path
        with open(path) as handle:
            on_disk = handle.read()
        if shift_pixels and file_name == "pixels.hex":
            on_disk = shift_one_pixel(on_disk)
        if on_disk != text:
            lines = on_disk.split("\n")
            wanted = text.split("\n")
            for index, (a, b) in enumerate(zip(lines, wanted)):
                if a != b:
                    return "%s line %d: %s, generator %s" % (path, index + 1, a, b)
            return "%s: %d lines, generator %d" % (path, len(lines), len(wanted))
    return None


def shift_one_pixel(text):
    """Pixel stream delayed by one pixel, as a misaligned file would be."""
    lines = text.split("\n")
    out = lines[:1]
    carry = 0
    for line in lines[1:]:
        if not line:
            out.append(line)
            continue
        flags, value = line[0], int(line[1:], 16)
        out.append("%s%012x" % (flags, ((value << 24) | carry) & ((1 << 48) - 1)))
        carry = value >> 24
    return "\n".join(out)


# ----------------------------------------------------------------------
# Fault injection
# ----------------------------------------------------------------------

def inject(fault):
    if fault == "halving":
        memc_model.render_displacement = lambda v: np.sign(v) * ((np.abs(v) + 2) >> 2)
    elif fault == "rounding":
        memc_model.round_to_pixels = lambda v: np.sign(v) * (np.abs(v) >> 1)
    elif fault == "lfsr":
        memc_model.LFSR_MASK = 0xB800
    elif fault == "penalty":
        memc_model.PENALISED = np.array([0, 0, 0, 0, 1, 1, 1, 1], dtype=bool)
    elif fault == "weights":
        taps = memc_model.WINDOW_TAPS.copy()
        taps[[2, 3]] = taps[[3, 2]]
        memc_model.WINDOW_TAPS = taps
    elif fault == "credit":
        original = memc_schedule.Geometry.low_group
        memc_schedule.Geometry.low_group = lambda self, n: original(self, n) + 1


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--cases", default=os.path.normpath(os.path.join(here, os.pardir, "tests", "cases")),
                        help="folder of the committed cases")
    parser.add_argument("--inject", choices=sorted(FAULTS), help="deliberate fault")
    args = parser.parse_args()

    if args.inject:
        print("injected fault: %s" % FAULTS[args.inject])
        inject(args.inject)

    checker = Checker()
    checker.run("arithmetic rules", check_arithmetic)

    generated = {}
    for name in make_cases.CASE_NAMES:
        generated[name] = make_cases.generate(name)

    sizes = sorted({(g[0].bw, g[0].bh) for g in generated.values()})
    for bw, bh in sizes:
        checker.run("weights and border reads BW %d BH %d" % (bw, bh),
                    check_weights, memc_schedule.Geometry(bw, bh))
    checker.run("fill schedule of the case sizes %s" % sizes, check_schedule_sizes, sizes)

    for name in make_cases.CASE_NAMES:
        checker.run("%s: search against the plain search" % name, check_search, name, generated[name])
        checker.run("%s: pixels against the plain render" % name, check_render, name, generated[name])
        checker.run("%s: fill stream against the beat plan" % name, check_fill, name, generated[name])
    checker.run("penalty: PENALTY and SEED change the vectors", check_registers, generated["penalty"])

    for name in make_cases.CASE_NAMES:
        checker.run("%s: case files match the generator" % name, check_files, name,
                    generated[name], args.cases, args.inject == "shifted-case" and name == "small")

    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
