# Staircase decoder reference model

import math

ROWS = 64
COLUMNS = 64
PAYLOAD_COLUMNS = 56
CODE_LENGTH = 128
SLOTS = 8
PARTITIONS = 4
LIST_SIZES = (4, 8, 16)

SIGN = 8
MAGNITUDE = 7
CONST_VALUE = 0x7

EMPTY = "EMPTY"
CONST = "CONST"
DATA = "DATA"


# Parity-check columns

def _build_columns():
    columns = [value for value in range(1, 128) if value & (value - 1)]
    columns += [1 << k for k in range(7)]
    columns.append(0)
    return columns


COLUMN_TABLE = _build_columns()


def col(i):
    return COLUMN_TABLE[i]


def pos(s):
    if s <= 0 or s > 127:
        raise ValueError("syndrome out of range: %r" % s)
    if s & (s - 1) == 0:
        return 120 + s.bit_length() - 1
    return s - 2 - (s.bit_length() - 1)


POSITION_TABLE = [None] + [pos(s) for s in range(1, 128)]


# Soft values

def signed(value):
    magnitude = value & MAGNITUDE
    return -magnitude if value & SIGN else magnitude


def syndrome_and_parity(values):
    syndrome = 0
    parity = 0
    for i, value in enumerate(values):
        if value & SIGN:
            syndrome ^= COLUMN_TABLE[i]
            parity ^= 1
    return syndrome, parity


def least_reliable(values, count):
    keys = sorted((value & MAGNITUDE) << 7 | i for i, value in enumerate(values))
    return [key & 127 for key in keys[:count]]


# Chase decoder

def decode_codeword(values, list_size=8, eco=False):
    """Decode one codeword of 128 soft values.

    Returns (new_values, flips, written). written is False only when the ECO
    rule skips the writeback, in which case the values are returned unchanged.
    """
    if list_size not in LIST_SIZES:
        raise ValueError("LIST_SIZE must be 4, 8 or 16, not %r" % list_size)
    if len(values) != CODE_LENGTH:
        raise ValueError("a codeword has 128 values, not %d" % len(values))

    test_bits = list_size.bit_length() - 1
    syndrome, parity = syndrome_and_parity(values)
    lrp = least_reliable(values, test_bits)

    if eco and syndrome == 0 and parity == 0 and values[lrp[0]] & MAGNITUDE >= 5:
        return list(values), 0, False

    # test patterns
    candidates = []
    for t in range(list_size):
        flipped = [lrp[b] for b in range(test_bits) if t >> b & 1]
        pattern_syndrome = syndrome
        for i in flipped:
            pattern_syndrome ^= COLUMN_TABLE[i]
        pattern_parity = parity ^ (len(flipped) & 1)
        if pattern_syndrome == 0:
            correction = [127] if pattern_parity else []
        elif pattern_parity:
            correction = [POSITION_TABLE[pattern_syndrome]]
        else:
            continue
        if correction and correction[0] in flipped:
            continue
        decision = frozenset(flipped + correction)
        metric = sum(values[i] & MAGNITUDE for i in decision)
        candidates.append((metric, t, decision))

    # Unreachable with the code as specified (pattern 1 is valid whenever
    # pattern 0 is not), kept so that the model follows the rule as written.
    if not candidates:
        return list(values), 0, True

    best_metric, _, best = min(candidates, key=lambda c: (c[0], c[1]))

    # reliabilities of the positions that some candidate flips
    touched = set()
    for _, _, decision in candidates:
        touched |= decision
    reliability = {}
    for i in touched:
        in_best = i in best
        competitor = None
        for metric, _, decision in candidates:
            if (i in decision) != in_best and (competitor is None or metric < competitor):
                competitor = metric
        reliability[i] = 15 if competitor is None else min(competitor - best_metric, 15)

    # new values
    new_values = list(values)
    flips = 0
    for i, value in enumerate(values):
        hard = value >> 3 & 1
        decided = hard ^ (i in best)
        strength = reliability.get(i, 15)
        total = signed(value) + (-strength if decided else strength)
        if total < 0:
            sign = 1
        elif total > 0:
            sign = 0
        else:
            sign = decided
        new_values[i] = sign << 3 | min(MAGNITUDE, abs(total) // 2)
        flips += sign != hard
    return new_values, flips, True


# Codeword text format

def values_to_hex(values):
    return "".join("%x" % value for value in reversed(values))


def hex_to_values(text):
    if len(text) != CODE_LENGTH:
        raise ValueError("a codeword line has 128 hex digits")
    return [int(digit, 16) for digit in reversed(text)]


def write_decoder_vectors(path, codewords, list_size, comments=()):
    """Write a line of input values, output values and flips per codeword.

    Returns the flip count of every codeword.
    """
    counts = []
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(comment + "\n")
        for values in codewords:
            new_values, flips, _ = decode_codeword(values, list_size)
            handle.write("%s %s %02x\n" % (values_to_hex(values), values_to_hex(new_values), flips))
            counts.append(flips)
    return counts


# Encoder

def encode_row(information):
    """Return the 128 bits of a codeword from its 120 information bits."""
    bits = list(information)
    check = 0
    for i, bit in enumerate(bits):
        if bit:
            check ^= COLUMN_TABLE[i]
    bits += [check >> k & 1 for k in range(7)]
    bits.append(sum(bits) & 1)
    return bits


def encode_stream(count, rng):
    """Return blocks B(1)..B(count) of bits, each 64 rows of 64 bits."""
    previous = [[0] * COLUMNS for _ in range(ROWS)]
    blocks = []
    for _ in range(count):
        block = []
        for r in range(ROWS):
            column_half = [previous[i][r] for i in range(ROWS)]
            payload = [rng.getrandbits(1) for _ in range(PAYLOAD_COLUMNS)]
            block.append(encode_row(column_half + payload)[64:])
        blocks.append(block)
        previous = block
    return blocks


def codeword_bits(previous, block, r):
    return [previous[i][r] for i in range(ROWS)] + list(block[r])


# Channel

def code_rate():
    return PAYLOAD_COLUMNS / COLUMNS


def noise_sigma(ebn0_db):
    ebn0 = 10 ** (ebn0_db / 10)
    return math.sqrt(1 / (2 * code_rate() * ebn0))


def quantize(llr, scale):
    magnitude = min(MAGNITUDE, int(math.floor(abs(llr) * scale)))
    return (SIGN if llr < 0 else 0) | magnitude


def channel_value(bit, sigma, scale, rng=None):
    """Send bit 0 as +1 and bit 1 as -1 through AWGN of deviation sigma.

    The LLR 2y/sigma^2 is quantized to a 4-bit value. Without rng the noise is
    left out and every value gets the mean magnitude.
    """
    received = -1.0 if bit else 1.0
    if rng is not None:
        received += rng.gauss(0.0, sigma)
    return quantize(2 * received / (sigma * sigma), scale)


def channel_block(block, sigma, scale, rng=None):
    return [[channel_value(bit, sigma, scale, rng) for bit in row] for row in block]


# Window decoder

class Counters:
    def __init__(self):
        self.corrected = [0] * PARTITIONS
        self.blocks_in = 0
        self.blocks_out = 0

    @property
    def total(self):
        return sum(self.corrected) & 0xFFFFFFFF


class Window:
    """Window sequencer and partitions of the slice, phase by phase."""

    def __init__(self, list_size=8, eco=False):
        if list_size not in LIST_SIZES:
            raise ValueError("LIST_SIZE must be 4, 8 or 16, not %r" % list_size)
        self.list_size = list_size
        self.eco = eco
        self.counters = Counters()
        self.output = []
        self.trace = []
        self.restart()

    def restart(self):
        self.state = [EMPTY] * SLOTS
        self.slots = [None] * SLOTS
        self.next_slot = 0
        self.position = 3
        self.starting = True

    def has_data(self):
        return DATA in self.state

    def phase(self, intake):
        """Run the phase at the current position.

        A load phase takes the next block from intake, or loads an empty block
        when intake is empty, which is the case only during a flush.
        """
        load = self.position in (0, 3)
        phase_x = self.position in (1, 3)

        # select the pairs
        pairs = []
        for partition in range(PARTITIONS):
            if phase_x:
                row_slot = 2 * partition
                column_slot = (2 * partition - 1) % SLOTS
            else:
                row_slot = 2 * partition + 1
                column_slot = 2 * partition
            if self.state[row_slot] == EMPTY or self.state[column_slot] == EMPTY:
                continue
            if row_slot == self.next_slot:
                continue
            if load and column_slot == self.next_slot:
                continue
            pairs.append((partition, row_slot, column_slot))
        self.trace.append((self.position, pairs))

        # Decode every pair from the values at the start of the phase. The
        # pairs of a phase share no position, so their order is free.
        for partition, row_slot, column_slot in pairs:
            self.decode_pair(partition, row_slot, column_slot)

        # drain and load
        if load:
            slot = self.next_slot
            if self.state[slot] == DATA:
                self.output.append(hard_decisions(self.slots[slot]))
                self.counters.blocks_out += 1
            if self.starting:
                self.state[slot] = CONST
                self.slots[slot] = [[CONST_VALUE] * COLUMNS for _ in range(ROWS)]
                self.starting = False
            elif intake:
                self.state[slot] = DATA
                self.slots[slot] = [list(row) for row in intake.pop(0)]
                self.counters.blocks_in += 1
            else:
                self.state[slot] = EMPTY
                self.slots[slot] = None
            self.next_slot = (slot + 1) % SLOTS

        self.position = (self.position + 1) % 4

    def decode_pair(self, partition, row_slot, column_slot):
        rows = self.slots[row_slot]
        columns = self.slots[column_slot]
        row_written = self.state[row_slot] == DATA
        column_written = self.state[column_slot] == DATA
        for r in range(ROWS):
            values = [columns[i][r] for i in range(ROWS)] + rows[r]
            new_values, _, written = decode_codeword(values, self.list_size, self.eco)
            if not written:
                continue
            flips = 0
            if column_written:
                for i in range(ROWS):
                    flips += (new_values[i] ^ values[i]) >> 3 & 1
                    columns[i][r] = new_values[i]
            if row_written:
                for i in range(COLUMNS):
                    flips += (new_values[64 + i] ^ values[64 + i]) >> 3 & 1
                rows[r] = new_values[64:]
            self.counters.corrected[partition] += flips

    def run_stream(self, blocks):
        """Decode one stream from start-up to the end of its flush."""
        if not self.starting:
            raise RuntimeError("a stream must start from the start-up state")
        intake = list(blocks)
        while True:
            self.phase(intake)
            if not intake and not self.has_data():
                break
        self.restart()


def run_streams(streams, list_size=8, eco=False):
    """Run streams of channel blocks, each ended by a flush.

    Returns the window, which holds the drained blocks of hard decisions and
    the counters.
    """
    window = Window(list_size, eco)
    for blocks in streams:
        window.run_stream(blocks)
    return window


# Port beat formats

def llr_beats(block):
    """Return the 128 llr_data beats of a block of values, as 32 hex digits."""
    beats = []
    for row in block:
        for half in range(2):
            values = row[32 * half:32 * half + 32]
            beats.append("".join("%x" % value for value in reversed(values)))
    return beats


def hd_beats(block):
    """Return the 64 hd_data beats of a block of bits, as 16 hex digits."""
    return ["%016x" % sum(bit << c for c, bit in enumerate(row)) for row in block]


def bit_errors(sent, received):
    return sum(a != b for block_a, block_b in zip(sent, received)
               for row_a, row_b in zip(block_a, block_b)
               for a, b in zip(row_a, row_b))


def hard_decisions(block):
    return [[value >> 3 & 1 for value in row] for row in block]
