# ============================================================================
# rsp_model.py    Bit-exact reference model of the signal path
# ============================================================================

import math

POINTS = 512
STAGES = 9
PEAK_LIMIT = 64

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ADDR_CTRL           = 0x004
ADDR_SCALE          = 0x020
ADDR_CFAR_FACTOR    = 0x024
ADDR_CFAR_FLOOR     = 0x028
ADDR_RANGE_BIN      = 0x02C
ADDR_RANGE_PHASE    = 0x030
ADDR_VELOCITY_BIN   = 0x034
ADDR_VELOCITY_PHASE = 0x038
ADDR_AZIMUTH_GAIN   = 0x03C
ADDR_WINDOW         = 0x400

STATUS_DONE             = 1 << 0
STATUS_OVERRUN          = 1 << 1
STATUS_EARLY_START      = 1 << 2
STATUS_EXCESS           = 1 << 3
STATUS_FFT_OVERFLOW     = 1 << 4
STATUS_PEAKS_A_OVERFLOW = 1 << 5
STATUS_PEAKS_B_OVERFLOW = 1 << 6

TAG_RAMP_B = 1 << 0
TAG_FIRST  = 1 << 1

CONFIG_FIELDS = {
    ADDR_SCALE:          ("scale",          9,  False),
    ADDR_CFAR_FACTOR:    ("cfar_factor",    8,  False),
    ADDR_CFAR_FLOOR:     ("cfar_floor",     17, False),
    ADDR_RANGE_BIN:      ("range_bin",      16, True),
    ADDR_RANGE_PHASE:    ("range_phase",    16, True),
    ADDR_VELOCITY_BIN:   ("velocity_bin",   16, True),
    ADDR_VELOCITY_PHASE: ("velocity_phase", 16, True),
    ADDR_AZIMUTH_GAIN:   ("azimuth_gain",   16, True),
}

RESET_CONFIG = {
    "scale":          0x1FF,
    "cfar_factor":    0x30,
    "cfar_floor":     0x100,
    "range_bin":      0,
    "range_phase":    0,
    "velocity_bin":   0,
    "velocity_phase": 0,
    "azimuth_gain":   0,
}

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat16(value):
    return saturate(value, 16)[0]


def bitrev9(n):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((n >> bit) & 1)
    return result


def parity(point):
    return bin(point).count("1") & 1


def pack_complex(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_complex(word):
    return signed(word >> 16, 16), signed(word, 16)

# ----------------------------------------------------------------------------
# Configuration and window
# ----------------------------------------------------------------------------

class Registers:

    def __init__(self):
        self.config = dict(RESET_CONFIG)
        self.window = [0] * 256
        self.run = 0

    def write(self, addr, data):
        if ADDR_WINDOW <= addr < ADDR_WINDOW + 4 * 256:
            self.window[(addr - ADDR_WINDOW) >> 2] = data & 0xFFFF
        elif addr in CONFIG_FIELDS:
            name, width, is_signed = CONFIG_FIELDS[addr]
            value = data & ((1 << width) - 1)
            self.config[name] = signed(value, width) if is_signed else value
        elif addr == ADDR_CTRL:
            self.run = data & 1
        else:
            raise ValueError("no model of APB write to 0x%03X" % addr)


def window_coefficient(window, step):
    if step < 256:
        return window[step]
    return window[511 - step]


def apply_window(x, w):
    return (x * w + (1 << 15)) >> 16

# ----------------------------------------------------------------------------
# Spectrum buffer
# ----------------------------------------------------------------------------

# Point p lives in bank parity(p) at row p[8:1].
class Buffer:

    def __init__(self):
        self.banks = [[0] * 256, [0] * 256]

    def write_point(self, point, word):
        self.banks[parity(point)][point >> 1] = word

    def read_point(self, point):
        return self.banks[parity(point)][point >> 1]

    def points(self):
        return [unpack_complex(self.read_point(p)) for p in range(POINTS)]

# ----------------------------------------------------------------------------
# Input unit
# ----------------------------------------------------------------------------

def split_sample(data):
    return (signed(data >> 48, 16), signed(data >> 32, 16),
            signed(data >> 16, 16), signed(data, 16))


# Words are taken as if every one arrives at least 4 cycles after the last and
# processing ends before the next measurement, so OVERRUN is never set here.
class InputUnit:

    def __init__(self, registers):
        self.registers = registers
        self.status = 0
        self.drop_count = 0
        self.open = False
        self.measurements = []

    def drop(self, cause):
        self.status |= cause
        self.drop_count = min(self.drop_count + 1, 0xFFFF)

    def start(self):
        self.open = True
        self.steps = [0, 0]
        self.buffers = [Buffer() for _ in range(4)]
        self.config = dict(self.registers.config)

    def word(self, tag, data):
        if not self.registers.run:
            return

        if tag & TAG_FIRST:
            if self.open:
                self.status |= STATUS_EARLY_START
            self.start()
        elif not self.open:
            self.drop(STATUS_EXCESS)
            return

        ramp = tag & TAG_RAMP_B
        step = self.steps[ramp]
        if step >= POINTS:
            self.drop(STATUS_EXCESS)
            return

        w = window_coefficient(self.registers.window, step)
        i0, q0, i1, q1 = split_sample(data)
        point = bitrev9(step)
        self.buffers[2 * ramp].write_point(
            point, pack_complex(apply_window(i0, w), apply_window(q0, w)))
        self.buffers[2 * ramp + 1].write_point(
            point, pack_complex(apply_window(i1, w), apply_window(q1, w)))
        self.steps[ramp] = step + 1

        if self.steps == [POINTS, POINTS]:
            self.open = False
            self.measurements.append((self.buffers, self.config))

# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

TWIDDLE_RE = [math.floor(32767 * math.cos(2 * math.pi * k / 512) + 0.5)
              for k in range(256)]
TWIDDLE_IM = [-math.floor(32767 * math.sin(2 * math.pi * k / 512) + 0.5)
              for k in range(256)]


def butterfly(a, b, k, halve):
    ar, ai = a
    br, bi = b
    wr = TWIDDLE_RE[k]
    wi = TWIDDLE_IM[k]

    pr = br * wr - bi * wi
    pi = br * wi + bi * wr
    tr = (pr + (1 << 14)) >> 15
    ti = (pi + (1 << 14)) >> 15

    results = [ar + tr, ai + ti, ar - tr, ai - ti]
    if halve:
        results = [(v + 1) >> 1 for v in results]

    overflow = False
    for index, value in enumerate(results):
        results[index], clipped = saturate(value, 16)
        overflow |= clipped
    return (results[0], results[1]), (results[2], results[3]), overflow


def fft_operands(stage):
    span = 1 << stage
    for group in range(POINTS // (2 * span)):
        for j in range(span):
            top = group * 2 * span + j
            yield top, top + span, j << (8 - stage)


def fft(buffer, scale):
    overflow = False
    for stage in range(STAGES):
        halve = (scale >> stage) & 1
        for top, bot, k in fft_operands(stage):
            a = unpack_complex(buffer.read_point(top))
            b = unpack_complex(buffer.read_point(bot))
            top_word, bot_word, clipped = butterfly(a, b, k, halve)
            buffer.write_point(top, pack_complex(*top_word))
            buffer.write_point(bot, pack_complex(*bot_word))
            overflow |= clipped
    return overflow

# ----------------------------------------------------------------------------
# CFAR
# ----------------------------------------------------------------------------

def magnitude(z):
    big = max(abs(z[0]), abs(z[1]))
    small = min(abs(z[0]), abs(z[1]))
    return big + (small >> 1)


def cells(spectrum0, spectrum1):
    return [magnitude(spectrum0[k]) + magnitude(spectrum1[k])
            for k in range(POINTS)]


def reference_sum(m, k):
    total = 0
    for offset in range(3, 19):
        total += m[(k - offset) % POINTS] + m[(k + offset) % POINTS]
    return total


def is_peak(m, k, factor, floor):
    if 8 * m[k] <= factor * (reference_sum(m, k) >> 5):
        return False
    if m[k] < floor:
        return False
    return m[k] > m[(k - 1) % POINTS] and m[k] >= m[(k + 1) % POINTS]


def cfar(spectrum0, spectrum1, factor, floor):
    m = cells(spectrum0, spectrum1)
    found = [k for k in range(POINTS) if is_peak(m, k, factor, floor)]
    peaks = [(k, m[k]) for k in found[:PEAK_LIMIT]]
    return peaks, len(found) > PEAK_LIMIT


# ----------------------------------------------------------------------------
# Pairing
# ----------------------------------------------------------------------------

def pair(bins_a, bins_b):
    free_a = sorted(bins_a)
    free_b = set(bins_b)
    pairs = []

    # Equal bins
    for a in list(free_a):
        if a in free_b:
            pairs.append((a, a))
            free_a.remove(a)
            free_b.remove(a)

    # Neighbours
    for a in free_a:
        for b in ((a - 1) % POINTS, (a + 1) % POINTS):
            if b in free_b:
                pairs.append((a, b))
                free_b.remove(b)
                break
    return pairs

# ----------------------------------------------------------------------------
# Phase differences and CORDIC
# ----------------------------------------------------------------------------

def conjugate_product(u, v):
    return u[0] * v[0] + u[1] * v[1], u[1] * v[0] - u[0] * v[1]


def phase_products(x0a, x1a, x0b, x1b):
    ab0 = conjugate_product(x0a, x0b)
    ab1 = conjugate_product(x1a, x1b)
    ch0 = conjugate_product(x0a, x1a)
    ch1 = conjugate_product(x0b, x1b)
    z_ab = (ab0[0] + ab1[0], ab0[1] + ab1[1])
    z_ch = (ch0[0] + ch1[0], ch0[1] + ch1[1])
    return z_ab, z_ch


def normalize(z):
    re, im = z
    limit = 1 << 21
    shift = 0
    while not (-limit <= re >> shift < limit and -limit <= im >> shift < limit):
        shift += 1
    return re >> shift, im >> shift


CORDIC_ANGLES = [math.floor(math.atan(2.0 ** -i) * 2 ** 15 / math.pi + 0.5)
                 for i in range(16)]


# x and y peak at 4,883,997 from a normalized start, so 24-bit signed
# registers hold them.
def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 15

    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return z & 0xFFFF


def phase(z):
    return cordic(*normalize(z))

# ----------------------------------------------------------------------------
# Solver and target word
# ----------------------------------------------------------------------------

def half_bin(a, b):
    d = signed((b - a) % POINTS, 9)
    if d not in (-1, 0, 1):
        raise ValueError("pair %d, %d is not adjacent" % (a, b))
    h = 2 * a + d
    return h if h < 512 else h - 1024


# The binary angles enter the solver as signed 16-bit values (-pi to pi).
def solve(config, a, b, phase_ab, phase_ch):
    hs = half_bin(a, b)
    ab = signed(phase_ab, 16)
    ch = signed(phase_ch, 16)
    range_value = sat16(
        (config["range_bin"] * hs + config["range_phase"] * ab) >> 12)
    velocity = sat16(
        (config["velocity_bin"] * hs + config["velocity_phase"] * ab) >> 12)
    azimuth = sat16((config["azimuth_gain"] * ch) >> 14)
    return range_value, velocity, azimuth


def target_word(range_value, velocity, azimuth, a, index, last):
    return (((range_value & 0xFFFF) << 48) | ((velocity & 0xFFFF) << 32)
            | ((azimuth & 0xFFFF) << 16) | ((a & 0x1FF) << 7)
            | ((index & 0x3F) << 1) | (1 if last else 0))

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

class Result:
    pass


def process(buffers, config):
    result = Result()
    result.config = config
    status = 0

    # FFT on ch0a, ch1a, ch0b, ch1b
    for buffer in buffers:
        if fft(buffer, config["scale"]):
            status |= STATUS_FFT_OVERFLOW
    spectra = [buffer.points() for buffer in buffers]
    result.spectra = spectra

    # Detection
    peaks_a, overflow_a = cfar(spectra[0], spectra[1],
                               config["cfar_factor"], config["cfar_floor"])
    peaks_b, overflow_b = cfar(spectra[2], spectra[3],
                               config["cfar_factor"], config["cfar_floor"])
    if overflow_a:
        status |= STATUS_PEAKS_A_OVERFLOW
    if overflow_b:
        status |= STATUS_PEAKS_B_OVERFLOW
    result.peaks_a = peaks_a
    result.peaks_b = peaks_b

    # Pairing
    result.pairs = pair([k for k, _ in peaks_a], [k for k, _ in peaks_b])

    # Angles, solver, packing
    result.targets = []
    result.details = []
    for index, (a, b) in enumerate(result.pairs):
        z_ab, z_ch = phase_products(spectra[0][a], spectra[1][a],
                                    spectra[2][b], spectra[3][b])
        phase_ab = phase(z_ab)
        phase_ch = phase(z_ch)
        values = solve(config, a, b, phase_ab, phase_ch)
        last = index == len(result.pairs) - 1
        result.targets.append(target_word(*values, a, index, last))
        result.details.append((a, b, phase_ab, phase_ch) + values)

    result.status = status | STATUS_DONE
    return result


def run(apb_writes, samples):
    registers = Registers()
    for addr, data in apb_writes:
        registers.write(addr, data)

    unit = InputUnit(registers)
    for tag, data in samples:
        unit.word(tag, data)

    results = [process(buffers, config)
               for buffers, config in unit.measurements]
    status = unit.status
    for result in results:
        status |= result.status
    return results, status, unit.drop_count
