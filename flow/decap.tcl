# -----------------------------------------------------------------------------
# decap.tcl : decap cells by switching need, then filler
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 6_1_eco
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set tile  [expr {round($decap_tile * $dbu)}]

proc get_or_zero {name} {
  upvar #0 $name value
  if {[info exists value]} {
    return $value
  }
  return 0.0
}

remove_fill_and_decap

# =============================================================================
# Cell table
# =============================================================================

set table [open $decap_cell_table]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line master capacitance area li1
  set cell_capacitance($master) $capacitance
  set cell_area($master) $area
  set cell_li1($master) $li1
}
close $table
foreach master $decap_masters {
  if {![info exists cell_capacitance($master)] || $cell_capacitance($master) <= 0} {
    error "no capacitance for $master in $decap_cell_table"
  }
}

# Filler that straddles a tile edge counts in the tile of its centre, which
# moved the measured cover by up to 0.2 points, so placement stops half a
# point under the limit.
set li1_ceiling [expr {$decap_li1_limit - 0.005}]
set fill_li1_ratio [expr {$cell_li1(sky130_fd_sc_hd__fill_8) / $cell_area(sky130_fd_sc_hd__fill_8)}]

proc cell_kind {master} {
  foreach {kind patterns} [list passive $::decap_passive_cells clock $::decap_clock_cells flop $::decap_flop_cells] {
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        return $kind
      }
    }
  }
  return logic
}

proc tile_of {x y} {
  return "[expr {$x / $::tile}],[expr {$y / $::tile}]"
}

# The rows are surveyed again after cells move to make room, so the survey
# is kept as a script and run at the top level.
set survey {
# =============================================================================
# Rows and occupied sites
# =============================================================================

set row_index 0
foreach row [$block getRows] {
  set origin [$row getOrigin]
  set site_width [[$row getSite] getWidth]
  set row_x($row_index)      [lindex $origin 0]
  set row_y($row_index)      [lindex $origin 1]
  set row_sites($row_index)  [$row getSiteCount]
  set row_width($row_index)  $site_width
  set row_orient($row_index) [$row getOrient]
  lappend rows_at([lindex $origin 1]) $row_index
  set used($row_index) {}
  incr row_index
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set box    [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[$master isBlock]} {
    continue
  }
  if {$name in $padding_masters} {
    set x0 [expr {$x0 - $padding_sites * $row_width(0)}]
    set x1 [expr {$x1 + $padding_sites * $row_width(0)}]
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {![info exists rows_at($y)]} {
      continue
    }
    foreach index $rows_at($y) {
      lappend used($index) [list $x0 $x1]
    }
  }

  # switching and li1 by tile
  set key [tile_of [expr {($x0 + $x1) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set kind [cell_kind $name]
  if {$kind ne "passive"} {
    set weight [dict get $decap_power_density $kind]
    set switching($key) [expr {[get_or_zero switching($key)] + $weight * $area}]
  }
  if {[info exists cell_li1($name)]} {
    set tile_li1($key) [expr {[get_or_zero tile_li1($key)] + $cell_li1($name)}]
    set tile_rows($key) [expr {[get_or_zero tile_rows($key)] + $area}]
  }
}

# =============================================================================
# Free gaps by tile
# =============================================================================

# Each gap is cut at the tile edges, and a gap of fewer sites than the
# smallest decap cell is left to the filler.
set smallest 3
for {set index 0} {$index < $row_index} {incr index} {
  set width $row_width($index)
  set start $row_x($index)
  set end   [expr {$start + $row_sites($index) * $width}]
  set y     $row_y($index)
  set cursor $start
  foreach span [concat [lsort -integer -index 0 $used($index)] [list [list $end $end]]] {
    lassign $span x0 x1
    if {$x0 > $cursor} {
      set gap_start [expr {$start + (($cursor - $start + $width - 1) / $width) * $width}]
      set gap_end   [expr {min($x0, $end)}]
      while {$gap_start < $gap_end} {
        set edge [expr {min($gap_end, ($gap_start / $tile + 1) * $tile)}]
        set sites [expr {($edge - $gap_start) / $width}]
        set key [tile_of $gap_start [expr {$y + $row_height / 2}]]
        if {$sites >= $smallest} {
          lappend gaps($key) [list $gap_start $y $sites $index]
        }
        set free($key) [expr {[get_or_zero free($key)] + double($edge - $gap_start) * $row_height / $dbu / $dbu}]
        set gap_start [expr {$start + (($edge - $start + $width - 1) / $width) * $width}]
      }
    }
    set cursor [expr {max($cursor, $x1)}]
  }
}

# A tile's li1 is taken over its cells and free sites, a cell counting in
# the tile of its centre, as the density check takes it.
foreach key [array names free] {
  set tile_rows($key) [expr {[get_or_zero tile_rows($key)] + $free($key)}]
}
}
eval $survey

# =============================================================================
# Room for the floor
# =============================================================================

# Decap that a run of free sites can take, the widest cell first
proc run_capacity {sites} {
  set total 0.0
  foreach master $::decap_masters {
    regexp {_(\d+)$} $master -> width
    while {$sites >= $width} {
      set total [expr {$total + $::cell_capacitance($master) / 1000.0}]
      incr sites -$width
    }
  }
  return $total
}

proc tile_capacity {key} {
  set total 0.0
  if {[info exists ::gaps($key)]} {
    foreach gap $::gaps($key) {
      set total [expr {$total + [run_capacity [lindex $gap 2]]}]
    }
  }
  return $total
}

proc tile_floor {key} {
  set total 0.0
  foreach name [array names ::tile_rows] {
    set total [expr {$total + $::tile_rows($name)}]
  }
  return [expr {$::decap_floor_share * $::decap_target * $::tile_rows($key) / $total}]
}

# Free runs of a row between its occupied spans, as {x0 x1} in database units
proc free_runs {index} {
  set runs   {}
  set cursor $::row_x($index)
  set end    [expr {$::row_x($index) + $::row_sites($index) * $::row_width($index)}]
  foreach span [concat [lsort -integer -index 0 $::used($index)] [list [list $end $end]]] {
    lassign $span x0 x1
    if {$x0 > $cursor} {
      lappend runs [list $cursor [expr {min($x0, $end)}]]
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  return $runs
}

proc row_of {y} {
  return [lindex $::rows_at($y) 0]
}

# A tile whose free gaps cannot take its floor of decap, with a quarter to
# spare for the li1 limit, gives up movable logic cells. Each goes to the
# nearest free run of a tile that keeps its own floor, and the tile takes
# decap in the merged gaps. The first such tile, beside a kernel lane of
# the x8 derivative, held its clock gates and repair buffers to the last
# gap and 0.80 pF of its floor of 0.88 pF.
set room_share 1.25
set short {}
foreach key [array names tile_rows] {
  if {[tile_capacity $key] < $room_share * [tile_floor $key]} {
    lappend short $key
  }
}

set moved {}
foreach key [lsort $short] {
  set need [expr {$room_share * [tile_floor $key] - [tile_capacity $key]}]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
        || [$box dy] != $row_height || [cell_kind [$master getName]] ne "logic"
        || [$master getName] in $padding_masters || [$inst getGroup] ne "NULL"
        || [string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    if {[tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] eq $key} {
      lappend candidates $inst
    }
  }

  # the cell whose span, merged with the free sites beside it, gains most
  while {$need > 0 && [llength $candidates] > 0} {
    set best ""
    foreach inst $candidates {
      set box    [$inst getBBox]
      set index  [row_of [$box yMin]]
      set left   [$box xMin]
      set right  [$box xMax]
      set before 0.0
      foreach run [free_runs $index] {
        lassign $run x0 x1
        if {$x1 == [$box xMin]} {
          set left $x0
        } elseif {$x0 == [$box xMax]} {
          set right $x1
        } else {
          continue
        }
        set before [expr {$before + [run_capacity [expr {($x1 - $x0) / $row_width($index)}]]}]
      }
      set gain [expr {[run_capacity [expr {($right - $left) / $row_width($index)}]] - $before}]
      if {$gain > 0 && ($best eq "" || $gain > [lindex $best 1])} {
        set best [list $inst $gain $index]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst gain index
    set box [$inst getBBox]
    set span [list [$box xMin] [$box xMax]]
    set used($index) [lsearch -all -inline -not -exact $used($index) $span]
    set candidates [lsearch -all -inline -not -exact $candidates $inst]
    lappend moved [list $inst $key]
    set need [expr {$need - $gain}]
  }
  puts [format "decap: tile %s gives up %d cells for its floor of %.2f pF" $key \
    [llength [lsearch -all -index 1 $moved $key]] [tile_floor $key]]
}

# Each cell moves to the nearest free run outside the short tiles.
foreach record $moved {
  set inst  [lindex $record 0]
  set box   [$inst getBBox]
  set width [$box dx]
  set from  [row_of [$box yMin]]
  set best  ""
  for {set index 0} {$index < $row_index} {incr index} {
    set dy [expr {abs($row_y($index) - $row_y($from))}]
    if {$dy > 20 * $row_height} {
      continue
    }
    foreach run [free_runs $index] {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {max($x0, min($x1 - $width, [$box xMin]))}]
      set x [expr {$row_x($index) + (($x - $row_x($index)) / $row_width($index)) * $row_width($index)}]
      if {$x < $x0} {
        set x [expr {$x + $row_width($index)}]
      }
      if {$x + $width > $x1} {
        continue
      }
      set key [tile_of [expr {$x + $width / 2}] [expr {$row_y($index) + $row_height / 2}]]
      if {$key in $short} {
        continue
      }
      set distance [expr {abs($x - [$box xMin]) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $x]
      }
    }
  }
  if {$best eq ""} {
    error "decap: no free run for [$inst getName] near its tile"
  }
  lassign $best distance index x
  $inst setLocation $x $row_y($index)
  $inst setOrient $row_orient($index)
  lappend used($index) [list $x [expr {$x + $width}]]
  puts [format "decap: %s moves %.2f um" [$inst getName] [expr {double($distance) / $dbu}]]
}

# The moved cells are legalized alone and their nets routed again.
if {[llength $moved] > 0} {
  set moved_insts [lmap record $moved {lindex $record 0}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted 0
  foreach inst $moved_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "decap: wires of $rerouted nets removed"
  detailed_route \
    -output_drc $results_dir/6_2_decap_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1

  foreach name {rows_at used switching tile_li1 tile_rows gaps free} {
    array unset $name
  }
  eval $survey
}

# =============================================================================
# Placement
# =============================================================================

set total_switching 0.0
set total_rows 0.0
foreach key [array names tile_rows] {
  set total_switching [expr {$total_switching + [get_or_zero switching($key)]}]
  set total_rows [expr {$total_rows + $tile_rows($key)}]
}
set goal [expr {$decap_target * (1.0 + $decap_margin / 100.0)}]
set order {}
foreach key [array names tile_rows] {
  lappend order [list $key [get_or_zero switching($key)]]
}
set order [lsort -real -decreasing -index 1 $order]

set placed_total 0.0
set decap_count 0

# Fills the gaps of one tile until it holds LIMIT pF, within the li1 limit
proc fill_tile {key limit} {
  upvar #0 gaps gaps placed placed free free tile_li1 tile_li1 tile_rows tile_rows
  global block db decap_masters cell_capacitance cell_li1 li1_ceiling fill_li1_ratio \
    row_width row_orient decap_prefix placed_total decap_count dbu row_height
  if {![info exists gaps($key)]} {
    return
  }
  set remaining {}
  foreach gap $gaps($key) {
    lassign $gap x y sites index
    while {$sites >= 3 && [get_or_zero placed($key)] < $limit} {
      # the widest decap that fits the gap and stays within the li1 limit
      set master ""
      foreach candidate $decap_masters {
        regexp {_(\d+)$} $candidate -> width
        if {$width > $sites} {
          continue
        }
        set area [expr {double($width) * $row_width($index) * $row_height / $dbu / $dbu}]
        set left [expr {$free($key) - $area}]
        set li1 [expr {[get_or_zero tile_li1($key)] + $cell_li1($candidate) + $fill_li1_ratio * $left}]
        if {$li1 <= $li1_ceiling * $tile_rows($key)} {
          set master $candidate
          break
        }
      }
      if {$master eq ""} {
        break
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] "$decap_prefix$decap_count"]
      $inst setOrient $row_orient($index)
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr decap_count
      set tile_li1($key) [expr {[get_or_zero tile_li1($key)] + $cell_li1($master)}]
      set free($key) $left
      set placed($key) [expr {[get_or_zero placed($key)] + $cell_capacitance($master) / 1000.0}]
      set placed_total [expr {$placed_total + $cell_capacitance($master) / 1000.0}]
      set x [expr {$x + $width * $row_width($index)}]
      incr sites -$width
    }
    if {$sites >= 3} {
      lappend remaining [list $x $y $sites $index]
    }
  }
  set gaps($key) $remaining
}

# Every tile first gets its floor by row area, and then the tiles take their
# share by switching in order of need. Whatever the li1 limit turned away is
# made up in the same order.
foreach item $order {
  set key [lindex $item 0]
  fill_tile $key [expr {$decap_floor_share * $goal * $tile_rows($key) / $total_rows}]
}
foreach item $order {
  lassign $item key power
  if {$placed_total >= $goal} {
    break
  }
  fill_tile $key [expr {$goal * $power / $total_switching}]
}
foreach item $order {
  if {$placed_total >= $goal} {
    break
  }
  fill_tile [lindex $item 0] [expr {[get_or_zero placed([lindex $item 0])] + $goal - $placed_total}]
}

set short 0
foreach key [array names tile_rows] {
  set floor [expr {$decap_floor_share * $decap_target * $tile_rows($key) / $total_rows}]
  if {[get_or_zero placed($key)] < $floor} {
    puts "decap: tile $key holds [format %.2f [get_or_zero placed($key)]] pF, under its floor of [format %.2f $floor] pF"
    incr short
  }
}
puts [format "decap: %d cells, %.1f pF placed against %.1f pF with margin, %d tiles under their floor" \
  $decap_count $placed_total $goal $short]
if {$placed_total < $decap_target} {
  error "decap: [format %.1f $placed_total] pF placed, under the target of $decap_target pF"
}

# =============================================================================
# Filler and checks
# =============================================================================

filler_placement $filler_masters
global_connect
check_placement -verbose

extract_corners
report_corners "with decap"

save_stage 6_2_decap
