# Macro clock pins and timing repair after the clock tree

# Tell whether a clock net reaches the clk port through buffers alone
# A leaf behind a clock gate would stop the SRAM whenever its enable is low.
proc reaches_clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
}

# Hang each macro's clock pin on the nearest ungated leaf of the register tree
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
  if {![reaches_clock_port $net]} {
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
puts "Found [llength $leaves] ungated leaves of the register tree"
if {[llength $leaves] == 0} {
  error "no ungated leaf of the register tree for the macro clock pins"
}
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

# Balance the gated branches against the ungated registers
source flow/balance_gates.tcl

# Keep the tree as built, before any repair, for the clock reports
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Read the constraints again with the tree built
# Port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Repair setup and hold, then legalize
# Repair setup on the worst 30% of the failing endpoints only. The repair
# after global routing takes all of them, with better parasitics.
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 30
repair_timing_helper -hold
detailed_placement
