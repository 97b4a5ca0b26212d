#!/bin/sh
# Scan shift simulation
set -eu

usage() {
    echo "usage: tests/scan/run.sh [--placed] [--break] [--collide] stc_partition|stc_slice [netlist...]" >&2
    exit 2
}

cd "$(dirname "$0")/../.."
root=$(pwd)

# Read the options
placed=0
cut=0
collide=0
while [ $# -gt 0 ]; do
    case $1 in
        --placed) placed=1 ;;
        --break) cut=1 ;;
        --collide) collide=1 ;;
        -*) usage ;;
        *) break ;;
    esac
    shift
done
[ $# -ge 1 ] || usage
level=$1
shift
case $level in
    stc_partition) chains=8; define="" ;;
    stc_slice) chains=9; define="+define+SCAN_SLICE" ;;
    *) usage ;;
esac

fail() {
    echo "scan: $*"
    echo "SCAN FAIL"
    exit 1
}

suffix=""
[ $cut -eq 1 ] && suffix="${suffix}_break"
[ $collide -eq 1 ] && suffix="${suffix}_collide"
work=${SCAN_OUT:-$root/build/scansim}/$level$suffix
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Write netlists from the placed databases when asked
if [ $placed -eq 1 ]; then
    [ $# -eq 0 ] || usage
    blocks=stc_partition
    [ "$level" = stc_slice ] && blocks="stc_partition stc_slice"
    for block in $blocks; do
        [ -f "build/$block/placed.odb" ] || fail "no build/$block/placed.odb"
        echo "scan: writing the netlist of build/$block/placed.odb"
        lefs=""
        [ "$block" = stc_slice ] && lefs=$root/build/stc_partition/views/stc_partition.lef
        SCAN_DATABASE=build/$block/placed.odb SCAN_NETLIST=$work/$block.placed.v SCAN_BLOCK_LEFS=$lefs \
            openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$work/write_$block.log" 2>&1 ||
            fail "netlist of $block not written, see $work/write_$block.log"
    done
    if [ "$level" = stc_slice ]; then
        set -- "$work/stc_slice.placed.v" "$work/stc_partition.placed.v"
    else
        set -- "$work/stc_partition.placed.v"
    fi
fi

# Default to the final netlists, the level's own first
if [ $# -eq 0 ]; then
    if [ "$level" = stc_slice ]; then
        set -- build/stc_slice/final.v build/stc_partition/final.v
    else
        set -- build/stc_partition/final.v
    fi
fi
for netlist in "$@"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done
echo "scan: $level from $*"

# Trace the chains in the netlists as given
trace_status=0
python3 tests/scan/trace_chains.py --top "$level" --chains $chains --plusargs "$work/trace.args" "$@" \
    > "$work/trace.log" 2>&1 || trace_status=$?
sed 's/^/  /' "$work/trace.log"
grep -q "scan flops in $level" "$work/trace.log" || fail "chain trace did not run"

# Cut one chain in a copy of the level's netlist. The chains stay traced
# on the intact netlist, so the simulation alone must find the cut.
simulated=""
for netlist in "$@"; do
    simulated="$simulated $netlist"
done
if [ $cut -eq 1 ]; then
    copy=$work/$(basename "$1" .v).cut.v
    sed '0,/\.SI([^)]*)/s//.SI()/' "$1" > "$copy"
    cmp -s "$1" "$copy" && fail "no scan input found to cut in $1"
    flop=$(grep -B4 '\.SI()' "$copy" | grep -m1 -oE '^ *SDF\S+ +\S+' | awk '{print $2}')
    printf 'scan: cut the scan input of %s in %s\n' "$flop" "$copy"
    shift
    simulated="$copy $*"
fi

# Tie one register file's read enable high in a copy of the netlist that
# holds the macros, so that shifting reads and writes one address
if [ $collide -eq 1 ]; then
    holder=$(grep -l "^ *fakeregfile_64x64 " $simulated | head -1)
    [ -n "$holder" ] || fail "no fakeregfile_64x64 in the netlists"
    copy=$work/$(basename "$holder" .v).collide.v
    sed '0,/\.ren_in([^)]*)/s//.ren_in(1'"'"'b1)/' "$holder" > "$copy"
    cmp -s "$holder" "$copy" && fail "no read enable found in $holder"
    echo "scan: tied a read enable high in $copy"
    simulated=$(echo "$simulated" | sed "s|$holder|$copy|")
fi

# Rename instances that share their name with a net, which Verilog does
# not allow and Verilator rejects. The chains are unchanged by this.
renamed=""
for netlist in $simulated; do
    awk '$1 == "wire" { sub(";", "", $2); wires[$2] = 1; next }
         NF >= 3 && $3 ~ /^\(/ && ($2 in wires) { print $2 }' "$netlist" > "$work/clashes"
    if [ -s "$work/clashes" ]; then
        copy=$work/$(basename "$netlist" .v).renamed.v
        sed 's/.*/s|^\\( *[A-Za-z0-9_]* \\)&\\( (\\)|\\1&_cell\\2|/' "$work/clashes" > "$work/clashes.sed"
        sed -f "$work/clashes.sed" "$netlist" > "$copy"
        echo "scan: warning: $(wc -l < "$work/clashes") instances in $netlist have the name of a net" \
            "(for example $(head -1 "$work/clashes")), renamed in $copy"
        netlist=$copy
    fi
    renamed="$renamed $netlist"
done
simulated=$renamed

# Build the cell models
sh tests/scan/cell_models.sh "$work" > "$work/cell_models.log" 2>&1 || {
    cat "$work/cell_models.log"
    fail "cell models not built"
}
sed 's/^/  /' "$work/cell_models.log"

# Build the bench
echo "scan: building the bench in $work"
verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -j 4 -CFLAGS -O1 \
    --Mdir "$work/obj" --top-module scan_shift_tb -o bench $define \
    "$work/cells.v" "$work/added_cells.v" tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv \
    $simulated tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    fail "bench not built, see $work/build.log"
}
echo "scan: bench built after $(($(date +%s) - start)) s"

# Shift
status=0
timeout 1800 "$work/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +seed=1 $(cat "$work/trace.args") \
    > "$work/sim.log" 2>&1 || status=$?
grep -E "^scan: |%Error|%Warning|Assertion" "$work/sim.log" | head -40 | sed 's/^scan: /  /'
echo "scan: simulation done after $(($(date +%s) - start)) s"

# Judge
if grep -q "read and write of address" "$work/sim.log"; then
    fail "an SRAM model flagged a read and a write of one address"
fi
if grep -q "^scan: .* chains passed, [1-9][0-9]* failed$" "$work/sim.log"; then
    fail "not every chain returned its pattern"
fi
if grep -q "%Error" "$work/sim.log"; then
    fail "the simulation reported an error"
fi
[ $status -eq 0 ] || fail "the simulation exited with status $status"
grep -q "^scan: $chains chains passed, 0 failed$" "$work/sim.log" || fail "the simulation gave no verdict"
[ $trace_status -eq 0 ] || fail "the netlist trace found a broken chain or a flop off every chain"
echo "SCAN PASS"
