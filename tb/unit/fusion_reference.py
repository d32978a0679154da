#!/usr/bin/env python3
"""Candidate test and fusion reference for the unit testbench."""

import argparse
import sys

import numpy as np

TILE = 32
RECORD_WORDS = 393


def reference_pixel(image, qx, qy):
    ix, fx, iy, fy = qx >> 2, qx & 3, qy >> 2, qy & 3
    total = 8
    for dy, wy in ((0, 4 - fy), (1, fy)):
        for dx, wx in ((0, 4 - fx), (1, fx)):
            weight = wx * wy
            if weight == 0:
                continue
            row, col = iy + dy, ix + dx
            if not (0 <= row < image.shape[0] and 0 <= col < image.shape[1]):
                raise ValueError(f"reference pixel ({col}, {row}) outside the image")
            total += weight * int(image[row, col])
    return total >> 4


def component_valid(v, b):
    return 32 + 32 * b + v >= 0 and 62 + 32 * b + v <= 124


def candidate_test(prev, cur, peak_valid, peak_x, peak_y, sad_threshold):
    choices = []
    use_mc = []
    sads = []
    for block in range(4):
        bx, by = block & 1, block >> 1
        candidates = [(0, 0)]
        candidates += [(peak_x[i], peak_y[i]) if peak_valid[i] else None for i in range(4)]
        best = None
        block_sads = []
        for vector in candidates:
            if vector is None or not (component_valid(vector[0], bx) and component_valid(vector[1], by)):
                block_sads.append(None)
                continue
            vx, vy = vector
            sad = 0
            for y in range(8 + 8 * by, 16 + 8 * by):
                for x in range(8 + 8 * bx, 16 + 8 * bx):
                    sad += abs(int(cur[y, x]) - reference_pixel(prev, 4 * x + vx, 4 * y + vy))
            block_sads.append(sad)
            if best is None or sad < best[0]:
                best = (sad, vector)
        choices.append(best[1])
        use_mc.append(int(best[0] <= sad_threshold))
        sads.append(block_sads)
    return choices, use_mc, sads


def fusion(prev, cur, choices, use_mc, blend_static, blend_motion):
    out = np.zeros((TILE, TILE), dtype=np.int64)
    for y in range(TILE):
        for x in range(TILE):
            block = 2 * (y >> 4) + (x >> 4)
            vx, vy = choices[block]
            ix, hx, iy, hy = 8 + (x >> 1), x & 1, 8 + (y >> 1), y & 1
            up = 2
            for dy, wy in ((0, 2 - hy), (1, hy)):
                for dx, wx in ((0, 2 - hx), (1, hx)):
                    if wx * wy:
                        up += wx * wy * int(cur[iy + dy, ix + dx])
            up >>= 2
            if use_mc[block]:
                mc = reference_pixel(prev, 32 + 2 * x + vx, 32 + 2 * y + vy)
                weight = min(blend_static if (vx, vy) == (0, 0) else blend_motion, 16)
                out[y, x] = (weight * up + (16 - weight) * mc + 8) >> 4
            else:
                out[y, x] = up
            assert 0 <= out[y, x] <= 255
    return out


def tap_words(qx, qy, base):
    # words that hold the nonzero-weight pixels of one bilinear reference
    ix, fx, iy, fy = qx >> 2, qx & 3, qy >> 2, qy & 3
    words = set()
    for dy, wy in ((0, 4 - fy), (1, fy)):
        for dx, wx in ((0, 4 - fx), (1, fx)):
            if wx * wy:
                words.add(base + 4 * (iy + dy) + ((ix + dx) >> 3))
    return words


def candidate_reads(peak_valid, peak_x, peak_y):
    """Words read by the candidate test, each (block, candidate) reading every word it needs once."""
    count = 0
    needed = set()
    candidates = [(0, 0)] + [(peak_x[i], peak_y[i]) if peak_valid[i] else None for i in range(4)]
    for block in range(4):
        bx, by = block & 1, block >> 1
        for vector in candidates:
            if vector is None or not (component_valid(vector[0], bx) and component_valid(vector[1], by)):
                continue
            words = set()
            for y in range(8 + 8 * by, 16 + 8 * by):
                for x in range(8 + 8 * bx, 16 + 8 * bx):
                    words |= tap_words(4 * x + vector[0], 4 * y + vector[1], 0)
                    words.add(128 + 4 * y + (x >> 3))
            count += len(words)
            needed |= words
    return count, needed


def fusion_reads(choices):
    """Words read by fusion, each beat reading every word it needs once, previous tile included."""
    count = 0
    needed = set()
    for y in range(TILE):
        for beat in range(4):
            words = set()
            for x in range(8 * beat, 8 * beat + 8):
                vx, vy = choices[2 * (y >> 4) + (x >> 4)]
                words |= tap_words(32 + 2 * x + vx, 32 + 2 * y + vy, 0)
                words |= tap_words(4 * (8 + (x >> 1)) + 2 * (x & 1), 4 * (8 + (y >> 1)) + 2 * (y & 1), 128)
            count += len(words)
            needed |= words
    return count, needed


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * i)
    return word


def smooth_frame(rng, size, roughness):
    noise = rng.normal(0.0, 1.0, (size, size))
    kernel = np.ones(roughness) / roughness
    blurred = np.apply_along_axis(lambda row: np.convolve(row, kernel, mode="same"), 1, noise)
    blurred = np.apply_along_axis(lambda col: np.convolve(col, kernel, mode="same"), 0, blurred)
    blurred -= blurred.min()
    blurred *= 255.0 / max(blurred.max(), 1e-9)
    return np.clip(np.rint(blurred), 0, 255).astype(np.int64)


def moved_tiles(rng, vector, roughness=5, noise=0):
    # Build the current tile from a larger previous frame so that cur(x) = prev(x + v).
    frame = smooth_frame(rng, 96, roughness)
    origin = 32
    prev = frame[origin:origin + TILE, origin:origin + TILE].copy()
    cur = np.zeros((TILE, TILE), dtype=np.int64)
    vx, vy = vector
    for y in range(TILE):
        for x in range(TILE):
            cur[y, x] = reference_pixel(frame, 4 * (x + origin) + vx, 4 * (y + origin) + vy)
    if noise:
        cur = np.clip(cur + rng.integers(-noise, noise + 1, cur.shape), 0, 255)
    return prev, cur


def random_vector(rng):
    return int(rng.integers(-62, 59)), int(rng.integers(-62, 59))


class Case:
    def __init__(self, name, prev, cur, peaks, sad_threshold, blend_static, blend_motion,
                 ready_mode=0, reset_test=0):
        self.name = name
        self.prev = prev
        self.cur = cur
        self.peak_valid = [int(p is not None) for p in peaks]
        self.peak_x = [p[0] if p is not None else 0 for p in peaks]
        self.peak_y = [p[1] if p is not None else 0 for p in peaks]
        self.sad_threshold = sad_threshold
        self.blend_static = blend_static
        self.blend_motion = blend_motion
        self.ready_mode = ready_mode
        self.reset_test = reset_test

    def solve(self):
        self.choices, self.use_mc, self.sads = candidate_test(
            self.prev, self.cur, self.peak_valid, self.peak_x, self.peak_y, self.sad_threshold)
        self.out = fusion(self.prev, self.cur, self.choices, self.use_mc,
                          self.blend_static, self.blend_motion)
        self.candidate_reads, candidate_words = candidate_reads(self.peak_valid, self.peak_x, self.peak_y)
        self.fusion_reads, fusion_words = fusion_reads(self.choices)
        self.needed = candidate_words | fusion_words

    def best_sads(self):
        return [min(s for s in block if s is not None) for block in self.sads]

    def words(self):
        header = sum(self.peak_valid[i] << i for i in range(4))
        header |= self.ready_mode << 8
        header |= self.reset_test << 12
        header |= self.sad_threshold << 16
        header |= self.blend_static << 32
        header |= self.blend_motion << 40
        vectors = pack_bytes(self.peak_x) | (pack_bytes(self.peak_y) << 32)
        ram = [pack_bytes(tile[r, 8 * k:8 * k + 8]) for tile in (self.prev, self.cur)
               for r in range(TILE) for k in range(4)]
        choice = pack_bytes([c[0] for c in self.choices]) | (pack_bytes([c[1] for c in self.choices]) << 32)
        use_mc = sum(self.use_mc[i] << i for i in range(4))
        beats = [pack_bytes(self.out[y, 8 * j:8 * j + 8]) for y in range(TILE) for j in range(4)]
        reads = self.candidate_reads | (self.fusion_reads << 32)
        mask = sum(1 << word for word in self.needed)
        needed = [(mask >> (64 * part)) & (2**64 - 1) for part in range(4)]
        words = [header, vectors] + ram + [choice, use_mc] + beats + [reads] + needed
        assert len(words) == RECORD_WORDS
        return words


def build_cases(rng, count):
    cases = []
    weights = [0, 16, 31]

    # edge vectors of the validity rule, and the extremes of the 8-bit field
    edges = [-128, -65, -64, -63, -33, -32, -31, 0, 29, 30, 31, 61, 62, 63, 127]
    for index in range(8):
        prev = smooth_frame(rng, TILE, 3)
        cur = smooth_frame(rng, TILE, 3)
        peaks = [(int(rng.choice(edges)), int(rng.choice(edges))) for _ in range(4)]
        cases.append(Case(f"validity edges {index}", prev, cur, peaks, int(rng.integers(0, 4000)),
                          weights[index % 3], weights[(index + 1) % 3], ready_mode=index % 4))

    # every edge value on x and on y, with true motion on the other component
    for axis in range(2):
        for start in range(0, len(edges), 4):
            values = (edges + edges)[start:start + 4]
            peaks = [(v, 2) if axis == 0 else (2, v) for v in values]
            prev, cur = moved_tiles(rng, (2, 2))
            cases.append(Case(f"edge axis {axis} from {start}", prev, cur, peaks, 3000, 7, 9,
                              ready_mode=start % 4))

    # flat previous tile: every SAD is equal, the zero vector wins
    prev = np.full((TILE, TILE), 77, dtype=np.int64)
    cur = smooth_frame(rng, TILE, 4)
    cases.append(Case("equal SADs, flat", prev, cur, [(4, -4), (8, 8), (-8, 2), (1, 3)], 5000, 16, 0))

    # horizontal period of four pixels: vx and vx + 16 tie
    base = smooth_frame(rng, TILE, 3)
    prev = np.tile(base[:, :4], (1, 8))
    cur = prev.copy()
    cases.append(Case("equal SADs, periodic", prev, cur, [(16, 0), (-16, 0), (3, 1), (19, 1)], 0, 8, 8))
    cur = np.roll(prev, -1, axis=1)
    cases.append(Case("equal SADs, between peaks", prev, cur, [(3, 1), (20, 0), (4, 0), (-12, 0)], 0, 8, 8))
    prev, cur = moved_tiles(rng, (6, -5))
    cases.append(Case("equal SADs, duplicate peaks", prev, cur, [(6, -5), (6, -5), (0, 0), (6, -5)],
                      100, 0, 31, ready_mode=1))

    # thresholds at the boundary of the least SAD
    for index in range(4):
        vector = random_vector(rng)
        vector = (max(min(vector[0], 28), -30), max(min(vector[1], 28), -30))
        prev, cur = moved_tiles(rng, vector, noise=3)
        peaks = [random_vector(rng), vector, random_vector(rng), None]
        case = Case(f"threshold boundary {index}", prev, cur, peaks, 0, 5, 12, ready_mode=index % 4)
        case.solve()
        best = case.best_sads()[index]
        case.sad_threshold = best - (index & 1)
        cases.append(case)
    cases.append(Case("threshold zero", *moved_tiles(rng, (0, 0)), [None] * 4, 0, 16, 16))
    cases.append(Case("threshold full", *moved_tiles(rng, (9, 9), noise=20), [(9, 9), None, (1, 1), None],
                      0xFFFF, 3, 31, ready_mode=2))

    # most reads per window: odd rows and misaligned columns everywhere
    prev, cur = moved_tiles(rng, (15, 13))
    cases.append(Case("most reads", prev, cur, [(15, 13), (5, 5), (-7, -3), (9, 1)], 0xFFFF, 4, 4))
    prev, cur = moved_tiles(rng, (-17, -13))
    cases.append(Case("most reads, negative", prev, cur, [(-17, -13), (-11, 1), (3, -9), (-17, -13)],
                      0xFFFF, 31, 0, ready_mode=3))

    # no peak, and mid-window resets
    cases.append(Case("no peaks", *moved_tiles(rng, (3, -2)), [None] * 4, 4000, 31, 31))
    cases.append(Case("reset in candidate test", *moved_tiles(rng, (4, 4)), [(4, 4), None, None, None],
                      0xFFFF, 8, 8, reset_test=1))
    cases.append(Case("reset in fusion", *moved_tiles(rng, (-6, 3)), [(-6, 3), (1, 1), None, None],
                      0xFFFF, 8, 8, ready_mode=1, reset_test=2))

    # random motion, noise, weights and back-pressure
    while len(cases) < count:
        index = len(cases)
        vector = random_vector(rng)
        prev, cur = moved_tiles(rng, vector, roughness=int(rng.integers(2, 8)), noise=int(rng.integers(0, 12)))
        peaks = [random_vector(rng) if rng.random() < 0.8 else None for _ in range(4)]
        peaks[int(rng.integers(0, 4))] = vector
        blend = [int(rng.choice(weights)) if rng.random() < 0.4 else int(rng.integers(0, 32)) for _ in range(2)]
        cases.append(Case(f"random {index}", prev, cur, peaks, int(rng.integers(0, 3000)),
                          blend[0], blend[1], ready_mode=int(rng.integers(0, 4))))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="hex file read by the testbench")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    cases = build_cases(rng, args.cases)
    lines = ["// generated by tb/unit/fusion_reference.py", f"{len(cases):016x}"]
    for number, case in enumerate(cases):
        case.solve()
        lines += [f"{word & (2**64 - 1):016x}" for word in case.words()]
        print(f"case {number:3d} {case.name:32s} choices {case.choices} use_mc {case.use_mc}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(cases)} cases to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
