# -----------------------------------------------------------------------------
# pin_nets.tcl : wire lengths of the slot and decoder pin nets
# -----------------------------------------------------------------------------
source flow/common.tcl

set def_file $::env(PIN_NETS_DEF)
read_physical
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# registers that an input port loads, or that drive an output port, through
# repeaters
proc port_registers {net upstream} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {$current eq "NULL" || [dict exists $seen $current]} { continue }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set facing [expr {$upstream ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$facing} { continue }
      if {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {($upstream ? [$other isInputSignal] : [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      } elseif {[is_flop [$inst getMaster]]} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

set out [open $::env(PIN_NETS_REPORT) w]
puts $out "# $def_file"
puts $out [format "%-18s %8s %8s %9s %9s  %8s %8s" port pin_y net_hpwl net_wire pin_to_reg reg_x reg_y]
foreach group {slot_ dec_} {
  set worst_hpwl {0 -}
  set worst_route {0 -}
  set worst_reach {0 -}
  foreach bterm [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {![string match $group* [$bterm getName]]} { continue }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 $px; set x1 $px; set y0 $py; set y1 $py
    foreach iterm [$net getITerms] {
      set ib [[$iterm getInst] getBBox]
      set cx [expr {([$ib xMin] + [$ib xMax]) / 2}]
      set cy [expr {([$ib yMin] + [$ib yMax]) / 2}]
      set x0 [expr {min($x0, $cx)}]; set x1 [expr {max($x1, $cx)}]
      set y0 [expr {min($y0, $cy)}]; set y1 [expr {max($y1, $cy)}]
    }
    set hpwl [um [expr {$x1 - $x0 + $y1 - $y0}]]
    set wire [$net getWire]
    set routed [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
    set reach 0.0
    set far "-"
    set far_x 0.0
    set far_y 0.0
    foreach reg [port_registers $net [expr {[$bterm getIoType] eq "OUTPUT"}]] {
      set rb [$reg getBBox]
      set distance [um [expr {abs(([$rb xMin] + [$rb xMax]) / 2 - $px) + abs(([$rb yMin] + [$rb yMax]) / 2 - $py)}]]
      if {$distance > $reach} {
        set reach $distance; set far [$reg getName]
        set far_x [um [expr {([$rb xMin] + [$rb xMax]) / 2}]]; set far_y [um [expr {([$rb yMin] + [$rb yMax]) / 2}]]
      }
    }
    puts $out [format "%-18s %8.2f %8.1f %9.1f %9.1f  %8.1f %8.1f" [$bterm getName] [um $py] $hpwl $routed \
      $reach $far_x $far_y]
    if {$hpwl > [lindex $worst_hpwl 0]} { set worst_hpwl [list $hpwl [$bterm getName]] }
    if {$routed > [lindex $worst_route 0]} { set worst_route [list $routed [$bterm getName]] }
    if {$reach > [lindex $worst_reach 0]} { set worst_reach [list $reach [$bterm getName]] }
  }
  puts $out [format "longest ${group}* net: hpwl %.1f um (%s), routed %.1f um (%s), pin to register %.1f um (%s)" \
    {*}$worst_hpwl {*}$worst_route {*}$worst_reach]
}
close $out
