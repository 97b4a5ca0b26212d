#!/bin/sh
# Slice bench build and runs
set -eu

cd "$(dirname "$0")/.."
root=$(pwd)
out=${BENCH_OUT:-$root/build/bench}
rtl=${BENCH_RTL:-"rtl/stc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/stc_pkg.sv$' | tr '\n' ' ')"}
models="tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv"
runs_root=${BENCH_ROOT:-$root}
revision=${BENCH_REVISION:-base}
mkdir -p "$out"

# Build as the sign-off tool does
echo "bench: building in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    -CFLAGS -O1 --Mdir "$out/obj" --top-module stc_slice_tb -o bench \
    $rtl $models tb/stc_slice_checker.sv tb/stc_slice_tb.sv > "$out/build.log" 2>&1 || {
    tail -30 "$out/build.log"
    echo "bench: build failed"
    exit 1
}

# Run every entry from the repository root
failed=0
total=0
while read -r args; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$out/run.$name.log"
    start=$(date +%s.%N)
    # Take the ECO revision's expectations when asked
    if [ "$revision" = eco ]; then
        args="$args +revision=eco"
    fi
    (cd "$runs_root" && "$out/obj/bench" +verilator+seed+1 $args +period_ns=0.8889) > "$log" 2>&1 || true
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
    total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')
    verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE ' | grep -v '^ *$' | tail -1)
    figure=$(grep '^FIGURE ' "$log" || true)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "bench: $name passed in ${seconds}s $figure"
    else
        echo "bench: $name FAILED in ${seconds}s: $(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$verdict")"
        failed=$((failed + 1))
    fi
done <<EOF
+test=workload
+test=stalls +seed=1
+test=gaps +seed=2
+test=apb_traffic +seed=3
+test=reset_core +seed=4
+test=reset_apb +seed=5
+test=sweep_core +seed=6
+test=sweep_apb +seed=7
+test=reset_both +seed=8
+test=r1_column
+test=two_streams
+test=saturation
EOF

echo "bench: $failed failed, ${total}s in all"
[ "$failed" -eq 0 ]
