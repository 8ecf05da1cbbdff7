#!/usr/bin/env bash
# Top level ECO rounds

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
# The detailed router's result follows its thread count, which make pins (NUM_CORES).
orfs="env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL flow/common/orfs.sh vantaa_attn"

# Results and variants
# Usage: flow/vantaa_attn/eco_rounds.sh [RESULTS [VARIANT ...]], or ECO_RESULTS and ECO_VARIANTS.
# RESULTS is an ORFS results folder (WORK_HOME/results/asap7/vantaa_attn), whose base variant is the
# routed top. Each round reads the variant before it.
build_dir=${BUILD_DIR:-build}
results=${1:-${ECO_RESULTS:-$build_dir/vantaa_attn/results/asap7/vantaa_attn}}
if [ $# -gt 1 ]; then
    shift
    variants="$*"
else
    variants=${ECO_VARIANTS:-eco}
fi
results=$(realpath -m -s "$results")
case $results in
    */results/asap7/vantaa_attn) work_home=${results%/results/asap7/vantaa_attn} ;;
    *) echo "top eco: $results is not an ORFS results folder of vantaa_attn" >&2; exit 2 ;;
esac
tile_views=${TILE_VIEWS:-$root/$build_dir/attn_tile/results/asap7/attn_tile/eco2}
if [ ! -f "$results/base/6_final.odb" ]; then
    echo "top eco: $results/base/6_final.odb is missing" >&2
    exit 1
fi
run_name=$(basename "$work_home")
echo "top eco: rounds $variants on $results"

# Rounds
# Each round repairs against the parasitics that sign-off extracts from the round before. A
# sign-off run empties its own folder, so every extraction gets a folder of its own.
# ECO_FIRST_SOURCE lets a further round start from a finished variant instead of the routed top.
source=${ECO_FIRST_SOURCE:-base}
if [ "$source" = base ]; then
    source_drc=$work_home/reports/asap7/vantaa_attn/base/5_route_drc.rpt
else
    source_drc=$work_home/reports/asap7/vantaa_attn/$source/eco_route_drc.rpt
fi
for variant in $variants; do
    spef_out=$build_dir/signoff_top_parasitics_${run_name}_$source
    echo "top eco: parasitics of $source in $spef_out"
    # Sign-off exits with 1 while signoff/pending still holds a row for the top's parasitics, so
    # its verdict is not used. The SS and FF items of its report must pass instead.
    signoff run signoff/vantaa_attn.toml -D top_results="$(realpath -m -s --relative-to="$root" "$results")" \
        -D top_variant=$source --only parasitics -j 4 --out "$spef_out" || true
    python3 - "$spef_out/report.json" <<'CHECK'
import json
import sys
items = json.load(open(sys.argv[1]))["checks"]["parasitics"]["items"]
passed = {item["name"] for item in items if item["status"] == "pass"}
if not {"SS", "FF"} <= passed:
    sys.exit(f"top eco: the SS and FF parasitics did not pass in {sys.argv[1]}")
print("top eco: SS and FF parasitics passed")
CHECK

    echo "top eco: round $variant from $source"
    $orfs run RUN_SCRIPT="$root/flow/vantaa_attn/eco.tcl" FLOW_VARIANT=$variant \
        WORK_HOME="$work_home" TILE_VIEWS="$tile_views" \
        ECO_SOURCE_DIR="$results/$source" ECO_SPEF_DIR="$root/$spef_out/parasitics" \
        ECO_SOURCE_DRC="$source_drc" \
        RUN_LOG_NAME_STEM=5_eco

    echo "top eco: final report and GDS of $variant"
    $orfs do-6_report do-gds FLOW_VARIANT=$variant WORK_HOME="$work_home" TILE_VIEWS="$tile_views"
    source=$variant
    source_drc=$work_home/reports/asap7/vantaa_attn/$variant/eco_route_drc.rpt
done
echo "top eco: $results/$source holds the final top"
