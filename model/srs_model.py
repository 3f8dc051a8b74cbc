"""Bit-exact reference model of srs_tracker."""

import math
import os

SUBCARRIERS = 3276
SYMBOL_BEATS = 819
LAST_BEAT = SYMBOL_BEATS - 1
CONTEXTS = 64
QUEUE_DEPTH = 32
SYMBOL_NUMBERS = 112
FUTURE_LIMIT = 55
TAPS = 4
COMBS = (2, 4, 8)
NCS_MAX = {2: 8, 4: 12, 8: 6}
PAPR_OFFSET = {6: 0, 12: 12, 18: 36, 24: 72}
PAPR_WORDS = 120

REG_GAIN_DELAY_P = 0x010
REG_GAIN_DELAY_I = 0x014
REG_GAIN_FREQUENCY = 0x018
REG_SMOOTHING = 0x01C
REG_CONTEXT_COMMAND = 0x040
REG_CONTEXT_DATA = 0x080
REG_PAPR_TABLE = 0x400

ERROR_LATE = 1
ERROR_FIELD = 2
ERROR_SYMBOL = 3


class ModelError(Exception):
    pass


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


# sine and cosine table

QUARTER_WAVE = [math.floor(2047 * math.sin(2 * math.pi * j / 1024) + 0.5) for j in range(257)]


def table_sine(index):
    quadrant, j = index >> 8, index & 255
    if quadrant == 0:
        return QUARTER_WAVE[j]
    if quadrant == 1:
        return QUARTER_WAVE[256 - j]
    if quadrant == 2:
        return -QUARTER_WAVE[j]
    return -QUARTER_WAVE[256 - j]


def cos_sin(phase):
    index = ((phase + 32) >> 6) & 1023
    return table_sine((index + 256) & 1023), table_sine(index)


COS_SIN = [cos_sin(phase) for phase in range(65536)]


# base sequence parameters

def is_prime(value):
    if value < 2:
        return False
    divisor = 2
    while divisor * divisor <= value:
        if value % divisor == 0:
            return False
        divisor += 1
    return True


def zc_prime(length):
    prime = length - 1
    while not is_prime(prime):
        prime -= 1
    return prime


def zc_root(group, sequence, prime):
    root = (2 * prime * (group + 1) + 31) // 62
    sign = 1 if (2 * prime * (group + 1)) // 31 % 2 == 0 else -1
    return root + sequence * sign


def reciprocal(prime):
    return ((1 << 32) + prime) // (2 * prime)


def residue_phase(residue, recip):
    return ((residue * recip + 32768) >> 16) & 0xFFFF


def shift_phase(shift_residue, ncs_max):
    return -((2 * shift_residue * 65536 + ncs_max) // (2 * ncs_max)) & 0xFFFF


def sequence_parameters(command):
    """(N, q, first m) of a length of 30 or more."""
    length = command.length
    if length == 30:
        return 31, command.group + 1, 1
    prime = zc_prime(length)
    return prime, zc_root(command.group, command.sequence, prime), 0


def papr_codes(row, length):
    offset = PAPR_OFFSET[length]
    return [(row >> (offset + 2 * n)) & 3 for n in range(length)]


# occasion command

class Command:
    LAYOUT = (
        ("aggressor", 0, 5),
        ("antenna", 5, 1),
        ("slot", 6, 3),
        ("symbol", 9, 4),
        ("comb_code", 13, 2),
        ("comb_offset", 15, 3),
        ("rb_start", 18, 9),
        ("rb_count", 27, 9),
        ("group", 36, 5),
        ("sequence", 41, 1),
        ("cyclic_shift", 42, 4),
        ("restart", 46, 1),
        ("irregular", 47, 1),
        ("restart_delay", 48, 16),
    )

    def __init__(self, word):
        self.word = word
        for name, low, width in self.LAYOUT:
            setattr(self, name, (word >> low) & ((1 << width) - 1))
        self.restart_delay = wrap(self.restart_delay, 16)

    @classmethod
    def build(cls, **fields):
        word = 0
        for name, low, width in cls.LAYOUT:
            word |= (fields.get(name, 0) & ((1 << width) - 1)) << low
        return cls(word)

    @property
    def comb(self):
        return 2 << self.comb_code

    @property
    def length(self):
        return 12 * self.rb_count // self.comb

    @property
    def number(self):
        return 14 * self.slot + self.symbol

    @property
    def context(self):
        return 2 * self.aggressor + self.antenna

    def subcarrier(self, n):
        return 12 * self.rb_start + self.comb_offset + self.comb * n


def fields_ok(command):
    if command.symbol > 13 or command.comb_code > 2:
        return False
    comb = command.comb
    if command.comb_offset >= comb:
        return False
    if command.rb_count < 4 or command.rb_count > 272 or command.rb_count % 4:
        return False
    if command.rb_start + command.rb_count > 273:
        return False
    if command.group > 29:
        return False
    if command.sequence and command.length < 72:
        return False
    return command.cyclic_shift < NCS_MAX[comb]


# derotation phase

def base_phases(command, papr_row):
    length = command.length
    if length in PAPR_OFFSET:
        if papr_row is None:
            raise ModelError("low-PAPR row %d is read before it was written" % command.group)
        return [((3 - 2 * code) * 8192) & 0xFFFF for code in papr_codes(papr_row, length)]
    prime, root, first = sequence_parameters(command)
    recip = reciprocal(prime)
    phases = []
    for n in range(length):
        m = n + first
        phases.append(residue_phase(root * m * (m + 1) % (2 * prime), recip))
    return phases


def derotation_phases(command, tau, papr_row):
    ncs_max = NCS_MAX[command.comb]
    phases = []
    for n, beta in enumerate(base_phases(command, papr_row)):
        gamma = shift_phase(command.cyclic_shift * n % ncs_max, ncs_max)
        rho = ((command.subcarrier(n) * tau + 32) >> 6) & 0xFFFF
        phases.append((beta + gamma + rho) & 0xFFFF)
    return phases


def lane_stepped_phases(command, tau, papr_row, lanes):
    """Per-RE phases as the lanes form them, by stepping residues."""
    length = command.length
    ncs_max = NCS_MAX[command.comb]
    codes = papr_codes(papr_row, length) if length in PAPR_OFFSET else None
    if codes is None:
        prime, root, first = sequence_parameters(command)
        modulus = 2 * prime
        recip = reciprocal(prime)
        step_growth = 2 * root * lanes * lanes % modulus
    shift_step = command.cyclic_shift * lanes % ncs_max
    ramp_step = command.comb * lanes * tau
    phases = [None] * length

    for lane in range(min(lanes, length)):
        if codes is None:
            m = lane + first
            residue = root * m * (m + 1) % modulus
            step = root * (2 * m * lanes + lanes * lanes + lanes) % modulus
        shift_residue = command.cyclic_shift * lane % ncs_max
        ramp = command.subcarrier(lane) * tau

        for n in range(lane, length, lanes):
            if codes is None:
                beta = residue_phase(residue, recip)
                residue += step
                if residue >= modulus:
                    residue -= modulus
                step += step_growth
                if step >= modulus:
                    step -= modulus
            else:
                beta = ((3 - 2 * codes[n]) * 8192) & 0xFFFF
            gamma = shift_phase(shift_residue, ncs_max)
            rho = ((ramp + 32) >> 6) & 0xFFFF
            phases[n] = (beta + gamma + rho) & 0xFFFF
            shift_residue += shift_step
            if shift_residue >= ncs_max:
                shift_residue -= ncs_max
            ramp += ramp_step
    return phases


def ideal_sequence(command, papr_row, root=None):
    """Floating-point r(n), cyclic shift included."""
    length = command.length
    ncs_max = NCS_MAX[command.comb]
    values = []
    if length in PAPR_OFFSET:
        codes = papr_codes(papr_row, length)
    elif length == 30:
        prime, first = 31, 1
        root = command.group + 1
    else:
        prime, first = zc_prime(length), 0
        if root is None:
            root = zc_root(command.group, command.sequence, prime)
    for n in range(length):
        if length in PAPR_OFFSET:
            angle = math.pi * (2 * codes[n] - 3) / 4
        else:
            m = (n + first) % prime
            angle = -math.pi * root * m * (m + 1) / prime
        angle += 2 * math.pi * command.cyclic_shift * n / ncs_max
        values.append(complex(math.cos(angle), math.sin(angle)))
    return values


# lanes and taps

def round_half_even(value, shift):
    truncated = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and truncated & 1):
        truncated += 1
    return truncated


def lane_product(re_i, re_q, phase):
    cosine, sine = COS_SIN[phase]
    real = re_i * cosine - re_q * sine
    imag = re_i * sine + re_q * cosine
    return saturate(round_half_even(real, 9), 18), saturate(round_half_even(imag, 9), 18)


def tap_phase(k2, tap):
    return (k2 * (2 * tap - 3)) & 0xFFFF


def rotate_sum(sum_real, sum_imag, phase, shift=13):
    cosine, sine = COS_SIN[phase]
    bias = 1 << (shift - 1)
    return ((sum_real * cosine - sum_imag * sine + bias) >> shift,
            (sum_real * sine + sum_imag * cosine + bias) >> shift)


class PassResult:
    def __init__(self, taps, wrapped, peak, saturated, cycles):
        self.taps = taps
        self.wrapped = wrapped
        self.peak = peak
        self.saturated = saturated
        self.cycles = cycles


def pass_taps(res, command, tau, papr_row, lanes, rotation_shift=13):
    """Four 28-bit taps of one pass over one antenna's REs."""
    length = command.length
    comb = command.comb
    phases = derotation_phases(command, tau, papr_row)
    cycles = max(2, -(-length // lanes))
    totals = [[0, 0] for _ in range(TAPS)]
    wrapped = False
    peak = 0
    saturated = 0

    for cycle in range(cycles):
        sum_real = sum_imag = 0
        for lane in range(lanes):
            n = cycle * lanes + lane
            if n >= length:
                break
            re = res[command.subcarrier(n)]
            if re is None:
                raise ModelError("a pass reads an RE that was never captured")
            real, imag = lane_product(re[0], re[1], phases[n])
            saturated += (abs(real) >= 131071) + (abs(imag) >= 131071)
            sum_real += real
            sum_imag += imag

        k2 = 2 * command.subcarrier(cycle * lanes) + comb * (lanes - 1)
        for tap in range(TAPS):
            rotated = rotate_sum(sum_real, sum_imag, tap_phase(k2, tap), rotation_shift)
            for part in range(2):
                totals[tap][part] += rotated[part]
                peak = max(peak, abs(totals[tap][part]))
                if not -(1 << 27) <= totals[tap][part] < (1 << 27):
                    wrapped = True

    taps = [(wrap(real, 28), wrap(imag, 28)) for real, imag in totals]
    return PassResult(taps, wrapped, peak, saturated, cycles)


# update, before the context read

ATAN_STEPS = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(14)]


def cordic_angle(real, imag):
    if real == 0 and imag == 0:
        return 0
    if real < 0:
        x, y, z = -real, -imag, 32768
    else:
        x, y, z = real, imag, 0
    x <<= 2
    y <<= 2
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_STEPS[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_STEPS[i]
    return z & 0xFFFF


def normalization_shift(taps):
    for shift in range(13):
        if all(-32768 <= (part >> shift) <= 32767 for tap in taps for part in tap):
            return shift
    raise ModelError("taps outside 28 bits")


class Measurement:
    def __init__(self, taps):
        self.shift = shift = normalization_shift(taps)
        real = [tap[0] >> shift for tap in taps]
        imag = [tap[1] >> shift for tap in taps]
        power = [a * a + b * b for a, b in zip(real, imag)]
        early = power[0] + power[1]
        late = power[2] + power[3]
        numerator = late - early
        denominator = late + early

        self.zero_power = denominator == 0
        self.clamped = False
        self.delta = 0
        if denominator:
            quotient = abs(numerator) * 32768 // denominator
            self.clamped = quotient >= 32768
            self.delta = min(32767, quotient) * (1 if numerator >= 0 else -1)

        self.prompt = (real[1] + real[2], imag[1] + imag[2])
        self.angle = cordic_angle(*self.prompt)
        self.rsrp = ((self.prompt[0] ** 2 + self.prompt[1] ** 2) << (2 * shift)) >> 10

        width = max(power).bit_length()
        self.window = [(p << 8) >> width for p in power]
        self.power = power


# context word

class Context:
    FIELDS = (
        ("delay", 0, 20, True),
        ("doppler", 20, 16, True),
        ("integrator", 36, 28, True),
        ("prompt_i", 64, 17, True),
        ("prompt_q", 81, 17, True),
        ("angle", 98, 16, False),
        ("rsrp", 162, 48, False),
        ("count", 210, 16, False),
    )

    def __init__(self):
        for name, _, _, _ in self.FIELDS:
            setattr(self, name, 0)
        self.window = [0] * TAPS

    @classmethod
    def unpack(cls, word):
        context = cls()
        for name, low, width, is_signed in cls.FIELDS:
            value = (word >> low) & ((1 << width) - 1)
            setattr(context, name, wrap(value, width) if is_signed else value)
        context.window = [(word >> (114 + 12 * tap)) & 0xFFF for tap in range(TAPS)]
        return context

    def pack(self):
        word = 0
        for name, low, width, _ in self.FIELDS:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        for tap, value in enumerate(self.window):
            word |= (value & 0xFFF) << (114 + 12 * tap)
        return word


class Gains:
    def __init__(self):
        self.delay_p = 256
        self.delay_i = 32
        self.frequency = 64
        self.window_shift = 2
        self.rsrp_shift = 3


def update_context(old, measurement, command, tau0, fresh, marked, gains):
    """New context and status bits of one update."""
    if fresh:
        old = Context()
    new = Context()
    delta = measurement.delta

    new.integrator = saturate(old.integrator + ((delta * gains.delay_i) >> 8), 28)
    new.delay = saturate(tau0 + ((delta * gains.delay_p) >> 16) + (new.integrator >> 10), 20)

    held = fresh or marked or command.irregular
    if fresh:
        new.doppler = 0
    elif held:
        new.doppler = old.doppler
    else:
        phase_step = wrap(measurement.angle - old.angle, 16)
        error = wrap(phase_step - old.doppler, 16)
        new.doppler = saturate(old.doppler + ((error * gains.frequency) >> 8), 16)

    for tap in range(TAPS):
        sample = measurement.window[tap] << 4
        if fresh:
            new.window[tap] = sample
        else:
            new.window[tap] = old.window[tap] + ((sample - old.window[tap]) >> gains.window_shift)
    if fresh:
        new.rsrp = measurement.rsrp
    else:
        new.rsrp = old.rsrp + ((measurement.rsrp - old.rsrp) >> gains.rsrp_shift)

    new.count = 1 if fresh else (old.count + 1) & 0xFFFF
    new.prompt_i, new.prompt_q = measurement.prompt
    new.angle = measurement.angle

    status = (int(fresh) | int(bool(held)) << 1 | int(measurement.clamped) << 2
              | int(measurement.zero_power) << 3)
    return new, status


# result records

def record_header(command, record_type, code):
    return (record_type | command.aggressor << 2 | command.antenna << 7 | command.slot << 8
            | command.symbol << 11 | code << 15)


def rsrp_code(rsrp):
    exponent = max(0, rsrp.bit_length() - 10)
    return exponent << 10 | (rsrp >> exponent)


def measurement_record(command, context, status, shift):
    first = (record_header(command, 1, status) | context.count << 19
             | (context.delay & 0xFFFFF) << 35 | shift << 55)
    second = context.doppler & 0xFFFF
    for tap in range(TAPS):
        second |= (context.window[tap] >> 4) << (16 + 8 * tap)
    second |= rsrp_code(context.rsrp) << 48
    return first, second


def error_record(command, code):
    return record_header(command, 2, code), command.word


# bank mapping

def skewed_bank(word):
    return (word + word // 8) % 8


def plain_bank(word):
    return word % 8


def bank_map_check(lanes, mapping):
    """Every cycle whose REs fall into two different words of one bank."""
    lane_counts = [lanes] if isinstance(lanes, int) else list(lanes)
    failures = []
    for lane_count in lane_counts:
        for comb in COMBS:
            for start in range(SUBCARRIERS):
                seen = {}
                for lane in range(lane_count):
                    subcarrier = start + comb * lane
                    if subcarrier >= SUBCARRIERS:
                        break
                    word = subcarrier // 4
                    bank = mapping(word)
                    if seen.get(bank, word) != word:
                        failures.append((lane_count, comb, start % comb, start, bank, seen[bank], word))
                        break
                    seen[bank] = word
    return failures


# capture, command queue and contexts

class Entry:
    def __init__(self, command):
        self.command = command
        self.state = "pending"
        self.tied = False
        self.code = 0
        self.res = None
        self.result = None
        self.tau0 = None
        self.pass_result = None
        self.measurement = None
        self.context = None


class Capture:
    def __init__(self, target, antenna, buffer):
        self.target = target
        self.status = ["waiting", "waiting"]
        self.status[antenna] = "capturing"
        self.bad = False
        self.buffer = [list(buffer[0]), list(buffer[1])]


class Antenna:
    def __init__(self):
        self.mode = "sync"
        self.beat = 0
        self.number = None


class Tracker:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.context_ram = [None] * CONTEXTS
        self.papr_words = [None] * PAPR_WORDS
        self.buffer = [[None] * SUBCARRIERS, [None] * SUBCARRIERS]
        self.reset()

    def reset(self):
        self.gains = Gains()
        self.valid = [False] * CONTEXTS
        self.mark = [False] * CONTEXTS
        self.delay_copy = [0] * CONTEXTS
        self.staging = [0] * 8
        self.snapshot = [0] * 8
        self.snapshot_valid = False
        self.counters = dict(late=0, field=0, symbol=0, passes=0, dropped=0)
        self.entries = []
        self.issued = 0
        self.have_now = False
        self.now = None
        self.antennas = [Antenna(), Antenna()]
        self.capture = None
        self.buffer_symbol = None
        self.records = []

    # registers

    def papr_row(self, group):
        words = self.papr_words[4 * group:4 * group + 4]
        if group > 29 or None in words:
            return None
        return sum(word << (32 * i) for i, word in enumerate(words)) & ((1 << 120) - 1)

    def register_write(self, address, data):
        if address == REG_GAIN_DELAY_P:
            self.gains.delay_p = data & 0xFFFF
        elif address == REG_GAIN_DELAY_I:
            self.gains.delay_i = data & 0xFFFF
        elif address == REG_GAIN_FREQUENCY:
            self.gains.frequency = data & 0xFF
        elif address == REG_SMOOTHING:
            self.gains.window_shift = data & 0xF
            self.gains.rsrp_shift = (data >> 4) & 0xF
        elif address == REG_CONTEXT_COMMAND:
            self.context_operation(data & 0x3F, bool(data >> 8 & 1))
        elif REG_CONTEXT_DATA <= address < REG_CONTEXT_DATA + 32:
            self.staging[(address - REG_CONTEXT_DATA) >> 2] = data & 0xFFFFFFFF
        elif REG_PAPR_TABLE <= address < REG_PAPR_TABLE + 4 * PAPR_WORDS:
            self.papr_words[(address - REG_PAPR_TABLE) >> 2] = data & 0xFFFFFFFF

    def context_operation(self, context, write):
        if write:
            word = sum(value << (32 * i) for i, value in enumerate(self.staging))
            self.context_ram[context] = word
            self.valid[context] = True
            self.mark[context] = False
            self.delay_copy[context] = wrap(word, 20)
        else:
            self.snapshot_valid = self.valid[context]
            word = self.context_ram[context] if self.valid[context] else 0
            self.snapshot = [(word >> (32 * i)) & 0xFFFFFFFF for i in range(8)]

    def read_context(self, context):
        self.context_operation(context, False)
        return self.snapshot_valid, sum(value << (32 * i) for i, value in enumerate(self.snapshot))

    # commands

    def accept_command(self, word):
        command = Command(word)
        # Count only commands still waiting for their symbol, because the rest drain without further beats.
        if len(self.entries) - self.issued >= QUEUE_DEPTH:
            raise ModelError("more than %d commands queued ahead of their symbols" % QUEUE_DEPTH)
        entry = Entry(command)
        if not fields_ok(command):
            entry.state, entry.code = "error", ERROR_FIELD
            self.counters["field"] += 1
        elif self.have_now and not 1 <= (command.number - self.now) % SYMBOL_NUMBERS <= FUTURE_LIMIT:
            entry.state, entry.code = "error", ERROR_LATE
            self.counters["late"] += 1
        self.entries.append(entry)
        self.issue()

    def target(self):
        for entry in self.entries[self.issued:]:
            if entry.state == "pending" and not entry.tied:
                return entry.command.number
        return None

    # ingress

    def accept_beat(self, tuser, tlast, data):
        antenna = tuser & 1
        symbol = (tuser >> 1) & 15
        if symbol > 13:
            raise ModelError("tuser carries symbol %d" % symbol)
        number = 14 * (tuser >> 5 & 7) + symbol
        state = self.antennas[antenna]
        if not self.have_now:
            self.have_now = True
            self.now = number

        if state.mode == "sync":
            self.counters["dropped"] += 1
            if tlast:
                state.mode = "start"
            return

        if state.mode == "start":
            state.mode = "symbol"
            state.beat = 0
            state.number = number
            self.now = number
            self.symbol_start(antenna, number)

        capture = self.capture
        capturing = capture is not None and capture.status[antenna] in ("capturing", "overrun")
        if state.mode == "overrun":
            self.counters["dropped"] += 1
            if tlast:
                state.mode = "start"
                if capturing:
                    capture.status[antenna] = "done"
            self.finish_capture()
            return

        word = state.beat
        if capturing:
            for lane in range(4):
                re_i = wrap(data >> (32 * lane), 16)
                re_q = wrap(data >> (32 * lane + 16), 16)
                capture.buffer[antenna][4 * word + lane] = (re_i, re_q)
        else:
            self.counters["dropped"] += 1

        if tlast:
            state.mode = "start"
            if capturing:
                if word != LAST_BEAT:
                    capture.bad = True
                capture.status[antenna] = "done"
        elif word == LAST_BEAT:
            state.mode = "overrun"
            if capturing:
                capture.bad = True
                capture.status[antenna] = "overrun"
        else:
            state.beat += 1
        self.finish_capture()

    def symbol_start(self, antenna, number):
        capture = self.capture
        if capture is not None:
            if capture.status[antenna] == "waiting":
                if number == capture.target:
                    capture.status[antenna] = "capturing"
                else:
                    capture.bad = True
                    capture.status[antenna] = "abandoned"
        elif number == self.target():
            self.capture = Capture(number, antenna, self.buffer)
            self.buffer_symbol = number
            for entry in self.entries[self.issued:]:
                if entry.state == "pending" and entry.command.number == number:
                    entry.tied = True
        # A waiting command whose symbol goes by uncaptured is late from now on.
        for entry in self.entries[self.issued:]:
            if entry.state == "pending" and not entry.tied:
                if not 1 <= (entry.command.number - number) % SYMBOL_NUMBERS <= FUTURE_LIMIT:
                    entry.state, entry.code = "error", ERROR_LATE
                    self.counters["late"] += 1
        self.issue()

    def finish_capture(self):
        capture = self.capture
        if capture is None or any(s in ("waiting", "capturing", "overrun") for s in capture.status):
            return
        self.capture = None
        self.buffer = capture.buffer
        if capture.bad:
            self.counters["symbol"] += 1
        for entry in self.entries[self.issued:]:
            if entry.state == "pending" and entry.tied:
                if capture.bad:
                    entry.state, entry.code = "error", ERROR_SYMBOL
                else:
                    entry.state = "ready"
                    entry.res = capture.buffer[entry.command.antenna]
        self.issue()

    # passes and updates, in command order

    def issue(self):
        # Records leave in command order, so the mark of an error always follows the update before it,
        # even where the hardware still has that update in flight when the error is issued.
        while self.issued < len(self.entries):
            entry = self.entries[self.issued]
            if entry.state == "pending":
                return
            command = entry.command
            if entry.state == "error":
                entry.result = error_record(command, entry.code)
                self.mark[command.context] = True
            else:
                self.run_pass(entry)
            entry.res = None
            self.records.append(entry.result)
            self.issued += 1

    def run_pass(self, entry):
        command = entry.command
        context = command.context
        tau0 = command.restart_delay if command.restart else self.delay_copy[context]
        papr_row = self.papr_row(command.group)
        result = pass_taps(entry.res, command, tau0, papr_row, self.lanes)
        measurement = Measurement(result.taps)

        fresh = bool(command.restart) or not self.valid[context]
        if not fresh and self.context_ram[context] is None:
            raise ModelError("context %d is valid but was never written" % context)
        old = None if fresh else Context.unpack(self.context_ram[context])
        new, status = update_context(old, measurement, command, tau0, fresh, self.mark[context], self.gains)

        self.context_ram[context] = new.pack()
        self.valid[context] = True
        self.mark[context] = False
        self.delay_copy[context] = new.delay
        self.counters["passes"] += 1
        entry.tau0 = tau0
        entry.pass_result = result
        entry.measurement = measurement
        entry.context = new
        entry.result = measurement_record(command, new, status, measurement.shift)

    def unissued(self):
        return self.entries[self.issued:]


def run_stimulus(config, beats, commands, lanes):
    """Tracker after a reset, the register writes, the beats and the commands."""
    tracker = Tracker(lanes)
    for address, data in config:
        tracker.register_write(address, data)
    position = 0
    for index, (tuser, tlast, data) in enumerate(beats):
        while position < len(commands) and commands[position][0] <= index:
            if commands[position][0] < index:
                raise ModelError("command %d is out of beat order" % position)
            tracker.accept_command(commands[position][1])
            position += 1
        tracker.accept_beat(tuser, tlast, data)
    for beat, word in commands[position:]:
        if beat != len(beats):
            raise ModelError("command at beat %d after the last beat" % beat)
        tracker.accept_command(word)
    return tracker


def result_beats(records):
    beats = []
    for first, second in records:
        beats.append((0, first))
        beats.append((1, second))
    return beats


# case files

def read_lines(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("#")]


def read_case(directory):
    case = {"info": {}, "config": [], "beats": [], "commands": [], "results": [], "contexts": None}
    for fields in read_lines(os.path.join(directory, "info.txt")):
        case["info"][fields[0]] = " ".join(fields[1:])
    for address, data in read_lines(os.path.join(directory, "config.txt")):
        case["config"].append((int(address, 16), int(data, 16)))
    for tuser, tlast, data in read_lines(os.path.join(directory, "ingress.txt")):
        case["beats"].append((int(tuser, 16), int(tlast), int(data, 16)))
    for beat, word in read_lines(os.path.join(directory, "commands.txt")):
        case["commands"].append((int(beat), int(word, 16)))
    for tlast, data in read_lines(os.path.join(directory, "results.txt")):
        case["results"].append((int(tlast), int(data, 16)))
    path = os.path.join(directory, "contexts.txt")
    if os.path.exists(path):
        case["contexts"] = [(int(context), int(valid), int(word, 16))
                            for context, valid, word in read_lines(path)]
    return case
