#!/bin/sh
# Four-state reset simulation of the RTL (RTL_DIR) in Icarus
set -eu
rtl=${RTL_DIR:-rtl}
out=${CHECK_DIR:-build/checks/reset_x}
mkdir -p "$out"
scripts/cell_models.sh "$out/models"

# Icarus does not take concurrent assertions, so they are left out here. The bench runs them.
sources="$rtl/bpr_pkg.sv $(ls "$rtl"/*.sv | grep -v /bpr_pkg.sv)"
timeout 600 iverilog -g2012 -gsupported-assertions -s reset_x_tb -o "$out/reset_x.vvp" $sources \
    tb/models/asap7_clock_gate.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
    "$out/models/asap7_clock_gates.v" tb/reset_x_tb.sv \
    > "$out/build.log" 2>&1 || { echo "FAIL build: see $out/build.log"; exit 1; }

finished=0
timeout 600 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || finished=$?
grep -E "^(PASS|FAIL)|reset_x:" "$out/run.log" || true
if [ "$finished" -ne 0 ] || [ "$(grep -c '^PASS' "$out/run.log")" -ne 8 ]; then
    echo "reset-x: FAIL"
    exit 1
fi
echo "reset-x: PASS"
