#!/usr/bin/env python3
# Bonette-IRB test case generator

import argparse
import os
import random
import sys
from math import isqrt

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import irb_model as model  # noqa: E402

FULL = (-128, 127)

# Each case draws its numbers from its own seed. A shift of None is chosen from the data so
# that the scales land between 2**14 and 2**15. Targets are the intended spread of a stage's
# outputs before clamping.
CASES = [
    dict(name="workload", seed=1001,
         shape=dict(cin=32, cexp=128, cout=32, in_cols=18, in_rows=64, pad_top=1, pad_bottom=1,
                    residual=1)),
    dict(name="stride2", seed=1002, header_junk=True, expand_negative_hi=True,
         shape=dict(cin=16, cexp=64, cout=16, in_cols=18, in_rows=17, stride=2, pad_left=1,
                    pad_right=1, pad_top=1, pad_bottom=1)),
    dict(name="s1_nores", seed=1003, input_range=(-16, 15), wexp_range=(-8, 7),
         shape=dict(cin=24, cexp=96, cout=16, in_cols=16, in_rows=10, pad_left=1, pad_right=1,
                    pad_top=1)),
    dict(name="smallest_a", seed=1004, input_range=(-6, 6), wexp_range=(-5, 5), taps_range=(-4, 4),
         wprj_range=(-3, 3), shifts=dict(expand=0, project=0), target=dict(depth=8),
         shape=dict(cin=4, cexp=16, cout=8, in_cols=3, in_rows=3)),
    dict(name="smallest_b", seed=1005, header_junk=True, input_range=(-20, 20),
         wexp_range=(-10, 10), taps_range=(-3, 3), shifts=dict(depth=1),
         target=dict(expand=10),
         shape=dict(cin=4, cexp=16, cout=8, in_cols=6, in_rows=5, stride=2, pad_left=1,
                    pad_right=1, pad_top=1)),
    dict(name="smallest_c", seed=1006,
         shape=dict(cin=8, cexp=16, cout=8, in_cols=1, in_rows=1, pad_left=1, pad_right=1,
                    pad_top=1, pad_bottom=1, residual=1)),
    dict(name="stalls", seed=1007, header_junk=True, shifts=dict(project=31), shift_residual=25,
         wrapping_project=True,
         shape=dict(cin=16, cexp=64, cout=16, in_cols=10, in_rows=6, pad_top=1, pad_bottom=1,
                    residual=1)),
    dict(name="b2b_a", seed=1008,
         shape=dict(cin=32, cexp=64, cout=32, in_cols=18, in_rows=5, pad_top=1, pad_bottom=1,
                    residual=1)),
    dict(name="b2b_b", seed=1009, header_junk=True, input_range=(-64, 63),
         shape=dict(cin=32, cexp=32, cout=16, in_cols=16, in_rows=4, pad_left=1, pad_right=1,
                    pad_top=1)),
    dict(name="errors", seed=1010,
         shape=dict(cin=8, cexp=16, cout=8, in_cols=5, in_rows=3, residual=1)),
    dict(name="bigacc", seed=1011, shifts=dict(expand=26), big_expand=True,
         shape=dict(cin=16, cexp=32, cout=8, in_cols=3, in_rows=3, pad_left=1, pad_right=1,
                    pad_top=1, pad_bottom=1)),
    dict(name="ld_enable", seed=1012, tap_header=True,
         shape=dict(cin=8, cexp=16, cout=16, in_cols=6, in_rows=4, pad_left=1, pad_right=1,
                    pad_top=1, pad_bottom=1)),
    dict(name="pace", seed=1013,
         shape=dict(cin=32, cexp=128, cout=32, in_cols=4, in_rows=3, pad_left=1, pad_right=1,
                    pad_top=1, pad_bottom=1)),
]

DEFAULT_TARGET = {"expand": 36, "depth": 36, "project": 40}


def draw(rng, bounds):
    return rng.randint(bounds[0], bounds[1])


def mean_and_spread(values):
    count = len(values)
    total = sum(values)
    squares = sum(v * v for v in values)
    mean = total // count
    variance = max(squares // count - mean * mean, 0)
    rms = isqrt(squares // count)
    return mean, max(isqrt(variance), rms // 2, 1)


def auto_shift(spreads, target):
    spread = sorted(spreads)[len(spreads) // 2]
    for shift in range(32):
        if (target << shift) // spread >= 1 << 14:
            return shift
    return 31


def stage_raws(block, stage, pixels):
    """Return per-channel accumulators with a zero bias, over the given pixel inputs."""
    prm = block.params[stage]
    saved = prm.bias
    prm.bias = [0] * len(saved)
    if stage == "expand":
        columns = [model.expand_accs(block, pixel) for pixel in pixels]
    elif stage == "depth":
        columns = [model.depth_accs(block, pixels[0], p, q) for p, q in pixels[1]]
    else:
        columns = [model.project_accs(block, pixels[0], p, q) for p, q in pixels[1]]
    prm.bias = saved
    return [list(channel) for channel in zip(*columns)]


def force_tie(rng, block, stage, channel, raws, negative):
    """Set one channel so that one of its pixels lands exactly on a half before rounding."""
    shift = block.shift[stage]
    prm = block.params[stage]
    if shift == 0:
        return None
    power = min(max(prm.scale[channel].bit_length() - 1, 0), shift - 1)
    prm.scale[channel] = 1 << power
    step = 1 << (shift - 1 - power)
    odd = 2 * rng.randint(1, 10) + 1
    if negative:
        odd = -odd
    wanted = odd * step
    accs = [model.wrap32(raw + prm.bias[channel]) for raw in raws[channel]]
    pixel = min(range(len(accs)), key=lambda n: abs(accs[n] - wanted))
    prm.bias[channel] = model.wrap32(prm.bias[channel] + wanted - accs[pixel])
    return pixel, (odd + 1) // 2


def calibrate(rng, block, stage, raws, case):
    prm = block.params[stage]
    count = len(raws)
    target = case.get("target", {}).get(stage, DEFAULT_TARGET[stage])
    stats = [mean_and_spread(channel) for channel in raws]
    if block.shift[stage] is None:
        block.shift[stage] = auto_shift([spread for _, spread in stats], target)
    shift = block.shift[stage]
    linear = stage == "project"

    for c, (mean, spread) in enumerate(stats):
        if linear:
            prm.bias[c] = model.wrap32(-mean + rng.randint(-spread // 2, spread // 2))
            prm.lo[c] = rng.randint(-128, -72)
        else:
            prm.bias[c] = model.wrap32(-mean + rng.randint(-spread // 8, spread // 2))
            prm.lo[c] = rng.randint(-128, -1)
        prm.hi[c] = rng.randint(72, 127)
        prm.scale[c] = min(max((target << shift) // spread, 1), 0xFFFF)

    # pick channels with unusual settings
    hot, narrow, crossed, tie_a, tie_b, floor = rng.sample(range(count), 6)
    prm.scale[hot] = min(prm.scale[hot] * 6, 0xFFFF)
    prm.lo[hot], prm.hi[hot] = -128, 127
    if linear:
        prm.lo[narrow], prm.hi[narrow] = -20, 24
        prm.lo[crossed], prm.hi[crossed] = 10, -10
    else:
        prm.hi[narrow] = rng.randint(16, 40)
        prm.lo[crossed], prm.hi[crossed] = 60, 30
        prm.lo[floor] = rng.randint(4, 24)
        if stage == "expand" and case.get("expand_negative_hi"):
            prm.hi[floor] = -3
    ties = [force_tie(rng, block, stage, tie_a, raws, negative=linear),
            force_tie(rng, block, stage, tie_b, raws, negative=False)]
    return [tie for tie in ties if tie is not None]


def wrapping_project(rng, block):
    # residual at shift 25 fills the accumulator, so sums wrap much like int8 additions
    prm = block.params["project"]
    for o in range(block.cout):
        prm.scale[o] = rng.randint(96, 160)
        prm.bias[o] = rng.randint(-(1 << 30), 1 << 30)
        prm.lo[o] = rng.randint(-128, -100)
        prm.hi[o] = rng.randint(100, 127)
    prm.lo[0], prm.hi[0] = 10, -10


def big_expand(rng, block, raws):
    """Move half the expanded channels, in every lane position, to accumulators of 2**30 to 2**31."""
    prm = block.params["expand"]
    shift = block.shift["expand"]
    largest_scale = max(((127 << shift) >> 30) - 1, 1)
    channels = [e for e in range(block.cexp) if (e // 4 + e % 4) % 2 == 0]
    for e in channels:
        margin = max(abs(raw) for raw in raws[e]) + 1
        scale = rng.randint(1, largest_scale)
        top = min((1 << 31) - 1, ((127 << shift) - (1 << shift >> 1)) // scale) - margin
        prm.bias[e] = rng.randint((1 << 30) + margin, top)
        prm.scale[e] = scale
        prm.lo[e] = rng.randint(-128, 0)
        prm.hi[e] = 127
    return channels


def outputs_without_bit(block, lane, bit):
    """Return the result beats with one bit of the expand accumulator cleared in one lane."""
    prm = block.params["expand"]
    shift = block.shift["expand"]
    expanded = []
    for row in block.rows:
        out_row = []
        for pixel in row:
            accs = model.expand_accs(block, pixel)
            values = []
            for e, acc in enumerate(accs):
                if e % 4 == lane:
                    acc = model.wrap32(acc & ~(1 << bit))
                values.append(model.stage_requant("expand", acc, prm.scale[e], shift, prm.lo[e],
                                                  prm.hi[e]))
            out_row.append(values)
        expanded.append(out_row)
    depth = model.depth_rows(block, expanded)
    return model.result_beats(block, model.project_rows(block, depth))


def tap_header(rng, block):
    # tap word 0 reads as a parameter header for word 0 with one payload beat
    block.taps[0][0][0] = model.signed8(rng.randrange(16) << 4 | model.KIND_PARAM)
    block.taps[0][1][0] = 0
    block.taps[0][2][0] = 1
    block.taps[1][0][0] = 2 * rng.randint(-64, 63)


def stage_stats(block, stage, raws):
    prm = block.params[stage]
    shift = block.shift[stage]
    half = (1 << shift) >> 1
    mask = (1 << shift) - 1
    tally = dict(values=0, low=0, high=0, negative=0, ties=0, negative_ties=0, wraps=0)
    for c, channel in enumerate(raws):
        lo = prm.lo[c]
        if stage != "project":
            lo = max(lo, 0)
        for raw in channel:
            acc = model.wrap32(raw + prm.bias[c])
            tally["wraps"] += acc != raw + prm.bias[c]
            product = acc * prm.scale[c]
            value = (product + half) >> shift
            tally["values"] += 1
            if value < lo:
                tally["low"] += 1
            elif value > prm.hi[c]:
                tally["high"] += 1
            if shift and product & mask == half:
                tally["ties"] += 1
                tally["negative_ties"] += product < 0
            clamped = min(max(value, lo), prm.hi[c])
            tally["negative"] += clamped < 0
    return tally


def build_case(case):
    rng = random.Random(case["seed"])
    shifts = case.get("shifts", {})
    block = model.Block(**case["shape"])
    block.shift = {stage: shifts.get(stage) for stage in model.STAGES}
    block.shift_residual = case.get("shift_residual")
    errors = block.legality_errors()
    if errors:
        raise SystemExit(f"{case['name']}: illegal shape: {', '.join(errors)}")

    # draw inputs and weights
    input_range = case.get("input_range", FULL)
    for row in block.rows:
        for pixel in row:
            pixel[:] = [draw(rng, input_range) for _ in range(block.cin)]
    block.rows[0][0][0] = input_range[0]
    block.rows[-1][-1][-1] = input_range[1]
    for e in range(block.cexp):
        block.wexp[e] = [draw(rng, case.get("wexp_range", FULL)) for _ in range(block.cin)]
        block.taps[e] = [[draw(rng, case.get("taps_range", FULL)) for _ in range(3)]
                         for _ in range(3)]
    for o in range(block.cout):
        block.wprj[o] = [draw(rng, case.get("wprj_range", FULL)) for _ in range(block.cexp)]
    if case.get("tap_header"):
        tap_header(rng, block)

    report = {}

    # expand
    pixels = [pixel for row in block.rows for pixel in row]
    raws = stage_raws(block, "expand", pixels)
    ties = calibrate(rng, block, "expand", raws, case)
    if case.get("big_expand"):
        big = big_expand(rng, block, raws)
        report["big"] = big
    report["expand"] = (stage_stats(block, "expand", raws), ties)
    expanded = model.expand_rows(block)

    # depthwise
    positions = [(p, q) for p in range(block.out_rows) for q in range(block.out_cols)]
    raws = stage_raws(block, "depth", (expanded, positions))
    ties = calibrate(rng, block, "depth", raws, case)
    report["depth"] = (stage_stats(block, "depth", raws), ties)
    depth = model.depth_rows(block, expanded)

    # project, with the residual shift matched to the spread of the products
    if block.residual and block.shift_residual is None:
        block.residual = 0
        products = stage_raws(block, "project", (depth, positions))
        block.residual = 1
        spread = sorted(mean_and_spread(channel)[1] for channel in products)[block.cout // 2]
        inputs = [value for row in block.rows for pixel in row for value in pixel]
        input_spread = mean_and_spread(inputs)[1]
        block.shift_residual = min(max(round((spread / input_spread)).bit_length() - 1, 0), 31)
    if block.shift_residual is None:
        block.shift_residual = 0
    raws = stage_raws(block, "project", (depth, positions))
    if case.get("wrapping_project"):
        wrapping_project(rng, block)
        tie = force_tie(rng, block, "project", 1, raws, negative=True)
        ties = [tie]
    else:
        ties = calibrate(rng, block, "project", raws, case)
    report["project"] = (stage_stats(block, "project", raws), ties)
    outputs = model.project_rows(block, depth)

    if model.run_block(block) != outputs:
        raise SystemExit(f"{case['name']}: staged and whole block passes differ")

    # check that the result sees the top bits of every expand accumulator lane
    if case.get("big_expand"):
        beats = model.result_beats(block, outputs)
        seen = {bit: [outputs_without_bit(block, lane, bit) != beats for lane in range(4)]
                for bit in range(24, 31)}
        if not all(seen[30]):
            raise SystemExit(f"{case['name']}: losing bit 30 of the expand accumulator does not "
                             f"show in every lane: {seen[30]}")
        report["bits"] = seen
    if case.get("tap_header"):
        word = model.param_word(block, 0)
        if word & 0xF != model.KIND_PARAM or word >> 8 & 0xFF != 0 or word >> 16 & 0x1FF != 1:
            raise SystemExit(f"{case['name']}: tap word 0 {word:032x} is not a header for word 0")
    return rng, block, outputs, report


def write_hex(path, title, lines):
    with open(path, "w") as handle:
        handle.write(f"// generated by model/gen_cases.py, {title}\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(directory, case, rng, block, outputs):
    junk = lambda: rng.getrandbits(128)  # noqa: E731
    header_junk = junk if case.get("header_junk") else None
    beats, weight_beats = model.load_stream(block, junk=junk, header_junk=header_junk)
    results = model.result_beats(block, outputs)

    # read the stream back as the engine would
    rebuilt = model.parse_load_stream(block.channels_word(), block.geometry_word(),
                                      block.shifts_word(), beats)
    if model.result_beats(rebuilt, model.run_block(rebuilt)) != results:
        raise SystemExit(f"{case['name']}: load stream does not reproduce the results")

    name = case["name"]
    title = f"case {name}, seed {case['seed']}"
    cfg = [(block.channels_word(), "CHANNELS"), (block.geometry_word(), "GEOMETRY"),
           (block.shifts_word(), "SHIFTS"), (len(beats), "load beats"),
           (weight_beats, "load beats before the first row header"),
           (len(results), "result beats")]
    write_hex(os.path.join(directory, name + ".cfg.hex"), title,
              [f"{value:08x} // {label}" for value, label in cfg])
    write_hex(os.path.join(directory, name + ".load.hex"), title,
              [f"{beat:032x}" for beat in beats])
    write_hex(os.path.join(directory, name + ".result.hex"), title,
              [f"{beat:016x}" for beat in results])
    return len(beats), weight_beats, len(results)


def describe(block):
    flags = [flag for flag in ("pad_left", "pad_right", "pad_top", "pad_bottom", "residual")
             if getattr(block, flag)]
    return (f"{block.cin}-{block.cexp}-{block.cout} stride {block.stride}, "
            f"{block.in_cols}x{block.in_rows} in, {block.out_cols}x{block.out_rows} out, "
            f"{' '.join(flags) or 'no pads'}, shifts {block.shift['expand']}/"
            f"{block.shift['depth']}/{block.shift['project']} residual {block.shift_residual}")


def main():
    parser = argparse.ArgumentParser(description="write tests/cases from fixed seeds")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    selected = [case for case in CASES if not arguments.names or case["name"] in arguments.names]
    if arguments.names and len(selected) != len(arguments.names):
        raise SystemExit("unknown case name")

    for case in selected:
        rng, block, outputs, report = build_case(case)
        load, weights, results = write_case(arguments.out, case, rng, block, outputs)
        print(f"{case['name']}: {describe(block)}")
        print(f"  load {load} beats ({weights} before rows), result {results} beats")
        for stage in model.STAGES:
            tally, ties = report[stage]
            total = tally["values"]
            print(f"  {stage:8s} below lo {100 * tally['low'] / total:5.1f}%  "
                  f"above hi {100 * tally['high'] / total:5.1f}%  "
                  f"negative {100 * tally['negative'] / total:5.1f}%  "
                  f"ties {tally['ties']} ({tally['negative_ties']} negative), wraps {tally['wraps']}, "
                  f"forced {ties}")
        if "big" in report:
            print(f"  expand channels near 2**30 to 2**31: {report['big']}")
            for bit, lanes in report["bits"].items():
                print(f"  result changes without accumulator bit {bit} in lanes "
                      f"{[lane for lane in range(4) if lanes[lane]]}")


if __name__ == "__main__":
    main()
