# -----------------------------------------------------------------------------
# views_spares.tcl : spare cell table from the routed DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {VIEW_DEF VIEW_SPARES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_spares: FAIL $name is not set"
    exit 1
  }
}
set def_file    $::env(VIEW_DEF)
set output_file $::env(VIEW_SPARES)
if {![file readable $def_file]} {
  puts "views_spares: FAIL $def_file cannot be read"
  exit 1
}

read_physical
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# =============================================================================
# Groups
# =============================================================================

set groups {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  if {![regexp "^[string map {. \\.} $spare_prefix](\\d+)_(\\w+)\$" [$inst getName] -> index role]} {
    puts "views_spares: FAIL [$inst getName] names no group and role"
    exit 1
  }
  dict set groups $index $role $inst
}
if {[dict size $groups] == 0} {
  puts "views_spares: FAIL no cell named ${spare_prefix}* in $def_file"
  exit 1
}

# A cell is in use when an output drives a load or an input leaves the
# group's tie nets.
proc in_use {inst index} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" &&
              [$net getName] ni [list ${::spare_prefix}${index}_low ${::spare_prefix}${index}_high]} {
      return 1
    }
  }
  return 0
}

set roles [dict keys $spare_group]
set used_rows {}
set used_count 0
set used_flops 0
set used_by_master [dict create]
set rows {}
set boxes {}
set clocks [dict create]
foreach index [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $index]
  foreach role $roles {
    if {![dict exists $members $role]} {
      puts "views_spares: FAIL spare group $index has no $role"
      exit 1
    }
  }
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  dict for {role inst} $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set group_used 0
  foreach role $roles {
    set inst [dict get $members $role]
    if {$role eq "tie" || ![in_use $inst $index]} {
      continue
    }
    incr group_used
    incr used_count
    dict incr used_by_master [[$inst getMaster] getName]
    if {$role eq "flop"} {
      incr used_flops
    }
    set outputs [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      string cat [[$iterm getMTerm] getName] " " ``[[$iterm getNet] getName]``
    }]
    lappend used_rows [list ``[$inst getName]`` ``[[$inst getMaster] getName]`` [join $outputs ", "]]
  }
  set clock [clock_port_of [[dict get $members flop] findITerm CLK]]
  if {$clock eq ""} {
    puts "views_spares: FAIL spare flop of group $index is clocked from no port"
    exit 1
  }
  dict incr clocks $clock
  lappend boxes [list $x0 $y0 $x1 $y1]
  lappend rows [list ${spare_prefix}$index [um $x0] [um $y0] [um [expr {$x1 - $x0}]] $clock $group_used]
}

# farthest register from the nearest group
set worst 0.0
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]] || [is_spare $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e12
  foreach group $boxes {
    lassign $group x0 y0 x1 y1
    set nearest [expr {min($nearest, hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1)))}]
  }
  set worst [expr {max($worst, $nearest)}]
}

# =============================================================================
# Table
# =============================================================================

proc table {header rows} {
  set widths {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    set width 0
    foreach row [concat [list $header] $rows] {
      set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list "   $rule"]
  foreach row [concat [list $header] [list {}] $rows] {
    if {$row eq ""} {
      lappend lines "   $rule"
      continue
    }
    set cells {}
    foreach text $row width $widths {
      lappend cells [format "%-${width}s" $text]
    }
    lappend lines "   [string trimright [join $cells {  }]]"
  }
  lappend lines "   $rule"
  return $lines
}

set count    [dict size $groups]
set per_group [llength $roles]
set masters  {}
foreach {role master} $spare_group {
  dict lappend masters $master $role
}
set kind_rows {}
dict for {master names} $masters {
  set pins [expr {$master eq $tie_master ? "--" : "low"}]
  foreach pin $spare_high_pins {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {$mterm ne "NULL"} {
      set pins "low, $pin high"
    }
  }
  set used [expr {[dict exists $used_by_master $master] ? [dict get $used_by_master $master] : 0}]
  lappend kind_rows [list "``$master``" [llength $names] [expr {[llength $names] * $count}] $used $pins]
}

if {$used_count == 0} {
  set use_text "No cell is in use, so every output is open."
  set chain_text "Spare flops are clocked as follows and stand on no scan chain."
} else {
  set use_text "$used_count cells are in use and drive the function, as listed below.\
 The outputs of the other cells are open, and the tie cell holds their inputs."
  set chain_text "Spare flops are clocked as follows. A flop in use stands on a scan chain,\
 and the others stand on none."
}

set lines [list \
  ".. Generated by scripts/views_spares.tcl from [file tail $def_file] (make views). Do not edit." \
  "" \
  "The design [$block getName] holds $count spare groups of $per_group cells, [expr {$count * $per_group}] cells in all.\
 Each group stands fixed in one row with a tie cell of its own. $use_text\
 The cells of one group are named ``${spare_prefix}N_ROLE``." \
  "" \
  ".. table:: Spare cells" \
  ""]
set lines [concat $lines [table {Cell {Per group} Count {In use} {Inputs when not in use}} $kind_rows]]
lappend lines "" \
  [format "The groups stand on a grid of %.0f um over the logic, with added groups where rows lay out of\
 reach of the grid. The farthest register lies %.1f um from the nearest cell of a group, within the reach\
 of %.0f um. %s" $spare_pitch [expr {$worst / $dbu}] $spare_reach $chain_text] \
  "" \
  ".. table:: Spare flop clocks" \
  ""
set clock_rows [lmap clock [lsort [dict keys $clocks]] {list ``$clock`` [dict get $clocks $clock]}]
set lines [concat $lines [table {Clock Flops} $clock_rows]]
lappend lines "" \
  "Group positions are the lower left corner of the group in um from the lower left corner of the die." \
  "" \
  ".. table:: Spare groups" \
  ""
set lines [concat $lines [table {Group {x (um)} {y (um)} {Span (um)} Clock {In use}} $rows]]
lappend lines ""

if {$used_count > 0} {
  lappend lines "The cells in use drive these nets." "" ".. table:: Spare cells in use" ""
  set lines [concat $lines [table {Instance Cell Outputs} $used_rows]]
  lappend lines ""
}

set file [open $output_file w]
puts -nonewline $file [join $lines \n]
close $file
puts [format "views_spares: %d groups, %d cells in use, %s, farthest register %.1f um, %s" $count $used_count \
  [join [lmap clock [lsort [dict keys $clocks]] {format "%d on %s" [dict get $clocks $clock] $clock}] ", "] \
  [expr {$worst / $dbu}] $output_file]
