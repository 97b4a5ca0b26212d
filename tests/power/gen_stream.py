#!/usr/bin/env python3
# Channel stream for a power run

import argparse
import random
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "tests"))

import stc_model as model
import gen_cases
from access_schedule import RecordedWindow


def note(text):
    print("gen_stream: " + text, flush=True)


def tally_run(blocks, list_size, eco):
    """Run one revision on one stream and tally each codeword by its phase."""
    window = RecordedWindow(list_size, eco=eco)
    tally = []
    decode = model.decode_codeword

    # Record whether each codeword arrives as a codeword and whether it is
    # written back, under the phase in which it is decoded
    def counting(values, list_size=8, eco=False):
        syndrome, parity = model.syndrome_and_parity(values)
        result = decode(values, list_size, eco)
        tally.append((len(window.phases), syndrome == 0 and parity == 0, result[2]))
        return result

    model.decode_codeword = counting
    try:
        window.run_stream(blocks)
    finally:
        model.decode_codeword = decode
    if window.counters.blocks_out != len(blocks):
        raise SystemExit("gen_stream: %d blocks in, %d out" % (len(blocks), window.counters.blocks_out))
    return window, tally


def full_window(phases, block_count):
    """First and last phase in which the window holds eight channel blocks."""
    first = next((index for index, record in enumerate(phases)
                  if record["position"] in (0, 2) and model.EMPTY not in record["states"]), None)
    last = next((index for index, record in enumerate(phases)
                 if record["load"] == model.DATA and record["block"] == block_count), None)
    if first is None or last is None or last < first:
        raise SystemExit("gen_stream: the stream of %d blocks never fills the window" % block_count)
    return first, last


def shares(name, blocks, list_size):
    """Converged and skipped codewords of a stream, full window and whole run."""
    base, base_tally = tally_run(blocks, list_size, False)
    eco, eco_tally = tally_run(blocks, list_size, True)
    first, last = full_window(base.phases, len(blocks))
    if full_window(eco.phases, len(blocks)) != (first, last):
        raise SystemExit("gen_stream: the ECO run's window differs from the base run's")

    # Pairs whose two codewords both skip keep their slot's write gates closed
    pairs = [pair for record in eco.phases[first:last + 1] for pair in record["pairs"]]
    both_skip = sum(pair[3] for pair in pairs)
    codeword_pairs = len(pairs) * model.ROWS // 2

    rows = []
    for label, chosen in (("full window", lambda phase: first <= phase <= last), ("whole run", lambda phase: True)):
        base_rows = [entry for entry in base_tally if chosen(entry[0])]
        eco_rows = [entry for entry in eco_tally if chosen(entry[0])]
        rows.append((label, len(base_rows), sum(entry[1] for entry in base_rows),
                     len(eco_rows), sum(entry[1] for entry in eco_rows), sum(not entry[2] for entry in eco_rows)))

    note("%s: full window from phase %d to %d (%d phases)" % (name, first, last, last - first + 1))
    for label, count, converged, eco_count, eco_converged, skipped in rows:
        note("%s, %s: %d of %d codewords converged as read (%.1f%%) in the base revision, "
             "%d of %d (%.1f%%) in the ECO revision, %d skipped (%.1f%%)"
             % (name, label, converged, count, 100.0 * converged / count, eco_converged, eco_count,
                100.0 * eco_converged / eco_count, skipped, 100.0 * skipped / eco_count))
    note("%s, full window: %d of %d codeword pairs skip both writebacks (%.1f%%)"
         % (name, both_skip, codeword_pairs, 100.0 * both_skip / codeword_pairs))


def main():
    parser = argparse.ArgumentParser(description="Write a stream case and tally its converged codewords")
    parser.add_argument("--name", default="light")
    parser.add_argument("--ebn0", type=float, default=5.5, help="Eb/N0 in dB")
    parser.add_argument("--blocks", type=int, default=24)
    parser.add_argument("--seed", type=int, default=111)
    parser.add_argument("--out", type=Path, default=REPOSITORY / "build" / "power" / "cases")
    parser.add_argument("--list-size", type=int, choices=model.LIST_SIZES)
    arguments = parser.parse_args()
    start = time.time()
    list_size = arguments.list_size or gen_cases.package_list_size()
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Write the case as the test generator writes its own
    case = gen_cases.Case(arguments.name, arguments.seed, "Eb/N0 %.2f dB, scale 1.0" % arguments.ebn0)
    case.add_stream(*gen_cases.awgn_stream(arguments.blocks, arguments.ebn0, 1.0, random.Random(case.seed)))
    note("writing %s, %d blocks, seed %d, %s, LIST_SIZE %d"
         % (case.name, arguments.blocks, case.seed, case.description, list_size))
    gen_cases.write_case(arguments.out, case, list_size)
    note("wrote %s, and the reference model's hd_ beats in %s_hd.hex and %s_hd_eco.hex"
         % (arguments.out / ("%s_llr.hex" % case.name), case.name, case.name))

    # Check the workload case against its committed stream, then tally both
    workload = gen_cases.workload_case()
    committed = [line.strip() for line in open(REPOSITORY / "tests" / "cases" / "workload_llr.hex")
                 if line.strip() and not line.startswith("//")]
    if committed != [beat for block in workload.received[0] for beat in model.llr_beats(block)]:
        raise SystemExit("gen_stream: tests/cases/workload_llr.hex differs from the generator's workload case")
    shares("workload", workload.received[0], list_size)
    shares(case.name, case.received[0], list_size)
    note("done in %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
