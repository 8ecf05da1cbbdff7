#!/usr/bin/env bash
# Clock uncertainty check runs

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/${BUILD_DIR:-build}
netlist=${CHECK_NETLIST:-$build/vantaa_attn/results/asap7/vantaa_attn/base/1_2_yosys.v}
tile_views=${TILE_VIEWS:-$build/attn_tile/early_views}
work=${CHECK_WORK:-$build/uncertainty_check}
mkdir -p "$work"

fail() {
    echo "uncertainty check: FAIL $*"
    exit 1
}

# Usage: scripts/uncertainty_check.sh MODE SDC [MODE SDC ...], MODE naming the limits that apply
[ $# -ge 2 ] && [ $(( $# % 2 )) -eq 0 ] || fail "give pairs of a mode and its SDC"
command -v sta > /dev/null || fail "sta is not installed"

# Slow libraries
# Take the flow's own list, so that the check reads the same cells, SRAMs and tile view.
libs=$(env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL "$root/flow/common/orfs.sh" vantaa_attn print-SLOW_LIB_FILES \
    "TILE_VIEWS=$tile_views" 2> /dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
[ -n "$libs" ] || fail "the flow gave no Liberty list"

# Sign-off's Liberty copies
# The kit's ICG view passes no rising edge with SE held at 1, so in shift every tile input behind
# a clock gate would have no timed check. The sign-off run's copies of the sequential libraries pass
# the clock, and every sequential library must come from there.
signoff_run=${CHECK_SIGNOFF_RUN:-$build/signoff_early_vantaa_attn}
copies=()
for lib in $libs; do
    copy=$signoff_run/liberty/${lib#/}
    if [ -f "$copy" ]; then
        copies+=("$copy")
    elif [[ $(basename "$lib") == *_SEQ_* ]]; then
        fail "the sign-off run $signoff_run made no copy of $lib"
    else
        copies+=("$lib")
    fi
done
libs=${copies[*]}
echo "uncertainty check: sequential libraries from the sign-off run $signoff_run"

# Limits by mode
# Each clock's least hold and setup uncertainty, from the specification's limits file.
limits_of() {
    python3 - "$root/signoff/vantaa_attn.limits.toml" "$1" <<'LIMITS'
import sys
import tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
pairs = []
for clock in limits["timing"]["clock"]:
    if sys.argv[2] in clock.get("modes", [sys.argv[2]]):
        hold, setup = clock["uncertainty_ns"]
        pairs.append(f"{clock['name']} {{{hold} {setup}}}")
if not pairs:
    sys.exit(f"no clock limits for mode {sys.argv[2]}")
print(" ".join(pairs))
LIMITS
}

failed=0
while [ $# -gt 0 ]; do
    mode=$1
    sdc=$2
    shift 2
    limits=$(limits_of "$mode") || fail "no limits for $mode"
    log=$work/$(basename "$sdc" .sdc).log
    echo "uncertainty check: $mode with $sdc, log $log"
    PROJECT_ROOT=$root CHECK_SDC=$sdc CHECK_NETLIST=$netlist CHECK_LIMITS="$limits" CHECK_LIBS="$libs" CHECK_WORK=$work \
        timeout 1800 sta -no_splash -exit "$root/scripts/uncertainty_check.tcl" > "$log" 2>&1
    status=$?
    grep "^uncertainty check:" "$log"
    if [ $status -ne 0 ] || ! grep -q "^uncertainty check: pass" "$log"; then
        echo "uncertainty check: FAIL $mode, status $status"
        failed=1
    fi
done
exit $failed
