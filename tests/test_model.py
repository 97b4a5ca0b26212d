#!/usr/bin/env python3
# Reference model self-check

import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import stc_model as model

failures = []


def check(name, condition, detail=""):
    print("%-4s %s%s" % ("ok" if condition else "FAIL", name, (": " + detail) if detail else ""))
    if not condition:
        failures.append(name)


def check_columns():
    check("col() has 128 distinct columns", sorted(model.COLUMN_TABLE) == list(range(128)))
    wrong = [i for i in range(127) if model.pos(model.col(i)) != i]
    check("pos() inverts col()", not wrong, "positions %s" % wrong[:8] if wrong else "")


def check_encoder():
    rng = random.Random(7)
    blocks = model.encode_stream(4, rng)
    previous = [[0] * model.COLUMNS for _ in range(model.ROWS)]
    bad = []
    for j, block in enumerate(blocks, start=1):
        for r in range(model.ROWS):
            bits = model.codeword_bits(previous, block, r)
            if model.syndrome_and_parity([bit << 3 for bit in bits]) != (0, 0):
                bad.append((j, r))
        previous = block
    check("encoder codewords have zero syndrome and even parity", not bad,
          "codewords %s" % bad[:4] if bad else "")


def check_single_error():
    rng = random.Random(8)
    bits = model.encode_row([rng.getrandbits(1) for _ in range(120)])
    bad = []
    for error in list(range(0, 128, 9)) + [120, 126, 127]:
        for list_size in model.LIST_SIZES:
            values = [bit << 3 | 4 for bit in bits]
            values[error] = (values[error] ^ model.SIGN) & model.SIGN | 1
            new_values, flips, written = model.decode_codeword(values, list_size)
            if [value >> 3 for value in new_values] != bits or flips != 1 or not written:
                bad.append((error, list_size))
    check("one error is corrected", not bad, "position, LIST_SIZE %s" % bad[:4] if bad else "")


def check_restart():
    rng = random.Random(9)
    sigma = model.noise_sigma(4.75)
    streams = []
    for count in (3, 9):
        sent = model.encode_stream(count, rng)
        streams.append([model.channel_block(block, sigma, 1.0, rng) for block in sent])

    both = model.run_streams(streams)
    first = model.run_streams(streams[:1])
    second = model.run_streams(streams[1:])
    check("two streams give the output of two separate runs",
          both.output == first.output + second.output)
    check("two streams give the counters of two separate runs",
          both.counters.corrected == [a + b for a, b in zip(first.counters.corrected,
                                                             second.counters.corrected)])
    check("two streams count every block in and out",
          (both.counters.blocks_in, both.counters.blocks_out) == (12, 12))

    check("second stream runs the phases and pairs of a fresh start",
          both.trace[len(first.trace):] == second.trace)


def check_decoder_vectors():
    for list_size in model.LIST_SIZES:
        path = REPOSITORY / "tests" / "cases" / ("decoder_cw_L%d.hex" % list_size)
        lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
        bad = 0
        for line in lines[:300]:
            given, expected, flips = line.split()
            new_values, count, _ = model.decode_codeword(model.hex_to_values(given), list_size)
            if model.values_to_hex(new_values) != expected or count != int(flips, 16):
                bad += 1
        check("%s matches the model" % path.name, lines and not bad,
              "%d of %d lines differ" % (bad, min(len(lines), 300)) if bad else "")


for step in (check_columns, check_encoder, check_single_error, check_restart,
             check_decoder_vectors):
    print("running %s" % step.__name__)
    step()

if failures:
    print("%d checks failed" % len(failures))
    sys.exit(1)
print("all checks passed")
