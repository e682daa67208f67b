"""Pollux-THP reference model."""

from dataclasses import dataclass

# Code and block sizes
SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
FIELD_ORDER = FIELD_SIZE - 1
FIELD_POLYNOMIAL = 0x409
CODE_LENGTH = 544
DATA_LENGTH = 514
PARITY_LENGTH = CODE_LENGTH - DATA_LENGTH
CODEWORDS = 4
BLOCK_DATA_SYMBOLS = CODEWORDS * DATA_LENGTH
PAYLOAD_SLOTS = BLOCK_DATA_SYMBOLS - 1
PAYLOAD_BITS = PAYLOAD_SLOTS * SYMBOL_BITS
NO_FRAME_END = 1023
BLOCK_RS_SYMBOLS = CODEWORDS * CODE_LENGTH
BLOCK_BITS = BLOCK_RS_SYMBOLS * SYMBOL_BITS
LINE_BITS = 4
BLOCK_LINE_SYMBOLS = BLOCK_BITS // LINE_BITS
WORD_BITS = 32

# Interleaver memory
SRAM_WORD_SYMBOLS = 6
SRAM_CODEWORD_WORDS = -(-CODE_LENGTH // SRAM_WORD_SYMBOLS)
SRAM_CODEWORD_STRIDE = 128

# Precoder
TAPS = 16
SYMBOL_MODULUS = 1 << SYMBOL_BITS
FEEDBACK_BITS = 17

# Link states, with their register codes
SLEEP = 0
ACTIVE = 1
TRAIN = 2

# Read-only registers whose value the design fixes
ADDRESS_ID = 0x0000
ADDRESS_REVISION = 0x001C
VERSION = 1
METAL_REVISION = 0x0
METAL_REVISION_BITS = 4


def constant_register(address, taps):
    """Return the value of a read-only constant register, or None for any other address."""
    if address == ADDRESS_ID:
        return 0x5448 << 16 | VERSION << 8 | taps
    if address == ADDRESS_REVISION:
        return METAL_REVISION & ((1 << METAL_REVISION_BITS) - 1)
    return None


# GF(2^10)

def _field_tables():
    exp = [0] * FIELD_SIZE
    log = [0] * FIELD_SIZE
    value = 1
    for power in range(FIELD_ORDER):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= FIELD_POLYNOMIAL
    exp[FIELD_ORDER] = exp[0]
    return exp, log


GF_EXP, GF_LOG = _field_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[(GF_LOG[a] + GF_LOG[b]) % FIELD_ORDER]


def gf_pow(power):
    return GF_EXP[power % FIELD_ORDER]


# RS(544,514)

def _rs_generator():
    # Coefficients lowest degree first, product of (x + alpha^i) for i = 0..29
    generator = [1]
    for i in range(PARITY_LENGTH):
        root = gf_pow(i)
        product = [0] * (len(generator) + 1)
        for degree, coefficient in enumerate(generator):
            product[degree + 1] ^= coefficient
            product[degree] ^= gf_mul(coefficient, root)
        generator = product
    return generator


RS_GENERATOR = _rs_generator()
_GENERATOR_PRODUCTS = [[gf_mul(coefficient, value) for value in range(FIELD_SIZE)]
                       for coefficient in RS_GENERATOR]


def rs_parity(data):
    """Return p_0 .. p_29, where p(x) = m(x) mod g(x)."""
    if len(data) != DATA_LENGTH:
        raise ValueError(f"codeword data must be {DATA_LENGTH} symbols")
    parity = [0] * PARITY_LENGTH
    for symbol in data:
        feedback = symbol ^ parity[-1]
        for degree in range(PARITY_LENGTH - 1, 0, -1):
            parity[degree] = parity[degree - 1] ^ _GENERATOR_PRODUCTS[degree][feedback]
        parity[0] = _GENERATOR_PRODUCTS[0][feedback]
    return parity


def rs_encode(data):
    """Return the 544 codeword symbols in line order, highest degree first."""
    parity = rs_parity(data)
    return list(data) + parity[::-1]


def rs_syndromes(codeword):
    syndromes = []
    for i in range(PARITY_LENGTH):
        root = gf_pow(i)
        total = 0
        for symbol in codeword:
            total = gf_mul(total, root) ^ symbol
        syndromes.append(total)
    return syndromes


# PRBS-11 pattern generator

def prbs11(count):
    """Return the first count bits from the all-ones seed."""
    state = 0x7FF
    bits = []
    for _ in range(count):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        state = ((state << 1) | bit) & 0x7FF
        bits.append(bit)
    return bits


PRBS_BLOCK = prbs11(BLOCK_BITS)


def bits_to_value(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


def value_to_bits(value, width):
    return [(value >> position) & 1 for position in range(width)]


def pad_symbol(number):
    """Return pad symbol number (0 for the block's first pad symbol)."""
    start = number * SYMBOL_BITS
    return bits_to_value(PRBS_BLOCK[start:start + SYMBOL_BITS])


# Framer

class Framer:
    """Packs accepted words into blocks of 2,056 data symbols.

    Completed blocks collect in blocks. A block is finished as soon as its
    payload slots are full. When that happens at the end of a word without
    tlast, a later close finds no bits of the frame in the new block and sends
    a block of padding whose trailer is 0.
    """

    def __init__(self):
        self.blocks = []
        self.frame_open = False
        self._start_block()

    def _start_block(self):
        self.slots = []
        self.symbol = 0
        self.symbol_bits = 0
        self.words_ended = 0

    def _finish_block(self, trailer):
        self.blocks.append(self.slots + [trailer])
        self._start_block()

    def word(self, data, last=False):
        self.frame_open = True
        for position in range(WORD_BITS):
            if len(self.slots) == PAYLOAD_SLOTS:
                self._finish_block(NO_FRAME_END)
            self.symbol |= ((data >> position) & 1) << self.symbol_bits
            self.symbol_bits += 1
            if self.symbol_bits == SYMBOL_BITS:
                self.slots.append(self.symbol)
                self.symbol = 0
                self.symbol_bits = 0
        self.words_ended += 1
        if last:
            self.close()
        elif len(self.slots) == PAYLOAD_SLOTS:
            self._finish_block(NO_FRAME_END)

    def close(self):
        if not self.frame_open:
            return

        # Flush the part symbol with zero bits
        if self.symbol_bits:
            self.slots.append(self.symbol)

        # Fill the rest with pad symbols
        number = 0
        while len(self.slots) < PAYLOAD_SLOTS:
            self.slots.append(pad_symbol(number))
            number += 1

        self._finish_block(self.words_ended)
        self.frame_open = False


def frame_blocks(events):
    """Return the blocks for a list of events.

    An event is (data, last) for an accepted word or None for a close request.
    """
    framer = Framer()
    for event in events:
        if event is None:
            framer.close()
        else:
            framer.word(*event)
    return framer.blocks


def symbols_to_bits(symbols):
    bits = []
    for symbol in symbols:
        bits.extend(value_to_bits(symbol, SYMBOL_BITS))
    return bits


def deframe(blocks):
    """Return the words (data, last) that a sequence of blocks carries.

    Raises ValueError on a malformed trailer or wrong padding.
    """
    words = []
    frame_bits = []
    for number, block in enumerate(blocks):
        if len(block) != BLOCK_DATA_SYMBOLS:
            raise ValueError(f"block {number}: {len(block)} symbols")
        stream = symbols_to_bits(block[:PAYLOAD_SLOTS])
        trailer = block[PAYLOAD_SLOTS]

        # Take whole words from a block without a frame end
        if trailer == NO_FRAME_END:
            frame_bits.extend(stream)
            whole = len(frame_bits) // WORD_BITS * WORD_BITS
            for start in range(0, whole, WORD_BITS):
                words.append((bits_to_value(frame_bits[start:start + WORD_BITS]), False))
            frame_bits = frame_bits[whole:]
            continue

        # Take the frame's last words
        used = trailer * WORD_BITS - len(frame_bits)
        if not 0 <= used <= PAYLOAD_BITS:
            raise ValueError(f"block {number}: trailer {trailer} does not fit")
        if used == 0 and (frame_bits or not words or words[-1][1]):
            raise ValueError(f"block {number}: padding block without an open frame")
        if used == 0:
            words[-1] = (words[-1][0], True)
        frame_bits.extend(stream[:used])
        for start in range(0, len(frame_bits), WORD_BITS):
            data = bits_to_value(frame_bits[start:start + WORD_BITS])
            words.append((data, start + WORD_BITS == len(frame_bits)))
        frame_bits = []

        # Check the zero fill and the pad symbols
        first_pad = -(-used // SYMBOL_BITS)
        if any(stream[used:first_pad * SYMBOL_BITS]):
            raise ValueError(f"block {number}: nonzero fill after the frame's last bit")
        for slot in range(first_pad, PAYLOAD_SLOTS):
            if block[slot] != pad_symbol(slot - first_pad):
                raise ValueError(f"block {number}: slot {slot} is not pad symbol {slot - first_pad}")
    return words


# Interleaver

def block_codewords(block):
    """Return the four codewords of a block of 2,056 data symbols."""
    if len(block) != BLOCK_DATA_SYMBOLS:
        raise ValueError(f"block must be {BLOCK_DATA_SYMBOLS} symbols")
    return [rs_encode(block[start:start + DATA_LENGTH])
            for start in range(0, BLOCK_DATA_SYMBOLS, DATA_LENGTH)]


def interleave(codewords):
    return [codewords[c][k] for k in range(CODE_LENGTH) for c in range(CODEWORDS)]


def deinterleave(symbols):
    return [list(symbols[c::CODEWORDS]) for c in range(CODEWORDS)]


def sram_bank(pair, codeword):
    return 2 * pair + (codeword >> 1)


def sram_address(codeword, word):
    return SRAM_CODEWORD_STRIDE * (codeword & 1) + word


def sram_image(codewords, pair):
    """Return the (bank, address, data) writes of one block into a bank pair."""
    writes = []
    for c, codeword in enumerate(codewords):
        for word in range(SRAM_CODEWORD_WORDS):
            data = 0
            for j in range(SRAM_WORD_SYMBOLS):
                k = SRAM_WORD_SYMBOLS * word + j
                if k < CODE_LENGTH:
                    data |= codeword[k] << (SYMBOL_BITS * j)
            writes.append((sram_bank(pair, c), sram_address(c, word), data))
    return writes


def sram_read(memory, pair):
    """Return a block's RS symbols in line order, read group by group from memory.

    memory maps (bank, address) to a 64-bit word.
    """
    symbols = []
    for group in range(SRAM_CODEWORD_WORDS):
        held = [memory[(sram_bank(pair, c), sram_address(c, group))] for c in range(CODEWORDS)]
        for j in range(SRAM_WORD_SYMBOLS):
            if SRAM_WORD_SYMBOLS * group + j < CODE_LENGTH:
                for c in range(CODEWORDS):
                    symbols.append((held[c] >> (SYMBOL_BITS * j)) & (FIELD_SIZE - 1))
    return symbols


# Mapper

def gray_to_index(code):
    index = code
    shift = 1
    while code >> shift:
        index ^= code >> shift
        shift += 1
    return index


def index_to_gray(index):
    return index ^ (index >> 1)


def level(index):
    return 2 * index - 15


def bits_to_levels(bits):
    """Return level indices, four bits per line symbol, first bit to G bit 0."""
    return [gray_to_index(bits_to_value(bits[start:start + LINE_BITS]))
            for start in range(0, len(bits), LINE_BITS)]


def levels_to_bits(indices):
    bits = []
    for index in indices:
        bits.extend(value_to_bits(index_to_gray(index), LINE_BITS))
    return bits


def data_block_levels(block):
    """Return the 5,440 level indices of a data block."""
    return bits_to_levels(symbols_to_bits(interleave(block_codewords(block))))


def levels_to_rs_symbols(indices):
    bits = levels_to_bits(indices)
    return [bits_to_value(bits[start:start + SYMBOL_BITS])
            for start in range(0, len(bits), SYMBOL_BITS)]


def idle_block_levels():
    return bits_to_levels(PRBS_BLOCK)


def training_block_levels():
    return [15 if bit else 0 for bit in PRBS_BLOCK[:BLOCK_LINE_SYMBOLS]]


# Precoder

def wrap(value):
    """Reduce modulo 1,024 into -512 .. 511."""
    return (value + SYMBOL_MODULUS // 2) % SYMBOL_MODULUS - SYMBOL_MODULUS // 2


def rounded_feedback(total):
    """Return floor((S + 64) / 128), the feedback sum rounded half up to Q5.5."""
    return (total + 64) // 128


def precode(x, total):
    return wrap(32 * x - rounded_feedback(total))


def precode_bits(x, total):
    """Return bits 16..7 of (4096 x + 63 - S) modulo 2^17, as a signed value."""
    field = (4096 * x + 63 - total) % (1 << FEEDBACK_BITS)
    return wrap(field >> 7)


def recover(symbol, total):
    """Return x from an ACTIVE output Y and its feedback sum S."""
    scaled = wrap(symbol + rounded_feedback(total))
    if scaled % 32 or not -15 <= scaled // 32 <= 15 or (scaled // 32) % 2 == 0:
        raise ValueError(f"Y = {symbol} with S = {total} is not a precoded level")
    return scaled // 32


class Precoder:
    """Direct-form precoder with an exact feedback sum.

    history[k - 1] holds Y[n - k]. Both the transmitter and the receiver
    inverse use it, since they keep the same history.
    """

    def __init__(self, taps=None, length=TAPS):
        self.taps = [0] * length
        self.history = [0] * length
        if taps is not None:
            self.load(taps)

    def load(self, taps):
        if len(taps) != len(self.taps):
            raise ValueError(f"tap set must have {len(self.taps)} taps")
        for tap in taps:
            if not -128 <= tap <= 127:
                raise ValueError(f"tap {tap} is not Q1.7")
        self.taps = list(taps)

    def clear(self):
        self.history = [0] * len(self.taps)

    def feedback(self):
        return sum(tap * past for tap, past in zip(self.taps, self.history))

    def push(self, symbol):
        self.history = [symbol] + self.history[:-1]

    def step(self, state, index):
        """Return (Y, en) for one symbol of level index in the given state."""
        if state == ACTIVE:
            symbol = precode(level(index), self.feedback())
        elif state == TRAIN:
            symbol = 32 * level(index)
        elif state == SLEEP:
            symbol = 0
        else:
            raise ValueError(f"unknown state {state}")
        self.push(symbol)
        return symbol, int(state != SLEEP)

    def inverse(self, state, symbol):
        """Return the level index that produced Y, and take Y into the history."""
        if state == ACTIVE:
            x = recover(symbol, self.feedback())
        elif state == TRAIN:
            if symbol % 32:
                raise ValueError(f"TRAIN output {symbol} is not 32x")
            x = symbol // 32
        else:
            raise ValueError("a SLEEP symbol carries no level")
        self.push(symbol)
        return (x + 15) // 2


# Lane line

@dataclass
class LineBlock:
    """One block on a lane's line.

    data is the block's 2,056 data symbols for a data block, None for an idle
    block. taps is the set taken at this block's boundary (ACTIVE only), None
    to keep the set in effect.
    """

    state: int
    data: list = None
    taps: list = None


def line_block_levels(block):
    if block.state == SLEEP:
        return [0] * BLOCK_LINE_SYMBOLS
    if block.state == TRAIN:
        return training_block_levels()
    if block.data is None:
        return idle_block_levels()
    return data_block_levels(block.data)


def line_model(blocks, taps=None, length=TAPS):
    """Return the Y and en streams of a lane from reset, one entry per line symbol."""
    precoder = Precoder(taps, length)
    symbols = []
    enables = []
    previous = SLEEP
    for number, block in enumerate(blocks):
        if block.taps is not None:
            if block.state != ACTIVE:
                raise ValueError(f"block {number}: only an ACTIVE block takes a tap set")
            precoder.load(block.taps)

        # Clear the history on wake
        if previous == SLEEP and block.state != SLEEP:
            precoder.clear()

        for index in line_block_levels(block):
            symbol, enable = precoder.step(block.state, index)
            symbols.append(symbol)
            enables.append(enable)
        previous = block.state
    return symbols, enables


def line_inverse(blocks, symbols, taps=None, length=TAPS):
    """Return the level indices recovered from a lane's Y stream, None while asleep."""
    receiver = Precoder(taps, length)
    indices = []
    previous = SLEEP
    position = 0
    for block in blocks:
        if block.taps is not None:
            receiver.load(block.taps)
        if previous == SLEEP and block.state != SLEEP:
            receiver.clear()
        for symbol in symbols[position:position + BLOCK_LINE_SYMBOLS]:
            if block.state == SLEEP:
                receiver.push(symbol)
                indices.append(None)
            else:
                indices.append(receiver.inverse(block.state, symbol))
        position += BLOCK_LINE_SYMBOLS
        previous = block.state
    return indices
