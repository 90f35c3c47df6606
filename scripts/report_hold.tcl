# Hold slack by start point

# Read the corner's libraries
# The SRAM macros have a typical view only, so every corner reads that one.
set corner $::env(HOLD_CORNER)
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

# Read the routed database, its parasitics and the constraints
# The parasitics are read again after the constraints, as in
# scripts/write_views.tcl.
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)

# Report the worst hold path overall, from the inputs and from the registers
set groups [list \
  all {} \
  from_inputs [list -from [all_inputs -no_clocks]] \
  from_registers [list -from [all_registers -clock_pins]]]
foreach {label options} $groups {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    puts "HOLD $corner $label: no constrained path"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "HOLD %s %-15s %7.2f ps  %s to %s" $corner $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# List the next register-to-register paths
report_checks -path_delay min -from [all_registers -clock_pins] -group_path_count 3 -format end
