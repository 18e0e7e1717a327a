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

# ----------------------------------------------------------------------------
# Back-end timing
# ----------------------------------------------------------------------------

# Cycle rules of pairing, CORDIC, solver and target output, from the pairing
# start to the last target word, with tgt_ready held high. Only control state
# is kept, since no data value moves a cycle.

PAIR_IDLE, PAIR_PASS1, PAIR_DRAIN, PAIR_PASS2, PAIR_FINISH = range(5)

LIST_READ_CYCLES = 3
POINT_READ_CYCLES = 3
QUEUE_ENTRIES = 4
CORDIC_LAST_STEP = 31
CORDIC_CH_STEP = 16
CORDIC_RELEASE_STEP = 23
ROTATIONS = 16
SOLVER_LAST_STEP = 9
TARGET_LIST_ENTRIES = 64
SKID_CREDITS = 2


class ListReader:

    def __init__(self, bins):
        self.bins = list(bins)
        self.length = 0
        self.remain = 0
        self.issued = 0
        self.read_en = False
        self.read_addr = 0
        self.flight = [None] * LIST_READ_CYCLES
        self.last_pending = False
        self.queue = [0] * QUEUE_ENTRIES
        self.count = 0
        self.has_bin0 = False
        self.has_bin511 = False

    def busy(self):
        return self.read_en or any(f is not None for f in self.flight)


class PairingTiming:

    def __init__(self, bins_a, bins_b):
        self.lists = [ListReader(bins_a), ListReader(bins_b)]
        self.phase = PAIR_IDLE
        self.prior_valid = False
        self.prior_a = 0
        self.claim_valid = False
        self.claim_b = 0
        self.claimed_bin0 = False
        self.claimed_bin511 = False
        self.found_valid = False
        self.out_loaded = False
        self.out_full = False
        self.point_read = False
        self.point_flight = [False] * POINT_READ_CYCLES
        self.pair_total = 0
        self.done = False

    def pair_valid(self):
        return self.out_full and (self.found_valid or self.phase == PAIR_FINISH)

    def pair_last(self):
        return not self.found_valid

    # One search step on the queue heads
    def search(self, found_free):
        a, b = self.lists
        head = [a.queue[0], b.queue[0]]
        second = [a.queue[1], b.queue[1]]
        head_ready = [a.count != 0, b.count != 0]
        second_ready = [a.count > 1, b.count > 1]
        head_left = [a.remain != 0, b.remain != 0]
        second_left = [a.remain > 1, b.remain > 1]

        pop = [False, False]
        found_load = False
        next_b = head[1]
        pass_end = False

        if self.phase == PAIR_PASS1:
            if not head_left[0] or not head_left[1]:
                pass_end = True
            elif head_ready[0] and head_ready[1]:
                if head[0] == head[1]:
                    if found_free:
                        found_load = True
                        pop = [True, True]
                elif head[0] < head[1]:
                    pop[0] = True
                else:
                    pop[1] = True

        elif self.phase == PAIR_PASS2:
            bin_a = head[0]
            window_a = head_ready[0] and (second_ready[0] or not second_left[0])
            b_behind = head_left[1] and head[1] + 1 < bin_a
            b_below = head_left[1] and head[1] + 1 == bin_a
            window_b = (not head_left[1]
                        or (head_ready[1] and (b_behind or not b_below
                                               or second_ready[1]
                                               or not second_left[1])))
            b_equal = ((head_left[1] and head[1] == bin_a)
                       or (b_below and second_left[1] and second[1] == bin_a))
            below_in_b = b_below or (bin_a == 0 and b.has_bin511)
            below_in_a = ((self.prior_valid and self.prior_a + 1 == bin_a)
                          or (bin_a == 0 and a.has_bin511))
            below_claimed = self.claim_valid and self.claim_b + 1 == bin_a
            above_in_b = ((head_left[1] and head[1] == bin_a + 1)
                          or (b_below and second_left[1]
                              and second[1] == bin_a + 1)
                          or (bin_a == 511 and b.has_bin0))
            above_in_a = ((second_left[0] and second[0] == bin_a + 1)
                          or (bin_a == 511 and a.has_bin0))
            above_claimed = ((bin_a == 510 and self.claimed_bin511)
                             or (bin_a == 511 and self.claimed_bin0))
            take_below = (not b_equal and below_in_b and not below_in_a
                          and not below_claimed)
            take_above = (not b_equal and not take_below and above_in_b
                          and not above_in_a and not above_claimed)

            next_b = (bin_a + (-1 if take_below else 1)) % POINTS
            if not head_left[0]:
                pass_end = True
            elif window_a and window_b:
                if b_behind:
                    pop[1] = True
                elif not (take_below or take_above) or found_free:
                    pop[0] = True
                    found_load = take_below or take_above

        return pop, found_load, next_b, pass_end

    def clock(self, start, pair_ready):
        handoff = self.found_valid and not self.out_loaded
        found_free = not self.found_valid or handoff
        pop, found_load, next_b, pass_end = self.search(found_free)
        accept = self.pair_valid() and pair_ready
        drained = not any(r.busy() for r in self.lists)
        handover = self.phase == PAIR_DRAIN and drained
        found_total = self.pair_total + int(self.found_valid)
        pass1_complete = found_total in (self.lists[0].length,
                                         self.lists[1].length)
        head_a = self.lists[0].queue[0]
        searching = self.phase in (PAIR_PASS1, PAIR_PASS2)

        # List readers and queues
        for index, r in enumerate(self.lists):
            arrive = r.flight[-1]
            push = arrive is not None and not r.last_pending
            occupancy = (r.count + int(r.read_en)
                         + sum(f is not None for f in r.flight))
            read_next = (searching and r.issued != r.length
                         and occupancy < (5 if pop[index] else 4))

            queue = r.queue[1:] + [0] if pop[index] else list(r.queue)
            fill = r.count - int(pop[index])
            if push and fill < QUEUE_ENTRIES:
                queue[fill] = r.bins[arrive]
            r.queue = queue

            if start:
                r.length = len(r.bins)
                r.remain = r.length
                r.issued = 0
                r.read_en = r.length != 0
                r.read_addr = (r.length - 1) & 0x3F
                r.flight = [None] * LIST_READ_CYCLES
                r.last_pending = r.length != 0
                r.count = 0
                r.has_bin0 = False
                r.has_bin511 = False
                continue

            r.flight = [r.read_addr if r.read_en else None] + r.flight[:-1]
            r.read_en = read_next
            if read_next:
                r.read_addr = r.issued & 0x3F
            if arrive is not None:
                r.last_pending = False
                r.has_bin0 |= r.bins[arrive] == 0
                r.has_bin511 |= r.bins[arrive] == 511
            if handover:
                r.remain = r.length
                r.issued = 0
                r.count = 0
            else:
                r.issued += int(read_next)
                r.remain -= int(pop[index])
                r.count += int(push) - int(pop[index])

        # Pass 2 claims
        if start:
            self.prior_valid = False
            self.claim_valid = False
            self.claimed_bin0 = False
            self.claimed_bin511 = False
        elif self.phase == PAIR_PASS2 and pop[0]:
            self.prior_valid = True
            self.prior_a = head_a
            if found_load:
                self.claim_valid = True
                self.claim_b = next_b
                self.claimed_bin0 |= next_b == 0
                self.claimed_bin511 |= next_b == 511

        # Phase
        self.done = False
        if start:
            self.phase = PAIR_PASS1
        elif self.phase == PAIR_PASS1 and pass_end:
            self.phase = PAIR_FINISH if pass1_complete else PAIR_DRAIN
        elif self.phase == PAIR_DRAIN and drained:
            self.phase = PAIR_PASS2
        elif self.phase == PAIR_PASS2 and pass_end:
            self.phase = PAIR_FINISH
        elif self.phase == PAIR_FINISH:
            if ((self.pair_total == 0 and not self.found_valid)
                    or (accept and self.pair_last())):
                self.phase = PAIR_IDLE
                self.done = True

        # Found pair, offered pair and point reads
        if start:
            self.found_valid = False
            self.out_loaded = False
            self.out_full = False
            self.point_read = False
            self.point_flight = [False] * POINT_READ_CYCLES
            self.pair_total = 0
            return
        if found_load:
            self.found_valid = True
        elif handoff:
            self.found_valid = False
        if self.point_flight[-1]:
            self.out_full = True
        elif accept:
            self.out_full = False
        self.point_flight = [self.point_read] + self.point_flight[:-1]
        self.point_read = handoff
        if handoff:
            self.out_loaded = True
            self.pair_total += 1
        elif accept:
            self.out_loaded = False


# The CORDIC issues 32 product steps per pair and takes the offered pair in
# step 23. Step 16 waits while the rotator still holds the previous pair's
# z_ab and its z_ch has not been loaded.
class CordicTiming:

    def __init__(self):
        self.issuing = False
        self.issue_step = 0
        self.mul = None
        self.part = None
        self.sum_done = False
        self.sum_ch = False
        self.norm_ab_valid = False
        self.norm_ch_valid = False
        self.rot_active = False
        self.rot_ch = False
        self.rot_step = 0

    def step(self):
        return self.issue_step if self.issuing else 0

    def issue(self, pair_valid):
        if self.issuing:
            return self.step() != CORDIC_CH_STEP or not self.norm_ch_valid
        return pair_valid and not self.norm_ab_valid

    def pair_ready(self, pair_valid):
        return self.issue(pair_valid) and self.step() == CORDIC_RELEASE_STEP

    def angle_valid(self):
        return self.rot_active and self.rot_step == ROTATIONS and self.rot_ch

    def idle(self):
        return not (self.issuing or self.mul is not None or self.part is not None
                    or self.sum_done or self.norm_ab_valid
                    or self.norm_ch_valid or self.rot_active)

    def clock(self, pair_valid, angle_ready):
        step = self.step()
        issue = self.issue(pair_valid)
        rot_done = self.rot_active and self.rot_step == ROTATIONS
        angle_taken = self.angle_valid() and angle_ready
        load_ab = self.norm_ab_valid and (not self.rot_active or angle_taken)
        load_ch = rot_done and not self.rot_ch and self.norm_ch_valid
        sum_done = self.sum_done
        sum_ch = self.sum_ch

        if issue:
            self.issuing = step != CORDIC_LAST_STEP
            self.issue_step = (step + 1) % 32
        part = self.part
        self.sum_done = part is not None and part % 16 == 15
        if part is not None:
            self.sum_ch = part >= 16
        self.part = self.mul
        self.mul = step if issue else None

        if sum_done and not sum_ch:
            self.norm_ab_valid = True
        elif load_ab:
            self.norm_ab_valid = False
        if sum_done and sum_ch:
            self.norm_ch_valid = True
        elif load_ch:
            self.norm_ch_valid = False

        if load_ab:
            self.rot_active, self.rot_ch, self.rot_step = True, False, 0
        elif load_ch:
            self.rot_ch, self.rot_step = True, 0
        elif angle_taken:
            self.rot_active = False
        elif self.rot_active and self.rot_step < ROTATIONS:
            self.rot_step += 1


class SolverTiming:

    def __init__(self):
        self.held = False
        self.issuing = False
        self.issue_step = 0
        self.mul = None
        self.part = None
        self.word_valid = False

    def angle_ready(self):
        return not self.held

    def idle(self):
        return not (self.held or self.issuing or self.mul is not None
                    or self.part is not None or self.word_valid)

    def clock(self, angle_valid, word_ready):
        step = self.issue_step if self.issuing else 0
        pipe_busy = self.mul is not None or self.part is not None
        issue = self.issuing or (self.held and not pipe_busy
                                 and not self.word_valid)
        part = self.part

        if angle_valid and not self.held:
            self.held = True
        elif issue and step == SOLVER_LAST_STEP:
            self.held = False
        if issue:
            self.issuing = step != SOLVER_LAST_STEP
            self.issue_step = step + 1
        self.part = self.mul
        self.mul = step if issue else None

        if part == SOLVER_LAST_STEP:
            self.word_valid = True
        elif word_ready:
            self.word_valid = False


# Target list FIFO and two-entry skid buffer, tgt_ready held high
class OutputTiming:

    def __init__(self):
        self.written = 0
        self.read = 0
        self.list_rd_en = False
        self.read_pipe = [False] * 3
        self.tgt_valid = False
        self.skid_valid = False

    def word_ready(self):
        return self.written - self.read < TARGET_LIST_ENTRIES

    def clock(self, word_valid):
        write = word_valid and self.word_ready()
        credit_used = (int(self.list_rd_en) + sum(self.read_pipe)
                       + int(self.tgt_valid) + int(self.skid_valid))
        read = (self.written != self.read and not write
                and credit_used < SKID_CREDITS)
        arrive = self.read_pipe[-1]

        self.written += int(write)
        self.read += int(read)
        self.read_pipe = [self.list_rd_en] + self.read_pipe[:-1]
        self.list_rd_en = read
        self.tgt_valid, self.skid_valid = (self.skid_valid or arrive,
                                           self.skid_valid and arrive)


# Cycles of the target words on tgt_data, counted from the pairing start
def target_cycles(bins_a, bins_b, limit=20000):
    pairing = PairingTiming(bins_a, bins_b)
    cordic = CordicTiming()
    solver = SolverTiming()
    output = OutputTiming()
    cycles = []
    for cycle in range(limit):
        if output.tgt_valid:
            cycles.append(cycle)
        if cycle > 0 and pairing.phase == PAIR_IDLE and cordic.idle() \
                and solver.idle() and output.read == output.written \
                and not output.list_rd_en and not any(output.read_pipe) \
                and not output.tgt_valid and not output.skid_valid:
            return cycles

        pair_valid = pairing.pair_valid()
        pair_ready = cordic.pair_ready(pair_valid)
        angle_valid = cordic.angle_valid()
        angle_ready = solver.angle_ready()
        word_valid = solver.word_valid
        word_ready = output.word_ready()

        pairing.clock(cycle == 0, pair_ready)
        cordic.clock(pair_valid, angle_ready)
        solver.clock(angle_valid, word_ready)
        output.clock(word_valid)
    raise RuntimeError("back end still busy after %d cycles" % limit)
