#!/bin/sh
# Memory clock gate test
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_OUT:-build/memory_gates}
design=${UNIT_RTL:-rtl}
stream=${STREAM:-tests/cases/workload_llr.hex}
seeds="${SEEDS:-1 2 3}"
jobs=${JOBS:-2}
period_ns=0.8889
mkdir -p "$build"
[ -n "$(echo $seeds)" ] || { echo "run_memory_gates: FAIL, no seeds to run"; exit 1; }
[ -f "$stream" ] || { echo "run_memory_gates: FAIL, no stream case $stream"; exit 1; }

# Build both levels into one bench
echo "run_memory_gates: building stc_memory_gates_tb from $design, stream case $stream"
[ -f "$design/stc_partition.sv" ] && [ -f "$design/stc_slice.sv" ] || {
  echo "run_memory_gates: FAIL, $design holds no stc_partition.sv and stc_slice.sv"
  exit 1
}
files="$design/stc_pkg.sv $(ls "$design"/*.sv | grep -v "/stc_pkg.sv\$" | tr '\n' ' ')"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -CFLAGS -O1 -Itests/unit \
    --top-module stc_memory_gates_tb -Mdir "$build/obj" -o memory_gates_tb \
    $files tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv tests/unit/stc_memory_gates_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_memory_gates: FAIL, the bench does not build (see $build/build.log)"
  exit 1
fi
echo "run_memory_gates: built in $(($(date +%s) - start)) s"

# Run each seed with the registers and memories starting from random values
failed=0
for seed in $seeds; do
  echo "run_memory_gates: seed $seed"
  log="$build/run_seed$seed.log"
  status=0
  start=$(date +%s)
  timeout 300 "$build/obj/memory_gates_tb" +seed="$seed" +period_ns="$period_ns" +llr_file="$stream" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
  grep '^memory_gates_tb: ' "$log" | sed 's/^memory_gates_tb: /  /'
  if [ "$status" -ne 0 ] || [ "$(grep -x 'PASS\|FAIL' "$log" | tail -n 1)" != "PASS" ] \
      || grep -q -e "%Error" -e "Assertion failed" "$log"; then
    grep -m 3 -e "%Error" -e "Assertion failed" "$log" | sed 's/^/  /' || true
    echo "run_memory_gates: FAIL at seed $seed, exit status $status (see $log)"
    failed=$((failed + 1))
  else
    echo "run_memory_gates: seed $seed passed in $(($(date +%s) - start)) s"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_memory_gates: FAIL, $failed of $(echo $seeds | wc -w) seeds"
  exit 1
fi
echo "run_memory_gates: PASS"
