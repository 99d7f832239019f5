#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# memory_list.tcl : list the kit's SRAM macros for synthesis
# -----------------------------------------------------------------------------

if {[llength $argv] != 1} {
  puts stderr "usage: memory_list.tcl OUTPUT_FOLDER"
  exit 2
}
set output_folder [lindex $argv 0]

if {![info exists env(PDK_ROOT)]} {
  puts stderr "memory_list: PDK_ROOT is not set"
  exit 1
}
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# -----------------------------------------------------------------------------
# Macros kept out of the design
# -----------------------------------------------------------------------------

# Every shape found in the kit is listed unless it stands here with its reason.
set left_out {
  sky130_sram_2kbyte_1rw1r_32x512_8
    "withdrawn 512x32 shape, replaced by banks of 256x32 macros"
  sram_1rw1r_32_256_8_sky130
    "older build of the 256x32 shape with supplies named vdd and gnd instead of vccd1 and vssd1"
}

# -----------------------------------------------------------------------------
# Views in the kit
# -----------------------------------------------------------------------------

set names {}
foreach lef [lsort [glob -nocomplain -directory $kit/lef *.lef]] {
  lappend names [file rootname [file tail $lef]]
}
if {[llength $names] == 0} {
  puts stderr "memory_list: no LEF view found in $kit/lef"
  exit 1
}

foreach {name reason} $left_out {
  if {$name ni $names} {
    puts stderr "memory_list: $name is to be left out but is not in the kit"
    exit 1
  }
}

set rows {}
foreach name $names {
  if {[dict exists $left_out $name]} {
    continue
  }

  # Only a typical corner is shipped for these macros.
  set liberty [glob -nocomplain -directory $kit/lib ${name}_TT_1p8V_25C.lib]
  set verilog $kit/verilog/$name.v
  if {[llength $liberty] != 1 || ![file exists $verilog]} {
    puts stderr "memory_list: $name lacks a typical Liberty or a Verilog view"
    exit 1
  }
  lappend rows [list $name $kit/lef/$name.lef [lindex $liberty 0] $verilog]
}

# -----------------------------------------------------------------------------
# Run-time Liberty for the layout
# -----------------------------------------------------------------------------

# The 0.04 ns transition limit on addr and wmask pins is met by no cell of the
# library and stops timing repair, so the layout reads a copy without it. The
# timing constraints set the limit that these pins are held to instead.
file mkdir $output_folder/lib
set table {}
foreach row $rows {
  lassign $row name lef liberty verilog

  set input [open $liberty r]
  set text [read $input]
  close $input

  set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} relaxed]
  if {$removed == 0} {
    puts stderr "memory_list: no 0.04 ns transition limit found in $liberty"
    exit 1
  }

  set copy $output_folder/lib/[file tail $liberty]
  set output [open $copy.part w]
  puts -nonewline $output $relaxed
  close $output
  file rename -force $copy.part $copy

  lappend table [list $name $lef $liberty $verilog $copy]
}

# -----------------------------------------------------------------------------
# Write the list
# -----------------------------------------------------------------------------

set list_file $output_folder/macros.list
set output [open $list_file.part w]
puts $output "# name lef liberty verilog layout_liberty"
foreach {name reason} $left_out {
  puts $output "# left out $name: $reason"
}
foreach row $table {
  puts $output [join $row " "]
}
close $output
file rename -force $list_file.part $list_file

puts "memory_list: [llength $table] macros in $list_file"
