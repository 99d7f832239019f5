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
set ties    {}
set others  {}
foreach inst $macros {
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
# Verdict
# =============================================================================

if {$faults > 0} {
  puts "sram_reset_fanin: FAIL $faults reset pins in the SRAM fan-in of $netlist_file are not driven by u_sram_reset"
  exit 1
}
puts "sram_reset_fanin: PASS $traced pins and $flops registers traced in $netlist_file"
