# Clock tree preparation

# Estimate clock wires on M5
# The platform's default clock RC is about 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the tree
# The tree builder would put the SRAMs on a tree of their own, clocked far
# from their flops, so cts_post.tcl hangs each pin on a leaf of the register
# tree once the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the tree"
