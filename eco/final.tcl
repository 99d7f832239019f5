# -----------------------------------------------------------------------------
# final.tcl : ECO database, DEF and netlist with their checks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_physical
read_def $eco_dir/eco_3_splice.def

check_placement -verbose
set antennas [check_antennas -report_file $eco_dir/final_antennas.rpt]
drt::check_drc -output_file $eco_dir/final_drc.rpt

# The splice joins wiring of two databases, so any fault of the rules or of
# the antenna ratios here stops the ECO.
if {$antennas != 0} {
  error "$antennas nets break the antenna rules, see $eco_dir/final_antennas.rpt"
}
if {[file size $eco_dir/final_drc.rpt] > 0} {
  error "the routing rules are broken, see $eco_dir/final_drc.rpt"
}

write_db  $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
puts "eco: no routing or antenna fault, final database written to $eco_dir"
