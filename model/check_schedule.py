#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_schedule.py   Cycle-level check of the ring memory fill schedule
# ----------------------------------------------------------------------

import argparse
import multiprocessing
import sys
import time

from memc_schedule import (
    Geometry, SLOT_CYCLES, RGB_POSITIONS, LUMA_RING,
    LUMA, BLOCK, CANDIDATE, RGB,
)

LUMA_READ_FIRST = 0
LUMA_READ_LAST = 28
RGB_WRITE_LAST = 12
RGB_READ_FIRST = 13
RGB_READ_LAST = 44
RGB_READS_MAX = 32
WRITE_BUFFER_DEPTH = 4
WRITE_BUFFER_LAST = 2
BLOCK_READ_FIRST = 30
VECTOR_RENDER_READ = (0, 12)
VECTOR_UPPER_READ = (0, 43)
VECTOR_WRITE_CYCLE = 44

COLOURS = "RGB"


class Ring:
    """One SRAM macro: a tag and the global write cycle per address."""

    def __init__(self, words):
        self.tag = [None] * words
        self.cycle = [-1] * words

    def write(self, address, tag, cycle):
        self.tag[address] = tag
        self.cycle[address] = cycle


class ScheduleCheck:

    def __init__(self, width_blocks, height_blocks):
        self.geometry = Geometry(width_blocks, height_blocks)
        self.luma = [Ring(256) for _ in range(4)]
        self.rgb = [Ring(64) for _ in range(3)]
        self.block_buffer = Ring(256)
        self.vectors = Ring(256)
        self.write_buffer = []
        self.group_ready = {}
        self.group_beats = {}
        self.late_beat = None
        self.rgb_beats_max = 0
        self.rgb_full_slots = 0
        self.buffer_max = 0
        self.reads_max = 0
        self.vector_accesses_max = 0
        self.errors = []
        self.beat_end = {}
        for index, (group, line, colour) in enumerate(self.geometry.rgb_sequence()):
            self.beat_end[(group, line)] = index + 1
        self.beats_sent = 0
        self.beats_readable = 0
        self.margin_min = None

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def fail(self, slot, cycle, memory, reason):
        self.errors.append((slot, "slot %d (%s), cycle %d, %s: %s"
                            % (slot, self.slot_name(slot), cycle, memory, reason)))

    def slot_name(self, slot):
        if slot == 0:
            return "lead-in"
        n = slot - 1
        text = "main %d" % n
        geometry = self.geometry
        if n < geometry.search_slots:
            eye, b, by, row = geometry.search_block(n)
            text += ", search eye %d block (%d, %d)" % (eye, b, by)
        m = geometry.render_index(n)
        if m is not None:
            eye, r, j = geometry.render_slot(m)
            text += ", render eye %d cell row %d index %d" % (eye, r, j)
        return text

    # ------------------------------------------------------------------
    # One frame pair
    # ------------------------------------------------------------------

    def run(self):
        geometry = self.geometry
        for slot, plan in geometry.fill_plan():
            self.run_slot(slot, plan)
        if self.write_buffer:
            self.fail(geometry.total_slots, 0, "RGB",
                      "write buffer holds %d beats after the last slot"
                      % len(self.write_buffer))
        expected = geometry.render_rows * geometry.groups_per_row
        if len(self.group_ready) != expected:
            self.fail(geometry.total_slots, 0, "RGB",
                      "%d of %d groups complete" % (len(self.group_ready), expected))

    def run_slot(self, slot, plan):
        geometry = self.geometry
        base = slot * SLOT_CYCLES
        n = slot - 1

        search = 0 <= n < geometry.search_slots
        render_slot = geometry.render_index(n) if slot > 0 else None

        rgb_writes = self.rgb_writes(slot, plan)
        luma_writes = []
        block_writes = []
        rgb_sent = 0
        for q, beat in enumerate(plan):
            if beat is None:
                continue
            kind = beat[0]
            if kind == LUMA:
                luma_writes.extend(self.luma_beat_writes(beat, q + 1))
            elif kind == BLOCK:
                block, half = beat[1], beat[2]
                for row in range(4):
                    block_writes.append((22 + 4 * half + row, block, 4 * half + row))
            elif kind == RGB:
                rgb_sent += 1
                if q <= 11:
                    self.beats_readable = self.beats_sent + rgb_sent
        self.beats_readable = max(self.beats_readable, self.beats_sent)
        self.beats_sent += rgb_sent
        self.rgb_beats_max = max(self.rgb_beats_max, rgb_sent)
        if rgb_sent == len(RGB_POSITIONS):
            self.rgb_full_slots += 1

        # luma window
        self.check_ports(slot, "luma", luma_writes,
                         (LUMA_READ_FIRST, LUMA_READ_LAST) if search else None)
        self.apply_luma(luma_writes, base, before=LUMA_READ_FIRST)
        if search:
            self.check_luma_reads(slot, n)
        self.apply_luma(luma_writes, base, before=SLOT_CYCLES, after=LUMA_READ_FIRST)

        # block buffer
        for cycle, block, row in block_writes:
            if cycle >= BLOCK_READ_FIRST:
                self.fail(slot, cycle, "block buffer", "write inside the read window")
            self.block_buffer.write(8 * (block % 32) + row, (block, row), base + cycle)
        if block_writes:
            block = block_writes[0][1]
            for row in range(8):
                address = 8 * (block % 32) + row
                if self.block_buffer.tag[address] != (block, row):
                    self.fail(slot, BLOCK_READ_FIRST + row, "block buffer",
                              "block %d row %d missing" % (block, row))
                    break

        # RGB window
        self.check_ports(slot, "RGB", rgb_writes,
                         (RGB_READ_FIRST, RGB_READ_LAST) if render_slot is not None else None)
        for cycle, colour, group, line in rgb_writes:
            if cycle > RGB_WRITE_LAST:
                self.fail(slot, cycle, "RGB", "write after cycle %d" % RGB_WRITE_LAST)
            address = geometry.rgb_address(group, line)
            self.rgb[colour].write(address, (group, line), base + cycle)
            self.note_group_write(slot, group)
        if render_slot is not None:
            self.check_rgb_reads(slot, render_slot)

        # vector store
        if slot > 0:
            self.check_vector_reads(slot, n)
            if search:
                eye, b, by, row = geometry.search_block(n)
                if b % 4 == 3:
                    address = 80 * (row % 3) + b // 4
                    self.vectors.write(address, (row, b // 4), base + VECTOR_WRITE_CYCLE)

    # ------------------------------------------------------------------
    # Luma window
    # ------------------------------------------------------------------

    def luma_beat_writes(self, beat, cycle):
        geometry = self.geometry
        _, row, word, pair = beat
        eye, by = divmod(row, geometry.bh)
        first = 8 * by - 8 + 2 * pair
        position = (geometry.luma_base(row) + word) % LUMA_RING
        writes = []
        for line in (first, first + 1):
            macro, address = geometry.luma_address(line, position)
            writes.append((cycle, macro, address, (eye, line, word)))
        return writes

    def apply_luma(self, writes, base, before, after=None):
        for cycle, macro, address, tag in writes:
            if cycle < before and (after is None or cycle >= after):
                self.luma[macro].write(address, tag, base + cycle)

    def check_luma_reads(self, slot, n):
        geometry = self.geometry
        eye, b, by, row = geometry.search_block(n)
        base_position = geometry.luma_base(row)
        read_cycle = slot * SLOT_CYCLES + LUMA_READ_FIRST
        for word in range(max(0, b - 3), min(b + 2, geometry.bw - 2) + 1):
            position = (base_position + word) % LUMA_RING
            for line in geometry.line_set(by):
                macro, address = geometry.luma_address(line, position)
                ring = self.luma[macro]
                found = ring.tag[address]
                if found != (eye, line, word) or ring.cycle[address] >= read_cycle:
                    self.fail(slot, LUMA_READ_FIRST, "luma",
                              "word %d line %d (macro %d, address %d) holds %s"
                              % (word, line, macro, address, found))
                    return

    # ------------------------------------------------------------------
    # RGB window
    # ------------------------------------------------------------------

    def rgb_writes(self, slot, plan):
        """Writes of the RGB macros in this slot: (cycle, colour, group, line).

        Beats at q = 0 to 11 are written at cycle q+1. Beats at q = 40 to 43
        wait in the write buffer, beat 44 reaches it from the fill register
        at cycle 0, and the buffer drains in order, one write per macro and
        cycle, oldest first, at cycles 0 to 2 of the next slot.
        """
        writes = []
        pending = self.write_buffer
        late_beat = self.late_beat
        self.late_beat = None
        for cycle in range(0, RGB_WRITE_LAST + 1):
            busy = set()
            if 1 <= cycle <= 12:
                beat = plan[cycle - 1]
                if beat is not None and beat[0] == RGB:
                    _, group, line, colour = beat
                    writes.append((cycle, colour, group, line))
                    busy.add(colour)
            if cycle == 0 and late_beat is not None:
                pending.append(late_beat)
            kept = []
            for entry in pending:
                group, line, colour = entry
                if colour in busy:
                    kept.append(entry)
                else:
                    writes.append((cycle, colour, group, line))
                    busy.add(colour)
            pending = kept
            self.buffer_max = max(self.buffer_max, len(pending))
            if len(pending) > WRITE_BUFFER_DEPTH:
                self.fail(slot, cycle, "RGB write buffer",
                          "holds %d beats" % len(pending))
            if cycle == WRITE_BUFFER_LAST and pending:
                self.fail(slot, cycle, "RGB write buffer",
                          "%d beats not written by cycle %d" % (len(pending), cycle))

        # beats 40 to 43 enter the buffer, beat 44 follows at cycle 0
        for q in range(40, 44):
            beat = plan[q]
            if beat is not None and beat[0] == RGB:
                pending.append(beat[1:])
        self.buffer_max = max(self.buffer_max, len(pending))
        if len(pending) > WRITE_BUFFER_DEPTH:
            self.fail(slot, 44, "RGB write buffer", "holds %d beats" % len(pending))
        if plan[44] is not None and plan[44][0] == RGB:
            self.late_beat = plan[44][1:]
        self.write_buffer = pending
        return writes

    def note_group_write(self, slot, group):
        geometry = self.geometry
        count = self.group_beats.get(group, 0) + 1
        self.group_beats[group] = count
        eye, r, k = geometry.group_row(group)
        if count == 3 * len(geometry.rgb_lines(r)):
            self.group_ready[group] = slot

    def rgb_reads(self, m):
        """Reads of render slot m. Each read lists every (group, line) that
        some vector in the range may need."""
        geometry = self.geometry
        reads = []
        for eye, r, c, x_left, width, y in geometry.slot_pixel_rows(m):
            rho = geometry.render_row_index(eye, r)
            base = geometry.row_base(rho)
            lines = sorted({geometry.clamp_line(y + dy) for dy in range(-4, 5)})
            words = sorted({geometry.rgb_word(x_left + dx) for dx in range(-8, 9)})
            for block in geometry.cell_blocks(r, c):
                reads.append((block, [(base + word, line) for word in words for line in lines]))
        return reads

    def check_rgb_reads(self, slot, m):
        geometry = self.geometry
        reads = self.rgb_reads(m)
        self.reads_max = max(self.reads_max, len(reads))
        if len(reads) > RGB_READS_MAX:
            self.fail(slot, RGB_READ_FIRST, "RGB", "%d reads in one slot" % len(reads))
        read_cycle = slot * SLOT_CYCLES + RGB_READ_FIRST
        checked = set()
        for index, (block, needs) in enumerate(reads):
            cycle = RGB_READ_FIRST + index
            for group, line in needs:
                if (group, line) in checked:
                    continue
                checked.add((group, line))
                margin = self.beats_readable - self.beat_end[(group, line)]
                if self.margin_min is None or margin < self.margin_min:
                    self.margin_min = margin
                address = geometry.rgb_address(group, line)
                for colour in range(3):
                    ring = self.rgb[colour]
                    found = ring.tag[address]
                    if found == (group, line) and ring.cycle[address] < read_cycle:
                        continue
                    if found is None or found[0] < group:
                        reason = "not yet written"
                    elif found[0] > group:
                        reason = "overwritten by group %d" % found[0]
                    else:
                        reason = "holds line %d" % found[1]
                    eye, r, k = geometry.group_row(group)
                    self.fail(slot, cycle, "RGB",
                              "read %d (block %s) group %d (eye %d row %d word %d) "
                              "line %d colour %s at address %d: %s; lo = %d"
                              % (index, block, group, eye, r, k, line, COLOURS[colour],
                                 address, reason, geometry.low_group(slot - 1)))
                    return

    # ------------------------------------------------------------------
    # Vector store
    # ------------------------------------------------------------------

    def check_vector_reads(self, slot, n):
        geometry = self.geometry
        words = []

        # upper vector of the next searched block
        if n + 1 < geometry.search_slots:
            eye, b, by, row = geometry.search_block(n + 1)
            if by > 0:
                bx = min(b + 1, geometry.bw - 1)
                words.append((VECTOR_UPPER_READ[0], row - 1, bx // 4))

        # vectors of the rendered cells
        m = geometry.render_index(n)
        if m is not None:
            needed = set()
            for eye, r, c, x_left, width, y in geometry.slot_pixel_rows(m):
                for bx, by in geometry.cell_blocks(r, c):
                    needed.add((eye * geometry.bh + by, bx // 4))
            for row, word in sorted(needed):
                words.append((VECTOR_RENDER_READ[0], row, word))

        self.vector_accesses_max = max(self.vector_accesses_max, len(words) + 1)
        if len(words) + 1 > SLOT_CYCLES:
            self.fail(slot, 0, "vector store", "%d accesses in one slot" % (len(words) + 1))
        read_cycle = slot * SLOT_CYCLES
        for cycle, row, word in words:
            address = 80 * (row % 3) + word
            found = self.vectors.tag[address]
            if found != (row, word) or self.vectors.cycle[address] >= read_cycle + cycle:
                self.fail(slot, cycle, "vector store",
                          "row %d word %d (address %d) holds %s" % (row, word, address, found))
                return

    def check_ports(self, slot, memory, writes, window):
        used = set()
        for entry in writes:
            cycle, macro = entry[0], entry[1]
            if window is not None and window[0] <= cycle <= window[1]:
                self.fail(slot, cycle, memory, "write to macro %d inside the read window" % macro)
            if (cycle, macro) in used:
                self.fail(slot, cycle, memory, "two writes to macro %d" % macro)
            used.add((cycle, macro))


def check_one(size):
    width_blocks, height_blocks = size
    start = time.time()
    check = ScheduleCheck(width_blocks, height_blocks)
    try:
        check.run()
        errors = check.errors
    except Exception as exc:
        errors = check.errors + [(None, "crash: %s: %s" % (type(exc).__name__, exc))]
    error = errors[0][1] if errors else None
    failing_slots = sorted({slot for slot, text in errors if slot is not None})
    contexts = []
    for slot in failing_slots:
        n = slot - 1
        m = check.geometry.render_index(n) if slot > 0 else None
        if m is not None:
            contexts.append("eye %d row %d index %d" % check.geometry.render_slot(m))
        else:
            contexts.append("slot %d" % slot)
    return {
        "bw": width_blocks,
        "bh": height_blocks,
        "error": error,
        "failing_slots": len(failing_slots),
        "contexts": contexts,
        "rgb_max": check.rgb_beats_max,
        "rgb_full": check.rgb_full_slots,
        "buffer_max": check.buffer_max,
        "reads_max": check.reads_max,
        "margin_min": check.margin_min,
        "vector_max": check.vector_accesses_max,
        "seconds": time.time() - start,
    }


def default_sizes():
    sizes = []
    for width_blocks in range(32, 321, 4):
        for height_blocks in (2, 3, 5):
            sizes.append((width_blocks, height_blocks))
    for width_blocks, height_blocks in ((32, 12), (36, 9), (100, 8), (320, 7), (320, 16)):
        sizes.append((width_blocks, height_blocks))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Check the fill schedule of every allowed width.")
    parser.add_argument("--width", type=int, action="append", help="width_blocks (repeatable)")
    parser.add_argument("--height", type=int, action="append", help="height_blocks (repeatable)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    if args.width or args.height:
        widths = args.width or list(range(32, 321, 4))
        heights = args.height or [2, 3, 5]
        sizes = [(w, h) for w in widths for h in heights]
    else:
        sizes = default_sizes()

        start = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(check_one, sizes, chunksize=1)

    failures = [r for r in results if r["error"]]
    for r in results:
        if r["error"] or args.verbose:
            print("BW %3d BH %3d  %s  rgb max %2d (full slots %5d)  buffer max %d  "
                  "reads max %2d  margin %s beats  vector accesses max %d  %.1f s"
                  % (r["bw"], r["bh"], "FAIL" if r["error"] else "pass", r["rgb_max"],
                     r["rgb_full"], r["buffer_max"], r["reads_max"], r["margin_min"],
                     r["vector_max"], r["seconds"]))
            if r["error"]:
                print("    first failure: " + r["error"])
                print("    %d failing slots: %s" % (r["failing_slots"], "; ".join(r["contexts"][:12])))
    print("%d sizes checked, %d passed, %d failed, %.1f s"
          % (len(results), len(results) - len(failures), len(failures), time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
