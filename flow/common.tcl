# -----------------------------------------------------------------------------
# common.tcl : procedures shared by the layout stages
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

proc read_libraries {} {
  read_liberty $::slow_lib
  foreach view $::sram_lib { read_liberty $view }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach view $::sram_lef { read_lef $view }
}

proc load_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
}

# A constraint that matches nothing is a fault here, not a warning.
proc read_constraints {} {
  tee -variable sdc_log [list read_sdc $::sdc_file]
  set faults [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $sdc_log]
  if {[llength $faults] > 0} {
    error "constraints name objects that do not exist:\n[join $faults \n]"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# A view's constraints name on their first line the mode file they were
# written from, which must be the configuration's own.
proc view_source {view_sdc mode} {
  set handle [open $view_sdc]
  set first  [gets $handle]
  close $handle
  set expected [expr {$mode eq "shift" ? $::shift_sdc_file : $::sdc_file}]
  if {![regexp {^# views: timed under (\S+)$} $first -> source]} {
    puts "views: FAIL $view_sdc does not name the file it was written from"
    exit 1
  }
  if {$source ne $expected} {
    puts "views: FAIL $view_sdc was written from $source, not from the $mode mode's file $expected"
    exit 1
  }
  return $source
}

proc save_stage {name} {
  global_connect
  write_db  $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
  puts "saved $::results_dir/$name"
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set pin [$cell findITerm $name]
      if {$pin ne "NULL"} {
        set next $pin
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc is_flop {master} {
  return [expr {[string match $::flop_pattern [$master getName]] && [$master findMTerm CLK] ne "NULL"}]
}

proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [$inst getName]]
}

proc is_first_stage {name} {
  set plain [string map [list "\\" ""] $name]
  foreach pattern $::first_stage_patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# buffers, inverters and delay cells that repair puts on a net
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern {*__*buf* *__*inv* *__*dly*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# =============================================================================
# Sink groups of buffer trees
# =============================================================================

# output of a clock buffer or inverter
proc clock_output {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  return $iterm
}

# A sink is {iterm x y} in database units.
proc sink_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

# Halves the sinks across their longer side until each group is within the
# count and span.
proc split_sinks {sinks count span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $count && $width + $height <= $span * [[ord::get_db_block] getDbUnitsPerMicron]} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [split_sinks [lrange $sorted $half end] $count $span]]
}

# Splits the sinks into as few groups of near-equal count as the count
# allows, then halves any group that is still wider than the span. Equal
# groups give the buffers of a level equal loads.
proc balance_sinks {sinks count span} {
  set parts [expr {int(ceil([llength $sinks] / double($count)))}]
  if {$parts <= 1} {
    return [split_sinks $sinks $count $span]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set cut    [expr {int(round([llength $sorted] * ($parts / 2) / double($parts)))}]
  return [concat [balance_sinks [lrange $sorted 0 [expr {$cut - 1}]] $count $span] \
                 [balance_sinks [lrange $sorted $cut end] $count $span]]
}

proc centre_of {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc span_of {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc move_sinks {group net} {
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}


# Decap cells are core cells to the placer, so remove_fillers leaves them.
# Every repair round clears both, so that new cells find free sites.
proc remove_fill_and_decap {} {
  remove_fillers
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$::decap_prefix*" [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "decap cells removed: $removed"
}
