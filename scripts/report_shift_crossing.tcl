# Shift-mode crossings between clk and reg_clk

# Read the corner's libraries
# The SRAM macros have a typical view only, so every corner reads that one.
set corner $::env(SHIFT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

# Read the routed database, its parasitics and the shift-mode constraints
read_db $::env(SHIFT_ODB)
set ::clock_tree_built 1
read_spef $::env(SHIFT_SPEF)
read_sdc $::env(SHIFT_SDC)
read_spef $::env(SHIFT_SPEF)

# Free the clock gates' scan enable
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# which would leave every gated flop unclocked in shift mode. Hold only the
# scan flops' SE at 1 instead.
unset_case_analysis [get_ports scan_en]
set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set label [file rootname [file tail $::env(SHIFT_SDC)]]

# Report the chain's crossing through the lockup latch
set latch [get_cells scan_lockup_latch]
if {[llength $latch] != 1} {
  puts "SHIFT $corner $label: scan_lockup_latch not found"
  exit 1
}
foreach delay {max min} {
  report_checks -path_delay $delay -through [get_pins scan_lockup_latch/Q] -format full_clock_expanded \
    -fields {fanout} -digits 2
  set paths [find_timing_paths -path_delay $delay -through [get_pins scan_lockup_latch/Q]]
  if {[llength $paths] == 0} {
    puts "SHIFT $corner $label latch $delay: not timed"
  } else {
    set path [lindex $paths 0]
    puts [format "SHIFT %s %s latch %s: %.2f ps to %s" $corner $label $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# List every timed endpoint of each crossing
# A path under set_max_delay ends as a path-delay check, and a false path
# is not listed, so the lists of two constraint files show which endpoints
# gained or lost an exception.
set list_file [open $::env(SHIFT_LIST) w]
set crossings {reg_clk clk clk reg_clk}
foreach {from to} $crossings {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 1]
    set counts [dict create]
    set worst {}
    foreach path $paths {
      set pin [get_property $path endpoint]
      set kind [expr {[$path is_path_delay] ? "max_delay" : "clock"}]
      set slack [get_property $path slack]
      puts $list_file [format "%s %s %s %s %s %.2f" $from $to $delay [get_full_name $pin] $kind $slack]
      set pin_name [get_property $pin lib_pin_name]
      dict incr counts "$kind $pin_name"
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
    set summary [join [lmap key [lsort [dict keys $counts]] {format "%s %d" $key [dict get $counts $key]}] ", "]
    puts [format "SHIFT %s %s %s->%s %s: %d endpoints (%s), worst %s" $corner $label $from $to $delay \
      [llength $paths] $summary $worst]
  }
}
close $list_file
