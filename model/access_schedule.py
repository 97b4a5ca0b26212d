#!/usr/bin/env python3
# Memory access schedule of the workload run

import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import stc_model as model

CASE = "workload"
PERIOD_NS = 0.8889
PHASE_CYCLES = 148
READ_CYCLES = 128
DRAIN_CYCLES = 64
LOAD_CYCLES = 128
CONST_CYCLES = 64
LLR_BEATS = 128
HD_ROWS = 64

# Clock cycles of the +test=workload run from time 0 to its end, as the power
# check of release-run-5 counted them at the partitions
RUN_CYCLES = 11238

# Power that the sign-off analysis adds to each macro
ANALYSIS_MW = {"fakeregfile_64x64": 2.0, "fakeram7_128x64": 2.5}
CLOCK_PINS = {"fakeregfile_64x64": ("rclk", "wclk"), "fakeram7_128x64": ("clk",)}

# Sign-off power of release 1.0, whole run and full window (power-window-1)
RELEASE_MW = {
    ("stc_partition", "all"): 75.62, ("stc_partition", "full"): 79.35,
    ("stc_partition_eco", "all"): 75.63, ("stc_partition_eco", "full"): 79.32,
    ("stc_slice", "all"): 341.88, ("stc_slice", "full"): 358.05,
    ("stc_slice_eco", "all"): 341.91, ("stc_slice_eco", "full"): 357.94,
}

# Banks of a slot that share a read gate and a write gate
BANK_PAIRS = ("01", "23")
TOP_GATES = ("g_llr_gate[0]", "g_llr_gate[1]", "g_hd_gate[0]", "g_hd_gate[1]")
TOP_MEMORIES = (("u_llr_ram_0", "g_llr_gate[0]"), ("u_llr_ram_1", "g_llr_gate[0]"),
                ("u_llr_ram_2", "g_llr_gate[1]"), ("u_llr_ram_3", "g_llr_gate[1]"),
                ("u_hd_ram_0", "g_hd_gate[0]"), ("u_hd_ram_1", "g_hd_gate[1]"))


def note(text):
    print("schedule: " + text, flush=True)


# Case files

def read_words(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def read_case(directory):
    info = [int(word, 16) for word in read_words(directory / (CASE + "_info.hex"))]
    streams = info[0]
    sizes = info[1:1 + streams]
    beats = read_words(directory / (CASE + "_llr.hex"))
    if len(beats) != sum(sizes) * LLR_BEATS:
        raise SystemExit("schedule: %s_llr.hex holds %d beats, %d expected" % (CASE, len(beats), sum(sizes) * LLR_BEATS))

    # Rebuild each block's rows from two beats a row, value 0 in the last digit
    blocks = []
    for first in range(0, len(beats), LLR_BEATS):
        rows = []
        for row in range(model.ROWS):
            text = beats[first + 2 * row + 1] + beats[first + 2 * row]
            rows.append([int(digit, 16) for digit in reversed(text)])
        blocks.append(rows)

    streams_of_blocks = []
    for size in sizes:
        streams_of_blocks.append(blocks[:size])
        blocks = blocks[size:]
    return streams_of_blocks


def read_hard_decisions(path):
    return [int(word, 16) for word in read_words(path)]


# Liberty of the macros

def liberty_figures(cell):
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM" / (cell + ".lib")
    if not path.is_file():
        raise SystemExit("schedule: no Liberty for %s at %s" % (cell, path))
    text = path.read_text()

    # Take the clock pins' rise and fall energy, constant over slew
    energy = {}
    for pin in CLOCK_PINS[cell]:
        found = re.search(r"pin\(%s\)\s*\{(.*?)\n    \}" % pin, text, re.S)
        if not found:
            raise SystemExit("schedule: %s has no pin %s" % (path, pin))
        tables = re.findall(r"(rise|fall)_power\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]*)\"\)", found.group(1))
        values = {kind: [float(value) for value in numbers.split(",")] for kind, numbers in tables}
        if set(values) != {"rise", "fall"} or any(max(v) != min(v) for v in values.values()):
            raise SystemExit("schedule: %s pin %s has no constant rise and fall energy" % (path, pin))
        energy[pin] = values["rise"][0] + values["fall"][0]

    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([0-9.]+)", text, re.M)
    units = re.search(r"leakage_power_unit\s*:\s*\"1uW\"", text) and re.search(r"capacitive_load_unit\s*\(1,\s*pf\)", text)
    if not leakage or not units:
        raise SystemExit("schedule: %s has no leakage in uW or no load unit of 1 pF" % path)
    return energy, float(leakage.group(1)) / 1000.0


# Reference model with a record of each phase

class RecordedWindow(model.Window):
    """Window that records the slot states, pairs, skips and load of every phase."""

    def __init__(self, list_size=8, eco=False):
        super().__init__(list_size, eco)
        self.phases = []

    def phase(self, intake):
        record = {
            "position": self.position,
            "states": list(self.state),
            "next_slot": self.next_slot,
            "pairs": [],
            "load": None,
            "drain": False,
        }
        self.current = record
        load = self.position in (0, 3)
        if load:
            record["drain"] = self.state[self.next_slot] == model.DATA
            if self.starting:
                record["load"] = model.CONST
            elif intake:
                record["load"] = model.DATA
                record["block"] = self.counters.blocks_in + 1
            else:
                record["load"] = model.EMPTY
        super().phase(intake)
        self.phases.append(record)

    def decode_pair(self, partition, row_slot, column_slot):
        # Record the model's own writeback decisions by wrapping its decoder
        # for the pair's 64 codewords
        written = []
        decode = model.decode_codeword

        def recording(values, list_size=8, eco=False):
            result = decode(values, list_size, eco)
            written.append(result[2])
            return result

        model.decode_codeword = recording
        try:
            super().decode_pair(partition, row_slot, column_slot)
        finally:
            model.decode_codeword = decode
        both_skip = sum(1 for i in range(0, model.ROWS, 2) if not written[i] and not written[i + 1])
        self.current["pairs"].append((partition, row_slot, column_slot, both_skip))


# Gates and their accesses

def slot_gate(slot, kind, pair):
    return "P%d u_%s_gate_%s%s" % (slot // 2, kind, "ab"[slot % 2], pair)


def gate_names():
    names = []
    for slot in range(model.SLOTS):
        for pair in BANK_PAIRS:
            names += [slot_gate(slot, "read", pair), slot_gate(slot, "write", pair)]
    return names + list(TOP_GATES)


def load_beats_per_pair():
    """Beats of a bus load in which each pair of banks is written."""
    # The RTL writes beat n's two tiles to banks n[4:3] + 2 n[0] and the
    # next one (mod 4), so a beat falls in one pair or straddles both
    beats = dict.fromkeys(BANK_PAIRS, 0)
    for beat in range(LOAD_CYCLES):
        low = ((beat >> 3) + 2 * (beat & 1)) % 4
        banks = {str(low), str((low + 1) % 4)}
        for pair in BANK_PAIRS:
            beats[pair] += bool(banks & set(pair))
    return beats


def phase_accesses(record, drained_before, block_count, first, load_beats):
    """Enabled cycles of each gate in one phase, base and ECO revision."""
    base = dict.fromkeys(gate_names(), 0)
    eco = dict.fromkeys(gate_names(), 0)

    def add(gate, cycles, eco_cycles=None):
        base[gate] += cycles
        eco[gate] += cycles if eco_cycles is None else eco_cycles

    # Decode reads and writebacks, the same in all four banks of a slot
    for partition, row_slot, column_slot, both_skip in record["pairs"]:
        for slot in (row_slot, column_slot):
            for pair in BANK_PAIRS:
                add(slot_gate(slot, "read", pair), READ_CYCLES)
                if record["states"][slot] == model.DATA:
                    add(slot_gate(slot, "write", pair), READ_CYCLES, READ_CYCLES - 4 * both_skip)

    # Drain first, then the load of the same slot
    slot = record["next_slot"]
    for pair in BANK_PAIRS:
        if record["drain"]:
            add(slot_gate(slot, "read", pair), DRAIN_CYCLES)
        if record["load"] == model.DATA:
            add(slot_gate(slot, "write", pair), load_beats[pair])
        elif record["load"] == model.CONST:
            add(slot_gate(slot, "write", pair), CONST_CYCLES)

    # Intake buffers: a bus load reads its buffer, and the buffer it frees is
    # refilled at once, since the workload sends llr_ beats without a gap. The
    # first two blocks arrive while the first B(0) is loaded.
    if record["load"] == model.DATA:
        block = record["block"]
        add(TOP_GATES[(block - 1) % 2], LLR_BEATS)
        if block + 2 <= block_count:
            add(TOP_GATES[(block + 1) % 2], LLR_BEATS)
    elif first:
        for block in range(1, min(2, block_count) + 1):
            add(TOP_GATES[(block - 1) % 2], LLR_BEATS)

    # Output buffers: a drained block is written and, with hd_ready held high,
    # sent in the same phase
    if record["drain"]:
        add(TOP_GATES[2 + drained_before % 2], 2 * HD_ROWS)
    return base, eco


def pair_figure(counts, slot, kind):
    """One figure where both pairs of a slot agree, else both."""
    values = [counts[slot_gate(slot, kind, pair)] for pair in BANK_PAIRS]
    return str(values[0]) if values[0] == values[1] else ",".join(str(value) for value in values)


def phase_summary(record):
    return (record["position"], record["states"], record["next_slot"], record["load"],
            [pair[:3] for pair in record["pairs"]])


def main():
    parser = argparse.ArgumentParser(description="Memory clock gate duties and power of the workload run")
    parser.add_argument("--cases", default=str(REPOSITORY / "tests" / "cases"))
    parser.add_argument("--run-cycles", type=int, default=RUN_CYCLES)
    parser.add_argument("--list-size", type=int, default=8)
    arguments = parser.parse_args()
    cases = Path(arguments.cases)

    # Model runs of both revisions
    note("reading case %s from %s" % (CASE, cases))
    streams = read_case(cases)
    if len(streams) != 1:
        raise SystemExit("schedule: case %s has %d streams, one expected" % (CASE, len(streams)))
    blocks = streams[0]
    windows = {}
    for revision, eco, suffix in (("base", False, ""), ("ECO", True, "_eco")):
        note("model run of the %s revision over %d blocks" % (revision, len(blocks)))
        window = RecordedWindow(arguments.list_size, eco=eco)
        window.run_stream(blocks)

        # Add the next start-up phase, which the sequencer starts as soon as
        # the flush has restarted it, so the run ends with B(0) loaded into slot 0
        window.phase([])

        # Check the run against the case's expected hard decisions
        sent = [row for block in window.output for row in model.hd_beats(block)]
        expected = read_hard_decisions(cases / ("%s_hd%s.hex" % (CASE, suffix)))
        if [int(row, 16) for row in sent] != expected:
            raise SystemExit("schedule: the model's %s hard decisions differ from %s_hd%s.hex"
                             % (revision, CASE, suffix))
        note("model output matches %s_hd%s.hex (%d rows), %d phases"
             % (CASE, suffix, len(expected), len(window.phases)))
        windows[revision] = window

    # The ECO run carries the skips, and its phases must be the base run's
    phases = windows["ECO"].phases
    if [phase_summary(record) for record in phases] != [phase_summary(record) for record in windows["base"].phases]:
        raise SystemExit("schedule: the ECO run's phases differ from the base run's")

    # Group the phases into passes, each start-up phase alone
    passes = []
    for index, record in enumerate(phases):
        if record["load"] == model.CONST or record["position"] in (0, 2) or not passes:
            passes.append([index])
        else:
            passes[-1].append(index)

    # Full window: from the first pass that starts with every slot in use to
    # the last whole pass before the flush loads an empty block
    first_empty = next(i for i, record in enumerate(phases) if record["load"] == model.EMPTY)
    first_full = next(n for n, members in enumerate(passes)
                      if model.EMPTY not in phases[members[0]]["states"] and phases[members[0]]["position"] in (0, 2))
    last_full = max(n for n, members in enumerate(passes) if len(members) == 2 and members[-1] < first_empty)

    load_beats = load_beats_per_pair()
    note("bus load of %d beats writes banks 0 and 1 in %d beats, banks 2 and 3 in %d"
         % (LOAD_CYCLES, load_beats["01"], load_beats["23"]))

    # Enabled cycles of each pass
    names = gate_names()
    totals = {(key, revision): dict.fromkeys(names, 0) for key in ("all", "full") for revision in ("base", "ECO")}
    drained = 0
    print()
    print("%-4s %-5s %-14s %-10s %s" % ("pass", "phase", "load", "pairs", "read/write (ECO write) gate cycles per slot, "
                                        "intake 0/1, output 0/1"))
    for number, members in enumerate(passes):
        sums = {"base": dict.fromkeys(names, 0), "ECO": dict.fromkeys(names, 0)}
        loads = []
        pair_text = []
        for member in members:
            record = phases[member]
            base, eco = phase_accesses(record, drained, len(blocks), member == 0, load_beats)
            drained += record["drain"]
            for name in names:
                sums["base"][name] += base[name]
                sums["ECO"][name] += eco[name]
            if record["load"]:
                kind = "B(%d)" % record["block"] if record["load"] == model.DATA else record["load"]
                loads.append("%s>%d%s" % (kind, record["next_slot"], "*" if record["drain"] else ""))
            pair_text.append("".join(str(p) for p, _, _, _ in record["pairs"]) or "-")

        inside = first_full <= number <= last_full
        slots = " ".join("%s/%s(%s)" % (pair_figure(sums["base"], s, "read"), pair_figure(sums["base"], s, "write"),
                                        pair_figure(sums["ECO"], s, "write")) for s in range(model.SLOTS))
        top = [sums["base"][gate] for gate in TOP_GATES]
        print("%-3d%s %-5s %-14s %-10s %s | %d/%d | %d/%d" % (
            number, "F" if inside else " ", ",".join(str(phases[m]["position"]) for m in members),
            " ".join(loads) or "-", "/".join(pair_text), slots, *top))
        for key in ("all", "full"):
            if key == "full" and not inside:
                continue
            for revision in ("base", "ECO"):
                for name in names:
                    totals[key, revision][name] += sums[revision][name]
    print("(F: full window; slot load B(j)>s, * after a drain; a,b where a slot's two pairs differ)")
    print()

    full_phases = sum(len(passes[n]) for n in range(first_full, last_full + 1))
    cycles = {"all": arguments.run_cycles, "full": full_phases * PHASE_CYCLES}
    if len(phases) * PHASE_CYCLES > cycles["all"]:
        raise SystemExit("schedule: %d phases take %d cycles, more than the run's %d"
                         % (len(phases), len(phases) * PHASE_CYCLES, cycles["all"]))
    note("full window: passes %d to %d, phases %d to %d (%d phases, %d cycles), first empty load at phase %d"
         % (first_full, last_full, passes[first_full][0], passes[last_full][-1], full_phases, cycles["full"],
            first_empty))
    note("whole run: %d cycles (run length of the workload run)" % cycles["all"])

    # Both-skip share over the pairs of the full window
    window_pairs = [pair for n in range(first_full, last_full + 1) for m in passes[n] for pair in phases[m]["pairs"]]
    codeword_pairs = len(window_pairs) * model.ROWS // 2
    both_skip = sum(pair[3] for pair in window_pairs)
    all_pairs = [pair for record in phases for pair in record["pairs"]]
    note("ECO: %d of %d codeword pairs in the full window skip both writebacks (%.2f%%), %d of %d in the whole run"
         % (both_skip, codeword_pairs, 100.0 * both_skip / codeword_pairs,
            sum(pair[3] for pair in all_pairs), len(all_pairs) * model.ROWS // 2))

    # Gate duties
    for key, count in cycles.items():
        for revision in ("base", "ECO"):
            for name, value in totals[key, revision].items():
                if value > count:
                    raise SystemExit("schedule: %s enabled in %d of %d cycles (%s, %s)"
                                     % (name, value, count, key, revision))
    print()
    print("%-22s %8s %8s %8s %8s %9s %9s %9s %9s" % ("gate", "whole", "ECO", "window", "ECO", "whole",
                                                     "ECO", "window", "ECO"))
    for name in names:
        counts = [totals[key, revision][name] for key in ("all", "full") for revision in ("base", "ECO")]
        duties = [100.0 * value / cycles[key] for value, key in zip(counts, ("all", "all", "full", "full"))]
        print("%-22s %8d %8d %8d %8d %8.2f%% %8.2f%% %8.2f%% %8.2f%%" % (name, *counts, *duties))
    print("(enabled cycles, then duty; whole run %d cycles, window %d)" % (cycles["all"], cycles["full"]))

    # Liberty power at TT, 1.125 GHz
    frequency_ghz = 1.0 / PERIOD_NS
    regfile_energy, regfile_leakage = liberty_figures("fakeregfile_64x64")
    ram_energy, ram_leakage = liberty_figures("fakeram7_128x64")
    note("fakeregfile_64x64: %s pJ a cycle, leakage %.4f mW; fakeram7_128x64: %s pJ a cycle, leakage %.4f mW"
         % (", ".join("%s %.3f" % item for item in regfile_energy.items()), regfile_leakage,
            ", ".join("%s %.3f" % item for item in ram_energy.items()), ram_leakage))

    def memories():
        """Each memory's clock pins with the gate of each."""
        for slot in range(model.SLOTS):
            for bank in range(4):
                pair = BANK_PAIRS[bank // 2]
                yield (slot // 2, "u_bank_%s%d" % ("ab"[slot % 2], bank), "fakeregfile_64x64",
                       {"rclk": slot_gate(slot, "read", pair), "wclk": slot_gate(slot, "write", pair)})
        for name, gate in TOP_MEMORIES:
            yield None, name, "fakeram7_128x64", {"clk": gate}

    def memory_mw(cell, pins, key, revision):
        energy, leakage = (regfile_energy, regfile_leakage) if cell == "fakeregfile_64x64" else (ram_energy, ram_leakage)
        if key is None:
            return sum(energy.values()) * frequency_ghz + leakage
        return sum(energy[pin] * totals[key, revision][gate] / cycles[key] for pin, gate in pins.items()) \
            * frequency_ghz + leakage

    print()
    print("%-16s %-18s %9s %9s %9s %9s %9s" % ("memory", "cell", "whole", "ECO", "window", "ECO", "1.0"))
    liberty = {}
    for partition, name, cell, pins in memories():
        figures = [memory_mw(cell, pins, key, revision) for key in ("all", "full") for revision in ("base", "ECO")]
        figures.append(memory_mw(cell, pins, None, None))
        group = "top" if partition is None else "P%d" % partition
        print("%-16s %-18s %9.3f %9.3f %9.3f %9.3f %9.3f" % ("%s %s" % (group, name), cell, *figures))
        sums = liberty.setdefault(group, [0.0] * 5)
        for index, value in enumerate(figures):
            sums[index] += value
    print("(Liberty mW at TT and 1.125 GHz; 1.0: clocked in every cycle as in release 1.0)")

    # Totals of the Liberty power
    print()
    print("%-28s %9s %9s %9s %9s %9s" % ("Liberty power (mW)", "whole", "ECO", "window", "ECO", "1.0"))
    groups = ["P%d" % partition for partition in range(model.PARTITIONS)] + ["top"]
    for group in groups:
        label = "%s register files" % group if group != "top" else "top SRAMs"
        print("%-28s %9.2f %9.2f %9.2f %9.2f %9.2f" % (label, *liberty[group]))
    slice_liberty = [sum(liberty[group][index] for group in groups) for index in range(5)]
    print("%-28s %9.2f %9.2f %9.2f %9.2f %9.2f" % ("slice SRAMs", *slice_liberty))
    note("the analysis adds %.1f mW to each partition's register files and %.1f mW to the top's SRAMs, "
         "gated or not" % (8 * ANALYSIS_MW["fakeregfile_64x64"], 6 * ANALYSIS_MW["fakeram7_128x64"]))

    # Sign-off totals: release 1.0's measured figure less the Liberty power
    # that the gates save. Sign-off measures P0 and counts it for every
    # partition at the slice.
    print()
    print("%-28s %9s %9s %9s %9s" % ("predicted sign-off (mW)", "whole", "ECO", "window", "ECO"))
    columns = (("all", "base", 0), ("all", "ECO", 1), ("full", "base", 2), ("full", "ECO", 3))

    def saving(group, index):
        return liberty[group][4] - liberty[group][index]

    rows = [("release 1.0 stc_partition", [RELEASE_MW["stc_partition" + ("_eco" if r == "ECO" else ""), k]
                                          for k, r, _ in columns]),
            ("stc_partition (P0)", [RELEASE_MW["stc_partition" + ("_eco" if r == "ECO" else ""), k] - saving("P0", i)
                                    for k, r, i in columns]),
            ("release 1.0 stc_slice", [RELEASE_MW["stc_slice" + ("_eco" if r == "ECO" else ""), k]
                                      for k, r, _ in columns]),
            ("stc_slice (P0 x 4)", [RELEASE_MW["stc_slice" + ("_eco" if r == "ECO" else ""), k]
                                    - 4 * saving("P0", i) - saving("top", i) for k, r, i in columns]),
            ("stc_slice (own partitions)", [RELEASE_MW["stc_slice" + ("_eco" if r == "ECO" else ""), k]
                                            - sum(saving(group, i) for group in groups) for k, r, i in columns])]
    for label, figures in rows:
        print("%-28s %9.2f %9.2f %9.2f %9.2f" % (label, *figures))
    note("done")


if __name__ == "__main__":
    main()
