#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# eqcheck_job.tcl : lay out an eqcheck folder and job file
# -----------------------------------------------------------------------------

proc usage {} {
  puts stderr "usage: eqcheck_job.tcl -work DIR -top T -reference REF.v \[-reference-form words|cells\]"
  puts stderr "         -netlist NET.v \[-stages DIR\] -lib LIB.. -clock NAME.. \[-constant NAME=VALUE..\]"
  puts stderr "         \[-remove-port NAME..\] \[-remove-reference-port NAME..\] \[-budget SECONDS\]"
  exit 2
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

set options {work "" top "" reference "" form words netlist "" stages "" budget 1800}
set libraries {}
set clocks {}
set constants {}
set removed_ports {}
set removed_reference_ports {}

foreach {flag value} $argv {
  switch -- $flag {
    -work           { dict set options work $value }
    -top            { dict set options top $value }
    -reference      { dict set options reference $value }
    -reference-form { dict set options form $value }
    -netlist        { dict set options netlist $value }
    -stages         { dict set options stages $value }
    -budget         { dict set options budget $value }
    -lib            { lappend libraries $value }
    -clock          { lappend clocks $value }
    -constant       { lappend constants $value }
    -remove-port    { lappend removed_ports $value }
    -remove-reference-port { lappend removed_reference_ports $value }
    default         { usage }
  }
}
foreach key {work top reference netlist} {
  if {[dict get $options $key] eq ""} {
    usage
  }
}
if {[llength $libraries] == 0 || [llength $clocks] == 0} {
  usage
}
if {[dict get $options form] ni {words cells}} {
  usage
}

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path.part w]
  puts -nonewline $file $text
  close $file
  file rename -force $path.part $path
}

# -----------------------------------------------------------------------------
# Work folder
# -----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder, so the
# inputs go one folder below the resolved work folder.
set work [file normalize [dict get $options work]]
file delete -force $work
file mkdir $work/in

# A word-level reference brings the ports of its black boxes, which both
# sides read. A reference of library cells is read as it stands.
set reference [dict get $options reference]
set form [dict get $options form]
file copy $reference $work/in/reference.v
if {$form eq "words"} {
  if {[file exists $reference.boxes]} {
    file copy $reference.boxes $work/in/reference.v.boxes
  } else {
    write_text $work/in/reference.v.boxes ""
  }
}

# Ports that only the netlist has, such as scan outputs, become plain wires.
# A reference of library cells may lose such ports too.
proc remove_ports {text ports} {
  foreach port $ports {
    if {![regexp -line "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;" $text]} {
      puts stderr "eqcheck_job: the netlist has no output $port"
      exit 1
    }
    regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $text {\1wire\2} text
    set header_end [string first ";" $text]
    set header [string range $text 0 $header_end]
    regsub "\[(,\]\\s*$port\\s*(?=\[,)\])" $header {} header
    regsub {\(\s*,} $header ( header
    set text $header[string range $text [expr {$header_end + 1}] end]
  }
  return $text
}

write_text $work/in/netlist.v [remove_ports [read_text [dict get $options netlist]] $removed_ports]
if {[llength $removed_reference_ports] > 0} {
  if {$form ne "cells"} {
    puts stderr "eqcheck_job: only a reference of library cells can lose ports"
    exit 1
  }
  write_text $work/in/reference.v [remove_ports [read_text $work/in/reference.v] $removed_reference_ports]
}

set hints {}
if {[dict get $options stages] ne ""} {
  file copy [dict get $options stages] $work/in/stages
  set hints "\['in/stages'\]"
}

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------

# An x in the reference may take any value only where the reference has one.
set golden_x free
set findings [dict get $options reference].findings
if {[file exists $findings]} {
  foreach line [split [read_text $findings] \n] {
    if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
}

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set top [dict get $options top]
set job {}
lappend job "input_paths:"
if {$form eq "words"} {
  lappend job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
  lappend job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
} else {
  lappend job "  - 'in/reference.v'"
  lappend job "  - 'in/netlist.v'"
}
lappend job "verilog_design1_top: '$top'"
lappend job "verilog_design2_top: '$top'"
lappend job "liberty_files: [quoted [lmap library $libraries {file normalize $library}]]"
lappend job "mode: replace"
lappend job "golden_x: $golden_x"
if {$form eq "words"} {
  lappend job "coarse_cells: true"
}
lappend job "clock: [quoted $clocks]"
if {[llength $clocks] > 1} {
  lappend job "control_rule: off"
}
if {[llength $constants] > 0} {
  set pairs [lmap constant $constants {string map {= {: }} $constant}]
  lappend job "constants: \{[join $pairs {, }]\}"
}
if {$hints ne ""} {
  lappend job "hints: $hints"
}
lappend job "threads: 4"
lappend job "budget_wall_s: [dict get $options budget]"
lappend job "report_json: report.json"
lappend job "log_file: eqcheck.log"

write_text $work/job.yaml "[join $job \n]\n"
puts "eqcheck_job: $work/job.yaml"
