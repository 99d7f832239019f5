# -----------------------------------------------------------------------------
# synthesis.tcl : gatesyn script for the slot demapper
# -----------------------------------------------------------------------------

if {[llength $argv] < 6} {
  puts stderr "usage: gatesyn tools/synthesis.tcl TOP NETLIST STAGES SDC MACRO_LIST SOURCES.."
  exit 2
}
lassign $argv top netlist stage_folder constraints memory_list
set sources [lrange $argv 5 end]

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count 4

# -----------------------------------------------------------------------------
# Memory list
# -----------------------------------------------------------------------------

set macros {}
set list_file [open $memory_list r]
foreach line [split [read $list_file] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name lef liberty
  dict set macros $name [list $lef $liberty]
}
close $list_file
if {[dict size $macros] == 0} {
  puts stderr "synthesis: $memory_list lists no macro"
  exit 1
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner goes first because it sets the units. Macros only have a
# typical view.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
dict for {name views} $macros {
  read_liberty [lindex $views 1]
}

read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
dict for {name views} $macros {
  read_lef [lindex $views 0]
}

# Probe and low-power cells are barred as in the stock platform. Scan flops are
# swapped in by the layout, and the design has no latch.
set_dont_use {*probe* *lpflow* *sdf* *sedf* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay,
# so that the register-by-register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n fabric_rst_n}

read_rtl -top $top $sources

# A macro that is not in the memory list has no view, so linking stops.
if {[catch {link_design} message]} {
  foreach source $sources {
    set file [open $source r]
    set text [read $file]
    close $file
    foreach {match cell} [regexp -all -inline {\m(sky130_sram_\w+|sram_\w+_sky130)\M} $text] {
      if {![dict exists $macros $cell]} {
        puts stderr "synthesis: $source uses $cell, which is not in the memory list"
      }
    }
  }
  puts stderr "synthesis: linking failed: $message"
  exit 1
}

# Instantiated clock gates stay, also one whose enable is tied high.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "synthesis: [llength $clock_gates] clock gates kept"

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $stage_folder

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

set reports [file dirname $netlist]/reports
file mkdir $reports
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_checks -to [get_clocks core_clk] -path_count 5 > $reports/paths_core_clk.txt
report_checks -to [get_clocks fabric_clk] -path_count 5 > $reports/paths_fabric_clk.txt
report_checks -to [get_pins {*.u_macro/addr0* *.u_macro/din0* *.u_macro/csb0 *.u_macro/web0}] -path_count 5 > $reports/paths_sram_pins.txt
report_checks -through [get_pins {*.u_macro/dout0*}] -path_count 5 > $reports/paths_sram_read.txt
report_check_types > $reports/checks.txt
report_self_check > $reports/self_check.txt
write_register_record -flat $reports/registers.tsv

write_netlist -flat $netlist
