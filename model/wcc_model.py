import math
import os
import re

import numpy as np

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE_RTL = os.path.join(REPO, "rtl", "wcc_engine.sv")
MASK32 = 0xFFFFFFFF


class ModelError(Exception):
    pass


def read_fft_width(path=ENGINE_RTL):
    if not os.path.exists(path):
        return 18
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"parameter\s+int\s+FFT_WIDTH\s*=\s*(\d+)", text)
    if match is None:
        raise ModelError(f"FFT_WIDTH default not found in {path}")
    width = int(match.group(1))
    if not 16 <= width <= 20:
        raise ModelError(f"FFT_WIDTH {width} in {path} is outside 16 to 20")
    return width


# arithmetic

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def sat16(value):
    return sat(value, 16)


def round_even(value, shift):
    # the half-up sum, with its LSB cleared on a tie, as the RTL forms it
    if shift == 0:
        return value
    result = (value + (1 << (shift - 1))) >> shift
    if value & ((1 << shift) - 1) == 1 << (shift - 1):
        result &= ~1
    return result


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_pixel(re_part, im_part):
    return ((im_part & 0xFFFF) << 16) | (re_part & 0xFFFF)


def unpack_pixel(word):
    return signed16(word), signed16(word >> 16)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def freq_index(bin_number):
    return bin_number if bin_number < 16 else bin_number - 32


# constants

TWIDDLE_COS = [round(16384 * math.cos(2 * math.pi * k / 32)) for k in range(16)]
TWIDDLE_SIN = [round(16384 * math.sin(2 * math.pi * k / 32)) for k in range(16)]
BLEND_WEIGHT = [round(32768 * (0.5 - 0.5 * math.cos(math.pi * (i + 0.5) / 8))) for i in range(8)]
INTERP_SLOPE = 201


def realistic_table(amplitude=32767, offset=0.0):
    table = []
    for n in range(256):
        angle = 2 * math.pi * n / 256 + offset
        cosine = round(amplitude * math.cos(angle))
        sine = round(amplitude * math.sin(angle))
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


# phase and filter value

def phase_coefficients(shadow, tuser):
    column = tuser & 0x3F
    row = (tuser >> 6) & 0x3FF
    u = 24 * column + 16
    v = 24 * row + 16
    terms = [1, u, v, u * u, u * v, v * v]
    coefficients = []
    for i in range(5):
        total = sum(shadow[6 * i + j] * terms[j] for j in range(6))
        coefficients.append(total & MASK32)
    return coefficients


def phase(coefficients, kx, ky):
    a, b, c, d, e = coefficients
    return (a * kx * kx + b * ky * ky + c * kx * ky + d * kx + e * ky) & MASK32


def filter_value(phi, table):
    entry = table[phi >> 24]
    if entry is None:
        raise ModelError(f"table entry {phi >> 24} used before it was written")
    cosine = signed16(entry)
    sine = signed16(entry >> 16)
    slope = ((phi >> 16) & 0xFF) * INTERP_SLOPE
    cos_correction = (sine * slope + (1 << 20)) >> 21
    sin_correction = (cosine * slope + (1 << 20)) >> 21
    return sat16(cosine - cos_correction), sat16(sine + sin_correction)


def spectrum_multiply(sample, value, width):
    guard = width - 16
    xr, xi = sample
    fc, fs = value
    product_re = xr * fc - xi * fs
    product_im = xr * fs + xi * fc
    shift = 15 - guard
    half = 1 << (shift - 1)
    return sat((product_re + half) >> shift, width), sat((product_im + half) >> shift, width)


# fft, one sample at a time

def fft_entry(sample, width):
    guard = width - 16
    return sample[0] << guard, sample[1] << guard


def fft_exit(sample, width):
    guard = width - 16
    return sat16(round_even(sample[0], guard)), sat16(round_even(sample[1], guard))


def butterfly(a, b, k, inverse, width):
    shift = 14 if inverse else 15
    ar, ai = a
    br, bi = b
    tr = TWIDDLE_COS[k]
    ti = TWIDDLE_SIN[k] if inverse else -TWIDDLE_SIN[k]
    sum_re = sat(round_even((ar + br) * 16384, shift), width)
    sum_im = sat(round_even((ai + bi) * 16384, shift), width)
    dr = ar - br
    di = ai - bi
    diff_re = sat(round_even(dr * tr - di * ti, shift), width)
    diff_im = sat(round_even(dr * ti + di * tr, shift), width)
    return (sum_re, sum_im), (diff_re, diff_im)


def dif_stages(samples, stages, inverse, width):
    data = list(samples)
    for stage in stages:
        span = 16 >> (stage - 1)
        step = 1 << (stage - 1)
        for base in range(0, len(data), 2 * span):
            for n in range(span):
                data[base + n], data[base + n + span] = butterfly(data[base + n], data[base + n + span], n * step, inverse, width)
    return data


# address map

def read_address(pass_number, k):
    if pass_number in (1, 4):
        return 16 * (k // 16) + k % 16
    return 16 * (k % 32) + k // 32


def write_address(pass_number, k):
    if pass_number in (1, 4):
        return 16 * (k // 16) + bitrev(k % 16, 4)
    return 16 * bitrev(k % 32, 5) + k // 32


# engine through the tile sram

def load_tile(pixels):
    memory = []
    for word in range(512):
        y, m = divmod(word, 16)
        memory.append(pixels[32 * y + 2 * m] | (pixels[32 * y + 2 * m + 1] << 32))
    return memory


def unload_tile(memory):
    pixels = [0] * 1024
    for word in range(512):
        y, m = divmod(word, 16)
        pixels[32 * y + 2 * m] = memory[word] & MASK32
        pixels[32 * y + 2 * m + 1] = memory[word] >> 32
    return pixels


def word_samples(word):
    return unpack_pixel(word & MASK32), unpack_pixel(word >> 32)


def sample_word(first, second):
    return pack_pixel(*first) | (pack_pixel(*second) << 32)


def run_pass(memory, pass_number, coefficients, table, width):
    reads = [memory[read_address(pass_number, k)] for k in range(512)]
    writes = []

    if pass_number == 1:
        for row in range(32):
            stream = []
            for word in reads[16 * row:16 * row + 16]:
                stream.extend(word_samples(word))
            result = dif_stages([fft_entry(s, width) for s in stream], range(1, 6), False, width)
            for k in range(16):
                writes.append(sample_word(fft_exit(result[2 * k], width), fft_exit(result[2 * k + 1], width)))

    elif pass_number in (2, 3):
        inverse = pass_number == 3
        for pair in range(16):
            low = []
            high = []
            for r in range(32):
                first, second = word_samples(reads[32 * pair + r])
                if inverse:
                    ky = freq_index(r)
                    first = spectrum_multiply(first, filter_value(phase(coefficients, freq_index(pair), ky), table), width)
                    second = spectrum_multiply(second, filter_value(phase(coefficients, freq_index(pair + 16), ky), table), width)
                else:
                    first = fft_entry(first, width)
                    second = fft_entry(second, width)
                low.append(first)
                high.append(second)
            low = dif_stages(low, range(1, 6), inverse, width)
            high = dif_stages(high, range(1, 6), inverse, width)
            for j in range(32):
                writes.append(sample_word(fft_exit(low[j], width), fft_exit(high[j], width)))

    else:
        for row in range(32):
            top = []
            bottom = []
            for f, word in enumerate(reads[16 * row:16 * row + 16]):
                first, second = word_samples(word)
                a, b = butterfly(fft_entry(first, width), fft_entry(second, width), f, True, width)
                top.append(a)
                bottom.append(b)
            top = dif_stages(top, range(2, 6), True, width)
            bottom = dif_stages(bottom, range(2, 6), True, width)
            for k in range(16):
                writes.append(sample_word(fft_exit(top[k], width), fft_exit(bottom[k], width)))

    for k, word in enumerate(writes):
        memory[write_address(pass_number, k)] = word


def engine_sram(pixels, coefficients, table, width):
    memory = load_tile(pixels)
    for pass_number in (1, 2, 3, 4):
        run_pass(memory, pass_number, coefficients, table, width)
    return unload_tile(memory)


# engine by whole 1-d transforms

BITREV5 = np.array([bitrev(j, 5) for j in range(32)])


def _sat_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _round_even_array(values, shift):
    if shift == 0:
        return values
    result = (values + (1 << (shift - 1))) >> shift
    tie = (values & ((1 << shift) - 1)) == 1 << (shift - 1)
    return np.where(tie, result & ~1, result)


def transform_rows(re_part, im_part, inverse, width, enter=True):
    guard = width - 16
    if enter:
        re_part = re_part << guard
        im_part = im_part << guard
    shift = 14 if inverse else 15
    lead = re_part.shape[:-1]
    for stage in range(1, 6):
        span = 16 >> (stage - 1)
        k = np.arange(span) * (1 << (stage - 1))
        tr = np.array(TWIDDLE_COS)[k]
        ti = np.array(TWIDDLE_SIN)[k] * (1 if inverse else -1)
        blocks_re = re_part.reshape(lead + (32 // (2 * span), 2, span))
        blocks_im = im_part.reshape(lead + (32 // (2 * span), 2, span))
        ar, br = blocks_re[..., 0, :], blocks_re[..., 1, :]
        ai, bi = blocks_im[..., 0, :], blocks_im[..., 1, :]
        sum_re = _sat_array(_round_even_array((ar + br) * 16384, shift), width)
        sum_im = _sat_array(_round_even_array((ai + bi) * 16384, shift), width)
        dr = ar - br
        di = ai - bi
        diff_re = _sat_array(_round_even_array(dr * tr - di * ti, shift), width)
        diff_im = _sat_array(_round_even_array(dr * ti + di * tr, shift), width)
        re_part = np.stack([sum_re, diff_re], axis=-2).reshape(lead + (32,))
        im_part = np.stack([sum_im, diff_im], axis=-2).reshape(lead + (32,))
    re_part = re_part[..., BITREV5]
    im_part = im_part[..., BITREV5]
    re_part = _sat_array(_round_even_array(re_part, guard), 16)
    im_part = _sat_array(_round_even_array(im_part, guard), 16)
    return re_part, im_part


def filter_array(coefficients, table):
    fc = np.zeros((32, 32), dtype=np.int64)
    fs = np.zeros((32, 32), dtype=np.int64)
    for row_bin in range(32):
        for column_bin in range(32):
            value = filter_value(phase(coefficients, freq_index(column_bin), freq_index(row_bin)), table)
            fc[row_bin, column_bin], fs[row_bin, column_bin] = value
    return fc, fs


def engine_direct(pixels, coefficients, table, width):
    guard = width - 16
    words = np.array(pixels, dtype=np.int64).reshape(32, 32)
    re_part = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    im_part = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000

    re_part, im_part = transform_rows(re_part, im_part, False, width)
    re_part, im_part = transform_rows(re_part.T, im_part.T, False, width)

    fc, fs = filter_array(coefficients, table)
    product_re = re_part * fc.T - im_part * fs.T
    product_im = re_part * fs.T + im_part * fc.T
    shift = 15 - guard
    re_part = _sat_array((product_re + (1 << (shift - 1))) >> shift, width)
    im_part = _sat_array((product_im + (1 << (shift - 1))) >> shift, width)
    re_part, im_part = transform_rows(re_part, im_part, True, width, enter=False)

    re_part, im_part = transform_rows(re_part.T, im_part.T, True, width)
    out = ((im_part & 0xFFFF) << 16) | (re_part & 0xFFFF)
    return [int(value) for value in out.reshape(1024)]


def engine_float(pixels, coefficients):
    words = np.array(pixels, dtype=np.int64).reshape(32, 32)
    data = (((words & 0xFFFF) ^ 0x8000) - 0x8000) + 1j * ((((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000)
    spectrum = np.fft.fft2(data)
    kx = np.array([freq_index(f) for f in range(32)])
    phi = np.zeros((32, 32))
    for row_bin in range(32):
        for column_bin in range(32):
            phi[row_bin, column_bin] = phase(coefficients, kx[column_bin], kx[row_bin]) / 2.0 ** 32
    return np.fft.ifft2(spectrum * np.exp(2j * np.pi * phi))


# blend

def mix(new, old, index):
    return old + ((BLEND_WEIGHT[index] * (new - old) + (1 << 14)) >> 15)


class Blend:
    def __init__(self):
        self.column_tag = None
        self.column_band = None
        self.row_tags = {}
        self.row_band = {}

    def tile(self, pixels, tuser):
        column = tuser & 0x3F
        row = (tuser >> 6) & 0x3FF
        p = [[unpack_pixel(pixels[32 * y + x]) for x in range(32)] for y in range(32)]

        h = [list(line) for line in p]
        if self.column_tag == (column - 1, row):
            for y in range(32):
                for x in range(8):
                    old = self.column_band[y][x]
                    h[y][x] = (mix(p[y][x][0], old[0], x), mix(p[y][x][1], old[1], x))

        o = [list(line) for line in h]
        if self.row_tags.get(column) == row - 1:
            for y in range(8):
                for x in range(24):
                    old = self.row_band[24 * column + x][y]
                    o[y][x] = (mix(h[y][x][0], old[0], y), mix(h[y][x][1], old[1], y))

        beats = []
        for y in range(24):
            for x in range(24):
                re_part, im_part = o[y][x]
                if sat16(re_part) != re_part or sat16(im_part) != im_part:
                    raise ModelError("blend result outside 16 bits")
                beats.append((pack_pixel(re_part, im_part), tuser, int(y == 23 and x == 23)))

        self.column_tag = (column, row)
        self.column_band = [[p[y][x] for x in range(24, 32)] for y in range(32)]
        self.row_tags[column] = row
        for x in range(24):
            self.row_band[24 * column + x] = [h[y][x] for y in range(24, 32)]
        return beats


# block

REGISTER_CTRL = 0x000
REGISTER_WIDTH = 0x004
READ_ONLY = (0x008, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024)
QUAD_BASE = 0x100
TABLE_BASE = 0x400
COUNTERS = ("RANGE_DROPS", "SHORT_TILES", "LONG_TILES", "TABLE_REFUSED", "TILES_IN", "TILES_OUT")


class Wcc:
    def __init__(self, width=None, engine="sram"):
        self.fft_width = read_fft_width() if width is None else width
        self.engine = engine
        self.stripe_width = 40
        self.quad = [0] * 30
        self.shadow = [0] * 30
        self.commit_pending = False
        self.table = [None] * 256
        self.counters = {name: 0 for name in COUNTERS}
        self.blend = Blend()
        self.outputs = []
        self.tiles = []
        self.input_state = "between"
        self.pixels = None
        self.beat = 0
        self.tile_user = 0
        self.tile_coefficients = None
        self.idle_known = True
        self.busy_known = False

    # a core reset keeps only the tables and forgets the packet in flight, so the next beat
    # taken starts a packet, wherever the source is in its own
    def core_reset(self):
        table = self.table
        outputs = self.outputs
        self.__init__(width=self.fft_width, engine=self.engine)
        self.table = table
        self.outputs = outputs

    # host side
    def ahb_write(self, address, data):
        data &= MASK32
        if address == REGISTER_CTRL:
            if data & 1:
                self.commit_pending = True
            return False
        if address == REGISTER_WIDTH:
            if not 1 <= data <= 40:
                return True
            self.stripe_width = data
            return False
        if address in READ_ONLY:
            return False
        if QUAD_BASE <= address < QUAD_BASE + 4 * 30 and address % 4 == 0:
            self.quad[(address - QUAD_BASE) // 4] = data
            return False
        if TABLE_BASE <= address < TABLE_BASE + 4 * 256 and address % 4 == 0:
            if self.idle_known:
                self.table[(address - TABLE_BASE) // 4] = data
                return False
            if not self.busy_known:
                raise ModelError(f"table write at 0x{address:03x} neither surely idle nor surely busy")
            self.counters["TABLE_REFUSED"] += 1
            return True
        return True

    def wait_idle(self):
        if self.input_state != "between":
            raise ModelError("wait for idle inside an open packet")
        self.idle_known = True
        self.busy_known = False

    def gap(self, cycles):
        if self.input_state == "between":
            self.busy_known = False

    # input stream
    def beat_in(self, data, user, last):
        data &= MASK32
        state = self.input_state
        if state in ("range", "long"):
            if last:
                self.input_state = "between"
            return

        if state == "between":
            self.idle_known = False
            self.busy_known = True
            if self.commit_pending:
                self.shadow = list(self.quad)
                self.commit_pending = False
            if (user & 0x3F) >= self.stripe_width:
                self.counters["RANGE_DROPS"] += 1
                self.input_state = "between" if last else "range"
                return
            self.tile_user = user
            self.tile_coefficients = phase_coefficients(self.shadow, user)
            self.pixels = [0] * 1024
            self.beat = 0
            self.input_state = "tile"

        self.pixels[self.beat] = data
        self.beat += 1
        if self.beat < 1024:
            if last:
                self.counters["SHORT_TILES"] += 1
                self.input_state = "between"
                self._dispatch()
            return
        if last:
            self.input_state = "between"
        else:
            self.counters["LONG_TILES"] += 1
            self.input_state = "long"
        self._dispatch()

    def _dispatch(self):
        self.counters["TILES_IN"] += 1
        if self.engine == "sram":
            result = engine_sram(self.pixels, self.tile_coefficients, self.table, self.fft_width)
        else:
            result = engine_direct(self.pixels, self.tile_coefficients, self.table, self.fft_width)
        self.tiles.append((self.tile_user, list(self.tile_coefficients), self.pixels, result))
        self.outputs.extend(self.blend.tile(result, self.tile_user))
        self.counters["TILES_OUT"] += 1


# command files

END_WORD = 0xF << 60


def beat_command(data, user, last):
    return (0, data & MASK32, user & 0xFFFF, int(last))


def write_command(address, data):
    return (1, address, data & MASK32)


def encode_script(commands, errors):
    lines = []
    for command, error in zip(commands, errors):
        kind = command[0]
        if kind == 0:
            word = (command[3] << 48) | (command[2] << 32) | command[1]
        elif kind == 1:
            word = (1 << 60) | (int(error) << 56) | ((command[1] & 0xFFF) << 32) | command[2]
        elif kind == 2:
            word = 2 << 60
        else:
            word = (3 << 60) | (command[1] & MASK32)
        lines.append(f"{word:016x}")
    lines.append(f"{END_WORD:016x}")
    return "\n".join(lines) + "\n"


def encode_expect(beats):
    lines = [f"{(last << 48) | (user << 32) | data:016x}" for data, user, last in beats]
    lines.append(f"{END_WORD:016x}")
    return "\n".join(lines) + "\n"


def decode_words(text):
    words = []
    for line in text.split("\n"):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != 16:
            raise ModelError(f"bad hex line {line!r}")
        words.append(int(line, 16))
    if not words or words[-1] >> 60 != 0xF:
        raise ModelError("file does not end with a type F word")
    return words[:-1]


def run_commands(model, commands):
    errors = []
    for command in commands:
        kind = command[0]
        if kind == 0:
            model.beat_in(command[1], command[2], command[3])
            errors.append(False)
        elif kind == 1:
            errors.append(model.ahb_write(command[1], command[2]))
        elif kind == 2:
            model.wait_idle()
            errors.append(False)
        elif kind == 3:
            model.gap(command[1])
            errors.append(False)
        else:
            raise ModelError(f"unknown command {command!r}")
    return errors


def run_script(text, width=None, engine="sram"):
    commands = []
    expected_errors = []
    for word in decode_words(text):
        kind = word >> 60
        if kind == 0:
            commands.append((0, word & MASK32, (word >> 32) & 0xFFFF, (word >> 48) & 1))
        elif kind == 1:
            commands.append((1, (word >> 32) & 0xFFF, word & MASK32))
        elif kind == 2:
            commands.append((2,))
        elif kind == 3:
            commands.append((3, word & MASK32))
        else:
            raise ModelError(f"unknown script word {word:016x}")
        expected_errors.append(bool((word >> 56) & 1) if kind == 1 else False)
    model = Wcc(width=width, engine=engine)
    errors = run_commands(model, commands)
    return model, errors, expected_errors
