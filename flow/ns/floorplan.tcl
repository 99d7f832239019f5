# -----------------------------------------------------------------------------
# ns/floorplan.tcl : outline, macros, keep-outs, taps and pins of the
# north-south derivative
# -----------------------------------------------------------------------------

# The east-west block keeps flow/floorplan.tcl as released. This script
# makes the 2:3 outline with the same rules: two macro columns of three
# rows, band A between the kernel rows, the middle band towards the survivor
# macros, the port units fenced at the ends of the channel between the
# columns, and every signal pin at its place in the committed pin plan.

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
    if {[$master getName] eq $sram_master} {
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
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]

set row_target [expr {int(round($core_width / $core_aspect / $row_height))}]
set step_limit 24

# The outline frozen with the RTL keeps its rows and sites, whatever the
# netlist area, and the derivation above is only reported.
if {[llength $frozen_core] == 2} {
  lassign $frozen_core frozen_sites row_target
  set step_limit 0
}

# Both SRAM rows must end on a good track phase: the north row at the core
# top, the south row at the core bottom plus one macro height.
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
    if {[edge_phase_ok [expr {$core_y0 + $sram_height}]] &&
        [edge_phase_ok [expr {$core_y0 + $row_count * $row_height}]]} {
      set margin_set 1
      break
    }
  }
}
if {!$margin_set} {
  error "no core height puts both SRAM rows on a good track phase"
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

# Columns sit on the site grid, each its edge space from the core edge; the
# channel between them takes the rest of the width.
set edge_sites [expr {int(ceil($macro_edge_space / $site_width))}]
set west_x     [expr {$core_x0 + $edge_sites * $site_width}]
set east_x     [expr {$core_x1 - $edge_sites * $site_width - $sram_width}]
set channel    [expr {$east_x - $west_x - $sram_width}]
if {$channel < $macro_gap_min} {
  error [format "channel %.1f um is under %.1f um" $channel $macro_gap_min]
}
array set column_x [list west $west_x east $east_x]

# Rows 1 and 3 are flush with the north and south core edges. Row 2 stands
# so that band A, between the two rows named in band_a_rows, is at most its
# planned height, with the top edge of row 2 on the nearest good track
# phase.
set north_y [expr {$core_y1 - $sram_height}]
set south_y $core_y0
if {$band_a_rows eq {north middle}} {
  set top_limit [expr {$north_y - $band_a_height}]
} elseif {$band_a_rows eq {middle south}} {
  set top_limit [expr {$south_y + $sram_height + $band_a_height + $sram_height}]
} else {
  error "band A lies between rows '$band_a_rows'"
}
set direction [expr {$band_a_rows eq {north middle} ? 1 : -1}]
set middle_top ""
for {set step 0} {$step < 1000} {incr step} {
  set edge [expr {$top_limit + $direction * $step * 0.01}]
  if {[edge_phase_ok $edge]} {
    set middle_top [expr {round($edge * 100) / 100.0}]
    break
  }
}
if {$middle_top eq ""} {
  error "no top edge for row 2 near [format %.2f $top_limit] um"
}
# macros stand on the database grid
set middle_y [expr {round(($middle_top - $sram_height) * $dbu) / double($dbu)}]
array set row_y [list north $north_y middle $middle_y south $south_y]

set north_gap  [expr {$north_y - $middle_y - $sram_height}]
set south_gap  [expr {$middle_y - $south_y - $sram_height}]
puts [format "macro channel   %.2f um, edges %.2f um" $channel [expr {$edge_sites * $site_width}]]
puts [format "bands           %.2f um between rows 1 and 2, %.2f um between rows 2 and 3" $north_gap $south_gap]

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
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $row_y($row)] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "  %-40s %-6s %-6s %-5s at %8.2f %8.2f" [$inst getName] $column $row $orient \
    $column_x($column) $row_y($row)]
}

# =============================================================================
# Keep-outs
# =============================================================================

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $sram_insts {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The control pins of each macro lie on the face towards the channel within
# 171 um of its bottom face. Soft blockages over those ends of the channel,
# in each row, keep logic out of the channel that their nets run in.
set channel_x0 [expr {$west_x + $sram_width + $macro_halo}]
set channel_x1 [expr {$east_x - $macro_halo}]
set mouths {}
foreach {unit column row orient} $macro_plan {
  if {$column ne "east"} {
    continue
  }
  set y0 $row_y($row)
  set y1 [expr {$y0 + $sram_height}]
  if {$orient in {R0 MY}} {
    lappend mouths [list $y0 [expr {$y0 + $mouth_depth}]]
  } else {
    lappend mouths [list [expr {$y1 - $mouth_depth}] $y1]
  }
}
foreach span $mouths {
  lassign $span y0 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($channel_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "mouth blockage  x %.2f to %.2f, y %.2f to %.2f um" $channel_x0 $channel_x1 $y0 $y1]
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

# The middle band is the band that is not band A.
if {$band_a_rows eq {north middle}} {
  set band_y0 [expr {$south_y + $sram_height + $macro_halo}]
  set band_y1 [expr {$middle_y - $macro_halo}]
} else {
  set band_y0 [expr {$middle_y + $sram_height + $macro_halo}]
  set band_y1 [expr {$north_y - $macro_halo}]
}

if {[info exists ::env(PIN_PLAN_WRITE)] && $::env(PIN_PLAN_WRITE) ne ""} {
  # North and south pins run from west to east across the channel, centred
  # on it; west and east pins from north to south along the middle band,
  # centred on it.
  set centre(north) [expr {($channel_x0 + $channel_x1) / 2}]
  set centre(south) $centre(north)
  set centre(east)  [expr {($band_y0 + $band_y1) / 2}]
  set centre(west)  $centre(east)
  set pin_span(north) [list $channel_x0 $channel_x1]
  set pin_span(south) $pin_span(north)
  set pin_span(east)  [list $band_y0 $band_y1]
  set pin_span(west)  $pin_span(east)
  foreach edge {north south east west} {
    set names [planned_pins [dict get $pin_plan $edge]]
    set pitch [dict get $edge_pin_pitch $edge]
    set first [expr {$centre($edge) - ([llength $names] - 1) * $pitch / 2}]
    lassign $pin_span($edge) low high
    if {$first < $low || $first + ([llength $names] - 1) * $pitch > $high} {
      error "[llength $names] $edge pins do not fit [format {%.2f to %.2f} $low $high] um at $pitch um"
    }
    set index 0
    foreach name $names {
      set along [expr {$first + $index * $pitch}]
      switch $edge {
        north { set location [list $along $die_y1]; set layer $pin_layer_vertical }
        south { set location [list $along 0];       set layer $pin_layer_vertical }
        east  { set location [list $die_x1 [expr {$centre(east) + ([llength $names] - 1) * $pitch / 2 - $index * $pitch}]]
                set layer $pin_layer_horizontal }
        west  { set location [list 0 [expr {$centre(west) + ([llength $names] - 1) * $pitch / 2 - $index * $pitch}]]
                set layer $pin_layer_horizontal }
      }
      place_pin -pin_name $name -layer $layer -force_to_die_boundary -location $location
      incr index
    }
  }
  set handle [open $pin_plan_file w]
  puts $handle "# pin_plan.tsv : signal pin places of the north-south derivative, generated"
  puts $handle "#"
  puts $handle "# Written by flow/ns/floorplan.tcl (make pin_plan CONFIG=ppm_demapper_ns) from the"
  puts $handle "# pin rules of flow/ns/settings.tcl. The floorplan places every signal pin"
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
puts [format "pins            north and south over x %.2f to %.2f um, west and east over y %.2f to %.2f um" \
  $channel_x0 $channel_x1 $band_y0 $band_y1]

# =============================================================================
# Port unit fences
# =============================================================================

# The units that meet the slot and decoder pins are fenced at the ends of
# the channel beside their pins, across the channel's width inside the
# halos and as deep as their least area needs, their edge gap from the core
# edge.
set fence_width [expr {$channel_x1 - $channel_x0}]
foreach {unit edge fence_area} $port_fences {
  set depth [expr {ceil($fence_area / $fence_width)}]
  if {$edge eq "north"} {
    set box [list $channel_x0 [expr {$core_y1 - $fence_edge_gap - $depth}] $channel_x1 [expr {$core_y1 - $fence_edge_gap}]]
  } elseif {$edge eq "south"} {
    set box [list $channel_x0 [expr {$core_y0 + $fence_edge_gap}] $channel_x1 [expr {$core_y0 + $fence_edge_gap + $depth}]]
  } else {
    error "fence of $unit on the $edge edge"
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
  puts [format "fence           %-16s %4d cells, %.1f x %.1f um (%.0f um2) at y %.1f, %.0f %% density" $unit \
    $members [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x1 - $x0) * ($y1 - $y0)}] $y0 [expr {100 * $density}]]
}

# =============================================================================
# Ties
# =============================================================================

repair_tie_fanout -separation 2 $tie_low
repair_tie_fanout -separation 2 $tie_high

save_stage 2_1_floorplan
