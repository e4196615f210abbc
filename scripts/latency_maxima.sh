#!/bin/sh
# Latency bounds over the bench runs, measured by tb/bpr_latency_monitor.sv on the RTL in LATENCY_RTL
set -u
cd "$(dirname "$0")/.."
rtl=${LATENCY_RTL:-rtl}
work=${LATENCY_DIR:-build/latency}
beat_limit=9
row_limit=11
failures=0

mkdir -p "$work"
rm -f "$work"/run.*.log "$work/runs.txt"

# The kit's Verilog clock gate takes its inputs through the delayed signals of its timing checks,
# which Verilator ignores, so the bench uses this model instead.
cat > "$work/clock_gate_model.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enabled;
  always_latch
    if (!CLK)
      enabled = ENA || SE;
  assign GCLK = CLK && enabled;
endmodule
EOF

# Bench with the monitor bound in
design_files=$(LATENCY_RTL=$rtl python3 -c "import json, os; print(' '.join(os.path.join(os.environ['LATENCY_RTL'], os.path.basename(f)) for f in json.load(open('design.json'))['files']))")
bench_files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
if [ -z "$design_files" ] || [ -z "$bench_files" ] || [ -z "$period" ]; then
    echo "FAIL build: design.json could not be read"
    exit 1
fi
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
        --top-module goral_bpr_tb --Mdir "$work/obj" -o bench "$work/clock_gate_model.sv" \
        tb/models/fakeram7_64x256.sv tb/models/fakeram7_128x64.sv $design_files $bench_files \
        tb/bpr_latency_monitor.sv > "$work/build.log" 2>&1; then
    echo "FAIL build: see $work/build.log"
    exit 1
fi

# One field of a LATENCY line
field() {
    echo "$2" | awk -v key="$1" '{for (i = 3; i < NF; i += 2) if ($i == key) print $(i + 1)}'
}

# Every run of the bench. Assertion failures are counted, not stopped at, so that the monitor still
# reports its maxima.
python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > "$work/runs.txt"
runs=0
beat_max=0
row_max=0
workload_beat=""
workload_row=""
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$work/run.$name.log"
    timeout 300 "$work/obj/bench" $plusargs +period_ns=$period +verilator+error+limit+100000 < /dev/null > "$log" 2>&1
    status=$?
    problems=""
    [ $status -ne 0 ] && problems="$problems exit status $status;"
    grep -q "BENCH PASS" "$log" || problems="$problems no BENCH PASS;"
    grep -q "BENCH FAIL" "$log" && problems="$problems BENCH FAIL;"
    asserts=$(grep -c "Assertion failed" "$log")
    [ "$asserts" -ne 0 ] && problems="$problems $asserts assertion failures;"
    beat_line=$(grep "^LATENCY last_beat_to_read " "$log")
    row_line=$(grep "^LATENCY last_row_to_centre " "$log")
    if [ -z "$beat_line" ] || [ -z "$row_line" ]; then
        echo "FAIL run $name:$problems a LATENCY line is missing; see $log"
        failures=$((failures + 1))
        continue
    fi
    jobs=$(field count "$beat_line")
    beat=$(field max "$beat_line")
    stray=$(field stray "$beat_line")
    decisions=$(field count "$row_line")
    row=$(field max "$row_line")
    if ! echo "$jobs $beat $stray $decisions $row" | grep -Eq '^[0-9]+ [0-9]+ [0-9]+ [0-9]+ [0-9]+$'; then
        echo "FAIL run $name:$problems a LATENCY line could not be read; see $log"
        failures=$((failures + 1))
        continue
    fi
    [ "$stray" -ne 0 ] && problems="$problems $stray reads or job markers that no job could take;"
    figures="last beat to first read $jobs jobs, max $beat, mean $(field mean "$beat_line")"
    figures="$figures ($(field temporal "$beat_line") at the temporal candidate, max $(field temporal_max "$beat_line"));"
    figures="$figures last row to next centre $decisions decisions, max $row, mean $(field mean "$row_line")"
    if [ -n "$problems" ]; then
        echo "FAIL run $name:$problems $figures; see $log"
        failures=$((failures + 1))
    else
        echo "PASS run $name: $figures"
    fi

    runs=$((runs + 1))
    [ "$jobs" -gt 0 ] && [ "$beat" -gt $beat_max ] && beat_max=$beat
    [ "$decisions" -gt 0 ] && [ "$row" -gt $row_max ] && row_max=$row
    if [ "$name" = "test=workload" ]; then
        [ "$jobs" -gt 0 ] && workload_beat="workload max $beat, mean $(field mean "$beat_line") over $jobs jobs"
        [ "$decisions" -gt 0 ] && workload_row="workload max $row, mean $(field mean "$row_line") over $decisions decisions"
    fi
done < "$work/runs.txt"

# Maxima over all runs. The workload must count both events.
if [ -z "$workload_beat" ]; then
    echo "FAIL last_beat_to_read: no job counted in the workload run"
    failures=$((failures + 1))
elif [ $beat_max -gt $beat_limit ]; then
    echo "FAIL last_beat_to_read: max $beat_max over $runs runs, limit $beat_limit ($workload_beat)"
    failures=$((failures + 1))
else
    echo "PASS last_beat_to_read: max $beat_max over $runs runs, limit $beat_limit ($workload_beat)"
fi
if [ -z "$workload_row" ]; then
    echo "FAIL last_row_to_centre: no decision counted in the workload run"
    failures=$((failures + 1))
elif [ $row_max -gt $row_limit ]; then
    echo "FAIL last_row_to_centre: max $row_max over $runs runs, limit $row_limit ($workload_row)"
    failures=$((failures + 1))
else
    echo "PASS last_row_to_centre: max $row_max over $runs runs, limit $row_limit ($workload_row)"
fi

[ $failures -eq 0 ]
