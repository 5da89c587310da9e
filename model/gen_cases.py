#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wcc_model import (QUAD_BASE, REGISTER_CTRL, REGISTER_WIDTH, REPO, TABLE_BASE, Wcc,
                       beat_command, encode_expect, encode_script, pack_pixel, realistic_table,
                       run_commands, write_command)

CASES = ("workload", "stripes", "malformed", "table", "short", "first_tile")
CASE_DIR = os.path.join(REPO, "tests", "cases")

# A and B near one turn at the spectrum edge, C half a turn, D and E a shift of a few pixels;
# the u and v terms move every coefficient from tile to tile
QUADRATIC_FIRST = [
    0x00E00000, 0x00001800, 0x00000C00, 0x00000003, 0xFFFFFFFE, 0x00000001,
    0x01100000, 0xFFFFF400, 0x00002000, 0x00000002, 0x00000001, 0xFFFFFFFD,
    0x00600000, 0x00000900, 0xFFFFF900, 0xFFFFFFFF, 0x00000002, 0x00000001,
    0x0C000000, 0x00040000, 0xFFFE0000, 0x00000040, 0xFFFFFFC0, 0x00000020,
    0xF6000000, 0xFFFE8000, 0x00030000, 0xFFFFFFE0, 0x00000030, 0x00000050,
]

QUADRATIC_SECOND = [
    0xFF400000, 0x00002400, 0xFFFFE000, 0x00000005, 0x00000003, 0xFFFFFFFE,
    0x01600000, 0x00001000, 0x00001400, 0xFFFFFFFC, 0x00000002, 0x00000004,
    0xFFA00000, 0xFFFFF000, 0x00000C00, 0x00000003, 0xFFFFFFFF, 0x00000002,
    0xF8000000, 0x00050000, 0x00020000, 0xFFFFFFA0, 0x00000050, 0xFFFFFFD0,
    0x10000000, 0xFFFD0000, 0xFFFF0000, 0x00000070, 0xFFFFFF90, 0x00000040,
]


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.commands = []

    def write(self, address, data):
        self.commands.append(write_command(address, data))

    def wait_idle(self):
        self.commands.append((2,))

    def gap(self, cycles):
        self.commands.append((3, cycles))

    def setup(self, width, quadratic):
        self.write(REGISTER_WIDTH, width)
        self.load_table(realistic_table())
        self.commit(quadratic)

    def load_table(self, table):
        for n, entry in enumerate(table):
            self.write(TABLE_BASE + 4 * n, entry)

    def commit(self, quadratic):
        for index, value in enumerate(quadratic):
            self.write(QUAD_BASE + 4 * index, value)
        self.write(REGISTER_CTRL, 1)

    def stripe_image(self, width, rows):
        height = 24 * rows + 8
        span = 24 * width + 8
        return [[pack_pixel(self.rng.randint(-12000, 12000), self.rng.randint(-12000, 12000))
                 for _ in range(span)] for _ in range(height)]

    def random_pixel(self):
        return pack_pixel(self.rng.randint(-12000, 12000), self.rng.randint(-12000, 12000))

    def tile(self, image, column, row, beats=1024, extra=0):
        user = (row << 6) | column
        pixels = [image[24 * row + y][24 * column + x] for y in range(32) for x in range(32)]
        pixels = pixels[:beats] + [self.random_pixel() for _ in range(extra)]
        for index, data in enumerate(pixels):
            self.commands.append(beat_command(data, user, index == len(pixels) - 1))

    def packet(self, column, row, length):
        user = (row << 6) | column
        for index in range(length):
            self.commands.append(beat_command(self.random_pixel(), user, index == length - 1))


def case_workload():
    case = Case(11)
    width = 8
    rows = 3
    case.setup(width, QUADRATIC_FIRST)
    image = case.stripe_image(width, rows)
    for row in range(rows):
        for column in range(width):
            case.tile(image, column, row)
    case.wait_idle()
    return case


def case_stripes():
    case = Case(12)
    case.setup(3, QUADRATIC_FIRST)
    image = case.stripe_image(3, 2)
    for row in range(2):
        for column in range(3):
            case.tile(image, column, row)
    case.wait_idle()

    case.write(REGISTER_WIDTH, 1)
    case.commit(QUADRATIC_SECOND)
    image = case.stripe_image(1, 3)
    for row in range(3):
        case.tile(image, 0, row)
        if row == 0:
            case.gap(3000)
    case.wait_idle()
    return case


def case_malformed():
    case = Case(13)
    width = 4
    case.setup(width, QUADRATIC_FIRST)
    image = case.stripe_image(width, 2)

    case.tile(image, 0, 0)
    case.tile(image, 1, 0)
    # entry 0 would zero the filter near phase 0, so a wrongly taken write shows
    case.write(TABLE_BASE, 0x00000000)
    case.write(REGISTER_WIDTH, 41)
    case.write(REGISTER_WIDTH, 0)

    # commit taken by the first beat of a discarded packet
    case.commit(QUADRATIC_SECOND)
    case.packet(5, 0, 1024)

    case.tile(image, 2, 0, beats=700)
    case.tile(image, 3, 0, extra=37)

    for column in (2, 0, 1, 3):
        case.tile(image, column, 1)
    case.wait_idle()
    return case


def case_table():
    case = Case(14)
    width = 2
    case.setup(width, QUADRATIC_FIRST)
    image = case.stripe_image(width, 4)
    for row in range(2):
        for column in range(width):
            case.tile(image, column, row)
    case.wait_idle()

    case.load_table(realistic_table(amplitude=24000, offset=0.7))
    for row in range(2, 4):
        for column in range(width):
            case.tile(image, column, row)
    case.wait_idle()
    return case


def case_short():
    case = Case(15)
    width = 2
    case.setup(width, QUADRATIC_FIRST)
    image = case.stripe_image(width, 2)
    for row in range(2):
        for column in range(width):
            case.tile(image, column, row)
    case.wait_idle()
    return case


def case_first_tile():
    case = Case(17)
    case.write(REGISTER_WIDTH, 1)
    case.load_table(realistic_table())

    # live terms written with no commit, so the first tile still sees the zero shadow copy
    for index, value in enumerate(QUADRATIC_FIRST):
        case.write(QUAD_BASE + 4 * index, value)
    image = case.stripe_image(1, 1)
    case.tile(image, 0, 0)
    case.wait_idle()

    # the same tile again after the commit, so only the quadratic tells the two apart
    case.write(REGISTER_CTRL, 1)
    case.tile(image, 0, 0)
    case.wait_idle()
    return case


BUILDERS = {
    "workload": case_workload,
    "stripes": case_stripes,
    "malformed": case_malformed,
    "table": case_table,
    "short": case_short,
    "first_tile": case_first_tile,
}

INTENDED_ERRORS = {"malformed": 3}


def build(name, engine="sram"):
    case = BUILDERS[name]()
    model = Wcc(engine=engine)
    errors = run_commands(model, case.commands)
    if sum(errors) != INTENDED_ERRORS.get(name, 0):
        raise SystemExit(f"{name}: {sum(errors)} AHB errors, {INTENDED_ERRORS.get(name, 0)} intended")
    script = encode_script(case.commands, errors)
    expect = encode_expect(model.outputs)
    return model, script, expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=CASE_DIR)
    arguments = parser.parse_args()

    for name in arguments.cases:
        model, script, expect = build(name)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            handle.write(script)
        with open(os.path.join(folder, "expect.hex"), "w") as handle:
            handle.write(expect)
        counters = " ".join(f"{key}={value}" for key, value in model.counters.items())
        print(f"{name}: {len(model.tiles)} tiles, {len(model.outputs)} output beats, "
              f"FFT_WIDTH {model.fft_width}, {counters}")


if __name__ == "__main__":
    main()
