"""Reference model of the PCS monitor-retimer."""

import argparse
import math
import random
from pathlib import Path

SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
FIELD_POLY = 0x409
N = 544
K = 514
PARITY = N - K
WORD_SYMBOLS = 10
CORRECTABLE = 15
MARKER_PATTERN = 0xA5F3C960E1B4D27
STATUS_SYMBOL = 6
FILL_SYMBOL = 0x155

EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE
value = 1
for power in range(FIELD_SIZE - 1):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & FIELD_SIZE:
        value ^= FIELD_POLY
for power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
    EXP[power] = EXP[power - (FIELD_SIZE - 1)]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    return EXP[(FIELD_SIZE - 1) - LOG[a]]


def gf_pow(a, n):
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % (FIELD_SIZE - 1)]


# generator, highest degree first
GENERATOR = [1]
for root in range(PARITY):
    factor = EXP[root]
    GENERATOR = [high ^ gf_mul(low, factor) for high, low in zip(GENERATOR + [0], [0] + GENERATOR)]


def encode(message):
    """Codeword c_0..c_543 of 514 message symbols, parity by division of m(x) x^30 by g(x)."""
    assert len(message) == K
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY):
                remainder[index] ^= gf_mul(feedback, GENERATOR[index + 1])
    return list(message) + remainder


def syndromes(codeword):
    result = []
    for j in range(PARITY):
        point = EXP[j]
        total = 0
        for symbol in codeword:
            total = gf_mul(total, point) ^ symbol
        result.append(total)
    return result


def error_syndromes(errors):
    """Syndromes of an error pattern {position: value}, which equal those of any codeword carrying it."""
    result = []
    for j in range(PARITY):
        total = 0
        for position, error in errors.items():
            total ^= gf_mul(error, gf_pow(EXP[N - 1 - position], j))
        result.append(total)
    return result


def berlekamp_massey(syndrome):
    """Error locator (lowest degree first) and register length L of S_0..S_29."""
    locator = [1] + [0] * PARITY
    previous = [1] + [0] * PARITY
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndrome[step]
        for index in range(1, length + 1):
            discrepancy ^= gf_mul(locator[index], syndrome[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        updated = list(locator)
        for index in range(PARITY + 1 - shift):
            updated[index + shift] ^= gf_mul(scale, previous[index])
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator[:length + 1], length


def reformulated_length(syndrome, length_rule=True):
    """Register length L as the key solver computes it: reformulated inversionless Berlekamp-Massey over the
    first 29 processing elements, one iteration per step. Without length_rule every non-zero discrepancy
    updates the length, which shows the error patterns whose length depends on the rule 2L <= r."""
    gamma = 1
    delta = [0] + list(syndrome[1:PARITY])
    theta = list(syndrome[:PARITY - 1])
    discrepancy = syndrome[0]
    update = discrepancy != 0
    length = 0
    for step in range(PARITY - 1):
        result = [gf_mul(gamma, delta[i + 1]) ^ gf_mul(discrepancy, theta[i]) for i in range(PARITY - 1)]
        length_next = step + 1 - length if update else length
        update_next = result[0] != 0 and (not length_rule or 2 * length_next <= step + 1)
        if step == PARITY - 2:
            return PARITY - length_next if update_next else length_next
        if update:
            gamma = discrepancy
            theta = delta[1:]
        delta = [0] + result[1:] + [syndrome[PARITY - 1]]
        discrepancy = result[0]
        update = update_next
        length = length_next


def degree(codeword):
    return berlekamp_massey(syndromes(codeword))[1]


def decode(codeword):
    """Corrected codeword, or None when the locator has no L distinct roots among the positions."""
    syndrome = syndromes(codeword)
    locator, length = berlekamp_massey(syndrome)
    if length == 0:
        return list(codeword)
    if length > CORRECTABLE:
        return None

    # evaluator and formal derivative
    evaluator = [0] * PARITY
    for i, coefficient in enumerate(locator):
        for j in range(PARITY - i):
            evaluator[i + j] ^= gf_mul(coefficient, syndrome[j])
    derivative = [locator[i] if i % 2 else 0 for i in range(1, len(locator))]

    corrected = list(codeword)
    found = 0
    for position in range(N):
        locator_value = EXP[N - 1 - position]
        inverse = gf_inv(locator_value)
        if evaluate(locator, inverse):
            continue
        found += 1
        numerator = gf_mul(locator_value, evaluate(evaluator, inverse))
        corrected[position] ^= gf_mul(numerator, gf_inv(evaluate(derivative, inverse)))
    return corrected if found == length else None


def evaluate(polynomial, point):
    total = 0
    for coefficient in reversed(polynomial):
        total = gf_mul(total, point) ^ coefficient
    return total


def marker_symbols():
    return [(MARKER_PATTERN >> (SYMBOL_BITS * k)) & (FIELD_SIZE - 1) for k in range(6)]


def marker_codeword(data):
    """Marker codeword as the far end sends it: pattern, status 0x000, then data."""
    message = marker_symbols() + [0] + list(data)
    return encode(message[:K])


def parity_change(status):
    message = [0] * K
    message[STATUS_SYMBOL] = status
    return encode(message)[K:]


def insert_status(received, status):
    """Transmitted marker codeword: the change (status XOR 0x000) into symbol 6 and its parity."""
    transmitted = list(received)
    transmitted[STATUS_SYMBOL] ^= status
    for index, change in enumerate(parity_change(status)):
        transmitted[K + index] ^= change
    return transmitted


def status_value(degraded, locked):
    return (1 if degraded else 0) | (2 if locked else 0)


def words_from_symbols(symbols, slip=0):
    """100-bit lane words, symbol 0 earliest, after dropping slip bits of the stream."""
    stream = 0
    for index, symbol in enumerate(symbols):
        stream |= symbol << (SYMBOL_BITS * index)
    stream >>= slip
    count = (len(symbols) * SYMBOL_BITS - slip) // 100
    return [(stream >> (100 * index)) & ((1 << 100) - 1) for index in range(count)]


def symbols_from_word(word):
    return [(word >> (SYMBOL_BITS * k)) & (FIELD_SIZE - 1) for k in range(WORD_SYMBOLS)]


def aligned_offset(marker_bit, slip):
    """Stream symbol at which aligned words start (mod 10) for a marker at stream bit marker_bit."""
    window_bit = (marker_bit - slip) % 100
    return (marker_bit // SYMBOL_BITS - 2 * (window_bit // 20)) % WORD_SYMBOLS


def crossbar(lane_map, words):
    """Words of each transmit lane from the receive lane that its select names."""
    return [words[(lane_map >> (3 * lane)) & 7] for lane in range(8)]


class SerMonitor:
    def __init__(self, window=0, activate=0, deactivate=0, weight=16):
        self.window = window
        self.activate = activate
        self.deactivate = deactivate
        self.weight = weight
        self.flag = False
        self.last_sum = 0
        self.count = 0
        self.total = 0

    def set_window(self, window):
        self.window = window
        self.count = 0
        self.total = 0
        if window == 0:
            self.flag = False

    def result(self, length):
        if self.window == 0:
            return
        self.total += self.weight if length > CORRECTABLE else length
        self.count += 1
        if self.count < self.window:
            return
        self.last_sum = self.total & 0xFFFFFF
        if not self.flag and self.total >= self.activate:
            self.flag = True
        elif self.flag and self.total <= self.deactivate:
            self.flag = False
        self.count = 0
        self.total = 0


class Histogram:
    SLOTS = 16
    BINS = 16

    def __init__(self, slot_length=0):
        self.slot_length = slot_length
        self.slot = 0
        self.count = 0
        self.counters = [[0] * self.BINS for _ in range(self.SLOTS)]

    def result(self, length):
        if length:
            bin_index = 0 if length > CORRECTABLE else length
            self.counters[self.slot][bin_index] = (self.counters[self.slot][bin_index] + 1) % (1 << 64)
        self.count += 1
        self.advance_if_due()

    def set_slot_length(self, slot_length):
        """A new length applies before the next result, so one at or below the count advances the slot."""
        self.slot_length = slot_length
        self.advance_if_due()

    def advance_if_due(self):
        if self.slot_length and self.count >= self.slot_length:
            self.slot = (self.slot + 1) % self.SLOTS
            self.counters[self.slot] = [0] * self.BINS
            self.count = 0


def buffer_threshold(depth):
    """Synchronized fill at which the elastic buffer starts reading."""
    return depth // 2 - 1


def buffer_highest(depth):
    """Highest synchronized fill at which the elastic buffer reads."""
    return depth - 3


class ElasticBuffer:
    """Read side of the elastic buffer, counted in words at each core_clk edge.

    Edge n of core_clk is at time n, and word k is written at time phase + k, with 0 < phase < 1. The read side
    sees S(n) = W(n - 2) - R(n), where W(m) counts the writes that the first synchronizer flop has captured by edge
    m and R(n) the words read or dropped before edge n. With late set, a write less than window before an edge is
    captured one edge later, as a synchronizer may do in silicon.

    The fill at a read is the number of words written before the reading edge and not read at it or earlier, so
    the word read at that edge is not counted.
    """

    def __init__(self, depth, phase, window=0.0, late=False):
        self.depth = depth
        self.phase = phase
        self.window = window
        self.late = late

    def written_before(self, time):
        return max(0, math.ceil(time - self.phase))

    def captured(self, edge):
        count = self.written_before(edge)
        if self.late and count and edge - (self.phase + count - 1) < self.window:
            count -= 1
        return count

    def reads(self, edges):
        """(edge, S, fill) of every read over edges 0 to edges - 1, the read side aligned at edge 0."""
        threshold = buffer_threshold(self.depth)
        highest = buffer_highest(self.depth)
        removed = 0
        reading = False
        result = []
        for edge in range(edges):
            seen = self.captured(edge - 2) if edge >= 2 else 0
            synchronized = seen - removed
            lowest = 1 if reading else threshold
            if lowest <= synchronized <= highest:
                result.append((edge, synchronized, self.written_before(edge) - removed - 1))
                removed += 1
                reading = True
            elif reading:
                removed = seen
                reading = False
        return result


def random_errors(generator, count, excluded=()):
    positions = generator.sample([p for p in range(N) if p not in excluded], count)
    return {position: generator.randrange(1, FIELD_SIZE) for position in positions}


def write_cases(folder, seed=1):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(seed)
    header = "// generated by model/pcs_model.py --cases tests/cases\n"

    # reference codeword and parity changes
    message = [generator.randrange(FIELD_SIZE) for _ in range(K)]
    lines = [f"{symbol:03x}" for symbol in encode(message)]
    for status in (1, 2, 3):
        lines += [f"{symbol:03x}" for symbol in parity_change(status)]
    (folder / "rs_reference.mem").write_text(header + "\n".join(lines) + "\n")

    # Error sweep: per lane 0 to 40 errors, then patterns whose L is over 15. From 16 errors on, a pattern whose
    # length depends on the solver's rule 2L <= r is taken where one is found among 3,000 draws, because random
    # patterns reach that case in only about one codeword in 80.
    stride = 96
    records = []
    for lane in range(8):
        counts = list(range(41))
        for count in counts:
            errors = random_errors(generator, count)
            for _ in range(3000 if count > CORRECTABLE else 0):
                syndrome = error_syndromes(errors)
                if reformulated_length(syndrome) != reformulated_length(syndrome, length_rule=False):
                    break
                errors = random_errors(generator, count)
            records.append((lane, errors))
        found = 0
        while found < 1:
            # symbols 0 to 6 stay clear, so that the pattern also serves marker codewords
            errors = random_errors(generator, generator.randrange(16, 41), excluded=range(STATUS_SYMBOL + 1))
            if berlekamp_massey(error_syndromes(errors))[1] > CORRECTABLE:
                records.append((lane, errors))
                found += 1
    lines = []
    for lane, errors in records:
        length = berlekamp_massey(error_syndromes(errors))[1]
        entry = [lane, len(errors), length] + list(errors) + [0] * (40 - len(errors))
        entry += list(errors.values()) + [0] * (40 - len(errors))
        entry += [0] * (stride - len(entry))
        lines += [f"{field:03x}" for field in entry]
    (folder / "error_sweep.mem").write_text(header + "\n".join(lines) + "\n")
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", help="folder for the testbench's case files")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.cases:
        records = write_cases(arguments.cases, arguments.seed)
        lengths = [berlekamp_massey(error_syndromes(errors))[1] for _, errors in records]
        print(f"{len(records)} sweep codewords, {sum(length > CORRECTABLE for length in lengths)} uncorrectable")


if __name__ == "__main__":
    main()
