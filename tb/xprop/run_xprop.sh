#!/usr/bin/env bash
# ============================================================================
# run_xprop.sh    Four-state reset simulation of the RTL with Icarus
# ============================================================================
#
# run_xprop.sh OUT_DIR CYCLES [PATCH...]

set -euo pipefail

out=$1
cycles=$2
shift 2
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/sky130A/libs.ref

fail() {
    echo "XPROP FAIL  $1"
    exit 1
}

# ---------------------------------------------------------------- RTL copy
# The fault cases patch this copy, never rtl/ itself
rm -rf "$out"
mkdir -p "$out/models"
cp -r "$root/rtl" "$out/rtl"
for patch in "$@"; do
    patch -s -p1 -d "$out" < "$patch" || fail "patch $patch does not apply"
done

# ---------------------------------------------------------------- SRAM models
# Icarus needs the memory array declared before the accesses that print it,
# so the kit's models are copied with the declaration moved up
for macro in $(jq -r '.macros[]' "$root/design.json"); do
    awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { moved = 1; next }
         { print }
         /^ *parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
         END { exit !moved }' \
        "$kit/sky130_sram_macros/verilog/$macro.v" > "$out/models/$macro.v" \
        || fail "no memory declaration found in the model of $macro"
done

# ---------------------------------------------------------------- compile
# Zero-delay cell models, so a gated clock reaches its flops in the same
# time step as the clock it is taken from
files=$(jq -r '.files[]' "$root/design.json" | sed "s|^|$out/|")
timeout 300 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Pxprop_tb.RUN_CYCLES="$cycles" \
    -s xprop_tb -o "$out/xprop.vvp" "$root/tb/xprop/xprop_tb.sv" $files "$out"/models/*.v \
    "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 \
    || { grep -i "error" "$out/compile.log" | head -20; fail "the RTL does not compile ($out/compile.log)"; }

# ---------------------------------------------------------------- run
status=0
timeout 600 vvp -n "$out/xprop.vvp" > "$out/run.log" 2>&1 || status=$?
grep -v "^FATAL\|^ *Time:\|\$finish called" "$out/run.log" || true
grep -q "^XPROP PASS" "$out/run.log" && [ $status -eq 0 ] && exit 0
grep -q "^XPROP FAIL" "$out/run.log" || fail "no verdict, exit status $status ($out/run.log)"
exit 1
