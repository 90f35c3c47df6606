# Balance gated branches of the clk tree

# The tree builder puts the clock gates on a short tree of their own and
# gives the ungated registers a deeper one, so registers behind a gate are
# clocked up to 70 ps early at SS. This step delays each gate's clock input
# by a chain of buffers until its registers' mean arrival meets that of the
# ungated registers. Gate enables then keep their margin as well.

# Find the first clock gate above a clock pin, and the clock port at the root
proc clock_branch {iterm} {
  set gate ""
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$gate eq "" && [string match "ICG*" $master]} {
      set gate [$inst getName]
    }
    set input "NULL"
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input [$pin getNet]
      }
    }
    if {$input eq "NULL"} {
      return [list "" $gate]
    }
    set net $input
  }
  return [list "" $gate]
}

# Mean rising arrival of the clk registers, per gate and ungated
proc gate_arrivals {} {
  set sums [dict create]
  foreach entry $::balance_sinks {
    lassign $entry pin gate
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    dict update sums $gate pair {
      if {![info exists pair]} {
        set pair {0.0 0}
      }
      lassign $pair total count
      set pair [list [expr {$total + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {gate pair} $sums {
    lassign $pair total count
    dict set means $gate [expr {$total / $count}]
  }
  return $means
}

# Put one buffer ahead of a gate's clock input
proc delay_gate {gate} {
  set inst [[ord::get_db_block] findInst $gate]
  insert_buffer -buffer_cell $::balance_buffer -load_pins [dict get $::balance_gate_pins $gate] \
    -buffer_name gate_delay_$::balance_count -net_name gate_delay_net_$::balance_count
  incr ::balance_count
  set net [[$inst findITerm CLK] getNet]
  $net setSigType CLOCK
  set buffer [[$net getFirstOutput] getInst]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

set ::balance_buffer BUFx4_ASAP7_75t_L
set ::balance_tolerance 6.0
set ::balance_count 0

# List the clk registers with their gates, and the gates' clock pins
set ::balance_sinks {}
set ::balance_gate_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    dict set ::balance_gate_pins [$inst getName] $pin
    continue
  }
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [clock_branch $iterm] root gate
  if {$root ne "clk"} {
    continue
  }
  lappend ::balance_sinks [list $pin $gate]
}
puts "Balancing [llength $::balance_sinks] clk registers"

# Read the arrivals with the tree propagated
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_wns
set before [gate_arrivals]
set target [dict get $before ""]
puts [format "Ungated registers: mean arrival %.1f ps" $target]
dict for {gate mean} $before {
  puts [format "Before: gate %s mean arrival %.1f ps" $gate $mean]
}

# Latest rising arrival of each gate's registers
# A gate is skewed only while its latest register stays under the ceiling,
# which keeps the insertion delay after the tree within the review's 320 ps.
proc gate_latest {} {
  set latest [dict create]
  foreach entry $::balance_sinks {
    lassign $entry pin gate
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $latest $gate] || $arrival > [dict get $latest $gate]} {
      dict set latest $gate $arrival
    }
  }
  return $latest
}

# Move late gates one level up the tree
# Some gates sit deep in the gate tree, and their registers come out later
# than the insertion limit allows. Such a gate's clock pin moves to the net
# that feeds its driving buffer, one buffer earlier.
proc advance_gate {gate} {
  set gate_pin [dict get $::balance_gate_pins $gate]
  set net [get_nets -of_objects $gate_pin]
  set driver_pin [get_pins -of_objects $net -filter "direction == output"]
  set driver [get_cells -of_objects $driver_pin]
  if {![string match BUF* [get_property $driver ref_name]]} {
    return 0
  }
  set parent [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
  disconnect_pin $net $gate_pin
  connect_pin $parent $gate_pin
  if {[llength [get_pins -of_objects $net]] == 1} {
    delete_instance $driver
    delete_net $net
  }
  return 1
}

# The limits below count from the ungated registers' mean arrival, so that
# they keep their place in the tree when the whole tree moves: the clock
# port's buffer takes about 12 ps off every arrival. In run p16 the mean was
# 303.6 ps here, and the limits stood at 330 ps and 280 ps.
set ungated_mean $target
set advance_limit [expr {[info exists ::env(CLOCK_ADVANCE_LIMIT)] ? $::env(CLOCK_ADVANCE_LIMIT) : $ungated_mean + 26.0}]
puts [format "Advance limit %.1f ps" $advance_limit]
set advanced 0
dict for {gate latest} [gate_latest] {
  if {$gate ne "" && $latest > $advance_limit && [advance_gate $gate]} {
    puts [format "Advance: gate %s, latest register at %.1f ps, moved one level up" $gate $latest]
    incr advanced
  }
}
if {$advanced > 0} {
  estimate_parasitics -placement
  report_wns
  set before [gate_arrivals]
  set target [dict get $before ""]
}
puts "Advanced $advanced gates"

# Add one buffer to each early gate, and measure what it gives
set late_gates {}
dict for {gate mean} $before {
  if {$gate ne "" && $mean < $target - $::balance_tolerance} {
    lappend late_gates $gate
  }
}
set added 0
foreach gate $late_gates {
  delay_gate $gate
  incr added
}
estimate_parasitics -placement
report_wns
set after [gate_arrivals]
set step 0.0
foreach gate $late_gates {
  set step [expr {$step + [dict get $after $gate] - [dict get $before $gate]}]
}
if {[llength $late_gates] > 0} {
  set step [expr {$step / [llength $late_gates]}]
}
puts [format "One %s adds %.1f ps on average, on %d gates" $::balance_buffer $step [llength $late_gates]]

# Add the rest of each chain, then correct by one buffer where needed
foreach round {1 2} {
  if {$step <= 1.0} {
    break
  }
  set target [dict get $after ""]
  set changed 0
  foreach gate $late_gates {
    set missing [expr {$target - [dict get $after $gate]}]
    set count [expr {int(round($missing / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_gate $gate
      incr added
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics -placement
  report_wns
  set after [gate_arrivals]
}

# Report the balance
puts "Added $added buffers ahead of clock gates"
dict for {gate mean} $after {
  if {$gate eq ""} {
    set gate "(ungated)"
  }
  puts [format "Gate %s: mean arrival %.1f ps" $gate $mean]
}

# Skew each gated branch toward setup
# Where a gate's registers capture short of slack and launch with room,
# one more buffer ahead of the gate moves slack from the launch side to the
# capture side. Where they launch short and capture with room, the gate
# moves one level up instead, which can be worth up to 1.6 buffers. A move
# is made only while the side it takes from keeps more slack than the side
# it helps, and while the gate's registers stay between the floor and the
# ceiling of the insertion delay, and each gate moves once. A gate that
# balancing left over the ceiling moves up first. Hold repair follows.
proc gate_slacks {} {
  set capture [dict create]
  set launch [dict create]
  foreach entry $::balance_sinks {
    lassign $entry pin gate
    if {$gate eq ""} {
      continue
    }
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    foreach {table pins} [list capture [dict get $::balance_data_pins $name] launch [dict get $::balance_output_pins $name]] {
      foreach data_pin $pins {
        set slack [get_property $data_pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
          continue
        }
        if {![dict exists [set $table] $gate] || $slack < [dict get [set $table] $gate]} {
          dict set $table $gate $slack
        }
      }
    }
  }
  return [list $capture $launch]
}

set ::balance_data_pins [dict create]
set ::balance_output_pins [dict create]
foreach entry $::balance_sinks {
  set inst [[sta::sta_to_db_pin [lindex $entry 0]] getInst]
  dict set ::balance_data_pins [$inst getName] {}
  dict set ::balance_output_pins [$inst getName] {}
}
foreach pattern {*/D */QN */Q} table {::balance_data_pins ::balance_output_pins ::balance_output_pins} {
  foreach pin [get_pins -hierarchical $pattern] {
    set name [[[sta::sta_to_db_pin $pin] getInst] getName]
    if {[dict exists [set $table] $name]} {
      dict lappend $table $name $pin
    }
  }
}

set skew_step [expr {$step > 1.0 ? $step : 25.0}]
set skew_ceiling [expr {[info exists ::env(CLOCK_SKEW_CEILING)] ? $::env(CLOCK_SKEW_CEILING) : $ungated_mean + 26.0}]
set skew_floor [expr {[info exists ::env(CLOCK_SKEW_FLOOR)] ? $::env(CLOCK_SKEW_FLOOR) : $ungated_mean - 24.0}]
puts [format "Skew ceiling %.1f ps, floor %.1f ps" $skew_ceiling $skew_floor]

# Earliest and latest rising arrival of each gate's registers
proc gate_range {} {
  set range [dict create]
  foreach entry $::balance_sinks {
    lassign $entry pin gate
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $range $gate]} {
      dict set range $gate [list $arrival $arrival]
    }
    lassign [dict get $range $gate] earliest latest
    dict set range $gate [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
  }
  return $range
}

set skewed 0
set raised 0
set skew_moved {}
foreach round {1 2 3 4} {
  lassign [gate_slacks] capture launch
  set range [gate_range]
  set later {}
  set earlier {}
  dict for {gate span} $range {
    if {$gate eq "" || $gate in $skew_moved} {
      continue
    }
    lassign $span earliest latest
    set capture_slack [expr {[dict exists $capture $gate] ? [dict get $capture $gate] : 1e6}]
    set launch_slack [expr {[dict exists $launch $gate] ? [dict get $launch $gate] : 1e6}]
    if {$latest > $skew_ceiling} {
      lappend earlier $gate
      puts [format "Skew round %d: gate %s has its latest register at %.1f ps, over the ceiling" \
        $round $gate $latest]
    } elseif {$capture_slack < 0 && $capture_slack + $skew_step < $launch_slack - $skew_step
              && $latest + $skew_step <= $skew_ceiling} {
      lappend later $gate
      puts [format "Skew round %d: gate %s captures at %.1f ps, launches at %.1f ps, one buffer added" \
        $round $gate $capture_slack $launch_slack]
    } elseif {$launch_slack < 0 && $launch_slack + $skew_step < $capture_slack - $skew_step
              && $earliest - 1.6 * $skew_step >= $skew_floor} {
      lappend earlier $gate
      puts [format "Skew round %d: gate %s launches at %.1f ps, captures at %.1f ps, moved one level up" \
        $round $gate $launch_slack $capture_slack]
    }
  }
  if {[llength $later] + [llength $earlier] == 0} {
    break
  }
  foreach gate $later {
    delay_gate $gate
    incr skewed
  }
  foreach gate $earlier {
    incr raised [advance_gate $gate]
  }
  lappend skew_moved {*}$later {*}$earlier
  estimate_parasitics -placement
  report_wns
}
puts "Skew: $skewed buffers added ahead of clock gates, $raised gates moved up"

