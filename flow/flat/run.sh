#!/usr/bin/env bash
# Flat timing of the slice at every corner and mode

set -u -o pipefail
cd "$(dirname "$0")/../.."

export FLAT_OUT=${FLAT_OUT:-build/flat}
corners=${FLAT_CORNERS:-"slow fast"}
modes=${FLAT_MODES:-"func shift"}
mkdir -p "$FLAT_OUT/logs"

# Run the modes of one corner side by side, two sta sessions at most
summary=()
for corner in $corners; do
    pids=()
    for mode in $modes; do
        log=$FLAT_OUT/logs/${mode}_${corner}.log
        echo "flat: starting $mode/$corner, log in $log"
        FLAT_CORNER=$corner FLAT_MODE=$mode \
            sta -no_init -no_splash -exit flow/flat/timing.tcl > "$log" 2>&1 &
        pids+=($!)
        if [ ${#pids[@]} -eq 2 ]; then
            wait "${pids[0]}"
            pids=("${pids[1]}")
        fi
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done

    # Report each session as its corner ends. A session that stops
    # without a verdict line has crashed and counts as failed.
    for mode in $modes; do
        log=$FLAT_OUT/logs/${mode}_${corner}.log
        verdict=$(grep -E '^FLAT (PASS|FAIL|INCOMPLETE)$' "$log" | tail -1 | cut -d' ' -f2)
        verdict=${verdict:-FAIL}
        setup=$(sed -n 's/^flat: setup WNS \([^ ]*\) ps.*/\1/p' "$log")
        hold=$(sed -n 's/^flat: hold  WNS \([^ ]*\) ps.*/\1/p' "$log")
        echo "flat: $mode/$corner setup WNS ${setup:--} ps, hold WNS ${hold:--} ps, $verdict"
        grep -E '^flat: (FAIL|INCOMPLETE) ' "$log" | sed "s|^flat: |flat:   $mode/$corner |"
        if ! grep -qE '^FLAT ' "$log"; then
            echo "flat:   $mode/$corner stopped without a verdict:"
            tail -3 "$log" | sed 's/^/flat:     /'
        fi
        summary+=("$verdict")
    done
done

# Overall verdict: any failure fails, any gap leaves the run incomplete
case " ${summary[*]} " in
    *" FAIL "*)
        echo "FLAT FAIL"
        exit 1
        ;;
    *" INCOMPLETE "*)
        echo "FLAT INCOMPLETE"
        exit 2
        ;;
esac
echo "FLAT PASS"
exit 0
