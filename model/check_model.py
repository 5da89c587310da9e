#!/usr/bin/env python3
import os
import random
import re
import sys
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import wcc_model
from wcc_model import (BLEND_WEIGHT, REPO, TWIDDLE_COS, TWIDDLE_SIN, engine_direct, engine_float,
                       engine_sram, pack_pixel, read_address, read_fft_width, realistic_table,
                       run_script, unpack_pixel, write_address)

PACKAGE_RTL = os.path.join(REPO, "rtl", "wcc_engine_pkg.sv")
TILE_PERIOD_LIMIT = 4300

# used only while the package is missing, and the check then fails
ASSUMED_LATENCY = [48, 80, 88, 48]
ASSUMED_START_MIN = [1024, 1024, 1064, 1024]

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def run(name, function):
    try:
        passed, detail = function()
    except Exception as error:
        traceback.print_exc()
        passed, detail = False, f"{type(error).__name__}: {error}"
    report(name, passed, detail)


# constants against the specification's tables

def check_constants():
    cosine = [16384, 16069, 15137, 13623, 11585, 9102, 6270, 3196, 0]
    weight = [315, 2761, 7282, 13188, 19580, 25486, 30007, 32453]
    good = TWIDDLE_COS[:9] == cosine
    good &= all(TWIDDLE_SIN[k] == cosine[8 - k] for k in range(9))
    good &= all(TWIDDLE_COS[k] == -TWIDDLE_COS[16 - k] and TWIDDLE_SIN[k] == TWIDDLE_SIN[16 - k] for k in range(9, 16))
    good &= BLEND_WEIGHT == weight
    return good, "twiddles and blend weights as tabled"


def check_width():
    width = read_fft_width()
    source = "rtl default" if os.path.exists(wcc_model.ENGINE_RTL) else "no engine RTL, planned value"
    return True, f"FFT_WIDTH {width} ({source})"


def check_address_map():
    for pass_number in (1, 2, 3, 4):
        for mapping in (read_address, write_address):
            if sorted(mapping(pass_number, k) for k in range(512)) != list(range(512)):
                return False, f"pass {pass_number} {mapping.__name__} is not a permutation"
    return True, "every read and write order is a permutation of the 512 words"


# engine: sram emulation against whole 1-d transforms and against floating point

def random_tiles(count, seed, amplitude):
    rng = random.Random(seed)
    tiles = []
    for _ in range(count):
        pixels = [pack_pixel(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(1024)]
        coefficients = [rng.getrandbits(32) for _ in range(5)]
        tiles.append((pixels, coefficients))
    return tiles


def check_engine_random():
    width = read_fft_width()
    table = realistic_table()
    tiles = random_tiles(6, 1, 12000) + random_tiles(3, 2, 32767)
    constant = [pack_pixel(32767, -32768)] * 1024
    tiles.append((constant, [0, 0, 0, 0, 0]))
    tiles.append((constant, [0x40000000, 0x40000000, 0x80000000, 0, 0x80000000]))
    widths = sorted({width, 16, 20})
    for fft_width in widths:
        for index, (pixels, coefficients) in enumerate(tiles):
            if engine_sram(pixels, coefficients, table, fft_width) != engine_direct(pixels, coefficients, table, fft_width):
                return False, f"tile {index} at FFT_WIDTH {fft_width} differs between the SRAM emulation and the direct transforms"
    return True, f"{len(tiles)} tiles (moderate, full-scale, constant) agree bit for bit at FFT_WIDTH {widths}"


def check_engine_float():
    width = read_fft_width()
    table = realistic_table()
    worst = 0.0
    for pixels, coefficients in random_tiles(4, 3, 12000):
        coefficients = [c >> 6 for c in coefficients[:3]] + [c >> 3 for c in coefficients[3:]]
        fixed = np.array([complex(*unpack_pixel(word)) for word in engine_sram(pixels, coefficients, table, width)])
        exact = engine_float(pixels, coefficients).reshape(1024)
        ratio = np.sqrt(np.mean(np.abs(fixed - exact) ** 2) / np.mean(np.abs(exact) ** 2))
        worst = max(worst, ratio)
    return worst < 0.01, f"error against exp(j*phi) in floating point at most {100 * worst:.3f}% rms (limit 1%)"


# engine: identity filter against the exact transform

IDENTITY_TILES = 64
IDENTITY_AMPLITUDES = (100, 3000, 20000)


def identity_errors(width, amplitude, seed):
    table = realistic_table()
    errors = []
    for pixels, _ in random_tiles(IDENTITY_TILES, seed, amplitude):
        fixed = np.array([complex(*unpack_pixel(word)) for word in engine_direct(pixels, [0] * 5, table, width)])
        errors.append(fixed.reshape(32, 32) - engine_float(pixels, [0] * 5))
    return np.array(errors)


# A rounding that leans one way adds up in the inverse passes, over all 1,024 bins in pixel (0, 0)
# and over 32 in the rest of column 0, so their mean errors are held to the other pixels' rms.
def check_identity_offset():
    good = True
    lines = []
    for width in range(16, 21):
        worst = (0.0, 0.0, 1.0, 0)
        for seed, amplitude in enumerate(IDENTITY_AMPLITUDES, 4):
            errors = identity_errors(width, amplitude, seed)
            for part in (errors.real, errors.imag):
                corner = np.mean(part[:, 0, 0])
                column = np.mean(part[:, 1:, 0])
                others = np.sqrt(np.mean(part[:, :, 1:] ** 2))
                offset = max(abs(corner), abs(column))
                good &= offset <= others
                if offset / others > max(abs(worst[0]), abs(worst[1])) / worst[2]:
                    worst = (corner, column, others, amplitude)
        lines.append(f"FFT_WIDTH {width}: mean error {worst[0]:+.2f} at (0, 0) and {worst[1]:+.2f} in column 0, "
                     f"other pixels {worst[2]:.2f} rms (amplitude {worst[3]})")
    detail = f"{IDENTITY_TILES} tiles at each amplitude {list(IDENTITY_AMPLITUDES)}, I or Q, whichever is worse"
    return good, detail + "".join(f"\n      {line}" for line in lines)

# cases

def check_cases():
    details = []
    good = True
    for name in gen_cases.CASES:
        folder = os.path.join(gen_cases.CASE_DIR, name)
        paths = [os.path.join(folder, file) for file in ("script.hex", "expect.hex")]
        if not all(os.path.exists(path) for path in paths):
            return False, f"{name}: case files missing"
        with open(paths[0]) as handle:
            script = handle.read()
        with open(paths[1]) as handle:
            expect = handle.read()

        model, fresh_script, fresh_expect = gen_cases.build(name)
        if fresh_script != script or fresh_expect != expect:
            good = False
            details.append(f"{name} differs from a fresh generation")
            continue

        replay, errors, expected_errors = run_script(script, engine="direct")
        if errors != expected_errors:
            good = False
            details.append(f"{name} AHB error flags differ on replay")
        if gen_cases.HEADER + wcc_model.encode_expect(replay.outputs) != expect:
            good = False
            details.append(f"{name} replay with direct transforms differs")
        details.append(f"{name} {len(model.tiles)} tiles {len(model.outputs)} beats")
    return good, ", ".join(details)


def check_framing():
    model, _, _ = gen_cases.build("malformed")
    expected = {"RANGE_DROPS": 1, "SHORT_TILES": 1, "LONG_TILES": 1, "TABLE_REFUSED": 1, "TILES_IN": 8, "TILES_OUT": 8}
    short_tile = model.tiles[2][2]
    good = model.counters == expected and all(word == 0 for word in short_tile[700:]) and short_tile[699] != 0
    good &= model.table[0] == realistic_table()[0]
    second = gen_cases.QUADRATIC_SECOND
    good &= model.tiles[2][1] == wcc_model.phase_coefficients(second, model.tiles[2][0])
    return good, ", ".join(f"{key} {value}" for key, value in model.counters.items())


def check_cut_packet():
    case = gen_cases.Case(16)
    image = case.stripe_image(2, 1)
    case.setup(2, gen_cases.QUADRATIC_FIRST)
    case.tile(image, 1, 0)
    model = wcc_model.Wcc()
    wcc_model.run_commands(model, case.commands[:-524])
    model.core_reset()
    wcc_model.run_commands(model, case.commands[-524:])
    tail = [command[1] for command in case.commands[-524:]]
    tile = model.tiles[0]
    good = len(model.tiles) == 1 and tile[0] == 1 and tile[2][:524] == tail and all(word == 0 for word in tile[2][524:])
    good &= model.counters["SHORT_TILES"] == 1 and model.counters["TILES_IN"] == 1
    good &= tile[1] == [0] * 5 and model.table == realistic_table()
    good &= len(model.outputs) == 576 and all(beat[1] == 1 for beat in model.outputs)
    return good, (f"last 524 beats of tile (1, 0) after a core reset: {len(model.tiles)} tile, TUSER {tile[0]:04x}, "
                  f"SHORT_TILES {model.counters['SHORT_TILES']}, zero coefficients, table kept")


# schedule

def parse_array(text, name):
    values = []
    for index in range(1, 5):
        match = re.search(r"localparam\s+int\s+" + name + "_" + str(index) + r"\s*=\s*(\d+)\s*;", text)
        if match is None:
            raise ValueError(f"{name}_{index} not found")
        values.append(int(match.group(1)))
    return values


def schedule_numbers():
    if not os.path.exists(PACKAGE_RTL):
        return ASSUMED_LATENCY, ASSUMED_START_MIN, False
    with open(PACKAGE_RTL) as handle:
        text = handle.read()
    return parse_array(text, "PASS_LATENCY"), parse_array(text, "PASS_START_MIN"), True


def replay_schedule(latency, start_min):
    # read k of a pass is issued at start + 2k and reaches the datapath 2 cycles later; output k
    # leaves the datapath latency cycles after input 0 plus 2k and is written in the next odd cycle
    starts = [0]
    for spacing in start_min[:3]:
        starts.append(starts[-1] + (spacing + 1) // 2 * 2)
    reads = {}
    writes = {}
    busy = {}
    problems = []
    for index in range(4):
        pass_number = index + 1
        for k in range(512):
            read_cycle = starts[index] + 2 * k
            out_cycle = starts[index] + 2 + latency[index] + 2 * k
            write_cycle = out_cycle + 1 if (out_cycle + 1) % 2 else out_cycle + 2
            for cycle, kind in ((read_cycle, "read"), (write_cycle, "write")):
                if cycle in busy:
                    problems.append(f"pass {pass_number} {kind} meets {busy[cycle]} in cycle {cycle}")
                busy[cycle] = f"pass {pass_number} {kind}"
            reads[(pass_number, read_address(pass_number, k))] = read_cycle
            writes[(pass_number, write_address(pass_number, k))] = write_cycle

    slack = {}
    for pass_number in (1, 2, 3, 4):
        if pass_number > 1 and starts[pass_number - 1] <= starts[pass_number - 2] + 1022:
            problems.append(f"pass {pass_number} starts reading inside pass {pass_number - 1}")
        for word in range(512):
            if writes[(pass_number, word)] <= reads[(pass_number, word)]:
                problems.append(f"pass {pass_number} writes word {word} before reading it")
            if pass_number > 1:
                margin = reads[(pass_number, word)] - writes[(pass_number - 1, word)]
                slack[pass_number] = min(slack.get(pass_number, margin), margin)
                if margin <= 0:
                    problems.append(f"pass {pass_number} reads word {word} in cycle {reads[(pass_number, word)]}, "
                                    f"written in cycle {writes[(pass_number - 1, word)]}")
    period = max(writes[(4, word)] for word in range(512)) - starts[0] + 1
    spacing = sum((value + 1) // 2 * 2 for value in start_min)
    return starts, slack, period, spacing, problems


def check_schedule():
    latency, start_min, from_package = schedule_numbers()
    if any(value < 1024 for value in start_min) or any(value < 1 for value in latency):
        return False, f"PASS_START_MIN {start_min} below 1024 or PASS_LATENCY {latency} not positive"
    starts, slack, period, spacing, problems = replay_schedule(latency, start_min)
    good = not problems and period <= TILE_PERIOD_LIMIT and spacing <= TILE_PERIOD_LIMIT and from_package
    detail = (f"PASS_LATENCY {latency}, PASS_START_MIN {start_min}, pass starts {starts}, "
              f"least read-after-write margin {[slack[p] for p in (2, 3, 4)]} cycles, "
              f"tile period {period} and pass 1 spacing {spacing} (limit {TILE_PERIOD_LIMIT})")
    if not from_package:
        detail += ", ASSUMED numbers because the package is missing"
    for problem in problems[:5]:
        detail += f"\n      {problem}"
    if len(problems) > 5:
        detail += f"\n      and {len(problems) - 5} more"
    return good, detail


def main():
    run("constants", check_constants)
    run("fft width", check_width)
    run("address map", check_address_map)
    run("engine, sram against direct", check_engine_random)
    run("engine, floating point", check_engine_float)
    run("engine, identity filter", check_identity_offset)
    run("framing and counters", check_framing)
    run("packet cut by a core reset", check_cut_packet)
    run("cases", check_cases)
    run("schedule", check_schedule)
    if failures:
        print(f"FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("all model checks pass")


if __name__ == "__main__":
    main()
