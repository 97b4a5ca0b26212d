#!/bin/sh
# Partition unit test
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_OUT:-build/partition/unit}
seeds="${SEEDS:-1 2 3}"
mkdir -p "$build"

# Build the bench; modules are found by file name in rtl/
echo "run_partition: building stc_partition_tb"
packages="rtl/stc_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/stc_pkg.sv$' || true)"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --unroll-count 16 -Wno-fatal \
    --top-module stc_partition_tb -Mdir "$build/obj" -y rtl \
    $packages tb/models/fakeregfile_64x64.sv tests/unit/stc_partition_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_partition: FAIL, the bench does not build (see $build/build.log)"
  exit 1
fi

# Run each seed and require its PASS line
for seed in $seeds; do
  echo "run_partition: seed $seed"
  log="$build/run_seed$seed.log"
  { "$build/obj/Vstc_partition_tb" +seed="$seed" 2>&1; echo $? > "$build/status"; } | tee "$log"
  if [ "$(cat "$build/status")" -ne 0 ] || ! grep -qx "PASS" "$log" || grep -q "%Error" "$log"; then
    echo "run_partition: FAIL at seed $seed"
    exit 1
  fi
done
echo "run_partition: PASS"
