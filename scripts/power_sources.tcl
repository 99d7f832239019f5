# -----------------------------------------------------------------------------
# power_sources.tcl : IR-drop feed points from the routed grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {POWER_DEF POWER_SOURCES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set def_file $::env(POWER_DEF)
set out_file $::env(POWER_SOURCES)
file delete $out_file
if {![file exists $def_file]} {
  puts "FAIL no DEF at $def_file"
  exit 1
}

read_physical
read_def $def_file

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [lindex $grid_layers end]
set faults 0

# The first faults tell the story, so the rest are only counted.
proc fail {message} {
  if {[incr ::faults] <= 20} {
    puts "FAIL $message"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# =============================================================================
# Feed points
# =============================================================================

# Each met5 strap is fed at both ends, which must meet the die edge on a
# supply pin of the strap's own net, since that is where the chip joins it.
foreach name [list $power_net $ground_net] {
  set sources($name) {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }

  set pins {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    fail "$name has no $layer straps"
    continue
  }

  set straps [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $straps]]]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      set half [expr {($y1 - $y0) / 2}]
      set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [$die xMin] $x0 west \
                     [expr {$x1 - $half}] [expr {$y0 + $half}] [$die xMax] $x1 east]
    } else {
      set half [expr {($x1 - $x0) / 2}]
      set ends [list [expr {$x0 + $half}] [expr {$y0 + $half}] [$die yMin] $y0 south \
                     [expr {$x0 + $half}] [expr {$y1 - $half}] [$die yMax] $y1 north]
    }
    foreach {x y edge end side} $ends {
      set where [format "(%.2f, %.2f)" [um $x] [um $y]]
      if {$end != $edge} {
        fail [format "$layer strap of $name ends %.2f um from the $side die edge, at $where" \
          [um [expr {abs($end - $edge)}]]]
        continue
      }
      set on_pin 0
      foreach pin $pins {
        if {[inside $x $y $pin]} {
          set on_pin 1
          break
        }
      }
      if {!$on_pin} {
        fail "source $where of $name lies on no supply pin of $name"
        continue
      }
      lappend sources($name) [list $x $y]
    }
  }

  # Every pin must be fed, or the chip could join the grid where no strap is.
  foreach pin $pins {
    set fed 0
    foreach source $sources($name) {
      if {[inside {*}$source $pin]} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      lassign $pin x0 y0 x1 y1
      fail [format "supply pin of $name at (%.2f, %.2f) to (%.2f, %.2f) holds no source" \
        [um $x0] [um $y0] [um $x1] [um $y1]]
    }
  }
  puts "$name: [llength $straps] $layer straps, [llength $pins] pin shapes,\
    [llength $sources($name)] sources"
}

if {$faults > 0} {
  puts "power_sources: $faults faults in $def_file, no list written"
  exit 1
}

# =============================================================================
# List
# =============================================================================

set file [open $out_file.new w]
puts $file "# -----------------------------------------------------------------------------"
puts $file "# power_sources.toml : IR-drop feed points, generated"
puts $file "# -----------------------------------------------------------------------------"
puts $file ""
puts $file "# Written by scripts/power_sources.tcl (make power_sources) from the routed"
puts $file "# layout. Edit the grid, never this file."
puts $file ""
puts $file "# Each met5 strap is fed at both ends, on the supply pins at the west and"
puts $file "# east die edges."
puts $file "\[power\]"
foreach name [list $power_net $ground_net] {
  puts $file "sources.$name = \["
  set rows {}
  foreach source [lsort -integer -index 1 [lsort -integer -index 0 $sources($name)]] {
    lassign $source x y
    dict lappend rows $y [format "\[\"%s\", %8.2f, %8.2f\]" $layer [um $x] [um $y]]
  }
  dict for {y points} $rows {
    puts $file "  [join $points {, }],"
  }
  puts $file "\]"
}
close $file
file rename -force $out_file.new $out_file
puts "power_sources: [llength $sources($power_net)] $power_net and [llength $sources($ground_net)]\
  $ground_net sources written to $out_file"
