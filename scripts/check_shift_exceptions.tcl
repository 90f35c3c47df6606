# Proof of the shift mode's hold exceptions on scan flop D pins
#
# The shift-mode constraints drop the hold check on the D pins of the
# register file's and the register port's flops (section "Functional inputs
# behind the register port"). This script proves, on a database, that no
# such exception can hide a shift-mode capture:
#
#   1. the constraints hold scan_en at 1 (set_case_analysis);
#   2. every excepted D pin belongs to a scan flop whose Liberty next_state,
#      with SE at 1, does not depend on D (checked for every value of the
#      other inputs, and seen to depend on D with SE at 0);
#   3. that flop's SE pin is driven from the port scan_en through buffers and
#      an even number of inverters only, so that it is 1 whenever scan_en is.
#
# The exceptions are read back from the timer (write_sdc) after the
# constraints are read, so the script judges the exceptions as the timer
# holds them, not as the constraint file spells them. Every exception is
# listed. An exception that ends on pins other than scan flop D pins fails,
# and so does any form the script does not know. Exceptions that end on the
# synchronizer first stages (plain flops named meta, outside the chains), or
# that start at a reset port or a clock and end at a clock, are listed as
# outside this proof: they lie between two clocks or start at an
# asynchronous pin, and their reasons are in the constraint file.
#
# Environment: SHIFT_PROOF_ODB (database), SHIFT_PROOF_SDC (constraints, one
# file or several separated by spaces, read in order), SHIFT_PROOF_BREAK_SE
# (test only: when 1, the SE pin of the first excepted flop is moved to the
# net of another flop's output before the proof, which must then fail).
# Output lines start with SHIFTPROOF; the exit status is 1 on any failure.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set seq_libs {}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend seq_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x28.lib

set failures 0
proc fail {message} {
  global failures
  puts "SHIFTPROOF FAIL: $message"
  incr failures
}

read_db $::env(SHIFT_PROOF_ODB)
set block [ord::get_db_block]

# Test only: give the first register file flop's SE another flop's output
if {[info exists ::env(SHIFT_PROOF_BREAK_SE)] && $::env(SHIFT_PROOF_BREAK_SE) eq "1"} {
  set victim ""
  set donor ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {$victim eq "" && [string match {u_regs.*} [$inst getName]]} {
      set victim $inst
    } elseif {$donor eq "" && ![string match {u_regs.*} [$inst getName]]} {
      set donor $inst
    }
  }
  # The scan enable tree's nets are marked dont-touch after placement
  set se [$victim findITerm SE]
  set donor_net [[$donor findITerm QN] getNet]
  [$se getNet] setDoNotTouch 0
  $donor_net setDoNotTouch 0
  $se disconnect
  $se connect $donor_net
  puts "SHIFTPROOF test: SE of [$victim getName] moved to the output net of [$donor getName]"
}

foreach sdc $::env(SHIFT_PROOF_SDC) {
  read_sdc $sdc
}

# Read the exceptions back from the timer
set written [file join [pwd] [format "shift_proof_%d.sdc" [pid]]]
if {[info exists ::env(SHIFT_PROOF_WORK)]} {
  set written [file join $::env(SHIFT_PROOF_WORK) written.sdc]
}
write_sdc -no_timestamp $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream

# Evaluate each written command in an interpreter that only records it.
# Each object query returns handles (@N), one per name, so that no name is
# parsed as a list, and the exceptions' arguments are flattened to handles.
set recorder [interp create]
$recorder eval {
  set ::commands {}
  set ::objects {}
  foreach kind {pins cells clocks ports nets} {
    proc get_$kind {args} [format {
      set handle "@[llength $::objects]"
      lappend ::objects [list %s [lindex $args end]]
      return $handle
    } $kind]
  }
  foreach command {set_false_path set_multicycle_path set_case_analysis} {
    proc $command {args} [format {lappend ::commands [list %s $args]} $command]
  }
  proc unknown {args} { return "" }
}
set case_scan_en 0
set exceptions {}
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {![regexp {^(set_false_path|set_multicycle_path|set_case_analysis)\s} $line]} {
    continue
  }
  if {[catch {$recorder eval $line} message]} {
    fail "could not read the written command: $line ($message)"
  }
}
set objects [$recorder eval {set ::objects}]

# Objects behind an argument: a handle, or lists of handles at any depth
proc objects_of {value} {
  global objects
  if {[regexp {^@(\d+)$} $value -> n]} {
    return [list [lindex $objects $n]]
  }
  set found {}
  foreach element $value {
    if {$element eq $value} {
      error "not an object: $value"
    }
    lappend found {*}[objects_of $element]
  }
  return $found
}

foreach entry [$recorder eval {set ::commands}] {
  lassign $entry command arguments
  if {$command eq "set_case_analysis"} {
    lassign $arguments value handles
    foreach object [objects_of $handles] {
      if {$object eq {ports scan_en} && $value eq "1"} {
        set case_scan_en 1
      }
    }
  } else {
    lappend exceptions [list $command $arguments]
  }
}
interp delete $recorder
if {!$case_scan_en} {
  fail "the constraints do not hold scan_en at 1"
} else {
  puts "SHIFTPROOF case: scan_en held at 1"
}

# Liberty next_state of each scan flop, from the libraries' text
proc next_state_of {master} {
  global seq_libs next_states
  if {[info exists next_states($master)]} {
    return $next_states($master)
  }
  set found ""
  foreach lib $seq_libs {
    set stream [open $lib]
    set in_cell 0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set in_cell [expr {$cell eq $master}]
      } elseif {$in_cell && [regexp {next_state\s*:\s*"([^"]+)"} $line -> expression]} {
        set found $expression
        break
      }
    }
    close $stream
    if {$found ne ""} {
      break
    }
  }
  set next_states($master) $found
  return $found
}

# Value of a Liberty expression (!, *, +, ^, parentheses) for given pins
proc liberty_value {expression values} {
  set tcl_expression $expression
  set tcl_expression [string map {"*" " && " "+" " || " "^" " ^ "} $tcl_expression]
  foreach {pin value} $values {
    regsub -all "\\m${pin}\\M" $tcl_expression $value tcl_expression
  }
  if {[regexp {[A-Za-z_]} $tcl_expression]} {
    error "unknown pin in '$expression'"
  }
  return [expr "($tcl_expression) ? 1 : 0"]
}

# With SE at 1, the next state must not depend on D; with SE at 0 it must,
# or the expression was not read as meant
proc d_free_under_se {expression} {
  set free 1
  set depends 0
  foreach si {0 1} {
    if {[liberty_value $expression [list D 0 SI $si SE 1]] != [liberty_value $expression [list D 1 SI $si SE 1]]} {
      set free 0
    }
    if {[liberty_value $expression [list D 0 SI $si SE 0]] != [liberty_value $expression [list D 1 SI $si SE 0]]} {
      set depends 1
    }
  }
  return [expr {$free && $depends}]
}

# Walk from an SE pin back to the port through buffers and inverters
proc se_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0 ? "ok" : "inverted"}]
      }
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers on [$net getName]"
    }
    set driver [lindex $drivers 0]
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB*x* $master]} {
    } elseif {[string match INV* $master]} {
      incr inversions
    } else {
      return "driven by $master [[$driver getInst] getName]"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "no port within 64 stages"
}

# A synchronizer first stage: a plain flop (no SE) named meta, which the
# scan swap leaves out of the chains (synthesis may add a suffix from $)
proc is_first_stage {inst} {
  return [expr {[string match DFFHQN* [[$inst getMaster] getName]] \
    && [regexp {(^|\.)meta(\\?\[\d+\\?\])?(\$.*)?$} [$inst getName]]}]
}

set proven 0
set outside 0
set index 0
foreach exception $exceptions {
  lassign $exception command arguments
  incr index
  set from {}
  set to {}
  set through {}
  set flags {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    switch -- $argument {
      -from { set from [objects_of [lindex $arguments [incr i]]] }
      -to { set to [objects_of [lindex $arguments [incr i]]] }
      -through { lappend through [lindex $arguments [incr i]] }
      default { lappend flags $argument }
    }
  }
  set summary "$command [join $flags { }]"
  set kinds_from [lsort -unique [lmap object $from {lindex $object 0}]]
  set kinds_to [lsort -unique [lmap object $to {lindex $object 0}]]
  if {[llength $through] > 0 || $command ne "set_false_path" || $flags ne "-hold"} {
    fail "exception $index ($summary) has a form this proof does not cover"
    continue
  }
  if {[llength $to] > 0 && [llength [lmap kind $kinds_to {expr {$kind in {pins cells} ? [continue] : $kind}}]] == 0} {
    # The timer merges exceptions of one start into one, so an exception can
    # end on D pins and on synchronizer cells at once: judge each end
    set pins_ok 0
    set pins 0
    set stages 0
    foreach object $to {
      lassign $object kind name
      if {$kind eq "cells"} {
        set cells [get_cells $name]
        if {[llength $cells] != 1 || ![is_first_stage [sta::sta_to_db_inst $cells]]} {
          fail "exception $index ends on cell $name, which is not a plain synchronizer first stage"
        } else {
          incr stages
        }
        continue
      }
      incr pins
      set pin [get_pins $name]
      if {[llength $pin] != 1 || [get_property $pin lib_pin_name] ne "D"} {
        fail "exception $index ends on $name, which is not a D pin"
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || $inst eq ""} {
        fail "exception $index: no instance for $name"
        continue
      }
      set master [[$inst getMaster] getName]
      if {[is_first_stage $inst]} {
        # The register file's D pins include its synchronizer's first stage
        incr stages
        continue
      }
      set expression [next_state_of $master]
      if {$expression eq ""} {
        fail "exception $index ends on $name of $master, which has no next_state"
        continue
      }
      if {[catch {d_free_under_se $expression} free] || !$free} {
        fail "exception $index ends on $name of $master, whose next state '$expression' depends on D with SE at 1"
        continue
      }
      set se [$inst findITerm SE]
      if {$se eq "NULL"} {
        fail "exception $index ends on $name of $master, which has no SE pin"
        continue
      }
      set source [se_source $se]
      if {$source ne "ok"} {
        fail "exception $index ends on $name, whose SE is not scan_en: $source"
        continue
      }
      incr pins_ok
    }
    incr proven $pins_ok
    if {$stages > 0} {
      incr outside
    }
    puts "SHIFTPROOF exception $index ($summary -from [join [lmap o $from {join $o :}] { }]): $pins_ok of $pins D pins proven; $stages synchronizer first stages, between the clocks, outside the proof"
  } elseif {$to eq "" && $kinds_from eq "ports"} {
    set names [lmap object $from {lindex $object 1}]
    if {[llength [lmap name $names {expr {$name in {rst_n reg_rst_n} ? [continue] : $name}}]] > 0} {
      fail "exception $index starts at ports $names, which are not reset pins"
    } else {
      incr outside
      puts "SHIFTPROOF exception $index ($summary): outside the proof, from the asynchronous reset pin $names"
    }
  } elseif {$kinds_from eq "clocks" && $kinds_to eq "clocks"} {
    set names_from [lmap object $from {lindex $object 1}]
    set names_to [lmap object $to {lindex $object 1}]
    if {$names_from eq $names_to} {
      fail "exception $index lies inside clock $names_from"
    } else {
      incr outside
      puts "SHIFTPROOF exception $index ($summary): outside the proof, from clock $names_from to clock $names_to"
    }
  } else {
    fail "exception $index ($summary) ends on [join $kinds_to /], which this proof does not cover"
  }
}
if {[llength $exceptions] == 0} {
  fail "no exception read back from the timer"
}
file delete $written
puts "SHIFTPROOF summary: [llength $exceptions] exceptions, $proven D pins proven, $outside outside the proof, $failures failures"
exit [expr {$failures > 0 ? 1 : 0}]
