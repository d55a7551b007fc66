# ----------------------------------------------------------------------
# memc_model.py   Bit-exact reference model of poteau_memc
# ----------------------------------------------------------------------

import numpy as np

from memc_schedule import (
    Geometry, SLOT_CYCLES, RGB_POSITIONS, LUMA_POSITIONS_LEAD_IN,
    LUMA_POSITIONS_MAIN,
)

DEFAULT_PENALTY = 0x20
DEFAULT_SEED = 0xACE1

LFSR_MASK = 0xB400

UPDATES = np.array([
    (+1, 0), (-1, 0), (0, +1), (0, -1),
    (+2, 0), (-2, 0), (0, +2), (0, -2),
    (+3, 0), (-3, 0), (+1, +1), (-1, -1),
    (+1, -1), (-1, +1), (+4, 0), (-4, 0),
], dtype=np.int64)

HALF_PEL_NEIGHBOURS = np.array([
    (-1, -1), (0, -1), (+1, -1), (-1, 0),
    (+1, 0), (-1, +1), (0, +1), (+1, +1),
], dtype=np.int64)

PENALISED = np.array([0, 0, 0, 0, 1, 0, 1, 1], dtype=bool)

RANGE_X = 16
RANGE_Y = 8

WINDOW_TAPS = np.array([1, 2, 3, 4, 4, 5, 6, 7, 7, 6, 5, 4, 4, 3, 2, 1], dtype=np.int64)

NO_SCORE = 1 << 30


# ----------------------------------------------------------------------
# Arithmetic rules
# ----------------------------------------------------------------------

def lfsr_step(state):
    return (state >> 1) ^ (LFSR_MASK if state & 1 else 0)


def lfsr_updates(seed, slots):
    """Update table indices (U0, U1, U2) of every search slot."""
    indices = np.zeros((slots, 3), dtype=np.int64)
    state = seed & 0xFFFF
    for n in range(slots):
        for step in range(3):
            state = lfsr_step(state)
            indices[n, step] = state & 15
    return indices


def round_to_pixels(v):
    """Half-pel to whole pixels, half away from zero."""
    return np.sign(v) * ((np.abs(v) + 1) >> 1)


def render_displacement(v):
    """Final vector to render displacement, v halved and rounded away from zero."""
    return np.sign(v) * ((np.abs(v) + 3) >> 2)


def signed_byte(value):
    value = np.asarray(value, dtype=np.int64) & 0xFF
    return np.where(value >= 128, value - 256, value)


def candidate_word_fields(word):
    """Temporal candidates of a candidate beat: ((vx, vy) below, (vx, vy) right)."""
    word = np.asarray(word, dtype=np.int64)
    below = np.stack([signed_byte(word), signed_byte(word >> 8)], axis=-1)
    right = np.stack([signed_byte(word >> 16), signed_byte(word >> 24)], axis=-1)
    return below, right


# ----------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------

def clamp_candidates(candidates, bx, by, geometry):
    """Clamp whole-pixel candidates (N, 8, 2) to the range and the frame."""
    low_x = np.maximum(-RANGE_X, -8 * bx)[:, None]
    high_x = np.minimum(RANGE_X, geometry.width - 8 - 8 * bx)[:, None]
    low_y = np.maximum(-RANGE_Y, -8 * by)[:, None]
    high_y = np.minimum(RANGE_Y, geometry.height - 8 - 8 * by)[:, None]
    cx = np.clip(candidates[..., 0], low_x, high_x)
    cy = np.clip(candidates[..., 1], low_y, high_y)
    return np.stack([cx, cy], axis=-1)


def block_sad(frame, eye, x0, y0, block):
    """SAD of blocks (N, 8, 8) against frame[eye] at top-left (x0, y0) of
    shape (N, C), one score per block and position."""
    rows = np.arange(8)
    ys = y0[:, :, None, None] + rows[:, None]
    xs = x0[:, :, None, None] + rows[None, :]
    samples = frame[eye[:, None, None, None], ys, xs]
    return np.abs(samples - block[:, None]).sum(axis=(-2, -1))


def half_pel_samples(previous, eye, x0, y0, ex, ey, geometry):
    """Samples of the half-pel neighbours (N, 8 neighbours, 8, 8).

    Indices are clamped into the frame only to keep the gather legal; the
    neighbours that would need them are never scored.
    """
    rows = np.arange(8)
    xs = x0[:, None, None, None] + rows[None, None, None, :]
    ys = y0[:, None, None, None] + rows[None, None, :, None]
    xs2 = np.clip(xs + ex[None, :, None, None], 0, geometry.width - 1)
    ys2 = np.clip(ys + ey[None, :, None, None], 0, geometry.height - 1)
    e = eye[:, None, None, None]
    p00 = previous[e, ys, xs]
    p10 = previous[e, ys, xs2]
    p01 = previous[e, ys2, xs]
    p11 = previous[e, ys2, xs2]

    horizontal = (p00 + p10 + 1) >> 1
    vertical = (p00 + p01 + 1) >> 1
    diagonal = (p00 + p10 + p01 + p11 + 2) >> 2
    ex_b = ex[None, :, None, None]
    ey_b = ey[None, :, None, None]
    return np.where(ey_b == 0, horizontal, np.where(ex_b == 0, vertical, diagonal))


def search(previous, newest, candidate_words, penalty, seed, geometry):
    """Search both eyes of a frame pair.

    previous, newest: luma (2, H, W). candidate_words: candidate beat bits
    31:0 of every block (2, BH, BW). Returns final vectors (2, BH, BW, 2) in
    half-pel units as (vx, vy), their SAD (2, BH, BW) and a trace of
    per-block decisions.
    """
    bw, bh = geometry.bw, geometry.bh
    previous = previous.astype(np.int64)
    newest = newest.astype(np.int64)
    updates = lfsr_updates(seed, geometry.search_slots)
    below, right = candidate_word_fields(candidate_words)

    vectors = np.zeros((2, bh, bw, 2), dtype=np.int64)
    sads = np.zeros((2, bh, bw), dtype=np.int64)
    trace = {
        "candidates": np.zeros((2, bh, bw, 8, 2), dtype=np.int64),
        "raw": np.zeros((2, bh, bw, 8, 2), dtype=np.int64),
        "scores": np.zeros((2, bh, bw, 8), dtype=np.int64),
        "winner": np.zeros((2, bh, bw), dtype=np.int64),
        "scored": np.zeros((2, bh, bw, 8), dtype=bool),
        "refine_sads": np.zeros((2, bh, bw, 8), dtype=np.int64),
        "choice": np.zeros((2, bh, bw), dtype=np.int64),
    }

    # blocks on one wavefront b + 2s depend only on earlier wavefronts
    for wave in range(bw + 2 * (bh - 1)):
        by = np.arange(bh)
        bx = wave - 2 * by
        keep = (bx >= 0) & (bx < bw)
        if not keep.any():
            continue
        by = np.concatenate([by[keep], by[keep]])
        bx = np.concatenate([bx[keep], bx[keep]])
        eye = np.repeat([0, 1], keep.sum())
        count = len(eye)
        slot = eye * geometry.blocks_per_eye + by * bw + bx

        # candidate sources in half-pel units
        upper = np.where((by > 0)[:, None],
                         vectors[eye, np.maximum(by - 1, 0), np.minimum(bx + 1, bw - 1)], 0)
        left = np.where((bx > 0)[:, None], vectors[eye, by, np.maximum(bx - 1, 0)], 0)
        sources = np.zeros((count, 8, 2), dtype=np.int64)
        sources[:, 1] = below[eye, by, bx]
        sources[:, 2] = right[eye, by, bx]
        sources[:, 3] = upper
        sources[:, 4] = upper
        sources[:, 5] = left
        sources[:, 6] = left
        sources[:, 7] = left

        # updates in whole pixels
        added = np.zeros((count, 8, 2), dtype=np.int64)
        added[:, 4] = UPDATES[updates[slot, 0]]
        added[:, 6] = UPDATES[updates[slot, 1]]
        added[:, 7] = UPDATES[updates[slot, 2]]

        raw = round_to_pixels(sources) + added
        candidates = clamp_candidates(raw, bx, by, geometry)

        # candidate scores
        x_block = 8 * bx
        y_block = 8 * by
        rows = np.arange(8)
        block = newest[eye[:, None, None], y_block[:, None, None] + rows[:, None],
                       x_block[:, None, None] + rows[None, :]]
        sad = block_sad(previous, eye, x_block[:, None] + candidates[..., 0],
                        y_block[:, None] + candidates[..., 1], block)
        scores = sad + np.where(PENALISED, penalty, 0)[None, :]
        winner = np.argmin(scores, axis=1)
        pick = np.arange(count)
        wx = candidates[pick, winner, 0]
        wy = candidates[pick, winner, 1]
        sad_w = sad[pick, winner]

        # half-pel refinement
        ex = HALF_PEL_NEIGHBOURS[:, 0]
        ey = HALF_PEL_NEIGHBOURS[:, 1]
        x0 = x_block + wx
        y0 = y_block + wy
        hx = 2 * wx[:, None] + ex[None, :]
        hy = 2 * wy[:, None] + ey[None, :]
        scored = (np.abs(hx) <= 2 * RANGE_X) & (np.abs(hy) <= 2 * RANGE_Y)
        scored &= ~((ex[None, :] == -1) & (x0[:, None] == 0))
        scored &= ~((ex[None, :] == +1) & (x0[:, None] == geometry.width - 8))
        scored &= ~((ey[None, :] == -1) & (y0[:, None] == 0))
        scored &= ~((ey[None, :] == +1) & (y0[:, None] == geometry.height - 8))

        samples = half_pel_samples(previous, eye, x0, y0, ex, ey, geometry)
        refine_sad = np.abs(samples - block[:, None]).sum(axis=(-2, -1))
        refine_score = np.where(scored, refine_sad, NO_SCORE)
        best = np.argmin(refine_score, axis=1)
        best_sad = refine_score[pick, best]
        take = best_sad < sad_w

        final_x = 2 * wx + np.where(take, ex[best], 0)
        final_y = 2 * wy + np.where(take, ey[best], 0)
        final_sad = np.where(take, best_sad, sad_w)

        vectors[eye, by, bx, 0] = final_x
        vectors[eye, by, bx, 1] = final_y
        sads[eye, by, bx] = final_sad

        trace["candidates"][eye, by, bx] = candidates
        trace["raw"][eye, by, bx] = raw
        trace["scores"][eye, by, bx] = scores
        trace["winner"][eye, by, bx] = winner
        trace["scored"][eye, by, bx] = scored
        trace["refine_sads"][eye, by, bx] = refine_sad
        trace["choice"][eye, by, bx] = np.where(take, best, -1)

    return vectors, sads, trace


def vector_words(vectors, sads, geometry):
    """vec_tdata words in search order."""
    words = []
    for eye in range(2):
        vx = vectors[eye, ..., 0].reshape(-1) & 0xFF
        vy = vectors[eye, ..., 1].reshape(-1) & 0xFF
        sad = sads[eye].reshape(-1) & 0x3FFF
        words.append((eye << 30) | (sad << 16) | (vy << 8) | vx)
    return np.concatenate(words).astype(np.uint32)


# ----------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------

def render(newest_rgb, vectors, geometry):
    """Render one eye. newest_rgb (H, W, 3), vectors (BH, BW, 2)."""
    width, height = geometry.width, geometry.height
    shift = render_displacement(vectors)
    rgb = newest_rgb.astype(np.int64)
    x = np.arange(width)
    y = np.arange(height)
    total = np.zeros((height, width, 3), dtype=np.int64)

    # four windows per pixel, left/right and upper/lower
    for column in range(2):
        bx = (x + 4) // 8 - 1 + column
        i = x - (8 * bx - 4)
        for row in range(2):
            by = (y + 4) // 8 - 1 + row
            j = y - (8 * by - 4)

            # nearest block inside the frame
            bxc = np.clip(bx, 0, geometry.bw - 1)
            byc = np.clip(by, 0, geometry.bh - 1)
            dx = shift[byc[:, None], bxc[None, :], 0]
            dy = shift[byc[:, None], bxc[None, :], 1]
            weight = WINDOW_TAPS[j][:, None] * WINDOW_TAPS[i][None, :]

            sx = np.clip(x[None, :] + dx, 0, width - 1)
            sy = np.clip(y[:, None] + dy, 0, height - 1)
            total += weight[..., None] * rgb[sy, sx]

    return ((total + 32) >> 6).astype(np.uint8)


def cell_row_order(geometry, r):
    """(y, x) of the pixels of cell row r in output order."""
    y_top, height = geometry.cell_rows(r)
    ys = []
    xs = []
    for c, x_left, width in geometry.cells(r):
        yy, xx = np.meshgrid(np.arange(y_top, y_top + height),
                             np.arange(x_left, x_left + width), indexing="ij")
        ys.append(yy.reshape(-1))
        xs.append(xx.reshape(-1))
    return np.concatenate(ys), np.concatenate(xs)


def pixel_stream(frames, geometry):
    """Pixel port beats of both eyes.

    frames: rendered eyes (2, H, W, 3). Returns data (beats,) as 48-bit
    integers, tuser (beats,) and tlast (beats,).
    """
    data = []
    user = []
    last = []
    for eye in range(2):
        for r in range(geometry.bh + 1):
            ys, xs = cell_row_order(geometry, r)
            pixels = frames[eye][ys, xs].astype(np.int64)
            packed = pixels[:, 0] | (pixels[:, 1] << 8) | (pixels[:, 2] << 16)
            beats = packed[0::2] | (packed[1::2] << 24)
            row_user = np.zeros(len(beats), dtype=bool)
            row_last = np.zeros(len(beats), dtype=bool)
            row_user[0] = r == 0
            row_last[-1] = True
            data.append(beats)
            user.append(row_user)
            last.append(row_last)
    return np.concatenate(data), np.concatenate(user), np.concatenate(last)


# ----------------------------------------------------------------------
# Fill stream
# ----------------------------------------------------------------------

def rgb_send_counts(geometry):
    """RGB beats sent by every main slot under the credit rule."""
    lines = [len(geometry.rgb_lines(rho % geometry.rows_per_eye))
             for rho in range(geometry.render_rows)]
    group_size = np.repeat(3 * np.array(lines), geometry.groups_per_row)
    group_end = np.cumsum(group_size)
    total = int(group_end[-1])
    counts = np.zeros(geometry.main_slots, dtype=np.int64)
    sent = 0
    for n in range(geometry.main_slots):
        limit = min(geometry.low_group(n) + 3, len(group_end) - 1)
        counts[n] = max(0, min(len(RGB_POSITIONS), int(group_end[limit]) - sent))
        sent += counts[n]
    if sent != total:
        raise RuntimeError("RGB sequence unfinished: %d of %d beats" % (sent, total))
    return counts


def rgb_sequence_arrays(geometry):
    """(eye, word, line, colour) of every RGB beat in sequence order."""
    eyes, words, lines, colours = [], [], [], []
    for rho in range(geometry.render_rows):
        eye, r = divmod(rho, geometry.rows_per_eye)
        row_lines = np.array(geometry.rgb_lines(r))
        k, line, colour = np.meshgrid(np.arange(geometry.groups_per_row), row_lines,
                                      np.arange(3), indexing="ij")
        eyes.append(np.full(k.size, eye))
        words.append(k.reshape(-1))
        lines.append(line.reshape(-1))
        colours.append(colour.reshape(-1))
    return (np.concatenate(eyes), np.concatenate(words),
            np.concatenate(lines), np.concatenate(colours))


def fill_stream(previous, newest, newest_rgb, candidate_words, geometry):
    """Positional fill beats of one frame pair.

    Returns data (beats, 32) as bytes, byte p holding fill_tdata[8p+7:8p],
    and tuser (beats,).
    """
    bw, bh = geometry.bw, geometry.bh
    width, height = geometry.width, geometry.height
    beats = np.zeros((geometry.total_slots * SLOT_CYCLES, 32), dtype=np.uint8)
    user = np.zeros(len(beats), dtype=bool)
    user[0] = True

    # luma words: (slot, global row, word) and the positions of their pairs
    transfers = [(0, 0, k) for k in range(3)]
    for n in range(geometry.search_slots):
        row, b = divmod(n, bw)
        if b <= bw - 5:
            transfers.append((n + 1, row, b + 3))
        elif b <= bw - 2 and row + 1 < 2 * bh:
            transfers.append((n + 1, row + 1, b - bw + 4))
    transfers = np.array(transfers, dtype=np.int64)
    slot = transfers[:, 0:1]
    word = transfers[:, 2:3]
    pair = np.arange(12)[None, :]
    lead_in_q = np.array(LUMA_POSITIONS_LEAD_IN).reshape(3, 12)
    q = np.where(slot == 0, lead_in_q[np.minimum(word, 2), pair],
                 np.array(LUMA_POSITIONS_MAIN)[pair])
    index = slot * SLOT_CYCLES + q
    eye, by = np.divmod(transfers[:, 1:2], bh)
    line = 8 * by - 8 + 2 * pair

    # lines outside the frame are zero
    padded = np.zeros((2, height + 16, width), dtype=np.uint8)
    padded[:, 8:height + 8] = previous
    columns = 8 * word[..., None] + np.arange(16)
    low = padded[eye[..., None], line[..., None] + 8, columns]
    high = padded[eye[..., None], line[..., None] + 9, columns]
    beats[index.reshape(-1)] = np.concatenate([low, high], axis=-1).reshape(-1, 32)

    # newest blocks and candidate beats
    n = np.arange(geometry.search_slots)
    eye, rest = np.divmod(n, geometry.blocks_per_eye)
    by, bx = np.divmod(rest, bw)
    rows = np.arange(8)
    blocks = newest[eye[:, None, None], 8 * by[:, None, None] + rows[:, None],
                    8 * bx[:, None, None] + rows[None, :]]
    beats[n * SLOT_CYCLES + 21] = blocks[:, 0:4].reshape(-1, 32)
    beats[n * SLOT_CYCLES + 22] = blocks[:, 4:8].reshape(-1, 32)
    words = candidate_words[eye, by, bx].astype(np.int64)
    for byte in range(4):
        beats[n * SLOT_CYCLES + 23, byte] = (words >> (8 * byte)) & 0xFF

    # RGB beats: pixels 24k to 24k+31 of one colour, zero beyond the frame
    counts = rgb_send_counts(geometry)
    positions = np.array(RGB_POSITIONS)
    slots = np.repeat(np.arange(geometry.main_slots), counts)
    first = np.cumsum(counts) - counts
    within = np.arange(len(slots)) - np.repeat(first, counts)
    index = (slots + 1) * SLOT_CYCLES + positions[within]
    eye, k, line, colour = rgb_sequence_arrays(geometry)
    wide = np.zeros((2, height, width + 32, 3), dtype=np.uint8)
    wide[:, :, :width] = newest_rgb
    columns = 24 * k[:, None] + np.arange(32)
    beats[index] = wide[eye[:, None], line[:, None], columns, colour[:, None]]

    return beats, user


# ----------------------------------------------------------------------
# Whole frame pair
# ----------------------------------------------------------------------

def luma_of(rgb):
    """Luma used by the cases: (77 R + 150 G + 29 B + 128) >> 8."""
    rgb = rgb.astype(np.int64)
    return ((77 * rgb[..., 0] + 150 * rgb[..., 1] + 29 * rgb[..., 2] + 128) >> 8).astype(np.uint8)


def run_frame_pair(previous, newest, newest_rgb, candidate_words, penalty, seed, geometry):
    """Model one frame pair. Returns a dict with the port streams."""
    vectors, sads, trace = search(previous, newest, candidate_words, penalty, seed, geometry)
    frames = np.stack([render(newest_rgb[eye], vectors[eye], geometry) for eye in range(2)])
    pixel_data, pixel_user, pixel_last = pixel_stream(frames, geometry)
    fill_data, fill_user = fill_stream(previous, newest, newest_rgb, candidate_words, geometry)
    return {
        "vectors": vectors,
        "sads": sads,
        "trace": trace,
        "frames": frames,
        "vector_words": vector_words(vectors, sads, geometry),
        "pixel_data": pixel_data,
        "pixel_user": pixel_user,
        "pixel_last": pixel_last,
        "fill_data": fill_data,
        "fill_user": fill_user,
    }
