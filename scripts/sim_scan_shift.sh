#!/bin/sh
# Scan shift simulation

set -eu
cd "$(dirname "$0")/.."

# Cut one chain in the simulated copy with --break-link CHAIN, a bad input on which the run must fail
break_link=""
if [ "${1:-}" = "--break-link" ]; then
  break_link=${2:?--break-link needs a chain number}
  shift 2
fi
database=${1:-build/p12c/results/asap7/japura_eq/base/3_place.odb}
out=${SCAN_OUT:-build/scan_shift}
mkdir -p "$out"
started=$(date +%s)

fail() {
  echo "sim_scan_shift: FAIL, $1"
  exit 1
}

# Write the netlist
echo "sim_scan_shift: writing the netlist of $database"
[ -f "$database" ] || fail "no database $database"
step=$(date +%s)
SCAN_DATABASE=$database SCAN_NETLIST=$out/japura_eq.v \
  openroad -no_init -no_splash -exit -threads 2 scripts/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "openroad cannot write the netlist"; }
grep "^scan netlist:" "$out/netlist.log"
netlist_time=$(( $(date +%s) - step ))

# Build the cell models from the kit's Liberty
# The clock gate's statetable has no function yosys can read, so its cells are
# left out here and modelled by hand.
echo "sim_scan_shift: building cell models from the TT Liberty files"
step=$(date +%s)
libraries=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*)
reads=""
for library in $libraries; do
  reads="$reads read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "yosys cannot read the Liberty files (see $out/cells.log)"

# Copy the clock gate model for every other clock gate cell in the netlist
gate_models=tb/asap7_clock_gate_model.sv
for cell in $(grep -oE "^ ICG[A-Za-z0-9_]+" "$out/japura_eq.v" | sort -u); do
  if [ "$cell" != ICGx1_ASAP7_75t_L ]; then
    sed "s/ICGx1_ASAP7_75t_L/$cell/" tb/asap7_clock_gate_model.sv > "$out/$cell.sv"
    gate_models="$gate_models $out/$cell.sv"
  fi
done
models="$out/cells.v $gate_models models/fakeram_256x64.sv models/fakeram7_64x28.sv"
models_time=$(( $(date +%s) - step ))

# Trace the chains through the netlist
echo "sim_scan_shift: tracing scan_in to scan_out through SI, QN and latches"
step=$(date +%s)
rm -f "$out/chains.args"
simulated=$out/japura_eq.v
trace_result=0
if [ -n "$break_link" ]; then
  simulated=$out/japura_eq_broken.v
  python3 scripts/scan_shift/trace_chains.py "$out/japura_eq.v" $models --plusargs "$out/chains.args" \
    --break-link "$break_link" --broken-netlist "$simulated" || trace_result=$?
else
  python3 scripts/scan_shift/trace_chains.py "$out/japura_eq.v" $models --plusargs "$out/chains.args" \
    || trace_result=$?
fi
[ -f "$out/chains.args" ] || fail "the trace gave no chain lengths"
trace_time=$(( $(date +%s) - step ))

# Compile the netlist with Verilator
# Build the C++ without optimization, which cuts the build to under half. A
# run of a few thousand cycles takes about a second either way.
echo "sim_scan_shift: compiling $simulated with Verilator (2 threads)"
step=$(date +%s)
rm -rf "$out/verilator"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module scan_shift_tb \
  --Mdir "$out/verilator" -o scan_shift_tb \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  "$simulated" $models scripts/scan_shift/scan_shift_tb.sv > "$out/compile.log" 2>&1 \
  || { grep -E "%Error" "$out/compile.log" | head -10; fail "Verilator cannot build the netlist (see $out/compile.log)"; }
compile_time=$(( $(date +%s) - step ))

# Shift a pseudo-random pattern through every chain
# Every flop starts at a random value, so no chain can pass on its reset state.
echo "sim_scan_shift: shifting"
step=$(date +%s)
timeout 600 "$out/verilator/scan_shift_tb" $(cat "$out/chains.args") +verilator+rand+reset+2 +verilator+seed+1 \
  > "$out/sim.log" 2>&1 || true
grep -E "^scan_shift: |^CHAIN |^SCAN " "$out/sim.log" || true
simulate_time=$(( $(date +%s) - step ))

# Report the times
echo "sim_scan_shift: seconds: netlist $netlist_time, models $models_time, trace $trace_time, compile $compile_time, shift $simulate_time, total $(( $(date +%s) - started ))"

# Judge the run
passed=$(grep -c "^CHAIN [0-9]* .* PASS " "$out/sim.log" || true)
if [ "$trace_result" -ne 0 ]; then
  fail "the trace found faults in the chains"
fi
if ! grep -q "^SCAN PASS" "$out/sim.log" || [ "$passed" -ne 8 ]; then
  fail "$passed of 8 chains shifted the pattern as traced (see $out/sim.log)"
fi
echo "sim_scan_shift: PASS, all 8 chains shift the pattern after their traced length and parity"
