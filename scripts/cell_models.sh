#!/bin/sh
# Simulation models of the kit's cells in folder $1, built from the slow-corner Liberty
set -eu
out=$1
mkdir -p "$out"
libraries=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)

# Cell functions
commands=""
for library in $libraries; do
    commands="$commands read_liberty -ignore_miss_func $library;"
done
yosys -q -p "$commands write_verilog -noattr $out/asap7_cells.v" > "$out/yosys.log"

# The Liberty gives the clock gates only as a state table, which Yosys skips, so each is a
# wrapper around the hand-written model.
for gate in $(zcat -f $libraries | sed -n 's/^ *cell (\(ICG[A-Za-z0-9_]*\)).*/\1/p'); do
    echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
    echo "  asap7_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
    echo "endmodule"
done > "$out/asap7_clock_gates.v"

test -s "$out/asap7_cells.v"
test -s "$out/asap7_clock_gates.v"
