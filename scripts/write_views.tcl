# Block views at one corner

# Read the corner's libraries
# The SRAM macros have a typical view only, so every corner reads that one.
set corner $::env(VIEWS_CORNER)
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

# Read the database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
puts "write_views: $corner, [llength [$block getInsts]] instances in [$block getName]"

# Extract or estimate the parasitics
set out $::env(VIEWS_OUT)
set name [$block getName]
set spef $out/${name}_[string tolower $corner].spef
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "the database has no routed net, so there is nothing to extract"
  }
  puts "write_views: extracting $routed routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  # The unrouted database gets the flow's own estimate, with clock wires on M5.
  puts "write_views: estimating parasitics from placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Report the corner's slack
report_worst_slack -max
report_worst_slack -min

# Write the timing model
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name $name \
  $out/${name}_[string tolower $corner].lib

# Stop here unless this session writes the common views
if {!$::env(VIEWS_COMMON)} {
  exit
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/$name.lef

# Find the cells without signal pins
# Fillers, taps and decaps stay out of both netlists, as in the sign-off netlists.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlists and the constraints
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${name}_pg.v
write_sdc -no_timestamp $out/$name.sdc

# Collect each signal pin with its side, layer and centre
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set gaps [list \
        west [expr {$x - [$die xMin]}] \
        north [expr {[$die yMax] - $y}] \
        east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}]]
      set side ""
      set nearest 0
      foreach {edge gap} $gaps {
        if {$side eq "" || $gap < $nearest} {
          set side $edge
          set nearest $gap
        }
      }
      # Order clockwise from the south-west corner
      switch $side {
        west {set rank [list 0 $y]}
        north {set rank [list 1 $x]}
        east {set rank [list 2 [expr {-$y}]]}
        south {set rank [list 3 [expr {-$x}]]}
      }
      lappend pins [list {*}$rank [$bterm getName] $side [[$box getTechLayer] getName] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
  }
}
if {[llength $pins] == 0} {
  error "the database has no placed signal pin"
}

# Write the pin order
set pin_file [open $out/${name}_pins.txt w]
puts $pin_file [format "# %-20s %-6s %-6s %10s %10s" pin side layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin side_rank position pin_name side layer x y
  puts $pin_file [format "%-22s %-6s %-6s %10.3f %10.3f" $pin_name $side $layer $x $y]
}
close $pin_file
puts "write_views: [llength $pins] signal pins in the pin order"
