#!/bin/bash
# Partition gate-level simulation
set -eu
cd "$(dirname "$0")/../.."

design=designs/stc_partition.json
jobs=${JOBS:-3}
run_timeout=${GATESIM_TIMEOUT:-300}
work=${GATESIM_OUT:-build/gatesim}

fail() {
    echo "gatesim: FAIL, $*"
    exit 1
}

netlists=("$@")
[ ${#netlists[@]} -gt 0 ] || netlists=(build/stc_partition/synth.v build/stc_partition/final.v)

# Check the inputs
command -v verilator > /dev/null || fail "no verilator on the path"
[ -f "$design" ] || fail "no $design"
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    grep -q -E '^module stc_partition *(\(|;|$)' "$netlist" || fail "$netlist holds no module stc_partition"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Read the bench from the design
python3 - "$design" "$work" <<'EOF' || fail "bench not read from $design"
import json, os, re, sys
design = json.load(open(sys.argv[1]))
work = sys.argv[2]
bench = design["bench"]
for name in design["files"] + bench["files"]:
    if not os.path.isfile(name):
        sys.exit("gatesim: %s is missing" % name)
top_file = [name for name in design["files"]
            if re.search(r"^\s*module\s+%s\b" % design["top"], open(name).read(), re.M)]
if len(top_file) != 1:
    sys.exit("gatesim: module %s is defined in %d files" % (design["top"], len(top_file)))
sources = [name for name in design["files"] if name not in top_file] + bench["files"]
if not bench["plusargs"]:
    sys.exit("gatesim: the bench has no runs")
with open(os.path.join(work, "sources"), "w") as out:
    out.write("\n".join(sources) + "\n")
with open(os.path.join(work, "include"), "w") as out:
    out.write("".join("-I%s\n" % name for name in design["inc"] + bench["inc"]))
with open(os.path.join(work, "plusargs"), "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
with open(os.path.join(work, "bench"), "w") as out:
    out.write("%s %s\n" % (bench["top"], bench.get("timescale", "1ns/1ps")))
EOF
read -r bench_top timescale < "$work/bench"
mapfile -t sources < "$work/sources"
mapfile -t include < "$work/include"
mapfile -t plusargs < "$work/plusargs"
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"
echo "gatesim: bench $bench_top with ${#sources[@]} sources, ${#models[@]} macro models and ${#plusargs[@]} runs"

# Build the cell models
sh tests/scan/cell_models.sh "$work/cells" > "$work/cell_models.log" 2>&1 || {
    cat "$work/cell_models.log"
    fail "cell models not built"
}
sed 's/^/  /' "$work/cell_models.log"

# Rename instances that share their name with a net, which Verilator rejects
rename_clashes() {
    awk '$1 == "wire" { sub(";", "", $2); wires[$2] = 1; next }
         NF >= 3 && $3 ~ /^\(/ && ($2 in wires) { print $2 }' "$1" > "$work/$2.clashes"
    if [ -s "$work/$2.clashes" ]; then
        sed 's/.*/s|^\\( *[A-Za-z0-9_]* \\)&\\( (\\)|\\1&_cell\\2|/' "$work/$2.clashes" > "$work/$2.clashes.sed"
        sed -f "$work/$2.clashes.sed" "$1" > "$work/$2.renamed.v"
        echo "gatesim: $2 renames $(wc -l < "$work/$2.clashes") instances named like a net" >&2
        echo "$work/$2.renamed.v"
    else
        echo "$1"
    fi
}

# Build one bench for each netlist. The C++ is compiled at -O0, which builds
# about twice as fast as -O1 and leaves no run longer than a quarter of a minute.
names=()
for netlist in "${netlists[@]}"; do
    name=$(basename "$netlist" .v)
    case " ${names[*]} " in
        *" $name "*) name=${name}_${#names[@]} ;;
    esac
    names+=("$name")
    partition=$(rename_clashes "$netlist" "$name")
    echo "gatesim: building $name from $netlist"
    begin=$(date +%s)
    verilator --binary --timing -j "$jobs" --timescale "$timescale" --assert -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-ZERODLY --x-initial unique --x-assign unique \
        -CFLAGS -O0 "${include[@]}" --top-module "$bench_top" -Mdir "$work/$name" -o bench \
        "${sources[@]}" "$work/cells/cells.v" "$work/cells/added_cells.v" "${models[@]}" "$partition" \
        > "$work/$name.build.log" 2>&1 || {
        tail -n 20 "$work/$name.build.log"
        fail "$name bench not built, see $work/$name.build.log"
    }
    echo "gatesim: built $name in $(($(date +%s) - begin)) s"
done

# Run one entry from one start and record its verdict
period_ns=0.8889
run_one() {
    local name=$1 start_name=$2 start_value=$3 index=$4
    local args=${plusargs[$index]}
    local log=$work/$name.$start_name.$(echo "$args" | sed 's/^+//; s/ +/,/g').log
    local status=0 verdict problem reason
    local begin=$(date +%s.%N)
    timeout "$run_timeout" "$work/$name/bench" $args +period_ns="$period_ns" \
        +verilator+seed+1 +verilator+rand+reset+"$start_value" > "$log" 2>&1 || status=$?
    local seconds=$(awk -v a="$begin" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    verdict=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -n 1 || true)
    problem=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log" || true)
    reason=""
    if [ "$status" -eq 124 ]; then
        reason="timed out after $run_timeout s"
    elif [ -n "$problem" ]; then
        reason="status $status, $problem"
    elif [ "$status" -ne 0 ]; then
        reason="status $status, last line '$verdict'"
    elif [ "$verdict" != "BENCH PASS" ]; then
        reason="last line is '$verdict'"
    fi
    if [ -z "$reason" ]; then
        echo "PASS $seconds" > "$log.verdict"
        echo "gatesim: $name from $start_name, $args: PASS in $seconds s"
    else
        echo "FAIL $seconds $reason" > "$log.verdict"
        echo "gatesim: $name from $start_name, $args: FAIL in $seconds s, $reason"
    fi
}

# Run every entry on each netlist from all zeros and all ones
starts="zeros:0 ones:1"
listed=$(echo "${names[*]}" | sed 's/ /, /g')
echo "gatesim: ${#plusargs[@]} runs on $listed from zeros and ones, $jobs at a time, time-out $run_timeout s"
for name in "${names[@]}"; do
    for start_pair in $starts; do
        for index in "${!plusargs[@]}"; do
            while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
                wait -n || true
            done
            run_one "$name" "${start_pair%:*}" "${start_pair#*:}" "$index" &
        done
    done
done
wait

# Tabulate
header=$(printf '  %-26s' run)
for name in "${names[@]}"; do
    for start_pair in $starts; do
        header+=$(printf ' %16s' "$name ${start_pair%:*}")
    done
done
echo "$header"
total=0
failed=0
for index in "${!plusargs[@]}"; do
    row=$(printf '  %-26s' "${plusargs[$index]}")
    for name in "${names[@]}"; do
        for start_pair in $starts; do
            result=$work/$name.${start_pair%:*}.$(echo "${plusargs[$index]}" | sed 's/^+//; s/ +/,/g').log.verdict
            total=$((total + 1))
            if [ -f "$result" ]; then
                read -r verdict seconds reason < "$result"
            else
                verdict=LOST seconds=-
            fi
            [ "$verdict" = PASS ] || failed=$((failed + 1))
            row+=$(printf ' %16s' "$verdict $seconds s")
        done
    done
    echo "$row"
done

# Judge
echo "gatesim: $((total - failed)) of $total runs passed on $listed from zeros and ones in $(($(date +%s) - start)) s"
[ "$failed" -eq 0 ] || fail "$failed of $total runs failed, see the logs in $work"
echo "gatesim: PASS"
