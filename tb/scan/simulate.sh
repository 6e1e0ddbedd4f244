#!/usr/bin/env bash
# ============================================================================
# simulate.sh    Scan shift simulation of a netlist with Icarus
# ============================================================================
#
# simulate.sh OUT_DIR NETLIST CHAIN_TABLE

set -euo pipefail

out=$1
netlist=$2
table=$3
here=$(cd "$(dirname "$0")" && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

mkdir -p "$out"

# Unit delay on the flops and latches only, so a chain shifts one flop a
# clock edge whatever the depth of the clock buffers in front of it
if ! timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_tb -o "$out/scan.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" \
        "$here/sram_stubs.sv" "$here/scan_tb.sv" > "$out/compile.log" 2>&1; then
    grep -v "warning" "$out/compile.log" | head -20
    echo "SCAN SHIFT FAIL  the netlist does not compile ($out/compile.log)"
    exit 1
fi

status=0
timeout 3600 vvp -n "$out/scan.vvp" +chains="$table" > "$out/run.log" 2>&1 || status=$?
grep "^chain \|^SCAN SHIFT" "$out/run.log" || true
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$out/run.log"; then
    grep -q "^SCAN SHIFT FAIL" "$out/run.log" || echo "SCAN SHIFT FAIL  no verdict, exit status $status ($out/run.log)"
    exit 1
fi
