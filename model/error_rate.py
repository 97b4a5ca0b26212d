#!/usr/bin/env python3
# Decoded error rate of both revisions

import argparse
import csv
import math
import multiprocessing
import random
import sys
import time
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import stc_model as model

WORKLOAD_SEED = 101
WORKLOAD_BLOCKS = 24
WORKLOAD_EBN0 = 4.5
SCALE = 1.0
CONFIDENCE = 0.95
BOOTSTRAP_SAMPLES = 4000
BOOTSTRAP_SEED = 1

# The first and last blocks of a stream see its start and its flush
MIDDLE_MARGIN = 3

# Counts kept per block, for the payload columns and for the whole hd_ row
FIELDS = ("base", "eco", "base_only", "eco_only")
WIDTHS = {"payload": model.PAYLOAD_COLUMNS, "row": model.COLUMNS}


# Channel streams

def channel_stream(count, ebn0_db, scale, rng):
    sent = model.encode_stream(count, rng)
    sigma = model.noise_sigma(ebn0_db)
    return sent, [model.channel_block(block, sigma, scale, rng) for block in sent]


def stream_seed(seed, ebn0_db, stream):
    # A string seed is hashed the same way in every process and Python run.
    return "%d/%.3f/%d" % (seed, ebn0_db, stream)


def block_counts(sent, base, eco):
    counts = {}
    for name, width in WIDTHS.items():
        base_wrong = eco_wrong = base_only = eco_only = 0
        for sent_row, base_row, eco_row in zip(sent, base, eco):
            for bit, base_bit, eco_bit in zip(sent_row[:width], base_row[:width], eco_row[:width]):
                base_error = base_bit != bit
                eco_error = eco_bit != bit
                base_wrong += base_error
                eco_wrong += eco_error
                base_only += base_error and not eco_error
                eco_only += eco_error and not base_error
        counts[name] = (base_wrong, eco_wrong, base_only, eco_only)
    return counts


def decode_both(received, list_size):
    outputs = []
    for eco in (False, True):
        window = model.run_streams([received], list_size, eco)
        if window.counters.blocks_out != len(received):
            raise RuntimeError("%d blocks in, %d out" % (len(received), window.counters.blocks_out))
        outputs.append(window.output)
    return outputs


def run_stream(task):
    point, stream, ebn0_db, blocks, seed, list_size = task
    rng = random.Random(stream_seed(seed, ebn0_db, stream))
    sent, received = channel_stream(blocks, ebn0_db, SCALE, rng)
    base, eco = decode_both(received, list_size)
    channel = [model.bit_errors([block], [model.hard_decisions(values)])
               for block, values in zip(sent, received)]
    rows = [block_counts(*group) for group in zip(sent, base, eco)]
    return point, stream, channel, rows


# Workload case against the committed expectations

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def check_workload(cases, list_size):
    rng = random.Random(WORKLOAD_SEED)
    sent, received = channel_stream(WORKLOAD_BLOCKS, WORKLOAD_EBN0, SCALE, rng)
    beats = [beat for block in received for beat in model.llr_beats(block)]
    if beats != read_hex(cases / "workload_llr.hex"):
        print("workload check: FAIL, llr_data beats differ from workload_llr.hex")
        return False
    passed = True
    for name, output in zip(("base", "ECO"), decode_both(received, list_size)):
        suffix = "_eco" if name == "ECO" else ""
        expected = read_hex(cases / ("workload_hd%s.hex" % suffix))
        got = [beat for block in output for beat in model.hd_beats(block)]
        differing = sum(a != b for a, b in zip(got, expected)) + abs(len(got) - len(expected))
        print("workload check: %-4s %d hd_data beats, %d differ from workload_hd%s.hex, "
              "%d bit errors on hd_"
              % (name, len(got), differing, suffix, model.bit_errors(sent, output)))
        passed &= differing == 0
    return passed


# Intervals

def beta_continued_fraction(a, b, x):
    tiny = 1e-300
    c = 1.0
    d = 1.0 - (a + b) * x / (a + 1.0)
    d = 1.0 / (d if abs(d) > tiny else tiny)
    h = d
    for m in range(1, 100000):
        m2 = 2 * m
        term = m * (b - m) * x / ((a + m2 - 1.0) * (a + m2))
        d = 1.0 + term * d
        d = 1.0 / (d if abs(d) > tiny else tiny)
        c = 1.0 + term / c
        c = c if abs(c) > tiny else tiny
        h *= d * c
        term = -(a + m) * (a + b + m) * x / ((a + m2) * (a + m2 + 1.0))
        d = 1.0 + term * d
        d = 1.0 / (d if abs(d) > tiny else tiny)
        c = 1.0 + term / c
        c = c if abs(c) > tiny else tiny
        step = d * c
        h *= step
        if abs(step - 1.0) < 1e-14:
            return h
    raise RuntimeError("incomplete beta did not converge for a=%g b=%g x=%g" % (a, b, x))


def beta_cdf(x, a, b):
    if x <= 0.0:
        return 0.0
    if x >= 1.0:
        return 1.0
    log_front = (math.lgamma(a + b) - math.lgamma(a) - math.lgamma(b)
                 + a * math.log(x) + b * math.log1p(-x))
    if x < (a + 1.0) / (a + b + 2.0):
        return math.exp(log_front) * beta_continued_fraction(a, b, x) / a
    return 1.0 - math.exp(log_front) * beta_continued_fraction(b, a, 1.0 - x) / b


def beta_quantile(q, a, b):
    low, high = 0.0, 1.0
    for _ in range(200):
        middle = 0.5 * (low + high)
        if beta_cdf(middle, a, b) < q:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def clopper_pearson(errors, trials):
    alpha = 1.0 - CONFIDENCE
    low = 0.0 if errors == 0 else beta_quantile(alpha / 2, errors, trials - errors + 1)
    high = 1.0 if errors == trials else beta_quantile(1 - alpha / 2, errors + 1, trials - errors)
    return low, high


def wilson(errors, trials):
    z = 1.959963984540054
    p = errors / trials
    centre = (p + z * z / (2 * trials)) / (1 + z * z / trials)
    half = z * math.sqrt(p * (1 - p) / trials + z * z / (4 * trials * trials)) / (1 + z * z / trials)
    return max(0.0, centre - half), min(1.0, centre + half)


def paired_interval(base_only, eco_only, trials):
    # Exact McNemar interval: the ECO-only share of the discordant bits is
    # binomial given their count, and the difference is (2 share - 1) m / n.
    discordant = base_only + eco_only
    if discordant == 0:
        return 0.0, 0.0
    low, high = clopper_pearson(eco_only, discordant)
    return (2 * low - 1) * discordant / trials, (2 * high - 1) * discordant / trials


def bootstrap(units, bits_per_unit, generator):
    """Percentile intervals of base, ECO and ECO - base, resampling whole units."""
    count = units.shape[0]

    # Draw the samples in groups to keep the index array near 10 million entries
    group = max(1, min(BOOTSTRAP_SAMPLES, 10_000_000 // count))
    totals = []
    for first in range(0, BOOTSTRAP_SAMPLES, group):
        picks = generator.integers(0, count, size=(min(group, BOOTSTRAP_SAMPLES - first), count))
        totals.append(units[picks].sum(axis=1))
    totals = numpy.concatenate(totals) / (count * bits_per_unit)
    rates = [totals[:, 0], totals[:, 1], totals[:, 1] - totals[:, 0]]
    alpha = 1.0 - CONFIDENCE
    return [tuple(numpy.quantile(rate, [alpha / 2, 1 - alpha / 2])) for rate in rates]


# Tables

def summarize(units, block_bits):
    """Counts and intervals of one point from an array of streams x blocks x FIELDS."""
    streams, blocks_per_stream = units.shape[:2]
    rows = units.reshape(-1, units.shape[2])
    trials = rows.shape[0] * block_bits
    base, eco, base_only, eco_only = (int(value) for value in rows.sum(axis=0))
    stream_totals = units.sum(axis=1)
    generator = numpy.random.default_rng(BOOTSTRAP_SEED)
    stream_intervals = bootstrap(stream_totals, blocks_per_stream * block_bits, generator)
    block_intervals = bootstrap(rows, block_bits, generator)
    return {
        "blocks": rows.shape[0], "bits": trials, "base": base, "eco": eco,
        "base_only": base_only, "eco_only": eco_only,
        "base_cp": clopper_pearson(base, trials), "eco_cp": clopper_pearson(eco, trials),
        "base_wilson": wilson(base, trials), "eco_wilson": wilson(eco, trials),
        "paired": paired_interval(base_only, eco_only, trials),
        "base_stream": stream_intervals[0], "eco_stream": stream_intervals[1],
        "difference_stream": stream_intervals[2],
        "base_block": block_intervals[0], "eco_block": block_intervals[1],
        "difference_block": block_intervals[2],
        "discordant_blocks": int(((rows[:, 2] + rows[:, 3]) > 0).sum()),
        "discordant_streams": int(((stream_totals[:, 2] + stream_totals[:, 3]) > 0).sum()),
    }


def rate(value):
    return "%.2e" % value if value else "0"


def span(interval):
    return "%s to %s" % (rate(interval[0]), rate(interval[1]))


def signed_span(interval):
    return "%+.2e to %+.2e" % interval


def rst_table(header, lines):
    widths = [max(len(cell) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip()
             for line in lines]
    return "\n".join(text + [rule]) + "\n"


def tables(summaries, channel):
    revision_lines = []
    difference_lines = []
    for ebn0_db, summary in summaries:
        bits = summary["bits"]
        revision_lines.append([
            "%.2f" % ebn0_db, "%d" % summary["blocks"], "{:,}".format(bits),
            rate(channel[ebn0_db]),
            "%d" % summary["base"], rate(summary["base"] / bits), span(summary["base_cp"]),
            span(summary["base_stream"]),
            "%d" % summary["eco"], rate(summary["eco"] / bits), span(summary["eco_cp"]),
            span(summary["eco_stream"])])
        difference_lines.append([
            "%.2f" % ebn0_db, "%d" % summary["base_only"], "%d" % summary["eco_only"],
            "%d" % (summary["base_only"] + summary["eco_only"]),
            "%d / %d" % (summary["discordant_blocks"], summary["blocks"]),
            "%+.2e" % ((summary["eco"] - summary["base"]) / bits),
            signed_span(summary["paired"]), signed_span(summary["difference_stream"])])
    revision_header = ["Eb/N0 (dB)", "blocks", "bits", "channel BER",
                       "base errors", "base BER", "base 95% per bit", "base 95% per stream",
                       "ECO errors", "ECO BER", "ECO 95% per bit", "ECO 95% per stream"]
    difference_header = ["Eb/N0 (dB)", "base only", "ECO only", "discordant",
                         "blocks with any", "ECO - base", "paired 95% per bit",
                         "paired 95% per stream"]
    return rst_table(revision_header, revision_lines), rst_table(difference_header, difference_lines)


# Run

def parse_list(text, kind):
    return [kind(item) for item in text.split(",") if item]


def main():
    parser = argparse.ArgumentParser(description="Decoded bit error rate of the base and the ECO "
                                     "revision on the same channel values.")
    parser.add_argument("--ebn0", type=lambda text: parse_list(text, float),
                        default=[4.0, 4.25, 4.5, 4.75, 5.0, 5.25, 5.5],
                        help="comma-separated Eb/N0 points in dB")
    parser.add_argument("--blocks", type=lambda text: parse_list(text, int), default=[480],
                        help="blocks of each point, one value for all or one per point "
                             "(rounded up to whole streams)")
    parser.add_argument("--stream-blocks", type=int, default=WORKLOAD_BLOCKS,
                        help="blocks of each stream, every stream ending with a flush")
    parser.add_argument("--seed", type=int, default=1, help="seed of the channel streams")
    parser.add_argument("--processes", type=int, default=4, help="worker processes")
    parser.add_argument("--list-size", type=int, default=8, choices=model.LIST_SIZES)
    parser.add_argument("--cases", type=Path, default=REPOSITORY / "tests" / "cases",
                        help="folder with the committed workload case")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "error_rate",
                        help="folder for the table and the block records")
    arguments = parser.parse_args()

    if len(arguments.blocks) == 1:
        arguments.blocks *= len(arguments.ebn0)
    if len(arguments.blocks) != len(arguments.ebn0):
        parser.error("--blocks needs one value or one per Eb/N0 point")
    arguments.out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Check the stream path on the workload case
    if not check_workload(arguments.cases, arguments.list_size):
        print("error: the workload case does not match %s" % arguments.cases)
        return 1

    # Queue every stream of every point
    streams_of = [math.ceil(blocks / arguments.stream_blocks) for blocks in arguments.blocks]
    tasks = [(point, stream, ebn0_db, arguments.stream_blocks, arguments.seed, arguments.list_size)
             for point, ebn0_db in enumerate(arguments.ebn0)
             for stream in range(streams_of[point])]
    print("%d points, %d streams of %d blocks, %d processes"
          % (len(arguments.ebn0), len(tasks), arguments.stream_blocks, arguments.processes))

    # Decode in parallel
    results = {}
    done = [0] * len(arguments.ebn0)
    running = [[0, 0, 0, 0] for _ in arguments.ebn0]
    with multiprocessing.Pool(arguments.processes) as pool:
        for point, stream, channel, rows in pool.imap_unordered(run_stream, tasks):
            results[point, stream] = (channel, rows)
            done[point] += 1
            for row in rows:
                running[point] = [a + b for a, b in zip(running[point], row["payload"])]
            finished = sum(done)
            if done[point] == streams_of[point] or done[point] % 25 == 0:
                elapsed = time.time() - start
                print("  %.2f dB: %d of %d streams, payload errors base %d ECO %d, "
                      "discordant %d (%d base only); %d of %d streams in %.0f s, %.0f s left"
                      % (arguments.ebn0[point], done[point], streams_of[point], running[point][0],
                         running[point][1], running[point][2] + running[point][3],
                         running[point][2], finished, len(tasks), elapsed,
                         elapsed / finished * (len(tasks) - finished)), flush=True)

    # Write the block records
    records = arguments.out / "blocks.csv"
    with open(records, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["ebn0_db", "stream", "block", "channel_errors"]
                        + ["%s_%s" % (kind, field) for kind in WIDTHS for field in FIELDS])
        for point, ebn0_db in enumerate(arguments.ebn0):
            for stream in range(streams_of[point]):
                channel, rows = results[point, stream]
                for block, (errors, row) in enumerate(zip(channel, rows), start=1):
                    writer.writerow(["%.3f" % ebn0_db, stream, block, errors]
                                    + [value for kind in WIDTHS for value in row[kind]])

    # Summarize each point
    middle = range(MIDDLE_MARGIN, arguments.stream_blocks - MIDDLE_MARGIN)
    sections = [("payload", range(arguments.stream_blocks), "Payload bits (hd_data bits 55 to 0), "
                 "every block"),
                ("payload", middle, "Payload bits, blocks B(%d) to B(%d) of each stream"
                 % (middle.start + 1, middle.stop)),
                ("row", range(arguments.stream_blocks), "Every hd_data bit (bits 63 to 0), "
                 "every block")]
    output = []
    for kind, positions, title in sections:
        if not positions:
            continue
        summaries = []
        channel = {}
        for point, ebn0_db in enumerate(arguments.ebn0):
            streams = [results[point, stream] for stream in range(streams_of[point])]
            units = numpy.array([[[row[kind][i] for i in range(len(FIELDS))]
                                  for row in stream_rows] for _, stream_rows in streams],
                                dtype=numpy.int64)[:, list(positions), :]
            errors = sum(channel_errors[i] for channel_errors, _ in streams for i in positions)
            channel[ebn0_db] = errors / (units.shape[0] * units.shape[1] * model.ROWS * model.COLUMNS)
            summaries.append((ebn0_db, summarize(units, model.ROWS * WIDTHS[kind])))
        revisions, differences = tables(summaries, channel)
        output += [title, "", revisions, differences]
        for ebn0_db, summary in summaries:
            output.append("%.2f dB: Wilson base %s, ECO %s; block bootstrap base %s, ECO %s, "
                          "ECO - base %s; discordant streams %d"
                          % (ebn0_db, span(summary["base_wilson"]), span(summary["eco_wilson"]),
                             span(summary["base_block"]), span(summary["eco_block"]),
                             signed_span(summary["difference_block"]),
                             summary["discordant_streams"]))
        output.append("")

    # Tabulate payload errors by block position
    lines = []
    for position in range(arguments.stream_blocks):
        line = ["B(%d)" % (position + 1)]
        for point in range(len(arguments.ebn0)):
            counts = [sum(results[point, stream][1][position]["payload"][i]
                          for stream in range(streams_of[point])) for i in range(len(FIELDS))]
            line.append("%d / %d / %d" % (counts[0], counts[1], counts[2] + counts[3]))
        lines.append(line)
    output += ["Payload errors by block position: base / ECO / discordant", "",
               rst_table(["block"] + ["%.2f dB" % ebn0_db for ebn0_db in arguments.ebn0], lines)]
    text = "\n".join(output)
    (arguments.out / "table.rst").write_text(text)
    print()
    print(text)
    print("wrote %s and %s in %.0f s" % (arguments.out / "table.rst", records, time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
