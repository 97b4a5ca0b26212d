#!/bin/sh
# APB reset sweep test
set -eu
cd "$(dirname "$0")/../.."

build=${UNIT_OUT:-build/apb_reset}
design=${UNIT_RTL:-rtl}
jobs=${JOBS:-2}
period_ns=0.8889
mkdir -p "$build"

# Build the slice with the sweep bench
echo "run_apb_reset: building stc_apb_reset_tb from $design"
[ -f "$design/stc_apb_core.sv" ] && [ -f "$design/stc_slice.sv" ] || {
  echo "run_apb_reset: FAIL, $design holds no stc_apb_core.sv and stc_slice.sv"
  exit 1
}
files="$design/stc_pkg.sv $(ls "$design"/*.sv | grep -v "/stc_pkg.sv\$" | tr '\n' ' ')"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -CFLAGS -O1 \
    --top-module stc_apb_reset_tb -Mdir "$build/obj" -o apb_reset_tb \
    $files tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv tb/stc_apb_reset_tb.sv \
    > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_apb_reset: FAIL, the bench does not build (see $build/build.log)"
  exit 1
fi
echo "run_apb_reset: built in $(($(date +%s) - start)) s"

# Run the sweep and judge its last line
log="$build/run.log"
status=0
timeout 300 "$build/obj/apb_reset_tb" +verilator+seed+1 +period_ns="$period_ns" > "$log" 2>&1 || status=$?
grep '^\[' "$log" | sed 's/^/  /'
grep -m 5 '^BENCH FAIL' "$log" | sed 's/^/  /' || true
verdict=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
  echo "run_apb_reset: FAIL, exit status $status, last line: $verdict (see $log)"
  exit 1
fi
echo "run_apb_reset: PASS"
