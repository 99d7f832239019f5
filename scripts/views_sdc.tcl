# -----------------------------------------------------------------------------
# views_sdc.tcl : interface constraints for the chip, by mode and corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set mode        [setting_from_env VIEW_MODE   func]
set corner      [setting_from_env VIEW_CORNER ss_100C_1v60]
set views_dir   [setting_from_env VIEWS_DIR   build/views]
set view_sdc    [setting_from_env VIEW_SDC    $views_dir/work/$mode.sdc]
set output      [setting_from_env VIEW_OUTPUT $views_dir/$design_top.$mode.$corner.sdc]
set libraries   [dict map {name views} $check_corners {lindex $views 0}]

proc fail {text} {
  puts "views_sdc: FAIL $text"
  exit 1
}

if {![dict exists $libraries $corner]} {
  fail "no corner $corner"
}
foreach file [list $view_sdc $results_dir/final.odb $views_dir/$design_top.$corner.spef] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
set source_sdc [view_source $view_sdc $mode]
if {![file readable $source_sdc]} {
  fail "$source_sdc cannot be read"
}

# =============================================================================
# Commands the chip constraints carry
# =============================================================================

# Each command of the constraints is named here, as carried to the chip or
# as kept inside the block's model, so that a new kind of constraint stops
# this script instead of going missing at the chip.
set carried {create_clock set_clock_uncertainty set_case_analysis set_load set_input_delay set_output_delay
             set_max_delay set_false_path set_timing_derate}
set inside  {set_max_transition set_driving_cell source set}

set handle [open $source_sdc]
set text   [read $handle]
close $handle
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [regexp -inline {^[^\s;]+} $line] 0]
  if {$command ni $carried && $command ni $inside} {
    fail "$source_sdc uses $command, which the chip constraints do not carry"
  }
}

set records {}
foreach command $carried {
  rename ::$command ::tool_$command
  proc ::$command {args} [format {
    lappend ::records [list %1$s $args]
    uplevel 1 [list ::tool_%1$s {*}$args]
  } $command]
}

# =============================================================================
# Design
# =============================================================================

read_liberty [dict get $libraries $corner]
foreach view $sram_lib { read_liberty $view }
read_db $results_dir/final.odb
read_spef $views_dir/$design_top.$corner.spef
set sdc_file $view_sdc
read_constraints

foreach command $carried {
  rename ::$command {}
  rename ::tool_$command ::$command
}

# =============================================================================
# Objects and names
# =============================================================================

proc kind {object} {
  if {[regexp {_p_(Port|Pin|Instance|Clock)$} $object -> kind]} {
    return $kind
  }
  return Name
}

proc name_of {object} {
  switch [kind $object] {
    Clock   { return [get_name $object] }
    Name    { return $object }
    default { return [get_full_name $object] }
  }
}

set all_ports {}
foreach port [get_ports *] {
  lappend all_ports [get_full_name $port]
}
set all_inputs  [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

# A list of port names as the chip reads it, with whole buses as NAME[*]
proc port_list {names} {
  set names [lsort -unique $names]
  if {$names eq $::all_inputs} {
    return {[all_inputs]}
  }
  if {$names eq $::all_outputs} {
    return {[all_outputs]}
  }
  set words {}
  set done  {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      if {$bus in $done} {
        continue
      }
      set bits [lsearch -all -inline -glob $::all_ports "$bus\\\[*\\\]"]
      if {[llength [lsearch -all -inline -glob $names "$bus\\\[*\\\]"]] == [llength $bits]} {
        lappend done $bus
        lappend words "$bus\[*\]"
        continue
      }
    }
    lappend words $name
  }
  return "\[get_ports {[join $words]}\]"
}

# Options of one recorded command: a dict of flags and values, and the rest
proc options {arguments flags valued} {
  set found {}
  set rest  {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $flags} {
      dict set found $word 1
    } elseif {$word in $valued} {
      dict set found $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      fail "option $word is not handled"
    } else {
      lappend rest $word
    }
  }
  return [list $found $rest]
}

proc flatten {objects} {
  set names {}
  foreach object $objects {
    foreach item $object {
      lappend names [name_of $item]
    }
  }
  return $names
}

# =============================================================================
# Reference registers
# =============================================================================

# Early and late clock arrival of the rising edge at a register clock pin
proc arrival {pin} {
  tee -quiet -variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    fail "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock $early $late]
}

set references {}
foreach record $records {
  lassign $record command arguments
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0} {
    set pin [lindex $arguments $at+1]
    dict set references [get_full_name $pin] [arrival $pin]
  }
}

# =============================================================================
# Constraints for the chip
# =============================================================================

set clocks      {}
set mode_lines  {}
set load_lines  {}
set delay_lines {}
set derates     {}
set crossings   {}
set internal    0
set held        0

foreach record $records {
  lassign $record command arguments
  switch $command {
    create_clock {
      lassign [options $arguments {-add} {-name -period -waveform -comment}] found rest
      set sources [flatten $rest]
      set name [expr {[dict exists $found -name] ? [dict get $found -name] : [lindex $sources 0]}]
      set line "create_clock -name $name -period [format %.3f [dict get $found -period]]"
      if {[dict exists $found -waveform]} {
        append line " -waveform {[lmap edge [dict get $found -waveform] {format %.3f $edge}]}"
      }
      dict lappend clocks $name "$line [port_list $sources]"
    }
    set_clock_uncertainty {
      lassign [options $arguments {-setup -hold} {}] found rest
      lassign $rest value objects
      set side [expr {[dict exists $found -setup] ? "-setup" : [dict exists $found -hold] ? "-hold" : ""}]
      foreach clock [flatten [list $objects]] {
        dict lappend clocks $clock [join [concat set_clock_uncertainty $side [format %.3f $value] "\[get_clocks $clock\]"]]
      }
    }
    set_case_analysis {
      lassign $arguments value objects
      lappend mode_lines "set_case_analysis $value [port_list [flatten [list $objects]]]"
    }
    set_load {
      lassign [options $arguments {} {}] found rest
      lassign $rest value objects
      lappend load_lines "set_load [format %.3f $value] [port_list [flatten [list $objects]]]"
    }
    set_input_delay -
    set_output_delay {
      lassign [options $arguments {-max -min -rise -fall -add_delay -clock_fall} {-clock -reference_pin}] found rest
      lassign $rest value objects
      set clock [name_of [dict get $found -clock]]
      if {[dict exists $found -reference_pin] && [dict exists $found -clock_fall]} {
        fail "$command with -clock_fall and -reference_pin is not handled"
      }
      set extremes [expr {[dict exists $found -max] ? {-max} : [dict exists $found -min] ? {-min} : {-max -min}}]
      foreach extreme $extremes {
        set insertion 0.0
        if {[dict exists $found -reference_pin]} {
          lassign [dict get $references [get_full_name [dict get $found -reference_pin]]] - early late
          # The reference stands for the capturing register of an input and
          # for the launching register of an output.
          if {$command eq "set_input_delay"} {
            set insertion [expr {$extreme eq "-max" ? $late : $early}]
          } else {
            set insertion [expr {$extreme eq "-max" ? -$early : -$late}]
          }
        }
        set options "-clock $clock"
        foreach flag {-clock_fall -rise -fall -add_delay} {
          if {[dict exists $found $flag]} {
            append options " $flag"
          }
        }
        set figure [format %.3f [expr {$value + $insertion}]]
        set line "$command $options $extreme $figure [port_list [flatten [list $objects]]]"
        dict lappend delay_lines $clock [format "%s ;# budget %.3f, insertion %+.3f" $line $value $insertion]
      }
    }
    set_timing_derate {
      lassign [options $arguments {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay} {}] found rest
      lassign $rest value objects
      if {[llength $objects]} {
        incr held
        continue
      }
      lappend derates "set_timing_derate [join [dict keys $found]] [format %.3f $value]"
    }
    set_max_delay -
    set_false_path {
      lassign [options $arguments {-setup -hold -rise -fall -ignore_clock_latency -reset_path} {-from -to -through}] found rest
      if {[dict exists $found -through]} {
        fail "$command with -through is not handled"
      }
      set from [expr {[dict exists $found -from] ? [dict get $found -from] : {}}]
      set to   [expr {[dict exists $found -to] ? [dict get $found -to] : {}}]
      set from_kinds [lsort -unique [lmap item [concat {*}$from] {kind $item}]]
      set to_kinds   [lsort -unique [lmap item [concat {*}$to] {kind $item}]]
      if {"Port" in $to_kinds} {
        fail "$command to a port is not handled"
      }
      if {$from_kinds eq {Port}} {
        # A port into a register of another clock: a crossing that the
        # block bounds inside, under the port's own budget.
        set target_clocks {}
        foreach item [concat {*}$to] {
          if {[kind $item] eq "Clock"} {
            lappend target_clocks [get_name $item]
            continue
          }
          foreach pin [get_pins -of_objects $item] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
              lappend target_clocks [lindex [arrival $pin] 0]
            }
          }
        }
        foreach clock [lsort -unique $target_clocks] {
          foreach port [flatten $from] {
            dict set crossings "set_false_path -from [port_list $port] -to \[get_clocks $clock\]" 1
          }
        }
      } elseif {$from_kinds ne {} && "Port" ni $from_kinds} {
        incr internal
      } else {
        fail "$command from [join $from_kinds {, }] is not handled"
      }
    }
  }
}

# =============================================================================
# File
# =============================================================================

set title "$design_top.$mode.$corner.sdc"
set rule  "# [string repeat - 77]"
set lines [list $rule "# $title : $design_top interface, generated, do not edit" $rule ""]

lappend lines \
  "# Written by scripts/views_sdc.tcl (make views) from $source_sdc and the" \
  "# routed layout, for the timing model $design_top.$mode.$corner.lib." \
  "#" \
  "# Port delays count from the clock edge at the block's clock pin. Each" \
  "# holds the budget of the block's constraints and the clock insertion of the" \
  "# register that the budgets count from, at $corner:" \
  "#"
lappend lines [format "#   %-11s %7s %7s  %s" clock "early" "late" register]
dict for {pin values} $references {
  lassign $values clock early late
  lappend lines [format "#   %-11s %7.3f %7.3f  %s" $clock $early $late $pin]
}
lappend lines \
  "#" \
  "# Input delays take the late insertion for -max and the early one for -min," \
  "# output delays the other way round. Output delays leave out the clock" \
  "# reconvergence credit that the block's sign-off gives between the" \
  "# launching register and the reference, which is at most the spread between" \
  "# the early and the late insertion above." \
  "#" \
  "# The pins carry no driving cell, since the chip's own cells drive them, and" \
  "# the loads are those that the block was signed off with. The model's delay" \
  "# arcs are nominal, so the chip derates them as its own cells with the" \
  "# derates below. Its setup and hold arcs already hold every derate of the" \
  "# block, the $held on its own library cells among them. Slew limits and the" \
  "# $internal exceptions between the block's own registers stay inside the model." \
  ""

lappend lines "# [string repeat = 77]" "# Clocks" "# [string repeat = 77]" ""
dict for {clock clock_lines} $clocks {
  lappend lines {*}$clock_lines ""
}
if {[llength $mode_lines]} {
  lappend lines "# [string repeat = 77]" "# Mode" "# [string repeat = 77]" "" {*}$mode_lines ""
}
lappend lines "# [string repeat = 77]" "# Loads" "# [string repeat = 77]" "" {*}$load_lines ""
if {[llength $derates]} {
  lappend lines "# [string repeat = 77]" "# Derates" "# [string repeat = 77]" "" {*}$derates ""
}
dict for {clock clock_lines} $delay_lines {
  lappend lines "# [string repeat = 77]" "# $clock ports" "# [string repeat = 77]" "" {*}$clock_lines ""
}
if {[dict size $crossings]} {
  lappend lines "# [string repeat = 77]" "# Crossings" "# [string repeat = 77]" "" \
    "# Each of these inputs crosses into a register of the other clock inside" \
    "# the block, which bounds that path under the input's own budget above."
  lappend lines {*}[dict keys $crossings] ""
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "views_sdc: $mode $corner, [dict size $references] reference registers, [llength $records] constraints read, $output"
