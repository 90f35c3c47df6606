# Placed timing summary

# Read the slow-corner libraries and the database
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl

# Read the routed parasitics, with the built tree, or estimate from placement
if {[info exists ::env(TIMING_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}

# Summarize setup and hold
report_worst_slack -max
report_tns
report_worst_slack -min

# List the failing endpoints and the worst path
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format end -slack_max 0
report_checks -path_delay max -fields {fanout cap slew} -digits 1
