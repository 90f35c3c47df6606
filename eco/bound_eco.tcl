# Functional ECO on the routed base revision

source $::env(SCRIPTS_DIR)/load.tcl
set started [clock seconds]

# Name the logs and databases after the revision, bound unless ECO_REVISION says otherwise
set ::revision [expr {[info exists ::env(ECO_REVISION)] ? $::env(ECO_REVISION) : "bound"}]
set eco_stem 5_5_${::revision}_eco
puts "ECO revision: $::revision, files $eco_stem*"

# Read the base database and its constraints
# load_design reads only from the results folder, so its steps are repeated
# here for a database from another work folder.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
puts "ECO base: $::env(ECO_BASE_ODB), [llength [$block getInsts]] instances"

# Read the resynthesized netlist into a database of its own
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_NETLIST)
set eco_block [[$eco_db getChip] getBlock]
puts "ECO netlist: $::env(ECO_NETLIST), [llength [$eco_block getInsts]] instances"

# Note every cell's master and place, to count what the change touches
set before [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take the fillers out, route globally and open the router incrementally
# The guides stored in the database count too much usage when they are read
# back, and the incremental route then ends in congestion (GRT-0116), so
# the whole design is routed globally again first.
remove_fillers
source $::env(FASTROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental

# Report the tap loop and the reserved stage
proc report_loops {label} {
  foreach {name from to} {
    reserved_stage u_filter.u_error.* u_filter.u_error.cm_error_reserved*
    tap_loop u_filter.* u_filter.*
  } {
    set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -group_path_count 1]
    puts [format "ECO %s %s: worst setup slack %.1f ps" $label $name [get_property [lindex $paths 0] slack]]
  }
}

# Random patterns for the comparison
# Every leaf of the logic (register, port, macro output) gets the same
# random word in both netlists, so two nets carry the same word when they
# compute the same function of the leaves. The word holds 512 patterns each
# at a 1 density of 1/2, 1/4, 3/4, 1/8 and 7/8, so that wide compares (an
# address, a counter at its end) also see both values.
expr {srand(7)}
set pattern_bits 512
set ::word_bits [expr {5 * $pattern_bits}]
set ::mask [expr {(1 << $::word_bits) - 1}]
set ::class_masks {}
for {set class 0} {$class < 5} {incr class} {
  lappend ::class_masks [expr {((1 << $pattern_bits) - 1) << ($class * $pattern_bits)}]
}

proc random_bits {count} {
  set value 0
  for {set bit 0} {$bit < $count} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * 1073741824)}]
  }
  return [expr {$value & ((1 << $count) - 1)}]
}

proc leaf_word {key} {
  if {![info exists ::leaf_words($key)]} {
    set a [random_bits $::word_bits]
    set b [random_bits $::word_bits]
    set c [random_bits $::word_bits]
    lassign $::class_masks m0 m1 m2 m3 m4
    set ::leaf_words($key) [expr {($a & $m0) | ($a & $b & $m1) | (($a | $b) & $m2) \
      | ($a & $b & $c & $m3) | (($a | $b | $c) & $m4)}]
  }
  return $::leaf_words($key)
}

# Compile each cell's Liberty functions into Tcl procedures
# A cell with an output that has no function of its inputs alone (a flop,
# latch, clock gate or macro) is a leaf.
namespace eval cell_function {}

proc master_function {master_name} {
  if {[info exists ::master_functions($master_name)]} {
    return $::master_functions($master_name)
  }
  set result {}
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "NULL" || $cell eq ""} {
    set ::master_functions($master_name) leaf
    return leaf
  }
  set inputs {}
  set outputs {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    switch [get_property $port direction] {
      input { lappend inputs [get_name $port] }
      output { lappend outputs [get_name $port] [$port function] }
    }
  }
  foreach {pin function} $outputs {
    set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01()!*&+|^]} $function]
    if {$function eq "" || [join $tokens ""] ne [string map {" " ""} $function]} {
      set result leaf
      break
    }
    set body ""
    set arguments {}
    foreach token $tokens {
      switch -regexp -- $token {
        {^[A-Za-z_]} {
          if {$token ni $inputs} {
            set result leaf
            break
          }
          if {$token ni $arguments} {
            lappend arguments $token
          }
          append body "\$$token"
        }
        {^!$} { append body "~" }
        {^[*&]$} { append body "&" }
        {^[+|]$} { append body "|" }
        {^1$} { append body "\$::mask" }
        default { append body $token }
      }
    }
    if {$result eq "leaf"} {
      break
    }
    set procedure ::cell_function::${master_name}_$pin
    proc $procedure $arguments "expr {($body) & \$::mask}"
    dict set result $pin [list $procedure $arguments]
  }
  set ::master_functions($master_name) $result
  return $result
}

# Name of a register in both netlists
# Synthesis may append the cell kind ($_DFFE_PP_ and the like), which can
# differ when the next-state logic changes.
proc register_name {name} {
  regsub {\$_[A-Za-z0-9_]*_$} [string map {\\ {}} $name] {} name
  return $name
}

# Resolve a leaf's key through the pairs found below
proc leaf_key {key} {
  if {[info exists ::leaf_alias($key)]} {
    return $::leaf_alias($key)
  }
  return $key
}

# Give the driver of a net: {gate INST PIN}, {tie INST PIN} or
# {leaf WORD KEY INVERTED}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set function [master_function [$master getName]]
    if {$function ne "leaf"} {
      set arguments [lindex [dict get $function $pin] 1]
      return [list [expr {[llength $arguments] == 0 ? "tie" : "gate"}] $inst $pin]
    }
    if {[$master isBlock]} {
      set key [leaf_key "macro [$inst getName] $pin"]
      return [list leaf [leaf_word $key] $key 0]
    }
    set key [leaf_key "state [register_name [$inst getName]]"]
    set word [leaf_word $key]
    set inverted [expr {$pin eq "QN"}]
    if {$inverted} {
      set word [expr {~$word & $::mask}]
    }
    return [list leaf $word $key $inverted]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set key "port [$bterm getName]"
      return [list leaf [leaf_word $key] $key 0]
    }
  }
  return [list leaf 0 {} 0]
}

# Compute the word of a net, and of every net in its cone
# Nets go on an explicit stack, because cones run deeper than Tcl's
# recursion allows. A combinational loop is cut where it closes.
proc net_word {side net} {
  upvar #0 words_$side words
  if {[info exists words($net)]} {
    return $words($net)
  }
  set stack [list $net]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    if {[info exists words($current)]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    lassign [net_driver $current] kind inst pin
    if {$kind eq "leaf"} {
      set words($current) $inst
      set stack [lrange $stack 0 end-1]
      continue
    }
    lassign [dict get [master_function [[$inst getMaster] getName]] $pin] procedure arguments
    set values {}
    set missing 0
    foreach argument $arguments {
      set input [[$inst findITerm $argument] getNet]
      if {$input eq "NULL"} {
        lappend values 0
      } elseif {[info exists words($input)]} {
        lappend values $words($input)
      } elseif {[info exists ::visiting_${side}($input)]} {
        puts "ECO note: combinational loop cut at [$input getName]"
        set words($input) [leaf_word "loop [$input getName]"]
        lappend values $words($input)
      } else {
        lappend stack $input
        set missing 1
      }
    }
    if {$missing} {
      set ::visiting_${side}($current) 1
      continue
    }
    set words($current) [$procedure {*}$values]
    set stack [lrange $stack 0 end-1]
  }
  return $words($net)
}

# Collect the registers and macros of a netlist by name
proc storage_elements {block} {
  set elements [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {$outputs == 0 || [master_function [$master getName]] ne "leaf"} {
      continue
    }
    set name [expr {[$master isBlock] ? [$inst getName] : [register_name [$inst getName]]}]
    dict set elements $name $inst
  }
  return $elements
}

# Give the words on the inputs of a register or macro, scan pins aside
set ::scan_pins {SE SI}
proc input_words {side inst pins} {
  set words {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    lappend words [expr {$net eq "NULL" ? 0 : [net_word $side $net]}]
  }
  return $words
}

proc compared_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni $::scan_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pair the registers that have no twin of the same name by their inputs
# Registers that synthesis leaves unnamed get new numbers in every run. A
# pair shares one leaf word, and the ECO netlist's words are computed again
# until no new pair turns up.
set compare_started [clock seconds]
set base_elements [storage_elements $block]
set eco_elements [storage_elements $eco_block]
set twins [dict create]
dict for {name eco_inst} $eco_elements {
  if {[dict exists $base_elements $name]} {
    dict set twins $name $name
  }
}
while {1} {
  set base_only [dict create]
  set base_twinned [dict create]
  dict for {name base_name} $twins {
    dict set base_twinned $base_name 1
  }
  dict for {name base_inst} $base_elements {
    if {![dict exists $base_twinned $name]} {
      dict lappend base_only [input_words base $base_inst [compared_pins $base_inst]] $name
    }
  }
  set pairs {}
  dict for {name eco_inst} $eco_elements {
    if {[dict exists $twins $name]} {
      continue
    }
    set key [input_words eco $eco_inst [compared_pins $eco_inst]]
    if {[dict exists $base_only $key] && [llength [dict get $base_only $key]] == 1} {
      lappend pairs $name [lindex [dict get $base_only $key] 0]
    }
  }
  if {[llength $pairs] == 0} {
    break
  }
  foreach {name base_name} $pairs {
    dict set twins $name $base_name
    set ::leaf_alias(state\ $name) "state $base_name"
  }
  array unset ::words_eco
  array unset ::visiting_eco
  puts "ECO comparison: [expr {[llength $pairs] / 2}] registers paired by their inputs"
}

# Compare the two netlists
# Each register's and macro's inputs, and each output port, are compared
# by their words, except the scan pins and ports that the ECO netlist
# does not have.
set new_registers {}
set changed_pins {}
set clock_changes {}
dict for {name eco_inst} $eco_elements {
  if {![dict exists $twins $name]} {
    lappend new_registers $name
    continue
  }
  set base_inst [dict get $base_elements [dict get $twins $name]]
  foreach pin [compared_pins $eco_inst] {
    set eco_net [[$eco_inst findITerm $pin] getNet]
    if {[input_words eco $eco_inst $pin] == [input_words base $base_inst $pin]} {
      continue
    }
    if {[[[$eco_inst findITerm $pin] getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} {
      lappend clock_changes "$name/$pin"
    } else {
      lappend changed_pins [list [$base_inst findITerm $pin] $eco_net "$name/$pin"]
    }
  }
}
set removed_registers {}
dict for {name base_inst} $base_elements {
  if {![dict exists $base_twinned $name]} {
    lappend removed_registers $name
  }
}
foreach eco_bterm [$eco_block getBTerms] {
  set port [$eco_bterm getName]
  if {[$eco_bterm getIoType] ne "OUTPUT" || [string match scan_* $port]} {
    continue
  }
  set eco_net [$eco_bterm getNet]
  set base_net [[$block findBTerm $port] getNet]
  if {[net_word eco $eco_net] != [net_word base $base_net]} {
    lappend changed_pins [list [$block findBTerm $port] $eco_net $port]
  }
}

# Print what the comparison found, one line for each bus
proc print_names {label names} {
  set buses [dict create]
  foreach name [lsort -dictionary $names] {
    if {[regexp {^(.*)\[(\d+)\](/\w+)?$} $name -> bus index pin]} {
      dict lappend buses "$bus\[\]$pin" $index
    } else {
      dict set buses $name {}
    }
  }
  puts "ECO $label: [llength $names]"
  dict for {bus indices} $buses {
    if {[llength $indices] == 0} {
      puts "  $bus"
    } else {
      puts "  [string map [list {[]} "\[[join [lsort -integer $indices] ,]\]"] $bus]"
    }
  }
}
puts "ECO comparison: [dict size $base_elements] registers and macros in the base, [dict size $eco_elements] in the ECO netlist, [expr {[clock seconds] - $compare_started}] s"
print_names "new registers" $new_registers
print_names "changed register and port inputs" [lmap entry $changed_pins {lindex $entry 2}]
print_names "base registers without a twin (left in place)" $removed_registers
if {[llength $clock_changes] > 0} {
  print_names "registers on another clock" $clock_changes
  error "the ECO moves registers to another clock, which this script does not do"
}
foreach name $new_registers {
  if {![regexp {^DFFHQN} [[[dict get $eco_elements $name] getMaster] getName]]} {
    error "new register $name is a [[[dict get $eco_elements $name] getMaster] getName], not a plain flop"
  }
}

# Index the base nets by word
# Nets with the same word are offered in order: those driven by logic or a
# register first, then those behind a buffer, then port nets, so that new
# logic reads the original net.
set reference_started [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set word [net_word base $net]
  if {$word == 0 || $word == $::mask} {
    continue
  }
  lassign [net_driver $net] kind inst
  set rank 0
  if {[llength [$net getBTerms]] > 0} {
    set rank 2
  } elseif {$kind eq "gate" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    set rank 1
  }
  lappend base_by_word([expr {$word & 0xffffffffffffffff}]) [list $word $net $rank]
}
puts "ECO base nets indexed by word in [expr {[clock seconds] - $reference_started}] s"

proc base_nets_with_word {word} {
  set key [expr {$word & 0xffffffffffffffff}]
  if {![info exists ::base_by_word($key)]} {
    return {}
  }
  set found {}
  foreach entry $::base_by_word($key) {
    if {[lindex $entry 0] == $word} {
      lappend found [lrange $entry 1 2]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] {lindex $entry 0}]
}

# Create the new registers as scan flops
# Each plain flop of the ECO netlist becomes its scan twin of the same
# drive and flavor under its own name, as the base's scan swap does.
set new_insts {}
set new_flops {}
foreach name $new_registers {
  set eco_inst [dict get $eco_elements $name]
  regsub {^DFFHQN} [[$eco_inst getMaster] getName] SDFH twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for new register $name"
  }
  set inst [odb::dbInst_create $block $twin [$eco_inst getName]]
  set eco_net [[$eco_inst findITerm QN] getNet]
  if {$eco_net ne "NULL"} {
    set net [odb::dbNet_create $block "eco_[$eco_net getName]"]
    [$inst findITerm QN] connect $net
    set ::copied($eco_net) $net
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $eco_inst]
}

# Write the cones behind pairs of nets as two Verilog modules
# Leaves become inputs named by their register, macro pin or port, so that
# both modules get the same ports. Each pair becomes one output of each
# module, the base side inverted where the pair says so.
proc cone_body {prefix nets inversions} {
  set names [dict create]
  set order {}
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $names $net]} {
      continue
    }
    dict set names $net "${prefix}[dict size $names]"
    lappend order $net
    lassign [net_driver $net] kind inst
    if {$kind ne "leaf"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend stack [$iterm getNet]
        }
      }
    }
  }
  set lines {}
  foreach net $order {
    set wire [dict get $names $net]
    lappend lines "  wire $wire;"
    lassign [net_driver $net] kind inst pin inverted
    if {$kind eq "leaf"} {
      set key $pin
      if {$key eq ""} {
        lappend lines "  assign $wire = 1'b0;"
        continue
      }
      if {![dict exists $::cone_ports $key]} {
        dict set ::cone_ports $key "leaf[dict size $::cone_ports]"
      }
      lappend lines "  assign $wire = [expr {$inverted ? {~} : {}}][dict get $::cone_ports $key];"
      continue
    }
    set connections [list ".$pin\($wire\)"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
        set value [expr {$input eq "NULL" ? "1'b0" : [dict get $names $input]}]
        lappend connections ".[[$iterm getMTerm] getName]($value)"
      }
    }
    lappend lines "  [[$inst getMaster] getName] cell_$wire ([join $connections {, }]);"
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set inverted [lindex $inversions $index]
    lappend lines "  assign end$index = [expr {$inverted ? {~} : {}}][dict get $names [lindex $nets $index]];"
  }
  return $lines
}

# Prove pairs {ECO_NET BASE_NET INVERTED} equal, and give the failed ones
# Yosys matches the two modules' outputs and proves each pair by SAT on the
# cells' Liberty functions.
proc prove_pairs {pairs tag} {
  set ::cone_ports [dict create]
  set eco_lines [cone_body e [lmap pair $pairs {lindex $pair 0}] [lmap pair $pairs {expr 0}]]
  set base_lines [cone_body b [lmap pair $pairs {lindex $pair 1}] [lmap pair $pairs {lindex $pair 2}]]
  set ports {}
  foreach port [dict values $::cone_ports] {
    lappend ports "input $port"
  }
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    lappend ports "output end$index"
  }
  set cones $::env(OBJECTS_DIR)/${::revision}_eco_$tag.v
  set stream [open $cones w]
  foreach {module lines} [list eco_cones $eco_lines base_cones $base_lines] {
    puts $stream "module $module ([join $ports {, }]);"
    puts $stream [join $lines "\n"]
    puts $stream "endmodule"
  }
  close $stream
  set script $::env(OBJECTS_DIR)/${::revision}_eco_$tag.ys
  set status $::env(OBJECTS_DIR)/${::revision}_eco_$tag.status
  set stream [open $script w]
  foreach library [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*] {
    puts $stream "read_liberty -ignore_miss_func $library"
  }
  puts $stream "read_verilog $cones"
  puts $stream "hierarchy -check"
  puts $stream "flatten"
  puts $stream "equiv_make eco_cones base_cones equiv"
  puts $stream "hierarchy -top equiv"
  puts $stream "equiv_simple"
  puts $stream "tee -o $status equiv_status"
  close $stream
  set yosys [expr {[info exists ::env(YOSYS_EXE)] ? $::env(YOSYS_EXE) : "yosys"}]
  set ::env(TMPDIR) /tmp
  file delete $status
  if {[catch {exec $yosys -q -l $::env(LOG_DIR)/5_5_${::revision}_eco_$tag.log -s $script} message]} {
    puts $message
    error "Yosys failed on $script"
  }
  set stream [open $status r]
  set text [read $stream]
  close $stream
  if {![regexp {Found (\d+) \$equiv cells} $text]} {
    error "Yosys gave no equivalence status for $script"
  }
  set failed {}
  foreach {-> index} [regexp -all -inline {Unproven \$equiv \S+ \\end(\d+)_gold} $text] {
    lappend failed $index
  }
  return [lsort -integer -unique $failed]
}

# Prove the inputs that the words find equal, under the named instances
# Random words seldom reach a narrow decode, such as one register address
# together with a handshake state, so the registers of the patched modules
# (ECO_PROVE_INSTANCES, instance name prefixes) are compared by proof too.
if {[info exists ::env(ECO_PROVE_INSTANCES)] && $::env(ECO_PROVE_INSTANCES) ne ""} {
  set prove_started [clock seconds]
  set found [dict create]
  foreach entry $changed_pins {
    dict set found [lindex $entry 2] 1
  }
  set pairs {}
  set entries {}
  dict for {name eco_inst} $eco_elements {
    if {![dict exists $twins $name]} {
      continue
    }
    set listed 0
    foreach prefix $::env(ECO_PROVE_INSTANCES) {
      if {[string match "${prefix}*" $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set base_inst [dict get $base_elements [dict get $twins $name]]
    foreach pin [compared_pins $eco_inst] {
      set eco_net [[$eco_inst findITerm $pin] getNet]
      set base_net [[$base_inst findITerm $pin] getNet]
      if {[dict exists $found "$name/$pin"] || $eco_net eq "NULL" || $base_net eq "NULL"} {
        continue
      }
      if {[[[$eco_inst findITerm $pin] getMTerm] getSigType] eq "CLOCK" || $pin in {CLK clk}} {
        continue
      }
      lappend pairs [list $eco_net $base_net 0]
      lappend entries [list [$base_inst findITerm $pin] $eco_net "$name/$pin"]
    }
  }
  set failed [prove_pairs $pairs compare]
  foreach index $failed {
    lappend changed_pins [lindex $entries $index]
  }
  print_names "inputs that the proof finds changed" [lmap index $failed {lindex $entries $index 2}]
  puts "ECO comparison: [llength $pairs] inputs under $::env(ECO_PROVE_INSTANCES) proved, [llength $failed] of them differ, [expr {[clock seconds] - $prove_started}] s"
}

# Find the base pin of the register, macro or port that drives a net of
# the ECO netlist
proc base_leaf_pin {eco_net} {
  set block [ord::get_db_block]
  foreach iterm [$eco_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set eco_inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$eco_inst getMaster] isBlock]} {
      set inst [$block findInst [$eco_inst getName]]
    } else {
      set name [register_name [$eco_inst getName]]
      set inst [expr {[dict exists $::twins $name] ? [dict get $::base_elements [dict get $::twins $name]] : "NULL"}]
    }
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      error "no base register or macro drives [$eco_net getName] of the ECO netlist from its pin $pin"
    }
    return [$inst findITerm $pin]
  }
  foreach bterm [$eco_net getBTerms] {
    set base_bterm [$block findBTerm [$bterm getName]]
    if {$base_bterm ne "NULL" && [$base_bterm getIoType] eq "INPUT"} {
      return $base_bterm
    }
  }
  error "no base pin drives [$eco_net getName] of the ECO netlist"
}

# Plan how each net of the ECO netlist reaches the base
# A net whose word a base net carries is taken from that net, or through
# one inverter from its complement, once Yosys has proved the match. Ties
# are copied, so that every new tie sits beside its loads. A constant from
# logic is copied as logic, because the patterns alone do not prove it
# constant. A buffer of the ECO netlist is looked through.
proc plan_net {eco_net} {
  if {[info exists ::plan($eco_net)] || [info exists ::copied($eco_net)]} {
    return
  }
  set word [net_word eco $eco_net]
  lassign [net_driver $eco_net] kind eco_inst pin
  if {$kind eq "leaf"} {
    set ::plan($eco_net) [list pin [base_leaf_pin $eco_net]]
    return
  }
  if {$kind ne "tie" && $word != 0 && $word != $::mask} {
    foreach how {reuse invert} target [list $word [expr {~$word & $::mask}]] {
      foreach net [base_nets_with_word $target] {
        if {![info exists ::rejected($eco_net,$net)]} {
          set ::plan($eco_net) [list $how $net]
          return
        }
      }
    }
  }
  if {$kind eq "gate"} {
    set arguments [lindex [dict get [master_function [[$eco_inst getMaster] getName]] $pin] 1]
    if {[llength $arguments] == 1} {
      set input [[$eco_inst findITerm [lindex $arguments 0]] getNet]
      if {$input ne "NULL" && [net_word eco $input] == $word} {
        set ::plan($eco_net) [list through $input]
        plan_net $input
        return
      }
    }
  }
  set ::plan($eco_net) [list copy]
  foreach eco_iterm [$eco_inst getITerms] {
    if {[$eco_iterm isInputSignal] && [$eco_iterm getNet] ne "NULL"} {
      plan_net [$eco_iterm getNet]
    }
  }
}

# Plan the cones of the changed inputs and the new flops' data
# A match that Yosys does not prove is dropped, and the plan is made again,
# copying deeper where it was, until every match in it is proved.
set plan_started [clock seconds]
set plan_roots [lmap entry $changed_pins {lindex $entry 1}]
foreach entry $new_flops {
  lappend plan_roots [[[lindex $entry 1] findITerm D] getNet]
}
for {set round 0} {1} {incr round} {
  array unset ::plan
  foreach eco_net $plan_roots {
    plan_net $eco_net
  }
  set pairs {}
  foreach {eco_net decision} [array get ::plan] {
    lassign $decision how base_net
    if {$how in {reuse invert} && ![info exists ::proven($eco_net,$base_net)]} {
      lappend pairs [list $eco_net $base_net [expr {$how eq "invert"}]]
    }
  }
  if {[llength $pairs] == 0} {
    break
  }
  set failed [prove_pairs $pairs matches_$round]
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    lassign [lindex $pairs $index] eco_net base_net
    if {$index in $failed} {
      set ::rejected($eco_net,$base_net) 1
    } else {
      set ::proven($eco_net,$base_net) 1
    }
  }
  puts "ECO plan: round $round, [expr {[llength $pairs] - [llength $failed]}] matches proved, [llength $failed] dropped"
  if {[llength $failed] == 0} {
    break
  }
}
set reused 0
foreach {eco_net decision} [array get ::plan] {
  if {[lindex $decision 0] in {reuse invert pin}} {
    incr reused
  }
}
puts "ECO plan: $reused base nets reused, [array size ::rejected] matches dropped, [expr {[clock seconds] - $plan_started}] s"

# Copy a net of the ECO netlist into the base as planned
proc copy_net {eco_net} {
  if {[info exists ::copied($eco_net)]} {
    return $::copied($eco_net)
  }
  set block [ord::get_db_block]
  lassign $::plan($eco_net) how other
  switch $how {
    reuse {
      set net $other
    }
    pin {
      # Take a register's, macro's or port's own net
      if {[string match *dbBTerm* $other]} {
        set net [$other getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
      } else {
        set net [$other getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "eco_[$eco_net getName]"]
          $other connect $net
        }
      }
    }
    invert {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::inverter_master] "eco_inv_[incr ::inverter_count]"]
      set net [odb::dbNet_create $block "eco_inv_${::inverter_count}_net"]
      [$inverter findITerm A] connect $other
      [$inverter findITerm Y] connect $net
      lappend ::new_insts $inverter
    }
    through {
      set net [copy_net $other]
    }
    copy {
      lassign [net_driver $eco_net] kind eco_inst pin
      set inst [$block findInst "eco_[$eco_inst getName]"]
      if {$inst eq "NULL"} {
        set master [[ord::get_db] findMaster [[$eco_inst getMaster] getName]]
        set inst [odb::dbInst_create $block $master "eco_[$eco_inst getName]"]
        lappend ::new_insts $inst
      }
      set net [odb::dbNet_create $block "eco_[$eco_net getName]"]
      [$inst findITerm $pin] connect $net
      set ::copied($eco_net) $net
      foreach eco_iterm [$eco_inst getITerms] {
        if {[$eco_iterm isInputSignal] && [$eco_iterm getNet] ne "NULL"} {
          set input [copy_net [$eco_iterm getNet]]
          [$inst findITerm [[$eco_iterm getMTerm] getName]] connect $input
        }
      }
    }
  }
  set ::copied($eco_net) $net
  return $net
}

# Copy the cones and rewire the changed inputs
set ::inverter_count 0
set ::inverter_master INVx1_ASAP7_75t_R
set ::new_insts $new_insts
set old_nets {}
set changed_nets [dict create]
foreach entry $changed_pins {
  lassign $entry target eco_net label
  set net [copy_net $eco_net]
  if {[string match *dbBTerm* $target]} {
    # Drive a changed output port through its own buffer
    set old [$target getNet]
    set buffer ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} {
      error "output port $label has no port buffer to rewire"
    }
    set target [$buffer findITerm A]
  }
  set old [$target getNet]
  if {$old ne "NULL"} {
    $target disconnect
    lappend old_nets $old
    dict set changed_nets [$old getName] $old
  }
  $target connect $net
}
foreach entry $new_flops {
  lassign $entry inst eco_inst
  [$inst findITerm D] connect [copy_net [[$eco_inst findITerm D] getNet]]
}
set ::new_insts [lsort -unique $::new_insts]
set kinds [dict create]
foreach inst $::new_insts {
  regsub {_ASAP7_.*$} [[$inst getMaster] getName] {} kind
  dict incr kinds $kind
}
puts "ECO copy: [llength $::new_insts] cells added ($::inverter_count inverters)"
puts "ECO copy: [join [lmap {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] {list $kind $count}] {, }]"

# Sweep the logic that the rewired inputs left without loads
set removed 0
set destroyed_nets [dict create]
set work $old_nets
while {[llength $work] > 0} {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if {[dict exists $destroyed_nets $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver eq ""} {
    dict unset changed_nets [$net getName]
    dict set destroyed_nets $net 1
    odb::dbNet_destroy $net
    continue
  }
  set function [master_function [[$driver getMaster] getName]]
  if {$function eq "leaf" || [$driver isDoNotTouch]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          set live 1
        }
      }
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isInputSignal] && ![$other isSpecial]} {
      lappend work $other
      dict set changed_nets [$other getName] $other
    }
  }
  odb::dbInst_destroy $driver
  incr removed
  dict unset changed_nets [$net getName]
  dict set destroyed_nets $net 1
  odb::dbNet_destroy $net
}
puts "ECO sweep: $removed cells removed"

# Prove the patched inputs equal to the ECO netlist's
# Both cones run from each changed input back to registers, macros and
# ports, so that the copy and the sweep are checked as well as the matches.
set proof_started [clock seconds]
set pairs {}
set labels {}
foreach entry $changed_pins {
  lassign $entry target eco_net label
  lappend pairs [list $eco_net [$target getNet] 0]
  lappend labels $label
}
foreach entry $new_flops {
  lassign $entry inst eco_inst
  lappend pairs [list [[$eco_inst findITerm D] getNet] [[$inst findITerm D] getNet] 0]
  lappend labels "[register_name [$inst getName]]/D"
}
set failed [prove_pairs $pairs inputs]
foreach index $failed {
  puts "ECO proof: [lindex $labels $index] differs from the ECO netlist"
}
if {[llength $failed] > 0} {
  error "[llength $failed] patched inputs differ from the ECO netlist"
}
puts "ECO proof: [llength $pairs] patched inputs equal the ECO netlist's, [dict size $::cone_ports] leaves, [expr {[clock seconds] - $proof_started}] s"

# Place each new cell at the mean of what it connects to
# Base cells and ports are fixed, and new cells follow each other over
# repeated passes. On a net with many pins only its driver counts.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set new_set [dict create]
foreach inst $::new_insts {
  dict set new_set $inst 1
}
set neighbours [dict create]
foreach inst $::new_insts {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $others] > 16} {
      set drivers {}
      foreach other $others {
        if {[$other isOutputSignal]} {
          lappend drivers $other
        }
      }
      set others $drivers
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {[dict exists $new_set $other_inst]} {
        lappend moving $other_inst
      } elseif {[$other_inst isPlaced]} {
        lappend fixed [cell_centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set neighbours $inst [list $fixed $moving]
}
set places [dict create]
for {set pass 0} {$pass < 60} {incr pass} {
  foreach inst $::new_insts {
    lassign [dict get $neighbours $inst] fixed moving
    set points $fixed
    foreach other $moving {
      if {[dict exists $places $other]} {
        lappend points [dict get $places $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set places $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}
set core [$block getCoreArea]
foreach inst $::new_insts {
  if {![dict exists $places $inst]} {
    error "new cell [$inst getName] connects to nothing placed"
  }
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min(round($x - [$master getWidth] / 2.0), [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min(round($y - [$master getHeight] / 2.0), [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new and resized cells only
# Every other cell is locked, so only new and resized cells move, and their
# neighbours' wires stay as routed.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells

# Join each new flop to the clock leaf and scan chain of its nearest twin
# The nearest base scan flop whose clock pin carries the same word (the
# same clock and the same gate) lends its clock leaf and scan enable, and
# the new flop enters the chain just ahead of it.
# Connect a pin to a net that may be dont_touch, as the scan enable tree is
proc connect_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

set scan_flops {}
set chain_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $new_set $inst]} {
    set scan_in [[$inst findITerm SI] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$scan_in ne "NULL" && $clock ne "NULL"} {
      lappend scan_flops [list $inst {*}[cell_centre $inst] [net_word base $clock]]
    }
  }
}
foreach entry $new_flops {
  lassign $entry inst eco_inst
  set clock_word [net_word eco [[$eco_inst findITerm CLK] getNet]]
  lassign [cell_centre $inst] x y
  set nearest ""
  set best 0
  foreach candidate $scan_flops {
    lassign $candidate other other_x other_y other_word
    if {$other_word != $clock_word} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no base scan flop shares the clock of [$inst getName]"
  }
  set clock_net [[$nearest findITerm CLK] getNet]
  set enable_net [[$nearest findITerm SE] getNet]
  set scan_net [[$nearest findITerm SI] getNet]
  set output_net [[$inst findITerm QN] getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "[$inst getName].scan_qn"]
    [$inst findITerm QN] connect $output_net
  }
  connect_pin [$inst findITerm CLK] $clock_net
  connect_pin [$inst findITerm SE] $enable_net
  connect_pin [$inst findITerm SI] $scan_net
  [$nearest findITerm SI] disconnect
  connect_pin [$nearest findITerm SI] $output_net
  lappend chain_pins "[$nearest getName]/SI"
  foreach net [list $clock_net $enable_net $scan_net $output_net] {
    dict set changed_nets [$net getName] $net
  }
  puts [format "ECO flop %s: clock leaf %s, ahead of %s in its chain, %.1f um away" [$inst getName] \
    [$clock_net getName] [$nearest getName] [expr {$best / double([$block getDefUnits])}]]
}

# Route the edited nets globally
# The repair keeps its own incremental route, and its estimates need a
# global route for every net, the new ones too.
global_route -end_incremental
estimate_parasitics -global_routing

# Repair the paths of the change only
# Base nets that no new cell touches are dont_touch, so that the base keeps
# its wiring. Endpoints that the change does not reach and that already
# miss their margin get a false path for the repair, so that it does not
# work on the base's own paths. A dont_touch cell would stop the repair's
# buffering (RSZ-3006), so base cells stay free, and a base cell that the
# repair resizes is counted.
set held {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    set fed 0
    foreach iterm [$net getITerms] {
      if {![dict exists $before [[$iterm getInst] getName]]} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
set sources {}
foreach inst $::new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sources [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
dict for {name net} $changed_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend sources [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set sources [lsearch -all -inline -not -exact $sources {}]
set reached [dict create]
foreach pin [get_fanout -from $sources -flat -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
proc base_misses {kind margin reached} {
  set ends {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  return [lsort -unique $ends]
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_ends [base_misses max $setup_margin $reached]
set hold_ends [base_misses min $hold_margin $reached]
puts "ECO repair: [dict size $reached] endpoints reached by the change; [llength $setup_ends] base endpoints under the setup margin and [llength $hold_ends] under the hold margin are left out"
if {[llength $setup_ends] > 0} {
  set_false_path -setup -to $setup_ends
}
if {[llength $hold_ends] > 0} {
  set_false_path -hold -to $hold_ends
}
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
if {[llength $setup_ends] > 0} {
  unset_path_exceptions -setup -to $setup_ends
}
if {[llength $hold_ends] > 0} {
  unset_path_exceptions -hold -to $hold_ends
}
foreach net $held {
  $net setDoNotTouch 0
}
global_route -start_incremental
legalize_new_cells
global_route -end_incremental

# Count what the change touched and collect its nets
set changed_insts {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    if {[regexp {^(FILLER|DECAP)} [lindex $now 0]]} {
      continue
    }
    incr added
  } elseif {[dict get $before $name] ne $now} {
    if {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      incr resized
    }
    if {[lrange [dict get $before $name] 1 2] ne [lrange $now 1 2]} {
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
puts "ECO cells: $added added, $removed removed, $resized resized, $moved moved, [dict size $changed_nets] nets rerouted"
puts "ECO cells added or moved: [expr {$added + $moved}] of at most 400"
if {$added + $moved > 400} {
  error "the change adds or moves more than 400 cells"
}

# Route the changed nets again
# A new cell can take the access points of its neighbours' pins, and the
# router then stops with DRT-1231 on a net it kept, so the wires of every
# cell within 1 um of a changed cell are taken up as well. A route that
# stops on a pin's access is tried again as flow/eco_route.tcl describes.
proc neighbour_nets {insts reach} {
  set block [ord::get_db_block]
  set row [expr {int(0.27 * [$block getDefUnits])}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend bins [expr {[[$inst getBBox] yMin] / $row}] $inst
  }
  set nets [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set low [expr {[$box xMin] - $reach}]
    set high [expr {[$box xMax] + $reach}]
    for {set bin [expr {([$box yMin] - $reach) / $row}]} {$bin <= ([$box yMax] + $reach) / $row} {incr bin} {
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
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}
set changed_nets [dict merge $changed_nets [neighbour_nets $changed_insts [expr {int(1.0 * [$block getDefUnits])}]]]
set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO wires destroyed: $destroyed"

# Time the changed paths on the global routes
estimate_parasitics -global_routing
set endpoints {}
foreach entry $changed_pins {
  set target [lindex $entry 0]
  if {[string match *dbITerm* $target]} {
    lappend endpoints "[[$target getInst] getName]/[[$target getMTerm] getName]"
  }
}
foreach entry $new_flops {
  set name [[lindex $entry 0] getName]
  lappend endpoints $name/D $name/SI
}
lappend endpoints {*}$chain_pins
set endpoint_pins {}
foreach name $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no timing pin $name"
  }
  lappend endpoint_pins $pin
}
report_checks -to $endpoint_pins -path_delay max -group_path_count 3 -format end -digits 1
report_checks -to $endpoint_pins -path_delay min -group_path_count 3 -format end -digits 1
report_checks -to $endpoint_pins -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_loops after

if {[info exists ::env(ECO_DETAILED_ROUTE)] && !$::env(ECO_DETAILED_ROUTE)} {
  # Stop at the global route, for a trial on a database that is not routed
  puts "ECO: detailed routing skipped, [expr {[clock seconds] - $started}] s"
  write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Hand the patched database to the route
# flow/route_session.tcl routes it in a session of its own; the Makefile
# routes the changed nets first and, if that stops, the whole block.
write_db $::env(RESULTS_DIR)/${eco_stem}_placed.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/${eco_stem}_placed.sdc
puts "ECO: patched and placed in [expr {[clock seconds] - $started}] s"
