#!/bin/sh
# Directed cases outside the sign-off runs

set -eu
cd "$(dirname "$0")/.."

out=build/directed
mkdir -p "$out"

# These cases run too long for the sign-off bench's time budget
cases="${*:-search_together}"

# Build the testbench
echo "run_directed: building the testbench with Verilator into $out"
rtl="rtl/eq_pkg.sv $(ls rtl/*.sv | grep -v 'rtl/eq_pkg.sv')"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --x-initial unique --x-assign unique --Mdir "$out/verilator" --top-module japura_eq_tb -o japura_eq_tb \
    $rtl models/*.sv tb/asap7_clock_gate_model.sv tb/japura_eq_tb.sv > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "run_directed: FAIL, Verilator cannot build the testbench (see $out/build.log)"
  exit 1
fi

# Run each case and judge its log
failed=0
for name in $cases; do
  if [ ! -d "tests/cases/$name" ]; then
    echo "run_directed: FAIL, tests/cases/$name does not exist"
    failed=$((failed + 1))
    continue
  fi
  echo "run_directed: running $name"
  status=0
  timeout 1200 "$out/verilator/japura_eq_tb" +test="$name" +period_ns=0.943 > "$out/$name.log" 2>&1 &
  pid=$!
  tail -n +1 -f --pid=$pid "$out/$name.log" | grep --line-buffered -E "^tb: |^BENCH |^FIGURE " || true
  wait $pid || status=$?
  last=$(grep -E "^BENCH (PASS|FAIL)" "$out/$name.log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH ERROR\|^%Error" "$out/$name.log"; then
    echo "run_directed: $name FAIL (exit status $status, see $out/$name.log)"
    failed=$((failed + 1))
  else
    echo "run_directed: $name PASS"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_directed: FAIL, $failed of the cases failed"
  exit 1
fi
echo "run_directed: PASS"
