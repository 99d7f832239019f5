# -----------------------------------------------------------------------------
# endpoint_table.tcl : failing setup-side endpoints by unit and path class
# -----------------------------------------------------------------------------
#
# Times a routed layout on given parasitics, or a placed stage on wires
# estimated from the placement, at the slow corner in functional mode and
# sorts every late endpoint below a slack bound into the path classes of the
# block specification's timing section: the trellis loop and its feed, the
# correlator, the kernel read and bank multiplexer, the survivor read, the
# traceback, ports, reset recovery and crossings. Used on the routed layout
# of release 1.3 at a 10.0 ns core period (CORE_PERIOD_NS) to find what the
# 100 MHz grade must fix, and on later layouts alike.
#
# Environment: ENDPOINT_DEF (DEF, or stage database), ENDPOINT_SPEF (file,
# or placement for wires estimated from the placement, as the flow times its
# first stages), ENDPOINT_REPORT, ENDPOINT_SLACK (bound, ns, default 0),
# ENDPOINT_CLOCKS (ideal before the clock tree, default propagated),
# CORE_PERIOD_NS (read by the SDC).

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file   [setting_from_env ENDPOINT_DEF    $results_dir/final.def]
set spef_file  [setting_from_env ENDPOINT_SPEF   ""]
set report     [setting_from_env ENDPOINT_REPORT $results_dir/endpoint_table.txt]
set bound      [setting_from_env ENDPOINT_SLACK  0.0]
set clocks     [setting_from_env ENDPOINT_CLOCKS propagated]

foreach {what file} [list layout $def_file parasitics $spef_file] {
  if {$file eq "placement"} {
    continue
  }
  if {$file eq "" || ![file readable $file]} {
    puts "endpoint_table: FAIL, $what file '$file' cannot be read"
    exit 1
  }
}
if {$clocks ni {ideal propagated}} {
  puts "endpoint_table: FAIL, ENDPOINT_CLOCKS is '$clocks', not ideal or propagated"
  exit 1
}

# A stage database keeps the routing layers, which the wire estimates of a
# placement need and a DEF does not hold.
read_liberty $slow_lib
foreach view $sram_lib { read_liberty $view }
if {[file extension $def_file] eq ".odb"} {
  read_db $def_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach view $sram_lef { read_lef $view }
  read_def $def_file
}

# The parasitics go in ahead of the SDC, because the port budgets and the
# reset recovery take their reference register's insertion when the SDC is
# read, as the sign-off does.
if {$spef_file eq "placement"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# Before the clock tree the flow times with ideal clocks, and
# ENDPOINT_CLOCKS=ideal does the same. The flag must stay unset then,
# because with it the SDC propagates every clock through the unbuffered
# clock nets and refers the port delays to a register's arrival there,
# which put the placed trellis 24 ns late.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# unit of a pin or port: the first level of the hierarchy in its name
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(core_clk|fabric_clk)} $name]} {
    return top
  }
  return port
}

# Trellis registers that the recursion passes (block specification, section
# 7.1), by their names in releases 1.3 and 1.4: blocking boundaries,
# candidate terms, finalists and the select banks.
set loop_patterns {
  u_trellis.g_boundary* u_trellis.boundary* u_trellis.reach*
  u_trellis.reduced_metric* u_trellis.partial_metric*
  u_trellis.finalist_* u_trellis.g_select_bank*
  u_trellis.term_* u_trellis.offset_sum* u_trellis.loop_*
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc class_of {path from to} {
  set role [$path check_role]
  if {[$path is_path_delay]} {
    return crossings
  }
  if {$role in {recovery removal}} {
    return "reset recovery"
  }
  if {[$path is_output_delay] || [unit_of $from] eq "port"} {
    return ports
  }
  if {[string match u_survivor_memory.*u_macro/dout* $from]} {
    return "survivor read"
  }
  if {[string match u_kernel_fetch.*u_macro/dout* $from] || [string match u_kernel_fetch.* $to]} {
    return "kernel read and bank multiplexer"
  }
  if {[string match u_trellis.* $to]} {
    if {[string match u_trellis.* $from] && [matches_any $from $::loop_patterns] && [matches_any $to $::loop_patterns]} {
      return "trellis loop"
    }
    return "trellis feed"
  }
  if {[string match u_correlator.* $to]} {
    return correlator
  }
  if {[string match u_traceback.* $to]} {
    return traceback
  }
  return "other ([unit_of $to])"
}

set out [open $report w]
puts $out "Late endpoints below [format %.3f $bound] ns at ss_100C_1v60, func mode, core period\
  [get_property [get_clocks core_clk] period] ns"
puts $out "[file tail $def_file] with $spef_file"
puts $out ""
puts $out [format "%-8s %-10s %-34s %-12s %-9s %s" slack check class unit clock "start -> end"]

set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $bound]
array set count {}
array set worst {}
array set unit_count {}
set total 0
foreach path $paths {
  set slack [get_property $path slack]
  set from  [get_full_name [get_property $path startpoint]]
  set to    [get_full_name [get_property $path endpoint]]
  set clock [get_name [get_property $path endpoint_clock]]
  set class [class_of $path $from $to]
  set unit  [unit_of $to]
  set key   "$class\t$unit"
  incr count($key)
  incr unit_count($unit)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key) $slack
  }
  puts $out [format "%8.3f %-10s %-34s %-12s %-9s %s -> %s" $slack [$path check_role] \
    $class $unit $clock $from $to]
  incr total
}
close $out

puts "endpoint_table: core period [get_property [get_clocks core_clk] period] ns,\
  $total endpoints below [format %.3f $bound] ns"
foreach key [lsort [array names count]] {
  lassign [split $key \t] class unit
  puts [format "endpoint_table: %-34s %-20s %6d endpoints, worst %7.3f ns" \
    $class $unit $count($key) $worst($key)]
}
puts "endpoint_table: list in $report"
