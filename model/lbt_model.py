"""Bit-exact reference model of the Purlin-LBT sensor."""

PORTS = 8
TERMS = 64
BEAMS = 128
WORDS = 8
LANES = 8
SUBBANDS = 6
BANKS = 4

PAIRS = [(p, q) for p in range(PORTS) for q in range(p + 1, PORTS)]

ACCUMULATOR_BITS = 28
MANTISSA_BITS = 16
WEIGHT_BITS = 12
ENERGY_BITS = 34
SUBBAND_ENERGY_BITS = 46
WIDEBAND_ENERGY_BITS = 49
MAX_EXPONENT = 12
SUBBAND_THRESHOLD_SHIFT = 14
WIDEBAND_THRESHOLD_SHIFT = 17

MIN_WINDOW = 32
VECTOR_SPACING = 4
DEFAULT_WINDOW = 5400
DEFAULT_BACKOFF = 3
THRESHOLD_RESET = 0xFFFFFFFF

PACKET_BEAM = 0
PACKET_COT = 1
PACKET_SKIP = 2

SKIP_OVERRUN = 1
SKIP_PAUSED = 2


# Integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# Samples

def unpack_vector(data):
    """Return the eight (I, Q) pairs of one sub-band's 128-bit vector."""
    ports = []
    for p in range(PORTS):
        i_part = to_signed(field(data, 16 * p + 7, 16 * p), 8)
        q_part = to_signed(field(data, 16 * p + 15, 16 * p + 8), 8)
        ports.append((i_part, q_part))
    return ports


def pack_vector(ports):
    data = 0
    for p, (i_part, q_part) in enumerate(ports):
        if not (-128 <= i_part <= 127 and -128 <= q_part <= 127):
            raise ValueError(f"port {p} sample out of 8-bit range")
        data |= to_unsigned(i_part, 8) << (16 * p)
        data |= to_unsigned(q_part, 8) << (16 * p + 8)
    return data


def split_subbands(chz_data):
    return [field(chz_data, 128 * s + 127, 128 * s) for s in range(SUBBANDS)]


def join_subbands(vectors):
    chz_data = 0
    for s, data in enumerate(vectors):
        chz_data |= (data & ((1 << 128) - 1)) << (128 * s)
    return chz_data


# Covariance terms

def covariance_terms(ports):
    """Return the 64 real terms of one vector, given as (I, Q) pairs."""
    terms = [i * i + q * q for i, q in ports]
    real = []
    imag = []
    for p, q in PAIRS:
        i_p, q_p = ports[p]
        i_q, q_q = ports[q]
        real.append(i_p * i_q + q_p * q_q)
        imag.append(q_p * i_q - i_p * q_q)
    return terms + real + imag


def term_name(term):
    if term < PORTS:
        return f"R{term}{term}"
    if term < PORTS + len(PAIRS):
        p, q = PAIRS[term - PORTS]
        return f"Re R{p}{q}"
    p, q = PAIRS[term - PORTS - len(PAIRS)]
    return f"Im R{p}{q}"


# Observation window

def window_length(window_register):
    return max(window_register & 0x1FFF, MIN_WINDOW)


def vector_count(length):
    """Vectors in a window of the given length when one arrives every four cycles from s+1."""
    return (length - 1) // VECTOR_SPACING + 1


def taken_vectors(cycles, lanes=32):
    """Indices of the vectors that a COV_LANES array takes, given their arrival cycles."""
    if lanes not in (8, 16, 32):
        raise ValueError("COV_LANES must be 8, 16 or 32")
    spacing = 128 // lanes
    taken = []
    last = None
    for index, cycle in enumerate(cycles):
        if last is None or cycle - last >= spacing:
            taken.append(index)
            last = cycle
    return taken


def vector_cycles(count):
    return [1 + VECTOR_SPACING * j for j in range(count)]


def accumulate(vectors, lanes=32, cycles=None):
    """Accumulate the covariance terms of the vectors that the array takes.

    vectors holds 128-bit sub-band words, cycles their arrival cycles after the
    strobe (every fourth cycle from s+1 when omitted).
    """
    if cycles is None:
        cycles = vector_cycles(len(vectors))
    accumulators = [0] * TERMS
    for index in taken_vectors(cycles, lanes):
        for t, value in enumerate(covariance_terms(unpack_vector(vectors[index]))):
            accumulators[t] += value
    for t, value in enumerate(accumulators):
        if not fits_signed(value, ACCUMULATOR_BITS):
            raise OverflowError(f"accumulator {t} overflows 28 bits")
    return accumulators


# Block floating-point snapshot

def snapshot(accumulators):
    """Return (exponent, mantissas) of the block floating-point conversion."""
    low = -(1 << (MANTISSA_BITS - 1))
    high = (1 << (MANTISSA_BITS - 1)) - 1
    for exponent in range(MAX_EXPONENT + 1):
        mantissas = [value >> exponent for value in accumulators]
        if all(low <= m <= high for m in mantissas):
            return exponent, mantissas
    raise OverflowError("no exponent up to 12 fits the accumulators")


# Codebook words

def pack_word(weights):
    if len(weights) != LANES:
        raise ValueError("a codebook word holds eight weights")
    word = 0
    for lane, weight in enumerate(weights):
        if not fits_signed(weight, WEIGHT_BITS):
            raise ValueError(f"weight {weight} does not fit 12 bits")
        word |= to_unsigned(weight, WEIGHT_BITS) << (12 * lane)
    return word


def unpack_word(word):
    return [to_signed(field(word, 12 * lane + 11, 12 * lane), WEIGHT_BITS) for lane in range(LANES)]


def entry_words(weights):
    return [pack_word(weights[8 * k:8 * k + 8]) for k in range(WORDS)]


def entry_weights(words):
    weights = []
    for word in words:
        weights.extend(unpack_word(word))
    return weights


def codebook_address(beam, word):
    return 8 * beam + word


def address_bank(address):
    return field(address, 9, 8)


def address_macro_word(address):
    return field(address, 7, 0)


def codebook_from_words(words):
    """Split 1,024 words in address order into 128 entries of 64 weights."""
    return [entry_weights(words[8 * b:8 * b + 8]) for b in range(BEAMS)]


def codebook_to_words(codebook):
    words = []
    for weights in codebook:
        words.extend(entry_words(weights))
    return words


# Projection

def beam_energy(mantissas, weights):
    energy = sum(m * w for m, w in zip(mantissas, weights, strict=True))
    if not fits_signed(energy, ENERGY_BITS):
        raise OverflowError("beam energy overflows 34 bits")
    return energy


def project(mantissas, codebook):
    return [beam_energy(mantissas, weights) for weights in codebook]


# Energy gather and decisions

def subband_energy(mantissa, exponent):
    energy = mantissa << exponent
    if not fits_signed(energy, SUBBAND_ENERGY_BITS):
        raise OverflowError("sub-band energy overflows 46 bits")
    return energy


def wideband_energy(energies):
    total = sum(energies)
    if not fits_signed(total, WIDEBAND_ENERGY_BITS):
        raise OverflowError("wideband energy overflows 49 bits")
    return total


def subband_busy(energy, threshold):
    return energy > (threshold << SUBBAND_THRESHOLD_SHIFT)


def wideband_busy(energy, threshold):
    return energy > (threshold << WIDEBAND_THRESHOLD_SHIFT)


def decide(mantissas, exponents, threshold_subband, threshold_wideband):
    """Return (sub-band decision bits, wideband decision, wideband energy) of one beam."""
    energies = [subband_energy(m, e) for m, e in zip(mantissas, exponents, strict=True)]
    total = wideband_energy(energies)
    bits = 0
    for s, energy in enumerate(energies):
        if subband_busy(energy, threshold_subband):
            bits |= 1 << s
    return bits, wideband_busy(total, threshold_wideband), total


# Result packets

def beam_packet(beam, slot, mantissas, exponents, threshold_subband, threshold_wideband):
    """Return the three beats of one beam result packet."""
    decisions, wideband, total = decide(mantissas, exponents, threshold_subband, threshold_wideband)

    beat0 = beam & 0x7F
    beat0 |= (slot & 0xFFFF) << 8
    beat0 |= decisions << 24
    beat0 |= int(wideband) << 30
    for s, exponent in enumerate(exponents):
        beat0 |= (exponent & 0xF) << (32 + 4 * s)
    beat0 |= to_unsigned(total, WIDEBAND_ENERGY_BITS) << 64

    mantissa_beats = []
    for first in (0, 3):
        beat = 0
        for position in range(3):
            beat |= to_unsigned(mantissas[first + position], ENERGY_BITS) << (34 * position)
        mantissa_beats.append(beat)
    return beat0, mantissa_beats[0], mantissa_beats[1]


def packet_busy(beat0):
    return field(beat0, 30, 24) != 0


def beats_to_line(beats):
    """Join beats into one integer, beat 0 in the low 128 bits."""
    line = 0
    for position, beat in enumerate(beats):
        line |= beat << (128 * position)
    return line


def line_to_beats(line, count=3):
    return [field(line, 128 * position + 127, 128 * position) for position in range(count)]


def decode_beam_packet(beats):
    beat0, beat1, beat2 = beats
    mantissas = []
    for beat in (beat1, beat2):
        mantissas.extend(to_signed(field(beat, 34 * i + 33, 34 * i), ENERGY_BITS) for i in range(3))
    return {
        "beam": field(beat0, 6, 0),
        "slot": field(beat0, 23, 8),
        "subband_busy": field(beat0, 29, 24),
        "wideband_busy": field(beat0, 30, 30),
        "exponents": [field(beat0, 32 + 4 * s + 3, 32 + 4 * s) for s in range(SUBBANDS)],
        "wideband_energy": to_signed(field(beat0, 112, 64), WIDEBAND_ENERGY_BITS),
        "mantissas": mantissas,
    }


def skipped_slot_beat(slot, reason):
    if reason not in (SKIP_OVERRUN, SKIP_PAUSED):
        raise ValueError("skip reason is 1 or 2")
    return ((slot & 0xFFFF) << 8) | reason


# Partition and top together

def subband_snapshot(vectors, lanes=32, cycles=None):
    accumulators = accumulate(vectors, lanes, cycles)
    exponent, mantissas = snapshot(accumulators)
    return accumulators, exponent, mantissas


def window_packets(snapshots, codebooks, thresholds_subband, thresholds_wideband, slot=0):
    """Return the 128 beam packets of one slot.

    snapshots holds (exponent, mantissas) per sub-band and codebooks one list of
    128 weight entries per sub-band.
    """
    energies = [project(mantissas, codebook) for (_, mantissas), codebook in zip(snapshots, codebooks, strict=True)]
    exponents = [exponent for exponent, _ in snapshots]
    packets = []
    for beam in range(BEAMS):
        mantissas = [energies[s][beam] for s in range(SUBBANDS)]
        packets.append(beam_packet(beam, slot, mantissas, exponents,
                                   thresholds_subband[beam], thresholds_wideband[beam]))
    return packets


def expected_window(window_vectors, codebooks, thresholds_subband, thresholds_wideband, slot=0, lanes=32):
    """Recompute the 128 beam packets of a window from the raw vectors of the six sub-bands."""
    snapshots = [subband_snapshot(vectors, lanes)[1:] for vectors in window_vectors]
    return window_packets(snapshots, codebooks, thresholds_subband, thresholds_wideband, slot)


def expected_packet(beam, window_vectors, codebooks, thresholds_subband, thresholds_wideband, slot=0, lanes=32):
    """Recompute one beam packet from the raw vectors of the six sub-bands."""
    snapshots = [subband_snapshot(vectors, lanes)[1:] for vectors in window_vectors]
    mantissas = [beam_energy(m, codebooks[s][beam]) for s, (_, m) in enumerate(snapshots)]
    exponents = [exponent for exponent, _ in snapshots]
    return beam_packet(beam, slot, mantissas, exponents, thresholds_subband[beam], thresholds_wideband[beam])


# COT link and backoff

COT_ADD = 1
COT_RELEASE = 2
COTS = 8
PAIR_SLOTS = 4

REFUSE_BACKOFF = 1
REFUSE_TAKEN = 2
REFUSE_OPERATION = 3


def cot_request_word(operation, cot=0, pair_slot=0, beam_a=0, beam_b=0, tag=0):
    return ((operation & 0xF) << 28 | (cot & 0x7) << 25 | (pair_slot & 0x3) << 23
            | (beam_a & 0x7F) << 16 | (beam_b & 0x7F) << 8 | (tag & 0xFF))


def cot_reply_beat(request, granted, reason, counter_a, counter_b, busy_a, busy_b):
    beat = request & 0xFFFFFFFF
    beat |= int(granted) << 32
    beat |= (reason & 0x3) << 33
    beat |= (counter_a & 0xFF) << 40
    beat |= (counter_b & 0xFF) << 48
    beat |= int(busy_a) << 56
    beat |= int(busy_b) << 57
    return beat


class CotState:
    """Backoff counters, busy flags and the COT table, fed in stream order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.backoff = DEFAULT_BACKOFF
        self.counters = [DEFAULT_BACKOFF] * BEAMS
        self.busy = [True] * BEAMS
        self.table = [[None] * PAIR_SLOTS for _ in range(COTS)]

    def set_backoff(self, value):
        self.backoff = value & 0xFF

    def beam_packet(self, beam, busy):
        self.busy[beam] = bool(busy)
        if not busy and self.counters[beam] > 0:
            self.counters[beam] -= 1

    def request(self, word):
        """Evaluate one request and return its reply beat."""
        operation = field(word, 31, 28)
        cot = field(word, 27, 25)
        pair_slot = field(word, 24, 23)
        beam_a = field(word, 22, 16)
        beam_b = field(word, 14, 8)

        # The reply shows the counters and flags that the request was judged on.
        seen = (self.counters[beam_a], self.counters[beam_b], self.busy[beam_a], self.busy[beam_b])

        if operation == COT_ADD:
            if self.table[cot][pair_slot] is not None:
                granted, reason = False, REFUSE_TAKEN
            elif seen[0] != 0 or seen[1] != 0 or seen[2] or seen[3]:
                granted, reason = False, REFUSE_BACKOFF
            else:
                granted, reason = True, 0
                self.table[cot][pair_slot] = (beam_a, beam_b)
                self.counters[beam_a] = self.backoff
                self.counters[beam_b] = self.backoff
        elif operation == COT_RELEASE:
            granted, reason = True, 0
            self.table[cot] = [None] * PAIR_SLOTS
        else:
            granted, reason = False, REFUSE_OPERATION

        return cot_reply_beat(word, granted, reason, *seen)

    def consume(self, events):
        """Run a stream of ("beam", beam, busy) and ("cot", word) events, return the replies."""
        replies = []
        for event in events:
            if event[0] == "beam":
                self.beam_packet(event[1], event[2])
            elif event[0] == "cot":
                replies.append(self.request(event[1]))
            else:
                raise ValueError(f"unknown stream event {event[0]!r}")
        return replies

    def beam_status(self, beam):
        return self.counters[beam] | int(self.busy[beam]) << 8

    def cot_pair(self, cot, pair_slot):
        pair = self.table[cot][pair_slot]
        if pair is None:
            return 0
        return 1 << 31 | pair[0] << 8 | pair[1]


# Register ring

RING_WRITE = 1
RING_READ = 2
RING_CODEBOOK = 3

OUTCOME_NONE = 0
OUTCOME_ACCEPTED = 1
OUTCOME_REFUSED = 2
OUTCOME_ERROR = 3

RING_NODES = 7

TOP_REGISTERS = {
    0x0000: ("CTRL", "RW", 0x00000001),
    0x0001: ("STATUS", "RO", None),
    0x0002: ("WINDOW", "RW", DEFAULT_WINDOW),
    0x0003: ("SLOT", "RO", 0),
    0x0004: ("SKIPS", "RO", 0),
    0x0005: ("BACKOFF", "RW", DEFAULT_BACKOFF),
}
TOP_REGISTERS.update({0x0100 + b: ("THR_SB", "RW", THRESHOLD_RESET) for b in range(BEAMS)})
TOP_REGISTERS.update({0x0200 + b: ("THR_WB", "RW", THRESHOLD_RESET) for b in range(BEAMS)})
TOP_REGISTERS.update({0x0300 + b: ("BEAM_ST", "RO", 0x00000103) for b in range(BEAMS)})
TOP_REGISTERS.update({0x0400 + i: ("COT_PAIR", "RO", 0) for i in range(COTS * PAIR_SLOTS)})

PARTITION_REGISTERS = {
    0x0000: ("INFO", "RO", None),
    0x0001: ("CB_COUNT", "RO", 0),
}


def encode_header(operation, hop, address, taken=0, outcome=0, reserved=0):
    return ((operation & 0xF) << 28 | (hop & 0x7) << 25 | (taken & 0x1) << 24
            | (outcome & 0x3) << 22 | (reserved & 0x3F) << 16 | (address & 0xFFFF))


def decode_header(word):
    return {
        "operation": field(word, 31, 28),
        "hop": field(word, 27, 25),
        "taken": field(word, 24, 24),
        "outcome": field(word, 23, 22),
        "reserved": field(word, 21, 16),
        "address": field(word, 15, 0),
    }


def ring_error(node, operation, address):
    """True when the target node must answer with outcome 3 (error)."""
    if operation == RING_CODEBOOK:
        return node == 0 or address > 0x03FF
    if operation not in (RING_WRITE, RING_READ):
        return True
    registers = TOP_REGISTERS if node == 0 else PARTITION_REGISTERS
    if address not in registers:
        return True
    return operation == RING_WRITE and registers[address][1] == "RO"


def ring_pass(header, answer=lambda node, operation, address: OUTCOME_ACCEPTED):
    """Return the header as it leaves the ring.

    answer gives the outcome (accepted or refused) of a target whose address
    check passes, so a busy request buffer or a core reset can be modelled.
    """
    fields = decode_header(header)
    for node in range(RING_NODES):
        if fields["taken"]:
            break
        if fields["hop"] == 0:
            fields["taken"] = 1
            if ring_error(node, fields["operation"], fields["address"]):
                fields["outcome"] = OUTCOME_ERROR
            else:
                fields["outcome"] = answer(node, fields["operation"], fields["address"])
        else:
            fields["hop"] -= 1
    return encode_header(**fields)


def register_write_packet(node, address, value):
    return [encode_header(RING_WRITE, node, address), value & 0xFFFFFFFF]


def register_read_packet(node, address):
    return [encode_header(RING_READ, node, address), 0]


def codebook_write_packet(subband, address, word):
    """Header and three data words that write one 96-bit codebook word into partition u_sb<subband>."""
    header = encode_header(RING_CODEBOOK, subband + 1, address)
    return [header, field(word, 31, 0), field(word, 63, 32), field(word, 95, 64)]
