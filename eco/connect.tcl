# -----------------------------------------------------------------------------
# connect.tcl : STATUS.ERASURE_SENT wired onto spare cells
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The routed database of release 1.1 by default. The placed one, with the
# scan link from the gate map of the routed one, serves the equivalence
# proof.
set start_stage [setting_from_env ECO_START final]
set output      [setting_from_env ECO_OUTPUT eco_1_connect]
set scan_from   [setting_from_env ECO_SCAN_FROM ""]

set scan_before ""
if {$scan_from ne ""} {
  set file [open $scan_from]
  foreach line [split [read $file] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "scan link"} {
      set scan_before [string map {\\ ""} [lindex $fields 1]]
    }
  }
  close $file
  if {$scan_before eq ""} {
    error "$scan_from holds no scan link"
  }
}

read_libraries
read_db $results_dir/$start_stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Queries
# =============================================================================

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc signal_loads {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst_a inst_b} {
  lassign [centre $inst_a] xa ya
  lassign [centre $inst_b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  return [string match *__*inv_* [master_of $inst]]
}

# The register by name, as synthesis keeps register names.
proc register {name} {
  set matches [lmap inst [$::block getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne $name} continue
    set inst
  }]
  if {[llength $matches] != 1} {
    error "register $name matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

# Every net that carries the value of net, or its complement, through
# buffers and inverters, as {net polarity}.
proc repeated_nets {net} {
  set found [list [list $net 1]]
  set open  [list [list $net 1]]
  while {[llength $open] > 0} {
    set open [lassign $open entry]
    lassign $entry current polarity
    foreach iterm [signal_loads $current] {
      set inst [$iterm getInst]
      if {![is_repeater $inst] || [string match *dly* [master_of $inst]]} {
        continue
      }
      set next [list [repeater_output $inst] [expr {[is_inverter $inst] ? !$polarity : $polarity}]]
      lappend found $next
      lappend open $next
    }
  }
  return $found
}

# Every net that carries the value of net, or its complement, upstream and
# downstream through buffers and inverters, as {net polarity}.
proc equal_nets {net} {
  set polarity 1
  set depth 0
  while {1} {
    set inst [[driver_of $net] getInst]
    if {![is_repeater $inst] || [string match *dly* [master_of $inst]] || [incr depth] > 16} {
      break
    }
    set polarity [expr {[is_inverter $inst] ? !$polarity : $polarity}]
    set net [pin_net $inst A]
  }
  return [lmap entry [repeated_nets $net] {
    lassign $entry copy sense
    list $copy [expr {$sense == $polarity}]
  }]
}

# The copy of a net in true polarity whose driver stands nearest to inst,
# leaving out nets on a port where there is another
proc nearest_copy {net inst} {
  set best ""
  set best_distance 0
  set copies [lmap entry [repeated_nets $net] {
    lassign $entry copy polarity
    if {!$polarity} continue
    set copy
  }]
  set inside [lmap copy $copies {
    if {[llength [$copy getBTerms]] > 0} continue
    set copy
  }]
  if {[llength $inside] > 0} {
    set copies $inside
  }
  foreach copy $copies {
    set length [distance [[driver_of $copy] getInst] $inst]
    if {$best eq "" || $length < $best_distance} {
      set best $copy
      set best_distance $length
    }
  }
  return $best
}

# =============================================================================
# Nets tapped
# =============================================================================

# decision link output registers
set valid_register   [register u_decision_link.dec_valid\$_DFF_PN0_]
set erasure_register [register u_decision_link.dec_erasure\$_DFF_PN0_]
set dec_valid        [pin_net $valid_register Q]
set dec_erasure      [pin_net $erasure_register Q]

# STATUS sticky registers, bits 8 to 11
set sticky {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend sticky [register "u_control_registers.sticky\[$bit\]\$_DFF_PN0_"]
}
set sticky_reset [pin_net [lindex $sticky 0] RESET_B]
foreach register $sticky {
  if {[pin_net $register RESET_B] ne $sticky_reset} {
    error "the sticky registers are not on one reset net"
  }
}

# The strobe of a STATUS write is the one net that feeds the clear gates of
# all four sticky bits and nothing else, within three levels of their
# registers.
proc cone_nets {net depth} {
  set nets [list $net]
  if {$depth == 0} {
    return $nets
  }
  set inst [[driver_of $net] getInst]
  if {[is_flop [$inst getMaster]]} {
    return $nets
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets {*}[cone_nets [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

set common {}
foreach register $sticky {
  set nets [lmap net [cone_nets [pin_net $register D] 3] {$net getName}]
  if {$common eq ""} {
    set common $nets
  } else {
    set common [lmap name $common {
      if {$name ni $nets} continue
      set name
    }]
  }
}
set common [lmap name $common {
  set net [$block findNet $name]
  set loads [signal_loads $net]
  if {[llength $loads] != 4} continue
  set gates 0
  foreach iterm $loads {
    if {![is_flop [[$iterm getInst] getMaster]]} {
      incr gates
    }
  }
  if {$gates != 4} continue
  set net
}]
if {[llength $common] != 1} {
  error "[llength $common] nets feed the clear gates of all four sticky bits: [lmap net $common {$net getName}]"
}
set status_write [lindex $common 0]

# The select of STATUS in the read path pairs with sticky bit 8 in its and-or
# gate.
set sticky_8 [pin_net [lindex $sticky 0] Q]
set read_gate ""
foreach iterm [signal_loads $sticky_8] {
  if {[string match *__a22o_* [master_of [$iterm getInst]]]} {
    set read_gate $iterm
  }
}
if {$read_gate eq ""} {
  error "sticky bit 8 enters no and-or gate of the read path"
}
set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} [[$read_gate getMTerm] getName]]
set status_select [pin_net [$read_gate getInst] $partner]

# The register path is off when an address lies outside the register window
# or a table or survivor access is pending. The pending term is the and of
# the two request flags, inverted; the or gate that joins it is the net.
set pending_free ""
foreach name {table_request test_request} {
  foreach entry [repeated_nets [pin_net [register u_control_registers.$name\$_DFF_PP0_] Q]] {
    lassign $entry copy polarity
    foreach iterm [signal_loads $copy] {
      if {!$polarity && [string match *__and2_* [master_of [$iterm getInst]]]} {
        dict lappend pending_free [[$iterm getInst] getName] $name
      }
    }
  }
}
set pending_gate ""
dict for {name flags} $pending_free {
  if {[llength [lsort -unique $flags]] == 2} {
    set pending_gate [find_inst $name]
  }
}
if {$pending_gate eq ""} {
  error "no and gate joins the inverted table and survivor request flags"
}
set pending [lmap entry [repeated_nets [pin_net $pending_gate X]] {
  lassign $entry copy polarity
  if {$polarity} continue
  $copy getName
}]

# The register window is the other input of the or gate that joins the
# pending term, inverted.
set window_off ""
foreach entry [repeated_nets [pin_net $pending_gate X]] {
  lassign $entry copy polarity
  foreach iterm [signal_loads $copy] {
    set inst [$iterm getInst]
    if {!$polarity && [string match *__or2_* [master_of $inst]]} {
      foreach pin {A B} {
        if {[[pin_net $inst $pin] getName] ni $pending} {
          lappend window_off [pin_net $inst $pin]
        }
      }
    }
  }
}
if {[llength $window_off] != 1} {
  error "[llength $window_off] or gates join the pending term with the window"
}
set window [lmap entry [equal_nets [lindex $window_off 0]] {
  lassign $entry copy polarity
  if {$polarity} continue
  $copy getName
}]

# STATUS selected in the register window: the and gate of the select and the
# window, which also reads sticky bits 9 to 11
set status_window ""
foreach iterm [signal_loads $status_select] {
  set inst [$iterm getInst]
  if {[string match *__and2_* [master_of $inst]]} {
    foreach pin {A B} {
      if {[[pin_net $inst $pin] getName] in $window} {
        lappend status_window [pin_net $inst X]
      }
    }
  }
}
if {[llength $status_window] != 1} {
  error "[llength $status_window] and gates join the STATUS select with the window"
}
set status_window [lindex $status_window 0]

# The strobe of a STATUS write is the and of the select with the register
# write, whose copy nearest to the next-state group is tapped.
set strobe_gate [[driver_of $status_write] getInst]
set register_write ""
foreach pin {A B} {
  if {[pin_net $strobe_gate $pin] ne $status_select} {
    set register_write [pin_net $strobe_gate $pin]
  }
}
if {$register_write eq ""} {
  error "the STATUS write strobe is not the and of the select with a write"
}

# Read data bit 12 leaves its last logic gate and passes repeaters on its way
# to the response register of the bridge.
set response_register [register "u_host_bridge.response_data\[12\]\$_DFF_P_"]
set read_data [pin_net $response_register D]
set inverted 0
set depth 0
while {[is_repeater [[driver_of $read_data] getInst]]} {
  set inst [[driver_of $read_data] getInst]
  set inverted [expr {$inverted ^ [is_inverter $inst]}]
  set read_data [pin_net $inst A]
  if {[incr depth] > 8} {
    error "read data bit 12 passes more than eight repeaters"
  }
}
if {$inverted} {
  error "read data bit 12 reaches the response register inverted"
}

# The last gate is an o21ai whose A1 input is the pending term, so that its
# output is ~((pending | A2) & B1). With A2 held low by the STATUS term, the
# output rises only while no table or survivor read is pending, which adds
# the bit under the full select without loading the gate's weak output.
set read_gate [[driver_of $read_data] getInst]
if {![string match *__o21ai_* [master_of $read_gate]]} {
  error "read data bit 12 leaves [master_of $read_gate], not an o21ai"
}
if {[[pin_net $read_gate A1] getName] ni $pending} {
  error "read data bit 12 is not gated by the pending term on A1"
}
set read_term [pin_net $read_gate A2]

# =============================================================================
# Spare cells
# =============================================================================

proc spare {group role} {
  return [find_inst "${::spare_prefix}${group}_$role"]
}

foreach group [concat $event_group [dict keys $event_repeaters] $next_group $flop_group $read_group] {
  foreach role {flop inv0 inv1 nand nor mux xor buf} {
    set inst [spare $group $role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          ![string match "${::spare_prefix}${group}_*" [[$iterm getNet] getName]] &&
          [[$iterm getMTerm] getName] ne "CLK"} {
        error "spare [$inst getName] is in use already"
      }
    }
  }
}

set flop [spare $flop_group flop]
set clock_port [clock_port_of [$flop findITerm CLK]]
if {$clock_port ne "core_clk"} {
  error "spare flop [$flop getName] is on $clock_port, not core_clk"
}

# the copies of the decision and write data bits nearest to their gates
set dec_valid   [nearest_copy $dec_valid [spare $event_group nand]]
set dec_erasure [nearest_copy $dec_erasure [spare $event_group nand]]
set wire_data   [nearest_copy [pin_net [register "u_host_bridge.core_write_data\[12\]\$_DFF_P_"] Q] \
  [spare $next_group nand]]
set register_write [nearest_copy $register_write [spare $next_group nand]]

# =============================================================================
# Gate map
# =============================================================================

set gate_map  {}
set created   {}
set losing    {}
set gaining   {}
set untouched {}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  lappend ::created $name
  return $net
}

# Spare gates and ties carry dont_touch, which is lifted for the edit and set
# again at the end.
proc hook {inst pin net} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::untouched $inst
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::losing [$old getName]
  }
  $iterm connect $net
  lappend ::gaining [list [$net getName] [$inst getName] $pin]
}

proc record {term inst pins} {
  set entry [list $term [$inst getName] [master_of $inst]]
  foreach pin $pins {
    lappend entry "$pin=[[pin_net $inst $pin] getName]"
  }
  lappend ::gate_map $entry
}

# $role of spare group $group takes the nets of connections, a list of pin
# and net, and enters the gate map as term.
proc wire {group role term connections} {
  set gate [spare $group $role]
  foreach {pin net} $connections {
    hook $gate $pin $net
  }
  set pins [lmap iterm [$gate getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    [$iterm getMTerm] getName
  }]
  record $term $gate $pins
}

# event: a decision sent with its erasure flag, repeated along the channel
set event_net [new_net ${net_prefix}event_n_0]
wire $event_group nand event_n [list A $dec_valid B $dec_erasure Y $event_net]

set index 0
foreach {group kind} $event_repeaters {
  set next [new_net ${net_prefix}event_n_[incr index]]
  if {$kind eq "buffer"} {
    wire $group buf "event_n repeater" [list A $event_net X $next]
  } else {
    set middle [new_net ${net_prefix}event_[expr {$index - 1}]]
    wire $group inv0 "event_n repeater" [list A $event_net Y $middle]
    wire $group inv1 "event_n repeater" [list A $middle Y $next]
  }
  set event_net $next
}

# The STATUS decode nets are driven by small gates, so only one of them is
# tapped, by the gate of the flop's group that stands nearest, and repeated
# copies travel on.
foreach name {state state_copy selected_n selected read_n read_term event keep clear held next_n next} {
  set eco_net($name) [new_net ${net_prefix}$name]
}
set high [pin_net [spare $flop_group tie] HI]

wire $flop_group inv0 "STATUS selected, inverted" [list A $status_window Y $eco_net(selected_n)]

# The xor with one input tied high serves as an inverter.
wire $flop_group xor "STATUS selected" [list A $eco_net(selected_n) B $high X $eco_net(selected)]
wire $flop_group buf "bit 12 repeated" [list A $eco_net(state) X $eco_net(state_copy)]

# read: bit 12 set and STATUS selected holds the read term low
wire $flop_group nand "bit 12 read, inverted" [list A $eco_net(state) B $eco_net(selected) Y $eco_net(read_n)]
wire $read_group mux "read term" [list A1 $read_term S $eco_net(read_n) X $eco_net(read_term)]
hook $read_gate A2 $eco_net(read_term)

# next state: event | (bit & ~(STATUS selected & register write & data 12))
wire $next_group inv0 event [list A $event_net Y $eco_net(event)]
wire $next_group nand "write of data 12, inverted" [list A $register_write B $wire_data Y $eco_net(keep)]
wire $next_group nor clear [list A $eco_net(selected_n) B $eco_net(keep) Y $eco_net(clear)]
wire $next_group mux held [list A0 $eco_net(state_copy) S $eco_net(clear) X $eco_net(held)]
wire $flop_group nor "next state, inverted" [list A $eco_net(event) B $eco_net(held) Y $eco_net(next_n)]
wire $flop_group inv1 "next state" [list A $eco_net(next_n) Y $eco_net(next)]

# register, reset with the other sticky bits
hook $flop D $eco_net(next)
hook $flop RESET_B $sticky_reset
hook $flop Q $eco_net(state)

# =============================================================================
# Scan
# =============================================================================

# A chain net loses a pin, so it is routed anew, and a net wired above the
# ECO's top layer is passed over, since that layer stays as it is.
proc wired_above {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top [[[[ord::get_db] getTech] findLayer $::eco_top_layer] getRoutingLevel]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
      return 1
    }
  }
  return 0
}

# The flop joins the chain link that it lengthens least: it takes the scan
# input of the next flop, and that flop takes its output.
set best ""
set best_cost 0
foreach inst [$block getInsts] {
  if {$scan_before ne ""} {
    set best [register $scan_before]
    set best_cost [expr {[distance [[driver_of [pin_net $best SCD]] getInst] $flop] + [distance $flop $best] -
      [distance [[driver_of [pin_net $best SCD]] getInst] $best]}]
    break
  }
  if {$inst eq $flop || [is_spare $inst] || ![is_flop [$inst getMaster]]} {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    continue
  }
  if {[wired_above [$scan_in getNet]]} {
    continue
  }
  set source [[driver_of [$scan_in getNet]] getInst]
  if {[clock_port_of [$inst findITerm CLK]] ne "core_clk"} {
    continue
  }
  set cost [expr {[distance $source $flop] + [distance $flop $inst] - [distance $source $inst]}]
  if {$best eq "" || $cost < $best_cost} {
    set best $inst
    set best_cost $cost
  }
}
set chain_net [pin_net $best SCD]
set scan_enable [pin_net $best SCE]
hook $flop SCD $chain_net
hook $flop SCE $scan_enable
hook $best SCD $eco_net(state)
record "sticky bit 12" $flop {D Q RESET_B CLK SCD SCE}
lappend gate_map [list "scan link" [$best getName] [master_of $best] "SCD=[$eco_net(state) getName]"]
puts [format "scan: %s joins the chain before %s, %.1f um longer" [$flop getName] [$best getName] \
  [expr {$best_cost / double($dbu)}]]

# =============================================================================
# Report
# =============================================================================

# Nets that are new or lose a pin are routed anew. Nets that only gain pins
# keep their wiring, and each gets a branch to its new pins.
set rerouted [lsort -unique [concat $created $losing]]
set tapped {}
foreach entry $gaining {
  lassign $entry name inst pin
  if {$name ni $rerouted} {
    dict lappend tapped $name [list $inst $pin]
  }
}

set map_file [open $eco_dir/$output.gate_map.tsv w]
puts $map_file "# generated by eco/connect.tcl: term, spare cell, master, pins"
foreach entry $gate_map {
  puts $map_file [join $entry \t]
}
close $map_file

set net_file [open $eco_dir/$output.rerouted.txt w]
foreach name $rerouted {
  puts $net_file $name
}
close $net_file

set pin_file [open $eco_dir/$output.tapped.txt w]
dict for {name pins} $tapped {
  foreach pin $pins {
    puts $pin_file [concat $name $pin]
  }
}
close $pin_file

puts "eco: [llength $gate_map] entries in the gate map, [llength $created] nets created,\
  [llength $rerouted] nets routed anew, [dict size $tapped] nets tapped"
puts "eco: routed anew [join $rerouted {, }]"
puts "eco: tapped [join [dict keys $tapped] {, }]"
foreach entry $gate_map {
  puts "eco: [join $entry { }]"
}

foreach inst [lsort -unique $untouched] {
  $inst setDoNotTouch 1
}

# The nets routed anew lose their wires here. Every other wire stays as it
# is.
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db  $eco_dir/$output.odb
write_def $eco_dir/$output.def
write_verilog $eco_dir/$output.v
