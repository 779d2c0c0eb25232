#!/usr/bin/env python3
# ------------------------------------------------------------------------
# generate_cases.py  Writes the testbench cases from the model
# ------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import erne_pbr_model as model
from erne_pbr_model import BLOCK_SAMPLES, MINIMUM, PEAK, PassConfig

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CASE_FILES = ["config.hex", "input.hex", "expect_env.hex", "expect_phase.hex",
              "expect_blocks.hex", "meta.txt"]

DEFAULT_ENV_SCALE = 0x136E
WORKLOAD_BUDGET   = 0x0400
TONE_BAND         = 0.19
TONE_COUNT        = 48


# ------------------------------------------------------------------------
# Signals
# ------------------------------------------------------------------------

def quantize(values):
    return [(model.sat16(model.round_half_up(value.real)),
             model.sat16(model.round_half_up(value.imag))) for value in values]


def tone_signal(seed, length, rms, gain=None):
    # Sum of random tones within 0.19 of the sample rate either side of DC
    # (about 47 MHz), inside the 100 MHz NR channel at 245.76 Msps.
    generator = random.Random(seed)
    tones = [(generator.uniform(-TONE_BAND, TONE_BAND), generator.uniform(0.0, 2 * math.pi))
             for _ in range(TONE_COUNT)]
    amplitude = rms / math.sqrt(TONE_COUNT)
    values = []
    for n in range(length):
        total = sum(complex(math.cos(2 * math.pi * frequency * n + phase),
                            math.sin(2 * math.pi * frequency * n + phase))
                    for frequency, phase in tones)
        scale = amplitude * (gain(n) if gain else 1.0)
        values.append(total * scale)
    return quantize(values)


def steady_signal(amplitude, frequency=0.0113, phase=0.3):
    return quantize([amplitude * complex(math.cos(2 * math.pi * frequency * n + phase),
                                         math.sin(2 * math.pi * frequency * n + phase))
                     for n in range(BLOCK_SAMPLES)])


def set_amplitude(block, n, amplitude):
    i, q = block[n]
    angle = math.atan2(q, i)
    block[n] = quantize([amplitude * complex(math.cos(angle), math.sin(angle))])[0]


def split_blocks(samples):
    return [samples[start:start + BLOCK_SAMPLES] for start in range(0, len(samples), BLOCK_SAMPLES)]


# ------------------------------------------------------------------------
# Re-filter design
# ------------------------------------------------------------------------

def lowpass_coefficients(taps, cutoff=0.2):
    # Hamming-windowed sinc, quantized to Q2.14 with the centre tap trimmed
    # so that the DC gain is exactly 16,384.
    centre = (taps - 1) / 2
    ideal = []
    for j in range(taps):
        offset = j - centre
        sinc = 2 * cutoff if offset == 0 else math.sin(2 * math.pi * cutoff * offset) / (math.pi * offset)
        ideal.append(sinc * (0.54 - 0.46 * math.cos(2 * math.pi * j / (taps - 1))))
    scale = 16384 / sum(ideal)
    count = model.coefficient_count(taps)
    half = [model.round_half_up(value * scale) for value in ideal[:count]]
    if taps % 2 == 0:
        half[-1] = 8192 - sum(half[:-1])
    else:
        half[-1] = 16384 - 2 * sum(half[:-1])
    return half


# ------------------------------------------------------------------------
# Case description
# ------------------------------------------------------------------------

@dataclass
class Case:
    name:        str
    description: str
    config:      PassConfig
    blocks:      list
    env_scale:   int = DEFAULT_ENV_SCALE
    checks:      list = field(default_factory=list)
    result:      object = None

    def writes(self):
        return model.config_writes(self.config, env_scale=self.env_scale)


class CaseError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise CaseError(text)


def positions(entries):
    return [n for n, _ in entries]


def ratio(result):
    return result.error * 65536 / result.reference


def budget_between(block, config, low_pass, high_pass):
    # Smallest budget at which pass low_pass is within while pass high_pass
    # is over, found from a forced run of the block.
    trial = PassConfig(**{**config.__dict__, "force_passes": 1})
    passes = model.process_block(block, trial).passes
    low = passes[low_pass - 1]
    high = passes[high_pass - 1]
    budget = -(-low.error * 65536 // low.reference)
    require(high.error * 65536 > budget * high.reference and budget <= 0xFFFF,
            f"no budget separates pass {low_pass} from pass {high_pass}")
    return budget


# ------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------

def workload_case(taps):
    blocks = 8

    def gain(n):
        return 1.0 + 0.2 * math.sin(2 * math.pi * 1.3 * n / (blocks * BLOCK_SAMPLES) + 0.7)

    samples = tone_signal(seed=11, length=blocks * BLOCK_SAMPLES, rms=11000, gain=gain)
    config = PassConfig(taps=taps, evm_budget=WORKLOAD_BUDGET)

    def check(result):
        counts = {block.passes_run for block in result.blocks}
        require({2, 3, 4} <= counts, f"pass counts {sorted(counts)} miss one of 2, 3, 4")
        rows = {row for block in result.blocks for row in block.decisions}
        require(model.OVER_PREVIOUS in rows or model.OVER_COPY in rows, "no block over the budget")
        require(model.WITHIN_LIMIT in rows, "no block reached the pass limit")

    return Case("workload", "band-limited random tones at about -9 dBFS, default thresholds, "
                "budget 0x0400, pass counts 1 to 4", config, split_blocks(samples), checks=[check])


def forced_case(taps):
    config = PassConfig(taps=taps, force_passes=1)
    first = tone_signal(seed=21, length=BLOCK_SAMPLES, rms=11000)
    second = tone_signal(seed=22, length=BLOCK_SAMPLES, rms=6000)
    quiet = steady_signal(12000)
    config.evm_budget = budget_between(first, config, 1, 2)

    def check(result):
        for block in result.blocks:
            require(block.passes_run == 4 and block.accepted == 4, "forced block did not run four passes")
        first_passes = result.blocks[0].passes
        require(first_passes[0].within and not first_passes[1].within,
                "block 0 pass 2 is not over the budget")
        require(not result.blocks[1].passes[0].within, "block 1 pass 1 is not over the budget")
        require(all(len(item.corrected) == 0 for item in result.blocks[2].passes), "block 2 has flags")

    return Case("forced", f"FORCE_PASSES with budget 0x{config.evm_budget:04X} between pass 1 and "
                "pass 2 of block 0, pass 4 accepted in every block", config, [first, second, quiet],
                checks=[check])


def copy_pass_case(taps):
    config = PassConfig(taps=taps, evm_budget=0x0040)
    minima = tone_signal(seed=31, length=BLOCK_SAMPLES, rms=9000)
    quiet = steady_signal(12000)
    peaks = steady_signal(12000)
    for n in range(100, 900, 40):
        set_amplitude(peaks, n, 27000)

    def check(result):
        copies = [block.copy for block in result.blocks]
        require(copies == [True, False, True], f"copy pattern {copies}")
        require(result.blocks[1].passes_run == 1 and result.blocks[1].accepted == 1, "quiet block")
        for index in (0, 2):
            block = result.blocks[index]
            require(block.output == block.original, "copy output differs from the original")

    return Case("copy_pass", "pass 1 over a budget of 0x0040, copy pass of minima and of peaks, "
                "and a block without flags", config, [minima, quiet, peaks], checks=[check])


def edge_guard_case(taps):
    config = PassConfig(taps=taps, evm_budget=WORKLOAD_BUDGET)
    first, last = model.guard_band(taps)
    blocks = [steady_signal(12000) for _ in range(4)]

    set_amplitude(blocks[0], first - 1, 1500)
    set_amplitude(blocks[0], first, 26000)
    set_amplitude(blocks[0], last, 26000)
    set_amplitude(blocks[0], last + 1, 1500)

    set_amplitude(blocks[1], first - 1, 26000)
    set_amplitude(blocks[1], first, 1500)
    set_amplitude(blocks[1], last, 1500)
    set_amplitude(blocks[1], last + 1, 26000)

    set_amplitude(blocks[2], first - 1, 1500)

    set_amplitude(blocks[3], 0, 500)
    set_amplitude(blocks[3], BLOCK_SAMPLES - 1, 30000)

    def check(result):
        passes = [block.passes[0] for block in result.blocks]
        require(passes[0].corrected == [(first, PEAK), (last, PEAK)], "block 0 corrected set")
        require(passes[0].guarded == [(first - 1, MINIMUM), (last + 1, MINIMUM)], "block 0 guarded set")
        require(passes[1].corrected == [(first, MINIMUM), (last, MINIMUM)], "block 1 corrected set")
        require(passes[1].guarded == [(first - 1, PEAK), (last + 1, PEAK)], "block 1 guarded set")
        require(passes[2].flags == [(first - 1, MINIMUM)] and not passes[2].corrected, "block 2 flags")
        require(result.blocks[2].passes_run == 1, "block 2 ran more than one pass")
        require(passes[3].flags == [] and result.blocks[3].passes_run == 1, "block 3 flagged an end sample")

    return Case("edge_guard", f"flags {first - 1} and {first} samples from each end, a lone flag in "
                "the guard band, end samples never flagged", config, blocks, checks=[check])


def zero_flag_case(taps):
    config = PassConfig(taps=taps, evm_budget=WORKLOAD_BUDGET)
    block = steady_signal(12000)
    block[0] = (0, 0)
    block[5] = (0, 0)
    block[300] = (0, 0)
    block[400] = (1, 0)
    block[500] = (0, -1)
    block[600] = (-1, -1)
    block[800] = (0, 0)
    block[801] = (0, 0)
    silent = [(0, 0)] * BLOCK_SAMPLES

    def check(result):
        first = result.blocks[0].passes[0]
        expected = [(300, MINIMUM), (400, MINIMUM), (500, MINIMUM), (600, MINIMUM), (801, MINIMUM)]
        require(first.corrected == expected, f"corrected set {first.corrected}")
        require(first.vectors[0] == (config.floor, 0), "zero vector not along +I")
        require(first.zero_flags == 2, "zero-magnitude flags")
        require(result.blocks[0].output[5] == (0, 0), "guarded zero changed")
        require(result.blocks[1].passes_run == 1 and not result.blocks[1].copy, "silent block")

    return Case("zero_flag", "zero-magnitude minima corrected along +I, unit-size minima, "
                "a zero pair, a silent block", config, [block, silent], checks=[check])


def spacing_case(taps):
    config = PassConfig(taps=taps, evm_budget=0x1000)
    pairs = steady_signal(12000)
    for n in (200, 210, 400, 416, 600, 610, 616, 815):
        set_amplitude(pairs, n, 1500)
    for n in (300, 800, 900, 916):
        set_amplitude(pairs, n, 26000)
    set_amplitude(pairs, 315, 1500)
    pairs[700] = pairs[701] = (26000, 0)

    combs = steady_signal(12000)
    for n in range(100, 200, 8):
        set_amplitude(combs, n, 1500)
    for n in range(500, 600, 5):
        set_amplitude(combs, n, 1500)
    for n in range(700, 780, 6):
        set_amplitude(combs, n, 26000)

    def check(result):
        first = result.blocks[0].passes[0]
        require(positions(first.corrected) == [200, 300, 400, 416, 600, 616, 701, 800, 900, 916],
                f"block 0 corrected {positions(first.corrected)}")
        require(positions(first.spaced) == [210, 315, 610, 815], f"block 0 spaced {positions(first.spaced)}")
        second = result.blocks[1].passes[0]
        expected = list(range(100, 200, 16)) + list(range(500, 600, 20)) + [700, 718, 736, 754, 772]
        require(positions(second.corrected) == expected, f"block 1 corrected {positions(second.corrected)}")

    return Case("spacing", "flags 10, 15 and exactly 16 apart, combs of minima and peaks, "
                "a plateau peak", config, [pairs, combs], checks=[check])


def hamming_case(taps):
    config = PassConfig(taps=taps, window=model.WINDOW_HAMMING, evm_budget=WORKLOAD_BUDGET)
    samples = tone_signal(seed=41, length=3 * BLOCK_SAMPLES, rms=11000)

    def check(result):
        require(any(not block.copy and block.accepted >= 1 and block.passes[block.accepted - 1].corrected
                    for block in result.blocks), "no corrected Hamming pass accepted")

    return Case("hamming", "WINDOW = 1 (Hamming) on band-limited tones", config,
                split_blocks(samples), checks=[check])


def coefficients_case(taps):
    config = PassConfig(taps=taps, floor=0x1000, ceiling=0x4C00, evm_budget=0x0800,
                        coefficients=lowpass_coefficients(taps))
    samples = tone_signal(seed=51, length=3 * BLOCK_SAMPLES, rms=11000)

    def check(result):
        require(any(not block.copy and block.passes[block.accepted - 1].corrected
                    for block in result.blocks), "no corrected pass accepted")
        kinds = {kind for block in result.blocks for item in block.passes for _, kind in item.corrected}
        require(kinds == {MINIMUM, PEAK}, "both flag types are needed")

    taps_text = ", ".join(str(value) for value in config.coefficients)
    return Case("coefficients", f"low-pass re-filter ({taps_text}), FLOOR 0x1000, CEILING 0x4C00, "
                "ENV_SCALE 0x1200", config, split_blocks(samples), env_scale=0x1200, checks=[check])


def tap_weights_case(taps):
    # Every tap carries a large weight of alternating sign, so that a change in
    # the lowest bits of any pre-added pair shows in the pass output.
    count = model.coefficient_count(taps)
    weights = [(1 if index % 2 == 0 else -1) * (14000 + 400 * index) for index in range(count)]
    config = PassConfig(taps=taps, floor=0x1000, ceiling=0x4C00, evm_budget=0x2000,
                        coefficients=weights)
    samples = tone_signal(seed=57, length=3 * BLOCK_SAMPLES, rms=11000)

    def check(result):
        require(any(not block.copy and block.passes[block.accepted - 1].corrected
                    for block in result.blocks), "no corrected pass accepted")

    taps_text = ", ".join(str(value) for value in weights)
    return Case("tap_weights", f"large alternating re-filter weights ({taps_text})", config,
                split_blocks(samples), checks=[check])


def pass_limit_case(taps, limit):
    config = PassConfig(taps=taps, pass_limit=limit, evm_budget=0x2000)
    samples = tone_signal(seed=61 + limit, length=3 * BLOCK_SAMPLES, rms=11000)

    def check(result):
        for block in result.blocks:
            require(block.passes_run == limit + 1 and block.decisions[-1] == model.WITHIN_LIMIT,
                    f"block stopped at pass {block.passes_run}")

    return Case(f"pass_limit_{limit}", f"PASS_LIMIT = {limit}, accepted at pass {limit + 1} "
                "with flags left", config, split_blocks(samples), checks=[check])


def saturation_case(taps):
    config = PassConfig(taps=taps, ceiling=0x7FFF, evm_budget=WORKLOAD_BUDGET)
    axes = []
    for segment, (i, q) in enumerate([(32700, 0), (0, 32700), (-32700, 0), (0, -32700)]):
        start = segment * 256
        axes.extend([(i, q)] * 256)
        for n in (start + 100, start + 160):
            axes[n] = (i // 16, q // 16)

    corners = steady_signal(32000)
    for n, sample in enumerate([(32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768),
                                (-32768, 0), (0, -32768), (32767, 0), (0, 32767)]):
        corners[1 + 2 * n] = sample
    for n in range(200, 900, 100):
        set_amplitude(corners, n, 1000)

    def check(result):
        block = result.blocks[0]
        require(not block.copy and block.passes[block.accepted - 1].saturated > 0, "sat16 never acted")
        require(result.blocks[1].output[3] == (-32768, -32768), "corner sample changed")

    return Case("saturation", "minima beside full-scale samples on both axes and signs, "
                "full-scale corners in the guard band", config, [axes, corners], checks=[check])


def extremes_case(taps):
    config = PassConfig(taps=taps, force_passes=1, floor=0xFFFF, ceiling=0x0000, evm_budget=0x0000)
    samples = tone_signal(seed=71, length=BLOCK_SAMPLES, rms=12000)

    def check(result):
        block = result.blocks[0]
        kinds = {kind for item in block.passes for _, kind in item.corrected}
        require(kinds == {MINIMUM, PEAK}, "both flag types are needed")
        require(block.passes[-1].saturated > 0, "sat16 never acted")

    return Case("extremes", "FLOOR 0xFFFF and CEILING 0 with forced passes, "
                "widest correction vectors", config, [samples], checks=[check])


# ------------------------------------------------------------------------
# Budget edge
# ------------------------------------------------------------------------

EDGE_BUDGET  = 0x0200
EDGE_FLOOR   = 400
EDGE_CEILING = 16000


def pass_energies(block, config, number):
    trial = PassConfig(**{**config.__dict__, "force_passes": 1})
    item = model.process_block(block, trial).passes[number - 1]
    return item.error, item.reference


def booth_groups(values):
    # Radix-4 digit groups (bits 2d+1, 2d, 2d-1) seen in a set of magnitudes,
    # with bit -1 at 0
    groups = set()
    for value in values:
        extended = value << 1
        for digit in range(8):
            groups.add((digit, (extended >> (2 * digit)) & 7))
    return groups


def error_magnitudes(block, config, number):
    trial = PassConfig(**{**config.__dict__, "force_passes": 1})
    output = model.process_block(block, trial).passes[number - 1].output
    return ([abs(y[0] - o[0]) for y, o in zip(output, block)],
            [abs(y[1] - o[1]) for y, o in zip(output, block)])


def edge_block(config, amplitude, extremes, trims, low, high, number=1):
    # A steady block whose reference energy P is trimmed into [low(E), high(E)]
    # by the power of the samples at trims, far from every flag, with E the
    # error energy of pass number.
    def build(level):
        block = steady_signal(level, frequency=0.0071, phase=1.1)
        for n, extreme, angle in extremes:
            block[n] = quantize([extreme * complex(math.cos(angle), math.sin(angle))])[0]
        return block

    # The error energy does not depend on the steady amplitude, so the
    # amplitude is scaled until P is close to its window.
    block = build(amplitude)
    error, reference = pass_energies(block, config, number)
    wanted_low, wanted_high = low(error), high(error)
    for _ in range(3):
        amplitude *= math.sqrt(wanted_low / reference)
        block = build(amplitude)
        scaled_error, reference = pass_energies(block, config, number)
        require(scaled_error == error, "the steady amplitude moved the error energy")
    rest = reference - sum(model.power(block[n]) for n in trims)
    least = config.floor * config.floor + 1
    most = config.ceiling * config.ceiling - 1
    share = (wanted_low - reference) // len(trims)
    for n in trims[:-1]:
        level = model.power(block[n]) + share
        require(least <= level <= most, f"trim power {level} outside the steady range")
        set_amplitude(block, n, math.sqrt(level))
        rest += model.power(block[n])

    # The last trim sample takes the exact remainder.
    need_low, need_high = wanted_low - rest, wanted_high - rest
    require(least <= need_low and need_high <= most, "last trim sample out of range")
    found = None
    radius = math.isqrt(need_low)
    for i in range(radius // 2, radius):
        q = math.isqrt(need_low - i * i)
        if i * i + q * q < need_low:
            q += 1
        if i * i + q * q <= need_high:
            found = (i, q)
            break
    require(found is not None, "no trim sample lands P in its window")
    block[trims[-1]] = found

    checked_error, checked_reference = pass_energies(block, config, number)
    require(checked_error == error, "trimming moved the error energy")
    require(wanted_low <= checked_reference <= wanted_high, "trimmed P outside its window")
    return block


def budget_edge_case(taps):
    config = PassConfig(taps=taps, floor=EDGE_FLOOR, ceiling=EDGE_CEILING, evm_budget=EDGE_BUDGET)
    budget = config.evm_budget
    first, _ = model.guard_band(taps)
    trims = [first + 40 + 8 * k for k in range(8)]

    # Within: B * P - E * 65536 in [0, 65536), so an error energy one higher is over.
    def within_low(error):
        return -(-error * 65536 // budget)

    def within_high(error):
        return (error * 65536 + 65535) // budget

    # Over: E * 65536 - B * P in (0, 65536], so an error energy one lower is within.
    def over_low(error):
        return -(-(error * 65536 - 65536) // budget)

    def over_high(error):
        return (error * 65536 - 1) // budget

    dips = [(n, 150 - 9 * k, 0.4 + 1.37 * k) for k, n in enumerate(range(300, 900, 150))]
    peaks = [(400, 23000, 0.9), (700, 22000, 2.5)]
    later = [(n, 40 + 23 * k, 2.0 + 0.83 * k) for k, n in enumerate(range(330, 800, 90))]
    small = lambda low, high: edge_block(config, 612, dips, trims, low, high)
    large = lambda low, high: edge_block(config, 11450, peaks, trims, low, high)
    second = lambda low, high: edge_block(config, 700, later, trims, low, high, number=2)
    blocks = [small(within_low, within_high), small(over_low, over_high),
              large(within_low, within_high), large(over_low, over_high),
              second(within_low, within_high), second(over_low, over_high)]

    def check(result):
        copies = [block.copy for block in result.blocks]
        require(copies == [False, True, False, True, False, False], f"copy pattern {copies}")
        require([block.passes_run for block in result.blocks[4:]] == [3, 2], "pass 2 edge blocks")
        for index, block in enumerate(result.blocks):
            edge_pass = block.passes[0 if index < 4 else 1]
            scaled_error = edge_pass.error * 65536
            scaled_budget = budget * edge_pass.reference
            require(edge_pass.corrected, f"block {index} has no corrected flag")
            if index % 2 == 0:
                require(0 <= scaled_budget - scaled_error < 65536, f"block {index} is not at the within edge")
            else:
                require(0 < scaled_error - scaled_budget <= 65536, f"block {index} is not at the over edge")
                require(scaled_error >> 30 == scaled_budget >> 30,
                        f"block {index}: E * 65536 and B * P differ above bit 30")
        require(result.blocks[1].passes[0].reference < 1 << 30, "small block P is not under 2^30")
        for index, digits in ((0, range(0, 4)), (2, range(2, 6))):
            magnitudes = error_magnitudes(result.blocks[index].original, config, 1)
            for part, values in zip("IQ", magnitudes):
                wanted = {(d, g) for d in digits for g in range(8) if d > 0 or g % 2 == 0}
                missing = wanted - booth_groups(values)
                require(not missing, f"block {index}: Booth groups of {part} errors missing {sorted(missing)}")

    return Case("budget_edge", f"budget 0x{budget:04X} exactly at the within and over edges of pass 1 "
                "(P under and over 2^30) and of pass 2", config, blocks, checks=[check])


def all_cases(taps):
    return [workload_case(taps), forced_case(taps), copy_pass_case(taps), edge_guard_case(taps),
            zero_flag_case(taps), spacing_case(taps), hamming_case(taps), coefficients_case(taps),
            pass_limit_case(taps, 0), pass_limit_case(taps, 1), saturation_case(taps),
            extremes_case(taps), budget_edge_case(taps), tap_weights_case(taps)]


# ------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------

def coverage(case):
    blocks = case.result.blocks
    passes = [item for block in blocks for item in block.passes]
    return {
        "passes":    "".join(str(block.passes_run) for block in blocks),
        "accepted":  "".join("c" if block.copy else str(block.accepted) for block in blocks),
        "minima":    sum(kind == MINIMUM for item in passes for _, kind in item.corrected),
        "peaks":     sum(kind == PEAK for item in passes for _, kind in item.corrected),
        "guarded":   sum(len(item.guarded) for item in passes),
        "spaced":    sum(len(item.spaced) for item in passes),
        "zero":      sum(item.zero_flags for item in passes),
        "sat16":     sum(block.passes[block.accepted - 1].saturated for block in blocks if not block.copy),
        "window":    "hamming" if case.config.window else "hann",
        "rows":      {row for block in blocks for row in block.decisions},
    }


ROW_LABELS = {
    model.FORCED_NEXT:   "FN",
    model.FORCED_ACCEPT: "FA",
    model.WITHIN_NEXT:   "WN",
    model.WITHIN_LIMIT:  "WL",
    model.WITHIN_DONE:   "W0",
    model.OVER_PREVIOUS: "OP",
    model.OVER_COPY:     "OC",
}


def summary(cases):
    header = ["case", "passes", "accepted", "minima", "peaks", "guarded", "spaced", "zero", "sat16",
              "window", "rows"]
    rows = []
    for case in cases:
        figures = coverage(case)
        labels = " ".join(ROW_LABELS[row] for row in model.DECISION_ROWS if row in figures["rows"])
        rows.append([case.name] + [str(figures[key]) for key in header[1:-1]] + [labels])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def check_totals(cases):
    totals = [coverage(case) for case in cases]
    rows = set().union(*(figures["rows"] for figures in totals))
    missing = [row for row in model.DECISION_ROWS if row not in rows]
    require(not missing, f"decision rows not covered: {missing}")
    require(sum(figures["minima"] for figures in totals) > 0, "no corrected minimum")
    require(sum(figures["peaks"] for figures in totals) > 0, "no corrected peak")
    require(sum(figures["zero"] for figures in totals) > 0, "no zero-magnitude flag")
    require(sum(figures["sat16"] for figures in totals) > 0, "sat16 never acted")
    require({figures["window"] for figures in totals} == {"hann", "hamming"}, "one window unused")


# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

def write_case(folder, case, header):
    os.makedirs(folder, exist_ok=True)
    samples = [sample for block in case.blocks for sample in block]
    model.write_lines(os.path.join(folder, "config.hex"), header, model.config_lines(case.writes()))
    model.write_lines(os.path.join(folder, "input.hex"), header, model.sample_lines(samples))
    model.write_expectations(folder, case.result, header)
    with open(os.path.join(folder, "meta.txt"), "w") as handle:
        handle.write(f"blocks {len(case.blocks)}\n")
        handle.write(f"taps {case.config.taps}\n")
        handle.write(f"{case.description}\n")


def write_readme(out, cases, command, summary_lines):
    title = "Testbench cases"
    lines = [title, "=" * len(title), "",
             "Every file in this folder and its case folders is generated from the reference",
             "model by the following command, and must not be edited by hand. The folder",
             "scan_chains is the exception: it holds a hand-written netlist for the scan",
             "shift simulation and has its own README.", "",
             "::", "", f"    {command}", "",
             "Each case folder holds the files given in the following table. The first line of",
             "every hex file is a comment naming the command.", ""]
    table = [("File", "Contents"),
             ("config.hex", "register writes, 3 hex digits of address and 8 of data, "
                            "ending with COMMIT and FFFFFFFFFFF"),
             ("input.hex", "one sample a line, {Q[15:0], I[15:0]}, every block in order"),
             ("expect_env.hex", "envelope word of each output sample"),
             ("expect_phase.hex", "phase of each output sample, turns times 2^16"),
             ("expect_blocks.hex", "LAST_RESULT[15:0] after each block"),
             ("meta.txt", "block count, tap count and a one-line description")]
    widths = [max(len(row[column]) for row in table) for column in range(2)]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(table[0], widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += ["",
              "The configuration leaves OUT_STEP, OUT_MODULUS and PLL_CONFIG at the values the",
              "testbench sets, because the expected values do not depend on output timing. The",
              "testbench computes the FCW from the observed strobe gaps.", "",
              "The cases are listed in the following table.", ""]
    names = [(case.name, case.description) for case in cases]
    widths = [max(len(name) for name, _ in names + [("Case", "")]), 0]
    widths[1] = max(len(text) for _, text in names + [("", "Description")])
    rule = "=" * widths[0] + "  " + "=" * widths[1]
    lines += [rule, "Case".ljust(widths[0]) + "  Description", rule]
    lines += [name.ljust(widths[0]) + "  " + text for name, text in names]
    lines += [rule, "",
              "The coverage of the cases at this tap count is given in the following table.",
              "Passes and accepted give one digit a block (c for a copy pass). The flag",
              "columns count over every pass. The rows are those of the pass decision table:",
              "FN and FA forced, WN within the budget with a next pass, WL and W0 accepted at",
              "the pass limit or without flags, OP and OC over the budget with the previous",
              "pass or a copy pass accepted.", "", "::", ""]
    lines += ["    " + line for line in summary_lines]
    lines.append("")
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write("\n".join(lines))


def remove_stale(out, names):
    if not os.path.isdir(out):
        return
    for entry in sorted(os.listdir(out)):
        folder = os.path.join(out, entry)
        if entry in names or not os.path.isfile(os.path.join(folder, "meta.txt")):
            continue
        for name in CASE_FILES:
            path = os.path.join(folder, name)
            if os.path.exists(path):
                os.remove(path)
        if not os.listdir(folder):
            os.rmdir(folder)


# ------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the Erne-PBR testbench cases")
    parser.add_argument("--taps", type=int, default=model.DEFAULT_TAPS)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to generate")
    options = parser.parse_args(arguments)
    model.check_taps(options.taps)

    out = os.path.abspath(options.out)
    shown = os.path.relpath(out, REPOSITORY) if out.startswith(REPOSITORY + os.sep) else out
    command = f"python3 model/generate_cases.py --taps {options.taps} --out {shown}"
    header = f"generated by {command}"

    cases = all_cases(options.taps)
    if options.only:
        cases = [case for case in cases if case.name in options.only]
    for case in cases:
        case.result = model.run_case(case.writes(), [s for block in case.blocks for s in block], options.taps)
        for check in case.checks:
            try:
                check(case.result)
            except CaseError as error:
                raise SystemExit(f"case {case.name}: {error}")

    summary_lines = summary(cases)
    for line in summary_lines:
        print(line)
    if not options.only:
        try:
            check_totals(cases)
        except CaseError as error:
            raise SystemExit(f"coverage: {error}")

    os.makedirs(out, exist_ok=True)
    if not options.only:
        remove_stale(out, {case.name for case in cases})
    for case in cases:
        write_case(os.path.join(out, case.name), case, header)
    if not options.only:
        write_readme(out, cases, command, summary_lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
