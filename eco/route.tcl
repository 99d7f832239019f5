# -----------------------------------------------------------------------------
# route.tcl : changed nets routed among held wiring
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The router rips up neighbours and moves them, whatever their wire type, so
# this scratch database holds every other net as special wiring, which it
# leaves alone. Only the wiring of the changed nets is taken from here.
read_physical
read_def $eco_dir/eco_1_connect.def

set block [ord::get_db_block]

set changed {}
set file [open $eco_dir/eco_1_connect.rerouted.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name, to be routed anew, still has wires"
  }
  dict set changed $name 1
}
close $file

set tapped {}
set file [open $eco_dir/eco_1_connect.tapped.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name inst pin
  dict lappend tapped $name [list $inst $pin]
}
close $file

# =============================================================================
# Branches
# =============================================================================

set top_level [[[[ord::get_db] getTech] findLayer $eco_top_layer] getRoutingLevel]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A tapped net keeps its wiring, and its new pins move to a branch net in
# this scratch database. The wire segment of the net nearest to the new pins
# becomes the branch's own pin, so the router ends the branch on it. Only
# segments on the ECO's layers and at least a micron long are taken.
set branches {}
set skipped  {}
set index 0
dict for {name pins} $tapped {
  set net [$block findNet $name]
  set x 0
  set y 0
  foreach entry $pins {
    lassign $entry inst_name pin
    lassign [pin_centre [[$block findInst $inst_name] findITerm $pin]] px py
    set x [expr {$x + $px / double([llength $pins])}]
    set y [expr {$y + $py / double([llength $pins])}]
  }
  set best ""
  set best_distance 0
  set serial 0
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    incr serial
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < 1 || $level > $top_level || max([$shape getDX], [$shape getDY]) < 1000} {
      continue
    }
    set dx [expr {max(0, [$shape xMin] - $x, $x - [$shape xMax])}]
    set dy [expr {max(0, [$shape yMin] - $y, $y - [$shape yMax])}]
    set length [expr {$dx + $dy}]
    if {$best eq "" || $length < $best_distance} {
      set best [list $serial $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set best_distance $length
    }
  }
  if {$best eq ""} {
    error "tapped net $name has no segment on the ECO layers"
  }
  lassign $best serial layer x0 y0 x1 y1
  dict set skipped $name $serial

  set branch [odb::dbNet_create $block eco_branch_[incr index]]
  foreach entry $pins {
    lassign $entry inst_name pin
    [[$block findInst $inst_name] findITerm $pin] connect $branch
  }
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  dict set branches [$branch getName] $name
  dict set changed [$branch getName] 1
  puts [format "route: %s taps %s on %s at %.2f %.2f um" [$branch getName] $name [$layer getName] \
    [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
}

set file [open $eco_dir/branches.txt w]
dict for {branch name} $branches {
  puts $file "$branch $name"
}
close $file

# =============================================================================
# Held wiring
# =============================================================================

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    lappend held $net
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set skip [expr {[dict exists $skipped [$net getName]] ? [dict get $skipped [$net getName]] : 0}]
  set serial 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[incr serial] == $skip} {
      continue
    }
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "route: [llength $held] nets held as special wiring, [dict size $changed] nets to route"

# =============================================================================
# Routing
# =============================================================================

# The router's antenna cure adds diodes, so it is left out: a branch alone
# holds one gate here and reads worse than the whole net, which the final
# stage checks. No cell may come or go.
set cells [llength [$block getInsts]]

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -skip_antennas -output_drc $eco_dir/eco_2_route_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells} {
  error "routing changed the cell count from $cells to [llength [$block getInsts]]"
}

set unrouted {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "nets left without wires: [join $unrouted {, }]"
}

# The held wiring is dropped again, so that the DEF carries the new wiring
# alone, which the splice takes over into the connected database.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}

write_def $eco_dir/eco_2_route.def
