#!/usr/bin/env python3
import argparse
import cmath
import math
import random
import sys

MASK32 = (1 << 32) - 1
SYNC = 0x5AC3
LINE_CONFIG = 1
SEAM_PACKET = 2
LENGTHS = {0: 512, 1: 1024, 2: 2048}
LENGTH_CODES = {512: 0, 1024: 1, 2048: 2}
SEAM_WEIGHTS = 256
SEAM_BEATS = 32
MAX_TAIL = 256
FULL_SCALE = 1 << 15
HEADROOM_CLAIM = 0.71
EXPONENT_RANGE = (-10, 38)

CORDIC_START = 326016437
CORDIC_ANGLES = (
    536870912, 316933406, 167458907, 85004756, 42667331, 21354465, 10679838,
    5340245, 2670163, 1335087, 667544, 333772, 166886, 83443, 41722, 20861,
    10430, 5215, 2608, 1304,
)
CORDIC_ERROR_LIMIT = 0.56

USER_SOL = 1 << 7
USER_FIRST = 1 << 8
USER_LAST = 1 << 9
USER_BLEND = 1 << 10
USER_SHORT = 1 << 11
USER_DROPPED = 1 << 12
USER_SEAM_BREAK = 1 << 13


class NumericsError(AssertionError):
    pass


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2(n):
    bits = n.bit_length() - 1
    if n != 1 << bits:
        raise ValueError(f"{n} is not a power of two")
    return bits


# sin/cos table

def cordic(k):
    x = CORDIC_START
    y = 0
    z = k << 21
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        z = to_signed(z, 32)
        if to_signed(x, 32) != x or to_signed(y, 32) != y:
            raise NumericsError(f"cordic word {k} leaves 32 bits at iteration {i}")
    return x, y


def clamp_twiddle(value):
    return max(-32767, min(32767, value))


def build_table():
    table = [None] * 512
    for k in range(257):
        x, y = cordic(k)
        cos_k = clamp_twiddle(round_shift(x * 32767, 29))
        sin_k = clamp_twiddle(round_shift(y * 32767, 29))
        table[k] = (cos_k, sin_k)
        if k >= 1:
            table[512 - k] = (sin_k, cos_k)
    return table


TABLE = build_table()


def fold(index):
    quadrant = (index >> 9) & 3
    c, s = TABLE[index & 511]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


TWIDDLES = [fold(index) for index in range(2048)]


# phase generation

def phase_at(start, step, accel, n):
    return (start + n * step + accel * (n * (n - 1) // 2)) & MASK32


def phase_index(phase):
    return ((phase + (1 << 20)) & MASK32) >> 21


def lane_phases(start, step, accel, count, lanes):
    # each lane steps by the lane count, so its own step grows by accel * lanes^2
    phases = [0] * count
    for lane in range(lanes):
        phase = phase_at(start, step, accel, lane)
        lane_step = (lanes * step + accel * (lanes * lane + lanes * (lanes - 1) // 2)) & MASK32
        lane_accel = (accel * lanes * lanes) & MASK32
        for n in range(lane, count, lanes):
            phases[n] = phase
            phase = (phase + lane_step) & MASK32
            lane_step = (lane_step + lane_accel) & MASK32
    return phases


# numerics checks

class Headroom:
    def __init__(self):
        self.largest = 0
        self.where = ""

    def check(self, name, re, im):
        high = max(max(re), max(im))
        low = min(min(re), min(im))
        if high > 32767 or low < -32768:
            worst = high if high > 32767 else low
            raise NumericsError(f"{name}: result {worst} does not fit 16 bits")
        peak = max(high, -low)
        if peak > self.largest:
            self.largest = peak
            self.where = name
        return peak

    def ratio(self):
        return self.largest / FULL_SCALE

    def holds(self):
        return self.ratio() < HEADROOM_CLAIM


def shift_for(peak):
    if peak < 8192:
        return 0
    if peak < 16384:
        return 1
    return 2


# passes

def rotate(re, im, indices, shift):
    total = 15 + shift
    half = 1 << (total - 1)
    out_re = []
    out_im = []
    for a, b, index in zip(re, im, indices):
        c, s = TWIDDLES[index]
        out_re.append((a * c - b * s + half) >> total)
        out_im.append((a * s + b * c + half) >> total)
    return out_re, out_im


def butterfly(re, im, upper, lower, index, shift):
    c, s = TWIDDLES[index]
    sum_re = re[upper] + re[lower]
    sum_im = im[upper] + im[lower]
    diff_re = re[upper] - re[lower]
    diff_im = im[upper] - im[lower]
    total = 15 + shift
    half = 1 << (total - 1)
    re[upper] = round_shift(sum_re, shift)
    im[upper] = round_shift(sum_im, shift)
    re[lower] = (diff_re * c - diff_im * s + half) >> total
    im[lower] = (diff_re * s + diff_im * c + half) >> total


def forward_stage(re, im, span, shift):
    ratio = 1024 // span
    for j in range(len(re)):
        if j & span:
            continue
        t = j & (span - 1)
        butterfly(re, im, j, j + span, (-(t * ratio)) & 2047, shift)


def inverse_stage(re, im, span, shift):
    n = len(re)
    span_bits = log2(span)
    group_bits = log2(n // (2 * span))
    for i in range(n):
        if i & span:
            continue
        group = i >> (span_bits + 1)
        index = bit_reverse(group, group_bits) * 2048 * span // n
        butterfly(re, im, i, i + span, index, shift)


def forward_transform(re, im, peak, headroom, passes, name="forward"):
    n = len(re)
    exponent = 0
    span = n // 2
    stage = 1
    while span:
        shift = shift_for(peak)
        forward_stage(re, im, span, shift)
        peak = headroom.check(f"{name} stage {stage}", re, im)
        passes.append((f"forward {stage}", shift, peak))
        exponent += shift
        span //= 2
        stage += 1
    return peak, exponent


def inverse_transform(re, im, peak, headroom, passes, name="inverse"):
    n = len(re)
    exponent = 0
    span = 1
    stage = 1
    while span < n:
        shift = shift_for(peak)
        inverse_stage(re, im, span, shift)
        peak = headroom.check(f"{name} stage {stage}", re, im)
        passes.append((f"inverse {stage}", shift, peak))
        exponent += shift
        span *= 2
        stage += 1
    return peak, exponent


def focus_indices(coefficients, n):
    start, step, mid_start, mid_step, accel = coefficients
    bits = log2(n)
    indices = [0] * n
    for k in range(n):
        if k < n // 2:
            phase = phase_at(start, step, accel, k)
        else:
            phase = phase_at(mid_start, mid_step, accel, k - n // 2)
        indices[bit_reverse(k, bits)] = phase_index(phase)
    return indices


def ramp_indices(coefficients, n):
    start, step, accel = coefficients
    return [phase_index(phase_at(start, step, accel, k)) for k in range(n)]


# line configuration and packets

class LineConfig:
    def __init__(self, n_code, length, tail, first=False, last=False, step=0, coefficients=None):
        self.n_code = n_code
        self.length = length
        self.tail = tail
        self.first = bool(first)
        self.last = bool(last)
        self.step = step & 0xFFFF
        self.coefficients = tuple((c & MASK32) for c in (coefficients or (0,) * 11))
        if len(self.coefficients) != 11:
            raise ValueError("a line configuration has 11 coefficients")

    @property
    def n(self):
        return LENGTHS[self.n_code]

    @property
    def deramp(self):
        return self.coefficients[0:3]

    @property
    def focus(self):
        return self.coefficients[3:8]

    @property
    def reramp(self):
        return self.coefficients[8:11]

    def legal(self):
        if self.n_code not in LENGTHS:
            return False
        if self.length % 4 or not 4 <= self.length <= self.n:
            return False
        return self.tail % 4 == 0 and self.tail <= MAX_TAIL

    def header(self):
        return (SYNC
                | LINE_CONFIG << 16
                | (self.n_code & 3) << 20
                | (self.length & 0xFFF) << 32
                | (self.tail & 0x1FF) << 48
                | int(self.first) << 64
                | int(self.last) << 65
                | self.step << 80)

    def beats(self):
        words = list(self.coefficients) + [0]
        beats = [self.header()]
        for beat in range(3):
            value = 0
            for lane in range(4):
                value |= words[4 * beat + lane] << (32 * lane)
            beats.append(value)
        return beats

    @classmethod
    def from_beats(cls, beats):
        header = beats[0]
        words = []
        for beat in beats[1:4]:
            words.extend((beat >> (32 * lane)) & MASK32 for lane in range(4))
        return cls(
            n_code=(header >> 20) & 3,
            length=(header >> 32) & 0xFFF,
            tail=(header >> 48) & 0x1FF,
            first=(header >> 64) & 1,
            last=(header >> 65) & 1,
            step=(header >> 80) & 0xFFFF,
            coefficients=words[:11],
        )


def focus_coefficients(start, step, accel, n):
    # the k = -N/2 state follows from the k = 0 state of the same quadratic
    mid_start = phase_at(start, step, accel, -(n // 2))
    mid_step = (step - accel * (n // 2)) & MASK32
    return (start & MASK32, step & MASK32, mid_start, mid_step, accel & MASK32)


def pack_sample(re, im):
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def pack_beat(samples):
    value = 0
    for lane, (re, im) in enumerate(samples):
        value |= pack_sample(re, im) << (32 * lane)
    return value


def unpack_beat(value):
    samples = []
    for lane in range(4):
        word = value >> (32 * lane)
        samples.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return samples


def config_packet(config):
    beats = config.beats()
    return [(data, int(number == 0), int(number == 3)) for number, data in enumerate(beats)]


def seam_packet(weights):
    if len(weights) != SEAM_WEIGHTS:
        raise ValueError("a seam packet carries 256 weights")
    packet = [(SYNC | SEAM_PACKET << 16, 1, 0)]
    for beat in range(SEAM_BEATS):
        value = 0
        for slot in range(8):
            value |= (weights[8 * beat + slot] & 0xFFFF) << (16 * slot)
        packet.append((value, 0, int(beat == SEAM_BEATS - 1)))
    return packet


def data_packet(samples):
    if len(samples) % 4:
        raise ValueError("a data packet carries whole beats")
    count = len(samples) // 4
    return [(pack_beat(samples[4 * b:4 * b + 4]), 0, int(b == count - 1)) for b in range(count)]


def line_packets(config, samples):
    return config_packet(config) + data_packet(samples)


# line processing

def process_line(config, samples, headroom=None):
    headroom = headroom or Headroom()
    n = config.n
    bits = log2(n)
    re = [sample[0] for sample in samples] + [0] * (n - len(samples))
    im = [sample[1] for sample in samples] + [0] * (n - len(samples))
    passes = []

    re, im = rotate(re, im, ramp_indices(config.deramp, n), 1)
    peak = headroom.check("load", re, im)
    passes.append(("load", 1, peak))
    exponent = 1 - bits

    peak, shifts = forward_transform(re, im, peak, headroom, passes)
    exponent += shifts

    shift = shift_for(peak)
    re, im = rotate(re, im, focus_indices(config.focus, n), shift)
    peak = headroom.check("focus", re, im)
    passes.append(("focus", shift, peak))
    exponent += shift

    peak, shifts = inverse_transform(re, im, peak, headroom, passes)
    exponent += shifts

    shift = shift_for(peak)
    re, im = rotate(re, im, ramp_indices(config.reramp, n), shift)
    peak = headroom.check("reramp", re, im)
    passes.append(("reramp", shift, peak))
    exponent += shift

    if not EXPONENT_RANGE[0] <= exponent <= EXPONENT_RANGE[1]:
        raise NumericsError(f"block exponent {exponent} outside {EXPONENT_RANGE}")
    return list(zip(re, im)), exponent, passes


# blending

def default_ramp(step, count):
    return [max(0, 65535 - i * step) for i in range(count)]


def align(value, shift):
    return round_shift(value, min(shift, 16))


def blend_part(head, tail, weight, head_exponent, tail_exponent):
    if tail_exponent > head_exponent:
        head = align(head, tail_exponent - head_exponent)
    elif head_exponent > tail_exponent:
        tail = align(tail, head_exponent - tail_exponent)
    return head + ((weight * (tail - head) + (1 << 15)) >> 16)


class Tail:
    def __init__(self, samples, exponent, step):
        self.samples = samples
        self.exponent = exponent
        self.step = step

    @property
    def length(self):
        return len(self.samples)


class OutputLine:
    def __init__(self, config, beats, exponent, blend_count, flags, passes):
        self.config = config
        self.beats = beats
        self.exponent = exponent
        self.blend_count = blend_count
        self.flags = flags
        self.passes = passes


# engine

class Engine:
    def __init__(self):
        self.headroom = Headroom()
        self.lines = []
        self.weights = [0] * SEAM_WEIGHTS
        self.reset()

    def reset(self):
        self.state = "header"
        self.waiting = None
        self.drop_data = False
        self.dropped = False
        self.tail = None
        self.seam_valid = False
        self.seam_count = 0
        self.packet = []
        self.loading = None
        self.started = None

    def beat(self, data, user, last):
        handler = getattr(self, "_" + self.state)
        return handler(data, int(user), int(last))

    def _discard_from(self, last):
        self.dropped = True
        self.state = "header" if last else "discard"

    def _discard(self, data, user, last):
        self.dropped = True
        if last:
            self.state = "header"
        return "discard"

    def _header(self, data, user, last):
        if not user:
            if self.waiting is not None:
                return self._start_line(data, last)
            self.drop_data = False
            self._discard_from(last)
            return "discard"

        kind = (data >> 16) & 0xF
        if data & 0xFFFF != SYNC or kind not in (LINE_CONFIG, SEAM_PACKET):
            self._discard_from(last)
            return "discard"

        if kind == LINE_CONFIG:
            # the new configuration overwrites the shadow registers beat by beat
            if self.waiting is not None:
                self.dropped = True
            self.waiting = None
            self.packet = [data]
            self.state = "config"
            if last:
                self._config_failed()
                self.state = "header"
            return "config"

        # a header alone only returns the blender to the default ramp
        self.seam_valid = False
        self.seam_count = 0
        self.state = "header" if last else "seam"
        return "seam"

    def _config_failed(self):
        self.dropped = True
        self.drop_data = True
        self.waiting = None

    def _config(self, data, user, last):
        self.packet.append(data)
        if len(self.packet) < 4:
            if last:
                self._config_failed()
                self.state = "header"
            return "config"

        config = LineConfig.from_beats(self.packet)
        if not last:
            self._config_failed()
            self.state = "discard"
        elif not config.legal():
            self._config_failed()
            self.state = "header"
        else:
            self.waiting = config
            self.drop_data = False
            self.state = "header"
        return "config"

    def _seam(self, data, user, last):
        base = 8 * self.seam_count
        for slot in range(8):
            self.weights[base + slot] = (data >> (16 * slot)) & 0xFFFF
        self.seam_count += 1
        if self.seam_count == SEAM_BEATS:
            if last:
                self.seam_valid = True
                self.state = "header"
            else:
                self._discard_from(last)
        elif last:
            self.dropped = True
            self.state = "header"
        return "seam"

    def _start_line(self, data, last):
        self.started = self.waiting
        self.loading = {
            "config": self.waiting,
            "dropped": self.dropped,
            "beats": [],
        }
        self.waiting = None
        self.dropped = False
        self.state = "data"
        self._data(data, 0, last)
        return "start"

    def _data(self, data, user, last):
        line = self.loading
        line["beats"].append(data)
        if len(line["beats"]) == line["config"].length // 4:
            self._finish_line(short=False)
            self.state = "header" if last else "discard"
        elif last:
            self._finish_line(short=True)
            self.state = "header"
        return "load"

    def _finish_line(self, short):
        line = self.loading
        self.loading = None
        config = line["config"]
        dropped = line["dropped"]
        samples = []
        for value in line["beats"]:
            samples.extend(unpack_beat(value))

        name = f"line {len(self.lines)}"
        headroom = Headroom()
        out, exponent, passes = process_line(config, samples, headroom)
        if headroom.largest > self.headroom.largest:
            self.headroom.largest = headroom.largest
            self.headroom.where = f"{name} {headroom.where}"

        tail = self.tail
        seam_break = dropped or (config.first and tail is not None) or (not config.first and tail is None)
        blend_count = 0
        if tail is not None and not config.first and not dropped:
            blend_count = tail.length

        if blend_count:
            if self.seam_valid:
                weights = self.weights[:blend_count]
            else:
                weights = default_ramp(tail.step, blend_count)
            blended = []
            for i in range(blend_count):
                head_re, head_im = out[i]
                tail_re, tail_im = tail.samples[i]
                blended.append((
                    blend_part(head_re, tail_re, weights[i], exponent, tail.exponent),
                    blend_part(head_im, tail_im, weights[i], exponent, tail.exponent),
                ))
            self.headroom.check(f"{name} blend", [p[0] for p in blended], [p[1] for p in blended])
            out = blended + out[blend_count:]

        if config.last:
            self.tail = None
            count = config.n
        else:
            self.tail = Tail(out[config.n - config.tail:], exponent, config.step)
            count = config.n - config.tail

        flags = {
            "first": config.first,
            "last": config.last,
            "short": short,
            "dropped": dropped,
            "seam_break": seam_break,
        }
        line_bits = (int(config.first) * USER_FIRST
                     | int(config.last) * USER_LAST
                     | int(short) * USER_SHORT
                     | int(dropped) * USER_DROPPED
                     | int(seam_break) * USER_SEAM_BREAK)
        blend_exponent = max(exponent, tail.exponent) if blend_count else exponent
        beats = []
        for b in range(count // 4):
            is_blended = 4 * b < blend_count
            user = (blend_exponent if is_blended else exponent) & 0x7F
            user |= line_bits
            if b == 0:
                user |= USER_SOL
            if is_blended:
                user |= USER_BLEND
            beats.append((pack_beat(out[4 * b:4 * b + 4]), user, int(b == count // 4 - 1)))
        self.lines.append(OutputLine(config, beats, exponent, blend_count, flags, passes))


def run(events):
    # lines in flight at a reset still complete here, and the caller decides which of them the reset aborted
    engine = Engine()
    for event in events:
        if event[0] == "reset":
            engine.reset()
        else:
            engine.beat(*event[1:])
    return [beat for line in engine.lines for beat in line.beats]


# self-test

def reference_dft(samples, sign=-1):
    n = len(samples)
    roots = [cmath.exp(sign * 2j * math.pi * k / n) for k in range(n)]
    return [sum(x * roots[(k * m) % n] for m, x in enumerate(samples)) for k in range(n)]


def float_forward(samples):
    data = list(samples)
    n = len(data)
    span = n // 2
    while span:
        for j in range(n):
            if j & span:
                continue
            t = j & (span - 1)
            index = (-(t * 1024 // span)) & 2047
            w = cmath.exp(2j * math.pi * index / 2048)
            u, v = data[j], data[j + span]
            data[j], data[j + span] = u + v, (u - v) * w
        span //= 2
    return data


def float_inverse(samples):
    data = list(samples)
    n = len(data)
    span = 1
    while span < n:
        group_bits = log2(n // (2 * span))
        for i in range(n):
            if i & span:
                continue
            group = i >> (log2(span) + 1)
            index = bit_reverse(group, group_bits) * 2048 * span // n
            w = cmath.exp(2j * math.pi * index / 2048)
            u, v = data[i], data[i + span]
            data[i], data[i + span] = u + v, (u - v) * w
        span *= 2
    return data


def rounding_noise(passes):
    # every rounding adds 1/12 LSB^2 and every later pass scales that power by 2 / 4^shift
    # (transform stage) or 1 / 4^shift (rotation)
    power = 0.0
    for number in range(len(passes)):
        added = 1 / 12
        for name, shift, _ in passes[number + 1:]:
            added *= (2 if name.startswith(("forward", "inverse")) else 1) / 4 ** shift
        power += added
    return math.sqrt(power)


def rms_error(result, reference, passes, multiplies):
    # cos 0 is stored as 32767, so each multiply on a path may lose 2^-15 of gain
    squares = 0.0
    signal = 0.0
    for (re, im), value in zip(result, reference):
        squares += (re - value.real) ** 2 + (im - value.imag) ** 2
        signal += value.real ** 2 + value.imag ** 2
    count = 2 * len(result)
    error = math.sqrt(squares / count)
    limit = 1.25 * rounding_noise(passes) + math.sqrt(signal / count) * multiplies * 2.0 ** -15
    return error, limit


class SelfTest:
    def __init__(self):
        self.failures = 0

    def check(self, name, condition, detail=""):
        status = "pass" if condition else "FAIL"
        print(f"{status}  {name}" + (f"  ({detail})" if detail else ""))
        if not condition:
            self.failures += 1


def random_samples(rng, count, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1)) for _ in range(count)]


def self_test():
    test = SelfTest()
    rng = random.Random(20480)

    # cordic constants
    angles = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 32) for i in range(20))
    test.check("cordic angles A_i", angles == CORDIC_ANGLES)
    gain = 1.0
    for i in range(20):
        gain /= math.sqrt(1 + 2.0 ** (-2 * i))
    test.check("cordic start value", round(gain * 2 ** 29) == CORDIC_START, f"{gain * 2 ** 29:.2f}")

    # table contents
    test.check("table word 0", TABLE[0] == (32767, 0), str(TABLE[0]))
    test.check("table word 256", TABLE[256] == (23170, 23170), str(TABLE[256]))
    x, y = cordic(256)
    cos_256 = clamp_twiddle(round_shift(x * 32767, 29))
    sin_256 = clamp_twiddle(round_shift(y * 32767, 29))
    test.check("table word 256 written alike from both halves", cos_256 == sin_256, f"({cos_256}, {sin_256})")
    worst = 0.0
    for r, (c, s) in enumerate(TABLE):
        angle = 2 * math.pi * r / 2048
        worst = max(worst, abs(c - 32767 * math.cos(angle)), abs(s - 32767 * math.sin(angle)))
    test.check("table error", worst <= CORDIC_ERROR_LIMIT, f"{worst:.3f} LSB")
    worst = 0.0
    for index, (c, s) in enumerate(TWIDDLES):
        angle = 2 * math.pi * index / 2048
        worst = max(worst, abs(c - 32767 * math.cos(angle)), abs(s - 32767 * math.sin(angle)))
    test.check("quadrant folding", worst <= CORDIC_ERROR_LIMIT, f"{worst:.3f} LSB over 2048 phases")

    # phase generation
    start, step, accel = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
    closed = [phase_at(start, step, accel, k) for k in range(2048)]
    recurrence = []
    phase, difference = start, step
    for k in range(2048):
        recurrence.append(phase)
        phase = (phase + difference) & MASK32
        difference = (difference + accel) & MASK32
    test.check("phase closed form against recurrence", closed == recurrence)
    for lanes in (2, 4):
        test.check(f"phase per lane, {lanes} lanes", lane_phases(start, step, accel, 2048, lanes) == closed)
    mid = focus_coefficients(start, step, accel, 1024)
    upper = [phase_at(mid[2], mid[3], accel, k) for k in range(512)]
    direct = [phase_at(start, step, accel, k - 512) for k in range(512)]
    test.check("focus state at -N/2", upper == direct)
    test.check("phase index rounding", phase_index(0xFFF00000) == 0 and phase_index(0x000FFFFF) == 0
               and phase_index(0x00100000) == 1)

    # twiddle formulas against the dft
    for n in (512, 1024, 2048):
        bits = log2(n)
        samples = [complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(n)]
        spectrum = reference_dft(samples)
        forward = float_forward(samples)
        error = max(abs(forward[a] - spectrum[bit_reverse(a, bits)]) for a in range(n))
        test.check(f"forward stages give the dft in bit-reversed order, N = {n}", error < 1e-8 * n,
                   f"error {error:.2e}")
        inverse = float_inverse(forward)
        error = max(abs(inverse[a] - n * samples[a]) for a in range(n))
        test.check(f"inverse stages give N times the input in natural order, N = {n}", error < 1e-8 * n,
                   f"error {error:.2e}")
        if n == 512:
            back = reference_dft(spectrum, sign=1)
            error = max(abs(inverse[a] - back[a]) for a in range(n))
            test.check("inverse stages against an inverse dft", error < 1e-8 * n, f"error {error:.2e}")

    # fixed-point forward transform against the float dft
    for n in (512, 1024, 2048):
        bits = log2(n)
        samples = random_samples(rng, n, 8192)
        spectrum = reference_dft([complex(a, b) for a, b in samples])
        re = [s[0] for s in samples]
        im = [s[1] for s in samples]
        passes = []
        headroom = Headroom()
        peak = headroom.check("input", re, im)
        _, shifts = forward_transform(re, im, peak, headroom, passes)
        reference = [spectrum[bit_reverse(a, bits)] / 2 ** shifts for a in range(n)]
        error, limit = rms_error(list(zip(re, im)), reference, passes, bits)
        test.check(f"fixed-point forward transform against the dft, N = {n}", error <= limit,
                   f"rms error {error:.2f} LSB, limit {limit:.2f} LSB")

    # forward then inverse gives N times the input
    for n in (512, 1024, 2048):
        for amplitude in (32768, 8192, 300):
            samples = random_samples(rng, n, amplitude)
            out, exponent, passes = process_line(LineConfig(LENGTH_CODES[n], n, 0), samples)
            reference = [complex(a, b) * 2.0 ** -exponent for a, b in samples]
            error, limit = rms_error(out, reference, passes, len(passes))
            test.check(f"zero-phase line gives the input back, N = {n}, amplitude {amplitude}", error <= limit,
                       f"rms error {error:.2f} LSB at exponent {exponent}, limit {limit:.2f} LSB")

    # reramp undoes the deramp
    n = 1024
    samples = random_samples(rng, n, 8192)
    start, step, accel = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
    deramp = (start, step, accel)
    reramp = tuple(-value & MASK32 for value in deramp)
    config = LineConfig(LENGTH_CODES[n], n, 0, coefficients=deramp + (0,) * 5 + reramp)
    out, exponent, passes = process_line(config, samples)
    reference = [complex(a, b) * 2.0 ** -exponent for a, b in samples]
    error, limit = rms_error(out, reference, passes, len(passes))
    test.check("reramp undoes the deramp", error <= limit, f"rms error {error:.2f} LSB, limit {limit:.2f} LSB")

    # a linear focus phase delays the line
    for n in (512, 2048):
        delay = 37
        samples = random_samples(rng, n, 8192)
        focus = focus_coefficients(0, -(delay << 32) // n, 0, n)
        config = LineConfig(LENGTH_CODES[n], n, 0, coefficients=(0, 0, 0) + focus + (0, 0, 0))
        out, exponent, passes = process_line(config, samples)
        reference = [complex(*samples[(k - delay) % n]) * 2.0 ** -exponent for k in range(n)]
        error, limit = rms_error(out, reference, passes, len(passes))
        test.check(f"linear focus phase delays the line by {delay}, N = {n}", error <= limit,
                   f"rms error {error:.2f} LSB, limit {limit:.2f} LSB")

    # rotation against float
    worst = 0.0
    for _ in range(2000):
        a, b = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
        index = rng.randrange(2048)
        shift = rng.randrange(3)
        out_re, out_im = rotate([a], [b], [index], shift)
        exact = complex(a, b) * complex(*TWIDDLES[index]) / 2 ** (15 + shift)
        worst = max(worst, abs(out_re[0] - exact.real), abs(out_im[0] - exact.imag))
    test.check("rotation rounds once", worst <= 0.5, f"{worst:.3f} LSB")

    # blend formula
    test.check("blend, equal exponents", blend_part(1000, -1000, 32768, 3, 3) == 0)
    test.check("blend, head shifted", blend_part(1001, 500, 0, 2, 3) == 501)
    test.check("blend, tail shifted", blend_part(100, 4000, 65535, 5, 1) == 250)
    test.check("blend, shift limited to 16", blend_part(0, 32767, 65535, 30, 0) == 0)
    test.check("default ramp", default_ramp(1024, 66)[63:66] == [1023, 0, 0])

    # growth stress
    headroom = Headroom()
    n = 2048
    high = (32767, 32767)
    low = (-32768, -32768)
    patterns = {
        "step": [high] * (n // 2) + [low] * (n // 2),
        "45 degree mix": [rng.choice((high, low, (32767, -32768), (-32768, 32767))) for _ in range(n)],
        "tone": [(clamp_twiddle(round(32767 * math.cos(2 * math.pi * 77 * k / n))),
                  clamp_twiddle(round(32767 * math.sin(2 * math.pi * 77 * k / n)))) for k in range(n)],
        "dc": [high] * n,
    }
    for name, samples in patterns.items():
        for deramp in ((0, 0, 0), ((-1 << 29) & MASK32, 0, 0)):
            config = LineConfig(2, n, 0, coefficients=deramp + (0,) * 8)
            try:
                process_line(config, samples, headroom)
                fits = True
            except NumericsError as error:
                fits = False
                print(f"      {error}")
            test.check(f"full-scale {name} fits 16 bits, deramp {deramp[0]:#x}", fits)
    test.check("results below 0.71 of full scale", headroom.holds(),
               f"largest {headroom.largest} = {headroom.ratio():.4f} in {headroom.where}")

    # engine on packets
    engine = Engine()
    events = []
    first = LineConfig(0, 512, 64, first=True, step=1024)
    second = LineConfig(1, 1000, 32, last=True)
    for config in (first, second):
        samples = random_samples(rng, config.length, 8192)
        for data, user, last in line_packets(config, samples):
            engine.beat(data, user, last)
            events.append(("beat", data, user, last))
    lines = engine.lines
    test.check("run gives the engine's beats", run(events) == [beat for line in lines for beat in line.beats])
    test.check("engine gives two lines", len(lines) == 2)
    if len(lines) == 2:
        test.check("beat counts", len(lines[0].beats) == 112 and len(lines[1].beats) == 256)
        test.check("sol and tlast", lines[1].beats[0][1] & USER_SOL and lines[1].beats[-1][2] == 1
                   and not any(beat[2] for beat in lines[1].beats[:-1]))
        test.check("head blend over the earlier tail", lines[1].blend_count == 64
                   and all(beat[1] & USER_BLEND for beat in lines[1].beats[:16])
                   and not lines[1].beats[16][1] & USER_BLEND)
        test.check("no seam break", not any(line.flags["seam_break"] for line in lines))

    # malformed input
    def flags_after(prefix):
        engine = Engine()
        for data, user, last in prefix + line_packets(LineConfig(0, 512, 0), random_samples(rng, 512, 100)):
            engine.beat(data, user, last)
        return [line.flags for line in engine.lines]

    stray = data_packet(random_samples(rng, 16, 100))
    test.check("stray data packet sets the dropped mark", flags_after(stray) == [dict(
        first=False, last=False, short=False, dropped=True, seam_break=True)])
    illegal = config_packet(LineConfig(0, 512, 6)) + data_packet(random_samples(rng, 512, 100))
    test.check("illegal configuration and its data are dropped", len(flags_after(illegal)) == 1
               and flags_after(illegal)[0]["dropped"])
    short = config_packet(LineConfig(0, 512, 0, first=True)) + data_packet(random_samples(rng, 100, 100))
    flags = flags_after(short)
    test.check("short line is flagged and not dropped", len(flags) == 2 and flags[0]["short"]
               and not flags[0]["dropped"] and not flags[1]["dropped"])
    long_line = config_packet(LineConfig(0, 256, 0, first=True)) + data_packet(random_samples(rng, 400, 100))
    flags = flags_after(long_line)
    test.check("data beyond L marks the next line", len(flags) == 2 and not flags[0]["dropped"]
               and flags[1]["dropped"])

    # seam packets of one and two beats between a line that leaves a tail and the next
    tail_line = config_packet(LineConfig(0, 512, 64, first=True)) + data_packet(random_samples(rng, 512, 100))
    header = SYNC | SEAM_PACKET << 16
    flags = flags_after(tail_line + [(header, 1, 1)])
    test.check("seam header alone keeps the tail and the dropped mark clear", len(flags) == 2
               and not flags[1]["dropped"] and not flags[1]["seam_break"])
    flags = flags_after(tail_line + [(header, 1, 0), (0, 0, 1)])
    test.check("seam packet of two beats sets the dropped mark", len(flags) == 2
               and flags[1]["dropped"] and flags[1]["seam_break"])

    print(f"self-test {'passed' if test.failures == 0 else 'failed'}: {test.failures} failures")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of the burst focusing engine.")
    parser.add_argument("--self-test", action="store_true", help="check the numerics and the packet handling")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
