#!/usr/bin/env python3
# Damaged abstracts for the hand-off trial

import argparse
import re
import sys
from pathlib import Path


def block_size(text):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not match:
        sys.exit("FAIL: the abstract has no SIZE")
    return float(match.group(1)), float(match.group(2))


def obstruct_band(text, band, band_width, band_pitch):
    width, height = block_size(text)
    left = band * band_pitch
    right = min(left + band_width, width)
    if left >= width:
        sys.exit(f"FAIL: band {band} starts at {left:.3f} um, past the block's east edge")
    obstruction = text.index("\n  OBS\n")
    layer = re.compile(r"^    LAYER M7 ;\n", re.M).search(text, obstruction)
    if not layer:
        sys.exit("FAIL: the abstract has no M7 obstruction to add to")
    rect = f"     RECT  {left:.3f} 0.000 {right:.3f} {height:.3f} ;\n"
    print(f"trial-damage: M7 obstruction over band {band}, {left:.3f} to {right:.3f} um")
    return text[:layer.end()] + rect + text[layer.end():]


def move_supply_pin(text, step):
    width, height = block_size(text)
    pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.M | re.S)
    if not pin:
        sys.exit("FAIL: the abstract has no VDD pin")
    body = pin.group(0)
    for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", body):
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        if abs(y1 - height) < 0.0005 and re.search(r"LAYER M7 ;[^L]*$", body[:rect.start()]):
            moved = f"RECT  {x0 + step:.3f} {y0:.3f} {x1 + step:.3f} {y1:.3f} ;"
            print(f"trial-damage: VDD pin on M7 at x = {x0:.3f} to {x1:.3f} um on the north edge moved {step:.3f} um east")
            body = body[:rect.start()] + moved + body[rect.end():]
            return text[:pin.start()] + body + text[pin.end():]
    sys.exit("FAIL: no VDD pin on M7 at the north edge")


def expect(log, case, band):
    text = Path(log).read_text()
    lines = text.splitlines()
    if case == "band":
        pattern = re.compile(rf"^FAIL: band {band}: (\d+) of (\d+) crossing nets")
        found = [match for line in lines if (match := pattern.match(line))]
        straight = int(found[0].group(1)) if found else None
        opens = re.search(r"^pass: detailed route: 0 opens", text, re.M)
        ok = bool(found) and straight == 0 and bool(opens)
        print(f"{'pass' if ok else 'FAIL'}: obstructed band {band}: "
              f"{'no count' if not found else f'{straight} of {found[0].group(2)} nets straight'}, "
              f"{'every net routed' if opens else 'wiring left open'}")
    else:
        match = re.search(r"^FAIL: supply pins: (\d+) of (\d+) touched by top metal of their own net, missed VDD M7 .*north",
                          text, re.M)
        ok = bool(match) and int(match.group(1)) == int(match.group(2)) - 1
        print(f"{'pass' if ok else 'FAIL'}: moved supply pin: "
              f"{match.group(1) + ' of ' + match.group(2) + ' touched, the moved pin missed' if match else 'no such failure in the log'}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Write damaged copies of an abstract, or check a trial's log for the failure that a copy must cause.")
    parser.add_argument("--lef", help="abstract to damage")
    parser.add_argument("--out", help="folder for the damaged copies, band/ and supply/")
    parser.add_argument("--band", type=int, default=5, help="band to obstruct")
    parser.add_argument("--band-width", type=float, help="band width in um")
    parser.add_argument("--band-pitch", type=float, help="band pitch in um")
    parser.add_argument("--step", type=float, default=0.576, help="distance in um by which the supply pin is moved")
    parser.add_argument("--expect", choices=["band", "supply"], help="check a trial log for this failure")
    parser.add_argument("--log", help="trial log to check")
    args = parser.parse_args()

    if args.expect:
        sys.exit(0 if expect(args.log, args.expect, args.band) else 1)

    text = Path(args.lef).read_text()
    for case, damaged in (("band", obstruct_band(text, args.band, args.band_width, args.band_pitch)),
                          ("supply", move_supply_pin(text, args.step))):
        folder = Path(args.out) / case
        folder.mkdir(parents=True, exist_ok=True)
        (folder / Path(args.lef).name).write_text(damaged)


if __name__ == "__main__":
    main()
