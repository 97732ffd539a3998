#!/usr/bin/env python3
"""Bit-accurate reference model of one Spindletree-CFR channel."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

NGEN = 2
TAPS = 32
WORDS_PER_SHAPE = 16
BUSY_CYCLES = 17
PEAK_DECISION = 4
REFILL_CYCLES = 9
STAGE_DELAY = 19
STAGE1_START = 2
STAGE2_START = STAGE1_START + STAGE_DELAY
LOOKAHEAD_PAIRS = 20
CHORDS = ((128, 16), (121, 45), (106, 76))
BOUND_OFFSET = 4

# The root is rounded to nearest (R = 53791 at index 47, where a floored root
# would give 53790).
RSQ = [min(65535, (math.isqrt((1 << 40) // (2 * i + 1)) + 1) >> 1) for i in range(512)]
RC = [(1 << 24) // (257 + i) for i in range(256)]


# sample and word helpers

def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def ones_magnitude(value):
    return ~value if value < 0 else value


def unpack_word(word):
    return [
        (signed(word, 16), signed(word >> 16, 16)),
        (signed(word >> 32, 16), signed(word >> 48, 16)),
    ]


def pack_word(lane0, lane1):
    word = 0
    for position, value in enumerate((lane0[0], lane0[1], lane1[0], lane1[1])):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def words_to_samples(words):
    samples = []
    for word in words:
        samples.extend(unpack_word(word))
    return samples


# pulse memory words

def pulse_word(tap_even, tap_odd):
    assert -512 <= tap_even <= 511 and -512 <= tap_odd <= 511
    word = (tap_even & 0x3FF) | ((tap_odd & 0x3FF) << 10)
    parity = bin(word).count("1") & 1
    return word | (parity << 20)


def parity_ok(word):
    return bin(word & 0x1FFFFF).count("1") % 2 == 0


def shape_taps(memory, shape):
    """Taps of one shape as a generator sees them, and the number of bad words read."""
    taps = []
    bad_words = 0
    for address in range(WORDS_PER_SHAPE * shape, WORDS_PER_SHAPE * (shape + 1)):
        word = memory[address]
        if parity_ok(word):
            taps.append(signed(word, 10))
            taps.append(signed(word >> 10, 10))
        else:
            taps.extend((0, 0))
            bad_words += 1
    return taps, bad_words


# scale to threshold

def scale_terms(i, q, threshold):
    magnitude_or = ones_magnitude(i) | ones_magnitude(q)
    shift = min(15 - magnitude_or.bit_length(), 14)
    squared = i * i + q * q
    normalised = squared << (2 * shift)
    index = normalised >> 23
    root = RSQ[index]
    product = threshold * root
    ratio = (product << shift) >> 14
    gain = 65535 - ratio if ratio < 65535 else 0
    return {
        "shift": shift,
        "normalised": normalised,
        "idx": index,
        "R": root,
        "P": product,
        "ratio": ratio,
        "g": gain,
        "cI": (i * gain) >> 16,
        "cQ": (q * gain) >> 16,
    }


def scale(i, q, threshold):
    terms = scale_terms(i, q, threshold)
    return terms["cI"], terms["cQ"]


# peak-cancellation stage

@dataclass
class Pulse:
    pair: int
    lane: int
    generator: int
    decision_cycle: int
    scale: tuple
    bad_words: int


@dataclass
class StageResult:
    samples: list
    pulses: list = field(default_factory=list)
    candidates: list = field(default_factory=list)
    drops: int = 0
    parity_errors: int = 0
    saturations: int = 0


def always(_cycle):
    return True


def find_peaks(samples, threshold):
    """Peak sample of every pair that has one, keyed by pair."""
    limit = threshold * threshold
    squares = [i * i + q * q for i, q in samples]
    count = len(squares)
    peaks = {}
    for k in range(count):
        current = squares[k]
        if current <= limit:
            continue
        previous = squares[k - 1] if k > 0 else 0
        following = squares[k + 1] if k + 1 < count else 0
        if current > previous and current >= following:
            peaks[k >> 1] = k
    return peaks


def allocation_open(enabled, cycle):
    return all(enabled(cycle - back) for back in range(REFILL_CYCLES + 1))


def run_stage(samples, threshold, shape, memories, enabled=always):
    """One stage on a sample stream; `enabled(t)` is the enable seen in the cycle
    when pair t is in the stage's input register."""
    result = StageResult(samples=[])
    free_from = [None] * len(memories)
    shapes = [shape_taps(memory, shape) for memory in memories]
    count = len(samples)
    offset_i = [0] * count
    offset_q = [0] * count

    for pair, peak in sorted(find_peaks(samples, threshold).items()):
        result.candidates.append(peak)
        cycle = pair + PEAK_DECISION
        if not allocation_open(enabled, cycle):
            continue
        chosen = None
        for generator, free in enumerate(free_from):
            if free is None or free <= cycle:
                chosen = generator
                break
        if chosen is None:
            result.drops += 1
            continue

        # allocation
        free_from[chosen] = cycle + 1 + BUSY_CYCLES
        scale_i, scale_q = scale(samples[peak][0], samples[peak][1], threshold)
        taps, bad_words = shapes[chosen]
        result.parity_errors += bad_words
        result.pulses.append(Pulse(pair, peak & 1, chosen, cycle, (scale_i, scale_q), bad_words))
        for tap_index, tap in enumerate(taps):
            k = peak - 16 + tap_index
            if 0 <= k < count:
                offset_i[k] += (tap * scale_i) >> 9
                offset_q[k] += (tap * scale_q) >> 9

    # overlap-add
    for k, (i, q) in enumerate(samples):
        out_i = i - offset_i[k]
        out_q = q - offset_q[k]
        result.saturations += (out_i != sat16(out_i)) + (out_q != sat16(out_q))
        result.samples.append((sat16(out_i), sat16(out_q)))
    return result


# inter-sample prediction and final clip

def magnitude_bound(i, q):
    first = ones_magnitude(i)
    second = ones_magnitude(q)
    high = max(first, second)
    low = min(first, second)
    return (max(a * high + b * low for a, b in CHORDS) >> 7) + BOUND_OFFSET


def clip_gain(window, limit):
    shift = 21 - window.bit_length()
    normalised = window << shift
    index = (normalised >> 12) & 255
    return ((limit * RC[index]) << shift) >> 16


def apply_gain(value, gain):
    return (value * gain + (65535 if value < 0 else 0)) >> 16


def final_clip(samples, limit):
    """Clipped samples and a clip flag per sample; zero samples are assumed
    before and after the list."""
    count = len(samples)
    bounds = [magnitude_bound(0, 0)] * 3 + [magnitude_bound(i, q) for i, q in samples]
    bounds += [magnitude_bound(0, 0)] * 3

    def e(k):
        return bounds[k + 3]

    windows = {}
    for k in range(-2, count + 1):
        windows[k] = 9 * (e(k) + e(k + 1)) + e(k - 1) + e(k + 2)

    output = []
    clipped = []
    for k, (i, q) in enumerate(samples):
        largest = max(16 * e(k), windows[k - 2], windows[k - 1], windows[k], windows[k + 1])
        if largest > 16 * limit:
            gain = clip_gain(largest, limit)
            assert 0 <= gain < 65536
            output.append((apply_gain(i, gain), apply_gain(q, gain)))
            clipped.append(True)
        else:
            output.append((i, q))
            clipped.append(False)
    return output, clipped


# channel

@dataclass
class ChannelResult:
    words: list
    sat: list
    clip_counts: list
    stage1: StageResult
    stage2: StageResult
    samples: list

    @property
    def clip_total(self):
        return sum(self.clip_counts)

    @property
    def drops(self):
        return self.stage1.drops, self.stage2.drops

    def expected(self):
        return [(sat << 64) | word for sat, word in zip(self.sat, self.words)]


def stage_enable(enable, stage, start):
    """Enable of one stage in its own pair frame, from a mask or from a function
    of the cycle counted from the top's release register."""
    bit = 1 << stage
    if callable(enable):
        return lambda t: bool(enable(t + start) & bit)
    constant = bool(enable & bit)
    return lambda _t: constant


def run_channel(words, config, memories, enable=None, count=None, tail=None, ngen=NGEN):
    """Channel from the buffer output to tx. `words` is the stream from the
    multiblock start, `tail` the words that follow it (zeros by default), and
    `count` the number of output words kept."""
    if count is None:
        count = len(words)
    if tail is None:
        tail = [0] * (LOOKAHEAD_PAIRS + 4)
    stream = list(words) + list(tail)
    assert len(stream) >= count + LOOKAHEAD_PAIRS, "too few words after the last output"
    if enable is None:
        enable = config["enable"]

    stage1_count = (ngen + 1) // 2
    samples = words_to_samples(stream)
    stage1 = run_stage(samples, config["threshold1"], config["shape1"],
                       memories[:stage1_count], stage_enable(enable, 0, STAGE1_START))
    stage2 = run_stage(stage1.samples, config["threshold2"], config["shape2"],
                       memories[stage1_count:ngen], stage_enable(enable, 1, STAGE2_START))
    clipped_samples, clipped = final_clip(stage2.samples, config["limit"])

    out_words = []
    sat = []
    clip_counts = []
    for n in range(count):
        out_words.append(pack_word(clipped_samples[2 * n], clipped_samples[2 * n + 1]))
        clip_counts.append(clipped[2 * n] + clipped[2 * n + 1])
        sat.append(int(clip_counts[-1] > 0))
    return ChannelResult(out_words, sat, clip_counts, stage1, stage2, clipped_samples[:2 * count])


def expected_stream(words, config, memories, **options):
    """Expected tx words (bit 64 tx_sat, bits 63:0 tx_data) for an input stream."""
    return run_channel(words, config, memories, **options).expected()


# pipeline stages and release latency
#
# Each step lists the steps it waits for, with the number of pairs it looks
# ahead, and its own register stages. Ready cycles are recomputed from the
# dependencies and must match the specification's timing tables.

STAGE_STEPS = [
    ("cfr_peak_detect", "partial squares, normalising shift s", [("input", 0)], 1, 1),
    ("cfr_peak_detect", "squared magnitude m", [("partial squares, normalising shift s", 0)], 1, 2),
    ("cfr_peak_detect", "delayed magnitudes", [("squared magnitude m", 0)], 1, 3),
    ("cfr_peak_detect", "peak flag", [("delayed magnitudes", 0), ("squared magnitude m", 1)], 1, 4),
    ("cfr_gen_alloc", "busy bit, first SRAM address", [("peak flag", 0)], 1, 5),
    ("cfr_pulse_ram", "SRAM read, top register", [("busy bit, first SRAM address", 0)], 2, 7),
    ("cfr_generator", "pulse word input register", [("SRAM read, top register", 0)], 1, 8),
    ("cfr_peak_scale", "R from table", [("squared magnitude m", 0)], 1, 3),
    ("cfr_peak_scale", "P = T R", [("R from table", 0)], 2, 5),
    ("cfr_peak_scale", "g", [("P = T R", 0)], 1, 6),
    ("cfr_peak_scale", "scale c = x g", [("g", 0)], 2, 8),
    ("cfr_generator", "tap times scale", [("pulse word input register", 0), ("scale c = x g", 0)], 2, 10),
    ("cfr_overlap_add", "overlap-add register, first tap", [("tap times scale", 0)], 1, 11),
]
FIRST_TAP_LEAD = TAPS // 2 // 2

ISP_STEPS = [
    ("cfr_isp_predict", "chord candidates", [("input", 0)], 1, 1),
    ("cfr_isp_predict", "bound e", [("chord candidates", 0)], 1, 2),
    ("cfr_isp_predict", "window sums U", [("bound e", 0), ("bound e", 1)], 1, 4),
    ("cfr_isp_predict", "largest window M", [("window sums U", 0), ("window sums U", 1)], 1, 6),
    ("cfr_isp_predict", "z, RC and clip decision", [("largest window M", 0)], 1, 7),
    ("cfr_isp_predict", "L RC", [("z, RC and clip decision", 0)], 2, 9),
    ("cfr_isp_predict", "gain G", [("L RC", 0)], 1, 10),
    ("cfr_final_clip", "s G, rounded toward zero", [("gain G", 0)], 2, 12),
]

RELEASE_STEPS = [
    ("cfr_channel", "release input register", 1),
    ("cfr_elastic_buffer", "buffer read register", 1),
]
OUTPUT_REGISTER = 1
LATENCY_LIMIT = 54
LATENCY_SPECIFIED = 53


def ready_cycles(steps):
    ready = {"input": 0}
    for _unit, name, inputs, stages, specified in steps:
        ready[name] = max(ready[source] + ahead for source, ahead in inputs) + stages
        assert ready[name] == specified, f"{name}: ready at c{ready[name]}, specified c{specified}"
    return ready


def latency_table():
    stage_ready = ready_cycles(STAGE_STEPS)
    isp_ready = ready_cycles(ISP_STEPS)
    stage = stage_ready["overlap-add register, first tap"] + FIRST_TAP_LEAD
    assert stage == STAGE_DELAY
    sections = [
        ("release input register and buffer read register", sum(s for _u, _n, s in RELEASE_STEPS)),
        ("stage 1", stage),
        ("stage 2", stage),
        ("inter-sample prediction and final clip", isp_ready["s G, rounded toward zero"]),
        ("output register", OUTPUT_REGISTER),
    ]
    total = sum(cycles for _name, cycles in sections)
    assert total == LATENCY_SPECIFIED, f"release latency {total}, specified {LATENCY_SPECIFIED}"
    assert total <= LATENCY_LIMIT
    return stage_ready, isp_ready, sections, total


def print_latency():
    stage_ready, isp_ready, sections, total = latency_table()
    print("Stage (c0 = stage input register)")
    for unit, name, _inputs, stages, _specified in STAGE_STEPS:
        print(f"  {unit:18s} {name:40s} {stages} stage(s)  ready c{stage_ready[name]}")
    print(f"  first tap leads the peak by {FIRST_TAP_LEAD} cycles, so the signal delay is {STAGE_DELAY}")
    print("Inter-sample prediction and final clip (c0 = stage 2 overlap-add register)")
    for unit, name, _inputs, stages, _specified in ISP_STEPS:
        print(f"  {unit:18s} {name:40s} {stages} stage(s)  ready c{isp_ready[name]}")
    print("Release latency")
    for name, cycles in sections:
        print(f"  {name:50s} {cycles:3d}")
    print(f"  {'total (limit ' + str(LATENCY_LIMIT) + ')':50s} {total:3d}")


# self-check

def check_bound_grid():
    """e against the largest |s| of every (hi, lo), which is the sample with both
    components negative, so this covers every 16-bit I and Q."""
    import numpy as np

    block = 256
    worst_margin = None
    worst_over = 0.0
    for start in range(0, 32768, block):
        high = np.arange(start, start + block, dtype=np.int64)[:, None]
        low = np.arange(0, start + block, dtype=np.int64)[None, :]
        bound = np.maximum.reduce([a * high + b * low for a, b in CHORDS]) >> 7
        bound += BOUND_OFFSET
        largest = (high + 1) ** 2 + (low + 1) ** 2
        margin = np.where(low <= high, bound * bound - largest, np.int64(1 << 40))
        least = int(margin.min())
        if worst_margin is None or least < worst_margin:
            worst_margin = least
        if least < 0:
            row, column = np.unravel_index(int(margin.argmin()), margin.shape)
            return False, f"e < |s| at hi={start + row}, lo={column}"
        if start >= 4096:
            smallest = high * high + low * low
            over = np.where(low <= high, bound.astype(np.float64) / np.sqrt(smallest), 0.0)
            worst_over = max(worst_over, float(over.max()))
    return True, f"every hi, lo in 0..32767 (both signs), least e^2-|s|^2 {worst_margin}, " \
                 f"largest overstatement {100 * (worst_over - 1):.2f}% for hi >= 4096"


def check_bound_random(rng, count=1_000_000):
    for _ in range(count):
        i = rng.randint(-32768, 32767)
        q = rng.randint(-32768, 32767)
        bound = magnitude_bound(i, q)
        if bound * bound < i * i + q * q:
            return False, f"e < |s| at I={i}, Q={q}"
    return True, f"{count} random samples"


def interpolation_excess(samples, limit):
    """Largest |mid-sample| and |sample| in units of the limit, checked exactly."""
    worst = 0.0
    violations = 0
    padded = [(0, 0)] + list(samples)
    for k in range(1, len(padded) - 2):
        mid_i = 9 * (padded[k][0] + padded[k + 1][0]) - padded[k - 1][0] - padded[k + 2][0]
        mid_q = 9 * (padded[k][1] + padded[k + 1][1]) - padded[k - 1][1] - padded[k + 2][1]
        power = mid_i * mid_i + mid_q * mid_q
        if power > 256 * limit * limit:
            violations += 1
        worst = max(worst, math.sqrt(power) / (16 * limit))
    for i, q in samples:
        if i * i + q * q > limit * limit:
            violations += 1
        worst = max(worst, math.sqrt(i * i + q * q) / limit)
    return violations, worst


def default_memories(ngen=NGEN):
    taps = [0] * TAPS
    for t in range(TAPS):
        x = (t - 16) * 0.6
        sinc = 1.0 if t == 16 else math.sin(math.pi * x) / (math.pi * x)
        window = 0.5 * (1 + math.cos(math.pi * (t - 16) / 16))
        taps[t] = round(511 * sinc * window)
    words = [pulse_word(taps[2 * j], taps[2 * j + 1]) for j in range(WORDS_PER_SHAPE)]
    return [words * 4 for _ in range(ngen)]


def random_stream(rng, words, kind):
    samples = []
    if kind == "coherent":
        level = rng.randint(2000, 32767)
        for _ in range(2 * words):
            value = rng.choice((0, level, -level, level, -level))
            samples.append((value, 0) if rng.random() < 0.5 else (0, value))
    elif kind == "uniform":
        for _ in range(2 * words):
            samples.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
    else:
        level = rng.randint(3000, 16000)
        phase_i = phase_q = 0.0
        for _ in range(2 * words):
            phase_i += rng.uniform(-0.6, 0.6)
            phase_q += rng.uniform(-0.6, 0.6)
            magnitude = level * (1.0 + 0.8 * rng.random() ** 4)
            samples.append((sat16(round(magnitude * math.cos(phase_i))),
                            sat16(round(magnitude * math.sin(phase_q)))))
    return [pack_word(samples[2 * n], samples[2 * n + 1]) for n in range(words)]


def check_streams(rng, streams=30, words=300):
    memories = default_memories()
    worst = 0.0
    checked = 0
    for index in range(streams):
        kind = ("coherent", "uniform", "smooth")[index % 3]
        stream = random_stream(rng, words, kind)
        config = {
            "threshold1": rng.randint(4000, 24000),
            "threshold2": rng.randint(4000, 24000),
            "shape1": rng.randint(0, 3),
            "shape2": rng.randint(0, 3),
            "limit": rng.choice((rng.randint(1, 32767), rng.randint(8000, 24000))),
            "enable": rng.randint(0, 3),
        }
        result = run_channel(stream, config, memories)
        violations, excess = interpolation_excess(result.samples, config["limit"])
        if violations:
            return False, f"stream {index}: {violations} samples or mid-samples above L={config['limit']}"
        worst = max(worst, excess)
        checked += len(result.samples)
    return True, f"{streams} streams, {checked} samples and mid-samples, largest {worst:.4f} L"


def check_worked_example():
    terms = scale_terms(20000, 0, 16000)
    expected = {"idx": 47, "R": 53791, "ratio": 52530, "g": 13005, "cI": 3968}
    found = {name: terms[name] for name in expected}
    if found != expected:
        return False, f"x=20000, T=16000 gives {found}"
    if 20000 - terms["cI"] != 16032:
        return False, "residual is not 16032"
    return True, f"{found}, residual {20000 - terms['cI']}, with tap 511 " \
                 f"{20000 - ((511 * terms['cI']) >> 9)}"


def check_pattern():
    notes = []
    for limit in (1000, 8000, 16000, 23170, 32767):
        pattern = [0, 0, -1, 1, 1, -1, 0, 0]
        samples = [(v * limit, 0) for v in pattern]
        output, clipped = final_clip(samples, limit)
        if clipped != [False, True, True, True, True, True, True, False]:
            return False, f"L={limit}: clipped {clipped}"
        gains = [output[k][0] / samples[k][0] for k in range(2, 6)]
        peak = (9 * (output[3][0] + output[4][0]) - output[2][0] - output[5][0]) / 16
        if not all(0.79 <= gain <= 0.8 for gain in gains):
            return False, f"L={limit}: gains {gains}"
        if not (0.99 * limit <= peak <= limit):
            return False, f"L={limit}: interpolated peak {peak}"
        notes.append(f"L={limit} gain {min(gains):.4f} peak {peak / limit:.4f} L")
    return True, ", ".join(notes)


def check_allocation_timing():
    memories = default_memories()
    config = {"threshold1": 8000, "threshold2": 32767, "shape1": 0, "shape2": 0,
              "limit": 32767, "enable": 3}

    def spaced(distance, lanes=(0, 0)):
        samples = [(0, 0)] * 200
        samples[40 + lanes[0]] = (12000, 0)
        samples[40 + 2 * distance + lanes[1]] = (12000, 0)
        return [pack_word(samples[2 * n], samples[2 * n + 1]) for n in range(100)]

    for lanes in ((0, 0), (1, 1), (0, 1), (1, 0)):
        for distance in (17, 18):
            result = run_channel(spaced(distance, lanes), config, memories)
            if result.stage1.drops != (1 if distance == 17 else 0):
                return False, f"peaks {distance} pairs apart, lanes {lanes}: {result.stage1.drops} drops"

    single = spaced(60)
    for rise in range(0, 30):
        enable = lambda cycle, rise=rise: 3 if cycle >= rise else 2
        result = run_channel(single, config, memories, enable=enable)
        allowed = 20 + PEAK_DECISION + STAGE1_START >= rise + REFILL_CYCLES
        if (len(result.stage1.pulses) == 2) != allowed:
            return False, f"enable at cycle {rise}: {len(result.stage1.pulses)} pulses"
    return True, "17 pairs apart drops, 18 allocates; allocation opens 9 cycles after enable"


def selfcheck():
    rng = random.Random(20240613)
    checks = [
        ("latency table", lambda: (latency_table()[3] == LATENCY_SPECIFIED, "53 cycles")),
        ("(a) bound e, full grid", check_bound_grid),
        ("(a) bound e, random", lambda: check_bound_random(rng)),
        ("(b) mid-samples and samples within L", lambda: check_streams(rng)),
        ("(c) worked example", check_worked_example),
        ("(d) pattern 0,0,-1,1,1,-1,0,0", check_pattern),
        ("allocation timing", check_allocation_timing),
    ]
    failed = 0
    for name, check in checks:
        try:
            passed, note = check()
        except Exception as error:
            passed, note = False, f"{type(error).__name__}: {error}"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {note}")
        failed += not passed
    print(f"{len(checks) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", action="store_true", help="print the pipeline stages and release latency")
    parser.add_argument("--selfcheck", action="store_true", help="run the model's own checks")
    arguments = parser.parse_args()
    if not (arguments.latency or arguments.selfcheck):
        parser.print_help()
        return 2
    status = 0
    if arguments.latency:
        print_latency()
    if arguments.selfcheck and not selfcheck():
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
