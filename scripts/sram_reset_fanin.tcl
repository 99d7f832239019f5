# -----------------------------------------------------------------------------
# sram_reset_fanin.tcl : resets of the registers that drive SRAM pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(CHECK_NETLIST)] || ![file readable $::env(CHECK_NETLIST)]} {
  puts "sram_reset_fanin: FAIL no readable netlist (CHECK_NETLIST)"
  exit 1
}
set netlist_file $::env(CHECK_NETLIST)

read_libraries
read_physical
if {[catch {read_verilog $netlist_file; link_design $design_top} message]} {
  puts "sram_reset_fanin: FAIL $netlist_file cannot be read: $message"
  exit 1
}

# func mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set block  [ord::get_db_block]
set faults 0

proc say {text} {
  puts "sram_reset_fanin:   $text"
}

proc fail {message} {
  incr ::faults
  say "FAIL $message"
}

# =============================================================================
# Settings
# =============================================================================

set traced_pins      {csb0 web0 addr0* din0* wmask0*}
set reset_pins       {RESET_B SET_B}
set reset_source     {u_sram_reset.stages\[1\]*}
set mux_masters      {*__mux2_* *__mux2i_*}
set gate_masters     {*__dlclkp_* *__sdlclkp_*}
set clock_port       core_clk

# The survivor port registers may take their inputs from registers on
# core_rst_n in the trellis, the traceback and the inputs of the traceback's
# triggers (enable, symbol flag, FIFO room), because a reset abandons the
# stream whose words are at stake (block specification, section 5.2).
set survivor_macros  {u_survivor_memory.*}
set survivor_sources {u_trellis.* u_traceback.* u_control_registers.enable*
                      u_slot_input.symbol_valid* u_decision_link.fifo_free*}

# =============================================================================
# Reset source of a register
# =============================================================================

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc sim_value {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [sta::pin_sim_logic_value $pin]
}

proc input_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$name is not connected"
  }
  return $iterm
}

proc plain_name {inst} {
  return [string map [list "\\" ""] [$inst getName]]
}

proc has_async_pin {inst} {
  foreach name $::reset_pins {
    if {[$inst findITerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc matches_any {patterns text} {
  foreach pattern $patterns {
    if {[string match $pattern $text]} {
      return 1
    }
  }
  return 0
}

# Follows a reset pin back through buffers, inverters, muxes whose select is
# fixed in func mode and gates whose other inputs are. Gives {sync SOURCE} for
# the clock-edge synchronizer, {tie SOURCE} for an inactive tie-off, else
# {bad SOURCE}.
proc reset_source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list bad "an unconnected net"]
    }
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return [list bad "port $object"]
    }
    if {$kind eq "none"} {
      return [list bad "undriven net [$net getName]"]
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    set output [[$object getMTerm] getName]

    if {[string match $::tie_master $master]} {
      if {$output eq "HI"} {
        return [list tie "tie-off"]
      }
      return [list bad "tie-off held active"]
    }

    if {[[$inst getMaster] isSequential]} {
      if {[string match $::reset_source [plain_name $inst]] && ![has_async_pin $inst]} {
        return [list sync [plain_name $inst]]
      }
      return [list bad "register [plain_name $inst]"]
    }

    if {[is_repeater $inst]} {
      set net [[input_pin $inst A] getNet]
      continue
    }

    set is_mux 0
    foreach pattern $::mux_masters {
      if {[string match $pattern $master]} {
        set is_mux 1
      }
    }
    if {$is_mux} {
      set select [sim_value [input_pin $inst S]]
      if {$select ni {0 1}} {
        return [list bad "mux [$inst getName] with a select not fixed in func mode"]
      }
      set net [[input_pin $inst A$select] getNet]
      continue
    }

    # any other gate passes one input when all the others are constant
    set live {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [sim_value $pin] ni {0 1}} {
        lappend live $pin
      }
    }
    if {[llength $live] != 1} {
      return [list bad "gate [$inst getName] ($master)"]
    }
    set net [[lindex $live 0] getNet]
  }
  return [list bad "a chain of more than 64 cells"]
}

# Follows a clock pin back through buffers and inverters to the clock port
# and gives the clock gates on the way.
proc clock_gates_of {iterm} {
  set gates {}
  set net   [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "reaches an unconnected net"
    }
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      if {$object ne $::clock_port} {
        error "reaches port $object, not $::clock_port"
      }
      return $gates
    }
    if {$kind eq "none"} {
      error "reaches undriven net [$net getName]"
    }
    set inst   [$object getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any $::gate_masters $master]} {
      lappend gates $inst
      set net [[input_pin $inst CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[input_pin $inst A] getNet]
    } else {
      error "reaches [plain_name $inst] ($master), neither a clock gate nor a buffer"
    }
  }
  error "reaches no clock port within 64 cells"
}

# Inputs of a register or clock gate that can change in func mode, other
# than its clock and reset. Scan data is left out while the scan enable is
# held at 0.
proc live_inputs {inst} {
  set scan_enable [$inst findITerm SCE]
  set scan_off [expr {$scan_enable ne "NULL" && [$scan_enable getNet] ne "NULL"
                      && [sim_value $scan_enable] eq "0"}]
  set live {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name eq "CLK" || $name in $::reset_pins} {
      continue
    }
    if {$name eq "SCD" && $scan_off} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "[plain_name $inst]/$name is not connected"
    }
    if {[sim_value $iterm] ni {0 1}} {
      lappend live $iterm
    }
  }
  return $live
}

# =============================================================================
# Fan-in of the SRAM pins
# =============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  puts "sram_reset_fanin: FAIL no SRAM macro in $netlist_file"
  exit 1
}

set traced  0
set sources {}
set held    {}
set ties    {}
set others  {}
foreach inst $macros {
  set survivor [matches_any $survivor_macros [plain_name $inst]]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set wanted 0
    foreach pattern $traced_pins {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    if {!$wanted || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr traced
    set pin [get_pins "[$inst getName]/$name"]
    foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
      if {[get_property $start is_port]} {
        dict set others "port [get_full_name $start]" 1
        continue
      }
      set owner [$block findInst [get_full_name [get_cells -of_objects $start]]]
      if {$owner eq "NULL"} {
        dict set others [get_full_name $start] 1
      } elseif {[[$owner getMaster] isSequential]} {
        dict set sources [plain_name $owner] $owner
        if {!$survivor} {
          dict set held [plain_name $owner] 1
        }
      } elseif {[string match $tie_master [[$owner getMaster] getName]]} {
        dict set ties [plain_name $owner] 1
      } else {
        dict set others [get_full_name $start] 1
      }
    }
  }
}
if {$traced == 0} {
  puts "sram_reset_fanin: FAIL no connected SRAM pin in $netlist_file"
  exit 1
}

# =============================================================================
# Resets of the fan-in registers
# =============================================================================

set with_reset   0
set synchronized 0
set tied         0
foreach name [lsort [dict keys $sources]] {
  set inst [dict get $sources $name]
  foreach pin_name $reset_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    incr with_reset
    if {[catch {reset_source_of $iterm} result]} {
      fail "$name/$pin_name: $result"
      continue
    }
    lassign $result verdict text
    if {$verdict eq "sync"} {
      incr synchronized
    } elseif {$verdict eq "tie"} {
      incr tied
    } else {
      fail "$name/$pin_name is driven by $text, not by u_sram_reset"
    }
  }
}

set flops [dict size $sources]
say [format "%-34s %6d" "SRAM pins traced" $traced]
say [format "%-34s %6d" "registers in their fan-in" $flops]
say [format "%-34s %6d" "reset or set pins on them" $with_reset]
say [format "%-34s %6d" "driven by the clock-edge reset" $synchronized]
say [format "%-34s %6d" "tied inactive" $tied]
say [format "%-34s %6d" "tie-offs in their fan-in" [dict size $ties]]
say [format "%-34s %6d" "other start points" [dict size $others]]
foreach name [lsort [dict keys $others]] {
  say "  $name"
}

# =============================================================================
# Clock gates and inputs of the pin registers
# =============================================================================

set gates      {}
set held_gates {}
set ungated    0
set endpoints  {}
foreach name [lsort [dict keys $sources]] {
  set inst [dict get $sources $name]
  set pin_held [dict exists $held $name]
  if {[catch {clock_gates_of [input_pin $inst CLK]} found]} {
    fail "$name/CLK cannot be traced: $found"
  } elseif {[llength $found] == 0} {
    incr ungated
  } else {
    foreach gate $found {
      dict set gates [plain_name $gate] $gate
      if {$pin_held} {
        dict set held_gates [plain_name $gate] 1
      }
    }
  }
  if {[catch {live_inputs $inst} inputs]} {
    fail "$name cannot be traced: $inputs"
    continue
  }
  foreach iterm $inputs {
    dict set endpoints "$name/[[$iterm getMTerm] getName]" [list $iterm $pin_held]
  }
}

foreach name [lsort [dict keys $gates]] {
  if {[catch {live_inputs [dict get $gates $name]} inputs]} {
    fail "clock gate $name cannot be traced: $inputs"
    continue
  }
  foreach iterm $inputs {
    dict set endpoints "$name/[[$iterm getMTerm] getName]" [list $iterm [dict exists $held_gates $name]]
  }
}

# =============================================================================
# Fan-in one level back
# =============================================================================

set upstream       {}
set held_upstream  {}
set feeds          {}
set upstream_ties  {}
set constant_ports {}
dict for {endpoint record} $endpoints {
  lassign $record iterm pin_held
  set inst [$iterm getInst]
  set pin  [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {[catch {get_fanin -to $pin -flat -startpoints_only -trace_arcs all} starts]} {
    fail "$endpoint cannot be traced: $starts"
    continue
  }
  foreach start $starts {
    set start_name [get_full_name $start]
    if {[get_property $start is_port]} {
      if {[sta::pin_sim_logic_value $start] in {0 1}} {
        dict set constant_ports $start_name 1
      } else {
        fail "$endpoint is reached from port $start_name, which is not held constant in func mode"
      }
      continue
    }
    if {$start_name eq [get_full_name $pin]} {
      fail "$endpoint has no driver"
      continue
    }
    set owner [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$owner eq "NULL"} {
      fail "$endpoint is reached from $start_name, which is in no instance"
    } elseif {[[$owner getMaster] isSequential]} {
      set name [plain_name $owner]
      dict set upstream $name $owner
      dict lappend feeds $name $endpoint
      if {$pin_held || ![matches_any $survivor_sources $name]} {
        dict set held_upstream $name 1
      }
    } elseif {[string match $tie_master [[$owner getMaster] getName]]} {
      dict set upstream_ties [plain_name $owner] 1
    } else {
      fail "$endpoint is reached from $start_name, neither a register, a tie-off nor a port"
    }
  }
}

# =============================================================================
# Resets one level back
# =============================================================================

set upstream_synchronized 0
set upstream_bare         0
set upstream_tied         0
set survivor_stream       0
set upstream_failing      0
foreach name [lsort [dict keys $upstream]] {
  set inst     [dict get $upstream $name]
  set verdict  none
  set problems {}
  foreach pin_name $reset_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[catch {reset_source_of $iterm} result]} {
      lappend problems "$name/$pin_name cannot be traced ($result)"
      continue
    }
    lassign $result kind text
    if {$kind eq "sync"} {
      set verdict sync
    } elseif {$kind eq "tie"} {
      if {$verdict eq "none"} {
        set verdict tie
      }
    } else {
      lappend problems "$name/$pin_name is driven by $text, not by u_sram_reset"
    }
  }

  if {[llength $problems] == 0} {
    switch $verdict {
      sync    { incr upstream_synchronized }
      tie     { incr upstream_tied }
      default { incr upstream_bare }
    }
  } elseif {![dict exists $held_upstream $name]} {
    incr survivor_stream
  } else {
    incr upstream_failing
    set targets [dict get $feeds $name]
    set more [expr {[llength $targets] > 1 ? " and [expr {[llength $targets] - 1}] more" : ""}]
    foreach problem $problems {
      fail "$problem, and feeds [lindex $targets 0]$more"
    }
  }
}

say [format "%-34s %6d" "registers at the pins" $flops]
say [format "%-34s %6d" "clock gates found" [dict size $gates]]
say [format "%-34s %6d" "registers clocked without a gate" $ungated]
say [format "%-34s %6d" "inputs traced one level back" [dict size $endpoints]]
say [format "%-34s %6d" "registers one level back" [dict size $upstream]]
say [format "%-34s %6d" "cleared by the clock-edge reset" $upstream_synchronized]
say [format "%-34s %6d" "with no reset or set pin" $upstream_bare]
say [format "%-34s %6d" "tied inactive" $upstream_tied]
say [format "%-34s %6d" "survivor stream exceptions" $survivor_stream]
say [format "%-34s %6d" "failing" $upstream_failing]
say [format "%-34s %6d" "tie-offs one level back" [dict size $upstream_ties]]
say [format "%-34s %6d" "constant ports one level back" [dict size $constant_ports]]

# =============================================================================
# Verdict
# =============================================================================

if {$faults > 0} {
  puts "sram_reset_fanin: FAIL $faults faults in the SRAM fan-in of $netlist_file, two levels deep"
  exit 1
}
puts [format "sram_reset_fanin: PASS %d pins, %d registers, %d clock gates and %d registers one level back traced in %s" \
  $traced $flops [dict size $gates] [dict size $upstream] $netlist_file]
