#!/usr/bin/env python3
"""Checks of the srs_tracker reference model and of the committed test vectors."""

import argparse
import math
import os
import random
import statistics
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import srs_model as model
import gen_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOSS_LIMIT_DB = 0.1

# TS 38.211 section 5.2.2.1: N_ZC is the largest prime below the length
TYPED_PRIMES = {36: 31, 48: 47, 72: 71, 96: 89, 144: 139, 408: 401, 816: 811, 1632: 1627}

# TS 38.211 section 5.2.2.1, q from (u, v, N_ZC), worked by hand
TYPED_ROOTS = {
    (0, 0, 31): 1,
    (5, 0, 47): 9,
    (29, 0, 71): 69,
    (29, 1, 71): 68,
    (2, 1, 401): 38,
    (13, 0, 1627): 735,
    (13, 1, 1627): 734,
    (16, 1, 1627): 893,
}

# TS 38.211 section 6.4.1.4.2
TYPED_NCS_MAX = {2: 8, 4: 12, 8: 6}


def standard_root(group, sequence, prime):
    qbar = Fraction(prime * (group + 1), 31)
    return math.floor(qbar + Fraction(1, 2)) + sequence * (-1) ** math.floor(2 * qbar)


def truncated_root(group, sequence, prime):
    qbar = Fraction(prime * (group + 1), 31)
    return math.floor(qbar) + sequence


def long_lengths():
    found = set()
    for comb in model.COMBS:
        for count in range(4, 273, 4):
            length = 12 * count // comb
            if length >= 36:
                found.add(length)
    return sorted(found)


# bank mapping

def check_banks(lanes):
    lines = []
    skewed = model.bank_map_check(range(3, 7), model.skewed_bank)
    plain = model.bank_map_check(range(3, 7), model.plain_bank)
    lines.append("skewed (w + floor(w/8)) mod 8, lanes 3 to 6: %d conflicting cycles" % len(skewed))
    failing = sorted({(lane_count, comb) for lane_count, comb, *_ in plain})
    lines.append("plain w mod 8, lanes 3 to 6: %d conflicting cycles, at (lanes, comb) %s"
                 % (len(plain), failing))
    for lane_count, comb, offset, start, bank, first, second in plain[:2]:
        lines.append("  e.g. lanes %d comb %d start subcarrier %d: words %d and %d both in bank %d"
                     % (lane_count, comb, start, first, second, bank))
    ok = not skewed and failing == [(5, 8), (6, 8)]
    return ok, lines


# correlation gain of the lane phase

def correlation_loss(sequence, rotations):
    total = sum(value * rotation for value, rotation in zip(sequence, rotations))
    return -20 * math.log10(abs(total) / len(sequence))


def stepped_phases(root, prime, length, lanes):
    """A 16-bit phase per lane, stepped by rounded first and second differences."""
    phases = [None] * length
    for lane in range(lanes):
        phase = round(Fraction(65536 * root * lane * (lane + 1), 2 * prime)) % 65536
        step = round(Fraction(65536 * root * (2 * lane * lanes + lanes * lanes + lanes), 2 * prime)) % 65536
        growth = round(Fraction(65536 * root * lanes * lanes, prime)) % 65536
        for n in range(lane, length, lanes):
            phases[n] = phase
            phase = (phase + step) % 65536
            step = (step + growth) % 65536
    return phases


def table_rotations(phases):
    return [complex(*model.COS_SIN[phase]) / 2047 for phase in phases]


def check_phase_loss(lanes):
    prime = model.zc_prime(1632)
    exact = []
    stepped = []
    for group in range(30):
        for sequence in range(2):
            command = model.Command.build(comb_code=0, rb_count=272, group=group, sequence=sequence)
            root = standard_root(group, sequence, prime)
            ideal = model.ideal_sequence(command, None, root=root)
            exact.append((correlation_loss(ideal, table_rotations(model.base_phases(command, None))), group, sequence))
            stepped.append((correlation_loss(ideal, table_rotations(stepped_phases(root, prime, 1632, lanes))),
                            group, sequence))
    exact.sort()
    stepped.sort()
    lines = [
        "M 1632, N %d, all 60 (u, v), 12-bit sine table included" % prime,
        "exact residues:      worst %.4f dB (u %d, v %d), median %.4f dB"
        % (exact[-1] + (statistics.median(x[0] for x in exact),)),
        "16-bit phase, %d lanes: worst %.2f dB (u %d, v %d), median %.2f dB"
        % ((lanes,) + stepped[-1] + (statistics.median(x[0] for x in stepped),)),
        "FIGURE phase_loss_worst_db %.4f" % exact[-1][0],
    ]
    ok = exact[-1][0] <= LOSS_LIMIT_DB and stepped[-1][0] > LOSS_LIMIT_DB
    if stepped[-1][0] <= LOSS_LIMIT_DB:
        lines.append("the limit did not reject the 16-bit phase method")
    return ok, lines


# figures from TS 38.211

def compare_roots(root_function):
    mismatches = []
    for length in long_lengths():
        prime = model.zc_prime(length)
        for group in range(30):
            for sequence in range(2 if length >= 72 else 1):
                if model.zc_root(group, sequence, prime) != root_function(group, sequence, prime):
                    mismatches.append((length, group, sequence))
    return mismatches


def check_standard():
    lines = []
    ok = True
    for length, prime in TYPED_PRIMES.items():
        if model.zc_prime(length) != prime:
            ok = False
            lines.append("N_ZC for %d: model %d, typed %d" % (length, model.zc_prime(length), prime))
    for (group, sequence, prime), root in TYPED_ROOTS.items():
        if model.zc_root(group, sequence, prime) != root:
            ok = False
            lines.append("q for (%d, %d, %d): model %d, typed %d"
                         % (group, sequence, prime, model.zc_root(group, sequence, prime), root))
    if model.NCS_MAX != TYPED_NCS_MAX:
        ok = False
        lines.append("n_cs_max differs")
    lines.append("%d typed N_ZC, %d typed q and n_cs_max compared" % (len(TYPED_PRIMES), len(TYPED_ROOTS)))

    mismatches = compare_roots(standard_root)
    lines.append("q of every (u, v) at the %d lengths from 36 to 1632: %d differ from floor(qbar + 1/2) "
                 "+ v (-1)^floor(2 qbar)" % (len(long_lengths()), len(mismatches)))
    ok = ok and not mismatches
    wrong = compare_roots(truncated_root)
    lines.append("same comparison against floor(qbar) + v: %d differ" % len(wrong))
    ok = ok and bool(wrong)

    worst = 0
    for group in range(30):
        command = model.Command.build(comb_code=2, rb_count=20, group=group)
        for n, phase in enumerate(model.base_phases(command, None)):
            turns = Fraction((group + 1) * (n + 1) * (n + 2), 62)
            expected = turns * 65536 % 65536
            error = abs((phase - expected + 32768) % 65536 - 32768)
            worst = max(worst, error)
    lines.append("length 30 against exp(-j pi (u+1)(n+1)(n+2)/31): worst %.3f LSB" % worst)
    ok = ok and worst <= Fraction(1, 2) + Fraction(1, 100)
    return ok, lines


# lane stepping

def lengths_per_comb():
    for comb_code, comb in enumerate(model.COMBS):
        counts = sorted({count for count in range(4, 273, 4) if 12 * count // comb <= 72} | {100, 200, 272})
        for count in counts:
            yield comb_code, count


def compare_stepping(lanes, rng, papr_row, broken=False):
    mismatches = 0
    for comb_code, count in lengths_per_comb():
        comb = 2 << comb_code
        command = model.Command.build(
            comb_code=comb_code, comb_offset=rng.randrange(comb), rb_start=rng.randrange(274 - count),
            rb_count=count, group=rng.randrange(30), sequence=int(12 * count // comb >= 72 and rng.random() < 0.5),
            cyclic_shift=rng.randrange(model.NCS_MAX[comb]))
        tau = rng.randrange(-(1 << 19), 1 << 19)
        direct = model.derotation_phases(command, tau, papr_row)
        if broken:
            command.group = (command.group + 1) % 30
        stepped = model.lane_stepped_phases(command, tau, papr_row, lanes)
        mismatches += direct != stepped
    return mismatches


def check_stepping():
    rng = random.Random(11)
    papr_row = rng.getrandbits(120)
    lines = []
    ok = True
    for lanes in range(3, 7):
        mismatches = sum(compare_stepping(lanes, rng, papr_row) for _ in range(4))
        lines.append("lanes %d: %d of %d passes differ from the per-RE formula"
                     % (lanes, mismatches, 4 * len(list(lengths_per_comb()))))
        ok = ok and not mismatches
    broken = compare_stepping(4, rng, papr_row, broken=True)
    lines.append("with the wrong group in the stepped lanes: %d passes differ" % broken)
    return ok and broken > 0, lines


# full-scale pass

def check_fullscale(lanes):
    case, _ = gen_cases.fullscale(lanes)
    tracker = case.run()
    entry = tracker.entries[0]
    result = entry.pass_result
    magnitude = max(abs(complex(*tap)) for tap in result.taps)
    lines = [
        "coherent comb-2 pass, %d REs at %d lanes: largest component %d (%.3f of 2^27), "
        "largest tap magnitude 2^%.2f, wrapped %s"
        % (entry.command.length, lanes, result.peak, result.peak / (1 << 27), math.log2(magnitude), result.wrapped),
        "lane products at the rail: %s" % [e.pass_result.saturated for e in tracker.entries],
    ]
    res = tracker.buffer[entry.command.antenna]
    unscaled = model.pass_taps(res, entry.command, entry.tau0, None, lanes, rotation_shift=11)
    lines.append("same pass rounded by the sine scaling only (11 bits): wrapped %s" % unscaled.wrapped)
    ok = not result.wrapped and result.peak > (1 << 25) and unscaled.wrapped
    return ok, lines


# vector files

def run_files(directory):
    case = model.read_case(directory)
    lanes = int(case["info"]["lanes"])
    tracker = model.run_stimulus(case["config"], case["beats"], case["commands"], lanes)
    results = model.result_beats(tracker.records)
    contexts = None
    if case["contexts"] is not None:
        contexts = []
        for context, _, _ in case["contexts"]:
            valid, word = tracker.read_context(context)
            contexts.append((context, int(valid), word))
    return case, tracker, results, contexts


def check_vectors(directory):
    lines = []
    ok = True
    names = [builder.__name__ for builder in gen_cases.CASES]
    for name in names:
        path = os.path.join(directory, name)
        if not os.path.isdir(path):
            lines.append("%s: missing" % name)
            ok = False
            continue
        case, tracker, results, contexts = run_files(path)
        info = case["info"]
        counts_ok = (int(info["beats"]) == len(case["beats"]) and int(info["commands"]) == len(case["commands"])
                     and int(info["records"]) * 2 == len(case["results"]))
        taps = []
        for index, entry in enumerate(tracker.entries):
            if entry.pass_result is not None:
                taps.append([index] + [part & 0xFFFFFFF for tap in entry.pass_result.taps for part in tap])
        expected_taps = [[int(fields[0])] + [int(part, 16) for part in fields[1:]]
                         for fields in model.read_lines(os.path.join(path, "taps.txt"))]
        same = (results == case["results"] and contexts == case["contexts"] and taps == expected_taps
                and not tracker.unissued())
        lines.append("%-10s %6d beats %3d records, model from the files %s"
                     % (name, len(case["beats"]), len(results) // 2, "matches" if same and counts_ok else "DIFFERS"))
        ok = ok and same and counts_ok

    path = os.path.join(directory, "rows")
    if os.path.isdir(path):
        case = model.read_case(path)
        lanes = int(case["info"]["lanes"])
        beats = list(case["beats"])
        index = len(beats) - 1000
        tuser, tlast, data = beats[index]
        beats[index] = (tuser, tlast, data ^ (1 << 14))
        tracker = model.run_stimulus(case["config"], beats, case["commands"], lanes)
        caught = model.result_beats(tracker.records) != case["results"]
        lines.append("rows with one RE bit flipped: %s" % ("differs" if caught else "NOT DETECTED"))
        ok = ok and caught
    return ok, lines


# faults in the tap arithmetic

PASS_CACHE = {}


def records_with_taps(path, adjust):
    """Records of a case when every pass's taps are replaced by adjust(lane sums, taps)."""
    case = model.read_case(path)
    exact = model.pass_taps

    # A pass reads the same REs in every replay, so its sums are kept by command and delay.
    def pass_taps(res, command, tau, papr_row, lanes, rotation_shift=13):
        key = (path, command.word, tau, papr_row, lanes)
        if key not in PASS_CACHE:
            PASS_CACHE[key] = (exact(res, command, tau, papr_row, lanes, rotation_shift),
                               gen_cases.lane_sums(res, command, tau, papr_row, lanes))
        result, sums = PASS_CACHE[key]
        return model.PassResult(adjust(sums, result.taps), result.wrapped, result.peak, result.saturated,
                                result.cycles)

    model.pass_taps = pass_taps
    try:
        tracker = model.run_stimulus(case["config"], case["beats"], case["commands"], int(case["info"]["lanes"]))
    finally:
        model.pass_taps = exact
    return tracker.records


def first_shift_ignored(part):
    """Taps as the update sees them when component `part` is left out of the fit test at shift 0."""
    def adjust(sums, taps):
        components = [value for tap in taps for value in tap]
        if all(-32768 <= value <= 32767 for index, value in enumerate(components) if index != part):
            return [(model.wrap(real, 16), model.wrap(imag, 16)) for real, imag in taps]
        return taps
    return adjust


def tap_faults(path):
    """Records changed by each digit-1 Booth fault and each shift-0 fit fault, with the moved cycles."""
    def exact(sums, taps):
        if gen_cases.taps_from_sums(sums)[0] != taps:
            raise model.ModelError("lane sums do not give the model's taps")
        return taps

    base = records_with_taps(path, exact)
    found = []
    for tap in range(model.TAPS):
        for product in gen_cases.TAP_PRODUCTS:
            moved = [0]

            def faulty(sums, taps, tap=tap, product=product, moved=moved):
                taps, cycles = gen_cases.taps_from_sums(sums, tap, product)
                moved[0] += cycles
                return taps

            records = records_with_taps(path, faulty)
            found.append(("tap %d %s" % (tap, product), moved[0], sum(a != b for a, b in zip(base, records))))
    for part in range(2 * model.TAPS):
        records = records_with_taps(path, first_shift_ignored(part))
        found.append(("fit of tap %d %s" % (part // 2, ("real", "imag")[part % 2]), None,
                      sum(a != b for a, b in zip(base, records))))
    return found


def check_tap_faults(directory):
    lines = []
    found = tap_faults(os.path.join(directory, "rounding"))
    for name, moved, changed in found:
        lines.append("rounding, %-18s %s %d records changed"
                     % (name, "" if moved is None else "moves %4d roundings," % moved, changed))
    ok = all(changed for _, _, changed in found)
    # The small case was not built for these faults and misses most of them, so the check must fail there.
    missed = [name for name, _, changed in tap_faults(os.path.join(directory, "small")) if not changed]
    lines.append("small, the same faults: %d of %d change no record (%s)" % (len(missed), len(found), ", ".join(missed)))
    return ok and bool(missed), lines


# delay copies across rst_n

def check_delay_copies(directory):
    before = model.read_case(os.path.join(directory, "before_reset"))
    after = model.read_case(os.path.join(directory, "after_reset"))
    lanes = int(after["info"]["lanes"])
    stale = model.run_stimulus(before["config"], before["beats"], before["commands"], lanes).delay_copy
    case = gen_cases.Case("after_reset", "", lanes, 0)
    case.config, case.beats, case.commands = after["config"], after["beats"], after["commands"]
    cleared = gen_cases.run_with_copies(case, [0] * model.CONTEXTS)
    kept = gen_cases.run_with_copies(case, stale)
    changed = {entry.command.context for entry, other in zip(cleared.entries, kept.entries)
               if entry.result != other.result}
    lines = ["before_reset leaves %d of 64 delay copies away from zero" % sum(1 for delay in stale if delay),
             "after_reset with the copies kept from before_reset: the record changes for %d of 64 contexts"
             % len(changed)]
    if set(range(model.CONTEXTS)) - changed:
        lines.append("unchanged: %s" % sorted(set(range(model.CONTEXTS)) - changed))
    return changed == set(range(model.CONTEXTS)), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=4, choices=range(3, 7))
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()

    checks = [
        ("bank mapping", lambda: check_banks(arguments.lanes)),
        ("phase loss", lambda: check_phase_loss(arguments.lanes)),
        ("TS 38.211 figures", check_standard),
        ("lane stepping", check_stepping),
        ("full scale", lambda: check_fullscale(arguments.lanes)),
        ("vector files", lambda: check_vectors(arguments.cases)),
        ("tap faults", lambda: check_tap_faults(arguments.cases)),
        ("delay copies", lambda: check_delay_copies(arguments.cases)),
    ]
    failed = 0
    for name, check in checks:
        try:
            ok, lines = check()
        except Exception as error:
            ok, lines = False, ["%s: %s" % (type(error).__name__, error)]
        print("%s %s" % ("PASS" if ok else "FAIL", name))
        for line in lines:
            print("    " + line)
        failed += not ok
    print("%d of %d checks failed" % (failed, len(checks)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
