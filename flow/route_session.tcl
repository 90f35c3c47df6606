# Detailed routing of a patched database, in a session of its own
# flow/route_eco.tcl (the repair of the routed database) and
# eco/bound_eco.tcl (the ECO revision) end by writing the patched database,
# with the changed nets' wires taken up, as ROUTE_STEM.odb and .sdc in the
# results folder. This script routes it and writes 5_route.odb and .sdc.
#
# Each route runs in a fresh session. In run p17b the repair's route stopped
# with DRT-1231 (a pin without an access point), and a second detailed_route
# in the same session, with every signal wire taken up, returned with 1,388
# violations, some of them "Recheck" markers; a fresh session on that
# result found 380 at its first pass, and a fresh session that took up
# every wire of that result routed it as the first route of the block had.
# A route that stopped is therefore never tried again in the same session:
# the Makefile starts a new one. (A route after the antenna repair, which
# follows a route that ended well, stays in the session, as in the flow's
# own detailed route stage.)
#
# ROUTE_WHOLE = 1 takes up every signal wire first and routes the whole
# block again along the global-route guides that the database keeps for
# every net, so that every pin gets its access points. The route fails when
# the router stops or leaves any violation in its report.

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ROUTE_STEM)
load_design $stem.odb $stem.sdc
set block [ord::get_db_block]
set whole [expr {[info exists ::env(ROUTE_WHOLE)] && $::env(ROUTE_WHOLE)}]
set drc_file $::env(REPORTS_DIR)/${stem}_drc.rpt
set started [clock seconds]

if {$whole} {
  set nets 0
  set guided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr nets
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
  }
  if {$guided < $nets} {
    error "route: only $guided of $nets routed signal nets keep a global-route guide, so the block cannot be routed again whole"
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route: every signal wire taken up ($nets nets had wires, all with guides), the whole block is routed"
}

# Route only the nets that lost their wires
# The router routes every net that has a guide, so a route of the changed
# nets alone would take up and route the whole block again. With
# ROUTE_GUIDED_ONLY = 1, every net that keeps its wire drops its guides
# first, and its wire stays as an obstacle.
if {!$whole && [info exists ::env(ROUTE_GUIDED_ONLY)] && $::env(ROUTE_GUIDED_ONLY) eq "1"} {
  set kept 0
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
      incr kept
    } elseif {[llength [$net getGuides]] > 0} {
      incr open
    }
  }
  puts "route: guides dropped from $kept nets that keep their wires, $open nets to route"
}

# Route, and fail on a stop or on any violation left
# The router writes its report empty when no violation is left.
proc route_once {drc_file} {
  file delete $drc_file
  detailed_route -output_drc $drc_file -verbose 1
  if {![file exists $drc_file]} {
    error "route: the router wrote no violation report $drc_file"
  }
  set report [open $drc_file]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$violations > 0} {
    error "route: $violations violations left ($drc_file)"
  }
}
route_once $drc_file
puts "route: routed in [expr {[clock seconds] - $started}] s with no violation"
if {[repair_antennas]} {
  route_once $drc_file
  puts "route: routed again after the antenna repair, [expr {[clock seconds] - $started}] s in all"
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

# Fill and connect supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/$stem.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "route: done in [expr {[clock seconds] - $started}] s"
