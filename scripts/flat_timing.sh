#!/usr/bin/env bash
# Flat timing runs

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FLAT_WORK:-$root/${BUILD_DIR:-build}/own_checks_flat_timing}
tile_views=${TILE_VIEWS:-$root/${BUILD_DIR:-build}/attn_tile/results/asap7/attn_tile/eco2}
mkdir -p "$work"

fail() {
    echo "flat timing: FAIL $*"
    exit 1
}

# Liberty lists
# Take the flow's own lists for each corner, so that the flat run reads the same cells and SRAMs.
command -v sta > /dev/null || fail "sta is not installed"
lib_list() {
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "$root/flow/common/orfs.sh" vantaa_attn "print-$1" "TILE_VIEWS=$tile_views" 2> /dev/null \
        | sed -n "s/^$1: //p"
}
slow_libs=$(lib_list SLOW_LIB_FILES)
fast_libs=$(lib_list FAST_LIB_FILES)
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || fail "the flow gave no Liberty lists"

# Sign-off's Liberty copies
# The kit's ICG view passes no rising edge with SE held at 1, so in shift every register behind a
# clock gate would go untimed. The sign-off run's copies of the sequential libraries pass the clock,
# as in the SDC resolve script, and every sequential library must come from there.
signoff_run=${FLAT_SIGNOFF_RUN:-$root/${BUILD_DIR:-build}/signoff_vantaa_attn}
signoff_copies() {
    local lib copy
    for lib in $1; do
        copy=$signoff_run/liberty/${lib#/}
        if [ -f "$copy" ]; then
            echo "$copy"
        elif [[ $(basename "$lib") == *_SEQ_* ]]; then
            echo "flat timing: FAIL the sign-off run $signoff_run made no copy of $lib" >&2
            return 1
        else
            echo "$lib"
        fi
    done
}
slow_libs=$(signoff_copies "$slow_libs") || exit 1
fast_libs=$(signoff_copies "$fast_libs") || exit 1
echo "flat timing: sequential libraries from the sign-off run $signoff_run"

# One session a corner and mode
# FLAT_MODES and FLAT_CORNERS narrow a deliberate fault's run.
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
runs=$(( $(wc -w <<< "$modes") * $(wc -w <<< "$corners") ))
failed=0
for mode in $modes; do
    for corner in $corners; do
        log=$work/${mode}_${corner}.log
        echo "flat timing: $mode $corner, log $log"
        PROJECT_ROOT=$root FLAT_MODE=$mode FLAT_CORNER=$corner SLOW_LIB_FILES="$slow_libs" FAST_LIB_FILES="$fast_libs" \
            timeout 3600 sta -no_init -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
        status=$?
        verdict=$(grep -E "^flat timing: (pass|FAIL)" "$log" | tail -1)
        grep "^flat timing: .* setup WNS" "$log"
        if [ $status -ne 0 ] || [ -z "$verdict" ] || [[ $verdict == *FAIL* ]]; then
            echo "${verdict:-flat timing: FAIL $mode $corner stopped without a verdict (exit $status)}"
            failed=$((failed + 1))
        else
            echo "$verdict"
        fi
    done
done

# Verdict
[ $failed -eq 0 ] || fail "$failed of $runs corner and mode runs"
echo "flat timing: pass  $runs corner and mode runs ($modes at $corners)"
