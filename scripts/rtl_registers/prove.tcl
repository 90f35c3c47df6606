# Next-state proof of the registers that the rtl check reports

yosys -import

set netlist $::env(RTL_REGISTERS_NETLIST)
set out $::env(RTL_REGISTERS_OUT)
set mutate [expr {[info exists ::env(RTL_REGISTERS_MUTATE)] && $::env(RTL_REGISTERS_MUTATE)}]
set timeout [expr {[info exists ::env(RTL_REGISTERS_TIMEOUT)] ? $::env(RTL_REGISTERS_TIMEOUT) : 120}]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc report {text} {
  puts "check_rtl_registers: $text"
  flush stdout
}

# Quote a name for a selection pattern
proc pattern {name} {
  return [string map {\[ \\\[ \] \\\] * \\* ? \\?} $name]
}

# Unite several selection patterns
proc union {patterns} {
  set stack [lrange $patterns 0 0]
  foreach item [lrange $patterns 1 end] {
    lappend stack $item %u
  }
  return $stack
}

# Strip the bit index from a register bit's name
proc word_of {name} {
  if {[regexp {^(.*)\[\d+\]$} $name -> word]} {
    return $word
  }
  return $name
}

# Registers under proof, by group
# These are the bits that the rtl check reports as differing: the solver
# multiplier's partial products (part[4][14:16] and [18] are copies of the
# sign, which synthesis keeps once as part[4][17]), the top product bit and
# the top bit of each filter pair sum.
set groups {}
for {set slice 0} {$slice < 4} {incr slice} {
  set bits {}
  for {set bit 0} {$bit < 19} {incr bit} {
    lappend bits "u_solver.u_multiplier.part\[$slice\]\[$bit\]"
  }
  lappend groups "u_solver.u_multiplier.part\[$slice\]" $bits
}
set bits {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 17} {
  lappend bits "u_solver.u_multiplier.part\[4\]\[$bit\]"
}
lappend groups "u_solver.u_multiplier.part\[4\]" $bits
lappend groups "u_solver.u_multiplier.product\[30\]" [list "u_solver.u_multiplier.product\[30\]"]
for {set pair 0} {$pair < 6} {incr pair} {
  set name "u_filter.pair_sum\[$pair\]\[24\]"
  lappend groups $name [list $name]
}

# Registers that synthesis reads as one
# Each pair has the same next state in the RTL and the same clock, so the
# two agree from their first load on. The top partial product is 0 or -a,
# so its bits 14 to 18 are all copies of its sign.
set merged {
  u_solver.select_a[3] u_solver.select_b[3]
  u_solver.select_a[4] u_solver.select_b[4]
  u_solver.select_a[5] u_solver.select_b[5]
  u_solver.twiddle_sin[0] u_solver.twiddle_minus_sin[0]
  u_solver.u_multiplier.part[4][14] u_solver.u_multiplier.part[4][17]
  u_solver.u_multiplier.part[4][15] u_solver.u_multiplier.part[4][17]
  u_solver.u_multiplier.part[4][16] u_solver.u_multiplier.part[4][17]
  u_solver.u_multiplier.part[4][18] u_solver.u_multiplier.part[4][17]
}

# Registers that always load a constant
# Synthesis drops their flip-flops, and each holds its constant from its
# first load on. The sine table holds no negative value, so the sign of
# twiddle_sin is 0. The sign handling of the Booth rows makes some
# carry-save bits of every filter lane constant.
set constants {u_solver.twiddle_sin[13] 0}
for {set lane 0} {$lane < 12} {incr lane} {
  set prefix "u_filter.gen_lane\[$lane\].u_lane"
  lappend constants "$prefix.product_sum\[23\]" 1 "$prefix.product_sum\[24\]" 1
  lappend constants "$prefix.product_carry\[0\]" 0 "$prefix.product_carry\[2\]" 0
  lappend constants "$prefix.product_carry\[24\]" 0
}

# Read the RTL with the flow's front end
# Clock gates and memories stay as cells without a model, so that the logic
# that feeds them is kept.
report "reading the RTL"
read_liberty -lib $platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty -lib $platform/fakeram7_64x28.lib
read_liberty -lib $platform/fakeram_256x64.lib
# The ECO revision's design file names its patched copy of the RTL
set design_file [expr {[info exists ::env(RTL_REGISTERS_DESIGN)] ? $::env(RTL_REGISTERS_DESIGN) : "design.json"}]
set design [open $design_file]
set files {}
foreach {quoted file} [regexp -all -inline {"([^"]*\.sv)"} [read $design]] {
  if {[regexp {(^|/)rtl/[A-Za-z0-9_]+\.sv$} $file]} {
    lappend files $file
  }
}
close $design
if {[llength $files] == 0} {
  report "FAIL  no RTL file named in $design_file"
  exit 1
}
report "reading [llength $files] RTL files of $design_file"
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top japura_eq {*}$files
hierarchy -top japura_eq
scratchpad -set flatten.separator .
yosys proc
flatten
memory_collect
memory_map
opt_expr
opt_clean
dffunmap
yosys rename japura_eq japura_eq_rtl

# Check that every merged pair shares its clock
proc clock_of {name} {
  set word [word_of $name]
  set found [tee -q -s result.string select -list "japura_eq_rtl/w:[pattern $word]" %ci1:+\$dff\[Q\] %ci1:+\[CLK\] w:* %i]
  set clocks [lsearch -all -inline -not -exact [split [string trim $found] "\n"] "japura_eq_rtl/$word"]
  return $clocks
}
set clocks_agree 1
foreach {first second} $merged {
  set first_clock [clock_of $first]
  set second_clock [clock_of $second]
  if {[llength $first_clock] != 1 || $first_clock ne $second_clock} {
    report "FAIL  $first and $second are clocked by '$first_clock' and '$second_clock'"
    set clocks_agree 0
  }
}

# Keep the RTL cones of all registers under proof
set roots {}
foreach {group bits} $groups {
  foreach bit $bits {
    dict set roots [word_of $bit] 1
  }
}
foreach {first second} $merged {
  dict set roots [word_of $first] 1
  dict set roots [word_of $second] 1
}
foreach {name value} $constants {
  dict set roots [word_of $name] 1
}
set root_patterns {}
foreach word [dict keys $roots] {
  lappend root_patterns "japura_eq_rtl/w:[pattern $word]"
}
select -set rtl_roots {*}[union $root_patterns] %ci1:+\$dff\[Q\] japura_eq_rtl/t:\$dff %i
select -set rtl_inputs @rtl_roots %ci1:+\$dff\[D\] @rtl_roots %d
select -set rtl_cone @rtl_inputs %ci*:-\$dff,ICGx1_ASAP7_75t_L,fakeram7_64x28,fakeram_256x64
select -set rtl_keep @rtl_cone %ci1 @rtl_roots %u
delete japura_eq_rtl/c:* @rtl_keep %d
report "RTL cones: [lindex [tee -q -s result.string select -count japura_eq_rtl/c:*] 0] cells"

# Read the netlist with the kit's cell functions
# Each flip-flop model holds its inverted state and the true state as two
# flip-flops, which are merged here so that the true state follows the
# stored one.
report "reading $netlist"
foreach vt {L R SL} {
  foreach lib [glob $platform/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_${vt}VT_SS_nldm_2*.lib.gz \
      $platform/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty -overwrite -ignore_miss_func $lib
  }
}
opt_merge DFF* SDF*
read_verilog $netlist
set pair_file $out/pair.v
set pair [open $pair_file w]
puts $pair "module pair;\n  japura_eq_rtl u_rtl ();\n  japura_eq u_net ();\nendmodule"
close $pair
read_verilog $pair_file
hierarchy -top pair

# Find the netlist flip-flop of each RTL register bit
# Synthesis names a flip-flop after its register bit, followed by a cell
# suffix that starts with a dollar sign.
set flops {}
foreach path [tee -q -s result.string select -list japura_eq/t:DFF* japura_eq/t:SDF*] {
  set instance [string range $path [string length japura_eq/] end]
  set dollar [string first \$ $instance]
  if {$dollar > 0} {
    dict lappend flops [string range $instance 0 [expr {$dollar - 1}]] $instance
  }
}
set targets {}
foreach {group bits} $groups {
  foreach bit $bits {
    if {[dict exists $flops $bit]} {
      lappend targets "japura_eq/[pattern [lindex [dict get $flops $bit] 0]]"
    }
  }
}

# Change one gate of part[0][0] in self-test mode
# The gate that drives the flip-flop's D pin becomes its dual, which the
# proof must catch.
if {$mutate} {
  set duals {NOR2x1 NAND2x1 NAND2x1 NOR2x1 AND2x2 OR2x2 OR2x2 AND2x2 XOR2x2 XNOR2x2 XNOR2x2 XOR2x2
    AO21x1 OA21x2 OA21x2 AO21x1 AOI21x1 OAI21x1 OAI21x1 AOI21x1 BUFx2 INVx2 INVx1 BUFx2}
  set flop [lindex [dict get $flops "u_solver.u_multiplier.part\[0\]\[0\]"] 0]
  set drivers [tee -q -s result.string select -list "japura_eq/[pattern $flop]" %ci1:+\[D\] %ci1:+\[Y\] c:* %i]
  set changed ""
  foreach path [split [string trim $drivers] "\n"] {
    if {$path eq "japura_eq/$flop"} {
      continue
    }
    foreach {from to} $duals {
      foreach vt {L R SL} {
        if {$changed eq "" && [lindex [tee -q -s result.string select -count [pattern $path] t:${from}_ASAP7_75t_$vt %i] 0] == 1} {
          chtype -set ${to}_ASAP7_75t_$vt [pattern $path]
          set changed "$path from ${from}_ASAP7_75t_$vt to ${to}_ASAP7_75t_$vt"
        }
      }
    }
  }
  if {$changed eq ""} {
    report "FAIL  self-test found no gate to change before $flop"
    exit 1
  }
  report "self-test: changed $changed"
}

# Keep the netlist cones of the registers under proof
# A cone ends at flip-flops, latches, clock gates and memories. Scan enable
# and scan input of each flip-flop under proof stay in it.
set inputs [tee -q -s result.string select -list japura_eq/i:*]
select -set net_targets {*}[union $targets]
select -set net_inputs @net_targets %ci1:+\[D,SE,SI\] @net_targets %d
select -set net_cone @net_inputs %ci*:-\[QN,Q,rd_out,GCLK\]
select -set net_keep @net_cone %ci1 @net_targets %u
set leaves [tee -q -s result.string select -list @net_keep @net_cone %d japura_eq/c:* %i]
delete japura_eq/c:* @net_keep %d
report "netlist cones: [lindex [tee -q -s result.string select -count japura_eq/c:*] 0] cells"

# Flatten both into one module
# Cells without a model (clock gates, memories, latches) leave their outputs
# free, so whatever reads them has no partner.
flatten
set free [tee -q -s result.string select -list pair/t:* pair/t:\$* %d pair/t:\$_DLATCH* %u]
if {[string trim $free] ne ""} {
  report "free outputs of [llength [split [string trim $free] "\n"]] cells without a model"
}
delete pair/t:* pair/t:\$* %d pair/t:\$_DLATCH* %u

# Pair the inputs, with scan held off
set rtl_wires {}
foreach path [split [tee -q -s result.string select -list pair/w:u_rtl.*] "\n"] {
  dict set rtl_wires [string range $path [string length pair/u_rtl.] end] 1
}
set inputs_paired {}
foreach path [split [string trim $inputs] "\n"] {
  set port [string range $path [string length japura_eq/] end]
  if {$port eq "scan_en"} {
    lappend inputs_paired -set u_net.scan_en 1'b0
    if {[dict exists $rtl_wires scan_en]} {
      lappend inputs_paired -set u_rtl.scan_en 1'b0
    }
  } elseif {[dict exists $rtl_wires $port]} {
    lappend inputs_paired -set u_net.$port u_rtl.$port
  } else {
    report "input $port has no partner in the RTL"
  }
}

# Pair the registers at the cones' leaves by name
set states_paired {}
set unpaired {}
set paired 0
foreach path [split [string trim $leaves] "\n"] {
  set instance [string range $path [string length japura_eq/] end]
  set dollar [string first \$ $instance]
  set register [string range $instance 0 [expr {$dollar - 1}]]
  if {$dollar > 0 && ([dict exists $rtl_wires $register] || [dict exists $rtl_wires [word_of $register]])} {
    lappend states_paired -set-at 1 u_net.$instance.IQNN u_rtl.$register
    incr paired
  } else {
    lappend unpaired $instance
  }
}
report "cone leaves: $paired netlist registers paired by name, [llength $unpaired] without a partner"
foreach instance $unpaired {
  report "  no partner: $instance"
}

# State the merged registers and constants
set stated {}
set proved {}
foreach {first second} $merged {
  lappend stated -set-at 1 u_rtl.$first u_rtl.$second
  lappend proved -prove u_rtl.$first u_rtl.$second
}
foreach {name value} $constants {
  lappend stated -set-at 1 u_rtl.$name 1'b$value
  lappend proved -prove u_rtl.$name 1'b$value
}

# Prove one step of a two-cycle run
proc step {args} {
  set result [tee -q -s result.string sat -seq 2 -prove-skip 1 -timeout $::timeout {*}$args]
  if {[string match "*SAT proof finished - no model found: SUCCESS!*" $result]} {
    return [list PASS $result]
  }
  if {[string match "*SAT proof finished - model found: FAIL!*" $result]} {
    return [list FAIL $result]
  }
  return [list UNDECIDED $result]
}

# Prove the stated equivalences on the RTL by induction
# Assume all of them in one cycle and prove each in the next.
set started [clock seconds]
lassign [step {*}$stated {*}$proved] verdict result
if {$verdict eq "PASS" && $clocks_agree} {
  report "PASS  stated equivalences: [expr {[llength $merged] / 2}] merged pairs and [expr {[llength $constants] / 2}] constants hold from one cycle to the next ([expr {[clock seconds] - $started}] s)"
  set equivalences_pass 1
} else {
  set log [open $out/stated.txt w]
  puts $log $result
  close $log
  report "FAIL  stated equivalences: $verdict, see $out/stated.txt"
  set equivalences_pass 0
}

# Check that the pairings and stated values leave some state possible
# Contradicting assumptions would prove anything.
set started [clock seconds]
set result [tee -q -s result.string sat -seq 2 -timeout $timeout {*}$inputs_paired {*}$states_paired {*}$stated]
if {[string match "*SAT solving finished - model found:*" $result]} {
  report "PASS  assumptions: the pairings and stated values can all hold at once ([expr {[clock seconds] - $started}] s)"
  set assumptions_pass 1
} else {
  report "FAIL  assumptions: no state meets the pairings and stated values"
  set assumptions_pass 0
}

# Prove each group of registers
set groups_passed 0
set registers_passed 0
set registers_total 0
foreach {group bits} $groups {
  set started [clock seconds]
  set proves {}
  set missing {}
  foreach bit $bits {
    incr registers_total
    if {[dict exists $flops $bit]} {
      lappend proves -prove u_rtl.$bit u_net.[lindex [dict get $flops $bit] 0].IQNN
    } else {
      lappend missing $bit
    }
  }
  if {[llength $missing] > 0} {
    report "FAIL  $group: no netlist flip-flop for [join $missing {, }]"
    continue
  }
  lassign [step {*}$proves {*}$inputs_paired {*}$states_paired {*}$stated] verdict result
  set seconds [expr {[clock seconds] - $started}]
  if {$verdict eq "PASS"} {
    report "PASS  $group: [llength $bits] of [llength $bits] bits equal the RTL ($seconds s)"
    incr groups_passed
    incr registers_passed [llength $bits]
    continue
  }

  # Prove bit by bit to name the ones that differ
  set file $out/[string map {[ _ ] _ . _} $group].txt
  set log [open $file w]
  puts $log $result
  set differing {}
  foreach bit $bits {
    lassign [step -prove u_rtl.$bit u_net.[lindex [dict get $flops $bit] 0].IQNN \
      {*}$inputs_paired {*}$states_paired {*}$stated] bit_verdict bit_result
    if {$bit_verdict eq "PASS"} {
      incr registers_passed
    } else {
      lappend differing "$bit ($bit_verdict)"
      puts $log $bit_result
    }
  }
  close $log
  report "FAIL  $group: $verdict, [llength $differing] of [llength $bits] bits not proved: [join $differing {, }]; see $file"
}

# Sum up
set groups_total [expr {[llength $groups] / 2}]
report "total: $registers_passed of $registers_total registers in $groups_passed of $groups_total groups proved equal to the RTL"
if {$groups_passed == $groups_total && $equivalences_pass && $assumptions_pass} {
  report "RESULT PASS"
} else {
  report "RESULT FAIL"
}
