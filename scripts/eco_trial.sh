#!/usr/bin/env bash
# Bound-stage trial of the constant-modulus change
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/eco_trial
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work/base/rtl" "$work/patched/rtl"

# Apply the patch to a copy of the error unit
echo "eco_trial: applying eco/bound_stage_trial.patch to a copy of rtl/eq_cm_error.sv"
cp rtl/eq_cm_error.sv "$work/base/rtl/"
cp rtl/eq_cm_error.sv "$work/patched/rtl/"
patch -s -d "$work/patched" -p1 < eco/bound_stage_trial.patch

# Unpack the slow-corner LVT libraries
for lib in "$platform"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_LVT_SS_nldm_*.lib.gz; do
  zcat "$lib" > "$work/$(basename "$lib" .gz)"
done
cp "$platform"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$work/"
libs=$(cd "$work" && ls *.lib)

for version in base patched; do
  # Map each version to the kit's cells
  echo "eco_trial: synthesizing the $version error unit"
  {
    echo "read_slang $PWD/rtl/eq_booth_encode.sv $PWD/rtl/eq_booth_sum.sv $PWD/$work/$version/rtl/eq_cm_error.sv --top eq_cm_error"
    echo "synth -top eq_cm_error -flatten"
    echo "dfflibmap -liberty $PWD/$work/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
    echo -n "abc -D 943"
    for lib in $libs; do echo -n " -liberty $PWD/$work/$lib"; done
    echo " -dont_use *x1p* -dont_use *xp* -dont_use SDF* -dont_use ICG*"
    echo "opt_clean"
    echo "tee -o $PWD/$work/$version.stat stat"
    echo "write_verilog -noattr $PWD/$work/$version.v"
  } > "$work/$version.ys"
  TMPDIR=/tmp yosys -q -l "$work/$version.yosys.log" "$work/$version.ys" > /dev/null

  # Time the stage into the reserved register
  cat > "$work/$version.sta.tcl" <<STA
foreach lib [glob $PWD/$work/*.lib] { read_liberty \$lib }
read_verilog $PWD/$work/$version.v
link_design eq_cm_error
create_clock -name clk -period 943 [get_ports *_clk]
set_clock_uncertainty -setup 28 [all_clocks]
if {[llength [get_ports -quiet bound*]]} { set_input_delay -clock clk 60 [get_ports bound*] }
set ends {}
foreach net [get_nets cm_error_reserved*] {
  foreach pin [get_pins -of_objects \$net -filter "direction == output"] {
    foreach d [get_pins -of_objects [get_cells -of_objects \$pin] -filter "direction == input"] {
      if {[get_property \$d lib_pin_name] eq "D"} { lappend ends \$d }
    }
  }
}
if {[llength \$ends] != 32} {
  puts "ECO $version: found [llength \$ends] reserved-stage registers, not 32"
  exit 1
}
set path [lindex [find_timing_paths -to \$ends -path_delay max] 0]
puts [format "ECO $version stage_slack %.1f" [get_property \$path slack]]
STA
  sta -no_init -exit "$work/$version.sta.tcl" 2>/dev/null | grep "^ECO" | tee "$work/$version.slack"
done

# Compare the two versions
base_cells=$(awk '/cells$/ {n=$1} END {print n}' "$work/base.stat")
patched_cells=$(awk '/cells$/ {n=$1} END {print n}' "$work/patched.stat")
base_slack=$(awk '{print $4}' "$work/base.slack")
patched_slack=$(awk '{print $4}' "$work/patched.slack")
if [ -z "$base_cells" ] || [ -z "$patched_cells" ] || [ -z "$base_slack" ] || [ -z "$patched_slack" ]; then
  echo "eco_trial: FAIL, a figure is missing"
  exit 1
fi
echo "eco_trial: cells $base_cells -> $patched_cells (+$((patched_cells - base_cells))), stage slack $base_slack -> $patched_slack ps without wires"
echo "eco_trial: the bound logic takes $(echo "$base_slack - $patched_slack" | bc) ps of the reserved stage"
