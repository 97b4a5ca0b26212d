#!/bin/sh
# Partition port test
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_OUT:-build/partition/ports}
seeds="${SEEDS:-1 2 3 4}"
period_ns=0.8889
mkdir -p "$build"

# Build the bench from the design's own file list
echo "run_partition_ports: building stc_partition_port_tb"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/stc_partition.json"))["files"]))')
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
    --top-module stc_partition_port_tb -Mdir "$build/obj" \
    $files tb/models/fakeregfile_64x64.sv tests/unit/stc_partition_port_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_partition_ports: FAIL, the bench does not build (see $build/build.log)"
  exit 1
fi

# Run each seed and require BENCH PASS as the last line ahead of the
# simulator's own report
for seed in $seeds; do
  echo "run_partition_ports: seed $seed"
  log="$build/run_seed$seed.log"
  { "$build/obj/Vstc_partition_port_tb" +seed="$seed" +period_ns="$period_ns" 2>&1; echo $? > "$build/status"; } > "$log"
  grep -v -e '^phase ' -e '^- ' "$log" || true
  if [ "$(cat "$build/status")" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] \
      || grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    echo "run_partition_ports: FAIL at seed $seed (see $log)"
    exit 1
  fi
done
echo "run_partition_ports: PASS"
