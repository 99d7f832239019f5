# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placed location
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_spares

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Flops by clock domain
# =============================================================================

set flops(core_clk)   {}
set flops(fabric_clk) {}
# Spare flops stay off the chains, so that an ECO can take one without
# cutting a chain.
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]] || [is_spare $inst]} {
    continue
  }
  if {[$inst findITerm SCD] eq "NULL"} {
    error "[$inst getName] is no scan flop"
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {![info exists flops($port)]} {
    error "[$inst getName] is clocked from '$port'"
  }
  set location [$inst getLocation]
  lappend flops($port) [list $inst [lindex $location 0] [lindex $location 1]]
}
set core_chains [expr {$scan_chain_count - $scan_fabric_chains}]
puts "scan flops: [llength $flops(core_clk)] on core_clk, [llength $flops(fabric_clk)] on fabric_clk"

# =============================================================================
# Chain order
# =============================================================================

# Each chain takes a vertical strip of its domain's flops and runs up its
# west half and down its east half, so both ends lie near the south pins.
set band [expr {round(20.0 * $dbu)}]
proc snake {members descending} {
  set ordered {}
  set rows {}
  foreach member $members {
    dict lappend rows [expr {[lindex $member 2] / $::band}] $member
  }
  set row_keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set row_keys [lreverse $row_keys]
  }
  set flip 0
  foreach key $row_keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    set ordered [concat $ordered $row]
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc strip_chains {members count} {
  set members [lsort -integer -index 1 $members]
  set total   [llength $members]
  set chains  {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    set strip [lrange $members $first $last]
    set half  [expr {[llength $strip] / 2}]
    set up    [snake [lrange $strip 0 [expr {$half - 1}]] 0]
    set down  [snake [lrange $strip $half end] 1]
    set chain {}
    foreach member [concat $up $down] {
      lappend chain [lindex $member 0]
    }
    lappend chains $chain
  }
  return $chains
}

# With the test pins on the west edge (scan_strip_axis horizontal) the
# strips lie across the core from south to north instead, and each chain
# runs east along one half and back west along the other: the places are
# given to the same procedures with x and y swapped.
if {[info exists scan_strip_axis] && $scan_strip_axis eq "horizontal"} {
  foreach port [array names flops] {
    set flops($port) [lmap member $flops($port) {list [lindex $member 0] [lindex $member 2] [lindex $member 1]}]
  }
} elseif {[info exists scan_strip_axis] && $scan_strip_axis ne "vertical"} {
  error "scan_strip_axis is '$scan_strip_axis', not vertical or horizontal"
}

set chains [concat [strip_chains $flops(core_clk) $core_chains] \
                   [strip_chains $flops(fabric_clk) $scan_fabric_chains]]

# =============================================================================
# Stitching
# =============================================================================

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# The chain must not end on a synchronizer's first stage, nor on a flop
# that already drives a port.
proc can_end_chain {inst} {
  if {[is_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $chains $index]
  for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
    if {[can_end_chain [lindex $chain $tail]]} {
      break
    }
  }
  if {$tail < 0} {
    error "chain $index has no flop that may end it"
  }
  set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }

  set previous [$scan_in getNet]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [output_net $inst]
  }

  # The tie that held the output low is dropped with its net.
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $scan_out connect $previous

  set last [lindex $chain end]
  puts [format "chain %d: %5d flops on %-10s ends at %s" $index [llength $chain] \
    [clock_port_of [$last findITerm CLK]] [$last getName]]
}

save_stage 3_2_scan_stitch
