#!/bin/sh
# scan_out tie-off test
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_OUT:-build/scan_out}
design=${UNIT_RTL:-rtl}
seeds="${SEEDS:-1 2 3}"
jobs=${JOBS:-2}
period_ns=0.8889
mkdir -p "$build"
[ -n "$(echo $seeds)" ] || { echo "run_scan_out: FAIL, no seeds to run"; exit 1; }

# Build both levels into one bench
echo "run_scan_out: building stc_scan_out_tb from $design"
[ -f "$design/stc_partition.sv" ] && [ -f "$design/stc_slice.sv" ] || {
  echo "run_scan_out: FAIL, $design holds no stc_partition.sv and stc_slice.sv"
  exit 1
}
files="$design/stc_pkg.sv $(ls "$design"/*.sv | grep -v "/stc_pkg.sv\$" | tr '\n' ' ')"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -CFLAGS -O1 -Itests/unit \
    --top-module stc_scan_out_tb -Mdir "$build/obj" -o scan_out_tb \
    $files tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv tests/unit/stc_scan_out_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_scan_out: FAIL, the bench does not build (see $build/build.log)"
  exit 1
fi
echo "run_scan_out: built in $(($(date +%s) - start)) s"

# Run each seed with the registers and memories starting from random values
failed=0
for seed in $seeds; do
  echo "run_scan_out: seed $seed"
  log="$build/run_seed$seed.log"
  status=0
  timeout 300 "$build/obj/scan_out_tb" +seed="$seed" +period_ns="$period_ns" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
  grep '^scan_out_tb: ' "$log" | sed 's/^scan_out_tb: /  /'
  if [ "$status" -ne 0 ] || [ "$(grep -x 'PASS\|FAIL' "$log" | tail -n 1)" != "PASS" ] \
      || grep -q -e "%Error" -e "Assertion failed" "$log"; then
    grep -m 3 -e "%Error" -e "Assertion failed" "$log" | sed 's/^/  /' || true
    echo "run_scan_out: FAIL at seed $seed, exit status $status (see $log)"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_scan_out: FAIL, $failed of $(echo $seeds | wc -w) seeds"
  exit 1
fi
echo "run_scan_out: PASS"
