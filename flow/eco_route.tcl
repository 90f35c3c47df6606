# Detailed routing of a patched, routed database
# Sourced by flow/route_eco.tcl and eco/bound_eco.tcl after the changed
# nets' wires are taken up.
#
# On a database that was routed once and read back, the detailed router
# can stop with DRT-1231 (a pin without an access point) on a net that the
# patch did not touch; runs p14 and e3 stopped so on the same flop pin.
# In run p17 the repair's route stopped so three times, each at the start
# of the router's third iteration (about 38 minutes in) and each on another
# flop pin of a net that kept its wires, although the nets of every cell
# within 1 um of the last pin had been taken up before each retry. That
# iteration rips up every net in the windows around the remaining
# violations, and the router then needs the access points of pins on nets
# it kept, which a route that starts from kept wires had not computed
# there. So, after a stop on a pin's access, the first ECO_ROUTE_TRIES - 2
# retries (none unless set) take up the wires of that pin's cell and of
# every cell within ECO_RETRY_REACH um (1 um unless set), and the last
# try takes up every signal wire and routes the whole block again along
# its global-route guides, which the database keeps for every net; every
# pin then gets its access points. ECO_ROUTE_TRIES is 2 unless set. Any
# other failure, or a stop on the last try, stops the stage.

proc eco_cells_nets {insts reach_um} {
  set block [ord::get_db_block]
  set reach [expr {int($reach_um * [$block getDefUnits])}]
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach target $insts {
      set near [$target getBBox]
      if {[$box xMax] < [$near xMin] - $reach || [$box xMin] > [$near xMax] + $reach
          || [$box yMax] < [$near yMin] - $reach || [$box yMin] > [$near yMax] + $reach} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  return $nets
}

proc eco_detailed_route {route_args} {
  set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 2}]
  set reach [expr {[info exists ::env(ECO_RETRY_REACH)] ? $::env(ECO_RETRY_REACH) : 1.0}]
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $tries} {incr attempt} {
    set started [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    set seconds [expr {[clock seconds] - $started}]
    if {!$failed} {
      # A route that ends with violations has failed too: in run p17b the
      # whole-block route returned after 64 passes with 1,388 violations
      # (132 shorts). The router writes its report empty when none is left.
      set drc_index [lsearch -exact $route_args -output_drc]
      if {$drc_index >= 0} {
        set drc_file [lindex $route_args [expr {$drc_index + 1}]]
        if {![file exists $drc_file]} {
          error "ECO route: attempt $attempt of $tries wrote no violation report $drc_file"
        }
        set report [open $drc_file]
        set violations [regexp -all -line {^violation type} [read $report]]
        close $report
        if {$violations > 0} {
          error "ECO route: attempt $attempt of $tries ended after $seconds s with $violations violations ($drc_file)"
        }
      }
      puts "ECO route: attempt $attempt of $tries routed in $seconds s"
      return $attempt
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$pins eq ""} {
      error "ECO route: attempt $attempt of $tries failed after $seconds s ($message), not on a pin's access"
    }
    if {$attempt == $tries} {
      error "ECO route: attempt $attempt of $tries failed after $seconds s ($message) on [join [lsort -unique [lmap {line pin} $pins {set pin}]] {, }]"
    }
    if {$attempt == $tries - 1} {
      # The last try: every signal net is routed again along its guides
      set destroyed 0
      set guided 0
      set nets 0
      foreach net [$block getNets] {
        if {[$net isSpecial]} {
          continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
          continue
        }
        incr nets
        if {[llength [$net getGuides]] > 0} {
          incr guided
        }
      }
      if {$guided < $nets} {
        error "ECO route: only $guided of $nets routed signal nets keep a global-route guide, so the block cannot be routed again whole"
      }
      foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr destroyed
        }
      }
      puts "ECO route: attempt $attempt of $tries stopped after $seconds s with $message on\
        [join [lsort -unique [lmap {line pin} $pins {set pin}]] {, }]; every signal wire taken up\
        ($destroyed of $nets nets, all with guides), the last try routes the whole block"
      continue
    }
    set insts {}
    set names {}
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO route: the router's pin $pin names no cell"
      }
      lappend insts $inst
      lappend names $pin
    }
    set nets [eco_cells_nets $insts $reach]
    set destroyed 0
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    puts "ECO route: attempt $attempt of $tries stopped after $seconds s with $message on [join $names {, }];\
      $destroyed wires of [dict size $nets] nets on those cells and within $reach um taken up"
  }
}
