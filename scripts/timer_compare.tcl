# -----------------------------------------------------------------------------
# timer_compare.tcl : flow and sign-off setup slack at the slow corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

set odb_file    [setting_from_env TIMER_COMPARE_ODB   $results_dir/final.odb]
set spef_file   [setting_from_env TIMER_COMPARE_SPEF  ""]
set work_dir    [setting_from_env TIMER_COMPARE_DIR   build/timer_compare]
set path_count  [setting_from_env TIMER_COMPARE_COUNT 100]
set limit       [setting_from_env TIMER_COMPARE_LIMIT 0.020]
set side        [setting_from_env TIMER_COMPARE_SIDE  ""]

proc fail {message} {
  puts "timer_compare: FAIL, $message"
  exit 1
}

# Drivers of wired nets that the parasitics leave out. Drivers of nets with
# no wire or no load, such as unused inputs and carry outputs, carry none.
proc bare_drivers {} {
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set iterm [$block findITerm $name]
    set bterm [$block findBTerm $name]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } elseif {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      lappend bare $name
      continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $name
    }
  }
  return $bare
}

# slack, check and endpoint of every late endpoint, one line each
proc write_slacks {file args} {
  set bare [bare_drivers]
  if {[llength $bare] > 0} {
    error "[llength $bare] wired drivers without parasitics, first [lindex $bare 0]"
  }
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  set out [open $file w]
  foreach path $paths {
    puts $out [join [list [get_property $path slack] [$path check_role] \
      [get_full_name [get_property $path endpoint]]] \t]
  }
  close $out
}

# =============================================================================
# Flow reading
# =============================================================================

# Both corners in one session, the constraints read before the extraction,
# as the routed stages do. The flow's extraction writes into the results
# folder, which here is this check's own.
proc time_as_flow {} {
  read_corner_libraries
  read_db $::odb_file
  read_tree_constraints
  set ::results_dir $::work_dir/flow
  file mkdir $::results_dir
  extract_corners
  write_slacks $::work_dir/flow.tsv -scenes slow
}

# =============================================================================
# Sign-off reading
# =============================================================================

# The slow corner alone, on the sign-off's parasitics, which are read again
# after the constraints as the sign-off does.
proc time_as_signoff {} {
  read_liberty $::slow_lib
  foreach view $::sram_lib { read_liberty $view }
  read_db $::odb_file
  read_spef $::spef_file
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  read_spef $::spef_file
  write_slacks $::work_dir/signoff.tsv
}

if {$side eq "flow"} {
  time_as_flow
  exit 0
}
if {$side eq "signoff"} {
  time_as_signoff
  exit 0
}

# =============================================================================
# Inputs
# =============================================================================

if {$spef_file eq ""} {
  fail "TIMER_COMPARE_SPEF names no sign-off parasitics"
}
foreach {what file} [list database $odb_file parasitics $spef_file constraints $sdc_file \
    "SRAM view" [lindex $sram_lib 0]] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "$what file '$file' cannot be read"
  }
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "TIMER_COMPARE_COUNT '$path_count' is no positive whole number"
}
set spef_file [file normalize $spef_file]
set odb_file  [file normalize $odb_file]

# =============================================================================
# Both readings
# =============================================================================

# Corners are fixed once a library is read, so each reading gets a session of
# its own, both running at once.
file mkdir $work_dir
set ::env(TIMER_COMPARE_SPEF) $spef_file
set ::env(TIMER_COMPARE_ODB)  $odb_file
set command [list [info nameofexecutable] -no_init -no_splash -threads $thread_count -exit \
  [file normalize [info script]]]
set runs {}
foreach reading {flow signoff} {
  file delete $work_dir/$reading.tsv
  set ::env(TIMER_COMPARE_SIDE) $reading
  lappend runs $reading [open |[concat $command [list >& $work_dir/$reading.log]] w]
}
unset ::env(TIMER_COMPARE_SIDE)

set failed {}
foreach {reading pipe} $runs {
  if {[catch {close $pipe}] || ![file exists $work_dir/$reading.tsv]} {
    lappend failed $reading
  }
}
foreach reading $failed {
  set log [open $work_dir/$reading.log]
  set lines [split [string trim [read $log]] \n]
  close $log
  puts [join [lrange $lines end-5 end] \n]
}
if {[llength $failed] > 0} {
  fail "the [join $failed { and }] reading stopped, logs in $work_dir"
}

# =============================================================================
# Comparison
# =============================================================================

proc read_slacks {file} {
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign [split $line \t] slack check endpoint
    if {![dict exists $slacks $endpoint] || $slack < [lindex [dict get $slacks $endpoint] 0]} {
      dict set slacks $endpoint [list $slack $check]
    }
  }
  close $in
  return $slacks
}

set flow    [read_slacks $work_dir/flow.tsv]
set signoff [read_slacks $work_dir/signoff.tsv]

foreach {reading slacks} [list flow $flow signoff $signoff] {
  if {[dict size $slacks] < $path_count} {
    fail "the $reading reading found [dict size $slacks] endpoints, $path_count asked"
  }
}

set ranked {}
dict for {endpoint entry} $signoff {
  lappend ranked [list [lindex $entry 0] [lindex $entry 1] $endpoint]
}
set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]

# The table goes to the log and to a file of its own.
set report $work_dir/timer_compare.txt
set out [open $report w]
proc emit {text} {
  puts $::out $text
  puts $text
}
emit "Worst $path_count late endpoints of the sign-off reading at the slow corner, func mode"
emit "[file tail $odb_file] with $spef_file"
emit ""
emit [format "%9s %9s %9s  %-9s %s" sign-off flow difference check endpoint]

set total   0.0
set largest 0.0
set worst_endpoint ""
foreach entry $ranked {
  lassign $entry reference check endpoint
  if {![dict exists $flow $endpoint]} {
    close $out
    fail "the flow reading has no path to $endpoint"
  }
  set slack      [lindex [dict get $flow $endpoint] 0]
  set difference [expr {$slack - $reference}]
  set total      [expr {$total + $difference}]
  if {abs($difference) >= abs($largest)} {
    set largest $difference
    set worst_endpoint $endpoint
  }
  emit [format "%9.4f %9.4f %9.4f  %-9s %s" $reference $slack $difference $check $endpoint]
}
emit ""
close $out

proc worst_of {slacks} {
  set worst ""
  dict for {endpoint entry} $slacks {
    if {$worst eq "" || [lindex $entry 0] < $worst} {
      set worst [lindex $entry 0]
    }
  }
  return $worst
}

set mean [expr {$total / $path_count}]
puts [format "timer_compare: worst slack, flow %.4f ns, sign-off %.4f ns" [worst_of $flow] [worst_of $signoff]]
puts [format "timer_compare: flow minus sign-off on the worst %d endpoints, max %+.4f ns, mean %+.4f ns" \
  $path_count $largest $mean]
puts "timer_compare: largest at $worst_endpoint"
puts "timer_compare: table in $report"

# The flow must read within the limit of the sign-off on every one of them.
if {abs($largest) > $limit} {
  fail [format "the readings differ by up to %.4f ns, more than %.4f ns" [expr {abs($largest)}] $limit]
}
puts "timer_compare: PASS"
