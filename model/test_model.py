"""Self-tests of the reference model, run with python3 model/test_model.py or with pytest."""

import pathlib
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import msr_model as model  # noqa: E402

# Published example messages: The 1090 Megahertz Riddle (aircraft identification) and the pyModeS test suite
IDENTIFICATION_DF17 = 0x8D4840D6202CC371C32CE0576098
POSITION_DF17 = 0x8D406B902015A678D4D220AA4BDA
COMM_B_DF20 = {
    0xA0001839CA3800315800007448D9: 0x400940,
    0xA000139381951536E024D4CCF6B5: 0x3C4DD2,
    0xA000029CFFBAA11E2004727281F1: 0x4243D0,
}


def flip(value, *bits):
    for bit in bits:
        value ^= 1 << (model.LONG_BITS - 1 - bit)
    return value


def confidences_with(weak):
    confidences = [7] * model.LONG_BITS
    for bit, confidence in weak.items():
        confidences[bit] = confidence
    return confidences


# CRC

def test_df17_syndrome_is_zero():
    assert model.crc_syndrome(IDENTIFICATION_DF17, 112) == 0
    assert model.crc_syndrome(POSITION_DF17, 112) == 0


def test_parity_of_a_df17():
    data = POSITION_DF17 >> 24 << 24
    assert model.crc_syndrome(data, 112) == 0xAA4BDA


def test_address_parity_gives_the_address():
    for message, address in COMM_B_DF20.items():
        decision = model.judge_long(message, [7] * 112, extended=False)
        assert decision.accepted and decision.downlink_format == 20
        assert decision.address == address


def test_df17_is_accepted_with_its_address():
    decision = model.judge_long(IDENTIFICATION_DF17, [7] * 112, extended=False)
    assert decision.accepted and decision.flips == 0
    assert decision.address == 0x4840D6


def error_syndromes(generator, length=model.LONG_BITS):
    """Syndromes of every one-bit error, then of every two-bit error, under this generator."""
    singles = []
    for index in range(length):
        remainder = 1 << (length - 1 - index)
        for position in range(length - 1, 23, -1):
            if remainder >> position & 1:
                remainder ^= generator << (position - 24)
        singles.append(remainder)
    pairs = [singles[first] ^ singles[second] for first in range(length) for second in range(first + 1, length)]
    return singles + pairs


def own_syndromes(generator):
    syndromes = error_syndromes(generator)
    return 0 not in syndromes and len(set(syndromes)) == len(syndromes)


def test_each_one_and_two_bit_error_has_its_own_syndrome():
    # So at most one of the fifteen correction trials can reach a zero syndrome
    syndromes = error_syndromes(model.CRC_GENERATOR)
    assert len(syndromes) == 112 + 6216
    assert own_syndromes(model.CRC_GENERATOR)
    assert syndromes[:112] == model.BIT_SYNDROME[112]
    # Without its x^17 term the generator gives two of these patterns one syndrome, and the check must say so
    assert not own_syndromes(0x1FDF409)


# Beam forming

def test_magnitude_at_full_saturation():
    # Every element at +127 on I, every weight at -128 on I and Q: both sums clamp to -2048
    data = 0
    for element in range(model.NUM_ELEMENTS):
        data |= 0x007F << (16 * element)
    weights = [(-128, -128)] * model.NUM_ELEMENTS
    beam_i, beam_q = model.beam_sums(model.element_samples(data), weights)
    assert (beam_i, beam_q) == (-2048, -2048)
    assert model.magnitude(beam_i, beam_q) == 2816


# Preamble detection

# Preamble pulses at 0, 1.0, 3.5 and 4.5 us, 0.5 us wide, in samples of 0.125 us
PREAMBLE_PULSES = (0, 8, 28, 36)


def preamble_stream(first, level, length=400):
    values = [0] * length
    for pulse in PREAMBLE_PULSES:
        for offset in range(4):
            values[first + pulse + offset] = level
    return values


def test_detection_on_a_clean_preamble():
    correlator = model.Correlator()
    found = []
    for number, value in enumerate(preamble_stream(first=150, level=1280)):
        level = correlator.push(number, value, enabled=True, threshold=1000)
        if level is not None:
            found.append((number - model.LINE_LENGTH, level))
    # Sixteen pulse samples of (1280 + 8) >> 4 = 80 give P = 1280 and a level of 80
    assert found == [(150, 80)]


def test_no_detection_below_threshold_or_disabled():
    for enabled, threshold in ((True, 1281), (False, 1000)):
        correlator = model.Correlator()
        levels = [correlator.push(number, value, enabled, threshold)
                  for number, value in enumerate(preamble_stream(first=150, level=1280))]
        assert levels == [None] * len(levels)


def test_reply_from_snapshots():
    """A DF17 on element 0, seen by beam 0 alone, leaves with its address, score and time tag."""
    first = 120
    magnitude_on = 80
    values = preamble_stream(first, magnitude_on, length=first + 64 + 8 * 112 + 100)
    for bit in range(112):
        chip = first + 64 + 8 * bit + (0 if model.field_of(IDENTIFICATION_DF17, 112, bit, 1) else 4)
        for offset in range(4):
            values[chip + offset] = magnitude_on
    snapshots = [model.Snapshot(gap=12, data=value & 0xFF) for value in values]

    # Beam 0 takes element 0 with weight 127 + 0j, so its magnitude is (80 * 127) >> 4 = 635
    accesses = [model.Access(0, model.OP_WRITE, model.WEIGHT_BASE, 0x007F),
                model.Access(0, model.OP_WRITE, model.REG_COMMIT, 1),
                model.Access(0, model.OP_WRITE, model.THRESH_BASE, 600),
                model.Access(0, model.OP_WRITE, model.REG_CTRL, 1)]
    result = model.ReplyProcessor().run(snapshots, accesses)
    assert len(result.replies) == 1
    reply = result.replies[0]
    beat0, beat1, beat2 = reply.beats()
    assert beat0 == IDENTIFICATION_DF17 >> 48
    assert beat1 >> 16 == IDENTIFICATION_DF17 & ((1 << 48) - 1)
    assert beat1 & 0xFFFF == 1 << 15 | 112 * 7
    assert beat2 == (first + 64) << 32 | 0x4840D6 << 8 | 17
    assert reply.last_line == first + 64 + 8 * 112 - 1
    assert result.counters["DETECTIONS"] == 1 and result.counters["REPLIES_SENT"] == 1


# Correction

def test_one_bit_correction():
    damaged = flip(IDENTIFICATION_DF17, 60)
    decision = model.judge_long(damaged, confidences_with({60: 0, 20: 1, 90: 2}), extended=False)
    assert decision.accepted and decision.flips == 1 and decision.flipped == (60,)
    assert decision.value == IDENTIFICATION_DF17


def test_two_bit_correction():
    damaged = flip(IDENTIFICATION_DF17, 33, 97)
    decision = model.judge_long(damaged, confidences_with({33: 1, 97: 0, 5: 2, 70: 3}), extended=False)
    assert decision.accepted and decision.flips == 2 and sorted(decision.flipped) == [33, 97]
    assert decision.value == IDENTIFICATION_DF17


def test_error_in_each_df_bit():
    # An error in a DF bit makes the reply look like another format, or a short one for bit 0
    for bit in range(5):
        damaged = flip(IDENTIFICATION_DF17, bit)
        alone = model.judge_long(damaged, confidences_with({bit: 0}), extended=bit == 0)
        assert alone.accepted and alone.value == IDENTIFICATION_DF17, bit
        paired = model.judge_long(flip(damaged, 77), confidences_with({bit: 1, 77: 0, 40: 3}), extended=bit == 0)
        assert paired.accepted and paired.flips == 2 and paired.value == IDENTIFICATION_DF17, bit


def test_three_errors_are_rejected():
    damaged = flip(IDENTIFICATION_DF17, 40, 60, 80)
    decision = model.judge_long(damaged, confidences_with({40: 0, 60: 0, 80: 0}), extended=False)
    assert not decision.accepted


# Merge

def df11_value(address):
    value = (11 << 27 | 5 << 24 | address) << 24
    return value | model.crc_syndrome(value, model.SHORT_BITS)


def copy_of(value, last, beam, score=7 * model.SHORT_BITS):
    decision = model.judge_short(value)
    first = last - model.last_chip(0, model.SHORT_BITS)
    candidate = model.Candidate(0, beam, first, 80, first + model.LINE_LENGTH, first + model.LINE_LENGTH)
    return model.Reply(candidate, decision, score, model.content_hash(value, model.SHORT_BITS), last, last)


def play_merge(arrivals, held=range(0), deadline=model.DEADLINE_RESET):
    """Copies reach the merge at the given snapshot numbers, and due replies leave after every snapshot that is
    not in the held range."""
    processor = model.ReplyProcessor()
    processor.deadline = deadline
    arrivals = sorted(arrivals, key=lambda arrival: arrival[0])
    position = 0
    for number in range(max(arrivals[-1][0], held.stop) + 2 * model.DEADLINE_RESET):
        processor.number = number + 1
        while position < len(arrivals) and arrivals[position][0] == number:
            processor.busy_slots += 1
            processor.merge(arrivals[position][1], number)
            position += 1
        if number not in held:
            processor.send_due(number)
    return processor


def df11_on_index(index, used=()):
    """A DF11 whose merge index is the given one, from the lowest address that gives it."""
    for address in range(1, 1 << 24):
        value = df11_value(address)
        if address not in used and model.merge_index(address, model.content_hash(value, model.SHORT_BITS)) == index:
            return address, value
    raise ValueError(index)


def test_repeated_reply_is_sent_again():
    # A reply and its copy 3 snapshots later, late after the send, then the same reply again with a copy that
    # merges while it is pending. An entry that kept bits 11:0 of the last chip took repeats near multiples of
    # 4096 snapshots for late copies.
    value = df11_value(0x3C4DD2)
    first = 611
    for gap in (4092, 4096, 4100, 65536):
        processor = play_merge([(first + 1, copy_of(value, first, 0)),
                                (first + 80, copy_of(value, first + 3, 3)),
                                (first + gap + 1, copy_of(value, first + gap, 0)),
                                (first + gap + 4, copy_of(value, first + gap + 3, 3))])
        sent = [(reply.last, reply.candidate.time_tag) for reply in processor.replies]
        assert sent == [(first, first - 447), (first + gap, first + gap - 447)], gap
        assert processor.counters["LATE_COPIES"] == 1 and processor.counters["MERGED"] == 1, gap
        assert processor.counters["REPLIES_SENT"] == 2, gap


def test_copy_of_a_sent_reply_is_late_until_its_life_ends():
    # A copy that reaches the merge less than 2^28 snapshots after its own last chip is late. At 2^28 the
    # entry has lived its life and the copy is taken as a new reply, in the way of its own index.
    value = df11_value(0x4243D0)
    first = 611
    index = model.merge_index(0x4243D0, model.content_hash(value, model.SHORT_BITS))
    for age, late in ((16383, True), (16384, True), (model.SENT_LIFE - 4, True), (model.SENT_LIFE, False)):
        processor = model.ReplyProcessor()
        processor.busy_slots = 2
        processor.merge(copy_of(value, first, 0), first + 1)
        processor.send_due(first + 1 + model.DEADLINE_RESET)
        processor.merge(copy_of(value, first + 3, 3), first + 3 + age)
        processor.drain()
        assert processor.counters["LATE_COPIES"] == int(late), age
        assert processor.counters["REPLIES_SENT"] == 2 - int(late), age
        assert [reply.way for reply in processor.replies] == [index] * (2 - int(late)), age


def test_copy_held_behind_a_full_list():
    # The second copy of X, weaker, reaches the merge 16,384 or more snapshots after X's last chip because the
    # held stream keeps every pending place taken. It merges while X waits, and is late once X was sent.
    value = df11_value(0x3C4DD2)
    first = 8251
    for gap in (16384, 17384, 20383):
        for held in (range(first + gap + 10), range(0)):
            processor = play_merge([(first + 1, copy_of(value, first, 0)),
                                    (first + gap, copy_of(value, first + 2, 3, score=7 * model.SHORT_BITS - 9))],
                                   held=held)
            merged = len(held) > 0
            sent = [(reply.last, reply.beam) for reply in processor.replies]
            assert sent == [(first, 0)], (gap, held)
            assert processor.counters["MERGED"] == int(merged), (gap, held)
            assert processor.counters["LATE_COPIES"] == int(not merged), (gap, held)
            assert processor.counters["REPLIES_SENT"] == 1, (gap, held)


def test_repeat_while_the_first_waits():
    # A and B wait behind the held stream. A again, unchanged, 65,535 to 65,538 snapshots later, and B again
    # 200 after that, are new replies, since their last chips are that far apart.
    first_value = df11_value(0x4840D6)
    second_value = df11_value(0x400940)
    first = 611
    for gap in (65535, 65536, 65537, 65538):
        processor = play_merge([(first + 1, copy_of(first_value, first, 0)),
                                (first + 201, copy_of(second_value, first + 200, 2)),
                                (first + gap + 1, copy_of(first_value, first + gap, 0)),
                                (first + gap + 201, copy_of(second_value, first + gap + 200, 2))],
                               held=range(first, first + gap + 1400))
        sent = sorted(reply.last for reply in processor.replies)
        assert sent == [first, first + 200, first + gap, first + gap + 200], gap
        assert processor.counters["LATE_COPIES"] == 0 and processor.counters["MERGED"] == 0, gap
        assert processor.counters["REPLIES_SENT"] == 4, gap


def test_copy_takes_the_entry_of_a_reply_on_its_way_out():
    # With a zero deadline C leaves from entry i ^ 1, then A from entry i, and the stream is held under A. R,
    # weak, finds both entries sent and takes entry i, and R' from another slicer 2 snapshots later wins the
    # merge. A leaves with its own fields, and R' once.
    index = 0x5A
    c_address, c_value = df11_on_index(index ^ 1)
    a_address, a_value = df11_on_index(index, (c_address,))
    r_address, r_value = df11_on_index(index, (c_address, a_address))
    c_last = 1059
    a_last = c_last + 1100
    r_last = a_last + 1050
    full = 7 * model.SHORT_BITS
    processor = play_merge([(c_last + 1, copy_of(c_value, c_last, 0)),
                            (a_last + 1, copy_of(a_value, a_last, 1)),
                            (r_last + 1, copy_of(r_value, r_last, 0, score=full - 12)),
                            (r_last + 3, copy_of(r_value, r_last + 2, 4))],
                           held=range(a_last + 2, r_last + 250), deadline=0)
    sent = [(reply.address, reply.last, reply.beam, reply.score) for reply in processor.replies]
    assert sent == [(c_address, c_last, 0, full), (a_address, a_last, 1, full), (r_address, r_last + 2, 4, full)]
    assert [reply.way for reply in processor.replies] == [index ^ 1, index, index]
    assert processor.counters["MERGED"] == 1 and processor.counters["LATE_COPIES"] == 0


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
