# Repair of the routed database
# ECO_STEP is "before" (extract and judge the routed database), "repair"
# (repair it and write it, with the changed nets' wires taken up, for
# flow/route_session.tcl to route), "after" (extract the result) or "tune"
# (find the threshold-voltage swaps that the routed result needs, read on
# the extraction that "after" wrote, for flow/tune_swap.tcl to apply) or
# "judge" (read that extraction again and fail unless the database meets
# setup with ECO_SETUP_MARGIN, hold and the electrical limits) or "skew"
# (delay the clocks of the flops that miss setup, read on that extraction,
# and write the database like "repair").
# Extraction leaves the wires in a form that the detailed router can no
# longer connect to, so each step runs in a session of its own and the
# repair reads the SPEF that the first step wrote.

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_STEP)
if {$step in {after tune judge skew}} {
  load_design 5_route.odb 5_route.sdc
} else {
  load_design ../$::env(ECO_SOURCE_VARIANT)/5_route.odb ../$::env(ECO_SOURCE_VARIANT)/5_route.sdc
}
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract, or read the extraction, for every corner
set spef $::env(RESULTS_DIR)/5_4_route_eco_[expr {$step in {after tune judge skew} ? "after" : "before"}].spef
if {$step ni {repair tune judge skew}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}

# Read the constraints again with the routed tree
# Port budgets then count from the routed clock arrivals, as in sign-off.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# Report where the block stands
proc report_stage {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -format end -digits 1
}
report_stage $step

# Judge whether the routed database needs a repair
# Setup keeps a margin of ECO_SETUP_MARGIN ps (10 unless set), because
# sign-off's own extraction reads a few picoseconds apart from this one, and
# the route after the repair takes up every wire: in run p17c an endpoint
# that the repair left at 5 ps or more (global-route estimate) read -0.5 ps
# after that route.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10.0}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set needed [expr {[sta::worst_slack_cmd max] * 1e12 < $setup_margin || [sta::worst_slack_cmd min] < 0 \
  || $electrical > 0}]
if {$step ne "tune"} {
  puts "ECO $step: repair [expr {$needed ? {needed} : {not needed}}], $electrical electrical violations"
}
if {$step eq "judge"} {
  if {$needed} {
    error [format "judge: setup %.1f ps against a %.1f ps margin, hold %.1f ps, %d electrical violations" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] $setup_margin [expr {[sta::worst_slack_cmd min] * 1e12}] $electrical]
  }
  exit
}

# Note every cell's master and place, to find what a step touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Tune the routed result by threshold voltage alone
# The route after the repair takes up every wire, and its extraction can
# read an endpoint well apart from the repair's global-route estimate: in
# run p18 the repair left every endpoint at +10.0 ps by the estimate, and
# the extraction after the route read -4.5 ps on
# u_filter.gen_lane[5].u_lane.update_sum[12] (+19.6 ps before the repair),
# through a 38-load net whose new route was longer. The kit's L, R and SL
# cells of one function and size have the same outline and pins and differ
# only in their implant layers, so a swap between them changes no wire, and
# the timing read here on the routed parasitics is what the next
# extraction reads. Only those swaps are allowed: any other change fails
# the step. Setup keeps ECO_TUNE_MARGIN ps (5 unless set). Hold and the
# electrical limits are read after the swaps and must still be met; they
# are not repaired here, since that would need new wires.
if {$step eq "tune"} {
  set tune_margin [expr {[info exists ::env(ECO_TUNE_MARGIN)] ? $::env(ECO_TUNE_MARGIN) : 5.0}]
  set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$setup_before >= $tune_margin} {
    puts [format "ECO tune: not needed, setup %.1f ps against a %.1f ps margin" $setup_before $tune_margin]
    exit
  }
  set before [cell_states]
  # The global router must hold the block for the resizer's changes to
  # reach it; no parasitics are estimated, so the extraction stays in use.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  # ECO_TUNE_SEQUENCE is for the step's own test only: another move there
  # must fail the step below.
  set sequence [expr {[info exists ::env(ECO_TUNE_SEQUENCE)] ? $::env(ECO_TUNE_SEQUENCE) : "vt_swap"}]
  repair_timing -setup -setup_margin $tune_margin -sequence $sequence -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  set after [cell_states]
  set swapped 0
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      error "tune: the resizer added $name, which a swap of threshold voltage cannot do"
    }
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    if {[lrange $old 1 2] ne [lrange $state 1 2]} {
      error "tune: $name moved from [lrange $old 1 2] to [lrange $state 1 2]"
    }
    set old_master [[ord::get_db] findMaster [lindex $old 0]]
    set new_master [[ord::get_db] findMaster [lindex $state 0]]
    regsub {_75t_(L|R|SL)$} [lindex $old 0] {} old_function
    regsub {_75t_(L|R|SL)$} [lindex $state 0] {} new_function
    if {$old_function ne $new_function || [$old_master getWidth] != [$new_master getWidth]
        || [$old_master getHeight] != [$new_master getHeight]} {
      error "tune: $name changed from [lindex $old 0] to [lindex $state 0], not a swap of threshold voltage"
    }
    incr swapped
  }
  if {[dict size $after] != [dict size $before]} {
    error "tune: [expr {[dict size $before] - [dict size $after]}] cells were removed"
  }
  report_stage tuned
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts [format "ECO tune: %d cells swapped to another threshold voltage, setup %.1f to %.1f ps, hold %.1f ps, %d electrical violations" \
    $swapped $setup_before $setup_after $hold_after $electrical]
  if {$swapped == 0 || $setup_after <= $setup_before} {
    error "tune: setup did not improve"
  }
  if {$hold_after < 0 || $electrical > 0} {
    error "tune: the swaps broke hold or an electrical limit"
  }
  # The resizer takes up the wires of every net on a cell that it swaps
  # (run p18b: 8 nets on 3 swapped cells left open), so this session's
  # database is not written. flow/tune_swap.tcl applies the swaps to the
  # routed database in a session of its own.
  set list [open $::env(RESULTS_DIR)/5_4_route_eco_swaps.txt w]
  dict for {name state} $after {
    if {[dict get $before $name] ne $state} {
      puts $list "$name [lindex $state 0]"
    }
  }
  close $list
  exit
}
if {$step ni {repair skew}} {
  exit
}
if {!$needed} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Choose the flops whose clock can come later
# Where setup misses its margin at a flop's D pin after the tuning, the
# flop's clock is delayed by a buffer between its leaf net and its clock pin (useful skew). A flop
# qualifies only if its outputs keep 40 ps of setup beyond the delay. The
# need is the margin plus 5 ps, less the slack. Hold at its D and SI pins is
# read after the buffers are placed (below).
if {$step eq "skew"} {
  set skew_guard 5.0
  set skew_spare 40.0
  set skew_target [expr {$setup_margin + $skew_guard}]
  set groups [dict create]
  set needs [dict create]
  set refused 0
  # Slack properties read in the constraints' unit (ps)
  # Path ends are freed once hold is searched, so the ends are read first
  set ends {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                 -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin slack
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[get_property $pin lib_pin_name] ne "D" || $inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      puts [format "ECO skew: %s (%.1f ps) is not a flop's D pin, left to the repair" [get_full_name $pin] $slack]
      incr refused
      continue
    }
    set need [expr {$skew_target - $slack}]
    set output_slack 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set output_slack [expr {min($output_slack, [get_property $output slack_max])}]
    }
    set d_hold [get_property $pin slack_min]
    set si_hold [get_property [get_pins -of_objects $cell -filter "lib_pin_name == SI"] slack_min]
    set hold_slack [expr {min($d_hold, $si_hold)}]
    if {$output_slack < $need + $skew_spare} {
      puts [format "ECO skew: %s (%.1f ps, need %.1f ps) refused, outputs %.1f ps of setup, D %.1f and SI %.1f ps of hold" \
        [get_full_name $cell] $slack $need $output_slack $d_hold $si_hold]
      incr refused
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] [list $inst $pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] \
      [get_pins -of_objects $cell -filter "lib_pin_name == SI"] $d_hold $si_hold]
    dict set needs [$inst getName] $need
    puts [format "ECO skew: %s (%.1f ps) takes its clock %.1f ps later, outputs %.1f ps of setup, inputs %.1f ps of hold" \
      [get_full_name $cell] $slack $need $output_slack $hold_slack]
  }
  if {[dict size $groups] == 0 || $refused > 0} {
    error "skew: $refused endpoints cannot take a later clock, [dict size $needs] can"
  }
}

# Note every cell's master and place, to find what the repair touches
set before [cell_states]

# Take the fillers out and open the global router incrementally
remove_fillers
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# Delay the chosen flops' clocks
# Each leaf net's chosen flops get one buffer at their centre. The delay
# is read as the gain in setup slack on placement estimates, before and
# after, and a slower buffer, then a second one in series, is taken until
# each flop gains its need. The route's extraction judges the result.
if {$step eq "skew"} {
  set skew_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}
  proc clock_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    error "skew: no driver on the clock net of [$inst getName]"
  }
  estimate_parasitics -placement
  set start [dict create]
  set hold_start [dict create]
  dict for {net_name members} $groups {
    foreach member $members {
      dict set start [[lindex $member 0] getName] [get_property [lindex $member 1] slack_max]
      dict set hold_start [[lindex $member 0] getName] [list [get_property [lindex $member 1] slack_min] \
        [get_property [lindex $member 3] slack_min]]
    }
  }
  set dbu [$block getDefUnits]
  set index 0
  dict for {net_name members} $groups {
    set x 0
    set y 0
    set clock_pins {}
    foreach member $members {
      set box [[lindex $member 0] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend clock_pins [lindex $member 2]
    }
    set location [list [expr {double($x) / [llength $members] / $dbu}] [expr {double($y) / [llength $members] / $dbu}]]
    set chain {}
    set choice 0
    while {1} {
      if {$choice == 0} {
        insert_buffer -buffer_cell [lindex $skew_buffers 0] \
          -net [get_nets -of_objects [lindex $clock_pins 0]] -load_pins $clock_pins -location $location \
          -buffer_name skew_buffer_$index -net_name skew_net_$index
        incr index
        lappend chain [clock_driver [lindex [lindex $members 0] 0]]
      }
      estimate_parasitics -placement
      set short 0
      foreach member $members {
        set name [[lindex $member 0] getName]
        if {[get_property [lindex $member 1] slack_max] - [dict get $start $name] < [dict get $needs $name]} {
          set short 1
        }
      }
      if {!$short} {
        break
      }
      incr choice
      if {$choice < [llength $skew_buffers]} {
        [lindex $chain end] swapMaster [[ord::get_db] findMaster [lindex $skew_buffers $choice]]
      } elseif {[llength $chain] < 3} {
        set choice 0
      } else {
        error "skew: three buffers on $net_name do not give its flops their need"
      }
    }
    foreach member $members {
      set name [[lindex $member 0] getName]
      puts [format "ECO skew: %s gains %.1f ps of setup on placement estimates, through %s" $name \
        [expr {[get_property [lindex $member 1] slack_max] - [dict get $start $name]}] \
        [join [lmap buffer $chain {format "%s (%s)" [$buffer getName] [[$buffer getMaster] getName]}] ", "]]
    }
  }

  # Keep hold at the delayed flops' inputs
  # The hold that each D and SI pin loses is read on placement estimates
  # and taken from its hold on the routed parasitics. A D pin must keep 5
  # ps, the tuning's setup margin, since a delay ahead of it would cost the
  # setup that the skew buys. An SI pin, on a scan path with setup to spare,
  # gets delay buffers ahead of it until it keeps HOLD_SLACK_MARGIN.
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set d_hold_margin 5.0
  dict for {net_name members} $groups {
    foreach member $members {
      lassign $member inst d_pin clock_pin si_pin d_hold si_hold
      set name [$inst getName]
      lassign [dict get $hold_start $name] d_before si_before
      set d_now [expr {$d_hold + [get_property $d_pin slack_min] - $d_before}]
      if {$d_now < $d_hold_margin} {
        error [format "skew: %s keeps %.1f ps of hold at D, under the %.1f ps margin" $name $d_now $d_hold_margin]
      }
      set delays {}
      set choice 0
      while {1} {
        set si_now [expr {$si_hold + [get_property $si_pin slack_min] - $si_before}]
        if {$si_now >= $hold_margin} {
          break
        }
        if {$choice == 0} {
          if {[llength $delays] == 3} {
            error [format "skew: three buffers ahead of %s/SI leave %.1f ps of hold" $name $si_now]
          }
          set box [$inst getBBox]
          insert_buffer -buffer_cell [lindex $skew_buffers end] -net [get_nets -of_objects $si_pin] \
            -load_pins $si_pin -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name skew_hold_$index -net_name skew_hold_net_$index
          incr index
          foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend delays [$iterm getInst]
            }
          }
          set choice 1
        } else {
          set choice 0
        }
        estimate_parasitics -placement
      }
      puts [format "ECO skew: %s keeps %.1f ps of hold at D and %.1f ps at SI, with %d buffers ahead of SI" \
        $name $d_now $si_now [llength $delays]]
    }
  }
  report_stage skewed
} else {
estimate_parasitics -global_routing

# Repair slew and capacitance, then setup, then hold
# The incremental route is closed and opened again between the steps, so
# that each step estimates the nets that the one before it changed.
proc refresh_routes {} {
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
# Slew keeps a margin of ECO_SLEW_MARGIN percent (25 unless set, a target
# of 240 ps) on the global-route estimate, since the route after the repair
# takes up every wire. In p17's routed database net18114 (99 loads) read
# 259.7 ps at its far load and 252 ps by that estimate, and after p17c's
# route 325.5 ps against the 320 ps limit; 66 pins read above 250 ps by
# the estimate.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 25}]
repair_design -slew_margin $slew_margin -verbose
refresh_routes
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
refresh_routes
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair slew and capacitance again after the timing repair
refresh_routes
repair_design -slew_margin $slew_margin -verbose
refresh_routes
report_stage repaired
}

# Legalize the new and resized cells only
# Every cell that the repair left alone is locked, so only new and resized
# cells move, and their neighbours' wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Let the neighbours move where the new cells find no room among them
if {!$placed} {
  puts "ECO: detailed placement with the old cells locked failed ($message), placing again with them free"
  detailed_placement
}

# Count what the repair touched and collect its nets
set changed_nets [dict create]
set changed_insts {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    continue
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "ECO cells: $added added, $removed removed, $resized resized, $moved moved, [dict size $changed_nets] nets rerouted"

# Take up the changed nets' wires and hand the database to the route
# A resized or new cell can take the access points of its neighbours'
# pins, and the router then stops with DRT-1231 on a net it kept. The wires
# of every cell within 1 um of a changed cell are taken up as well. The
# route runs in a session of its own (flow/route_session.tcl), which the
# Makefile starts with every signal wire taken up: in run p17 the route
# that kept the other wires stopped so three times.
proc neighbour_nets {insts reach} {
  set block [ord::get_db_block]
  set row [expr {int(0.27 * [$block getDefUnits])}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins [expr {[$box yMin] / $row}] $inst
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    set first [expr {([$box yMin] - $reach) / $row}]
    set last [expr {([$box yMax] + $reach) / $row}]
    for {set bin $first} {$bin <= $last} {incr bin} {
      if {![dict exists $bins $bin]} {
        continue
      }
      foreach other [dict get $bins $bin] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $low || [$other_box xMin] > $high} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}

global_route -end_incremental
set dbu [$block getDefUnits]
set reroute [dict merge $changed_nets [neighbour_nets $changed_insts [expr {int(1.0 * $dbu)}]]]
puts "ECO: [dict size $reroute] nets to route again with the neighbours' within 1 um"
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $::env(RESULTS_DIR)/5_4_route_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_route_eco_placed.sdc
