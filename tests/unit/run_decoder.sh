#!/bin/sh
# Decoder unit test for each list size
set -eu

cd "$(dirname "$0")/../.."
root=$(pwd)
out=${DECODER_OUT:-$root/build/decoder/unit}
sizes=${*:-"4 8 16"}
rtl="rtl/stc_pkg.sv rtl/stc_dec_pkg.sv rtl/stc_clock_gate.sv rtl/stc_dec_group_sort.sv
     rtl/stc_front_end.sv rtl/stc_list_stage.sv rtl/stc_extrinsic_stage.sv rtl/stc_decoder.sv"
mkdir -p "$out"

failed=0
passed=0
for size in $sizes; do
    cases=${DECODER_CASES:-$root/tests/cases/decoder_cw_L$size.hex}
    obj="$out/obj_L$size"
    log="$out/run_L$size.log"

    # Lint the design, then build the bench with the list size overridden.
    # The assertion arming registers start from their initializers on
    # purpose, so PROCASSINIT is not a fault here.
    echo "decoder: linting and building LIST_SIZE $size in $obj"
    if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module stc_decoder -GLIST_SIZE="$size" \
            $rtl > "$out/build_L$size.log" 2>&1 \
        || ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-lint -Wno-style -j 4 \
            --Mdir "$obj" --top-module stc_decoder_tb -GLIST_SIZE="$size" -o decoder_tb \
            $rtl tests/unit/stc_decoder_tb.sv >> "$out/build_L$size.log" 2>&1; then
        tail -20 "$out/build_L$size.log"
        echo "decoder: LIST_SIZE $size build FAILED"
        failed=$((failed + 1))
        continue
    fi

    # Run against the vectors of the reference model
    echo "decoder: running LIST_SIZE $size on $cases"
    "$obj/decoder_tb" +cases="$cases" > "$log" 2>&1 || true
    grep 'decoder_tb:' "$log" | tail -4
    if [ "$(grep -x 'PASS\|FAIL' "$log" | tail -1)" = "PASS" ]; then
        echo "decoder: LIST_SIZE $size passed"
        passed=$((passed + 1))
    else
        echo "decoder: LIST_SIZE $size FAILED, see $log"
        failed=$((failed + 1))
    fi
done

echo "decoder: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
