# Placement repair and checks

# Repair setup at both corners
# The placer's own repair fixes only slew, capacitance and fanout. CI's lean
# run (PLACE_REPAIR=0) skips this to stay near its time budget.
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR) != 0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  detailed_placement
}

# Stop on an unconnected supply pin
# Repair adds buffers with open supply pins, so apply the grid's global
# connections first, as the later stages do.
global_connect
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are on no net"
}

# Stop on a supply that does not reach every instance
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net has unconnected shapes or instances"
  }
  puts "Supply $net reaches every instance"
}

# Stop on an illegal placement
set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations"
}
puts "Placement is legal"
