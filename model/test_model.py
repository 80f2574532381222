"""Unit tests of the reference model against hand-worked values."""

import random
from pathlib import Path

import numpy as np
import pytest

import case_files
import gen_cases
import lbt_model as lbt

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Ports 0 to 7: 1+2j, 3-1j, -2, 1j, 0, 0, 0, -128-128j
HAND_VECTOR = 0x8080_0000_0000_0000_0100_00FE_FF03_0201
HAND_PORTS = [(1, 2), (3, -1), (-2, 0), (0, 1), (0, 0), (0, 0), (0, 0), (-128, -128)]

# Terms 0 to 7: diagonal powers
HAND_DIAGONAL = [5, 10, 4, 1, 0, 0, 0, 32768]

# Terms 8 to 35, pair order (0,1) .. (0,7), (1,2) .. (1,7), (2,3) .. (6,7)
HAND_REAL = [
    1, -2, 2, 0, 0, 0, -384,
    -6, -1, 0, 0, 0, -256,
    0, 0, 0, 0, 256,
    0, 0, 0, -128,
    0, 0, 0,
    0, 0,
    0,
]

# Terms 36 to 63, same pair order
HAND_IMAG = [
    7, -4, -1, 0, 0, 0, -128,
    2, -3, 0, 0, 0, 512,
    2, 0, 0, 0, -256,
    0, 0, 0, -128,
    0, 0, 0,
    0, 0,
    0,
]


# Samples and covariance terms

def test_vector_unpack_by_hand():
    assert lbt.unpack_vector(HAND_VECTOR) == HAND_PORTS
    assert lbt.pack_vector(HAND_PORTS) == HAND_VECTOR


def test_single_vector_terms_by_hand():
    terms = lbt.covariance_terms(lbt.unpack_vector(HAND_VECTOR))
    assert terms == HAND_DIAGONAL + HAND_REAL + HAND_IMAG


def test_pair_order():
    assert lbt.PAIRS[0] == (0, 1)
    assert lbt.PAIRS[6] == (0, 7)
    assert lbt.PAIRS[7] == (1, 2)
    assert lbt.PAIRS[27] == (6, 7)
    assert lbt.term_name(21) == "Re R23"
    assert lbt.term_name(63) == "Im R67"


def test_term_extremes_fit_17_bits():
    corner = [(-128, -128)] * 8
    terms = lbt.covariance_terms(corner)
    assert max(terms) == 32768
    mixed = [(-128, -128), (127, 127)] * 4
    assert min(lbt.covariance_terms(mixed)) == -32512
    assert all(lbt.fits_signed(t, 17) for t in terms)


def test_terms_against_complex_outer_product():
    rng = random.Random(5)
    vectors = []
    for _ in range(40):
        ports = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(8)]
        vectors.append(lbt.pack_vector(ports))
    accumulators = lbt.accumulate(vectors)

    samples = np.array([[complex(i, q) for i, q in lbt.unpack_vector(v)] for v in vectors])
    covariance = samples.T @ samples.conj()
    expected = [int(covariance[p, p].real) for p in range(8)]
    expected += [int(covariance[p, q].real) for p, q in lbt.PAIRS]
    expected += [int(covariance[p, q].imag) for p, q in lbt.PAIRS]
    assert accumulators == expected


def test_subband_lanes_of_chz_data():
    vectors = [HAND_VECTOR if s == 4 else s for s in range(6)]
    chz_data = lbt.join_subbands(vectors)
    assert chz_data >> 512 & ((1 << 128) - 1) == HAND_VECTOR
    assert lbt.split_subbands(chz_data) == vectors


# Observation window and vector taking

def test_window_length_and_vector_count():
    assert lbt.window_length(5400) == 5400
    assert lbt.window_length(10) == 32
    assert lbt.window_length(0) == 32
    assert lbt.vector_count(5400) == 1350
    assert lbt.vector_count(256) == 64
    assert lbt.vector_count(32) == 8
    assert lbt.vector_count(8191) == 2048


def test_vector_taking_every_fourth_cycle():
    cycles = lbt.vector_cycles(16)
    assert lbt.taken_vectors(cycles, 32) == list(range(16))
    assert lbt.taken_vectors(cycles, 16) == [0, 2, 4, 6, 8, 10, 12, 14]
    assert lbt.taken_vectors(cycles, 8) == [0, 4, 8, 12]


def test_vector_taking_irregular_arrivals():
    cycles = [1, 9, 13, 17, 29, 33, 45]
    assert lbt.taken_vectors(cycles, 32) == [0, 1, 2, 3, 4, 5, 6]
    assert lbt.taken_vectors(cycles, 16) == [0, 1, 3, 4, 6]
    assert lbt.taken_vectors(cycles, 8) == [0, 3, 5]


def test_vector_taking_rejects_other_lane_counts():
    with pytest.raises(ValueError):
        lbt.taken_vectors([1, 5], 4)


def test_accumulation_with_fewer_lanes():
    unit = lbt.pack_vector([(1, 0)] + [(0, 0)] * 7)
    double = lbt.pack_vector([(2, 0)] + [(0, 0)] * 7)
    vectors = [unit, double] * 4
    assert lbt.accumulate(vectors, 32)[0] == 4 * 1 + 4 * 4
    assert lbt.accumulate(vectors, 16)[0] == 4
    assert lbt.accumulate(vectors, 8)[0] == 2


def test_full_window_of_corner_samples_fits():
    corner = lbt.pack_vector([(-128, -128)] * 8)
    accumulators = lbt.accumulate([corner] * 2048)
    assert accumulators[0] == 1 << 26


# Block floating point

def snapshot_of(value, filler=0):
    return lbt.snapshot([value] + [filler] * 63)


def test_exponent_at_16_bit_boundaries():
    assert snapshot_of(32767)[0] == 0
    assert snapshot_of(32767)[1][0] == 32767
    assert snapshot_of(32768)[0] == 1
    assert snapshot_of(32768)[1][0] == 16384
    assert snapshot_of(-32768)[0] == 0
    assert snapshot_of(-32768)[1][0] == -32768
    assert snapshot_of(-32769)[0] == 1
    assert snapshot_of(-32769)[1][0] == -16385


def test_exponent_next_boundaries():
    assert snapshot_of(65535)[0] == 1
    assert snapshot_of(65536)[0] == 2
    assert snapshot_of(-65536)[0] == 1
    assert snapshot_of(-65537)[0] == 2


def test_exponent_at_28_bit_limit():
    assert snapshot_of((1 << 26) - 1)[0] == 11
    assert snapshot_of(1 << 26)[0] == 12
    exponent, mantissas = snapshot_of((1 << 27) - 1)
    assert exponent == 12
    assert mantissas[0] == 32767
    exponent, mantissas = snapshot_of(-(1 << 27))
    assert exponent == 12
    assert mantissas[0] == -32768
    with pytest.raises(OverflowError):
        snapshot_of(1 << 27)


def test_mantissas_round_toward_minus_infinity():
    exponent, mantissas = lbt.snapshot([-32769, -3, 3, -1] + [0] * 60)
    assert exponent == 1
    assert mantissas[:4] == [-16385, -2, 1, -1]


def test_largest_magnitude_sets_exponent():
    exponent, mantissas = lbt.snapshot([100] * 63 + [200000])
    assert exponent == 3
    assert mantissas[0] == 12
    assert mantissas[63] == 25000


# Codebook words

def test_word_packing_by_hand():
    weights = [1, -1, 2047, -2048, 5, -6, 0, 291]
    word = int("123000FFA0058007FFFFF001", 16)
    assert lbt.pack_word(weights) == word
    assert lbt.unpack_word(word) == weights


def test_weight_range_is_checked():
    with pytest.raises(ValueError):
        lbt.pack_word([2048] + [0] * 7)


def test_codebook_address_split():
    address = lbt.codebook_address(40, 2)
    assert address == 322
    assert lbt.address_bank(address) == 1
    assert lbt.address_macro_word(address) == 66
    assert lbt.address_bank(lbt.codebook_address(31, 7)) == 0
    assert lbt.address_bank(lbt.codebook_address(32, 0)) == 1
    assert lbt.address_bank(lbt.codebook_address(127, 7)) == 3
    assert lbt.address_macro_word(lbt.codebook_address(127, 7)) == 255


# Projection

def test_beam_energy_by_hand():
    mantissas = [0] * 64
    weights = [0] * 64
    mantissas[0], weights[0] = 100, 2047
    mantissas[8], weights[8] = -3, -2048
    mantissas[36], weights[36] = 7, 5
    mantissas[63], weights[63] = -32768, -2048
    weights[1] = 999
    assert lbt.beam_energy(mantissas, weights) == 67319743


def test_beam_energy_extreme_fits_34_bits():
    assert lbt.beam_energy([-32768] * 64, [-2048] * 64) == 1 << 32
    assert lbt.beam_energy([32767] * 64, [-2048] * 64) == -64 * 32767 * 2048


# Gather and decisions

def test_subband_and_wideband_energies():
    mantissas = [1, 16385, 2048, -1, 0, 4096]
    exponents = [14, 0, 3, 12, 0, 2]
    energies = [lbt.subband_energy(m, e) for m, e in zip(mantissas, exponents)]
    assert energies == [16384, 16385, 16384, -4096, 0, 16384]
    assert lbt.wideband_energy(energies) == 61441

    bits, wideband, total = lbt.decide(mantissas, exponents, 1, 0)
    assert bits == 0b000010
    assert wideband
    assert total == 61441
    assert not lbt.decide(mantissas, exponents, 1, 1)[1]


def test_subband_decision_is_strict():
    assert not lbt.subband_busy(131072, 8)
    assert lbt.subband_busy(131073, 8)
    assert lbt.subband_busy(131072, 7)


def test_wideband_decision_is_strict():
    assert lbt.decide([1, 0, 0, 0, 0, 0], [17, 0, 0, 0, 0, 0], 0xFFFFFFFF, 1)[1] is False
    assert lbt.decide([1, 1, 0, 0, 0, 0], [17, 0, 0, 0, 0, 0], 0xFFFFFFFF, 1)[1] is True


def test_negative_energy_never_busy():
    assert not lbt.subband_busy(-1, 0)
    assert not lbt.subband_busy(0, 0)
    assert lbt.subband_busy(1, 0)
    bits, wideband, total = lbt.decide([-5, -1, 0, 0, 0, 0], [3, 12, 0, 0, 0, 0], 0, 0)
    assert total == -40 - 4096
    assert bits == 0
    assert not wideband


def test_reset_thresholds_never_busy():
    top = (1 << 33) - 1
    bits, wideband, _ = lbt.decide([top] * 6, [12] * 6, lbt.THRESHOLD_RESET, lbt.THRESHOLD_RESET)
    assert bits == 0
    assert not wideband


# Result packets

def test_beam_packet_by_hand():
    beats = lbt.beam_packet(5, 0x1234, [3, -1, 1, 0, -2, 1], [1, 2, 3, 4, 5, 6], 0, 0)
    assert format(beats[0], "032x") == "000000000000000a0065432165123405"
    assert beats[1] == 0x1FFFFFFFFC00000003
    assert beats[2] == 0x1FFFFFFFF800000000
    decoded = lbt.decode_beam_packet(beats)
    assert decoded["mantissas"] == [3, -1, 1, 0, -2, 1]
    assert decoded["subband_busy"] == 0b100101
    assert decoded["wideband_energy"] == 10


def test_beam_packet_negative_wideband():
    beats = lbt.beam_packet(127, 0, [-1, 0, 0, 0, 0, 0], [0] * 6, 0, 0)
    assert format(beats[0], "032x") == "0001ffffffffffff000000000000007f"
    assert not lbt.packet_busy(beats[0])


def test_packet_line_order():
    line = lbt.beats_to_line([1, 2, 3])
    assert line == 1 | 2 << 128 | 3 << 256
    assert lbt.line_to_beats(line) == [1, 2, 3]


def test_skipped_slot_beat():
    assert lbt.skipped_slot_beat(0xBEEF, lbt.SKIP_PAUSED) == 0x00BEEF02
    assert lbt.skipped_slot_beat(7, lbt.SKIP_OVERRUN) == 0x00000701
    with pytest.raises(ValueError):
        lbt.skipped_slot_beat(0, 3)


# COT link and backoff

def idle(cot, beam, packets):
    for _ in range(packets):
        cot.beam_packet(beam, False)


def test_cot_reset_state():
    cot = lbt.CotState()
    assert cot.beam_status(0) == 0x103
    assert cot.beam_status(127) == 0x103
    assert cot.cot_pair(7, 3) == 0


def test_counter_decrement_freeze_and_floor():
    cot = lbt.CotState()
    cot.beam_packet(10, False)
    assert cot.beam_status(10) == 0x002
    cot.beam_packet(10, True)
    assert cot.beam_status(10) == 0x102
    idle(cot, 10, 2)
    assert cot.beam_status(10) == 0x000
    cot.beam_packet(10, False)
    assert cot.beam_status(10) == 0x000


def test_cot_grant_and_reload():
    cot = lbt.CotState()
    idle(cot, 10, 3)
    idle(cot, 20, 3)
    word = lbt.cot_request_word(lbt.COT_ADD, 1, 2, 10, 20, 0x5A)
    assert word == 0x130A145A
    assert cot.request(word) == 0x1130A145A
    assert cot.cot_pair(1, 2) == 0x80000A14
    assert cot.beam_status(10) == 3
    assert cot.beam_status(20) == 3


def test_cot_refused_for_backoff():
    cot = lbt.CotState()
    idle(cot, 10, 1)
    reply = cot.request(lbt.cot_request_word(lbt.COT_ADD, 0, 0, 10, 20))
    assert lbt.field(reply, 32, 32) == 0
    assert lbt.field(reply, 34, 33) == 1
    assert lbt.field(reply, 47, 40) == 2
    assert lbt.field(reply, 55, 48) == 3
    assert lbt.field(reply, 57, 56) == 0b10
    assert cot.cot_pair(0, 0) == 0


def test_cot_refused_for_busy_flag():
    cot = lbt.CotState()
    idle(cot, 30, 3)
    idle(cot, 31, 3)
    cot.beam_packet(31, True)
    reply = cot.request(lbt.cot_request_word(lbt.COT_ADD, 4, 1, 30, 31))
    assert lbt.field(reply, 34, 32) == 0b010
    assert lbt.field(reply, 55, 40) == 0
    assert lbt.field(reply, 57, 56) == 0b10


def test_cot_refused_for_taken_slot():
    cot = lbt.CotState()
    for beam in (1, 2, 3, 4):
        idle(cot, beam, 3)
    assert lbt.field(cot.request(lbt.cot_request_word(lbt.COT_ADD, 2, 0, 1, 2)), 32, 32) == 1
    reply = cot.request(lbt.cot_request_word(lbt.COT_ADD, 2, 0, 3, 4))
    assert lbt.field(reply, 34, 32) == 0b100
    assert cot.cot_pair(2, 0) == 0x80000102

    # Taken wins over backoff: beams 1 and 2 have just reloaded.
    reply = cot.request(lbt.cot_request_word(lbt.COT_ADD, 2, 0, 1, 2))
    assert lbt.field(reply, 34, 33) == 2


def test_cot_release_and_reuse():
    cot = lbt.CotState()
    for beam in (1, 2, 3, 4):
        idle(cot, beam, 3)
    cot.request(lbt.cot_request_word(lbt.COT_ADD, 5, 0, 1, 2))
    cot.request(lbt.cot_request_word(lbt.COT_ADD, 5, 3, 3, 4))
    reply = cot.request(lbt.cot_request_word(lbt.COT_RELEASE, 5, tag=0x77))
    assert lbt.field(reply, 34, 32) == 0b001
    assert [cot.cot_pair(5, p) for p in range(4)] == [0, 0, 0, 0]
    assert lbt.field(cot.request(lbt.cot_request_word(lbt.COT_RELEASE, 6)), 32, 32) == 1

    idle(cot, 1, 3)
    idle(cot, 2, 3)
    assert lbt.field(cot.request(lbt.cot_request_word(lbt.COT_ADD, 5, 0, 1, 2)), 32, 32) == 1


def test_cot_unknown_operation():
    cot = lbt.CotState()
    idle(cot, 1, 3)
    idle(cot, 2, 3)
    for operation in (0, 3, 15):
        reply = cot.request(lbt.cot_request_word(operation, 0, 0, 1, 2))
        assert lbt.field(reply, 34, 32) == 0b110
    assert cot.cot_pair(0, 0) == 0
    assert cot.beam_status(1) == 0


def test_backoff_write_applies_at_next_reload():
    cot = lbt.CotState()
    idle(cot, 8, 3)
    idle(cot, 9, 3)
    cot.set_backoff(7)
    cot.request(lbt.cot_request_word(lbt.COT_ADD, 0, 0, 8, 9))
    assert cot.beam_status(8) == 7
    assert cot.beam_status(9) == 7


def test_requests_see_only_packets_ahead_in_stream():
    cot = lbt.CotState()
    idle(cot, 1, 2)
    idle(cot, 2, 3)
    word = lbt.cot_request_word(lbt.COT_ADD, 0, 0, 1, 2)
    replies = cot.consume([("cot", word), ("beam", 1, False), ("cot", word)])
    assert lbt.field(replies[0], 34, 32) == 0b010
    assert lbt.field(replies[1], 34, 32) == 0b001


def test_cot_reset_returns_busy_and_empty():
    cot = lbt.CotState()
    idle(cot, 1, 3)
    idle(cot, 2, 3)
    cot.set_backoff(9)
    cot.request(lbt.cot_request_word(lbt.COT_ADD, 0, 0, 1, 2))
    cot.reset()
    assert cot.beam_status(1) == 0x103
    assert cot.cot_pair(0, 0) == 0
    assert cot.backoff == 3


# Register ring

def test_header_by_hand():
    header = lbt.encode_header(lbt.RING_CODEBOOK, 2, lbt.codebook_address(40, 2))
    assert header == 0x34000142
    assert lbt.decode_header(header)["address"] == 0x142


def test_ring_target_sets_taken_and_outcome():
    assert lbt.ring_pass(0x34000142) == 0x31400142
    assert lbt.ring_pass(lbt.encode_header(lbt.RING_WRITE, 0, 0x0005)) == 0x11400005


def test_ring_errors():
    def outcome(header):
        return lbt.decode_header(lbt.ring_pass(header))["outcome"]

    assert outcome(lbt.encode_header(lbt.RING_WRITE, 0, 0x0001)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(lbt.RING_CODEBOOK, 0, 0x0000)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(lbt.RING_CODEBOOK, 6, 0x0400)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(lbt.RING_READ, 3, 0x0002)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(lbt.RING_WRITE, 3, 0x0000)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(5, 1, 0x0000)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(lbt.RING_READ, 0, 0x0420)) == lbt.OUTCOME_ERROR
    assert outcome(lbt.encode_header(lbt.RING_READ, 0, 0x041F)) == lbt.OUTCOME_ACCEPTED
    assert outcome(lbt.encode_header(lbt.RING_WRITE, 0, 0x017F)) == lbt.OUTCOME_ACCEPTED


def test_ring_packet_for_no_node():
    header = lbt.encode_header(lbt.RING_READ, 7, 0x0000, reserved=0x2A)
    leaving = lbt.decode_header(lbt.ring_pass(header))
    assert leaving["taken"] == 0
    assert leaving["hop"] == 0
    assert leaving["reserved"] == 0x2A


def test_ring_refusal_from_answer():
    header = lbt.encode_header(lbt.RING_READ, 1, 0x0001)
    leaving = lbt.ring_pass(header, lambda node, operation, address: lbt.OUTCOME_REFUSED)
    assert leaving == 0x21800001


def test_codebook_write_packet_words():
    word = int("123000FFA0058007FFFFF001", 16)
    packet = lbt.codebook_write_packet(1, 0x142, word)
    assert packet == [0x34000142, 0xFFFFF001, 0xA0058007, 0x123000FF]


# Case files

def test_case_files_match_generator():
    assert CASES.is_dir(), f"{CASES} is missing, run model/gen_cases.py"
    files, _ = gen_cases.build(32)
    assert gen_cases.check(files, CASES) == []


def test_case_packet_recomputed_from_samples():
    windows = case_files.read_windows(CASES / "windows.txt")
    assert [w[0] for w in windows] == list(range(len(windows)))
    number = 2
    vectors = case_files.read_samples(CASES / f"win{number}_smp.hex")
    assert len(vectors[0]) == windows[number][2]
    codebooks = [case_files.read_codebook(CASES / f"cb_v0_s{s}.hex") for s in range(6)]
    subband, wideband = case_files.read_thresholds(CASES / "thr.hex")
    expected = case_files.read_expected(CASES / f"exp_v0_w{number}.hex")
    for beam in (0, 31, 32, 63, 64, 95, 96, 127):
        assert lbt.expected_packet(beam, vectors, codebooks, subband, wideband) == tuple(expected[beam])


def test_case_window_recomputed_with_complement_codebook():
    vectors = case_files.read_samples(CASES / "win3_smp.hex")
    codebooks = [case_files.read_codebook(CASES / f"cb_v2_s{s}.hex") for s in range(6)]
    base = [case_files.read_codebook(CASES / f"cb_v0_s{s}.hex") for s in range(6)]
    assert codebooks[3][40] == [~w for w in base[3][40]]
    assert codebooks[3][41] == base[3][41]
    subband, wideband = case_files.read_thresholds(CASES / "thr.hex")
    packets = lbt.expected_window(vectors, codebooks, subband, wideband)
    assert packets == [tuple(beats) for beats in case_files.read_expected(CASES / "exp_v2_w3.hex")]
