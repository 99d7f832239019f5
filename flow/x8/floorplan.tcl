# -----------------------------------------------------------------------------
# x8/floorplan.tcl : outline, macros, keep-outs, taps and pins, x8 lanes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]

read_physical
read_libraries
read_verilog $netlist_file
link_design $design_top
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set logic_area 0.0
set scan_area  0.0
set macro_area 0.0
set sram_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in $sram_master} {
      lappend sram_insts $inst
    }
    continue
  }
  set logic_area [expr {$logic_area + $area}]
  if {[is_flop $master] && ![string match *__s*df* [$master getName]]} {
    set twin [[ord::get_db] findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
    if {$twin eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set scan_area [expr {$scan_area + [master_area $twin] - $area}]
  }
}
if {[llength $sram_insts] != [llength $macro_plan] / 4} {
  error "found [llength $sram_insts] SRAM macros, expected [expr {[llength $macro_plan] / 4}]"
}

# Taps, timing repair and the clock tree are not in the netlist yet: the
# allowance covers them, and the scan flops are counted at their own size.
set cell_area  [expr {($logic_area + $scan_area) * (1.0 + $cell_allowance)}]
set core_area  [expr {$cell_area / $target_utilization + $macro_area}]
set core_width [expr {sqrt($core_area * $core_aspect)}]

set tap_master_obj [[ord::get_db] findMaster $tap_master]
set site_width [expr {double([$tap_master_obj getWidth]) / $dbu}]
set row_height [expr {double([$tap_master_obj getHeight]) / $dbu}]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size $survivor_master] survivor_width survivor_height
lassign [master_size $lane_master] lane_width lane_height

set row_target [expr {int(round($core_width / $core_aspect / $row_height))}]
set step_limit 24

# The outline frozen with the RTL keeps its rows and sites, whatever the
# netlist area, and the derivation above is only reported.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core frozen_sites row_target
  set step_limit 0
}

# The north row's top edge, the core top, must be on a good track phase.
# Each south macro then stands where its own top edge is.
proc edge_phase_ok {edge} {
  set phase [expr {fmod($edge, $::sram_edge_pitch)}]
  lassign $::sram_edge_window low high
  return [expr {$phase >= $low && $phase <= $high}]
}

set margin_y   [lindex $core_margin 0]
set margin_x   [lindex $core_margin 1]
set margin_set 0
for {set step 0} {$step <= $step_limit && !$margin_set} {incr step} {
  set row_count [expr {$row_target + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
  for {set shift 0} {$shift < 8} {incr shift} {
    set core_y0 [expr {$margin_y + $shift * $row_height}]
    if {[edge_phase_ok [expr {$core_y0 + $row_count * $row_height}]]} {
      set margin_set 1
      break
    }
  }
}
if {!$margin_set} {
  error "no core height puts the north macro row on a good track phase"
}

# The width takes up what the rounded height leaves of the core area.
set core_height [expr {$row_count * $row_height}]
set site_count  [expr {int(ceil($core_area / $core_height / $site_width))}]
if {[llength $frozen_core] == 2} {
  set site_count $frozen_sites
}
set core_width  [expr {$site_count * $site_width}]

set core_x0 $margin_x
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $core_y0}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site_name
source $platform_dir/make_tracks.tcl

set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
puts [format "netlist cells   %10.0f um2 logic, %8.0f um2 scan swap" $logic_area $scan_area]
puts [format "planned cells   %10.0f um2 with %.0f %% allowance" $cell_area [expr {100 * $cell_allowance}]]
puts [format "core            %8.2f x %8.2f um, %d rows, aspect %.3f" $core_width $core_height $row_count \
  [expr {$core_width / $core_height}]]
puts [format "die             %8.2f x %8.2f um" $die_x1 $die_y1]
puts [format "planned util    %10.1f %% of %.0f um2 outside the macros" \
  [expr {100 * $cell_area / $free_area}] $free_area]

# =============================================================================
# Macros
# =============================================================================

# Columns sit on the site grid, each as wide as its widest macro. The spare
# width goes to gaps G1 and G2.
array set macro_size [list]
array set column_width {west 0.0 middle 0.0 east 0.0}
foreach {unit column row orient} $macro_plan {
  set found {}
  foreach inst $sram_insts {
    if {[string match "*.$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$unit matches [llength $found] SRAM instances"
  }
  set macro_inst($unit) [lindex $found 0]
  set macro_size($unit) [master_size [[[lindex $found 0] getMaster] getName]]
  set column_width($column) [expr {max($column_width($column), [lindex $macro_size($unit) 0])}]
}

set edge_sites [expr {int(ceil($macro_edge_space / $site_width))}]
set west_x     [expr {$core_x0 + $edge_sites * $site_width}]
set east_x     [expr {$core_x1 - $edge_sites * $site_width - $column_width(east)}]
set spare      [expr {$east_x - $west_x - $column_width(west) - $column_width(middle)}]
lassign $macro_gap_ratio ratio_g1 ratio_g2
set gap_g1     [expr {round($spare * $ratio_g1 / ($ratio_g1 + $ratio_g2) / $site_width) * $site_width}]
set gap_g2     [expr {$spare - $gap_g1}]
if {$gap_g1 < $macro_gap_min || $gap_g2 < $macro_gap_min} {
  error [format "macro gaps %.1f and %.1f um are under %.1f um" $gap_g1 $gap_g2 $macro_gap_min]
}
set middle_x   [expr {$west_x + $column_width(west) + $gap_g1}]
array set column_x [list west $west_x middle $middle_x east $east_x]
puts [format "macro gaps      G1 %.2f um, G2 %.2f um, edges %.2f um" $gap_g1 $gap_g2 [expr {$edge_sites * $site_width}]]

# lowest place above the core edge whose top edge keeps the track rule
proc south_macro_y {core_y0 height} {
  lassign $::sram_edge_window low high
  set target [expr {($low + $high) / 2}]
  set top    [expr {$core_y0 + $height}]
  set phase  [expr {fmod($top, $::sram_edge_pitch)}]
  if {$phase >= $low && $phase <= $high} {
    return $core_y0
  }
  set lift [expr {fmod($target - $phase + $::sram_edge_pitch, $::sram_edge_pitch)}]
  return [expr {round(($core_y0 + $lift) * 100) / 100.0}]
}

foreach {unit column row orient} $macro_plan {
  set inst $macro_inst($unit)
  lassign $macro_size($unit) width height
  if {$row eq "north"} {
    set y [expr {$core_y1 - $height}]
  } else {
    set y [south_macro_y $core_y0 $height]
  }
  set macro_x($unit) $column_x($column)
  set macro_y($unit) $y
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-6s %-6s %-5s at %8.2f %8.2f, top edge %8.2f" [$inst getName] $column $row $orient \
    $column_x($column) $y [expr {$y + $height}]]
}

# channel of each column, between its south macro's top and its north
# macro's bottom, inside the halos
foreach {unit column row orient} $macro_plan {
  lassign $macro_size($unit) width height
  if {$row eq "north"} {
    set channel_top($column) [expr {$macro_y($unit) - $macro_halo}]
  } else {
    set channel_bottom($column) [expr {$macro_y($unit) + $height + $macro_halo}]
  }
}
foreach column {west middle east} {
  puts [format "channel         %-6s %.2f to %.2f um, %.2f um" $column $channel_bottom($column) \
    $channel_top($column) [expr {$channel_top($column) - $channel_bottom($column)}]]
}

# =============================================================================
# Keep-outs
# =============================================================================

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $sram_insts {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Soft blockages over the mouths of G1 and G2, where the control pins of the
# macros sit, keep logic out of the channel that their nets run in. Each
# mouth lies between the two macros beside its gap.
set g1_x0 [expr {$west_x + $column_width(west) + $macro_halo}]
set g1_x1 [expr {$middle_x - $macro_halo}]
set g2_x0 [expr {$middle_x + $column_width(middle) + $macro_halo}]
set g2_x1 [expr {$east_x - $macro_halo}]
foreach {x0 x1 left right} [list $g1_x0 $g1_x1 west middle $g2_x0 $g2_x1 middle east] {
  set north_y0 [expr {max($channel_top($left), $channel_top($right)) + $macro_halo}]
  set south_y1 [expr {min($channel_bottom($left), $channel_bottom($right)) - $macro_halo}]
  foreach span [list [list $north_y0 [expr {$north_y0 + $mouth_depth}]] \
                     [list [expr {$south_y1 - $mouth_depth}] $south_y1]] {
    lassign $span y0 y1
    set blockage [odb::dbBlockage_create $block \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
    puts [format "mouth blockage  x %.2f to %.2f, y %.2f to %.2f um" $x0 $x1 $y0 $y1]
  }
}

# =============================================================================
# Rows and taps
# =============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# =============================================================================
# Routing layers
# =============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Pins
# =============================================================================

# Planned pins of one edge, in the order of their patterns and by bit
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

# Release 1.3's abstract gives the north and south pins' order and spacing.
proc reference_pins {file} {
  set handle [open $file]
  set pins {}
  set name ""
  set layer ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^  PIN (\S+)$} $line -> found]} {
      set name  $found
      set layer ""
    } elseif {[regexp {^  END (\S+)$} $line]} {
      set name ""
    } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;$} $line -> found]} {
      set layer $found
    } elseif {$name ne "" && ![dict exists $pins $name] &&
              [regexp {^\s+RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) ;$} $line -> x0 y0 x1 y1]} {
      dict set pins $name [list $layer $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $pins
}

array set edge_x [list west 0 east $die_x1]
array set edge_column {west west east east}
if {[info exists ::env(PIN_PLAN_WRITE)] && $::env(PIN_PLAN_WRITE) ne ""} {
  # West and east pins stand in one run from south to north, centred on the
  # channel of the column beside them, where the registers that they meet
  # lie.
  foreach edge {west east} {
    set column $edge_column($edge)
    set names [planned_pins [dict get $pin_plan $edge]]
    set channel_mid [expr {($channel_bottom($column) + $channel_top($column)) / 2}]
    set pin_y [expr {$channel_mid - ([llength $names] - 1) * $channel_pin_pitch / 2}]
    if {$pin_y < $channel_bottom($column)} {
      error "[llength $names] $edge pins do not fit the channel at $channel_pin_pitch um"
    }
    foreach name $names {
      place_pin -pin_name $name -layer $pin_layer_horizontal -force_to_die_boundary \
        -location [list $edge_x($edge) $pin_y]
      set pin_y [expr {$pin_y + $channel_pin_pitch}]
    }
  }

  # North and south pins keep their distance from the east column and their
  # layer and shape.
  set reference [reference_pins $pin_reference]
  set shift     [expr {$east_x - $pin_reference_east}]
  set tech      [ord::get_db_tech]
  foreach edge {north south} {
    foreach name [planned_pins [dict get $pin_plan $edge]] {
      if {![dict exists $reference $name]} {
        error "$name has no place in $pin_reference"
      }
      lassign [dict get $reference $name] layer x0 y0 x1 y1
      if {$edge eq "north"} {
        set y0 [expr {$y0 - $reference_die_y1 + $die_y1}]
        set y1 [expr {$y1 - $reference_die_y1 + $die_y1}]
      }
      set bpin [odb::dbBPin_create [$block findBTerm $name]]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round(($x0 + $shift) * $dbu)}] \
        [expr {round($y0 * $dbu)}] [expr {round(($x1 + $shift) * $dbu)}] [expr {round($y1 * $dbu)}]
      $bpin setPlacementStatus PLACED
    }
  }

  set handle [open $pin_plan_file w]
  puts $handle "# pin_plan.tsv : signal pin places of the x8 derivative, generated"
  puts $handle "#"
  puts $handle "# Written by flow/x8/floorplan.tcl (make pin_plan CONFIG=ppm_demapper_x8) from the"
  puts $handle "# pin rules of flow/x8/settings.tcl. The floorplan places every signal pin"
  puts $handle "# here, and make check_pin_plan holds the abstract to it. Edit the rules,"
  puts $handle "# never this file."
  puts $handle "#"
  puts $handle "# pin\tedge\tlayer\tx0\ty0\tx1\ty1 (um)"
  foreach edge {north south east west} {
    foreach name [planned_pins [dict get $pin_plan $edge]] {
      set bterm [$block findBTerm $name]
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $edge [[$shape getTechLayer] getName] \
            [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
            [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        }
      }
    }
  }
  close $handle
  puts "pin plan written to $pin_plan_file"
} else {
  # Every signal pin takes its place in the committed pin plan.
  set tech   [ord::get_db_tech]
  set places [dict create]
  set handle [open $pin_plan_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7} {
      error "pin plan line has [llength $fields] fields, not 7: $line"
    }
    dict lappend places [lindex $fields 0] [lrange $fields 2 end]
  }
  close $handle
  set placed 0
  foreach edge {north south east west} {
    foreach name [planned_pins [dict get $pin_plan $edge]] {
      if {![dict exists $places $name]} {
        error "$name has no place in $pin_plan_file"
      }
      set bpin [odb::dbBPin_create [$block findBTerm $name]]
      foreach shape [dict get $places $name] {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      }
      $bpin setPlacementStatus PLACED
      incr placed
      dict unset places $name
    }
  }
  if {[dict size $places] > 0} {
    error "the pin plan places pins of no planned edge: [dict keys $places]"
  }
  puts "signal pins: $placed placed as in $pin_plan_file"
}

# =============================================================================
# Port unit fences
# =============================================================================

# The units that meet the slot and decoder pins are fenced at the ends of
# the channel beside their pins, across the channel's height inside the
# halos and as deep as their least area needs.
set fence_x0 [expr {$core_x0 + $fence_edge_gap}]
set fence_x1 [expr {$core_x1 - $fence_edge_gap}]
foreach {unit edge fence_area} $port_fences {
  set column $edge_column($edge)
  set y0     $channel_bottom($column)
  set y1     $channel_top($column)
  set depth  [expr {ceil($fence_area / ($y1 - $y0))}]
  if {$edge eq "west"} {
    set box [list $fence_x0 $y0 [expr {$fence_x0 + $depth}] $y1]
  } else {
    set box [list [expr {$fence_x1 - $depth}] $y0 $fence_x1 $y1]
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block ${unit}_fence]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region ${unit}_cells]
  set members 0
  set area    0.0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set density [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
  if {$members == 0 || $density > $fence_density_limit} {
    error [format "fence of %s holds %d cells at %.0f %% density" $unit $members [expr {100 * $density}]]
  }
  puts [format "fence           %-16s %4d cells, %.1f x %.1f um (%.0f um2) at x %.1f, %.0f %% density" $unit \
    $members [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x1 - $x0) * ($y1 - $y0)}] $x0 [expr {100 * $density}]]
}

# =============================================================================
# Unit guides
# =============================================================================

# A guided unit's cells are placed inside its box, which other cells may
# share.
foreach {unit x0 y0 x1 y1} $unit_guides {
  set region [odb::dbRegion_create $block ${unit}_guide]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region ${unit}_guided]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$unit.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "guide of $unit holds no cells"
  }
  puts [format "guide           %-16s %4d cells, x %.1f to %.1f, y %.1f to %.1f um" $unit $members $x0 $x1 $y0 $y1]
}

# =============================================================================
# Ties
# =============================================================================

repair_tie_fanout -separation 2 $tie_low
repair_tie_fanout -separation 2 $tie_high

save_stage 2_1_floorplan
