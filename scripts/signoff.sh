#!/usr/bin/env bash
# ============================================================================
# signoff.sh    Full build to GDS, sign-off run and own checks
# ============================================================================

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

variant=${FLOW_VARIANT:-base}
cores=${NUM_CORES:-8}
jobs=${JOBS:-4}
# Each variant has its own sign-off folder and skew table, so that the
# runs of two variants can stand side by side.
out=build/signoff/full_$variant
own=build/signoff/own_$variant
make_flow="make --no-print-directory FLOW_VARIANT=$variant NUM_CORES=$cores"
mkdir -p "$own"
results=()

# Each own check runs to its verdict; a failure is recorded and the run
# goes on, so that one sign-off run lists every miss.
check() {
    local name=$1
    shift
    echo "==== $name"
    if "$@" > "$own/$name.log" 2>&1; then
        results+=("PASS $name")
    else
        results+=("FAIL $name ($own/$name.log)")
    fi
    tail -n 5 "$own/$name.log"
}

# ---------------------------------------------------------------- build
# SIGNOFF_BUILD=0 judges the variant's existing build without remaking it.
echo "==== flow $variant to GDS"
if [ "${SIGNOFF_BUILD:-1}" = 0 ]; then
    echo "build skipped: judging the existing $variant build" | tee "$own/flow.log"
elif ! $make_flow final > "$own/flow.log" 2>&1; then
    tail -n 20 "$own/flow.log"
    echo "SIGNOFF BUILD FAIL: the flow stopped ($own/flow.log)"
    exit 1
fi

# ---------------------------------------------------------------- sign-off
# The sign-off run and the own checks read the same build, side by side.
# SIGNOFF_RECORD=1 has the sign-off command write runs/signoff.csv (its
# --record), which is then committed; any other value, or none, does not
# (an expansion of any non-empty value had recorded SIGNOFF_RECORD=0 too).
# CI never records.
echo "==== signoff run"
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
    record=(--record)
fi
signoff run signoff/conga_ddm.toml -D variant="$variant" -j "$jobs" --out "$out" "${record[@]}" > "$own/signoff.log" 2>&1 &
signoff_pid=$!

# ---------------------------------------------------------------- own checks
results_dir=build/flow/results/sky130hd/conga_ddm/$variant
check floorplan        $make_flow check-floorplan CHECK_PLACED=$results_dir/6_final.odb
check floorplan_faults $make_flow check-floorplan-fault CHECK_PLACED=$results_dir/6_final.odb
check macro_routes     $make_flow check-macro-routes TRIAL_DIR=$root/$results_dir TRIAL_ENV="CHECK_DB=$root/$results_dir/5_1_grt.odb CHECK_LOG=$root/build/flow/logs/sky130hd/conga_ddm/$variant/5_1_grt.log"
check clocks           $make_flow check-clocks
check clocks_fault     $make_flow check-clocks-fault
check hold_area        $make_flow check-hold-area
check hold_area_fault  $make_flow check-hold-area-fault
check scan_sim         $make_flow scan-sim
check scan_sim_fault   $make_flow scan-sim-fault
check xprop_sim        $make_flow xprop-sim
check xprop_sim_fault  $make_flow xprop-sim-fault
check views            $make_flow views VIEW_SKEW_TABLE=$root/build/clock_checks/$variant/skew_schedule.rst
check views_readback   $make_flow views-check VIEW_SKEW_TABLE=$root/build/clock_checks/$variant/skew_schedule.rst
check views_fault      $make_flow views-check-fault VIEW_SKEW_TABLE=$root/build/clock_checks/$variant/skew_schedule.rst
check pending_fault    $make_flow own-pending-fault

wait $signoff_pid
status=$?
tail -n 40 "$own/signoff.log"

echo "==== own checks"
printf '%s\n' "${results[@]}" | tee "$own/summary.txt"
# A failed own check is open when each of its items has a row in
# signoff/pending (scripts/own_pending.sh)
scripts/own_pending.sh signoff/pending "$own/summary.txt" "$own" > "$own/pending.txt" 2>&1
own_status=$?
cat "$own/pending.txt"
verdict=$(tail -n 1 "$own/signoff.log")
own_verdict=$(tail -n 1 "$own/pending.txt")
if [ $status -ne 0 ] || [ $own_status -ne 0 ]; then
    echo "MAKE SIGNOFF FAIL: $verdict; $own_verdict"
    exit 1
fi
case "$verdict/$own_verdict" in
    "SIGNOFF PASS"*/"OWN CHECKS PASS")
        echo "MAKE SIGNOFF PASS: $verdict; $own_verdict" ;;
    "SIGNOFF PASS"*/"OWN CHECKS OPEN"* | "SIGNOFF OPEN"*/"OWN CHECKS PASS" | "SIGNOFF OPEN"*/"OWN CHECKS OPEN"*)
        # Not signed off: every miss stands in signoff/pending with its figure
        echo "MAKE SIGNOFF OPEN (not signed off): $verdict; $own_verdict" ;;
    *)
        echo "MAKE SIGNOFF FAIL: $verdict; $own_verdict"
        exit 1 ;;
esac
