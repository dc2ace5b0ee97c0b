#!/usr/bin/env python3
"""Scenario generator for the msr_top testbench: writes tests/cases/NAME/ from a seed."""

import argparse
import collections
import functools
import os
import pathlib
import shutil
import sys
import time
from dataclasses import dataclass, field

# One thread for the numeric library, so that the generator keeps to its share of the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import msr_model as model  # noqa: E402

NUM_BEAMS = 6
NUM_SLICERS = 3
DEFAULT_SEED = 1090
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
LP_ECO_CASES = REPOSITORY / "eco" / "msr_top_lp" / "cases"
LATE_COPY_CASES = CASES / "late-copy"
REPEAT_CASES = CASES / "repeat"
# The held-copy stall folder is 2.5 MB, so it is written into the build folder when its test runs
HELD_COPY_CASES = REPOSITORY / "build" / "findings" / "cases" / "held-copy"
SENDER_ENTRY_CASES = CASES / "sender-entry"

# Panel and beams
ELEMENT_SPACING = 0.5
TAPER = (0.6, 0.8, 0.95, 1.0, 1.0, 0.95, 0.8, 0.6)
WEIGHT_SCALE = 120
BEAM_SPACING = 0.22
BEAM_DIRECTIONS = tuple(BEAM_SPACING * (beam - 2.5) for beam in range(NUM_BEAMS))

# Receiver
NOISE_LSB = 2.0
THRESHOLD = 1000
CLEAN_LEVELS = (1225, 1295)
WEAK_LEVELS = (300, 500)
MAX_FREQUENCY_OFFSET = 0.03

# Sample timing
SPACINGS = (12, 13)
RESET_GAP = 60
PAUSE_CYCLES = 3000
PAUSE_REACH = 100
TAIL = 160
DRAIN_CYCLES = 3000
PREAMBLE_SAMPLES = 64

# Preamble pulses and chips, in microseconds
PREAMBLE_PULSES = (0.0, 1.0, 3.5, 4.5)
PULSE_WIDTH = 0.5
SAMPLES_PER_US = 8


# Mode S messages

def with_parity(data, length, overlay=0):
    value = data << 24
    return value | (model.crc_syndrome(value, length) ^ overlay)


def df17(address, me, capability=5):
    return with_parity(17 << 83 | capability << 80 | address << 56 | me, 112), 112


def df18(address, me, control=0):
    return with_parity(18 << 83 | control << 80 | address << 56 | me, 112), 112


def df11(address, capability=5, interrogator=0):
    return with_parity(11 << 27 | capability << 24 | address, 56, interrogator), 56


def address_parity(downlink_format, fields, address, long_reply):
    length = 112 if long_reply else 56
    data = downlink_format << (length - 29) | fields
    return with_parity(data, length, address), length


def random_me(rng):
    type_code = int(rng.choice((4, 11, 19)))
    return type_code << 51 | int(rng.integers(0, 1 << 51))


def random_reply(kind, address, rng):
    short_fields = int(rng.integers(0, 1 << 27))
    comm_b = int(rng.integers(0, 1 << 56))
    if kind == "DF17":
        return df17(address, random_me(rng))
    if kind == "DF18":
        return df18(address, random_me(rng), control=int(rng.choice((0, 2, 6))))
    if kind == "DF11":
        return df11(address)
    if kind == "DF11IC":
        return df11(address, interrogator=int(rng.integers(1, 128)))
    if kind in ("DF0", "DF4", "DF5"):
        return address_parity(int(kind[2:]), short_fields, address, False)
    if kind in ("DF16", "DF20", "DF21"):
        return address_parity(int(kind[2:]), short_fields << 56 | comm_b, address, True)
    raise ValueError(kind)


# Panel

def steering(direction):
    return np.exp(2j * np.pi * ELEMENT_SPACING * np.arange(model.NUM_ELEMENTS) * direction)


def beam_weights(direction):
    vector = WEIGHT_SCALE * np.array(TAPER) * np.conj(steering(direction))
    return [(int(np.round(value.real)), int(np.round(value.imag))) for value in vector]


def beam_gain(weights, direction):
    complex_weights = np.array([complex(weight_i, weight_q) for weight_i, weight_q in weights])
    return abs(np.sum(steering(direction) * complex_weights)) / 16


def beam_directions(weights):
    return peak_directions(tuple(tuple(beam) for beam in weights))


@functools.lru_cache(maxsize=None)
def peak_directions(weights):
    grid = np.linspace(-1.0, 1.0, 2001)
    return [float(grid[np.argmax([beam_gain(beam, direction) for direction in grid])]) for beam in weights]


STANDARD_WEIGHTS = [beam_weights(direction) for direction in BEAM_DIRECTIONS]


# Signals

@dataclass
class Transmission:
    value: int
    length: int
    start: float
    direction: float
    amplitude: float
    frequency: float = 0.0
    phase: float = 0.0
    interference: dict = field(default_factory=dict)
    label: str = ""

    def first_sample(self):
        return int(np.floor(self.start))

    def last_sample(self):
        return int(np.ceil(self.start + PREAMBLE_SAMPLES + 8 * self.length)) - 1

    def pulses(self):
        """Pulse intervals in samples from the start, each with its complex amplitude."""
        result = [(SAMPLES_PER_US * start, SAMPLES_PER_US * (start + PULSE_WIDTH), 1.0)
                  for start in PREAMBLE_PULSES]
        for index in range(self.length):
            bit = model.field_of(self.value, self.length, index, 1)
            chip = PREAMBLE_SAMPLES + 8 * index + (0 if bit else 4)
            result.append((chip, chip + 4, 1.0))
            if index in self.interference:
                ratio, phase = self.interference[index]
                other = PREAMBLE_SAMPLES + 8 * index + (4 if bit else 0)
                result.append((other, other + 4, ratio * np.exp(1j * phase)))
        return result


def add_transmission(signal, transmission):
    envelope = collections.defaultdict(complex)
    for pulse_start, pulse_end, amplitude in transmission.pulses():
        low = transmission.start + pulse_start
        high = transmission.start + pulse_end
        for sample in range(int(np.floor(low)), int(np.ceil(high))):
            overlap = min(high, sample + 1) - max(low, sample)
            if overlap > 0:
                envelope[sample] += overlap * amplitude
    samples = np.array(sorted(index for index in envelope if 0 <= index < len(signal)))
    if len(samples) == 0:
        return
    values = np.array([envelope[index] for index in samples])
    carrier = np.exp(1j * (2 * np.pi * transmission.frequency * samples + transmission.phase))
    signal[samples] += (transmission.amplitude * values * carrier)[:, None] * steering(transmission.direction)


def quantise(signal, rng):
    noisy = signal + rng.normal(0.0, NOISE_LSB, signal.shape) + 1j * rng.normal(0.0, NOISE_LSB, signal.shape)
    sample_i = np.clip(np.round(noisy.real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.round(noisy.imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


def pack(sample_i, sample_q):
    words = []
    for row_i, row_q in zip(sample_i.tolist(), sample_q.tolist()):
        word = 0
        for element in range(model.NUM_ELEMENTS):
            word |= ((row_q[element] & 0xFF) << 8 | (row_i[element] & 0xFF)) << (16 * element)
        words.append(word)
    return words


# Front end for planning

def beam_magnitudes(sample_i, sample_q, weights):
    """The design's magnitudes for every sample and beam, in exact integer arithmetic."""
    weight_i = np.array([[pair[0] for pair in beam] for beam in weights], dtype=np.int64)
    weight_q = np.array([[pair[1] for pair in beam] for beam in weights], dtype=np.int64)
    sum_i = sample_i @ weight_i.T - sample_q @ weight_q.T
    sum_q = sample_i @ weight_q.T + sample_q @ weight_i.T
    beam_i = np.abs(np.clip(sum_i >> 4, -2048, 2047))
    beam_q = np.abs(np.clip(sum_q >> 4, -2048, 2047))
    high = np.maximum(beam_i, beam_q)
    low = np.minimum(beam_i, beam_q)
    return high + ((3 * low) >> 3)


def preamble_detections(magnitudes, threshold):
    """Detections per beam as (beam, first sample), with the design's peak and hold-off rules."""
    rounded = np.minimum(255, (magnitudes + 8) >> 4)
    count = len(rounded)
    totals = np.full(rounded.shape, -(1 << 20), dtype=np.int64)
    for newest in range(model.LINE_LENGTH - 1, count):
        window = rounded[newest - model.LINE_LENGTH + 1:newest + 1]
        pulses = sum(window[list(taps)].sum(axis=0) for taps in model.PULSE_TAPS)
        totals[newest] = pulses - window[list(model.QUIET_TAPS)].sum(axis=0)
    found = []
    for beam in range(rounded.shape[1]):
        last = -model.HOLD_OFF
        for newest in range(model.LINE_LENGTH + 1, count):
            candidate = totals[newest - 1, beam]
            if (candidate >= threshold and candidate > totals[newest - 2, beam]
                    and candidate >= totals[newest, beam] and newest - last >= model.HOLD_OFF):
                found.append((beam, newest - model.LINE_LENGTH))
                last = newest
    return found


def null_steered(constraints_per_beam):
    """Minimum-norm weights for each beam's (direction, response) list, with one scale for all beams."""
    vectors = []
    for constraints in constraints_per_beam:
        rows = np.array([steering(direction) for direction, _ in constraints])
        vectors.append(np.linalg.pinv(rows) @ np.array([response for _, response in constraints], complex))
    scale = WEIGHT_SCALE / max(np.max(np.abs(vector)) for vector in vectors)
    return [[(int(np.round(value.real * scale)), int(np.round(value.imag * scale))) for value in vector]
            for vector in vectors]


def separated_weights(directions):
    """Each beam looks at its own direction with a null on every other beam's."""
    return null_steered([[(other, 1.0 if other == direction else 0.0) for other in directions]
                         for direction in directions])


SEPARATED_DIRECTIONS = tuple(0.3 * (beam - 2.5) for beam in range(NUM_BEAMS))
SEPARATED_WEIGHTS = separated_weights(SEPARATED_DIRECTIONS)


def shared_weights(first_side, second_side, common):
    """Beams 0 to 2 see first_side and 3 to 5 second_side, each with a null on the other, and all see common.

    Each beam also has a null of its own, so that no two beams are alike. The minimum-norm weights give every
    beam the same gain toward its own side and toward common.
    """
    extra_nulls = (-0.9, -0.7, 0.8, 0.9, 0.7, -0.8)
    constraints = []
    for beam in range(NUM_BEAMS):
        wanted, unwanted = (first_side, second_side) if beam < 3 else (second_side, first_side)
        constraints.append([(wanted, 1.0), (unwanted, 0.0), (common, 1.0), (extra_nulls[beam], 0.0)])
    return null_steered(constraints)


# Register accesses

def setup_accesses(weights, threshold=THRESHOLD):
    accesses = [(model.OP_READ_COMPARE, model.REG_ID, 0)]
    accesses += weight_writes(weights)
    accesses.append((model.OP_WRITE, model.REG_COMMIT, 1))
    accesses.append((model.OP_READ_COMPARE, model.REG_STATUS, 0))
    accesses += [(model.OP_WRITE, model.THRESH_BASE + 4 * beam, threshold) for beam in range(NUM_BEAMS)]
    accesses.append((model.OP_WRITE, model.REG_CTRL, 1))
    accesses.append((model.OP_READ_COMPARE, model.REG_CTRL, 0))
    return accesses


def weight_writes(weights):
    return [(model.OP_WRITE, model.WEIGHT_BASE + 0x20 * beam + 4 * element,
             (weight_q & 0xFF) << 8 | (weight_i & 0xFF))
            for beam, beam_table in enumerate(weights)
            for element, (weight_i, weight_q) in enumerate(beam_table)]


# Scenarios

@dataclass
class Line:
    gap: int
    air: int = None
    reset: bool = False
    tsync: bool = False


@dataclass(frozen=True)
class Intent:
    sent: bool = True
    flips: int = None


class Deferred:
    """A register value that a finisher sets once the samples are known."""

    def __init__(self):
        self.value = None

    def __int__(self):
        if self.value is None:
            raise RuntimeError("a deferred setting was never given a value")
        return self.value


class Scenario:
    def __init__(self, name, seed, attempt, number):
        self.name = name
        self.seed = seed
        self.rng = np.random.default_rng([seed, number, attempt, 0])
        self.noise_rng = np.random.default_rng([seed, number, attempt, 1])
        self.timing_rng = np.random.default_rng([seed, number, attempt, 2])
        self.air_count = 0
        self.threshold = THRESHOLD
        self.transmissions = []
        self.intents = {}
        self.lost = {}
        self.lost_tsync = set()
        self.resets = set()
        self.tsyncs = set()
        self.access_groups = []
        self.quiet = []
        self.checks = []
        self.pauses = {}
        self.finishers = []
        self.allowed_hazards = ()

    # Planning

    def place(self, beams, weights):
        directions = beam_directions(weights)
        if not beams:
            return self.rng.uniform(min(directions) - 0.1, max(directions) + 0.1)
        if len(beams) == 1:
            return directions[beams[0]] + self.rng.uniform(-0.03, 0.03)
        return np.mean([directions[beam] for beam in beams]) + self.rng.uniform(-0.01, 0.01)

    def add(self, reply, start, beams=None, direction=None, weights=STANDARD_WEIGHTS, target=None,
            interference=None, intent=Intent(), label=""):
        """Add a transmission and plan its amplitude so that it is detected in exactly the given beams."""
        value, length = reply
        beams = tuple(beams or ())
        for _ in range(40):
            if direction is not None:
                where = direction + self.rng.uniform(-0.003, 0.003)
            else:
                where = self.place(beams, weights)
            gains = np.array([beam_gain(beam_weights, where) for beam_weights in weights])
            level = target if target is not None else self.rng.uniform(*CLEAN_LEVELS)
            amplitude = level / (min(gains[beam] for beam in beams) if beams else gains.max())
            transmission = Transmission(value, length, start, where, amplitude,
                                        self.rng.uniform(-MAX_FREQUENCY_OFFSET, MAX_FREQUENCY_OFFSET),
                                        self.rng.uniform(0, 2 * np.pi), dict(interference or {}), label)
            if self.detected_alone(transmission, weights) == sorted(beams):
                break
        else:
            raise RuntimeError(f"{self.name}: no clean placement for {label or hex(value)} in beams {beams}")
        self.transmissions.append(transmission)
        if intent is not None:
            self.intents[id(transmission)] = intent
        return transmission

    def detected_alone(self, transmission, weights):
        offset = transmission.first_sample() - 80
        count = transmission.last_sample() - offset + 80
        signal = np.zeros((count, model.NUM_ELEMENTS), dtype=complex)
        shifted = Transmission(**{**transmission.__dict__, "start": transmission.start - offset})
        add_transmission(signal, shifted)
        sample_i, sample_q = quantise(signal, self.rng)
        found = preamble_detections(beam_magnitudes(sample_i, sample_q, weights), self.threshold)
        expected_first = shifted.first_sample()
        if any(abs(first - expected_first) > 2 for _, first in found):
            return None
        beams = [beam for beam, _ in found]
        return sorted(beams) if len(set(beams)) == len(beams) else None

    def interference(self, errors=(), weak=()):
        """Interfering pulses in the empty chip: errors read wrong with low confidence, weak bits read right."""
        result = {bit: (self.rng.uniform(1.08, 1.14), self.rng.uniform(0, 2 * np.pi)) for bit in errors}
        result.update({bit: (self.rng.uniform(0.86, 0.92), self.rng.uniform(0, 2 * np.pi)) for bit in weak})
        return result

    def address(self):
        return int(self.rng.integers(1, 1 << 24))

    def reply(self, kind, address=None):
        return random_reply(kind, address if address is not None else self.address(), self.rng)

    def apb(self, air, accesses):
        """Accesses that start once the snapshot of this air sample has been driven (None: before the first)."""
        self.access_groups.append((air, accesses))
        if air is not None:
            self.quiet.append((air, air + model.APB_SETTLE + 2))

    # Building

    def build(self):
        self.check_quiet()
        lines = []
        for air in range(self.air_count):
            if air == 0:
                gap = 100
            elif air in self.resets:
                gap = RESET_GAP
            elif air in self.pauses:
                gap = self.pauses[air]
            else:
                gap = int(self.timing_rng.choice(SPACINGS))
            lost_gaps = self.lost.get(air, [])
            for position, lost_gap in enumerate(lost_gaps):
                lines.append(Line(lost_gap, None, tsync=(air, position) in self.lost_tsync))
            remaining = gap - sum(lost_gaps)
            assert remaining >= 1, (self.name, air)
            lines.append(Line(remaining, air, reset=air in self.resets, tsync=air in self.tsyncs))

        signal = np.zeros((self.air_count, model.NUM_ELEMENTS), dtype=complex)
        for transmission in self.transmissions:
            add_transmission(signal, transmission)
        air_words = pack(*quantise(signal, self.noise_rng))
        snapshots = []
        for line in lines:
            if line.air is None:
                data = int.from_bytes(self.timing_rng.integers(0, 256, 16, dtype=np.uint8).tobytes(), "little")
            else:
                data = air_words[line.air]
            snapshots.append(model.Snapshot(line.gap, data, line.reset, line.tsync))

        line_of_air = {line.air: index for index, line in enumerate(lines) if line.air is not None}
        self.lines = lines
        self.air_of_line = [line.air for line in lines]
        self.line_of_air = line_of_air

        # Settings that depend on the samples themselves, such as a threshold at a preamble's exact score
        for finisher in self.finishers:
            finisher(self, snapshots)

        accesses = []
        for air, group in self.access_groups:
            index = 0 if air is None else line_of_air[air]
            accesses += [model.Access(index, op, address, int(data)) for op, address, data in group]
        return snapshots, accesses

    def check_quiet(self):
        for low, high in self.quiet:
            for transmission in self.transmissions:
                if transmission.first_sample() <= high and transmission.last_sample() >= low:
                    raise RuntimeError(f"{self.name}: {transmission.label} is on the air while settings change")


# Expected results

def reply_key(reply):
    beat0, beat1, beat2 = reply.beats()
    return reply.last_line, beat0 << 128 | beat1 << 64 | beat2


@dataclass
class Expected:
    replies: list
    counters: list
    reads: dict
    results: list
    problems: list


def expectations(snapshots, accesses):
    results = [model.ReplyProcessor(NUM_BEAMS, model.READINGS, timing).run(snapshots, accesses)
               for timing in model.TIMING_VARIANTS]
    problems = []
    for variant, result in enumerate(results):
        problems += [f"variant {variant}: {text}" for text in result.hazards]

    # Replies that some variant leaves out, or that a reset may cut, are optional
    counts = [collections.Counter(reply_key(reply) for reply in result.replies) for result in results]
    by_key = {}
    for result in results:
        for reply in result.replies + result.discarded:
            by_key.setdefault(reply_key(reply), reply)
    discarded = {reply_key(reply) for result in results for reply in result.discarded}
    replies = []
    for key, reply in by_key.items():
        required = min(count[key] for count in counts)
        extra = max(count[key] for count in counts) - required
        if key in discarded and extra == 0:
            extra = 1
        replies += [(reply, False)] * required + [(reply, True)] * extra

    counters = []
    for name in model.COUNTER_NAMES:
        values = {result.counters[name] for result in results}
        counters.append((len(values) == 1, results[0].counters[name]))

    reads = {}
    for position in results[0].reads:
        values = {result.reads[position] for result in results}
        if len(values) > 1:
            problems.append(f"access {position} reads {sorted(values)} depending on timing")
        reads[position] = results[0].reads[position]
    for position, error in results[0].errors.items():
        if error:
            problems.append(f"access {position} ends in an error")
    return Expected(replies, counters, reads, results, problems)


def transmission_outcome(scenario, transmission, replies):
    seen = []
    for reply in replies:
        air = scenario.air_of_line[reply.last_line]
        if reply.decision.value == transmission.value and abs(air - transmission.last_sample()) <= 4:
            seen.append(reply)
    return seen


def intent_problems(scenario, expected):
    problems = []
    required = [reply for reply, optional in expected.replies if not optional]
    for transmission in scenario.transmissions:
        intent = scenario.intents.get(id(transmission))
        if intent is None:
            continue
        seen = transmission_outcome(scenario, transmission, required)
        if intent.sent and not seen:
            problems.append(f"{transmission.label} is not sent")
        elif not intent.sent and seen:
            problems.append(f"{transmission.label} is sent")
        elif intent.flips is not None and any(reply.decision.flips != intent.flips for reply in seen):
            problems.append(f"{transmission.label} is sent with {[reply.decision.flips for reply in seen]} flips")
    return problems


def isolated(scenario, reply):
    """True when the reply is one transmission's and no other transmission is on the air with it."""
    matches = [transmission for transmission in scenario.transmissions
               if transmission_outcome(scenario, transmission, [reply])]
    if len(matches) != 1:
        return False
    mine = matches[0]
    if any(mine.last_sample() < air <= mine.last_sample() + PAUSE_REACH for air in scenario.pauses):
        return False
    return not any(other is not mine and other.first_sample() <= mine.last_sample()
                   and other.last_sample() >= mine.first_sample() for other in scenario.transmissions)


# Cases

def case_workload(s):
    s.air_count = 10000
    s.apb(None, setup_accesses(STANDARD_WEIGHTS))
    kinds = ("DF17", "DF11", "DF11IC", "DF4", "DF5", "DF20", "DF21", "DF18", "DF0", "DF16")
    shares = (0.25, 0.20, 0.06, 0.15, 0.12, 0.07, 0.06, 0.05, 0.02, 0.02)
    placements = [(beam,) for beam in range(NUM_BEAMS)] * 3 + [(beam, beam + 1) for beam in range(NUM_BEAMS - 1)]
    fleet = [(s.address(), placements[position % len(placements)]) for position in range(2 * len(placements))]
    limit = s.air_count - TAIL

    def transmit(start, beams=None):
        kind = str(s.rng.choice(kinds, p=shares))
        candidates = [aircraft for aircraft in fleet if beams is None or aircraft[1] == beams]
        address, beams = candidates[int(s.rng.integers(len(candidates)))]
        reply = s.reply(kind, address)
        if start + PREAMBLE_SAMPLES + 8 * reply[1] > limit:
            return None
        errors = ()
        if kind in ("DF17", "DF18") and s.rng.random() < 0.3:
            errors = tuple(int(bit) for bit in s.rng.choice(112, size=int(s.rng.integers(1, 3)), replace=False))
        return s.add(reply, start, beams, interference=s.interference(errors), intent=None,
                     label=f"{kind} {address:06X}")

    def near(beams):
        return {beam + step for beam in beams for step in (-1, 0, 1) if 0 <= beam + step < NUM_BEAMS}

    time = 100.0
    while True:
        # Two replies alone on the air, for the latency figure
        for _ in range(2):
            alone = transmit(time + s.rng.random())
            if alone is None:
                return
            time = alone.last_sample() + 24.0
        latest_end = time
        free_at = [time] * NUM_BEAMS

        # Busy period: every beam kept busy, a few replies on top of others
        period_end = time + s.rng.uniform(2000, 2600)
        while time < period_end:
            overlap = s.rng.random() < 0.06
            free = {beams: max(free_at[beam] for beam in near(beams)) for _, beams in fleet}
            ready = [aircraft for aircraft in fleet if free[aircraft[1]] <= time + 60]
            if not overlap and not ready:
                time = min(free.values())
                continue
            beams = (fleet if overlap else ready)[int(s.rng.integers(len(fleet if overlap else ready)))][1]
            start = time if overlap else max([time] + [free_at[beam] for beam in near(beams)])
            start += s.rng.uniform(0, 30)
            transmission = transmit(start, beams)
            if transmission is None:
                return
            for beam in beams:
                free_at[beam] = max(free_at[beam], transmission.last_sample() + 8.0)
            latest_end = max(latest_end, transmission.last_sample())
            if s.rng.random() < 0.12:
                weak = s.add(s.reply("DF11"), start + s.rng.uniform(20, 200), (),
                             target=s.rng.uniform(*WEAK_LEVELS), intent=None, label="weak DF11")
                latest_end = max(latest_end, weak.last_sample())
            time += s.rng.uniform(20, 120)
        time = latest_end + 24.0


def case_overlap(s):
    s.air_count = 2850
    s.apb(None, setup_accesses(STANDARD_WEIGHTS))

    # One beam: the second preamble's first pulse lands on the first reply's last bit
    first = s.add(s.reply("DF17"), 100.3, (0,), label="beam 0, first of two")
    s.add(s.reply("DF11"), first.last_sample() - 7.0, (0,), label="beam 0, second of two")

    # Neighbouring beams, one reply inside the other
    s.add(s.reply("DF17"), 150.0, (2,), direction=BEAM_DIRECTIONS[2] - 0.05, label="beam 2, long")
    s.add(s.reply("DF20"), 350.5, (3,), direction=BEAM_DIRECTIONS[3] + 0.05,
          label="beam 3, inside the beam 2 reply")

    # Preambles together in neighbouring beams
    s.add(s.reply("DF11"), 1650.0, (4,), label="beam 4, together with beam 5")
    s.add(s.reply("DF5"), 1652.6, (5,), label="beam 5, together with beam 4")

    # A two-beam reply across a reply in the next beam
    s.add(s.reply("DF17"), 1600.0, (0, 1), label="beams 0 and 1")
    s.add(s.reply("DF21"), 1700.2, (2,), label="beam 2, across the two-beam reply")


def in_streams(s, streams):
    """Six streams of replies, one per beam of the separated weights, each reply after the last."""
    latest_end = 0
    for beam, entries in enumerate(streams):
        start = 100.0 + 5.0 * beam
        for label, reply, interference, intent in entries:
            transmission = s.add(reply, start, (beam,), direction=SEPARATED_DIRECTIONS[beam],
                                 weights=SEPARATED_WEIGHTS, interference=interference, intent=intent,
                                 label=label)
            start = transmission.last_sample() + 30.0
            latest_end = max(latest_end, transmission.last_sample())
    s.air_count = latest_end + TAIL
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))


def case_correct(s):
    entries = [
        ("one error", s.reply("DF17"), s.interference(errors=(40,)), Intent(True, 1)),
        ("two errors", s.reply("DF17"), s.interference(errors=(30, 75)), Intent(True, 2)),
    ]
    for bit in range(5):
        entries.append((f"error in DF bit {bit}", s.reply("DF17"), s.interference(errors=(bit,)), Intent(True, 1)))
    for bit, partner in zip(range(5), (33, 47, 61, 88, 104)):
        entries.append((f"errors in DF bit {bit} and bit {partner}", s.reply("DF17"),
                        s.interference(errors=(bit, partner)), Intent(True, 2)))
    entries += [
        ("error in DF bit 1 with a weak bit", s.reply("DF17"), s.interference(errors=(1,), weak=(52,)),
         Intent(True, 1)),
        ("error in DF bit 3 with a weak bit", s.reply("DF17"), s.interference(errors=(3,), weak=(97,)),
         Intent(True, 1)),
        ("DF18 with one error", s.reply("DF18"), s.interference(errors=(70,)), Intent(True, 1)),
        ("three errors", s.reply("DF17"), s.interference(errors=(40, 60, 80)), Intent(False)),
        ("DF20 with one error", s.reply("DF20"), s.interference(errors=(66,)), None),
    ]
    in_streams(s, [entries[beam::NUM_BEAMS] for beam in range(NUM_BEAMS)])


def short_fields(s):
    return int(s.rng.integers(0, 1 << 27))


def long_fields(s):
    return short_fields(s) << 56 | int(s.rng.integers(0, 1 << 56))


def case_formats(s):
    clean = {}
    entries = [
        ("DF0", s.reply("DF0"), clean, Intent()),
        ("DF4", s.reply("DF4"), clean, Intent()),
        ("DF5", s.reply("DF5"), clean, Intent()),
        ("DF4 from 4840D6", address_parity(4, short_fields(s), 0x4840D6, False), clean, Intent()),
        ("DF11", df11(s.address()), clean, Intent()),
        ("DF11 with an interrogator code", df11(s.address(), interrogator=0x2B), clean, Intent()),
        ("DF11 with a bad parity", df11(s.address(), interrogator=0x93), clean, Intent(False)),
        ("DF11 with a weak bit 0", df11(s.address()), s.interference(weak=(0,)), Intent()),
        ("DF2", address_parity(2, short_fields(s), s.address(), False), clean, Intent(False)),
        ("DF16", s.reply("DF16"), clean, Intent()),
        ("DF20", s.reply("DF20"), clean, Intent()),
        ("DF21", s.reply("DF21"), clean, Intent()),
        ("DF19", address_parity(19, long_fields(s), s.address(), True), clean, Intent(False)),
        ("DF24", address_parity(24, long_fields(s), s.address(), True), clean, Intent(False)),
    ]
    in_streams(s, [entries[beam::NUM_BEAMS] for beam in range(NUM_BEAMS)])


def case_commit(s):
    mirrored = list(reversed(SEPARATED_WEIGHTS))
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    kinds = ("DF11", "DF4", "DF5", "DF11IC", "DF0", "DF4")

    def phase(start, weights, label):
        latest_end = 0
        for beam in range(NUM_BEAMS):
            direction = beam_directions(weights)[beam]
            transmission = s.add(s.reply(kinds[beam]), start + 4.0 * beam, (beam,), direction=direction,
                                 weights=weights, label=f"{label}, beam {beam}")
            latest_end = max(latest_end, transmission.last_sample())
        return latest_end

    end = phase(100.0, SEPARATED_WEIGHTS, "first weights")

    # The commit is followed at once by writes of the next table
    first_commit = end + 20
    s.apb(first_commit, weight_writes(mirrored) + [(model.OP_WRITE, model.REG_COMMIT, 1),
                                                   (model.OP_READ_COMPARE, model.REG_STATUS, 0)]
          + weight_writes(SEPARATED_WEIGHTS))
    end = phase(first_commit + model.APB_SETTLE + 10.0, mirrored, "mirrored weights")

    second_commit = end + 20
    s.apb(second_commit, [(model.OP_WRITE, model.REG_COMMIT, 1), (model.OP_READ_COMPARE, model.REG_STATUS, 0)])
    end = phase(second_commit + model.APB_SETTLE + 10.0, SEPARATED_WEIGHTS, "first weights again")
    s.air_count = end + TAIL


def colliding_df17(s, index, count):
    replies = []
    while len(replies) < count:
        address = s.address()
        reply = df17(address, random_me(s.rng))
        if model.merge_index(address, model.content_hash(*reply)) == index:
            replies.append(reply)
    return replies


def case_merge(s):
    s.apb(None, setup_accesses(STANDARD_WEIGHTS))

    # Three replies on one merge index and pending together, so the third finds both ways taken
    first = s.reply("DF17")
    index = model.merge_index(model.field_of(first[0], 112, 8, 24), model.content_hash(*first))
    second, third = colliding_df17(s, index, 2)
    s.add(first, 100.0, (0,), label="first on a merge index")
    s.add(second, 116.0, (2, 3), label="second on the index, two copies")
    s.add(third, 132.0, (4, 5), label="third on the index, sent unmerged")

    # Time-sync pulses in the middle of a reply and on a detection
    middle = s.add(s.reply("DF11"), 1200.0, (1, 2), label="time-sync pulse in its middle")
    s.tsyncs.add(int(middle.start) + 300)
    detected = s.add(s.reply("DF11"), 1250.0, (3, 4), label="time-sync pulse on its detection")
    s.tsyncs.add(int(detected.start) + PREAMBLE_SAMPLES)

    # Beams that see two directions three beams each, and a third direction all six
    first_side, second_side, common = -0.35, 0.35, 0.0
    shared = shared_weights(first_side, second_side, common)
    s.apb(1800, weight_writes(shared) + [(model.OP_WRITE, model.REG_COMMIT, 1),
                                         (model.OP_READ_COMPARE, model.REG_STATUS, 0)])

    # Two replies ending together, three copies each
    long_reply = s.add(s.reply("DF17"), 1970.0, (0, 1, 2), direction=first_side, weights=shared,
                       label="long reply ending with the short one, three copies")
    s.add(s.reply("DF11"), float(long_reply.last_sample() - 511), (3, 4, 5), direction=second_side,
          weights=shared, label="short reply ending with the long one, three copies")

    # One reply in all six beams
    everywhere = s.add(s.reply("DF11"), long_reply.last_sample() + 30.0, tuple(range(NUM_BEAMS)),
                       direction=common, weights=shared,
                       label="one reply in all six beams")
    s.air_count = everywhere.last_sample() + TAIL


def case_load(s):
    s.apb(None, setup_accesses(STANDARD_WEIGHTS))

    # Preambles with no reply behind them hold eight candidates open on slicer 0
    for position in range(model.LOAD_BOUND):
        s.add((0, 0), 100.0 + 40.0 * position, (0,), intent=None, label=f"bare preamble {position}")
    s.add(s.reply("DF17"), 440.0, (1,), intent=Intent(False), label="beam 1, beyond the load bound")
    s.add(s.reply("DF5"), 470.0, (0,), intent=Intent(False), label="beam 0, beyond the load bound")
    s.add(s.reply("DF11"), 440.0, (4,), label="beam 4, on another slicer")
    after = s.add(s.reply("DF17"), 1500.0, (0,), label="beam 0, after the bare preambles")
    s.air_count = after.last_sample() + TAIL

    dropped = model.COUNTER_NAMES.index("DROPPED_LOAD")
    s.checks.append(("two detections are dropped at the load bound",
                     lambda expected: expected.counters[dropped] == (True, 2)))


def case_reset(s):
    reset_air = 1330
    s.air_count = 2950
    s.apb(None, setup_accesses(STANDARD_WEIGHTS))
    for position, beams in enumerate(((0,), (2, 3), (5,), (1,))):
        kind = ("DF17", "DF11", "DF20", "DF5")[position]
        s.add(s.reply(kind), 100.0 + 60.0 * position, beams, label=f"before the reset, {kind}")
    s.add(s.reply("DF4"), float(reset_air - 30 - 511), (4,), intent=None, label="pending at the reset")
    s.add(s.reply("DF11"), float(reset_air - 500), (3,), intent=Intent(False), label="on the air at the reset")

    s.resets.add(reset_air)
    s.apb(reset_air + 16, setup_accesses(STANDARD_WEIGHTS))
    for position, beams in enumerate(((3,), (0, 1), (5,), (2,))):
        kind = ("DF11", "DF17", "DF4", "DF21")[position]
        s.add(s.reply(kind), 1560.0 + 90.0 * position, beams, label=f"after the reset, {kind}")


def case_lost(s):
    s.air_count = 2000
    s.apb(None, setup_accesses(STANDARD_WEIGHTS))
    for position, beams in enumerate(((1,), (3, 4), (0,), (5,), (2,))):
        kind = ("DF17", "DF11", "DF20", "DF4", "DF17")[position]
        s.add(s.reply(kind), 100.0 + 170.0 * position, beams, label=f"across lost snapshots, {kind}")
    s.lost = {300: [6], 500: [3, 4], 700: [11], 900: [5], 1100: [2, 2, 2], 1300: [1], 1500: [9, 1]}
    s.lost_tsync.add((900, 0))


# Samples as the design sees them, for settings that depend on them

def line_magnitudes(snapshots, weights):
    """Beam magnitudes of every line, for a case whose lines are all accepted under one set of weights."""
    raw = np.frombuffer(b"".join(snapshot.data.to_bytes(16, "little") for snapshot in snapshots), dtype=np.int8)
    raw = raw.reshape(len(snapshots), model.NUM_ELEMENTS, 2).astype(np.int64)
    return beam_magnitudes(raw[:, :, 0], raw[:, :, 1], weights)


def correlator_sums(rounded, newest, beam):
    """Pulse and gap sums of four delay-line entries each, for the alignment whose newest line is given."""
    window = rounded[newest - model.LINE_LENGTH + 1:newest + 1, beam]
    pulses = [int(window[list(taps)].sum()) for taps in model.PULSE_TAPS]
    gaps = [int(window[first:first + 4].sum()) for first in model.QUIET_TAPS[::4]]
    return pulses, gaps


def correlator_score(rounded, newest, beam):
    pulses, gaps = correlator_sums(rounded, newest, beam)
    return sum(pulses) - sum(gaps)


BOUNDARY_SECTIONS = 4
BOUNDARY_BITS = 5


def boundary_faults(pulses, gaps, detect):
    """Stuck bits of the correlator's sums that an instance shows, at its threshold mode.

    A bit stuck against its value raises the score for a pulse sum and lowers it for a gap sum. A lower
    score is seen where the threshold equals the score, and a higher one where it is one above.
    """
    found = set()
    named = [(f"pulse {index}", value, 1) for index, value in enumerate(pulses)]
    named += [(f"gap {index}", value, -1) for index, value in enumerate(gaps)]
    named += [("pulse total", sum(pulses), 1), ("gap total", sum(gaps), -1)]
    for name, value, sign in named:
        for position in range(BOUNDARY_BITS):
            stuck = 1 - (value >> position & 1)
            raises = (stuck == 1) == (sign > 0)
            if raises != detect:
                found.add((name, position, stuck))
    return found


def place_thresholds(s, snapshots, instances):
    """Each instance's threshold at its preamble's score (must detect) or one above it (must not)."""
    if any(line.air is None for line in s.lines):
        raise RuntimeError(f"{s.name}: the threshold case takes no lost snapshots")
    rounded = np.minimum(255, (line_magnitudes(snapshots, SEPARATED_WEIGHTS) + 8) >> 4)
    for beam, entries in instances.items():
        facts = []
        for transmission, setting in entries:
            newest = s.line_of_air[transmission.first_sample()] + model.LINE_LENGTH - 1
            before, peak, after = (correlator_score(rounded, newest + step, beam) for step in (-1, 0, 1))
            if not before < peak > after:
                raise RuntimeError(f"{s.name}: {transmission.label} has no sharp peak")
            facts.append((peak, *correlator_sums(rounded, newest, beam)))

        # The modes that show the most stuck bits, with at least one instance of each
        best = None
        for pattern in range(1, (1 << len(entries)) - 1):
            modes = [bool(pattern >> position & 1) for position in range(len(entries))]
            shown = set()
            for (_, pulses, gaps), detect in zip(facts, modes):
                shown |= boundary_faults(pulses, gaps, detect)
            if best is None or len(shown) > best[0]:
                best = (len(shown), modes)
        for (transmission, setting), (peak, _, _), detect in zip(entries, facts, best[1]):
            setting.value = peak if detect else peak + 1
            s.intents[id(transmission)] = Intent(detect)


def case_boundary(s):
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    instances = {beam: [] for beam in range(NUM_BEAMS)}
    time = 100
    for section in range(BOUNDARY_SECTIONS):
        settings = [Deferred() for _ in range(NUM_BEAMS)]
        s.apb(time, [(model.OP_WRITE, model.THRESH_BASE + 4 * beam, settings[beam]) for beam in range(NUM_BEAMS)])
        start = time + model.APB_SETTLE + 10
        end = 0
        for beam in range(NUM_BEAMS):
            # Whole-sample starts give a sharp correlation peak
            transmission = s.add(s.reply("DF11"), float(start + 3 * beam), (beam,),
                                 direction=SEPARATED_DIRECTIONS[beam], weights=SEPARATED_WEIGHTS, intent=None,
                                 label=f"threshold section {section}, beam {beam}")
            instances[beam].append((transmission, settings[beam]))
            end = max(end, transmission.last_sample())
        time = end + 20
    s.air_count = time + TAIL
    s.finishers.append(lambda scenario, snapshots: place_thresholds(scenario, snapshots, instances))


def colliding(s, kind, index):
    while True:
        address = s.address()
        reply = s.reply(kind, address)
        if model.merge_index(address, model.content_hash(*reply)) == index:
            return reply


def case_collide(s):
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    time = 100.0

    # Six replies pending together, on merge indexes that differ from the first in one bit each
    for group, flips in enumerate(((0, 1, 2, 4, 8, 16), (0, 1, 32, 64, 128, 2))):
        base = int(s.rng.integers(0, model.MERGE_ENTRIES))
        end = 0
        for beam, flip in enumerate(flips):
            transmission = s.add(colliding(s, "DF11", base ^ flip), time + 5.0 * beam, (beam,),
                                 direction=SEPARATED_DIRECTIONS[beam], weights=SEPARATED_WEIGHTS,
                                 label=f"index {base ^ flip:02X}, group {group}")
            end = max(end, transmission.last_sample())
        time = end + 120.0

    # With a zero deadline the first copy leaves at once and the second, from another direction, is late
    s.apb(int(time), [(model.OP_WRITE, model.REG_DEADLINE, 0)])
    time += model.APB_SETTLE + 10
    reply = s.reply("DF11")
    s.add(reply, time, (0,), direction=SEPARATED_DIRECTIONS[0], weights=SEPARATED_WEIGHTS, intent=None,
          label="first of two late copies")
    second = s.add(reply, time + 3.0, (5,), direction=SEPARATED_DIRECTIONS[5], weights=SEPARATED_WEIGHTS,
                   intent=None, label="second of two late copies")
    time = second.last_sample() + 40.0
    s.apb(int(time), [(model.OP_WRITE, model.REG_DEADLINE, model.DEADLINE_RESET)])
    time += model.APB_SETTLE + 10

    # The stream stops while a reply is pending, so the pending limit sends it
    lone = s.add(s.reply("DF17"), time, (2,), direction=SEPARATED_DIRECTIONS[2], weights=SEPARATED_WEIGHTS,
                 label="pending while the stream stops")
    s.pauses[lone.last_sample() + 6] = PAUSE_CYCLES
    s.air_count = lone.last_sample() + TAIL

    s.allowed_hazards = ("arrives after its reply was sent",)
    late = model.COUNTER_NAMES.index("LATE_COPIES")
    s.checks.append(("one copy is late", lambda expected: expected.counters[late] == (True, 1)))
    sent = model.COUNTER_NAMES.index("REPLIES_SENT")
    s.checks.append(("the count of replies sent is compared", lambda expected: expected.counters[sent][0]))
    unmerged = model.COUNTER_NAMES.index("UNMERGED")
    s.checks.append(("no reply is sent unmerged", lambda expected: expected.counters[unmerged] == (True, 0)))


def sent_way_steps(result, index, addresses):
    """The first reply is sent, the second takes the other way of the index, and then the first is late."""
    steps = []
    for text in result.trace:
        if text.startswith("sent ") and addresses[0] in text:
            steps.append("sent")
        elif text.startswith("merge ") and addresses[1] in text and " pending in way " in text:
            steps.append(f"way {text.split()[-1]}")
        elif "arrives after its reply was sent" in text and addresses[0] in text:
            steps.append("late")
    return steps == ["sent", f"way {index ^ 1:02X}", "late"]


def case_sent_way(s):
    """Review finding FR-2: a copy that matches nothing takes an invalid way before a sent one.

    With a zero deadline the first reply on a merge index is sent as soon as it is placed, in the index's own
    way. A second reply on the index then finds that way sent and the other one unused, and must take the
    unused one. The first reply's second copy, seen from another direction three samples after the first,
    then still finds its sent entry and is late. Taking the sent way instead would send the first reply twice.
    The timing variants may change which copy of the first reply comes first, but not the counts, so the
    steps are checked in the model's own timing.
    """
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS) + [(model.OP_WRITE, model.REG_DEADLINE, 0)])
    late = model.COUNTER_NAMES.index("LATE_COPIES")
    # Beams of the first copy, the second reply and the late copy. The copies of the first reply are in one
    # slicer and on beams whose pass delays in the timing variants keep the first copy ahead, so that every
    # variant sends the same copy.
    arrangements = ((1, 3, 0), (5, 2, 4))
    time = 100.0
    for beams in arrangements:
        first = s.reply("DF11")
        address = model.field_of(first[0], first[1], 8, 24)
        index = model.merge_index(address, model.content_hash(*first))
        second = colliding(s, "DF11", index)
        second_address = model.field_of(second[0], second[1], 8, 24)
        addresses = (f"address {address:06X}", f"address {second_address:06X}")

        # The second reply ends between the first reply's two copies, so that it reaches the merge between them
        for offset, reply, beam, label in ((0.0, first, beams[0], "first copy"),
                                           (1.5, second, beams[1], "second reply on the index"),
                                           (3.0, first, beams[2], "late copy")):
            transmission = s.add(reply, time + offset, (beam,), direction=SEPARATED_DIRECTIONS[beam],
                                 weights=SEPARATED_WEIGHTS, intent=None if reply is first else Intent(),
                                 label=f"{label}, index {index:02X}")
        time = transmission.last_sample() + 120.0
        s.checks.append((f"index {index:02X} is reached step by step",
                         lambda expected, index=index, addresses=addresses:
                         sent_way_steps(expected.results[0], index, addresses)))
    s.air_count = int(time) + TAIL

    s.allowed_hazards = ("arrives after its reply was sent",)
    s.checks.append(("one copy a pair is late",
                     lambda expected: expected.counters[late] == (True, len(arrangements))))
    s.checks.append(("no reply is optional", lambda expected: not any(optional for _, optional in expected.replies)))
    for name in ("REPLIES_SENT", "MERGED", "UNMERGED"):
        position = model.COUNTER_NAMES.index(name)
        s.checks.append((f"{name} is compared", lambda expected, position=position: expected.counters[position][0]))


def compared_counters(s, values):
    for name, value in values.items():
        position = model.COUNTER_NAMES.index(name)
        s.checks.append((f"{name} is compared and {value}",
                         lambda expected, position=position, value=value:
                         expected.counters[position] == (True, value)))
    s.checks.append(("no reply is optional",
                     lambda expected: not any(optional for _, optional in expected.replies)))


def sent_last_chips(expected, wanted):
    return sorted(reply.last for reply, _ in expected.replies) == sorted(wanted)


# First preamble samples of one unchanged reply. Its last chips, 611 to 17,000, are 4,092 to 4,101 snapshots
# apart, so an entry that kept bits 11:0 of the last chip took the second to the fourth for late copies.
REPEAT_FIRSTS = (100, 4196, 8296, 12388, 16489)
REPEAT_THRESHOLD = 350

# A clean reply's preamble must clear the low threshold after the gap samples' noise takes 40 to 60 off its
# score, and its own data, which can score about 0.8 of the preamble, must stay under it.
REPEAT_LEVELS = (420, 435)


def case_repeat(s):
    """One DF11, clean and alone on the air, sent five times in one beam, and every time it must leave."""
    s.threshold = REPEAT_THRESHOLD
    s.apb(None, setup_accesses(STANDARD_WEIGHTS, REPEAT_THRESHOLD))
    reply = df11(s.address())
    beam = int(s.rng.integers(NUM_BEAMS))
    lasts = []
    for first in REPEAT_FIRSTS:
        transmission = s.add(reply, float(first), (beam,), target=s.rng.uniform(*REPEAT_LEVELS),
                             label=f"repeat from {first}")
        lasts.append(transmission.last_sample())
    s.air_count = lasts[-1] + TAIL

    compared_counters(s, {"DETECTIONS": len(REPEAT_FIRSTS), "LATE_COPIES": 0, "MERGED": 0, "CRC_FAILED": 0,
                          "REPLIES_SENT": len(REPEAT_FIRSTS)})
    s.checks.append(("every repeat leaves at its own last chip", lambda expected: sent_last_chips(expected, lasts)))


def case_late_and_repeat(s):
    """A copy that arrives after its reply was sent is late, and the reply itself, 8,192 snapshots on, is not.

    With a zero deadline the reply from beam 1's direction is sent as soon as it reaches the merge, and its
    copy from beam 0's direction three samples later finds the sent entry. The copies are in one slicer, on
    the beams that keep the first copy ahead in every timing variant. The deadline then returns to its reset
    value, and after a quiet stretch the reply comes back from beam 1's direction with its last chip 2 x 4096
    snapshots after the first copy's, which an entry that kept bits 11:0 of the last chip would catch.
    """
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS) + [(model.OP_WRITE, model.REG_DEADLINE, 0)])
    reply = s.reply("DF11")
    first = s.add(reply, 100.0, (1,), direction=SEPARATED_DIRECTIONS[1], weights=SEPARATED_WEIGHTS, intent=None,
                  label="first copy")
    late = s.add(reply, 103.0, (0,), direction=SEPARATED_DIRECTIONS[0], weights=SEPARATED_WEIGHTS, intent=None,
                 label="late copy")
    s.apb(late.last_sample() + 40, [(model.OP_WRITE, model.REG_DEADLINE, model.DEADLINE_RESET)])
    repeat = s.add(reply, first.start + 2 * 4096, (1,), direction=SEPARATED_DIRECTIONS[1],
                   weights=SEPARATED_WEIGHTS, label="repeat of the first copy")
    s.air_count = repeat.last_sample() + TAIL

    s.allowed_hazards = ("arrives after its reply was sent",)
    compared_counters(s, {"DETECTIONS": 3, "LATE_COPIES": 1, "MERGED": 0, "CRC_FAILED": 0, "REPLIES_SENT": 2})
    lasts = [first.last_sample(), repeat.last_sample()]
    s.checks.append(("the first copy and the repeat leave", lambda expected: sent_last_chips(expected, lasts)))


# Lines of the stall case during which the testbench holds the reply stream, as fractions of the case
STALL_WINDOWS = ((1 / 10, 2 / 5), (3 / 5, 9 / 10))
STALL_LINES = 5800
STALL_ROUND = 540
STALL_WEAK_BITS = (9, 23, 37, 51)


def case_stall(s):
    """Replies pile up behind the held stream, twice.

    A two-copy reply is one reply sent from the directions of beams 2m and 2m + 1, with weak bits in the
    lower beam's copy, so that the second copy to reach the merge wins it. In the first hold, four rounds
    of three such replies wait. In the second, a round of six one-copy replies, two rounds of two-copy
    replies and another of one-copy replies fill the pending list, so that crc_fix and the job queue stop
    behind it and every pending place is used. Both holds put a two-copy reply on the eleventh place. Its
    copies merge long before the list is full, because the copies of a reply arrive together and the list
    fills only in the last round.
    """
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    first_hold, second_hold = ((int(STALL_LINES * low), int(STALL_LINES * high)) for low, high in STALL_WINDOWS)

    # The model sends replies at their deadline and knows nothing of the holds, so no two replies share a
    # pair of merge entries, where a held one could push a later one out of the table
    pairs = set()

    def fresh_reply():
        while True:
            address = s.address()
            reply = s.reply("DF11", address)
            pair = model.merge_index(address, model.content_hash(*reply)) >> 1
            if pair not in pairs:
                pairs.add(pair)
                return reply

    def send(start, beam, reply, weak, label):
        s.add(reply, start, (beam,), direction=SEPARATED_DIRECTIONS[beam], weights=SEPARATED_WEIGHTS,
              interference=s.interference(weak=weak), intent=None if weak else Intent(), label=label)

    def two_copy_round(start):
        for slicer in range(NUM_SLICERS):
            reply = fresh_reply()
            for parity in range(2):
                send(start + 4.0 * slicer, 2 * slicer + parity, reply, STALL_WEAK_BITS if parity == 0 else (),
                     f"two copies at {start:.0f}, beam {2 * slicer + parity}")

    def one_copy_round(start):
        for beam in range(NUM_BEAMS):
            send(start + 4.0 * beam, beam, fresh_reply(), (), f"one copy at {start:.0f}, beam {beam}")

    start = 100.0
    while start + 512 < first_hold[1]:
        two_copy_round(start)
        start += STALL_ROUND
    start = second_hold[0] - 500.0
    for round_maker in (one_copy_round, two_copy_round, two_copy_round, one_copy_round):
        round_maker(start)
        start += STALL_ROUND
    s.air_count = STALL_LINES

    def held_replies(expected):
        ends = [reply.last_line for reply, optional in expected.replies if not optional]
        counts = [sum(1 for end in ends if low - 70 <= end < high) for low, high in (first_hold, second_hold)]
        return counts == [12, 18]

    def winners(expected):
        return sum(1 for text in expected.results[0].trace if "replaces the copy of beam" in text) == 18

    s.checks.append(("12 replies wait for the first hold and 18 for the second", held_replies))
    s.checks.append(("the second copy wins every merge", winners))
    s.checks.append(("the case has the length that the holds are placed for",
                     lambda expected: len(s.lines) == STALL_LINES))


# Phases of the entry sweep as (fillers, long replies); the echo groups give entries 0 to 3 their long ones
ENTRY_PHASES = ((0, False), (2, False), (4, False), (6, False), (4, True), (6, True))
FILLER_SPACING = 40.0

# Reply kinds of the entry sweep as (label, kind, errors, weak bits), a short and a long one in each row
ENTRY_KINDS = (
    (("DF11", "DF11", (), ()), ("DF17", "DF17", (), ())),
    (("DF11 with a weak bit 0", "DF11", (), (0,)), ("DF17 with an error in bit 0", "DF17", (0,), ())),
    (("DF5 with a weak bit 0", "DF5", (), (0,)), ("DF20", "DF20", (), ())),
)


# Pulse magnitude of the upper beams' echo groups, weak so that the last member's confidences sit near their
# steps
ECHO_WEAK_LEVELS = (140, 180)


def place_echo_thresholds(s, snapshots, groups):
    """A threshold for each weak echo group that its two preambles clear and nothing else in its beam does.

    Alignments in the seven after a planned preamble are held off by its detection, so only they may score
    higher.
    """
    rounded = np.minimum(255, (line_magnitudes(snapshots, SEPARATED_WEIGHTS) + 8) >> 4)
    for beam, setting, transmissions in groups:
        peaks = [s.line_of_air[transmission.first_sample()] + model.LINE_LENGTH - 1 for transmission in transmissions]
        first = peaks[0] - model.LINE_LENGTH
        last = s.line_of_air[transmissions[-1].last_sample()] + model.LINE_LENGTH
        others = [correlator_score(rounded, newest, beam) for newest in range(first, last)
                  if not any(peak <= newest < peak + model.HOLD_OFF for peak in peaks)]
        lowest = min(correlator_score(rounded, peak, beam) for peak in peaks)
        if max(others) + 1 > lowest:
            raise RuntimeError(f"{s.name}: beam {beam} scores {max(others)} off its echo preambles, {lowest} on them")
        setting.value = (max(others) + 1 + lowest) // 2


def echo_group(s, start, beam, kind, label, levels=CLEAN_LEVELS):
    """A byte whose chips carry a second preamble, and the long reply of that preamble 64 samples later.

    Both are added in phase, so that the byte's chips under the reply's first, third and fourth pulses add
    to them. Bits 0, 1, 3 and 4 of the byte are 0, which keeps its chips out of the pulses that would
    double, so no other alignment comes near a preamble's score. The first candidate reads the byte and
    then the reply, a DF0 or DF4 with a weak bit 0, and its chunks start with the reply's.
    """
    direction = SEPARATED_DIRECTIONS[beam] + s.rng.uniform(-0.003, 0.003)
    amplitude = s.rng.uniform(*levels) / beam_gain(SEPARATED_WEIGHTS[beam], direction)
    frequency = s.rng.uniform(-MAX_FREQUENCY_OFFSET, MAX_FREQUENCY_OFFSET)
    phase = s.rng.uniform(0, 2 * np.pi)
    byte = int(s.rng.integers(0, 2)) << 5
    value, length = s.reply(kind)
    first = Transmission(byte, 8, start, direction, amplitude, frequency, phase, label=f"{label}, byte")
    second = Transmission(value, length, start + 64.0, direction, amplitude, frequency, phase,
                          label=f"{label}, reply")
    s.transmissions += [first, second]
    s.intents[id(second)] = Intent()
    return first, second


def add_fillers(s, start, beam, count, label):
    """Fillers of one beam, in phase with each other, because the bit 0 of each lies under a pulse of the next."""
    fillers = []
    for position in range(count):
        filler = s.add((0, 1), start + FILLER_SPACING * position, (beam,), direction=SEPARATED_DIRECTIONS[beam],
                       weights=SEPARATED_WEIGHTS, intent=None, label=f"filler {position} {label}, beam {beam}")
        if fillers:
            filler.frequency = fillers[0].frequency
            filler.phase = fillers[0].phase
        fillers.append(filler)
    return fillers


def detected_as_planned(s, expected, planned):
    """Each planned transmission is detected in its beam at its first sample, and nothing else is detected."""
    found = collections.Counter()
    for text in expected.results[0].trace:
        words = text.split()
        if len(words) > 6 and words[4] == "detection":
            found[int(words[3]), int(words[7])] += 1
    wanted = collections.Counter((beam, s.line_of_air[transmission.first_sample()]) for transmission, beam in planned)
    return found == wanted


def case_entries(s):
    """Every candidate entry of every slicer takes a short and a long reply.

    Entries are taken lowest first, so a phase first holds k entries of each slicer with fillers (a preamble
    and a confident bit 0 of 0, which end as 56-bit jobs), and then sends a reply in each beam of the slicer,
    which take entries k and k + 1. Short replies go to every entry, long ones to entries 4 to 7. At the end, eight fillers leave the lower beam in every entry, and each
    slicer gets an echo group in both beams: a byte that carries the preamble of a long reply 64 samples
    later. The chunks of the four candidates then start together, so their passes have four members, and the
    fourth (of the upper beam) is in an entry whose last user was of the lower beam. The upper beam's group is
    weak, under a low threshold, so that the fourth member's confidences sit near their steps and an error of
    one step in its chip sums changes the score.
    """
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    planned = []
    time = 100.0
    for phase, (fillers, long_replies) in enumerate(ENTRY_PHASES):
        filler_parity = phase % 2
        end = 0
        for slicer in range(NUM_SLICERS):
            beam = 2 * slicer + filler_parity
            planned += [(filler, beam) for filler in add_fillers(s, time + slicer, beam, fillers, f"of phase {phase}")]
            # The reply's preamble starts after the last filler's bit 0
            start = time + FILLER_SPACING * fillers + 40.0 + slicer
            # The kinds rotate over the beams from one round to the next
            length = int(long_replies)
            for parity in range(2):
                label, kind, errors, weak = ENTRY_KINDS[(slicer + parity + length) % NUM_SLICERS][length]
                beam = 2 * slicer + parity
                transmission = s.add(s.reply(kind), start, (beam,), direction=SEPARATED_DIRECTIONS[beam],
                                     weights=SEPARATED_WEIGHTS, interference=s.interference(errors, weak),
                                     label=f"{label}, entry {fillers + parity} of slicer {slicer}, phase {phase}")
                planned.append((transmission, beam))
                end = max(end, transmission.last_sample())
        time = end + 40.0

    # The upper beams carry only their echo groups from here on, at a tenth of the usual level. Their low
    # thresholds wait until the last reply has left the correlators' delay lines.
    time += model.LINE_LENGTH
    settings = {beam: Deferred() for beam in range(1, NUM_BEAMS, 2)}
    s.apb(int(time), [(model.OP_WRITE, model.THRESH_BASE + 4 * beam, setting) for beam, setting in settings.items()])
    time += model.APB_SETTLE + 10
    for slicer in range(NUM_SLICERS):
        fillers = add_fillers(s, time + slicer, 2 * slicer, model.LOAD_BOUND, "before the echo groups")
        planned += [(filler, 2 * slicer) for filler in fillers]
    time += FILLER_SPACING * model.LOAD_BOUND + 560.0
    end = 0
    weak_groups = []
    for slicer in range(NUM_SLICERS):
        for parity, kind in enumerate(("DF20", "DF21")):
            beam = 2 * slicer + parity
            byte, reply = echo_group(s, time + slicer, beam, kind, f"echo group of beam {beam}",
                                     ECHO_WEAK_LEVELS if parity else CLEAN_LEVELS)
            planned += [(byte, beam), (reply, beam)]
            if parity:
                weak_groups.append((beam, settings[beam], (byte, reply)))
            end = max(end, reply.last_sample())
    s.air_count = int(end) + 40 + TAIL
    s.finishers.append(lambda scenario, snapshots: place_echo_thresholds(scenario, snapshots, weak_groups))
    s.checks.append(("every planned preamble and no other is detected",
                     lambda expected: detected_as_planned(s, expected, planned)))


# Backpressure runs of their own

def held_lines(lines):
    """The lines during which the backpressure run holds the reply stream, in the testbench's integer arithmetic."""
    return ((lines // 10, lines * 2 // 5), (lines * 3 // 5, lines * 9 // 10))


def separated(s, reply, start, beam, weak=(), intent=Intent(), label=""):
    return s.add(reply, start, (beam,), direction=SEPARATED_DIRECTIONS[beam], weights=SEPARATED_WEIGHTS,
                 interference=s.interference(weak=weak), intent=intent, label=label)


def case_short_traffic(s):
    """Three clean replies, two of them on the air together, for the cut and the run under random stalls."""
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    separated(s, s.reply("DF17"), 100.0, 1, label="DF17 in beam 1")
    separated(s, s.reply("DF11"), 400.0, 4, label="DF11 in beam 4, inside the DF17")
    last = separated(s, s.reply("DF5"), 1200.0, 2, label="DF5 in beam 2")
    s.air_count = last.last_sample() + TAIL


HELD_COPY_LINES = 65000
HELD_COPY_KINDS = ("DF0", "DF4", "DF5")
HELD_COPY_ROUND = 560
HELD_COPY_WEAK_BITS = (12, 29, 44)

# Least wait from X's last chip to the release, well past 2^14 snapshots
HELD_COPY_WAIT = 17384


def case_held_copy(s):
    """Fifteen pending replies and one copy of a two-copy reply fill the pending list while the stream is held.

    Each hold gets three rounds of replies, one per beam and each on a merge pair of its own, that take fifteen
    pending places. The first of them becomes due and its first beat stays on the stream. Then reply X comes
    from the directions of beams 3 and 5, 2 snapshots apart, with three weak bits in one copy. The first copy
    to reach the merge takes the last place, and the other waits in crc_fix until the stream is released more
    than HELD_COPY_WAIT snapshots after X's last chip. In the first hold the waiting copy is the weak one and
    it merges without winning, in the second it is the clean one and it wins the merge.
    """
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS))
    pairs = set()

    def fresh_reply():
        while True:
            address = s.address()
            reply = s.reply(str(s.rng.choice(HELD_COPY_KINDS)), address)
            pair = model.merge_index(address, model.content_hash(*reply)) >> 1
            if pair not in pairs:
                pairs.add(pair)
                return reply

    copies = []
    for hold, (low, high) in enumerate(held_lines(HELD_COPY_LINES)):
        start = low + 40.0
        for count in (NUM_BEAMS, NUM_BEAMS, 3):
            for beam in range(count):
                separated(s, fresh_reply(), start + 4.0 * beam, beam, label=f"hold {hold}, beam {beam} at {start:.0f}")
            start += HELD_COPY_ROUND
        start += 150.0 - HELD_COPY_ROUND
        reply = fresh_reply()
        weak_first = hold == 1
        first = separated(s, reply, start, 3, HELD_COPY_WEAK_BITS if weak_first else (),
                          None if weak_first else Intent(), f"X of hold {hold}, first copy")
        second = separated(s, reply, start + 2.0, 5, () if weak_first else HELD_COPY_WEAK_BITS,
                           Intent() if weak_first else None, f"X of hold {hold}, second copy")
        copies.append((low, high, first, second))
    s.air_count = HELD_COPY_LINES

    def held_replies(expected):
        ends = [reply.last_line for reply, _ in expected.replies]
        return [sum(1 for end in ends if low <= end < high) for low, high in held_lines(HELD_COPY_LINES)] == [16, 16]

    def waits(expected):
        return all(high - second.last_sample() >= HELD_COPY_WAIT for _, high, _, second in copies)

    def sent_once(expected):
        for _, _, first, second in copies:
            strong = second if first.interference else first
            seen = [reply for reply, _ in expected.replies if reply.decision.value == first.value]
            beam = 3 if strong is first else 5
            if len(seen) != 1 or seen[0].last_line != strong.last_sample() or seen[0].beam != beam:
                return False
        return True

    compared_counters(s, {"DETECTIONS": 34, "CRC_FAILED": 0, "MERGED": 2, "LATE_COPIES": 0, "UNMERGED": 0,
                          "REPLIES_SENT": 32})
    s.checks.append(("16 replies end in each hold", held_replies))
    s.checks.append(("the waiting copy reaches the merge 17,384 or more snapshots after X's last chip", waits))
    s.checks.append(("X leaves once each time, with its clean copy's fields", sent_once))
    s.checks.append(("the case has the length that the holds are placed for",
                     lambda expected: len(s.lines) == HELD_COPY_LINES))


SENDER_ENTRY_LINES = 12500

# Weak bits of A and of R in each hold. In the first, two in each keep both scores in 768 to 783, under the
# clean copy's, so that it wins even against the two scores ORed together, as a merge that also met the
# place on its way out would take them.
SENDER_ENTRY_WEAK_BITS = (((30, 77), (45, 90)), ((), (9, 23, 37, 51, 70, 95)))


def merge_scores(expected, address):
    """Scores of the copies of the address in the order they reach the merge, in the model's own timing."""
    tag = f"address {address:06X} "
    return [int(text.split(" score ")[1].split()[0]) for text in expected.results[0].trace
            if text.startswith("merge ") and tag in text]


def case_sender_entry(s):
    """A copy takes the entry of a reply that is on its way out, and then loses the merge to a clean copy.

    In each hold, with a zero deadline, DF17 C on merge index i ^ 1 leaves before the hold, and DF17 A on index
    i becomes due at once in the hold, so that its first beat stays on the stream and its entry is sent. The
    deadline returns to 72 while the stream is held. DF17 R on index i, with weak bits, then finds both
    entries sent and takes entry i, and its clean copy R' from another slicer's beam 2 snapshots later wins
    the merge. The stream is released 250 snapshots after R's last chip, and A must leave with its own fields.
    """
    s.apb(None, setup_accesses(SEPARATED_WEIGHTS) + [(model.OP_WRITE, model.REG_DEADLINE, 0)])
    weak_beam = 2
    for hold, ((low, high), (leaving_weak, weak_bits)) in enumerate(zip(held_lines(SENDER_ENTRY_LINES),
                                                                         SENDER_ENTRY_WEAK_BITS)):
        index = int(s.rng.integers(0, model.MERGE_ENTRIES))
        start = 100.0 if hold == 0 else low - 1300.0
        if hold > 0:
            s.apb(int(start) - 400, [(model.OP_WRITE, model.REG_DEADLINE, 0)])
        sent = separated(s, colliding(s, "DF17", index ^ 1), start, 0, label=f"C on index {index ^ 1:02X}")
        leaving = separated(s, colliding(s, "DF17", index), start + 1100.0, 1, leaving_weak,
                            label=f"A on index {index:02X}")
        s.apb(leaving.last_sample() + 40, [(model.OP_WRITE, model.REG_DEADLINE, model.DEADLINE_RESET)])
        reply = colliding(s, "DF17", index)
        start = high - 250.0 - (PREAMBLE_SAMPLES + 8 * reply[1] - 1)
        weak = separated(s, reply, start, weak_beam, weak_bits, None, f"R on index {index:02X}")
        clean = separated(s, reply, start + 2.0, 4, label="R' from another slicer")

        # C leaves within the decode bound and its three beats, and A reaches the merge in the hold
        s.checks.append((f"C leaves before hold {hold} and A reaches the merge in it",
                         lambda expected, low=low, sent=sent, leaving=leaving:
                         sent.last_sample() + 100 < low < leaving.last_sample()))
        s.checks.append((f"R and R' end in hold {hold}",
                         lambda expected, low=low, high=high, weak=weak, clean=clean:
                         low < weak.last_sample() < clean.last_sample() < high))

        def steps(expected, reply=reply, index=index):
            address = f"address {model.field_of(reply[0], reply[1], 8, 24):06X}"
            found = [text for text in expected.results[0].trace if text.startswith("merge ") and address in text]
            return (len(found) == 2 and found[0].endswith(f"pending in way {index:02X}")
                    and found[1].endswith(f"replaces the copy of beam {weak_beam}"))

        s.checks.append((f"R takes entry i and R' wins the merge in hold {hold}", steps))
        if leaving_weak:
            def scores(expected, leaving=leaving, reply=reply):
                leaving_score, = merge_scores(expected, model.field_of(leaving.value, leaving.length, 8, 24))
                weak_score, clean_score = merge_scores(expected, model.field_of(reply[0], reply[1], 8, 24))
                return 768 <= min(leaving_score, weak_score) and leaving_score | weak_score < clean_score

            s.checks.append((f"R' outscores A and R together in hold {hold}", scores))
    s.air_count = SENDER_ENTRY_LINES

    s.checks.append(("C, A and R' leave in each hold",
                     lambda expected: len(expected.replies) == 6
                     and sorted(set(reply.decision.value for reply, _ in expected.replies))
                     == sorted(set(transmission.value for transmission in s.transmissions))))
    compared_counters(s, {"DETECTIONS": 8, "CRC_FAILED": 0, "MERGED": 2, "LATE_COPIES": 0, "UNMERGED": 0,
                          "REPLIES_SENT": 6})
    s.checks.append(("the case has the length that the holds are placed for",
                     lambda expected: len(s.lines) == SENDER_ENTRY_LINES))


CASE_BUILDERS = {
    "workload": case_workload,
    "overlap": case_overlap,
    "correct": case_correct,
    "formats": case_formats,
    "commit": case_commit,
    "merge": case_merge,
    "load": case_load,
    "reset": case_reset,
    "lost": case_lost,
    "boundary": case_boundary,
    "collide": case_collide,
    "stall": case_stall,
    "entries": case_entries,
}
CASE_NAMES = tuple(CASE_BUILDERS)

# Release 1.5's cases, in folders named after the testbench runs that read them. The merge run plays its
# merge folder and then its collide folder, which here holds the standard collide case.
LP_ECO_BUILDERS = {
    "merge": case_sent_way,
    "collide": case_collide,
}

# The repeat set, in the same two folders
REPEAT_BUILDERS = {
    "merge": case_repeat,
    "collide": case_late_and_repeat,
}

# The held-copy and sender-entry sets, in the folders that the backpressure run reads
HELD_COPY_BUILDERS = {
    "overlap": case_short_traffic,
    "stall": case_held_copy,
}
SENDER_ENTRY_BUILDERS = {
    "overlap": case_short_traffic,
    "stall": case_sender_entry,
}

# Each builder seeds its random streams with a number of its own
BUILDER_NUMBERS = {builder: number for number, builder
                   in enumerate((*CASE_BUILDERS.values(), case_sent_way, case_repeat, case_late_and_repeat,
                                 case_short_traffic, case_held_copy, case_sender_entry))}

# The late-copy set is release 1.5's, in a folder of its own
CASE_SETS = {
    "standard": (CASE_BUILDERS, CASES),
    "lp-eco": (LP_ECO_BUILDERS, LP_ECO_CASES),
    "late-copy": (LP_ECO_BUILDERS, LATE_COPY_CASES),
    "repeat": (REPEAT_BUILDERS, REPEAT_CASES),
    "held-copy": (HELD_COPY_BUILDERS, HELD_COPY_CASES),
    "sender-entry": (SENDER_ENTRY_BUILDERS, SENDER_ENTRY_CASES),
}

MAX_ATTEMPTS = 12


# Files

def write_lines(path, words, digits):
    path.write_text("".join(f"{word:0{digits}X}\n" for word in words))


def write_case(folder, scenario, snapshots, accesses, expected):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    write_lines(folder / "samples.hex",
                [snapshot.gap << 136 | int(snapshot.reset) << 135 | int(snapshot.tsync) << 132 | snapshot.data
                 for snapshot in snapshots], 38)

    apb_words = []
    for position, access in enumerate(accesses):
        data = expected.reads[position] if access.op == model.OP_READ_COMPARE else access.data
        apb_words.append(access.index << 56 | access.op << 52 | access.error << 48 | access.address << 32 | data)
    write_lines(folder / "apb.hex", apb_words, 20)

    expect_words = []
    for reply, optional in sorted(expected.replies, key=lambda pair: (reply_key(pair[0]), pair[1])):
        last_line, beats = reply_key(reply)
        alone = not optional and isolated(scenario, reply)
        expect_words.append(int(alone) << 223 | int(optional) << 222 | last_line << 192 | beats)
    write_lines(folder / "expect.hex", expect_words, 56)

    write_lines(folder / "counters.hex", [int(compare) << 16 | value for compare, value in expected.counters], 5)
    write_lines(folder / "info.hex", [len(snapshots), len(accesses), len(expect_words), DRAIN_CYCLES, NUM_BEAMS,
                                      scenario.seed, 0, 0], 8)
    return expect_words


def generate(name, seed, builders=CASE_BUILDERS):
    """Build a case, retrying with the next attempt number until its plan and the model agree."""
    builder = builders[name]
    for attempt in range(MAX_ATTEMPTS):
        scenario = Scenario(name, seed, attempt, BUILDER_NUMBERS[builder])
        try:
            builder(scenario)
        except RuntimeError as error:
            print(f"{name} attempt {attempt}: {error}")
            continue
        snapshots, accesses = scenario.build()
        expected = expectations(snapshots, accesses)
        problems = [text for text in expected.problems
                    if not any(allowed in text for allowed in scenario.allowed_hazards)]
        problems += intent_problems(scenario, expected)
        problems += [text for text, check in scenario.checks if not check(expected)]
        if not problems:
            return scenario, snapshots, accesses, expected
        print(f"{name} attempt {attempt}: " + "; ".join(problems[:4]))
    raise RuntimeError(f"{name}: no attempt gave a clean case")


def reading_dependence(snapshots, accesses, expected):
    """The readings of the specification that change this case's replies or counters."""
    base = expected.results[0]
    baseline = (sorted(reply_key(reply) for reply in base.replies), base.counters)
    changed = []
    for name, readings in model.ALTERNATIVE_READINGS.items():
        result = model.ReplyProcessor(NUM_BEAMS, readings, model.TIMING_VARIANTS[0]).run(snapshots, accesses)
        if (sorted(reply_key(reply) for reply in result.replies), result.counters) != baseline:
            changed.append(name)
    return changed


# Case notes

CASE_PURPOSES = {
    "workload": "Traffic in every beam at the full snapshot rate, with mixed formats, two-beam replies, "
                "corrected replies, weak interference and a few replies on top of others. Replies alone on the "
                "air give the latency figure.",
    "overlap": "Overlapping replies in one beam (the second preamble on the first reply's last bit), in "
               "neighbouring beams, with preambles together, and a two-beam reply across another.",
    "correct": "One- and two-bit errors, an error in each DF bit of a DF17 alone and with a second error, DF "
               "bit errors with a weak bit, a DF18, three errors (rejected) and a DF20 with an error (sent as "
               "it is).",
    "formats": "DF0, 4, 5, 11, 16, 20 and 21 accepted with their address rules, a DF4 from 4840D6, DF11 with "
               "an interrogator code, with a bad parity and with a weak bit 0, and DF2, 19 and 24 rejected.",
    "commit": "Replies before and after two commits. The first commit is followed at once by writes of the "
              "next table, and the beams between the commits point the other way round.",
    "merge": "Three replies on one merge index (the third sent unmerged from two beams), time-sync pulses in "
             "a reply and on a detection, two replies ending together with three copies each, and one reply "
             "in all six beams.",
    "load": "Eight candidates held open on slicer 0 by bare preambles, two replies dropped at the load bound, "
            "a reply on another slicer at the same time, and one after.",
    "reset": "Replies before a core reset, one pending and one on the air at the reset, the set-up again, "
             "and replies after it.",
    "lost": "Snapshots closer than 12 cycles, alone and in runs, one carrying a time-sync pulse, in the middle "
            "of replies that must still decode.",
    "boundary": "Every beam's threshold set to the exact score of a preamble's peak, where the reply must be "
                "sent, or one above it, where it must not be detected. For each beam the generator chooses "
                "which instances take which, so that the low bits of the correlator's sums are seen both ways.",
    "collide": "Two groups of six replies pending together, on merge indexes that differ from the first "
               "reply's in one bit each, a reply seen from two directions three samples apart with a zero "
               "deadline (one copy late), and a reply pending while the sample stream stops for 3000 "
               "cycles.",
    "stall": "The reply stream is held twice. Two-copy replies come from the directions of two beams, with "
             "weak bits in the lower beam's copy so that the second copy wins the merge. In the first hold "
             "twelve two-copy replies wait. In the second, six one-copy, six two-copy and six one-copy "
             "replies fill the pending list and stop crc_fix behind it. Both holds put a two-copy reply on "
             "the eleventh pending place.",
    "entries": "Six phases in which fillers (a preamble and a confident bit 0) hold the lowest entries of every "
               "slicer, so that a reply in each beam of the slicer takes the next two. Every entry of every slicer "
               "takes a short reply, one of them going both ways after chunk 0, and entries 4 to 7 a long one. "
               "Then, in both beams of every slicer, a byte carries the preamble of a long reply 64 samples "
               "later, so that four candidates share every pass.",
}

README_HEAD = """\
Scenario cases
==============

Each folder here is one scenario for the testbench ``msr_tb``: the snapshots to drive, the APB accesses to
make, and the replies and counter values that the reference model expects. The folders and this file are
generated by ``python3 model/gen_cases.py`` (seed {seed}). We change the generator or the model and regenerate,
and never edit the files.

File format
-----------

Every file is a plain ``$readmemh`` file with one hex word per line and no comments. Widths are exact and unused
bits are zero.

``info.hex`` holds eight 32-bit words.

.. list-table::
   :header-rows: 1

   * - Line
     - Contents
   * - 0
     - number of lines of ``samples.hex``
   * - 1
     - number of lines of ``apb.hex``
   * - 2
     - number of lines of ``expect.hex``
   * - 3
     - core cycles to run after the last snapshot before the final checks
   * - 4
     - ``NUM_BEAMS`` that the case was made for (6)
   * - 5
     - generator seed
   * - 6, 7
     - zero

``samples.hex`` holds one 152-bit line per snapshot.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 151:136
     - gap: core cycles from the previous line's ``smp_valid`` cycle to this one's (for the first line, cycles
       after the start). Gaps under 12 cycles test the lost-snapshot rule.
   * - 135
     - core reset: ``core_rst_n`` is low for 20 core cycles, starting 30 cycles before this snapshot's
       ``smp_valid``. The model restarts from its reset state at this snapshot.
   * - 134:133
     - zero
   * - 132
     - ``smp_tsync`` high in the cycle of this snapshot's ``smp_valid``
   * - 131:128
     - zero
   * - 127:0
     - ``smp_data``

``apb.hex`` holds one 80-bit line per APB access, in the order they are made.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 79:56
     - snapshot index: the access starts once the snapshot of this line of ``samples.hex`` (counted from 0) has
       been driven. Accesses of index 0 complete before the first snapshot.
   * - 55:52
     - operation: 1 write, 2 read and compare the data, 3 read and ignore the data
   * - 51:48
     - expected ``apb_pslverr``
   * - 47:44
     - zero
   * - 43:32
     - ``apb_paddr``
   * - 31:0
     - ``apb_pwdata`` of a write, or the expected ``apb_prdata`` of operation 2

``expect.hex`` holds one 224-bit line per expected reply.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - 223
     - isolated: no other reply is on the air in any beam from the reply's first preamble pulse to its last
       chip, so it counts for the latency figure
   * - 222
     - optional: the design may or may not send it, and it is not counted as missing
   * - 221:192
     - line of ``samples.hex`` whose snapshot holds the reply's last chip
   * - 191:128, 127:64, 63:0
     - beats 0, 1 and 2, as the specification's reply format gives them

``counters.hex`` holds twelve 20-bit lines, one per counter in register order (``SNAPSHOTS`` to
``REPLIES_SENT``). Bit 16 says whether to compare the counter at the end, and bits 15:0 hold its expected value.

Replies may arrive in any order, and the testbench matches them by content. A reply that is not expected is an
error, and so is an expected reply that is not optional and never arrives.

How the cases are made
----------------------

The panel is a line of eight elements half a wavelength apart. A direction is given as ``u``, the sine of its
angle from broadside. Each reply is built from its bits as 0.5 us pulses, and each sample is the pulse's average
over its 0.125 us, so a reply can start between samples. The reply gets a random carrier phase and a carrier
offset of up to 240 kHz, and the receiver adds noise of 2 LSB rms to each I and Q before they are rounded to 8
bits. Snapshots come 12 or 13 cycles apart, 12.5 on average. A lost snapshot is an extra line of random data that
the design must drop.

Three sets of weights are used.

.. list-table::
   :header-rows: 1

   * - Set
     - Beams
     - Used by
   * - standard
     - Beams at ``u`` = -0.55 to 0.55 in steps of 0.22, with a taper. A reply is seen by one beam, or by two
       where the beams cross at 0.76 of their peak. A neighbouring beam sees a reply at 0.25 of its own beam's
       level.
     - workload, overlap, merge, load, reset, lost
   * - separated
     - Beams at ``u`` = -0.75 to 0.75 in steps of 0.3, each with nulls on the others' directions, so six replies
       can be on the air at once without disturbing each other.
     - correct, formats, commit (mirrored between its two commits), boundary, collide, stall, entries
   * - shared
     - Beams 0 to 2 see ``u`` = -0.35 and beams 3 to 5 see 0.35, each with a null on the other side, and all
       six see ``u`` = 0.
     - merge, after its commit

Every beam's threshold is 1000, except in the boundary case. A clean reply has a pulse magnitude of 1225 to 1295
in its beams, placed so that each planned beam, and no other, detects it when it is on the air alone. Below about
1200 a preamble can be missed, and above about 1330 a reply's own data can pass for a preamble, because a data
pattern can reach three quarters of the preamble's correlation. Weak replies at 300 to 500 only interfere.

Every case starts with an APB set-up at index 0: a read of ``ID``, the case's 48 weights, ``COMMIT``, a read of
``STATUS``, the six thresholds, ``CTRL.DET_EN`` and a read of ``CTRL``. The reset case repeats it after its reset,
and the commit and merge cases write new weights and commit them in mid-stream. Settings never change while a
reply is on the air.

A few settings are computed from the samples once they are made. In the boundary case each beam's threshold is
the exact score ``S`` of a preamble's peak, where the reply must be sent, or ``S + 1``, where it must not be
detected, so that an error of one in the correlator's sums changes what is sent. The testbench adds two things
that the files do not carry. At the end of a pause of 1,500 cycles or more in the sample stream, every expected
reply whose last chip came more than 2,232 cycles earlier must have been sent (the 1,200-cycle decode bound, the
1,024-cycle pending limit and the three beats). In the backpressure run the stall case is played with the reply
stream held while lines ``N / 10`` to ``2N / 5`` and ``3N / 5`` to ``9N / 10`` of its ``N`` lines are driven,
which the case is built around.

The model is not cycle-accurate, so the generator runs it under four timing variants: when an APB write lands
(up to 160 snapshots after its index), when a finished candidate stops counting against the load bound (1 to 64
snapshots after its last chip), and the order and pace at which copies reach the merge. A reply that not every
variant sends, or that a core reset may cut, is optional. A counter on which the variants differ is not compared.
The generator also checks each planned reply against what the model makes of it (sent or not, and the number of
flips), and moves on to the next attempt number of the seed until the two agree. The drain of 3000 cycles covers
the 1,024-cycle limit on pending replies.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Lost
     - APB
     - Expected (optional)
     - Isolated
     - Contents
"""


def readme(seed, summaries):
    text = README_HEAD.format(seed=seed)
    for summary in summaries:
        text += (f"   * - {summary['name']}\n"
                 f"     - {summary['lines']}\n"
                 f"     - {summary['lost']}\n"
                 f"     - {summary['accesses']}\n"
                 f"     - {summary['expected']} ({summary['optional']})\n"
                 f"     - {summary['isolated']}\n"
                 f"     - {CASE_PURPOSES[summary['name']]}\n")

    text += "\nThe model expects these counter values at the end of each case.\n\n"
    shown = ("DETECTIONS", "DROPPED_LOAD", "CRC_FAILED", "CORRECTED", "MERGED", "LATE_COPIES", "UNMERGED",
             "REPLIES_SENT")
    text += ".. list-table::\n   :header-rows: 1\n\n   * - Case\n"
    text += "".join(f"     - ``{name}``\n" for name in shown)
    for summary in summaries:
        text += f"   * - {summary['name']}\n"
        for name in shown:
            compare, value = summary["counters"][model.COUNTER_NAMES.index(name)]
            text += f"     - {value}{'' if compare else ' (not compared)'}\n"

    others = [name for name in model.COUNTER_NAMES if name not in shown + ("SNAPSHOTS", "LOST_SNAPSHOTS")]
    if any(summary["counters"][model.COUNTER_NAMES.index(name)][1] for name in others for summary in summaries):
        raise RuntimeError("a counter left out of the table is not zero")
    listed = ", ".join(f"``{name}``" for name in others)
    text += (f"\nThe remaining counters ({listed}) are zero in every case.\n\n"
             "Readings\n--------\n\n"
             "Where the specification leaves a point open, the model's ``Readings`` settle it. The generator runs\n"
             "each case once more under each other reading, and these cases change with it.\n\n"
             ".. list-table::\n   :header-rows: 1\n\n   * - Reading\n     - Cases that change\n")
    for name in model.ALTERNATIVE_READINGS:
        cases = [summary["name"] for summary in summaries if name in summary["readings"]]
        text += f"   * - ``{name}``\n     - {', '.join(cases) if cases else 'none'}\n"
    return text


LP_ECO_PURPOSES = {
    "merge": "Review finding FR-2, twice on fresh merge indexes with a zero deadline: a reply sent at once in "
             "its index's own way, a second reply on the index that must take the unused other way, and the "
             "first reply's copy from another direction three samples later, which must be late.",
    "collide": CASE_PURPOSES["collide"],
}

LP_ECO_README_HEAD = """\
Release 1.5 cases
=================

These folders are scenarios for the testbench ``msr_tb`` in the same format as the standard scenario cases.
They check the fixes of release 1.5. The folders and this file are generated by
``python3 model/gen_cases.py --set lp-eco`` (seed {seed}). We change the generator or the model and
regenerate, and never edit the files.

The testbench reads them with ``+cases=eco/msr_top_lp/cases``. A run reads the folders of its own cases, so
the merge run plays the merge folder and then the collide folder, which is the standard collide case.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Expected (optional)
     - ``LATE_COPIES``
     - ``MERGED``
     - ``REPLIES_SENT``
     - Contents
"""


def merge_run_readme(head, purposes, seed, summaries):
    text = head.format(seed=seed)
    for summary in summaries:
        text += (f"   * - {summary['name']}\n"
                 f"     - {summary['lines']}\n"
                 f"     - {summary['expected']} ({summary['optional']})\n")
        for name in ("LATE_COPIES", "MERGED", "REPLIES_SENT"):
            compare, value = summary["counters"][model.COUNTER_NAMES.index(name)]
            text += f"     - {value}{'' if compare else ' (not compared)'}\n"
        text += f"     - {purposes[summary['name']]}\n"
    return text


LATE_COPY_PURPOSES = {
    "merge": "Twice on fresh merge indexes with a zero deadline: a reply sent at once in its index's own way, a "
             "second reply on the index that must take the empty other way, and the first reply's copy from "
             "another direction three samples later, which must be late.",
    "collide": CASE_PURPOSES["collide"],
}

LATE_COPY_README_HEAD = """\
Late copy cases
===============

These folders are scenarios for the testbench ``msr_tb`` in the same format as the standard scenario cases.
They check how the merge chooses a way for a reply that matches no entry. When one way of its index holds a
sent entry and the other way is empty, the reply must take the empty way, because the sent entry still has to
catch the late copies of its own reply. The folders and this file are generated by
``python3 model/gen_cases.py --set late-copy`` (seed {seed}). We change the generator or the model and
regenerate, and never edit the files.

The testbench reads them with ``+cases=tests/cases/late-copy``. The merge run plays the merge folder and then,
after a core reset, the collide folder, which is the standard collide case.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Expected (optional)
     - ``LATE_COPIES``
     - ``MERGED``
     - ``REPLIES_SENT``
     - Contents
"""

REPEAT_PURPOSES = {
    "merge": "One DF11 with interrogator code 0, clean and alone on the air at a pulse magnitude of 420 to 435 in "
             "one beam, with a threshold of 350 in every beam. Its first preamble samples are at snapshots 100, "
             "4196, 8296, 12388 and 16489, so its last chips (611, 4707, 8807, 12899 and 17000) are 4,096, "
             "4,100, 4,092 and 4,101 snapshots apart. All five are sent, each with its own time tag.",
    "collide": "With a zero deadline a DF11 from beam 1's direction is sent at once, and its copy from beam 0's "
               "direction three samples later is late. The deadline then returns to 72, and after 7,677 quiet "
               "snapshots the reply comes back from beam 1's direction with its last chip 8,192 snapshots after "
               "the first, and is sent.",
}

REPEAT_README_HEAD = """\
Repeated reply cases
====================

These folders are scenarios for the testbench ``msr_tb`` in the same format as the standard scenario cases.
They check that the merge sends an unchanged reply again when it comes back about 4,096 snapshots (512 us) or
a multiple of that later, and that a copy which arrives after its reply was sent is still late. An entry that
kept only bits 11:0 of the last chip dropped such repeats as late copies. The folders and this file are
generated by ``python3 model/gen_cases.py --set repeat`` (seed {seed}). We change the generator or the model
and regenerate, and never edit the files.

The testbench reads them with ``+cases=tests/cases/repeat``. The merge run plays the merge folder and then,
after a core reset, the collide folder.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Expected (optional)
     - ``LATE_COPIES``
     - ``MERGED``
     - ``REPLIES_SENT``
     - Contents
"""

SHORT_TRAFFIC_PURPOSE = ("Three clean replies in separate beams, two of them on the air together. The backpressure run "
                         "cuts the first reply that leaves with a core reset and then plays the case whole under "
                         "random stalls.")

HELD_COPY_PURPOSES = {
    "overlap": SHORT_TRAFFIC_PURPOSE,
    "stall": "The stream is held twice for 19,500 lines. In each hold fifteen short replies (DF0, DF4 and DF5), "
             "one per beam in rounds 560 snapshots apart, take fifteen pending places, and the first of them "
             "waits on the stream. A reply X then comes from the directions of beams 3 and 5, 2 snapshots apart, "
             "with three weak bits in one copy. Its first copy takes the last pending place, so the other waits "
             "for the release, about 17,680 snapshots after X's last chip, and must merge. The weak copy waits in the "
             "first hold and the clean one, which wins the merge, in the second. X leaves once each time.",
}

HELD_COPY_README_HEAD = """\
Held copy cases
===============

These folders are scenarios for the testbench ``msr_tb`` in the same format as the standard scenario cases.
They check that the two copies of a reply stay one reply when the held reply stream keeps one copy out of the
merge for much longer than the pending limit. The folders and this file are generated by
``python3 model/gen_cases.py --set held-copy`` (seed {seed}), which ``make held-copy-test`` runs into its
build folder whenever the generator or the model changes; they are not committed.

The testbench reads them with ``+cases=`` that folder. The backpressure run plays the overlap folder
and then, after a core reset, the stall folder, with the reply stream held while lines ``N / 10`` to ``2N / 5``
and ``3N / 5`` to ``9N / 10`` of its ``N`` lines are driven.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Expected (optional)
     - ``LATE_COPIES``
     - ``MERGED``
     - ``REPLIES_SENT``
     - Contents
"""

SENDER_ENTRY_PURPOSES = {
    "overlap": SHORT_TRAFFIC_PURPOSE,
    "stall": "The stream is held twice for 3,750 lines. Before each hold, with a zero deadline, DF17 C on merge "
             "index i ^ 1 leaves. DF17 A on index i, 1,100 snapshots after C, becomes due in the hold, so that "
             "its first beat waits on the stream and its entry is sent, and the deadline returns to 72. DF17 R "
             "on index i, with weak bits, ends 250 snapshots before the release, finds both entries sent and "
             "takes entry i while A is still on its way out. Its clean copy from another slicer's beam 2 "
             "snapshots later wins the merge. In the first hold A and R have two weak bits each, and scores in "
             "768 to 783 whose OR is still under the clean copy's, and in the second A is clean and R has six "
             "weak bits. C, A with its own fields and the clean copy of R leave each time.",
}

SENDER_ENTRY_README_HEAD = """\
Sender entry cases
==================

These folders are scenarios for the testbench ``msr_tb`` in the same format as the standard scenario cases.
They check that a reply on its way out keeps its own fields when a new reply takes over its sent entry and a
later copy of the new reply wins the merge. The folders and this file are generated by
``python3 model/gen_cases.py --set sender-entry`` (seed {seed}). We change the generator or the model and
regenerate, and never edit the files.

The testbench reads them with ``+cases=tests/cases/sender-entry``. The backpressure run plays the overlap
folder and then, after a core reset, the stall folder, with the reply stream held while lines ``N / 10`` to
``2N / 5`` and ``3N / 5`` to ``9N / 10`` of its ``N`` lines are driven.

.. list-table::
   :header-rows: 1

   * - Case
     - Lines
     - Expected (optional)
     - ``LATE_COPIES``
     - ``MERGED``
     - ``REPLIES_SENT``
     - Contents
"""

SET_READMES = {
    "standard": readme,
    "lp-eco": functools.partial(merge_run_readme, LP_ECO_README_HEAD, LP_ECO_PURPOSES),
    "late-copy": functools.partial(merge_run_readme, LATE_COPY_README_HEAD, LATE_COPY_PURPOSES),
    "repeat": functools.partial(merge_run_readme, REPEAT_README_HEAD, REPEAT_PURPOSES),
    "held-copy": functools.partial(merge_run_readme, HELD_COPY_README_HEAD, HELD_COPY_PURPOSES),
    "sender-entry": functools.partial(merge_run_readme, SENDER_ENTRY_README_HEAD, SENDER_ENTRY_PURPOSES),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench scenarios to tests/cases/.")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED, help="generator seed")
    parser.add_argument("--set", choices=list(CASE_SETS), default="standard",
                        help="standard cases, release 1.5's in eco/msr_top_lp/cases/, or the late-copy, repeat, "
                             "held-copy case in build/findings/cases/ or the sender-entry cases in tests/cases/NAME/")
    parser.add_argument("--out", help="folder for the cases, instead of the set's own")
    parser.add_argument("cases", nargs="*", default=[],
                        help="cases to write (all when none is given, which also rewrites README.rst)")
    arguments = parser.parse_args()
    builders, folder = CASE_SETS[arguments.set]
    unknown = [name for name in arguments.cases if name not in builders]
    if unknown:
        parser.error(f"set {arguments.set} has no case {', '.join(unknown)}")
    names = arguments.cases or list(builders)
    out = pathlib.Path(arguments.out or folder)

    started = time.time()
    summaries = []
    for name in names:
        case_started = time.time()
        scenario, snapshots, accesses, expected = generate(name, arguments.seed, builders)
        words = write_case(out / name, scenario, snapshots, accesses, expected)
        summary = {
            "name": name,
            "lines": len(snapshots),
            "lost": sum(1 for line in scenario.lines if line.air is None),
            "accesses": len(accesses),
            "expected": len(words),
            "optional": sum(1 for word in words if word >> 222 & 1),
            "isolated": sum(1 for word in words if word >> 223 & 1),
            "counters": expected.counters,
            "readings": reading_dependence(snapshots, accesses, expected),
        }
        summaries.append(summary)
        print(f"{name:9s} {summary['lines']:6d} lines {summary['expected']:3d} replies "
              f"({summary['optional']} optional, {summary['isolated']} isolated) "
              f"{time.time() - case_started:5.1f} s")

    if not arguments.cases:
        (out / "README.rst").write_text(SET_READMES[arguments.set](arguments.seed, summaries))
    print(f"total {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
