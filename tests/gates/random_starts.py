#!/usr/bin/env python3
"""Partition bench from many random power-up states"""

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import subprocess
import sys

SEED_ARGUMENT = re.compile(r"\+verilator\+seed\+\d+")


def load_commands(folder):
    # Take one command a bench run, from the second random start
    commands = {}
    for path in sorted(pathlib.Path(folder).glob("**/*seed2*.cmd")):
        name = path.name.split(".seed2")[0]
        text = path.read_text().strip()
        if "+verilator+rand+reset+2" not in text or not SEED_ARGUMENT.search(text):
            raise SystemExit(f"random_starts: {path} is not a random-start command")
        commands[name] = text
    if not commands:
        raise SystemExit(f"random_starts: no random-start commands under {folder}")
    return [commands[name] for name in sorted(commands)]


def run_start(seed, command, out, timeout):
    # Replace the last seed argument with the start's own
    last = list(SEED_ARGUMENT.finditer(command))[-1]
    text = command[:last.start()] + f"+verilator+seed+{seed}" + command[last.end():]
    log = out / f"start_{seed:03d}.log"
    try:
        done = subprocess.run(text, shell=True, capture_output=True, text=True, timeout=timeout)
        output = done.stdout + done.stderr
        status = done.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nrandom_starts: time-out after {timeout} s\n"
        status = -1
    log.write_text(text + "\n" + output)
    # Judge the bench's last line ahead of the simulator's closing report,
    # leaving out the lines that it prints for sign-off's figures
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    closing = next((index for index, line in enumerate(lines) if line.startswith("- S i m u l a t i o n")
                    or re.match(r"- .*: Verilog \$finish", line)), len(lines))
    verdict = [line for line in lines[:closing] if not line.startswith(("FIGURE ", "SIGNOFF "))]
    failed = status != 0 or "BENCH FAIL" in output or "%Error" in output or "Assertion failed" in output
    passed = not failed and bool(verdict) and verdict[-1] == "BENCH PASS"
    first_error = next((line for line in lines if "%Error" in line or "BENCH FAIL" in line or "time-out" in line),
                       f"exit {status}, last line {verdict[-1]!r}" if verdict else f"exit {status}, no output")
    return seed, passed, first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off's gatesim folder of one netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--starts", type=int, default=100)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=60)
    args = parser.parse_args()

    commands = load_commands(args.folder)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"random_starts: {len(commands)} bench runs, {args.starts} starts", flush=True)

    # Give start k seed k and run (k - 1) modulo the run count
    failures = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_start, seed, commands[(seed - 1) % len(commands)], out, args.timeout)
                for seed in range(1, args.starts + 1)]
        for job in concurrent.futures.as_completed(jobs):
            seed, passed, first_error = job.result()
            if not passed:
                failures.append(seed)
                print(f"random_starts: seed {seed} failed: {first_error}", flush=True)
    print(f"random_starts: {len(failures)} of {args.starts} starts failed {sorted(failures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
