#!/usr/bin/env bash
# ============================================================================
# ci_flow.sh    Flow through global placement, with its checks
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${FLOW_VARIANT:-ci}
cores=${NUM_CORES:-4}
rtl_list=${RTL_LIST:-$root/design.json}
results=build/flow/results/sky130hd/conga_ddm/$variant
placed=$results/3_3_place_gp.odb
flow="make --no-print-directory -f flow/flow.mk FLOW_VARIANT=$variant NUM_CORES=$cores RTL_LIST=$rtl_list"
failed=()

step() {
    local name=$1
    shift
    echo "==== $name"
    if ! "$@"; then
        failed+=("$name")
    fi
}

# ---------------------------------------------------------------- flow
step flow $flow gpl
if [ ! -f "$placed" ]; then
    echo "CI FLOW FAIL: no placed database $placed"
    exit 1
fi

# ---------------------------------------------------------------- checks
step constraints $flow check-constraints CHECK_STAGE=gpl
step floorplan   $flow check-floorplan CHECK_STAGE=gpl
step faults      $flow check-floorplan-fault check-constraints-fault CHECK_STAGE=gpl
step early       signoff run signoff/conga_ddm.toml --early "$placed"

if [ ${#failed[@]} -ne 0 ]; then
    echo "CI FLOW FAIL: ${failed[*]}"
    exit 1
fi
echo "CI FLOW PASS"
