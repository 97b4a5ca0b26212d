#!/bin/sh
# Register file write clocks at gate level
set -eu
cd "$(dirname "$0")/../.."

base_netlist=${BASE_NETLIST:-build/stc_partition/final.v}
eco_netlist=${ECO_NETLIST:-build/eco/stc_partition/final.v}
base_rtl=${BASE_RTL:-rtl}
eco_rtl=${ECO_RTL:-build/eco/rtl}
stream=${STREAM:-tests/cases/workload_llr.hex}
seeds="${SEEDS:-1 2 3}"
jobs=${JOBS:-3}
work=${GATES_OUT:-build/write_clocks}
period_ns=0.8889

fail() {
    echo "write_clocks: FAIL, $*"
    exit 1
}

# Check the inputs
[ -f "$stream" ] || fail "no stream case $stream"
[ -n "$(echo $seeds)" ] || fail "no seeds to run"
for design in "$base_rtl" "$eco_rtl"; do
    [ -f "$design/stc_slice.sv" ] && [ -f "$design/stc_partition.sv" ] ||
        fail "$design holds no stc_slice.sv and stc_partition.sv (the ECO RTL comes from eco/apply.sh)"
done
for netlist in "$base_netlist" "$eco_netlist"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    grep -q -E "^module stc_partition *[(;]?$|^module stc_partition *\(" "$netlist" || fail "$netlist holds no stc_partition"
    macros=$(grep -c "^ *fakeregfile_64x64 " "$netlist" || true)
    [ "$macros" -eq 8 ] || fail "$netlist holds $macros fakeregfile_64x64 instances, expected 8"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Build the cell models
sh tests/scan/cell_models.sh "$work/cells" > "$work/cell_models.log" 2>&1 || {
    cat "$work/cell_models.log"
    fail "cell models not built"
}
sed 's/^/  /' "$work/cell_models.log"

# Build one bench, on the RTL partition or on a partition netlist
build() {
    name=$1
    design=$2
    netlist=${3:-}
    files="$design/stc_pkg.sv $(ls "$design"/*.sv | grep -v -e '/stc_pkg\.sv$' -e '/stc_partition\.sv$' | tr '\n' ' ')"
    cells=""
    partition=$design/stc_partition.sv
    if [ -n "$netlist" ]; then
        cells="$work/cells/cells.v $work/cells/added_cells.v"
        partition=$(rename_clashes "$netlist" "$name")
    fi
    echo "write_clocks: building $name from $design with $partition"
    begin=$(date +%s)
    verilator --binary --timing -j "$jobs" --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -CFLAGS -O1 \
        -Itests/unit --top-module stc_write_clocks_tb -Mdir "$work/$name" -o bench \
        $files $cells tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv "$partition" \
        tests/gates/stc_write_clocks_tb.sv > "$work/$name.build.log" 2>&1 || {
        tail -n 20 "$work/$name.build.log"
        fail "$name bench not built, see $work/$name.build.log"
    }
    echo "write_clocks: built $name in $(($(date +%s) - begin)) s"
}

# Rename instances that share their name with a net, which Verilator rejects
rename_clashes() {
    awk '$1 == "wire" { sub(";", "", $2); wires[$2] = 1; next }
         NF >= 3 && $3 ~ /^\(/ && ($2 in wires) { print $2 }' "$1" > "$work/$2.clashes"
    if [ -s "$work/$2.clashes" ]; then
        sed 's/.*/s|^\\( *[A-Za-z0-9_]* \\)&\\( (\\)|\\1&_cell\\2|/' "$work/$2.clashes" > "$work/$2.clashes.sed"
        sed -f "$work/$2.clashes.sed" "$1" > "$work/$2.renamed.v"
        echo "$work/$2.renamed.v"
    else
        echo "$1"
    fi
}

build base_rtl "$base_rtl"
build base_gates "$base_rtl" "$base_netlist"
build eco_rtl "$eco_rtl"
build eco_gates "$eco_rtl" "$eco_netlist"

# Run each seed on the four benches, then read and compare their counts
benches="base_rtl base_gates eco_rtl eco_gates"
failed=0
for seed in $seeds; do
    echo "write_clocks: seed $seed on $stream"
    for name in $benches; do
        log=$work/$name.seed$seed.log
        status=0
        begin=$(date +%s)
        timeout 1800 "$work/$name/bench" +seed="$seed" +period_ns="$period_ns" +llr_file="$stream" \
            +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
        echo "write_clocks: $name ran in $(($(date +%s) - begin)) s"
        grep '^write_clocks_tb: ' "$log" | grep -e 'wclk edges' -e 'writes per' -e 'signature' -e 'FAIL' |
            sed "s/^write_clocks_tb: /  $name: /"
        if [ "$status" -ne 0 ] || [ "$(grep -x 'PASS\|FAIL' "$log" | tail -n 1)" != "PASS" ] ||
            grep -q -e "%Error" -e "Assertion failed" "$log"; then
            grep -m 3 -e "%Error" -e "Assertion failed" "$log" | sed 's/^/  /' || true
            fail "$name bench exited with status $status and no PASS at seed $seed, see $log"
        fi
        counts=$(sed -n 's/^write_clocks_tb: stc_slice P0 to P3: \([0-9]*\) wclk edges and \([0-9]*\) writes for \([0-9]*\) blocks$/\1 \2 \3/p' "$log")
        [ "$(echo $counts | wc -w)" -eq 3 ] || fail "no count line in $log"
        echo "$counts" > "$work/$name.seed$seed.counts"
        signature=$(sed -n 's/^write_clocks_tb: hd_ signature \([0-9a-f]*\) over \([0-9]*\) beats$/\1 \2/p' "$log")
        [ "$(echo $signature | wc -w)" -eq 2 ] || fail "no hd_ signature line in $log"
        echo "$signature" > "$work/$name.seed$seed.signature"
    done

    # Tabulate
    echo "write_clocks: seed $seed, stc_slice P0 to P3 over the traffic with scan_en low"
    printf '  %-11s %11s %9s %7s %15s %16s\n' bench "wclk edges" writes blocks "edges per block" "writes per block"
    for name in $benches; do
        read edges writes blocks < "$work/$name.seed$seed.counts"
        printf '  %-11s %11d %9d %7d %15.2f %16.2f\n' "$name" "$edges" "$writes" "$blocks" \
            "$(echo "$edges $blocks" | awk '{ print $1 / $2 }')" "$(echo "$writes $blocks" | awk '{ print $1 / $2 }')"
    done

    # Compare each netlist with its RTL, and the revisions
    for revision in base eco; do
        if ! cmp -s "$work/${revision}_rtl.seed$seed.counts" "$work/${revision}_gates.seed$seed.counts"; then
            echo "write_clocks: seed $seed, $revision netlist counts $(cat "$work/${revision}_gates.seed$seed.counts")," \
                "RTL counts $(cat "$work/${revision}_rtl.seed$seed.counts") (edges, writes, blocks)"
            failed=$((failed + 1))
        fi
        if ! cmp -s "$work/${revision}_rtl.seed$seed.signature" "$work/${revision}_gates.seed$seed.signature"; then
            echo "write_clocks: seed $seed, $revision netlist hd_ signature" \
                "$(cat "$work/${revision}_gates.seed$seed.signature"), RTL" \
                "$(cat "$work/${revision}_rtl.seed$seed.signature") (signature, beats)"
            failed=$((failed + 1))
        fi
    done
    read base_edges base_writes base_blocks < "$work/base_gates.seed$seed.counts"
    read eco_edges eco_writes eco_blocks < "$work/eco_gates.seed$seed.counts"
    if [ $((eco_edges * base_blocks)) -ge $((base_edges * eco_blocks)) ]; then
        echo "write_clocks: seed $seed, the ECO netlist's wclk edges per block are not below the base netlist's"
        failed=$((failed + 1))
    fi
done

# Judge
[ "$failed" -eq 0 ] || fail "$failed mismatches over seeds $(echo $seeds)"
echo "write_clocks: netlist counts and hd_ output equal the RTL's in both revisions, ECO below base," \
    "seeds $(echo $seeds)"
echo "write_clocks: PASS"
