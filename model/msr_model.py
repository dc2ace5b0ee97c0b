#!/usr/bin/env python3
"""Bit-accurate reference model of the msr_top reply processor.

The model is not cycle-accurate. It assumes that every admitted candidate is decoded, which the load bound is
there to guarantee, and that every copy of a reply reaches the merge before the reply's deadline. Where the
hardware's timing is still free to change an outcome (when an APB write lands, when a candidate stops counting
against the load bound, the order in which copies reach the merge), ``Timing`` holds the assumption, and the
scenario generator runs every case under each of ``TIMING_VARIANTS``. Points that the specification leaves open
are settled in ``Readings``.
"""

import argparse
import heapq
import pathlib
import sys
from dataclasses import dataclass, field

# Sizes
NUM_ELEMENTS = 8
MIN_SPACING = 12
LINE_LENGTH = 64
HOLD_OFF = 8
LOAD_BOUND = 8
NUM_SLOTS = 128
MERGE_ENTRIES = 256
MERGE_WINDOW = 4
SENT_LIFE = 1 << 28
SNAPSHOT_NUMBERS = 1 << 29
PENDING_ENTRIES = 16
DEADLINE_RESET = 72
SHORT_BITS = 56
LONG_BITS = 112
TRIAL_BITS = 5
CRC_GENERATOR = 0x1FFF409

# Correlator taps, as offsets from the oldest sample of an alignment
PULSE_TAPS = (range(0, 4), range(8, 12), range(28, 32), range(36, 40))
QUIET_TAPS = range(12, 28)

# Registers
ID_VALUE = 0x4D535201
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_COMMIT = 0x00C
REG_IRQ_STATUS = 0x010
REG_IRQ_ENABLE = 0x014
REG_DEADLINE = 0x018
REG_CNT_CLEAR = 0x01C
THRESH_BASE = 0x020
COUNTER_BASE = 0x040
WEIGHT_BASE = 0x100

COUNTER_NAMES = (
    "SNAPSHOTS", "LOST_SNAPSHOTS", "DETECTIONS", "DROPPED_NO_SLOT", "DROPPED_LOAD", "OVERWRITTEN",
    "CRC_FAILED", "CORRECTED", "MERGED", "LATE_COPIES", "UNMERGED", "REPLIES_SENT",
)

# IRQ_STATUS bits
IRQ_REPLY_SENT = 0
IRQ_LOST = 1
IRQ_DROPPED = 2
IRQ_LATE = 4
IRQ_UNMERGED = 5
IRQ_CRC_FAILED = 6

# APB operations of the scenario format
OP_WRITE = 1
OP_READ_COMPARE = 2
OP_READ_IGNORE = 3


@dataclass(frozen=True)
class Readings:
    """Our reading of the points that the specification leaves open.

    first_time_base
        The time base that stamps the first snapshot accepted after a core reset. We take 0, as after a
        ``smp_tsync`` pulse.
    crc_failed_per_job
        ``CRC_FAILED`` counts rejected jobs, as its description says. A candidate whose weak bit 0 read as 0
        then counts its rejected 56-bit job even when its extended job is accepted. When false, a candidate
        counts once, and only if none of its jobs is accepted.
    corrected_per_copy
        ``CORRECTED`` counts every copy that ``crc_fix`` accepts with flips, before the merge. When false, it
        counts the replies sent with flips.
    entry_follows_kept_copy
        When a later copy wins the merge, the entry's last chip and the reply's deadline become the winner's.
        When false, as the specification now says, they stay those of the first copy.
    pending_match_first
        A copy that matches a pending entry in one way and a sent entry in the other merges with the pending
        one. When false, the lower way decides.
    """

    first_time_base: int = 0
    crc_failed_per_job: bool = True
    corrected_per_copy: bool = True
    entry_follows_kept_copy: bool = False
    pending_match_first: bool = True


READINGS = Readings()

ALTERNATIVE_READINGS = {
    "first_time_base": Readings(first_time_base=1),
    "crc_failed_per_job": Readings(crc_failed_per_job=False),
    "corrected_per_copy": Readings(corrected_per_copy=False),
    "entry_follows_kept_copy": Readings(entry_follows_kept_copy=True),
    "pending_match_first": Readings(pending_match_first=False),
}


@dataclass(frozen=True)
class Timing:
    """Assumptions on the hardware's timing, in snapshots.

    apb_delay
        An access of snapshot index i takes effect before snapshot i + 1 + apb_delay. Accesses of index 0 take
        effect before the first snapshot in every case.
    close_delay
        A candidate stops counting against its slicer's load bound this many snapshots after the last chip of
        its last job.
    pass_delay
        Per beam, snapshots from a job's last chip until ``crc_fix`` may take it.
    service
        Snapshots that ``crc_fix`` spends on each job, one job at a time in the order they become ready.
    reverse_ties
        Jobs that become ready together are taken from the highest beam down.
    """

    apb_delay: int = 0
    close_delay: int = 8
    pass_delay: tuple = (1, 1, 1, 1, 1, 1)
    service: float = 0.0
    reverse_ties: bool = False


# A set of accesses needs at most about 160 snapshots on the bus, a lightly loaded slicer ends a pass within 7
# snapshots and a loaded one within a chunk period, and crc_fix may take up to 64 cycles for each job.
APB_SETTLE = 160
CRC_SERVICE = 64 / 12.5
TIMING_VARIANTS = (
    Timing(),
    Timing(apb_delay=APB_SETTLE, close_delay=1, pass_delay=(7, 6, 5, 4, 3, 2), service=CRC_SERVICE),
    Timing(close_delay=64, pass_delay=(2, 3, 4, 5, 6, 7), service=CRC_SERVICE, reverse_ties=True),
    Timing(apb_delay=APB_SETTLE // 2, close_delay=32, pass_delay=(4, 1, 7, 2, 6, 3), service=CRC_SERVICE / 2,
           reverse_ties=True),
)


# Bit helpers

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def saturate(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def field_of(value, length, first, width):
    """Reply bits first to first + width - 1 of a length-bit reply, bit 0 being the first on the air."""
    return (value >> (length - first - width)) & ((1 << width) - 1)


# Beam forming

def element_samples(data):
    return [(signed(data >> (16 * element), 8), signed(data >> (16 * element + 8), 8))
            for element in range(NUM_ELEMENTS)]


def beam_sums(elements, weights):
    sum_i = 0
    sum_q = 0
    for (sample_i, sample_q), (weight_i, weight_q) in zip(elements, weights):
        sum_i += sample_i * weight_i - sample_q * weight_q
        sum_q += sample_i * weight_q + sample_q * weight_i
    return saturate(sum_i >> 4, 12), saturate(sum_q >> 4, 12)


def magnitude(beam_i, beam_q):
    high = max(abs(beam_i), abs(beam_q))
    low = min(abs(beam_i), abs(beam_q))
    return high + ((3 * low) >> 3)


def rounded_magnitude(value):
    return min(255, (value + 8) >> 4)


# Preamble correlation

class Correlator:
    def __init__(self):
        self.line = [0] * LINE_LENGTH
        self.entered = 0
        self.pulses = 0
        self.total = 0
        self.older_total = 0
        self.last_report = None

    def push(self, number, value, enabled, threshold):
        """Shift in the magnitude of a snapshot and give the level of a detection of the alignment before, or None."""
        self.line.pop(0)
        self.line.append(rounded_magnitude(value))
        self.entered += 1
        pulses = sum(self.line[tap] for taps in PULSE_TAPS for tap in taps)
        quiet = sum(self.line[tap] for tap in QUIET_TAPS)
        total = pulses - quiet

        level = None
        valid = self.entered >= LINE_LENGTH + 2
        held = self.last_report is not None and number - self.last_report < HOLD_OFF
        peak = self.total > self.older_total and self.total >= total
        if valid and enabled and not held and peak and self.total >= threshold:
            level = self.pulses >> 4
            self.last_report = number

        self.older_total = self.total
        self.total = total
        self.pulses = pulses
        return level


# Slicing

def slice_bit(history, beam, first, level, index):
    start = first + LINE_LENGTH + 8 * index
    chip_a = sum(history[start + offset][beam] for offset in range(4))
    chip_b = sum(history[start + 4 + offset][beam] for offset in range(4))
    difference = abs(chip_a - chip_b)
    confidence = sum(1 for step in range(1, 8) if difference >= 8 * step * level)
    return int(chip_a > chip_b), confidence


def last_chip(first, length):
    return first + LINE_LENGTH + 8 * length - 1


# CRC

def crc_syndrome(value, length):
    remainder = value
    for position in range(length - 1, 23, -1):
        if (remainder >> position) & 1:
            remainder ^= CRC_GENERATOR << (position - 24)
    return remainder & 0xFFFFFF


BIT_SYNDROME = {length: [crc_syndrome(1 << (length - 1 - index), length) for index in range(length)]
                for length in (SHORT_BITS, LONG_BITS)}


@dataclass
class Decision:
    accepted: bool
    value: int
    length: int
    downlink_format: int
    syndrome: int
    flips: int = 0
    flipped: tuple = ()
    address: int = 0


def judge_short(value):
    syndrome = crc_syndrome(value, SHORT_BITS)
    downlink_format = field_of(value, SHORT_BITS, 0, 5)
    decision = Decision(False, value, SHORT_BITS, downlink_format, syndrome)
    if downlink_format in (0, 4, 5):
        decision.accepted = True
        decision.address = syndrome
    elif downlink_format == 11 and syndrome >> 7 == 0:
        decision.accepted = True
        decision.address = field_of(value, SHORT_BITS, 8, 24)
    return decision


def correction_trials(confidences):
    weakest = sorted(range(len(confidences)), key=lambda index: (confidences[index], index))[:TRIAL_BITS]
    trials = [(bit,) for bit in weakest]
    for first_position in range(TRIAL_BITS):
        for second_position in range(first_position + 1, TRIAL_BITS):
            trials.append((weakest[first_position], weakest[second_position]))
    return trials


def judge_long(value, confidences, extended):
    syndrome = crc_syndrome(value, LONG_BITS)
    downlink_format = field_of(value, LONG_BITS, 0, 5)
    decision = Decision(False, value, LONG_BITS, downlink_format, syndrome)
    if downlink_format in (17, 18) and syndrome == 0:
        decision.accepted = True
        decision.address = field_of(value, LONG_BITS, 8, 24)
        return decision

    # Singles, then pairs, among the five least confident bits
    best = None
    for trial in correction_trials(confidences):
        trial_syndrome = syndrome
        flipped_value = value
        for bit in trial:
            trial_syndrome ^= BIT_SYNDROME[LONG_BITS][bit]
            flipped_value ^= 1 << (LONG_BITS - 1 - bit)
        if trial_syndrome != 0 or field_of(flipped_value, LONG_BITS, 0, 5) not in (17, 18):
            continue
        cost = sum(confidences[bit] for bit in trial)
        if best is None or cost < best[0]:
            best = (cost, trial, flipped_value)
    if best is not None:
        _, trial, flipped_value = best
        return Decision(True, flipped_value, LONG_BITS, field_of(flipped_value, LONG_BITS, 0, 5), 0,
                        len(trial), trial, field_of(flipped_value, LONG_BITS, 8, 24))

    if not extended and downlink_format in (16, 20, 21):
        decision.accepted = True
        decision.address = syndrome
    return decision


# Merge

def content_hash(value, length):
    padded = value << (LONG_BITS - length)
    result = 0
    for group in range(LONG_BITS // 16):
        result ^= (padded >> (LONG_BITS - 16 * (group + 1))) & 0xFFFF
    return result


def merge_index(address, hash_value):
    return (address ^ hash_value ^ (hash_value >> 8)) & 0xFF


# Last chips are plain snapshot counts here. The merge compares them modulo 2^29, as the design does.
def snapshots_between(earlier, later):
    return (later - earlier) % SNAPSHOT_NUMBERS


def within_window(first_chip, second_chip):
    return min(snapshots_between(first_chip, second_chip), snapshots_between(second_chip, first_chip)) <= MERGE_WINDOW


# Scenario records

@dataclass
class Snapshot:
    gap: int
    data: int
    reset: bool = False
    tsync: bool = False


@dataclass
class Access:
    index: int
    op: int
    address: int
    data: int = 0
    error: int = 0


@dataclass
class Candidate:
    serial: int
    beam: int
    first: int
    level: int
    time_tag: int
    detected_line: int
    stage: str = "open"
    bits: list = field(default_factory=list)
    confidences: list = field(default_factory=list)
    closes_at: int = None

    @property
    def slicer(self):
        return self.beam // 2

    def is_open(self, number):
        return self.closes_at is None or number < self.closes_at


@dataclass
class Reply:
    """One copy on its way through the merge, and the reply that leaves with it."""

    candidate: Candidate
    decision: Decision
    score: int
    hash_value: int
    last: int
    last_line: int
    unmerged: bool = False
    deadline_base: int = 0
    way: int = None

    @property
    def beam(self):
        return self.candidate.beam

    @property
    def address(self):
        return self.decision.address

    def beats(self):
        decision = self.decision
        padded = decision.value << (LONG_BITS - decision.length)
        beat0 = padded >> (LONG_BITS - 64)
        beat1 = (padded & ((1 << 48) - 1)) << 16
        beat1 |= int(decision.length == LONG_BITS) << 15
        beat1 |= self.beam << 12
        beat1 |= decision.flips << 10
        beat1 |= self.score
        beat2 = (self.candidate.time_tag & 0xFFFFFFFF) << 32
        beat2 |= decision.address << 8
        beat2 |= int(self.unmerged) << 7
        beat2 |= decision.downlink_format
        return beat0, beat1, beat2

    def describe(self):
        decision = self.decision
        digits = decision.length // 4
        return (f"line {self.last_line:6d} DF{decision.downlink_format:<2d} {decision.value:0{digits}X} "
                f"address {decision.address:06X} beam {self.beam} score {self.score} flips {decision.flips} "
                f"tag {self.candidate.time_tag}{' unmerged' if self.unmerged else ''}")


@dataclass
class MergeEntry:
    address: int
    hash_value: int
    last: int
    sent: bool = False
    reply: Reply = None


@dataclass
class Result:
    replies: list
    discarded: list
    counters: dict
    reads: dict
    errors: dict
    unfinished: list
    hazards: list
    trace: list


# The processor

class ReplyProcessor:
    def __init__(self, num_beams=6, readings=READINGS, timing=Timing()):
        if num_beams not in (5, 6):
            raise ValueError("the design takes 5 or 6 beams")
        self.num_beams = num_beams
        self.readings = readings
        self.timing = timing
        self.trace = []
        self.hazards = []
        self.replies = []
        self.discarded = []
        self.serial = 0
        self.sequence = 0
        self.core_reset()

    # Reset state

    def core_reset(self):
        self.tables = [[[(0, 0)] * NUM_ELEMENTS for _ in range(self.num_beams)] for _ in range(2)]
        self.active = 0
        self.control = 0
        self.deadline = DEADLINE_RESET
        self.thresholds = [0] * self.num_beams
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.time_base = self.readings.first_time_base
        self.number = 0
        self.last_accept_cycle = None
        self.history = []
        self.lines = []
        self.correlators = [Correlator() for _ in range(self.num_beams)]
        self.candidates = []
        self.busy_slots = 0
        self.ready = []
        self.arrivals = []
        self.server_free = 0.0
        self.merge_table = [None] * MERGE_ENTRIES
        self.pending = []

    def count(self, name, irq_bit=None):
        self.counters[name] = min(0xFFFF, self.counters[name] + 1)
        if irq_bit is not None:
            self.irq_status |= 1 << irq_bit

    def note(self, text):
        self.trace.append(text)

    def hazard(self, text):
        self.hazards.append(text)
        self.note("hazard: " + text)

    # Registers

    def register_error(self, address, write):
        if address & 3 or address > 0xFFF:
            return True
        if address in (REG_ID, REG_STATUS) or COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTER_NAMES):
            return write
        if address in (REG_CTRL, REG_COMMIT, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_DEADLINE, REG_CNT_CLEAR):
            return False
        if THRESH_BASE <= address < THRESH_BASE + 4 * self.num_beams:
            return False
        offset = address - WEIGHT_BASE
        return not 0 <= offset < 0x20 * self.num_beams

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.control
        if address == REG_STATUS:
            return self.active | 2
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_DEADLINE:
            return self.deadline
        if THRESH_BASE <= address < THRESH_BASE + 4 * self.num_beams:
            return self.thresholds[(address - THRESH_BASE) // 4]
        if COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTER_NAMES):
            return self.counters[COUNTER_NAMES[(address - COUNTER_BASE) // 4]]
        if address >= WEIGHT_BASE:
            beam, element = divmod((address - WEIGHT_BASE) // 4, 8)
            weight_i, weight_q = self.tables[1 - self.active][beam][element]
            return ((weight_q & 0xFF) << 8) | (weight_i & 0xFF)
        return 0

    def write_register(self, address, data):
        if address == REG_CTRL:
            self.control = data & 1
        elif address == REG_COMMIT:
            if data & 1:
                self.active ^= 1
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x7F
        elif address == REG_DEADLINE:
            self.deadline = data & 0x3FF
        elif address == REG_CNT_CLEAR:
            self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        elif THRESH_BASE <= address < THRESH_BASE + 4 * self.num_beams:
            self.thresholds[(address - THRESH_BASE) // 4] = data & 0xFFF
        elif address >= WEIGHT_BASE:
            beam, element = divmod((address - WEIGHT_BASE) // 4, 8)
            self.tables[1 - self.active][beam][element] = (signed(data, 8), signed(data >> 8, 8))

    def access(self, position, access, reads, errors):
        if access.op not in (OP_WRITE, OP_READ_COMPARE, OP_READ_IGNORE):
            raise ValueError(f"access {position} has no operation {access.op}")
        write = access.op == OP_WRITE
        error = self.register_error(access.address, write)
        errors[position] = int(error)
        if error:
            reads[position] = 0
        elif write:
            self.write_register(access.address, access.data)
        else:
            reads[position] = self.read_register(access.address)

    # Run

    def run(self, snapshots, accesses):
        due = {}
        reset_lines = [line for line, snapshot in enumerate(snapshots) if snapshot.reset]
        for position, access in enumerate(accesses):
            effect = 0 if access.index == 0 else access.index + 1 + self.timing.apb_delay
            if any(access.index < line <= effect for line in reset_lines):
                self.hazard(f"access {position} of index {access.index} may meet the core reset")
            due.setdefault(min(effect, len(snapshots)), []).append((position, access))

        reads = {}
        errors = {}
        cycle = 0
        for line, snapshot in enumerate(snapshots):
            cycle += snapshot.gap
            for position, access in due.get(line, []):
                self.access(position, access, reads, errors)
            if snapshot.reset:
                self.reset_in_flight(line)
                self.core_reset()
            if snapshot.tsync:
                self.time_base = 0
            if self.last_accept_cycle is not None and cycle - self.last_accept_cycle < MIN_SPACING:
                self.count("LOST_SNAPSHOTS", IRQ_LOST)
                self.note(f"line {line} lost")
                continue
            self.last_accept_cycle = cycle
            self.accept(line, snapshot.data)
        for position, access in due.get(len(snapshots), []):
            self.access(position, access, reads, errors)
        self.drain()

        unfinished = [candidate for candidate in self.candidates if candidate.stage != "done"]
        for candidate in unfinished:
            self.note(f"candidate {candidate.serial} beam {candidate.beam} unfinished at the end")
        return Result(self.replies, self.discarded, dict(self.counters), reads, errors, unfinished,
                      self.hazards, self.trace)

    def reset_in_flight(self, line):
        self.note(f"line {line} core reset")
        for queue in (self.ready, self.arrivals):
            self.discarded.extend(entry[-1] for entry in queue if entry[-1] is not None)
        self.discarded.extend(self.pending)

    def accept(self, line, data):
        number = self.number
        self.number += 1
        time_tag = self.time_base
        self.time_base = (self.time_base + 1) & 0xFFFFFFFF
        self.count("SNAPSHOTS")

        elements = element_samples(data)
        weights = self.tables[self.active]
        magnitudes = [magnitude(*beam_sums(elements, weights[beam])) for beam in range(self.num_beams)]
        self.history.append(magnitudes)
        self.lines.append(line)

        # Detections, taken in beam order
        enabled = bool(self.control & 1)
        for beam in range(self.num_beams):
            level = self.correlators[beam].push(number, magnitudes[beam], enabled, self.thresholds[beam])
            if level is not None:
                self.admit(line, number, beam, level, time_tag)

        for candidate in self.candidates:
            if candidate.stage in ("open", "long", "extended"):
                self.advance(candidate, number)
        self.candidates = [candidate for candidate in self.candidates
                           if candidate.stage != "done" or candidate.is_open(number + 1)]

        self.deliver(number)
        self.send_due(number)

    # Candidates

    def admit(self, line, number, beam, level, time_tag):
        self.count("DETECTIONS")
        first = number - LINE_LENGTH
        slicer = beam // 2
        load = sum(1 for candidate in self.candidates
                   if candidate.slicer == slicer and candidate.is_open(number))
        text = f"line {line} beam {beam} detection first snapshot {first} level {level} tag {time_tag}"
        if load >= LOAD_BOUND:
            self.count("DROPPED_LOAD", IRQ_DROPPED)
            self.note(text + f" dropped at the load bound of slicer {slicer}")
            return
        if self.busy_slots >= NUM_SLOTS:
            self.count("DROPPED_NO_SLOT", IRQ_DROPPED)
            self.note(text + " dropped with no free slot")
            return
        self.busy_slots += 1
        if self.busy_slots > NUM_SLOTS - 8:
            self.hazard(f"line {line}: {self.busy_slots} slots busy")
        self.serial += 1
        self.candidates.append(Candidate(self.serial, beam, first, level, time_tag, line))
        self.note(text + f" admitted as candidate {self.serial} (slicer {slicer} load {load + 1})")

    def slice(self, candidate, length):
        while len(candidate.bits) < length:
            bit, confidence = slice_bit(self.history, candidate.beam, candidate.first, candidate.level,
                                        len(candidate.bits))
            candidate.bits.append(bit)
            candidate.confidences.append(confidence)

    def advance(self, candidate, number):
        if candidate.stage == "open" and number == last_chip(candidate.first, SHORT_BITS):
            self.slice(candidate, SHORT_BITS)
            if candidate.bits[0] == 1:
                candidate.stage = "long"
                return
            continuing = candidate.confidences[0] <= 1
            decision = judge_short(bits_to_int(candidate.bits))
            self.finish_job(candidate, decision, number, "short", final=decision.accepted or not continuing)
            if not decision.accepted and continuing:
                candidate.stage = "extended"
        elif candidate.stage in ("long", "extended") and number == last_chip(candidate.first, LONG_BITS):
            self.slice(candidate, LONG_BITS)
            extended = candidate.stage == "extended"
            decision = judge_long(bits_to_int(candidate.bits), candidate.confidences, extended)
            self.finish_job(candidate, decision, number, candidate.stage, final=True)

    def finish_job(self, candidate, decision, number, kind, final):
        length = decision.length
        confidences = candidate.confidences[:length]
        self.note(f"line {self.lines[number]} candidate {candidate.serial} beam {candidate.beam} {kind} job "
                  f"bits {bits_to_int(candidate.bits[:length]):0{length // 4}X} "
                  f"confidences {''.join(str(value) for value in confidences)} "
                  f"syndrome {decision.syndrome:06X} "
                  + (f"accepted DF{decision.downlink_format} address {decision.address:06X} "
                     f"flips {list(decision.flipped)}" if decision.accepted else "rejected"))
        if final:
            candidate.stage = "done"
            candidate.closes_at = number + self.timing.close_delay
        copy = None
        if not decision.accepted:
            if self.readings.crc_failed_per_job or final:
                self.count("CRC_FAILED", IRQ_CRC_FAILED)
            if final:
                self.busy_slots -= 1
        else:
            if decision.flips and self.readings.corrected_per_copy:
                self.count("CORRECTED")
            copy = Reply(candidate, decision, sum(confidences), content_hash(decision.value, length), number,
                         self.lines[number])

        # Rejected jobs take their turn in crc_fix too
        ready = number + self.timing.pass_delay[candidate.beam]
        tie = -candidate.beam if self.timing.reverse_ties else candidate.beam
        self.sequence += 1
        heapq.heappush(self.ready, (ready, tie, self.sequence, copy))

    # Merge

    def deliver(self, number):
        while self.ready and self.ready[0][0] <= number:
            ready, _, sequence, copy = heapq.heappop(self.ready)
            self.server_free = max(ready, self.server_free) + self.timing.service
            if copy is not None:
                heapq.heappush(self.arrivals, (self.server_free, sequence, copy))
        while self.arrivals and self.arrivals[0][0] <= number:
            self.merge(heapq.heappop(self.arrivals)[-1], self.number - 1)

    def merge(self, copy, number):
        index = merge_index(copy.address, copy.hash_value)
        ways = (index, index ^ 1)

        # A sent entry is as good as empty SENT_LIFE snapshots after its last chip, and a copy that old matches no
        # sent entry. The design's sweep clears such entries within 8,192 snapshots, which changes nothing at the
        # ports, so the model leaves the sweep out. A pending entry is compared however long its reply waits.
        live = {way: self.merge_table[way] is not None
                and not (self.merge_table[way].sent
                         and snapshots_between(self.merge_table[way].last, number) >= SENT_LIFE)
                for way in ways}
        young = snapshots_between(copy.last, number) < SENT_LIFE
        matches = [way for way in ways
                   if live[way] and (young or not self.merge_table[way].sent)
                   and self.merge_table[way].address == copy.address
                   and self.merge_table[way].hash_value == copy.hash_value
                   and within_window(self.merge_table[way].last, copy.last)]
        if self.readings.pending_match_first:
            matches.sort(key=lambda way: self.merge_table[way].sent)
        text = f"merge {copy.describe()} index {index:02X}"

        if matches:
            entry = self.merge_table[matches[0]]
            if entry.sent:
                self.count("LATE_COPIES", IRQ_LATE)
                self.busy_slots -= 1
                self.hazard(text + " arrives after its reply was sent")
                return
            kept = entry.reply
            if (copy.score, -copy.beam) > (kept.score, -kept.beam):
                copy.way = kept.way
                copy.deadline_base = copy.last if self.readings.entry_follows_kept_copy else kept.deadline_base
                if self.readings.entry_follows_kept_copy:
                    entry.last = copy.last
                entry.reply = copy
                self.pending[self.pending.index(kept)] = copy
                self.note(text + f" replaces the copy of beam {kept.beam}")
            else:
                self.note(text + " merged into the pending copy")
            self.count("MERGED")
            self.busy_slots -= 1
            return

        if len(self.pending) >= PENDING_ENTRIES:
            self.hazard(text + " finds every pending position taken")
        copy.deadline_base = copy.last
        free = [way for way in ways if not live[way]]
        sent = [way for way in ways if live[way] and self.merge_table[way].sent]
        if free or sent:
            copy.way = (free + sent)[0]
            self.merge_table[copy.way] = MergeEntry(copy.address, copy.hash_value, copy.last, reply=copy)
            self.note(text + f" pending in way {copy.way:02X}")
        else:
            copy.unmerged = True
            self.count("UNMERGED", IRQ_UNMERGED)
            self.note(text + " pending without an entry")
        self.pending.append(copy)

    def send(self, reply):
        self.pending.remove(reply)
        # The entry is no pending reply's from here on, even when another reply takes it over while this one is
        # still on the stream
        if reply.way is not None:
            self.merge_table[reply.way].sent = True
            self.merge_table[reply.way].reply = None
        if reply.decision.flips and not self.readings.corrected_per_copy:
            self.count("CORRECTED")
        self.count("REPLIES_SENT", IRQ_REPLY_SENT)
        self.busy_slots -= 1
        self.replies.append(reply)
        self.note("sent " + reply.describe())

    def send_due(self, number):
        for reply in [reply for reply in self.pending if number >= reply.deadline_base + self.deadline]:
            self.send(reply)

    def drain(self):
        self.deliver(float("inf"))
        for reply in list(self.pending):
            self.send(reply)


# Scenario files

def read_hex(path):
    with open(path) as handle:
        return [int(text.replace("_", ""), 16) for text in handle.read().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    info = read_hex(folder / "info.hex")
    snapshots = [Snapshot(gap=word >> 136 & 0xFFFF, data=word & ((1 << 128) - 1), reset=bool(word >> 135 & 1),
                          tsync=bool(word >> 132 & 1))
                 for word in read_hex(folder / "samples.hex")]
    accesses = [Access(index=word >> 56 & 0xFFFFFF, op=word >> 52 & 0xF, error=word >> 48 & 0xF,
                       address=word >> 32 & 0xFFF, data=word & 0xFFFFFFFF)
                for word in read_hex(folder / "apb.hex")]
    return info, snapshots, accesses


def run_case(folder, readings=READINGS, timing=Timing()):
    info, snapshots, accesses = read_case(folder)
    processor = ReplyProcessor(num_beams=info[4], readings=readings, timing=timing)
    return processor.run(snapshots, accesses)


def compare_case(folder, result):
    """Differences between a model run and the case's expect.hex and counters.hex."""
    folder = pathlib.Path(folder)
    problems = []
    expected = {}
    for word in read_hex(folder / "expect.hex"):
        key = (word >> 192 & 0x3FFFFFFF, word & ((1 << 192) - 1))
        expected[key] = bool(word >> 222 & 1)
    seen = set()
    for reply in result.replies:
        beat0, beat1, beat2 = reply.beats()
        key = (reply.last_line, beat0 << 128 | beat1 << 64 | beat2)
        seen.add(key)
        if key not in expected:
            problems.append("not expected: " + reply.describe())
    for key, optional in expected.items():
        if key not in seen and not optional:
            problems.append(f"missing: line {key[0]} {key[1]:048X}")
    for name, word in zip(COUNTER_NAMES, read_hex(folder / "counters.hex")):
        if word >> 16 & 1 and word & 0xFFFF != result.counters[name]:
            problems.append(f"{name}: file {word & 0xFFFF}, model {result.counters[name]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the reply processor model on a scenario folder.")
    parser.add_argument("case", help="scenario folder, such as tests/cases/workload")
    parser.add_argument("--trace", help="write detections, candidates and merge steps to this file")
    parser.add_argument("--compare", action="store_true",
                        help="also compare with the folder's expect.hex and counters.hex, exit 1 on a difference")
    arguments = parser.parse_args()

    result = run_case(arguments.case)
    for reply in result.replies:
        beat0, beat1, beat2 = reply.beats()
        print(f"{reply.describe()}  {beat0:016X} {beat1:016X} {beat2:016X}")
    for name in COUNTER_NAMES:
        print(f"{name:16s} {result.counters[name]}")
    for text in result.hazards:
        print("hazard:", text)
    if arguments.trace:
        pathlib.Path(arguments.trace).write_text("\n".join(result.trace) + "\n")

    if arguments.compare:
        problems = compare_case(arguments.case, result)
        for text in problems:
            print("differs:", text)
        print("model and files " + ("differ" if problems else "agree"))
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
