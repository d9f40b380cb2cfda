#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

work=${1:?usage: tb/gate_probe.sh WORK_DIR}
mkdir -p "$work"
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || { echo "GATE PROBE FAIL: $tool is not installed"; exit 1; }
done

# BUILD
# The probe top reaches into the design, so it runs on the RTL only and stays out of the sign-off
# configuration, whose mutants are simulated on a flattened netlist.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --top-module maracaibo_rc_gates_tb \
    --Mdir "$work/obj" -o gate_probe \
    tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $files \
    tb/maracaibo_rc_tb.sv tb/maracaibo_rc_gates_tb.sv > "$work/build.log" 2>&1; then
  echo "GATE PROBE FAIL: the probe top does not build, see $work/build.log"
  exit 1
fi

# The latency run needs a top with its own drivers, because the bench stops on a test that it does
# not know.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 --top-module maracaibo_rc_latency_tb \
    --Mdir "$work/latency_obj" -o latency_probe \
    tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_R.v $files \
    tb/maracaibo_rc_latency_tb.sv > "$work/latency_build.log" 2>&1; then
  echo "GATE PROBE FAIL: the latency probe top does not build, see $work/latency_build.log"
  exit 1
fi

# RUNS
# A run passes only on the bench's own last line, so a crash or a time-out fails.
failed=0
for test in gates rate4k30; do
  log="$work/$test.log"
  timeout 300 "$work/obj/gate_probe" +test=$test +period_ns=$period_ns > "$log" 2>&1 || true
  grep "^gate probe:" "$log" || true
  if grep -q "BENCH FAIL" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "GATE PROBE FAIL: $test, see $log"
    failed=1
  else
    echo "GATE PROBE PASS: $test"
  fi
done

# LATENCY
log="$work/latency.log"
timeout 300 "$work/latency_obj/latency_probe" +period_ns=$period_ns > "$log" 2>&1 || true
grep -E "^latency probe: (worst|idle)" "$log" || true
if grep -q "LATENCY PROBE FAIL" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "LATENCY PROBE PASS" ]; then
  echo "GATE PROBE FAIL: latency, see $log"
  failed=1
else
  echo "GATE PROBE PASS: latency"
fi
exit $failed
