# -----------------------------------------------------------------------------
# clock_tree.tcl : clock trees built by level from the pins
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 3_place
read_constraints
set_dont_use [dict keys $npc_swaps]
swap_npc_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set buffer_master       [$db findMaster $clock_buffer]
set local_buffer_master [$db findMaster $clock_local_buffer]
set gate_master         [$db findMaster $clock_gate_master]
lassign $clock_local_group local_count local_span

# =============================================================================
# Grouping
# =============================================================================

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
  if {[llength $sinks] <= $count && $width + $height <= $span * $::dbu} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
                 [split_sinks [lrange $sorted $half end] $count $span]]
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

proc move_sinks {group net} {
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# One buffer for each group, at its centre. Returns the buffer inputs as the
# sinks of the next level. A net never takes the name of a cell, which a
# Verilog reader refuses.
proc drive_groups {groups master prefix} {
  set inputs {}
  set index  0
  foreach group $groups {
    set inst [odb::dbInst_create $::block $master ${prefix}_$index]
    set net  [clock_net ${prefix}_${index}_net]
    [$inst findITerm X] connect $net
    move_sinks $group $net
    lassign [centre_of $group] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}

proc is_clock_gate {inst} {
  return [string match *sdlclkp* [[$inst getMaster] getName]]
}

# =============================================================================
# Clock gates
# =============================================================================

# Copies share the enable, test enable and clock of their original.
set copies 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate]} {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sink_of $iterm]
    }
  }
  set groups [split_sinks $sinks $local_count $local_span]
  $gate setLocation {*}[centre_of [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    move_sinks [lindex $groups $index] $net
    $copy setLocation {*}[centre_of [lindex $groups $index]]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gates copied: $copies"

# =============================================================================
# Trees
# =============================================================================

foreach port $clock_ports {
  set bterm    [$block findBTerm $port]
  set port_net [$bterm getNet]

  # gates, registers and SRAM clock pins on the port net
  set gates  {}
  set others {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates [sink_of $iterm]
    } else {
      lappend others [sink_of $iterm]
    }
  }

  set locals [drive_groups [split_sinks $others $local_count $local_span] $local_buffer_master ${port}_local]
  set level  [concat $gates $locals]
  puts [format "%-10s  %4d gates and %4d local buffers" $port [llength $gates] [llength $locals]]

  # A level that would hold one buffer is left out, and the root drives it.
  set depth 0
  foreach {count span} $clock_levels {
    set groups [split_sinks $level $count $span]
    if {[llength $groups] == 1} {
      break
    }
    set level [drive_groups $groups $buffer_master ${port}_level$depth]
    puts [format "%-10s  level %d: %4d buffers" $port $depth [llength $level]]
    incr depth
  }

  # One buffer at the pin drives the roots, so the port sees a single load.
  # The roots straight on the port net broke the 0.5 ns slew limit at the
  # slow corner under the heavier port load of shift mode.
  set pin_buffer [odb::dbInst_create $block $buffer_master ${port}_pin_buffer]
  set pin_net    [clock_net ${port}_pin_net]
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm X] connect $pin_net

  # Roots stand side by side just inside the die from the pin, each driving
  # its own trunk to the buffers of the top level.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set offset  [expr {round($clock_root_offset * $dbu)}]
  set step    [expr {round($clock_root_step * $dbu)}]
  set groups  [split_sinks $level $clock_root_fanout 1e9]
  set index   0
  foreach group $groups {
    set root  [odb::dbInst_create $block $buffer_master ${port}_root_$index]
    set trunk [clock_net ${port}_trunk_$index]
    [$root findITerm X] connect $trunk
    move_sinks $group $trunk
    [$root findITerm A] connect $pin_net

    set root_x [expr {[$pin_box xMin] + ($index - [llength $groups] / 2) * $step}]
    if {[$pin_box yMin] == 0} {
      set root_y [expr {[$pin_box yMax] + $offset}]
    } else {
      set root_y [expr {[$pin_box yMin] - $offset - [[$root getMaster] getHeight]}]
    }
    $root setLocation $root_x $root_y
    $root setPlacementStatus PLACED
    incr index

    foreach sink $group {
      set buffer [[lindex $sink 0] getInst]
      if {[$buffer getMaster] ne $buffer_master} {
        continue
      }
      lassign [$buffer getLocation] x y
      $buffer setLocation [expr {round($x + ($root_x - $x) * $clock_top_pull)}] \
                          [expr {round($y + ($root_y - $y) * $clock_top_pull)}]
    }
  }
  $pin_buffer setLocation [$pin_box xMin] $root_y
  $pin_buffer setPlacementStatus PLACED
  puts [format "%-10s  %4d roots" $port [llength $groups]]
}

# =============================================================================
# Legalization
# =============================================================================

set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose

save_stage 4_1_clock_tree
