# -----------------------------------------------------------------------------
# placement_maps.tcl : density, congestion and sink spread of a placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set stage    [setting_from_env MAPS_STAGE 3_place]
set part     [setting_from_env MAPS_PART  numbers]
set maps_dir [setting_from_env MAPS_DIR   $results_dir]
set name     [setting_from_env MAPS_NAME  [file tail $results_dir]]
set tile     [setting_from_env MAPS_TILE  20.0]

proc fail {message} {
  puts "placement_maps: FAIL, $message"
  exit 1
}

proc record {key value} {
  lappend ::figures [list $key $value]
  puts [format "placement_maps: %-34s %s" $key $value]
}

proc write_figures {} {
  set report $::maps_dir/${::name}_$::part.txt
  set file [open $report w]
  puts $file "# [file tail $::stage_file] of $::results_dir, tiles of $::tile um"
  foreach figure $::figures {
    puts $file [format "%-34s %s" {*}$figure]
  }
  close $file
  puts "placement_maps: figures in $report"
}

set figures {}
if {$part ni {numbers pictures}} {
  fail "MAPS_PART is '$part', not numbers or pictures"
}

# The pictures come from a DEF, since the drawing tool cannot read the
# stage database of the layout tool.
set stage_file $results_dir/$stage.[expr {$part eq "pictures" ? "def" : "odb"}]
if {![file readable $stage_file]} {
  fail "stage file '$stage_file' cannot be read"
}
file mkdir $maps_dir

# =============================================================================
# Pictures
# =============================================================================

if {$part eq "pictures"} {
  if {[info commands gui::set_heatmap] eq ""} {
    fail "this tool draws no heat maps, run the pictures with OpenROAD"
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach view $sram_lef { read_lef $view }
  read_def $stage_file
  set block [ord::get_db_block]

  # supply straps hide the maps, so they are dropped from this session only
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
  set_routing_layers -signal $signal_layers

  # Both maps keep one scale for every layout, so that pictures compare.
  gui::set_heatmap Placement GridX      $tile
  gui::set_heatmap Placement GridY      $tile
  gui::set_heatmap Placement DisplayMin 0
  gui::set_heatmap Placement DisplayMax 100
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap RUDY      DisplayMin 0
  gui::set_heatmap RUDY      DisplayMax 150
  gui::set_heatmap RUDY      ShowLegend 1

  set pictures [list \
    density    {Heat Maps/Placement Density} \
    congestion {Heat Maps/Estimated Congestion (RUDY)}]
  foreach {kind control} $pictures {
    set picture $maps_dir/${name}_$kind.png
    file delete -force $picture
    save_image -resolution 2.0 -display_option [list $control true] \
      -display_option {{Instances/StdCells/*} false} $picture
    if {![file exists $picture] || [file size $picture] == 0} {
      fail "no picture written to $picture"
    }
    record "${kind}_picture" $picture
  }

  # RUDY tiles over the macros count nets that the router must take round
  # them, because the macros block every signal layer, so only tiles in the
  # free core count.
  set table $maps_dir/${name}_rudy.csv
  gui::dump_heatmap RUDY $table
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
  lassign $core_box cx0 cy0 cx1 cy1
  set values {}
  set file [open $table]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
      continue
    }
    set covered 0
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend values $value
    }
  }
  close $file
  if {[llength $values] < 100} {
    fail "the RUDY map in $table holds [llength $values] free tiles"
  }
  set values [lsort -real -decreasing $values]
  foreach share {1 5} {
    set top [lrange $values 0 [expr {max(0, int([llength $values] * $share / 100.0) - 1)}]]
    record "rudy_top_${share}_percent" [format %.1f [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]]
  }
  set over [llength [lmap value $values {if {$value > 100.0} {set value} else continue}]]
  record rudy_tiles_over_100_percent [format %.2f [expr {100.0 * $over / [llength $values]}]]
  record rudy_tiles [llength $values]
  write_figures
  exit 0
}

# =============================================================================
# Timing at placement
# =============================================================================

# Ideal clocks and wires estimated from the placement, as the flow times
# the stage
read_libraries
read_db $stage_file
read_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc registers_of {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    fail "no register matches $pattern"
  }
  return $found
}

proc path_slack {label args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    fail "no timed path for $label"
  }
  set path [lindex $paths 0]
  record "${label}_slack" [format %.3f [get_property $path slack]]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 {*}$args]
  record "${label}_failing" [llength $ends]
  puts "placement_maps: $label worst path [get_full_name [get_property $path startpoint]] ->\
    [get_full_name [get_property $path endpoint]]"
}

set all_worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
record worst_slack [format %.3f [get_property $all_worst slack]]

set macro_data   [get_pins u_kernel_fetch.*u_macro/dout*]
set capture      [registers_of {u_kernel_fetch.g_read*}]
set row          [registers_of {u_kernel_fetch.row\[*}]
set sums         [concat [registers_of {u_correlator.lower_sum*}] [registers_of {u_correlator.upper_sum*}]]
set correlator   [registers_of {u_correlator.*}]
set slot_input   [registers_of {u_slot_input.*}]
set flux         [registers_of {u_flux_estimator.*}]

path_slack kernel_read        -from $macro_data
path_slack bank_multiplexer   -from $capture -to $row
path_slack row_to_sums        -from $row -to $sums
path_slack slot_to_correlator -from $slot_input -to $correlator
path_slack slot_to_flux       -from $slot_input -to $flux

# Word 1 of the kernel lanes goes straight to the row, half a cycle after
# the falling edge.
foreach lane {0 1 2 3} {
  set lane_data [get_pins -quiet u_kernel_fetch.u_lane$lane.u_macro/dout0*]
  if {[llength $lane_data] > 0} {
    path_slack half_cycle_read_lane$lane -from $lane_data -to $row
  }
}

# =============================================================================
# Unit places
# =============================================================================

# mean centre in um of the registers whose names match one of the patterns
proc centre_of_registers {patterns} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map [list "\\" ""] [$inst getName]]
    if {![is_flop [$inst getMaster]]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    fail "no placed register matches $patterns"
  }
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]] $count]
}

set centres {}
foreach {label pattern} {
  kernel_row      {{u_kernel_fetch.row\[*}}
  kernel_capture  {u_kernel_fetch.g_read*}
  correlator      {u_correlator.*}
  correlator_sums {u_correlator.lower_sum* u_correlator.upper_sum*}
  slot_input      {u_slot_input.*}
  flux_estimator  {u_flux_estimator.*}
  trellis         {u_trellis.*}
} {
  lassign [centre_of_registers $pattern] x y count
  dict set centres $label [list $x $y]
  record "${label}_centre" [format "%.1f %.1f (%d registers)" $x $y $count]
}
foreach {label from to} {
  row_to_sums           kernel_row correlator_sums
  slot_to_correlator    slot_input correlator
  slot_to_flux          slot_input flux_estimator
  correlator_to_trellis correlator trellis
} {
  lassign [dict get $centres $from] x0 y0
  lassign [dict get $centres $to] x1 y1
  record "${label}_distance" [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# =============================================================================
# Clock and reset spread
# =============================================================================

proc port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Manhattan distances in um from a port to sink pins, {iterm ...}
proc spread {label port iterms} {
  if {[llength $iterms] == 0} {
    fail "no sinks of $port"
  }
  lassign [port_centre $port] px py
  set longest 0.0
  set total   0.0
  set sx      0.0
  set sy      0.0
  set far     ""
  foreach iterm $iterms {
    lassign [sink_of $iterm] - x y
    set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
    set total [expr {$total + $distance}]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {$distance > $longest} {
      set longest $distance
      set far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set count [llength $iterms]
  record "${label}_port"          [format "%.1f %.1f" [microns $px] [microns $py]]
  record "${label}_sinks"         $count
  record "${label}_farthest"      [format "%.1f (%s)" $longest $far]
  record "${label}_mean"          [format %.1f [expr {$total / $count}]]
  record "${label}_sink_centre"   [format "%.1f %.1f" [microns [expr {$sx / $count}]] [microns [expr {$sy / $count}]]]
}

set clock_sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend clock_sinks [sta::sta_to_db_pin $pin]
}
spread core_clk core_clk $clock_sinks

# The reset is followed from its port through the buffers of its tree.
set reset_sinks {}
set logic_sinks 0
set pending [list [[$block findBTerm core_rst_n] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend pending [repeater_output $inst]
    } elseif {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
      lappend reset_sinks $iterm
    } else {
      incr logic_sinks
    }
  }
}
spread core_rst_n core_rst_n $reset_sinks
record core_rst_n_logic_sinks $logic_sinks

# =============================================================================
# Density
# =============================================================================

# Cell area over free area in square tiles, where the macros and their halos
# take the area they cover. Tiles less than half free are left out, since
# a few cells at a macro edge would read as a hot spot.
set core   [$block getCoreArea]
set step   [expr {round($tile * $dbu)}]
set cx0    [$core xMin]
set cy0    [$core yMin]
set across [expr {int(ceil(([$core xMax] - $cx0) / double($step)))}]
set down   [expr {int(ceil(([$core yMax] - $cy0) / double($step)))}]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

array set cell_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set i0 [expr {max(0, ([$box xMin] - $cx0) / $step)}]
  set i1 [expr {min($across - 1, ([$box xMax] - 1 - $cx0) / $step)}]
  set j0 [expr {max(0, ([$box yMin] - $cy0) / $step)}]
  set j1 [expr {min($down - 1, ([$box yMax] - 1 - $cy0) / $step)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set tx0 [expr {$cx0 + $i * $step}]
    set width [overlap [$box xMin] [$box xMax] $tx0 [expr {$tx0 + $step}]]
    for {set j $j0} {$j <= $j1} {incr j} {
      set ty0 [expr {$cy0 + $j * $step}]
      set height [overlap [$box yMin] [$box yMax] $ty0 [expr {$ty0 + $step}]]
      set key $i,$j
      set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) + double($width) * $height}]
    }
  }
}

set densities {}
for {set i 0} {$i < $across} {incr i} {
  set tx0 [expr {$cx0 + $i * $step}]
  set tx1 [expr {min($tx0 + $step, [$core xMax])}]
  for {set j 0} {$j < $down} {incr j} {
    set ty0 [expr {$cy0 + $j * $step}]
    set ty1 [expr {min($ty0 + $step, [$core yMax])}]
    set free [expr {double($tx1 - $tx0) * ($ty1 - $ty0)}]
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      set free [expr {$free - double([overlap $bx0 $bx1 $tx0 $tx1]) * [overlap $by0 $by1 $ty0 $ty1]}]
    }
    if {$free < 0.5 * $step * $step} {
      continue
    }
    set area [expr {[info exists cell_area($i,$j)] ? $cell_area($i,$j) : 0.0}]
    lappend densities [expr {100.0 * $area / $free}]
  }
}
if {[llength $densities] < 100} {
  fail "[llength $densities] free tiles of $tile um"
}
record density_tiles [llength $densities]
record density_mean  [format %.1f [expr {[tcl::mathop::+ {*}$densities] / [llength $densities]}]]
record density_max   [format %.1f [tcl::mathfunc::max {*}$densities]]
foreach limit {60 70 80} {
  set over [llength [lmap value $densities {if {$value > $limit} {set value} else continue}]]
  record "density_tiles_over_$limit" [format %.2f [expr {100.0 * $over / [llength $densities]}]]
}

# =============================================================================
# Wire length
# =============================================================================

set hpwl 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [sink_of $iterm] - x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
record hpwl [format %.0f [microns $hpwl]]

# =============================================================================
# Global route
# =============================================================================

# The routes stay in this session and nothing is written back to the stage.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $maps_dir/${name}_congestion.rpt
tee -variable route_log [list global_route -allow_congestion -verbose \
  -congestion_report_file $congestion_report]
if {![regexp -line {^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log \
      -> resource demand usage worst_h worst_v overflow]} {
  fail "no congestion table in the global route log"
}
if {![regexp {Total wirelength: ([0-9.]+) um} $route_log -> route_length]} {
  fail "no wire length in the global route log"
}
set congested 0
if {[file exists $congestion_report]} {
  set file [open $congestion_report]
  set congested [regexp -all -line {^violation type:} [read $file]]
  close $file
} elseif {$overflow > 0} {
  fail "an overflow of $overflow and no report in $congestion_report"
}
record route_usage            $usage
record route_overflow         $overflow
record route_worst_edge       "$worst_h / $worst_v"
record route_congested_gcells $congested
record route_length           [format %.0f $route_length]

write_figures
