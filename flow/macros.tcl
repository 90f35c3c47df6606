# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros by master
set buffers {}
set small_memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend buffers [$inst getName] }
    fakeram7_64x28 { lappend small_memories [$inst getName] }
  }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != 10 || [llength $small_memories] != 2} {
  error "expected 10 fakeram_256x64 and 2 fakeram7_64x28, found [llength $buffers] and [llength $small_memories]"
}

# Tell the solver working memory from the tap store by instance name
set working_memory [lsearch -inline -glob $small_memories {*solver*}]
if {$working_memory eq ""} {
  error "no fakeram7_64x28 instance under the solver in $small_memories"
}
set tap_store [lsearch -inline -exact -not $small_memories $working_memory]

# Snap a y coordinate to the M4 track grid
# Pin centres sit 0.060 um above a multiple of 0.048 um in the macro, so an
# unmirrored macro starts on the 0.048 um grid and a mirrored one 0.024 um off it.
proc snap_y {y mirrored} {
  set offset [expr {$mirrored ? 0.024 : 0.0}]
  return [expr {floor(($y - $offset) / 0.048) * 0.048 + $offset}]
}

# Place the buffer rows
# Each row runs west to east as pairs whose pin edges face a 10 um channel,
# with 4 um between pairs. The fifth macro faces east into the middle band.
set buffer_width 16.72
set buffer_height 42.0
set channel 10.0
set pair_gap 4.0
set south_y [snap_y $core_y 0]
set north_y [snap_y [expr {$core_top - $buffer_height}] 1]
set columns {}
set x $core_x
for {set column 0} {$column < 5} {incr column} {
  lappend columns $x
  if {$column % 2 == 0} {
    set x [expr {$x + $buffer_width + $channel}]
  } else {
    set x [expr {$x + $buffer_width + $pair_gap}]
  }
}
set row_end [expr {[lindex $columns end] + $buffer_width}]
for {set column 0} {$column < 5} {incr column} {
  set x [lindex $columns $column]
  set faces_east [expr {$column % 2 == 0}]
  set south [lindex $buffers $column]
  set north [lindex $buffers [expr {$column + 5}]]
  place_macro -macro_name $south -location [list $x $south_y] -orientation [expr {$faces_east ? "MY" : "R0"}]
  place_macro -macro_name $north -location [list $x $north_y] -orientation [expr {$faces_east ? "R180" : "MX"}]
}

# Place the solver working memory and the tap store
# Both sit at the middle of the band. The working memory ends at the row's
# east end with its pins toward the solver, and the tap store stands east of
# it with its pins toward the filter array.
set small_width 14.63
set small_height 6.0
set band_middle [expr {($core_y + $core_top) / 2.0}]
set small_y [snap_y [expr {$band_middle - $small_height / 2.0}] 0]
place_macro -macro_name $working_memory -location [list [expr {$row_end - $small_width}] $small_y] -orientation R0
place_macro -macro_name $tap_store -location [list [expr {$row_end + $pair_gap}] $small_y] -orientation MY

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    puts [format "Macro %-40s %-8s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {double([lindex [$inst getLocation] 0]) / $dbu}] [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
  }
}
