#!/usr/bin/env python3
"""Expected vectors for the fft_pipeline unit testbench."""

import argparse
import math
import pathlib
import sys

import numpy as np

FRAME = 32
PASS_SAMPLES = FRAME * FRAME
PASSES = 5
MULTIPLIER_VECTORS = 12288
FORWARD_LIMIT = 2024
INVERSE_LIMIT = 1898


# Arithmetic of the specification, section FFT pipelines

COSINE = [math.floor(1024 * math.cos(2 * math.pi * k / FRAME) + 0.5) for k in range(FRAME // 2)]
SINE = [math.floor(1024 * math.sin(2 * math.pi * k / FRAME) + 0.5) for k in range(FRAME // 2)]


def check(sample, where):
    for part in sample:
        if part < -2048 or part > 2047:
            raise ValueError(f"{where}: {sample} leaves 12 bits")
    return sample


def twiddle(k, inverse):
    return (COSINE[k], SINE[k]) if inverse else (COSINE[k], -SINE[k])


def cmul(d, w):
    return ((d[0] * w[0] - d[1] * w[1] + 512) >> 10,
            (d[0] * w[1] + d[1] * w[0] + 512) >> 10)


def half(real, imag):
    return ((real + 1) >> 1, (imag + 1) >> 1)


def forward_frame(frame):
    x = [check(sample, "forward input") for sample in frame]
    for stage in range(1, 6):
        span = FRAME >> stage
        for n in range(FRAME):
            if n % (2 * span) >= span:
                continue
            a = x[n]
            b = x[n + span]
            difference = check(half(a[0] - b[0], a[1] - b[1]), f"forward stage {stage}")
            x[n] = check(half(a[0] + b[0], a[1] + b[1]), f"forward stage {stage}")
            x[n + span] = check(cmul(difference, twiddle((n % span) * 16 // span, False)), f"forward stage {stage}")
    return x


def inverse_frame(frame):
    x = [check(sample, "inverse input") for sample in frame]
    for stage in range(1, 6):
        span = 1 << (stage - 1)
        for n in range(FRAME):
            if n % (2 * span) >= span:
                continue
            a = x[n]
            b = check(cmul(x[n + span], twiddle((n % span) * 16 // span, True)), f"inverse stage {stage}")
            x[n] = check(half(a[0] + b[0], a[1] + b[1]), f"inverse stage {stage}")
            x[n + span] = check(half(a[0] - b[0], a[1] - b[1]), f"inverse stage {stage}")
    return x


def transform_pass(samples, inverse):
    frame_transform = inverse_frame if inverse else forward_frame
    rows = [frame_transform(samples[FRAME * a:FRAME * (a + 1)]) for a in range(FRAME)]
    output = []
    for b in range(FRAME):
        output.extend(frame_transform([rows[a][b] for a in range(FRAME)]))
    return output


# Stimulus

def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def disc(rng, radius):
    samples = []
    while len(samples) < PASS_SAMPLES:
        real, imag = rng.integers(-radius, radius + 1, size=2)
        if real * real + imag * imag <= radius * radius:
            samples.append((int(real), int(imag)))
    return samples


def circle(rng, radius):
    angles = rng.uniform(0, 2 * math.pi, PASS_SAMPLES)
    return [(int(math.floor(radius * 0.999 * math.cos(t))), int(math.floor(radius * 0.999 * math.sin(t)))) for t in angles]


def windowed_picture(rng):
    coefficients = [min(255, int(256 * math.sin(math.pi * (x + 0.5) / FRAME))) for x in range(FRAME)]
    pixels = rng.integers(0, 256, size=(FRAME, FRAME))
    samples = []
    for y in range(FRAME):
        for x in range(FRAME):
            weight = (coefficients[x] * coefficients[y] + 128) >> 8
            samples.append(((int(pixels[y, x]) * weight + 16) >> 5, 0))
    return samples


def structured_rows():
    samples = []
    for y in range(FRAME):
        for x in range(FRAME):
            kind = y % 6
            if kind == 0:
                value = FORWARD_LIMIT
            elif kind == 1:
                value = FORWARD_LIMIT if x == y else 0
            elif kind == 2:
                value = FORWARD_LIMIT * (x & 1)
            elif kind == 3:
                value = 64 * x
            elif kind == 4:
                value = round(1012 + 1012 * math.cos(2 * math.pi * 5 * x / FRAME))
            else:
                value = 0
            samples.append((value, 0))
    return samples


def shifted_spectrum(shift_x, shift_y, radius):
    # cross-power stream order t = 32 pos_x + pos_y with the (-1)^(kx+ky) sign
    samples = []
    for position_x in range(FRAME):
        for position_y in range(FRAME):
            kx = bitrev5(position_x)
            ky = bitrev5(position_y)
            angle = -2 * math.pi * (kx * shift_x + ky * shift_y) / FRAME + math.pi * (kx + ky)
            samples.append((int(math.floor(radius * math.cos(angle) + 0.5)), int(math.floor(radius * math.sin(angle) + 0.5))))
    return samples


def forward_passes(rng):
    return [
        ("windowed picture", windowed_picture(rng)),
        ("random real", [(int(v), 0) for v in rng.integers(0, FORWARD_LIMIT + 1, size=PASS_SAMPLES)]),
        ("structured rows", structured_rows()),
        ("random disc", disc(rng, FORWARD_LIMIT)),
        ("random circle", circle(rng, FORWARD_LIMIT)),
    ]


def inverse_passes(rng):
    return [
        ("shift (3, -5)", shifted_spectrum(3, -5, 1897)),
        ("random circle", circle(rng, INVERSE_LIMIT)),
        ("random disc", disc(rng, INVERSE_LIMIT)),
        ("shift (2.25, -0.5)", shifted_spectrum(2.25, -0.5, 1897)),
        ("constant", [(1897, 0)] * PASS_SAMPLES),
    ]


# Cross-check with a floating-point transform, which the rounding may miss by a few units

def float_error(samples, output, inverse):
    picture = np.array([complex(*s) for s in samples]).reshape(FRAME, FRAME)
    if inverse:
        order = [bitrev5(i) for i in range(FRAME)]
        spectrum = np.empty((FRAME, FRAME), dtype=complex)
        for a in range(FRAME):
            for b in range(FRAME):
                spectrum[order[a], order[b]] = picture[a, b]
        expected = np.fft.ifft2(spectrum)
        stream = [expected[m, b] for b in range(FRAME) for m in range(FRAME)]
    else:
        expected = np.fft.fft2(picture) / PASS_SAMPLES
        stream = [expected[bitrev5(m), bitrev5(b)] for b in range(FRAME) for m in range(FRAME)]
    got = np.array([complex(*s) for s in output])
    return float(np.max(np.abs(got - np.array(stream))))


# Vectors of the twiddle multipliers alone

def pack(sample):
    return ((sample[1] & 0xfff) << 12) | (sample[0] & 0xfff)


def near_boundary(rng, known, weight, other):
    # Solve for the free part so that the rounded sum lies within eight units of a multiple of 1024, where an
    # error of a few units in any partial product changes the product.
    candidates = np.arange(-2047, 2048)
    residues = (candidates * weight + known * other + 512) % 1024
    target = int(rng.integers(-8, 8)) % 1024
    matches = np.nonzero(residues == target)[0]
    return int(candidates[rng.choice(matches)]) if len(matches) else None


def multiplier_vectors(rng, indices, directions):
    # a third random samples, a third with the real part and a third with the imaginary part near a rounding step
    vectors = []
    while len(vectors) < MULTIPLIER_VECTORS:
        k = int(rng.choice(indices))
        inverse = bool(rng.choice(directions))
        w = twiddle(k, inverse)
        real, imag = (int(v) for v in rng.integers(-2047, 2048, size=2))
        kind = len(vectors) % 3
        if kind == 1:
            real = near_boundary(rng, imag, w[0], -w[1])
        elif kind == 2:
            imag = near_boundary(rng, real, w[0], w[1])
        if real is None or imag is None:
            continue
        product = tuple(part & 0xfff for part in cmul((real, imag), w))
        vectors.append((k, w, (real, imag), product))
    return vectors


def write_multiplier_vectors(folder, rng):
    with open(folder / "complex_vectors.hex", "w") as handle:
        for _, w, data, product in multiplier_vectors(rng, range(FRAME // 2), [False, True]):
            handle.write(f"{pack(w):06x}{pack(data):06x}{pack(product):06x}\n")
    for name, inverse in (("forward", False), ("inverse", True)):
        with open(folder / f"{name}_octant_vectors.hex", "w") as handle:
            for k, _, data, product in multiplier_vectors(rng, [0, 4, 8, 12], [inverse]):
                handle.write(f"{k // 4:x}{pack(data):06x}{pack(product):06x}\n")
    print(f"multipliers: {MULTIPLIER_VECTORS} vectors each written to {folder}")


def write_hex(path, samples):
    with open(path, "w") as handle:
        for real, imag in samples:
            handle.write(f"{((imag & 0xfff) << 12) | (real & 0xfff):06x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    for name, inverse, passes in (("forward", False, forward_passes(rng)), ("inverse", True, inverse_passes(rng))):
        stimulus = []
        expected = []
        for index, (label, samples) in enumerate(passes):
            output = transform_pass(samples, inverse)
            error = float_error(samples, output, inverse)
            print(f"{name} pass {index}: {label}, largest difference from the float transform {error:.2f}")
            if error > 8.0:
                sys.exit(f"{name} pass {index}: the reference disagrees with the float transform")
            stimulus.extend(samples)
            expected.extend(output)
        write_hex(arguments.folder / f"{name}_input.hex", stimulus)
        write_hex(arguments.folder / f"{name}_expected.hex", expected)
        print(f"{name}: {len(passes)} passes written to {arguments.folder}")

    write_multiplier_vectors(arguments.folder, rng)


if __name__ == "__main__":
    main()
