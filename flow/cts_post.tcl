# Macro clock pins and timing repair after the clock tree

# Hang each macro's clock pin on the nearest leaf of the register tree
# A leaf is a net driven by a tree buffer that clocks flops directly.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match "clkbuf*" [[$driver getInst] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops > 0} {
    lappend leaves [list $net [$driver getInst]]
  }
}
puts "Found [llength $leaves] leaves of the register tree"
foreach entry $::macro_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_net ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_net eq "" || $distance < $best_distance} {
      set best_net [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $pin connect $best_net
  puts [format "Clock of %s on leaf %s, %.1f um away" [$inst getName] [$best_net getName] \
    [expr {double($best_distance) / [$block getDefUnits]}]]
}

# Keep the tree as built, before any repair, for the clock reports
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Repair setup and hold, then legalize
estimate_parasitics -placement
repair_timing_helper
detailed_placement
