# -----------------------------------------------------------------------------
# check_timing_model.tcl : chip-level timing of the model against the block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set design    [setting_from_env CHECK_DESIGN    model]
set mode      [setting_from_env CHECK_MODE      func]
set corner    [setting_from_env CHECK_CORNER    ss_100C_1v60]
set views_dir [setting_from_env VIEWS_DIR       build/views]
set check_dir [setting_from_env CHECK_DIR       $views_dir/check]
set model     [setting_from_env CHECK_MODEL     $views_dir/$design_top.$mode.$corner.lib]
set chip_sdc  [setting_from_env CHECK_SDC       $views_dir/$design_top.$mode.$corner.sdc]
set block_sdc [setting_from_env CHECK_BLOCK_SDC $views_dir/work/$mode.sdc]
set netlist   $views_dir/$design_top.v
set spef      $views_dir/$design_top.$corner.spef
set abstract  $views_dir/$design_top.lef
set libraries [dict map {name views} $check_corners {lindex $views 0}]
set run       $mode.$corner
file mkdir $check_dir

# The model and the block are timed by one timer on the same parasitics,
# so they differ only where the model's tables interpolate in slew and load.
# 10 ps is a fifth of the hold uncertainty.
set model_tolerance 0.010

# The chip constraints round their figures to 1 ps, and count output delays
# without the clock reconvergence credit that the reference register gives
# in the block's own constraints. So they may read up to 2 ps more
# optimistic, and more pessimistic by no more than the spread between the
# early and late insertion of the reference register of that clock.
set rounding 0.002

# Interface registers whose insertion the model must carry, by port pattern
set interfaces {
  slot_*   "slot capture registers"
  dec_*    "decision link registers"
}

proc fail {text} {
  puts "check_timing_model: FAIL $text"
  exit 1
}

proc say {text} {
  puts "check_timing_model:   $text"
}

if {$design ni {block flat model}} {
  fail "no design kind $design (block, flat or model)"
}
if {![dict exists $libraries $corner]} {
  fail "no corner $corner"
}
set inputs [list $netlist $chip_sdc $block_sdc]
switch $design {
  block   { lappend inputs $spef }
  flat    { lappend inputs $spef $check_dir/$run.block.txt }
  model   { lappend inputs $model $abstract $check_dir/$run.flat.txt $check_dir/$run.insertion.txt }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}

# =============================================================================
# Design
# =============================================================================

# The block runs have the block as their top, the model run a chip that
# holds the model alone, each of its pins on a chip port of the same name,
# so that all read the same port names. In a hierarchy the extracted nets
# of the block would lose their port ends.
if {$design eq "model"} {
  set handle [open $netlist]
  set text   [read $handle]
  close $handle
  set pattern {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;}
  set declarations [regexp -all -inline -line $pattern $text]
  if {[llength $declarations] == 0} {
    fail "$netlist declares no ports"
  }
  set ports {}
  set lines {}
  foreach {match direction range name} $declarations {
    lappend ports $name
    lappend lines "  $direction $range$name;"
  }
  set wrapper $check_dir/$run.chip.v
  set handle [open $wrapper w]
  puts $handle "module ${design_top}_chip ([join $ports {, }]);"
  puts $handle [join $lines \n]
  puts $handle "  $design_top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle

  read_lef $tech_lef
  read_lef $abstract
  read_liberty $model
  read_verilog $wrapper
  link_design ${design_top}_chip
  set sdc_file $chip_sdc
  read_constraints
} else {
  read_physical
  read_liberty [dict get $libraries $corner]
  foreach view $sram_lib { read_liberty $view }
  read_verilog $netlist
  link_design $design_top
  read_spef $spef
  set sdc_file [expr {$design eq "block" ? $block_sdc : $chip_sdc}]
  read_constraints
}

# The flat block takes the block's own derates as well, those of its
# SRAMs among them, which the model's setup and hold arcs hold.
if {$design eq "flat"} {
  set handle [open $block_sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_timing_derate\s} $line]} {
      eval $line
    }
  }
  close $handle
}
set_propagated_clock [all_clocks]

# =============================================================================
# Ports
# =============================================================================

# Worst slack by clock and check, and the arrival at outputs
proc measure {port direction} {
  set found {}
  foreach {delay check} {max setup min hold} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 1]
    }
    foreach end $ends {
      set clock [get_property $end endpoint_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        continue
      }
      set key [list $port [get_name $clock] $check]
      set slack [get_property $end slack]
      if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
        set arrival [expr {$direction eq "output" ? [get_property $end arrival] : ""}]
        dict set found $key [list $slack $arrival $end]
      }
    }
  }
  return $found
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set table     {}
set registers {}
set untimed   {}
foreach port [lsort [get_ports *]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set found [measure $name $direction]
  if {[dict size $found] == 0} {
    lappend untimed $name
  }
  dict for {key values} $found {
    lassign $values slack arrival end
    dict set table $key [list $slack $arrival]
    if {$design ne "flat" || [lindex $key 2] ne "setup"} {
      continue
    }
    foreach {pattern label} $interfaces {
      if {[string match $pattern $name]} {
        set pin [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        dict lappend registers [list $label [lindex $key 1]] [get_full_name [get_property $pin instance]]
      }
    }
  }
}
if {[dict size $table] == 0} {
  fail "no port of the $design run has a timed path"
}

set handle [open $check_dir/$run.$design.txt w]
dict for {key values} $table {
  puts $handle [concat $key $values]
}
close $handle

# =============================================================================
# Clock insertion
# =============================================================================

# Early and late rising arrival at a clock pin
proc arrival {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock $early $late]
}

# Interface registers of the flat block, each group with its clock, count,
# mean insertion and range
if {$design eq "flat"} {
  set handle [open $check_dir/$run.insertion.txt w]
  dict for {group cells} $registers {
    lassign $group label clock
    set cells [lsort -unique $cells]
    set times {}
    foreach cell $cells {
      foreach pin [get_pins -of_objects [get_cells $cell]] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          lappend times {*}[lrange [arrival $pin] 1 2]
        }
      }
    }
    if {[llength $times] == 0} {
      fail "no clock arrival at the $label"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $handle [list $label $clock [llength $cells] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  close $handle
}

# The model's own clock tree path, as its clock pin reports it
proc model_latency {clock} {
  tee -quiet -variable text [list report_clock_latency -clocks [get_clocks $clock] -include_internal_latency -digits 4]
  if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# =============================================================================
# Comparison
# =============================================================================

proc read_table {file} {
  set table {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] >= 4} {
      dict set table [lrange $line 0 2] [lrange $line 3 end]
    }
  }
  close $handle
  return $table
}

# Differences by check, this run less the reference, and the keys that only
# one of them times
proc compare {reference table} {
  set differences {}
  set missing     {}
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $table]]] {
    if {![dict exists $reference $key] || ![dict exists $table $key]} {
      lappend missing $key
      continue
    }
    lassign [dict get $reference $key] reference_slack reference_arrival
    lassign [dict get $table $key] slack arrival
    lassign $key port clock check
    dict lappend differences $check [list [expr {$slack - $reference_slack}] $port $clock]
    if {$arrival ne ""} {
      set label [expr {$check eq "setup" ? "late output" : "early output"}]
      dict lappend differences $label [list [expr {$arrival - $reference_arrival}] $port $clock]
    }
  }
  return [list $differences $missing]
}

proc worst {items} {
  set worst [lindex $items 0]
  foreach item $items {
    if {abs([lindex $item 0]) > abs([lindex $worst 0])} {
      set worst $item
    }
  }
  return $worst
}

proc summary {check items against} {
  lassign [worst $items] difference port clock
  say [format "%-12s %4d checks, worst %+.3f ns (%s %s), %s" $check [llength $items] $difference $port $clock $against]
}

set faults {}
switch $design {
  block {
    # Unread inputs and ports held by case analysis have no path to time.
    say "untimed ports: [join $untimed { }]"
    puts "check_timing_model: $run block timed at [dict size $table] port checks"
    exit 0
  }
  flat {
    lassign [compare [read_table $check_dir/$run.block.txt] $table] differences missing
    foreach key $missing {
      # Crossings are bounded inside the block and are false paths at the chip.
      if {[dict exists $table $key]} {
        lappend faults "[join $key { }] is timed by the chip constraints only"
      } else {
        say "bounded inside the block: [join $key { }]"
      }
    }

    set spreads {}
    set handle [open $chip_sdc]
    foreach line [split [read $handle] \n] {
      if {[regexp {^#\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\S+/\S+$} $line -> clock early late]} {
        dict set spreads $clock [expr {$late - $early}]
      }
    }
    close $handle
    if {[dict size $spreads] == 0} {
      fail "$chip_sdc names no reference register"
    }

    dict for {check items} $differences {
      foreach item $items {
        lassign $item difference port clock
        set spread 0.0
        if {$check in {setup hold} && [dict exists $spreads $clock]} {
          set spread [dict get $spreads $clock]
        }
        if {$difference > $rounding || $difference < -$spread - $rounding} {
          lappend faults [format "%s %s %s: chip constraints %+.3f ns against the block's" $port $clock $check $difference]
        }
      }
      summary $check $items "chip constraints against the block's"
    }
  }
  model {
    set handle [open $check_dir/$run.insertion.txt]
    set groups 0
    foreach line [split [read $handle] \n] {
      if {[llength $line] < 6} {
        continue
      }
      incr groups
      lassign $line label clock count mean early late
      set latency [model_latency $clock]
      if {$latency eq ""} {
        lappend faults "the model carries no clock insertion for $clock"
        continue
      }
      lassign $latency model_early model_late
      say [format "%-24s %3d registers, %s insertion %.3f ns (%.3f to %.3f), model %.3f to %.3f" \
        $label $count $clock $mean $early $late $model_early $model_late]
      if {$mean < $model_early - $model_tolerance || $mean > $model_late + $model_tolerance} {
        lappend faults [format "clock insertion of the %s, %.3f ns, is missing from the model (%.3f to %.3f)" \
          $label $mean $model_early $model_late]
      }
    }
    close $handle
    if {$groups != [llength $interfaces] / 2} {
      lappend faults "the flat run found $groups of the [expr {[llength $interfaces] / 2}] interface register groups"
    }

    lassign [compare [read_table $check_dir/$run.flat.txt] $table] differences missing
    foreach key $missing {
      lappend faults "[join $key { }] is timed in one of model and block only"
    }
    dict for {check items} $differences {
      foreach item $items {
        lassign $item difference port clock
        if {abs($difference) > $model_tolerance} {
          lappend faults [format "%s %s %s: model %+.3f ns against the block" $port $clock $check $difference]
        }
      }
      summary $check $items "model against the block"
    }
  }
}

if {[llength $faults] > 0} {
  foreach text [lrange $faults 0 9] {
    say $text
  }
  fail "$run $design, [llength $faults] faults"
}
puts "check_timing_model: PASS $run $design"
