#!/usr/bin/env python3
# Top-level trial of the timing models against flat port slack

import argparse
import re
import sys
from pathlib import Path

# The top may read at most 2 ps more slack than the flat block at a port, and at most 20 ps less, as the view
# check allows the model's arcs
OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 20.0

failures = []


class Unparsed(Exception):
    pass


def check(ok, text):
    print(f"{'pass' if ok else 'FAIL'}: {text}", flush=True)
    if not ok:
        failures.append(text)
    return ok


def read_side(path):
    delays = {}
    slacks = {}
    runtime = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 7 and words[0] == "delay":
            _, port, direction, clock, side, value, origin = words
            delays.setdefault(port, {})[(clock, side)] = (direction, float(value), origin)
        elif len(words) == 5 and words[0] == "slack":
            _, port, direction, setup, hold = words
            slacks[port] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
        elif len(words) == 2 and words[0] == "runtime":
            runtime = float(words[1])
        else:
            raise Unparsed(f"{path}:{number}: '{line}'")
    if runtime is None or not slacks:
        raise Unparsed(f"{path}: no port slack or run time")
    return delays, slacks, runtime


def expected_delay(port, clock, mode, periods):
    """The port budget that the integration notes give, before the arrival: (max, min) in ps."""
    if mode == "shift":
        return 0.2 * periods[("shift", clock)], 0.0
    if port.startswith("desc_"):
        return 430.0, 0.0
    if port.startswith("axi_"):
        return 500.0, 0.0
    return 0.2 * periods[("func", clock)], 0.0


def compare(folder, case, periods, rows):
    mode, corner = case.split("_")
    flat_delays, flat, flat_time = read_side(folder / f"{case}_flat.txt")
    top_delays, top, top_time = read_side(folder / f"{case}_top.txt")
    print(f"trial_timing: {case}: flat read and timed in {flat_time:.1f} s, top in {top_time:.1f} s")

    # Every port constrained, with the notes' budgets, the same on both sides
    check(flat.keys() == top.keys(), f"{case}: {len(flat)} ports flat and {len(top)} in the top, the same names")
    bare = [port for port in sorted(flat) if not any(side == "max" for _, side in flat_delays.get(port, {}))
            or not any(side == "min" for _, side in flat_delays.get(port, {}))]
    check(not bare, f"{case}: every one of {len(flat)} ports has a -max and a -min delay"
          f"{'' if not bare else ', not ' + ' '.join(bare[:6])}")
    check(flat_delays == top_delays, f"{case}: the top's port delays are the block's")
    wrong = []
    for port, delays in sorted(flat_delays.items()):
        for (clock, side), (_, value, origin) in delays.items():
            budget = expected_delay(port, clock, mode, periods)[0 if side == "max" else 1]
            if abs(value - budget) > 0.01:
                wrong.append(f"{port} {side} {value} ps on {clock}, notes {budget:.1f} ps")
    check(not wrong, f"{case}: port delays follow the integration notes' budgets"
          f"{'' if not wrong else ', not ' + '; '.join(wrong[:4])}")

    # Slack of each port, top against flat
    compared = set()
    worst = {"optimistic": (0.0, "none"), "pessimistic": (0.0, "none")}
    outside = 0
    for port in sorted(flat.keys() & top.keys()):
        direction = flat[port][0]
        for index, kind in ((1, "setup"), (2, "hold")):
            a, b = flat[port][index], top[port][index]
            if a is None and b is None:
                continue
            compared.add(port)
            if a is None or b is None:
                outside += 1
                check(False, f"{case} {port} {kind}: {'no path' if a is None else f'{a:.2f} ps'} flat, "
                      f"{'no path' if b is None else f'{b:.2f} ps'} in the top")
                rows.append(f"{case} {port} {direction} {kind} {a} {b} -")
                continue
            difference = b - a
            rows.append(f"{case} {port} {direction} {kind} {a:.2f} {b:.2f} {difference:+.2f}")
            if difference > worst["optimistic"][0]:
                worst["optimistic"] = (difference, f"{port} {kind}")
            if -difference > worst["pessimistic"][0]:
                worst["pessimistic"] = (-difference, f"{port} {kind}")
            if not -PESSIMISTIC_PS <= difference <= OPTIMISTIC_PS:
                outside += 1
                failures.append(f"{case} {port} {kind}")
                print(f"FAIL: {case} {port} {kind}: flat {a:.2f} ps, top {b:.2f} ps, "
                      f"{abs(difference):.2f} ps {'optimistic' if difference > 0 else 'pessimistic'}", flush=True)
    unconstrained = sorted(set(flat) - compared)
    optimistic, pessimistic = worst["optimistic"], worst["pessimistic"]
    summary = (f"{case}: {len(compared)} ports compared, worst {optimistic[0]:.2f} ps optimistic at {optimistic[1]}, "
               f"worst {pessimistic[0]:.2f} ps pessimistic at {pessimistic[1]}, {outside} outside")
    print(f"{'pass' if not outside else 'FAIL'}: {summary}")
    print(f"info: {case}: no timed path either side at {len(unconstrained)} ports: {' '.join(unconstrained) or 'none'}")
    return summary, flat_time, top_time


def damage(library, out):
    text = Path(library).read_text()
    setup = re.compile(r'(pin\("desc_valid"\) \{.*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\()'
                       r'(.*?)(\);)', re.S)

    def shorten(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) - 30:.2f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    damaged, count = setup.subn(shorten, text, count=1)
    if count != 1:
        sys.exit(f"trial_timing: no rising setup arc of desc_valid in {library}")
    Path(out).write_text(damaged)
    print(f"trial_timing: {out} has the rising setup of desc_valid 30 ps shorter than {library}")


def main():
    parser = argparse.ArgumentParser(description="Compare the top's port slack through the models with flat slack.")
    parser.add_argument("cases", nargs="*", help="MODE_CORNER, such as func_SS")
    parser.add_argument("--timing", type=Path, help="folder of the flat and top port slack")
    parser.add_argument("--level")
    parser.add_argument("--core-period", type=float, help="functional core_clk period in ps")
    parser.add_argument("--damage", type=Path, metavar="LIBERTY", help="write a model with one setup arc cut")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if args.damage:
        damage(args.damage, args.out)
        return 0
    if not args.cases or args.timing is None or args.core_period is None:
        parser.error("name the cases, --timing and --core-period")
    periods = {("func", "core_clk"): args.core_period, ("func", "fabric_clk"): 1250.0,
               ("shift", "core_clk"): 10000.0, ("shift", "fabric_clk"): 10000.0}
    print(f"trial_timing: top against flat port slack of {args.level} in {args.timing}, the top allowed "
          f"{OPTIMISTIC_PS} ps optimistic and {PESSIMISTIC_PS} ps pessimistic")
    rows = []
    summaries = []
    times = [0.0, 0.0]
    for case in args.cases:
        try:
            summary, flat_time, top_time = compare(args.timing, case, periods, rows)
            summaries.append(summary)
            times = [times[0] + flat_time, times[1] + top_time]
        except (Unparsed, OSError, ValueError, KeyError) as error:
            check(False, f"{case}: could not compare: {error}")
    (args.timing / "comparison.txt").write_text("case port direction check flat top difference\n" + "\n".join(rows) + "\n")
    for summary in summaries:
        print(f"info: {args.level} {summary}")
    print(f"info: run times of {len(summaries)} cases, flat {times[0]:.1f} s and top {times[1]:.1f} s in all")
    if failures:
        print(f"trial_timing: {len(failures)} failed")
        return 1
    print("trial_timing: every port's slack in the top agrees with flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
