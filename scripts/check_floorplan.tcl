# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  puts "FAIL no DEF to check (CHECK_DEF)"
  exit 1
}
set def_file $::env(CHECK_DEF)

read_physical
read_def $def_file

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set faults 0

proc fail {message} {
  incr ::faults
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc planned_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# =============================================================================
# Utilization
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.1f %% (%.0f um2 of cells in %.0f um2 outside the macros)" \
  [expr {100 * $utilization}] $cell_area [expr {$core_area - $macro_area}]]
lassign $utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f %% lies outside %.0f to %.0f %%" [expr {100 * $utilization}] \
    [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" [um [$core dx]] [um [$core dy]] \
  [um [$die dx]] [um [$die dy]]]

# frozen outline
if {[llength $frozen_core] == 2} {
  lassign $frozen_core frozen_sites frozen_rows
  set site_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double([$block getDbUnitsPerMicron])}]
  set row_height [expr {[[[ord::get_db] findMaster $tap_master] getHeight] / double([$block getDbUnitsPerMicron])}]
  set frozen_width  [expr {$frozen_sites * $site_width}]
  set frozen_height [expr {$frozen_rows * $row_height}]
  if {abs([um [$core dx]] - $frozen_width) > 0.001 || abs([um [$core dy]] - $frozen_height) > 0.001} {
    fail [format "core %.2f x %.2f um is not the frozen %.2f x %.2f um" [um [$core dx]] [um [$core dy]] \
      $frozen_width $frozen_height]
  }
}

# =============================================================================
# Derivatives
# =============================================================================

# A derivative's macros, keep-outs, port fences and pins follow rules of
# their own, in place of the east-west sections below.
set derivative_checks {
  ppm_demapper_ns  check_floorplan_ns.tcl
  ppm_demapper_x8  check_floorplan_x8.tcl
}
set derivative [expr {[info exists config_name] && [dict exists $derivative_checks $config_name]}]
if {$derivative} {
  source [file join [file dirname [info script]] [dict get $derivative_checks $config_name]]
}

# =============================================================================
# Macros
# =============================================================================

if {!$derivative} {
  array set placed {}
  foreach {unit column row orient} $macro_plan {
    set found {}
    foreach inst $macros {
      if {[string match "*.$unit.*" [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "$unit matches [llength $found] macros"
      continue
    }
    set inst [lindex $found 0]
    set box  [$inst getBBox]
    set placed($column,$row) $box
    if {[$inst getOrient] ne $orient} {
      fail "$unit is placed [$inst getOrient], planned $orient"
    }
    if {$row eq "north" && [$box yMax] != [$core yMax]} {
      fail "$unit is not flush with the north core edge"
    }
    if {$row eq "south" && [$box yMin] != [$core yMin]} {
      fail "$unit is not flush with the south core edge"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [$halo xMin] < round($macro_halo * $dbu)} {
      fail "$unit has no halo of [format %.1f $macro_halo] um"
    }
    set phase [expr {fmod([um [$box yMax]], $sram_edge_pitch)}]
    lassign $sram_edge_window phase_low phase_high
    if {$phase < $phase_low || $phase > $phase_high} {
      fail [format "$unit top edge is %.2f um above a %.1f um grid line" $phase $sram_edge_pitch]
    }
  }

  foreach row {north south} {
    if {![info exists placed(west,$row)] || ![info exists placed(middle,$row)] || ![info exists placed(east,$row)]} {
      continue
    }
    set west_space [um [expr {[$placed(west,$row) xMin] - [$core xMin]}]]
    set east_space [um [expr {[$core xMax] - [$placed(east,$row) xMax]}]]
    set gap_g1     [um [expr {[$placed(middle,$row) xMin] - [$placed(west,$row) xMax]}]]
    set gap_g2     [um [expr {[$placed(east,$row) xMin] - [$placed(middle,$row) xMax]}]]
    puts [format "%s row: edges %.2f and %.2f um, G1 %.2f um, G2 %.2f um" $row $west_space $east_space $gap_g1 $gap_g2]
    foreach space [list $west_space $east_space] {
      if {abs($space - $macro_edge_space) > 1.0} {
        fail [format "$row row keeps %.2f um from a core edge, planned %.1f um" $space $macro_edge_space]
      }
    }
    if {$gap_g1 < $macro_gap_min || $gap_g2 <= $gap_g1} {
      fail [format "$row row gaps G1 %.2f and G2 %.2f um" $gap_g1 $gap_g2]
    }
  }
}

# =============================================================================
# Keep-outs
# =============================================================================

if {!$derivative} {
  set soft_blockages 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr soft_blockages
    }
  }
  puts "soft placement blockages: $soft_blockages"
  if {$soft_blockages < 4} {
    fail "$soft_blockages soft blockages, expected one at each of the 4 channel mouths"
  }
}

# =============================================================================
# Macro pin access
# =============================================================================

proc overlaps {x0 y0 x1 y1 box} {
  return [expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match $::tie_master [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A spare is in use once a change takes one of its inputs off the tie cell
# or its output to a load.
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 1
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ![is_tie_net $net]} {
      return 1
    }
  }
  return 0
}

set clearance     [expr {round($pin_clearance * $dbu)}]
set checked_pins  0
set edge_ties     0
set blocked_pins  {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr checked_pins
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$box yMin]} {
      set strip [list [$pin xMin] [expr {[$box yMin] - $clearance}] [$pin xMax] [$box yMin]]
    } elseif {[$pin yMax] == [$box yMax]} {
      set strip [list [$pin xMin] [$box yMax] [$pin xMax] [expr {[$box yMax] + $clearance}]]
    } elseif {[$pin xMin] == [$box xMin]} {
      set strip [list [expr {[$box xMin] - $clearance}] [$pin yMin] [$box xMin] [$pin yMax]]
    } else {
      set strip [list [$box xMax] [$pin yMin] [expr {[$box xMax] + $clearance}] [$pin yMax]]
    }
    lassign $strip x0 y0 x1 y1
    set open [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]}]
    foreach other $macros {
      if {$other ne $inst && [overlaps $x0 $y0 $x1 $y1 [$other getBBox]]} {
        set open 0
      }
    }
    if {$open} {
      continue
    }

    # A tie-off on the face that meets the core edge is wired through the
    # margin between core and die.
    set margin [expr {min([$core xMin] - [$die xMin], [$die xMax] - [$core xMax],
                          [$core yMin] - [$die yMin], [$die yMax] - [$core yMax])}]
    if {[is_tie_net $net] && $margin >= round($edge_tie_margin * $dbu)} {
      incr edge_ties
      continue
    }
    lappend blocked_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
puts "macro pins with $pin_clearance um of core in front: [expr {$checked_pins - $edge_ties - [llength $blocked_pins]}] of $checked_pins, tie-offs on the core edge: $edge_ties"
foreach name [lrange $blocked_pins 0 9] {
  fail "$name faces less than $pin_clearance um of core"
}

# =============================================================================
# Pins
# =============================================================================

if {!$derivative} {
  set max_layer    [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]
  set g2_low       [expr {[info exists placed(middle,north)] ? [$placed(middle,north) xMax] : [$core xMin]}]
  set g2_high      [expr {[info exists placed(east,north)] ? [$placed(east,north) xMin] : [$core xMax]}]

  # channel between the macro rows, less the halos
  set channel_low  [$core yMin]
  set channel_high [$core yMax]
  foreach column {west middle east} {
    if {[info exists placed($column,south)]} {
      set channel_low [expr {max($channel_low, [$placed($column,south) yMax])}]
    }
    if {[info exists placed($column,north)]} {
      set channel_high [expr {min($channel_high, [$placed($column,north) yMin])}]
    }
  }
  set channel_low  [expr {$channel_low + round($macro_halo * $dbu)}]
  set channel_high [expr {$channel_high - round($macro_halo * $dbu)}]
  puts [format "west and east pins held to y %.2f to %.2f um" [um $channel_low] [um $channel_high]]

  set checked_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set expected ""
    foreach {edge patterns} $pin_plan {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          set expected $edge
        }
      }
    }
    set edge [pin_edge $bterm]
    incr checked_pins
    if {$expected eq ""} {
      fail "[$bterm getName] has no planned edge"
    } elseif {$edge ne $expected} {
      fail "[$bterm getName] is on the $edge edge, planned $expected"
    } elseif {$edge in {north south}} {
      set box [$bterm getBBox]
      if {[$box xMin] < $g2_low || [$box xMax] > $g2_high} {
        fail "[$bterm getName] is not over gap G2"
      }
    } else {
      set box [$bterm getBBox]
      if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} {
        fail [format "%s lies at y %.2f um, outside the channel from %.2f to %.2f um" [$bterm getName] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um $channel_low] [um $channel_high]]
      }
    }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
          fail "[$bterm getName] has a pin above $max_signal_layer"
        }
      }
    }
  }
  puts "signal pins checked: $checked_pins"

  # West and east pins run from south to north in the planned order.
  foreach edge {west east} {
    set last_y    ""
    set last_name ""
    foreach name [planned_pins [dict get $pin_plan $edge]] {
      set box [[$block findBTerm $name] getBBox]
      if {$last_y ne "" && [$box yMin] <= $last_y} {
        fail "$name stands south of $last_name, against the planned order"
      }
      set last_y    [$box yMin]
      set last_name $name
    }
  }
}

# =============================================================================
# Routing layers and grid
# =============================================================================

if {$max_signal_layer ne "met4" || ![string match *-met4 $signal_layers]} {
  fail "signal routing is set to $signal_layers, top $max_signal_layer"
}

set file [open $def_file]
set text [read $file]
close $file
set nets_start [string first "\nNETS " $text]
set nets_end   [string first "\nEND NETS" $text]
if {$nets_start >= 0 && [regexp { met5 } [string range $text $nets_start $nets_end]]} {
  fail "signal wiring on met5"
}
unset text

foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  puts "$name grid layers: $layers"
  foreach layer {met4 met5} {
    if {$layer ni $layers} {
      fail "$name has no straps on $layer"
    }
  }
  foreach layer $layers {
    if {$layer ni $grid_layers} {
      fail "$name has grid wires on $layer"
    }
  }
}

# =============================================================================
# Scan chains
# =============================================================================

# loads of a net, seen through the repeaters that repair may have added
proc chain_loads {net} {
  set loads {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [repeater_output $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      }
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && (![is_spare $inst] || [spare_in_use $inst])} {
    incr scan_flops
    if {[$inst findITerm SCD] eq "NULL"} {
      fail "[$inst getName] is no scan flop"
    }
  }
}

set chained 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set expected_clock [expr {$index < $scan_chain_count - $scan_fabric_chains ? "core_clk" : "fabric_clk"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  set loads  [chain_loads [$scan_in getNet]]
  set length 0
  set last   ""
  set ended  ""
  set clocks {}
  while {1} {
    set flops {}
    set ports {}
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend flops $object
      } else {
        lappend ports $object
      }
    }
    if {[llength $ports] > 0 && [llength $flops] == 0} {
      set ended [join $ports]
      break
    }
    if {[llength $flops] != 1} {
      fail "chain $index forks or breaks after $length flops"
      break
    }
    set last [lindex $flops 0]
    incr length
    if {[is_spare $last] && ![spare_in_use $last]} {
      fail "chain $index runs through the spare flop [$last getName], which is not in use"
    }
    dict set clocks [clock_port_of [$last findITerm CLK]] 1
    if {$length > $scan_flops} {
      fail "chain $index loops"
      break
    }
    set loads [chain_loads [[$last findITerm Q] getNet]]
  }
  incr chained $length
  set last_name [expr {$last eq "" ? "-" : [$last getName]}]
  puts [format "chain %d: %5d flops, clocks %s, ends at %s" $index $length [dict keys $clocks] $last_name]
  if {$ended ne "scan_out\[$index\]"} {
    fail "chain $index ends at '$ended', not scan_out\[$index\]"
  }
  if {[dict keys $clocks] ne $expected_clock} {
    fail "chain $index runs on [dict keys $clocks], planned $expected_clock"
  }
  if {$last ne "" && [is_first_stage [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
}
puts "flops in chains: $chained of $scan_flops"
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] flops are in no chain"
}

# =============================================================================
# Spares
# =============================================================================

# groups by index, each a dict of role to instance
set spare_groups {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  if {![regexp "^[string map {. \\.} $spare_prefix](\\d+)_(\\w+)\$" [$inst getName] -> index role]} {
    fail "[$inst getName] carries the spare prefix but no group and role"
    continue
  }
  dict set spare_groups $index $role $inst
}

set spare_cells 0
set boxes {}
set spare_flops {}
dict for {index members} $spare_groups {
  foreach {role master} $spare_group {
    if {![dict exists $members $role]} {
      fail "spare group $index has no $role"
      continue
    }
    set inst [dict get $members $role]
    if {[[$inst getMaster] getName] ne $master} {
      fail "[$inst getName] is a [[$inst getMaster] getName], planned $master"
    }
    if {![$inst isFixed]} {
      fail "[$inst getName] is not fixed"
    }
  }
  if {[dict size $members] != [llength $spare_group] / 2} {
    fail "spare group $index holds [dict size $members] cells, planned [expr {[llength $spare_group] / 2}]"
  }
  incr spare_cells [dict size $members]

  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  dict for {role inst} $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list $index $x0 $y0 $x1 $y1]
  if {[dict exists $members flop]} {
    lappend spare_flops [dict get $members flop]
  }
}

set spare_count [dict size $spare_groups]
lassign $spare_share share_low share_high
set share [expr {double($spare_cells) / $spare_planned_cells}]
puts [format "spare groups: %d, %d cells, %.2f %% of the %d planned cells" $spare_count $spare_cells \
  [expr {100 * $share}] $spare_planned_cells]
if {$spare_count == 0} {
  fail "no spare groups"
} elseif {$share < $share_low || $share > $share_high} {
  fail [format "spare cells are %.2f %% of the planned cells, planned %.0f to %.0f %%" [expr {100 * $share}] \
    [expr {100 * $share_low}] [expr {100 * $share_high}]]
}

# distance from a register centre to the nearest point of a group box
proc box_distance {box x y} {
  lassign $box index x0 y0 x1 y1
  return [expr {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
}

set reach     [expr {$spare_reach * $dbu}]
set worst     0.0
set worst_at  ""
set far       {}
set registers {}
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]] || [is_spare $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set clock [clock_port_of [$inst findITerm CLK]]
  lappend registers [list $x $y $clock]
  set nearest 1e12
  foreach group $boxes {
    set nearest [expr {min($nearest, [box_distance $group $x $y])}]
  }
  if {$nearest > $worst} {
    set worst    $nearest
    set worst_at [$inst getName]
  }
  if {$nearest > $reach} {
    lappend far [list [$inst getName] $nearest]
  }
}
puts [format "registers: %d, farthest %.1f um from a spare group (%s), reach %.1f um" [llength $registers] \
  [um $worst] $worst_at $spare_reach]
foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 9] {
  lassign $entry name distance
  fail [format "register %s lies %.1f um from the nearest spare group, over %.1f um" $name [um $distance] $spare_reach]
}
if {[llength $far] > 10} {
  fail "[llength $far] registers lie beyond the reach of every spare group"
}

# Spare flops hang on one of the two trees, a flop on fabric_clk lies
# within reach of a fabric_clk register, and each scan input is tied.
set spare_clocks [dict create core_clk 0 fabric_clk 0]
set spare_flops_used 0
foreach flop $spare_flops {
  set clock [clock_port_of [$flop findITerm CLK]]
  if {![dict exists $spare_clocks $clock]} {
    fail "spare flop [$flop getName] is clocked from '$clock'"
    continue
  }
  dict incr spare_clocks $clock
  if {$clock eq "fabric_clk"} {
    set box [$flop getBBox]
    set near 0
    foreach register $registers {
      lassign $register x y register_clock
      if {$register_clock eq "fabric_clk" &&
          hypot($x - ([$box xMin] + [$box xMax]) / 2.0, $y - ([$box yMin] + [$box yMax]) / 2.0) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      fail "spare flop [$flop getName] is on fabric_clk, but no fabric_clk register lies within $spare_reach um"
    }
  }
  if {[spare_in_use $flop]} {
    incr spare_flops_used
    continue
  }
  foreach pin {SCD SCE D} {
    set net [[$flop findITerm $pin] getNet]
    if {$net eq "NULL" || ![is_tie_net $net]} {
      fail "spare flop [$flop getName] has $pin on no tie cell"
    }
  }
}
puts "spare flops in use: $spare_flops_used, on the chains as counted above"
puts "spare flops: [dict get $spare_clocks core_clk] on core_clk, [dict get $spare_clocks fabric_clk] on fabric_clk"
if {[dict get $spare_clocks fabric_clk] < $spare_fabric_min} {
  fail "[dict get $spare_clocks fabric_clk] spare flops on fabric_clk, planned at least $spare_fabric_min"
}

# =============================================================================
# Verdict
# =============================================================================

if {$faults > 0} {
  puts "check_floorplan: $faults faults in $def_file"
  exit 1
}
puts "check_floorplan: $def_file meets the floorplan, scan and spare targets"
