#!/bin/sh
# ECO revision tree
set -eu

cd "$(dirname "$0")/.."
out=build/eco

# Check that each patch stays in its own folder
check_paths() {
    outside=$(grep -E '^(\+\+\+|---) ' "$1" | grep -Ev "^(\+\+\+ b|--- a)/$2/" || true)
    if [ -n "$outside" ]; then
        echo "$outside"
        echo "eco: FAIL, $1 touches files outside $2/"
        exit 1
    fi
}

# Apply a patch without fuzz. A hunk that needs fuzz or fails leaves no
# tree behind, so that no bench or synthesis runs on a half-patched copy.
apply_patch() {
    echo "eco: applying $1"
    if ! patch -p1 -d "$out" --batch --forward --fuzz=0 --no-backup-if-mismatch \
            -r - < "$1" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        rm -rf "$out/rtl" "$out/tests" "$out/tb" "$out/designs"
        echo "eco: FAIL, $1 does not apply cleanly"
        exit 1
    fi
    cat "$out/patch.log"
}

check_paths eco/writeback_skip.patch rtl
check_paths eco/tests.patch tests

# Copy the base RTL and the unit benches with what they read. The tree is
# a root of its own, so the unit bench scripts run in it unchanged and
# take the patched RTL through designs/stc_partition.json.
echo "eco: copying the base revision to $out"
rm -rf "$out/rtl" "$out/tests" "$out/tb" "$out/designs"
mkdir -p "$out/tests/cases" "$out/tb" "$out/designs"
cp -R rtl "$out/rtl"
cp -R tests/unit "$out/tests/unit"
cp tests/cases/decoder_cw_L*.hex "$out/tests/cases/"
cp -R tb/models "$out/tb/models"
cp designs/stc_partition.json "$out/designs/"

apply_patch eco/writeback_skip.patch
apply_patch eco/tests.patch
echo "eco: PASS, ECO revision in $out"
