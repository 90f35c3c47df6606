# Apply the threshold-voltage swaps that flow/route_eco.tcl (ECO_STEP=tune)
# listed in 5_4_route_eco_swaps.txt to the routed database, and write it
# as 5_4_route_eco_tuned.odb.
# The swap goes straight to the database, with neither the timer nor the
# global router loaded, so no wire is taken up. The step fails if a listed
# cell or master is missing, if a swap changes more than the threshold
# voltage, or if any signal net's wires differ afterwards.

set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Count each routed net's wire shapes and path codes, so that a net whose
# wires are cut in part or replaced is found as well as one left without.
proc routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      lappend routed [list [$net getName] [$wire count] [$wire length]]
    }
  }
  return [lsort -index 0 $routed]
}
set routed_before [routed_nets $block]

set list [open $results/5_4_route_eco_swaps.txt]
set swaps [split [string trim [read $list]] "\n"]
close $list
if {[llength $swaps] == 0} {
  error "tune_swap: the swap list is empty"
}
# A line is split at white space and not read as a Tcl list, since the
# database keeps bus bits escaped in cell names (u_filter.error_copy\[2\]...)
# and a list would drop the backslashes (probe p18d, on p18's routed database).
foreach line $swaps {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    error "tune_swap: cannot read the line '$line'"
  }
  lassign $fields name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "tune_swap: no cell $name or no master $master_name"
  }
  set old [$inst getMaster]
  regsub {_75t_(L|R|SL)$} [$old getName] {} old_function
  regsub {_75t_(L|R|SL)$} $master_name {} new_function
  if {$old_function ne $new_function || [$old getWidth] != [$master getWidth]
      || [$old getHeight] != [$master getHeight]} {
    error "tune_swap: $name from [$old getName] to $master_name is not a swap of threshold voltage"
  }
  if {![$inst swapMaster $master]} {
    error "tune_swap: the database refused to swap $name to $master_name"
  }
  puts "tune_swap: $name [$old getName] -> $master_name"
}

# TUNE_SWAP_DROP_WIRE and TUNE_SWAP_EMPTY_WIRE are for the step's own test
# only: the first takes up the wires of the named net, the second leaves it
# an empty wire in their place. The check below must find either.
if {[info exists ::env(TUNE_SWAP_DROP_WIRE)]} {
  set net [$block findNet $::env(TUNE_SWAP_DROP_WIRE)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "tune_swap: the test net $::env(TUNE_SWAP_DROP_WIRE) has no wires to take up"
  }
  odb::dbWire_destroy [$net getWire]
}
if {[info exists ::env(TUNE_SWAP_EMPTY_WIRE)]} {
  set net [$block findNet $::env(TUNE_SWAP_EMPTY_WIRE)]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "tune_swap: the test net $::env(TUNE_SWAP_EMPTY_WIRE) has no wires to empty"
  }
  odb::dbWire_destroy [$net getWire]
  odb::dbWire_create $net
}

# Compare the wires net by net
set routed_after [routed_nets $block]
if {$routed_after ne $routed_before} {
  set changed 0
  set first ""
  array set before_wires {}
  foreach entry $routed_before {
    set before_wires([lindex $entry 0]) [lrange $entry 1 end]
  }
  foreach entry $routed_after {
    set name [lindex $entry 0]
    if {![info exists before_wires($name)] || $before_wires($name) ne [lrange $entry 1 end]} {
      incr changed
      if {$first eq ""} {
        set first $name
      }
    }
    unset -nocomplain before_wires($name)
  }
  set lost [array size before_wires]
  if {$first eq "" && $lost > 0} {
    set first [lindex [array names before_wires] 0]
  }
  error "tune_swap: of [llength $routed_before] routed signal nets, $lost lost their wires and $changed have other wires (first $first) after the swaps"
}
puts "tune_swap: [llength $swaps] cells swapped, all [llength $routed_after] routed signal nets keep their wires unchanged"
write_db $results/5_4_route_eco_tuned.odb
