# -----------------------------------------------------------------------------
# check_floorplan_x8.tcl : macros, fences and pins of the x8 derivative
# -----------------------------------------------------------------------------

# =============================================================================
# Outline
# =============================================================================

# The outline is frozen, so settings without a frozen core are a fault here
# rather than a skipped check.
if {[llength $frozen_core] != 2} {
  fail "no frozen core in the settings"
}

set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core aspect %.3f (width to height), planned %.3f" $aspect $core_aspect]
if {abs($aspect / $core_aspect - 1.0) > 0.01} {
  fail [format "core aspect %.3f lies more than 1 %% from the planned %.3f" $aspect $core_aspect]
}

# locked die area, 2,400,255 um2 within 1 %
set die_area_limits {2376252 2424257}
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
lassign $die_area_limits area_low area_high
puts [format "die area %.0f um2, locked %d to %d um2" $die_area $area_low $area_high]
if {$die_area < $area_low || $die_area > $area_high} {
  fail [format "die area %.0f um2 lies outside the locked %d to %d um2" $die_area $area_low $area_high]
}

# =============================================================================
# Macros
# =============================================================================

set halo_width [expr {round($macro_halo * $dbu)}]
set site       [[[ord::get_db] findMaster $tap_master] getWidth]
set site_width [um $site]

if {[llength $macros] != [llength $macro_plan] / 4} {
  fail "[llength $macros] macros, planned [expr {[llength $macro_plan] / 4}]"
}

array set macro_inst {}
array set column_width {west 0 middle 0 east 0}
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
  set macro_inst($unit) [lindex $found 0]
  set width [[[lindex $found 0] getMaster] getWidth]
  set column_width($column) [expr {max($column_width($column), $width)}]
}

# Column places follow the floorplan's rule: the outer columns a whole number
# of sites inside the edge space, and the rest split between G1 and G2 in
# their ratio, in whole sites.
set edge_sites [expr {int(ceil($macro_edge_space / $site_width))}]
set west_x     [expr {[$core xMin] + $edge_sites * $site}]
set east_x     [expr {[$core xMax] - $edge_sites * $site - $column_width(east)}]
set free_width [expr {$east_x - $west_x - $column_width(west) - $column_width(middle)}]
lassign $macro_gap_ratio ratio_g1 ratio_g2
set gap_g1     [expr {round(double($free_width) * $ratio_g1 / ($ratio_g1 + $ratio_g2) / $site) * $site}]
array set column_x [list west $west_x middle [expr {$west_x + $column_width(west) + $gap_g1}] east $east_x]

lassign $sram_edge_window phase_low phase_high
array set placed {}
foreach {unit column row orient} $macro_plan {
  if {![info exists macro_inst($unit)]} {
    continue
  }
  set inst $macro_inst($unit)
  set box  [$inst getBBox]
  set placed($column,$row) $box
  puts [format "%-14s %-6s %-5s %-4s at x %8.2f y %8.2f, top edge %8.2f um" $unit $column $row \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]

  # orientation, bottom face to the channel
  set placed_orient [$inst getOrient]
  if {$placed_orient ni {R0 MY MX R180}} {
    fail "$unit is placed $placed_orient, not R0, MY, MX or R180"
  } elseif {($row eq "north" && $placed_orient ni {R0 MY}) || ($row eq "south" && $placed_orient ni {MX R180})} {
    fail "$unit is placed $placed_orient, which turns its bottom face away from the channel"
  }
  if {$placed_orient ne $orient} {
    fail "$unit is placed $placed_orient, planned $orient"
  }

  # column and row
  if {abs([$box xMin] - $column_x($column)) > 1} {
    fail [format "%s stands at x %.2f um, planned in the %s column at x %.2f um" $unit [um [$box xMin]] \
      $column [um $column_x($column)]]
  }
  if {$row eq "north" && [$box yMax] != [$core yMax]} {
    fail [format "%s top edge is at y %.2f um, planned flush with the core top at %.2f um" $unit \
      [um [$box yMax]] [um [$core yMax]]]
  }

  # A south macro stands on the lowest place whose top edge keeps the track
  # rule, so it is less than one track pitch above the core edge.
  set lift [um [expr {[$box yMin] - [$core yMin]}]]
  if {$row eq "south" && ($lift < 0 || $lift >= $sram_edge_pitch)} {
    fail [format "%s stands %.2f um above the south core edge, planned less than %.1f um" $unit $lift \
      $sram_edge_pitch]
  }

  set phase [expr {fmod([um [$box yMax]], $sram_edge_pitch)}]
  if {$phase < $phase_low || $phase > $phase_high} {
    fail [format "%s top edge is %.2f um above a %.1f um grid line, planned %.1f to %.1f um" $unit $phase \
      $sram_edge_pitch $phase_low $phase_high]
  }

  set macro_halo_box [$inst getHalo]
  if {$macro_halo_box eq "NULL"} {
    fail [format "%s has no halo, planned %.1f um" $unit $macro_halo]
  } else {
    set least [expr {min([$macro_halo_box xMin], [$macro_halo_box yMin], [$macro_halo_box xMax], [$macro_halo_box yMax])}]
    if {$least < $halo_width} {
      fail [format "%s has a halo of %.1f um, planned %.1f um" $unit [um $least] $macro_halo]
    }
  }
}

# gaps between the columns
foreach row {north south} {
  if {![info exists placed(west,$row)] || ![info exists placed(middle,$row)] || ![info exists placed(east,$row)]} {
    continue
  }
  set gap(G1,$row) [um [expr {[$placed(middle,$row) xMin] - [$placed(west,$row) xMax]}]]
  set gap(G2,$row) [um [expr {[$placed(east,$row) xMin] - [$placed(middle,$row) xMax]}]]
  puts [format "%s row: G1 %.2f um, G2 %.2f um" $row $gap(G1,$row) $gap(G2,$row)]
  foreach name {G1 G2} {
    if {$gap($name,$row) < $macro_gap_min} {
      fail [format "%s row leaves %s %.2f um wide, planned at least %.1f um" $row $name $gap($name,$row) \
        $macro_gap_min]
    }
  }
}

# channel of each column, inside the halos
foreach column {west middle east} {
  if {![info exists placed($column,north)] || ![info exists placed($column,south)]} {
    continue
  }
  set low  [expr {[$placed($column,south) yMax] + $halo_width}]
  set high [expr {[$placed($column,north) yMin] - $halo_width}]
  if {$low >= $high} {
    fail [format "%s column leaves no channel, its south macro top at y %.2f um and north macro foot at y %.2f um" \
      $column [um [$placed($column,south) yMax]] [um [$placed($column,north) yMin]]]
    continue
  }
  set channel_low($column)  $low
  set channel_high($column) $high
  puts [format "%s channel: y %.2f to %.2f um" $column [um $low] [um $high]]
}

# =============================================================================
# Keep-outs
# =============================================================================

set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "soft placement blockages: [llength $soft_boxes]"

# Each mouth spans its gap inside the halos and reaches mouth_depth into the
# gap from the face of the macro that stands farther back from the channel.
set depth [expr {round($mouth_depth * $dbu)}]
foreach {name left right} {G1 west middle G2 middle east} {
  foreach row {north south} {
    if {![info exists placed($left,$row)] || ![info exists placed($right,$row)]} {
      continue
    }
    set x0 [$placed($left,$row) xMax]
    set x1 [$placed($right,$row) xMin]
    if {$row eq "north"} {
      set mouth [expr {max([$placed($left,$row) yMin], [$placed($right,$row) yMin])}]
    } else {
      set mouth [expr {min([$placed($left,$row) yMax], [$placed($right,$row) yMax])}]
    }
    set found 0
    foreach box $soft_boxes {
      lassign $box bx0 by0 bx1 by1
      set face [expr {$row eq "north" ? $by0 : $by1}]
      if {$bx0 >= $x0 && $bx1 <= $x1 && $bx1 - $bx0 >= $x1 - $x0 - 2 * $halo_width &&
          abs($face - $mouth) <= $halo_width && $by1 - $by0 >= $depth} {
        set found 1
      }
    }
    if {!$found} {
      fail [format "no soft blockage at the %s %s mouth, x %.2f to %.2f um at y %.2f um" $name $row \
        [um $x0] [um $x1] [um $mouth]]
    }
  }
}

# =============================================================================
# Port fences
# =============================================================================

# Placement takes the fences off once the cells stand, so a placed DEF has
# no regions. They are then read from the global placement DEF beside it,
# or from the DEF that FENCE_DEF names.
set fences [dict create]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fence_file $def_file
if {[info exists ::env(FENCE_DEF)] && $::env(FENCE_DEF) ne ""} {
  set fence_file $::env(FENCE_DEF)
} elseif {[dict size $fences] == 0} {
  set fence_file [file join [file dirname $def_file] 3_1_global_place.def]
}

if {$fence_file ne $def_file && ![file readable $fence_file]} {
  fail "no readable fence DEF $fence_file"
} elseif {$fence_file ne $def_file} {
  set fences [dict create]
  set handle [open $fence_file]
  set text [read $handle]
  close $handle
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1] ||
      [list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    fail "$fence_file has another die than $def_file"
  }
  set start [string first "\nREGIONS " $text]
  set end   [string first "\nEND REGIONS" $text]
  if {$start >= 0 && $end > $start} {
    foreach statement [split [string range $text $start $end] ";"] {
      if {![regexp {^\s*-\s+(\S+)(.*)$} $statement -> name rest]} {
        continue
      }
      set points {}
      foreach {match x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $rest] {
        lappend points $x $y
      }
      foreach {x0 y0 x1 y1} $points {
        dict lappend fences $name [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
    }
  }
  unset text
}
puts "port fences: [dict size $fences] regions in $fence_file"

array set edge_column {west west east east}
foreach {unit edge planned_area} $port_fences {
  if {![dict exists $fences ${unit}_fence]} {
    fail "no region ${unit}_fence in $fence_file"
    continue
  }
  set boxes [dict get $fences ${unit}_fence]
  set area  0.0
  lassign [lindex $boxes 0] fence_x0 fence_y0 fence_x1 fence_y1
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set fence_x0 [expr {min($fence_x0, $x0)}]
    set fence_y0 [expr {min($fence_y0, $y0)}]
    set fence_x1 [expr {max($fence_x1, $x1)}]
    set fence_y1 [expr {max($fence_y1, $y1)}]
  }

  # cells of the unit whose origin lies in the fence
  set cells     0
  set inside    0
  set unit_area 0.0
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} {
      continue
    }
    incr cells
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        incr inside
        set master [$inst getMaster]
        set unit_area [expr {$unit_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        break
      }
    }
  }
  set density [expr {$area > 0 ? $unit_area / $area : 0.0}]

  if {$edge eq "west"} {
    set edge_distance [um [expr {$fence_x0 - [$core xMin]}]]
  } else {
    set edge_distance [um [expr {[$core xMax] - $fence_x1}]]
  }
  puts [format "%s fence: %.2f x %.2f um, %.0f um2, %.2f um from the %s core edge, %d of %d cells inside, %.1f %% density" \
    $unit [um [expr {$fence_x1 - $fence_x0}]] [um [expr {$fence_y1 - $fence_y0}]] $area $edge_distance $edge \
    $inside $cells [expr {100 * $density}]]

  if {$area < $planned_area} {
    fail [format "%s fence holds %.0f um2, planned at least %.0f um2" $unit $area $planned_area]
  }
  set column $edge_column($edge)
  if {[info exists channel_low($column)] &&
      ($fence_y0 < $channel_low($column) || $fence_y1 > $channel_high($column))} {
    fail [format "%s fence spans y %.2f to %.2f um, outside the %s channel from %.2f to %.2f um" $unit \
      [um $fence_y0] [um $fence_y1] $column [um $channel_low($column)] [um $channel_high($column)]]
  }
  if {$edge_distance < 0 || $edge_distance > $fence_edge_gap + 1.0} {
    fail [format "%s fence at x %.2f to %.2f um is not at the %s end of the %s channel, %.1f um inside the core edge" \
      $unit [um $fence_x0] [um $fence_x1] $edge $column $fence_edge_gap]
  }
  if {$cells == 0} {
    fail "$unit has no cells"
  } elseif {$density > $fence_density_limit} {
    fail [format "%s fills %.1f %% of its fence, over the %.0f %% limit" $unit [expr {100 * $density}] \
      [expr {100 * $fence_density_limit}]]
  }
}

# =============================================================================
# Pins
# =============================================================================

# west and east pins in the channel of their column, north and south pins
# over G2 inside the halos
set max_layer [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]
if {[info exists placed(middle,north)] && [info exists placed(east,north)]} {
  set g2_low  [expr {[$placed(middle,north) xMax] + $halo_width}]
  set g2_high [expr {[$placed(east,north) xMin] - $halo_width}]
} else {
  set g2_low  [$core xMin]
  set g2_high [$core xMax]
}
puts [format "north and south pins held to x %.2f to %.2f um" [um $g2_low] [um $g2_high]]

set checked_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {edge patterns} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set edge [pin_edge $bterm]
  set box  [$bterm getBBox]
  incr checked_pins
  if {$expected eq ""} {
    fail "$name has no planned edge"
  } elseif {$edge eq "inside"} {
    fail "$name is on no die edge, planned $expected"
  } elseif {$edge ne $expected} {
    fail "$name is on the $edge edge, planned $expected"
  } elseif {$edge in {north south}} {
    if {[$box xMin] < $g2_low || [$box xMax] > $g2_high} {
      fail [format "%s lies at x %.2f um, outside G2 from %.2f to %.2f um" $name \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um $g2_low] [um $g2_high]]
    }
  } elseif {[info exists channel_low($edge_column($edge))]} {
    set column $edge_column($edge)
    if {[$box yMin] < $channel_low($column) || [$box yMax] > $channel_high($column)} {
      fail [format "%s lies at y %.2f um, outside the %s channel from %.2f to %.2f um" $name \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] $column [um $channel_low($column)] \
        [um $channel_high($column)]]
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
        fail "$name has a pin above $max_signal_layer"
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

# Every signal pin has the layer and shape of the committed pin plan.
set plan_places [dict create]
if {![file readable $pin_plan_file]} {
  fail "no readable pin plan $pin_plan_file"
} else {
  set handle [open $pin_plan_file]
  set line_number 0
  foreach line [split [read $handle] \n] {
    incr line_number
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    set figures [lrange $fields 3 end]
    if {[llength $fields] != 7 || [llength [lsearch -all -not -regexp $figures {^-?[0-9]+(\.[0-9]+)?$}]] > 0} {
      fail "pin plan line $line_number is not pin, edge, layer and four figures: $line"
      continue
    }
    set name [lindex $fields 0]
    lassign [lrange $fields 2 end] layer x0 y0 x1 y1
    dict lappend plan_places $name [list $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  close $handle
}

if {[dict size $plan_places] > 0} {
  set matched 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $plan_places $name]} {
      fail "$name has no place in $pin_plan_file"
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set planned [dict get $plan_places $name]
    dict unset plan_places $name
    if {[lsort $shapes] ne [lsort $planned]} {
      lassign [lindex $shapes 0] layer x0 y0 x1 y1
      lassign [lindex $planned 0] plan_layer px0 py0 px1 py1
      if {$layer eq ""} {
        fail "$name has no pin shape, planned on $plan_layer"
      } else {
        fail [format "%s lies at %.3f %.3f %.3f %.3f um on %s, planned %.3f %.3f %.3f %.3f um on %s" $name \
          [um $x0] [um $y0] [um $x1] [um $y1] $layer [um $px0] [um $py0] [um $px1] [um $py1] $plan_layer]
      }
      continue
    }
    incr matched
  }
  foreach name [dict keys $plan_places] {
    fail "$name of $pin_plan_file is no pin of the layout"
  }
  puts "signal pins at their place in $pin_plan_file: $matched"
}
