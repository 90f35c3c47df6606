# Detailed routing of a patched, routed database
# Sourced by flow/route_eco.tcl and eco/bound_eco.tcl after the changed
# nets' wires are taken up.
#
# On a database that was routed once and read back, the detailed router
# can stop with DRT-1231 (a pin without an access point) on a net that the
# patch did not touch; runs p14 and e3 stopped so on the same flop pin.
# The router's message names the pin. Its cell's nets and the nets of every
# cell within ECO_RETRY_REACH um (1 um unless set) lose their wires as well,
# and the route runs again, at most ECO_ROUTE_TRIES times in all (3 unless
# set). Any other failure, or the last, stops the stage.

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
  set tries [expr {[info exists ::env(ECO_ROUTE_TRIES)] ? $::env(ECO_ROUTE_TRIES) : 3}]
  set reach [expr {[info exists ::env(ECO_RETRY_REACH)] ? $::env(ECO_RETRY_REACH) : 1.0}]
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $tries} {incr attempt} {
    set started [clock seconds]
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    set seconds [expr {[clock seconds] - $started}]
    if {!$failed} {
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
