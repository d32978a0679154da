#!/usr/bin/env python3
# Tuxford-SRU reference model checks

import sys

sys.dont_write_bytecode = True

import copy
import traceback
import zlib
from pathlib import Path

import numpy as np

import make_cases
import sru_model as model

CHECKS = []


class CheckFailure(AssertionError):
    pass


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise CheckFailure(message)


def expect_raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return
    raise CheckFailure(f"{function.__name__} did not raise {error.__name__}")


def note(message):
    print(f"    {message}")


# Plain pictures

def hashed_texture(x, y):
    # Integer white-noise texture, defined outside the tile as well
    value = (x * 0x9E3779B1 + y * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    return value & 0xFF


def moved_tiles(dx, dy):
    # The picture moves right by dx and down by dy, so cur(x, y) = prev(x - dx, y - dy)
    previous = [[hashed_texture(x, y) for x in range(32)] for y in range(32)]
    current = [[hashed_texture(x - dx, y - dy) for x in range(32)] for y in range(32)]
    return previous, current


def standard_config(**changes):
    settings = dict(in_pitch=64, out_pitch=64, peak_threshold=64, sad_threshold=1600,
                    blend_static=8, blend_motion=8, coefficients=make_cases.raised_cosine())
    settings.update(changes)
    return model.Config(**settings)


# Stage equations over numpy arrays

TYPED_COS = [1024, 1004, 946, 851, 724, 569, 392, 200, 0, -200, -392, -569, -724, -851, -946, -1004]
TYPED_SIN = [0, 200, 392, 569, 724, 851, 946, 1004, 1024, 1004, 946, 851, 724, 569, 392, 200]
BIT_REVERSED = np.array([int(f"{i:05b}"[::-1], 2) for i in range(32)])


def array_cmul(re, im, wr, wi):
    return (re * wr - im * wi + 512) >> 10, (re * wi + im * wr + 512) >> 10


def array_forward(re, im):
    re = re.copy()
    im = im.copy()
    for span in (16, 8, 4, 2, 1):
        top = np.array([n for n in range(32) if n % (2 * span) < span])
        k = (top % span) * (16 // span)
        ar, ai, br, bi = re[:, top], im[:, top], re[:, top + span], im[:, top + span]
        re[:, top] = (ar + br + 1) >> 1
        im[:, top] = (ai + bi + 1) >> 1
        dr = (ar - br + 1) >> 1
        di = (ai - bi + 1) >> 1
        re[:, top + span], im[:, top + span] = array_cmul(dr, di, np.array(TYPED_COS)[k], -np.array(TYPED_SIN)[k])
    return re, im


def array_inverse(re, im):
    re = re.copy()
    im = im.copy()
    for span in (1, 2, 4, 8, 16):
        top = np.array([n for n in range(32) if n % (2 * span) < span])
        k = (top % span) * (16 // span)
        br, bi = array_cmul(re[:, top + span], im[:, top + span], np.array(TYPED_COS)[k], np.array(TYPED_SIN)[k])
        ar, ai = re[:, top], im[:, top]
        re[:, top], re[:, top + span] = (ar + br + 1) >> 1, (ar - br + 1) >> 1
        im[:, top], im[:, top + span] = (ai + bi + 1) >> 1, (ai - bi + 1) >> 1
    return re, im


def array_forward_2d(samples):
    re, im = array_forward(samples, np.zeros_like(samples))
    re, im = array_forward(re.T.copy(), im.T.copy())
    return re.reshape(-1), im.reshape(-1)


def array_inverse_2d(re, im):
    re, im = array_inverse(re.reshape(32, 32), im.reshape(32, 32))
    re, im = array_inverse(re.T.copy(), im.T.copy())
    return re.reshape(-1), im.reshape(-1)


def array_cross_power(ar, ai, br, bi):
    pr = ar * br + ai * bi
    pq = ai * br - ar * bi
    bits = np.array([int(v).bit_length() for v in (np.abs(pr) | np.abs(pq))])
    x = np.where(bits <= 15, pr << np.maximum(15 - bits, 0), pr >> np.maximum(bits - 15, 0))
    y = np.where(bits <= 15, pq << np.maximum(15 - bits, 0), pq >> np.maximum(bits - 15, 0))
    flip = x < 0
    x = np.where(flip, -x, x)
    y = np.where(flip, -y, y)
    u = np.full(x.shape, 4608, dtype=np.int64)
    v = np.zeros(x.shape, dtype=np.int64)
    for i in range(12):
        up = y >= 0
        x, y, u, v = (np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i)),
                      np.where(up, u - (v >> i), u + (v >> i)), np.where(up, v + (u >> i), v - (u >> i)))
    t = np.arange(1024)
    kx = BIT_REVERSED[t // 32]
    ky = BIT_REVERSED[t % 32]
    sign = np.where(flip, -1, 1) * np.where((kx + ky) % 2 == 1, -1, 1)
    u = u * sign
    v = v * sign
    zero = (pr == 0) & (pq == 0)
    return np.where(zero, 0, (u + 2) >> 2), np.where(zero, 0, (v + 2) >> 2)


def array_peaks(correlation, threshold):
    c = correlation.reshape(32, 32)
    found = []
    for y in range(1, 31):
        for x in range(1, 31):
            value = c[y, x]
            if value > threshold and value > max(c[y, x - 1], c[y, x + 1], c[y - 1, x], c[y + 1, x]):
                found.append((-int(value), 32 * y + x))
    return [(index % 32, index // 32, -negative) for negative, index in sorted(found)[:4]]


def array_reference(previous, vx, vy, positions_x, positions_y):
    qx = positions_x + vx
    qy = positions_y + vy
    ix, fx, iy, fy = qx // 4, qx % 4, qy // 4, qy % 4
    padded = np.pad(previous, ((0, 1), (0, 1)))
    total = ((4 - fx) * (4 - fy) * padded[iy, ix] + fx * (4 - fy) * padded[iy, ix + 1]
             + (4 - fx) * fy * padded[iy + 1, ix] + fx * fy * padded[iy + 1, ix + 1] + 8)
    return total // 16


def array_window(previous, current, config):
    previous = np.array(previous, dtype=np.int64)
    current = np.array(current, dtype=np.int64)
    w = np.array(config.coefficients, dtype=np.int64)
    weights = (np.outer(w, w) + 128) >> 8
    pr, pi = array_forward_2d((previous * weights + 16) >> 5)
    cr, ci = array_forward_2d((current * weights + 16) >> 5)
    xr, xi = array_cross_power(pr, pi, cr, ci)
    correlation, _ = array_inverse_2d(xr, xi)
    peaks = array_peaks(correlation, config.peak_threshold)
    return correlation, peaks


# Float route

def float_correlation_peak(previous, current, coefficients):
    w = np.array(coefficients, dtype=float)
    weights = np.outer(w, w)
    a = np.fft.fft2(np.array(previous) * weights)
    b = np.fft.fft2(np.array(current) * weights)
    product = a * np.conj(b)
    product /= np.maximum(np.abs(product), 1e-9)
    surface = np.real(np.fft.fftshift(np.fft.ifft2(product)))
    y, x = np.unravel_index(np.argmax(surface), surface.shape)
    return int(x), int(y)


def brute_force_motion(previous_frame, current_frame, origin_x, origin_y, reach=8):
    # Integer displacement (in pixels) of prev that best matches an 8x8 block of cur
    best = None
    block = current_frame[origin_y:origin_y + 8, origin_x:origin_x + 8]
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            candidate = previous_frame[origin_y + dy:origin_y + dy + 8, origin_x + dx:origin_x + dx + 8]
            sad = int(np.abs(block - candidate).sum())
            if best is None or sad < best[0]:
                best = (sad, dx, dy)
    return best


# Checks

@check
def twiddle_table():
    expect(model.TWIDDLE_COS == TYPED_COS, f"cosines {model.TWIDDLE_COS}")
    expect(model.TWIDDLE_SIN == TYPED_SIN, f"sines {model.TWIDDLE_SIN}")
    for d in ((2047, -2048), (-1, 1), (1234, -567)):
        expect(model.cmul(d, model.twiddle(0, False)) == d, f"W = 1 not exact for {d}")
        expect(model.cmul(d, model.twiddle(8, False)) == (d[1], -d[0]), f"W = -j not exact for {d}")
        expect(model.cmul(d, model.twiddle(8, True)) == (-d[1], d[0]), f"W = +j not exact for {d}")
    expect(model.half((3, -3)) == (2, -1), "half rounds half up")


@check
def fft_frames_against_numpy():
    rng = np.random.default_rng(11)
    worst = {"forward": 0.0, "inverse": 0.0}
    for trial in range(300):
        limit = 2024 if trial % 2 else 1898
        magnitude = limit * np.sqrt(rng.uniform(0, 1, 32)) if trial % 3 else np.full(32, float(limit))
        angle = rng.uniform(0, 2 * np.pi, 32)
        values = magnitude * np.exp(1j * angle) * 0.999
        values = np.floor(values.real) + 1j * np.floor(values.imag)
        frame = [(int(v.real), int(v.imag)) for v in values]

        forward = model.forward_frame(frame)
        reference = np.fft.fft(values) / 32
        got = np.array([complex(*forward[b]) for b in range(32)])
        error = np.abs(got - reference[BIT_REVERSED]).max()
        worst["forward"] = max(worst["forward"], error)

        inverse = model.inverse_frame([frame[BIT_REVERSED[b]] for b in range(32)])
        reference = np.fft.ifft(values)
        got = np.array([complex(*sample) for sample in inverse])
        worst["inverse"] = max(worst["inverse"], np.abs(got - reference).max())
    note(f"largest error over 300 frames: forward {worst['forward']:.2f}, inverse {worst['inverse']:.2f} units")
    # Rounding adds under one unit at each of the five stages
    expect(worst["forward"] < 5 and worst["inverse"] < 5, "1-D transform error of 5 units or more")


@check
def fft_2d_against_numpy():
    rng = np.random.default_rng(12)
    worst_forward = 0.0
    worst_inverse = 0.0
    for trial in range(12):
        tile = rng.integers(0, 256, (32, 32)).tolist()
        samples = model.window_tile(tile, make_cases.raised_cosine() if trial % 2 else [255] * 32)
        stream = model.forward_2d(samples)
        values = np.array([s[0] for s in samples], dtype=float).reshape(32, 32)
        spectrum = np.fft.fft2(values) / 1024
        t = np.arange(1024)
        reference = spectrum[BIT_REVERSED[t % 32], BIT_REVERSED[t // 32]]
        got = np.array([complex(*s) for s in stream])
        worst_forward = max(worst_forward, np.abs(got - reference).max())

        angle = rng.uniform(0, 2 * np.pi, 1024)
        phasors = np.floor(1897 * np.cos(angle)) + 1j * np.floor(1897 * np.sin(angle))
        surface = model.inverse_2d([(int(p.real), int(p.imag)) for p in phasors])
        grid = np.zeros((32, 32), dtype=complex)
        grid[BIT_REVERSED[t % 32], BIT_REVERSED[t // 32]] = phasors
        reference = np.fft.ifft2(grid).reshape(-1)
        got = np.array([complex(*s) for s in surface])
        worst_inverse = max(worst_inverse, np.abs(got - reference).max())
    note(f"largest 2-D error: forward {worst_forward:.2f}, inverse {worst_inverse:.2f} units")
    expect(worst_forward < 10 and worst_inverse < 10, "2-D transform error of 10 units or more")


@check
def cross_power_unit_vector():
    rng = np.random.default_rng(13)
    worst_angle = 0.0
    magnitudes = []
    for trial in range(3000):
        a = tuple(int(v) for v in rng.integers(-2048, 2048, 2))
        b = tuple(int(v) for v in rng.integers(-2048, 2048, 2)) if trial % 4 else (int(rng.integers(-3, 4)), 0)
        if a == (0, 0) or b == (0, 0):
            continue
        t = int(rng.integers(0, 1024))
        i, q = model.cross_power_sample(a, b, t)
        product = complex(*a) * np.conj(complex(*b))
        if product == 0:
            continue
        if model.spectrum_sign_odd(t):
            product = -product
        worst_angle = max(worst_angle, abs(np.angle(complex(i, q) / product)))
        magnitudes.append(abs(complex(i, q)))
    note(f"largest angle error {np.degrees(worst_angle):.3f} degrees, "
         f"magnitude {min(magnitudes):.1f} to {max(magnitudes):.1f}")
    expect(np.degrees(worst_angle) < 0.2, "CORDIC angle error above 0.2 degrees")
    expect(1890 < min(magnitudes) and max(magnitudes) < 1904, "cross-power magnitude not near 1,897")

    # Check the sign (-1)^(kx + ky) of single samples
    for t, odd in ((0, False), (1, False), (16, True), (512, True), (528, False), (0x3FF, False), (0x1F0, True)):
        expect(model.spectrum_sign_odd(t) == odd, f"sign of t = {t}")
    expect(model.cross_power_sample((1000, 0), (1000, 0), 0) == (1897, 0), "real product at t = 0")
    expect(model.cross_power_sample((1000, 0), (1000, 0), 16) == (-1897, 0), "real product at t = 16")


@check
def zero_product():
    expect(model.cross_power_sample((0, 0), (0, 0), 0) == (0, 0), "0 times 0")
    expect(model.cross_power_sample((0, 0), (2047, -2048), 5) == (0, 0), "0 times B")
    expect(model.cross_power_sample((-7, 3), (0, 0), 16) == (0, 0), "A times 0")

    # Run black tiles through a whole window
    black = [[0] * 32 for _ in range(32)]
    result = model.process_window(black, black, standard_config(peak_threshold=-2048), keep_streams=True)
    expect(all(s == (0, 0) for s in result["cross_power"]), "cross-power of black tiles")
    expect(all(c == 0 for c in result["correlation"]), "correlation of black tiles")
    expect(result["peaks"] == [], "peaks on a flat surface")
    expect(all(b.choice == 0 and b.sads == [0] for b in result["blocks"]), "block choice on black tiles")
    expect(all(p == 0 for row in result["output"] for p in row), "output of black tiles")


@check
def tie_rules():
    # Rank equal peaks in stream order
    surface = [0] * 1024
    for x, y, value in ((5, 3, 100), (20, 3, 100), (7, 9, 100), (9, 12, 100), (11, 20, 300), (25, 25, 100)):
        surface[32 * y + x] = value
    held = [(p.x, p.y, p.value) for p in model.find_peaks(surface, 0)]
    expect(held == [(11, 20, 300), (5, 3, 100), (20, 3, 100), (7, 9, 100)], f"rank order {held}")
    expect(array_peaks(np.array(surface), 0) == held, "second route disagrees on rank order")

    # Reject a plateau, a value at the threshold and the border
    surface = [0] * 1024
    surface[32 * 10 + 10] = surface[32 * 10 + 11] = 50
    surface[32 * 20 + 20] = 64
    surface[32 * 5 + 0] = 90
    surface[32 * 31 + 7] = 90
    surface[32 * 24 + 24] = 65
    held = [(p.x, p.y) for p in model.find_peaks(surface, 64)]
    expect(held == [(24, 24)], f"strict peaks {held}")
    threshold_held = [(p.x, p.y) for p in model.find_peaks(surface, -1)]
    expect((20, 20) in threshold_held and (10, 10) not in threshold_held, f"strict peaks {threshold_held}")

    # Compare offsets at and just off 2A = B and 7A = B
    for left, centre, right, offset in ((0, 3, 2, 2), (0, 4, 3, 2), (0, 4, 2, 1), (0, 4, 1, 1), (0, 5, 1, 0),
                                        (2, 3, 0, -2), (2, 4, 0, -1), (1, 4, 0, -1), (1, 5, 0, 0),
                                        (1, 3, 1, 0), (-5, 2, -5, 0), (-9, 1, -3, 1)):
        got = model.refine_offset(left, centre, right)
        expect(got == offset, f"offset of ({left}, {centre}, {right}) is {got}, not {offset}")

    # Break SAD ties on a picture of period 2 in x, which matches at -8, 0 and +8 quarter pels
    striped = [[(200 if x % 2 else 40) + (y % 5) for x in range(32)] for y in range(32)]
    blocks = model.candidate_test(striped, striped, [(8, 0), (-8, 0), (4, 0)], 0)
    expect(all(b.choice == 0 and b.sads[:3] == [0, 0, 0] for b in blocks), "zero vector wins a tie")
    shifted = [row[1:] + row[:1] for row in striped]
    blocks = model.candidate_test(striped, shifted, [(0, 4), (4, 0), (-4, 0)], 0)
    expect(all(b.choice == 2 and b.sads[2] == b.sads[3] == 0 for b in blocks),
           f"lower index wins: {[b.sads for b in blocks]}")
    blocks = model.candidate_test(striped, shifted, [(-4, 0), (4, 0)], 0)
    expect(all(b.choice == 1 for b in blocks), "lower index wins in the other order")


@check
def validity_rule():
    # Check limits typed from 32 + 32b + v >= 0 and 62 + 32b + v <= 124
    for vector, block, valid in (((30, 0), 1, True), ((31, 0), 1, False), ((-32, 0), 0, True),
                                 ((-33, 0), 0, False), ((58, 0), 0, True), ((-62, 0), 1, True),
                                 ((0, 31), 2, False), ((0, 30), 3, True), ((0, -33), 0, False),
                                 ((28, 0), 1, True), ((32, 0), 1, False)):
        expect(model.candidate_valid(vector, block) == valid, f"vector {vector} block {block}")

    # Compare every vector and block with the pixels that the reference reads
    for block in range(4):
        for vx in range(-62, 59):
            for vy in (-62, -33, -32, 0, 30, 31, 58):
                expect(model.candidate_valid((vx, vy), block) == reads_inside((vx, vy), block),
                       f"vector ({vx}, {vy}) block {block}")


def reads_inside(vector, block):
    bx, by = block % 2, block // 2
    positions = [(4 * x + vector[0], 4 * y + vector[1])
                 for y in range(8 + 8 * by, 16 + 8 * by) for x in range(8 + 8 * bx, 16 + 8 * bx)]
    positions += [(32 + 2 * x + vector[0], 32 + 2 * y + vector[1])
                  for y in range(16 * by, 16 * by + 16) for x in range(16 * bx, 16 * bx + 16)]
    for qx, qy in positions:
        for px in ((qx >> 2, (qx >> 2) + 1) if qx & 3 else (qx >> 2,)):
            for py in ((qy >> 2, (qy >> 2) + 1) if qy & 3 else (qy >> 2,)):
                if not (0 <= px < 32 and 0 <= py < 32):
                    return False
    return True


@check
def static_scene():
    previous, _ = moved_tiles(0, 0)
    result = model.process_window(previous, previous, standard_config())
    first = result["peaks"][0]
    expect((first.x, first.y, first.vector) == (16, 16, (0, 0)), f"static peak at ({first.x}, {first.y})")
    expect(all(b.vector == (0, 0) and b.sads[0] == 0 for b in result["blocks"]), "static choice")
    note(f"static peak value {first.value}")


@check
def sign_of_motion():
    # Move the picture right by 4 and down by 2, so cur(x, y) = prev(x - 4, y - 2)
    frame = np.array([[hashed_texture(x, y) for x in range(-16, 48)] for y in range(-16, 48)])
    previous_frame = frame
    current_frame = np.roll(np.roll(frame, 2, axis=0), 4, axis=1)
    for block in range(4):
        origin_x, origin_y = model.block_origin(block)
        sad, dx, dy = brute_force_motion(previous_frame, current_frame, origin_x + 16, origin_y + 16)
        expect((sad, dx, dy) == (0, -4, -2), f"frames give displacement ({dx}, {dy}) with SAD {sad}")
    note("search over the frames gives prev displacement (-4, -2) pixels, (-16, -8) quarter pels")

    previous = frame[16:48, 16:48].tolist()
    current = current_frame[16:48, 16:48].tolist()
    result = model.process_window(previous, current, standard_config())
    chosen = [b.vector for b in result["blocks"]]
    expect(chosen == [(-16, -8)] * 4, f"blocks chose {chosen}")
    expect(all(b.sads[b.choice] == 0 and b.use_mc for b in result["blocks"]), "SAD of the true vector")


@check
def sub_pel_motion():
    case = make_cases.motion_case()
    _, windows, _ = model.run_block(case.memory, case.beats)
    for record, (dx, dy) in zip(windows, make_cases.MOTION_SHIFTS):
        if abs(dx) > 2 or (4 * dx) % 1 or (4 * dy) % 1:
            continue
        true_vector = (round(-4 * dx), round(-4 * dy))
        chosen = [b.vector for b in record.result["blocks"]]
        note(f"picture moves ({dx:+g}, {dy:+g}): blocks chose {chosen}")
        expect(chosen == [true_vector] * 4, f"true vector {true_vector}")


# Windows of the workload whose refined vectors hold the motion at the window's centre
WORKLOAD_TRUE_SHIFT = 16
RELEASE_1_0_STEPS = ((2, 4, 3), (1, 4, 1))


def true_shift_windows(windows):
    count = 0
    for record in windows:
        in_x = record.prev_addr % 128 + 16
        in_y = record.prev_addr // 128 + 16
        dx, dy = make_cases.workload_motion(in_x, in_y)
        if (round(-4 * dx), round(-4 * dy)) in record.result["vectors"]:
            count += 1
    return count


@check
def workload_true_shift():
    case = make_cases.workload_case()
    _, windows, _ = model.run_block(case.memory, case.beats)
    count = true_shift_windows(windows)
    note(f"{count} of {len(windows)} workload windows hold the true shift")
    expect(count == WORKLOAD_TRUE_SHIFT, f"{count} windows, not {WORKLOAD_TRUE_SHIFT}")

    # Count again with release 1.0's refinement
    steps = model.refine_offset.__defaults__
    model.refine_offset.__defaults__ = (RELEASE_1_0_STEPS,)
    try:
        _, windows, _ = model.run_block(case.memory, case.beats)
    finally:
        model.refine_offset.__defaults__ = steps
    note(f"{true_shift_windows(windows)} of {len(windows)} with release 1.0's refinement")


@check
def pan_candidates():
    case = make_cases.motion_case()
    _, windows, _ = model.run_block(case.memory, case.beats)

    # Pan +12 needs prev pixels 12 to the left, so the left blocks (0 and 2) skip it
    expected = {4: ((-48, 0), [False, True, False, True]), 5: ((48, 0), [True, False, True, False])}
    for index, (vector, valid) in expected.items():
        result = windows[index].result
        candidates = [(0, 0)] + result["vectors"]
        expect(vector in candidates, f"window {index}: {vector} not among {candidates}")
        rank = candidates.index(vector)
        for block, choice in enumerate(result["blocks"]):
            skipped = [i for i, sad in enumerate(choice.sads) if sad is None]
            by_hand = [i for i, candidate in enumerate(candidates) if not reads_inside(candidate, block)]
            expect(skipped == by_hand, f"window {index} block {block}: skipped {skipped}, by hand {by_hand}")
            expect((rank not in skipped) == valid[block], f"window {index} block {block}: {vector}")
            if valid[block]:
                expect(choice.vector == vector, f"window {index} block {block} chose {choice.vector}")
        note(f"pan {vector}: skipped {[[i for i, s in enumerate(b.sads) if s is None] for b in result['blocks']]}")


@check
def range_violations_raise():
    expect_raises(model.RangeViolation, model.forward_frame, [(2048, 0)] + [(0, 0)] * 31)
    expect_raises(model.RangeViolation, model.inverse_frame, [(0, -2049)] + [(0, 0)] * 31)
    expect_raises(model.RangeViolation, model.window_tile, [[256] * 32] * 32, [255] * 32)
    expect_raises(model.RangeViolation, model.cross_power_sample, (4096, 0), (1, 0), 0)
    expect_raises(model.CaseHazard, model.reference, [[0] * 32] * 32, 125, 0)

    # Run extreme pictures, which must stay inside every range
    full = [[255] * 32 for _ in range(32)]
    checker = [[255 * ((x + y) % 2) for x in range(32)] for y in range(32)]
    stripes = [[255 * ((x // 2) % 2) for x in range(32)] for y in range(32)]
    for previous, current in ((full, full), (checker, full), (checker, checker), (stripes, checker)):
        model.process_window(previous, current, standard_config(coefficients=[255] * 32))
    rng = np.random.default_rng(14)
    for trial in range(6):
        previous = (rng.integers(0, 2, (32, 32)) * 255).tolist()
        current = (rng.integers(0, 2, (32, 32)) * 255).tolist()
        model.process_window(previous, current, standard_config(coefficients=[255] * 32))
    note("full-scale, checkerboard, stripe and random binary tiles run without a range violation")


@check
def hazards_raise():
    config_beats = model.config_packet(standard_config())
    memory = bytearray(1 << 16)
    beats = config_beats + model.window_packet(0x0000, 0x0020, 0x1000) + model.window_packet(0x1000, 0x0020, 0x2000)
    expect_raises(model.CaseHazard, model.run_block, memory, beats)
    beats = config_beats + model.window_packet(0x0000, 0x0020, 0xFC00)
    expect_raises(model.CaseHazard, model.run_block, memory, beats)


@check
def descriptor_parsing():
    config = standard_config(in_pitch=0x123F, out_pitch=0x4567, peak_threshold=-5, sad_threshold=0xFFFF,
                             blend_static=31, blend_motion=17)
    beats = model.config_packet(config)
    beats[1] |= 0xF << 12
    decoded = model.decode_config(beats)
    expect((decoded.in_pitch, decoded.out_pitch) == (0x1230, 0x4560), "pitch bits 3:0")
    expect(decoded.peak_threshold == -5, f"peak_threshold {decoded.peak_threshold}")
    expect((decoded.sad_threshold, decoded.blend_static, decoded.blend_motion) == (0xFFFF, 31, 17), "fields")
    expect(decoded.coefficients == config.coefficients, "coefficients")

    memory = bytearray(1 << 16)
    beats = [0x0 << 60, 0x3 << 60, 0xF << 60] + model.config_packet(standard_config())
    _, windows, state = model.run_block(memory, beats)
    expect(state["desc_error"] and windows == [], "unknown packet sets the error flag")
    _, _, state = model.run_block(memory, [0x5 << 60, 0x3 << 60])
    expect(not state["desc_error"], "clear-error packet")
    expect(model.row_bursts(0x1FF0) == [(0x1FF0, 2), (0x2000, 2)], "4 KB split")
    expect(model.row_bursts(0x1FE0) == [(0x1FE0, 4)], "no split at 0xFE0")


@check
def known_answer_window():
    # Move the picture right by 2 and up by 1, so every block should take (-8, +4)
    previous, current = moved_tiles(2, -1)
    config = standard_config()
    result = model.process_window(previous, current, config, keep_streams=True)

    # Repeat the window with the array equations
    correlation, peaks = array_window(previous, current, config)
    expect(list(correlation) == result["correlation"], "second route gives another correlation surface")
    expect(peaks == [(p.x, p.y, p.value) for p in result["peaks"]], f"second route peaks {peaks}")

    # Locate the largest peak of the exact phase correlation
    location = float_correlation_peak(previous, current, config.coefficients)
    expect(location == (result["peaks"][0].x, result["peaks"][0].y), f"float peak at {location}")

    # Compare the DC with the mean windowed sample plus 0.25 for each of ten halvings
    mean = np.mean([s[0] for s in result["previous_samples"]]) + 2.5
    expect(abs(result["spectrum_previous"][0][0] - mean) < 1 and result["spectrum_previous"][0][1] == 0,
           f"DC {result['spectrum_previous'][0]} against mean {mean:.2f}")

    # Recompute SADs and output from arrays
    prev_array = np.array(previous)
    cur_array = np.array(current)
    candidates = [(0, 0)] + result["vectors"]
    for block, choice in enumerate(result["blocks"]):
        origin_x, origin_y = model.block_origin(block)
        y, x = np.mgrid[origin_y:origin_y + 8, origin_x:origin_x + 8]
        for index, vector in enumerate(candidates):
            if choice.sads[index] is None:
                continue
            reference = array_reference(prev_array, vector[0], vector[1], 4 * x, 4 * y)
            sad = int(np.abs(cur_array[y, x] - reference).sum())
            expect(sad == choice.sads[index], f"block {block} candidate {index}: SAD {sad}")
    y, x = np.mgrid[0:32, 0:32]
    ix, hx, iy, hy = 8 + x // 2, x % 2, 8 + y // 2, y % 2
    up = ((2 - hx) * (2 - hy) * cur_array[iy, ix] + hx * (2 - hy) * cur_array[iy, ix + 1]
          + (2 - hx) * hy * cur_array[iy + 1, ix] + hx * hy * cur_array[iy + 1, ix + 1] + 2) // 4
    mc = array_reference(prev_array, -8, 4, 32 + 2 * x, 32 + 2 * y)
    output = (8 * up + 8 * mc + 8) // 16
    expect(np.array_equal(mc, up), "at the exact vector the compensated tile is the upsampled one")
    expect(np.array_equal(output, np.array(result["output"])), "second route gives another output tile")

    # Compare with the known answer
    held = [(p.x, p.y, p.value, p.vector) for p in result["peaks"]]
    sads = [b.sads for b in result["blocks"]]
    crc = zlib.crc32(bytes(p for row in result["output"] for p in row))
    note(f"peaks {held}")
    note(f"SADs {sads}, output CRC-32 {crc:08x}")
    expect(held == KNOWN_PEAKS, "peaks differ from the typed answer")
    expect(sads == KNOWN_SADS, "SADs differ from the typed answer")
    expect([b.vector for b in result["blocks"]] == [(-8, 4)] * 4, "choices")
    expect(all(b.use_mc for b in result["blocks"]), "use_mc")
    expect(crc == KNOWN_OUTPUT_CRC, "output differs from the typed answer")
    expect([result["output"][y][x] for x, y in ((0, 0), (17, 5), (31, 31))] == KNOWN_PIXELS, "output pixels")


# Known answer, which the array and float routes reproduce. The last two peaks tie at 67.
KNOWN_PEAKS = [(14, 17, 1697, (-8, 4)), (29, 8, 74, (51, -32)), (30, 7, 67, (56, -37)), (29, 14, 67, (51, -7))]
KNOWN_SADS = [[5905, 0, 4848, None, 4006], [5099, 0, None, None, None],
              [6040, 0, 4068, 4564, 3983], [5729, 0, None, None, None]]
KNOWN_OUTPUT_CRC = 0x98F89CE9
KNOWN_PIXELS = [15, 149, 138]


@check
def generated_cases():
    cases_dir = make_cases.CASES_DIR
    names = sorted(path.name for path in cases_dir.iterdir() if path.is_dir()) if cases_dir.is_dir() else []
    expect(sorted(names) == sorted(make_cases.CASES), f"case folders {names}")
    for name in names:
        folder = cases_dir / name
        memory = read_memory(folder / "memory.hex")
        expected = read_memory(folder / "expected.hex")
        beats = read_words(folder / "descriptors.hex")
        info = read_words(folder / "info.hex")
        windows_by_count = {}
        for pipelines in (3, 2):
            final, windows, state = model.run_block(memory, beats, pipelines=pipelines)
            expect(final == expected, f"{name}: expected.hex differs from the model with {pipelines} pipelines")
            expect(info == [len(beats), len(windows), state["config"].in_pitch, state["config"].out_pitch],
                   f"{name}: info.hex {info} with {pipelines} pipelines")
            windows_by_count[pipelines] = windows
        differences = window_differences(windows_by_count[3], windows_by_count[2])
        expect(not differences, f"{name}: 3 and 2 pipelines differ in {differences[:4]}")
        size = sum(path.stat().st_size for path in folder.iterdir())
        note(f"{name}: {len(beats)} beats, {len(windows)} windows, {size} bytes, "
             f"the same results with 3 and 2 pipelines")

    # Read the spectrum RAM's lanes in reverse order, which the comparison must catch
    folder = cases_dir / "small"
    memory = read_memory(folder / "memory.hex")
    expected = read_memory(folder / "expected.hex")
    beats = read_words(folder / "descriptors.hex")
    _, reference, _ = model.run_block(memory, beats, pipelines=3)
    spectrum_ram_read = model.spectrum_ram_read
    model.spectrum_ram_read = reversed_lane_read
    try:
        final, damaged, _ = model.run_block(memory, beats, pipelines=2)
    finally:
        model.spectrum_ram_read = spectrum_ram_read
    differences = window_differences(reference, damaged)
    expect(differences and final != expected, "a spectrum RAM read with reversed lanes went unnoticed")
    note(f"small, spectrum RAM lanes read in reverse: {len(differences)} differences, first {differences[0]}")


def window_differences(windows, others):
    if len(windows) != len(others):
        return [f"{len(windows)} against {len(others)} windows"]
    differences = []
    for record, other in zip(windows, others):
        for key in ("correlation", "peaks", "vectors", "blocks", "output"):
            if record.result[key] != other.result[key]:
                differences.append(f"window {record.index} {key}")
    return differences


def reversed_lane_read(words):
    return [(model.field12(lane & 0xFFF), model.field12(lane >> 12))
            for lane in ((words[t >> 2] >> (24 * (3 - (t & 3)))) & 0xFFFFFF for t in range(model.PASS_SAMPLES))]


# Rate of each pipeline count, typed from the specification
RATE_FIGURES = {
    3: {"window_cycles": 2112, "window_ns": 1777.8, "windows_per_second": 562500, "needed_per_second": 489600,
        "margin_pct": 14.89},
    2: {"window_cycles": 4224, "window_ns": 4063.5, "windows_per_second": 246094, "needed_per_second": 244800,
        "margin_pct": 0.53},
}


def compare_rate_figures(typed):
    for pipelines, figures in typed.items():
        computed = model.rate_figures(pipelines)
        for name, value in figures.items():
            expect(computed[name] == value, f"{pipelines} pipelines: {name} is {computed[name]}, typed {value}")


@check
def rate_by_pipeline_count():
    compare_rate_figures(RATE_FIGURES)
    for pipelines in (3, 2):
        figures = model.rate_figures(pipelines)
        product = model.PRODUCTS[pipelines]
        note(f"{pipelines} pipelines (release {product.release}, {product.period_ns} ns): "
             f"{figures['window_cycles']:,} cycles a window, {figures['window_ns']} ns, "
             f"{figures['windows_per_second']:,} windows/s against {figures['needed_per_second']:,} "
             f"at {product.frame_rate} frames/s, margin {figures['margin_pct']}%")
        expect(model.window_rate(pipelines) > model.needed_rate(pipelines), f"{pipelines} pipelines miss the rate")
    for pipelines in (1, 4):
        expect_raises(ValueError, model.window_passes, pipelines)

    # Show that a figure one off fails the comparison
    damaged = copy.deepcopy(RATE_FIGURES)
    damaged[2]["windows_per_second"] += 1
    expect_raises(CheckFailure, compare_rate_figures, damaged)
    damaged = copy.deepcopy(RATE_FIGURES)
    damaged[2]["window_cycles"] += 1
    expect_raises(CheckFailure, compare_rate_figures, damaged)
    note("typed tables with 246,095 windows/s or 4,225 cycles a window fail the comparison")


# Cycles after the window start, typed from the specification
SCHEDULE_FIGURES = {
    3: {"forward_column": 1088, "forward_out": 1136, "inverse_row": 1153, "inverse_column": 2241,
        "correlation_first": 2289, "correlation_last": 3312, "peak_set": 3325, "next_window": 2112},
    2: {"forward_column": 1088, "forward_out": 1136, "b_row": 2112, "b_column": 3200, "b_out": 3248,
        "inverse_row": 3265, "inverse_column": 4353, "correlation_first": 4401, "correlation_last": 5424,
        "peak_set": 5437, "next_window": 4224},
}
SPECTRUM_ACCESSES = {"writes": (1140, 2160, 4), "reads": (3246, 4269, 1), "next_writes": (5364, 6384, 4)}


@check
def two_pipeline_schedule():
    for pipelines, figures in SCHEDULE_FIGURES.items():
        schedule = model.window_schedule(pipelines)
        for name, cycle in figures.items():
            expect(schedule[name] == cycle, f"{pipelines} pipelines: {name} at S + {schedule[name]}, typed {cycle}")
    schedule = model.window_schedule(2)
    for name, (first, last, step) in SPECTRUM_ACCESSES.items():
        cycles = schedule[name]
        expect(cycles[0] == first and cycles[-1] == last, f"{name} from S + {cycles[0]} to S + {cycles[-1]}")
        expect(all(b - a == step for a, b in zip(cycles, cycles[1:])), f"{name} not every {step} cycles")
    expect(model.window_schedule(2)["peak_set"] - model.window_schedule(3)["peak_set"] == model.PASS_PERIOD,
           "peak set not one pass period later")
    expect(model.window_schedule(2)["inverse_row"] % 32 == model.window_schedule(3)["inverse_row"] % 32 == 1,
           "inverse input phase moved")
    faults = model.spectrum_port_faults(schedule)
    expect(not faults, f"spectrum RAM port: {faults}")
    gap = schedule["next_writes"][0] - schedule["reads"][-1]
    note(f"spectrum RAM written S + 1,140 to S + 2,160, read S + 3,246 to S + 4,269, "
         f"next window's first write {gap:,} cycles after the last read")

    # Start the next window at S + 1,056, as a 12-bit spacing counter would
    early = dict(schedule, next_writes=[cycle + 1056 for cycle in schedule["writes"]])
    faults = model.spectrum_port_faults(early)
    expect(faults, "a next window at S + 1,056 went unnoticed")
    note(f"next window at S + 1,056: {faults[0]}")


@check
def spectrum_ram_layout():
    rng = np.random.default_rng(15)
    stream = [tuple(int(v) for v in rng.integers(-2048, 2048, 2)) for _ in range(model.PASS_SAMPLES)]
    stream[:4] = [(-2048, 2047), (2047, -2048), (-1, 0), (0, -1)]
    words = model.spectrum_ram_write(stream)
    expect(len(words) == 256 and all(word >> 96 == 0 for word in words), "bits 127:96 of a word written")
    expect(model.spectrum_ram_read(words) == stream, "spectrum RAM round trip")

    # Place sample 5 in word 1, lane 1, bits 47:24
    single = [(0, 0)] * model.PASS_SAMPLES
    single[5] = (-1, 1)
    words = model.spectrum_ram_write(single)
    expect(words[1] == 0x001FFF << 24 and sum(words) == words[1], f"word 1 is {words[1]:x}")

    # Show that a read with the lanes reversed fails the round trip
    expect(reversed_lane_read(model.spectrum_ram_write(stream)) != stream, "reversed lanes pass the round trip")
    note("1,024 samples of the full range return unchanged; reversed lanes do not")


def read_words(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


def read_memory(path):
    memory = bytearray(make_cases.MEMORY_BYTES)
    word = 0
    for line in path.read_text().split("\n"):
        if not line or line.startswith("//"):
            continue
        if line.startswith("@"):
            word = int(line[1:], 16)
            continue
        memory[8 * word:8 * word + 8] = int(line, 16).to_bytes(8, "little")
        word += 1
    return memory


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        print(f"check {function.__name__}")
        try:
            function()
        except Exception as error:
            failed += 1
            detail = str(error) if isinstance(error, CheckFailure) else traceback.format_exc()
            print(f"  FAILED: {detail}")
        else:
            passed += 1
            print("  passed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
