#!/usr/bin/env bash
# ============================================================================
# views_scan.sh    Scan shift simulation of the hand-off netlist
# ============================================================================
#
# views_scan.sh NETLIST OUT_DIR

set -uo pipefail

netlist=$1
out=$2
bench=$(cd "$(dirname "$0")/../tb/scan" && pwd)

# The chain table of a damaged netlist comes from the good one, so that the
# shift is compared against the chains as stitched.
traced=${VIEW_SCAN_TABLE_FROM:-$netlist}

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- chain trace
if ! python3 "$bench/scan_chains.py" "$traced" "$out/chains.txt" > "$out/trace.log" 2>&1; then
    grep "^SCAN TRACE\|^FAIL" "$out/trace.log" | head -5
    echo "FAIL scan: the chains of $(basename "$traced") do not trace ($out/trace.log)"
    exit 1
fi
grep "^SCAN TRACE" "$out/trace.log"

# ---------------------------------------------------------------- shift
start=$SECONDS
if "$bench/simulate.sh" "$out/shift" "$netlist" "$out/chains.txt"; then
    echo "PASS scan: $(grep -m1 "^SCAN SHIFT PASS" "$out/shift/run.log" | sed 's/^SCAN SHIFT PASS *//') through $(basename "$netlist") in $((SECONDS - start)) s"
else
    echo "FAIL scan: the shift through $(basename "$netlist") fails ($out/shift/run.log)"
    exit 1
fi
