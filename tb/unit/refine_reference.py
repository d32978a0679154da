#!/usr/bin/env python3
"""Quarter-pel refinement reference vectors"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import sru_model  # noqa: E402

RANKS = 4
LOW = -2048
HIGH = 2047


class CaseError(Exception):
    pass


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """Pack (value, bits) pairs, first pair in the most significant bits."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | to_unsigned(value, bits)
    return word


def in_range(*values):
    return all(LOW <= value <= HIGH for value in values)


# Threshold cases

def rule_order(steps):
    """The comparisons in the order the model tries them: sign, then step."""
    return [(sign, step, k, m) for sign in (1, -1) for step, k, m in steps]


def first_rule(a, b, steps):
    for index, (sign, _, k, m) in enumerate(rule_order(steps)):
        if k * sign * a >= m * b:
            return index
    return None


def place(a, b, level):
    """Neighbours and centre for A and B, or None where they leave the 12-bit range."""
    if level == "top":
        center = HIGH
        if (2 * center - b - a) % 2:
            return None
        left = (2 * center - b - a) // 2
    elif level == "floor":
        left = LOW if a >= 0 else LOW - a
        if (b + 2 * left + a) % 2:
            return None
        center = (b + 2 * left + a) // 2
    else:
        center = {"positive": 300, "negative": -700}[level]
        if (2 * center - b - a) % 2:
            return None
        left = (2 * center - b - a) // 2
    right = left + a
    if not in_range(left, center, right):
        return None
    return left, center, right


def threshold_case(rule, side, level, steps):
    """A triple whose k s A - m B is zero, or the reachable value nearest zero on one side.

    The comparisons before this one in the model's order must all fail, so that
    this comparison decides the offset. Near the wanted scale the closest case wins.
    """
    sign, _, k, m = rule_order(steps)[rule]
    if level == "top":
        scales = range(8190, 0, -1)
    else:
        start = {"positive": 8, "negative": 600, "floor": 1500}[level]
        scales = range(start, 8191)
    best = None
    searched = 0
    for b in scales:
        centre_a = sign * m * b / k
        for a in range(math.floor(centre_a) - 4, math.ceil(centre_a) + 5):
            if (a - b) % 2:
                continue
            difference = k * sign * a - m * b
            if side == "at" and difference != 0:
                continue
            if side == "above" and difference <= 0:
                continue
            if side == "below" and difference >= 0:
                continue
            decided = first_rule(a, b, steps)
            if side == "below" and decided is not None and decided <= rule:
                continue
            if side != "below" and decided != rule:
                continue
            triple = place(a, b, level)
            if triple is None:
                continue
            if best is None or abs(difference) < best[0]:
                best = (abs(difference), triple)
        if best is not None:
            searched += 1
            if searched > 64:
                break
    if best is None:
        raise CaseError(f"no {side} case for comparison {rule} at level {level}")
    return best[1]


def threshold_cases(steps):
    cases = []
    for rule in range(len(rule_order(steps))):
        for side in ("below", "at", "above"):
            for level in ("positive", "negative", "floor", "top"):
                cases.append((f"comparison {rule} {side} ({level})", threshold_case(rule, side, level, steps)))
    return cases


def special_cases():
    return [
        ("equal neighbours", (995, 1000, 995)),
        ("equal negative neighbours", (-300, -100, -300)),
        ("flat", (0, 0, 0)),
        ("flat at the top", (HIGH, HIGH, HIGH)),
        ("flat at the floor", (LOW, LOW, LOW)),
        ("left equal to the centre", (500, 500, 490)),
        ("right equal to the centre", (490, 500, 500)),
        ("left equal to a negative centre", (-1200, -1200, -1900)),
        ("right equal to a negative centre", (-1900, -1200, -1200)),
        ("largest curvature", (LOW, HIGH, LOW)),
        ("smallest curvature", (HIGH, LOW, HIGH)),
        ("largest slope", (LOW, HIGH, HIGH)),
        ("smallest slope", (HIGH, HIGH, LOW)),
        ("largest slope, low centre", (LOW, LOW, HIGH)),
        ("smallest slope, low centre", (HIGH, LOW, LOW)),
        ("largest slope, zero centre", (LOW, 0, HIGH)),
        ("neighbours across zero", (-1, 0, 1)),
        ("minimum instead of a peak", (40, -40, 20)),
    ]


# Expected vectors

def offset(triple, steps):
    left, center, right = triple
    return sru_model.refine_offset(left, center, right, steps)


def expected_vectors(valid, peaks, steps, nominal):
    """Components of one window, zero for an empty rank."""
    xs = []
    ys = []
    for rank, peak in enumerate(peaks):
        if not valid >> rank & 1:
            xs.append(0)
            ys.append(0)
            continue
        xs.append(4 * (peak["x"] - 16) + offset((peak["left"], peak["center"], peak["right"]), steps))
        ys.append(4 * (peak["y"] - 16) + offset((peak["up"], peak["center"], peak["down"]), steps))
    if nominal:
        model_peaks = [sru_model.Peak(p["x"], p["y"], p["center"], p["left"], p["right"], p["up"], p["down"])
                       for rank, p in enumerate(peaks) if valid >> rank & 1]
        vectors = sru_model.refine_peaks(model_peaks)
        mine = [(xs[rank], ys[rank]) for rank in range(RANKS) if valid >> rank & 1]
        if vectors != mine:
            raise CaseError(f"vectors {mine} differ from the model's {vectors}")
    return xs, ys


# Windows

class WindowList:
    def __init__(self, rng, steps, nominal):
        self.rng = rng
        self.steps = steps
        self.nominal = nominal
        self.windows = []

    def add(self, label, valid, peaks, gap=None, reset_at=0, reset_length=0, scan=False):
        if gap is None:
            gap = self.rng.choice((0, 0, 0, 1, 2, 3, 7))
        for peak in peaks:
            if not in_range(peak["center"], peak["left"], peak["right"], peak["up"], peak["down"]):
                raise CaseError(f"{label}: a value leaves the 12-bit range")
            if not 1 <= peak["x"] <= 30 or not 1 <= peak["y"] <= 30:
                raise CaseError(f"{label}: position outside 1 to 30")
        xs, ys = expected_vectors(valid, peaks, self.steps, self.nominal)

        # While the unit is idle with test enable high, both clock gates stay open and the step counter
        # rests at 0, so every result register takes the x component of rank 0 (0 for an empty rank).
        scan_component = xs[0]
        self.windows.append(dict(label=label, valid=valid, peaks=peaks, gap=gap, reset_at=reset_at,
                                 reset_length=reset_length, scan=int(scan), scan_component=scan_component,
                                 xs=xs, ys=ys))


def filler(center):
    """Equal neighbours just below the centre, or above it at the floor."""
    side = center - 1 if center > LOW else center + 1
    return side, side


def axis_peaks(label, triple, rng):
    """One peak with the triple along x, and one with it along y."""
    left, center, right = triple
    other = filler(center)
    position = rng.randint(1, 30), rng.randint(1, 30)
    along_x = dict(x=position[0], y=position[1], center=center, left=left, right=right, up=other[0], down=other[1])
    position = rng.randint(1, 30), rng.randint(1, 30)
    along_y = dict(x=position[0], y=position[1], center=center, left=other[0], right=other[1], up=left, down=right)
    return [(label + " along x", along_x), (label + " along y", along_y)]


def random_peak(rng, kind):
    x, y = rng.randint(1, 30), rng.randint(1, 30)
    if kind == "any":
        values = [rng.randint(LOW, HIGH) for _ in range(5)]
    elif kind == "maximum":
        center = rng.randint(LOW + 1, HIGH)
        values = [center] + [rng.randint(max(LOW, center - rng.choice((4, 64, 4096))), center - 1)
                             for _ in range(4)]
    else:
        values = [rng.randint(-8, 8) for _ in range(5)]
    return dict(x=x, y=y, center=values[0], left=values[1], right=values[2], up=values[3], down=values[4])


def near_threshold_peak(rng, steps):
    """Neighbours close to a random comparison's bound."""
    rules = rule_order(steps)
    for _ in range(1000):
        sign, _, k, m = rules[rng.randrange(len(rules))]
        b = rng.randint(2, 4000)
        a = round(sign * m * b / k) + rng.randint(-2, 2)
        if (a - b) % 2:
            a += 1
        center = rng.randint(LOW, HIGH)
        left = (2 * center - b - a) // 2
        right = left + a
        if in_range(left, right):
            other = (rng.randint(max(LOW, center - 50), center), rng.randint(max(LOW, center - 50), center))
            return dict(x=rng.randint(1, 30), y=rng.randint(1, 30), center=center, left=left, right=right,
                        up=other[0], down=other[1])
    raise CaseError("no random case near a bound")


def build(rng, steps, nominal, random_windows):
    windows = WindowList(rng, steps, nominal)

    # test enable before the first start, while the step counter rests at its reset value
    windows.add("test enable after the first reset", 15, [random_peak(rng, "maximum") for _ in range(RANKS)],
                scan=True)

    # threshold and special cases on both axes, each in every rank
    directed = []
    for label, triple in threshold_cases(steps) + special_cases():
        directed.extend(axis_peaks(label, triple, rng))
    while len(directed) % RANKS:
        directed.append(directed[len(directed) % RANKS])
    for rotation in range(RANKS):
        turned = directed[rotation:] + directed[:rotation]
        for first in range(0, len(turned), RANKS):
            group = turned[first:first + RANKS]
            windows.add("; ".join(label for label, _ in group), 15, [peak for _, peak in group])
    print(f"refine_reference: {len(threshold_cases(steps))} threshold cases and {len(special_cases())} "
          f"special cases, in {len(windows.windows)} windows")

    # positions at 1 and 30 in every rank
    for x, y in ((1, 1), (30, 30), (1, 30), (30, 1), (16, 16), (15, 17)):
        peaks = [random_peak(rng, "maximum") for _ in range(RANKS)]
        for peak in peaks:
            peak["x"], peak["y"] = x, y
        windows.add(f"positions ({x}, {y})", 15, peaks)

    # every valid mask, with data in the empty ranks
    for valid in list(range(16)) + [0b0001, 0b0011, 0b0111]:
        windows.add(f"valid mask {valid:04b}", valid, [random_peak(rng, "any") for _ in range(RANKS)])

    # back to back, and after long gaps
    for gap in (0, 0, 0, 1, 20, 200):
        windows.add(f"gap of {gap} cycles", 15, [random_peak(rng, "maximum") for _ in range(RANKS)], gap=gap,
                    scan=gap > 1)

    # resets while busy, at the done cycle and after it
    for reset_at in range(1, 12):
        for reset_length in (1, 2, 5):
            windows.add(f"reset of {reset_length} cycles, {reset_at} cycles after start", rng.randint(1, 15),
                        [random_peak(rng, "maximum") for _ in range(RANKS)], reset_at=reset_at,
                        reset_length=reset_length)
            windows.add(f"window after a reset at {reset_at}", 15, [random_peak(rng, "maximum") for _ in range(RANKS)],
                        gap=(reset_at + reset_length) % 3, scan=reset_length == 2)

    # seeded random windows
    kinds = ("any", "maximum", "small", "near")
    for number in range(random_windows):
        kind = kinds[number % len(kinds)]
        if kind == "near":
            peaks = [near_threshold_peak(rng, steps) for _ in range(RANKS)]
        else:
            peaks = [random_peak(rng, kind) for _ in range(RANKS)]
        valid = 15 if rng.random() < 0.7 else rng.randint(0, 15)
        windows.add(f"random {kind} {number}", valid, peaks, scan=number % 50 == 7)
    return windows.windows


def coverage(windows, steps):
    """Count the deciding comparison of every valid axis, and whether it held with equality."""
    counts = {}
    for window in windows:
        for rank, peak in enumerate(window["peaks"]):
            if not window["valid"] >> rank & 1:
                continue
            for low, high in ((peak["left"], peak["right"]), (peak["up"], peak["down"])):
                a = high - low
                b = 2 * peak["center"] - low - high
                rule = first_rule(a, b, steps)
                equal = False
                if rule is not None:
                    sign, _, k, m = rule_order(steps)[rule]
                    equal = k * sign * a == m * b
                counts[(rule, equal)] = counts.get((rule, equal), 0) + 1
    return counts


def write(folder, windows):
    with open(os.path.join(folder, "refine_stimulus.hex"), "w") as out:
        for window in windows:
            fields = [(window["scan"], 4), (window["reset_at"], 4), (window["reset_length"], 4), (window["gap"], 8),
                      (window["valid"], 4)]
            for peak in reversed(window["peaks"]):
                fields += [(peak["x"], 5), (peak["y"], 5), (peak["center"], 12), (peak["left"], 12),
                           (peak["right"], 12), (peak["up"], 12), (peak["down"], 12)]
            out.write(f"{pack(fields):076x}\n")
    with open(os.path.join(folder, "refine_expected.hex"), "w") as out:
        for window in windows:
            fields = [(window["scan_component"], 8), (window["valid"], 4)] + [(x, 8) for x in reversed(window["xs"])] \
                + [(y, 8) for y in reversed(window["ys"])]
            out.write(f"{pack(fields):019x}\n")
    with open(os.path.join(folder, "refine_cases.txt"), "w") as out:
        for number, window in enumerate(windows):
            out.write(f"{number}: {window['label']}\n")
    with open(os.path.join(folder, "refine_count.hex"), "w") as out:
        out.write(f"{len(windows):08x}\n")


def parse_steps(text):
    steps = []
    for part in text.split(","):
        step, k, m = (int(value) for value in part.split(":"))
        steps.append((step, k, m))
    return tuple(steps)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=400, help="number of random windows")
    parser.add_argument("--shift-threshold", action="store_true",
                        help="raise m of the last step by one, which the RTL must fail")
    parser.add_argument("--steps", type=parse_steps, help="steps as step:k:m,... instead of the model's")
    parser.add_argument("--limit", type=int, help="keep only the first windows, for short runs")
    args = parser.parse_args()

    steps = args.steps or sru_model.REFINE_STEPS
    if args.shift_threshold:
        step, k, m = steps[-1]
        steps = tuple(steps[:-1]) + ((step, k, m + 1),)
    nominal = steps == sru_model.REFINE_STEPS
    print(f"refine_reference: steps {steps}{'' if nominal else ', not the model' + chr(39) + 's'}")

    os.makedirs(args.out, exist_ok=True)
    try:
        windows = build(random.Random(args.seed), steps, nominal, args.random)
    except (CaseError, sru_model.RangeViolation) as error:
        print(f"refine_reference: FAIL: {error}")
        return 1

    counts = coverage(windows, steps)
    wanted = [(rule, equal) for rule in range(len(rule_order(steps))) for equal in (False, True)] + [(None, False)]
    missing = [case for case in wanted if case not in counts]
    for (rule, equal), number in sorted(counts.items(), key=lambda item: (item[0][0] is None, item[0])):
        name = "no comparison" if rule is None else f"comparison {rule}{' at its bound' if equal else ''}"
        print(f"refine_reference: {name}: {number} axes")
    if missing:
        print(f"refine_reference: FAIL: cases not covered: {missing}")
        return 1

    if args.limit is not None:
        windows = windows[:args.limit]
    write(args.out, windows)
    print(f"refine_reference: {len(windows)} windows, {sum(bin(w['valid']).count('1') for w in windows)} "
          f"valid peaks, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
