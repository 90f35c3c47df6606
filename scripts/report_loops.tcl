# Loop slack report

# Read the slow-corner libraries and the database
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_db $::env(LOOP_ODB)
read_sdc $::env(LOOP_SDC)
source $platform/setRC.tcl

# Read the routed parasitics, with the built tree, or estimate from placement
if {[info exists ::env(LOOP_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(LOOP_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the worst path into a group of registers
proc worst_into {label from_pattern to_pattern} {
  set from_cells [get_cells -quiet $from_pattern]
  set to_cells [get_cells -quiet $to_pattern]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    puts "LOOP $label: no cells match $from_pattern or $to_pattern"
    exit 1
  }
  set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "LOOP $label: no timed path"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "LOOP %-28s worst setup slack %8.1f ps" $label $slack]
  report_checks -from $from_cells -to $to_cells -path_delay max -format end -group_path_count 3
  return $slack
}

# Tap loop, carrier loop and the stages the plan names
set reserved [worst_into reserved_stage {u_filter.u_error.*} {u_filter.u_error.cm_error_reserved*}]
worst_into tap_loop {u_filter.*} {u_filter.*}
worst_into carrier_loop {u_carrier.*} {u_carrier.*}
worst_into derotator {u_carrier.*} {u_carrier.*rotate*}

# Hold the reserved stage to its margin for the bound change
# The base revision keeps 300 ps there for the bound (review finding R5).
# In the ECO revision the bound fills the stage, which must then only meet
# setup: LOOP_RESERVED_MIN is 0 there.
set reserved_min [expr {[info exists ::env(LOOP_RESERVED_MIN)] ? $::env(LOOP_RESERVED_MIN) : 300.0}]
if {$reserved < $reserved_min} {
  puts "LOOP reserved_stage FAIL: $reserved ps is under the $reserved_min ps kept for the bound"
  exit 1
}
puts "LOOP reserved_stage PASS"
