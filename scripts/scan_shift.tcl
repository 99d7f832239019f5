# -----------------------------------------------------------------------------
# scan_shift.tcl : scan chain lengths and polarity of a netlist
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {CHECK_NETLIST CHECK_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_shift: FAIL $name is not set"
    exit 1
  }
}
set netlist_file $::env(CHECK_NETLIST)
set output_file  $::env(CHECK_OUTPUT)
if {![file readable $netlist_file]} {
  puts "scan_shift: FAIL $netlist_file cannot be read"
  exit 1
}

read_libraries
read_physical
if {[catch {read_verilog $netlist_file; link_design $design_top} message]} {
  puts "scan_shift: FAIL $netlist_file cannot be read: $message"
  exit 1
}

set block  [ord::get_db_block]
set faults 0

proc say {text} {
  puts "scan_shift:   $text"
}

proc fail {message} {
  incr ::faults
  say "FAIL $message"
}

# =============================================================================
# Chain links
# =============================================================================

# Scan loads of a net, seen through repeaters, each with the parity of the
# inverters on its way, so that an odd chain can be expected inverted.
# Functional ports are left out, because an output register next to its pin
# also feeds the next scan flop.
proc scan_loads {net} {
  set loads {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    lassign $current net parity
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set step [string match *__*inv* [[$inst getMaster] getName]]
        lappend pending [list [repeater_output $inst] [expr {$parity ^ $step}]]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst $parity]
      }
    }
  }
  return $loads
}

# Spare flops stand off the chains, with their scan inputs tied, until a
# change takes one into use and stitches it.
set scan_flops 0
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {[is_spare $inst] && [$scan_in getNet] ne "NULL" &&
      [string match "${spare_prefix}*" [[$scan_in getNet] getName]]} {
    continue
  }
  incr scan_flops
}
if {$scan_flops == 0} {
  puts "scan_shift: FAIL no flops in $netlist_file"
  exit 1
}

# =============================================================================
# Chains
# =============================================================================

set plusargs {}
set total 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  set loads  [scan_loads [$scan_in getNet]]
  set length 0
  set parity 0
  set ended  ""
  while {1} {
    set flops {}
    set ports {}
    foreach load $loads {
      lassign $load kind object step
      if {$kind eq "flop"} {
        lappend flops [list $object $step]
      } else {
        lappend ports [list $object $step]
      }
    }
    if {[llength $flops] == 0 && [llength $ports] == 1} {
      lassign [lindex $ports 0] ended step
      set parity [expr {$parity ^ $step}]
      break
    }
    if {[llength $flops] != 1 || [llength $ports] != 0} {
      set ended "a break or fork after $length flops"
      break
    }
    lassign [lindex $flops 0] last step
    set parity [expr {$parity ^ $step}]
    incr length
    if {$length > $scan_flops} {
      set ended "a loop"
      break
    }
    set loads [scan_loads [[$last findITerm Q] getNet]]
  }
  if {$ended ne "scan_out\[$index\]"} {
    fail "chain $index ends in $ended, not at scan_out\[$index\]"
    continue
  }
  say [format "chain %d: %5d flops, %s" $index $length [expr {$parity ? "inverted" : "true"}]]
  lappend plusargs "+chain${index}_length=$length" "+chain${index}_invert=$parity"
  incr total $length
}

# =============================================================================
# Verdict
# =============================================================================

if {$faults > 0} {
  puts "scan_shift: FAIL $faults broken chains in $netlist_file"
  exit 1
}
set file [open $output_file w]
puts $file [join $plusargs \n]
close $file
say "$scan_chain_count chains of $total flops traced in $netlist_file, of $scan_flops flops"
