#!/usr/bin/env python3
"""Cross-power and peak reference vectors"""

import argparse
import os
import sys

import numpy as np

SIDE = 32
PASS = SIDE * SIDE


def package_constant(name):
    """Read one localparam from the RTL package, so the bench follows it."""
    path = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "sru_pkg.sv")
    with open(path) as package:
        for line in package:
            words = line.replace(";", " ").split()
            if len(words) >= 5 and words[0] == "localparam" and words[2] == name:
                return int(words[4])
    raise SystemExit(f"{name} not found in the RTL package")


CROSS_POWER_LATENCY = package_constant("CROSS_POWER_LATENCY")
RANKS = 4

# register widths of the cross-power CORDIC: y before each iteration and after the last, and u, v
CORDIC_Y_BITS = [17, 17, 17, 16, 14, 14, 13, 12, 11, 10, 9, 8, 8]
CORDIC_X_BITS = 17
CORDIC_UV_BITS = 14


class RangeError(Exception):
    pass


def signed_range(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise RangeError(f"{what} = {value} does not fit in {bits} bits")
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bit_reverse(value, bits=5):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def pack(fields):
    """Pack (value, bits) pairs, first pair in the most significant bits."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | to_unsigned(value, bits)
    return word


# Cross-power

def cross_power_sample(a, b, t):
    a_real, a_imag = a
    b_real, b_imag = b
    for value in (a_real, a_imag, b_real, b_imag):
        signed_range(value, 12, "input component")

    product_real = signed_range(a_real * b_real + a_imag * b_imag, 25, "PI")
    product_imag = signed_range(a_imag * b_real - a_real * b_imag, 25, "PQ")
    if product_real == 0 and product_imag == 0:
        return 0, 0

    # normalize to 15 bits
    length = (abs(product_real) | abs(product_imag)).bit_length()
    if length <= 15:
        x = product_real << (15 - length)
        y = product_imag << (15 - length)
    else:
        x = product_real >> (length - 15)
        y = product_imag >> (length - 15)

    # fold into the right half-plane
    negated = x < 0
    if negated:
        x, y = -x, -y
    signed_range(x, 18, "CORDIC x")
    signed_range(y, 18, "CORDIC y")
    check_registers(0, x, y, 4608, 0)

    # dual CORDIC
    u, v = 4608, 0
    for i in range(12):
        if y >= 0:
            x, y, u, v = x + (y >> i), y - (x >> i), u - (v >> i), v + (u >> i)
        else:
            x, y, u, v = x - (y >> i), y + (x >> i), u + (v >> i), v - (u >> i)
        signed_range(x, 18, f"CORDIC x at iteration {i}")
        signed_range(y, 18, f"CORDIC y at iteration {i}")
        signed_range(u, 16, f"CORDIC u at iteration {i}")
        signed_range(v, 16, f"CORDIC v at iteration {i}")
        check_registers(i + 1, x, y, u, v)

    # sign (-1)^(kx+ky), with kx and ky the bit reversals of pos_x and pos_y
    kx = bit_reverse(t >> 5)
    ky = bit_reverse(t & 31)
    if negated:
        u, v = -u, -v
    if (kx + ky) % 2 == 1:
        u, v = -u, -v

    real = signed_range((u + 2) >> 2, 12, "output I")
    imag = signed_range((v + 2) >> 2, 12, "output Q")
    return real, imag


def check_registers(stage, x, y, u, v):
    """The narrower registers of the RTL must hold every value too."""
    if not 0 <= x < 1 << CORDIC_X_BITS:
        raise RangeError(f"CORDIC x = {x} before iteration {stage} does not fit the register")
    signed_range(y, CORDIC_Y_BITS[stage], f"CORDIC y register before iteration {stage}")
    signed_range(u, CORDIC_UV_BITS, f"CORDIC u register before iteration {stage}")
    signed_range(v, CORDIC_UV_BITS, f"CORDIC v register before iteration {stage}")


def sweep_registers(workers):
    """Run the CORDIC on every folded input and compare its ranges with the register widths."""
    from multiprocessing import Pool
    limit = 1 << 15
    with Pool(workers) as pool:
        parts = pool.map(sweep_part, [range(start, limit + 1, 64) for start in range(64)])
    x_high = np.max([part[0] for part in parts], axis=0)
    y_high = np.max([part[1] for part in parts], axis=0)
    uv_high = 0
    for directions in range(1 << 12):
        u, v = 4608, 0
        for i in range(12):
            if directions >> i & 1:
                u, v = u - (v >> i), v + (u >> i)
            else:
                u, v = u + (v >> i), v - (u >> i)
            uv_high = max(uv_high, abs(u), abs(v))
    failures = 0
    for i in range(12):
        y_bits = CORDIC_Y_BITS[i + 1]
        fits = x_high[i] < 1 << CORDIC_X_BITS and y_high[i] <= (1 << (y_bits - 1)) - 1
        failures += not fits
        print(f"sweep: after iteration {i:2d}: x up to {x_high[i]}, |y| up to {y_high[i]} in {y_bits} bits: "
              f"{'fits' if fits else 'OVERFLOW'}")
    fits = uv_high <= (1 << (CORDIC_UV_BITS - 1)) - 1
    failures += not fits
    print(f"sweep: |u|, |v| up to {uv_high} in {CORDIC_UV_BITS} bits: {'fits' if fits else 'OVERFLOW'}")
    return failures


def sweep_part(x_values):
    y_start = np.arange(-(1 << 15), (1 << 15) + 1, dtype=np.int64)
    x_high = np.zeros(12, dtype=np.int64)
    y_high = np.zeros(12, dtype=np.int64)
    for x_start in x_values:
        x = np.full(y_start.shape, x_start, dtype=np.int64)
        y = y_start.copy()
        for i in range(12):
            clockwise = y >= 0
            x, y = np.where(clockwise, x + (y >> i), x - (y >> i)), np.where(clockwise, y - (x >> i), y + (x >> i))
            x_high[i] = max(x_high[i], x.max())
            # a negative bound of -2^(n-1) fits too, so compare |y| - 1 for negative values
            y_high[i] = max(y_high[i], y.max(), -y.min() - 1)
    return x_high, y_high


def join_sample(real, imag):
    return (to_unsigned(imag, 12) << 12) | to_unsigned(real, 12)


def cross_power_expected(cycles):
    """Per-cycle outputs: cycles are dicts with rst, valid, first, a, b."""
    count = len(cycles)
    expected = [None] * (count + CROSS_POWER_LATENCY)
    sample_count = 0
    samples = 0
    for index, cycle in enumerate(cycles):
        if cycle["rst"]:
            sample_count = 0
            continue
        if not cycle["valid"]:
            continue
        t = 0 if cycle["first"] else sample_count
        sample_count = (t + 1) % PASS
        samples += 1
        flushed = any(cycles[r]["rst"] for r in range(index, min(index + CROSS_POWER_LATENCY, count)))
        if not flushed:
            real, imag = cross_power_sample(cycle["a"], cycle["b"], t)
            expected[index + CROSS_POWER_LATENCY] = (cycle["first"], join_sample(real, imag))

    words = []
    for check in range(count):
        window = range(max(0, check - CROSS_POWER_LATENCY), check)
        known = check >= CROSS_POWER_LATENCY or any(cycles[r]["rst"] for r in window)
        result = expected[check]
        if result is None:
            words.append(pack([(int(known), 1), (0, 1), (0, 1), (0, 24)]))
        else:
            words.append(pack([(1, 1), (1, 1), (int(result[0]), 1), (result[1], 24)]))
    return words, samples


class CrossPowerStream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.idle(2)
        self.reset(4)

    def reset(self, length):
        for _ in range(length):
            self.cycles.append(dict(rst=1, valid=0, first=0, a=(0, 0), b=(0, 0)))

    def idle(self, length):
        for _ in range(length):
            a = tuple(int(v) for v in self.rng.integers(-2048, 2048, 2))
            b = tuple(int(v) for v in self.rng.integers(-2048, 2048, 2))
            self.cycles.append(dict(rst=0, valid=0, first=0, a=a, b=b))

    def samples(self, pairs, first=True, gap=0.0, reset_at=None):
        for number, (a, b) in enumerate(pairs):
            if reset_at is not None and number == reset_at:
                self.reset(3)
            while gap and self.rng.random() < gap:
                self.idle(1)
            self.cycles.append(dict(rst=0, valid=1, first=int(first and number == 0), a=a, b=b))


def random_pairs(rng, count, bits=12):
    values = rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), (count, 4))
    return [((int(v[0]), int(v[1])), (int(v[2]), int(v[3]))) for v in values]


def scaled_pairs(rng, count):
    """Components of random size, so that every normalization shift is used."""
    pairs = []
    for _ in range(count):
        components = []
        for _ in range(4):
            bits = int(rng.integers(1, 13))
            components.append(int(rng.integers(-(1 << (bits - 1)), 1 << (bits - 1))))
        pairs.append(((components[0], components[1]), (components[2], components[3])))
    return pairs


def edge_pairs():
    pairs = []
    corners = [-2048, -2047, -1, 0, 1, 2047]
    for a_real in corners:
        for a_imag in corners:
            for b_real in corners:
                for b_imag in (-2048, 0, 2047):
                    pairs.append(((a_real, a_imag), (b_real, b_imag)))
    # products of the form -(2^n - 1), which normalize to exactly -2^15
    for a, b in [(255, 257), (511, 513), (1023, 1025), (15, 17), (3, 5), (85, 771)]:
        pairs.append(((a, 0), (-b, 0)))
        pairs.append(((0, a), (0, -b)))
        pairs.append(((-a, 0), (0, b)))
    # one component zero, either sign
    for value in (1, -1, 7, -7, 2047, -2048):
        pairs.append(((value, 0), (1, 0)))
        pairs.append(((0, value), (1, 0)))
        pairs.append(((value, 0), (0, 1)))
    return pairs


def zero_pairs(rng):
    pairs = []
    for a, b in random_pairs(rng, 40):
        pairs.append(((0, 0), b))
        pairs.append((a, (0, 0)))
    pairs.extend([((0, 0), (0, 0))] * 8)
    return pairs


def spectrum_pairs(rng, shift):
    """Forward spectra of a random tile and a moved copy, in the column-output order."""
    previous = rng.random((SIDE, SIDE)) * 255
    current = np.roll(previous, shift, axis=(0, 1))
    window = np.hanning(SIDE + 2)[1:-1]
    weight = np.outer(window, window)
    spectra = []
    for tile in (previous, current):
        spectrum = np.fft.fft2((tile - tile.mean()) * weight)
        spectrum *= 2000 / np.abs(spectrum).max()
        spectra.append(spectrum)
    pairs = []
    for t in range(PASS):
        kx = bit_reverse(t >> 5)
        ky = bit_reverse(t & 31)
        a = spectra[0][ky, kx]
        b = spectra[1][ky, kx]
        pairs.append(((int(round(a.real)), int(round(a.imag))), (int(round(b.real)), int(round(b.imag)))))
    return pairs


def build_cross_power(rng):
    stream = CrossPowerStream(rng)

    print("cross-power: zero products, edge values and the -2^15 fold")
    stream.samples(zero_pairs(rng) + edge_pairs())
    stream.idle(30)

    print("cross-power: full-range random pass with a first in the middle")
    stream.samples(random_pairs(rng, 600))
    stream.samples(random_pairs(rng, PASS))
    stream.idle(5)

    print("cross-power: components of every size, with gaps")
    stream.samples(scaled_pairs(rng, PASS), gap=0.3)
    stream.idle(3)

    print("cross-power: spectra of moved tiles, back to back")
    for shift in [(0, 0), (3, -5), (-7, 2), (12, 12)]:
        stream.samples(spectrum_pairs(rng, shift))

    print("cross-power: small values, reset in the middle of a pass")
    stream.samples(random_pairs(rng, 500, bits=3), reset_at=200)
    stream.idle(40)
    stream.samples(random_pairs(rng, 300), first=False)
    stream.idle(CROSS_POWER_LATENCY + 4)
    return stream.cycles


def write_cross_power(folder, rng):
    cycles = build_cross_power(rng)
    expected, samples = cross_power_expected(cycles)
    with open(os.path.join(folder, "cross_power_stimulus.hex"), "w") as out:
        for cycle in cycles:
            word = pack([(cycle["rst"], 1), (cycle["valid"], 1), (cycle["first"], 1),
                         (join_sample(*cycle["a"]), 24), (join_sample(*cycle["b"]), 24)])
            out.write(f"{word:013x}\n")
    with open(os.path.join(folder, "cross_power_expected.hex"), "w") as out:
        for word in expected:
            out.write(f"{word:07x}\n")
    with open(os.path.join(folder, "cross_power_count.hex"), "w") as out:
        out.write(f"{len(cycles):08x}\n")
    print(f"cross-power: {len(cycles)} cycles, {samples} samples")


# Peak search and refinement

def find_peaks(surface, threshold):
    held = []
    for y in range(1, SIDE - 1):
        for x in range(1, SIDE - 1):
            center = int(surface[y, x])
            left = int(surface[y, x - 1])
            right = int(surface[y, x + 1])
            up = int(surface[y - 1, x])
            down = int(surface[y + 1, x])
            if not (center > left and center > right and center > up and center > down and center > threshold):
                continue
            rank = len(held)
            for number, other in enumerate(held):
                if center > other["center"]:
                    rank = number
                    break
            held.insert(rank, dict(x=x, y=y, center=center, left=left, right=right, up=up, down=down))
            del held[RANKS:]
    return held


def quarter_offset(low, center, high):
    slope = high - low
    curvature = 2 * center - low - high
    if 2 * slope >= curvature:
        return 2
    if 7 * slope >= curvature:
        return 1
    if -2 * slope >= curvature:
        return -2
    if -7 * slope >= curvature:
        return -1
    return 0


def offset_case(low, center, high):
    """Which rule decides, and whether it holds with equality."""
    slope = high - low
    curvature = 2 * center - low - high
    tests = [(2 * slope, curvature), (7 * slope, curvature), (-2 * slope, curvature), (-7 * slope, curvature)]
    for number, (left, right) in enumerate(tests):
        if left >= right:
            return (2, 1, -2, -1)[number], left == right
    return 0, False


def refine(peaks):
    vectors = []
    for peak in peaks:
        vx = 4 * (peak["x"] - 16) + quarter_offset(peak["left"], peak["center"], peak["right"])
        vy = 4 * (peak["y"] - 16) + quarter_offset(peak["up"], peak["center"], peak["down"])
        vectors.append((vx, vy))
    return vectors


EMPTY = dict(x=0, y=0, center=0, left=0, right=0, up=0, down=0)


def peak_word(valid, peaks, last=0):
    """The index of sample 1022, the valid bits, then ranks 3 down to 0."""
    fields = [(last, 20), (valid, 4)]
    for rank in reversed(range(RANKS)):
        peak = peaks[rank] if rank < len(peaks) else EMPTY
        fields += [(peak["x"], 5), (peak["y"], 5), (peak["center"], 12), (peak["left"], 12),
                   (peak["right"], 12), (peak["up"], 12), (peak["down"], 12)]
    return pack(fields)


def vector_word(valid, vectors):
    """Valid bits, x of ranks 3 down to 0, then y; zero for an empty rank."""
    fields = [(valid, 4)]
    for axis in (0, 1):
        for rank in reversed(range(RANKS)):
            present = valid >> rank & 1 and rank < len(vectors)
            fields.append((vectors[rank][axis] if present else 0, 8))
    return pack(fields)


class PeakStream:
    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.results = []
        self.offsets = {}
        self.threshold = 0
        self.reset(4)

    def reset(self, length):
        for _ in range(length):
            self.cycles.append(dict(rst=1, valid=0, first=0, threshold=self.threshold, data=0))

    def idle(self, length):
        for _ in range(length):
            self.cycles.append(dict(rst=0, valid=0, first=0, threshold=self.threshold,
                                    data=int(self.rng.integers(0, 1 << 24))))

    def surface(self, surface, threshold, gap=0.0, reset_at=None):
        self.threshold = threshold
        last = None
        for index in range(PASS):
            if reset_at is not None and index == reset_at:
                self.reset(2)
                return
            while gap and self.rng.random() < gap:
                self.idle(1)
            if index == PASS - 2:
                last = len(self.cycles)
            garbage = int(self.rng.integers(0, 1 << 12))
            data = (garbage << 12) | to_unsigned(int(surface[index // SIDE, index % SIDE]), 12)
            self.cycles.append(dict(rst=0, valid=1, first=int(index == 0), threshold=threshold, data=data))
        peaks = find_peaks(surface, threshold)
        self.results.append((last, peaks, refine(peaks)))
        for peak in peaks:
            for low, high in ((peak["left"], peak["right"]), (peak["up"], peak["down"])):
                case = offset_case(low, peak["center"], high)
                self.offsets[case] = self.offsets.get(case, 0) + 1


def background(rng, low=-400, high=-300):
    return rng.integers(low, high, (SIDE, SIDE))


def place(surface, x, y, center, left, right, up, down):
    surface[y, x] = center
    surface[y, x - 1] = left
    surface[y, x + 1] = right
    surface[y - 1, x] = up
    surface[y + 1, x] = down


def offset_triples():
    """Neighbour pairs for a centre of 1000 that hit every offset rule at and beside its bound."""
    triples = []
    for sign in (1, -1):
        # 2A = B: A = 2k, B = 4k
        for k in (20, 40):
            triples.append((1000 - 3 * k, 1000 - k) if sign > 0 else (1000 - k, 1000 - 3 * k))
        # 7A = B: A = k, B = 7k
        for k in (20, 40):
            triples.append((1000 - 4 * k, 1000 - 3 * k) if sign > 0 else (1000 - 3 * k, 1000 - 4 * k))
    # values near each bound, and equal neighbours
    triples += [(859, 980), (980, 859), (799, 881), (881, 799), (900, 900), (950, 940), (500, 999), (999, 500),
                (939, 980), (980, 939), (919, 940), (940, 919)]
    return triples


def build_peaks(rng):
    stream = PeakStream(rng)

    print("peaks: random surfaces over the full range")
    for threshold in (-2048, 0, 1500):
        stream.surface(rng.integers(-2048, 2048, (SIDE, SIDE)), threshold, gap=0.1)
        stream.idle(int(rng.integers(0, 20)))

    print("peaks: values 0 to 3, with plateaus and equal peaks")
    for threshold in (-1, 0, 1):
        stream.surface(rng.integers(0, 4, (SIDE, SIDE)), threshold)
        stream.idle(3)

    print("peaks: a plateau, equal peaks in stream order, and the border rows and columns")
    surface = background(rng)
    surface[10, 10] = surface[10, 11] = 1500
    surface[20:22, 5:7] = 1400
    for x, y in [(3, 3), (25, 4), (8, 14), (17, 17), (28, 26), (4, 28)]:
        surface[y, x] = 900
    stream.surface(surface, -2048)
    stream.idle(10)
    for positions in ([(0, 5), (31, 9), (5, 0), (9, 31)],
                      [(1, 5), (30, 9), (5, 1), (9, 30)],
                      [(1, 1), (30, 30), (30, 1), (1, 30)],
                      [(0, 0), (31, 31), (31, 0), (0, 31)]):
        surface = background(rng)
        for number, (x, y) in enumerate(positions):
            surface[y, x] = 1900 - 10 * number
        surface[16, 16] = 100
        stream.surface(surface, -2048)
        stream.idle(2)

    print("peaks: insertion at every rank, the threshold bound, and sets of 0 to 3 peaks")
    spots = [(4, 4), (12, 4), (20, 6), (27, 9), (6, 15), (15, 15), (24, 18), (9, 25), (19, 27), (27, 27)]
    for values in (range(100, 1100, 100), range(1000, 0, -100), rng.permutation(np.arange(10) * 100 + 100)):
        surface = background(rng)
        for (x, y), value in zip(spots, values):
            surface[y, x] = value
        stream.surface(surface, -2048)
        stream.idle(1)
    surface = background(rng)
    for (x, y), value in zip(spots, (500, 499, 501, 600, 500)):
        surface[y, x] = value
    stream.surface(surface, 500)
    for count in range(4):
        surface = np.full((SIDE, SIDE), -7)
        for (x, y) in spots[:count]:
            surface[y, x] = 3
        stream.surface(surface, -8)
        stream.idle(1)

    print("peaks: every quarter-pel offset along x and y")
    triples = offset_triples()
    centers = [(5, 5), (14, 8), (23, 12), (9, 22)]
    for first in range(0, len(triples), 2):
        surface = background(rng, -1500, -1400)
        for number, (x, y) in enumerate(centers):
            horizontal = triples[(first + number) % len(triples)]
            vertical = triples[(first + number + 1) % len(triples)]
            place(surface, x, y, 1000 - number, horizontal[0] - number, horizontal[1] - number,
                  vertical[0] - number, vertical[1] - number)
        stream.surface(surface, -2048)

    print("peaks: smooth peaks at sub-pel positions, with gaps")
    for _ in range(6):
        surface = np.zeros((SIDE, SIDE))
        for _ in range(5):
            cx, cy = rng.uniform(1, 30, 2)
            height = rng.uniform(300, 1800)
            width = rng.uniform(0.8, 2.0)
            ys, xs = np.mgrid[0:SIDE, 0:SIDE]
            surface += height * np.exp(-((xs - cx) ** 2 + (ys - cy) ** 2) / (2 * width * width))
        surface += rng.normal(0, 4, (SIDE, SIDE))
        surface = np.clip(np.round(surface), -2048, 2047).astype(int)
        stream.surface(surface, int(rng.integers(-50, 50)), gap=0.2)

    print("peaks: reset in the middle of a pass, then a negative surface")
    stream.surface(rng.integers(-2048, 2048, (SIDE, SIDE)), 0, reset_at=700)
    stream.idle(5)
    stream.surface(rng.integers(-2048, -1000, (SIDE, SIDE)), -1500)
    stream.idle(20)

    wanted = [(q, equal) for q in (2, 1, -2, -1) for equal in (False, True)] + [(0, False)]
    missing = [case for case in wanted if case not in stream.offsets]
    if missing:
        raise RangeError(f"offset cases not covered: {missing}")
    return stream


def direct_sets(rng, count):
    sets = []
    for _ in range(count):
        valid = int(rng.integers(0, 16))
        peaks = []
        for _ in range(RANKS):
            values = [int(v) for v in rng.integers(-2048, 2048, 5)]
            peaks.append(dict(x=int(rng.integers(0, 32)), y=int(rng.integers(0, 32)), center=values[0],
                              left=values[1], right=values[2], up=values[3], down=values[4]))
        sets.append((valid, peaks))
    return sets


def write_peaks(folder, rng):
    stream = build_peaks(rng)
    with open(os.path.join(folder, "peak_stimulus.hex"), "w") as out:
        for cycle in stream.cycles:
            word = pack([(cycle["rst"], 1), (cycle["valid"], 1), (cycle["first"], 1),
                         (cycle["threshold"], 12), (cycle["data"], 24)])
            out.write(f"{word:010x}\n")
    with open(os.path.join(folder, "peak_expected.hex"), "w") as peak_out, \
            open(os.path.join(folder, "peak_vectors.hex"), "w") as vector_out:
        for last, peaks, vectors in stream.results:
            valid = (1 << len(peaks)) - 1
            peak_out.write(f"{peak_word(valid, peaks, last):076x}\n")
            vector_out.write(f"{vector_word(valid, vectors):017x}\n")

    sets = direct_sets(rng, 200)
    with open(os.path.join(folder, "refine_direct.hex"), "w") as peak_out, \
            open(os.path.join(folder, "refine_vectors.hex"), "w") as vector_out:
        for valid, peaks in sets:
            peak_out.write(f"{peak_word(valid, peaks):076x}\n")
            vector_out.write(f"{vector_word(valid, refine(peaks)):017x}\n")

    with open(os.path.join(folder, "peak_count.hex"), "w") as out:
        out.write(f"{len(stream.cycles):08x}\n{len(stream.results):08x}\n{len(sets):08x}\n")
    found = sum(len(peaks) for _, peaks, _ in stream.results)
    print(f"peaks: {len(stream.cycles)} cycles, {len(stream.results)} passes, {found} peaks, "
          f"{len(sets)} direct refinements")
    print("peaks: offset cases " + ", ".join(f"q={q}{' at bound' if equal else ''}: {n}"
                                             for (q, equal), n in sorted(stream.offsets.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep", action="store_true",
                        help="check the CORDIC register widths over every folded input (4 minutes on 4 cores)")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    if args.sweep:
        failures = sweep_registers(args.workers)
        print("sweep: PASS" if failures == 0 else "sweep: FAIL")
        return 1 if failures else 0
    if not args.out:
        parser.error("--out is needed to write vectors")
    os.makedirs(args.out, exist_ok=True)
    try:
        write_cross_power(args.out, np.random.default_rng(args.seed))
        write_peaks(args.out, np.random.default_rng(args.seed + 1000))
    except RangeError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
