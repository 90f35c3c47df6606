# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set chain_count 8

# Follow a clock net back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort scan flops by clock
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] $x $y]
  switch $root {
    clk { lappend core_flops $entry }
    reg_clk { lappend port_flops $entry }
    default { error "scan flop [$inst getName] has no clock from clk or reg_clk" }
  }
}
set total [expr {[llength $core_flops] + [llength $port_flops]}]
puts "Scan stitch: [llength $core_flops] flops on clk, [llength $port_flops] on reg_clk"

# Cut the core flops into strips by x, one chain each
# The last chain takes fewer core flops, because the register port's flops
# follow them behind a lockup latch.
set core_flops [lsort -integer -index 1 $core_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(double($total) * ($chain + 1) / $chain_count)}]
  if {$chain == $chain_count - 1} {
    set end [llength $core_flops]
  }
  lappend chains [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}

# Order each strip down its west half and up its east half
# A chain then starts and ends near the north edge, where its pins are.
proc serpentine {flops} {
  set half [expr {[llength $flops] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $flops $half end]]
  return [concat $down $up]
}

# Give a pin's output net, creating one if it has none
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output port from a net
# Port buffering has put a buffer or left a tie cell on the port, which the
# RTL ties low; rewire the buffer's input, or move the port to the net.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $old
    $bterm disconnect
    $bterm connect $net
  }

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Stitch each chain from scan_in to scan_out
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [serpentine [lindex $chains $chain]]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set last ""
  foreach entry $order {
    set flop [$block findInst [lindex $entry 0]]
    [$flop findITerm SI] connect $net
    set net [output_net [$flop findITerm QN] "[lindex $entry 0].scan_qn"]
    set last $flop
  }

  # Cross into the register port clock through a lockup latch
  # The latch holds the last core bit through the low phase of clk, so the
  # first reg_clk flop still samples it when the two trees are skewed.
  if {$chain == $chain_count - 1 && [llength $port_flops] > 0} {
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_latch]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_lockup_net]
    [$latch findITerm Q] connect $net
    foreach entry [lsort -integer -index 1 $port_flops] {
      set flop [$block findInst [lindex $entry 0]]
      [$flop findITerm SI] connect $net
      set net [output_net [$flop findITerm QN] "[lindex $entry 0].scan_qn"]
    }
  }

  drive_port "scan_out\[$chain\]" $net
  puts "Chain $chain: [llength $order] core flops"
}
