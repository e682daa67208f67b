#!/usr/bin/env python3
"""Pollux-THP model self-test."""

import argparse
import pathlib
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import pollux_model as model

# First 32 bits of PRBS-11 from the all-ones seed, bit 0 first
PRBS_FIRST_BITS = "00000000011000000011110000011001"

# Words in a frame that ends exactly at the end of slot 2,054 (16 blocks)
WORDS_TO_SLOT_2054 = 16 * model.PAYLOAD_BITS // model.WORD_BITS


def random_data(generator, count):
    return [generator.randrange(model.FIELD_SIZE) for _ in range(count)]


def random_words(generator, count, last=True):
    words = [(generator.getrandbits(32), False) for _ in range(count)]
    if last and words:
        words[-1] = (words[-1][0], True)
    return words


def expected_words(events):
    """Return the words a receiver sees, with last on every frame's final word."""
    words = []
    frame_open = False
    for event in events:
        if event is None:
            if frame_open:
                words[-1] = (words[-1][0], True)
            frame_open = False
        else:
            words.append(event)
            frame_open = not event[1]
    return words


def expected_trailers(word_count):
    blocks = -(-word_count * model.WORD_BITS // model.PAYLOAD_BITS)
    before = (blocks - 1) * model.PAYLOAD_BITS // model.WORD_BITS
    return [model.NO_FRAME_END] * (blocks - 1) + [word_count - before]


def check_field(inject):
    exp = list(model.GF_EXP)
    if inject:
        exp[5] = exp[6]
    assert sorted(exp[:model.FIELD_ORDER]) == list(range(1, model.FIELD_SIZE)), \
        "alpha is not primitive"
    assert all(model.GF_LOG[exp[power]] == power for power in range(model.FIELD_ORDER)), \
        "log does not invert exp"

    # Check the generator's roots and degree
    generator = list(model.RS_GENERATOR)
    assert len(generator) == model.PARITY_LENGTH + 1 and generator[-1] == 1, "generator not monic of degree 30"
    for i in range(model.PARITY_LENGTH):
        root = model.gf_pow(i)
        total = 0
        for coefficient in reversed(generator):
            total = model.gf_mul(total, root) ^ coefficient
        assert total == 0, f"alpha^{i} is not a root of g(x)"
    return "1,023 nonzero elements, g(x) monic with roots alpha^0..alpha^29"


def check_syndromes(inject):
    generator = random.Random(11)
    messages = [[0] * model.DATA_LENGTH, [model.FIELD_SIZE - 1] * model.DATA_LENGTH]
    messages += [random_data(generator, model.DATA_LENGTH) for _ in range(8)]
    for number, data in enumerate(messages):
        codeword = model.rs_encode(data)
        assert codeword[:model.DATA_LENGTH] == data, "encoder is not systematic"
        if inject and number == 4:
            codeword[300] ^= 1
        syndromes = model.rs_syndromes(codeword)
        assert not any(syndromes), f"codeword {number} has nonzero syndromes {syndromes[:4]}"
    return f"{len(messages)} codewords, all 30 syndromes zero"


def check_prbs(inject):
    bits = model.prbs11(4200)
    if inject:
        bits[17] ^= 1
    written = "".join(str(bit) for bit in bits[:32])
    assert written == PRBS_FIRST_BITS, f"first bits {written}"
    assert bits[2047:4094] == bits[:2047] and bits[:2047].count(1) == 1024, "period is not 2,047"
    assert model.PRBS_BLOCK[:4200] == model.prbs11(4200), "block pattern differs from the generator"

    # Check the longest runs of one level
    def longest(values):
        best = run = 1
        for before, after in zip(values, values[1:]):
            run = run + 1 if before == after else 1
            best = max(best, run)
        return best
    assert longest(model.idle_block_levels()) == 3, "idle block run is not 3"
    assert longest(model.training_block_levels()) == 11, "training block run is not 11"
    assert model.pad_symbol(0) == 0x200, "first pad symbol"
    return "first 32 bits known, period 2,047, runs 3 (idle) and 11 (training)"


def check_gray(inject):
    indices = list(range(16))
    codes = [model.index_to_gray(index) for index in indices]
    if inject:
        codes[7], codes[8] = codes[8], codes[7]
    for index, code in zip(indices, codes):
        assert model.gray_to_index(code) == index, f"index {index} maps back to {model.gray_to_index(code)}"
    for a, b in zip(codes, codes[1:]):
        assert bin(a ^ b).count("1") == 1, "adjacent levels differ in more than one bit"
    assert [model.level(index) for index in (0, 7, 8, 15)] == [-15, -1, 1, 15], "level scale"

    # Round-trip a data block through the mapper
    generator = random.Random(12)
    symbols = random_data(generator, model.BLOCK_RS_SYMBOLS)
    indices = model.bits_to_levels(model.symbols_to_bits(symbols))
    assert len(indices) == model.BLOCK_LINE_SYMBOLS, "block is not 5,440 line symbols"
    assert model.levels_to_rs_symbols(indices) == symbols, "mapper round trip"
    return "16 levels, one bit between neighbours, 5,440-symbol round trip"


def check_framer(inject):
    generator = random.Random(13)
    cases = []

    # Collect the frame-end cases
    short = random_words(generator, 100)
    cases.append(("tlast mid-block", short, [100]))
    exact = random_words(generator, WORDS_TO_SLOT_2054)
    cases.append(("tlast at slot 2,054", exact + random_words(generator, 7), [643, 7]))
    open_exact = [(data, False) for data, _ in exact]
    cases.append(("close at slot 2,054", open_exact + [None], [model.NO_FRAME_END, 0]))
    cases.append(("words past slot 2,054", open_exact + random_words(generator, 5),
                  [model.NO_FRAME_END, 5]))
    cases.append(("close with nothing open", [None, None] + short + [None], [100]))
    straddle = random_words(generator, 643)
    cases.append(("word straddling blocks", straddle, [model.NO_FRAME_END, 1]))
    request = random_words(generator, 1500, last=False) + [None, None]
    cases.append(("close request mid-frame", request, expected_trailers(1500)))

    # Add random frames with random closes
    events = []
    for _ in range(12):
        count = generator.choice([1, 2, 5, 31, 32, 33, 642, 643, 644, 1284, 1285, generator.randrange(1, 3000)])
        frame = random_words(generator, count, last=generator.random() < 0.6)
        if not frame[-1][1]:
            frame.append(None)
        if generator.random() < 0.3:
            frame.append(None)
        events += frame
    cases.append(("random frames", events, None))

    total_blocks = 0
    for name, events, trailers in cases:
        blocks = model.frame_blocks(events)
        if inject and name == "word straddling blocks":
            blocks[1][0] ^= 4
        assert all(len(block) == model.BLOCK_DATA_SYMBOLS for block in blocks), f"{name}: block size"
        frame_trailers = [block[model.PAYLOAD_SLOTS] for block in blocks]
        if trailers is not None:
            assert frame_trailers[-len(trailers):] == trailers, f"{name}: trailers {frame_trailers[-3:]}"
        assert model.deframe(blocks) == expected_words(events), f"{name}: round trip differs"
        total_blocks += len(blocks)

    # Check trailers against the closed form
    for count in (1, 642, 643, 644, 2000, 3854, WORDS_TO_SLOT_2054):
        frame = random_words(generator, count)
        trailers = [block[model.PAYLOAD_SLOTS] for block in model.frame_blocks(frame)]
        assert trailers == expected_trailers(count), f"trailers for {count} words"

    # Check the padding layout after a whole and a part symbol
    block = model.frame_blocks(short)[0]
    assert block[320:322] == [model.pad_symbol(0), model.pad_symbol(1)], "padding after 100 words"
    block = model.frame_blocks(random_words(generator, 101))[0]
    assert block[323] >> 2 == 0 and block[324] == model.pad_symbol(0), "padding after 101 words"
    assert block[model.PAYLOAD_SLOTS - 1] == model.pad_symbol(model.PAYLOAD_SLOTS - 325), "last pad symbol"
    assert model.frame_blocks(exact)[-1][model.PAYLOAD_SLOTS - 1] == model.bits_to_value(
        [(exact[-1][0] >> position) & 1 for position in range(22, 32)]), "slot 2,054 holds the last bits"
    return f"{len(cases)} cases, {total_blocks} blocks, trailers and padding as specified"


def check_precoder_identity(inject):
    generator = random.Random(14)
    totals = [0, 63, 64, 65, -64, -65, 127, 128, -128, (1 << 16) - 1, 1 << 16, -(1 << 16),
              (1 << 17) + 64, -(1 << 17) - 64, (1 << 40) + 63, -(1 << 40) + 64]
    totals += [generator.randrange(-(1 << 21), 1 << 21) for _ in range(20000)]
    totals += [generator.randrange(-(1 << 80), 1 << 80) for _ in range(2000)]
    totals += [128 * generator.randrange(-1 << 30, 1 << 30) + 64 for _ in range(500)]
    for total in totals:
        x = model.level(generator.randrange(16))
        bits_form = model.precode_bits(x, total + (1 if inject else 0))
        assert bits_form == model.precode(x, total), f"S = {total}, x = {x}"
        assert -512 <= bits_form <= 511
    return f"{len(totals)} sums up to 2^80, bit form equals floor form"


def check_inverse(inject):
    generator = random.Random(15)
    recovered = 0
    for trial in range(6):
        taps = [generator.randrange(-128, 128) for _ in range(model.TAPS)]
        transmitter = model.Precoder(taps)
        receiver = model.Precoder(taps)
        for n in range(3000):
            index = generator.randrange(16)
            symbol, enable = transmitter.step(model.ACTIVE, index)
            assert enable == 1 and -512 <= symbol <= 511, "output range"
            if inject and trial == 3 and n == 1000:
                symbol = model.wrap(symbol + 1)
            try:
                found = receiver.inverse(model.ACTIVE, symbol)
            except ValueError as error:
                raise AssertionError(f"trial {trial}, symbol {n}: {error}")
            assert found == index, f"trial {trial}, symbol {n}: {found} for {index}"
            recovered += 1
    return f"{recovered} symbols over 6 random tap sets recovered exactly"


def check_interleaver(inject):
    codewords = [[1000 * c + k for k in range(model.CODE_LENGTH)] for c in range(model.CODEWORDS)]
    order = model.interleave(codewords)
    if inject:
        order[9], order[10] = order[10], order[9]
    assert len(order) == model.BLOCK_RS_SYMBOLS
    for position, symbol in enumerate(order):
        assert symbol == 1000 * (position % 4) + position // 4, f"position {position} holds {symbol}"
    assert model.deinterleave(order) == codewords, "deinterleave"

    # Check the memory layout with field symbols
    generator = random.Random(16)
    codewords = model.block_codewords(random_data(generator, model.BLOCK_DATA_SYMBOLS))
    for pair in (0, 1):
        writes = model.sram_image(codewords, pair)
        assert len(writes) == 4 * 91, "writes per block"
        memory = {(bank, address): data for bank, address, data in writes}
        assert len(memory) == len(writes), "two writes to one word"
        assert {bank for bank, _, _ in writes} == {2 * pair, 2 * pair + 1}, "banks of the pair"
        assert all(data >> 60 == 0 for _, _, data in writes), "spare bits are not zero"
        assert memory[(2 * pair, 90)] >> 40 == 0 and memory[(2 * pair + 1, 218)] >> 40 == 0, \
            "word 90 spare slots are not zero"
        assert memory[(2 * pair + 1, 128)] & 0x3FF == codewords[3][0], "codeword 3 symbol 0"
        assert model.sram_read(memory, pair) == model.interleave(codewords), "read order"
    return "order cw0[k]..cw3[k], 364 words per block, read back in order"


def check_line(inject):
    generator = random.Random(17)

    # Build three frames of traffic
    events = random_words(generator, 700) + random_words(generator, 1000, last=False) + [None]
    events += random_words(generator, 100)
    data_blocks = model.frame_blocks(events)
    assert len(data_blocks) == 5

    taps_a = [generator.randrange(-128, 128) for _ in range(model.TAPS)]
    taps_b = [generator.randrange(-128, 128) for _ in range(model.TAPS)]
    blocks = [
        model.LineBlock(model.SLEEP),
        model.LineBlock(model.TRAIN),
        model.LineBlock(model.ACTIVE, None, taps_a),
        model.LineBlock(model.ACTIVE, data_blocks[0]),
        model.LineBlock(model.ACTIVE, data_blocks[1], taps_b),
        model.LineBlock(model.TRAIN),
        model.LineBlock(model.ACTIVE, data_blocks[2]),
        model.LineBlock(model.SLEEP),
        model.LineBlock(model.ACTIVE, None, taps_a),
        model.LineBlock(model.ACTIVE, data_blocks[3]),
        model.LineBlock(model.ACTIVE, data_blocks[4], taps_b),
    ]
    symbols, enables = model.line_model(blocks)
    size = model.BLOCK_LINE_SYMBOLS
    assert len(symbols) == len(enables) == size * len(blocks), "line length"
    if inject:
        symbols[4 * size + 17] ^= 1

    # Check the quiet and training blocks
    for number, block in enumerate(blocks):
        span = slice(number * size, (number + 1) * size)
        assert set(enables[span]) == {int(block.state != model.SLEEP)}, f"block {number}: en"
        if block.state == model.SLEEP:
            assert not any(symbols[span]), f"block {number}: SLEEP output"
        if block.state == model.TRAIN:
            assert symbols[span] == [32 * model.level(index) for index in model.training_block_levels()], \
                f"block {number}: TRAIN output"

    # Recover the data through the receiver chain
    try:
        indices = model.line_inverse(blocks, symbols)
    except ValueError as error:
        raise AssertionError(str(error))
    received = []
    for number, block in enumerate(blocks):
        span = indices[number * size:(number + 1) * size]
        assert span == model.line_block_levels(block) or block.state == model.SLEEP, \
            f"block {number}: levels differ"
        if block.data is not None:
            codewords = model.deinterleave(model.levels_to_rs_symbols(span))
            assert not any(any(model.rs_syndromes(codeword)) for codeword in codewords), \
                f"block {number}: syndromes"
            received.append([symbol for codeword in codewords for symbol in codeword[:model.DATA_LENGTH]])
    assert model.deframe(received) == expected_words(events), "words differ after the line"
    return f"{len(blocks)} blocks with sleep, training and two tap swaps, words recovered"


def check_registers(inject):
    identity = model.constant_register(model.ADDRESS_ID, 20)
    revision = model.constant_register(model.ADDRESS_REVISION, 20)
    if inject:
        revision ^= 1
    assert identity == 0x5448_0114, f"ID reads {identity:08x}"
    assert model.constant_register(0x0004, 20) is None, "CTRL is not a constant"

    # Compare the metal revision with the value that the RTL wires
    source = (pathlib.Path(__file__).resolve().parent.parent / "rtl" / "thp_regs.sv").read_text()
    found = re.search(r"thp_metal_revision\s*#\(\s*\.WIDTH\((\d+)\),\s*\.VALUE\((\d+)'h([0-9A-Fa-f]+)\)", source)
    assert found, "no metal revision in rtl/thp_regs.sv"
    assert int(found.group(1)) == model.METAL_REVISION_BITS, "metal revision width"
    assert int(found.group(3), 16) == revision, f"REVISION reads {revision:x}, the RTL wires {found.group(3)}"
    return f"ID {identity:08x}, REVISION {revision:08x} as the RTL wires it"


CHECKS = [
    ("field", check_field),
    ("syndromes", check_syndromes),
    ("prbs", check_prbs),
    ("gray", check_gray),
    ("framer", check_framer),
    ("precoder_identity", check_precoder_identity),
    ("inverse", check_inverse),
    ("interleaver", check_interleaver),
    ("line", check_line),
    ("registers", check_registers),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=[name for name, _ in CHECKS],
                        help="corrupt the input of one check, which must then fail")
    arguments = parser.parse_args()

    failures = []
    for name, check in CHECKS:
        print(f"{name:18s} ...", end=" ", flush=True)
        try:
            summary = check(arguments.inject == name)
        except Exception as error:
            print(f"FAILED: {type(error).__name__}: {error}")
            failures.append(name)
        else:
            print(f"ok, {summary}")

    if failures:
        print(f"FAIL: {len(failures)} of {len(CHECKS)} checks failed ({', '.join(failures)})")
        return 1
    print(f"PASS: {len(CHECKS)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
