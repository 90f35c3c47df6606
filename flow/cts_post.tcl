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
  # Leave out the leaves of the gate tree, which also clock gates and come
  # out a whole subtree early
  set flops 0
  set gates 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} {
      if {[string match ICG* [$master getName]]} {
        incr gates
      } else {
        incr flops
      }
    }
  }
  if {$flops > 0 && $gates == 0} {
    lappend leaves [list $net [$driver getInst]]
  }
}
# Keep the register tree's own leaves where the tree builder split one off
# for the registers (its nets end in _regs), since the gate tree's leaves
# that clock a few registers directly come out a level or more early
set register_leaves [lmap leaf $leaves {expr {[string match *_regs [[lindex $leaf 0] getName]] ? $leaf : [continue]}}]
if {[llength $register_leaves] > 0} {
  set leaves $register_leaves
}
puts "Found [llength $leaves] ungated leaves of the register tree"
if {[llength $leaves] == 0} {
  error "no ungated leaf of the register tree for the macro clock pins"
}

# Give each macro a leaf buffer of its own at its clock pin
# The buffer is a sibling of the nearest ungated leaf buffer, driven by the
# same net and of the same size, so that the macro is clocked at the level
# of the registers around it. Shared leaves put up to 25 um of wire between
# a leaf and a macro pin.
foreach entry $::macro_clock_pins {
  set inst [$block findInst [lindex $entry 0]]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best_leaf ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_leaf eq "" || $distance < $best_distance} {
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  set sibling [lindex $best_leaf 1]
  set parent [[$sibling findITerm A] getNet]
  set master [$sibling getMaster]
  set name "macro_clock_buffer_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {$pin_x - [$master getWidth] / 2}]
  set y [expr {$pin_y - [$master getHeight] / 2}]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $pin connect $leaf_net
  puts [format "Clock of %s on its own %s beside leaf %s, %.1f um away" [$inst getName] [$master getName] \
    [[lindex $best_leaf 0] getName] [expr {double($best_distance) / [$block getDefUnits]}]]
}

# Give far sinks a leaf buffer of their own
# Sink clustering can leave a register tens of microns from its leaf, such
# as a synchronizer's first stage that placement pulls to its pin, and the
# long wire slows and delays the clock edge at that pin. Such sinks move to
# a sibling of the leaf buffer nearest to them, of the same size and placed
# beside them, as the macros are. Sinks within 10 um of each other share one.
# Clock gates stay where they are, since a register leaf would clock them a
# whole subtree late.
proc nearest_leaf {leaves x y} {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

set far_limit [expr {40 * [$block getDefUnits]}]
set near_limit [expr {10 * [$block getDefUnits]}]
set far_buffers 0
foreach leaf $leaves {
  lassign $leaf net driver
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $near_limit} {
        lappend group $iterm
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sibling [lindex [nearest_leaf $leaves $first_x $first_y] 1]
    set name "far_sink_clock_buffer_$far_buffers"
    set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
    $buffer setLocation $first_x $first_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$sibling findITerm A] getNet]
    set far_net [odb::dbNet_create $block "${name}_net"]
    $far_net setSigType CLOCK
    [$buffer findITerm Y] connect $far_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $far_net
    }
    puts [format "Far sinks: %s and %d more moved from leaf %s to %s, a sibling of %s" \
      [[[lindex $group 0] getInst] getName] [expr {[llength $group] - 1}] [$net getName] $name [$sibling getName]]
    incr far_buffers
  }
}
puts "Far sinks: $far_buffers leaf buffers added"

# Buffer the clk port at its pin
# The tree builder places its root buffers at the middle of the core, so
# the port's driver (the constraints' BUFx4) drives about 80 um of wire to
# the two tree roots: 20 fF, a 90 ps edge and 38 ps at SS, which every clock
# pin carries. A BUFx12f at the pin takes that wire, and the tree arrives
# about 12 ps earlier at SS everywhere (run p16's tree: 320.4 ps to 308.3 ps
# latest, skew 64.6 ps to 63.8 ps), with the balance of its branches kept.
proc buffer_clock_port {port_name master_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set master [[ord::get_db] findMaster $master_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $master "${port_name}_port_buffer"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tree_net [odb::dbNet_create $block "${port_name}_port_net"]
  $tree_net setSigType CLOCK
  set rule [$port_net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $tree_net setNonDefaultRule $rule
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm Y] connect $tree_net
  [$buffer findITerm A] connect $port_net
  puts [format "Clock port %s: %s at its pin drives the %d tree roots" $port_name $master_name [llength $loads]]
}
buffer_clock_port clk BUFx12f_ASAP7_75t_SL

# Upsize tree buffers whose clock pins see slow edges
# Sign-off holds clock-pin slew to 60 ps at TT, which is about 80 ps at SS.
# A leaf whose sinks read more than CLOCK_SLEW_TARGET ps here, with placement
# parasitics at SS, gets the next larger buffer, so that routed wires keep a
# margin. A lone far sink, such as a reset synchronizer, is the usual case.
set clock_slew_target [expr {[info exists ::env(CLOCK_SLEW_TARGET)] ? $::env(CLOCK_SLEW_TARGET) : 62.0}]
set upsize_next {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
set clock_pins [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}
foreach round {1 2 3} {
  estimate_parasitics -placement
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $clock_pins $key]} {
        continue
      }
      set slew [get_property [dict get $clock_pins $key] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $key
      }
    }
    if {$worst > $clock_slew_target && ![dict exists $upsize_next $master]} {
      puts [format "Clock slew round %d: %s %s drives %s at %.1f ps and is not upsized" $round $master \
        [$inst getName] $worst_pin $worst]
    } elseif {$worst > $clock_slew_target} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $upsize_next $master]]
      puts [format "Clock slew round %d: %s at %s reads %.1f ps, %s now %s" $round $master $worst_pin $worst \
        [$inst getName] [dict get $upsize_next $master]]
      incr upsized
    }
  }
  puts "Clock slew round $round: $upsized tree buffers upsized"
  if {$upsized == 0} {
    break
  }
}

# Balance the gated branches against the ungated registers
source flow/balance_gates.tcl

# Connect the supplies of the buffers added here
global_connect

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
