# -----------------------------------------------------------------------------
# spares.tcl : spare cell groups on a grid over the logic
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set start [clock milliseconds]

foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    error "[$inst getName] already carries the spare prefix"
  }
}

# =============================================================================
# Registers
# =============================================================================

# macros with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set halo [$inst getHalo]
    lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

proc over_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A register is {x y clock} at the centre of the flop, in database units.
# Global placement leaves some registers over the macros, which the
# legalizer moves out later, so they are left out here.
set registers {}
set over 0
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[over_macro $x $y]} {
    incr over
    continue
  }
  lappend registers [list $x $y [clock_port_of [$inst findITerm CLK]]]
}
puts "registers: [llength $registers], and $over over the macros"

# =============================================================================
# Free sites
# =============================================================================

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Each row keeps the site spans that fixed cells, hard blockages and fences
# occupy, sorted. Hard blockages and the fences keep groups out. The soft blockages over
# the channel mouths do not, because the placer still puts registers deep in
# a mouth, more than the reach from either end.
set keep_outs {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keep_outs [[$blockage getBBox] getBox]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs [$box getBox]
  }
}

proc add_span {key first last} {
  dict lappend ::occupied $key [list $first $last]
}

set row_list {}
set occupied {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$row getName]
  dict set row_info $key [list $row [$box xMin] [$box yMin] [$row getSiteCount] [$box yMax]]
  dict set occupied $key {}
  lappend row_list $key
  foreach keep_out $keep_outs {
    if {[$keep_out yMin] < [$box yMax] && [$box yMin] < [$keep_out yMax] &&
        [$keep_out xMin] < [$box xMax] && [$box xMin] < [$keep_out xMax]} {
      add_span $key [expr {([$keep_out xMin] - [$box xMin]) / $site_width}] \
        [expr {([$keep_out xMax] - [$box xMin] + $site_width - 1) / $site_width}]
    }
  }
}

# rows by y, to find the row under a fixed cell
foreach key $row_list {
  lassign [dict get $row_info $key] row x0 y0 sites
  dict lappend rows_at $y0 $key
}

proc mark_cell {inst} {
  set box [$inst getBBox]
  if {![dict exists $::rows_at [$box yMin]]} {
    return
  }
  foreach key [dict get $::rows_at [$box yMin]] {
    lassign [dict get $::row_info $key] row x0 y0 sites
    set x1 [expr {$x0 + $sites * $::site_width}]
    if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
      add_span $key [expr {([$box xMin] - $x0) / $::site_width}] \
        [expr {([$box xMax] - $x0 + $::site_width - 1) / $::site_width}]
    }
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {LOCKED FIRM} && ![[$inst getMaster] isBlock]} {
    mark_cell $inst
  }
}
dict for {key spans} $occupied {
  dict set occupied $key [lsort -integer -index 0 $spans]
}

# =============================================================================
# Group packing
# =============================================================================

# cell widths in sites, the tie cell with its placement padding on both sides
set cells {}
set group_sites 0
foreach {role master_name} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set sites [expr {[$master getWidth] / $site_width}]
  set pad   [expr {$master_name in $padding_masters ? $padding_sites : 0}]
  lappend cells [list $role $master $sites $pad]
  incr group_sites [expr {$sites + 2 * $pad}]
}
set span_limit [expr {round($spare_span_limit * $dbu / $site_width)}]

# Packs the group from site first, stepping over occupied spans. Returns the
# site of each cell and the end site, or {} where the row runs out.
proc pack {key first} {
  lassign [dict get $::row_info $key] row x0 y0 sites
  set spans    [dict get $::occupied $key]
  set position $first
  set placed   {}
  foreach cell $::cells {
    lassign $cell role master width pad
    set need [expr {$width + 2 * $pad}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $spans {
        lassign $span low high
        if {$low < $position + $need && $position < $high} {
          set position $high
          set moved 1
        }
      }
    }
    if {$position + $need > $sites} {
      return {}
    }
    lappend placed [expr {$position + $pad}]
    incr position $need
  }
  return [list $placed $position]
}

# Nearest packing of the group to x y, as {cost key sites first end}, or {}
# if none lies within the limit.
proc find_place {x y limit} {
  set best {}
  set best_cost $limit
  set keys [lsort -real -index 1 [lmap key $::row_list {
    lassign [dict get $::row_info $key] row x0 y0 sites y1
    list $key [expr {abs(($y0 + $y1) / 2.0 - $y)}]
  }]]
  foreach entry $keys {
    lassign $entry key dy
    if {$dy >= $best_cost} {
      break
    }
    lassign [dict get $::row_info $key] row x0 y0 sites
    set target [expr {round(($x - $x0) / double($::site_width)) - $::group_sites / 2}]
    set starts [list [expr {max(0, min($sites - $::group_sites, $target))}]]
    foreach span [dict get $::occupied $key] {
      lassign $span low high
      lappend starts $high [expr {$low - $::group_sites}]
    }
    foreach first [lsort -unique -integer $starts] {
      if {$first < 0 || abs($first - $target) * $::site_width > $best_cost} {
        continue
      }
      set packed [pack $key $first]
      if {$packed eq ""} {
        continue
      }
      lassign $packed placed end
      if {$end - $first > $::span_limit} {
        continue
      }
      set centre [expr {$x0 + ($first + $end) / 2.0 * $::site_width}]
      set cost [expr {hypot($centre - $x, ($y0 + [lindex [dict get $::row_info $key] 4]) / 2.0 - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $cost $key $placed $first $end]
      }
    }
  }
  return $best
}

# =============================================================================
# Grid
# =============================================================================

# Nodes stand at the core centre and every pitch from it, within the core.
# A node whose square holds no register stands over a macro or an empty
# corner and is left out.
set pitch   [expr {$spare_pitch * $dbu}]
set columns [expr {2 * int(floor([$core dx] / 2.0 / $pitch)) + 1}]
set lines   [expr {2 * int(floor([$core dy] / 2.0 / $pitch)) + 1}]
set grid_x0 [expr {([$core xMin] + [$core xMax]) / 2.0 - ($columns - 1) / 2 * $pitch}]
set grid_y0 [expr {([$core yMin] + [$core yMax]) / 2.0 - ($lines - 1) / 2 * $pitch}]

set filled {}
foreach register $registers {
  lassign $register x y
  set column [expr {int(round(($x - $grid_x0) / $pitch))}]
  set line   [expr {int(round(($y - $grid_y0) / $pitch))}]
  dict incr filled $column,$line
}

# A node over only a few registers, at a gap mouth or beside a fence, may
# be left to the cover below (spare_node_registers).
set node_least [expr {[info exists spare_node_registers] ? $spare_node_registers : 1}]

set targets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    if {[dict exists $filled $column,$line] && [dict get $filled $column,$line] >= $node_least} {
      lappend targets [list [expr {$grid_x0 + $column * $pitch}] [expr {$grid_y0 + $line * $pitch}] grid]
    }
  }
}
puts [format "grid: %d x %d nodes of %.0f um, %d over registers" $columns $lines $spare_pitch [llength $targets]]

# =============================================================================
# Groups
# =============================================================================

# A group is {x y key placed origin x0 y0 x1 y1}, x y the centre of its
# span and x0 to y1 its box.
set groups {}
proc place_near {x y} {
  set found [find_place $x $y [expr {$::spare_pitch * $::dbu}]]
  if {$found eq ""} {
    error [format "no room for a spare group within %.0f um of %.1f %.1f um" $::spare_pitch \
      [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  }
  return $found
}

# A packing that starts in an occupied span, such as a fence, steps over it,
# so its first cell can stand well right of the first site. With
# spare_box_from_cells the group's box starts at that cell.
proc box_first {placed first} {
  if {[info exists ::spare_box_from_cells] && $::spare_box_from_cells} {
    return [lindex $placed 0]
  }
  return $first
}

proc claim {found origin} {
  lassign $found cost key placed first end
  lassign [dict get $::row_info $key] row x0 y0 sites y1
  add_span $key $first $end
  dict set ::occupied $key [lsort -integer -index 0 [dict get $::occupied $key]]
  set left  [expr {$x0 + [box_first $placed $first] * $::site_width}]
  set right [expr {$x0 + $end * $::site_width}]
  lappend ::groups [list [expr {($left + $right) / 2.0}] [expr {($y0 + $y1) / 2.0}] $key $placed $origin \
    $left $y0 $right $y1]
  return $cost
}

# distance from a point to the nearest point of a group
proc group_distance {group x y} {
  lassign [lrange $group 5 8] x0 y0 x1 y1
  return [expr {hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1))}]
}

# A node whose place falls within half a pitch of an earlier group, as
# beside the narrow gap G1, is left to the cover below.
set worst_shift 0.0
set merged 0
foreach target $targets {
  lassign $target x y
  set found [place_near $x $y]
  lassign $found cost key placed first end
  lassign [dict get $row_info $key] row x0 y0 sites y1
  set centre_x [expr {$x0 + ($first + $end) / 2.0 * $site_width}]
  set centre_y [expr {($y0 + $y1) / 2.0}]
  set near 0
  foreach group $groups {
    if {hypot([lindex $group 0] - $centre_x, [lindex $group 1] - $centre_y) < $pitch / 2} {
      set near 1
    }
  }
  if {$near} {
    incr merged
    continue
  }
  claim $found grid
  set worst_shift [expr {max($worst_shift, $cost)}]
}
puts [format "grid groups: %d, %d left out beside another, farthest %.1f um from its node" [llength $groups] \
  $merged [expr {$worst_shift / $dbu}]]

# Registers still move a long way in the timing-driven placement, so every
# row wide enough for a group is covered, sampled along every other row.
# The strips between the fences and the core edge hold only ties and port
# buffers and are left out.
set edge_gap [expr {round($fence_edge_gap * $dbu)}]
proc left_out {x y} {
  return [expr {$x < [$::core xMin] + $::edge_gap || $x > [$::core xMax] - $::edge_gap}]
}

set step   [expr {round($spare_sample_step * $dbu)}]
set cover  [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set group_width [expr {$group_sites * $site_width}]
set samples {}
set row_index 0
set row_box    [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
foreach key $row_list {
  lassign [dict get $row_info $key] row x0 y0 sites y1

  # Rows cut by macros are listed with all the first pieces ahead of the
  # rest, so every other row of the list can miss a whole channel. With
  # spare_sample_by height, every other row by its height is taken instead.
  if {[info exists spare_sample_by] && $spare_sample_by eq "height"} {
    set skip [expr {(($y0 - [$core yMin]) / $row_height) % 2}]
  } else {
    set skip [expr {[incr row_index] % 2}]
  }
  if {$skip || $sites * $site_width < $group_width} {
    continue
  }
  set y [expr {($y0 + $y1) / 2}]
  for {set x [expr {$x0 + $step / 2}]} {$x < $x0 + $sites * $site_width} {incr x $step} {
    if {[left_out $x $y]} {
      continue
    }
    set distance 1e12
    foreach group $groups {
      set distance [expr {min($distance, [group_distance $group $x $y])}]
    }
    lappend samples [list $x $y $distance]
  }
}

# The farthest sample gets a group until all lie within the cover. Of the
# places near it that cover it, the one that covers most of the open
# samples is taken, which saves groups at corners and gap ends.
proc box_of {found} {
  lassign $found cost key placed first end
  lassign [dict get $::row_info $key] row x0 y0 sites y1
  return [list 0 0 0 0 0 [expr {$x0 + [box_first $placed $first] * $::site_width}] $y0 \
    [expr {$x0 + $end * $::site_width}] $y1]
}

set offsets {}
for {set dx -80} {$dx <= 80} {incr dx 20} {
  for {set dy -80} {$dy <= 80} {incr dy 20} {
    if {hypot($dx, $dy) <= 90} {
      lappend offsets [list [expr {$dx * $dbu}] [expr {$dy * $dbu}]]
    }
  }
}

set added 0
while {1} {
  set open {}
  set worst 0.0
  set worst_index -1
  set index 0
  foreach sample $samples {
    set distance [lindex $sample 2]
    if {$distance > $cover} {
      lappend open $index
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
    }
    incr index
  }
  if {$worst_index < 0} {
    break
  }
  if {$added >= 100} {
    error "row area still uncovered after 100 added groups"
  }
  lassign [lindex $samples $worst_index] x y
  set best {}
  set best_score 0
  foreach offset $offsets {
    lassign $offset dx dy
    set found [find_place [expr {$x + $dx}] [expr {$y + $dy}] [expr {$spare_pitch * $dbu}]]
    if {$found eq ""} {
      continue
    }
    set box [box_of $found]
    if {[group_distance $box $x $y] > $cover} {
      continue
    }
    set score 0
    foreach other $open {
      lassign [lindex $samples $other] sx sy
      if {[group_distance $box $sx $sy] <= $cover} {
        incr score
      }
    }
    if {$score > $best_score} {
      set best_score $score
      set best $found
    }
  }
  if {$best eq ""} {
    error [format "no group can cover the site at %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  claim $best cover
  set group [lindex $groups end]
  set samples [lmap sample $samples {
    lassign $sample sx sy distance
    list $sx $sy [expr {min($distance, [group_distance $group $sx $sy])}]
  }]
  incr added
  puts [format "cover group %d at %.1f %.1f um, for a site %.1f um from the nearest group, %d sites covered" \
    [llength $groups] [expr {[lindex $group 0] / $dbu}] [expr {[lindex $group 1] / $dbu}] [expr {$worst / $dbu}] \
    $best_score]
}
puts [format "cover groups: %d, samples: %d" $added [llength $samples]]

set worst 0.0
foreach register $registers {
  lassign $register x y
  set distance 1e12
  foreach group $groups {
    set distance [expr {min($distance, [group_distance $group $x $y])}]
  }
  set worst [expr {max($worst, $distance)}]
}
puts [format "registers: farthest %.1f um from a group" [expr {$worst / $dbu}]]

# =============================================================================
# Clocks
# =============================================================================

# A group's flop takes the clock of most registers within the reach. Where
# fewer than the least number of groups come out on fabric_clk, the groups
# nearest the fabric_clk registers take it too.
set reach [expr {$spare_reach * $dbu}]
set fabric_x 0.0
set fabric_y 0.0
set fabric_count 0
foreach register $registers {
  lassign $register x y clock
  if {$clock eq "fabric_clk"} {
    set fabric_x [expr {$fabric_x + $x}]
    set fabric_y [expr {$fabric_y + $y}]
    incr fabric_count
  }
}
if {$fabric_count == 0} {
  error "no register on fabric_clk"
}
set fabric_x [expr {$fabric_x / $fabric_count}]
set fabric_y [expr {$fabric_y / $fabric_count}]

set clocks {}
set ranked {}
set index 0
foreach group $groups {
  lassign $group gx gy
  set votes [dict create core_clk 0 fabric_clk 0]
  foreach register $registers {
    lassign $register x y clock
    if {[group_distance $group $x $y] <= $reach} {
      dict incr votes $clock
    }
  }
  lappend clocks [expr {[dict get $votes fabric_clk] > [dict get $votes core_clk] ? "fabric_clk" : "core_clk"}]
  lappend ranked [list $index [expr {hypot($gx - $fabric_x, $gy - $fabric_y)}]]
  incr index
}
set voted [llength [lsearch -all $clocks fabric_clk]]
foreach entry [lsort -real -index 1 $ranked] {
  if {[llength [lsearch -all $clocks fabric_clk]] >= $spare_fabric_min} {
    break
  }
  lset clocks [lindex $entry 0] fabric_clk
}
puts "fabric_clk groups: $voted by their registers, [expr {[llength [lsearch -all $clocks fabric_clk]] - $voted}] added"

# =============================================================================
# Cells
# =============================================================================

set index 0
foreach group $groups clock $clocks {
  lassign $group gx gy key placed
  lassign [dict get $row_info $key] row x0 y0 sites
  set prefix ${spare_prefix}$index
  set low  [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]

  foreach cell $cells site $placed {
    lassign $cell role master
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$x0 + $site * $site_width}] $y0
    $inst setPlacementStatus FIRM

    if {$role eq "tie"} {
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {$pin in $spare_high_pins} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }

    # A flop held by dont_touch stops the clock tree builder.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  incr index
}

foreach group $groups clock $clocks {
  if {$clock eq "fabric_clk"} {
    puts [format "fabric_clk group at %.1f %.1f um" [expr {[lindex $group 0] / $dbu}] [expr {[lindex $group 1] / $dbu}]]
  }
}
set fabric_groups [llength [lsearch -all $clocks fabric_clk]]
puts [format "spare groups: %d, %d cells, %d flops on core_clk and %d on fabric_clk, %.1f s" \
  [llength $groups] [expr {[llength $groups] * [llength $cells]}] \
  [expr {[llength $groups] - $fabric_groups}] $fabric_groups \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

save_stage 3_1_spares
