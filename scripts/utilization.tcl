# -----------------------------------------------------------------------------
# utilization.tcl : placement utilization and outline of a DEF
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "utilization: FAIL no readable DEF (CHECK_DEF)"
  exit 1
}
set def_file $::env(CHECK_DEF)

read_physical
if {[catch {read_def $def_file} message]} {
  puts "utilization: FAIL $def_file cannot be read: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "utilization: FAIL $def_file holds no placed instances"
  exit 1
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die  [$block getDieArea]

proc say {text} {
  puts "utilization:   $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# =============================================================================
# Areas by kind
# =============================================================================

# Decap cells are CLASS CORE in the kit LEF, and sky130_ef_sc_hd__decap_12 is
# even CLASS BLOCK, so they are sorted out by name before the class is used.
set filler_patterns {*__decap_* *__decapkapwr_* *__fill_* *__fakediode_*}

set cell_area   0.0
set macro_area  0.0
set filler_area 0.0
set cells       0
set macros      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set filler [expr {[$master getType] eq "CORE_SPACER"}]
  foreach pattern $filler_patterns {
    if {[string match $pattern $name]} {
      set filler 1
    }
  }
  if {$filler} {
    set filler_area [expr {$filler_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# =============================================================================
# Report
# =============================================================================

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {$core_width * $core_height}]
set free_area   [expr {$core_area - $macro_area}]
if {$free_area <= 0.0} {
  puts "utilization: FAIL the macros fill the core of $def_file"
  exit 1
}
set utilization [expr {$cell_area / $free_area}]

say [format "%-24s %12.2f x %.2f um" "die"  $die_width $die_height]
say [format "%-24s %12.0f um2"       "die area" [expr {$die_width * $die_height}]]
say [format "%-24s %12.2f x %.2f um" "core" $core_width $core_height]
say [format "%-24s %12.0f um2"       "core area" $core_area]
say [format "%-24s %12.0f um2 in %d" "macros" $macro_area $macros]
say [format "%-24s %12.0f um2 in %d" "standard cells" $cell_area $cells]
say [format "%-24s %12.0f um2"       "fill and decap, left out" $filler_area]
puts [format "utilization: %.1f %% of the %.0f um2 outside the macros in %s" \
  [expr {100.0 * $utilization}] $free_area $def_file]
