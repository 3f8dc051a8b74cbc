#!/usr/bin/env python3
"""Writes the srs_tracker test vectors from the reference model."""

import argparse
import cmath
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srs_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND_FIELDS = {name for name, _, _ in model.Command.LAYOUT}


def tuser(antenna, number):
    return antenna | (number % 14) << 1 | (number // 14 % 8) << 5


def pack_beat(res, word):
    data = 0
    for lane in range(4):
        re_i, re_q = res[4 * word + lane]
        data |= ((re_q & 0xFFFF) << 16 | (re_i & 0xFFFF)) << (32 * lane)
    return data


def merge(first, second, rng, chunk):
    """Interleaves two antennas' beats, in runs of chunk beats or random runs."""
    merged = []
    queues = [list(first), list(second)]
    positions = [0, 0]
    turn = 0
    while positions[0] < len(queues[0]) or positions[1] < len(queues[1]):
        run = chunk if chunk else rng.randint(1, 48)
        take = queues[turn][positions[turn]:positions[turn] + run]
        merged.extend(take)
        positions[turn] += len(take)
        turn ^= 1
    return merged


class Case:
    def __init__(self, name, description, lanes, seed):
        self.name = name
        self.description = description
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.config = []
        self.beats = []
        self.commands = []
        self.papr_rows = {}
        self.context_reads = None
        self.contexts = None
        self.tracker = None

    # registers

    def write(self, address, data):
        self.config.append((address, data & 0xFFFFFFFF))

    def load_papr_rows(self, groups):
        for group in groups:
            row = self.rng.getrandbits(120)
            self.papr_rows[group] = row
            for i in range(4):
                self.write(model.REG_PAPR_TABLE + 4 * (4 * group + i), row >> (32 * i))

    def write_context(self, context, word):
        for i in range(8):
            self.write(model.REG_CONTEXT_DATA + 4 * i, word >> (32 * i))
        self.write(model.REG_CONTEXT_COMMAND, 0x100 | context)

    # commands

    def command(self, beat=None, number=None, **fields):
        if number is not None:
            fields["slot"] = number // 14 % 8
            fields["symbol"] = number % 14
        delay = fields.pop("restart_delay", 0)
        fields["restart_delay"] = delay & 0xFFFF
        command = model.Command.build(**{k: v for k, v in fields.items() if k in COMMAND_FIELDS})
        self.commands.append((len(self.beats) if beat is None else beat, command.word))
        return command

    # ingress

    def grid(self, signals, noise):
        values = [[complex(self.rng.gauss(0, noise), self.rng.gauss(0, noise)) for _ in range(model.SUBCARRIERS)]
                  for _ in range(2)]
        for signal in signals:
            command = signal["command"]
            sequence = model.ideal_sequence(command, self.papr_rows.get(command.group))
            delay = signal["delay"]
            gain = signal["gain"]
            for n, value in enumerate(sequence):
                k = command.subcarrier(n)
                values[signal["antenna"]][k] += gain * value * cmath.exp(-2j * math.pi * k * delay / 4096)
        return [[quantize(value) for value in antenna] for antenna in values]

    def antenna_beats(self, antenna, number, res, count=model.SYMBOL_BEATS):
        beats = []
        for word in range(count):
            if word < model.SYMBOL_BEATS:
                data = pack_beat(res, word)
            else:
                data = self.rng.getrandbits(128)
            beats.append((tuser(antenna, number), int(word == count - 1), data))
        return beats

    def partial(self, number, count):
        for antenna in range(2):
            for word in range(count):
                data = self.rng.getrandbits(128)
                self.beats.append((tuser(antenna, number), int(word == count - 1), data))

    def symbol(self, number, signals=(), noise=200.0, chunk=1, grid=None):
        res = grid if grid is not None else self.grid(signals, noise)
        first = self.antenna_beats(0, number, res[0])
        second = self.antenna_beats(1, number, res[1])
        self.beats.extend(merge(first, second, self.rng, chunk))

    def occasion(self, number, specs, noise=200.0, chunk=1):
        """Commands for one symbol at its first beat, then the symbol itself."""
        signals = []
        for spec in specs:
            command = self.command(number=number, **spec)
            if "gain" in spec:
                signals.append(dict(command=command, antenna=command.antenna,
                                    gain=spec["gain"], delay=spec["delay"]))
        self.symbol(number, signals, noise, chunk)

    def random_gain(self, amplitude):
        return cmath.rect(amplitude, self.rng.uniform(0, 2 * math.pi))

    # model

    def run(self):
        tracker = model.run_stimulus(self.config, self.beats, self.commands, self.lanes)
        left = tracker.unissued()
        if left:
            raise model.ModelError("%s: %d commands never issued" % (self.name, len(left)))
        self.tracker = tracker
        if self.context_reads is not None:
            self.contexts = [(context,) + tracker.read_context(context) for context in self.context_reads]
        return tracker


def quantize(value):
    return (max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag))))


def delay_units(samples):
    return round(samples * 1024)


def codes(tracker):
    return [(entry.state, entry.code) for entry in tracker.entries]


# tap rotation with a Booth fault

# the four products of a tap rotation: lane sum real and imaginary parts times cosine and sine
TAP_PRODUCTS = ("real_cos", "imag_sin", "real_sin", "imag_cos")


def digit1_error(multiplier):
    """Change of a radix-4 Booth product whose digit-1 negate term (multiplier bits 3 to 1) is inverted."""
    triplet = (multiplier >> 1) & 7
    if triplet in (4, 5, 6):
        return -4
    return 4 if triplet == 7 else 0


def lane_sums(res, command, tau, papr_row, lanes):
    """K2 and the lane sum of each issue cycle of a pass."""
    length = command.length
    phases = model.derotation_phases(command, tau, papr_row)
    sums = []
    for cycle in range(max(2, -(-length // lanes))):
        real = imag = 0
        for n in range(cycle * lanes, min(length, (cycle + 1) * lanes)):
            product = model.lane_product(*res[command.subcarrier(n)], phases[n])
            real += product[0]
            imag += product[1]
        sums.append((2 * command.subcarrier(cycle * lanes) + command.comb * (lanes - 1), real, imag))
    return sums


def rotated_parts(real, imag, phase, fault=None):
    """Rounded tap rotation of one lane sum, optionally with a digit-1 fault in one product."""
    cosine, sine = model.COS_SIN[phase]
    products = dict(real_cos=real * cosine, imag_sin=imag * sine, real_sin=real * sine, imag_cos=imag * cosine)
    if fault is not None:
        products[fault] += digit1_error(cosine if fault.endswith("cos") else sine)
    return ((products["real_cos"] - products["imag_sin"] + 4096) >> 13,
            (products["real_sin"] + products["imag_cos"] + 4096) >> 13)


def taps_from_sums(sums, fault_tap=None, fault=None):
    """Taps of a pass, and the number of cycles in which the fault moves a rounded part."""
    totals = [[0, 0] for _ in range(model.TAPS)]
    moved = 0
    for k2, real, imag in sums:
        for tap in range(model.TAPS):
            phase = model.tap_phase(k2, tap)
            parts = rotated_parts(real, imag, phase)
            if tap == fault_tap:
                faulty = rotated_parts(real, imag, phase, fault)
                moved += faulty != parts
                parts = faulty
            totals[tap][0] += parts[0]
            totals[tap][1] += parts[1]
    return [(model.wrap(real, 28), model.wrap(imag, 28)) for real, imag in totals], moved


def run_with_copies(case, copies):
    """The case's records when the core starts with the given delay copies and no valid context."""
    tracker = model.Tracker(case.lanes)
    tracker.delay_copy = list(copies)
    for address, data in case.config:
        tracker.register_write(address, data)
    position = 0
    for index, beat in enumerate(case.beats):
        while position < len(case.commands) and case.commands[position][0] <= index:
            tracker.accept_command(case.commands[position][1])
            position += 1
        tracker.accept_beat(*beat)
    for _, word in case.commands[position:]:
        tracker.accept_command(word)
    return tracker


# cases

def workload(lanes):
    case = Case("workload", "three back-to-back symbols of 16 comb-2 passes over 272 RBs "
                "(8 aggressors on 2 antennas)", lanes, seed=101)
    rng = case.rng
    aggressors = []
    for index, aggressor in enumerate((0, 3, 5, 8, 13, 21, 26, 31)):
        aggressors.append(dict(
            aggressor=aggressor,
            comb_offset=index % 2,
            rb_start=index // 2 % 2,
            group=(7 * index + 2) % 30,
            sequence=index // 4,
            cyclic_shift=(3 * index) % 8,
            delay=rng.uniform(-6.0, 6.0),
            drift=rng.uniform(-0.03, 0.03),
            doppler=rng.randint(-3000, 3000),
            gain=[case.random_gain(rng.uniform(2500, 4000)) for _ in range(2)],
            start_error=rng.uniform(-0.08, 0.08)))

    case.partial(54, 29)
    for occasion, number in enumerate((55, 56, 57)):
        specs = []
        for aggressor in aggressors:
            true_delay = aggressor["delay"] + occasion * aggressor["drift"]
            rotation = cmath.exp(2j * math.pi * occasion * aggressor["doppler"] / 65536)
            for antenna in range(2):
                spec = {k: aggressor[k] for k in ("aggressor", "comb_offset", "rb_start", "group",
                                                  "sequence", "cyclic_shift")}
                spec.update(antenna=antenna, comb_code=0, rb_count=272,
                            gain=aggressor["gain"][antenna] * rotation, delay=true_delay)
                if occasion == 0:
                    spec.update(restart=1, restart_delay=delay_units(true_delay + aggressor["start_error"]))
                specs.append(spec)
        case.occasion(number, specs, noise=150.0)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        assert len(tracker.records) == 48
    return case, expect


def lengths(lanes):
    case = Case("lengths", "every short length at each comb where it arises, long lengths, "
                "offsets, groups, v, cyclic shifts, restart delays and back-to-back short passes",
                lanes, seed=202)
    rng = case.rng
    short_groups = (0, 4, 9, 17, 23, 29)
    case.load_papr_rows(short_groups)

    def spec(aggressor, antenna, comb_code, comb_offset, rb_start, rb_count, group, cyclic_shift,
             sequence=0, restart=1, delay=None):
        if delay is None:
            delay = rng.uniform(-20.0, 20.0)
        entry = dict(aggressor=aggressor, antenna=antenna, comb_code=comb_code, comb_offset=comb_offset,
                     rb_start=rb_start, rb_count=rb_count, group=group, sequence=sequence,
                     cyclic_shift=cyclic_shift, gain=case.random_gain(rng.uniform(1500, 5000)), delay=delay)
        if restart:
            entry.update(restart=1, restart_delay=delay_units(delay + rng.uniform(-0.2, 0.2)))
        return entry

    case.partial(110, 17)

    # comb 8: lengths 6 to 36, then back-to-back 6-RE passes
    case.occasion(111, [
        spec(0, 0, 2, 0, 0, 4, 0, 0),
        spec(1, 0, 2, 7, 269, 4, 4, 5),
        spec(2, 1, 2, 3, 100, 8, 9, 1),
        spec(3, 1, 2, 5, 17, 12, 17, 2),
        spec(4, 0, 2, 6, 200, 16, 23, 3),
        spec(5, 1, 2, 1, 33, 20, 12, 4),
        spec(6, 0, 2, 2, 70, 20, 29, 5),
        spec(7, 1, 2, 4, 249, 24, 0, 0),
        spec(8, 0, 2, 1, 240, 24, 15, 5),
        spec(9, 0, 2, 2, 12, 4, 29, 4),
        spec(10, 1, 2, 6, 150, 4, 9, 3),
        spec(11, 0, 2, 4, 151, 4, 17, 2),
        spec(12, 1, 2, 0, 152, 4, 23, 1),
        spec(13, 0, 2, 7, 153, 4, 0, 5),
        spec(14, 1, 2, 5, 154, 4, 4, 0),
    ], chunk=0)

    # comb 4: 12, 24, 36 and long
    case.occasion(0, [
        spec(0, 1, 1, 0, 0, 4, 4, 11),
        spec(1, 1, 1, 3, 61, 8, 23, 6),
        spec(2, 0, 1, 1, 261, 12, 3, 7),
        spec(3, 0, 1, 2, 5, 12, 28, 0),
        spec(4, 1, 1, 3, 40, 16, 11, 9),
        spec(5, 0, 1, 0, 90, 24, 6, 10, 1),
        spec(6, 1, 1, 1, 1, 272, 19, 11, 1),
        spec(7, 0, 1, 2, 130, 100, 25, 2, 0),
        spec(8, 1, 1, 3, 209, 64, 2, 5, 1),
    ], chunk=0)

    # comb 2: 24 and long, last RB at 272
    case.occasion(1, [
        spec(9, 0, 0, 0, 0, 4, 9, 7),
        spec(10, 0, 0, 1, 269, 4, 29, 3),
        spec(11, 1, 0, 0, 30, 8, 14, 2),
        spec(12, 1, 0, 1, 100, 12, 21, 7, 1),
        spec(13, 0, 0, 1, 1, 272, 13, 7, 1),
        spec(14, 1, 0, 0, 0, 272, 0, 0, 0),
        spec(15, 0, 0, 0, 173, 100, 27, 5, 1),
    ], chunk=0)

    # comb 8 long, repeats on one context, follow-ups without restart
    case.occasion(2, [
        spec(16, 0, 2, 3, 1, 272, 10, 2, 1),
        spec(17, 1, 2, 6, 40, 48, 22, 5, 1),
        spec(18, 1, 2, 0, 8, 28, 5, 1),
        spec(9, 0, 0, 0, 0, 4, 9, 6, restart=0, delay=0.0),
        spec(9, 0, 0, 0, 0, 4, 9, 6, restart=0, delay=0.0),
        spec(6, 1, 1, 1, 1, 272, 19, 4, 1, restart=0, delay=0.0),
        spec(6, 1, 1, 1, 1, 272, 19, 4, 1, restart=0, delay=0.0),
        spec(0, 0, 2, 0, 0, 4, 0, 0, restart=0, delay=0.0),
        spec(19, 0, 2, 6, 50, 36, 29, 0),
    ], chunk=0)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        seen = {(entry.command.comb, entry.command.length) for entry in tracker.entries}
        for comb, length in ((2, 24), (4, 12), (4, 24), (4, 36), (8, 6), (8, 12), (8, 18),
                             (8, 24), (8, 30), (8, 36), (2, 1632), (4, 816), (8, 408)):
            assert (comb, length) in seen, (comb, length)
    return case, expect


def errors(lanes):
    case = Case("errors", "late, far-ahead and bad-field commands, short, long and skipped symbols, "
                "a stalled capture and a marked context", lanes, seed=303)
    rng = case.rng

    def good(aggressor, antenna, offset=0, group=3, restart=1):
        return dict(aggressor=aggressor, antenna=antenna, comb_code=0, comb_offset=offset, rb_start=0,
                    rb_count=272, group=group, cyclic_shift=2, restart=restart,
                    restart_delay=delay_units(1.5) if restart else 0,
                    gain=case.random_gain(3000), delay=1.55)

    base = dict(slot=0, symbol=7, comb_code=0, rb_count=8, group=5, cyclic_shift=1)
    bad_fields = [
        dict(base, symbol=14),
        dict(base, symbol=15),
        dict(base, comb_code=3),
        dict(base, comb_offset=2),
        dict(base, comb_code=1, comb_offset=5),
        dict(base, rb_count=0),
        dict(base, rb_count=6),
        dict(base, rb_count=276),
        dict(base, rb_start=270, rb_count=4),
        dict(base, group=30),
        dict(base, group=31),
        dict(base, sequence=1),
        dict(base, cyclic_shift=8),
        dict(base, comb_code=1, cyclic_shift=12),
        dict(base, comb_code=2, cyclic_shift=6),
    ]

    case.partial(5, 31)

    # symbol 6: five long passes, so that the capture of symbol 7 stalls
    start = len(case.beats)
    signals = []
    for spec in (good(1, 0), good(2, 1, 1, 7), good(4, 0, 1, 11), good(6, 1, 0, 19), good(8, 0, 0, 24)):
        command = case.command(start, number=6, **spec)
        signals.append(dict(command=command, antenna=command.antenna, gain=spec["gain"], delay=spec["delay"]))
    for index, fields in enumerate(bad_fields):
        case.command(start, aggressor=16 + index, antenna=index % 2, **fields)
    far = dict(comb_code=0, rb_count=8, group=1)
    case.command(start, number=5, aggressor=17, antenna=1, **far)
    case.command(start, number=5 + 56, aggressor=18, antenna=0, **far)
    case.command(start, number=5 + 60, aggressor=19, antenna=1, **far)
    case.command(start, number=4, aggressor=20, antenna=0, **far)
    case.symbol(6, signals)

    # late commands for symbol 6, the second also with a bad field
    case.command(start + 300, number=6, aggressor=9, antenna=1, comb_code=0, rb_count=8, group=2)
    case.command(start + 301, number=6, aggressor=9, antenna=0, comb_code=0, rb_count=8, group=30)

    # symbol 7: antenna 0 ends early
    case.command(number=7, aggressor=10, antenna=0, comb_code=0, rb_count=272, group=4, restart=1)
    case.command(number=7, aggressor=11, antenna=1, comb_code=0, rb_count=272, group=4, restart=1)
    res = case.grid([], 200.0)
    case.beats.extend(merge(case.antenna_beats(0, 7, res[0], 601), case.antenna_beats(1, 7, res[1]), rng, 1))

    # symbol 8: antenna 1 runs past beat 818
    case.command(number=8, aggressor=12, antenna=0, comb_code=1, rb_count=100, group=6, restart=1)
    case.command(number=8, aggressor=1, antenna=1, comb_code=1, rb_count=100, group=6, restart=1)
    res = case.grid([], 200.0)
    case.beats.extend(merge(case.antenna_beats(0, 8, res[0]), case.antenna_beats(1, 8, res[1], 830), rng, 1))

    # symbol 9: antenna 1 starts symbol 10 instead
    case.command(number=9, aggressor=13, antenna=0, comb_code=2, rb_count=272, group=8, restart=1)
    res = case.grid([], 200.0)
    case.beats.extend(merge(case.antenna_beats(0, 9, res[0]), case.antenna_beats(1, 10, res[1]), rng, 1))
    case.beats.extend(case.antenna_beats(0, 10, case.grid([], 200.0)[0]))

    # symbol 11: an update, then a late command that marks the same context while it is in flight
    start = len(case.beats)
    case.occasion(11, [good(1, 1, 1, 7), good(1, 0, restart=0)])
    case.command(start + 150, number=11, aggressor=1, antenna=0, comb_code=0, rb_count=8, group=2)
    early = case.command(start + 200, number=14, aggressor=21, antenna=0, comb_code=2, rb_count=24,
                         group=5, cyclic_shift=5, restart=1, restart_delay=delay_units(-0.5))
    # a command queued behind the target for symbol 14 whose own symbol goes by
    case.command(number=12, aggressor=23, antenna=1, comb_code=0, rb_count=8, group=2)
    case.symbol(12)
    case.symbol(13)

    # symbol 14: the marked context holds its Doppler; symbol 15: it moves again
    spec = good(1, 0, restart=0)
    later = case.command(number=14, **spec)
    case.symbol(14, [dict(command=early, antenna=0, gain=3000, delay=-0.45),
                     dict(command=later, antenna=0, gain=spec["gain"], delay=spec["delay"])])
    case.occasion(15, [good(1, 0, restart=0)])

    def expect(tracker):
        found = codes(tracker)
        assert found.count(("error", model.ERROR_FIELD)) == len(bad_fields) + 1
        assert found.count(("error", model.ERROR_LATE)) == 7
        assert found.count(("error", model.ERROR_SYMBOL)) == 5
        assert tracker.counters["symbol"] == 3
        updates = [entry for entry in tracker.entries if entry.state == "ready" and entry.command.context == 2]
        assert [(entry.result[0] >> 16) & 1 for entry in updates] == [1, 0, 1, 0]
        assert updates[2].context.doppler == updates[1].context.doppler != 0
        assert any(entry.command.aggressor == 21 and entry.state == "ready" for entry in tracker.entries)
    return case, expect


def fullscale(lanes):
    case = Case("fullscale", "a coherent full-scale comb-2 pass near the accumulator range, "
                "and REs that saturate the lane products", lanes, seed=404)
    rng = case.rng
    fields = dict(comb_code=0, rb_start=0, rb_count=272, group=13, sequence=1, cyclic_shift=3, restart=1)
    coherent = model.Command.build(comb_offset=0, **fields)

    # A residual delay of 1/8 sample puts the peak in tap 2 exactly.
    residual = 128
    best = (0, None)
    for step in range(72):
        res = coherent_res(coherent, residual, step / 72)
        result = model.pass_taps(res, coherent, 0, None, lanes)
        if not result.wrapped and result.peak > best[0]:
            best = (result.peak, res)

    rails = (-32768, 32767)
    res = [best[1], [None] * model.SUBCARRIERS]
    for k in range(model.SUBCARRIERS):
        if res[0][k] is None:
            res[0][k] = (rng.choice(rails), rng.choice(rails))
        res[1][k] = (-32768, -32768) if k % 4 == 2 else (rng.choice(rails), rng.choice(rails))

    case.partial(40, 12)
    case.command(number=41, aggressor=0, antenna=0, comb_offset=0, **fields)
    case.command(number=41, aggressor=1, antenna=0, comb_offset=1, **fields)
    case.command(number=41, aggressor=2, antenna=1, comb_code=1, comb_offset=2, rb_start=0, rb_count=272,
                 group=20, restart=1)
    case.command(number=41, aggressor=3, antenna=1, comb_code=2, comb_offset=5, rb_start=1, rb_count=272,
                 group=2, restart=1)
    case.symbol(41, grid=res)

    def expect(tracker):
        first = tracker.entries[0].pass_result
        assert not first.wrapped and first.peak > (1 << 25)
        assert all(entry.pass_result.saturated > 0 for entry in tracker.entries)
    return case, expect


def coherent_res(command, residual, angle):
    """REs that derotate to one phase ramp, on the 16-bit rails."""
    res = [None] * model.SUBCARRIERS
    for n, phase in enumerate(model.derotation_phases(command, 0, None)):
        k = command.subcarrier(n)
        turn = angle - phase / 65536 - k * residual / (1024 * 4096)
        # Amplitude 2^15 * sqrt(2) keeps at least one part of every RE at its rail.
        res[k] = quantize(cmath.rect(46341, 2 * math.pi * turn))
    return res


def rows(lanes):
    case = Case("rows", "two different symbols captured into the same rows with the same commands",
                lanes, seed=505)
    rng = case.rng
    case.partial(77, 40)
    layout = [
        dict(aggressor=4, antenna=0, comb_code=0, comb_offset=0, rb_start=0, rb_count=272, group=1),
        dict(aggressor=4, antenna=1, comb_code=0, comb_offset=1, rb_start=1, rb_count=272, group=2),
        dict(aggressor=5, antenna=0, comb_code=0, comb_offset=1, rb_start=1, rb_count=272, group=3),
        dict(aggressor=5, antenna=1, comb_code=0, comb_offset=0, rb_start=0, rb_count=272, group=4),
        dict(aggressor=6, antenna=0, comb_code=1, comb_offset=3, rb_start=1, rb_count=272, group=5),
        dict(aggressor=6, antenna=1, comb_code=2, comb_offset=6, rb_start=1, rb_count=272, group=6),
    ]
    for number in (78, 79):
        signals = []
        for fields in layout:
            command = case.command(number=number, restart=1, restart_delay=delay_units(0.25), **fields)
            signals.append(dict(command=command, antenna=command.antenna,
                                gain=case.random_gain(rng.uniform(3000, 6000)), delay=rng.uniform(-0.3, 0.8)))
        case.symbol(number, signals, noise=3000.0, chunk=0)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        first, second = tracker.records[:6], tracker.records[6:]
        assert all((a[0] & ~0x7FFF) != (b[0] & ~0x7FFF) or a[1] != b[1] for a, b in zip(first, second))
    return case, expect


def loop(lanes):
    case = Case("loop", "two aggressors over ten symbols with delay drift and Doppler, "
                "an irregular occasion and a restart", lanes, seed=606)
    case.write(model.REG_GAIN_DELAY_P, 2048)
    case.write(model.REG_GAIN_DELAY_I, 64)
    tracks = [
        dict(aggressor=6, antenna=0, comb_code=1, comb_offset=1, rb_start=10, rb_count=200, group=11,
             cyclic_shift=4, delay=1.30, drift=0.02, doppler=1200, gain=case.random_gain(3500)),
        dict(aggressor=17, antenna=1, comb_code=0, comb_offset=1, rb_start=40, rb_count=120, group=26,
             sequence=1, cyclic_shift=6, delay=-0.75, drift=-0.015, doppler=-2500, gain=case.random_gain(3000)),
    ]
    case.partial(18, 23)
    for occasion, number in enumerate(range(19, 29)):
        specs = []
        for track in tracks:
            true_delay = track["delay"] + occasion * track["drift"]
            spec = dict(track, gain=track["gain"] * cmath.exp(2j * math.pi * occasion * track["doppler"] / 65536),
                        delay=true_delay)
            if occasion == 0 or (track["aggressor"] == 17 and occasion == 7):
                spec.update(restart=1, restart_delay=delay_units(true_delay + 0.06))
            if track["aggressor"] == 6 and occasion == 4:
                continue
            if track["aggressor"] == 6 and occasion == 5:
                spec["irregular"] = 1
            specs.append(spec)
        case.occasion(number, specs, chunk=0 if occasion % 2 else 1)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        assert len(tracker.records) == 19
    return case, expect


def context(lanes):
    case = Case("context", "a few updates with changed gains and a firmware-written context, "
                "then every touched context read back", lanes, seed=707)
    case.write(model.REG_GAIN_DELAY_P, 1024)
    case.write(model.REG_GAIN_DELAY_I, 96)
    case.write(model.REG_GAIN_FREQUENCY, 128)
    case.write(model.REG_SMOOTHING, 0x41)

    written = model.Context()
    written.delay = delay_units(0.3)
    written.doppler = 900
    written.integrator = -5000
    written.prompt_i, written.prompt_q = 1200, -800
    written.angle = 60000
    written.window = [1000, 2000, 3000, 4000]
    written.rsrp = 123456789
    written.count = 41
    case.write_context(24, written.pack())
    idle = model.Context()
    idle.delay, idle.doppler, idle.count = -77, -3, 9
    case.write_context(50, idle.pack())

    layouts = {
        (0, 0): dict(comb_code=0, comb_offset=0, rb_start=0, rb_count=136, group=0, delay=0.4),
        (0, 1): dict(comb_code=0, comb_offset=0, rb_start=0, rb_count=136, group=0, delay=0.45),
        (7, 0): dict(comb_code=1, comb_offset=2, rb_start=100, rb_count=60, group=18, delay=-2.0),
        (31, 1): dict(comb_code=2, comb_offset=7, rb_start=20, rb_count=96, group=29, sequence=1, delay=3.3),
        (12, 0): dict(comb_code=0, comb_offset=1, rb_start=136, rb_count=136, group=9, delay=0.35),
    }
    gains = {key: case.random_gain(3000) for key in layouts}
    plan = {
        101: [(0, 0, 1), (0, 1, 1), (7, 0, 1), (31, 1, 1), (12, 0, 0)],
        102: [(0, 0, 0), (0, 1, 0), (7, 0, 0), (12, 0, 0)],
        103: [(0, 0, 0), (31, 1, 0), (12, 0, 0)],
    }
    case.partial(100, 9)
    for occasion, number in enumerate(sorted(plan)):
        specs = []
        for aggressor, antenna, restart in plan[number]:
            layout = layouts[(aggressor, antenna)]
            spec = dict(layout, aggressor=aggressor, antenna=antenna,
                        gain=gains[(aggressor, antenna)] * cmath.exp(2j * math.pi * occasion * 700 / 65536))
            if restart:
                spec.update(restart=1, restart_delay=delay_units(layout["delay"] - 0.05))
            if (aggressor, antenna) == (7, 0) and occasion == 1:
                spec["irregular"] = 1
            specs.append(spec)
        if number == 101:
            case.command(number=number, aggressor=20, antenna=1, comb_code=0, rb_count=8, group=31)
        case.occasion(number, specs)
    case.context_reads = [0, 1, 14, 63, 24, 41, 50, 5]

    def expect(tracker):
        found = codes(tracker)
        assert found.count(("error", model.ERROR_FIELD)) == 1
        assert found.count(("ready", 0)) == 12
        valid = {context: valid for context, valid, _ in case.contexts}
        assert valid == {0: 1, 1: 1, 14: 1, 63: 1, 24: 1, 41: 0, 50: 1, 5: 0}
        first = [entry for entry in tracker.entries if entry.command.context == 24][0]
        assert first.tau0 == written.delay and not (first.result[0] >> 15) & 1
    return case, expect


def small(lanes):
    case = Case("small", "low-amplitude REs at every comb, short and long passes, so that every tap "
                "bit reaches the records", lanes, seed=808)
    rng = case.rng
    short_groups = (3, 8, 14, 27)
    case.load_papr_rows(short_groups)

    def spec(aggressor, antenna, comb_code, comb_offset, rb_start, rb_count, group, cyclic_shift,
             sequence=0, restart=1, delay=None):
        if delay is None:
            delay = rng.uniform(-3.0, 3.0)
        entry = dict(aggressor=aggressor, antenna=antenna, comb_code=comb_code, comb_offset=comb_offset,
                     rb_start=rb_start, rb_count=rb_count, group=group, sequence=sequence,
                     cyclic_shift=cyclic_shift, gain=case.random_gain(rng.uniform(6.0, 12.0)), delay=delay)
        if restart:
            entry.update(restart=1, restart_delay=delay_units(delay + rng.uniform(-0.3, 0.3)))
        return entry

    # Taps of a long pass must stay near 16 bits, so the noise is about 40 LSB
    # per RE and the aggressors are weaker still.
    case.partial(30, 21)
    layout = [
        (0, 0, 0, 0, 0, 272, 6, 3, 1),
        (1, 1, 0, 1, 1, 272, 21, 5, 0),
        (2, 0, 1, 2, 0, 272, 11, 9, 1),
        (3, 1, 1, 3, 100, 120, 16, 2, 0),
        (4, 0, 2, 5, 1, 272, 24, 4, 0),
        (5, 1, 2, 6, 30, 200, 2, 1, 1),
        (6, 0, 0, 1, 200, 4, 3, 6, 0),
        (7, 1, 1, 1, 50, 8, 8, 10, 0),
        (8, 0, 2, 3, 150, 12, 14, 5, 0),
        (9, 1, 2, 4, 7, 16, 27, 2, 0),
        (10, 0, 1, 0, 240, 32, 19, 7, 0),
    ]
    for occasion, number in enumerate((31, 32)):
        specs = [spec(*fields, restart=int(occasion == 0), delay=None if occasion == 0 else 0.0)
                 for fields in layout]
        if occasion == 0:
            # Context 0 starts without a restart, from the delay copy that rst_n clears.
            specs[0].pop("restart")
            specs[0].pop("restart_delay")
        case.occasion(number, specs, noise=40.0, chunk=0 if occasion else 1)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        assert all(entry.measurement.shift <= 1 for entry in tracker.entries)
        assert tracker.entries[0].command.context == 0 and not tracker.entries[0].command.restart
        combs = {(entry.command.comb, entry.command.length > 36) for entry in tracker.entries}
        assert combs == {(comb, long) for comb in (2, 4, 8) for long in (False, True)}, combs
    return case, expect


def rounding(lanes):
    case = Case("rounding", "eight comb-4 passes whose lane sums put one tap part next to a rounding step in "
                "nearly every cycle, with that part alone outside 16 bits", lanes, seed=909)
    import numpy
    rng = case.rng
    # A delay gain of 65535 carries every step of the discriminator into the record's delay.
    case.write(model.REG_GAIN_DELAY_P, 0xFFFF)
    res = [[None] * model.SUBCARRIERS for _ in range(2)]
    case.placed = []
    case.partial(60, 11)
    for part in range(2 * model.TAPS):
        antenna, offset = divmod(part, 4)
        command = case.command(number=61, aggressor=20 + part, antenna=antenna, comb_code=1, comb_offset=offset,
                               rb_start=0, rb_count=272, group=(7 * part + 4) % 30, sequence=part % 2,
                               cyclic_shift=(5 * part) % 12, restart=1, restart_delay=rng.randint(-2000, 2000))
        case.placed.append(place_rounding_pass(res[antenna], command, part, lanes, rng, numpy))
    for antenna in range(2):
        for k in range(model.SUBCARRIERS):
            if res[antenna][k] is None:
                res[antenna][k] = (rng.randint(-100, 100), rng.randint(-100, 100))
    case.symbol(61, grid=res)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        for part, entry in enumerate(tracker.entries):
            components = [value for tap in entry.pass_result.taps for value in tap]
            outside = [index for index, value in enumerate(components) if not -32768 <= value <= 32767]
            assert entry.measurement.shift == 1 and outside == [part], (part, components)
            assert case.placed[part] >= 0.8 * entry.pass_result.cycles, (part, case.placed[part])
    return case, expect


def place_rounding_pass(grid, command, part, lanes, rng, np):
    """Fills the REs of a pass that serves tap part `part` (tap part // 2, imaginary when odd).

    Returns the number of cycles in which the part lies next to a rounding step.
    """
    tap, imaginary = divmod(part, 2)
    phases = model.derotation_phases(command, command.restart_delay, None)
    cycles = command.length // lanes
    centres = [2 * command.subcarrier(cycle * lanes) + command.comb * (lanes - 1) for cycle in range(cycles)]
    trig = []
    matrix = np.zeros((2 * model.TAPS, 2 * cycles))
    for cycle, k2 in enumerate(centres):
        trig.append([model.COS_SIN[model.tap_phase(k2, t)] for t in range(model.TAPS)])
        for t, (cosine, sine) in enumerate(trig[-1]):
            matrix[2 * t:2 * t + 2, 2 * cycle:2 * cycle + 2] = [[cosine, -sine], [sine, cosine]]
    matrix /= 8192

    def plan(columns, wanted):
        left, values, right = np.linalg.svd(columns, full_matrices=False)
        keep = min(6, int((values > 1e-3 * values[0]).sum()))
        return right[:keep].T @ ((left[:, :keep].T @ wanted) / values[:keep])

    # Taps of slowly turning lane sums lie near six dimensions, so the target is drawn there.
    basis = np.linalg.svd(matrix, full_matrices=False)[0][:, :6]
    for _ in range(5000):
        wish = np.array([rng.choice((-1, 1)) * rng.uniform(6000, 24000) for _ in range(2 * model.TAPS)])
        wish[part] = rng.choice((-1, 1)) * 37000
        target = np.round(basis @ (basis.T @ wish))
        others = np.abs(np.delete(target, part))
        if abs(target[part]) >= 35000 and others.max() <= 29000 and others.min() >= 3000:
            break
    else:
        raise model.ModelError("no reachable tap target for part %d" % part)

    offsets = np.arange(-48, 49)
    search_i, search_q = (axis.ravel() for axis in np.meshgrid(offsets, offsets, indexing="ij"))
    totals = np.zeros(2 * model.TAPS, dtype=np.int64)
    placed = 0
    for cycle in range(cycles):
        if cycle % 8 == 0 or cycles - cycle < 16:
            sums = plan(matrix[:, 2 * cycle:], target - totals)
            step = 0
        wanted = sums[2 * step:2 * step + 2]
        step += 1

        # lane 0 is searched around the RE that completes the planned sum
        fixed = [0, 0]
        for n in range(cycle * lanes + 1, (cycle + 1) * lanes):
            re = (rng.randint(-60, 60), rng.randint(-60, 60))
            grid[command.subcarrier(n)] = re
            product = model.lane_product(*re, phases[n])
            fixed = [fixed[0] + product[0], fixed[1] + product[1]]
        n = cycle * lanes
        cosine, sine = model.COS_SIN[phases[n]]
        scale = 512 / (cosine * cosine + sine * sine)
        rest = (wanted[0] - fixed[0], wanted[1] - fixed[1])
        re_i = np.clip(round((rest[0] * cosine + rest[1] * sine) * scale) + search_i, -32768, 32767)
        re_q = np.clip(round((rest[1] * cosine - rest[0] * sine) * scale) + search_q, -32768, 32767)
        real = round_half_even_9(re_i * cosine - re_q * sine, np) + fixed[0]
        imag = round_half_even_9(re_i * sine + re_q * cosine, np) + fixed[1]

        # A product lowered by 4 moves a part lying 0 to 3 above a step (low side), a
        # raised one a part 1 to 4 below (high side). The real part subtracts imag_sin,
        # so a cycle serves one of its products, never on a side the other undoes.
        tap_cos, tap_sin = trig[cycle][tap]
        cos_error, sin_error = digit1_error(tap_cos), digit1_error(tap_sin)
        if imaginary:
            value = real * tap_sin + imag * tap_cos
            sides = ["low"]
        else:
            value = real * tap_cos - imag * tap_sin
            allowed = [side for side, wrong in (("low", sin_error == 4), ("high", cos_error == 4)) if not wrong]
            useful = [side for side in allowed if (cos_error if side == "low" else sin_error) == -4]
            if len(useful) == 2:
                useful = [useful[cycle % 2]]
            sides = useful or allowed[:1]
        residue = (value + 4096) & 8191
        if sides == ["low"]:
            near = residue < 4
        elif sides == ["high"]:
            near = residue >= 8188
        else:
            near = (residue >= 16) & (residue < 8176)
        candidates = np.flatnonzero(near)
        if len(candidates) and sides:
            placed += 1
        if not len(candidates):
            candidates = np.arange(len(re_i))
        best = candidates[np.argmin((real[candidates] - wanted[0]) ** 2 + (imag[candidates] - wanted[1]) ** 2)]
        grid[command.subcarrier(n)] = (int(re_i[best]), int(re_q[best]))
        for t in range(model.TAPS):
            parts = rotated_parts(int(real[best]), int(imag[best]), model.tap_phase(centres[cycle], t))
            totals[2 * t] += parts[0]
            totals[2 * t + 1] += parts[1]
    return placed


def round_half_even_9(values, np):
    truncated = values >> 9
    remainder = values & 511
    return truncated + ((remainder > 256) | ((remainder == 256) & (truncated & 1) == 1))


def short_pass(rng, aggressor, antenna):
    """Fields of a pass of 36 to 72 REs, which needs no low-PAPR row."""
    comb_code, rb_count = rng.choice(((2, 24), (2, 32), (1, 12), (0, 12)))
    comb = 2 << comb_code
    return dict(aggressor=aggressor, antenna=antenna, comb_code=comb_code, comb_offset=rng.randrange(comb),
                rb_start=rng.randrange(273 - rb_count), rb_count=rb_count, group=rng.randrange(30),
                sequence=int(12 * rb_count // comb >= 72 and rng.random() < 0.5),
                cyclic_shift=rng.randrange(model.NCS_MAX[comb]))


def before_reset(lanes):
    case = Case("before_reset", "a restart pass on each of the 64 contexts with its own delay, which leaves "
                "every delay copy away from zero", lanes, seed=1010)
    rng = case.rng
    case.partial(38, 7)
    for number, contexts in ((39, range(32)), (40, range(32, 64))):
        for context in contexts:
            delay = rng.choice((-1, 1)) * rng.randint(100, 20000)
            case.command(number=number, restart=1, restart_delay=delay, **short_pass(rng, *divmod(context, 2)))
        case.symbol(number, noise=300.0)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        assert sorted(entry.command.context for entry in tracker.entries) == list(range(64))
        assert all(tracker.delay_copy), tracker.delay_copy
    return case, expect


def after_reset(lanes):
    case = Case("after_reset", "the first pass of each of the 64 contexts after rst_n, without restart, so "
                "each starts from a cleared delay copy", lanes, seed=1111)
    rng = case.rng
    order = list(range(64))
    rng.shuffle(order)
    case.partial(89, 5)
    for number, contexts in ((90, order[:32]), (91, order[32:])):
        for context in contexts:
            case.command(number=number, **short_pass(rng, *divmod(context, 2)))
        case.symbol(number, noise=300.0)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        assert all(entry.tau0 == 0 and (entry.result[0] >> 15) & 1 for entry in tracker.entries)
        # Every context's record must change when its copy keeps the value before_reset left.
        earlier, _ = before_reset(lanes)
        stale = run_with_copies(case, earlier.run().delay_copy)
        changed = {entry.command.context for entry, moved in zip(tracker.entries, stale.entries)
                   if entry.result != moved.result}
        assert changed == set(range(64)), sorted(set(range(64)) - changed)
    return case, expect


def repeat(lanes):
    case = Case("repeat", "one symbol number captured twice, eight slots apart with no capture between, "
                "the second time with 32 queued commands", lanes, seed=1212)
    rng = case.rng
    number = 101
    case.partial(100, 3)
    for context in (3, 14, 40, 57):
        case.command(number=number, restart=1, restart_delay=rng.randint(-500, 500),
                     **short_pass(rng, *divmod(context, 2)))
    case.symbol(number, noise=300.0)

    # One beat of a symbol 60 later on each antenna makes the same number lie in the future again.
    case.partial((number + 60) % model.SYMBOL_NUMBERS, 1)
    # Every pass restarts, because the run plays this case after rows on the same contexts.
    for context in range(0, 64, 2):
        case.command(number=number, restart=1, restart_delay=rng.randint(-500, 500),
                     **short_pass(rng, *divmod(context + rng.randrange(2), 2)))
    case.symbol(number, noise=300.0)

    def expect(tracker):
        assert all(state == "ready" for state, _ in codes(tracker))
        assert len(tracker.records) == 36
        assert all(entry.command.number == number for entry in tracker.entries)
    return case, expect


CASES = (workload, lengths, errors, fullscale, rows, loop, context, small, rounding,
         before_reset, after_reset, repeat)


# files

def write_case(case, directory, lanes):
    os.makedirs(directory, exist_ok=True)
    header = "# generated by model/gen_cases.py --lanes %d; do not edit\n" % lanes
    tracker = case.tracker
    results = model.result_beats(tracker.records)

    def emit(name, lines):
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(header)
            handle.writelines(line + "\n" for line in lines)

    info = ["lanes %d" % lanes, "beats %d" % len(case.beats), "commands %d" % len(case.commands),
            "records %d" % len(tracker.records)]
    # Good captures, for the dropped-beat count; a bad symbol makes that count inexact.
    if tracker.counters["symbol"] == 0:
        captured = len(case.beats) - tracker.counters["dropped"]
        assert captured % (2 * model.SYMBOL_BEATS) == 0, (case.name, captured)
        info.append("captures %d" % (captured // (2 * model.SYMBOL_BEATS)))
    emit("info.txt", info + ["description %s" % case.description])
    emit("config.txt", ["%03x %08x" % entry for entry in case.config])
    emit("ingress.txt", ["%02x %d %032x" % beat for beat in case.beats])
    emit("commands.txt", ["%d %016x" % entry for entry in case.commands])
    emit("results.txt", ["%d %016x" % beat for beat in results])
    taps = []
    for index, entry in enumerate(tracker.entries):
        if entry.pass_result is not None:
            parts = [part & 0xFFFFFFF for tap in entry.pass_result.taps for part in tap]
            taps.append("%d %s" % (index, " ".join("%07x" % part for part in parts)))
    emit("taps.txt", taps)
    stale = os.path.join(directory, "contexts.txt")
    if case.context_reads is not None:
        emit("contexts.txt", ["%d %d %064x" % (context, valid, word) for context, valid, word in case.contexts])
    elif os.path.exists(stale):
        os.remove(stale)


def build_cases(lanes, names=None):
    built = []
    for builder in CASES:
        if names and builder.__name__ not in names:
            continue
        case, expect = builder(lanes)
        tracker = case.run()
        expect(tracker)
        built.append(case)
    return built


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=3, choices=range(3, 7))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    arguments = parser.parse_args()

    started = time.time()
    for case in build_cases(arguments.lanes, arguments.cases):
        write_case(case, os.path.join(arguments.out, case.name), arguments.lanes)
        print("%-12s %6d beats %4d commands %4d records" % (case.name, len(case.beats), len(case.commands),
                                                            len(case.tracker.records)))
    print("done in %.1f s" % (time.time() - started))


if __name__ == "__main__":
    main()
