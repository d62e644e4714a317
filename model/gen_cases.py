#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py  Generates the testbench cases in tests/cases
# ----------------------------------------------------------------------

import argparse
import collections
import math
import os
import random
import sys

import coltsfoot_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")

DEFAULT_THRESHOLD = 0x0A00
SEQUENCE_AMPLITUDE = 90


# ----------------------------------------------------------------------
# Base sequences
# ----------------------------------------------------------------------

def zadoff_chu_set(hop):
    """30 groups of 120 elements from the length-113 Zadoff-Chu roots, extended cyclically."""
    length = 113
    words = []
    for group in range(model.GROUPS):
        root_fraction = length * (group + 1) / 31
        root = math.floor(root_fraction + 0.5) + hop * (-1) ** math.floor(2 * root_fraction)
        for k in range(model.TONES):
            m = k % length
            angle = -math.pi * ((root * m * (m + 1)) % (2 * length)) / length
            in_phase = math.floor(SEQUENCE_AMPLITUDE * math.cos(angle) + 0.5)
            quadrature = math.floor(SEQUENCE_AMPLITUDE * math.sin(angle) + 0.5)
            words.append(model.pack_element(in_phase, quadrature))
    return words


def element(words, group, k):
    return model.unpack_element(words[group * model.TONES + k])


# ----------------------------------------------------------------------
# Tones
# ----------------------------------------------------------------------

def round_divide(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def clip16(value):
    return max(-32768, min(32767, value))


def comb_tones(sequence_words, aggressors, noise, generator):
    """120 tones: each aggressor (group, delay, amplitude) is its base sequence
    delayed by a linear phase, plus integer noise of about the given deviation."""
    tones = []
    for k in range(model.TONES):
        in_phase = 0
        quadrature = 0
        for group, delay, amplitude in aggressors:
            seq_in_phase, seq_quadrature = element(sequence_words, group, k)
            cosine, sine = model.TWIDDLE[(k * delay) % 120]
            scale = SEQUENCE_AMPLITUDE * 2047
            in_phase += round_divide(amplitude * (seq_in_phase * cosine + seq_quadrature * sine), scale)
            quadrature += round_divide(amplitude * (seq_quadrature * cosine - seq_in_phase * sine), scale)
        if noise:
            in_phase += sum(generator.randint(-noise, noise) for _ in range(3))
            quadrature += sum(generator.randint(-noise, noise) for _ in range(3))
        tones.append((clip16(in_phase), clip16(quadrature)))
    return tones


def symbol(combs):
    """480 beat words from up to four lists of 120 tones, missing combs silent."""
    words = []
    for k in range(model.TONES):
        for comb in range(model.COMBS):
            tone = combs[comb][k] if comb in combs else (0, 0)
            words.append(model.pack_tone(*tone))
    return words


def scaled(aggressors, generator, spread):
    return [(group, delay, amplitude * generator.randint(100 - spread, 100 + spread) // 100)
            for group, delay, amplitude in aggressors]


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, age_limit=8):
        self.name = name
        self.age_limit = age_limit
        self.sequence_sets = []
        self.threshold_sets = []
        self.occasions = []

    def add_sequences(self, words):
        self.sequence_sets.append(list(words))
        return len(self.sequence_sets) - 1

    def add_thresholds(self, values):
        self.threshold_sets.append(list(values))
        return len(self.threshold_sets) - 1

    def add_occasion(self, comb_mask, sequence_set, threshold_set, tone_words):
        self.occasions.append((comb_mask, sequence_set, threshold_set, list(tone_words)))

    def expect(self):
        engine = model.Engine()
        beats = []
        per_occasion = []
        for comb_mask, sequence_set, threshold_set, tone_words in self.occasions:
            occasion_beats = engine.run_occasion(tone_words, comb_mask, self.sequence_sets[sequence_set],
                                                 self.threshold_sets[threshold_set], self.age_limit)
            beats += occasion_beats
            summary = occasion_beats[-1]
            per_occasion.append(((summary >> 16) & 0xFFFF, summary & 0xFFFF))
        return beats, per_occasion, engine.table.events

    def write(self):
        beats, per_occasion, events = self.expect()
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)

        params = [len(self.occasions), len(beats), self.age_limit]
        for comb_mask, sequence_set, threshold_set, _ in self.occasions:
            params += [comb_mask, sequence_set, threshold_set]
        write_hex(os.path.join(folder, "params.hex"), params, 8)
        write_hex(os.path.join(folder, "seq.hex"), sum(self.sequence_sets, []), 4)
        write_hex(os.path.join(folder, "thr.hex"), sum(self.threshold_sets, []), 4)
        write_hex(os.path.join(folder, "tones.hex"), sum((occasion[3] for occasion in self.occasions), []), 8)
        write_hex(os.path.join(folder, "expect.hex"), beats, 16)

        tally = collections.Counter(event[0] for event in events)
        print("%-11s occasions %d  beats %4d  hits/drops per occasion %s  table %s"
              % (self.name, len(self.occasions), len(beats), per_occasion, dict(sorted(tally.items()))))
        return beats, events


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def require(case, events, wanted):
    """Stop when a case no longer produces the table events that it exists for."""
    missing = [name for name, test in wanted.items() if not any(test(event) for event in events)]
    if missing:
        sys.exit("%s: no %s" % (case.name, ", ".join(missing)))


def workload():
    case = Case("workload")
    generator = random.Random(101)
    sequences = zadoff_chu_set(0)
    case.add_sequences(sequences)

    thresholds = [DEFAULT_THRESHOLD] * model.GROUPS
    for group, value in ((8, 0x0600), (17, 0x0700), (26, 0x0800), (5, 0x0500), (22, 0x0500)):
        thresholds[group] = value
    case.add_thresholds(thresholds)

    aggressors = {
        0: [(3, 17, 5000), (17, 64, 2500), (26, 101, 1200)],
        1: [(8, 42, 3500), (8, 95, 900)],
        2: [(12, 5, 6000), (29, 77, 1800)],
        3: [(0, 119, 2200), (21, 33, 4200)],
    }
    for occasion in range(3):
        combs = {}
        for comb in range(model.COMBS):
            present = list(aggressors[comb])
            if occasion == 2 and comb == 2:
                present = [(12, 5, 6000), (14, 58, 2600)]
            combs[comb] = comb_tones(sequences, scaled(present, generator, 20), 160, generator)
        case.add_occasion(0xF, 0, 0, symbol(combs))

    beats, events = case.write()
    require(case, events, {
        "allocation": lambda event: event[0] == "allocate",
        "match": lambda event: event[0] == "match",
    })


def all_hits():
    case = Case("all_hits")
    generator = random.Random(202)
    sequences = zadoff_chu_set(0)
    case.add_sequences(sequences)
    case.add_thresholds([0] * model.GROUPS)
    tones = comb_tones(sequences, [(4, 23, 3000), (19, 88, 1500)], 160, generator)
    case.add_occasion(0x1, 0, 0, symbol({0: tones}))

    beats, events = case.write()
    if len(beats) != 361:
        sys.exit("all_hits: %d beats" % len(beats))
    require(case, events, {
        "replacement": lambda event: event[0] == "replace",
        "drop": lambda event: event[0] == "drop",
    })


def table_full():
    case = Case("table_full")
    generator = random.Random(303)
    sequences = zadoff_chu_set(0)

    # Element 0 of groups 2 and 6 sets the power of a flat profile, placed
    # among the powers that the first occasion leaves in the table.
    sequences[2 * model.TONES] = model.pack_element(72, 72)
    sequences[6 * model.TONES] = model.pack_element(100, 100)
    case.add_sequences(sequences)

    thresholds = [DEFAULT_THRESHOLD] * model.GROUPS
    thresholds[4] = 0x0200
    thresholds[9] = 0x0200
    case.add_thresholds(thresholds)
    flat = [0x0101] * model.GROUPS
    flat[2] = 0x0100
    flat[6] = 0x0100
    case.add_thresholds(flat)
    thresholds = [DEFAULT_THRESHOLD] * model.GROUPS
    thresholds[4] = 0x0200
    thresholds[20] = 0x0300
    case.add_thresholds(thresholds)

    # 24 keys in groups 4 and 9, two new keys a window
    amplitudes = [generator.randint(300, 520) for _ in range(24)]
    delays = {}
    aggressors = []
    for window in range(model.WINDOWS):
        for slot, group in enumerate((4, 9)):
            delays[(group, window)] = 10 * window + generator.randint(0, 9)
            aggressors.append((group, delays[(group, window)], amplitudes[2 * window + slot]))
    case.add_occasion(0x4, 0, 0, symbol({2: comb_tones(sequences, aggressors, 8, generator)}))

    # one tone at k = 0 gives every bin of a group the same code
    tones = [(0, 0)] * model.TONES
    tones[0] = (-32768, -32768)
    case.add_occasion(0x4, 0, 1, symbol({2: tones}))

    aggressors = [(4, delays[(4, window)], amplitudes[2 * window]) for window in range(model.WINDOWS)]
    aggressors += [(20, 33, 600), (20, 67, 250), (20, 104, 480)]
    case.add_occasion(0x4, 0, 2, symbol({2: comb_tones(sequences, scaled(aggressors, generator, 15), 8, generator)}))

    beats, events = case.write()
    require(case, events, {
        "allocation into an empty table": lambda event: event[0] == "allocate" and event[2],
        "match": lambda event: event[0] == "match",
        "replacement": lambda event: event[0] == "replace" and event[2] == 1,
        "replacement among tied entries": lambda event: event[0] == "replace" and event[2] > 1,
        "drop of x equal to the smallest y": lambda event: event[0] == "drop" and event[2],
        "drop of x below the smallest y": lambda event: event[0] == "drop" and not event[2],
    })


def rewrite():
    case = Case("rewrite")
    generator = random.Random(404)
    first_set = zadoff_chu_set(0)
    second_set = zadoff_chu_set(1)
    case.add_sequences(first_set)
    case.add_sequences(second_set)
    case.add_thresholds([DEFAULT_THRESHOLD] * model.GROUPS)

    first_aggressors = [(7, 25, 4000), (22, 90, 2500), (13, 61, 1800)]
    case.add_occasion(0x2, 0, 0, symbol({1: comb_tones(first_set, first_aggressors, 160, generator)}))

    # Comb 0 is strong, so comb 1's weaker codes overwrite profile rows that
    # held larger ones.
    strong = [(3, 12, 9000), (16, 100, 7000), (25, 44, 8000)]
    weak = scaled([(group, delay, amplitude // 2) for group, delay, amplitude in first_aggressors], generator, 10)
    case.add_occasion(0x3, 0, 0, symbol({0: comb_tones(first_set, strong, 160, generator),
                                         1: comb_tones(first_set, weak, 160, generator)}))

    second_aggressors = [(7, 25, 4000), (27, 48, 3000)]
    case.add_occasion(0x2, 1, 0, symbol({1: comb_tones(second_set, second_aggressors, 160, generator)}))
    case.write()


def aging():
    case = Case("aging", age_limit=2)
    generator = random.Random(505)
    sequences = zadoff_chu_set(0)
    case.add_sequences(sequences)

    strong = {
        0: [(2, 4, 4200), (2, 36, 3900), (2, 65, 4600), (2, 97, 3600), (7, 15, 4400),
            (7, 47, 3800), (7, 84, 4100), (20, 23, 4500), (20, 55, 3700), (20, 116, 4000)],
        1: [(11, 7, 4300), (11, 66, 3900), (23, 13, 4100), (23, 42, 4700), (23, 77, 3800), (23, 108, 4200)],
    }
    weak = [(5, 3, 900), (5, 18, 820), (5, 26, 960), (5, 31, 870), (5, 45, 930), (5, 52, 850),
            (27, 8, 880), (27, 14, 940), (27, 29, 860), (27, 37, 910), (27, 41, 560)]

    thresholds = [DEFAULT_THRESHOLD] * model.GROUPS
    for group in (2, 7, 20):
        thresholds[group] = 0x0700
    for group in (11, 23):
        thresholds[group] = 0x0800
    case.add_thresholds(thresholds)
    thresholds = [DEFAULT_THRESHOLD] * model.GROUPS
    thresholds[5] = 0x0300
    thresholds[27] = 0x0300
    case.add_thresholds(thresholds)
    case.add_thresholds([0x0C00] * model.GROUPS)

    def silent():
        return comb_tones(sequences, [], 160, generator)

    def weak_comb():
        return comb_tones(sequences, scaled(weak, generator, 3), 40, generator)

    # full table of strong keys on combs 0 and 1
    case.add_occasion(0x3, 0, 0, symbol({0: comb_tones(sequences, strong[0], 40, generator),
                                         1: comb_tones(sequences, strong[1], 40, generator)}))

    # comb 0 goes quiet but for weak keys, locked out until its entries age out
    for _ in range(3):
        case.add_occasion(0x1, 0, 1, symbol({0: weak_comb(), 1: silent()}))

    # comb 1 is searched silent twice, then its entries are free too
    for _ in range(2):
        case.add_occasion(0x2, 0, 2, symbol({0: weak_comb(), 1: silent()}))
    case.add_occasion(0x1, 0, 1, symbol({0: weak_comb(), 1: silent()}))

    beats, events = case.write()
    occasions = split_occasions(beats)
    entries = [[(beat >> 62) & 1 and -1 or (beat >> 58) & 0xF for beat in occasion[:-1]] for occasion in occasions]
    expected = [list(range(16)), [-1] * 11, [-1] * 11, list(range(10)) + [-1], [], [], list(range(10)) + [10]]
    if entries != expected:
        sys.exit("aging: entries per occasion %s" % entries)


def split_occasions(beats):
    occasions = [[]]
    for beat in beats:
        occasions[-1].append(beat)
        if beat >> 63:
            occasions.append([])
    return occasions[:-1]


def saturation():
    case = Case("saturation")
    generator = random.Random(606)

    zadoff_chu = zadoff_chu_set(0)
    sequences = []
    for group in range(model.GROUPS):
        for k in range(model.TONES):
            if group == 0:
                value = (-128, -128)
            elif group == 1:
                value = (127, 127)
            elif group == 2:
                value = (-128, 127) if k % 2 else (127, -128)
            elif group == 3:
                value = (-128, 0)
            else:
                in_phase, quadrature = element(zadoff_chu, group, k)
                value = (max(-128, min(127, in_phase * 128 // 90)), max(-128, min(127, quadrature * 128 // 90)))
            sequences.append(model.pack_element(*value))
    case.add_sequences(sequences)

    thresholds = [DEFAULT_THRESHOLD] * model.GROUPS
    thresholds[0] = 0xFFFF
    thresholds[1] = 0x0100
    thresholds[2] = 0x7800
    thresholds[3] = 0x0000
    case.add_thresholds(thresholds)

    def extreme(value):
        return 32767 if value >= 0 else -32768

    # comb 0 constant, comb 1 matched to group 1 at delay 45, comb 2 an
    # alternating sign, comb 3 random extremes
    constant = [(-32768, -32768)] * model.TONES
    matched = []
    for k in range(model.TONES):
        cosine, sine = model.TWIDDLE[(k * 45) % 120]
        matched.append((extreme(127 * cosine + 127 * sine), extreme(127 * cosine - 127 * sine)))
    alternating = [(32767, -32768) if k % 2 else (-32768, 32767) for k in range(model.TONES)]
    random_extremes = [(extreme(generator.randint(-1, 0)), extreme(generator.randint(-1, 0))) for _ in range(model.TONES)]
    case.add_occasion(0xF, 0, 0, symbol({0: constant, 1: matched, 2: alternating, 3: random_extremes}))

    # the same symbols negated, where rounding half up makes small changes
    negated = {comb: [(clip16(-in_phase), clip16(-quadrature)) for in_phase, quadrature in tones]
               for comb, tones in enumerate((constant, matched, alternating, random_extremes))}
    case.add_occasion(0x3, 0, 0, symbol(negated))
    case.write()


# Every planned power has the code exponent 25, so a code's mantissa bits
# 9:5 give power bits 23:19 (the band) and bits 4:0 give bits 18:14.
CLOSE_EXPONENT = 25
LOW_BAND = 0b01010
MIDDLE_BAND = 0b01011
HIGH_BAND = 0b01100

# group: (band and low bits in occasions 1 and 3, those in occasion 2 or
# None where the group is held off by its threshold)
CLOSE_PLAN = [
    ((MIDDLE_BAND, 17), (MIDDLE_BAND, 15)),
    ((MIDDLE_BAND, 7), None),
    ((MIDDLE_BAND, 25), None),
    ((LOW_BAND, 15), None),
    ((LOW_BAND, 16), None),
    ((MIDDLE_BAND, 30), None),
    ((LOW_BAND, 14), None),
    ((MIDDLE_BAND, 16), (MIDDLE_BAND, 17)),
    ((LOW_BAND, 12), None),
    ((MIDDLE_BAND, 13), None),
    ((LOW_BAND, 18), None),
    ((MIDDLE_BAND, 15), None),
    ((LOW_BAND, 20), None),
    ((MIDDLE_BAND, 14), None),
    ((MIDDLE_BAND, 18), (MIDDLE_BAND, 12)),
    ((MIDDLE_BAND, 12), (HIGH_BAND, 12)),
    ((LOW_BAND, 13), (HIGH_BAND, 13)),
    ((LOW_BAND, 12), (MIDDLE_BAND, 16)),
    ((LOW_BAND, 13), (MIDDLE_BAND, 17)),
    ((HIGH_BAND, 1), None),
    ((HIGH_BAND, 2), None),
    ((MIDDLE_BAND, 14), None),
    ((HIGH_BAND, 4), None),
    ((HIGH_BAND, 5), None),
    ((HIGH_BAND, 6), None),
    ((HIGH_BAND, 7), None),
    ((HIGH_BAND, 8), None),
    ((HIGH_BAND, 9), None),
    ((HIGH_BAND, 10), None),
    ((HIGH_BAND, 11), None),
]


def close_code(band, low):
    return (CLOSE_EXPONENT << 10) | (band << 5) | low


def impulse(delay):
    """120 tones that the rotation of bin delay turns into (8, 0) each."""
    tones = []
    for k in range(model.TONES):
        cosine, sine = model.TWIDDLE[(k * delay) % 120]
        tones.append((round_divide(256 * cosine, 2047), round_divide(-256 * sine, 2047)))
    return tones


def element_sum(code):
    """Sum Z of a sequence whose impulse power 64|Z|^2 has the given code."""
    power = model.decode(code)
    step = model.decode(code + 1) - power
    for sum_quadrature in range(400):
        low = -(-power // 64) - sum_quadrature ** 2
        high = (power + step - 1) // 64 - sum_quadrature ** 2
        sum_in_phase = math.isqrt(max(low, 0))
        if sum_in_phase ** 2 < low:
            sum_in_phase += 1
        if sum_in_phase ** 2 <= high:
            return sum_in_phase, sum_quadrature
    sys.exit("close_powers: no sequence sum for code 0x%04x" % code)


def first_element(total, code):
    """Element 0 that moves the power to the given code when tone 0 rotates to (9, 0) instead of (8, 0)."""
    power = model.decode(code)
    step = model.decode(code + 1) - power
    best = None
    for in_phase in range(-128, 128):
        for quadrature in range(-128, 128):
            moved = (8 * total[0] + in_phase) ** 2 + (8 * total[1] + quadrature) ** 2
            if power <= moved < power + step and (best is None or in_phase ** 2 + quadrature ** 2 < best[0]):
                best = (in_phase ** 2 + quadrature ** 2, in_phase, quadrature)
    if best is None:
        sys.exit("close_powers: no first element for code 0x%04x" % code)
    return best[1], best[2]


def spread(total, count):
    base, extra = divmod(total, count)
    return [base + ((k + 1) * extra) // count - (k * extra) // count for k in range(count)]


def replacements(case, beats):
    """(smallest y, its entry, next smallest y, its entry) of each replacement, replayed on the model's table."""
    table = model.AggressorTable()
    found = []
    for occasion, occasion_beats in zip(case.occasions, split_occasions(beats)):
        table.start_occasion()
        for beat in occasion_beats[:-1]:
            powers = [entry.power for entry in table.entries]
            table.handle_hit((beat >> 56) & 0x3, (beat >> 51) & 0x1F, (beat >> 47) & 0xF, (beat >> 40) & 0x7F,
                             beat & 0xFFFF)
            kind, chosen = table.events[-1][:2]
            if kind == "replace":
                rival_power, rival = min((power, index) for index, power in enumerate(powers) if index != chosen)
                found.append((powers[chosen], chosen, rival_power, rival))
        table.age_entries([comb for comb in range(model.COMBS) if (occasion[0] >> comb) & 1], case.age_limit)
    return found


def close_powers():
    case = Case("close_powers")

    # At the impulse's delay the peak power is 64|Z|^2 for the element sum
    # Z. Raising tone 0 to (9, 0) adds element 0 once more, which moves the
    # occasion 2 peaks.
    sequences = []
    for first, second in CLOSE_PLAN:
        total = element_sum(close_code(*first))
        head = first_element(total, close_code(*second)) if second else (0, 0)
        in_phase = [head[0]] + spread(total[0] - head[0], model.TONES - 1)
        quadrature = [head[1]] + spread(total[1] - head[1], model.TONES - 1)
        if not all(-128 <= value < 128 for value in in_phase + quadrature):
            sys.exit("close_powers: sequence element out of range")
        sequences += [model.pack_element(*pair) for pair in zip(in_phase, quadrature)]
    case.add_sequences(sequences)

    case.add_thresholds([DEFAULT_THRESHOLD] * model.GROUPS)
    case.add_thresholds([DEFAULT_THRESHOLD if second else 0xFFFF for _, second in CLOSE_PLAN])

    # Occasion 1 fills the table at delay 0 and replaces inside the bands,
    # occasion 2 filters some of those keys and brings back evicted ones,
    # and occasion 3 offers the first powers again as new keys at delay 57.
    raised = impulse(0)
    raised[0] = (288, 0)
    case.add_occasion(0x1, 0, 0, symbol({0: impulse(0)}))
    case.add_occasion(0x1, 0, 1, symbol({0: raised}))
    case.add_occasion(0x1, 0, 0, symbol({0: impulse(57)}))

    beats, _ = case.write()

    # every planned peak, and no other hit
    planned = [[(group, 0, 0, close_code(*first)) for group, (first, _) in enumerate(CLOSE_PLAN)],
               [(group, 0, 0, close_code(*second)) for group, (_, second) in enumerate(CLOSE_PLAN) if second],
               [(group, 5, 57, close_code(*first)) for group, (first, _) in enumerate(CLOSE_PLAN)]]
    seen = [[((beat >> 51) & 0x1F, (beat >> 47) & 0xF, (beat >> 40) & 0x7F, beat & 0xFFFF) for beat in occasion[:-1]]
            for occasion in split_occasions(beats)]
    if seen != planned:
        sys.exit("close_powers: the hits differ from the plan")

    # A replacement is decided by the low bits when the smallest y and the
    # next smallest agree in bits 55:19.
    decided = [(power, chosen, rival_power, rival) for power, chosen, rival_power, rival in replacements(case, beats)
               if power >> 19 == rival_power >> 19]
    close = [item for item in decided if item[0] != item[2]]
    if len(close) < 3:
        sys.exit("close_powers: %d replacements decided by bits 18:0" % len(close))
    wanted = {
        "bit 18 against a lower entry": lambda item: (item[0] ^ item[2]) >> 18 and item[3] < item[1],
        "bit 18 against a higher entry": lambda item: (item[0] ^ item[2]) >> 18 and item[3] > item[1],
        "bits 17:0 against a lower entry": lambda item: not (item[0] ^ item[2]) >> 18 and item[3] < item[1],
        "bits 17:0 against a higher entry": lambda item: not (item[0] ^ item[2]) >> 18 and item[3] > item[1],
        "bits 13:0 of a filtered y": lambda item: not (item[0] ^ item[2]) >> 14,
    }
    missing = [name for name, test in wanted.items() if not any(test(item) for item in close)]
    if not any(item[0] == item[2] for item in decided):
        missing.append("exact tie")
    if missing:
        sys.exit("close_powers: no replacement decided by %s" % ", ".join(missing))


# Every planned power is below 2^11, so peak codes and FILTERED are exact.
ROUNDING_GROUPS = 15
ROUNDING_AMPLITUDE = 32


def two_square_sums(limit):
    """Each n up to limit that is a^2 + b^2, with its most even pair (a, b)."""
    pairs = {}
    for a in range(math.isqrt(limit) + 1):
        for b in range(a + 1):
            n = a * a + b * b
            if 0 < n <= limit and (n not in pairs or b > pairs[n][1]):
                pairs[n] = (a, b)
    return pairs


def filtered(power, peak):
    step = abs(peak - power) // 4
    return power + step if peak >= power else power - step


def rounding_plan(powers):
    """Peak powers of groups 0 to 14, which take entries 0 to 14, in five occasions.

    A probed group's peak lies 1 to 3 from its y, and the group before it has
    just written a y on the other side of that peak. Even groups are probed
    in occasions 2 and 3, odd groups in 4 and 5, below y and then above it.
    """
    def beside(value, sign, group):
        for delta in sorted((1, 2, 3), key=lambda d: (d - group) % 3):
            if value + sign * delta in powers:
                return value + sign * delta
        return None

    def probed(value, group):
        return beside(value, -1, group) is not None and beside(value, 1, group) is not None

    groups = range(ROUNDING_GROUPS)
    level = {}
    for group in groups:
        target = 960 + 7 * group if group % 2 == 0 else 880 + 5 * group
        level[group] = min((n for n in powers if probed(n, group)), key=lambda n: (abs(n - target), n))

    # odd drivers rise above the even probes after them
    raised = {}
    rise = {}
    for group in groups[1::2]:
        ceiling = beside(level[group + 1], 1, group + 1)
        rise[group] = max(n for n in powers if filtered(level[group], n) > ceiling
                          and probed(filtered(level[group], n), group))
        raised[group] = filtered(level[group], rise[group])

    # even drivers rise above the odd probes after them
    top = max(powers)
    if any(filtered(level[group], top) <= beside(raised[group + 1], 1, group + 1) for group in groups[:-1:2]):
        sys.exit("filter_rounding: an even driver stays below its probe")

    return [
        [level[group] for group in groups],
        [beside(level[group], -1, group) if group % 2 == 0 else level[group] for group in groups],
        [beside(level[group], 1, group) if group % 2 == 0 else rise[group] for group in groups],
        [beside(raised[group], -1, group) if group % 2 else level[group] for group in groups],
        [beside(raised[group], 1, group) if group % 2 else top if group + 1 in groups else level[group]
         for group in groups],
    ]


def rounding_sequences(powers, plan_powers, order):
    """SI = 1 on a elements and SQ = 1 on b elements of each planned group, all else 0."""
    words = []
    for group in range(model.GROUPS):
        in_phase = [0] * model.TONES
        quadrature = [0] * model.TONES
        if group < ROUNDING_GROUPS:
            a, b = powers[plan_powers[group]]
            for k in order[group][0][:a]:
                in_phase[k] = 1
            for k in order[group][1][:b]:
                quadrature[k] = 1
        words += [model.pack_element(in_phase[k], quadrature[k]) for k in range(model.TONES)]
    return words


def rounding_probes(case, beats):
    """(entry, peak above y) of each update whose y would come out different
    if trunc((x - y) / 4) took its direction from the y that the hit just
    before it wrote to another entry."""
    table = model.AggressorTable()
    probes = []
    for occasion, occasion_beats in zip(case.occasions, split_occasions(beats)):
        table.start_occasion()
        written = None
        for beat in occasion_beats[:-1]:
            key = ((beat >> 56) & 0x3, (beat >> 51) & 0x1F, (beat >> 47) & 0xF)
            index = table.find(key)
            peak = model.decode(beat & 0xFFFF)
            if index is not None and written is not None and written[0] != index:
                power = table.entries[index].power
                difference = peak - power
                wrong = power + ((difference + 3) // 4 if peak < written[1] else difference // 4)
                if wrong != filtered(power, peak):
                    probes.append((index, peak > power))
            table.handle_hit(*key, (beat >> 40) & 0x7F, beat & 0xFFFF)
            chosen = (beat >> 58) & 0xF
            written = None if (beat >> 62) & 1 else (chosen, table.entries[chosen].power)
        table.age_entries([comb for comb in range(model.COMBS) if (occasion[0] >> comb) & 1], case.age_limit)
    return probes


def filter_rounding():
    case = Case("filter_rounding")
    generator = random.Random(707)
    powers = two_square_sums(2047)
    plan = rounding_plan(powers)
    order = [(generator.sample(range(model.TONES), model.TONES), generator.sample(range(model.TONES), model.TONES))
             for _ in range(ROUNDING_GROUPS)]
    case.add_thresholds([DEFAULT_THRESHOLD] * model.GROUPS)

    # Every tone of comb offset 0 rotates to (1, 0) in bin 0, so a group's
    # peak power there is (sum SI)^2 + (sum SQ)^2.
    tones = [(ROUNDING_AMPLITUDE, 0)] * model.TONES
    for plan_powers in plan:
        sequence_set = case.add_sequences(rounding_sequences(powers, plan_powers, order))
        case.add_occasion(0x1, sequence_set, 0, symbol({0: tones}))

    beats, _ = case.write()

    # every group hits at delay 0 alone, back to back in group order
    planned = [[(group, 0, 0, model.float_code(power)) for group, power in enumerate(plan_powers)]
               for plan_powers in plan]
    seen = [[((beat >> 51) & 0x1F, (beat >> 47) & 0xF, (beat >> 40) & 0x7F, beat & 0xFFFF) for beat in occasion[:-1]]
            for occasion in split_occasions(beats)]
    if seen != planned:
        sys.exit("filter_rounding: the hits differ from the plan")

    probes = set(rounding_probes(case, beats))
    missing = [(entry, "above" if above else "below") for entry in range(1, ROUNDING_GROUPS) for above in (False, True)
               if (entry, above) not in probes]
    if missing:
        sys.exit("filter_rounding: no probe of %s" % missing)

BUILDERS = collections.OrderedDict([
    ("workload", workload),
    ("all_hits", all_hits),
    ("table_full", table_full),
    ("rewrite", rewrite),
    ("aging", aging),
    ("saturation", saturation),
    ("close_powers", close_powers),
    ("filter_rounding", filter_rounding),
])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all when none are given")
    arguments = parser.parse_args()
    names = arguments.names or list(BUILDERS)
    for name in names:
        if name not in BUILDERS:
            sys.exit("unknown case %s" % name)
        BUILDERS[name]()


if __name__ == "__main__":
    main()
