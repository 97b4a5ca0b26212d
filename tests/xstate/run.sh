#!/bin/sh
# Four-state power-up simulation
set -eu

usage() {
    echo "usage: tests/xstate/run.sh [--skip-reset rst_n|presetn] [slice_netlist partition_netlist]" >&2
    exit 2
}

cd "$(dirname "$0")/../.."
root=$(pwd)

# Read the options
skip=""
while [ $# -gt 0 ]; do
    case $1 in
        --skip-reset)
            [ $# -ge 2 ] || usage
            case $2 in rst_n|presetn) skip=$2 ;; *) usage ;; esac
            shift
            ;;
        -*) usage ;;
        *) break ;;
    esac
    shift
done
if [ $# -eq 0 ]; then
    set -- build/stc_slice/synth.v build/stc_partition/synth.v
fi
[ $# -eq 2 ] || usage

fail() {
    echo "xstate: $*"
    echo "XSTATE FAIL"
    exit 1
}

work=${XSTATE_OUT:-$root/build/scansim}/xstate${skip:+_no_$skip}
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Icarus does not take the automatic variables declared inside the RTL's
# always blocks, so the bench runs on the synthesized netlists
for netlist in "$@"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done
grep -q "^module stc_slice" "$1" || fail "$1 holds no stc_slice"
grep -q "^module stc_partition" "$2" || fail "$2 holds no stc_partition"
echo "xstate: stc_slice from $*"

# Build the cell models and compile
sh tests/scan/cell_models.sh "$work" > "$work/cell_models.log" 2>&1 || {
    cat "$work/cell_models.log"
    fail "cell models not built"
}
sed 's/^/  /' "$work/cell_models.log"
echo "xstate: compiling with Icarus"
iverilog -g2012 -o "$work/xstate.vvp" -s xstate_tb "$work/cells.v" "$work/added_cells.v" \
    tb/models/fakeregfile_64x64.sv tb/models/fakeram7_128x64.sv "$@" tests/xstate/xstate_tb.sv \
    > "$work/compile.log" 2>&1 || {
    grep -v "cannot be synthesized" "$work/compile.log" | head -20
    fail "compilation failed, see $work/compile.log"
}
echo "xstate: compiled after $(($(date +%s) - start)) s"

# Power up with every register and memory unknown, reset and idle
status=0
timeout 1800 vvp -n "$work/xstate.vvp" ${skip:+"+skip_reset=$skip"} > "$work/sim.log" 2>&1 || status=$?
grep "^xstate: " "$work/sim.log" | sed 's/^xstate: /  /'
echo "xstate: simulation done after $(($(date +%s) - start)) s"

# Report the SRAM models' complaints after the core reset without failing.
# The write enables are decoded behind phase_x, which has no reset, and the
# gates keep an unknown select with equal reset legs unknown.
awk '/^xstate: rst_n released/ { released = 1 } released && /^ERROR: / { print }' "$work/sim.log" |
    sed -E 's/^ERROR: ([^:]*):[0-9]+: ([^:]*): (.*)$/\3/' | sort | uniq -c > "$work/model_messages"
if [ -s "$work/model_messages" ]; then
    last=$(awk '/^xstate: rst_n released/ { released = 1 } released && /^ +Time: / { time = $2 } END { print time }' "$work/sim.log")
    echo "xstate: warning: SRAM model messages after the rst_n release, the last at $last ps:"
    sed 's/^ */  /' "$work/model_messages"
fi

# Judge
[ $status -eq 0 ] || fail "the simulation exited with status $status"
grep -q "^xstate: rst_n released" "$work/sim.log" || fail "the simulation gave no verdict"
if grep -q "^xstate: [0-9]* signals known, [1-9][0-9]* not$" "$work/sim.log"; then
    fail "outputs unknown after reset"
fi
grep -q "^xstate: [0-9]* signals known, 0 not$" "$work/sim.log" || fail "the simulation gave no verdict"
echo "XSTATE PASS"
