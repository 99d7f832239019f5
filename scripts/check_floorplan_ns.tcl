# -----------------------------------------------------------------------------
# check_floorplan_ns.tcl : macros, fences and pins of the north-south derivative
# -----------------------------------------------------------------------------

# =============================================================================
# Outline
# =============================================================================

set aspect         [expr {double([$core dy]) / [$core dx]}]
set planned_aspect [expr {1.0 / $core_aspect}]
puts [format "core aspect %.3f (height to width), planned %.3f" $aspect $planned_aspect]
if {abs($aspect / $planned_aspect - 1.0) > 0.01} {
  fail [format "core aspect %.3f lies more than 1 %% from the planned %.3f" $aspect $planned_aspect]
}

# =============================================================================
# Macros
# =============================================================================

if {[llength $macros] != [llength $macro_plan] / 4} {
  fail "[llength $macros] macros, planned [expr {[llength $macro_plan] / 4}]"
}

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
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$unit is placed [$inst getOrient], not R0, MY, MX or R180"
  } elseif {[$inst getOrient] ne $orient} {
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

# columns and the channel between them
foreach row {north middle south} {
  if {![info exists placed(west,$row)] || ![info exists placed(east,$row)]} {
    continue
  }
  set west_space [um [expr {[$placed(west,$row) xMin] - [$core xMin]}]]
  set east_space [um [expr {[$core xMax] - [$placed(east,$row) xMax]}]]
  set channel    [um [expr {[$placed(east,$row) xMin] - [$placed(west,$row) xMax]}]]
  puts [format "%s row: edges %.2f and %.2f um, channel %.2f um" $row $west_space $east_space $channel]
  foreach space [list $west_space $east_space] {
    if {abs($space - $macro_edge_space) > 1.0} {
      fail [format "$row row keeps %.2f um from a core edge, planned %.1f um" $space $macro_edge_space]
    }
  }
  if {$channel < $macro_gap_min} {
    fail [format "$row row leaves a channel of %.2f um, planned at least %.1f um" $channel $macro_gap_min]
  }
}

# band A
lassign $band_a_rows upper lower
if {[info exists placed(west,$upper)] && [info exists placed(west,$lower)]} {
  set band_a [um [expr {[$placed(west,$upper) yMin] - [$placed(west,$lower) yMax]}]]
  puts [format "band A between the %s and %s rows: %.2f um" $upper $lower $band_a]
  if {$band_a > $band_a_height + 0.01} {
    fail [format "band A is %.2f um high, planned at most %.1f um" $band_a $band_a_height]
  }
}

# channel between the macro columns, less the halos
set channel_x0 [$core xMin]
set channel_x1 [$core xMax]
foreach row {north middle south} {
  if {[info exists placed(west,$row)]} {
    set channel_x0 [expr {max($channel_x0, [$placed(west,$row) xMax])}]
  }
  if {[info exists placed(east,$row)]} {
    set channel_x1 [expr {min($channel_x1, [$placed(east,$row) xMin])}]
  }
}
set channel_x0 [expr {$channel_x0 + round($macro_halo * $dbu)}]
set channel_x1 [expr {$channel_x1 - round($macro_halo * $dbu)}]

# =============================================================================
# Keep-outs
# =============================================================================

set soft_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft_blockages
  }
}
puts "soft placement blockages: $soft_blockages"
if {$soft_blockages < 3} {
  fail "$soft_blockages soft blockages, expected one at each of the 3 channel mouths"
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

if {$fence_file ne $def_file && ![file exists $fence_file]} {
  fail "no fence DEF $fence_file"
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

set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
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

  if {$edge eq "north"} {
    set edge_distance [um [expr {[$core yMax] - $fence_y1}]]
    set at_end [expr {$fence_y0 >= $core_middle}]
  } else {
    set edge_distance [um [expr {$fence_y0 - [$core yMin]}]]
    set at_end [expr {$edge eq "south" && $fence_y1 <= $core_middle}]
  }
  puts [format "%s fence: %.2f x %.2f um, %.0f um2, %.2f um from the %s core edge, %d of %d cells inside, %.1f %% density" \
    $unit [um [expr {$fence_x1 - $fence_x0}]] [um [expr {$fence_y1 - $fence_y0}]] $area $edge_distance $edge \
    $inside $cells [expr {100 * $density}]]

  if {$area < $planned_area} {
    fail [format "%s fence holds %.0f um2, planned at least %.0f um2" $unit $area $planned_area]
  }
  if {$fence_x0 < $channel_x0 || $fence_x1 > $channel_x1} {
    fail [format "%s fence spans x %.2f to %.2f um, outside the channel from %.2f to %.2f um" $unit \
      [um $fence_x0] [um $fence_x1] [um $channel_x0] [um $channel_x1]]
  }
  if {!$at_end || $edge_distance < 0 || $edge_distance > $fence_edge_gap + 1.0} {
    fail [format "%s fence at y %.2f to %.2f um is not at the %s end of the channel, %.1f um inside the core edge" \
      $unit [um $fence_y0] [um $fence_y1] $edge $fence_edge_gap]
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

set max_layer [[[$block getTech] findLayer $max_signal_layer] getRoutingLevel]
puts [format "north and south pins held to x %.2f to %.2f um" [um $channel_x0] [um $channel_x1]]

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
    if {[$box xMin] < $channel_x0 || [$box xMax] > $channel_x1} {
      fail [format "%s lies at x %.2f um, outside the channel from %.2f to %.2f um" [$bterm getName] \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um $channel_x0] [um $channel_x1]]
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

# North and south pins run from west to east, west and east pins from north
# to south, in the planned order.
foreach edge {north south west east} {
  set last      ""
  set last_name ""
  foreach name [planned_pins [dict get $pin_plan $edge]] {
    set box [[$block findBTerm $name] getBBox]
    if {$edge in {north south}} {
      set along [$box xMin]
      if {$last ne "" && $along <= $last} {
        fail "$name stands west of $last_name, against the planned order"
      }
    } else {
      set along [$box yMax]
      if {$last ne "" && $along >= $last} {
        fail "$name stands north of $last_name, against the planned order"
      }
    }
    set last      $along
    set last_name $name
  }
}
