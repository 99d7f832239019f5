# -----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

# The twin has extra pins, so the master cannot be swapped in place: the
# flop is rebuilt under its own name, in its own fence group, with its nets
# moved across.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [string match *__s*df* [$master getName]]} {
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName] ([$inst getName])"
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  set group      [$inst getGroup]
  odb::dbInst_destroy $inst

  set twin_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$twin_inst findITerm $pin] connect $net
  }
  [$twin_inst findITerm SCE] connect $scan_enable_net
  if {$dont_touch} {
    $twin_inst setDoNotTouch 1
  }
  if {$group ne "NULL"} {
    $group addInst $twin_inst
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops"

save_stage 2_2_scan_swap
