#!/bin/sh
# Register proof beside the rtl check

set -eu
cd "$(dirname "$0")/.."

# Change one gate of part[0][0] with --self-test, a bad input on which the proof must fail
self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
  shift
fi
input=${1:-build/flow/results/asap7/japura_eq/base/1_2_yosys.v}
out=${RTL_REGISTERS_OUT:-build/rtl_registers}
mkdir -p "$out"
started=$(date +%s)

fail() {
  echo "check_rtl_registers: FAIL, $1"
  exit 1
}

# Write the netlist of a database
# Physical cells go, and scan stays in: the proof holds scan_en at 0.
netlist=$input
case $input in
  *.odb)
    echo "check_rtl_registers: writing the netlist of $input"
    [ -f "$input" ] || fail "no database $input"
    netlist=$out/final.v
    SCAN_DATABASE=$input SCAN_NETLIST=$netlist \
      openroad -no_init -no_splash -exit -threads 1 scripts/scan_shift/write_netlist.tcl > "$out/netlist.log" 2>&1 \
      || { tail -5 "$out/netlist.log"; fail "openroad cannot write the netlist"; }
    ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"

# Prove the registers
# One yosys process on one thread; every proof has its own time limit, and the
# whole run stops after 15 minutes.
echo "check_rtl_registers: proving $netlist against the RTL of ${RTL_REGISTERS_DESIGN:-design.json}"
rm -f "$out/prove.log"
status=0
RTL_REGISTERS_NETLIST=$netlist RTL_REGISTERS_OUT=$out RTL_REGISTERS_MUTATE=$self_test \
  TMPDIR=/tmp FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  timeout 900 yosys -q -l "$out/yosys.log" -c scripts/rtl_registers/prove.tcl > "$out/prove.log" 2>&1 || status=$?
grep "^check_rtl_registers: " "$out/prove.log" || true
echo "check_rtl_registers: seconds: $(( $(date +%s) - started ))"

# Judge the run
if [ "$status" -eq 124 ]; then
  fail "the proof ran out of time"
elif [ "$status" -ne 0 ]; then
  grep -E "ERROR|error" "$out/yosys.log" | tail -3 || true
  fail "yosys stopped with exit $status (see $out/yosys.log)"
fi
if [ "$self_test" -eq 1 ]; then
  grep -q "^check_rtl_registers: self-test: changed " "$out/prove.log" || fail "the self-test changed no gate"
  # The changed gate may feed more bits of part[0] than bit 0: in the netlist
  # of run p15 it fed bits 0 and 2
  grep "^check_rtl_registers: FAIL  u_solver.u_multiplier.part\[0\]: FAIL, [0-9]* of 19 bits not proved: " "$out/prove.log" \
    | grep -qF "u_solver.u_multiplier.part[0][0] (FAIL)" \
    || fail "the changed gate of part[0][0] was not caught"
  [ "$(grep -c "^check_rtl_registers: PASS  u_" "$out/prove.log")" -eq 11 ] \
    || fail "the self-test left groups other than part[0] unproved"
  grep -q "^check_rtl_registers: PASS  stated equivalences" "$out/prove.log" \
    || fail "the self-test did not prove the stated equivalences"
  grep -q "^check_rtl_registers: RESULT FAIL" "$out/prove.log" || fail "the self-test run did not fail"
  echo "check_rtl_registers: self-test PASS, the changed gate of part[0][0] fails the proof and nothing else does"
  exit 0
fi
grep -q "^check_rtl_registers: RESULT PASS" "$out/prove.log" || fail "not every register was proved (see $out/prove.log)"
echo "check_rtl_registers: PASS, all 98 registers equal the RTL under the stated equivalences"
