# The latest clock pins of clk at SS, for reading the tail of the tree
#
# Reads a database as scripts/report_clock.tcl does (SS libraries, clock
# wires on M5, no OCV derate, placement parasitics), then lists the latest
# clock pins by rising arrival and counts those after CLOCK_TAIL_PS.
#   CLOCK_ODB=.../4_cts.odb CLOCK_SDC=.../4_cts.sdc [CLOCK_TAIL_PS=310] \
#     openroad -no_init -exit scripts/report_clock_tail.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x28.lib
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tail [expr {[info exists ::env(CLOCK_TAIL_PS)] ? $::env(CLOCK_TAIL_PS) : 310.0}]
set rows {}
foreach pin [get_pins -hierarchical -filter "is_clock"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
    lappend rows [list $arrival [get_full_name $pin]]
  }
}
if {[llength $rows] == 0} {
  puts "CLOCK_TAIL FAIL: no clock pin has an arrival"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 19] {
  puts [format "CLOCK_TAIL %8.1f ps  %s" {*}$row]
}
set late 0
foreach row $rows {
  if {[lindex $row 0] > $tail} {
    incr late
  }
}
puts [format "CLOCK_TAIL %d of %d clock pins arrive after %.1f ps" $late [llength $rows] $tail]

# The clock path to the latest pin
set latest [get_pins [lindex $rows 0 1]]
report_clock_latency -clock clk
report_checks -from [get_clocks clk] \
  -to [get_pins -of_objects [get_cells -of_objects $latest] -filter "direction == input && !is_clock"] \
  -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
