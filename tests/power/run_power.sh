#!/bin/sh
# Partition power over the full window of a stream
set -eu
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/stc_partition/final.v}
spef=${SPEF:-${netlist%.v}.spef}
design=${RTL:-rtl}
streams=${STREAMS:-tests/cases/workload_llr.hex}
revision=${REVISION:-base}
expected_files=${EXPECTED:-}
instance=${INSTANCE:-u_partition_0}
seed=${SEED:-1}
jobs=${JOBS:-4}
regfile_mw=${REGFILE_MW:-2.0}
work=${POWER_OUT:-build/power/run}
period_ns=0.8889

fail() {
    echo "power: FAIL, $*"
    exit 1
}

# Give the expected hd_ beats of stream number $1, named $2
expected_file() {
    if [ -n "$expected_files" ]; then
        echo $expected_files | cut -d' ' -f"$1"
    else
        echo "${2%_llr.hex}_hd$suffix.hex"
    fi
}

# Check the inputs
case $revision in
    base) suffix= ; title=base ;;
    eco) suffix=_eco ; title=ECO ;;
    *) fail "revision $revision is not base or eco" ;;
esac
[ -f "$design/stc_slice.sv" ] && [ -f "$design/stc_window_sequencer.sv" ] && [ -f "$design/stc_partition.sv" ] ||
    fail "$design holds no stc_slice.sv, stc_window_sequencer.sv and stc_partition.sv"
if grep -q skip_writeback "$design/stc_partition.sv"; then
    [ "$revision" = eco ] || fail "$design is the ECO revision's RTL, set REVISION=eco"
else
    [ "$revision" = base ] || fail "$design is the base revision's RTL, not the ECO revision's"
fi
[ -n "$(echo $streams)" ] || fail "no stream to run"
[ -z "$expected_files" ] || [ "$(echo $expected_files | wc -w)" -eq "$(echo $streams | wc -w)" ] ||
    fail "EXPECTED and STREAMS differ in length ($(echo $expected_files | wc -w) and $(echo $streams | wc -w))"
number=0
for stream in $streams; do
    number=$((number + 1))
    expected=$(expected_file $number "$stream")
    [ -s "$stream" ] || fail "no stream case $stream"
    [ -s "$expected" ] || fail "no expected hd_ beats $expected for $stream"
    grep -q "^// LIST_SIZE [0-9]*, $title revision\$" "$expected" ||
        fail "$expected does not hold the $title revision's hard decisions"
done
[ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
[ -s "$spef" ] || fail "parasitics $spef are missing or empty"
grep -q -E "^module stc_partition *\(" "$netlist" || fail "$netlist holds no stc_partition"
macros=$(grep -c "^ *fakeregfile_64x64 " "$netlist" || true)
[ "$macros" -eq 8 ] || fail "$netlist holds $macros fakeregfile_64x64 instances, expected 8"
case $instance in
    u_partition_[0-3]) ;;
    *) fail "instance $instance is not one of u_partition_0 to u_partition_3" ;;
esac
for tool in verilator sta yosys python3; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done

# Verilator rejects an instance named like a net, and a renamed instance
# would lose its activity, so stop on one
clashes=$(awk '$1 == "wire" { sub(";", "", $2); wires[$2] = 1; next }
               NF >= 3 && $3 ~ /^\(/ && ($2 in wires) { count++ } END { print count + 0 }' "$netlist")
[ "$clashes" -eq 0 ] || fail "$netlist has $clashes instances named like a net"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)
echo "power: $netlist with $spef as $instance of the slice on $design, $title revision"

# Build the cell models
sh tests/scan/cell_models.sh "$work/cells" > "$work/cell_models.log" 2>&1 || {
    cat "$work/cell_models.log"
    fail "cell models not built"
}
sed 's/^/  /' "$work/cell_models.log"

# Trace the nets of the measured partition alone. Tracing the cells' own
# ports takes hours to compile, so the nets are mapped to pins afterwards.
cat > "$work/trace.vlt" <<EOF
\`verilator_config
tracing_off -scope "stc_write_clocks_tb*"
tracing_on -scope "stc_write_clocks_tb.slice.$instance*"
tracing_off -file "*/cells.v"
tracing_off -file "*/added_cells.v"
tracing_off -file "*tb/models/*"
EOF

# Build the bench with every partition from the netlist. The C++ is
# compiled without optimisation, because the traced bench takes over an hour
# to compile at -O1 and runs the stream in about 20 s at -O0.
files="$design/stc_pkg.sv $(ls "$design"/*.sv | grep -v -e '/stc_pkg\.sv$' -e '/stc_partition\.sv$' | tr '\n' ' ')"
echo "power: building the bench"
begin=$(date +%s)
verilator --binary --timing --trace --trace-underscore -j "$jobs" --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --x-initial unique --x-assign unique -CFLAGS -O0 \
    -Itests/unit --top-module stc_write_clocks_tb -Mdir "$work/bench" -o bench "$work/trace.vlt" \
    $files "$work/cells/cells.v" "$work/cells/added_cells.v" tb/models/fakeregfile_64x64.sv \
    tb/models/fakeram7_128x64.sv "$netlist" tests/power/stc_power_window.sv tests/gates/stc_write_clocks_tb.sv \
    > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    fail "bench not built, see $work/build.log"
}
echo "power: built in $(($(date +%s) - begin)) s"

# Run each stream, check hd_ against the reference model and dump from the
# opening of the full window
number=0
for stream in $streams; do
    number=$((number + 1))
    expected=$(expected_file $number "$stream")
    name=$(basename "$stream" .hex)
    name=${name%_llr}
    run=$work/$name
    mkdir -p "$run"
    echo "power: stream $name from $stream, hd_ against $expected"
    log=$run/bench.log
    status=0
    begin=$(date +%s)
    timeout 1800 "$work/bench/bench" +seed="$seed" +period_ns="$period_ns" +llr_file="$stream" \
        +hd_file="$expected" +dump_file="$run/bench.vcd" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
    echo "power: bench ran in $(($(date +%s) - begin)) s"
    grep -e '^power_window: ' -e '^power_output: ' -e 'holds [0-9]* blocks' -e 'BLOCKS_OUT' -e 'FAIL' "$log" | sed 's/^/  /'
    if [ "$status" -ne 0 ] || [ "$(grep -x 'PASS\|FAIL' "$log" | tail -n 1)" != "PASS" ] ||
        grep -q -e "%Error" -e "Assertion failed" "$log"; then
        fail "bench exited with status $status and no PASS, see $log"
    fi
    compared=$(sed -n 's/^power_output: \([0-9]*\) blocks and \([0-9]*\) hd_ beats equal to .*/\1 \2/p' "$log")
    [ "$(echo $compared | wc -w)" -eq 2 ] || fail "hd_ was not compared in full with $expected, see $log"
    from_ps=$(sed -n 's/^power_window: opens at \([0-9]*\) ps .*/\1/p' "$log")
    window=$(sed -n 's/^power_window: closes at \([0-9]*\) ps after \([0-9]*\) cycles and \([0-9]*\) phases$/\1 \2 \3/p' "$log")
    [ "$(echo $from_ps | wc -w)" -eq 1 ] && [ "$(echo $window | wc -w)" -eq 3 ] ||
        fail "the full window did not open and close once, see $log"
    set -- $window
    to_ps=$1
    cycles=$2
    phases=$3
    echo "power: full window $from_ps to $to_ps ps, $cycles cycles, $phases phases"

    # Keep the window and give each cell pin its net's changes
    [ -s "$run/bench.vcd" ] || fail "no dump in $run/bench.vcd"
    python3 tests/power/vcd_pins.py --netlist "$netlist" --vcd "$run/bench.vcd" \
        --scope "stc_write_clocks_tb.slice.$instance" --from-ps "$from_ps" --to-ps "$to_ps" \
        --out "$run/window.vcd" > "$run/vcd_pins.log" 2>&1 || {
        tail -n 5 "$run/vcd_pins.log"
        fail "no pin dump written, see $run/vcd_pins.log"
    }
    sed 's/^/  /' "$run/vcd_pins.log"
    rm -f "$run/bench.vcd"

    # Run the power analysis at the typical corner
    begin=$(date +%s)
    status=0
    POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_VCD=$run/window.vcd \
        POWER_SCOPE=stc_write_clocks_tb/slice/$instance \
        timeout 3600 sta -no_splash -no_init -threads "$jobs" -exit tests/power/partition_power.tcl \
        > "$run/power.log" 2>&1 || status=$?
    echo "power: analysis ran in $(($(date +%s) - begin)) s"
    [ "$status" -eq 0 ] && grep -q '^power: report done$' "$run/power.log" || {
        grep -e 'Error' "$run/power.log" | head -n 5 | sed 's/^/  /'
        fail "power analysis exited with status $status, see $run/power.log"
    }

    # Accept only the Liberty's output timing groups and the black boxes of
    # the physical-only cells
    warnings=$(grep '^Warning' "$run/power.log" | grep -v -e '^Warning 1212: .* timing group from output port\.$' \
        -e '^Warning 198: .* module \(FILLER\|FILLERxp5\|TAPCELL\|DECAPx[0-9]*\)_ASAP7_75t_S\{0,1\}L not found\.' || true)
    [ -z "$warnings" ] || {
        echo "$warnings" | head -n 5 | sed 's/^/  /'
        fail "$(echo "$warnings" | wc -l) warnings in the analysis, see $run/power.log"
    }

    # Every driver pin must carry parasitics, and every cell pin the dump's activity
    grep -e '^power: ' -e '^vcd ' -e '^unannotated ' "$run/power.log" | grep -v 'report done' | sed 's/^/  /'
    connected=$(sed -n 's/^power: pins without activity: [0-9]* unconnected, \([0-9]*\) connected.*/\1/p' "$run/power.log")
    annotated=$(sed -n 's/^vcd *\([0-9]*\)$/\1/p' "$run/power.log")
    loaded=$(sed -n 's/^power: drivers without parasitics: [0-9]* without loads, \([0-9]*\) with loads.*/\1/p' "$run/power.log")
    [ "$loaded" = 0 ] || fail "${loaded:-an unknown number of} loaded drivers without parasitics, see $run/power.log"
    [ -n "$connected" ] && [ -n "$annotated" ] || fail "no activity annotation summary in $run/power.log"
    [ "$connected" -eq 0 ] || fail "$connected connected pins without activity from the dump"

    # Read the totals and the groups
    totals=$(awk '/^Total / { print $2, $3, $4, $5 }' "$run/power.log")
    [ "$(echo $totals | wc -w)" -eq 4 ] || fail "no Total line in $run/power.log"
    groups=$(awk '$1 ~ /^(Sequential|Combinational|Clock|Macro)$/ && NF >= 5 { print $1, $5 }' "$run/power.log" |
        head -n 4 | tr '\n' ' ')
    [ "$(echo $groups | cut -d' ' -f1,3,5,7)" = "Sequential Combinational Clock Macro" ] ||
        fail "no group lines in $run/power.log"
    echo "$totals $groups" | awk -v stream="$name" -v macros="$macros" -v regfile_mw="$regfile_mw" -v cycles="$cycles" '{
        printf "power: groups (mW): sequential %.2f, combinational %.2f, clock %.2f, macro %.2f\n",
            1e3 * $6, 1e3 * $8, 1e3 * $10, 1e3 * $12
        printf "power: internal %.2f, switching %.2f, leakage %.2f, total %.2f mW\n",
            1e3 * $1, 1e3 * $2, 1e3 * $3, 1e3 * $4
        printf "power: %s, with %.1f mW for each of the %d register files, %.2f mW over %d cycles\n",
            stream, regfile_mw, macros, 1e3 * $4 + macros * regfile_mw, cycles
    }' | tee "$run/result.txt"
done
echo "power: done in $(($(date +%s) - start)) s"
