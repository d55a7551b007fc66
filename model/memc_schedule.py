# ----------------------------------------------------------------------
# memc_schedule.py   Frame geometry, slot plan and fill beat plan
# ----------------------------------------------------------------------

SLOT_CYCLES = 45

RGB_POSITIONS = list(range(0, 12)) + list(range(40, 45))
LUMA_POSITIONS_MAIN = list(range(28, 40))
LUMA_POSITIONS_LEAD_IN = list(range(0, 21)) + list(range(24, 39))

LUMA_RING = 42
RGB_RING = 4

# beat kinds of the fill plan
IDLE = 0
LUMA = 1
BLOCK = 2
CANDIDATE = 3
RGB = 4


class Geometry:

    def __init__(self, width_blocks, height_blocks):
        if width_blocks % 4 != 0 or not 32 <= width_blocks <= 320:
            raise ValueError("width_blocks %d out of range" % width_blocks)
        if not 2 <= height_blocks <= 180:
            raise ValueError("height_blocks %d out of range" % height_blocks)
        self.bw = width_blocks
        self.bh = height_blocks
        self.width = 8 * width_blocks
        self.height = 8 * height_blocks
        self.blocks_per_eye = self.bw * self.bh
        self.search_slots = 2 * self.blocks_per_eye
        self.render_delay = 3 * self.bw // 2
        self.main_slots = self.search_slots + self.render_delay
        self.total_slots = 1 + self.main_slots
        self.words_per_line = self.bw - 1
        self.groups_per_row = (self.width - 8 + 23) // 24
        self.rows_per_eye = self.bh + 1
        self.render_rows = 2 * self.rows_per_eye

    # ------------------------------------------------------------------
    # Search side
    # ------------------------------------------------------------------

    def search_block(self, n):
        """Block searched by main slot n: (eye, bx, by, global row)."""
        row = n // self.bw
        return row // self.bh, n % self.bw, row % self.bh, row

    def luma_base(self, row):
        """P of a global block row (rows counted over both eyes)."""
        return (row * (self.bw - 1)) % LUMA_RING

    def line_set(self, by):
        return list(range(8 * by - 8, 8 * by + 16))

    def luma_address(self, line, position):
        return line % 4, LUMA_RING * ((line // 4) % 6) + position

    # ------------------------------------------------------------------
    # Render side
    # ------------------------------------------------------------------

    def render_slot(self, m):
        """Render slot m: (eye, cell row r, index j inside the row)."""
        eye, rest = divmod(m, self.blocks_per_eye)
        half = self.bw // 2
        if rest < half:
            return eye, 0, rest
        rest -= half
        if rest < (self.bh - 1) * self.bw:
            return eye, 1 + rest // self.bw, rest % self.bw
        return eye, self.bh, rest - (self.bh - 1) * self.bw

    def is_half_row(self, r):
        return r == 0 or r == self.bh

    def cell_rows(self, r):
        """Pixel rows of cell row r."""
        if r == 0:
            return 0, 4
        if r == self.bh:
            return self.height - 4, 4
        return 8 * r - 4, 8

    def cells(self, r):
        """Cells of cell row r: list of (c, x_left, width)."""
        result = [(0, 0, 4)]
        for c in range(1, self.bw):
            result.append((c, 8 * c - 4, 8))
        result.append((self.bw, self.width - 4, 4))
        return result

    def rgb_lines(self, r):
        if r == 0:
            return list(range(0, 8))
        if r == self.bh:
            return list(range(self.height - 8, self.height))
        return list(range(8 * r - 8, 8 * r + 8))

    def slot_pixel_rows(self, m):
        """Pixel rows of render slot m in output order.

        Each entry is (eye, r, c, x_left, width, y): one row of one cell.
        """
        eye, r, j = self.render_slot(m)
        y_top, height = self.cell_rows(r)
        start = 64 * j
        end = start + 64
        rows = []
        position = 0
        for c, x_left, width in self.cells(r):
            size = width * height
            if position + size > start and position < end:
                for row in range(height):
                    first = position + row * width
                    if first >= start and first < end:
                        rows.append((eye, r, c, x_left, width, y_top + row))
            position += size
            if position >= end:
                break
        return rows

    def cell_blocks(self, r, c):
        """Distinct blocks of a cell after the nearest-block rule, in order
        top-left, top-right, bottom-left, bottom-right."""
        blocks = []
        for by in (r - 1, r):
            for bx in (c - 1, c):
                key = (min(max(bx, 0), self.bw - 1), min(max(by, 0), self.bh - 1))
                if key not in blocks:
                    blocks.append(key)
        return blocks

    def x_first(self, m):
        eye, r, j = self.render_slot(m)
        if j == 0:
            return 0
        if self.is_half_row(r):
            return 16 * j - 4
        return 8 * j - 4

    def render_row_index(self, eye, r):
        return eye * self.rows_per_eye + r

    def row_base(self, rho):
        return rho * self.groups_per_row

    def render_index(self, n):
        """Render slot of main slot n, or None."""
        m = n - self.render_delay
        if m < 0:
            return None
        return m

    def low_group(self, n):
        """lo(n) of the RGB credit rule."""
        m = self.render_index(n)
        if m is None:
            return 0
        eye, r, j = self.render_slot(m)
        rho = self.render_row_index(eye, r)
        return self.row_base(rho) + max(self.x_first(m) - 8, 0) // 24

    def rgb_word(self, xs):
        word = min(max(xs, 0), self.width - 8) // 24
        return min(word, self.groups_per_row - 1)

    def clamp_line(self, y):
        return min(max(y, 0), self.height - 1)

    def rgb_sequence(self):
        """RGB beats of a frame pair in order: (group, line, colour)."""
        beats = []
        for rho in range(self.render_rows):
            r = rho % self.rows_per_eye
            lines = self.rgb_lines(r)
            for k in range(self.groups_per_row):
                g = self.row_base(rho) + k
                for line in lines:
                    for colour in range(3):
                        beats.append((g, line, colour))
        return beats

    def rgb_address(self, group, line):
        return 4 * (line % 16) + (group % RGB_RING)

    def group_row(self, group):
        """(eye, r, k) of a group."""
        rho, k = divmod(group, self.groups_per_row)
        return rho // self.rows_per_eye, rho % self.rows_per_eye, k

    # ------------------------------------------------------------------
    # Fill plan
    # ------------------------------------------------------------------

    def fill_plan(self):
        """Yield (slot, plan) for the lead-in (slot 0) and every main slot
        (slot n + 1). plan[q] is None for an idle position or a tuple:

          (LUMA, row, word, pair)
          (BLOCK, block, half)
          (CANDIDATE, block)
          (RGB, group, line, colour)
        """
        plan = [None] * SLOT_CYCLES
        for index, q in enumerate(LUMA_POSITIONS_LEAD_IN):
            plan[q] = (LUMA, 0, index // 12, index % 12)
        plan[21] = (BLOCK, 0, 0)
        plan[22] = (BLOCK, 0, 1)
        plan[23] = (CANDIDATE, 0)
        yield 0, plan

        sequence = self.rgb_sequence()
        pointer = 0
        for n in range(self.main_slots):
            plan = [None] * SLOT_CYCLES

            # luma words
            if n < self.search_slots:
                eye, b, by, row = self.search_block(n)
                target = None
                if b <= self.bw - 5:
                    target = (row, b + 3)
                elif b <= self.bw - 2 and row + 1 < 2 * self.bh:
                    target = (row + 1, b - self.bw + 4)
                if target is not None:
                    for pair, q in enumerate(LUMA_POSITIONS_MAIN):
                        plan[q] = (LUMA, target[0], target[1], pair)

            # next block
            if n + 1 < self.search_slots:
                plan[21] = (BLOCK, n + 1, 0)
                plan[22] = (BLOCK, n + 1, 1)
                plan[23] = (CANDIDATE, n + 1)

            # RGB beats under the credit rule
            limit = self.low_group(n) + 3
            for q in RGB_POSITIONS:
                if pointer < len(sequence) and sequence[pointer][0] <= limit:
                    group, line, colour = sequence[pointer]
                    plan[q] = (RGB, group, line, colour)
                    pointer += 1
            yield n + 1, plan

        if pointer != len(sequence):
            raise RuntimeError("RGB sequence not finished: %d of %d beats sent"
                               % (pointer, len(sequence)))
