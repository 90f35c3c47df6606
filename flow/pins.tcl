# Pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set ::die_left [expr {double([$die xMin]) / $dbu}]
set ::die_right [expr {double([$die xMax]) / $dbu}]
set ::die_bottom [expr {double([$die yMin]) / $dbu}]
set ::die_top [expr {double([$die yMax]) / $dbu}]

# Find the middle band and the east end of the buffer rows
set band_bottom $::die_bottom
set band_top $::die_top
set row_end $::die_left
set die_middle [expr {($::die_bottom + $::die_top) / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set box [$inst getBBox]
  set row_end [expr {max($row_end, double([$box xMax]) / $dbu)}]
  if {[$box yMax] < $die_middle * $dbu} {
    set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
  } else {
    set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
  }
}
puts [format "Middle band %.3f to %.3f um, buffer rows end at %.3f um" $band_bottom $band_top $row_end]

# List the ports of a prefix
proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly along one edge between two coordinates
proc place_along {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer M4; set location [list $::die_left $along]; set size {0.240 0.024} }
      east  { set layer M4; set location [list $::die_right $along]; set size {0.240 0.024} }
      south { set layer M5; set location [list $along $::die_bottom]; set size {0.024 0.240} }
      north { set layer M5; set location [list $along $::die_top]; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "Placed %d pins on the %s edge from %.3f to %.3f um" $count $edge $from $to]
}

# Samples in on the west edge, within the middle band
set inputs [ports_named {in_*}]
set span [expr {min($band_top - $band_bottom - 4.0, 1.0 * [llength $inputs])}]
place_along $inputs west [expr {($band_bottom + $band_top - $span) / 2.0}] [expr {($band_bottom + $band_top + $span) / 2.0}]

# Samples out on the east edge, centred
set outputs [ports_named {out_*}]
set span [expr {1.0 * [llength $outputs]}]
place_along $outputs east [expr {$die_middle - $span / 2.0}] [expr {$die_middle + $span / 2.0}]

# Register port and scan on the north edge, east of the buffer rows
set north [concat [ports_named {reg_*}] [ports_named {scan_*}]]
place_along $north north [expr {$row_end + 4.0}] [expr {$::die_right - 4.0}]

# Clock and reset on the south edge, 125 um from the west edge
# The clock enters just east of the south buffer row, below the centroid of
# the flops, so the tree's trunk stays short.
place_along {clk rst_n} south [expr {$::die_left + 124.0}] [expr {$::die_left + 128.0}]
