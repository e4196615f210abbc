#!/bin/sh
# Scan shift simulation through every chain of a gate-level netlist (NETLIST) in Verilator
set -eu
netlist=${NETLIST:?NETLIST must name a gate-level netlist}
out=${CHECK_DIR:-build/checks/scan_shift}
if [ ! -f "$netlist" ]; then
    echo "FAIL netlist: $netlist not found"
    exit 1
fi
mkdir -p "$out"
scripts/cell_models.sh "$out/models"

# Chains as the netlist connects them. A fault here is reported, and the chains that could be
# traced are still shifted.
traced=0
SCAN_NETLIST=$netlist SCAN_CHAINS=$out/chains.txt timeout 600 \
    openroad -exit -no_splash -threads 2 scripts/scan_chains.tcl \
    > "$out/chains.log" 2>&1 || traced=$?
grep -E "^(PASS|FAIL)|^scan_chains" "$out/chains.log" || true
if [ ! -s "$out/chains.txt" ]; then
    echo "FAIL chains: the trace wrote no chains, see $out/chains.log"
    exit 1
fi

# The build takes minutes and the shift well under a second, so the C++ is compiled without
# optimization.
timeout 1800 verilator --binary --timing -j 2 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Mdir "$out/obj" -o scan_shift \
    tb/scan_shift_tb.sv "$netlist" "$out/models/asap7_cells.v" "$out/models/asap7_clock_gates.v" \
    tb/models/asap7_clock_gate.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv \
    > "$out/build.log" 2>&1 || { echo "FAIL build: see $out/build.log"; exit 1; }

shifted=0
timeout 600 "$out/obj/scan_shift" +chains="$out/chains.txt" > "$out/shift.log" 2>&1 || shifted=$?
grep -E "^(PASS|FAIL)|scan_shift:" "$out/shift.log" || true
passed=$(grep -c '^PASS shift chain' "$out/shift.log" || true)
if [ "$traced" -ne 0 ] || [ "$shifted" -ne 0 ] || [ "$passed" -ne 16 ]; then
    echo "scan-shift: FAIL"
    exit 1
fi
echo "scan-shift: PASS"
