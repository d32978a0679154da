# Tuxford-SRU reference model

import math
from dataclasses import dataclass, field
from fractions import Fraction

TILE = 32
FRAME = 32
ROW_BYTES = 32
PAGE_BYTES = 4096

PACKET_WINDOW = 1
PACKET_CONFIG = 2
PACKET_CLEAR_ERROR = 3

# Pass timing in core_clk cycles, as in sru_pkg
PASS_SAMPLES = 1024
PASS_PERIOD = 2112
COLUMN_OFFSET = 1088
FFT_LATENCY = 48
CROSS_POWER_LATENCY = 17
TRACKER_DONE_DELAY = 3
REFINE_LATENCY = 10
SPECTRUM_READ_AHEAD = 2
SPECTRUM_WORDS = 256


class RangeViolation(ArithmeticError):
    pass


class CaseHazard(ValueError):
    pass


def check_signed(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if value < low or value > high:
        raise RangeViolation(f"{what} = {value}, outside {bits}-bit signed range")
    return value


def check_between(value, low, high, what):
    if value < low or value > high:
        raise RangeViolation(f"{what} = {value}, outside {low} to {high}")
    return value


def check_sample(sample, what):
    check_signed(sample[0], 12, what + " I")
    check_signed(sample[1], 12, what + " Q")
    return sample


def bitrev5(index):
    result = 0
    for bit in range(5):
        result |= ((index >> bit) & 1) << (4 - bit)
    return result


# Twiddles in units of 1/1024
TWIDDLE_COS = [math.floor(1024 * math.cos(2 * math.pi * k / FRAME) + 0.5) for k in range(FRAME // 2)]
TWIDDLE_SIN = [math.floor(1024 * math.sin(2 * math.pi * k / FRAME) + 0.5) for k in range(FRAME // 2)]
for _k in range(FRAME // 2):
    check_signed(TWIDDLE_COS[_k], 12, f"c({_k})")
    check_signed(TWIDDLE_SIN[_k], 12, f"s({_k})")


def twiddle(k, inverse):
    if inverse:
        return (TWIDDLE_COS[k], TWIDDLE_SIN[k])
    return (TWIDDLE_COS[k], -TWIDDLE_SIN[k])


def cmul(d, w):
    return ((d[0] * w[0] - d[1] * w[1] + 512) >> 10,
            (d[0] * w[1] + d[1] * w[0] + 512) >> 10)


def half(sample):
    return ((sample[0] + 1) >> 1, (sample[1] + 1) >> 1)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


# Pipeline count and rate

@dataclass(frozen=True)
class Product:
    release: str
    clock_mhz: Fraction
    period_ns: float
    frame_rate: int


# 1080p at a 16-pixel stride: 1920 / 16 and 1080 / 16 rounded up
WINDOWS_PER_FRAME = 120 * 68

PRODUCTS = {
    3: Product("2.1", Fraction(1188), 0.8417, 60),
    2: Product("3.0", Fraction(10395, 10), 0.962, 30),
}


def window_passes(pipelines):
    if pipelines not in (2, 3):
        raise ValueError(f"{pipelines} pipelines; the design takes 2 or 3")
    return 2 if pipelines == 2 else 1


def window_period(pipelines):
    return window_passes(pipelines) * PASS_PERIOD


def window_rate(pipelines):
    # Windows per second at the product's clock, as an exact fraction
    return PRODUCTS[pipelines].clock_mhz * 1_000_000 / window_period(pipelines)


def needed_rate(pipelines):
    return WINDOWS_PER_FRAME * PRODUCTS[pipelines].frame_rate


def rate_figures(pipelines):
    rate = window_rate(pipelines)
    need = needed_rate(pipelines)
    return {
        "window_cycles": window_period(pipelines),
        "window_ns": round(float(window_period(pipelines) * 1000 / PRODUCTS[pipelines].clock_mhz), 1),
        "windows_per_second": round(rate),
        "needed_per_second": need,
        "margin_pct": round(float(100 * (rate / need - 1)), 2),
    }


def window_schedule(pipelines):
    # Cycles after the window start S, the first sample of the forward row pass
    schedule = {"forward_column": COLUMN_OFFSET, "forward_out": COLUMN_OFFSET + FFT_LATENCY}
    if window_passes(pipelines) == 2:
        # Pass B repeats pass A one pass period later, and its spectrum meets A's from the spectrum RAM
        schedule["b_row"] = PASS_PERIOD
        schedule["b_column"] = PASS_PERIOD + COLUMN_OFFSET
        schedule["b_out"] = PASS_PERIOD + COLUMN_OFFSET + FFT_LATENCY
        schedule["writes"] = [schedule["forward_out"] + 4 * word + 4 for word in range(SPECTRUM_WORDS)]
        schedule["reads"] = [schedule["b_out"] - SPECTRUM_READ_AHEAD + t for t in range(PASS_SAMPLES)]
        schedule["next_writes"] = [cycle + window_period(pipelines) for cycle in schedule["writes"]]
        product_first = schedule["b_out"] + CROSS_POWER_LATENCY
    else:
        product_first = schedule["forward_out"] + CROSS_POWER_LATENCY
    schedule["inverse_row"] = product_first
    schedule["inverse_column"] = product_first + COLUMN_OFFSET
    schedule["correlation_first"] = product_first + COLUMN_OFFSET + FFT_LATENCY
    schedule["correlation_last"] = schedule["correlation_first"] + PASS_SAMPLES - 1
    schedule["peak_set"] = schedule["correlation_last"] + TRACKER_DONE_DELAY + REFINE_LATENCY
    schedule["next_window"] = window_period(pipelines)
    return schedule


def spectrum_port_faults(schedule):
    # The single port takes one access a cycle, and every read of a word follows its write
    faults = []
    writes = schedule["writes"]
    reads = schedule["reads"]
    for t, cycle in enumerate(reads):
        if cycle <= writes[t >> 2]:
            faults.append(f"sample {t} read in cycle {cycle}, word {t >> 2} written in cycle {writes[t >> 2]}")
    both = (set(writes) | set(schedule["next_writes"])) & set(reads)
    if both:
        faults.append(f"{len(both)} cycles take a read and a write, the first {min(both)}")
    if schedule["next_writes"][0] <= reads[-1]:
        faults.append(f"the next window writes from cycle {schedule['next_writes'][0]}, "
                      f"before the last read in cycle {reads[-1]}")
    return faults


# Window function

@dataclass
class Config:
    in_pitch: int = 1920
    out_pitch: int = 3840
    peak_threshold: int = 0
    sad_threshold: int = 2048
    blend_static: int = 8
    blend_motion: int = 8
    coefficients: list = field(default_factory=lambda: [255] * TILE)


def window_weight(coefficients, x, y):
    return check_between((coefficients[x] * coefficients[y] + 128) >> 8, 0, 254, "wxy")


def window_tile(tile, coefficients):
    samples = []
    for y in range(TILE):
        for x in range(TILE):
            pixel = check_between(tile[y][x], 0, 255, "pixel")
            value = (pixel * window_weight(coefficients, x, y) + 16) >> 5
            samples.append((check_between(value, 0, 2024, "windowed sample"), 0))
    return samples


# FFT frames and passes

def forward_frame(frame):
    x = [check_sample(sample, "forward input") for sample in frame]
    for stage in range(1, 6):
        span = FRAME >> stage
        for n in range(FRAME):
            if n % (2 * span) >= span:
                continue
            a = x[n]
            b = x[n + span]
            difference = check_sample(half(sub(a, b)), f"forward stage {stage} difference")
            x[n] = check_sample(half(add(a, b)), f"forward stage {stage} sum")
            w = twiddle((n % span) * 16 // span, inverse=False)
            x[n + span] = check_sample(cmul(difference, w), f"forward stage {stage} product")
    return x


def inverse_frame(frame):
    x = [check_sample(sample, "inverse input") for sample in frame]
    for stage in range(1, 6):
        span = 1 << (stage - 1)
        for n in range(FRAME):
            if n % (2 * span) >= span:
                continue
            w = twiddle((n % span) * 16 // span, inverse=True)
            rotated = check_sample(cmul(x[n + span], w), f"inverse stage {stage} product")
            a = x[n]
            x[n] = check_sample(half(add(a, rotated)), f"inverse stage {stage} sum")
            x[n + span] = check_sample(half(sub(a, rotated)), f"inverse stage {stage} difference")
    return x


def forward_2d(samples):
    rows = [forward_frame(samples[FRAME * a:FRAME * (a + 1)]) for a in range(FRAME)]
    stream = []
    for b in range(FRAME):
        stream.extend(forward_frame([rows[a][b] for a in range(FRAME)]))
    return stream


def inverse_2d(stream):
    rows = [inverse_frame(stream[FRAME * a:FRAME * (a + 1)]) for a in range(FRAME)]
    surface = []
    for b in range(FRAME):
        surface.extend(inverse_frame([rows[a][b] for a in range(FRAME)]))
    return surface


# Spectrum RAM of the two-pipeline design

def field12(value):
    return value - 0x1000 if value & 0x800 else value


def spectrum_ram_write(stream):
    # Sample t goes to word t >> 2, lane t & 3 in bits 24 lane + 23 to 24 lane; bits 127:96 stay 0
    words = [0] * SPECTRUM_WORDS
    for t, sample in enumerate(stream):
        check_sample(sample, "spectrum RAM write")
        lane = ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)
        words[t >> 2] |= lane << (24 * (t & 3))
    return words


def spectrum_ram_read(words):
    stream = []
    for t in range(PASS_SAMPLES):
        lane = (words[t >> 2] >> (24 * (t & 3))) & 0xFFFFFF
        stream.append((field12(lane & 0xFFF), field12(lane >> 12)))
    return stream


def forward_spectra(previous_samples, current_samples, pipelines):
    if window_passes(pipelines) == 1:
        return forward_2d(previous_samples), forward_2d(current_samples), None

    # Pipeline 0 takes the previous tile (pass A) into the spectrum RAM, then the current tile (pass B)
    words = spectrum_ram_write(forward_2d(previous_samples))
    spectrum_current = forward_2d(current_samples)
    return spectrum_ram_read(words), spectrum_current, words


# Cross-power

def spectrum_sign_odd(t):
    # Negate where kx + ky is odd, which is t[9] XOR t[4]. The parity of all bits
    # of t is another sequence and would not move the zero vector to (16, 16).
    kx = bitrev5(t >> 5)
    ky = bitrev5(t & 31)
    return (kx + ky) & 1 == 1


def cross_power_sample(a, b, t):
    check_sample(a, "cross-power A")
    check_sample(b, "cross-power B")
    product_i = check_signed(a[0] * b[0] + a[1] * b[1], 25, "PI")
    product_q = check_signed(a[1] * b[0] - a[0] * b[1], 25, "PQ")
    if product_i == 0 and product_q == 0:
        return (0, 0)

    # Normalize to 15 bits
    bits = (abs(product_i) | abs(product_q)).bit_length()
    if bits <= 15:
        x = product_i << (15 - bits)
        y = product_q << (15 - bits)
    else:
        x = product_i >> (bits - 15)
        y = product_q >> (bits - 15)

    # Fold into the right half-plane
    negate = x < 0
    if negate:
        x = -x
        y = -y
    check_signed(x, 18, "CORDIC x")
    check_signed(y, 18, "CORDIC y")

    # Rotate the unit vector along with (x, y)
    u = 4608
    v = 0
    for i in range(12):
        if y >= 0:
            x, y, u, v = x + (y >> i), y - (x >> i), u - (v >> i), v + (u >> i)
        else:
            x, y, u, v = x - (y >> i), y + (x >> i), u + (v >> i), v - (u >> i)
        check_signed(x, 18, f"CORDIC x, iteration {i}")
        check_signed(y, 18, f"CORDIC y, iteration {i}")
        check_signed(u, 16, f"CORDIC u, iteration {i}")
        check_signed(v, 16, f"CORDIC v, iteration {i}")

    if negate:
        u = -u
        v = -v
    if spectrum_sign_odd(t):
        u = -u
        v = -v
    check_signed(u, 16, "CORDIC u, signed")
    check_signed(v, 16, "CORDIC v, signed")
    return check_sample(((u + 2) >> 2, (v + 2) >> 2), "cross-power output")


def cross_power(stream_a, stream_b):
    return [cross_power_sample(a, b, t) for t, (a, b) in enumerate(zip(stream_a, stream_b))]


# Peak search and refinement

@dataclass
class Peak:
    x: int
    y: int
    value: int
    left: int
    right: int
    up: int
    down: int
    vector: tuple = (0, 0)


def find_peaks(correlation, threshold):
    held = []
    for y in range(1, TILE - 1):
        for x in range(1, TILE - 1):
            centre = correlation[TILE * y + x]
            left = correlation[TILE * y + x - 1]
            right = correlation[TILE * y + x + 1]
            up = correlation[TILE * (y - 1) + x]
            down = correlation[TILE * (y + 1) + x]
            if not (centre > left and centre > right and centre > up and centre > down):
                continue
            if centre <= threshold:
                continue

            # Insert above the first held peak that it exceeds
            peak = Peak(x, y, centre, left, right, up, down)
            for rank, other in enumerate(held):
                if centre > other.value:
                    held.insert(rank, peak)
                    break
            else:
                held.append(peak)
            del held[4:]
    return held


# Quarter-pel steps of the fit: q = +-step where k * abs(A) >= m * B, the larger step first
REFINE_STEPS = ((2, 2, 1), (1, 7, 1))


def refine_offset(left, centre, right, steps=REFINE_STEPS):
    a = right - left
    b = 2 * centre - left - right
    for sign in (1, -1):
        for step, k, m in steps:
            if k * sign * a >= m * b:
                return sign * step
    return 0


def refine_peaks(peaks):
    for peak in peaks:
        vx = 4 * (peak.x - 16) + refine_offset(peak.left, peak.value, peak.right)
        vy = 4 * (peak.y - 16) + refine_offset(peak.up, peak.value, peak.down)
        check_between(vx, -62, 58, "vector x")
        check_between(vy, -62, 58, "vector y")
        peak.vector = (vx, vy)
    return [peak.vector for peak in peaks]


# Candidate test

def tile_pixel(tile, row, column, what):
    if not (0 <= row < TILE and 0 <= column < TILE):
        raise CaseHazard(f"{what} reads pixel ({column}, {row}) outside the tile")
    return tile[row][column]


def reference(previous, qx, qy):
    ix, fx = qx >> 2, qx & 3
    iy, fy = qy >> 2, qy & 3
    total = 8
    for dy, weight_y in ((0, 4 - fy), (1, fy)):
        for dx, weight_x in ((0, 4 - fx), (1, fx)):
            weight = weight_x * weight_y
            if weight:
                total += weight * tile_pixel(previous, iy + dy, ix + dx, "bilinear reference")
    return total >> 4


def block_origin(block):
    return 8 + 8 * (block % 2), 8 + 8 * (block // 2)


def candidate_valid(vector, block):
    for v, b in ((vector[0], block % 2), (vector[1], block // 2)):
        if 32 + 32 * b + v < 0 or 62 + 32 * b + v > 124:
            return False
    return True


@dataclass
class BlockChoice:
    sads: list
    choice: int
    vector: tuple
    use_mc: bool


def block_sad(previous, current, block, vector):
    origin_x, origin_y = block_origin(block)
    sad = 0
    for y in range(origin_y, origin_y + 8):
        for x in range(origin_x, origin_x + 8):
            sad += abs(current[y][x] - reference(previous, 4 * x + vector[0], 4 * y + vector[1]))
    return check_between(sad, 0, 64 * 255, "SAD")


def candidate_test(previous, current, vectors, sad_threshold):
    candidates = [(0, 0)] + list(vectors)
    blocks = []
    for block in range(4):
        sads = []
        best = None
        for index, vector in enumerate(candidates):
            if not candidate_valid(vector, block):
                sads.append(None)
                continue
            sad = block_sad(previous, current, block, vector)
            sads.append(sad)
            if best is None or sad < sads[best]:
                best = index
        blocks.append(BlockChoice(sads, best, candidates[best], sads[best] <= sad_threshold))
    return blocks


# Fusion

def upsample(current, x, y):
    ix, hx = 8 + (x >> 1), x & 1
    iy, hy = 8 + (y >> 1), y & 1
    total = 2
    for dy, weight_y in ((0, 2 - hy), (1, hy)):
        for dx, weight_x in ((0, 2 - hx), (1, hx)):
            weight = weight_x * weight_y
            if weight:
                total += weight * tile_pixel(current, iy + dy, ix + dx, "upsampling")
    return total >> 2


def fusion(previous, current, blocks, blend_static, blend_motion):
    output = [[0] * TILE for _ in range(TILE)]
    for y in range(TILE):
        for x in range(TILE):
            block = blocks[2 * (y >> 4) + (x >> 4)]
            vx, vy = block.vector
            up = upsample(current, x, y)
            if not block.use_mc:
                output[y][x] = up
                continue
            mc = reference(previous, 32 + 2 * x + vx, 32 + 2 * y + vy)
            weight = min(blend_static if (vx, vy) == (0, 0) else blend_motion, 16)
            output[y][x] = check_between((weight * up + (16 - weight) * mc + 8) >> 4, 0, 255, "output pixel")
    return output


# One window

def process_window(previous, current, config, keep_streams=False, pipelines=3):
    previous_samples = window_tile(previous, config.coefficients)
    current_samples = window_tile(current, config.coefficients)
    spectrum_previous, spectrum_current, spectrum_words = forward_spectra(previous_samples, current_samples,
                                                                          pipelines)
    product = cross_power(spectrum_previous, spectrum_current)
    surface = inverse_2d(product)
    correlation = [sample[0] for sample in surface]

    peaks = find_peaks(correlation, config.peak_threshold)
    vectors = refine_peaks(peaks)
    blocks = candidate_test(previous, current, vectors, config.sad_threshold)
    output = fusion(previous, current, blocks, config.blend_static, config.blend_motion)

    result = {"peaks": peaks, "vectors": vectors, "blocks": blocks, "output": output,
              "correlation": correlation}
    if keep_streams:
        result.update(previous_samples=previous_samples, current_samples=current_samples,
                      spectrum_previous=spectrum_previous, spectrum_current=spectrum_current,
                      cross_power=product, surface=surface, spectrum_words=spectrum_words)
    return result


# Descriptor packets

def config_packet(config):
    beats = [(PACKET_CONFIG << 60) | ((config.out_pitch & 0xFFFF) << 16) | (config.in_pitch & 0xFFFF),
             (config.peak_threshold & 0xFFF)
             | ((config.sad_threshold & 0xFFFF) << 16)
             | ((config.blend_static & 0x1F) << 32)
             | ((config.blend_motion & 0x1F) << 40)]
    for beat in range(4):
        word = 0
        for i in range(8):
            word |= (config.coefficients[8 * beat + i] & 0xFF) << (8 * i)
        beats.append(word)
    return beats


def window_packet(prev_addr, cur_addr, out_addr):
    return [(PACKET_WINDOW << 60) | (prev_addr & 0xFFFFFFFF),
            ((out_addr & 0xFFFFFFFF) << 32) | (cur_addr & 0xFFFFFFFF)]


def decode_config(beats):
    threshold = beats[1] & 0xFFF
    if threshold & 0x800:
        threshold -= 0x1000
    coefficients = [(beats[2 + i // 8] >> (8 * (i % 8))) & 0xFF for i in range(TILE)]
    return Config(in_pitch=beats[0] & 0xFFF0,
                  out_pitch=(beats[0] >> 16) & 0xFFF0,
                  peak_threshold=threshold,
                  sad_threshold=(beats[1] >> 16) & 0xFFFF,
                  blend_static=(beats[1] >> 32) & 0x1F,
                  blend_motion=(beats[1] >> 40) & 0x1F,
                  coefficients=coefficients)


# Memory access

def row_address(base, row, pitch):
    return ((base & ~0xF) + row * pitch) & 0xFFFFFFFF


def row_bursts(address):
    if address % PAGE_BYTES == PAGE_BYTES - 16:
        return [(address, 2), ((address + 16) & 0xFFFFFFFF, 2)]
    return [(address, 4)]


def tile_rows(base, pitch, memory_size):
    rows = []
    for row in range(TILE):
        address = row_address(base, row, pitch)
        if address + ROW_BYTES > memory_size:
            raise CaseHazard(f"row {row} at 0x{address:x} lies outside the {memory_size}-byte memory")
        rows.append(address)
    return rows


def read_tile(memory, rows):
    return [list(memory[address:address + ROW_BYTES]) for address in rows]


def byte_set(rows):
    covered = set()
    for address in rows:
        covered.update(range(address, address + ROW_BYTES))
    return covered


# Block level

@dataclass
class WindowRecord:
    index: int
    prev_addr: int
    cur_addr: int
    out_addr: int
    config: Config
    prev_rows: list
    cur_rows: list
    out_rows: list
    result: dict


def check_epoch(windows):
    # Later windows of one configuration are fetched before earlier ones are written
    for position, earlier in enumerate(windows):
        written = byte_set(earlier.out_rows)
        for later in windows[position + 1:]:
            if written & (byte_set(later.prev_rows) | byte_set(later.cur_rows)):
                raise CaseHazard(f"window {later.index} reads bytes that window {earlier.index} writes")
            if written & byte_set(later.out_rows):
                raise CaseHazard(f"windows {earlier.index} and {later.index} write the same bytes")


def run_block(memory, beats, strict=True, progress=None, pipelines=3):
    memory = bytearray(memory)
    config = Config()
    desc_error = False
    windows = []
    epoch = []
    position = 0

    while position < len(beats):
        kind = beats[position] >> 60

        if kind == PACKET_WINDOW:
            if position + 2 > len(beats):
                raise CaseHazard("descriptor list ends inside a window descriptor")
            prev_addr = beats[position] & 0xFFFFFFFF
            cur_addr = beats[position + 1] & 0xFFFFFFFF
            out_addr = beats[position + 1] >> 32
            position += 2

            prev_rows = tile_rows(prev_addr, config.in_pitch, len(memory))
            cur_rows = tile_rows(cur_addr, config.in_pitch, len(memory))
            out_rows = tile_rows(out_addr, config.out_pitch, len(memory))
            result = process_window(read_tile(memory, prev_rows), read_tile(memory, cur_rows), config,
                                    pipelines=pipelines)
            for address, row in zip(out_rows, result["output"]):
                memory[address:address + ROW_BYTES] = bytes(row)

            record = WindowRecord(len(windows), prev_addr, cur_addr, out_addr, config,
                                  prev_rows, cur_rows, out_rows, result)
            windows.append(record)
            epoch.append(record)
            if progress:
                progress(record)

        elif kind == PACKET_CONFIG:
            if position + 6 > len(beats):
                raise CaseHazard("descriptor list ends inside a configuration packet")
            if strict:
                check_epoch(epoch)
            epoch = []
            config = decode_config(beats[position:position + 6])
            position += 6

        elif kind == PACKET_CLEAR_ERROR:
            desc_error = False
            position += 1

        else:
            desc_error = True
            position += 1

    if strict:
        check_epoch(epoch)
    return memory, windows, {"desc_error": desc_error, "config": config}
