#!/usr/bin/env python3
# Quarter-pel refinement study
# Generates doc/generated/refine_study.rst from the model's own correlation surfaces.

import sys

sys.dont_write_bytecode = True

import argparse
import hashlib
import json
import multiprocessing
import statistics
import time
from fractions import Fraction
from pathlib import Path

import numpy as np

import make_cases
import sru_model as model

ROOT = Path(__file__).resolve().parent.parent
OUTPUT = "doc/generated/refine_study.rst"
WORK = "/var/cache/tuxford-sru/study"

PEAK_THRESHOLD = 64
SIGMA = 2.0
SIXTEENTHS = range(-16, 17)
CROSS_SIXTEENTHS = (-13, -8, -3, 0, 4, 9, 14)
WORKLOAD_POSITIONS = ((0, 0), (32, 16), (64, 0), (96, 32))
WORKLOAD_SEED = 101
WORKLOAD_TRUE = (-13, 6)
SWEEP = range(6, 17)
PAN_GUARD = 1.05

# Each picture: name, class, seed, band, window origin in the texture
PICTURES = (
    [(f"workload at ({x}, {y})", "workload", WORKLOAD_SEED, 0.48, (x, y)) for x, y in WORKLOAD_POSITIONS]
    + [(f"seed {seed}, band 0.48", "band 0.48", seed, 0.48, (0, 0)) for seed in (701, 702)]
    + [(f"seed {seed}, band 0.25", "band 0.25", seed, 0.25, (0, 0)) for seed in (711, 712)]
)
CLASSES = ("workload", "band 0.48", "band 0.25")
FIT_CLASSES = ("workload", "band 0.48")
NOISES = (0.0, SIGMA)

RELEASE_STEPS = ((2, 4, 3), (1, 4, 1))
E1_START = ((2, 9, 5), (1, 7, 1))


class StudyFailure(RuntimeError):
    pass


# Shift grid

def shift_list():
    shifts = set()
    for moving in SIXTEENTHS:
        for fixed in CROSS_SIXTEENTHS:
            shifts.add((moving, fixed))
            shifts.add((fixed, moving))
    return sorted(shifts)


# Surfaces

def tile_pair(picture, dx16, dy16, sigma, noise_seed):
    _, _, seed, band, (origin_x, origin_y) = picture
    field = make_cases.smooth_field(seed, band=band)
    x, y = make_cases.grid(model.TILE, model.TILE)
    x = x + origin_x
    y = y + origin_y
    previous = field(x, y)
    current = field(x - dx16 / 16.0, y - dy16 / 16.0)
    if sigma > 0:
        rng = np.random.default_rng(noise_seed)
        previous = np.clip(np.rint(previous + rng.normal(0.0, sigma, previous.shape)), 0, 255)
        current = np.clip(np.rint(current + rng.normal(0.0, sigma, current.shape)), 0, 255)
    return previous.astype(int).tolist(), current.astype(int).tolist()


def surface_peak(task):
    batch, picture_index, sigma, dx16, dy16, threshold = task
    noise_seed = (picture_index, int(sigma * 16), dx16 + 16, dy16 + 16)
    previous, current = tile_pair(PICTURES[picture_index], dx16, dy16, sigma, noise_seed)
    coefficients = make_cases.raised_cosine()

    # Follow the window flow up to the peak search
    spectrum_previous = model.forward_2d(model.window_tile(previous, coefficients))
    spectrum_current = model.forward_2d(model.window_tile(current, coefficients))
    surface = model.inverse_2d(model.cross_power(spectrum_previous, spectrum_current))
    peaks = model.find_peaks([sample[0] for sample in surface], threshold)
    if not peaks:
        return batch, dx16, dy16, None
    top = peaks[0]
    return batch, dx16, dy16, [top.x, top.y, top.value, top.left, top.right, top.up, top.down]


# Peak cache

def model_digest():
    text = (Path(model.__file__).read_bytes() + Path(make_cases.__file__).read_bytes())
    return hashlib.sha256(text).hexdigest()[:16]


def batch_signature(picture, sigma, shifts, threshold, digest):
    return json.dumps({"picture": picture, "sigma": sigma, "shifts": shifts,
                       "threshold": threshold, "coefficients": make_cases.raised_cosine(),
                       "model": digest}, sort_keys=True)


def load_batch(path, signature):
    if not path.exists():
        return None
    try:
        stored = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise StudyFailure(f"cache file {path} is damaged ({error}); delete it to recompute")
    if stored.get("signature") != signature:
        return None
    return {(dx16, dy16): peak for dx16, dy16, peak in stored["peaks"]}


def save_batch(path, signature, peaks):
    rows = [[dx16, dy16, peak] for (dx16, dy16), peak in sorted(peaks.items())]
    path.write_text(json.dumps({"signature": signature, "peaks": rows}))


def collect_peaks(work, jobs, threshold):
    work.mkdir(parents=True, exist_ok=True)
    shifts = shift_list()
    digest = model_digest()
    batches = []
    for picture_index, picture in enumerate(PICTURES):
        for sigma in NOISES:
            name = f"peaks_{picture_index}_sigma{sigma:g}.json"
            signature = batch_signature(picture, sigma, shifts, threshold, digest)
            batches.append({"picture": picture_index, "sigma": sigma, "path": work / name,
                            "signature": signature, "peaks": load_batch(work / name, signature)})

    # Compute the surfaces that the cache lacks
    tasks = []
    for index, batch in enumerate(batches):
        if batch["peaks"] is None:
            batch["peaks"] = {}
            tasks += [(index, batch["picture"], batch["sigma"], dx16, dy16, threshold) for dx16, dy16 in shifts]
    cached = len(batches) * len(shifts) - len(tasks)
    print(f"{len(batches)} batches of {len(shifts)} surfaces, {cached} cached, {len(tasks)} to compute "
          f"with {jobs} processes")

    if tasks:
        start = time.time()
        remaining = [len(shifts) if batch["peaks"] == {} else 0 for batch in batches]
        with multiprocessing.Pool(jobs) as pool:
            for done, (index, dx16, dy16, peak) in enumerate(pool.imap_unordered(surface_peak, tasks, 8), 1):
                batch = batches[index]
                if peak is None:
                    pool.terminate()
                    raise StudyFailure(f"{PICTURES[batch['picture']][0]}, sigma {batch['sigma']:g}, "
                                       f"shift ({dx16}/16, {dy16}/16): no peak above {threshold}")
                batch["peaks"][(dx16, dy16)] = peak
                remaining[index] -= 1
                if remaining[index] == 0:
                    save_batch(batch["path"], batch["signature"], batch["peaks"])
                if done % 250 == 0 or done == len(tasks):
                    elapsed = time.time() - start
                    print(f"  {done} of {len(tasks)} surfaces, {elapsed:.0f} s")
    return batches


# Components

def components(batches):
    # One record per axis of every surface: class, sigma, true shift in sixteenths, integer offset, l, c, r
    records = []
    for batch in batches:
        class_name = PICTURES[batch["picture"]][1]
        for (dx16, dy16), (x, y, value, left, right, up, down) in batch["peaks"].items():
            records.append((class_name, batch["sigma"], dx16, x - 16, left, value, right))
            records.append((class_name, batch["sigma"], dy16, y - 16, up, value, down))
    return records


# Estimators

def steps_rule(steps):
    def estimate(left, centre, right):
        return model.refine_offset(left, centre, right, steps)
    return estimate


def sinc_rule(left, centre, right):
    # Sign toward the larger neighbour n, step from n / (n + c)
    if left == right:
        return 0
    sign = 1 if right > left else -1
    n = max(left, right)
    if n <= 0:
        return 0
    if 5 * n >= 3 * centre:
        return 2 * sign
    if 7 * n >= centre:
        return sign
    return 0


def true_quarters(shift16):
    return Fraction(-4 * shift16, 16)


def exact_set(true):
    low = true.numerator // true.denominator
    if true - low == Fraction(1, 2):
        return {low, low + 1}
    return {round(true)}


def score(records, estimate):
    # Figures per (class, sigma) and pooled
    groups = {}
    for class_name, sigma, shift16, integer, left, centre, right in records:
        q = estimate(left, centre, right)
        component = 4 * integer + q
        true = true_quarters(shift16)
        for key in ((class_name, sigma), ("pooled", sigma), ("pooled", None), (class_name, None)):
            group = groups.setdefault(key, {"error": 0, "exact": 0, "count": 0, "zero_q": {}})
            group["error"] += abs(component - true)
            group["exact"] += component in exact_set(true)
            group["count"] += 1
            if shift16 == 0:
                group["zero_q"][q] = group["zero_q"].get(q, 0) + 1
    figures = {}
    for key, group in groups.items():
        if group["count"] == 0 or not group["zero_q"]:
            raise StudyFailure(f"no components for {key}")
        zero_total = sum(group["zero_q"].values())
        figures[key] = {"mae": float(group["error"]) / group["count"],
                        "exact": group["exact"] / group["count"],
                        "count": group["count"],
                        "zero_q": dict(sorted(group["zero_q"].items())),
                        "zero_rate": group["zero_q"].get(0, 0) / zero_total}
    for class_name in CLASSES:
        for sigma in NOISES:
            if (class_name, sigma) not in figures:
                raise StudyFailure(f"no figures for {class_name}, sigma {sigma:g}")
    return figures


def wrong_integer_share(records):
    # The integer peak is wrong when it is not the pixel nearest the true offset (ties at 1/2 pixel count as right)
    counts = {}
    for class_name, sigma, shift16, integer, *_ in records:
        entry = counts.setdefault((class_name, sigma), [0, 0])
        entry[0] += abs(16 * integer + shift16) > 8
        entry[1] += 1
    return {key: wrong / total for key, (wrong, total) in counts.items()}


# Ratio measurement

def ratio_table(records):
    # rho = A / B folded so that the true offset from the integer peak is positive
    ratios = {}
    for class_name, sigma, shift16, integer, left, centre, right in records:
        if sigma:
            continue
        offset16 = -shift16 - 16 * integer
        a = right - left
        b = 2 * centre - left - right
        if b <= 0:
            raise StudyFailure(f"peak with B = {b} in {class_name}")
        if offset16 < 0:
            offset16, a = -offset16, -a
        keys = [class_name, "fit"] if class_name in FIT_CLASSES else [class_name]
        for key in keys:
            ratios.setdefault((key, offset16), []).append(a / b)
    return ratios


def ratio_at(ratios, key, offset16):
    values = ratios.get((key, offset16))
    if not values:
        raise StudyFailure(f"no noise-free peak of {key} at offset {offset16}/16")
    return statistics.median(values), np.percentile(values, 10), np.percentile(values, 90), len(values)


def set_bits(value):
    return bin(value).count("1")


def near_fractions(target, spread=0.2, largest=16):
    found = {}
    for k in range(1, largest + 1):
        for m in range(1, largest + 1):
            ratio = Fraction(m, k)
            if ratio.denominator == k and abs(float(ratio) - target) <= spread * target:
                found[ratio] = (ratio.denominator, ratio.numerator)
    return sorted(found.values(), key=lambda pair: pair[1] / pair[0])


def integer_peaks():
    # Top peaks of the motion case's windows that move by whole pixels, pans of 12 included
    case = make_cases.motion_case()
    _, windows, _ = model.run_block(case.memory, case.beats)
    found = []
    for record, (dx, dy) in zip(windows, make_cases.MOTION_SHIFTS):
        if dx == int(dx) and dy == int(dy):
            if not record.result["peaks"]:
                raise StudyFailure(f"motion case window {record.index} has no peak")
            found.append(((dx, dy), record.result["peaks"][0]))
    if not found:
        raise StudyFailure("motion case has no whole-pixel shift")
    return found


def integer_steps_zero(estimate, peaks):
    return all(estimate(p.left, p.value, p.right) == 0 and estimate(p.up, p.value, p.down) == 0
               for _, p in peaks)


def choose_e1(records, rho_1, rho_3, pan_rho):
    # Try small-integer rules near the measured ratios, lowest pooled error first, then fewest set bits
    trials = []
    for k1, m1 in near_fractions(rho_1):
        for k3, m3 in near_fractions(rho_3):
            steps = ((2, k3, m3), (1, k1, m1))
            figures = score(records, steps_rule(steps))
            clean_zero = figures[("pooled", 0.0)]["zero_q"]
            trials.append({"steps": steps, "mae": figures[("pooled", None)]["mae"],
                           "zero_ok": set(clean_zero) == {0} and m1 / k1 >= PAN_GUARD * pan_rho,
                           "bits": set_bits(k1) + set_bits(m1) + set_bits(k3) + set_bits(m3)})
    if not trials:
        raise StudyFailure("no small-integer rule near the measured ratios")
    usable = [trial for trial in trials if trial["zero_ok"]]
    if not usable:
        raise StudyFailure("no rule near the measured ratios keeps q = 0 at the whole-pixel shifts")
    best = min(trial["mae"] for trial in usable)
    equal = [trial for trial in usable if trial["mae"] <= best + 0.001]
    chosen = min(equal, key=lambda trial: (trial["bits"], trial["mae"]))
    return chosen, trials


# Workload windows

def workload_job(steps):
    original = model.refine_offset

    def patched(left, centre, right, unused=None):
        return original(left, centre, right, steps)

    model.refine_offset = patched
    try:
        case = make_cases.workload_case()
        _, windows, _ = model.run_block(case.memory, case.beats)
    finally:
        model.refine_offset = original
    own = sum(local_vector(record) in record.result["vectors"] for record in windows)
    return steps, sum(WORKLOAD_TRUE in record.result["vectors"] for record in windows), own, len(windows)


def local_vector(record):
    # Motion of the workload picture at the window centre, in quarter pels
    row, column = divmod(record.prev_addr, record.config.in_pitch)
    centre_x, centre_y = column + 16, row + 16
    bump = np.exp(-((centre_x - 88.0) ** 2 + (centre_y - 36.0) ** 2) / (2.0 * 9.0 ** 2))
    return round(-4 * (3.25 + 1.5 * bump)), round(-4 * (-1.5 - 1.0 * bump))


def workload_counts(step_sets, jobs):
    with multiprocessing.Pool(min(jobs, len(step_sets))) as pool:
        return {steps: (hits, own, total) for steps, hits, own, total in pool.map(workload_job, step_sets)}


# Report

def format_q(counts):
    return ", ".join(f"{q:+d}: {n}" if q else f"0: {n}" for q, n in counts.items())


def format_steps(steps):
    return "(" + ", ".join(f"({s}, {k}, {m})" for s, k, m in steps) + ")"


def rule_text(steps):
    parts = [f"{s} where {k} abs(A) >= {m if m > 1 else ''}B" for s, k, m in steps]
    return "q = +-" + ", +-".join(parts)


def table(title, header, rows):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_report(path, study):
    e1 = study["e1"]
    (k1, m1), (k3, m3) = e1["steps"][1][1:], e1["steps"][0][1:]
    wrong = study["wrong"]
    lines = [
        ".. Generated by model/refine_study.py from the model's correlation surfaces.",
        ".. Do not edit: run the script again when the model or the pictures change.",
        "",
        "Quarter-pel refinement study",
        "============================",
        "",
        "The refinement turns the three samples l, c and r around the top correlation peak into a "
        "quarter-pel step q. With A = r - l and B = 2c - l - r, release 1.0 assumes a parabola. "
        "This study measures how the model's own peaks relate to the true sub-pixel offset and "
        "compares integer rules on the same cached surfaces.",
        "",
        "Settings",
        "--------",
        "",
        f"Every surface runs the model's windowing, forward transforms, cross-power, inverse transform "
        f"and peak search with the raised-cosine coefficients and a peak threshold of {PEAK_THRESHOLD}, "
        f"as the workload configures them. Only the top-ranked peak and its four neighbours are kept, "
        f"and each surface gives one x and one y component.",
        "",
    ]
    rows = []
    for class_name in CLASSES:
        members = [picture for picture in PICTURES if picture[1] == class_name]
        if class_name == "workload":
            texture = f"smooth_field({WORKLOAD_SEED}), windows at " + ", ".join(
                f"({p[4][0]}, {p[4][1]})" for p in members)
        else:
            texture = "smooth_field, seeds " + ", ".join(str(p[2]) for p in members)
        rows.append([class_name, texture, members[0][3], len(members)])
    lines += table("Pictures", ["Class", "Texture", "Band (cycles per pixel)", "Tiles"], rows)
    lines += [
        f"The picture moves by (dx, dy), so the current tile is the previous one sampled at "
        f"(x - dx, y - dy). Each of dx and dy runs from -1 to +1 pixel in steps of 1/16 while the other "
        f"takes one of {len(CROSS_SIXTEENTHS)} values (" +
        ", ".join(f"{v}/16" for v in CROSS_SIXTEENTHS) +
        f"), which gives {len(shift_list())} shifts per picture. Every picture is run without noise and "
        f"with independent Gaussian noise of sigma {SIGMA:g} LSB added to the previous and the current "
        f"tile, after which the pixels are rounded and clipped to 0..255. This makes "
        f"{study['surfaces']} surfaces and {2 * study['surfaces']} components.",
        "",
        "The true component is -4 dx quarter pels. A component is exact when it equals the nearest "
        "quarter pel of -4 dx. At an offset of exactly 1/8 pixel both neighbouring quarter pels count "
        "as exact. The mean absolute error (MAE) is taken on the whole component, so a wrong integer "
        "peak adds its full error.",
        "",
        "Peak shape",
        "----------",
        "",
        "The ratio rho = A / B is measured on the noise-free surfaces against the true offset of the "
        "peak from its integer position, folded so that the offset is positive. A parabola gives "
        "rho = 2 times the offset, which is where the release thresholds 1/4 and 3/4 come from.",
        "",
    ]
    keys = list(CLASSES) + ["fit"]
    rows = []
    for offset16 in range(0, 9):
        row = [str(Fraction(offset16, 16))]
        for key in keys:
            median, low, high, _ = ratio_at(study["ratios"], key, offset16)
            row.append(f"{median:.3f} ({low:.3f} to {high:.3f})")
        rows.append(row)
    lines += table("Median rho (10th to 90th percentile) at each true offset",
                   ["Offset (pixel)"] + list(CLASSES) + [" and ".join(FIT_CLASSES)], rows)
    lines += [
        "The band 0.25 pictures do not show the shape of a motion peak. Most of their spectrum lies "
        "outside the band, and its small values round alike in both spectra, so they build the "
        "stationary peak at the zero vector (the specification, Known limitations) rather than the "
        "motion peak. The top peak then stays at or near the zero vector and A is small against B. "
        "The share of components whose integer peak is not the pixel nearest the true offset is:",
        "",
    ]
    rows = [[class_name, f"{100 * wrong[(class_name, 0.0)]:.1f}%", f"{100 * wrong[(class_name, SIGMA)]:.1f}%"]
            for class_name in CLASSES]
    lines += table("Components with a wrong integer peak", ["Class", "No noise", f"Sigma {SIGMA:g}"], rows)
    lines += [
        f"The thresholds are therefore taken from the workload and band 0.48 classes together, where rho "
        f"is {study['rho'][2]:.3f} at an offset of 1/8 pixel and {study['rho'][6]:.3f} at 3/8 pixel. "
        f"Rules k abs(A) >= m B were tried for every m/k with k and m up to 16 within 20% of each of "
        f"these ratios ({len(study['trials'])} pairs). Of the pairs that keep q = 0 at every noise-free "
        f"zero shift and clear the whole-pixel pans below, the one with the lowest pooled MAE was taken, and among pairs within 0.001 quarter "
        f"pel of it the one with the fewest set bits in k and m. This gives E1: {rule_text(e1['steps'])} "
        f"(m/k = {m1 / k1:.3f} and {m3 / k3:.3f}).",
        "",
        f"A lower q = 1 threshold lowers the pooled MAE further, but only in band 0.25, where more steps "
        f"toward the true motion make up a little of the wrong integer peak. The sweep below keeps the "
        f"q = 2 rule of E1.",
        "",
    ]
    rows = [[f"{k} abs(A) >= B"] + [f"{value:.3f}" for value in values] for k, values in study["sweep"]]
    lines += table("MAE for each q = 1 threshold", ["q = 1 rule"] + list(CLASSES) + ["pooled"], rows)
    pan_text = ", ".join(f"{rho_x:+.3f} for ({dx:+g}, {dy:+g}) pixels" for (dx, dy), rho_x, _ in study["pans"])
    lines += [
        "Whole-pixel motion must keep q = 0, and the shifts of this study reach only 1 pixel. The "
        "motion case of the test cases also pans by 12 pixels, where the tiles overlap in 20 columns "
        f"and the peak is weak and lopsided. Its top peaks give rho along x of {pan_text}. A q = 1 "
        f"threshold below {max(abs(rho_x) for _, rho_x, _ in study['pans']):.3f} moves such a pan off its "
        f"true vector. The fit therefore takes only q = 1 thresholds at least {PAN_GUARD:g} times this "
        "value, so that a slightly more lopsided pan still keeps q = 0.",
        "",
    ]
    lines += ["Estimators", "----------", ""]
    lines += table("", ["Name", "Rule"], [[name, description] for name, description, _ in study["estimators"]])
    lines += [
        "Results",
        "-------",
        "",
        "MAE is given in quarter pels. The zero-shift columns cover the components whose true shift "
        "is 0, with the counts of each q without noise and the share of q = 0 with noise.",
        "",
    ]
    rows = []
    for class_name in list(CLASSES) + ["pooled"]:
        for name, _, _ in study["estimators"]:
            clean = study["figures"][name][(class_name, 0.0)]
            noisy = study["figures"][name][(class_name, SIGMA)]
            rows.append([class_name, name, f"{clean['mae']:.3f}", f"{noisy['mae']:.3f}",
                         f"{100 * clean['exact']:.1f}%", f"{100 * noisy['exact']:.1f}%",
                         format_q(clean["zero_q"]), f"{100 * noisy['zero_rate']:.1f}%"])
    lines += table("Results per class and estimator",
                   ["Class", "Estimator", "MAE, no noise", f"MAE, sigma {SIGMA:g}", "Exact, no noise",
                    f"Exact, sigma {SIGMA:g}", "Zero-shift q, no noise", f"Zero-shift q = 0, sigma {SIGMA:g}"],
                   rows)
    lines += [
        "Choice",
        "------",
        "",
        "A rule is taken when it lowers the pooled MAE (noise-free and noisy together), is no worse "
        "than E0 in any class with or without noise, and gives q = 0 at every noise-free zero shift "
        "and at the whole-pixel shifts of the motion case (top peak, both axes). "
        "The last two columns run the 21 windows of the workload case with the rule in the refinement. "
        f"They count the windows whose refined vectors include the global vector {WORKLOAD_TRUE}, and "
        "those that include the motion at the window centre, which differs near the faster region "
        "around (88, 36).",
        "",
    ]
    rows = []
    for name, _, steps in study["estimators"]:
        verdict = study["verdicts"][name]
        count = study["counts"].get(steps)
        rows.append([name, f"{verdict['mae']:.3f}",
                     "yes" if verdict["lower"] else "no",
                     "yes" if verdict["no_worse"] else "no, " + verdict["worse"],
                     "yes" if verdict["zero"] else "no",
                     "yes" if verdict["pans"] else "no",
                     f"{count[0]} of {count[2]}" if count else "not run, no REFINE_STEPS form",
                     f"{count[1]} of {count[2]}" if count else "not run, no REFINE_STEPS form"])
    lines += table("Rules met by each candidate",
                   ["Estimator", "Pooled MAE", "Lower pooled MAE", "No class worse than E0",
                    "q = 0 at zero shift", "q = 0 at whole-pixel motion", f"Windows with {WORKLOAD_TRUE}", "Windows with the local motion"],
                   rows)
    chosen = study["chosen"]
    if chosen:
        name, _, steps = chosen
        lines += [f"{name} meets all the rules and has the lowest pooled MAE of the rules that do. "
                  f"Its setting in the model's form is::", "", f"    REFINE_STEPS = {format_steps(steps)}", ""]
    else:
        lines += ["No rule in the model's form meets all the rules, so REFINE_STEPS stays at the "
                  "release setting.", ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# Study

def judge(estimators, figures, pan_peaks):
    verdicts = {}
    base = figures["E0"]
    for name, _, steps in estimators:
        own = figures[name]
        worse = [f"{c} sigma {s:g}" for c in CLASSES for s in NOISES if own[(c, s)]["mae"] > base[(c, s)]["mae"]]
        verdicts[name] = {"mae": own[("pooled", None)]["mae"],
                          "lower": own[("pooled", None)]["mae"] < base[("pooled", None)]["mae"],
                          "no_worse": not worse, "worse": ", ".join(worse),
                          "zero": set(own[("pooled", 0.0)]["zero_q"]) == {0},
                          "pans": integer_steps_zero(steps_rule(steps) if steps else sinc_rule, pan_peaks)}
    return verdicts


def run_study(arguments):
    batches = collect_peaks(Path(arguments.work), arguments.jobs, arguments.peak_threshold)
    records = components(batches)
    study = {"surfaces": len(records) // 2, "wrong": wrong_integer_share(records)}
    print(f"{len(records)} components from {study['surfaces']} surfaces")
    for class_name in CLASSES:
        print(f"  {class_name}: wrong integer peak in {100 * study['wrong'][(class_name, 0.0)]:.1f}% "
              f"without noise")

    # Measure the peak shape
    ratios = ratio_table(records)
    study["ratios"] = ratios
    study["rho"] = {offset16: ratio_at(ratios, "fit", offset16)[0] for offset16 in range(0, 9)}
    for key in list(CLASSES) + ["fit"]:
        print(f"  rho {key}: 1/8 px {ratio_at(ratios, key, 2)[0]:.3f}, 3/8 px {ratio_at(ratios, key, 6)[0]:.3f}")

    # Fit E1 near the measured ratios
    pan_peaks = integer_peaks()
    print("motion case whole-pixel shifts: " + ", ".join(
        f"({dx:+g}, {dy:+g}) rho {(p.right - p.left) / (2 * p.value - p.left - p.right):+.3f}" for (dx, dy), p in pan_peaks))
    study["pans"] = [(shift, (p.right - p.left) / (2 * p.value - p.left - p.right),
                      (p.down - p.up) / (2 * p.value - p.up - p.down)) for shift, p in pan_peaks]
    pan_rho = max(max(abs(rho_x), abs(rho_y)) for _, rho_x, rho_y in study["pans"])
    e1, trials = choose_e1(records, study["rho"][2], study["rho"][6], pan_rho)
    study["e1"], study["trials"] = e1, trials
    print(f"E1 from {len(trials)} trial rules: {format_steps(e1['steps'])}, pooled MAE {e1['mae']:.3f}")

    # Sweep the q = 1 threshold under the E1 q = 2 rule
    study["sweep"] = []
    for k in SWEEP:
        figures = score(records, steps_rule((e1["steps"][0], (1, k, 1))))
        study["sweep"].append((k, [figures[(c, None)]["mae"] for c in CLASSES] + [figures[("pooled", None)]["mae"]]))

    estimators = [
        ("E0", f"Release 1.0, {rule_text(RELEASE_STEPS)}", RELEASE_STEPS),
        ("E1", f"Fitted, {rule_text(e1['steps'])}", e1["steps"]),
        ("E1s", f"Starting point of the fit, {rule_text(E1_START)}", E1_START),
        ("E2", "Sinc ratio n / (n + c) toward the larger neighbour n, q = +-2 where 5n >= 3c, "
               "+-1 where 7n >= c, 0 when n <= 0 or l = r", None),
    ]
    if e1["steps"] == E1_START:
        estimators.pop(2)
    study["estimators"] = estimators
    study["figures"] = {}
    for name, _, steps in estimators:
        study["figures"][name] = score(records, steps_rule(steps) if steps else sinc_rule)
        pooled = study["figures"][name][("pooled", None)]
        print(f"  {name}: pooled MAE {pooled['mae']:.3f}, exact {100 * pooled['exact']:.1f}%")

    # Judge each candidate
    verdicts = judge(estimators, study["figures"], pan_peaks)
    study["verdicts"] = verdicts
    for name, _, _ in estimators:
        verdict = verdicts[name]
        print(f"  {name}: lower pooled MAE {verdict['lower']}, no class worse {verdict['no_worse']}, "
              f"zero shift {verdict['zero']}, whole-pixel shifts {verdict['pans']}")
    passing = [entry for entry in estimators[1:]
               if all(verdicts[entry[0]][rule] for rule in ("lower", "no_worse", "zero", "pans"))]
    best = min(passing, key=lambda entry: verdicts[entry[0]]["mae"]) if passing else None
    if best and best[2] is None:
        print(f"note: {best[0]} has no REFINE_STEPS form; the choice is made among the other rules")
    passing = [entry for entry in passing if entry[2]]
    study["chosen"] = min(passing, key=lambda entry: verdicts[entry[0]]["mae"]) if passing else None

    # Count workload windows that carry the true vector
    step_sets = [steps for _, _, steps in estimators if steps]
    print(f"running the workload case with {len(step_sets)} rules")
    study["counts"] = workload_counts(step_sets, arguments.jobs)
    for name, _, steps in estimators:
        if steps:
            hits, own, total = study["counts"][steps]
            print(f"  {name}: {hits} of {total} windows hold {WORKLOAD_TRUE}, {own} the local motion")
    return study


def main():
    parser = argparse.ArgumentParser(description=f"Quarter-pel refinement study; generates {OUTPUT}")
    parser.add_argument("--out", default=str(ROOT / OUTPUT))
    parser.add_argument("--work", default=WORK)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--peak-threshold", type=int, default=PEAK_THRESHOLD)
    arguments = parser.parse_args()
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    start = time.time()
    print(f"refine_study: generates {arguments.out}")

    try:
        study = run_study(arguments)
        write_report(Path(arguments.out), study)
    except StudyFailure as error:
        print(f"refine_study: FAILED: {error}")
        return 1

    chosen = study["chosen"]
    print(f"chosen REFINE_STEPS: {format_steps(chosen[2]) if chosen else 'none, release setting kept'}")
    print(f"wrote {arguments.out} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
