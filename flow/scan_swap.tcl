# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to drive the scan enables"
}

# Swap each plain flop for its scan twin of the same drive
# The kit's scan_replace crashes on this platform, so the swap is done here.
# The twins have only QN, like the plain flops that synthesis maps to. The
# first stage of every synchronizer (register meta), the reset synchronizers'
# too, stays plain and out of the chains.
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFFHQNx[123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavor]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)meta(\\?\[\d+\\?\])?\$} $name]} {
    incr kept
    continue
  }

  # Remember the connections and the place
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Replace the flop under the same name
  set twin [$db findMaster "[dict get $twins $base]_ASAP7_75t_$flavor"]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH, $kept synchronizer first stages kept plain"
