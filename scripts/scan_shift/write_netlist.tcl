# Netlist for the scan shift simulation

read_db $::env(SCAN_DATABASE)

# Leave out cells without signal pins, such as tap cells and fillers
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
puts "scan netlist: leaving out [join [dict keys $physical] {, }]"

write_verilog -remove_cells [dict keys $physical] $::env(SCAN_NETLIST)
puts "scan netlist: wrote $::env(SCAN_NETLIST)"
