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
set trunk_master        [$db findMaster $clock_trunk_buffer]
set trunk_inverts       [string match *inv* $clock_trunk_buffer]
set gate_master         [$db findMaster $clock_gate_master]
set leaf_buffer_master  [$db findMaster $clock_leaf_buffer]
lassign $clock_local_group local_count local_span

# =============================================================================
# Grouping
# =============================================================================

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# One buffer for each group, at its centre. Returns the buffer inputs as the
# sinks of the next level. A net never takes the name of a cell, which a
# Verilog reader refuses.
proc drive_groups {groups master prefix {sizer ""}} {
  set inputs {}
  set index  0
  foreach group $groups {
    if {$sizer ne ""} {
      set master [$::db findMaster [$sizer [llength $group] [span_of $group]]]
    }
    set inst [odb::dbInst_create $::block $master ${prefix}_$index]
    set net  [clock_net ${prefix}_${index}_net]
    [clock_output $inst] connect $net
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


# Roots stand side by side just inside the die from the pin, in a row for a
# pin on the north or south edge and in a column for one on the west or
# east edge.
proc place_root {root pin_box index count} {
  set offset [expr {round($::clock_root_offset * $::dbu)}]
  set step   [expr {round($::clock_root_step * $::dbu)}]
  set die    [[ord::get_db_block] getDieArea]
  if {[$pin_box xMin] == [$die xMin] || [$pin_box xMax] == [$die xMax]} {
    set y [expr {[$pin_box yMin] + ($index - $count / 2) * $step}]
    if {[$pin_box xMin] == [$die xMin]} {
      set x [expr {[$pin_box xMax] + $offset}]
    } else {
      set x [expr {[$pin_box xMin] - $offset - [[$root getMaster] getWidth]}]
    }
    place_at $root $x $y
    return [list $x $y]
  }
  set x [expr {[$pin_box xMin] + ($index - $count / 2) * $step}]
  if {[$pin_box yMin] == 0} {
    set y [expr {[$pin_box yMax] + $offset}]
  } else {
    set y [expr {[$pin_box yMin] - $offset - [[$root getMaster] getHeight]}]
  }
  place_at $root $x $y
  return [list $x $y]
}

# flops whose data pins a group's inputs reach, and flops that drive its
# outputs, through logic only
proc group_registers {patterns} {
  set inputs  {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs] > 0} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs] > 0} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only -flat]]
  }
  set names {}
  foreach pin $pins {
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [is_flop [$inst getMaster]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -unique $names]
}

# =============================================================================
# Matched leaves
# =============================================================================

# Each group's registers are split into leaves. Gated registers keep their
# gate, copied for each leaf, and ungated ones get a leaf buffer. A gate that
# drives only the group's registers serves its first leaf itself. The leaves
# of a group share a head buffer.
lassign $clock_matched_leaf leaf_count leaf_span
set leaf_gates  {}
set group_heads {}
foreach {group patterns} $clock_matched_groups {
  set names [group_registers $patterns]
  if {[llength $names] == 0} {
    error "matched group $group: no register found from the ports $patterns"
  }

  set port ""
  set ungated {}
  array unset gated
  foreach name $names {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set reg_port  [clock_port_of $clock_pin]
    if {$port eq ""} {
      set port $reg_port
    } elseif {$reg_port ne $port} {
      error "matched group $group: registers on $port and $reg_port"
    }
    set driver [net_driver [$clock_pin getNet]]
    if {$driver eq "NULL"} {
      lappend ungated [sink_of $clock_pin]
    } elseif {[is_clock_gate [$driver getInst]]} {
      lappend gated([[$driver getInst] getName]) [sink_of $clock_pin]
    } else {
      error "matched group $group: $name is clocked through [[$driver getInst] getName]"
    }
  }

  set leaves {}
  set index  0
  set ungated_leaves {}
  if {[llength $ungated] > 0} {
    set ungated_leaves [split_sinks $ungated $leaf_count $leaf_span]
  }
  foreach sinks $ungated_leaves {
    set leaf [odb::dbInst_create $block $leaf_buffer_master ${group}_leaf_buffer_$index]
    set net  [clock_net ${group}_leaf_buffer_${index}_net]
    [$leaf findITerm X] connect $net
    move_sinks $sinks $net
    place_at $leaf {*}[centre_of $sinks]
    lappend leaves $leaf
    incr index
  }

  foreach name [lsort [array names gated]] {
    set gate   [$block findInst $name]
    set groups [split_sinks $gated($name) $leaf_count $leaf_span]
    set others 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr others
      }
    }
    incr others -[llength $gated($name)]
    set reuse [expr {$others == 0}]
    foreach sinks $groups {
      if {$reuse} {
        set leaf $gate
        $leaf swapMaster $gate_master
        set reuse 0
      } else {
        set leaf [odb::dbInst_create $block $gate_master ${name}_${group}_$index]
        foreach pin {GATE SCE} {
          [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [clock_net ${name}_${group}_${index}_net]
        [$leaf findITerm GCLK] connect $net
        move_sinks $sinks $net
        incr index
      }
      place_at $leaf {*}[centre_of $sinks]
      lappend leaves $leaf
    }
  }

  # head buffer at the centre of the leaves, its input left for the branch
  set head     [odb::dbInst_create $block $trunk_master ${group}_head]
  set head_net [clock_net ${group}_head_net]
  [clock_output $head] connect $head_net
  set leaf_pins {}
  foreach leaf $leaves {
    set clock_pin [$leaf findITerm [expr {[is_clock_gate $leaf] ? "CLK" : "A"}]]
    $clock_pin disconnect
    $clock_pin connect $head_net
    lappend leaf_pins [sink_of $clock_pin]
    dict set leaf_gates [$leaf getName] 1
  }
  place_at $head {*}[centre_of $leaf_pins]
  dict lappend group_heads $port $head
  puts [format "%-10s  %4d registers, %3d leaves, on %s" $group [llength $names] [llength $leaves] $port]
}

# =============================================================================
# Clock gates
# =============================================================================

# A gate stands where a level-0 buffer would, and drives a clkbuf_4 leaf for
# each local group of its registers, so gated and free registers pass the
# same stages. The gate is copied once for each region of leaves, not for
# each group of registers, because its latch clocks in every cycle whether
# or not it is enabled.
lassign [lrange $clock_levels 0 1] region_count region_span

# Returns the master of TABLE for COUNT loads spread over SPAN um.
proc sized_master {table count span} {
  foreach {master most widest} $table {
    if {$count <= $most && $span <= $widest} {
      return $master
    }
  }
  return [lindex $table end-2]
}

proc sized_gate {count span} {
  return [sized_master $::clock_gate_sizes $count $span]
}

proc sized_buffer {count span} {
  return [sized_master $::clock_level0_sizes $count $span]
}

# SRAM gates drive the macro's clock pin alone, in place of its leaf buffer.
set macro_gates {}
set copies      0
set gate_leaves 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [dict exists $leaf_gates [$gate getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks  {}
  set macros 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [sink_of $iterm]
      if {[[$iterm getInst] isBlock]} {
        incr macros
      }
    }
  }
  if {$macros > 0} {
    if {[llength $sinks] != 1} {
      error "[$gate getName] drives a macro clock pin and [expr {[llength $sinks] - 1}] other pins"
    }
    $gate swapMaster [$db findMaster $clock_macro_gate]
    place_at $gate {*}[centre_of $sinks]
    dict set macro_gates [$gate getName] 1
    continue
  }

  set leaves {}
  set index  0
  foreach group [split_sinks $sinks $local_count $local_span] {
    set leaf [odb::dbInst_create $block $leaf_buffer_master "[$gate getName]_leaf$index"]
    set net  [clock_net "[$gate getName]_leaf${index}_net"]
    [$leaf findITerm X] connect $net
    move_sinks $group $net
    place_at $leaf {*}[centre_of $group]
    [$leaf findITerm A] connect $gated_net
    lappend leaves [sink_of [$leaf findITerm A]]
    incr index
  }
  incr gate_leaves $index

  set regions [split_sinks $leaves {*}$clock_gate_region]
  set first   [lindex $regions 0]
  $gate swapMaster [$db findMaster [sized_gate [llength $first] [span_of $first]]]
  place_at $gate {*}[centre_of $first]
  for {set index 1} {$index < [llength $regions]} {incr index} {
    set region [lindex $regions $index]
    set master [sized_gate [llength $region] [span_of $region]]
    set copy   [odb::dbInst_create $block [$db findMaster $master] "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net "[$gated_net getName]_copy$index"]
    [$copy findITerm GCLK] connect $net
    move_sinks $region $net
    place_at $copy {*}[centre_of $region]
    incr copies
  }
}
puts "clock gates: $copies copies, $gate_leaves leaves, [dict size $macro_gates] on macros"

# =============================================================================
# Trees
# =============================================================================

foreach port $clock_ports {
  set bterm    [$block findBTerm $port]
  set port_net [$bterm getNet]

  # region gates, macro gates, registers and SRAM clock pins on the port net
  set gates  {}
  set leaves {}
  set others {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $macro_gates [$inst getName]]} {
      lappend leaves [sink_of $iterm]
    } elseif {[is_clock_gate $inst]} {
      lappend gates [sink_of $iterm]
    } else {
      lappend others [sink_of $iterm]
    }
  }

  set locals [drive_groups [split_sinks $others $local_count $local_span] $leaf_buffer_master ${port}_local]
  set leaves [concat $leaves $locals]
  puts [format "%-10s  %4d region gates, %4d local buffers and %d macro gates" $port \
    [llength $gates] [llength $locals] [expr {[llength $leaves] - [llength $locals]}]]

  # Level 0 stands beside the region gates, sized to the leaves it drives,
  # and is built even where it would hold one buffer.
  set level0 [drive_groups [split_sinks $leaves $region_count $region_span] NULL ${port}_level0 sized_buffer]
  set level [concat $gates $level0]
  puts [format "%-10s  level 0: %4d buffers beside %4d gates" $port [llength $level0] [llength $gates]]

  # A level that would hold one buffer is left out, and the root drives it.
  set depth 1
  foreach {count span} [lrange $clock_levels 2 end] {
    set groups [expr {$depth == 1 ? [balance_sinks $level $count $span] : [split_sinks $level $count $span]}]
    if {[llength $groups] == 1} {
      break
    }
    set level [drive_groups $groups $trunk_master ${port}_level$depth]
    puts [format "%-10s  level %d: %4d buffers" $port $depth [llength $level]]
    incr depth
  }

  # One buffer at the pin drives the roots, so the port sees a single load.
  # The roots straight on the port net broke the 0.5 ns slew limit at the
  # slow corner under the heavier port load of shift mode.
  set pin_buffer [odb::dbInst_create $block $trunk_master ${port}_pin_buffer]
  set pin_net    [clock_net ${port}_pin_net]
  [$pin_buffer findITerm A] connect $port_net
  [clock_output $pin_buffer] connect $pin_net

  # Inverting trunk cells keep the clock's sense only in even numbers: the
  # pin buffer, the root and each level above level 0.
  if {$trunk_inverts && ($depth + 1) % 2 != 0} {
    error "$port: [expr {$depth + 1}] inverting stages from the pin to level 0, not an even number"
  }

  # Each root drives its own trunk to a buffer of the top level, and the
  # split buffer of the matched branches counts as one of them.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set groups  [split_sinks $level [dict get $clock_root_fanout $port] 1e9]
  set heads   [expr {[dict exists $group_heads $port] ? [dict get $group_heads $port] : {}}]
  set count   [expr {[llength $groups] + ([llength $heads] > 0)}]
  set index   0
  foreach group $groups {
    set root  [odb::dbInst_create $block $trunk_master ${port}_root_$index]
    set trunk [clock_net ${port}_trunk_$index]
    [clock_output $root] connect $trunk
    move_sinks $group $trunk
    [$root findITerm A] connect $pin_net
    lassign [place_root $root $pin_box $index $count] root_x root_y
    incr index

    foreach sink $group {
      set buffer [[lindex $sink 0] getInst]
      if {[$buffer getMaster] ne $trunk_master} {
        continue
      }
      lassign [$buffer getLocation] x y
      $buffer setLocation [expr {round($x + ($root_x - $x) * $clock_top_pull)}] \
                          [expr {round($y + ($root_y - $y) * $clock_top_pull)}]
    }
  }

  # Matched branches. The split buffer stands midway between the two heads,
  # so the paths to them have the same length, and each path gets the same
  # number of repeaters at equal spacing, horizontal leg first.
  if {[llength $heads] > 0} {
    if {[llength $heads] != 2} {
      error "$port: matched branches need exactly two groups, not [llength $heads]"
    }
    set ends {}
    foreach head $heads {
      lappend ends [$head getLocation]
    }
    lassign [centre_of [lmap end $ends {concat NULL $end}]] split_x split_y
    set length 0
    foreach end $ends {
      lassign $end x y
      set length [expr {max($length, abs($x - $split_x) + abs($y - $split_y))}]
    }
    set repeaters [expr {max(0, int(ceil($length / ($clock_branch_span * $dbu))) - 1)}]

    # With inverting cells the pin buffer, root, split and head make four, so
    # inverting repeaters of a branch come in pairs.
    set repeater_master [$db findMaster $clock_branch_repeater]
    if {$trunk_inverts && [string match *inv* $clock_branch_repeater] && $repeaters % 2 != 0} {
      incr repeaters
    }

    set split     [odb::dbInst_create $block $trunk_master ${port}_split]
    set split_net [clock_net ${port}_split_net]
    [clock_output $split] connect $split_net
    place_at $split $split_x $split_y
    foreach head $heads {
      lassign [$head getLocation] head_x head_y
      set across [expr {abs($head_x - $split_x)}]
      set total  [expr {$across + abs($head_y - $split_y)}]
      set name   [string map {_head {}} [$head getName]]
      set net    $split_net
      for {set step 1} {$step <= $repeaters} {incr step} {
        set distance [expr {$total * $step / ($repeaters + 1.0)}]
        if {$distance <= $across} {
          set x [expr {$split_x + ($head_x > $split_x ? 1 : -1) * $distance}]
          set y $split_y
        } else {
          set x $head_x
          set y [expr {$split_y + ($head_y > $split_y ? 1 : -1) * ($distance - $across)}]
        }
        set repeater [odb::dbInst_create $block $repeater_master ${name}_branch_$step]
        [$repeater findITerm A] connect $net
        set net [clock_net ${name}_branch_${step}_net]
        [clock_output $repeater] connect $net
        place_at $repeater $x $y
      }
      [$head findITerm A] connect $net
    }

    set root  [odb::dbInst_create $block $trunk_master ${port}_root_$index]
    set trunk [clock_net ${port}_trunk_$index]
    [clock_output $root] connect $trunk
    [$root findITerm A] connect $pin_net
    [$split findITerm A] connect $trunk
    lassign [place_root $root $pin_box $index $count] root_x root_y
    incr index
    puts [format "%-10s  split at %.0f %.0f um, branches of %.0f um with %d repeaters" $port \
      [expr {$split_x / $dbu}] [expr {$split_y / $dbu}] [expr {$length / $dbu}] $repeaters]
  }

  set die [$block getDieArea]
  if {[$pin_box xMin] == [$die xMin] || [$pin_box xMax] == [$die xMax]} {
    $pin_buffer setLocation $root_x [$pin_box yMin]
  } else {
    $pin_buffer setLocation [$pin_box xMin] $root_y
  }
  $pin_buffer setPlacementStatus PLACED
  puts [format "%-10s  %4d roots" $port $index]
}

# =============================================================================
# Legalization
# =============================================================================

set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose

# =============================================================================
# Upper tree balance
# =============================================================================

# The tree is timed as it stands once legal, since legalization moved its
# buffers enough to change a subtree by 0.07 ns.
read_tree_constraints
estimate_parasitics -placement

proc insert_delay {inst cell} {
  set input [$inst findITerm A]
  set net   [$input getNet]
  set name  [$inst getName]_delay
  set delay [odb::dbInst_create $::block [$::db findMaster $cell] $name]
  set delay_net [clock_net ${name}_net]
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  $input connect $delay_net
  place_at $delay {*}[$inst getLocation]
}

report_level1 "as built" [level1_arrivals $clock_balance_port]

# A grade that leaves the balance out keeps the level-1 buffers as built.
if {$clock_balance_enabled} {
  set delays 0

  # Every level-1 buffer takes a delay cell, to a base delay beyond the
  # latest output, since there is no cell below the smallest delay. The pair
  # of cell and master is timed in place, because nominal delays missed by up
  # to 0.1 ns once the cells drove their real loads.
  set members {}
  dict for {head group} [level1_arrivals $clock_balance_port] {
    lappend members {*}$group
  }
  set outputs [lmap member $members {lindex $member 1}]
  set built   [mean $outputs]
  set target  [expr {[tcl::mathfunc::max {*}$outputs] + $clock_balance_base}]
  foreach member $members {
    insert_delay [lindex $member 0] [lindex $clock_balance_cells 0]
    incr delays
  }
  estimate_parasitics -placement

  tune_level1 $members $target

  # The matched branches of the binner and the decoder move with the tree's
  # mean, so that their registers keep their place among the port registers.
  set outputs {}
  dict for {head group} [level1_arrivals $clock_balance_port] {
    lappend outputs {*}[lmap member $group {lindex $member 1}]
  }
  set shift [expr {[mean $outputs] - $built}]
  set split [$block findInst ${clock_balance_port}_split]
  set head  [$block findInst binner_head]
  if {$split ne "NULL" && $head ne "NULL"} {
    set before [output_arrival $head]
    insert_delay $split [lindex $clock_balance_cells 0]
    estimate_parasitics -placement
    set split_delay [$block findInst [$split getName]_delay]
    set best ""
    foreach pair [balance_pairs] {
      lassign $pair cell master
      $split_delay swapMaster [$db findMaster $cell]
      $split swapMaster [$db findMaster $master]
      set miss [expr {abs([output_arrival $head] - $before - $shift)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $cell $master]
      }
    }
    lassign $best miss cell master
    $split_delay swapMaster [$db findMaster $cell]
    $split swapMaster [$db findMaster $master]
    incr delays
    puts [format "clock balance: tree mean moved %.3f ns, matched split takes %s and %s" $shift $cell $master]
  }
  report_level1 "balanced" [level1_arrivals $clock_balance_port]
  puts "clock balance: $delays delay cells"
} else {
  puts "clock balance: left out, level-1 buffers as built"
}

# The delay cells and resized buffers are legalized in turn, and the
# routed layout is tuned again in the balance stage.
detailed_placement
check_placement -verbose

save_stage 4_1_clock_tree
