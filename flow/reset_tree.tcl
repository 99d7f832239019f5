# -----------------------------------------------------------------------------
# reset_tree.tcl : core reset buffer tree from the port
# -----------------------------------------------------------------------------

# Sourced by the placement stage once global placement stands, before any
# repair. Every tree cell and net is marked dont_touch, so that repair
# neither chains buffers onto the tree nor resizes it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set reset_bterm [$block findBTerm $reset_tree_port]
set reset_net   [$reset_bterm getNet]
set crossing_pattern [dict get $crossing_resets $reset_tree_port]

# Tree cells and nets are marked dont_touch once all are connected.
set reset_objects {}

proc reset_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::reset_objects $net
  return $net
}

proc reset_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  place_at $inst $x $y
  lappend ::reset_objects $inst
  return $inst
}

# Reset pins of registers are the tree's sinks. The other domain's
# synchronizer stays on the port net for its crossing buffer, and logic that
# takes the reset as data goes on the logic buffer.
set sinks {}
set logic {}
foreach iterm [$reset_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match $crossing_pattern [$inst getName]]} {
    continue
  }
  if {[is_flop [$inst getMaster]] && [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
    lappend sinks [sink_of $iterm]
  } else {
    lappend logic [sink_of $iterm]
  }
}
puts "reset tree: [llength $sinks] reset pins and [llength $logic] logic pins on $reset_tree_port"

# Levels from the leaves up. Level 1 and above are split into groups of
# equal count, so that the buffers of a level see equal loads.
set level 0
foreach {master count span} $reset_levels {
  if {$level == 0} {
    set groups [split_sinks $sinks $count $span]
  } else {
    set groups [balance_sinks $sinks $count $span]
  }
  set inputs {}
  set index  0
  foreach group $groups {
    set buffer [reset_buffer $master ${reset_tree_port}_level${level}_$index {*}[centre_of $group]]
    set net    [reset_net ${reset_tree_port}_level${level}_${index}_net]
    [$buffer findITerm X] connect $net
    move_sinks $group $net
    lappend inputs [sink_of [$buffer findITerm A]]
    incr index
  }
  puts [format "reset tree: level %d, %4d %s" $level [llength $groups] $master]
  set sinks $inputs
  incr level
}

# Pin buffer and roots. The pin buffer stands just inside the core from the
# pin and the roots in a row beyond it, or in a column for a pin on the west
# or east edge, and each top-level buffer moves part of the way towards its
# root, which splits the long trunk between them.
set pin_box  [[lindex [$reset_bterm getBPins] 0] getBBox]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set step     [expr {round(8.0 * $dbu)}]
set side_pin [expr {[$pin_box xMin] == [$die xMin] || [$pin_box xMax] == [$die xMax]}]
if {$side_pin} {
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set column_x [expr {[$pin_box xMin] == [$die xMin] ? [$core xMin] + round(12.0 * $dbu)
                                                     : [$core xMax] - round(20.0 * $dbu)}]
  set pin_buffer [reset_buffer $reset_root ${reset_tree_port}_pin_buffer $column_x $pin_y]
} else {
  set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_y    [expr {[$pin_box yMin] <= [$core yMin] ? [$core yMin] + round(12.0 * $dbu)
                                                       : [$core yMax] - round(20.0 * $dbu)}]
  set pin_buffer [reset_buffer $reset_root ${reset_tree_port}_pin_buffer $pin_x $row_y]
}
set pin_net    [reset_net ${reset_tree_port}_pin_net]
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && ![string match $crossing_pattern [[$iterm getInst] getName]]} {
    $iterm disconnect
  }
}
[$pin_buffer findITerm A] connect $reset_net
[$pin_buffer findITerm X] connect $pin_net

# The pin buffer is the port's buffer, so port buffering leaves the net.
lappend reset_objects $reset_net

set index    0
set repeated 0
set count    [llength $sinks]
foreach sink $sinks {
  if {$side_pin} {
    set root_x [expr {$column_x + ([$pin_box xMin] == [$die xMin] ? $step : -$step)}]
    set root_y [expr {$pin_y + round(($index - ($count - 1) / 2.0) * $step)}]
  } else {
    set root_x [expr {$pin_x + round(($index - ($count - 1) / 2.0) * $step)}]
    set root_y [expr {$row_y + ([$pin_box yMin] <= [$core yMin] ? $step : -$step)}]
  }
  set root   [reset_buffer $reset_root ${reset_tree_port}_root_$index $root_x $root_y]
  set trunk  [reset_net ${reset_tree_port}_trunk_$index]
  [$root findITerm A] connect $pin_net
  [$root findITerm X] connect $trunk
  set top [lindex $sink 0]
  set top_inst [$top getInst]
  lassign [$top_inst getLocation] x y
  set top_x [expr {round($x + ($root_x - $x) * $reset_top_pull)}]
  set top_y [expr {round($y + ($root_y - $y) * $reset_top_pull)}]
  place_at $top_inst $top_x $top_y

  # A trunk longer than reset_trunk_span gets a repeater half way.
  if {abs($top_x - $root_x) + abs($top_y - $root_y) > $reset_trunk_span * $dbu} {
    set repeater [reset_buffer $reset_root ${reset_tree_port}_trunk_repeater_$index \
      [expr {($root_x + $top_x) / 2}] [expr {($root_y + $top_y) / 2}]]
    set far [reset_net ${reset_tree_port}_trunk_${index}_far]
    [$repeater findITerm A] connect $trunk
    [$repeater findITerm X] connect $far
    $top connect $far
    incr repeated
  } else {
    $top connect $trunk
  }
  incr index
}

# With reset_logic_at_pin set, the logic buffer stands beside the pin
# buffer, so that the long wire to its loads hangs on its own output and
# not on the net into the roots, and a repeater of the same master half way
# to the loads splits that wire.
if {[llength $logic] > 0} {
  if {[info exists reset_logic_at_pin] && $reset_logic_at_pin} {
    lassign [$pin_buffer getLocation] logic_x logic_y
    set logic_y [expr {$logic_y - $step}]
    lassign [centre_of $logic] load_x load_y
    set logic_buffer [reset_buffer $reset_logic_buffer ${reset_tree_port}_logic_buffer $logic_x $logic_y]
    set repeater     [reset_buffer $reset_logic_buffer ${reset_tree_port}_logic_repeater \
      [expr {($logic_x + $load_x) / 2}] [expr {($logic_y + $load_y) / 2}]]
    set feed_net     [reset_net ${reset_tree_port}_logic_feed]
    set logic_net    [reset_net ${reset_tree_port}_logic_net]
    [$logic_buffer findITerm X] connect $feed_net
    [$repeater findITerm A] connect $feed_net
    set logic_driver $repeater
  } else {
    set logic_buffer [reset_buffer $reset_logic_buffer ${reset_tree_port}_logic_buffer {*}[centre_of $logic]]
    set logic_net    [reset_net ${reset_tree_port}_logic_net]
    set logic_driver $logic_buffer
  }
  [$logic_buffer findITerm A] connect $pin_net
  [$logic_driver findITerm X] connect $logic_net
  move_sinks $logic $logic_net
}
puts "reset tree: $count roots beside the pin, $repeated trunks repeated, [llength $logic] logic pins on their own buffer"

# Nets above level 0 run up to 1,100 um. With reset_upper_nets set to clock
# they take the clock layers, and with wide a rule of twice the width and
# spacing, either to cut their resistance.
if {[info exists reset_upper_nets] && $reset_upper_nets ne ""} {
  if {$reset_upper_nets eq "wide"} {
    create_ndr -name reset_wide -width *2 -spacing *2
  }
  set upper 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match ${reset_tree_port}_* $name] || [string match ${reset_tree_port}_level0_* $name]} {
      continue
    }
    if {$reset_upper_nets eq "clock"} {
      $net setSigType CLOCK
    } elseif {$reset_upper_nets eq "wide"} {
      assign_ndr -ndr reset_wide -net $name
    } else {
      error "reset_upper_nets is '$reset_upper_nets', not clock or wide"
    }
    incr upper
  }
  puts "reset tree: $upper nets above level 0 taken as $reset_upper_nets"
}

foreach object $reset_objects {
  $object setDoNotTouch 1
}
