#!/usr/bin/env python3
# Tuxford-SRU test case generator

import sys

sys.dont_write_bytecode = True

import math
from pathlib import Path

import numpy as np

import sru_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
MEMORY_BYTES = 1 << 16
MEMORY_WORDS = MEMORY_BYTES // 8
HEADER = "// make_cases.py writes this file"


# Textures

def smooth_field(seed, deviation=45.0, count=400, band=0.48):
    # Random cosines below 0.48 cycles per pixel, so any sub-pel shift is well defined
    rng = np.random.default_rng(seed)
    radius = band * np.sqrt(rng.uniform(0.0004, 1.0, count))
    angle = rng.uniform(0.0, 2.0 * np.pi, count)
    phase = rng.uniform(0.0, 2.0 * np.pi, count)
    fx = radius * np.cos(angle)
    fy = radius * np.sin(angle)
    amplitude = deviation * math.sqrt(2.0 / count)

    def sample(x, y):
        x = np.asarray(x, dtype=float)[..., None]
        y = np.asarray(y, dtype=float)[..., None]
        value = amplitude * np.cos(2.0 * np.pi * (fx * x + fy * y) + phase).sum(axis=-1)
        return np.clip(np.rint(128.0 + value), 0, 255).astype(np.int64)

    return sample


def grid(width, height):
    y, x = np.mgrid[0:height, 0:width]
    return x.astype(float), y.astype(float)


def shifted_pair(seed, dx, dy):
    # The picture moves by (dx, dy), so cur(x, y) = prev(x - dx, y - dy)
    field = smooth_field(seed)
    x, y = grid(model.TILE, model.TILE)
    return field(x, y), field(x - dx, y - dy)


# Window coefficients

def raised_cosine():
    return [round(255 * math.sin(math.pi * (i + 0.5) / model.TILE) ** 2) for i in range(model.TILE)]


def tapered(taper):
    coefficients = []
    for i in range(model.TILE):
        edge = min(i, model.TILE - 1 - i) + 0.5
        ramp = 1.0 if edge >= taper else math.sin(0.5 * math.pi * edge / taper) ** 2
        coefficients.append(round(255 * ramp))
    return coefficients


# Case assembly

class Case:
    def __init__(self, name):
        self.name = name
        self.memory = bytearray(MEMORY_BYTES)
        self.beats = []
        self.config = model.Config()
        self.notes = []
        self.stored = set()

    def configure(self, reserved=(0, 0), **settings):
        self.config = model.Config(**settings)
        beats = model.config_packet(self.config)
        beats[0] |= reserved[0]
        beats[1] |= reserved[1]
        self.beats += beats

    def store(self, base, pitch, tile):
        rows = model.tile_rows(base, pitch, MEMORY_BYTES)
        covered = model.byte_set(rows)
        if covered & self.stored:
            raise model.CaseHazard(f"{self.name}: tile at 0x{base:x} overlaps another tile")
        self.stored |= covered
        for row, address in enumerate(rows):
            self.memory[address:address + model.ROW_BYTES] = bytes(int(p) for p in tile[row])

    def store_frame(self, base, pitch, frame):
        for row in range(frame.shape[0]):
            address = base + row * pitch
            self.memory[address:address + frame.shape[1]] = bytes(int(p) for p in frame[row])

    def window(self, prev_addr, cur_addr, out_addr, reserved=0):
        beats = model.window_packet(prev_addr, cur_addr, out_addr)
        beats[0] |= reserved
        self.beats += beats


# Motion of the workload picture at (x, y), in pixels
def workload_motion(x, y):
    bump = np.exp(-((x - 88.0) ** 2 + (y - 36.0) ** 2) / (2.0 * 9.0 ** 2))
    return 3.25 + 1.5 * bump, -1.5 - 1.0 * bump


def workload_case():
    case = Case("workload")
    width, height = 128, 64
    in_pitch, out_pitch = 128, 224
    prev_base, cur_base, out_base = 0x0000, 0x2000, 0x4000
    case.configure(in_pitch=in_pitch, out_pitch=out_pitch, peak_threshold=64, sad_threshold=1600,
                   blend_static=8, blend_motion=6, coefficients=raised_cosine())

    # Move the picture by (+3.25, -1.5), more around (88, 36), and replace a disc
    field = smooth_field(101)
    patch = smooth_field(102)
    x, y = grid(width, height)
    dx, dy = workload_motion(x, y)
    previous = field(x, y)
    current = field(x - dx, y - dy)
    inside = (x - 36.0) ** 2 + (y - 44.0) ** 2 < 7.0 ** 2
    current[inside] = patch(x, y)[inside]
    case.store_frame(prev_base, in_pitch, previous)
    case.store_frame(cur_base, in_pitch, current)
    case.notes.append("global motion (+3.25, -1.5) pixels, extra motion up to (+1.5, -1.0) "
                      "around (88, 36), new content in a disc of radius 7 at (36, 44)")

    for wy in range(0, height - 16, 16):
        for wx in range(0, width - 16, 16):
            offset = wy * in_pitch + wx
            case.window(prev_base + offset, cur_base + offset, out_base + 2 * wy * out_pitch + 2 * wx)
    return case


# The last two moves put a peak's |A| / B between the refinement's thresholds and their neighbours
MOTION_SHIFTS = [(0.0, 0.0), (-0.25, -0.25), (0.5, 0.5), (-1.0, -1.0), (12.0, 0.0), (-12.0, 0.0), (-0.35, 0.15),
                 (0.45, -0.4)]


def motion_case():
    case = Case("motion")
    pitch = 64
    case.configure(in_pitch=pitch, out_pitch=pitch, peak_threshold=64, sad_threshold=1600,
                   blend_static=8, blend_motion=8, coefficients=raised_cosine())

    for index, (dx, dy) in enumerate(MOTION_SHIFTS):
        previous, current = shifted_pair(200 + index, dx, dy)
        base = index * 0x800
        case.store(base, pitch, previous)
        case.store(base + 32, pitch, current)
        case.window(base, base + 32, 0x8000 + (index // 2) * 0x800 + (index % 2) * 32)
        case.notes.append(f"window {index}: picture moves by ({dx:+g}, {dy:+g}) pixels")
    return case


def config_case():
    case = Case("config")
    width, height = 96, 48
    in_pitch = 96
    prev_base, cur_base = 0x0000, 0x1400

    # Keep the left part still and move the right part by (-2.5, +1.25)
    field = smooth_field(301)
    x, y = grid(width, height)
    previous = field(x, y)
    current = np.where(x < 48, previous, field(x + 2.5, y - 1.25))
    case.store_frame(prev_base, in_pitch, previous)
    case.store_frame(cur_base, in_pitch, current)
    case.notes.append("columns 0 to 47 static, columns 48 to 95 move by (-2.5, +1.25) pixels")

    first = [(0, 0), (16, 0), (32, 0)]
    second = [(48, 0), (64, 0), (16, 16), (0, 16)]

    out_pitch = 192
    case.configure(in_pitch=in_pitch, out_pitch=out_pitch, peak_threshold=64, sad_threshold=1600,
                   blend_static=16, blend_motion=5, coefficients=raised_cosine())
    for wx, wy in first:
        offset = wy * in_pitch + wx
        case.window(prev_base + offset, cur_base + offset, 0x4000 + 2 * wy * out_pitch + 2 * wx)

    out_pitch = 256
    case.configure(in_pitch=in_pitch, out_pitch=out_pitch, peak_threshold=-40, sad_threshold=1200,
                   blend_static=0, blend_motion=31, coefficients=tapered(10))
    for wx, wy in second:
        offset = wy * in_pitch + wx
        case.window(prev_base + offset, cur_base + offset, 0x8000 + 2 * wy * out_pitch + 2 * wx)
    return case


def split4k_case():
    case = Case("split4k")
    in_pitch, out_pitch = 0x100, 0x200

    # Set reserved bits: beat 0 bits 59:32, beat 1 bits 15:12, 39:37 and 63:45
    case.configure(reserved=(0x0A5A_5A5A << 32, (0xF << 12) | (0x7 << 37) | (0x5A5A5 << 45)),
                   in_pitch=in_pitch, out_pitch=out_pitch, peak_threshold=64, sad_threshold=1600,
                   blend_static=8, blend_motion=8, coefficients=raised_cosine())

    # Tiles at 0x..F0 with a 256-byte pitch split rows 15 and 31, at 0x..1F0 with 512 rows 7, 15, 23, 31
    windows = [
        (0x00F0, 0x0010, 0x81F0, (1.5, -0.75), 0),
        (0x0030, 0x20F0, 0x8010, (-2.25, 1.0), 0x0123_4560 << 32),
        (0x40F0, 0x60F0, 0x803B, (0.75, 2.5), 0),
    ]
    for index, (prev_addr, cur_addr, out_addr, (dx, dy), reserved) in enumerate(windows):
        previous, current = shifted_pair(400 + index, dx, dy)
        case.store(prev_addr, in_pitch, previous)
        case.store(cur_addr, in_pitch, current)
        case.window(prev_addr, cur_addr, out_addr, reserved)
        case.notes.append(f"window {index}: picture moves by ({dx:+g}, {dy:+g}) pixels")
    case.notes.append("window 1 has reserved bits 59:32 of beat 0 set, "
                      "window 2 has out_addr 0x803B, taken as 0x8030")
    return case


def small_case():
    case = Case("small")
    pitch = 64
    case.configure(in_pitch=pitch, out_pitch=pitch, peak_threshold=64, sad_threshold=1600,
                   blend_static=8, blend_motion=8, coefficients=raised_cosine())
    for index, (dx, dy) in enumerate([(2.0, -1.0), (-0.75, 0.5)]):
        previous, current = shifted_pair(500 + index, dx, dy)
        base = index * 0x800
        case.store(base, pitch, previous)
        case.store(base + 32, pitch, current)
        case.window(base, base + 32, 0x1000 + index * 32)
        case.notes.append(f"window {index}: picture moves by ({dx:+g}, {dy:+g}) pixels")
    return case


def limits_case():
    case = Case("limits")
    in_pitch, out_pitch = 0x400, 0x200
    settings = dict(in_pitch=in_pitch, out_pitch=out_pitch, peak_threshold=64, sad_threshold=1600,
                    blend_static=8, blend_motion=8, coefficients=raised_cosine())

    # Every fourth previous row starts at byte 0xFF0 of a page, so split and whole bursts alternate
    prev_addr, cur_addr = 0x03F0, 0x0010
    previous, current = shifted_pair(601, -2.25, 1.0)
    case.store(prev_addr, in_pitch, previous)
    case.store(cur_addr, in_pitch, current)
    case.notes.append("one frame pair moving by (-2.25, +1.00) pixels, previous rows 3, 7, ..., 31 split at 4 KB")

    # Put each threshold exactly at the value that the model finds, and one below
    tiles = [[int(pixel) for pixel in row] for row in previous], [[int(pixel) for pixel in row] for row in current]
    result = model.process_window(*tiles, model.Config(**settings))
    top = result["peaks"][0].value
    block = result["blocks"][0]
    sad = block.sads[block.choice]
    thresholds = [dict(peak_threshold=top - 1), dict(peak_threshold=top),
                  dict(sad_threshold=sad), dict(sad_threshold=sad - 1)]

    for out_addr, change in zip([0x81F0, 0x8030, 0x8070, 0x80B0], thresholds):
        case.configure(**dict(settings, **change))
        case.window(prev_addr, cur_addr, out_addr)
        name, value = next(iter(change.items()))
        case.notes.append(f"output at 0x{out_addr:x}: {name} {value}")
    return case


CASES = {
    "workload": workload_case,
    "motion": motion_case,
    "config": config_case,
    "split4k": split4k_case,
    "small": small_case,
    "limits": limits_case,
}


# File writers

def memory_lines(memory):
    lines = [HEADER]
    expected_address = None
    for word in range(len(memory) // 8):
        value = int.from_bytes(memory[8 * word:8 * word + 8], "little")
        if value == 0:
            continue
        if word != expected_address:
            lines.append(f"@{word:04x}")
        lines.append(f"{value:016x}")
        expected_address = word + 1
    return lines


def split_rows(rows):
    split = [str(row) for row, address in enumerate(rows) if len(model.row_bursts(address)) == 2]
    return " ".join(split) if split else "none"


def format_sad(sad):
    return "-" if sad is None else str(sad)


def window_lines(record):
    result = record.result
    config = record.config
    lines = [f"window {record.index}",
             f"  prev_addr 0x{record.prev_addr:08x}  cur_addr 0x{record.cur_addr:08x}  "
             f"out_addr 0x{record.out_addr:08x}",
             f"  in_pitch {config.in_pitch}  out_pitch {config.out_pitch}  "
             f"peak_threshold {config.peak_threshold}  sad_threshold {config.sad_threshold}  "
             f"blend_static {config.blend_static}  blend_motion {config.blend_motion}",
             f"  rows split at 4 KB: prev {split_rows(record.prev_rows)}, "
             f"cur {split_rows(record.cur_rows)}, out {split_rows(record.out_rows)}"]
    for rank, peak in enumerate(result["peaks"]):
        lines.append(f"  peak {rank + 1}: x {peak.x} y {peak.y} value {peak.value}  "
                     f"neighbours l {peak.left} r {peak.right} u {peak.up} d {peak.down}  "
                     f"vector ({peak.vector[0]}, {peak.vector[1]})")
    if not result["peaks"]:
        lines.append("  no peaks")
    for index, block in enumerate(result["blocks"]):
        sads = " ".join(format_sad(sad) for sad in block.sads)
        lines.append(f"  block {index}: sads {sads}  choice {block.choice} "
                     f"vector ({block.vector[0]}, {block.vector[1]})  use_mc {int(block.use_mc)}")
    return lines


def write_case(case):
    folder = CASES_DIR / case.name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"{case.name}: {len(case.beats)} beats, running the model")

    def progress(record):
        chosen = " ".join(f"({b.vector[0]},{b.vector[1]}){'+' if b.use_mc else '-'}"
                          for b in record.result["blocks"])
        print(f"  window {record.index}: {chosen}")

    final, windows, state = model.run_block(case.memory, case.beats, strict=True, progress=progress)

    (folder / "memory.hex").write_text("\n".join(memory_lines(case.memory)) + "\n")
    (folder / "expected.hex").write_text("\n".join(memory_lines(final)) + "\n")
    (folder / "descriptors.hex").write_text(
        "\n".join([HEADER] + [f"{beat:016x}" for beat in case.beats]) + "\n")
    config = state["config"]
    info = [len(case.beats), len(windows), config.in_pitch, config.out_pitch]
    (folder / "info.hex").write_text("\n".join([HEADER] + [f"{value:08x}" for value in info]) + "\n")

    text = [HEADER, f"case {case.name}"] + [f"  {note}" for note in case.notes]
    for record in windows:
        text.append("")
        text += window_lines(record)
    (folder / "windows.txt").write_text("\n".join(text) + "\n")

    size = sum(path.stat().st_size for path in folder.iterdir())
    print(f"{case.name}: {len(windows)} windows, {size} bytes written to {folder}")
    return size


def main(names):
    unknown = [name for name in names if name not in CASES]
    if unknown:
        print(f"unknown case {' '.join(unknown)}; cases are {' '.join(CASES)}")
        return 2
    total = 0
    for name in names or CASES:
        total += write_case(CASES[name]())
    print(f"{total} bytes in all")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
