#!/usr/bin/env python3
# ------------------------------------------------------------------
# mvbf_model.py  Bit-exact reference model of the MVBF slice
# ------------------------------------------------------------------

import math
import os
import re
import sys

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARAMS_FILE = os.path.join(ROOT, "rtl", "mvbf_params.vh")


def read_subarray_len(path=PARAMS_FILE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+integer\s+SUBARRAY_LEN\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: SUBARRAY_LEN not found")
    return int(match.group(1))


SUBARRAY_LEN = read_subarray_len()

ANGLES        = 16
TILE_SAMPLES  = 256
SEGMENT_BEATS = 128
TILE_BEATS    = ANGLES * (SEGMENT_BEATS + 1)
WINDOW_LAST   = 254
RHS           = 1024
ONE           = 65536
MASK32        = 0xFFFFFFFF
ENGINE_BITS   = 24

# Header fields
HEADER_COLUMN_FIRST = 1 << 4
HEADER_FRAME_FIRST  = 1 << 5
HEADER_COLUMN_LAST  = 1 << 6


def subarrays(length):
    return ANGLES - length + 1


def pixel_cycles(length):
    return 10 * length


def matrix_entries(length):
    return length * (length + 1) // 2


# ---- Integer helpers ---------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def shift(value, amount):
    return value >> amount if amount >= 0 else value << -amount


def word_to_sample(word):
    return (signed(word, 16), signed(word >> 16, 16))


def sample_to_word(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits):
    return (signed(word, bits), signed(word >> bits, bits))


def pack_bus(fields, bits):
    bus = 0
    for index, field in enumerate(fields):
        bus |= pack_complex(field, bits) << (2 * bits * index)
    return bus


def unpack_bus(bus, count, bits):
    step = 2 * bits
    return [unpack_complex(bus >> (step * index), bits) for index in range(count)]


# ---- Delay generator ---------------------------------------------

def column_step(dz, cos):
    return ((dz * (16384 + signed(cos, 16))) >> 14) & MASK32


def column_start(z0, x, cos, sin):
    depth   = (z0 * (16384 + signed(cos, 16))) >> 14
    lateral = (signed(x, 32) * signed(sin, 16)) >> 14
    return (depth + lateral) & MASK32


def column_position(x, x0, dx, frame_first):
    if frame_first:
        return x0 & MASK32
    return (x + dx) & MASK32


def delay_fields(delay):
    return delay >> 16, (delay >> 8) & 0xFF


def window_offset(index, base):
    diff = index - base
    if 0 <= diff <= WINDOW_LAST:
        return diff
    return None


# ---- Bank interpolator -------------------------------------------

def interpolate(s0, s1, fraction):
    re = (s0[0] * (256 - fraction) + s1[0] * fraction + 128) >> 8
    im = (s0[1] * (256 - fraction) + s1[1] * fraction + 128) >> 8
    return (re, im)


# ---- Covariance unit ---------------------------------------------

def mean_gain(length):
    count = subarrays(length)
    return (2 ** 21 + count) // (2 * count)


def covariance(y, load, length):
    count = subarrays(length)

    # Lag products
    lags = []
    for lag in range(length):
        products = []
        for k in range(ANGLES - lag):
            a, b = y[k + lag], y[k]
            products.append((a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1]))
        lags.append(products)

    # Window sums
    matrix = [[None] * length for _ in range(length)]
    for lag in range(length):
        for j in range(length - lag):
            window = lags[lag][j:j + count]
            matrix[j + lag][j] = [sum(p[0] for p in window), sum(p[1] for p in window)]
    sums = [(sum(y[m + i][0] for m in range(count)), sum(y[m + i][1] for m in range(count)))
            for i in range(length)]

    # Diagonal loading
    trace = sum(matrix[j][j][0] for j in range(length))
    loading = (trace * load) >> 16
    for j in range(length):
        matrix[j][j][0] += loading
    loaded = trace + length * loading

    # Block exponent
    exponent = loaded.bit_length() - 16
    a = [[(shift(matrix[i][j][0], exponent), shift(matrix[i][j][1], exponent))
          for j in range(i + 1)] for i in range(length)]

    gain = mean_gain(length)
    z = [((s[0] * gain + 2 ** 15) >> 16, (s[1] * gain + 2 ** 15) >> 16) for s in sums]
    return a, z


def pack_matrix(a):
    return pack_bus([a[i][j] for i in range(len(a)) for j in range(i + 1)], 24)


def unpack_matrix(bus, length):
    entries = unpack_bus(bus, matrix_entries(length), 24)
    return [[entries[i * (i + 1) // 2 + j] for j in range(i + 1)] for i in range(length)]


# ---- Reciprocal square root --------------------------------------

def _table_entry(index):
    # floor(2^16 / sqrt((i + 64.5) / 64) + 0.5) in integers, so no float rounding can move it
    root = math.isqrt(2 ** 41 // (2 * index + 129))
    return (root + 1) // 2


RSQRT_TABLE = [_table_entry(index) for index in range(192)]
RSQRT_MAX   = 2 ** 23 - 1


def rsqrt(value):
    value = max(value, 1)
    if value > RSQRT_MAX:
        raise ValueError(f"rsqrt input {value} exceeds 24 bits")
    lead = value.bit_length() - 1
    left = 22 - lead
    left += left & 1
    mantissa = value << left

    y0 = RSQRT_TABLE[(mantissa >> 16) - 64]
    t  = (y0 * y0) >> 16
    q  = (mantissa * t) >> 22
    y1 = (y0 * (3 * 2 ** 16 - q)) >> 17

    result = shift(y1, -((left - 6) // 2))
    return min(result, RSQRT_MAX)


# ---- Factorization engine ----------------------------------------

def mac(acc, a, b, conj, subtract):
    b_im = -b[1] if conj else b[1]
    p_re = a[0] * b[0] - a[1] * b_im
    p_im = a[0] * b_im + a[1] * b[0]
    if subtract:
        p_re, p_im = -p_re, -p_im
    return (sat(acc[0] + ((p_re + 2 ** 15) >> 16), ENGINE_BITS),
            sat(acc[1] + ((p_im + 2 ** 15) >> 16), ENGINE_BITS))


def scale(a, r):
    return (sat((a[0] * r[0] + 2 ** 15) >> 16, ENGINE_BITS),
            sat((a[1] * r[0] + 2 ** 15) >> 16, ENGINE_BITS))


def rsqrt_op(a):
    return (rsqrt(a[0]), 0)


def engine(a, trace=None):
    length = len(a)

    # Cholesky
    g = [[None] * length for _ in range(length)]
    r = [None] * length
    for j in range(length):
        acc = a[j][j]
        for k in range(j):
            acc = mac(acc, g[j][k], g[j][k], True, True)
        r[j] = rsqrt_op(acc)
        for i in range(j + 1, length):
            acc = a[i][j]
            for k in range(j):
                acc = mac(acc, g[i][k], g[j][k], True, True)
            g[i][j] = scale(acc, r[j])

    # Forward solve
    u = [None] * length
    for i in range(length):
        acc = (RHS, 0)
        for k in range(i):
            acc = mac(acc, g[i][k], u[k], False, True)
        u[i] = scale(acc, r[i])

    # Back solve
    v = [None] * length
    for i in reversed(range(length)):
        acc = u[i]
        for k in range(i + 1, length):
            acc = mac(acc, v[k], g[k][i], True, True)
        v[i] = scale(acc, r[i])

    # Normalization
    acc = v[length - 1]
    for i in reversed(range(length - 1)):
        acc = mac(acc, v[i], (ONE, 0), False, False)
    rs = rsqrt_op(acc)
    q = mac((0, 0), rs, rs, False, False)
    w = [scale(v[i], q) for i in range(length)]

    if trace is not None:
        trace.update(g=g, r=r, u=u, v=v, sum=acc, rs=rs, q=q, w=w)
    return w


# ---- Weight apply ------------------------------------------------

def weight_apply(w, z):
    re = sum(wi[0] * zi[0] + wi[1] * zi[1] for wi, zi in zip(w, z))
    im = sum(wi[0] * zi[1] - wi[1] * zi[0] for wi, zi in zip(w, z))
    return (sat((re + 2 ** 19) >> 20, 16), sat((im + 2 ** 19) >> 20, 16))


def pixel_datapath(y, load, length):
    a, z = covariance(y, load, length)
    w = engine(a)
    return weight_apply(w, z), w


# ---- Sample packer -----------------------------------------------

class Tile:
    def __init__(self, header):
        self.column_first = bool(header & (HEADER_COLUMN_FIRST | HEADER_FRAME_FIRST))
        self.frame_first  = bool(header & HEADER_FRAME_FIRST)
        self.column_last  = bool(header & HEADER_COLUMN_LAST)
        self.bases        = [0] * ANGLES
        self.samples      = [[(0, 0)] * TILE_SAMPLES for _ in range(ANGLES)]
        self.bad          = False
        self.loaded       = False
        self.pixel_count  = 0


class SamplePacker:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "idle"
        self.tile = None
        self.angle = 0
        self.count = 0
        self.expect_header = True

    def _open(self, data):
        self.tile = Tile(data)
        self.tile.bases[0] = (data >> 16) & 0xFFFF
        self.state = "tile"
        self.angle = 0
        self.count = 0
        self.expect_header = False

    def _close(self, bad):
        tile = self.tile
        tile.bad = bad
        self.tile = None
        self.state = "idle"
        return tile

    def beat(self, tuser, tlast, data):
        done = []
        angle = data & 0xF

        # An angle 0 header always begins a tile
        if tuser and angle == 0:
            if self.state == "tile":
                done.append(self._close(True))
            self._open(data)
            if tlast:
                done.append(self._close(True))
            return done

        if self.state != "tile":
            return done

        if self.expect_header:
            if not tuser or angle != self.angle or tlast:
                done.append(self._close(True))
                return done
            self.tile.bases[angle] = (data >> 16) & 0xFFFF
            self.expect_header = False
            self.count = 0
            return done

        if tuser:
            done.append(self._close(True))
            return done

        samples = self.tile.samples[self.angle]
        samples[2 * self.count] = word_to_sample(data)
        samples[2 * self.count + 1] = word_to_sample(data >> 32)
        self.count += 1

        if self.angle == ANGLES - 1 and self.count == SEGMENT_BEATS:
            done.append(self._close(not tlast))
        elif tlast:
            done.append(self._close(True))
        elif self.count == SEGMENT_BEATS:
            self.angle += 1
            self.expect_header = True
        return done


# ---- Register file -----------------------------------------------

REG_ID            = 0x00
REG_CONTROL       = 0x01
REG_STATUS        = 0x02
REG_TILE_PIXELS   = 0x03
REG_LOAD_FRAC     = 0x04
REG_Z0            = 0x05
REG_DZ            = 0x06
REG_X0            = 0x07
REG_DX            = 0x08
REG_WINDOW_MISSES = 0x09
REG_BAD_TILES     = 0x0A
REG_COS           = 0x10
REG_SIN           = 0x20

# address: (mask, reset value)
STAGED_REGISTERS = {
    REG_TILE_PIXELS: (0x000000FF, 0x00000040),
    REG_LOAD_FRAC:   (0x0000FFFF, 0x00000100),
    REG_Z0:          (0xFFFFFFFF, 0x00000000),
    REG_DZ:          (0xFFFFFFFF, 0x00010000),
    REG_X0:          (0xFFFFFFFF, 0x00000000),
    REG_DX:          (0xFFFFFFFF, 0x00000000),
}
for _angle in range(ANGLES):
    STAGED_REGISTERS[REG_COS + _angle] = (0x0000FFFF, 0x00004000)
    STAGED_REGISTERS[REG_SIN + _angle] = (0x0000FFFF, 0x00000000)


class RegisterFile:
    def __init__(self, length):
        self.length = length
        self.reset()

    def reset(self):
        self.staged = {addr: value for addr, (_, value) in STAGED_REGISTERS.items()}
        self.active = dict(self.staged)
        self.commit_pending = False
        self.bad_tile = False
        self.window_misses = 0
        self.bad_tiles = 0

    def read(self, addr):
        if addr == REG_ID:
            return 0x4D560100 | self.length
        if addr == REG_STATUS:
            return int(self.commit_pending) | (int(self.bad_tile) << 1)
        if addr == REG_WINDOW_MISSES:
            return self.window_misses
        if addr == REG_BAD_TILES:
            return self.bad_tiles
        return self.staged.get(addr, 0)

    def write(self, addr, data):
        if addr == REG_CONTROL:
            if data & 1:
                self.commit_pending = True
        elif addr == REG_STATUS:
            if data & 2:
                self.bad_tile = False
        elif addr == REG_WINDOW_MISSES:
            self.window_misses = 0
        elif addr == REG_BAD_TILES:
            self.bad_tiles = 0
        elif addr in STAGED_REGISTERS:
            self.staged[addr] = data & STAGED_REGISTERS[addr][0]

    def frame_start(self):
        loaded = self.commit_pending
        if loaded:
            self.active = dict(self.staged)
            self.commit_pending = False
        return loaded

    def count_misses(self, count):
        self.window_misses = (self.window_misses + count) & 0xFFFF

    def count_bad_tile(self):
        self.bad_tiles = (self.bad_tiles + 1) & 0xFFFF
        self.bad_tile = True

    def tile_pixels(self):
        return self.active[REG_TILE_PIXELS] or 256


# ---- Slice -------------------------------------------------------

class PixelRecord:
    def __init__(self, tile, index, delays, y, w, value, first, last):
        self.tile   = tile
        self.index  = index
        self.delays = delays
        self.y      = y
        self.w      = w
        self.value  = value
        self.first  = first
        self.last   = last

    @property
    def word(self):
        return sample_to_word(self.value)


class Slice:
    def __init__(self, length=None, observer=None):
        self.length = length or SUBARRAY_LEN
        self.observer = observer
        self.registers = RegisterFile(self.length)
        self.packer = SamplePacker()
        self.pixels = []
        self._reset_delay()

    def _reset_delay(self):
        self.x = 0
        self.delays = [0] * ANGLES
        self.steps = [0] * ANGLES

    def core_reset(self):
        self.registers.reset()
        self.packer.reset()
        self._reset_delay()

    def beat(self, tuser, tlast, data):
        tiles = self.packer.beat(tuser, tlast, data)
        for tile in tiles:
            if tile.bad:
                self.registers.count_bad_tile()
            self.process_tile(tile)
        return tiles

    def process_tile(self, tile):
        registers = self.registers
        tile.loaded = tile.frame_first and registers.frame_start()
        active = registers.active
        count = registers.tile_pixels()
        tile.pixel_count = count
        load = active[REG_LOAD_FRAC]

        # Column start
        if tile.column_first:
            self.x = column_position(self.x, active[REG_X0], active[REG_DX], tile.frame_first)
            for a in range(ANGLES):
                cos = active[REG_COS + a]
                sin = active[REG_SIN + a]
                self.steps[a] = column_step(active[REG_DZ], cos)
                self.delays[a] = column_start(active[REG_Z0], self.x, cos, sin)

        records = []
        for j in range(count):
            delays = list(self.delays)

            # Window and interpolation
            y = [(0, 0)] * ANGLES
            if not tile.bad:
                misses = 0
                for a in range(ANGLES):
                    index, fraction = delay_fields(delays[a])
                    diff = window_offset(index, tile.bases[a])
                    if diff is None:
                        misses += 1
                    else:
                        samples = tile.samples[a]
                        y[a] = interpolate(samples[diff], samples[diff + 1], fraction)
                registers.count_misses(misses)

            if tile.bad:
                value, w = (0, 0), None
            else:
                value, w = pixel_datapath(y, load, self.length)

            first = tile.frame_first and j == 0
            last = tile.column_last and j == count - 1
            record = PixelRecord(tile, j, delays, y, w, value, first, last)
            records.append(record)
            if self.observer is not None:
                self.observer(record)

            self.delays = [(d + s) & MASK32 for d, s in zip(self.delays, self.steps)]

        self.pixels.extend(records)
        return records


# ---- Bench scenario ----------------------------------------------

# Registers whose value depends on how far the pixels have got
COUNTING_REGISTERS = (REG_STATUS, REG_WINDOW_MISSES, REG_BAD_TILES)


class StimulusError(Exception):
    pass


class Session:
    """Drives one bench scenario and records the .stim and .expect items."""

    def __init__(self, length=None):
        self.slice = Slice(length)
        self.stim = []
        self.expect = []
        self.notes = []
        self._restart()

    def _restart(self):
        self.received = 0
        self.confirmed = 0
        self.frame_first_pixel = 0
        self.loaded_first_pixel = 0

    # Stream
    def beat(self, tuser, tlast, data):
        self.stim.append(f"B {tuser:d} {tlast:d} {data:016x}")
        position = self.received
        for tile in self.slice.beat(tuser, tlast, data):
            if tile.frame_first:
                self.frame_first_pixel = position + 1
                if tile.loaded:
                    self.loaded_first_pixel = position + 1
            position += tile.pixel_count
        for record in self.slice.pixels:
            self.expect.append(f"P {record.first:d} {record.last:d} {record.word:08x}")
        self.received += len(self.slice.pixels)
        self.slice.pixels = []

    def beats(self, items):
        for tuser, tlast, data in items:
            self.beat(tuser, tlast, data)

    # Register port
    def write(self, addr, data):
        if addr == REG_CONTROL and data & 1:
            if self.slice.packer.state == "tile":
                raise StimulusError("commit inside a tile")
            if self.confirmed < self.frame_first_pixel:
                raise StimulusError("commit before the last frame start is confirmed by S")
        if addr in STAGED_REGISTERS and self.confirmed < self.loaded_first_pixel:
            raise StimulusError("staged write before the committed frame start is confirmed by S")
        if addr in COUNTING_REGISTERS and self.confirmed < self.received:
            raise StimulusError(f"write of {addr:02x} before every pixel is confirmed by S")
        self.slice.registers.write(addr, data)
        if addr == REG_CONTROL and data == 1:
            self.stim.append("C")
        else:
            self.stim.append(f"W {addr:02x} {data:08x}")

    def commit(self):
        self.write(REG_CONTROL, 1)

    def read(self, addr, expected=None):
        if addr in COUNTING_REGISTERS and self.confirmed < self.received:
            raise StimulusError(f"read of {addr:02x} before every pixel is confirmed by S")
        value = self.slice.registers.read(addr)
        if expected is not None and expected != value:
            raise StimulusError(f"R {addr:02x}: stimulus {expected:08x}, model {value:08x}")
        self.stim.append(f"R {addr:02x} {value:08x}")
        return value

    def wait(self, count=None):
        if count is None:
            count = self.received
        if count > self.received:
            raise StimulusError(f"S {count} waits for later stimulus ({self.received} so far)")
        self.stim.append(f"S {count}")
        self.confirmed = max(self.confirmed, count if count else self.received)

    def core_reset(self, cycles, stall=0):
        """A core reset of the given cycles. With stall, the bench first holds
        m_axis_tready low for that many core cycles and keeps it low through
        the reset; the pixels expected are the same."""
        if stall < 0:
            raise StimulusError(f"X core {cycles}: stall {stall} below zero")
        self.stim.append(f"X core {cycles} {stall}" if stall else f"X core {cycles}")
        self.expect.append("X core")
        self.slice.core_reset()
        self._restart()

    def note(self, name, value):
        self.notes.append(f"N {name} {value}")

    def comment(self, text):
        self.stim.append(f"# {text}")


def run_stim(lines, length=None):
    """Runs .stim lines through the model and returns the .expect items."""
    session = Session(length)
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        kind = fields[0]
        try:
            if kind == "B":
                session.beat(int(fields[1]), int(fields[2]), int(fields[3], 16))
            elif kind == "W":
                session.write(int(fields[1], 16), int(fields[2], 16))
            elif kind == "C":
                session.commit()
            elif kind == "R":
                session.read(int(fields[1], 16), int(fields[2], 16))
            elif kind == "S":
                session.wait(int(fields[1]))
            elif kind == "X" and fields[1] == "core":
                session.core_reset(int(fields[2]), int(fields[3]) if len(fields) > 3 else 0)
            else:
                raise StimulusError(f"unknown item '{text}'")
        except (StimulusError, IndexError, ValueError) as error:
            raise StimulusError(f"line {number}: {error}") from None
    return session.expect


def read_items(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.lstrip().startswith("#")]


def main(argv):
    if len(argv) < 2:
        print("usage: mvbf_model.py RUN.stim [...]", file=sys.stderr)
        return 2
    failed = 0
    for path in argv[1:]:
        with open(path) as handle:
            expect = run_stim(handle.readlines())
        reference = os.path.splitext(path)[0] + ".expect"
        stored = [item for item in read_items(reference) if not item.startswith("N ")]
        name = os.path.basename(os.path.splitext(path)[0])
        if stored == expect:
            print(f"MODEL PASS {name} {sum(item.startswith('P') for item in expect)} pixels")
        else:
            failed += 1
            mismatch = next((n for n, (a, b) in enumerate(zip(stored, expect)) if a != b),
                            min(len(stored), len(expect)))
            print(f"MODEL FAIL {name} first difference at item {mismatch}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
